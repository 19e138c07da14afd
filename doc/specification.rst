Hopsack-HTD detector specification
==================================

The detector ``htd`` is the on-board target detector of a push-broom
hyperspectral imager. It takes pixels of 32 bands from the sensor
interface, keeps the statistics of each block of 128 pixels, and scores
every pixel with the statistics of the block before it. Each score beat
carries the RX anomaly distance, the best of eight matched-filter scores,
its target index, eight threshold flags and their OR in bit 63, so that
the downlink needs to carry only cut-outs.

The block is one flat level on IHP SG13G2, clocked at 120 MHz, with eight
RM_IHPSG13_2P_512x32_c2_bm_bist two-port SRAMs. The sensor interface is its
western neighbour and the downlink formatter its eastern one. What is
seen at the ports and registers is given in the Interface document, and
every rounding step in the Arithmetic document.

Data flow
---------

Pixels arrive on the sample port at four bands a beat, eight beats a
pixel. The sample stage fills one half of a double-buffered pixel register
while the other half is broadcast, one band a cycle, to every lane over
the operand bus. Each lane owns one bank and one multiply-accumulate unit.
Results leave the lanes on the result bus to the collector beside the
operand bus source, so that values computed by one lane can be broadcast
to all lanes in the next pass. The score unit at the east edge forms the
output beat and holds the output queue.

=======================  ====================  =======  ==================================================
unit                     module                count    function
=======================  ====================  =======  ==================================================
sample stage             ``htd_sample``        1        beat framing, double-buffered pixel register
lane                     ``htd_lane``          LANES    18x18 signed multiply, 40-bit accumulate, bank access
bank                     ``htd_bank``          8        wrapper of one 512x32 two-port SRAM
collector                ``htd_collect``       1        result bus merge, operand bus source, RX sum
factor unit              ``htd_factor``        1        block-end finalize, Cholesky, inversion, targets
reciprocal square root   ``htd_rsqrt``         1        serial 1/sqrt for pivots and target norms
score unit               ``htd_score``         1        flags, best score, output queue, stall source
sequencer                ``htd_seq``           1        pass schedule, bank addresses, block counters
configuration ring       ``htd_ring``          1        ring-clock shift segment and handshake
configuration registers  ``htd_cfg``           1        thresholds, loading, commit, status, counters
wrappers                 ``htd_sync``,                  kit cells and synchronizers
                         ``htd_reset_sync``,
                         ``htd_clock_gate``
=======================  ====================  =======  ==================================================

LANES is the one sizing parameter. It must divide 32, so it is 4 or 8, and
the block is built with 4, the count whose netlist comes nearest the
planned 32,000 cells. The bank count stays at eight.

Arithmetic
----------

The number formats and every narrowing are given in the Arithmetic
document. In short, the banks hold the raw sums of a block exactly, and at
block end the factor unit forms 16384 times the covariance exactly,
normalizes it to 18-bit signed under an even block exponent, factors it
with reciprocal diagonals, inverts the factor and whitens and normalizes
the eight targets. Nothing after the reciprocal square root unit divides.
Every narrowing rounds half to even and saturates, and the Python model
(``model/htd_model.py``) is the reference for every bit of every beat.

The factor keeps reciprocal diagonals, as in the Cholesky and matrix
solver units of "Visual Inertial Odometry At the Edge: A Hardware-Software
Co-design Approach for Ultra-low Latency and Power" (section III), so
that both the inversion and the scoring multiply where they would
otherwise divide. The inversion computes several columns of the inverse
in parallel in the same way as that paper's column compute blocks.

Stall
-----

The score port's ready is registered at the east edge. The stall is
itself a register, computed from that registered ready and the level of
the output queue, and is replicated once a lane, once for the west
column and once for the east column. Every replica is loaded from the
same next-state term, so all of them change in the same cycle. A stalled
cycle freezes every pipeline register, every bank enable and every clock
gate enable of the core, so that a stalled cycle adds exactly one cycle to
the block.

The two port ends stay outside the freeze. The output queue and the
``scr_*`` registers pop on the live ``scr_valid`` and ``scr_ready``, and
the registered ready feeds only the stall term. The sample stage keeps
accepting beats into the half that it is filling, and ``smp_ready``
follows the free space of that half. A beat is therefore never lost or
taken twice at either port.

The output queue holds two beats, the ``scr_data`` register and one
spare. The stall asserts when the registered ready is low and the queue,
its two forming stages and an arriving result together hold two beats.
A beat can then only enter at that level if the port was ready two
cycles earlier, in which case a queued beat has left, so the level never
exceeds two. This needs results to arrive at least three cycles apart,
and the core produces at most one every 32 cycles. The queue's overflow
assertion and the spacing assertion run in every simulation, and a
k-induction proof of the queue at spacings of 3 and 32 was run during
development.

Clocks, resets and modes
------------------------

=================  =======  ================================================  =========================================
name               kind     value                                             notes
=================  =======  ================================================  =========================================
``clk``            clock    8.333 ns (120 MHz) in ``func``, 40 ns in          every core register and every SRAM port
                            ``scan_shift``
``ring_clk``       clock    40 ns (25 MHz), asynchronous to ``clk``           ring segment and its side of the handshake
``rst_n``          reset    low, sampled by a two-stage synchronizer          core domain, through ``htd_reset_sync``
``ring_rst_n``     reset    low, asynchronous assert, synchronous release     ring domain, through ``htd_reset_sync``
``func``           mode     ``scan_mode`` = 0, ``scan_en`` = 0                functional operation
``scan_shift``     mode     ``scan_mode`` = 1, both clocks 40 ns              eight scan chains
=================  =======  ================================================  =========================================

A core reset alone clears the core state, empties the output queue and
sets every configuration register to its reset value. Bank contents are
kept, so the staged and live signatures survive, but the first block
after a core reset is scored with no statistics, and the matched-filter
fields stay zero until the next complete commit copy (targets valid in
the Interface document). The sensor interface is not reset with the
core, so after a core reset the sample stage discards beats up to and
including the next beat with ``smp_eob`` and starts a new block there.

The core reset asserts and releases on clock edges only. ``rst_n`` goes
through a two-stage synchronizer, and the synchronized level first closes
the ports and holds every SRAM enable off. Two cycles later a
synchronously asserted reset clears the core registers. Because the
assertion is a register output, timing analysis checks it like the
release, and no register that feeds an SRAM can be partly cleared while
an SRAM enable is still on. An asynchronous assertion would clear the
registers in the order the reset tree reaches them, and one SRAM write
could then take a live enable with a half-cleared address. The edge
sequence is given under Resets in the Interface document. The price is
that ``clk`` must run during a core reset.

A ring reset alone clears the ring segment and its request, and never
produces a partial write in the core. The request and acknowledge between
the two domains are level signals of a four-phase handshake. The core
takes the held frame only on a new request, and the ring side never
changes the held frame while its request is high. A frame requested
before a ring reset is therefore written whole or not at all. While the
core is in reset, or until it has seen the request low after its reset,
the ring refuses an update at once with the core-in-reset reason.

Every ring frame is answered in bounded time, because no frame waits on
the datapath. A signature word that finds the previous one still waiting
for its write slot is refused, and so is every signature word from a
write to ``commit`` until the end of its copy. The ring side keeps a
sticky overrun bit, set by a shift or an update while a frame is in
progress, and refuses the next frame to report it. A late response can
then never be taken for the answer to a later frame, and a frame that a
late response has overwritten in mid-shift is never executed.

Registers that the SRAMs or the other clock domain sample have no
asynchronous clear: the SRAM address, data and write registers, the held
ring frame and the response data register. The SRAM enables are cleared
on a clock edge by a reset that asserts synchronously, so that a reset
edge never falls inside an SRAM write window. Every synchronizer has two
stages and stands behind ``htd_sync``.

Lanes and banks
---------------

Lane l owns, in every group of 2 x LANES rows, the rows g 2L + l and
g 2L + 2L - 1 - l, so that the row lengths of every lane add up to the
same count. With the four lanes that are built, lane l owns the eight
rows l, 7 - l, 8 + l, 15 - l, 16 + l, 23 - l, 24 + l and 31 - l (132
words of every triangle), the band sums of those rows, and targets l and
l + 4. It owns banks 2l and 2l + 1. With eight lanes a lane owns four
rows, one bank and one target.

The lane's word address has ten bits at four lanes, and bit 9 selects its
second bank. Every region holds the lane's rows packed, row after row in
the order of the lane's row slots.

============  =============================================================
words         contents (four lanes)
============  =============================================================
0-131         factor rows, packed: S, then A, then N and Lq in place; the
              diagonal word holds g(j)
160-291       inverse factor rows Mq, each in its own format; the diagonal
              word holds rne(g(i), 2)
320-327       band sum of each row slot's row; after the Cholesky, that
              row's shift z(i)
384-447       live signatures of targets l and l + 4 (band j at +j, +32)
448-511       staged signatures of targets l and l + 4
512-575       whitened targets wn of targets l and l + 4, in the second bank
============  =============================================================

The covariance sums and the inverse factor have one copy each, not the
ping-pong pair named in the requirements, because the factor update never
overlaps streaming in this schedule. The first pixel of a block writes
its products and bands instead of adding them, so a copy never carries an
earlier block's data, and the inverse factor is rewritten only between
the last pixel of one block and the first pixel of the next.

The lane pipeline runs from issue to bank write in seven cycles. The
sequencer's command register is cycle t. The lane's issue register and
the bank's address register hold the command in t+1, and the SRAM reads
at the end of t+1. The read register, directly under the SRAM's output
pins, feeds the multiplier in t+3. The partial products are registered at
the end of t+3, the carry-save accumulate and 40-bit add at the end of
t+4, and the narrowing shift at the end of t+5. Rounding and saturation
load the bank's write register and the result bus at the end of t+6, and
the bank writes at the end of t+7. A result reaches the collector in t+8.

Schedule
--------

The sequencer issues at most one lane command, one operand bus selection
and one collector command a cycle. ``model/htd_schedule.py`` lists that
command stream for a scored pixel and for a factor update, with the idle
cycles of the RTL, and the unstalled count of a block follows from it.

Each pixel takes one row pass for each row slot, longest row first, and a
matched-filter pass. A row pass sweeps the bands downward from the
longest row of that slot, so that each lane starts its row when its own
band arrives. Each band takes two cycles: one updates the covariance sum
x(r) x(j) and one accumulates the whitening row Mq(r, j) v(j). One more
cycle a pass updates the band sum. The whitened rows return over the
result bus to the collector, which broadcasts them in the matched-filter
pass. There lane l forms the scores of its targets and the collector
squares each y for RX.

At block end the factor update runs on the lanes:

* commit copy: the loading register is copied for this factor update,
  and the staged signatures are copied to the live copy if a commit is
  pending, in a phase of fixed length either way, so that the unstalled
  count is a constant. Commit pending clears when the copy ends, and
  targets valid sets with the statistics at the end of the update;
* finalize: band sums, the loaded diagonals and the exponent, then every
  entry normalized from four partial products;
* Cholesky, left-looking by column: the row j of L is broadcast, every
  lane forms its rows' sums, the owner of row j narrows the pivot for the
  reciprocal square root unit, and the column is narrowed and scaled once
  the root returns;
* inverse factor, row-oriented from M L = I: the columns of L are
  broadcast from column 30 down to 0, and every lane forms its own rows;
* targets: each live target is whitened like a pixel, its norm formed in
  the collector, and the scaled target written to its lane's bank.

=========================  ============  ============
phase                      four lanes    eight lanes
=========================  ============  ============
pixel (row passes + MF)    360           196
128 pixels                 46,080        25,088
commit copy                67            35
finalize                   664           384
Cholesky                   3,152         2,360
inverse factor             2,180         1,438
targets                    1,912         1,400
factor update              7,975         5,617
block, unstalled           54,055        30,705
=========================  ============  ============

The block with eight lanes meets the limit of 32,000 cycles, and the block
with four lanes keeps the block cycles times the lane count at 216,220,
under the limit of 256,000. At 120 MHz four lanes take 450 us a block
(0.28 Mpixel/s) and eight lanes 256 us (0.50 Mpixel/s). The Cholesky
waits the reciprocal square root unit's worst case of 24 cycles on every
column, and the unit takes 21.

Lane count
----------

The first synthesis, at eight lanes, gave 56,365 cells without buffers
and ties, against an estimate of 32,000. Four lanes gave 42,364, which is
nearer the estimate, so the block is built with four lanes. Both lane
counts pass every bench run (run 12). The bench runs at four lanes in CI,
and ``make signoff`` runs it at eight lanes as well (``make
bench-lanes8``).

The eight-lane derivative ``htd8`` is the same RTL with the define
``HTD_LANES`` set to 8 (``designs/htd8.json``), laid out in an outline of
its own for a chip that can give it the area. Its trial synthesis gave
56,549 cells without buffers and ties (run 17), under the ceiling of
64,000. ``make`` builds ``htd`` by default and ``htd8`` with
``DESIGN=htd8``, from the same checkout and into ``build/htd8``.

Floorplan
---------

The outline is a 3:2 rectangle, sized at the RTL freeze so that the
standard cells of the synthesized netlist, with every flip-flop counted
as its scan equivalent, fill 56% of the core area less the eight SRAMs.
The die and core boxes are constants in ``flow/settings.tcl``, because
chip integration reserves the outline and a netlist change must not move
it. They were derived from the netlist of RTL commit 35d0621:

====================================  ================================
item                                  value
====================================  ================================
standard cells, flip-flops as scan    903,606 um2
eight SRAMs (685.49 x 219.77 um)      1,205,201 um2
core area at 56%                      1,205,201 + 903,606 / 0.56
                                      = 2,818,783 um2
core margin                           7.56 um (two rows) north and
                                      south, 7.68 um (16 sites) west
                                      and east
core height, die 3:2                  1368.40 um, rounded up to 363 rows
                                      of 3.78 um = 1372.14 um
core width                            1.5 x 1387.26 - 2 x 7.68
                                      = 2065.53 um, rounded up to 4304
                                      sites of 0.48 um = 2065.92 um
core box                              (7.68, 7.56) to (2073.60, 1379.70)
                                      (2,834,731 um2, 55.5%)
die box                               (0, 0) to (2081.28, 1387.26)
                                      (2.887 mm2, aspect 1.5003)
====================================  ================================

The core height solves 1.5 (h + 2 x 7.56) - 2 x 7.68 = w with w h equal
to the core area. The floorplan stage prints the utilization that the
current netlist reaches at this outline (55.6% for RTL commit 23c3654),
and the floorplan check holds the DEF's die box and the extent of its rows
to the two boxes, to the database unit.

The SRAMs stand in four rows of two. The top row is at the north core edge
with its pins down, and the second row has its pins up, so that the
channel between them holds lanes 0 and 1. The third and fourth rows mirror
this about the middle for lanes 2 and 3, and the second and third rows
stand back to back, two cell rows (7.56 um) apart. Each SRAM's NWell and
Metal4 reach its top edge and its Metal2 comes within 0.03 um of it, so
abutted SRAMs would break the kit's NW.b and M2.b spacing rules. A lane's two banks are one above the other on one side
of the centre column, both facing the lane's quarter of the channel, and
the lane's read and write registers sit under their pins. A centre column
splits the two SRAMs of every row. Each SRAM keeps a halo of 20.16 um.

The west column holds the sample stage, the operand bus source, the
collector, the sequencer, the factor unit and the reciprocal square root
unit. The east column holds the score unit and the stall source, with the
ring and configuration registers at its north end. Each column is sized
from its own cells at the density of the whole, which gives:

==============  ==========  ===============  ===============  =========
region          width um    cells um2        rows um2         density
==============  ==========  ===============  ===============  =========
west column     391.7       328,806          517,931          0.635
lanes           189.0       537,282          774,019          0.694
east column     114.2       86,200           137,245          0.628
==============  ==========  ===============  ===============  =========

(Densities after placement and repair, from ``make floorplan-check`` on
the same netlist.) The north channel is 243.58 um high and the south one 241.92 um. The sample pins are on
the west edge at the height of the operand bus source, with ``clk`` and
``rst_n``, the score pins on the east edge, and the ring and scan pins on
the north edge above the side columns.

The floorplan is held at release 1.3's, which the chip was planned on,
except that the two middle SRAM rows stand 7.56 um apart since release
2.2, each moved by one cell row away from the other. The side columns
keep their widths (west 384.00 um and east 109.44 um at ``htd``, 367.68
um and 103.68 um at ``htd8``), so the outline, the columns, the outer
SRAM rows and the TopMetal1 straps keep their places, and every signal
pin keeps its layer and place, which ``make pin-places`` writes from release 1.3's final
layout into ``flow/pins-htd.tcl`` and ``flow/pins-htd8.tcl``. The widths
were derived from the cells as above, and a netlist change of a site or
two would otherwise move them and reorder the pins. The floorplan stage
still prints the widths that the current cells would give.

Signals route on Metal1 to TopMetal1. TopMetal2 stays empty for the chip
grid. The grid has Metal1 rails, Metal5 horizontal straps over every SRAM
that cross its Metal4 supply pins, and TopMetal1 vertical straps, 4 um
wide in pairs every 151.2 um, which are the block's supply pins. At a
pitch of 75.6 um the via stacks under the straps left 46 gcell edges short
of tracks after placement, and at 151.2 um two.

Eight-lane derivative
~~~~~~~~~~~~~~~~~~~~~

The outline of ``htd8`` is derived in the same way, from its trial
netlist at commit 7059446, and its boxes are constants in
``flow/htd8.tcl``, which the flow reads after ``flow/settings.tcl``:

====================================  ================================
item                                  value
====================================  ================================
standard cells, flip-flops as scan    1,142,361 um2
eight SRAMs                           1,205,201 um2
core area at 56%                      1,205,201 + 1,142,361 / 0.56
                                      = 3,245,131 um2
core height, die 3:2                  1468.42 um, rounded up to 389 rows
                                      = 1470.42 um
core width                            1.5 x 1485.54 - 2 x 7.68
                                      = 2212.95 um, rounded up to 4611
                                      sites = 2213.28 um
core box                              (7.68, 7.56) to (2220.96, 1477.98)
                                      (3,254,451 um2, 55.7%)
die box                               (0, 0) to (2228.64, 1485.54)
                                      (3.311 mm2, aspect 1.5002)
====================================  ================================

The plan follows the data flow as at four lanes, and the same floorplan
script builds it. Samples enter on the west edge, the sequencer sends one
band and one command to every lane each cycle, the collector, the factor
unit and the reciprocal square root unit work on every lane between
blocks from the west column, and scores leave on the east edge. Each lane
now owns one bank, so each lane's region is the half of its channel that
its bank's pins face and the half of the centre column beside that bank.
The SRAMs keep four rows of two, since three of them side by side would
not fit the width. With twice the lane cells, the centre column doubles
to 354.6 um and the channels grow to 292.72 um (north) and 291.06 um
(south). The side columns are
sized from their own cells at the density of the whole, which gives
(densities after placement and repair, ``make floorplan-check
DESIGN=htd8``, run 17):

==============  ==========  ===============  ===============  =========
region          width um    cells um2        rows um2         density
==============  ==========  ===============  ===============  =========
west column     378.7       343,600          537,369          0.639
lanes           354.6       765,700          1,170,838        0.654
east column     109.0       90,435           140,709          0.643
==============  ==========  ===============  ===============  =========

The operand broadcast now reaches eight lanes over a wider die. On the
placed layout at the slow corner (``make unit-paths``, run 17) the worst
path from the sequencer into a lane has 1.776 ns of slack, against 1.593
ns at four lanes, and the worst from a lane into the collector 2.458 ns,
against 2.244 ns. Neither needs a pipeline or repeater register, so the
RTL has none.

Clocking
--------

The clock tree of ``clk`` reaches every register, every clock gate and
the sixteen SRAM clock pins, with leaves of at most eight sinks, since the
kit's Liberty limits every net to a fanout of eight. Each SRAM is clocked
from the same branch as its bank's clock gates, ahead of the lane read
registers that capture its data, so the read register's clock never
arrives early against the SRAM's. The tree of ``ring_clk`` serves the ring
segment and its side of the handshake. The constraints are read again once
the tree is built, so that the port budgets count from the tree's mean
arrival.

Most of the tree's power is drawn in its leaves, which drive the
registers' clock pins and their wires. Each leaf is an sg13g2_buf_2,
which drives its eight clock pins within the slew limit, and the larger
buffers stand nearer the root. On release 1.1's netlist this took the
tree of ``clk`` from 24.8 to 20.5 mW with every gated branch counted as
enabled (run 22). Since release 2.0 the builder also aims at a slew of
0.18 ns at the clock pins and lets a leaf's sinks span up to 200 um, which
on the gated netlist took the routed tree from 28.1 to 24.1 mW at ``htd``
and from 30.2 to 28.1 mW at ``htd8`` on the same measure, with fewer
leaves of sg13g2_buf_8 (run 37).

``scan_en`` has a buffer tree of its own, built from the placed locations
of its 9,079 scan enable pins. The pins are split into groups of at most
eight by halving the wider side of their bounding box, each group gets a
buffer at its centre, and the buffers are grouped in the same way until
the port drives at most eight. Constant inputs (the reset pins of the
flip-flops without a reset, and the SRAMs' tied pins) get one tie cell for
each group of at most eight nearby pins. Synthesis ties all of them to one
cell, and the placer's fanout repair had spread that net and ``scan_en``
across the whole core, with 0.9 m and 0.7 m of wire, so it is kept off
both nets until the trees are built.

The block is one flat level, so there is no hierarchy to time flat: the
sign-off's timing of this level is the flat timing.

Clock gating
------------

A register that loads in a minority of cycles takes its clock through a
gate of its own, opened by its own load condition, and a stalled cycle
closes every gate of the core. The register then needs no feedback
multiplexer, and neither its clock pin nor the tree behind the gate
switches while it holds. The groups and their conditions follow the
activity of the workload on release 1.1 (runs 20 and 21).

=========================  ==========================================  ==========================================
unit                       registers                                   gate opens when
=========================  ==========================================  ==========================================
sample stage               each beat of the fill half                  that beat is stored
sample stage               pixel register                              a complete pixel is copied
lane                       issue, access and operand stages            the stage before holds a command
lane                       multiply, sum and narrow stages             the stage before holds a command
lane                       narrowed value                              the command emits or writes its result
lane                       row operand and high bits of each slot      the slot latches from the bus or a bank
lane                       row shifts                                  a shift is latched
lane                       result fields                               a result leaves
lane                       accumulator of each slot                    that slot accumulates
bank                       read address, write address and data        port A reads, port B writes
bank                       read register                               the first free edge after a read
collector                  square, product, scale and narrow stages    a column operation reaches the stage
collector                  distance and write-bus registers            a distance or scaled target leaves
score unit                 capture and pair stages                     a result arrives or moves on
score unit                 output queue data                           a beat waits for the queue
configuration registers    thresholds and loading                      a register write arrives
configuration registers    signature word and frame response           a signature word or frame is taken
sequencer                  loading copy, root shift table              the factor update copies or narrows
sequencer                  signature grant, block figures              a word is granted, a block ends
factor unit, root unit     pivot, diagonal bits, root datapath         the value arrives or the root runs
=========================  ==========================================  ==========================================

The bank's address, data and read registers sit behind the bank's port
gate, so their gates follow it and stop in a stalled cycle too. The SRAM
holds its read data between reads, so the read register takes each word
once. Every gate is the kit's gate with a test enable driven by
``scan_mode``, so every register shifts in test.

A gate opens in reset only where a register behind it needs a clock
there. The core reset clears every gated register that has a reset
through its asynchronous clear, which needs no clock, and a gated
register without a reset is always loaded before it is read. The one gate that keeps
a reset term is the bank's port gate, which also opens while the core
halts, because the SRAM read and write enable registers behind it clear
synchronously on the halt and must do so at its first edge, in a stalled
cycle too.

Test
----

Every functional flip-flop is a scan flip-flop on one of eight chains,
balanced within one flip-flop and stitched by placement. The spare
flip-flops (Spare cells) are plain flip-flops on no chain. Clock gates are the kit's
gate with a test enable, driven by ``scan_mode``. In ``scan_mode`` the
reset synchronizers pass the reset ports through. The ring-domain
flip-flops form the tail of chain 7 behind a lockup latch, and both clocks
run at 25 MHz in shift. No chain ends at a synchronizer's first stage:
where one would, the stitching puts the nearest other flip-flop of the
chain behind it. The SRAM enables are held off while ``scan_en`` is high.

A capture cycle, with ``scan_en`` low, pulses ``clk`` or ``ring_clk``, never
both. The two trees are built apart, and at the slow corner ``ring_clk``
reaches the ring registers about 2 ns before ``clk`` reaches the frame
registers that load from them (run 29). If both clocks were pulsed, a ring
register would change before the core register behind it had taken its
old value. A core capture still loads what the last shift left in the
ring registers, and a ring capture what it left in the core registers.

Spare cells
-----------

The block carries spare cells, so that a late functional fix can be made
in metal alone on the base layers of the next release. They stand in
groups, and every group holds the same cells:

=========  ==================  =========  ================================================
kind       cell                per group  use
=========  ==================  =========  ================================================
nand2      sg13g2_nand2_1      2          any gate, with the inverters
nor2       sg13g2_nor2_1       2          any gate, with the inverters
inv        sg13g2_inv_1        2          inversion, or a second stage
a21oi      sg13g2_a21oi_1      1          AND-OR, a set or a qualified load
o21ai      sg13g2_o21ai_1      1          OR-AND, a clear or a qualified hold
mux2       sg13g2_mux2_1       1          a select, or a hold loop for a new register
xor2       sg13g2_xor2_1       1          a compare or a conditional inversion
buf2       sg13g2_buf_2        1          a short new wire
buf8       sg13g2_buf_8        1          a long new wire or a wide fanout
dff        sg13g2_dfrbp_1      2          a new state bit, with reset
tielow     sg13g2_tielo        3          ties the logic inputs low, eight pins each
tiehigh    sg13g2_tiehi        1          ties the flip-flops' data and resets high
=========  ==================  =========  ================================================

A group takes 257.64 um2, of which 29.03 um2 are its tie cells. Two buffer
strengths are given, because a metal-only change can add no buffer to a
long new wire.

The spares take about 2% of the standard-cell area. The final layouts of
release 1.2 hold 991,078 um2 of standard cells at ``htd`` and
1,243,341 um2 at ``htd8`` (run 23), so 2% is 76.9 and 96.5 groups. The
groups are placed in three ways:

- One in every square of a grid over the core box that holds rows, at the
  centroid of its rows, moved onto the nearest row. The squares are as
  near to 180 um (``htd``) or 175 um (``htd8``) as the core divides into.
- More over the units where a change is likeliest, one for each 20,000
  um2 or so of the unit's cells at synthesis, flip-flops as scan. Each
  unit's placed cells are split by location into parts of equal count, and
  a group is placed at the centre of each part.
- One on the rows nearest the middle of the score port on the east edge.

=================================  ======================  ======================
item                               ``htd``                 ``htd8``
=================================  ======================  ======================
grid                               11 x 8 squares of       13 x 8 squares of
                                   187.8 x 171.5 um        170.3 x 183.8 um
grid groups (squares with rows)    64                      80
``u_collect`` (165,411 um2)        8                       8
``u_seq`` (50,206 um2)             3                       3
``u_score`` (44,361 um2)           2                       2
``u_cfg`` (23,098 um2)             1                       1
score port ``scr_*``               1                       1
groups                             79                      95
spare cells, ties included         1,422                   1,710
area                               20,354 um2 (2.05%)      24,476 um2 (1.97%)
=================================  ======================  ======================

(Unit areas from the synthesis of ``htd``. Those of ``htd8`` differ by
under 1%, and the counts are the same.) Every point of a square lies
within half its width plus half its height of the square's centre, 179.7
um at ``htd`` and 177.0 um at ``htd8``, measured along x plus along y.
Legalization moves a group's cells about its point, so the plan allows
20 um more: every standard cell must lie within 200 um (x plus y) of the
centre of some group, at both levels. The grid's pitch, the unit counts,
the total and the distance are constants of the layout settings, and the
placement stops when the grid gives another total.

The spares are added by the placement script after global placement and
scan stitching, ahead of legalization and repair, and named for their
group, kind and copy (``spare_g017_nand2_0``). Every input is tied, at
most eight pins to a tie cell of the group, and every output is open.
The logic and tie cells are set dont_touch, and so are the flip-flops
once the clock tree holds them. No spare is on a scan chain. The finish
stage counts every group against this plan and stops on a cell that is
lost, resized or connected otherwise.

The spare flip-flops take their clock from the tree. Their clock pins
join ``clk`` before the tree is built, so the tree builder balances them
with the other sinks, and a fix that uses one finds a clock already
within the tree's skew and timed at sign-off. Their data and reset
inputs are on the group's tie-high cell, so each holds 1 with its reset
inactive. The cost is the clock pin power of every cycle. On the
sign-off's workload at the typical corner (run 26) each spare flip-flop
drew 7.5 uW, 1.19 mW for the 158 of ``htd`` and 1.43 mW for the 190 of
``htd8``, and the tree of ``clk`` drew 0.56 and 0.63 mW more than in
release 1.2. With them the workload draws 46.97 mW at ``htd`` and 61.42
mW at ``htd8``, 13.8 and 15.6 mW inside the targets of 60.8 and 77.0 mW.
A flip-flop with a tied clock would cost only its leakage, under 1 nW,
but a fix would then have to hang it on a leaf of the tree in metal
alone. That leaf's other sinks would arrive later, and the new
flip-flop's clock would arrive as the new wire gives it, outside the
tree's balance and untimed until the sign-off of the release that
carries the fix. The clock pin power is the smaller cost. The power
tables (``make power``) give the spares a row of their own, with the
flip-flops apart from the rest.

Metal change of release 1.4
---------------------------

Release 1.4 sets bit 63 of the score beat to the OR of the beat's flags
(Interface, Score port) in metal alone, on the base layers of release 1.3.
The RTL states the bit as ``beat[63] = |beat[58:51]``, and synthesis of
release 1.3 kept the head and second-beat registers of bit 63 in the
output queue with a constant input, in the scan chains and, for the head,
on the core reset. The change gives those two registers the bit. It adds
no register, so no spare flip-flop is used, the chains and their lengths
stay as they are, and bit 63 leaves the head register as every other bit
of the beat does.

The flags are ORed beside the pair registers: in pairs by NOR, in fours
by NAND, and the two fours with the matched term (statistics and targets
valid) by an OR-AND-invert, which gives the bit active low. The head
register's load logic ORs the bit in where the beat is loaded, through
a second OR-AND-invert with the register's existing hold and spare terms.
The second-beat register takes it through the group's multiplexer on its
hold select. ``htd8``'s pair flags lie about 900 um north of its bit-63
registers, so the active-low bit is buffered south by a spare sg13g2_buf_2.

=============================  ===============================  ===============================
item                           ``htd``                          ``htd8``
=============================  ===============================  ===============================
spares used                    10, groups g061 and g062         11, groups g078, g077, g091
                                                                and g073
kinds                          4 nor2, 2 nand2, 2 o21ai,        4 nor2, 2 nand2, 2 o21ai,
                               1 inv, 1 mux2                    1 inv, 1 mux2, 1 buf2
register inputs moved          2 (``D`` of both bit-63          2
                               registers)
nets added                     10                               11
nets routed again              30                               32, and 1 moved aside at a
                                                                spare pin
layers with changed wires      Metal1 to Metal4, Via1 to Via3   Metal1 to TopMetal1, Via1 to
                                                                TopVia1
=============================  ===============================  ===============================

The metal stage (``flow/metal.tcl``, the change lists
``flow/metal_htd.tcl`` and ``flow/metal_htd8.tcl``) starts from the final
database of release 1.3, which ``make base`` builds from that release's
commit with its own flow and checks against the release's layout. It
takes the spares' inputs off their tie nets, connects the listed pins,
removes the wires of the nets that lost a pin, holds every other wire
fixed and routes the touched nets. A net of the base layout that blocks
a spare pin is freed and routed again, which happened once at ``htd8``.
The stage stops if any cell moved, changed, was added or removed, or if
a router marker or antenna violation is left. The two register outputs
that fed the old constant inputs (an inverter and an AND gate at each
level) now drive nothing, and stay in place.

Release 2.0 takes the change in from the RTL. Both levels are laid out
again from synthesis, where ``beat[63]`` is ordinary logic of the score
unit, and the spares used here return to their groups, tied (run 39).

The metal stage has a top layer for a change's wires, Metal4 unless the
change list names another (``set metal_top_layer``) or make's command
line gives ``METAL_TOP_LAYER``, so that fewer masks are made again. The
touched nets whose base wires lie at or below it are held to Metal1 up
to it, ``make metal-diff`` fails on any wire or via changed above it, and
``make metal-frozen`` runs the sign-off's frozen check on a copy of the
level's configuration that holds the base layout and every layer above
the top layer. A touched net whose base wires already reach above the top
layer is left free, because the router routes such a net anew when it is
held below them. On release 1.3's base with release 1.4's change list,
``htd`` keeps to Metal1 to Metal4, but ``htd8`` still changes Via4 to
TopMetal1 on two such nets, ``net4930`` and ``u_score.pair_flags[2]``
(run 36).

Budgets
-------

The period is 8.333 ns. The setup uncertainty of 0.25 ns and the 5%
late derate on cells and nets leave about 7.5 ns of logic and wire a
stage at the slow corner, so every stage of the lane is kept to one
multiplier half, one 40-bit add or one rounding shift.

=============================  ===============================================
item                           budget
=============================  ===============================================
sample port inputs             8.333 - 3.3 - 0.25 = 4.78 ns inside, so the
                               inputs land in registers at the west edge
score port outputs             8.333 - 4.2 - 0.25 = 3.88 ns inside, so the
                               outputs come straight from registers at the east
                               edge
ring ports                     40 - 18 - 1.0 = 21 ns inside the ring domain
SRAM read                      6.6 ns clock to output at the slow corner, so
                               the read data goes straight into a register
                               under the pins, and that register's clock comes
                               0.22 to 0.29 ns after the SRAM's (run 5d)
SRAM inputs                    address, data and enables from registers beside
                               the pins, with hold repaired with 0.1 ns in hand
ring crossings                 bounded by set_max_delay of 8.333 ns, with no
                               hold check
reciprocal square root         21 cycles, against the 24 that the Cholesky
                               schedule waits
static drop                    3% of 1.2 V, 36 mV, on VDD and on VSS
=============================  ===============================================

Constraints
-----------

Each mode has its own constraints, which the layout flow and the sign-off
both read. Apart from the clocks, port budgets, derates, drivers and loads,
they hold these exceptions:

==========  ==========================================  ==========================================
mode        exception                                   reason
==========  ==========================================  ==========================================
func        ``scan_mode`` and ``scan_en`` at 0          both are low in functional operation
func        no setup check from ``scan_in`` or to       with ``scan_en`` at 0 no register takes its
            ``scan_out``                                scan input, and the chip reads
                                                        ``scan_out`` only while shifting, so setup
                                                        is checked in ``scan_shift``
func        ``rst_n`` and ``ring_rst_n``: at most       each enters through a two-stage
            8.333 ns, no hold check                     synchronizer, or asserts asynchronously
                                                        and is released through one
func        ``clk`` to ``ring_clk`` and back: at most   every crossing passes a two-stage
            8.333 ns, no hold check                     synchronizer or is a frame held stable
                                                        under a synchronized request
scan_shift  ``scan_mode`` at 1                          test mode
scan_shift  ``ring_clk`` to ``clk``: no hold check      a capture cycle pulses one clock alone
                                                        (Test), and in shift every register takes
                                                        its scan input and no chain runs from the
                                                        ring into the core. Setup stays checked at
                                                        40 ns.
==========  ==========================================  ==========================================

``scan_en`` is free in ``scan_shift``, so that its own paths are timed,
and the functional paths are then timed at 40 ns as well. Without the last
exception, the hold repair put 151 delay cells in front of the ring frame
registers and the request synchronizer to cover the 2 ns between the two
trees, up to 2.5 ns on one input at the slow corner. That delay also lay
on the path from the halt register into the frame registers (run 29).

RTL freeze
----------

The RTL was first frozen at commit 35d0621. The first whole sign-off, on
a layout of that RTL, found nothing that called for an RTL change, and
the outline above is computed from the synthesized netlist of that
commit. A second review of the plan then showed five faults that the
frozen RTL shared (S1 to S5 in the Design review document). They were
fixed in the core reset, the ring responses, the commit lock, the
loading copy and targets valid, which added 18 logic cells and 27
registers (runs 7 and 10), so the outline stands. The RTL is frozen again at commit
23c3654. An RTL change needs a reason from a report, a review or a
failing test, written in its commit and in runs/. The one change since,
at commit 88cf0d4, lets the define ``HTD_LANES`` set the lane count for
``htd8``, because the sign-off takes no parameter from a design
description. Without the define the RTL is as frozen.
