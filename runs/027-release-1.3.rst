Release 1.3
===========

Release 1.3 is commit 60488b7. It adds spare cells to the base layers of
both levels (run 26) and drops the reset term of five clock gates (run
25), with the bench's reset edge and checks of run 24, at release 1.2's
clock, outlines, ports and throughput. This run built both levels from a
clean clone of that commit, with the lock beside it, on one machine of 15
CPUs shared between the runs below, and every later commit changes only
documents and run records.

Commands
--------

::

    git clone <repository> rel && cd rel && git checkout 60488b7
    make gds WIDE_CPUS=0-6 NARROW_CPUS=0-6                          # htd
    make gds DESIGN=htd8 WIDE_CPUS=7-12,14 NARROW_CPUS=7-12,14      # htd8, at the same time
    make signoff WIDE_CPUS=0-2 NARROW_CPUS=0-2 SCAN_CPUS=0-2 BENCH_CPUS=0-2
    taskset -c 3,6,7 signoff run signoff/htd.toml --release -j 6 --out build/signoff/htd_release
    make signoff DESIGN=htd8 WIDE_CPUS=8-10 NARROW_CPUS=8-10 SCAN_CPUS=8-10 BENCH_CPUS=8-10
    taskset -c 11,12,14 signoff run signoff/htd8.toml --release -j 6 --out build/signoff/htd8_release
    make views WIDE_CPUS=13 NARROW_CPUS=13
    make views DESIGN=htd8 WIDE_CPUS=13 NARROW_CPUS=13

The three sign-off runs and ``make signoff`` of ``htd8`` went side by
side once both layouts were built (8 minutes), with the two ``make
views`` one after the other on one more CPU. The machine also ran the
candidate build's power simulations and extra DRC rules, so the run times
are longer than the work needs. Thread counts are the Makefile's fixed
ones.

The record of commit 60488b7 (``runs/signoff.csv``) was written before
the release, by ``signoff run ... --record`` of the bench, size,
placement, routing, power, timing, exception and goal checks on a
candidate build of the same design files, whose layouts this run
rebuilt exactly: both final DEFs are equal apart from their date lines,
the final netlists are equal, and the GDS files differ only in the time
stamps of their library and structure headers. The extra DRC rules and
``make power`` ran on that candidate build.

Sign-off
--------

=========================================  ================================================================
run                                        last line
=========================================  ================================================================
``make signoff`` (htd), 121 min            SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt,
                                           levels, faults
``--release`` (htd), 97 min                SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt,
                                           levels, faults
``make signoff DESIGN=htd8``, 130 min      SIGNOFF PASS htd8: 30 passed; not applicable: frozen, rebuilt,
                                           levels, faults
``--release`` (htd8), first run            killed for want of memory after 53 minutes
``--release`` (htd8), second run           27 of 30 checks passed when this was written, still running
=========================================  ================================================================

The record check passed for ``htd`` with all 19 figures of
``runs/signoff.csv`` met again to the six digits that the file keeps
(``PASS  record  19 of 19 items passed``), and so did ``htd8``'s in
``make signoff DESIGN=htd8``.

The first ``--release`` run of ``htd8`` was killed by the kernel for want
of memory 53 minutes in, while four sign-off runs, two power simulations
and an extra DRC run shared the machine (``Out of memory: Killed process
4213 (python3)``). It was started again on its own CPUs once memory was
free, and the line above is the second run's.

The project's own sign-off scripts:

================================  ===========================  ===========================
script                            htd                          htd8
================================  ===========================  ===========================
scan shift simulation             8 chains of 1,136, 2,273     8 chains, 2,713 bits each,
                                  bits each, pass              pass
targets                           0 missed                     0 missed
four-state reset check            0 errors, 3,014 core edges   0 errors, 2,522 core edges
reciprocal square root bench      pass, latency 21             pass, latency 21
spare list against the layout     0 failures                   0 failures
eight-lane bench                  0 of 12 runs failed,         (the sign-off bench is at
                                  30,705 cycles                eight lanes)
floorplan check                   (in CI)                      0 failures
================================  ===========================  ===========================

``make views`` passed at both levels with every check, in 19 minutes
each on one CPU.

CI (``.ci/run``) on a clean clone of commit 33eca2c, which has the design
files of 60488b7, with an empty home and four CPUs shared with the runs
above, passed in 28 minutes (``9 passed, 0 failed``).

Figures
-------

==============================  ==================  ==================
figure                          htd                 htd8
==============================  ==================  ==================
setup slack, slow               +0.415 ns           +0.716 ns
hold slack, fast                +0.127 ns           +0.121 ns
cells after synthesis           41,347              56,741
spare cells                     1,422 in 79 groups  1,710 in 95 groups
cell area                       1,014,420 um2       1,263,300 um2
die area                        2,887,276 um2       3,310,734 um2
wire length                     4.229 m             5.390 m
power, typical, workload        47.25 mW            61.05 mW
static drop, VDD                0.127%, 1.53 mV     0.087%, 1.05 mV
static drop, VSS                0.134%, 1.60 mV     0.087%, 1.05 mV
block cycles (bench)            54,055              30,705
stalled cycles (workload)       61,983              43,293
lines, branches covered         99.50%, 96.81%      99.35%, 96.24%
mutants, control mutants        28 of 30, 19 of 20  28 of 30, 18 of 20
bench runs, simulated           129 s               130 s
==============================  ==================  ==================

Against release 1.2 (run 23), the workload draws 2.05 mW more at ``htd``
(47.25 against 45.20) and 1.84 mW more at ``htd8`` (61.05 against
59.21). The own tables (``make power``) put 1.20 and 1.43 mW of it in
the spare flip-flops' clock pins, and the logic and tie cells of the
spares under 0.01 mW. Both levels stay inside release 1.2's targets of
60.8 and 77.0 mW.

Setup slack fell from +0.935 to +0.415 ns at ``htd``. The worst path
runs from the halt register ``u_rst_sync.halt`` to the ring frame
registers ``u_ring.frame_data``, whose data inputs carry five hold delay
cells of the hold repair (2.47 ns), which the path from
``u_ring.hold_data`` also passes::

    Startpoint: u_rst_sync.halt$_DFF_P_
    Endpoint: u_ring.frame_data[4]$_DFFE_PP0P_
         1    2.1975    0.0556    0.6220    7.7875 v hold12213/X (sg13g2_dlygate4sd3_1)
         ...
         1    6.0856    0.0451    0.2533    9.6346 v hold13446/X (sg13g2_dlygate4sd1_1)
                                            0.4150   slack (MET)

Release 1.2's worst path was in a lane's multiplier. Why the repair put
so much delay on these inputs in this layout was not looked into, and
the slack was left as it is.

Extra DRC rules
---------------

The kit's extra DRC rules did not conclude on either final layout of
this release. ``make drc-extra`` started on the candidate build's
layouts, which equal this run's, and both were stopped by hand or by a
memory guard to keep the sign-off runs alive: ``htd8``'s after 17
minutes, because it could not end within the session, and ``htd``'s
after 1 h 14 min, when the machine had 1 GB of memory left. On release
1.2's ``htd`` layout the same rules took 10,283 s and found no marker
(run 23).

Bars concluded in run 28
------------------------

Run 28 concluded both open bars on this release's layouts. The release
bars of ``htd8`` gave SIGNOFF PASS (30 passed; not applicable: frozen,
rebuilt, levels, faults) in a clean clone of commit 60488b7, in 3,803 s,
with every figure equal to this run's record. The extra DRC rules ran on
the final layouts that ``make base`` rebuilt from commit 60488b7, whose
DEF and netlist equal this run's: ``htd`` passed with no marker in
9,446 s, and ``htd8`` passed with no marker in 12,027 s.

What failed or went unchecked
-----------------------------

- The kit's extra DRC rules, as above.
- The first ``--release`` run of ``htd8``, killed for want of memory.
- Three mutants survive at ``htd`` (``u_collect.square_last`` stuck at
  1, a bit of ``u_seq.root_table[1]`` inverted, ``u_seq.cmd_valid``
  never reset), and at ``htd8`` the same three and the stuck enable of
  ``g_lane[6].u_lane.u_value_gate``, which the gate checks of run 24 catch. Run 24 gives what each turned out to be.
- No fix was made with the spare cells, so no metal-only change was
  routed on these base layers.
- Density is not checked, and the blocks are handed over without fill.
- ``make signoff`` and ``make views`` of each level ran in the same build
  folder at once, and their stamp steps raced once (``mv: cannot stat
  ...place.inputs.new``). No layout file was rebuilt: their times stayed
  those of the layout build.
