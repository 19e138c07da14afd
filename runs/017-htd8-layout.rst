Eight-lane derivative: trial netlist, outline, layout and sign-off
=================================================================

``htd8`` is the RTL of ``htd`` with the define ``HTD_LANES`` at 8
(commit 88cf0d4), built with ``make ... DESIGN=htd8`` into
``build/htd8``. This run took it from its trial synthesis to SIGNOFF PASS
on its first layout, on one machine with the flow on eight threads.

======  ===============================================================
run     what was built
======  ===============================================================
17a     ``make synth DESIGN=htd8`` and a floorplan at a provisional
        outline, to count the cell area (commit 7059446)
17b     ``make finish gds DESIGN=htd8`` at the fixed outline, then
        ``make unit-paths``, ``make floorplan-check``, ``make paths``
        (commit ab3e87a, layout inputs unchanged since 7059446)
17c     ``signoff run signoff/htd8.toml -j 8 --record`` on 17b's layout,
        then ``make scan-sim xcheck rsqrt-test targets DESIGN=htd8``
======  ===============================================================

Trial netlist
-------------

Synthesis with the flow's settings gave 56,549 cells without buffers and
ties (60,253 with them, the sign-off's ``synth_cells``), under the
ceiling of 64,000. By unit, beside ``htd``'s release netlist (run 16,
same RTL at four lanes), from ``build/*/flow/synth_units.rpt``:

====================  ========  ========  ==============  ==============
unit                  cells     cells     scan area um2   scan area um2
                      htd       htd8      htd             htd8
====================  ========  ========  ==============  ==============
one lane              5,030     4,093     101,587         77,324
one bank wrapper      181       264       7,434           8,138
lanes together        20,122    32,744    406,347         618,588
``u_collect``         7,670     7,685     166,701         167,206
``u_sample``          2,783     2,793     70,919          70,733
``u_seq``             2,661     2,609     52,049          51,392
``u_score``           2,568     2,579     49,743          50,019
``u_rsqrt``           1,708     1,704     23,915          23,865
``u_cfg``             1,032     1,022     23,530          23,448
``u_factor``          268       431       5,436           6,977
``u_ring``            395       406       9,892           9,946
top level             1,817     2,455     15,569          22,066
total                 42,483    56,549    884,089         1,109,862
====================  ========  ========  ==============  ==============

(Lanes and banks are averages over the instances; "lanes together" counts
the lanes and their banks.) A lane at eight lanes owns half the rows, so
it is 19% smaller, and the side units hardly change. The eight lanes add
14,066 cells.

Outline
-------

The floorplan stage counts 1,142,361 um2 of standard cells with every
flip-flop as its scan equivalent, buffers and ties included. At 56% of
the core less the SRAMs that gives a die of 2228.64 x 1485.54 um (3.311
mm2, aspect 1.5002) and a core box of (7.68, 7.56) to (2220.96, 1477.98),
55.7% utilized. The specification (Floorplan, Eight-lane derivative)
gives the derivation. The boxes are constants in ``flow/htd8.tcl``.

The floorplan check held 17b's placed DEF to them. It failed on a copy
with the die 0.48 um wider::

    FAIL  die box (0.00 0.00 2229.12 1485.54) equal to the fixed (0.00 0.00 2228.64 1485.54)
    check_floorplan: 1 failures

and on the same DEF read with ``htd``'s settings alone (die and core box,
two failures).

Placement
---------

The floorplan script of ``htd`` serves unchanged: each lane's region is
the half channel that its one bank faces and the half of the centre
column beside it. After placement and repair the regions' densities are
0.639 (west), 0.654 (lanes) and 0.643 (east), and every lane has 99% of
its cells in its region. Placed timing at the slow corner, with scan
flip-flops, clock gates, the 5% derates and 250 ps of uncertainty on
estimated wires::

    before timing repair    worst slack max -2.366   tns max -56.712
    after timing repair     worst slack max 0.605    tns max 0.000

The limit before routing is 5% of the period (-0.417 ns). The worst
unrepaired paths were inside the reciprocal square root unit (24
endpoints) and the sequencer (15), as at four lanes. The trial global
route ended with 4 gcell edges short of tracks.

The operand broadcast and the collection were judged on the placed
layout (``make unit-paths``, worst setup slack between units at the slow
corner, on ``htd``'s run 16 placed database for comparison):

==========================  ==========  ==========
from, to                    htd (ns)    htd8 (ns)
==========================  ==========  ==========
sequencer to lanes          +1.593      +1.776
collector bus to lanes      +4.945      +4.410
lanes to collector          +2.244      +2.458
banks to lanes              +1.319      +0.946
lanes to banks              +1.654      +1.550
sequencer to banks          +1.753      +2.351
stall source to lanes       +5.352      +5.713
==========================  ==========  ==========

The broadcast and the collection keep more than 1.7 ns at eight lanes,
so no pipeline or repeater register was added. The least slack is in a
lane's own multiplier, from its bank's read register.

Layout
------

======================  =============  =============  =============  =============
stage                   setup slow     setup fast     hold slow      hold fast
======================  =============  =============  =============  =============
clock tree, repaired    +0.667         +2.640         +0.211         +0.100
global route, repaired  +0.891         +2.778         +0.194         +0.092
routed, extracted       +0.817         +2.866         +0.185         +0.045
routed, hold repaired   +0.807         +2.734         +0.342         +0.121
======================  =============  =============  =============  =============

(ns, ``func`` mode, from the flow's summaries.) The scan enable tree has
1,859 buffers in 18 levels. Detailed routing left no marker and no
antenna violation, and global routing no edge short of tracks. Each SRAM
is clocked 0.26 to 0.33 ns ahead of its read registers. The eight chains
hold 1,354 or 1,355 flip-flops, with chain 7 ending in the 79 ring-domain
flip-flops behind the lockup latch.

Sign-off
--------

Run 17c gave::

    SIGNOFF PASS htd8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with 17 figures written to ``runs/signoff.csv`` under ``htd8`` beside
``htd``'s, which are unchanged:

==============================  ================  ================
figure                          htd (run 16)      htd8 (run 17c)
==============================  ================  ================
setup slack, slow               +0.991 ns         +0.877 ns
hold slack, fast                +0.129 ns         +0.122 ns
cells after synthesis           45,015            60,253
cell area                       1,005,550 um2     1,251,016 um2
die area                        2,887,276 um2     3,310,734 um2
wire length                     4.174 m           5.156 m
power, typical, workload        71.51 mW          90.62 mW
static drop, worst rail         0.143%            0.155% (1.86 mV)
block cycles (bench)            54,055            30,705
block cycles x lanes            216,220           245,640
lines, branches covered         99.78%, 98.38%    99.64%, 97.84%
mutants caught, all, control    30 of 30, 19/20   30 of 30, 19/20
==============================  ================  ================

The surviving control mutant is the same as at four lanes,
``u_seq.cmd_valid`` never reset (survivor 108). The bench's twelve runs
took 72 s against the guide of 40 s. The throughput goal holds: 30,705
cycles a block at eight lanes, factor update included, under 32,000.

The project's own scripts passed on the same build: the scan shift
simulation of the eight chains (2,711 bits a chain), the four-state
reset check at eight lanes (2,522 core and 524 ring edges, 0 errors),
the reciprocal square root bench, and the targets check, which held the
final DEF to the fixed boxes, the region densities (0.668, 0.680,
0.679), the chains and the pin edges, and the workload's stall
accounting in every block.

``make paths DESIGN=htd8`` on the same layout gives the worst path of
each group in both modes at both corners. In ``func`` at the slow
corner:

====================  =======  ===============  =======  =============
group                 setup    (end)            hold     (fast corner)
====================  =======  ===============  =======  =============
register to register  +0.809   lane 4 multiply  +0.135   lane 3 access
SRAM read data        +0.955   bank 5 read      +2.108
SRAM inputs           +2.665                    +0.121   bank 3 write
port inputs           +0.860   ``scr_ready``    +0.137   ``ring_in``
port outputs          +1.532   ``scr_valid``    +0.158   ``ring_out``
reset recovery        +1.132                    +0.262
clock gate enables    +1.655                    +0.395
ring to core          +5.180                    none
====================  =======  ===============  =======  =============

(ns, flow's extraction, from ``build/htd8/flow/paths/table.txt``.)

Not run here: the kit's extra DRC rules (``make drc-extra DESIGN=htd8``,
started on the final layout in the background) and the release bars,
which run 19 covers.
