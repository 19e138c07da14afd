Runs
====

Each row is one run of the flow on a committed RTL, from ``make place`` unless
the notes say otherwise. Setup slack is at the slow corner (1.08 V, 125 C) with
the 5% derates and the 250 ps uncertainty. Placed runs are timed on wires
estimated from the placement and with ideal clocks, so hold is not judged
before the clock tree. Routed runs are timed on extracted wires with the tree
propagated, and their hold column is the worst of both modes at the slow and
the fast corner (1.32 V, -40 C). Overflow counts the gcell edges short of
tracks after a global route, and DRC the router's markers after detailed
routing. Cell area counts the standard cells with flip-flops as placed (scan).

===== ========= ===== ======== ========= ========= ========= ======== ===== ========= =========== ====================================
Run   RTL       Lanes Stage    WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Cells     Core (mm2)  Record
===== ========= ===== ======== ========= ========= ========= ======== ===== ========= =========== ====================================
1a    4635d30   8     placed   -1.976    -19.572   --        --       --    78,993    3.579       `First synthesis and placement`_
1b    4635d30   8     placed   -0.641    -5.784    --        --       --    78,993    3.579       `First synthesis and placement`_
1c    4635d30   8     placed   -0.450    -0.450    --        --       --    78,993    3.579       `First synthesis and placement`_
1d    4635d30   8     placed   +0.142    0.000     --        12       --    78,993    3.579       `First synthesis and placement`_
2a    c408440   8     placed   +0.688    0.000     --        46       --    59,980    3.254       `Power straps and congestion`_
2b    c408440   8     placed   +0.688    0.000     --        2        --    59,980    3.254       `Power straps and congestion`_
3     18cebcd   4     placed   +0.835    0.000     --        0        --    45,131    2.835       `Four lanes`_
4     35d0621   4     placed   +0.831    0.000     --        0        --    44,946    2.835       `Equivalence time`_
5a    35d0621   4     routed   +0.921    0.000     +0.082    0        0     44,946    2.835       `Clock tree and routing`_
5b    35d0621   4     routed   +0.868    0.000     +0.071    0        0     44,946    2.835       `Clock tree and routing`_
5c    35d0621   4     routed   +1.009    0.000     +0.059    0        0     44,946    2.835       `Clock tree and routing`_
5d    35d0621   4     routed   +1.001    0.000     +0.056    0        0     44,946    2.835       `Clock tree and routing`_
6     35d0621   4     sign-off +0.751    0.000     +0.053    0        0     44,946    2.835       `First whole sign-off`_
7     35d0621   4     sign-off +0.874    0.000     +0.048    0        0     44,938    2.835       `Whole sign-off that passed`_
8     35d0621   4     sign-off +0.874    0.000     +0.048    0        0     44,938    2.835       `Make signoff from a clean checkout`_
9     23c3654   4     function --        --        --        --       --    --        --          `Cases of the second review`_
10    23c3654   4     sign-off +0.386    0.000     +0.078    0        0     45,015    2.835       `Sign-off after the second review`_
11    23c3654   4     sign-off +0.386    0.000     +0.078    0        0     45,015    2.835       `Sign-off pass with the renewed record`_
12    23c3654   4     function --        --        --        --       --    --        --          `Bench gaps`_
13    23c3654   4     views    --        --        --        --       --    --        --          `Hand-off views`_
14a   23c3654   4     sign-off +0.386    0.000     +0.078    0        0     45,015    2.835       `Worst paths and the lost setup margin`_
14b   35d0621   4     routed   +0.790    0.000     +0.052    0        0     44,938    2.835       `Worst paths and the lost setup margin`_
14c   23c3654   4     routed   +0.994    0.000     +0.038    0        0     45,015    2.835       `Worst paths and the lost setup margin`_
14d   23c3654   4     routed   +0.991    0.000     +0.129    0        0     45,015    2.835       `Worst paths and the lost setup margin`_
15    23c3654   4     sign-off +0.991    0.000     +0.129    0        0     45,015    2.835       `Release 1.0`_
16    23c3654   4     sign-off +0.991    0.000     +0.129    0        0     45,015    2.835       `Release 1.0`_
17b   88cf0d4   8     placed   +0.605    0.000     --        4        --    60,253    3.254       `Eight-lane derivative htd8`_
17c   88cf0d4   8     sign-off +0.877    0.000     +0.122    0        0     60,253    3.254       `Eight-lane derivative htd8`_
18a   23c3654   4     views    --        --        --        --       --    --        --          `Views of both levels`_
18b   88cf0d4   8     views    --        --        --        --       --    --        --          `Views of both levels`_
19a   23c3654   4     sign-off +0.991    0.000     +0.129    0        0     45,015    2.835       `Release 1.1`_
19b   88cf0d4   8     sign-off +0.877    0.000     +0.122    0        0     60,253    3.254       `Release 1.1`_
20a   23c3654   4     power    --        --        --        --       --    45,015    2.835       `Power baseline of release 1.1`_
20b   88cf0d4   8     power    --        --        --        --       --    60,253    3.254       `Power baseline of release 1.1`_
21a   275df34   4     power    --        --        --        0        0     39,190    2.835       `Power recovery in the RTL`_
21b   ae0adc4   4     sign-off +0.935    0.000     +0.120    0        0     41,381    2.835       `Power recovery in the RTL`_
21c   ae0adc4   8     sign-off +0.797    0.000     +0.126    0        0     56,628    3.254       `Power recovery in the RTL`_
22a   23c3654   4     routed   +1.063    0.000     +0.133    0        0     45,015    2.835       `Clock tree power`_
22b   88cf0d4   8     routed   +0.696    0.000     +0.117    0        0     60,253    3.254       `Clock tree power`_
23a   ae0adc4   4     sign-off +0.935    0.000     +0.120    0        0     41,381    2.835       `Release 1.2`_
23b   ae0adc4   8     sign-off +0.797    0.000     +0.126    0        0     56,628    3.254       `Release 1.2`_
24    4566bc4   4,8   function --        --        --        --       --    --        --          `Bench reset edge and mutants`_
25    2a9a203   4     placed   +0.693    0.000     --        0        --    41,355    2.835       `Reset term and bench time`_
26a   ae0adc4   4     sign-off +0.592    0.000     +0.106    0        0     41,381    2.835       `Spare cells`_
26b   ae0adc4   4     sign-off +0.854    0.000     +0.119    0        0     41,381    2.835       `Spare cells`_
26c   ae0adc4   8     sign-off +0.808    0.000     +0.121    0        0     56,628    3.254       `Spare cells`_
27a   60488b7   4     sign-off +0.415    0.000     +0.127    0        0     41,347    2.835       `Release 1.3`_
27b   60488b7   8     sign-off +0.716    0.000     +0.121    0        0     56,741    3.254       `Release 1.3`_
28a   60488b7   8     sign-off +0.716    0.000     +0.121    0        0     56,741    3.254       `Memory and release 1.3's open bars`_
28b   60488b7   4     DRC      --        --        --        --       0     41,347    2.835       `Memory and release 1.3's open bars`_
28c   60488b7   8     DRC      --        --        --        --       0     56,741    3.254       `Memory and release 1.3's open bars`_
29a   60488b7   4     routed   +0.338    0.000     +0.126    0        0     41,347    2.835       `Setup margin at the ring frame registers`_
29b   60488b7   4     routed   +0.669    0.000     +0.121    0        0     41,347    2.835       `Setup margin at the ring frame registers`_
29c   60488b7   4     sign-off +0.415    0.000     +0.127    --       --    41,347    2.835       `Setup margin at the ring frame registers`_
29d   60488b7   4     sign-off +0.749    0.000     +0.121    --       --    41,347    2.835       `Setup margin at the ring frame registers`_
29e   60488b7   4     routed   +0.413    0.000     +0.127    0        0     41,347    2.835       `Setup margin at the ring frame registers`_
30    4b860d3   4,8   function --        --        --        --       --    --        --          `Bench bit 63`_
31    2a69746   4,8   function --        --        --        --       --    --        --          `Bench build time`_
32    2a69746   4,8   function --        --        --        --       --    --        --          `Root table mutant`_
33a   2a69746   4     routed   +0.335    0.000     +0.126    --       0     41,347    2.835       `Metal change for bit 63`_
33b   2a69746   8     routed   +0.552    0.000     +0.128    --       0     56,741    3.254       `Metal change for bit 63`_
34a   ee74c05   4     sign-off +0.412    0.000     +0.127    0        0     41,373    2.835       `Release 1.4`_
34b   ee74c05   8     sign-off +0.716    0.000     +0.121    0        0     56,402    3.254       `Release 1.4`_
35    db9e509   4,8   function --        --        --        --       --    --        --          `Bench flag 7 alone`_
36a   2a69746   8     routed   +0.552    0.000     +0.128    --       0     56,741    3.254       `Top layer of the metal change`_
36b   2a69746   4     routed   +0.335    0.000     +0.126    --       0     41,347    2.835       `Top layer of the metal change`_
37a   85c2672   4     sign-off +0.586    0.000     +0.104    0        0     41,373    2.835       `Clock tree settings on the gated netlist`_
37b   335858f   4     sign-off +0.969    0.000     +0.127    0        0     41,373    2.835       `Clock tree settings on the gated netlist`_
37c   85c2672   8     sign-off +0.733    0.000     +0.124    0        0     56,402    3.254       `Clock tree settings on the gated netlist`_
37d   335858f   8     sign-off +0.895    0.000     +0.119    0        0     56,402    3.254       `Clock tree settings on the gated netlist`_
38a   4e2b101   4     sign-off +0.948    0.000     +0.124    0        --    41,373    2.835       `Clock reach and layer density`_
38b   9bf4cd6   8     sign-off +0.734    0.000     +0.124    0        --    56,402    3.254       `Clock reach and layer density`_
39a   2853aa4   4     sign-off +0.978    0.000     +0.111    0        0     41,373    2.835       `Layouts of release 2.0`_
39b   2853aa4   8     sign-off +1.075    0.000     +0.118    0        0     56,402    3.254       `Layouts of release 2.0`_
40a   bb95bd7   4     sign-off +0.978    0.000     +0.111    0        0     41,373    2.835       `Release 2.0`_
40b   bb95bd7   8     sign-off +1.075    0.000     +0.118    0        0     56,402    3.254       `Release 2.0`_
41a   baa3f5f   4     sign-off +0.978    0.000     +0.111    0        0     41,373    2.835       `Release 2.1`_
41b   baa3f5f   8     sign-off +1.075    0.000     +0.118    0        0     56,402    3.254       `Release 2.1`_
42a   8a7be72   4     sign-off +1.011    0.000     +0.125    0        0     41,373    2.835       `Release 2.2`_
42b   8a7be72   8     sign-off +0.976       0.000     +0.122       0        0     56,402    3.254       `Release 2.2`_
===== ========= ===== ======== ========= ========= ========= ======== ===== ========= =========== ====================================

Cells are synthesis's count with buffers and ties, before layout. Runs 3 and 4
repair setup after legalization, run 4 without rebuilding logic; runs 1 and 2
stop at the electrical repair. Runs 5a to 5d go on from the placement to the
GDS (``make gds``), and their slacks are the flow's own after extraction.
Runs 6 and 7 are whole sign-off runs, with the sign-off's own extraction,
and their DRC count is the kit's deck on the GDS. Run 6 judged run 5b's
layout, and run 7 the layout of commit 329c641, rebuilt from the same RTL.
Run 8 is ``make signoff`` in a clean checkout of commit 4834016. Run 9 is
the sign-off's function checks (lock, design, bench, coverage, mutants) on
the RTL fixed after the second review, and run 10 is ``make signoff`` in a
clean checkout of commit 12b5a42. Run 11 is ``make signoff`` in a checkout
of commit ce3d17b on run 10's build folder, with the renewed record. Run 12
is the sign-off's bench, coverage and mutants on the re-timed bench, with
the eight-lane runs and the proof of the surviving mutant. Run
13 is ``make views`` on the signed build of commit 7831fb4, whose layout
gives run 10's figures. Run 14a is ``make signoff`` in a clean checkout of
commit f2151da, which repeated run 11 to the last digit. Run 14b is run 7's
layout rebuilt, timed by the flow with the corrected extraction of run 14.
Runs 14c and 14d are the layouts of the flow's fixes, with the slacks of
the sign-off's timing checks alone. Run 15 is ``make signoff`` in a clean
checkout of commit 6ad1757, the release candidate, and run 16 the same in
a clean checkout of commit 20a8958, release 1.0, with the release bars and
the hand-off views on its build. Run 17b is the first layout of the
eight-lane derivative htd8 (RTL 23c3654 with the define of commit 88cf0d4),
placed at its own outline, and run 17c its whole sign-off on that layout,
which wrote htd8's rows of the record. Run 18a is ``make views`` on release
1.0's layout, rebuilt to the same DEF, and run 18b the same for the
eight-lane derivative htd8 on its final layout of commit ab3e87a. Runs
19a and 19b are release 1.1, ``make signoff`` and ``make views`` for
``htd`` and ``htd8`` in a clean checkout of commit 68afc2c, with htd8's
release bars; both rebuilt the layouts of runs 16 and 17. Runs 20a and
20b are ``make power`` and ``make activity`` on release 1.1's routed
layouts of ``htd`` and ``htd8``: 72.96 mW and 92.32 mW on the workload at
the typical corner, 47.37 mW and 60.41 mW idle. Run 21a is the sign-off's
power check on a full layout of ``htd`` with the gates of commits 957b586
and 275df34, built before the gates in front of reset registers were
opened in reset (49.58 mW). Runs 21b and 21c are whole sign-off runs with
``--record`` on the layouts of release 1.2's RTL and layout scripts, with
``make power`` on the same layouts: 45.20 mW and 59.21 mW at the
sign-off. Runs 22a and 22b are release 1.1's netlists with the clock tree
settings of commit 678d6c5, of which release 1.2 takes only the leaves of
sg13g2_buf_2.
Runs 23a and 23b are release 1.2, ``make signoff`` and the release bars
for ``htd`` and ``htd8`` in a clean checkout of commit 0241a50, and ``make
views`` in the same checkout at commit 2d8ef03; both rebuilt the layouts
of runs 21b and 21c.
Run 25 is ``make place`` on the RTL of commit 2a9a203, whose clock gates
no longer open in reset, with the bench, the four-state reset check, the
scan shift simulation of the placed netlist and its equivalence.
Runs 26a to 26c add the spare cells to release 1.2's RTL, and ran the
sign-off's timing and layout groups (26a these alone), its design and
logic checks and its decks, not the whole sign-off.
Runs 27a and 27b are release 1.3, ``make signoff`` and the release bars
for ``htd`` and ``htd8`` in a clean checkout of commit 60488b7, and
``make views`` in the same checkout.
Run 28a is the release bars of ``htd8`` (``signoff run signoff/htd8.toml
--release``) in a clean clone of commit 60488b7, and runs 28b and 28c the
kit's extra DRC rules (``make drc-extra``) on release 1.3's final layouts,
rebuilt from that commit by ``make base``, with the peak memory of each
kind of run.
Runs 29a and 29b build release 1.3's placed database through the tree,
routing, repair and finish stages, 29a with release 1.3's constraints,
which gave the release's layout exactly, and 29b with the hold check from
``ring_clk`` to ``clk`` dropped in scan shift (commit da11f89), with the
flow's figures on its own extraction. Runs 29c and 29d are the sign-off's
slack and clock checks alone, with the new constraints, on release 1.3's
layout and on 29b's, and the exception checks of both levels on release
1.3's layouts renewed the record's exception figures. Run 29e is 29a with
a setup margin of 0.8 ns on the hold repair, a flow change that was not
committed.
Run 30 is the bench of commit 4b860d3, which checks bit 63 of the score
beat as the OR of its flags, on the RTL of commit 2a69746: the twelve runs
at four and at eight lanes, faults of the bit built into copies of the
RTL, and the sign-off's bench, coverage and mutants at ``htd``.
Run 31 is ``make bench`` and ``make bench-lanes8`` on the RTL of commit
2a69746, with the bench's makefile before and after commit 0299b36, which
compiles the testbench's processes at -O0. The build went from 602 s to
87 s at four lanes and from 667 s to 110 s at eight, with the same results.
Run 32 is the sign-off's mutant check at ``htd`` on the RTL of commit
2a69746, the bench on mutated netlists of that RTL, and ``make
seq-root-proof`` at four and eight lanes.
Runs 33a and 33b are the metal change for bit 63 routed on release 1.3's
final layouts at ``htd`` and ``htd8``, with the metal stage's own timing
on extracted wires. Their cells are release 1.3's, so the cell column
gives that release's synthesis.
Runs 34a and 34b are release 1.4, ``make signoff`` with the release bars
and ``make views`` for ``htd`` and ``htd8`` in a clean clone of commit
ee74c05. The cell column gives synthesis of the changed RTL, which the
equivalence check compares with the layout's netlist.
Runs 36a and 36b route release 1.4's change lists on release 1.3's final
layouts of ``htd8`` and ``htd`` with the metal stage held to Metal4, with
the stage's own timing on extracted wires. 36a still changes Metal5 and
TopMetal1 on two nets.

.. _First synthesis and placement: 001-first-synthesis.rst
.. _Power straps and congestion: 002-power-straps.rst
.. _Four lanes: 003-four-lanes.rst
.. _Equivalence time: 004-equivalence-time.rst
.. _Clock tree and routing: 005-clock-tree-and-routing.rst
.. _First whole sign-off: 006-first-signoff.rst
.. _Whole sign-off that passed: 007-signoff-pass.rst
.. _Make signoff from a clean checkout: 008-make-signoff.rst
.. _Cases of the second review: 009-review-cases.rst
.. _Sign-off after the second review: 010-signoff-after-review.rst
.. _Sign-off pass with the renewed record: 011-signoff-pass.rst
.. _Bench gaps: 012-bench-gaps.rst
.. _Hand-off views: 013-handoff-views.rst
.. _Worst paths and the lost setup margin: 014-worst-paths.rst
.. _Release 1.0: 016-release-1.0.rst
.. _Eight-lane derivative htd8: 017-htd8-layout.rst
.. _Views of both levels: 018-views-both-levels.rst
.. _Release 1.1: 019-release-1.1.rst
.. _Power baseline of release 1.1: 020-power-baseline.rst
.. _Power recovery in the RTL: 021-power-recovery.rst
.. _Clock tree power: 022-clock-tree-power.rst
.. _Release 1.2: 023-release-1.2.rst
.. _Reset term and bench time: 025-reset-term-bench-time.rst
.. _Bench reset edge and mutants: 024-bench-mutants.rst
.. _Spare cells: 026-spare-cells.rst
.. _Release 1.3: 027-release-1.3.rst
.. _Memory and release 1.3's open bars: 028-memory-and-open-bars.rst
.. _Setup margin at the ring frame registers: 029-setup-margin.rst
.. _Bench bit 63: 030-bench-bit63.rst
.. _Bench build time: 031-bench-build-time.rst
.. _Root table mutant: 032-root-table-mutant.rst
.. _Metal change for bit 63: 033-metal-change.rst
.. _Release 1.4: 034-release-1.4.rst
.. _Bench flag 7 alone: 035-bench-flag7.rst
.. _Top layer of the metal change: 036-metal-layers.rst
.. _Clock tree settings on the gated netlist: 037-clock-tree-settings.rst
.. _Clock reach and layer density: 038-speed-and-density.rst
.. _Layouts of release 2.0: 039-layout-2.0.rst
.. _Release 2.0: 040-release-2.0.rst
.. _Release 2.1: 041-release-2.1.rst
.. _Release 2.2: 042-release-2.2.rst
