Integration notes
=================

``htd`` is the on-board target detector of the imager's payload
processor. It takes pixels of 32 bands from the sensor interface on its
west edge and sends one 64-bit score beat a pixel to the downlink
formatter on its east edge. You configure it over a daisy-chained ring on
its north edge. It is one flat hard macro on IHP SG13G2, clocked at
120 MHz, with four multiply-accumulate lanes and eight
RM_IHPSG13_2P_512x32_c2_bm_bist two-port SRAMs inside. There is no
hierarchy to time across, so its timing views time all of it.

Release 2.2 (commit 8a7be72) stands the two middle SRAM rows 7.56 um
apart and lays both levels out again. Run 42 built both levels in a clean
clone and ran ``make signoff`` with the sign-off's release bars, which
gave SIGNOFF PASS with 30 checks at both levels, and ``make sram-drc``,
which found no DRC fault in or around any SRAM. At ``htd`` the worst
setup slack is +1.011 ns at the slow corner and the worst hold slack
+0.125 ns at the fast corner. The sign-off's figures in these notes
(slack, workload power at typical, static drop, area) come from run 42.
The project's own power tables at the three corners, the port tables of
the views and the density tables come from run 41, on release 2.1's
layouts of the same RTL, outline and pins, because run 42 did not make
them again (Release 2.2 against release 2.1, and What was not checked).
Release 2.0 laid both levels out again from release 1.4's RTL (Release
2.0 against release 1.4). It keeps the function, ports, pins, outline,
power grid and throughput of release 1.4 (commit ee74c05, run 34), and
asks for a scan capture cycle that pulses one clock alone (Test). The eight-lane derivative ``htd8`` has a section
of its own near the end of these notes.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
routed database, and ``make views DESIGN=htd8`` writes those of the
eight-lane derivative into ``build/htd8/views/`` from its own. None of
these files is committed. Each is rebuilt from the checkout when the
content of one of its inputs changes.

=============================  ==============================================
file                           contents
=============================  ==============================================
``htd.gds``                    the layout, with the cell and SRAM layouts
                               merged
``htd.lef``                    the abstract: outline, pins, and obstructions
                               over Metal1 to TopMetal1
``htd_slow.lib`` and so on     timing models at the slow, fast and typical
                               corners
``htd.v``                      the final netlist
``htd_slow.spef`` and so on    parasitics at each corner
``htd_func_slow.sdc`` and so   the constraints of each mode (``func``,
on                             ``scan_shift``) at each corner
``model/``                     the Python model, with its notes on how to
                               run it (``model/README.rst``)
=============================  ==============================================

Each level's views name the cell after the level, ``htd`` or ``htd8``,
and those of htd8 carry that name in their files too (``htd8.lef``,
``htd8_slow.lib`` and so on). The name stands in the LEF macro, the
Liberty cell and libraries (``htd8_slow``), the GDS top cell, the netlist
module, the design of the SPEF and the ``current_design`` of the SDC, so
you can read the views of both levels in one session. The layout and its
sign-off keep the RTL's top module ``htd`` at both levels, and only the
views are renamed. A chip that moves from one level to the other must
change the cell that it instantiates, but not its connections, because
the ports are the same.

The committed constraints count port delays from the mean clock arrival at
the block's registers, through a helper of the sign-off tools. The hand-off
constraints have that arrival written in as a number for their corner, and
the object lists written out, so they are plain SDC that sources nothing.
Use them with the netlist and the parasitics of the same corner.

``make views`` also checks the views against each other. The abstract must
match the routed layout and the GDS pin for pin. Each timing model must
read in OpenSTA and Yosys with the abstract's pins, and the fast model's
clock-to-output must stay under the slow one's. Each hand-off SDC must
read without a warning and give every port the slack that the committed
constraints give, to 2 ps, and each timing model, timed as a cell under
them, must give every port's slack to 0.05 ns. Timed without the derates,
each must stay within the margins given under Port budgets. The copy of
the model must write the testbench's cases exactly as they are committed.
Every view must name the level's cell, and the check of that view fails
when it names another. Every check passed on the views of both levels
in run 41, and on ``htd``'s views of run 42.
``build/views/work/ports_table.rpt`` gives the setup, hold and
clock-to-output of each port group and the insertion delay of each clock
pin, beside the budget, and the slack that each group gains without the
derates.

Outline
-------

The block is a 3:2 rectangle whose die and core boxes were fixed at the
RTL freeze, so that you can reserve the outline before the layout is
final. The specification (Floorplan) derives them from 56% utilization
of the core less the SRAMs. The abstract's origin is the lower left
corner of the die.

=====  ====================================  =================================
box    corners (um)                          size
=====  ====================================  =================================
die    (0, 0) to (2081.28, 1387.26)          2081.28 x 1387.26 um, 2.887 mm2
core   (7.68, 7.56) to (2073.60, 1379.70)    2065.92 x 1372.14 um, 2.835 mm2
=====  ====================================  =================================

The synthesized cells of run 16, with every flip-flop counted as its
scan equivalent, fill 55.6% of the core less the SRAMs. The
eight SRAMs stand in four rows of two in the middle of the block, with
the lanes in the two channels between them. The west column holds the
sample stage and the factor datapath, and the east column the score unit
with the ring and configuration registers at its north end.

Pins
----

Every signal pin lies on the die edge. The pins of the west and east edges
are 0.72 x 0.20 um on Metal3, and those of the north edge 0.20 x 0.72 um
on Metal4. The south edge has no pin. Positions are pin centres along the
edge, measured from the lower left corner of the die (y on the west and
east edges, x on the north edge).

============================  =====  =========  ====================  ==========  ====
ports                         edge   layer      span along edge (um)  pitch (um)  pins
============================  =====  =========  ====================  ==========  ====
``smp_*``                     west   Metal3     624.12 to 762.72      2.52        52
``clk``, ``rst_n``            west   Metal3     787.92 and 800.52     12.60       2
``scr_*``                     east   Metal3     606.48 to 780.36      2.52        66
``scan_in``, ``scan_mode``,   north  Metal4     189.12 to 220.80      2.88        10
``scan_en``
``ring_*``                    north  Metal4     1994.88 to 2009.28    2.88        6
``scan_out``                  north  Metal4     2017.92 to 2038.08    2.88        8
``VSS``                       face   TopMetal1  27.68 to 1993.28      151.20      14
``VDD``                       face   TopMetal1  35.68 to 2001.28      151.20      14
============================  =====  =========  ====================  ==========  ====

(Run 16, final DEF.) The supply straps lie on the face of the block, and
their span is across its width. The pitch is the smallest one in the
group. The
sample pins have one gap of 12.60 um (between 735.00 and 747.60 um), and
the score pins gaps of 10.08 and 5.04 um (above 626.64 um). Bus bits do
not follow their index along the edge, so take each pin's place from the
abstract. The sample pins face the sensor interface at mid-height of the
block, and the score pins face the formatter at the same height. The
scan inputs lie above the west column and the ring pins and scan outputs
above the east column.

Layers and keep-outs
--------------------

The block routes its signals on Metal1 to TopMetal1, and its power grid
uses Metal1, Metal5 and TopMetal1. The abstract obstructs Metal1 to
TopMetal1 over the whole die box, so you must not route or place a via
over the block on those layers. TopMetal2 holds no shape of the block
(run 41 has no TopMetal2 wire), and the whole of it above the block is
yours, for the chip grid and for chip signals. The only connections you
make from above are the vias from TopMetal2 down to the TopMetal1 supply
straps.

The block asks for no halo outside its die box. Its cell rows stop
7.68 um inside the west and east edges and 7.56 um inside the north and
south edges, but its wires reach the die edge, and the supply straps run
the full height of the die, to the north and south edges. Keep the kit's
spacing rules to the whole die box on Metal1 to TopMetal1, as the
abstract's obstructions ask. Nothing outside the die box is reserved for
the block. Spacing across the block's edge was not checked, because there
is no chip layout yet.

Note that the block's parasitics were extracted with TopMetal2 empty. A
chip wire on TopMetal2 above the block adds coupling to the block's
TopMetal1 wires that its timing views leave out.

The block is handed over without fill, so its layers stand below the
kit's minimum densities, and the chip's fill must bring them up. The
kit's density rules on the final layouts (``make density``, run 41)
give the following, over the whole die box:

=========  =======  =======  ===========  ========  ===========
layer      minimum  ``htd``  fill to add  ``htd8``  fill to add
=========  =======  =======  ===========  ========  ===========
Activ      35.00%   35.59%   --           35.73%    --
GatPoly    15.00%   18.35%   --           19.01%    --
Metal1     35.00%   32.25%   79,400 um2   31.88%    103,295 um2
Metal2     35.00%   23.29%   338,100 um2  21.51%    446,618 um2
Metal3     35.00%   27.84%   206,729 um2  26.90%    268,169 um2
Metal4     35.00%   25.85%   264,186 um2  23.69%    374,444 um2
Metal5     35.00%   19.67%   442,619 um2  19.20%    523,096 um2
TopMetal1  25.00%   12.03%   374,480 um2  12.01%    430,064 um2
TopMetal2  25.00%   0.00%    721,819 um2  0.00%     827,683 um2
=========  =======  =======  ===========  ========  ===========

(Run 41, ``make density``, densities over the die box.) Activ and
GatPoly meet their minimums unfilled. Every metal layer needs fill, and
on Metal2 to Metal5 some 800 x 800 um windows also stand under the
window minimum of 25% (4, 2, 3 and 12 windows at ``htd``, 10, 1, 7 and
12 at ``htd8``). No layer is over its maximum, and no rule other than
the density rules has a marker. TopMetal2 is empty, since it is yours.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal,
which also feeds the SRAM arrays. Its supply pins are the vertical
TopMetal1 straps of the pin table, 4 um wide and 151.2 um apart, each
``VDD`` strap 8 um right of its ``VSS`` strap (centre to centre). Every
strap runs from the south edge of the die to the north edge. Join them
from your TopMetal2 grid with vias wherever the grid crosses them. Inside,
the straps reach the Metal1 rails of the cell rows, and Metal5 straps over
each SRAM reach its Metal4 supply pins.

The static drop of the block was analysed with the supply fed, as an
ideal source, at every point where an assumed chip grid crosses the
TopMetal1 pins. That grid has horizontal TopMetal2 straps of each supply
every 200 um, the first 50 um above the south edge of the die, which
gives seven rows and 98 feed points on each net
(``signoff/power_sources.toml``, written from the routed DEF by
``scripts/power_sources.py``). The drop was analysed at the power of the
workload below.

=====  =====================  ======================  ==========
net    worst static drop      at (um)                 limit
=====  =====================  ======================  ==========
VDD    0.142%, 1.71 mV        (1106.0, 834.9)         3%, 36 mV
VSS    0.146%, 1.75 mV        (1106.5, 642.3)         3%, 36 mV
=====  =====================  ======================  ==========

(Run 42.) Both worst points lie in the centre column between the SRAMs.

The specification's limit of 3% a rail is the block's own share, and the
drop of your grid adds to it, so the chip budget must leave room for both.
A grid coarser than the assumed one feeds the straps at fewer points, so
the current runs further along TopMetal1 and the block's own drop rises.
That case was not analysed. To check your grid, set its pitch and offset
in ``scripts/power_sources.py``, write the feed points again from the
final DEF and run the sign-off's power and IR checks.

The power below is the sign-off's figure for the testbench's workload
run (``test=workload``, seed 2), simulated on the final netlist and
annotated with the extracted parasitics. The run streams four blocks
of 128 pixels with random gaps at the sample port, while ``scr_ready``
alternates between windows in which it is high in 90% of the cycles and
windows in which it stays low, so the lanes stall for 61,983 cycles.
It clocks ``clk`` at 8.334 ns and ``ring_clk`` at 40 ns in the ``func``
mode, and its activity over its whole length of 2.59 ms gives the power at
the typical corner (1.2 V, 25 C).

=============================  ============
power at typical (run 42)      mW
=============================  ============
internal                       36.79
switching                      9.94
leakage                        0.01
total                          46.74
of which clock tree            7.72
of which registers             16.67
of which logic                 6.02
of which SRAMs                 16.33
=============================  ============

Most registers take their clock through a gate that opens only when they
load (specification, Clock gating), so the power follows the work. The
project's own analysis (``make power``) gives the same workload at every
corner, the idle core, and scan shift. Idle is the core after a block's
factor update, with both clocks running, the ring idle, ``scr_ready``
high and no samples. Scan shift runs both clocks at 25 MHz with random
data in every chain, with every clock gate open. Budget your supply for
the fast corner.

=====================  =======  =======  =======
power in mW            slow     typical  fast
=====================  =======  =======  =======
workload               40.24    47.95    59.02
of which spare cells   0.97     1.19     1.44
idle                   8.76     10.50    12.77
scan shift             --       31.45    --
=====================  =======  =======  =======

(``make power``, run 41.) The own analysis starts its simulation from
random register values, so its workload figure lies about 1.2 mW above
the sign-off's (47.95 against 46.72 mW). The
figures come from simulations without cell delays, so glitch power is
left out.

Clocks
------

==============  ============================================================
port            use
==============  ============================================================
``clk``         core clock, 120 MHz, every core register and SRAM port
``ring_clk``    configuration ring clock, 25 MHz, asynchronous to ``clk``
==============  ============================================================

The port budgets of the specification count from the mean clock arrival
at the block's registers, so your clock tree must treat each clock pin as
a sink with the insertion delay below, and bring the clock to the block's
mean register together with the neighbours' registers. A tree balanced
to the earliest or the latest register instead moves every port of the
group by the difference. The timing views give the insertion delay from
the pin, and the budget reference is the late arrival at the register
nearest the mean with an sg13g2_buf_4 driving the pin, as the committed
constraints take it.

============  ================  =====  =======  =====
clock pin     insertion delay   slow   typical  fast
============  ================  =====  =======  =====
``clk``       earliest          1.864  1.164    0.775
``clk``       latest            2.533  1.580    1.057
``clk``       budget reference  2.473  1.542    1.017
``ring_clk``  earliest          0.476  0.319    0.226
``ring_clk``  latest            0.501  0.336    0.237
``ring_clk``  budget reference  0.618  0.387    0.255
============  ================  =====  =======  =====

(Run 41, timing views, rising edge in ns at 0.1 ns of slew on the pin.)
The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). At the slow corner the registers of ``clk`` spread over
0.67 ns, since the registers behind the clock gates take their clock
later than the rest, and those of ``ring_clk`` over 25 ps.

Resets
------

==============  ============================================================
port            use
==============  ============================================================
``rst_n``       core reset, low, sampled on ``clk`` edges inside, so ``clk``
                must run while it is low (at least 8 cycles)
``ring_rst_n``  ring reset, low, asserts asynchronously and is released
                through a two-stage synchronizer on ``ring_clk``
==============  ============================================================

Each clock domain can be reset alone (Interface, Resets). Both
synchronizers have two stages. The core reset asserts and releases on
``clk`` edges, and the ports close two edges before the core registers
clear, so that no SRAM write is cut. The block starts up as follows:

#. Hold ``rst_n`` and ``ring_rst_n`` low, and ``scan_mode`` and
   ``scan_en`` at 0, while the supply comes up.
#. Run ``clk`` and ``ring_clk``, and keep ``rst_n`` low for at least 8
   cycles of ``clk``.
#. Release both resets. The core leaves reset three ``clk`` edges after
   its synchronizer's output rises, and ``smp_ready`` can rise one edge
   later. Until then, and for up to 4 ``ring_clk`` cycles after it (6
   where a core reset of less than 5 ``ring_clk`` cycles cut a frame in
   progress), the ring refuses an update with the core-in-reset reason;
   send such a frame again 7 ``ring_clk`` cycles after ``rst_n`` rises
   (Interface, Configuration ring).
#. Send one sample beat with ``smp_eob`` (any data), because the sample
   stage starts in discard after every core reset.
#. Write the thresholds, the loading if it differs from its reset value,
   and the signatures over the ring, and then write ``commit``.
#. Stream pixels. The first block is scored with no statistics
   (statistics valid at 0). The factor update at its end copies the
   committed signatures, so the beats of the second block carry RX and
   the matched-filter fields, if ``commit`` was written before the first
   block ended.

After a core reset alone, repeat steps 4 to 6. The bank contents survive
the reset, but targets valid is cleared, so the signatures must be
written and committed again. A ring reset alone needs no step of its
own, but a frame that it cut must be sent again.

The core's asynchronous clear is the output of a chain of five
flip-flops without a reset that sample ``rst_n`` on ``clk``. In silicon a
flip-flop's clear acts on its level, so the steps above reset every
register. In simulation the registers behind clock gates that are closed
in reset clear only on a falling edge of that clear, so a two-state
simulation, or one that starts every register at 0, must hold ``rst_n``
high at one rising edge of ``clk`` or more before its first assertion.
The chain's output then falls in every start state; otherwise, where the
chain starts at 0, the thresholds, the loading and the block figures keep
their start values.

Port budgets
------------

=================  =======================  =================================
ports              budget outside           reason
=================  =======================  =================================
``smp_*``          3.3 ns of 8.333          the sensor interface abuts
``scr_*``          4.2 ns of 8.333          the formatter is across the die
``ring_*``         18 ns of 40              configuration ring
``scan_*``         18 ns of 40, in shift    scan shift at 25 MHz
=================  =======================  =================================

Every input is driven by the equivalent of an sg13g2_buf_4 and every output
sees 10 fF in the block's analysis. The sample inputs land in registers at
the west edge, and the score outputs come straight from registers at the
east edge.

The views give each port group the figures below at 0.1 ns of slew and
10 fF. The slack in parentheses is the group's worst when the view of
that corner is timed as a cell under the hand-off functional constraints
of the corner, which hold the budget and the 5% derates.

=================  ======================  ===============  ===============  ===============
ports              figure (ns)             slow             typical          fast
=================  ======================  ===============  ===============  ===============
``smp_*`` inputs   setup                   0.140 (+2.214)   0.044 (+3.221)   0.005 (+3.772)
``smp_*`` inputs   hold                    1.715 (+0.426)   1.076 (+0.256)   0.705 (+0.160)
``smp_ready``      clock to output, late   3.904 (+3.072)   2.379 (+3.796)   1.531 (+4.186)
``smp_ready``      clock to output, early  3.110 (+0.738)   1.930 (+0.412)   1.264 (+0.235)
``scr_ready``      setup                   0.486 (+0.959)   0.226 (+2.134)   0.089 (+2.789)
``scr_ready``      hold                    1.347 (+0.796)   0.879 (+0.444)   0.611 (+0.250)
``scr_*`` outputs  clock to output, late   4.660 (+1.404)   2.849 (+2.417)   1.829 (+2.981)
``scr_*`` outputs  clock to output, early  2.917 (+0.525)   1.845 (+0.315)   1.233 (+0.196)
``ring_*`` inputs  setup                   4.125 (+16.368)  2.467 (+18.214)  1.533 (+19.256)
``ring_*`` inputs  hold                    -0.123 (+0.505)  -0.069 (+0.293)  -0.031 (+0.169)
``ring_out``       clock to output, late   1.378 (+20.024)  0.860 (+20.414)  0.566 (+20.631)
``ring_out``       clock to output, early  1.338 (+0.791)   0.838 (+0.457)   0.552 (+0.270)
=================  ======================  ===============  ===============  ===============

(Run 41, timing views.) Every group meets its budget at every corner.
The least room is setup at ``scr_ready`` at the slow corner (0.959 ns)
and hold at the fast corner, 0.160 ns at the sample inputs and 0.169 ns
at the ring inputs.

The sign-off times the block with 5% derates, early and late, on every
cell and net delay, and the committed and hand-off constraints set them
the same way. The timing views carry these derates in their setup and
hold arcs, but not in their clock-to-output arcs or their clock
insertion delays. Your chip's timing must therefore derate the block's
arcs by at least 5%, early and late, as it derates its own cells. The
hand-off constraints do so when you time the block as a cell, and every
port then has the netlist's slack to within 0.041 ns (run 27).

If your timing leaves the block's arcs without derates, the outputs show
more slack than the block has. Take the margin of the last row below off
the setup and hold slack of every path that starts at one of its outputs.
The inputs gain 13 ps at most (run 41), because their arcs carry the
derates.

=================  =====  =============  =============  =============
ports              check  slow           typical        fast
=================  =====  =============  =============  =============
``smp_ready``      setup  0.194 / 0.215  0.117 / 0.131  0.074 / 0.085
``smp_ready``      hold   0.162 / 0.195  0.099 / 0.120  0.064 / 0.078
``scr_*`` outputs  setup  0.225 / 0.232  0.140 / 0.142  0.088 / 0.093
``scr_*`` outputs  hold   0.192 / 0.213  0.118 / 0.130  0.076 / 0.083
``ring_out``       setup  0.065 / 0.145  0.038 / 0.086  0.022 / 0.053
``ring_out``       hold   0.082 / 0.138  0.052 / 0.082  0.035 / 0.052
``scan_out``       hold   0.273 / 0.255  0.167 / 0.155  0.104 / 0.096
margin to add             0.35           0.22           0.14
=================  =====  =============  =============  =============

(Run 41, slack that each group gains in ns when the timing views are
timed without the derates, against the netlist under them, ``htd`` /
``htd8``.) The scan outputs gain the most at both levels. The launch registers of the scan outputs take
their clock behind a clock gate. ``make views`` holds every port of
both levels to the margin of its corner.

Configuration ring
------------------

The ring segment is a 36-bit shift register on ``ring_clk``, and you chain
it with the other segments of the chip's ring. A frame carries a write
flag, a 10-bit address and 24 bits of data, least significant bit first.
You program the block as follows:

#. Shift the frame in with ``ring_shift`` high.
#. Raise ``ring_update`` for one ``ring_clk`` cycle, with ``ring_shift``
   low. The block executes or refuses the frame and loads its response
   into the segment within 8 cycles.
#. Wait 16 ``ring_clk`` cycles, then shift the response out while you
   shift the next frame in.
#. Check the response's refused bit. A refused frame changed nothing.

Signature words go to a staged copy. A write to ``commit`` makes the next
factor update copy all of them into the live copy, and from that write
until the copy ends every signature write is refused as commit pending.
Read ``commit`` until its bit 0 is 0 before you write signatures again. A
signature word that finds the previous one still waiting for its SRAM
slot is refused as busy, and you send it again at once. A shift or an
update while a frame is still in progress is an overrun. The next update after
it is refused with the overrun reason, and you must send both frames
again. The Interface document gives the frame and response formats and
the refusal reasons under Configuration ring, and the register map under
Registers.

Test
----

``scan_mode`` at 1 opens every clock gate's test enable and passes the
two reset ports around their synchronizers. ``scan_en`` at 1 shifts eight
chains from ``scan_in[i]`` to ``scan_out[i]``. Run both clocks at 25 MHz
and in phase while shifting, as the scan shift constraints time them. The
SRAM enables are held off while ``scan_en`` is 1, so shifting never
writes a bank. The ``scan_shift`` constraints time every path with
``scan_mode`` at 1 and both clocks at 25 MHz, capture included. In a
capture cycle you must pulse ``clk`` or ``ring_clk``, never both, because
``ring_clk`` reaches the ring registers about 2 ns before ``clk`` reaches
the core registers that load from them, and the constraints check those
crossings for setup alone (run 29, specification, Test).

=====  ===========  ==========================================
chain  flip-flops   contents
=====  ===========  ==========================================
0-6    1,136 each   core flip-flops
7      1,136        1,057 core flip-flops, the lockup latch, then
                    the 79 ring-domain flip-flops
=====  ===========  ==========================================

(Run 41, 9,088 scan flip-flops in all.) The chains are balanced within
one flip-flop, so 1,136 shift cycles load or unload all of them. The
order of the flip-flops follows the placement and is given in the
final netlist, which you must use to build patterns.

The ring-domain flip-flops are the tail of chain 7, behind a lockup latch
(sg13g2_dllrq_1) that is open while the clock of the chain's last core
flip-flop is low. ``scan_out[7]`` is therefore launched by ``ring_clk``.
No chain ends at a synchronizer's first stage.

The SRAMs' BIST ports are tied off inside the block, so the arrays are not
tested through this block, and the scan chains reach only the registers
around them. In functional operation ``scan_mode`` and ``scan_en`` must
be 0.

Spare cells
-----------

Both levels carry spare cells, so that you can make a late functional
fix in metal alone, on the base layers of release 2.0 (specification,
Spare cells). They are in groups of the same cells, and
a group stands in every square of a grid over the rows, with more over
the collector, the sequencer, the score unit and the configuration
registers, and one beside the score port.

==========  ==============  =========  =======  ========  ==========
kind        cell            per group  ``htd``  ``htd8``  area (um2)
==========  ==============  =========  =======  ========  ==========
nand2       sg13g2_nand2_1  2          158      190       7.26
nor2        sg13g2_nor2_1   2          158      190       7.26
inv         sg13g2_inv_1    2          158      190       5.44
a21oi       sg13g2_a21oi_1  1          79       95        9.07
o21ai       sg13g2_o21ai_1  1          79       95        9.07
mux2        sg13g2_mux2_1   1          79       95        18.14
xor2        sg13g2_xor2_1   1          79       95        14.52
buf2        sg13g2_buf_2    1          79       95        9.07
buf8        sg13g2_buf_8    1          79       95        23.59
dff         sg13g2_dfrbp_1  2          158      190       52.62
tielow      sg13g2_tielo    3          237      285       7.26
tiehigh     sg13g2_tiehi    1          79       95        7.26
groups                                 79       95
cells                       18         1,422    1,710
area (um2)                  257.64     20,354   24,476
==========  ==============  =========  =======  ========  ==========

=================================  ====================  ====================
item                               ``htd``               ``htd8``
=================================  ====================  ====================
grid squares                       187.8 x 171.5 um      170.3 x 183.8 um
distance to a group (x plus y)     200 um at most,       200 um at most,
                                   173.3 um measured     172.6 um measured
share of the standard-cell area    2.02%                 1.94%
=================================  ====================  ====================

(From ``make spares`` on run 42's layouts, and the share of the
standard-cell area of run 42 with the spares.) The distance is from the
centre of any standard cell to the centre of the nearest group, which is
the mean of its cells' centres. A group's own cells lie within 41.2 um
(x plus y) of its centre at ``htd`` and within 44.6 um at ``htd8``.

Each spare is named for its group, kind and copy, such as
``spare_g017_nand2_0``, and every tie cell for its group and the level      
that it ties, such as ``spare_g017_tielow_0``, whose net is
``spare_g017_low_0``. The lists                                
``doc/spares-htd.csv`` and ``doc/spares-htd8.csv`` give every spare's
name, kind, cell, centre in um, group and the unit of the nearest
synthesized cell. ``make spares`` writes the list from the final layout
and checks it against the plan, and ``make spares-check`` checks the
committed list against the layout, as ``make signoff`` does.

The inputs of every logic spare are on the group's tie-low cells, at
most eight pins to a cell, and their outputs are open. No spare is in use
in release 2.0. To use a spare, take
its inputs off the tie nets and wire them to the logic, and wire its
output to the loads. The rest of the tie net stays as it is. The
flip-flops' clock pins are on the tree of ``clk``, balanced with the other
registers and timed at sign-off, so a new state bit needs no clock
wiring. Their data inputs and resets are on the group's tie-high cell, so
each holds 1. Connect ``RESET_B`` to the reset of a neighbouring
register where the new bit needs a reset. A register that must take a
gated clock has no spare of its own: use a spare flip-flop on the plain
clock and hold its value with the group's multiplexer. Every spare is set
dont_touch in the database, so take that off the cells that you use.

On the workload at the typical corner, the spare flip-flops draw
1.19 mW at ``htd`` and 1.44 mW at ``htd8``, and the logic and tie cells
0.17 and 0.21 uW (``make power``, run 41). The flip-flops' power
is that of their clock pins, and the other spares draw only their
leakage. Every power, drop and timing figure in these notes includes the
spares.

=============================  ======================  ======================
release 2.0 against 1.4        ``htd``                 ``htd8``
=============================  ======================  ======================
workload power, typical        46.72 mW (47.25)        60.87 mW (61.05)
setup slack, slow corner       +0.978 ns (+0.412)      +1.075 ns (+0.716)
hold slack, fast corner        +0.111 ns (+0.127)      +0.118 ns (+0.121)
worst static drop              0.150% (0.134%)         0.090% (0.087%)
standard-cell area             1,013,340 um2           1,257,860 um2
                               (1,014,420)             (1,263,300)
=============================  ======================  ======================

(Sign-off of run 40, and of run 34 for release 1.4 in parentheses.)

Release 2.2 against release 2.1
-------------------------------

In release 2.1 the second and third SRAM rows abutted. Each SRAM's NWell
and Metal4 reach its top edge and its Metal2 comes within 0.03 um of it,
so the abutment broke the kit's M2.b and NW.b rules at 2,068 and 8 places
along the shared edge at each level. The sign-off counts no marker inside
an SRAM's box, so it did not show them. Release 2.2 moves each middle row
one cell row (3.78 um) away from the other, so they stand 7.56 um apart
and each channel is one row lower. The outline, the pins and their
places, the TopMetal1 supply straps and the views' names and cells are
release 2.1's. Every cell is placed and every wire routed anew, so every
mask below TopMetal2 is made again, and the abstract's obstructions over
the middle SRAMs move with them. Take every view of release 2.2 again.

=============================  ======================  ======================
figure, release 2.2 (2.1)      ``htd``                 ``htd8``
=============================  ======================  ======================
setup slack, slow corner       +1.011 ns (+0.978)      +0.976 ns (+1.075)
hold slack, fast corner        +0.125 ns (+0.111)      +0.122 ns (+0.118)
workload power, typical        46.74 mW (46.72)        60.70 mW (60.87)
worst static drop              0.146% (0.150%)         0.077% (0.090%)
standard-cell area             1,006,130 um2           1,261,857 um2
                               (1,013,335)             (1,257,856)
=============================  ======================  ======================

(Sign-off of run 42, and of run 41 in parentheses.)

Release 2.1 against release 2.0
-------------------------------

Release 2.1 hands over the layouts of release 2.0. Its flow keeps a
synchronizer's first stage off the end of a scan chain by moving another
flip-flop behind it, where release 2.0's flow only checked the rule, and
no chain of either level ended at a first stage. Built from the RTL in
clean clones of both commits, the final DEF and netlist of each level
are equal byte for byte, and the GDS record for record with only the
time stamps apart (run 41). Every view, figure and table of release 2.0
therefore holds, and run 41 gave the same figures again.

Release 2.0 against release 1.4
-------------------------------

Release 2.0 has new base layers at both levels. Each level is laid out
again from release 1.4's RTL, so every mask below TopMetal2 is made
again: the base layers, because every cell is placed afresh, and every
metal and via layer up to TopMetal1, because every wire is routed again.
The function, the ports, the pins and their places, the outline and the
power grid are release 1.4's, and so are the views' names and cells.

=================================  ==============================  ==============================
item                               ``htd``                         ``htd8``
=================================  ==============================  ==============================
function and ports                 as in release 1.4               as in release 1.4
outline, rows, SRAM places         same                            same
pins, layer and place              same (146)                      same (146)
VDD and VSS shapes                 same on every layer             same on every layer
masks made again                   every base layer, Metal1 to     every base layer, Metal1 to
                                   TopMetal1, Via1 to TopVia1      TopMetal1, Via1 to TopVia1
TopMetal2, TopVia2                 empty, as before                empty, as before
bit 63 of the score beat           from the score unit's own       from the score unit's own
                                   logic                           logic
spares in use                      none (10 in release 1.4)        none (11 in release 1.4)
delay cells                        624 (716)                       515 (642)
=================================  ==============================  ==============================

(From ``scripts/floorplan_diff.py`` and ``make delay-cells`` on run 39's
layouts, which run 40 rebuilt exactly, with release 1.4's figures in
parentheses.) The scan shift constraints no longer hold the crossings
from ``ring_clk`` into the core for hold (Test), so no delay cell stands
in front of the ring frame registers, and the worst setup path at
``htd`` no longer runs through them. The clock tree was built again with
a slew aim of 0.18 ns and leaves that span up to 200 um, so the
insertion delays and the port figures below are new.

Release 1.4 had made the same function in metal alone on release 1.3's
base layers, with the spares listed in its own notes (commit ee74c05),
and two cells of release 1.3's constant bit 63 drove nothing there. The
next change in metal alone starts from release 2.0's base layers
(specification, Metal change of release 1.4).

Eight-lane derivative htd8
--------------------------

``htd8`` is the RTL of ``htd`` with eight lanes (the define
``HTD_LANES=8``), for a chip that can give it the area. It has the same
ports, clocks, modes, budgets, pin edges, layers and drop limit as
``htd``, and everything above holds for it except the figures of this
section. Its sign-off figures come from run 42, release 2.2 (commit
8a7be72), whose ``make signoff`` with the release bars passed. Its port
tables and own power tables come from run 41, on release 2.1's layout,
since run 42 did not make its views or power tables again. Its cell is
named ``htd8`` in every view (Views).

=====  ====================================  =================================
box    corners (um)                          size
=====  ====================================  =================================
die    (0, 0) to (2228.64, 1485.54)          2228.64 x 1485.54 um, 3.311 mm2
core   (7.68, 7.56) to (2220.96, 1477.98)    2213.28 x 1470.42 um, 3.254 mm2
=====  ====================================  =================================

The outline is derived as ``htd``'s, from 56% utilization at htd8's own
trial netlist (specification, Floorplan), and its synthesized cells fill
55.7% of the core less the SRAMs. The SRAMs, the channels and the side
columns are arranged as in ``htd``, with each lane beside its one bank.

============================  =====  =========  ====================  ==========  ====
ports                         edge   layer      span along edge (um)  pitch (um)  pins
============================  =====  =========  ====================  ==========  ====
``smp_*``                     west   Metal3     684.60 to 813.12      2.52        52
``clk``, ``rst_n``            west   Metal3     848.40 and 850.92     2.52        2
``scr_*``                     east   Metal3     656.88 to 830.76      2.52        66
``scan_in``, ``scan_mode``,   north  Metal4     180.48 to 212.16      2.88        10
``scan_en``
``ring_*``                    north  Metal4     2144.64 to 2159.04    2.88        6
``scan_out``                  north  Metal4     2167.68 to 2187.84    2.88        8
``VSS``                       face   TopMetal1  27.68 to 2144.48      151.20      15
``VDD``                       face   TopMetal1  35.68 to 2152.48      151.20      15
============================  =====  =========  ====================  ==========  ====

(Run 17, final DEF.) The pins have the sizes given under Pins, and their
places differ from ``htd``'s, so take each from htd8's abstract.

The supply straps are those of ``htd``, 15 pairs across the wider die.
The same assumed chip grid (TopMetal2 every 200 um from 50 um above the
south edge) crosses them in eight rows, which gives 120 feed points on
each net (``signoff/htd8_power_sources.toml``). The worst static drop is
0.077% (0.93 mV) on ``VDD`` and 0.071% (0.85 mV) on ``VSS``, against the
limit of 3% (run 42). The power on the workload at the typical corner
is as follows. The workload is the same run at eight lanes, 1.81 ms
long, in which the lanes stall for 43,293 cycles.

=============================  ============
power at typical (run 42)      mW
=============================  ============
internal                       48.35
switching                      12.33
leakage                        0.02
total                          60.70
of which clock tree            9.39
of which registers             20.44
of which logic                 7.85
of which SRAMs                 23.02
=============================  ============

=====================  =======  =======  =======
power in mW            slow     typical  fast
=====================  =======  =======  =======
workload               51.98    62.31    76.89
of which spare cells   1.17     1.44     1.73
idle                   10.49    12.61    15.31
scan shift             --       38.35    --
=====================  =======  =======  =======

(``make power``, run 41.)

============  ================  =====  =======  =====
clock pin     insertion delay   slow   typical  fast
============  ================  =====  =======  =====
``clk``       earliest          2.258  1.430    0.946
``clk``       latest            2.928  1.824    1.192
``clk``       budget reference  2.895  1.798    1.179
``ring_clk``  earliest          0.905  0.576    0.382
``ring_clk``  latest            0.931  0.593    0.393
``ring_clk``  budget reference  0.972  0.602    0.389
============  ================  =====  =======  =====

(Run 41, timing views, rising edge in ns at 0.1 ns of slew on the pin.)

=====  ===========  ==========================================
chain  flip-flops   contents
=====  ===========  ==========================================
0-1    1,356 each   core flip-flops
2-6    1,355 each   core flip-flops
7      1,355        1,276 core flip-flops, the lockup latch, then
                    the 79 ring-domain flip-flops
=====  ===========  ==========================================

(Run 41, 10,842 scan flip-flops in all.) 1,356 shift cycles load or
unload every chain.

A block of 128 pixels takes 30,705 cycles without stalls (256 us at
120 MHz, 0.50 Mpixel/s), of which the factor update takes 5,617 (47 us),
during which the sensor interface must hold its data. ``htd8`` keeps the
one departure of ``htd`` that is not its lane count: the covariance sums
and the inverse factor have one copy each instead of a ping-pong pair
(Departures from the requirements).

Its views, written by ``make views DESIGN=htd8`` from its final layout (run
27), passed every check that htd's views pass. They give its port groups
the figures below, in the form of the table under Port budgets.

=================  ======================  ===============  ===============  ===============
ports              figure (ns)             slow             typical          fast
=================  ======================  ===============  ===============  ===============
``smp_*`` inputs   setup                   -0.244 (+2.152)  -0.193 (+3.192)  -0.169 (+3.781)
``smp_*`` inputs   hold                    2.022 (+0.519)   1.313 (+0.250)   0.902 (+0.110)
``smp_ready``      clock to output, late   4.340 (+3.060)   2.671 (+3.758)   1.729 (+4.147)
``smp_ready``      clock to output, early  3.822 (+1.014)   2.359 (+0.578)   1.550 (+0.355)
``scr_ready``      setup                   -0.269 (+1.275)  -0.182 (+2.276)  -0.110 (+2.818)
``scr_ready``      hold                    2.089 (+0.453)   1.291 (+0.272)   0.836 (+0.176)
``scr_*`` outputs  clock to output, late   4.711 (+1.803)   2.910 (+2.626)   1.904 (+3.074)
``scr_*`` outputs  clock to output, early  3.662 (+0.856)   2.279 (+0.493)   1.480 (+0.285)
``ring_*`` inputs  setup                   4.355 (+15.678)  2.622 (+17.781)  1.658 (+18.957)
``ring_*`` inputs  hold                    0.285 (+0.528)   0.180 (+0.304)   0.131 (+0.169)
``ring_out``       clock to output, late   2.770 (+18.904)  1.683 (+19.760)  1.063 (+20.241)
``ring_out``       clock to output, early  2.615 (+1.680)   1.574 (+0.954)   1.008 (+0.578)
=================  ======================  ===============  ===============  ===============

(Run 41, timing views.) Every group meets its budget at every corner.
The least room is setup at ``scr_ready`` at the slow corner (1.275 ns)
and hold at the fast corner, 0.110 ns at the sample inputs and 0.169 ns
at the ring inputs. Without the derates the outputs gain at most 0.255 ns
at slow, 0.155 ns at typical and 0.096 ns at fast, within the margins
under Port budgets.

Departures from the requirements
--------------------------------

The block departs from the hand-over description of the requirements in
two ways.

It has four lanes, not the eight that were planned. The requirements
accept four to eight once synthesis gives the area, and at eight lanes
the first synthesis gave 56,365 cells against the estimate of 32,000,
while four lanes gave 42,364 (specification, Lane count). Throughput
scales with the lanes, so a block of 128 pixels takes 54,055 cycles
without stalls instead of 30,705 (specification, Schedule).

=================================  ===================  ===================
figure                             four lanes (built)   eight lanes (plan)
=================================  ===================  ===================
cycles a block, unstalled          54,055               30,705
time a block at 120 MHz            450 us               256 us
pixel rate                         0.28 Mpixel/s        0.50 Mpixel/s
cycles a block x lanes             216,220              245,640
=================================  ===================  ===================

The limit is 32,000 cycles a block at eight lanes, which is 256,000 for
the product of cycles and lanes. The testbench's workload measured
54,055 cycles a block at four lanes (run 16). The sensor
interface must not deliver pixels faster than this on average, and
``smp_ready`` holds it back when it does.

The covariance sums and the inverse factor have one copy each instead of
a ping-pong pair, because the factor update never overlaps streaming
(specification, Lanes and banks). The first pixel of a block writes its
sums instead of adding to them, and the inverse factor is rewritten only
between the last pixel of one block and the first of the next. While the
factor update runs (7,975 cycles, 66 us) the lanes take no pixel, so
``smp_ready`` stays low once both halves of the pixel register are full,
and the sensor interface must hold its data for that time.

What was not checked
--------------------

Some checks were not run on the layouts of run 42, and some figures rest
on an assumption or an estimate.

- The kit's extra DRC rules, which the sign-off leaves out above 10,000
  cells, are outside the sign-off run. They ran on ``htd``'s final layout
  of release 2.2 (``make drc-extra``, run 42) and found no marker. They
  were not run on ``htd8``'s final layout of release 2.2.
- The sign-off's DRC counts no marker inside an SRAM's box. ``make
  sram-drc`` runs the kit's main deck and maximal rule set on each SRAM
  with 5 um around it, and found no fault at either level (run 42). The
  SRAM's own layout alone has no marker under either.
- The block is handed over without metal fill, and the chip fills it.
  The kit's density rules ran on release 2.1's final layouts (``make
  density``, run 41), not on release 2.2's; Layers and keep-outs gives
  what the fill must add.
- LVS takes the SRAMs as black boxes, so the inside of each SRAM is the
  kit's.
- The static drop rests on the assumed chip grid of the Power section,
  taken as an ideal source at its feed points, and current density was
  not judged.
- The sign-off's power is a typical-corner figure, and the project's own
  figures at the slow and fast corners, idle and in scan shift come from
  the same kind of simulation. None includes glitches. The SRAMs are
  timed and powered from the kit's Liberty at the slow, typical and fast
  corners, so no figure rests on an abstract SRAM model.
- The extraction rules are nominal only, so the slow and fast parasitics
  are the nominal capacitance times 1.12 and 0.88, in the sign-off and in
  the views alike. The views' parasitics come from the flow's own
  extraction. At the typical corner their total capacitance is 2.4%
  above the sign-off's and their total resistance 0.5% below it (run
  15); no net was compared alone.
- The final netlist was proved equal to the synthesized one with
  ``scan_en`` at 0. Against the RTL, 230 of the 29,827 compare points
  rest on 20,000 random cycles instead of a proof (run 42).
- ``htd`` is built with four lanes. The eight-lane derivative ``htd8``
  is laid out and signed off on its own (Eight-lane derivative htd8), and
  every item of this list holds for it too, with 414 of its 35,089
  compare points on random cycles (run 41).
- The timing views were not used in a chip-level timing run, because
  there is no chip netlist yet, and there is no view of the scan shift
  mode.
