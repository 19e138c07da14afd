Release 1.2
===========

Release 1.2 is commit 2d8ef03. It gates the clocks of the registers that
load rarely and drives the clock tree's leaves with sg13g2_buf_2 (runs
21 and 22), at the clock, outlines, ports and throughput of release 1.1.
This run built both levels from a clean clone of commit 0241a50, with the
lock beside it, on one machine of 15 CPUs shared between the runs below,
and built the views in the same clone at 2d8ef03, which keeps 0241a50's
design, constraints, layout scripts and sign-off configuration.

Commands
--------

::

    git clone <repository> rel && cd rel && git checkout 0241a50
    make gds WIDE_CPUS=0-6 NARROW_CPUS=0-6                       # htd
    make gds DESIGN=htd8 WIDE_CPUS=7-13 NARROW_CPUS=7-13         # htd8, at the same time
    make signoff WIDE_CPUS=0-3 NARROW_CPUS=0-3 SCAN_CPUS=0-3 BENCH_CPUS=0-3
    make signoff DESIGN=htd8 WIDE_CPUS=4-7,11-12 NARROW_CPUS=4-7,11-12 SCAN_CPUS=4-7,11-12 BENCH_CPUS=4-7,11-12
    taskset -c 8-10 signoff run signoff/htd.toml --release -j 6 --out build/signoff/htd_release
    taskset -c 0-3,13-14 signoff run signoff/htd8.toml --release -j 6 --out build/signoff/htd8_release
    git checkout 2d8ef03
    make views WIDE_CPUS=0-6 NARROW_CPUS=0-6
    make views DESIGN=htd8 WIDE_CPUS=7-12 NARROW_CPUS=7-12

The four sign-off runs went side by side once both layouts were built
(9 minutes), and the two ``make views`` after them. The machine
also ran the kit's extra DRC rules on both layouts and CI on a clone of
a later commit at the same time, so the run times are longer than the
work needs. Thread counts are the Makefile's fixed ones. Both final DEFs
equal, apart from their date lines, those of runs 21b and 21c, which
wrote the record.

Commit 2d8ef03 keeps the design, constraints, layout scripts and
sign-off configuration of 0241a50. It changes documents, run records,
the activity monitors and the views' derate margins, so the views were
built in the same clone checked out at 2d8ef03, on the signed build.

Four sign-off runs and a CI run at the same time ran the machine out of
memory, and the kernel stopped both runs of ``htd8`` about 25 and 55
minutes in (``Out of memory: Killed process ... (python3)``). Both were
started again, the CI run was stopped, and the kit's extra DRC rules on
``htd8``'s layout were stopped to leave room. The commands above are
those of the runs that finished.

Sign-off
--------

=========================================  ================================================================
run                                        last line
=========================================  ================================================================
``make signoff`` (htd), 131 min            SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt,
                                           levels, faults
``--release`` (htd), 134 min               SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt,
                                           levels, faults
``make signoff DESIGN=htd8``, 72 min       SIGNOFF PASS htd8: 30 passed; not applicable: frozen, rebuilt,
                                           levels, faults
``--release`` (htd8), 83 min               SIGNOFF PASS htd8: 30 passed; not applicable: frozen, rebuilt,
                                           levels, faults
=========================================  ================================================================

The record check passed for both levels: every figure of
``runs/signoff.csv``, written by runs 21b and 21c, was met again to the
six digits that the file keeps.

The project's own sign-off scripts:

================================  ===========================  ===========================
script                            htd                          htd8
================================  ===========================  ===========================
scan shift simulation             8 chains of 1,136, 2,273     8 chains, 2,713 bits each,
                                  bits each, pass              pass
targets                           0 missed                     0 missed
four-state reset check            0 errors, pass               0 errors, pass, eight lanes
reciprocal square root bench      pass, latency 21             pass, latency 21
eight-lane bench                  0 of 12 runs failed,         (the sign-off bench is at
                                  30,705 cycles                eight lanes)
floorplan check                   (in CI)                      0 failures
================================  ===========================  ===========================

Figures
-------

==============================  ==================  ==================
figure                          htd                 htd8
==============================  ==================  ==================
setup slack, slow               +0.935 ns           +0.797 ns
hold slack, fast                +0.120 ns           +0.126 ns
cells after synthesis           41,381              56,628
cell area                       991,078 um2         1,243,340 um2
die area                        2,887,276 um2       3,310,734 um2
wire length                     4.216 m             5.215 m
power, typical, workload        45.20 mW            59.21 mW
static drop, VDD                0.120%, 1.44 mV     0.125%, 1.50 mV
static drop, VSS                0.127%, 1.53 mV     0.079%, 0.94 mV
clock latency, slow             2.280 ns            2.259 ns
block cycles (bench)            54,055              30,705
stalled cycles (workload)       61,978              43,294
block cycles x lanes            216,220             245,640
lines, branches covered         99.50%, 97.00%      99.35%, 96.43%
mutants, control mutants        93.3%, 95%          93.3%, 90%
bench runs, simulated           167 s               164 s
==============================  ==================  ==================

Power on the workload at the typical corner, in mW, against release 1.1
(run 19):

==============  ================  ================
group           htd               htd8
==============  ================  ================
total           71.51 / 45.20     90.62 / 59.21
clock tree      13.03 / 7.43      16.20 / 9.24
registers       33.05 / 15.41     40.82 / 19.07
logic           8.43 / 6.03       10.18 / 7.88
SRAMs           17.00 / 16.33     23.42 / 23.02
==============  ================  ================

Both levels are more than 15% below release 1.1: 36.8% at ``htd``
(target at most 60.8 mW) and 34.7% at ``htd8`` (at most 77.0 mW).

Views
-----

``make views`` at commit 0241a50 passed every check but one: the
outputs timed without the derates gained more slack than the stated
margins of 0.25, 0.15 and 0.10 ns. The scan outputs, whose launch
registers now take their clock behind a clock gate, gained 0.260 and
0.158 ns of hold slack at ``htd`` (slow, typical) and 0.316, 0.192 and
0.120 ns at ``htd8``::

    FAIL  slow hold: 138 ports, no_derate minus netlist slack from -0.007 (smp_data[13]) to +0.260 (scan_out[1]) ns, within 0.25
    FAIL  slow hold: 138 ports, no_derate minus netlist slack from -0.041 (smp_valid) to +0.316 (scan_out[1]) ns, within 0.25

Commit 2d8ef03 raises the margins to 0.35, 0.22 and 0.14 ns, and the
integration notes give them. ``make views`` then passed at both levels
on the same build, with every check: abstract against DEF and GDS, each
Liberty against the abstract, each hand-off SDC against the committed
constraints, each timing view timed as a cell against the netlist, the
outputs without derates within the margins, the level's cell name in
every view, and the model copy writing the committed cases. The port
tables and insertion delays are in the integration notes. An excerpt of
``htd``'s table::

    ports          figure (ns)             slow             fast             typ              budget outside (ns)
    smp_* inputs   setup                   0.126 (+2.240)   -0.050 (+3.826)  -0.003 (+3.262)  3.3 of 8.333
    scr_ready      setup                   0.092 (+1.364)   0.025 (+2.851)   0.051 (+2.311)   4.2 of 8.333
    scr_* outputs  clock to output, late   4.344 (+1.737)   1.735 (+3.087)   2.682 (+2.606)   4.2 of 8.333
    ring_* inputs  hold                    -0.146 (+0.510)  -0.035 (+0.171)  -0.078 (+0.297)  18 of 40
    clk            budget reference        2.461            1.019            1.548            mean register, late, driven

What failed or went unchecked
-----------------------------

- The first ``make views`` failed its derate margin check at both levels,
  as above.
- The first runs of ``make signoff DESIGN=htd8`` and of htd8's release
  bars were stopped by the kernel for want of memory and were run again.
- The kit's extra DRC rules did not conclude on either level. On
  ``htd``'s final layout, whose DEF is this run's, ``make drc-extra``
  ran the main rules without a marker, but the extra rule set hit the
  sign-off's time-out on a machine shared with the four sign-off runs
  (``ERROR drc  2 of 3 items passed``, ``klayout had not finished after
  180 minutes``). Alone it took 88 minutes on release 1.0's layout. On
  ``htd8``'s layout the run was stopped after about two hours to free
  memory for the sign-off runs.
- Density is not checked, and the blocks are handed over without fill.
- Four mutants survive (run 21, Surviving mutants), at or above the bars.
- CI (``.ci/run``) passed on a clean clone of commit c03984d with an empty
  home in 38 minutes on CPUs it shared with the sign-off runs and views.
  On a clean clone of commit 9c8a535, on six CPUs of a machine that was
  otherwise finishing htd8's release run, it passed in 24 minutes (9
  passed, 0 failed), against 17 minutes before the clock gating, since the
  gated RTL's bench runs take 142 s against 88 s. Commit f5f5f5a, which
  gives the function checks the wide thread count, passed CI the same way
  in 24 minutes on six other CPUs at the same time.

Extra DRC rules, afterwards
---------------------------

The kit's extra DRC rules were run again on both final layouts of this
run during the work on release 1.3, each with ``make drc-extra``'s
configuration (extra rules on, and four times the sign-off's time-outs)
and its own ``--out``, pinned to two CPUs. They shared the machine
with other work, so they ran for longer than they would alone.

=======  ==========================================  ==========================================
level    result                                      time
=======  ==========================================  ==========================================
htd      ``PASS  drc  3 of 3 items passed``,         10,283 s
         no marker
htd8     not concluded: stopped at 3 h 34 min, when  (13,292 s on release 1.1's layout)
         the machine had 2 GB of memory left and
         release 1.3's four sign-off runs needed it
=======  ==========================================  ==========================================

So release 1.2's ``htd`` layout is clean under the extra rules, and its
``htd8`` layout stays unchecked by them.
