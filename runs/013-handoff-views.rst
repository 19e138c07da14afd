Hand-off views
==============

``make views`` ran on the build folder of a ``make signoff`` of commit
7831fb4, which gave SIGNOFF PASS on the layout of RTL commit 23c3654 (setup
+0.386 ns, hold +0.078 ns, the figures of run 10). The checkout was commit
073a4d3 with this record's documents on top, and make was given three CPUs
(``NARROW_CPUS=12-14 VIEW_THREADS=3``). From an empty ``build/views`` it
wrote every view and passed every check in 12 minutes 8 seconds, and a
second call with nothing changed took 9 seconds. No layout stage ran in
that call, and the final database is the signed one, byte for byte. With
``make -j3`` and ``VIEW_THREADS=1`` on the same three CPUs the views took
4 minutes 31 seconds and came out the same, byte for byte, since most of
the time goes to OpenSTA sessions that read the parasitics on one thread.

Before this run, ``make views`` wrote the functional constraints alone and
followed file times, so a fresh checkout on an old build wrote every view
again. Each view and each check now has a stamp of its inputs' content, as
the layout stages have. The scan shift constraints are written at each
corner as the functional ones are, the hand-off constraints write out their
object lists in place of Tcl variables, and the model goes out as a copy
with notes on how to run it.

======================================  =================  =================
item                                    before             after
======================================  =================  =================
SDC                                     ``func`` at 3      ``func`` and
                                        corners            ``scan_shift`` at
                                                           3 corners each
SDC read without warning                not checked        checked, 6 files
helper and hand-off SDC, same slacks    ``func``           both modes
model                                   not handed off     ``model/``, cases
                                                           checked
rebuilt when                            a file is newer    a content changes
======================================  =================  =================

Two faults of the Makefile were found on the way. The routed-design stage
copies the routed database when nothing misses, and Tcl's ``file copy``
keeps the source's time, which is older than the stage's stamp, so every
make call ran that stage again. Commit 13107a9 gives the copy the time of
the copy. The stage ran twice in this build folder, once from the fault
and once because its script had changed, and each time wrote a database
identical to the signed one, so the finish stage did not run. The GDS
merge still follows file times, so in a newer checkout make merges the
GDS again. This run kept the signed GDS with ``make -o
build/flow/final.gds``, since ``flow/stream_gds.py`` is the same as in the
build. ``make -n`` shows every stamped stage as out of date, because the
stamps are remade on each call, so the stages were checked beforehand by
comparing each stamp's content with a fresh one. That comparison could
not show the first fault, which lies in file times.

Port figures
------------

The table is printed by ``scripts/views_table.py`` (``make views-table``)
from the timing views of this build. Each figure is the worst of the group
at the clock pin, read from the view at 0.1 ns of slew and 10 fF. The slack
in parentheses is the worst of the group when the view of that corner is
timed as a cell under the hand-off functional constraints of the corner,
which hold the budget and the 5% derates.

::

    =============  ======================  ===============  ===============  ===============  ===========================
    ports          figure (ns)             slow             fast             typ              budget outside (ns)
    =============  ======================  ===============  ===============  ===============  ===========================
    smp_* inputs   setup                   1.159 (+1.749)   0.412 (+3.620)   0.671 (+2.953)   3.3 of 8.333
                   hold                    1.054 (+0.573)   0.463 (+0.165)   0.672 (+0.317)   3.3 of 8.333
    smp_ready      clock to output, late   3.713 (+2.694)   1.383 (+4.079)   2.218 (+3.593)   3.3 of 8.333
                   clock to output, early  2.797 (+0.972)   1.102 (+0.321)   1.712 (+0.549)   3.3 of 8.333
    scr_ready      setup                   0.795 (+1.217)   0.310 (+2.829)   0.484 (+2.247)   4.2 of 8.333
                   hold                    1.246 (+0.373)   0.519 (+0.101)   0.776 (+0.206)   4.2 of 8.333
    scr_* outputs  clock to output, late   4.054 (+1.420)   1.535 (+3.014)   2.441 (+2.448)   4.2 of 8.333
                   clock to output, early  2.237 (+0.399)   0.921 (+0.135)   1.400 (+0.229)   4.2 of 8.333
    ring_* inputs  setup                   4.079 (+16.441)  1.534 (+19.265)  2.455 (+18.245)  18 of 40
                   hold                    -0.075 (+0.432)  -0.013 (+0.140)  -0.030 (+0.240)  18 of 40
    ring_out       clock to output, late   1.043 (+20.353)  0.444 (+20.743)  0.663 (+20.602)  18 of 40
                   clock to output, early  1.027 (+0.517)   0.437 (+0.175)   0.653 (+0.298)   18 of 40
    clk            insertion, earliest     1.423            0.582            0.895
                   insertion, latest       1.962            0.797            1.227
                   budget reference        1.991            0.786            1.226            mean register, late, driven
    ring_clk       insertion, earliest     0.439            0.200            0.289
                   insertion, latest       0.463            0.210            0.304
                   budget reference        0.640            0.252            0.394            mean register, late, driven
    =============  ======================  ===============  ===============  ===============  ===========================

Every group meets its budget at every corner. The least room is hold at
the fast corner, 0.101 ns at ``scr_ready`` and 0.135 ns at the score
outputs. The ring inputs' setup is large (4.079 ns at slow on
``ring_shift``) but leaves 16 ns of the 40.

The budgets count from the late arrival at the register nearest the mean
(the budget reference rows), which the committed constraints take with an
sg13g2_buf_4 driving the clock port. The views leave that driver out, so
the insertion delays are from the pin. At ``ring_clk`` the reference lies
0.18 ns after the latest insertion at slow, which is that driver and the
late derate. At ``clk`` the registers spread over 0.54 ns at slow (1.423
to 1.962 ns). The slacks hold when the chip's tree brings the clock to the
block's mean register together with the neighbours' registers. A tree
balanced to the earliest or the latest register instead moves every port
of the group by the difference.

Checks
------

Each check runs in ``make views`` and was made to fail once on a bad copy
of one view, made by hand in a scratch folder of the build and not kept.

=====================  ======================================  ==============================================
check                  what it compares                        bad input and what it printed
=====================  ======================================  ==============================================
abstract               LEF outline, pins, layers and           ``smp_valid`` moved 0.42 um up in the LEF:
                       obstructions against the routed DEF     ``FAIL direction, use, layer and shape of
                       and the GDS                             every pin as laid out; differing
                                                               ['smp_valid']``
liberty, pins          each view's pins as OpenSTA and Yosys   ``scr_ready`` removed from the slow view:
                       read them, against the abstract         ``FAIL ... OpenSTA reads 143 pins ...
                                                               differing [('scr_ready', 'input')]``, and the
                                                               same for Yosys
liberty, corners       fast clock-to-output under the slow     ``scr_valid``'s tables times 3 in the fast
                       one, early and late                     view: ``FAIL every late clock-to-output at
                                                               the fast corner under the slow one's (at most
                                                               1.14 of it); not so: ['scr_valid']``
model                  each view timed as a cell against the   0.3 ns added to ``smp_valid``'s setup in the
                       netlist, per port, within 0.1 ns        slow view: ``FAIL slow setup: 122 ports, view
                                                               minus netlist slack from -0.295
                                                               (smp_valid)``
constraints, slack     hand-off against committed SDC, per     ``scan_shift`` slow SDC with the core input
                       port, both modes, within 2 ps           delay 19.991 changed to 20.091: ``FAIL
                                                               scan_shift_slow setup: 143 ports, literal
                                                               minus helper slack from -0.100
                                                               (scan_in[3])``
constraints, read      no warning or error in the OpenSTA      ``smp_valid`` misspelt in that SDC: ``FAIL
                       session that reads each hand-off SDC    ... 1 warnings or errors; first ["Warning
                                                               366: ... port 'smp_vaild' not found."]``
SDC writer             no helper, ``source``, variable or      an extra ``source`` line and a line with
                       Tcl command left in the hand-off SDC    ``$period``: ``'source ' is left`` and ``'$'
                                                               is left in the literal constraints``
model copy             the copy, run alone, writes the         ``htd_schedule.py`` left out: ``FAIL 36 case
                       testbench's cases as committed          files written, 37 committed; differing
                                                               ['schedule.hex']``. Rounding half up in
                                                               ``rne``: 23 of 37 files differ
=====================  ======================================  ==============================================

With the good views every check passed. The hand-off SDC gave every port
the committed constraints' slack to the picosecond in both modes at all
three corners (worst setup 0.408 ns in ``func`` and 12.219 ns in
``scan_shift`` at slow, worst hold 0.071 ns in both at fast). The views
timed as cells moved no compared port by more than 0.045 ns
(``smp_valid`` hold at slow).

What was not checked
--------------------

- The parasitics are the flow's extraction with the capacitance scaled by
  1.12 and 0.88, as the sign-off scales its own, and were not compared
  with the sign-off's extraction.
- The timing views are written in the functional mode alone. There is no
  view for scan shift, and the false path to ``scan_out`` is not in the
  functional view (tools/README.rst).
- The clock and reset ports are not compared between view and netlist,
  and the views carry no on-chip variation.
- The GDS is a copy of the signed one. It was not run through DRC or LVS
  again, and the abstract's antenna figures were not checked.
- The model copy is checked on the twelve testbench cases alone, and the
  reciprocal square root vectors are not part of it.
- A chip-level timing run with the views was not made, since there is no
  top.
