Clock tree settings on the gated netlist
========================================

Run 22 built the tree of ``clk`` with leaves of sg13g2_buf_2, which
release 1.2 took, and tried two more settings of the tree builder: a
slew aim of 0.18 ns at the slow corner and leaves that span up to
200 um. They were judged on release 1.1's netlist, before the RTL had
its clock gates, so they stayed out. This run tries them on the gated
netlist (247 clock gates at ``htd``, 287 at ``htd8``), with both levels
laid out from the RTL as the next base-layer release will build them
(``LAYOUT=full``).

The two settings are options of ``clock_tree_synthesis`` in
``flow/cts.tcl``: ``-max_slew 0.18``, the slew that the builder aims at
on the register clock pins, and ``-sink_clustering_max_diameter 200``,
the largest span of a leaf's sinks in microns. Everything else in the
flow is as at commit 85c2672.

Commands
--------

::

    make gds LAYOUT=full WIDE_CPUS=8-11 NARROW_CPUS=8-11
    make gds LAYOUT=full DESIGN=htd8 WIDE_CPUS=8-11 NARROW_CPUS=8-11
    make clock-power LAYOUT=full CLOCK_POWER_STAGE=cts WIDE_CPUS=8-11 NARROW_CPUS=8-11
    make clock-power LAYOUT=full WIDE_CPUS=8-11 NARROW_CPUS=8-11
    signoff run signoff/htd.toml --only slack,electrical,clocks --out build/signoff/htd_base -j 4
    signoff run signoff/htd.toml --only power --out build/signoff/htd_base_power -j 4

and the same for ``DESIGN=htd8`` and ``signoff/htd8.toml``, each on CPUs
8 to 11. The layouts with the settings were built in a second work tree
from a copy of the first build folder, so that they share the
placement of the layouts without them and only the clock tree stage and
those after it ran again. Both ``make gds`` runs without the settings
went side by side on the four CPUs and took 628 s (``htd``) and 833 s
(``htd8``) from synthesis. The clock tree stage to the GDS with the
settings took 581 s and 668 s. Each sign-off of slack, electrical and
clocks took 562 to 1,060 s, and each power check 436 to 785 s.

How the tree was judged
-----------------------

``make clock-power`` is run 22's measure: the tree of ``clk`` at the
typical corner with every signal at an activity of 0.1 and every gated
branch counted as enabled, on the clock tree stage's placement
estimates (``CLOCK_POWER_STAGE=cts``) and on the final layout's
extracted wires. The workload figures are the sign-off's power check.
Timing, skew and clock slew are the sign-off's.

Results
-------

The tree of ``clk`` on the measure of run 22, without the settings
first (mW, and pF of wire):

==========================  =====================  =====================
                            ``htd``                ``htd8``
==========================  =====================  =====================
clock tree stage, tree      29.27 / 25.23          31.06 / 28.95
routed, whole tree          28.14 / 24.05          30.19 / 28.14
routed, trunk               5.94 / 4.19            6.24 / 5.16
routed, gated branches      22.21 / 19.86          23.95 / 22.98
routed, inside the cells    12.31 / 9.10           12.04 / 10.46
routed, switching           15.83 / 14.95          18.15 / 17.68
routed, wire capacitance    51.08 / 49.29          59.50 / 58.38
cells of the tree           3,588 / 2,966          3,538 / 3,305
==========================  =====================  =====================

Buffers of both trees as the builder reports them (the eight bank
clock buffers are not counted):

=================  ===============  ===============
cell               ``htd``          ``htd8``
=================  ===============  ===============
sg13g2_buf_2       2,769 / 2,402    2,732 / 2,625
sg13g2_buf_4       152 / 155        167 / 168
sg13g2_buf_8       394 / 148        322 / 213
sg13g2_buf_16      32 / 21          45 / 24
all                3,347 / 2,726    3,266 / 3,030
=================  ===============  ===============

The saving is again in the cells: fewer and smaller buffers above the
leaves. It is larger at ``htd`` (4.1 mW routed) than at ``htd8``
(2.0 mW), and both are larger than run 22's 1.5 mW on the ungated
netlist.

The tree at the clock tree stage (``cts::measure`` of ``clk`` at the
slow corner with derates, and the stage's slack after repair):

===============================  ===================  ===================
                                 ``htd``              ``htd8``
===============================  ===================  ===================
first and last arrival (ns)      1.863 to 2.453 /     1.818 to 2.439 /
                                 1.677 to 2.374       1.868 to 2.556
skew at registers (ns)           0.591 / 0.698        0.621 / 0.688
largest clock slew (ps)          139 / 215            162 / 178
setup after repair (ns)          +0.975 / +1.063      +0.921 / +0.913
delay cells, final netlist       591 / 406            625 / 403
===============================  ===================  ===================

Sign-off
--------

The sign-off's slack, electrical and clocks checks passed on all four
layouts. Its last lines, without the settings and then with them:

::

    htd   SIGNOFF PARTIAL htd (not signed off): 3 passed; ...
          figures: period_ns=8.333 setup_slack_ns=0.5862 hold_slack_ns=0.10402
          figures: period_ns=8.333 setup_slack_ns=0.96931 hold_slack_ns=0.12704
    htd8  SIGNOFF PARTIAL htd8 (not signed off): 3 passed; ...
          figures: period_ns=8.333 setup_slack_ns=0.73346 hold_slack_ns=0.12354
          figures: period_ns=8.333 setup_slack_ns=0.8947 hold_slack_ns=0.11936

Worst slack in ns, without the settings first:

=================  ===================  ===================  ===================  ===================
                   htd setup            htd hold             htd8 setup           htd8 hold
=================  ===================  ===================  ===================  ===================
func, slow         +0.586 / +0.969      +0.290 / +0.342      +0.733 / +0.895      +0.344 / +0.296
func, typical      +2.296 / +2.273      +0.186 / +0.209      +2.172 / +2.179      +0.210 / +0.198
func, fast         +2.858 / +2.838      +0.123 / +0.127      +2.803 / +2.778      +0.124 / +0.122
scan_shift, slow   +15.682 / +15.250    +0.290 / +0.342      +14.509 / +13.857    +0.344 / +0.296
scan_shift, typ.   +17.082 / +17.157    +0.181 / +0.209      +17.208 / +16.677    +0.210 / +0.198
scan_shift, fast   +17.712 / +17.745    +0.104 / +0.127      +17.808 / +17.612    +0.124 / +0.119
=================  ===================  ===================  ===================  ===================

=====================================  ===============  ===============
clock figure                           ``htd``          ``htd8``
=====================================  ===============  ===============
clock skew (ns)                        0.334 / 0.534    0.405 / 0.420
port skew, figure (ns)                 0.164 / 0.281    0.205 / 0.232
port skew, func, worst corner (ns)     0.138 / 0.193    0.168 / 0.082
clock slew at typical (ps)             89.4 / 108.0     99.6 / 102.6
mean latency, slow (ns)                2.245 / 2.074    2.282 / 2.351
=====================================  ===============  ===============

The port skew figure is the largest of the clocks check's items. At
both levels it comes from scan shift, where every register counts as a
port register and the bar is 1.2 ns. In the functional mode the bar is
0.5 ns, and the port registers stay within 0.193 ns of the mean arrival
at ``htd`` and 0.082 ns at ``htd8``.

``htd``'s worst setup path without the settings ran from
``u_seq.count[7]`` to the enable of ``u_cfg.u_signature_gate``. With
them it runs from ``u_cfg.threshold[3][0]`` to ``u_score.pair_flags[3]``
with 0.97 ns in hand. ``htd8``'s stays inside a lane, from
``g_lane[6].u_lane.operand[43]`` to ``multiply_low[21]``.

The power check on the workload (typical, mW), without the settings
first:

==============  ================  ================
group           ``htd``           ``htd8``
==============  ================  ================
total           48.30 / 46.21     61.55 / 60.39
clock           9.29 / 7.26       10.21 / 9.09
sequential      16.71 / 16.68     20.40 / 20.43
combinational   5.97 / 5.95       7.91 / 7.85
SRAMs           16.33 / 16.33     23.02 / 23.01
==============  ================  ================

Decision
--------

The settings are taken. Setup at sign-off improves at both levels (by
0.38 ns at ``htd`` and 0.16 ns at ``htd8``), and every clocks check
passes. The worst hold improves by 23 ps at ``htd`` and falls by 5 ps at
``htd8``, to +0.119 ns. The functional port skew stays under 0.2 ns at
both levels, inside the sign-off's bar of 0.5 ns for a block with
macros and inside the 0.3 ns of a block without them, which run 22
counted against. The clock skew at ``htd`` rises from 0.33 to 0.53 ns,
and the clock slew at typical from 89 to 108 ps against its limit of
150 ps. The tree draws 2.0 mW less on ``htd``'s workload and 1.1 mW
less on ``htd8``'s, 4.3% and 1.9% of the block's power.

Not checked
-----------

Only slack, electrical, clocks and power of the sign-off ran on these
layouts. The bench on the netlists, equivalence, placement, routing,
DRC, LVS, static drop, the record check, the project's own sign-off
scripts and the hand-off views were not run. Each level was laid out
once with and once without the settings, from one placement, so the
setup figures hold the spread of one repair run each. The released
layouts are the metal change, whose figures (``runs/signoff.csv``) are
not comparable with these full layouts. The integration notes keep
release 1.4's insertion delays and power.

The four sign-off runs and two power checks went partly side by side,
and their memory, sampled about every 10 s over every process on the
four CPUs, reached 9.8 GB for about half a minute.

Release 2.0 (commit bb95bd7) builds its trees with both settings (runs
39 and 40).
