Clock tree power
================

At release 1.1 the tree of ``clk`` drew 13.03 mW of ``htd``'s 71.51 mW on
the workload (run 19), and most of it was in buffers of 4 to 16 at the
leaves. This run rebuilt the tree for power at the same clock, outline
and placement, and tried a power recovery by sizing. The layout inputs up
to placement are unchanged, so both levels keep release 1.1's placement.

Release 1.2 takes the first of the three settings below, the leaves of
sg13g2_buf_2 (commit 37a30ad), which gave most of the saving. The slew
aim and the leaf span were judged on release 1.1's netlist with its 126
clock gates, and the sign-off of the gated RTL had begun on layouts
without them, so they were not carried into release 1.2. On this run's
measure they took a further 1.5 mW off 20.5 mW, about a quarter of the
tree's saving, and they raised ``htd8``'s port skew from 0.12 to 0.23 ns
against the bar of 0.3 ns. They stay on the list for a later release, to
be judged again on the gated netlist.

Commands
--------

::

    make gds WIDE_CPUS=5-8 NARROW_CPUS=5-8
    make signoff-layout WIDE_CPUS=5-8 NARROW_CPUS=5-8
    signoff run signoff/htd.toml --only power --out build/signoff/htd_power
    make clock-power
    make gds DESIGN=htd8 WIDE_CPUS=5-8 NARROW_CPUS=5-8
    make signoff-layout DESIGN=htd8 WIDE_CPUS=5-8 NARROW_CPUS=5-8
    signoff run signoff/htd8.toml --only power --out build/signoff/htd8_power
    make clock-power DESIGN=htd8

``htd`` was first built at commit 0f09524 as a reference. Its final DEF
equals release 1.1's apart from the date line. For ``htd8`` the build
folder of release 1.1 served up to placement, since its stamps equal this
checkout's inputs. Each variant of the tree was built from the same
placement by the clock tree stage alone and judged there, and the chosen
one was then taken to the GDS.

How the tree was judged
-----------------------

``make clock-power`` (``flow/clock_power.tcl``) reads a stage's DEF at the
typical corner with the extracted wires, or with placement estimates at
the clock tree stage. It gives every signal an activity of 0.1 a cycle
and reports the power of the tree of ``clk`` by level, by branch (the
trunk, or behind a clock gate) and by cell. The clock pins keep the
clock's activity behind the gates too, so every gated branch counts as
enabled. The figures are therefore above the workload's, but they compare
trees without the enables' activity. The workload figures below are the
sign-off's power check.

On release 1.1's layout the tree had 1,832 cells (1,698 buffers, 8 bank
clock buffers and 126 clock gates), 10 levels and 238 mm of wire.
Routed, it drew 23.96 mW on this measure, 11.48 mW of it inside the
buffers and 12.48 mW in switching, where the wires took 34.4 pF and the
9,017 clock pins about 26.5 pF. The gated branches held 1,273 of the
cells and 17.82 mW, and the 1,471 cells of levels 8 and 9, nearly all
of them leaves, drew 19.8 mW at the clock tree stage. The leaves were
mostly sg13g2_buf_4 and sg13g2_buf_8, which draw 4.4 and 8.8 uW inside
against 2.4 uW for sg13g2_buf_2. The clock gates stood 185 um on
average from the centroid of their registers, and the registers of one
lane's pipeline gate spread over about 800 by 680 um among those of
other gates.

Changes
-------

Each row adds one change to the row above it, on the clock tree stage's
placement estimates. Power is report_power's clock group and the buffers
are those of both trees (the tree of ``ring_clk`` draws 0.05 mW). Latency
is that of ``clk`` at the slow corner, and setup is the worst after the
stage's repair.

===================================  ========  =======  ==============  ==========
tree settings                        mW        buffers  latency (ns)    setup (ns)
===================================  ========  =======  ==============  ==========
release 1.1                          24.77     1,714    1.64 to 2.01    +0.987
leaves of sg13g2_buf_2 (cedeb14)     20.53     2,255    1.65 to 2.06    +1.039
slew aim 0.18 ns, slow (9b46b69)     19.91     2,142    1.57 to 2.01    +0.981
leaf span up to 200 um (678d6c5)     19.00     1,948    1.37 to 1.84    +1.063
===================================  ========  =======  ==============  ==========

=====================  =============================  ==========================
buffers of both trees  release 1.1                    run 22
=====================  =============================  ==========================
sg13g2_buf_2           112                            1,704
sg13g2_buf_4           860                            101
sg13g2_buf_8           692                            122
sg13g2_buf_16          50                             21
cell area              32,090 um2                     20,755 um2
=====================  =============================  ==========================

Routed and extracted, the tree of ``clk`` on the same measure:

==================  =====================  =====================
                    release 1.1            run 22
==================  =====================  =====================
trunk               559 cells, 6.14 mW     512 cells, 4.81 mW
gated branches      1,273 cells, 17.82 mW  1,552 cells, 13.35 mW
inside the cells    11.48 mW               6.49 mW
switching           12.48 mW               11.67 mW
wire capacitance    34.35 pF               33.76 pF
whole tree          23.96 mW               18.16 mW
==================  =====================  =====================

The saving is in the cells, not the wires: there are more leaves, each
smaller. ``htd8`` with the same scripts went from 28.45 to 23.00 mW
(2,040 buffers of both trees before, 2,400 after, 2,045 of them
sg13g2_buf_2).

Timing and power at sign-off
----------------------------

``make signoff-layout`` passed slack, electrical and clocks on both
levels. Worst slack in ns, with release 1.1 (run 19) first:

=================  ===================  ===================  ===================  ===================
                   htd setup            htd hold             htd8 setup           htd8 hold
=================  ===================  ===================  ===================  ===================
func, slow         +0.991 / +1.063      +0.296 / +0.363      +0.877 / +0.696      +0.331 / +0.353
func, typical      +2.371 / +2.329      +0.194 / +0.230      +2.071 / +2.350      +0.209 / +0.218
func, fast         +2.911 / +2.880      +0.129 / +0.133      +2.735 / +2.902      +0.122 / +0.117
scan_shift, slow   +15.176 / +15.504    +0.296 / +0.363      +14.139 / +14.517    +0.331 / +0.353
scan_shift, typ.   +17.098 / +17.424    +0.194 / +0.230      +17.077 / +17.305    +0.209 / +0.218
scan_shift, fast   +17.775 / +17.939    +0.129 / +0.133      +17.823 / +17.972    +0.122 / +0.117
=================  ===================  ===================  ===================  ===================

================================  ===============  ===============
clock figure, release 1.1 / now   htd              htd8
================================  ===============  ===============
clock skew (ns)                   0.240 / 0.311    0.214 / 0.359
port skew (ns)                    0.131 / 0.159    0.120 / 0.232
clock slew at typical (ps)        57.5 / 106.3     57.4 / 99.5
latency, slow (ns)                1.936 / 1.787    2.060 / 1.821
================================  ===============  ===============

``htd8``'s worst setup path is now inside a lane, from
``g_lane[1].u_lane.multiply[36]`` to the accumulator
``g_accumulator[2].value[32]``, whose slot gate clocks the capture
register 0.30 ns before the pipeline gate clocks the launch register. It
still meets with 0.70 ns in hand. Port skew stays under 0.3 ns at both
levels. In ``htd`` the read registers behind each SRAM are now clocked
0.33 to 0.42 ns after its clock pins, against 0.23 to 0.35 ns before (the
clock tree stage's bank report, slow corner), and hold repair placed 549
delay cells in place of 448.

The sign-off's power check on the workload (typical, mW), release 1.1
(run 19) first:

==============  ================  ================
group           htd               htd8
==============  ================  ================
total           71.51 / 68.06     90.62 / 87.43
clock tree      13.03 / 9.92      16.20 / 13.22
registers       33.05 / 32.80     40.82 / 40.56
logic           8.43 / 8.34       10.18 / 10.23
SRAMs           17.00 / 17.00     23.42 / 23.42
==============  ================  ================

The tree now draws 24% less on ``htd``'s workload and 18% less on
``htd8``'s, which takes 4.8% and 3.5% off the whole block.

Tried and left out
------------------

Each against the settings it was tried on, on the same measure:

- Sizing for power, ``repair_timing -recover_power 100``, at global
  route with 0.2 ns of setup margin kept and hold repaired again after
  it: the whole design fell from 112.16 to 111.97 mW on the measure
  above, by 0.19 mW, and the flow's routed setup slack from +0.921 to
  +0.280 ns. It took 154 of the 198 sg13g2_sdfrbpq_2 down to
  sg13g2_sdfrbpq_1. The same in the repair stage on the extracted
  wires, with 0.3 ns kept, saved 0.06 mW for a setup slack of +0.387 ns. Logic is 8.4 mW of
  the workload's 68 mW, so this is too little to spend the slack on, and
  the flow has no power recovery.
- Tree of sg13g2_buf_2 and sg13g2_buf_4 alone: 22.01 mW, 2,616 buffers,
  latency up to 2.63 ns and setup +0.615 ns after repair.
- Leaves of sg13g2_buf_1: 20.57 mW against 20.53, with 3,146 buffers
  and 206 ps of slew at the slow corner.
- Leaf span of 60 um: 23.51 mW against 20.53. Spans of 120 and 300 um
  at a slew aim of 0.22 ns: 20.53 and 18.89 mW against 18.96 at 200 um.
- Slew aim of 0.22 ns: 19.67 mW against 19.91, and 18.96 against 19.00
  with the 200 um span, for 204 ps of slew at the slow corner against 173.
  The aim of 0.18 ns keeps more room under the typical limit of 150 ps.
- Skew bound of 0.5 ns: 20.50 mW against 20.53.
- Buffers at most 400 um apart: 20.24 mW against 19.91, and setup +0.377 ns.
- Clock gates moved to the median of their registers before the tree:
  20.28 mW against 19.91, latency 0.24 to 0.33 ns longer, and setup
  +0.921 ns after repair against +0.981.
- Copies of the clock gates (``-clone_clock_gates``): the builder made
  none, and the tree was the same.
- No sg13g2_buf_16: 19.05 mW against 19.00.
- No non-default rule on the upper clock nets: routed, 18.20 mW, as with it.
- ``repair_clock_nets`` after the tree: at its own length of 1,472 um it
  found no long clock wire, and at 300 um it added 103 buffers on 37 nets.

Not checked
-----------

Only slack, electrical, clocks and power of the sign-off ran on these
layouts. The rest of the sign-off, the project's own sign-off scripts and
the hand-off views were not run. The record check allows 2%, and 2% of
the period on a slack, so it would fail on the power of both levels
(4.8% and 3.5% below the record) and on ``htd8``'s setup slack (0.18 ns
below) until ``runs/signoff.csv`` is written again. Its other figures
were not compared. The integration notes keep release 1.1's insertion
delays and power, which these layouts change. The settings were judged
on the RTL's present 126 clock gates. A netlist with more gates gives the
tree more gated branches, and the settings have not been tried on one.
