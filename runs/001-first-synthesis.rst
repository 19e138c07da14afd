First synthesis and placement
=============================

The first full design, RTL commit 4635d30 at eight lanes, was synthesized at
the slow corner and placed four times while the placement script changed. The
runs were made with ``make synth place`` on a copy of that commit's RTL.

Synthesis
---------

Synthesis gave 78,993 cells with 11,222 registers, 2.3 times the planned
32,000. Its estimate of the layout met the clock with 0.25 ns to spare. The
latest path ran through the lane multiplier, from
``g_lane[4].u_lane.operand[48]`` to ``multiply_low[21]``, 38 cells deep and
arriving at 7.599 ns against 7.852 ns.

The count per unit, without buffers and ties, from ``scripts/cell_counts.py``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Plan (cells)
   * - each lane (8)
     - 5,507 to 5,572
     - 777
     - 80,737 to 81,361
     - 2,300
   * - each bank (8)
     - 436 to 457
     - 106
     - 8,016 to 8,168
     - not planned
   * - u_collect
     - 11,035
     - 1,702
     - 169,506
     - 1,000 (buses)
   * - u_sample
     - 2,777
     - 869
     - 58,132
     - 1,500
   * - u_score
     - 2,589
     - 498
     - 42,664
     - 2,500
   * - u_seq
     - 2,725
     - 508
     - 44,035
     - 1,500
   * - u_rsqrt and u_factor
     - 2,152
     - 201
     - 28,081
     - 2,500
   * - u_cfg and u_ring
     - 1,421
     - 375
     - 27,701
     - 2,000
   * - top level
     - 2,676
     - 0
     - 22,700
     - not planned
   * - total
     - 73,193
     - 11,221
     - 1,105,389
     - 29,400

With every flip-flop counted as its scan twin the cells take 1,268,670 um2,
which at 56% of the area beside the SRAMs gives a core of 2320.80 x 1542.24 um
instead of the planned 1,790 x 1,190 um.

Placement
---------

The first placement missed by 1.98 ns on one path. The score unit's stall
replica for the west column (``u_score.stall_west``) stood with the score unit
in the east column, and its net crossed the die to the collector's enables
(``u_collect.narrow_value[21]``) through 18 repair inverters and buffers with
slews up to 1.14 ns.

Placement now takes each stall replica to the region of the logic that it
freezes. The next worst path ran from a lane's result register over about a
millimetre of result bus into a 12-stage ripple carry of the collector's mean
(``g_lane[0].u_lane.res_value[3]`` to ``u_collect.mean[16]``, -0.64 ns), and
the SRAM read paths had no margin, since the bank registers were placed by
connectivity alone. With the bank registers in their lane's region the read
paths gained 0.55 ns and one endpoint was left, the narrowing shift count that
the reciprocal square root unit sends to the collector
(``u_rsqrt.shift[3]`` to ``u_collect.narrow_round``, 27 cells, 3.5 ns of it in
the shift count's fanout). A halo of 20.16 um around the SRAMs in place of
10.08 um then placed without a miss.

===== ============================================= ========= ========= ========
Run   Change                                        WNS (ns)  TNS (ns)  Failing
===== ============================================= ========= ========= ========
1a    first placement                               -1.976    -19.572   24
1b    stall replicas with the logic they freeze     -0.641    -5.784    18
1c    bank registers in their lane's region         -0.450    -0.450    1
1d    SRAM halo 20.16 um                            +0.142    0.000     0
===== ============================================= ========= ========= ========

Run 1d left 12 gcell edges short of tracks in the global route after placement,
and 16% of the die above what detailed routing can fill.

Not checked
-----------

These runs stopped at placement, so hold, the clock tree, routing and DRC were
not judged. The paths through the collector's mean and narrowing, which missed
in runs 1b and 1c, met in run 1d by placement alone; they are the RTL's
nearest paths at this size.
