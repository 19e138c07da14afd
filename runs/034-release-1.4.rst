Release 1.4
===========

Release 1.4 is commit ee74c05. Its one functional change is bit 63 of the
score beat, the OR of the beat's flags, made in metal alone on release
1.3's base layers at both levels (run 33), with the bench of run 30 and
the scan shift constraints of run 29. This run built both levels in a
clean clone of that commit, with the lock beside it, and every later
commit changes only documents and run records.

Commands
--------

::

    git clone <repository> rel && cd rel && git checkout ee74c05
    make gds WIDE_THREADS=4 WIDE_CPUS=4-7 NARROW_CPUS=4-7                  # htd
    make gds DESIGN=htd8 WIDE_THREADS=4 WIDE_CPUS=8-11 NARROW_CPUS=8-11    # htd8, beside it
    make signoff SIGNOFF_FLAGS=--release DESIGN=htd8 WIDE_THREADS=4 WIDE_CPUS=8-11 NARROW_CPUS=8-11 \
        BENCH_CPUS=8-11 SCAN_CPUS=8-11
    make signoff SIGNOFF_FLAGS=--release WIDE_THREADS=4 WIDE_CPUS=4-7,0,2 NARROW_CPUS=4-7,0,2 \
        BENCH_CPUS=4-7,0,2 SCAN_CPUS=4-7,0,2                              # once htd's DRC runs had ended
    make views DESIGN=htd8 WIDE_CPUS=12,13 NARROW_CPUS=12,13
    make views WIDE_CPUS=14 NARROW_CPUS=14
    make signoff DESIGN=htd8 WIDE_THREADS=4 WIDE_CPUS=6-11 ...   # afterwards, without the release bars
    make signoff WIDE_THREADS=4 WIDE_CPUS=0-5 ...                # and htd

``make gds`` builds release 1.3's layout of the level from commit
60488b7 (``make base``), checks it against run 27's, and routes the
change on it. ``make signoff SIGNOFF_FLAGS=--release`` runs ``signoff run
signoff/NAME.toml --release`` and then the project's own sign-off
scripts, so the release bars and ``make signoff`` are one run of each
check. Each run was wrapped in ``scripts/peak_memory.sh``, and the runs
were placed side by side by run 28's figures.

The extra DRC rules of release 1.4 ran on a second build of the same
design files (``make drc-extra``, one CPU each), started before this
clone so that they could end within the day. That build's final DEF
files (without their date lines) and netlists equal this run's, and its
GDS files equal this run's once the time stamps of the library and
structure headers are set aside.

The record of commit ee74c05 (``runs/signoff.csv``, commit cb02c3d) was
written before the release by ``signoff run ... --record`` of the bench,
size, placement, routing, power, timing, exception, goal, frozen and
equivalence checks on that second build. Its figures moved from release
1.3's for three reasons: the scan shift hold exception of run 29 (12
exceptions on 194 endpoints, against 11 on 158), synthesis of the
changed RTL (41,373 and 56,402 cells, against 41,347 and 56,741), and
the change's own wires (4.231 and 5.393 m of wire, setup +0.412 ns at
``htd`` against +0.415). Synthesis of the changed RTL moves the cell
counts of units that the change does not touch, such as the lanes, by a
few cells each; the layout keeps release 1.3's cells, which the frozen
check holds.

Sign-off
--------

=====================================================  ================================================================
run                                                    last line
=====================================================  ================================================================
``make signoff SIGNOFF_FLAGS=--release`` (htd),        SIGNOFF PASS htd: 31 passed; not applicable: rebuilt, levels,
63 min                                                 faults
``make signoff SIGNOFF_FLAGS=--release DESIGN=htd8``,  SIGNOFF PASS htd8: 31 passed; not applicable: rebuilt, levels,
78 min                                                 faults
``make signoff`` (htd), 52 min, afterwards             SIGNOFF PASS htd: 31 passed; not applicable: rebuilt, levels,
                                                       faults
``make signoff DESIGN=htd8``, 60 min, afterwards       SIGNOFF PASS htd8: 31 passed; not applicable: rebuilt, levels,
                                                       faults
``make views`` (htd), 13 min                           passed every check
``make views DESIGN=htd8``, 16 min                     passed every check
=====================================================  ================================================================

The first two runs held the release bars, so nothing was open, and the
record check passed with all 19 figures of ``runs/signoff.csv``. Every
one of the project's own sign-off scripts passed after them at both
levels: the scan shift simulation of the final netlist (8 chains of
2,273 bits at ``htd``, 2,713 at ``htd8``), the targets check, the
four-state reset check, the reciprocal square root bench, the spare list
against the layout, the base layout's check against release 1.3's sums,
the metal change's list, and at ``htd`` the eight-lane bench.

==============================  ======================  ======================
figure                          ``htd``                 ``htd8``
==============================  ======================  ======================
setup slack, slow corner        +0.412 ns               +0.716 ns
hold slack, fast corner         +0.127 ns               +0.121 ns
workload power, typical         47.25 mW (at most       61.05 mW (at most
                                60.8)                   77.0)
worst static drop               0.134%                  0.087%
frozen: cells added, removed,   0, 0, 0, 0              0, 0, 0, 0
resized, moved
frozen: nets routed again       30                      33
equivalence with synthesis of   6 of 6 items            6 of 6 items
the changed RTL
gate simulation, twelve runs    24 of 24 items          24 of 24 items
on both netlists
lines / branches covered        99.5% / 96.8%           99.4% / 96.2%
mutants caught, all / control   28 of 30 / 19 of 20     28 of 30 / 18 of 20
RTL compare points on random    230 of 29,827           414 of 35,089
cycles
==============================  ======================  ======================

The frozen check compared each final layout with the base layout that
``make base`` rebuilt in the same clone, and passed on the base layers,
placement, pins and their order, outline, ports and clock tree, and on
the layers that the change must leave alone (Metal5, Via4, TopMetal1,
TopVia1, TopMetal2 and TopVia2 at ``htd``; TopMetal2 and TopVia2 at
``htd8``)::

    PASS  frozen       13 of 13 items passed, 482 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30

The gate simulation runs every bench case on the final netlist, so the
routed netlist after the change ran ``smoke`` and the other eleven cases
at both levels, every beat compared with the model's. The mutant
survivors are those of release 1.3 (runs 24 and 32).

Memory
------

=========================================  ======  ==========  ==========  ==========
run                                        wall    largest     process     cgroup,
                                                   process     tree        with cache
=========================================  ======  ==========  ==========  ==========
``make gds``, ``htd``                      343 s   3.06 GB     2.81 GB     5.09 GB
``make gds``, ``htd8``                     497 s   3.44 GB     3.39 GB     6.21 GB
``make signoff``, release bars, ``htd``    3784 s  6.02 GB     10.78 GB    12.51 GB
``make signoff``, release bars, ``htd8``   4664 s  7.73 GB     13.33 GB    14.78 GB
``make signoff``, afterwards, ``htd``      3141 s  6.72 GB     13.88 GB    16.11 GB
``make signoff``, afterwards, ``htd8``     3641 s  7.93 GB     14.58 GB    17.79 GB
``make views``, ``htd``                    808 s   0.64 GB     0.60 GB     1.12 GB
``make views``, ``htd8``                   944 s   0.70 GB     0.68 GB     1.68 GB
=========================================  ======  ==========  ==========  ==========

``make gds`` here includes ``make base``, release 1.3's flow from
synthesis. The two ``make views`` ran beside the sign-off runs, before
these had reached the project's scripts, so that no two makes updated
the same stamps at once.

Views
-----

The views carry bit 63. The netlist has the spares driving the new nets
(``spare_g062_o21ai_0`` drives ``u_score.flagged_head_next`` into the
head register of bit 63 at ``htd``), the parasitics of every view hold
the new nets (10 at ``htd``, 11 at ``htd8``), and the timing views keep
the clock-to-output arc of ``scr_data[63]``. Against release 1.3's
GDS, the top cell's shapes differ only on Metal1 to Metal4 at ``htd``
and on Metal1 to Metal5 and TopMetal1 at ``htd8``, as the change's
layers. The port table moved by at most 10 ps against run 27's
(``scr_ready`` hold at ``htd``, 1.764 against 1.754 ns at slow), and
every group meets its budget at every corner.

Extra DRC rules
---------------

::

    htd    PASS  drc          3 of 3 items passed, 9404 s
    htd8   PASS  drc          3 of 3 items passed, 12620 s
           deck: ran 862 KLayout rules
           figures: drc_violations=0

Both final layouts of release 1.4 carry no marker of the extra rules,
so the change's metal is clean (run 28 gives the same for the base
layers).

What failed or went unchecked
-----------------------------

- ``make signoff`` without the release bars ran in the same clone after
  the release runs and the views, on the same build, and passed again
  with every own script at both levels. Its reports replaced those of
  the release runs in the build folder, which were copied aside first.
- The extra DRC rules ran on the second build, shown equal to this
  run's layouts, not in this clone.
- A full layout of the changed RTL (``LAYOUT=full``) was not built.
- The own power tables (``make power``) ran on the second build: the
  workload draws 48.44 mW at ``htd`` and 62.48 mW at ``htd8`` at the
  typical corner, as in release 1.3 to within 0.01 mW.
- Density was not checked, and the blocks are handed over without fill.

