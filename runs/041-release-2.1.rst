Release 2.1
===========

Release 2.1 is commit baa3f5f. It changes the scan stitching stage and
nothing else: ``move_end`` in ``flow/stitch.tcl`` now moves the nearest
flip-flop that is not a synchronizer's first stage to the end of a chain
whose last flip-flop is one. Before, it inserted that flip-flop with
``linsert ... end-1``, which puts it back in front of the last element,
so the proc returned every chain unchanged and only the floorplan check
kept a first stage off a chain's end. This run built both levels in a
clean clone of that commit, with the lock beside it, and compared them
with release 2.0's layouts built in a clean clone of commit bb95bd7 on
the same machine. Every later commit changes only documents, run
records and ``scripts/gds_compare.py``, which builds nothing.

Commands
--------

::

    git clone <repository> rel21 && cd rel21 && git checkout baa3f5f
    git clone <repository> rel20 && cd rel20 && git checkout bb95bd7
    make gds WIDE_CPUS=0-3 NARROW_CPUS=0-3                           # rel21, htd
    make gds DESIGN=htd8 WIDE_CPUS=4-7 NARROW_CPUS=4-7               # rel21, htd8
    make gds WIDE_CPUS=8-11 NARROW_CPUS=8-11                         # rel20, htd, beside them
    make gds DESIGN=htd8 WIDE_CPUS=12-14 NARROW_CPUS=12-14           # rel20, htd8
    scripts/gds_compare.py <rel20>/build/flow/final.gds <rel21>/build/flow/final.gds      # and htd8's
    make signoff SIGNOFF_FLAGS=--release WIDE_THREADS=4 WIDE_CPUS=0-6 NARROW_CPUS=0-6 \
        SCAN_CPUS=0-6 BENCH_CPUS=0-6                                 # rel21, htd
    make signoff DESIGN=htd8 SIGNOFF_FLAGS=--release WIDE_THREADS=4 WIDE_CPUS=7-13 \
        NARROW_CPUS=7-13 SCAN_CPUS=7-13 BENCH_CPUS=7-13              # rel21, htd8, beside it
    make views DESIGN=htd WIDE_CPUS=14 NARROW_CPUS=14                # then DESIGN=htd8, then
    make power DESIGN=htd NARROW_CPUS=14                             # and DESIGN=htd8
    make drc-extra NARROW_CPUS=0                                     # after htd's sign-off
    make drc-extra DESIGN=htd8 NARROW_CPUS=1
    make density NARROW_CPUS=2-6                                     # then htd8's
    make speed speed-paths delay-cells spares-check NARROW_CPUS=2-6  # and DESIGN=htd8

Thread counts are the Makefile's. Each run was wrapped in
``scripts/peak_memory.sh``.

The layouts equal release 2.0's
-------------------------------

Both clones laid out both levels from synthesis to GDS in about five
minutes a level. At each level the final DEF and the final netlist of
release 2.1 are equal to release 2.0's byte for byte (``cmp``), and
``scripts/gds_compare.py`` found the final GDS streams equal record for
record, time stamps aside: 7,767,356 records with 257 time stamp
records at ``htd``, and 10,088,050 with 259 at ``htd8``. The script was
seen to fail on a stream with one bit flipped in an XY record (exit 1),
on a stream cut short (exit 2) and on the two levels' streams against
each other (exit 1).

So the change moved no flip-flop: at neither level did the stitch stage
find a chain whose last flip-flop is a synchronizer's first stage, and
it printed no move. Its chain ends, from ``placed.log``:

``htd``::

    stitch: chain 0 holds 1136 flip-flops, from u_seq.root_table[125]$_DFFE_PP_ to u_seq.root_table[149]$_DFFE_PP_
    stitch: chain 1 holds 1136 flip-flops, from u_seq.root_table[131]$_DFFE_PP_ to u_collect.g_entry[30].entry_value[1]$_DFF_P_
    stitch: chain 2 holds 1136 flip-flops, from u_collect.g_entry[30].entry_value[4]$_DFF_P_ to g_lane[0].u_lane.operand[22]$_DFF_P_
    stitch: chain 3 holds 1136 flip-flops, from g_lane[0].u_lane.issue[24]$_DFF_P_ to g_lane[2].u_lane.multiply_word[5]$_DFF_P_
    stitch: chain 4 holds 1136 flip-flops, from g_lane[2].u_lane.issue[12]$_DFF_P_ to g_lane[1].u_lane.access[19]$_DFF_P_
    stitch: chain 5 holds 1136 flip-flops, from g_lane[1].u_lane.access[18]$_DFF_P_ to g_bank[2].u_bank.write_address_q[3]$_DFF_P_
    stitch: chain 6 holds 1136 flip-flops, from g_bank[2].u_bank.sig_address_q[3]$_DFF_P_ to g_lane[1].u_lane.multiply_word[26]$_DFF_P_
    stitch: chain 7 holds 1136 flip-flops, from g_lane[1].u_lane.multiply_word[29]$_DFF_P_ to u_ring.hold_data[7]$_DFFE_PP_
    stitch: 9009 core and 79 ring-domain flip-flops, 1 lockup latch

``htd8``::

    stitch: chain 0 holds 1356 flip-flops, from u_rsqrt.remainder[38]$_DFFE_PP_ to u_collect.g_entry[22].mean_value[4]$_DFF_P_
    stitch: chain 1 holds 1356 flip-flops, from u_collect.g_entry[20].mean_value[4]$_DFF_P_ to u_collect.g_entry[24].entry_value[1]$_DFF_P_
    stitch: chain 2 holds 1355 flip-flops, from u_collect.g_entry[24].entry_value[3]$_DFF_P_ to g_bank[5].u_bank.write_address_q[7]$_DFF_P_
    stitch: chain 3 holds 1355 flip-flops, from g_lane[5].u_lane.sum[6]$_DFF_P_ to g_lane[1].u_lane.g_accumulator[3].value[31]$_DFF_P_
    stitch: chain 4 holds 1355 flip-flops, from g_lane[1].u_lane.g_accumulator[1].value[31]$_DFF_P_ to g_lane[6].u_lane.issue[36]$_DFF_P_
    stitch: chain 5 holds 1355 flip-flops, from g_lane[6].u_lane.res_tag[0]$_DFF_P_ to g_lane[7].u_lane.multiply[25]$_DFF_P_
    stitch: chain 6 holds 1355 flip-flops, from g_lane[7].u_lane.operand[33]$_DFF_P_ to g_lane[3].u_lane.sum_value[24]$_DFF_P_
    stitch: chain 7 holds 1355 flip-flops, from g_lane[3].u_lane.sum_value[26]$_DFF_P_ to u_ring.hold_data[11]$_DFFE_PP_
    stitch: 10763 core and 79 ring-domain flip-flops, 1 lockup latch

Chain 7 ends with the 79 ring-domain flip-flops behind the lockup latch;
the last of them is a ring frame hold register at both levels. The
floorplan check, which fails a chain that ends at a first stage, passed
at both levels in this run (``make floorplan-check`` at ``htd``, and
among the sign-off's own scripts at ``htd8``). The fixed proc
was tried in tclsh on stand-in names (commit baa3f5f): a b S gives a S b,
a b c S gives a b S c, a S gives S a, and a chain of first stages alone
still stops the stage; the old proc returned the first three unchanged.

Sign-off
--------

=====================================================  ==============================================================
run                                                    last line
=====================================================  ==============================================================
``make signoff SIGNOFF_FLAGS=--release`` (htd),        SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt,
48 min                                                 levels, faults
``make signoff SIGNOFF_FLAGS=--release DESIGN=htd8``,  SIGNOFF PASS htd8: 30 passed; not applicable: frozen, rebuilt,
54 min                                                 levels, faults
``make views`` (htd), 8 min                            passed every check
``make views DESIGN=htd8``, 11 min                     passed every check
``make drc-extra`` (htd), 150 min                      PASS drc, 3 of 3 items, 862 rules, 0 markers
``make drc-extra DESIGN=htd8``, 190 min                PASS drc, 3 of 3 items, 862 rules, 0 markers
=====================================================  ==============================================================

The sign-off runs held the release bars, so nothing was open, and the
record check passed with all 19 figures of ``runs/signoff.csv``, which
release 2.1 leaves as release 2.0 wrote it. The frozen check has nothing
to judge. Every one of the project's own sign-off scripts passed after
them at both levels: the scan shift simulation of the final netlist
(8 chains of 1,136 flip-flops at ``htd``, 2 of 1,356 and 6 of 1,355 at
``htd8``), the targets check, the four-state reset check, the reciprocal
square root bench, the spare list against the layout, the check that no
cell but a spare drives nothing, the eight-lane bench at ``htd`` and the
floorplan check at ``htd8``.

Every figure equals run 40's:

==============================  ======================  ======================
figure                          ``htd``                 ``htd8``
==============================  ======================  ======================
setup slack, slow corner        +0.978 ns               +1.075 ns
hold slack, fast corner         +0.111 ns               +0.118 ns
workload power, typical         46.72 mW (at most       60.87 mW (at most
                                60.8)                   77.0)
worst static drop               0.150%                  0.090%
equivalence with synthesis      6 of 6 items            6 of 6 items
gate simulation, twelve runs    24 of 24 items          24 of 24 items
on both netlists
lines / branches covered        99.5% / 96.8%           99.4% / 96.2%
mutants caught, all / control   28 of 30 / 19 of 20     28 of 30 / 18 of 20
RTL compare points on random    230 of 29,827           414 of 35,089
cycles
clock skew / port skew          0.344 / 0.180 ns        0.407 / 0.218 ns
cell area                       1,013,335 um2           1,257,856 um2
wire                            4.195 m                 5.329 m
==============================  ======================  ======================

The equivalence check proved each final netlist equal to the synthesis
of the RTL with ``scan_en`` at 0. The RTL check compared synthesis with
the RTL and is not a full proof: the compare points in the row above
rest on 20,000 random cycles, as in release 2.0. The mutant survivors
are release 2.0's (README, What is open).

The raw marker files of the sign-off's DRC decks hold 2,071 M2.b and 8
NW.b1 entries at each level, the counts of run 40 on the same GDS, which
the sign-off does not count; run 40 found every one inside the box of
one of the eight SRAMs.

Other figures
-------------

Every other figure that the README and the integration notes give was
made again in this run and equals run 40's:

* ``make power``: workload 47.95 mW at ``htd`` and 62.31 mW at ``htd8``
  at the typical corner, the spares' flip-flops 1.19 and 1.44 mW, idle
  10.50 and 12.61 mW, scan shift 31.45 and 38.35 mW, and the tables at
  the slow and fast corners equal, line for line, those of the
  integration notes (``scripts/integration_tables.py`` on this run's
  ``power.json``).
* ``make views``: the port figures, insertion delays and margins that
  ``scripts/integration_tables.py`` writes from ``ports_table.rpt``
  equal the integration notes' tables at both levels.
* ``make density``: the same densities and fill on every layer, with
  the same windows under the window minimum (4, 2, 3 and 12 on Metal2 to
  Metal5 at ``htd``, 10, 1, 7 and 12 at ``htd8``).
* ``make speed-paths``: the shortest core period is 7.355 ns (136.0 MHz)
  at ``htd``, set by ``scr_ready`` into ``u_score.scr_data``, and
  7.258 ns (137.8 MHz) at ``htd8``, set by the read of bank 5.
* ``make delay-cells``: 624 delay cells at ``htd`` and 515 at ``htd8``.
* ``make spares-check``: the committed lists match the layouts, 1,422
  spares (20,354 um2) and 1,710 (24,476 um2), none in use, and the
  farthest cell lies 177.5 and 178.3 um from a group.

Memory
------

=========================================  =======  ==========  ==========  ==========
run                                        wall     largest     process     cgroup,
                                                    process     tree        with cache
=========================================  =======  ==========  ==========  ==========
``make gds``, ``htd``                      291 s    3.48 GB     3.40 GB     4.11 GB
``make gds``, ``htd8``                     297 s    4.52 GB     4.26 GB     4.97 GB
``make signoff``, release bars, ``htd``    2887 s   5.40 GB     9.84 GB     10.78 GB
``make signoff``, release bars, ``htd8``   3260 s   6.38 GB     10.96 GB    12.58 GB
``make views``, ``htd``                    503 s    0.56 GB     0.55 GB     1.10 GB
``make views``, ``htd8``                   671 s    0.71 GB     0.70 GB     1.64 GB
``make power``, ``htd``                    1594 s   0.62 GB     0.61 GB     1.09 GB
``make power``, ``htd8``                   1765 s   0.78 GB     0.77 GB     1.33 GB
``make density``, ``htd``                  1577 s   2.81 GB     5.45 GB     5.89 GB
``make density``, ``htd8``                 1950 s   3.41 GB     6.65 GB     7.22 GB
``make drc-extra``, ``htd``                8998 s   6.30 GB     7.60 GB     8.05 GB
``make drc-extra``, ``htd8``               11373 s  7.54 GB     8.97 GB     9.42 GB
=========================================  =======  ==========  ==========  ==========

The two sign-off runs went side by side on seven CPUs each, with four
threads a tool, and the views and power runs on one more CPU; the extra
DRC and density runs started once the ``htd`` sign-off had ended.

CI
--

``.ci/run`` passed on clean clones of commit ef955ee, which holds
release 2.1's flow and ``scripts/gds_compare.py``, with an empty home
folder: 9 passed, 0 failed, in 1,389 s on three CPUs beside the power,
density and DRC runs, and in 949 s on six CPUs beside the two one-CPU
DRC runs. The floorplan check in it found no chain of ``htd`` that ends
at a synchronizer's first stage.
