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

The figures in these notes come from run 34, which signed off release
1.4 (commit ee74c05), unless a figure names another run. Run 34 built
both levels in a clean checkout of that commit and ran ``make signoff``
with the sign-off's release bars and ``make views`` on the same build.
``make signoff`` gave SIGNOFF PASS with 31 checks at both levels, the
frozen check among them, under the release bars, and every one of the
project's own sign-off scripts passed. At ``htd`` the worst setup slack
is +0.412 ns at the slow corner and the worst hold slack +0.127 ns at
the fast corner. Release 1.4
sets bit 63 of the score beat to the OR of the beat's flags, in metal
alone on release 1.3's base layers (Metal change of release 1.4), and
asks for a scan capture cycle that pulses one clock alone (Test). It
leaves the cells, ports, outline, pins, power grid and throughput of
release 1.3 (commit 60488b7, run 27). The project's own power tables
(``make power``) come from a second build of the same design files,
whose final DEF and netlist equal run 34's. The
eight-lane derivative ``htd8`` has a section of its own near the end of
these notes.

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
in run 27.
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
(run 27 has no TopMetal2 wire), and the whole of it above the block is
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
VDD    0.127%, 1.53 mV        (1107.8, 721.5)         3%, 36 mV
VSS    0.134%, 1.60 mV        (1115.6, 620.2)         3%, 36 mV
=====  =====================  ======================  ==========

(Run 34.) Both worst points lie in the centre column between the SRAMs.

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
power at typical (run 34)      mW
=============================  ============
internal                       37.36
switching                      9.87
leakage                        0.02
total                          47.25
of which clock tree            8.29
of which registers             16.61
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
workload               40.61    48.44    59.65
of which spare cells   0.98     1.20     1.44
idle                   9.48     11.39    13.86
scan shift             --       31.74    --
=====================  =======  =======  =======

(``make power`` on layouts equal to run 34's.) The own analysis starts its
simulation from random register values, so its workload figure lies
about 1.2 mW above the sign-off's (48.44 against 47.25 mW). The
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

============  ================  =======  =======  =======
clock pin     insertion delay   slow     typical  fast
============  ================  =======  =======  =======
``clk``       earliest          1.961    1.255    0.842
``clk``       latest            2.562    1.629    1.089
``clk``       budget reference  2.600    1.642    1.087
``ring_clk``  earliest          0.624    0.405    0.278
``ring_clk``  latest            0.665    0.431    0.296
``ring_clk``  budget reference  0.701    0.439    0.293
============  ================  =======  =======  =======

(Run 34, timing views, rising edge in ns at 0.1 ns of slew on the pin.)
The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). At the slow corner the registers of ``clk`` spread over
0.60 ns, since the registers behind the clock gates take their clock
later than the rest, and those of ``ring_clk`` over 41 ps.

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
   later. Until the core is out of reset the ring refuses every frame
   with the core-in-reset reason.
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
``smp_*`` inputs   setup                   0.408 (+1.854)   0.198 (+2.990)   0.090 (+3.631)
``smp_*`` inputs   hold                    1.650 (+0.562)   1.052 (+0.333)   0.714 (+0.194)
``smp_ready``      clock to output, late   4.192 (+2.807)   2.582 (+3.627)   1.665 (+4.081)
``smp_ready``      clock to output, early  4.008 (+1.550)   2.454 (+0.866)   1.599 (+0.522)
``scr_ready``      setup                   0.434 (+0.924)   0.171 (+2.119)   0.077 (+2.752)
``scr_ready``      hold                    1.764 (+0.451)   1.111 (+0.273)   0.746 (+0.157)
``scr_*`` outputs  clock to output, late   4.723 (+1.393)   2.902 (+2.418)   1.870 (+2.982)
``scr_*`` outputs  clock to output, early  3.043 (+0.565)   1.931 (+0.331)   1.278 (+0.191)
``ring_*`` inputs  setup                   3.180 (+17.125)  1.889 (+18.682)  1.171 (+19.548)
``ring_*`` inputs  hold                    0.078 (+0.490)   0.049 (+0.287)   0.048 (+0.159)
``ring_out``       clock to output, late   1.324 (+20.284)  0.833 (+20.564)  0.554 (+20.720)
``ring_out``       clock to output, early  1.311 (+0.584)   0.828 (+0.339)   0.549 (+0.198)
=================  ======================  ===============  ===============  ===============

(Run 34, timing views.) Every group meets its budget at every corner.
The least room is setup at ``scr_ready`` at the slow corner (0.924 ns)
and hold at the fast corner, 0.159 ns at the ring inputs and 0.160 ns at
``scr_ready``.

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
The inputs gain 12 ps at most (run 27), because their arcs carry the
derates.

=================  ======  ===============  ===============  ===============
ports              check   slow             typical          fast
=================  ======  ===============  ===============  ===============
``smp_ready``      setup   0.213 / 0.209    0.129 / 0.126    0.082 / 0.079
``smp_ready``      hold    0.209 / 0.194    0.128 / 0.118    0.084 / 0.076
``scr_*`` outputs  setup   0.233 / 0.196    0.143 / 0.120    0.091 / 0.079
``scr_*`` outputs  hold    0.236 / 0.173    0.144 / 0.108    0.094 / 0.070
``ring_out``       setup   0.065 / 0.070    0.040 / 0.041    0.026 / 0.023
``ring_out``       hold    0.069 / 0.083    0.042 / 0.052    0.028 / 0.035
``scan_out``       hold    0.219 / 0.248    0.135 / 0.149    0.089 / 0.093
margin to add              0.35             0.22             0.14
=================  ======  ===============  ===============  ===============

(Run 27, slack that each group gains in ns when the timing views are
timed without the derates, against the netlist under them, ``htd`` /
``htd8``.) The score outputs of ``htd`` and the scan outputs of
``htd8`` gain the most. The launch registers of the scan outputs take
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

(Run 27, 9,088 scan flip-flops in all.) The chains are balanced within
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
fix in metal alone, on the base layers of release 1.3 (specification,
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
                                   180.5 um measured     176.5 um measured
share of the standard-cell area    2.01%                 1.94%
=================================  ====================  ====================

(From ``make spares`` on run 27's layouts, and the share of the
standard-cell area of run 27 with the spares.) The distance is from the
centre of any standard cell to the centre of the nearest group, which is
the mean of its cells' centres. A group's own cells lie within 42.1 um
(x plus y) of its centre at ``htd`` and within 47.9 um at ``htd8``.

Each spare is named for its group, kind and copy, such as
``spare_g017_nand2_0``, and every tie cell for its group and the level      
that it ties, such as ``spare_g017_tielow_0``, whose net is
``spare_g017_low_0``. The lists                                
``doc/spares-htd.csv`` and ``doc/spares-htd8.csv`` give every spare's
name, kind, cell, centre in um, group and the unit of the nearest
synthesized cell. ``make spares`` writes the list from the final layout
and checks it against the plan, and ``make spares-check`` checks the
committed list against the layout, as ``make signoff`` does.

The inputs of every logic spare that release 1.4's change leaves unused
are on the group's tie-low cells, at most eight pins to a cell, and their
outputs are open (Metal change of release 1.4 lists the spares in use). To use a spare, take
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
1.20 mW at ``htd`` and 1.43 mW at ``htd8``, and the logic and tie cells
0.17 and 0.21 uW (``make power`` on run 27's layouts). The flip-flops' power
is that of their clock pins, and the other spares draw only their
leakage. The spares that release 1.4 puts into use draw under 0.01 mW
on the workload (``make power`` on a layout equal to run 34's). Every
power, drop and timing figure in these notes includes the spares.

=============================  ====================  ====================
release 1.3 against 1.2        ``htd``               ``htd8``
=============================  ====================  ====================
workload power, typical        47.25 mW (45.20)      61.05 mW (59.21)
setup slack, slow corner       +0.415 ns (+0.935)    +0.716 ns (+0.797)
hold slack, fast corner        +0.127 ns (+0.120)    +0.121 ns (+0.126)
worst static drop              0.134% (0.127%)       0.087% (0.125%)
standard-cell area             1,014,418 um2         1,263,296 um2
                               (991,078)             (1,243,341)
=============================  ====================  ====================

(Sign-off of run 27, and of run 23 for release 1.2 in parentheses.)
Release 1.3 also opens five clock gates without the core reset, so the
differences are not the spares' alone.

Metal change of release 1.4
---------------------------

Release 1.4 makes one functional change: bit 63 of the score beat is
the OR of the beat's eight threshold flags (bits 58:51), so the downlink
formatter can keep a flagged pixel's cut-out without decoding the flags
(interface, Score port). The bit is zero wherever the flags are, and it
leaves a flip-flop as every other bit of the beat does, so ``scr_data[63]``
keeps its clock-to-output arc. The change is made in metal alone on the
base layers of release 1.3, with spare cells, at both levels
(specification, Metal change of release 1.4). Every cell stands where
it stood in release 1.3, with its size, and the clock tree, pins, outline
and power grid are unchanged.

The change uses two existing registers of the output queue, the head
and second-beat registers of bit 63, which synthesis of release 1.3 kept
with a constant input. It adds no register and uses no spare flip-flop,
so there is no new flip-flop outside the scan chains, and the chains,
their lengths and their order are as in release 1.3. The head register
keeps its reset from the core reset.

=============================  ===========  ==============================  ============================
spare (``htd``)                place (um)   drives                          use
=============================  ===========  ==============================  ============================
``spare_g061_nor2_0``          1984, 966    ``u_score.flagged_none01``      NOR of flags 0 and 1
``spare_g062_nor2_0``          1984, 1109   ``u_score.flagged_none23``      NOR of flags 2 and 3
``spare_g061_nor2_1``          1977, 962    ``u_score.flagged_none45``      NOR of flags 4 and 5
``spare_g062_nor2_1``          1985, 1106   ``u_score.flagged_none67``      NOR of flags 6 and 7
``spare_g061_nand2_0``         1979, 962    ``u_score.flagged_any0123``     any of flags 0 to 3
``spare_g062_nand2_0``         1983, 1106   ``u_score.flagged_any4567``     any of flags 4 to 7
``spare_g061_o21ai_0``         2001, 970    ``u_score.flagged_n``           no flag, or not matched
``spare_g062_o21ai_0``         1992, 1109   ``u_score.flagged_head_next``   head register's input
``spare_g062_inv_0``           1996, 1109   ``u_score.flagged``             the bit, active high
``spare_g062_mux2_0``          2002, 1109   ``u_score.flagged_spare_next``  second-beat register's input
=============================  ===========  ==============================  ============================

=============================  ===========  ==============================  ============================
spare (``htd8``)               place (um)   drives                          use
=============================  ===========  ==============================  ============================
``spare_g078_nor2_0``          2149, 1193   ``u_score.flagged_none01``      NOR of flags 0 and 1
``spare_g078_nor2_1``          2151, 1193   ``u_score.flagged_none23``      NOR of flags 2 and 3
``spare_g077_nor2_0``          2129, 1034   ``u_score.flagged_none45``      NOR of flags 4 and 5
``spare_g077_nor2_1``          2131, 1034   ``u_score.flagged_none67``      NOR of flags 6 and 7
``spare_g078_nand2_0``         2150, 1185   ``u_score.flagged_any0123``     any of flags 0 to 3
``spare_g077_nand2_0``         2137, 1034   ``u_score.flagged_any4567``     any of flags 4 to 7
``spare_g091_o21ai_0``         2156, 781    ``u_score.flagged_n``           no flag, or not matched
``spare_g091_buf2_0``          2145, 781    ``u_score.flagged_n_port``      the same, buffered south
``spare_g073_o21ai_0``         2143, 301    ``u_score.flagged_head_next``   head register's input
``spare_g073_inv_0``           2161, 304    ``u_score.flagged``             the bit, active high
``spare_g073_mux2_0``          2126, 301    ``u_score.flagged_spare_next``  second-beat register's input
=============================  ===========  ==============================  ============================

(Places are the cells' centres, from ``doc/spares-htd.csv`` and
``doc/spares-htd8.csv``, which ``make spares`` writes with the net that
each spare in use drives.) The data inputs of the two bit-63 registers
moved from the constant drivers of release 1.3, an inverter and an AND
gate at each level, which now drive nothing and stay in place. Every
other spare stays on its tie cells.

=================================  ==============================  ==============================
item                               ``htd``                         ``htd8``
=================================  ==============================  ==============================
cells added, removed, resized,     0, 0, 0, 0                      0, 0, 0, 0
moved (frozen check)
nets routed again (frozen check)   30                              33
nets of the change                 30: the 10 new nets, the 8      32 as at ``htd`` with 11 new
                                   pair flags, the matched, load,  nets and 6 tie nets, and
                                   hold and select terms, the      ``net5151`` moved aside at a
                                   second beat's output, the 2     spare pin
                                   old register inputs and 5 tie
                                   nets
masks with changed wires           Metal1 to Metal4, Via1 to Via3  Metal1 to TopMetal1, Via1 to
                                                                   TopVia1
masks unchanged                    every base layer, Metal5,       every base layer, TopVia2,
                                   Via4, TopVia1, TopMetal1,       TopMetal2
                                   TopVia2, TopMetal2
=================================  ==============================  ==============================

The sign-off's frozen check compares each level's final layout with the
base layout that ``make base`` rebuilds from release 1.3's commit, which
equals release 1.3's layout (run 33), and holds the base layers, the
placement, the pins and their order, the outline, the ports, the clock
tree and the unchanged metal layers to it. ``make metal-diff`` lists the
change's nets and wires against the base layout and fails on any other
difference. The routed netlist of each level runs every bench case at
its sign-off, every beat against the model (gate simulation, run 34).

The next release that changes the base layers takes the change in from
the RTL: ``make ... LAYOUT=full`` lays the block out from synthesis of the
current RTL, where ``beat[63]`` is ordinary logic of the score unit, and
the spares used here return to their groups, tied.

Eight-lane derivative htd8
--------------------------

``htd8`` is the RTL of ``htd`` with eight lanes (the define
``HTD_LANES=8``), for a chip that can give it the area. It has the same
ports, clocks, modes, budgets, pin edges, layers and drop limit as
``htd``, and everything above holds for it except the figures of this
section. Its figures come from run 34, release 1.4 (commit ee74c05),
whose ``make signoff`` with the release bars passed and whose views
passed every check, and its own power tables from ``make power`` on a
layout equal to run 34's. Its cell is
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
0.087% (1.05 mV) on both ``VDD`` and ``VSS``, against the limit of 3%
(run 34). The power on the workload at the typical corner
is as follows. The workload is the same run at eight lanes, 1.81 ms
long, in which the lanes stall for 43,293 cycles.

=============================  ============
power at typical (run 34)      mW
=============================  ============
internal                       48.35
switching                      12.68
leakage                        0.02
total                          61.05
of which clock tree            9.63
of which registers             20.49
of which logic                 7.91
of which SRAMs                 23.02
=============================  ============

=====================  =======  =======  =======
power in mW            slow     typical  fast
=====================  =======  =======  =======
workload               52.12    62.48    77.07
of which spare cells   1.17     1.43     1.73
idle                   10.45    12.55    15.22
scan shift             --       38.70    --
=====================  =======  =======  =======

(``make power`` on a layout equal to run 34's.)

==============  ================  =======  =======  =======
clock pin       insertion delay   slow     typical  fast
==============  ================  =======  =======  =======
``clk``         earliest          1.754    1.121    0.760
``clk``         latest            2.360    1.491    0.988
``clk``         budget reference  2.296    1.444    0.956
``ring_clk``    earliest          0.478    0.317    0.222
``ring_clk``    latest            0.534    0.352    0.246
``ring_clk``    budget reference  0.651    0.405    0.264
==============  ================  =======  =======  =======

(Run 34, timing views, rising edge in ns at 0.1 ns of slew on the pin.)

=====  ===========  ==========================================
chain  flip-flops   contents
=====  ===========  ==========================================
0-1    1,356 each   core flip-flops
2-6    1,355 each   core flip-flops
7      1,355        1,276 core flip-flops, the lockup latch, then
                    the 79 ring-domain flip-flops
=====  ===========  ==========================================

(Run 27, 10,842 scan flip-flops in all.) 1,356 shift cycles load or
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
``smp_*`` inputs   setup                   0.866 (+1.634)   0.483 (+2.866)   0.271 (+3.562)
``smp_*`` inputs   hold                    1.481 (+0.514)   0.950 (+0.295)   0.636 (+0.174)
``smp_ready``      clock to output, late   4.113 (+2.638)   2.513 (+3.535)   1.595 (+4.044)
``smp_ready``      clock to output, early  3.767 (+1.549)   2.310 (+0.877)   1.508 (+0.531)
``scr_ready``      setup                   0.421 (+1.160)   0.213 (+2.223)   0.117 (+2.807)
``scr_ready``      hold                    1.337 (+0.682)   0.874 (+0.379)   0.593 (+0.224)
``scr_*`` outputs  clock to output, late   3.982 (+1.972)   2.484 (+2.721)   1.635 (+3.135)
``scr_*`` outputs  clock to output, early  2.983 (+0.746)   1.881 (+0.441)   1.238 (+0.259)
``ring_*`` inputs  setup                   3.292 (+17.170)  1.973 (+18.692)  1.222 (+19.557)
``ring_*`` inputs  hold                    -0.030 (+0.441)  -0.010 (+0.256)  0.001 (+0.150)
``ring_out``       clock to output, late   1.427 (+19.991)  0.879 (+20.403)  0.571 (+20.630)
``ring_out``       clock to output, early  1.375 (+0.809)   0.847 (+0.455)   0.552 (+0.266)
=================  ======================  ===============  ===============  ===============

(Run 34, timing views.) Every group meets its budget at every corner.
The least room is setup at ``scr_ready`` at the slow corner (1.160 ns)
and hold at the fast corner, 0.150 ns at the ring inputs and 0.174 ns at
the sample inputs. Without the derates the outputs gain at most 0.248 ns
at slow, 0.149 ns at typical and 0.093 ns at fast, within the margins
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

Some checks were not run on the layouts of run 34, and some figures rest
on an assumption or an estimate.

- The kit's extra DRC rules, which the sign-off leaves out above 10,000
  cells, are outside the sign-off run. They ran once on each final
  layout of release 1.4 (``make drc-extra``), on a second build whose
  final DEF, netlist and GDS equal run 34's apart from time stamps, and
  found no marker at either level (run 34). On release 1.3's
  layouts, this release's base layers, they found none at either level
  (run 28).
- The block is handed over without metal fill. The chip fills it, and
  the metal density was not checked.
- DRC and LVS take the SRAMs as black boxes, so the inside of each SRAM
  is the kit's and was not checked here.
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
  rest on 20,000 random cycles instead of a proof (run 34).
- ``htd`` is built with four lanes. The eight-lane derivative ``htd8``
  is laid out and signed off on its own (Eight-lane derivative htd8), and
  every item of this list holds for it too, with 414 of its 35,089
  compare points on random cycles (run 34).
- The metal change was made on base layers whose synthesis had folded
  bit 63 away, so the two registers of the bit keep their old constant
  drivers, which now drive nothing. A full layout of the changed RTL
  was not built for this release.
- The timing views were not used in a chip-level timing run, because
  there is no chip netlist yet, and there is no view of the scan shift
  mode.
