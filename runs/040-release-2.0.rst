Release 2.0
===========

Release 2.0 is commit bb95bd7. It lays both levels out again from
release 1.4's RTL, with the scan shift constraints of run 29 from the
first placement, release 1.3's floorplan held, a setup margin in the
repair and run 37's clock tree (run 39). Every mask below TopMetal2 is
new; the function, ports, pins, outline and power grid are release
1.4's. This run built both levels in a clean clone of that commit, with
the lock beside it, and every later commit changes only documents and
run records.

Commands
--------

::

    git clone <repository> rel && cd rel && git checkout bb95bd7
    make gds WIDE_CPUS=0-6 NARROW_CPUS=0-6                           # htd
    make gds DESIGN=htd8 WIDE_CPUS=7-13 NARROW_CPUS=7-13             # htd8, beside it
    make drc-extra NARROW_CPUS=0                                     # started first
    make drc-extra DESIGN=htd8 NARROW_CPUS=1
    make signoff SIGNOFF_FLAGS=--release WIDE_THREADS=4 WIDE_CPUS=2-7 NARROW_CPUS=2-7 \
        SCAN_CPUS=2-7 BENCH_CPUS=2-7
    make speed speed-paths NARROW_CPUS=2-7
    make signoff SIGNOFF_FLAGS=--release DESIGN=htd8 ...             # after htd's, on the same CPUs
    make speed speed-paths DESIGN=htd8 NARROW_CPUS=2-7
    make density NARROW_CPUS=2-7                                     # and DESIGN=htd8, beside it
    make views WIDE_CPUS=8-9 NARROW_CPUS=8-9                         # then DESIGN=htd8
    make power NARROW_CPUS=10                                        # and DESIGN=htd8 on CPU 11

The two sign-off runs went one after the other, beside the two extra DRC
runs, so that the sum of the tree peaks of run 28 stayed under about
35 GB. Each run was wrapped in ``scripts/peak_memory.sh``. Both layouts
equal those of run 39: the final DEF files without their date lines and
the final netlists are the same.

Sign-off
--------

=====================================================  ==============================================================
run                                                    last line
=====================================================  ==============================================================
``make signoff SIGNOFF_FLAGS=--release`` (htd),        SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt,
49 min                                                 levels, faults
``make signoff SIGNOFF_FLAGS=--release DESIGN=htd8``,  SIGNOFF PASS htd8: 30 passed; not applicable: frozen, rebuilt,
58 min                                                 levels, faults
``make views`` (htd), 11 min                           passed every check
``make views DESIGN=htd8``, 12 min                     passed every check
``make drc-extra`` (htd), 141 min                      PASS drc, 3 of 3 items, 862 rules, 0 markers
``make drc-extra DESIGN=htd8``, 182 min                PASS drc, 3 of 3 items, 862 rules, 0 markers
=====================================================  ==============================================================

The sign-off runs held the release bars, so nothing was open, and the
record check passed with all 19 figures of ``runs/signoff.csv``. The
frozen check has nothing to judge, since release 2.0 freezes no earlier
layout. Every one of the project's own sign-off scripts passed after
them at both levels: the scan shift simulation of the final netlist
(8 chains of 1,136 flip-flops at ``htd``, 2 of 1,356 and 6 of 1,355 at
``htd8``), the targets check, the four-state reset check, the reciprocal square root bench, the spare list
against the layout, the check that no cell but a spare drives nothing,
the eight-lane bench at ``htd`` and the floorplan check at ``htd8``.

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
==============================  ======================  ======================

The equivalence check proved each final netlist equal to the synthesis
of the RTL with ``scan_en`` at 0. The RTL check compared synthesis with
the RTL, and is not a full proof: the compare points in the last row but
one rest on 20,000 random cycles, as in release 1.4. The mutant survivors are those of release 1.4
(run 34): ``u_collect.square_last`` stuck at 1, a bit of
``u_seq.root_table[1]`` inverted and ``u_seq.cmd_valid`` never reset,
and at ``htd8`` the stuck enable of a lane's narrowed-value gate.

The raw marker files of the sign-off's DRC decks hold 2,071 M2.b and 8
NW.b1 entries at each level, as in release 1.4, which the sign-off does not
count. Every one of them lies inside the box of one of the eight SRAMs,
which are the kit's own layout.

Memory
------

=========================================  =======  ==========  ==========  ==========
run                                        wall     largest     process     cgroup,
                                                    process     tree        with cache
=========================================  =======  ==========  ==========  ==========
``make gds``, ``htd``                      316 s    3.53 GB     3.45 GB     4.14 GB
``make gds``, ``htd8``                     358 s    4.57 GB     4.32 GB     5.06 GB
``make signoff``, release bars, ``htd``    2911 s   5.33 GB     11.86 GB    13.19 GB
``make signoff``, release bars, ``htd8``   3451 s   6.35 GB     12.53 GB    14.40 GB
``make views``, ``htd``                    633 s    0.56 GB     0.55 GB     0.92 GB
``make views``, ``htd8``                   723 s    0.71 GB     0.71 GB     1.25 GB
``make power``, ``htd``                    1785 s   0.62 GB     0.61 GB     0.90 GB
``make power``, ``htd8``                   1851 s   0.78 GB     0.77 GB     1.12 GB
``make drc-extra``, ``htd``                8469 s   6.14 GB     7.51 GB     7.97 GB
``make drc-extra``, ``htd8``               10939 s  7.70 GB     9.32 GB     9.82 GB
``make density``, ``htd``                  1671 s   2.82 GB     5.48 GB     6.21 GB
``make density``, ``htd8``                 2110 s   3.41 GB     5.27 GB     5.90 GB
=========================================  =======  ==========  ==========  ==========

The speed of each layout
------------------------

``make speed-paths`` timed the sign-off's own database and slow
extraction again for twenty paths a group with their nets. The shortest
core period is the period at which a group's worst path would have no
slack left, at the slow corner with the present layout, uncertainty and
derates. The port budgets are given in ns, so a port path loses as much
as the period does.

At ``htd`` the shortest period is 7.355 ns (136.0 MHz), set by
``scr_ready`` into the score unit's output registers, a port path whose
4.2 ns budget outside the block leaves 2.3 ns of logic after the clock
tree's 2.4 ns. The first core path follows at 7.312 ns, a lane's operand
into its multiplier (6.66 ns of logic in 33 cells), and the multiplier
paths from the bank read registers at 7.30 ns. At ``htd8`` it is
7.258 ns (137.8 MHz), set by the read of bank 5 into its read register,
where the SRAM's own clock to output at the slow corner is most of the
7.06 ns, with the multiplier paths from 7.245 ns. At both levels no hold
delay cell lies on any of the twenty paths, and wire inside a path is
at most 0.11 ns, so a faster grade needs shorter logic in the multiplier
stages, a shorter SRAM read and a larger share of the period for the
score port.

``htd``, from ``build/signoff/htd`` of this run::

    Paths in the report by group: asynchronous 20, path delay 20, clk 20, ring_clk 20.

    ============  ==========  ======  =======  ===========  =====  ================================================================
    group         slack (ns)  scales  periods  period (ns)    MHz  path
    ============  ==========  ======  =======  ===========  =====  ================================================================
    asynchronous       1.520  yes           1        6.813  146.8  u_rst_sync.released$_DFF_P_ -> u_ring.frame_data[12]$_DFFE_PP0P_
    path delay         6.080  yes           1        2.253  443.9  rst_n -> u_ring._630_/B2
    clk                0.978  yes           1        7.355  136.0  scr_ready -> u_score.scr_data[25]$_DFFE_PP0P_
    ring_clk          16.413  no            -            -      -
    ============  ==========  ======  =======  ===========  =====  ================================================================

    Shortest clk period: 7.355 ns (136.0 MHz), set by scr_ready -> u_score.scr_data[25]$_DFFE_PP0P_ in group clk (rising edge-triggered flip-flop clocked by clk).

    Times are in ns. Period is the core period at which the path would have no slack left. Launch is the clock's arrival at the startpoint, or at the port's reference register, and port is the port's budget. Logic sums the cell delays (of so many cells), wire the net delays at input pins, and hold the delay cells. Skew is the capture clock's arrival less the launch clock's, before the uncertainty, the reconvergence pessimism credit (CRPR) and the endpoint's setup, recovery or gating check.

    ==  =====  ======  ======  =====  =====  =====  =====  =====  ======  =======  ======  ======  ====================================================================================
     #  slack  period  launch   port  logic  cells   wire   hold    skew  uncert.    CRPR   setup  start -> end
    ==  =====  ======  ======  =====  =====  =====  =====  =====  ======  =======  ======  ======  ====================================================================================
     1  0.978   7.355   2.400  4.200  2.262     11  0.058  0.000  -0.241   -0.250  +0.000  -0.344  scr_ready -> u_score.scr_data[25]$_DFFE_PP0P_
     2  0.979   7.354   2.400  4.200  2.262     11  0.058  0.000  -0.241   -0.250  +0.000  -0.343  scr_ready -> u_score.scr_data[26]$_DFFE_PP0P_
     3  0.986   7.347   2.400  4.200  2.258     11  0.057  0.000  -0.239   -0.250  +0.000  -0.342  scr_ready -> u_score.scr_data[29]$_DFFE_PP0P_
     4  1.006   7.327   2.400  4.200  2.239     11  0.057  0.000  -0.239   -0.250  +0.000  -0.342  scr_ready -> u_score.scr_data[28]$_DFFE_PP0P_
     5  1.008   7.325   2.400  4.200  2.233     11  0.056  0.000  -0.239   -0.250  +0.000  -0.346  scr_ready -> u_score.scr_data[48]$_DFFE_PP0P_
     6  1.010   7.323   2.400  4.200  2.232     11  0.058  0.000  -0.239   -0.250  +0.000  -0.344  scr_ready -> u_score.scr_data[49]$_DFFE_PP0P_
     7  1.022   7.312   2.345      -  6.659     33  0.037  0.000  -0.185   -0.250  +0.150  -0.331  g_lane[1].u_lane.operand[7]$_DFF_P_ -> g_lane[1].u_lane.multiply_low[26]$_DFF_P_
     8  1.035   7.298   2.516      -  6.400     31  0.046  0.000  -0.292   -0.250  +0.083  -0.393  g_bank[4].u_bank.read_data[1]$_DFF_P_ -> g_lane[2].u_lane.multiply_low[13]$_DFF_P_
     9  1.045   7.288   2.506      -  6.427     29  0.039  0.000  -0.323   -0.250  +0.083  -0.332  g_bank[1].u_bank.read_data[17]$_DFF_P_ -> g_lane[0].u_lane.multiply_low[26]$_DFF_P_
    10  1.052   7.281   2.345      -  6.625     34  0.035  0.000  -0.187   -0.250  +0.150  -0.335  g_lane[1].u_lane.operand[7]$_DFF_P_ -> g_lane[1].u_lane.multiply_low[21]$_DFF_P_
    11  1.059   7.274   2.400  4.200  2.158     11  0.072  0.000  -0.245   -0.250  +0.000  -0.350  scr_ready -> u_score.scr_data[27]$_DFFE_PP0P_
    12  1.062   7.271   2.506      -  6.422     31  0.040  0.000  -0.315   -0.250  +0.083  -0.327  g_bank[1].u_bank.read_data[17]$_DFF_P_ -> g_lane[0].u_lane.multiply_high[24]$_DFF_P_
    13  1.065   7.268   2.378      -  6.669     30  0.037  0.000  -0.135   -0.250  +0.151  -0.329  g_lane[3].u_lane.operand[46]$_DFF_P_ -> g_lane[3].u_lane.multiply_high[25]$_DFF_P_
    14  1.073   7.260   2.506      -  6.410     28  0.038  0.000  -0.316   -0.250  +0.083  -0.329  g_bank[1].u_bank.read_data[17]$_DFF_P_ -> g_lane[0].u_lane.multiply_low[25]$_DFF_P_
    15  1.081   7.252   2.408      -  6.210     26  0.072  0.000  -0.269   -0.250  +0.083  -0.534  g_lane[0].u_lane.narrow_value[0]$_DFF_P_ -> g_bank[0].u_bank.write_data_q[4]$_DFF_P_
    16  1.081   7.252   2.506      -  6.392     29  0.042  0.000  -0.321   -0.250  +0.083  -0.331  g_bank[1].u_bank.read_data[17]$_DFF_P_ -> g_lane[0].u_lane.multiply_high[17]$_DFF_P_
    17  1.088   7.245   2.506      -  6.391     29  0.042  0.000  -0.315   -0.250  +0.083  -0.330  g_bank[1].u_bank.read_data[17]$_DFF_P_ -> g_lane[0].u_lane.multiply_high[21]$_DFF_P_
    18  1.091   7.242   2.516      -  6.333     35  0.050  0.000  -0.354   -0.250  +0.083  -0.338  g_bank[4].u_bank.read_data[1]$_DFF_P_ -> g_lane[2].u_lane.multiply_low[21]$_DFF_P_
    19  1.095   7.238   2.316      -  6.525     40  0.018  0.000  -0.259   -0.250  +0.147  -0.334  u_collect.product_first$_DFF_P_ -> u_collect.accumulator[39]$_DFF_P_
    20  1.096   7.237   2.378      -  6.634     30  0.036  0.000  -0.135   -0.250  +0.151  -0.333  g_lane[3].u_lane.operand[46]$_DFF_P_ -> g_lane[3].u_lane.multiply_high[21]$_DFF_P_
    ==  =====  ======  ======  =====  =====  =====  =====  =====  ======  =======  ======  ======  ====================================================================================

    ====================================  =====  ===========  =====  =====  =====  ======
    unit, start -> end                    paths  worst slack  logic   wire   hold    skew
    ====================================  =====  ===========  =====  =====  =====  ======
    port -> u_score                           7        0.978  2.235  0.059  0.000  -0.240
    g_lane[1].u_lane -> g_lane[1].u_lane      2        1.022  6.642  0.036  0.000  -0.186
    g_bank[4].u_bank -> g_lane[2].u_lane      2        1.035  6.367  0.048  0.000  -0.323
    g_bank[1].u_bank -> g_lane[0].u_lane      5        1.045  6.408  0.040  0.000  -0.318
    g_lane[3].u_lane -> g_lane[3].u_lane      2        1.065  6.652  0.036  0.000  -0.135
    g_lane[0].u_lane -> g_bank[0].u_bank      1        1.081  6.210  0.072  0.000  -0.269
    u_collect -> u_collect                    1        1.095  6.525  0.018  0.000  -0.259
    ====================================  =====  ===========  =====  =====  =====  ======

    ====================================================================  =====  ===========  =====  =====  =====  ======
    register, start -> end                                                paths  worst slack  logic   wire   hold    skew
    ====================================================================  =====  ===========  =====  =====  =====  ======
    scr_ready -> u_score.scr_data[*]                                          7        0.978  2.235  0.059  0.000  -0.240
    g_lane[1].u_lane.operand[*] -> g_lane[1].u_lane.multiply_low[*]           2        1.022  6.642  0.036  0.000  -0.186
    g_bank[4].u_bank.read_data[*] -> g_lane[2].u_lane.multiply_low[*]         2        1.035  6.367  0.048  0.000  -0.323
    g_bank[1].u_bank.read_data[*] -> g_lane[0].u_lane.multiply_low[*]         2        1.045  6.419  0.038  0.000  -0.320
    g_bank[1].u_bank.read_data[*] -> g_lane[0].u_lane.multiply_high[*]        3        1.062  6.401  0.041  0.000  -0.317
    g_lane[3].u_lane.operand[*] -> g_lane[3].u_lane.multiply_high[*]          2        1.065  6.652  0.036  0.000  -0.135
    g_lane[0].u_lane.narrow_value[*] -> g_bank[0].u_bank.write_data_q[*]      1        1.081  6.210  0.072  0.000  -0.269
    u_collect.product_first -> u_collect.accumulator[*]                       1        1.095  6.525  0.018  0.000  -0.259
    ====================================================================  =====  ===========  =====  =====  =====  ======

``htd8``, from ``build/signoff/htd8`` of this run::

    Paths in the report by group: asynchronous 20, path delay 20, clk 20, ring_clk 20.

    ============  ==========  ======  =======  ===========  =====  =========================================================================
    group         slack (ns)  scales  periods  period (ns)    MHz  path
    ============  ==========  ======  =======  ===========  =====  =========================================================================
    asynchronous       1.996  yes           1        6.337  157.8  u_rst_sync.released$_DFF_P_ -> g_lane[6].u_lane.access_match[1]$_DFF_PP0_
    path delay         6.051  yes           1        2.282  438.3  u_ring.hold_addr[0]$_DFFE_PP_ -> u_ring.frame_addr[0]$_DFFE_PP0P_
    clk                1.075  yes           1        7.258  137.8  g_bank[5].u_bank.u_sram -> g_bank[5].u_bank.read_data[9]$_DFF_P_
    ring_clk          15.723  no            -            -      -
    ============  ==========  ======  =======  ===========  =====  =========================================================================

    Shortest clk period: 7.258 ns (137.8 MHz), set by g_bank[5].u_bank.u_sram -> g_bank[5].u_bank.read_data[9]$_DFF_P_ in group clk (rising edge-triggered flip-flop clocked by clk).

    Times are in ns. Period is the core period at which the path would have no slack left. Launch is the clock's arrival at the startpoint, or at the port's reference register, and port is the port's budget. Logic sums the cell delays (of so many cells), wire the net delays at input pins, and hold the delay cells. Skew is the capture clock's arrival less the launch clock's, before the uncertainty, the reconvergence pessimism credit (CRPR) and the endpoint's setup, recovery or gating check.

    ==  =====  ======  ======  ====  =====  =====  =====  =====  ======  =======  ======  ======  ===================================================================================
     #  slack  period  launch  port  logic  cells   wire   hold    skew  uncert.    CRPR   setup  start -> end
    ==  =====  ======  ======  ====  =====  =====  =====  =====  ======  =======  ======  ======  ===================================================================================
     1  1.075   7.258   2.392     -  7.062      3  0.012  0.000  +0.205   -0.250  +0.176  -0.314  g_bank[5].u_bank.u_sram -> g_bank[5].u_bank.read_data[9]$_DFF_P_
     2  1.088   7.245   2.897     -  6.309     30  0.109  0.000  -0.369   -0.250  +0.118  -0.326  g_bank[4].u_bank.read_data[3]$_DFF_P_ -> g_lane[4].u_lane.multiply_high[25]$_DFF_P_
     3  1.094   7.239   2.392     -  7.055      3  0.009  0.000  +0.209   -0.250  +0.176  -0.309  g_bank[5].u_bank.u_sram -> g_bank[5].u_bank.read_data[8]$_DFF_P_
     4  1.096   7.237   2.904     -  6.258     34  0.034  0.000  -0.433   -0.250  +0.085  -0.347  g_lane[1].u_lane.operand[44]$_DFF_P_ -> g_lane[1].u_lane.multiply_low[21]$_DFF_P_
     5  1.101   7.232   2.879     -  6.336     25  0.045  0.000  -0.360   -0.250  +0.085  -0.326  g_lane[0].u_lane.narrow_round$_DFF_P_ -> g_bank[0].u_bank.write_data_q[7]$_DFF_P_
     6  1.101   7.232   2.392     -  7.053      3  0.007  0.000  +0.209   -0.250  +0.176  -0.307  g_bank[5].u_bank.u_sram -> g_bank[5].u_bank.read_data[7]$_DFF_P_
     7  1.106   7.227   2.770     -  6.345     23  0.039  0.000  -0.228   -0.250  +0.118  -0.483  g_lane[4].u_lane.narrow_value[2]$_DFF_P_ -> g_lane[4].u_lane.res_value[24]$_DFF_P_
     8  1.132   7.201   2.904     -  6.241     34  0.027  0.000  -0.434   -0.250  +0.085  -0.334  g_lane[1].u_lane.operand[44]$_DFF_P_ -> g_lane[1].u_lane.multiply_high[26]$_DFF_P_
     9  1.132   7.201   2.460     -  6.956      1  0.000  0.000  +0.166   -0.250  +0.155  -0.316  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[3]$_DFF_P_
    10  1.133   7.200   2.460     -  6.955      1  0.000  0.000  +0.165   -0.250  +0.155  -0.316  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[2]$_DFF_P_
    11  1.134   7.199   2.904     -  6.228     34  0.026  0.000  -0.434   -0.250  +0.085  -0.346  g_lane[1].u_lane.operand[44]$_DFF_P_ -> g_lane[1].u_lane.multiply_high[23]$_DFF_P_
    12  1.134   7.199   2.460     -  6.955      1  0.000  0.000  +0.167   -0.250  +0.155  -0.316  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[4]$_DFF_P_
    13  1.135   7.198   2.460     -  6.954      1  0.000  0.000  +0.166   -0.250  +0.155  -0.316  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[0]$_DFF_P_
    14  1.136   7.197   2.460     -  6.953      1  0.000  0.000  +0.166   -0.250  +0.155  -0.315  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[13]$_DFF_P_
    15  1.136   7.197   2.855     -  6.307     33  0.053  0.000  -0.378   -0.250  +0.117  -0.325  g_bank[6].u_bank.read_data[3]$_DFF_P_ -> g_lane[6].u_lane.multiply_low[21]$_DFF_P_
    16  1.137   7.196   2.460     -  6.953      1  0.000  0.000  +0.166   -0.250  +0.155  -0.315  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[19]$_DFF_P_
    17  1.137   7.196   2.460     -  6.952      1  0.000  0.000  +0.166   -0.250  +0.155  -0.315  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[10]$_DFF_P_
    18  1.137   7.196   2.460     -  6.952      1  0.000  0.000  +0.166   -0.250  +0.155  -0.315  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[7]$_DFF_P_
    19  1.137   7.196   2.460     -  6.951      1  0.000  0.000  +0.165   -0.250  +0.155  -0.315  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[12]$_DFF_P_
    20  1.138   7.195   2.460     -  6.952      1  0.000  0.000  +0.167   -0.250  +0.155  -0.315  g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[5]$_DFF_P_
    ==  =====  ======  ======  ====  =====  =====  =====  =====  ======  =======  ======  ======  ===================================================================================

    ====================================  =====  ===========  =====  =====  =====  ======
    unit, start -> end                    paths  worst slack  logic   wire   hold    skew
    ====================================  =====  ===========  =====  =====  =====  ======
    g_bank[5].u_bank -> g_bank[5].u_bank      3        1.075  7.057  0.009  0.000  +0.208
    g_bank[4].u_bank -> g_lane[4].u_lane      1        1.088  6.309  0.109  0.000  -0.369
    g_lane[1].u_lane -> g_lane[1].u_lane      3        1.096  6.242  0.029  0.000  -0.434
    g_lane[0].u_lane -> g_bank[0].u_bank      1        1.101  6.336  0.045  0.000  -0.360
    g_lane[4].u_lane -> g_lane[4].u_lane      1        1.106  6.345  0.039  0.000  -0.228
    g_bank[3].u_bank -> g_bank[3].u_bank     10        1.132  6.953  0.000  0.000  +0.166
    g_bank[6].u_bank -> g_lane[6].u_lane      1        1.136  6.307  0.053  0.000  -0.378
    ====================================  =====  ===========  =====  =====  =====  ======

    ==================================================================  =====  ===========  =====  =====  =====  ======
    register, start -> end                                              paths  worst slack  logic   wire   hold    skew
    ==================================================================  =====  ===========  =====  =====  =====  ======
    g_bank[5].u_bank.u_sram -> g_bank[5].u_bank.read_data[*]                3        1.075  7.057  0.009  0.000  +0.208
    g_bank[4].u_bank.read_data[*] -> g_lane[4].u_lane.multiply_high[*]      1        1.088  6.309  0.109  0.000  -0.369
    g_lane[1].u_lane.operand[*] -> g_lane[1].u_lane.multiply_low[*]         1        1.096  6.258  0.034  0.000  -0.433
    g_lane[0].u_lane.narrow_round -> g_bank[0].u_bank.write_data_q[*]       1        1.101  6.336  0.045  0.000  -0.360
    g_lane[4].u_lane.narrow_value[*] -> g_lane[4].u_lane.res_value[*]       1        1.106  6.345  0.039  0.000  -0.228
    g_lane[1].u_lane.operand[*] -> g_lane[1].u_lane.multiply_high[*]        2        1.132  6.235  0.027  0.000  -0.434
    g_bank[3].u_bank.u_sram -> g_bank[3].u_bank.read_data[*]               10        1.132  6.953  0.000  0.000  +0.166
    g_bank[6].u_bank.read_data[*] -> g_lane[6].u_lane.multiply_low[*]       1        1.136  6.307  0.053  0.000  -0.378
    ==================================================================  =====  ===========  =====  =====  =====  ======

Density
-------

The kit's density rules ran once on each final layout, with a copy of
the configuration that turns them on (``make density``, its own
``--out``). The block is handed over unfilled, so the minimums fail; the
DRC check of the copy found no marker of any other rule. The fill column
is what the chip's fill must add to reach each layer's minimum over the
die box.

``make density`` at ``htd``::

    Area measured: 2887276 um2.

    =========  ==========  ===========  =======  =======  =============  ==========  =================
    layer      area (um2)  density (%)  min (%)  max (%)  fill (points)  fill (um2)  windows under min
    =========  ==========  ===========  =======  =======  =============  ==========  =================
    Activ         1027646        35.59    35.00    55.00           0.00           0                  0
    GatPoly        529673        18.35    15.00        -           0.00           0                  -
    Metal1         931229        32.25    35.00    60.00           2.75       79400                  0
    Metal2         672591        23.29    35.00    60.00          11.71      338100                  4
    Metal3         803824        27.84    35.00    60.00           7.16      206729                  2
    Metal4         746236        25.85    35.00    60.00           9.15      264186                  3
    Metal5         568009        19.67    35.00    60.00          15.33      442619                 12
    TopMetal1      347258        12.03    25.00    70.00          12.97      374480                  -
    TopMetal2           0         0.00    25.00    70.00          25.00      721819                  -
    LBE                 0         0.00        -    20.00           0.00           0                  -
    =========  ==========  ===========  =======  =======  =============  ==========  =================

    Density rules with markers: M1.j (1), M2.j (1), M2Fil.h (4), M3.j (1), M3Fil.h (2), M4.j (1), M4Fil.h (3), M5.j (1), M5Fil.h (12), TM1.c (1), TM2.c (1).
    M2Fil.h: 4 windows of 800.0 x 800.0 um under 25.00%.
    M3Fil.h: 2 windows of 800.0 x 800.0 um under 25.00%.
    M4Fil.h: 3 windows of 800.0 x 800.0 um under 25.00%.
    M5Fil.h: 12 windows of 800.0 x 800.0 um under 25.00%.

``make density`` at ``htd8``::

    Area measured: 3310734 um2.

    =========  ==========  ===========  =======  =======  =============  ==========  =================
    layer      area (um2)  density (%)  min (%)  max (%)  fill (points)  fill (um2)  windows under min
    =========  ==========  ===========  =======  =======  =============  ==========  =================
    Activ         1182779        35.73    35.00    55.00           0.00           0                  0
    GatPoly        629214        19.01    15.00        -           0.00           0                  -
    Metal1        1055465        31.88    35.00    60.00           3.12      103295                  0
    Metal2         712066        21.51    35.00    60.00          13.49      446618                 10
    Metal3         890688        26.90    35.00    60.00           8.10      268169                  1
    Metal4         784425        23.69    35.00    60.00          11.31      374444                  7
    Metal5         635596        19.20    35.00    60.00          15.80      523096                 12
    TopMetal1      397506        12.01    25.00    70.00          12.99      430064                  -
    TopMetal2           0         0.00    25.00    70.00          25.00      827683                  -
    LBE                 0         0.00        -    20.00           0.00           0                  -
    =========  ==========  ===========  =======  =======  =============  ==========  =================

    Density rules with markers: M1.j (1), M2.j (1), M2Fil.h (10), M3.j (1), M3Fil.h (1), M4.j (1), M4Fil.h (7), M5.j (1), M5Fil.h (12), TM1.c (1), TM2.c (1).
    M2Fil.h: 10 windows of 800.0 x 800.0 um under 25.00%.
    M3Fil.h: 1 windows of 800.0 x 800.0 um under 25.00%.
    M4Fil.h: 7 windows of 800.0 x 800.0 um under 25.00%.
    M5Fil.h: 12 windows of 800.0 x 800.0 um under 25.00%.

What failed or went unchecked
-----------------------------

- ``lone_flags`` ran in the project's eight-lane bench at ``htd``, but
  the sign-off's own bench and gate simulation take design.json's
  twelve runs only.
- The block is handed over without fill, so the kit's density rules fail
  on every metal layer (Density above); the fill is the chip's.
- The metal stage's top layer is not met at ``htd8`` on release 1.3's
  base (run 36). It plays no part in these layouts, which are built from
  the RTL.
- CI (``.ci/run`` on a clean clone of bb95bd7 with an empty home) passed
  twice: in 26 minutes on three CPUs beside the release runs, and in 16
  minutes (960 s, 9 passed, 0 failed) on six CPUs once the machine was
  idle.
- ``make power`` ran beside the sign-off runs, and its simulations
  include no cell delays, so glitches are left out, as in the sign-off's
  power check.
