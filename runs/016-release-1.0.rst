Release 1.0
===========

Run 15 was the release candidate and run 16 the release. Both are ``make
signoff`` in a clean checkout with the lock beside it, and both built the
same layout: their final DEFs differ only in the date line, and every
figure of the sign-off is the same to the last digit.

Run 15: release candidate
-------------------------

``make signoff`` on commit 6ad1757, the flow's fixes of run 14 with the
views of run 13, passed every check but ``record``, whose figures dated
from run 10::

    FAIL  record       17 of 19 items passed, 0 s
            fail setup_slack_ns: 0.9906, recorded as 0.38611 (within 0.167)
            fail wire_length_um: 4.1742e+06, recorded as 5.6262e+06 (within 1.13e+05)
    SIGNOFF FAIL htd (not signed off): 29 passed; failed: record

Of the own scripts, the scan shift simulation, the four-state reset check
and the square root bench passed. The targets check could not run: the
floorplan stage now prints its target beside the utilization, and the
script's pattern did not allow for that. The script was fixed in commit
929cf72, which also holds it to the fixed die and core boxes; it failed
as it should on a floorplan log whose target had been changed to 0.58.
The record was then renewed from run 15's layout with ``signoff run
--record --only size,placement,routing,slack,exceptions,constrained,power,bench,goals``
(commit 20a8958). Its hand-off views, written with ``make -j3 views``,
passed every check.

Run 16: release
---------------

Commands, in a clean clone of commit 20a8958 on a machine of 15 CPUs::

    make signoff WIDE_CPUS=0-7 WIDE_THREADS=8 NARROW_CPUS=0-7
    signoff run signoff/htd.toml --release --out build/signoff/release -j 7
    make -j3 views NARROW_CPUS=12-14 VIEW_THREADS=1

The sign-off gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1434 s
    PASS  lvs          10 of 10 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 2220 s
            note: survivor 108 (control): rtl/htd_seq.sv:1117: u_seq.cmd_valid is never reset
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own sign-off script passed, and make exited 0::

    SCAN PASS: 8 chains, 2271 bits each checked at the listed lengths
    check_targets: PASS, 0 of the targets above missed
    xcheck: 3014 core edges and 627 ring edges checked, 3 score beats, 0 errors
    BENCH PASS                                  (reciprocal square root)
    bench: 0 of 12 runs failed                  (eight lanes)
    bench: eight lanes, FIGURE block_cycles 30705
    bench: eight lanes, FIGURE stall_cycles 43294

The release bars, on the same build in a folder of their own, gave the
same verdict. As the bars of a block over 10,000 cells, they leave out the
kit's extra DRC rules, which ran on their own (below)::

    PASS  drc          3 of 3 items passed, 1469 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2262 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure of run 16 equals the record renewed from run 15, to
the six digits that the record keeps, so a renewal from run 16 would
write the same file.

==============================  =============  ============
figure                          run 11         run 16
==============================  =============  ============
setup slack, slow corner        +0.386 ns      +0.991 ns
hold slack, fast corner         +0.078 ns      +0.129 ns
wire length                     5.626 m        4.174 m
cell area, placed               1,001,700 um2  1,005,550 um2
power, workload, typical        71.36 mW       71.51 mW
static drop, worst rail         0.14%          0.14% (1.72 mV)
clock latency, slow corner      --             1.936 ns
DRC markers, LVS                0, clean       0, clean
line and branch coverage        99.8%, 98.4%   99.8%, 98.4%
mutants, control mutants        30/30, 19/20   30/30, 19/20
==============================  =============  ============

Hand-off views
--------------

``make -j3 views`` wrote every view from run 16's build in 4 minutes,
rebuilt no layout stage, and passed its five checks: the abstract against
the DEF and the GDS, the Liberty pins, the hand-off constraints of both
modes against the committed ones, each timing model against the netlist,
and the model copy. The port figures, from ``scripts/views_table.py``,
are the same as run 15's. Each figure is the group's worst at 0.1 ns of
slew and 10 fF, with the group's worst slack under its budget in
parentheses::

    =============  ======================  ===============  ===============  ===============  ===========================
    ports          figure (ns)             slow             fast             typ              budget outside (ns)
    =============  ======================  ===============  ===============  ===============  ===========================
    smp_* inputs   setup                   1.349 (+1.420)   0.453 (+3.487)   0.782 (+2.732)   3.3 of 8.333
                   hold                    1.119 (+0.617)   0.515 (+0.187)   0.737 (+0.342)   3.3 of 8.333
    smp_ready      clock to output, late   3.662 (+2.889)   1.411 (+4.143)   2.219 (+3.703)   3.3 of 8.333
                   clock to output, early  2.797 (+0.843)   1.156 (+0.288)   1.752 (+0.484)   3.3 of 8.333
    scr_ready      setup                   0.474 (+1.416)   0.141 (+2.906)   0.262 (+2.365)   4.2 of 8.333
                   hold                    1.284 (+0.452)   0.548 (+0.156)   0.814 (+0.267)   4.2 of 8.333
    scr_* outputs  clock to output, late   4.130 (+1.534)   1.641 (+3.013)   2.540 (+2.486)   4.2 of 8.333
                   clock to output, early  2.746 (+0.769)   1.123 (+0.250)   1.712 (+0.430)   4.2 of 8.333
    ring_* inputs  setup                   2.705 (+17.862)  1.034 (+19.777)  1.638 (+19.087)  18 of 40
                   hold                    -0.059 (+0.404)  -0.006 (+0.133)  -0.020 (+0.225)  18 of 40
    ring_out       clock to output, late   0.994 (+20.387)  0.433 (+20.753)  0.639 (+20.620)  18 of 40
                   clock to output, early  0.981 (+0.490)   0.427 (+0.168)   0.629 (+0.284)   18 of 40
    clk            insertion, earliest     1.596            0.678            1.019
                   insertion, latest       2.015            0.861            1.279
                   budget reference        2.086            0.864            1.310            mean register, late, driven
    ring_clk       insertion, earliest     0.423            0.200            0.284
                   insertion, latest       0.430            0.205            0.288
                   budget reference        0.476            0.201            0.300            mean register, late, driven
    =============  ======================  ===============  ===============  ===============  ===========================

Extra DRC rules
---------------

``make drc-extra`` ran the kit's extra rules with the main ones on the
layout of run 14d, whose final DEF is the same as run 16's, for 88
minutes::

    PASS  drc          3 of 3 items passed, 5285 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Its 862 rules found no marker. Density was not checked: the block is
handed over without metal fill, for the chip to fill.

Portability
-----------

``.ci/run`` passed on a clean clone of commit 20a8958 with an empty home
folder, limited to six CPUs (``taskset -c 8-13``) while run 16 used
eight others: ``6 passed, 0 failed`` after 20 minutes. The floorplan
check failed as it should on a copy of a placed DEF whose die was 0.48 um
wider (``FAIL  die box (0.00 0.00 2081.76 1387.26) equal to the fixed
(0.00 0.00 2081.28 1387.26)``).

Not checked
-----------

DRC density, the inside of the SRAMs (black boxes to DRC and LVS), a chip
grid coarser than the one assumed for the static drop, power at the slow
and fast corners, and eight lanes in layout. The sign-off settles 230 of
its 29,800 RTL compare points by random simulation rather than a proof,
and the bench's twelve runs took 88 s against a guide of 40 s.
