Release 2.2
===========

Release 2.2 is commit 8a7be72. It stands the two middle SRAM rows 7.56 um
apart (commit 0778552), removes the buffers that the setup repair leaves
driving nothing (commit af4556e), and carries the spare lists written from
the new layouts (commit 8a7be72). Commit 1b2fd9d adds ``make sram-drc``,
which builds nothing. This run built both levels in a clean clone, with
the lock beside it, and checked them.

The fault
---------

In release 2.1 the second and third SRAM rows abutted, at y = 692.80 um
at ``htd`` and 741.94 um at ``htd8``. Each SRAM's NWell and Metal4 reach
its top edge and its Metal2 stops 0.03 um inside it (read from the kit's
GDS of the SRAM), so two SRAMs that abut there leave Metal2 0.06 um apart
and notches in the joined NWell. The kit's ``run_drc.py``, run flat on a
clip of release 2.1's ``htd`` GDS along that line (x 380 to 1980 um,
y 670 to 715 um), reported::

    M2.b   2068   every one at y = 692.80 um
    NW.b      8   every one at y = 692.80 um

and only cut markers at the clip's edge besides. The sign-off takes the
kit's SRAMs as black boxes and counts no marker inside their boxes, so its
DRC passed on that layout while its raw marker files held 2,071 M2.b and
8 NW.b1 entries a level (runs 40 and 41). The SRAM's GDS alone has no
marker under the main deck or the maximal rule set (deep mode).

The fix
-------

The floorplan stage places the middle rows ``sram_gap`` (7.56 um, two
cell rows) apart, each moved one row away from the other, so each channel
gives up one row: 243.58 um (north) and 241.92 um (south) at ``htd``,
292.72 and 291.06 um at ``htd8``. Two rows also keep the SRAMs' supply
grids, which reach 2 um around each SRAM, from overlapping. The floorplan
check holds the gap to the setting; on release 2.1's placed DEF it
fails::

    FAIL  second and third rows back to back 0.00 um apart (set 7.56)

Against release 2.1 (``scripts/floorplan_diff.py`` on the final DEFs) the
outline, the 146 pins and the TopMetal1 straps are the same; the rows,
the SRAM places and the lower supply layers differ, and every cell and
wire is laid anew.

``make sram-drc`` stands in for the part that the sign-off leaves out,
with a ``tool:`` row in ``signoff/pending``. It cuts a window 5 um around
each SRAM, joining the two SRAMs of each middle pair into one window,
runs the kit's ``run_drc.py`` flat on each (main deck and maximal rule
set, no density) and fails on every marker that does not reach within
0.5 um of the window's edge. Beyond the SRAM box the sign-off's own DRC
counts every marker, so the two overlap over the 5 um margin. On release
2.1's ``htd`` GDS it failed, with the same count as the clip::

    window2 (386.68 467.81 1082.17 917.80) 2 SRAMs: 1038 faults, 170 markers at the cut
      M2.b: 1034 at (1034.030, 692.800); (1068.240, 692.800); (1064.970, 692.800) and more
      NW.b: 4 at (677.620, 692.800); (392.070, 692.800); (1076.780, 692.800) and more
    window3 (1273.67 467.81 1969.16 917.80) 2 SRAMs: 1038 faults, 82 markers at the cut
      M2.b: 1034 at (1921.020, 692.800); (1959.650, 692.800); (1956.380, 692.800) and more
      NW.b: 4 at (1564.610, 692.800); (1279.060, 692.800); (1963.770, 692.800) and more
    sram_drc: FAIL

The four windows of single SRAMs had no fault there.

The unloaded buffer
-------------------

In the first layout of the new floorplan the setup repair at ``htd8``
left ``rebuffer2761`` (sg13g2_buf_1), whose output net has no load, and
the later stages kept it, so ``make unused-check`` failed in the sign-off
run of that layout::

    unused: rebuffer2761 (sg13g2_buf_1) drives nothing
    unused: 1 of 72027 cells with outputs drive nothing, spares left out

The place stage now destroys every buffer, spares aside, that drives no
pin and no port, with its net, before legalization. At ``htd8`` it
removed that one. At ``htd`` it found none: the place stage ran again,
its database came out with the same content, so no later stage ran again
and the final layout of ``htd`` is the one laid out before the change.

Sign-off
--------

============================================================  ==============================================================
run                                                           last line
============================================================  ==============================================================
``make signoff SIGNOFF_FLAGS=--release`` (htd), 1b2fd9d       SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt,
                                                              levels, faults
``make signoff SIGNOFF_FLAGS=--release DESIGN=htd8``, af4556e SIGNOFF PASS htd8: 30 passed; not applicable: frozen, rebuilt,
                                                              levels, faults
``make sram-drc`` (htd), 4 jobs                               sram_drc: PASS, 6 windows, 0 faults
``make sram-drc DESIGN=htd8``, 4 jobs                         sram_drc: PASS, 6 windows, 0 faults
``make drc-extra`` (htd)                                      PASS drc, 3 of 3 items, 9,180 s
``make views`` (htd), 596 s                                   passed every check
============================================================  ==============================================================

The ``htd`` sign-off ran at commit 1b2fd9d, whose layout equals release
2.2's, and the ``htd8`` one at commit af4556e. Both held the release
bars, and the record check passed with the 19 figures of
``runs/signoff.csv``. The pending list holds only the project's own
``tool:`` row, which the sign-off does not judge. At ``htd`` the own
scripts passed but ``spares-check``, which failed against release 2.1's
list; ``make spares`` then wrote both lists again (commit 8a7be72) and
checked them with no failure. At ``htd8`` the own scripts ran once that
commit was in the clone, and every one passed, ``unused-check`` and the
floorplan check included.

==============================  ======================  ======================
figure                          ``htd``                 ``htd8``
==============================  ======================  ======================
setup slack, slow corner        +1.011 ns (+0.978)      +0.976 ns (+1.075)
hold slack, fast corner         +0.125 ns (+0.111)      +0.122 ns (+0.118)
workload power, typical         46.74 mW (46.72)        60.70 mW (60.87)
worst static drop               0.146% (0.150%)         0.077% (0.090%)
lines / branches covered        99.5% / 96.8%           99.4% / 96.2%
mutants caught, all / control   28 of 30 / 19 of 20     28 of 30 / 18 of 20
RTL compare points on random    230 of 29,827           414 of 35,089
cycles
clock skew / port skew          0.351 / 0.152 ns        0.441 / 0.237 ns
cell area                       1,006,130 um2           1,261,857 um2
wire                            4.171 m                 5.282 m
shortest core period            7.322 ns, a lane's      7.357 ns, an SRAM read
(``make speed``)                multiplier
==============================  ======================  ======================

Run 41's figures are in parentheses. The ``htd`` survivors are release
2.1's; at ``htd8`` the control survivors are a lane's
``sum.result.emit || sum.result.write`` stuck at 1 and ``u_seq.cmd_valid``
never reset, as the sign-off names them. The spare lists hold 1,422 and
1,710 spares, farthest cell 173.3 and 172.6 um from a group.

Not run on release 2.2
----------------------

* ``make drc-extra`` at ``htd8``: a run on the first layout of the new
  floorplan was stopped when the unloaded buffer was found, and it was
  not run again on the final layout.
* ``make power``, ``make density`` and ``make views`` at ``htd8``, and
  ``make power`` and ``make density`` at ``htd``: the integration notes'
  own power tables, density tables and port tables stay run 41's.

CI
--

``.ci/run`` passed on a clean clone of commit 8a7be72 with an empty home
folder, pinned to one CPU beside the sign-off and ``sram-drc`` runs: 9
passed, 0 failed, in 3,150 s. Later commits change documents and run
records only.
