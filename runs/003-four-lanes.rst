Four lanes
==========

RTL commit 5089306 builds four lanes, which synthesis put nearest the
32,000-cell estimate. Each lane now owns two banks, and the floorplan places a
lane's two banks across one side of a channel, so that the lane holds a
quarter of the channel between their pin edges. This run used RTL commit
18cebcd and flow commit 425c65e (``make test``).

Synthesis
---------

45,131 cells with 9,052 registers; the estimate met the clock with 0.10 ns to
spare, again in the lane multiplier
(``g_lane[0].u_lane/operand[44]`` to ``multiply_high[21]``). Per unit, without
buffers and ties:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Scan area (um2)
   * - each lane (4)
     - 5,036 to 5,088
     - 1,004
     - 86,806 to 87,773
     - 101,452 to 102,404
   * - each bank (8)
     - 180 to 183
     - 106
     - 5,860 to 5,889
     - 7,398 to 7,427
   * - u_collect
     - 7,599
     - 1,734
     - 140,808
     - 165,992
   * - u_sample
     - 2,793
     - 869
     - 58,351
     - 70,964
   * - u_seq
     - 2,595
     - 510
     - 43,010
     - 50,413
   * - u_score
     - 2,560
     - 494
     - 42,378
     - 49,548
   * - u_rsqrt
     - 1,744
     - 151
     - 21,879
     - 24,078
   * - u_cfg
     - 1,004
     - 257
     - 19,492
     - 23,222
   * - u_ring
     - 385
     - 118
     - 8,041
     - 9,754
   * - u_factor
     - 271
     - 50
     - 4,712
     - 5,438
   * - top level
     - 1,845
     - 0
     - 16,010
     - 16,010
   * - total
     - 42,496
     - 9,051
     - 750,767
     - 882,355

Buffers and ties, 2,626 of them, are left out.

Floorplan and placement
-----------------------

::

    core 2065.92 x 1372.14 um, area 2834731 um2, die 2081.28 x 1387.26 um
    SRAMs 1205201 um2, cells 905295 um2 with scan flip-flops, 0.556 of the core less the SRAMs
    region     width um    cells um2     rows um2  density
    west         391.20       324828       517273    0.628
    lanes        189.98       494671       775337    0.638
    east         113.76        85796       136586    0.628
    channel height 246.53 um, centre column 189.98 um, SRAM halo 20.16 um

repair_design buffers long nets for slew alone, and on an earlier placement of
the same RTL it left ``u_seq.sig_address[4]`` at the far end of a tree of inverters
that carries a decoded phase across the die (-2.88 ns). Placement
now repairs setup after legalization, and reports both:

=========================== ========= =========
Slow corner, placed         WNS (ns)  TNS (ns)
=========================== ========= =========
before the setup repair     -0.043    -0.253
after it                    +0.835    0.000
=========================== ========= =========

After placement and repair the regions stand at 0.636 (west), 0.694 (lanes)
and 0.633 (east) of their rows. The worst endpoints after the repair are the
SRAM read registers
(``g_bank[5].u_bank.read_data[1]``, +0.83 ns). The global route left no gcell
edge short of tracks; the tightest area, at (835, 1109) um, asks for 125% of
what detailed routing can fill, and 11.7% of the die lies above 100%. The
floorplan check passed, with 98% to 99% of each lane's cells along its banks'
pin edges. The placed netlist is proved equal to the RTL, and the early
sign-off of both modes passed on the placed DEF.

Not checked
-----------

Hold, the clock tree with its 130 clock gates, routing and DRC were not run.
