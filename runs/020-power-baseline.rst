Power baseline of release 1.1
=============================

The next release must draw 15% less power on the workload than release
1.1, mostly through clock gating in the RTL. This run measured where
release 1.1 spends its power, with the project's own power analysis
(``make power``) on the routed layouts of both levels built from commit
68afc2c, and the activity of the RTL on the same workload (``make
activity``). Run 20a is ``htd`` and run 20b ``htd8``. The sign-off
measures only the total of the workload at the typical corner, 71.51 mW
for ``htd`` and 90.62 mW for ``htd8``.

How the power is found
----------------------

The workload run of the testbench (``test=workload``, seed 2, ``clk`` at
8.333 ns) runs on the routed netlist with the SRAM model and the cell
models that the scan shift simulation uses, built from the typical
Liberty without delays. The design runs in two states from a random
start. The simulator writes the toggle count and the time at 1 of every
net of the design over the whole run, and ``scripts/saif_pins.py`` moves
each net's record onto the pins of its cells, because OpenSTA takes
activity only at pins. OpenSTA then reads each corner's cell Liberty,
the SRAM's Liberty of that corner and that corner's SPEF, with the
functional constraints. Every pin had activity in every run of this
record, and ``make power`` fails when more than 1% has none.

The kinds below split the power of each instance. The clock tree is
traced from ``clk`` and ``ring_clk`` through buffers and clock gates. The
register and SRAM splits come from two more reports in the same session,
one with the data pins of every register (D, SCD and Q) held without
toggles at their own time at 1, and with port B of every SRAM disabled,
and one with port A disabled as well.

=======================  ===============================================================
kind                     what it holds
=======================  ===============================================================
clock tree, ungated      buffers between a clock port and the first clock gate, with the
                         wires and clock pins they drive
clock tree, gated        buffers after a clock gate, with their wires and clock pins
clock gates              the gate cells and the wire of each gated clock
register clock pins      what the registers draw with their data held
register data            the rest of the registers' power: data pins and outputs
logic                    every other cell, repair and hold buffers and ties included
SRAM port A (read)       the SRAMs' power less that with port A disabled
SRAM port B (write)      the SRAMs' power less that with port B disabled
SRAM clock and leakage   what the SRAMs draw with both ports disabled
=======================  ===============================================================

A switching figure belongs to the instance that drives the wire. Cells
without a unit in their names (repair buffers, hold buffers, ties) are
counted to the unit of the cell that drives them, and the ungated clock
tree to its own row, ``clock root``.

Idle is a window of 40 us (4,800 cycles of ``clk``) from 600 us on, in
``tests/bench/htd_idle_tb.sv``. The testbench resets both domains, ends
the discard after reset with one end-of-block beat, sends one block of
128 pixels of random bands and reads ``blocks_done`` through the ring
until it reads 1, which shows that the block's factor update has ended.
In the window both clocks run, ``rst_n``, ``ring_rst_n`` and
``scr_ready`` are high, ``smp_valid``, ``ring_shift``, ``ring_update``,
``scan_mode`` and ``scan_en`` are low, the output queue is empty and the
sequencer waits for the next pixel. The testbench fails if a score beat
leaves or ``smp_ready`` drops in the window.

Scan shift runs the scan shift testbench on the netlist, both clocks at
25 MHz with ``scan_mode`` and ``scan_en`` high, so every clock gate is
open and the SRAM enables are held off. It shifts random patterns
through the eight chains, and its activity is taken from the longest
chain's length plus two cycles on, once every chain holds random data,
to the end: 2,269 cycles (90.8 us) at ``htd``.

Commands
--------

In a clone of commit baa96f1, whose RTL is release 1.1's, with
``<rel11>`` the build folder of release 1.1, on CPUs 0 to 2::

    make power POWER_LAYOUT=<rel11>/flow POWER_CPUS=1 POWER_SIM_THREADS=1
    make activity POWER_CPUS=2
    make power DESIGN=htd8 POWER_LAYOUT=<rel11>/htd8/flow POWER_CPUS=0 POWER_SIM_THREADS=1
    make activity DESIGN=htd8 POWER_CPUS=2

To share the CPUs, the idle and scan simulations of ``htd`` and some of
its OpenSTA sessions were started on CPU 2 by a second call of the same
command that named their files as targets. The gate-level workload of
``htd`` took 51 minutes on one CPU, the idle window 14 minutes and scan
shift 1.5 minutes. Each OpenSTA session, the SPEF read and three power
reports, takes 1.5 to 2 minutes, and the RTL activity run 3 minutes.
``make power`` on ``htd`` took 57 minutes in all, and on ``htd8`` 77
minutes, of which 44 in the workload. ``htd8``'s idle report at the fast
corner was written by two calls at once and was then made again alone,
with the same figures.

The placed netlist of ``htd``'s release layout was also analysed once, to
show that the path works, with the idle activity at the typical corner
alone (11.6 minutes)::

    make power POWER_LAYOUT=<rel11>/flow POWER_STAGE=placed POWER_ACTIVITIES=idle \
        POWER_CORNERS=typ POWER_DIR=build/power-placed POWER_CPUS=1 POWER_SIM_THREADS=1

It has no clock tree, and no wires are read, so it reports 29.06 mW,
26.43 mW of it in register clock pins and 1.79 mW in the clock gates,
against 47.37 mW on the routed layout.

Results of htd (run 20a)
------------------------

The workload ran 2.59 ms (310,418 cycles of ``clk``), passed, and
reported 4 lanes, 54,055 cycles a block and 61,978 stalled cycles, as in
the sign-off.

.. code-block:: text

    ======================  ============  =====  =====  ========  =====  =====  ========
    mW                      workload typ  slow   fast   idle typ  slow   fast   scan typ
    ======================  ============  =====  =====  ========  =====  =====  ========
    clock tree, ungated     5.48          4.42   6.74   5.48      4.42   6.74   1.18
    clock tree, gated       7.44          5.98   9.18   9.06      7.28   11.17  3.71
    clock gates             0.29          0.22   0.34   0.28      0.21   0.33   0.14
    register clock pins     23.41         18.64  28.30  31.72     25.25  38.36  --
    register data           10.04         9.37   12.13  0.00      0.00   0.00   --
    registers, not split    --            --     --     --        --     --     20.13
    logic                   9.26          7.71   11.04  0.01      0.02   0.01   5.77
    SRAM port A (read)      10.52         8.49   13.24  0.00      0.00   0.00   --
    SRAM port B (write)     4.84          3.99   6.27   0.00      0.00   0.00   --
    SRAM clock and leakage  1.68          1.54   2.76   0.83      0.92   1.07   0.43
    total                   72.96         60.36  90.00  47.37     38.10  57.69  31.36
    ======================  ============  =====  =====  ========  =====  =====  ========
    
    ====================  ============  =============  ========  ========
    unit                  workload typ  workload fast  idle typ  scan typ
    ====================  ============  =============  ========  ========
    g_lane[*].u_lane      27.64         33.46          19.72     13.09
    g_bank[*].u_bank      23.30         29.85          6.19      3.15
    clock root            5.48          6.74           5.48      1.18
    u_collect             5.24          6.31           2.83      6.14
    u_sample              3.66          4.42           4.49      2.11
    u_seq                 3.17          3.82           3.38      2.11
    u_score               2.10          2.54           2.57      1.52
    u_cfg                 1.17          1.42           1.32      0.94
    u_rsqrt               0.65          0.79           0.79      0.54
    u_ring                0.28          0.34           0.30      0.35
    u_factor              0.22          0.27           0.26      0.18
    u_rst_sync            0.03          0.04           0.03      0.03
    ====================  ============  =============  ========  ========
    

At the typical corner the workload draws 72.96 mW. The lanes and banks
take 70% of it. The idle core still draws 47.37 mW, 65% of the workload,
nearly all of it in register clock pins and the clock tree. Scan shift at
25 MHz draws 31.36 mW.

Against the sign-off
~~~~~~~~~~~~~~~~~~~~

=====================  ===========  ============================  ========
typical, workload, mW  this run     four-state run, same layout   sign-off
=====================  ===========  ============================  ========
internal               57.44        55.41                         56.88
switching              15.51        13.85                         14.62
total                  72.96        69.27                         71.51
registers              33.45        31.78                         33.05
clock tree             13.21        13.21                         13.03
logic                  9.26         7.41                          8.43
SRAMs                  17.04        16.86                         17.00
=====================  ===========  ============================  ========

(The sign-off's figures are those of run 16 in the integration notes.
Here registers, clock tree, logic and SRAMs are OpenSTA's groups
Sequential, Clock, Combinational and Macro.)

This run is 1.45 mW (2.0%) above the sign-off. The clock tree and the
SRAMs agree within 0.2 mW, and the difference lies in the logic
(+0.83 mW) and the registers (+0.40 mW), that is, in the datapath. The
start state of the simulation decides it. The first block is scored
before any factor update has written the inverse factor, so the lanes and
the collector compute with whatever the SRAMs and the registers without a
reset hold at the start. This run starts from random values and counts
those toggles. The same workload in four states (run in the same
simulator before the two-state setting was added) leaves those values
unknown, 7.4% of the net-time on average, counts no toggle there, and
gives 69.27 mW, 2.24 mW below the sign-off. The sign-off's own start
state is not known here, and its figure lies between the two. Both
simulations are without cell delays, so glitches are left out of all
three figures. The clock period differs by 0.001 ns (the sign-off's
8.334 ns), which is negligible.

RTL activity of htd
~~~~~~~~~~~~~~~~~~~

From ``make activity`` on the same workload at RTL (310,418 cycles), with
the monitors of ``tests/bench/htd_activity.sv`` bound into the units. A
clock gate is open in a cycle in which its gated clock rises. A register
group takes a new value in a cycle in which any of its bits differs from
the cycle before, and its bit changes are the changed bits over all bits
and cycles. Its clock is open when its gate (the pipeline gate of its
unit, or none) is.

Clock gates (share of cycles open):

.. code-block:: text

    =============================================  =====  ==========  ======  ======
    clock gate                                     count  open, mean  least   most
    =============================================  =====  ==========  ======  ======
    g_bank[*].u_bank.u_port_gate                   8      0.8003      0.8003  0.8003
    g_lane[*].u_lane.u_pipe_gate                   4      0.8003      0.8003  0.8003
    g_lane[*].u_lane.g_accumulator[*].u_slot_gate  32     0.0476      0.0174  0.0710
    u_collect.u_pipe_gate                          1      0.8003      0.8003  0.8003
    u_seq.u_pipe_gate                              1      0.8003      0.8003  0.8003
    u_collect.g_entry[*].u_entry_gate              32     0.0023      0.0023  0.0023
    u_collect.g_score[*].u_score_gate              8      0.0016      0.0016  0.0016
    g_bank[*].u_bank.u_sig_gate                    8      0.0001      0.0000  0.0002
    u_collect.g_entry[*].u_mean_gate               32     0.0000      0.0000  0.0000
    =============================================  =====  ==========  ======  ======

Register groups without a gate of their own, the 40 largest by power at
the typical corner (mW from this run's breakdown):

.. code-block:: text

    ================================  ====  =====  =============  ==========  =========  ===========
    register group                    bits  mW     clock pins mW  clock open  new value  bit changes
    ================================  ====  =====  =============  ==========  =========  ===========
    g_lane[*].u_lane.local_operand    544   1.912  1.883          0.8003      0.0133     0.0005
    u_sample.pix_bands                384   1.599  1.596          1.0000      0.0016     0.0007
    u_sample.fill_bands               384   1.595  1.593          1.0000      0.0132     0.0007
    g_bank[*].u_bank.write_data_q     256   1.577  0.818          0.8003      0.6103     0.2992
    g_lane[*].u_lane.sum_value        160   1.145  0.514          0.8003      0.6435     0.2901
    g_bank[*].u_bank.read_data        256   1.113  0.786          0.8003      0.2934     0.1383
    g_lane[*].u_lane.narrow_value     160   1.069  0.514          0.8003      0.6451     0.2903
    g_lane[*].u_lane.operand          188   0.915  0.673          0.8003      0.6824     0.1298
    g_lane[*].u_lane.access           188   0.906  0.674          0.8003      0.6824     0.1298
    g_lane[*].u_lane.issue            188   0.904  0.673          0.8003      0.6824     0.1298
    u_cfg.threshold                   192   0.859  0.858          1.0000      0.0000     0.0000
    g_lane[*].u_lane.multiply_word    128   0.843  0.404          0.8003      0.5906     0.2785
    g_lane[*].u_lane.res_value        104   0.803  0.328          0.8003      0.6095     0.3112
    g_lane[*].u_lane.multiply         156   0.765  0.552          0.8003      0.6805     0.1437
    u_score.capture_score             192   0.761  0.758          1.0000      0.0012     0.0006
    g_lane[*].u_lane.multiply_low     108   0.739  0.349          0.8003      0.6356     0.2878
    g_lane[*].u_lane.multiply_high    108   0.729  0.363          0.8003      0.5472     0.2445
    g_lane[*].u_lane.sum              128   0.611  0.448          0.8003      0.6784     0.1305
    g_lane[*].u_lane.slot_shift       160   0.602  0.592          0.8003      0.0000     0.0000
    u_seq.root_table                  160   0.597  0.594          0.8003      0.0001     0.0000
    g_lane[*].u_lane.narrow           100   0.505  0.334          0.8003      0.6784     0.1628
    g_lane[*].u_lane.bus_q            72    0.464  0.232          0.8003      0.5741     0.2807
    g_bank[*].u_bank.read_address_q   72    0.396  0.230          0.8003      0.6759     0.2428
    u_score.pair_score                96    0.380  0.379          1.0000      0.0012     0.0006
    g_bank[*].u_bank.write_address_q  72    0.367  0.230          0.8003      0.6760     0.2428
    u_score.spare_data                64    0.301  0.301          1.0000      0.0001     0.0000
    u_score.scr_data                  64    0.300  0.299          1.0000      0.0012     0.0003
    g_lane[*].u_lane.local_high       64    0.243  0.239          0.8003      0.0000     0.0000
    u_collect.scaled                  40    0.201  0.143          0.8003      0.5740     0.1604
    u_sample.in_data                  48    0.198  0.195          1.0000      0.0132     0.0056
    u_collect.narrow_value            40    0.180  0.158          0.8003      0.5608     0.0693
    u_rsqrt.remainder                 42    0.177  0.174          1.0000      0.0098     0.0031
    u_rsqrt.operand                   40    0.176  0.176          1.0000      0.0010     0.0003
    u_rsqrt.product                   41    0.172  0.170          1.0000      0.0098     0.0034
    u_collect.product_low             27    0.166  0.088          0.8003      0.5738     0.2581
    u_collect.accumulator             40    0.146  0.132          0.8003      0.0429     0.0110
    u_collect.bus_value               18    0.141  0.058          0.8003      0.5741     0.2807
    u_collect.product_high            27    0.140  0.098          0.8003      0.5548     0.1462
    g_lane[*].u_lane.access_match     32    0.140  0.131          0.8003      0.1188     0.0148
    g_lane[*].u_lane.issue_match      32    0.137  0.131          0.8003      0.1188     0.0148
    ================================  ====  =====  =============  ==========  =========  ===========

SRAM ports. Port A counts as used when its word reaches a stage of the
lane that reads it: the multiplier (operand A from the bank), the row
shift or operand latch, or the accumulate stage's bank addend. Every port
B write counts as used. The banks of a lane's even and odd rows behave
alike, so they are shown in two rows (share of cycles):

==============  =========  ============  =======================
banks           port       enabled       enabled, data unused
==============  =========  ============  =======================
0, 2, 4, 6      A (read)   0.508-0.509   0.0018
1, 3, 5, 7      A (read)   0.1056        0
0, 2, 4, 6      B (write)  0.2398        0 (every write is used)
1, 3, 5, 7      B (write)  0.0008        0
==============  =========  ============  =======================

Multipliers and wide adders. A result is used when its command is active
and asks for it: the lane's partial products when the operand stage's
command multiplies, its 40-bit accumulate adder when the accumulate
stage's command writes an accumulator or sends its sum on to a write or
a result, its rounding adder when the narrowing stage writes or emits;
the collector's squarer and product adder when its product stage has an
operation, its accumulate adder for the RX and norm sums; the reciprocal
square root's remainder adder in its root steps and its product adder in
those steps that set a root bit. Inputs change when any input bit differs
from the cycle before (share of cycles):

.. code-block:: text

    =================================  =====  ===========  =============  ============================
    operator                           count  result used  inputs change  inputs change, result unused
    =================================  =====  ===========  =============  ============================
    g_lane[*].u_lane.accumulate_adder  4      0.6232       0.6458         0.0500
    g_lane[*].u_lane.partial_products  4      0.6156       0.6456         0.0562
    g_lane[*].u_lane.rounding_adder    4      0.2613       0.6451         0.3847
    u_collect.accumulate_adder         1      0.0561       0.6140         0.5703
    u_collect.product_adder            1      0.0594       0.5741         0.5275
    u_collect.square_products          1      0.0594       0.5741         0.5275
    u_rsqrt.product_adder              1      0.0049       0.0103         0.0054
    u_rsqrt.remainder_adder            1      0.0093       0.0103         0.0010
    =================================  =====  ===========  =============  ============================

Results of htd8 (run 20b)
-------------------------

The workload at eight lanes ran 1.81 ms (216,837 cycles of ``clk``),
passed, and reported 8 lanes, 30,705 cycles a block and 43,294 stalled
cycles, as in the sign-off. The scan shift window is 2,709 cycles.

.. code-block:: text

    ======================  ============  =====  ======  ========  =====  =====  ========
    mW                      workload typ  slow   fast    idle typ  slow   fast   scan typ
    ======================  ============  =====  ======  ========  =====  =====  ========
    clock tree, ungated     5.83          4.72   7.14    5.83      4.72   7.14   1.28
    clock tree, gated       10.28         8.26   12.69   12.59     10.11  15.53  4.56
    clock gates             0.31          0.24   0.37    0.31      0.23   0.36   0.16
    register clock pins     29.73         23.67  35.94   40.85     32.51  49.40  --
    register data           11.52         10.64  13.91   0.00      0.00   0.00   --
    registers, not split    --            --     --      --        --     --     23.97
    logic                   11.23         9.32   13.43   0.01      0.03   0.02   7.60
    SRAM port A (read)      15.06         12.15  18.96   0.00      0.00   0.00   --
    SRAM port B (write)     6.92          5.71   8.99    0.00      0.00   0.00   --
    SRAM clock and leakage  1.44          1.37   2.29    0.83      0.92   1.07   0.43
    total                   92.32         76.08  113.71  60.41     48.52  73.53  38.00
    ======================  ============  =====  ======  ========  =====  =====  ========

    ======================  ============  =============  ========  ========
    unit                    workload typ  workload fast  idle typ  scan typ
    ======================  ============  =============  ========  ========
    g_lane[*].u_lane        40.89         49.59          32.49     18.90
    g_bank[*].u_bank        29.81         37.91          6.06      3.39
    clock root              5.83          7.14           5.83      1.28
    u_collect               4.44          5.35           2.79      6.57
    u_sample                3.68          4.44           4.49      2.11
    u_seq                   3.21          3.86           3.45      2.25
    u_score                 2.14          2.59           2.59      1.54
    u_cfg                   1.14          1.37           1.32      0.83
    u_rsqrt                 0.66          0.79           0.78      0.56
    u_ring                  0.28          0.34           0.30      0.34
    u_factor                0.22          0.27           0.26      0.18
    u_rst_sync              0.03          0.04           0.03      0.03
    scan enable and chains  0.01          0.01           0.01      0.00
    ======================  ============  =============  ========  ========

At the typical corner the workload draws 92.32 mW, 1.70 mW (1.9%) above
the sign-off's 90.62 mW, the same offset as at four lanes and for the
same reason. The idle core draws 60.41 mW, 65% of the workload, and scan
shift 38.00 mW.

RTL activity of htd8 (216,838 cycles), in the form of run 20a's tables.
Clock gates:

.. code-block:: text

    =============================================  =====  ==========  ======  ======
    clock gate                                     count  open, mean  least   most
    =============================================  =====  ==========  ======  ======
    g_bank[*].u_bank.u_port_gate                   8      0.8003      0.8003  0.8003
    g_lane[*].u_lane.u_pipe_gate                   8      0.8003      0.8003  0.8003
    g_lane[*].u_lane.g_accumulator[*].u_slot_gate  32     0.0682      0.0248  0.1016
    u_collect.u_pipe_gate                          1      0.8003      0.8003  0.8003
    u_seq.u_pipe_gate                              1      0.8003      0.8003  0.8003
    u_collect.g_entry[*].u_entry_gate              32     0.0033      0.0032  0.0033
    u_collect.g_score[*].u_score_gate              8      0.0024      0.0024  0.0024
    g_bank[*].u_bank.u_sig_gate                    8      0.0001      0.0001  0.0001
    u_collect.g_entry[*].u_mean_gate               32     0.0000      0.0000  0.0000
    =============================================  =====  ==========  ======  ======

Register groups without a gate of their own, the 40 largest:

.. code-block:: text

    ================================  ====  =====  =============  ==========  =========  ===========
    register group                    bits  mW     clock pins mW  clock open  new value  bit changes
    ================================  ====  =====  =============  ==========  =========  ===========
    g_lane[*].u_lane.narrow_value     320   2.009  1.063          0.8003      0.5107     0.2213
    g_lane[*].u_lane.sum_value        320   1.982  1.063          0.8003      0.5094     0.2210
    g_lane[*].u_lane.local_operand    544   1.919  1.880          0.8003      0.0095     0.0007
    g_lane[*].u_lane.issue            360   1.697  1.280          0.8003      0.5437     0.1082
    g_lane[*].u_lane.operand          360   1.642  1.280          0.8003      0.5437     0.1082
    g_lane[*].u_lane.access           360   1.617  1.280          0.8003      0.5437     0.1082
    u_sample.pix_bands                384   1.608  1.601          1.0000      0.0024     0.0009
    u_sample.fill_bands               384   1.601  1.597          1.0000      0.0189     0.0009
    g_lane[*].u_lane.multiply_low     216   1.487  0.721          0.8003      0.5027     0.2260
    g_lane[*].u_lane.multiply_word    256   1.414  0.819          0.8003      0.4206     0.1913
    g_lane[*].u_lane.multiply_high    216   1.408  0.752          0.8003      0.4428     0.1978
    g_lane[*].u_lane.multiply         296   1.380  1.064          0.8003      0.5423     0.1206
    g_bank[*].u_bank.write_data_q     256   1.376  0.841          0.8003      0.4649     0.2178
    g_lane[*].u_lane.res_value        208   1.331  0.675          0.8003      0.4643     0.2277
    g_bank[*].u_bank.read_data        256   1.261  0.802          0.8003      0.4206     0.1913
    g_lane[*].u_lane.sum              240   1.095  0.855          0.8003      0.5405     0.1104
    g_lane[*].u_lane.narrow           184   0.868  0.627          0.8003      0.5403     0.1401
    u_cfg.threshold                   192   0.826  0.826          1.0000      0.0000     0.0000
    g_lane[*].u_lane.bus_q            144   0.815  0.481          0.8003      0.4961     0.2422
    u_score.capture_score             192   0.767  0.764          1.0000      0.0018     0.0009
    g_lane[*].u_lane.slot_shift       160   0.605  0.588          0.8003      0.0000     0.0000
    u_seq.root_table                  160   0.583  0.581          0.8003      0.0002     0.0000
    g_bank[*].u_bank.read_address_q   72    0.393  0.235          0.8003      0.5381     0.1908
    u_score.pair_score                96    0.389  0.388          1.0000      0.0018     0.0008
    g_bank[*].u_bank.write_address_q  72    0.353  0.235          0.8003      0.5382     0.1908
    u_score.spare_data                64    0.304  0.303          1.0000      0.0000     0.0000
    u_score.scr_data                  64    0.302  0.302          1.0000      0.0018     0.0004
    g_lane[*].u_lane.local_high       64    0.239  0.234          0.8003      0.0000     0.0000
    u_sample.in_data                  48    0.199  0.195          1.0000      0.0189     0.0080
    g_lane[*].u_lane.res_index        40    0.198  0.130          0.8003      0.3125     0.1192
    u_collect.scaled                  40    0.195  0.146          0.8003      0.4960     0.1384
    u_rsqrt.operand                   40    0.178  0.177          1.0000      0.0015     0.0005
    u_rsqrt.remainder                 42    0.178  0.175          1.0000      0.0140     0.0045
    u_collect.narrow_value            40    0.177  0.159          0.8003      0.4827     0.0602
    u_rsqrt.product                   41    0.174  0.171          1.0000      0.0140     0.0049
    u_collect.product_low             27    0.156  0.092          0.8003      0.4959     0.2231
    g_lane[*].u_lane.res_row          40    0.146  0.125          0.8003      0.0468     0.0378
    u_collect.accumulator             40    0.145  0.132          0.8003      0.0614     0.0157
    g_lane[*].u_lane.issue_match      32    0.140  0.131          0.8003      0.0472     0.0118
    g_lane[*].u_lane.access_match     32    0.138  0.131          0.8003      0.0472     0.0118
    ================================  ====  =====  =============  ==========  =========  ===========

The SRAM ports are alike across the eight banks, since each lane owns
one: port A is enabled in 0.438 to 0.442 of cycles, with its data unused
in 0.0013, and port B writes in 0.1723 of cycles, every write used.
Multipliers and adders:

.. code-block:: text

    =================================  =====  ===========  =============  ============================
    operator                           count  result used  inputs change  inputs change, result unused
    =================================  =====  ===========  =============  ============================
    g_lane[*].u_lane.accumulate_adder  8      0.4461       0.5111         0.0844
    g_lane[*].u_lane.partial_products  8      0.4406       0.5146         0.0924
    g_lane[*].u_lane.rounding_adder    8      0.1870       0.5107         0.3243
    u_collect.accumulate_adder         1      0.0803       0.4967         0.4341
    u_collect.product_adder            1      0.0850       0.4961         0.4294
    u_collect.square_products          1      0.0850       0.4961         0.4294
    u_rsqrt.product_adder              1      0.0070       0.0148         0.0078
    u_rsqrt.remainder_adder            1      0.0133       0.0148         0.0015
    =================================  =====  ===========  =============  ============================

The largest items of ``htd8`` are those of run 20a, under the same
identifiers (typical corner, workload): B1 clock tree 16.42 mW (ungated 5.83,
gated 10.28, gates 0.31), B2 lane pipeline registers 19.86 mW (12.92 mW
in clock pins), B3 SRAM port A 15.06 mW, B4 SRAM port B 6.92 mW, B5
rarely loaded registers 4.72 mW, B6 bank port registers 3.46 mW, B7
sample stage pixel register 3.41 mW, B8 collector arithmetic 2.32 mW, B9
lane operand latches 2.76 mW, B10 data pins of gated registers 0.88 mW
and B11 idle 60.41 mW. At eight lanes the lane pipeline is the largest
item, and each lane's stages are active in fewer cycles (the partial
products are used in 44% of cycles, against 62% at four lanes), so gating
the stages on their valid bits gains more than at four lanes.

Largest items
-------------

The items below are ranked by their power on the workload at the typical
corner of ``htd`` (run 20a), with the idle core last. Each names what a
change can take away and what it cannot.

B1. Clock tree, 13.21 mW: 5.48 mW in the ungated tree from ``clk`` to the
    gates and to the free-running registers, 7.44 mW in the gated
    branches and 0.29 mW in the 126 gates. The ungated tree drives the
    1,900 registers of the sample stage, score unit, configuration
    registers, reciprocal square root and factor unit directly, so every
    group of B5 and B7 that gets a gate moves its leaves behind it.

B2. Lane pipeline registers under the pipeline gate, 11.2 mW (6.74 mW in
    clock pins): ``issue``, ``access``, ``operand``, ``multiply``,
    ``sum``, ``narrow``, ``sum_value``, ``narrow_value``,
    ``multiply_*``, ``res_value`` and ``bus_q``. The gate opens in 80% of
    cycles, whenever the lanes are not stalled, and the groups take a new
    value in 55% to 68%. A gate on each stage's valid bit would close
    their clocks in the empty cycles, and at idle (B11).

B3. SRAM port A, 10.52 mW. The even banks read in 51% of cycles and the
    odd banks in 11%, and only 0.18% of the cycles read a word that no
    stage uses. The reads follow from the schedule, so gating cannot
    lower this item.

B4. SRAM port B, 4.84 mW: the even banks write in 24% of cycles, every
    write is used. Like B3, fixed by the schedule.

B5. Registers of the free-running clock or the pipeline gate that load
    in 1% of cycles or less, 4.73 mW, nearly all in clock pins:
    ``u_score`` (capture, pair, queue and port data, 2.09 mW, new value
    in 0.12% of cycles), ``u_cfg`` (thresholds and loading, 1.17 mW, no
    new value in the workload), ``u_seq.root_table`` (0.60 mW, 0.01%),
    ``u_rsqrt`` (0.65 mW, 1%) and ``u_factor`` (0.22 mW). Each has the
    enable of its load in the RTL already.

B6. Bank port registers, 3.53 mW (2.12 mW in clock pins):
    ``write_data_q`` takes a new value in 61% of cycles although port B
    writes in 24%, because it follows the lane's result word whether or
    not it is written, and ``read_data`` in 29%. Loading ``write_data_q``
    only with a write, and ``read_data`` only after a read, would cut
    both their data and, behind gates, their clock pins.

B7. Sample stage pixel register, 3.39 mW in clock pins:
    ``u_sample.fill_bands`` (new value in 1.3% of cycles),
    ``u_sample.pix_bands`` (0.16%) and ``u_sample.in_data`` (1.3%), all
    on the free-running clock. The fill half loads one beat of 48 bits at
    a time and the read half one pixel every 360 cycles, so one gate for
    each beat and one for the read half would close nearly all of it.

B8. Collector arithmetic, 3.11 mW in its logic and register data: the
    squarer takes the operand bus in every cycle, so its inputs change in
    57% of cycles while its result is used in 6%, and its accumulate
    adder's inputs change unused in 57%. Holding the squarer's operand
    register unless the collector has an operation would remove most of
    it. The lanes' rounding adder shows the same in 38% of cycles.

B9. Lane operand latches, 2.76 mW, 2.71 mW of it in clock pins:
    ``g_lane[*].u_lane.local_operand`` (1.91 mW, new value in 1.3% of
    cycles), ``slot_shift`` (0.60 mW, none) and ``local_high`` (0.24 mW,
    none), clocked by the pipeline gate in 80% of cycles. A gate for each
    slot, opened by its row match or bank latch, would close them.

B10. Data pins of gated registers, 1.22 mW: the 576 flip-flops of
     ``u_collect.g_entry[*].mean_value`` (0.91 mW) and the 192 of
     ``g_score[*].score_value`` (0.31 mW) are clocked in 0.2% of cycles at
     most, but their data inputs follow the result bus in every cycle.

B11. Idle, 47.37 mW (65% of the workload's power): 31.72 mW in register
     clock pins and 14.54 mW in the clock tree. The pipeline gates of the
     lanes, banks, collector and sequencer open in every cycle without a
     stall, and no stall comes when the core waits, so every pipeline
     register is clocked in every idle cycle.

What was not checked, and the limits of the figures
---------------------------------------------------

- The split of the registers into clock pins and data is OpenSTA's model.
  The clock pin's energy in the Liberty depends on whether D equals Q, and
  OpenSTA weights those states by the separate times at 1 of D and Q as
  if they were independent. The report with the data held keeps each
  pin's time at 1, so a register that holds its value still counts the
  state of D unlike Q part of the time. The clock-pin figure is therefore
  the clock energy at the run's data states, not that of a register whose
  data never changes. The idle run, where every D equals its Q, gives
  more clock-pin power per open cycle than the workload.
- The wire and pin load of every clock pin is switching power of the
  buffer or gate that drives it, so it is in the clock tree rows, not in
  the register rows.
- The SRAM ports are split by reports with an enable held low, so the
  power of the address and data pins, whose Liberty figures depend on the
  enable, moves with the port.
- Cells without a unit in their names are counted to the unit of their
  driver, found by following their first input.
- No figure has glitches, because every simulation is without cell
  delays, and the datapath figures depend on the start state (see Against
  the sign-off).
- The RTL activity starts from zeros and the netlist runs from a random
  start, so their first block differs. The register shares agree with
  those of the sign-off's first look within 0.01 where both exist.
- The idle window is 40 us long and starts at a fixed time, 600 us, which
  the testbench checks comes after the factor update. Longer windows were
  not run.

A check of the analysis was seen to fail on a bad input: the conversion
of the activity given ``htd``'s workload with ``htd8``'s netlist stopped
with ``saif_pins: FAIL, 55.82% of the driven nets have no activity, over
1.00%`` and exit status 1.
