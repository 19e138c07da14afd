Release 1.1
===========

Release 1.1 is commit 68afc2c. It adds the eight-lane derivative
``htd8`` and keeps ``htd`` as released in 1.0. This run built both levels
from a clean clone of that commit, with the lock beside it, on one
machine of 15 CPUs shared between the runs below.

Commands
--------

::

    git clone <repository> rel && cd rel && git checkout 68afc2c
    make gds WIDE_CPUS=0-4 NARROW_CPUS=0-4                       # htd
    make gds DESIGN=htd8 WIDE_CPUS=5-9 NARROW_CPUS=5-9           # htd8, at the same time
    make signoff WIDE_CPUS=0-4 NARROW_CPUS=0-4 SCAN_CPUS=0-4 BENCH_CPUS=0-4
    make signoff DESIGN=htd8 WIDE_CPUS=5-9 NARROW_CPUS=5-9 SCAN_CPUS=5-9 BENCH_CPUS=5-9
    taskset -c 10-13 signoff run signoff/htd8.toml --release -j 8 --out build/signoff/htd8_release
    make views WIDE_CPUS=0-6 NARROW_CPUS=0-6
    make views DESIGN=htd8 WIDE_CPUS=7-13 NARROW_CPUS=7-13

The three sign-off runs went side by side once both layouts were built
(6.5 minutes), and the two ``make views`` after them. Thread counts are
the Makefile's fixed ones. Both final DEFs equal, apart from their date
lines, those of the builds that wrote the record: run 16's for ``htd``
and run 17's for ``htd8``.

Sign-off
--------

=====================================  ================================================================
run                                    last line
=====================================  ================================================================
``make signoff`` (htd), 76 min         SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt,
                                       levels, faults
``make signoff DESIGN=htd8``, 72 min   SIGNOFF PASS htd8: 30 passed; not applicable: frozen, rebuilt,
                                       levels, faults
``--release`` (htd8), 79 min           SIGNOFF PASS htd8: 30 passed; not applicable: frozen, rebuilt,
                                       levels, faults
=====================================  ================================================================

The record check passed for both levels, so ``htd``'s rows of
``runs/signoff.csv`` hold unchanged and ``htd8``'s, written in run 17,
were met again. Every figure of the record equals the run's to the six
digits that the file keeps.

The project's own sign-off scripts all passed:

================================  ===========================  ===========================
script                            htd                          htd8
================================  ===========================  ===========================
scan shift simulation             8 chains, pass               8 chains, 2,711 bits each,
                                                               pass
targets                           0 missed                     0 missed
four-state reset check            pass                         pass, at eight lanes
reciprocal square root bench      pass                         pass
eight-lane bench                  0 of 12 runs failed,         (the sign-off bench is at
                                  30,705 cycles                eight lanes)
floorplan check                   (in CI)                      0 failures
================================  ===========================  ===========================

Figures
-------

==============================  ==================  ==================
figure                          htd                 htd8
==============================  ==================  ==================
setup slack, slow               +0.991 ns           +0.877 ns
hold slack, fast                +0.129 ns           +0.122 ns
cells after synthesis           45,015              60,253
cell area                       1,005,555 um2       1,251,016 um2
die area                        2,887,276 um2       3,310,734 um2
wire length                     4.174 m             5.156 m
power, typical, workload        71.51 mW            90.62 mW
static drop, VDD                0.133%, 1.60 mV     0.110%, 1.32 mV
static drop, VSS                0.143%, 1.72 mV     0.155%, 1.86 mV
clock latency, slow             1.936 ns            2.060 ns
block cycles (bench)            54,055              30,705
stalled cycles (workload)       61,978              43,294
block cycles x lanes            216,220             245,640
lines, branches covered         99.78%, 98.38%      99.64%, 97.84%
mutants, control mutants        100%, 95%           100%, 95%
bench runs, simulated           77 s                73 s
==============================  ==================  ==================

Views
-----

``make views`` passed for both levels, in 9 minutes for ``htd`` and 11
for ``htd8``, with every check: abstract against DEF and GDS, each
Liberty against the abstract in OpenSTA and Yosys, each hand-off SDC
against the committed constraints (within 2 ps), each timing view timed
as a cell against the netlist (within 0.05 ns), the outputs without
derates within the stated margin, and the model copy writing the
committed cases. Both port tables are the same, to the last digit, as
run 18's (18a for ``htd``, 18b for ``htd8``), which the integration
notes give. An excerpt of htd8's table (slow, fast and typical corners)::

    ports          figure (ns)             slow             fast             typ              budget outside (ns)
    smp_* inputs   setup                   0.882 (+1.764)   0.271 (+3.617)   0.493 (+2.943)   3.3 of 8.333
    scr_ready      setup                   0.875 (+0.861)   0.254 (+2.731)   0.467 (+2.064)   4.2 of 8.333
    scr_* outputs  clock to output, late   4.265 (+1.528)   1.688 (+3.019)   2.616 (+2.491)   4.2 of 8.333
    ring_* inputs  setup                   3.991 (+16.388)  1.496 (+19.241)  2.417 (+18.194)  18 of 40
                   hold                    0.085 (+0.428)   0.060 (+0.136)   0.065 (+0.243)   18 of 40
    clk            budget reference        2.167            0.902            1.362            mean register, late, driven

What failed or went unchecked
-----------------------------

Nothing failed. Left out or unmet, as the sign-off's notes say:

- The release bars leave out the kit's extra DRC rules above 10,000
  cells, and density is not checked. ``make drc-extra DESIGN=htd8`` ran
  them on htd8's final layout, whose DEF is this run's, outside the
  sign-off, on one core, with its own --out: ``PASS  drc  3 of 3 items
  passed, 13292 s``. The extra rule set alone took 10,614 s and reported
  ``Number of DRC errors for maximum rule set: 0``.
- The control mutant ``u_seq.cmd_valid`` (never reset) survives at both
  levels.
- The bench's twelve runs took 73 to 77 s against the guide of 40 s.
- The equivalence of ``htd8``'s RTL rests for 414 of its 35,062 compare
  points on 20,000 random cycles instead of a proof.
- Equivalence and the ``func`` timing take ``scan_en`` at 0, the static
  drop rests on the assumed chip grid, and power is a typical-corner
  figure without glitches, at both levels.
- CI (``make test``) covered ``htd`` only at commit 68afc2c. The next
  commit, b3bb426, added ``htd8``'s flow through placement, early
  sign-off and floorplan check to it (17 minutes on six CPUs, 9 passed).
