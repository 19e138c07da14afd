Views of both levels
====================

``make views`` now builds the hand-off views of either level. Run 18a
built htd's views again on release 1.0's layout, and run 18b built those
of the eight-lane derivative htd8 on its own final layout. Both runs also
measured the on-chip variation that the timing views leave to the chip.

Commands
--------

Run 18a, on four CPUs, with a copy of run 16's flow folder in the build
folder. The layout ran in a checkout of commit 7059446, and the views on
the same build in a checkout of commit 5de59b3, which changes only the
views' scripts::

    make build/flow/final.gds WIDE_CPUS=10-13 NARROW_CPUS=10-13 WIDE_THREADS=4 VIEW_THREADS=4
    make views WIDE_CPUS=10-13 NARROW_CPUS=10-13 WIDE_THREADS=4 VIEW_THREADS=4

The layout settings had changed since run 16 (a derivative's own settings
are read at their end), so the first call ran synthesis and every layout
stage again, in 7.5 minutes. Synthesis gave the same netlist, and the
final DEF, netlist and parasitics are identical to run 16's, byte for
byte. The GDS differs only in the dates of its records: KLayout's
comparison of the two layouts found them identical. ``make views`` then
took 13 minutes.

Run 18b, in the merge of that checkout with commit ab3e87a (commit
78d867e), with htd8's flow folder from the final layout of commit ab3e87a
copied into the build folder::

    make views DESIGN=htd8 WIDE_CPUS=10-13 NARROW_CPUS=10-13 WIDE_THREADS=4 VIEW_THREADS=4

No layout stage ran, because every stamp of htd8's flow folder matched
the checkout. The views took 14 minutes 22 seconds.

Results
-------

Every check passed at both levels: the abstract against the DEF, the GDS
and the netlist, the timing views' pins and corners, the hand-off
constraints of both modes against the committed ones, each timing view
against the netlist, each timing view without the derates against the
margins, and the model copy. htd's LEF, Liberty, netlist, parasitics and
SDC files are identical to run 16's, and its port table is the one that
run 16 records, to the last digit.

htd8's views name the cell ``htd``, as its netlist names its top module,
and its abstract check reads::

    ok    macro htd of class BLOCK, the cell htd
    ok    size 2228.64 x 1485.54 um, die 2228.64 x 1485.54 um
    ok    GDS top cells ['htd'], bounds (0,0;2228.64,1485.54)
    ok    netlist modules ['htd']
    ok    146 pins, 146 in the layout; missing [], extra []

Its port figures, in the form of run 16's table (ns, group's worst slack
under the budget in parentheses)::

    =============  ======================  ===============  ===============  ===============
    ports          figure (ns)             slow             fast             typ
    =============  ======================  ===============  ===============  ===============
    smp_* inputs   setup                   0.882 (+1.764)   0.271 (+3.617)   0.493 (+2.943)
                   hold                    1.444 (+0.439)   0.612 (+0.151)   0.922 (+0.250)
    smp_ready      clock to output, late   3.561 (+3.186)   1.413 (+4.214)   2.190 (+3.849)
                   clock to output, early  2.793 (+0.666)   1.159 (+0.224)   1.753 (+0.380)
    scr_ready      setup                   0.875 (+0.861)   0.254 (+2.731)   0.467 (+2.064)
                   hold                    1.098 (+0.784)   0.519 (+0.243)   0.735 (+0.434)
    scr_* outputs  clock to output, late   4.265 (+1.528)   1.688 (+3.019)   2.616 (+2.491)
                   clock to output, early  2.737 (+0.640)   1.152 (+0.228)   1.727 (+0.375)
    ring_* inputs  setup                   3.991 (+16.388)  1.496 (+19.241)  2.417 (+18.194)
                   hold                    0.085 (+0.428)   0.060 (+0.136)   0.065 (+0.243)
    ring_out       clock to output, late   1.126 (+20.419)  0.491 (+20.763)  0.722 (+20.639)
                   clock to output, early  1.116 (+0.463)   0.486 (+0.158)   0.715 (+0.267)
    clk            insertion, earliest     1.708            0.727            1.087
                   insertion, latest       2.140            0.912            1.357
                   budget reference        2.167            0.902            1.362
    ring_clk       insertion, earliest     0.600            0.271            0.392
                   insertion, latest       0.623            0.281            0.407
                   budget reference        0.654            0.278            0.413
    =============  ======================  ===============  ===============  ===============

On-chip variation
-----------------

The views check used to allow each port 0.1 ns, on the reasoning that the
views carry no derate and the top derates delays but not checks. The
slow view was written again from the model constraints without their four
``set_timing_derate`` lines and compared with run 16's, arc by arc at
0.1 ns of slew and 10 fF:

=========================  =====  ==============================================
arcs                       count  with the derates minus without (ns)
=========================  =====  ==============================================
setup                      57     +0.037 (``ring_in``) to +0.220 (``smp_valid``)
hold                       63     +0.035 (``ring_in``) to +0.182 (``scan_in[6]``)
clock to output            75     0.000
clock insertion            4      0.000
minimum period             2      +0.175 (``ring_clk``) and +0.362 (``clk``)
minimum pulse width        2      +0.043 (``ring_clk``) and +0.148 (``clk``)
=========================  =====  ==============================================

The view writer therefore puts the block's derates into the setup and hold
arcs, and leaves the clock-to-output arcs and the insertion delays
without them, for the top's derates to act on. Timed as a cell under the
hand-off constraints, which derate cell delays by 5% but set no derate on
checks, each view gives the netlist's slack: at most 0.044 ns apart at
htd (``smp_valid`` hold at slow) and 0.043 ns at htd8, the same port. The
tolerance is now 0.05 ns.

A chip run that does not derate the block's arcs gains 5% of each
clock-to-output arc at the outputs. Each view is now also timed without
the derates, and compared with the netlist under them:

=================  =====  ======================  ======================  ======================
ports              check  slow (htd, htd8)        typ (htd, htd8)         fast (htd, htd8)
=================  =====  ======================  ======================  ======================
smp_* inputs       setup  +0.011, +0.005          +0.008, +0.003          +0.006, +0.002
scr_ready          setup  +0.009, +0.004          +0.007, +0.004          +0.005, +0.002
smp_ready          setup  +0.182, +0.176          +0.109, +0.107          +0.066, +0.068
smp_ready          hold   +0.151, +0.144          +0.095, +0.089          +0.062, +0.058
scr_* outputs      setup  +0.204, +0.211          +0.122, +0.128          +0.078, +0.082
scr_* outputs      hold   +0.191, +0.172          +0.118, +0.106          +0.076, +0.069
ring_out           setup  +0.048, +0.056          +0.030, +0.035          +0.020, +0.023
ring_out           hold   +0.054, +0.060          +0.033, +0.038          +0.022, +0.025
scan_out           hold   +0.216, +0.221          +0.132, +0.132          +0.086, +0.085
=================  =====  ======================  ======================  ======================

The integration notes give margins of 0.25, 0.15 and 0.10 ns at slow,
typical and fast, and ``make views`` holds every port of both levels to
them. No other input gained more than 5 ps, and the largest loss was
``smp_valid`` hold at slow (-0.038 ns at htd, -0.040 ns at htd8), the
port that differs most in the view check too.

Checks shown to fail
--------------------

Each new check failed once on a bad input, made in a scratch folder of
the build and not kept:

- The abstract check on a copy of htd's netlist whose module was renamed
  ``htd_top``: ``FAIL  netlist modules ['htd_top']``. Run with the cell
  ``htd8`` on htd's views, it failed the LEF macro, the GDS top cell and
  the netlist module.
- The pin listing of a timing view with the cell ``htd8``: ``Error:
  ... holds 0 cells named htd8``, and the liberty check stopped with
  ``does not hold exactly the cell htd8``.
- The derate margin, on a copy of htd's slow view with ``scr_valid``'s
  clock-to-output tables times 0.9: ``FAIL  slow setup: 122 ports,
  no_derate minus netlist slack from +0.004 (ring_shift) to +0.618
  (scr_valid) ns, within 0.25``.
- The writer of the constraints without derates, given constraints that
  hold none: ``no set_timing_derate line to drop``, exit 1.
- The port comparison with no tolerance for a corner stops with ``no
  tolerance, or an unreadable corner``.

Not checked
-----------

htd8's views rest on its final layout, whose sign-off was not part of
this run. Neither level's views were used in a chip-level timing run,
and there is no timing view of the scan shift mode.
