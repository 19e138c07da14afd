Power recovery in the RTL
=========================

Release 1.1 drew 71.51 mW at ``htd`` and 90.62 mW at ``htd8`` on the
workload at the typical corner, and the registers and the clock tree took
two thirds of it (run 20). Most registers were clocked in every
unstalled cycle although they loaded rarely, and the idle core still drew
65% of the workload's power. This run gates their clocks in the RTL at
the cause that run 20 lists (B1 to B11), takes the leaves of the clock
tree down to sg13g2_buf_2 (run 22), and signs both levels off again.

Changes
-------

==========  ====================================================  ===================================
commit      change                                                reason in run 20
==========  ====================================================  ===================================
957b586     lane: row operands, row shifts, result fields and     B2, B9: loaded in 0 to 2% of
            the six pipeline stages behind gates of their own;    cycles, or in 77% (57% at eight
            bank: address, data and read registers behind gates   lanes) against a clock open in 80%;
            that open only for an access                          B6: port A read in 10 to 51%
275df34     sample pixel and fill registers, score capture,       B5, B7: each changed in under 1%
            pair and queue, thresholds and loading, root shift    of cycles with its clock open in
            table, block figures, signature and response          every cycle
            registers and the root unit behind gates
ae0adc4     collector squarer, scaler and narrowing stages and    B8: inputs changed in 57 to 61% of
            the lane's narrowed value held between the            cycles, results used in under 6%
            operations that use them                              (26% for the lane's rounding adder)
37a30ad     clock tree leaves of sg13g2_buf_2                     B1: the leaves of buf_4 and buf_8
                                                                  drew most of the tree's power
0321e69     the routed-design stage routes again the nets that    a TopMetal1 spacing marker on
            the router left with a marker                         ``htd8`` after the new RTL
==========  ====================================================  ===================================

Every new gate is the ``htd_clock_gate`` wrapper of the kit's gate, with
its test enable on ``scan_mode``, and every gate of the core closes in a
stalled cycle. Where the registers behind a gate have an asynchronous
reset, the gate also opens in reset. The first layout without that rule
failed one bench run in the testbench's own simulator: it sees no
falling reset at time zero, so the thresholds and the loading register
kept zero instead of their reset values, and ``reset_ring`` read them
back (``expected 9057fffff, seen 905000000``). The event-driven simulator
passed the same run. Specification, Clock gating, lists every group and
the condition that opens its gate.

Tried and left out:

- SRAM ports: port A reads a word that no stage uses in 0.18% of cycles
  and port B writes only words that are used (run 20, SRAM ports), so the
  enables were left as they are.
- The sample stage's input register (48 flip-flops, 0.20 mW) loads from
  ``smp_valid`` and ``smp_ready``, and a gate there would put the port's
  input delay in front of a clock gate. It stays clocked.
- The tree's slew aim and leaf span, and sizing for power (run 22).

Sign-off power
--------------

The sign-off's power check, on the workload at the typical corner, in mW:

==============  ========  =======  =======  ========  =======
group           ``htd``                     ``htd8``
--------------  --------------------------  -----------------
..              run 19    run 21a  run 21b  run 19    run 21c
==============  ========  =======  =======  ========  =======
total           71.51     49.58    45.20    90.62     59.21
clock tree      13.03     9.04     7.43     16.20     9.24
registers       33.05     17.39    15.41    40.82     19.07
logic           8.43      6.82     6.03     10.18     7.88
SRAMs           17.00     16.33    16.33    23.42     23.02
==============  ========  =======  =======  ========  =======

Run 21a is a full layout of ``htd`` with commits 957b586 and 275df34 but
before the reset rule, ``signoff run --only power`` on it. Runs 21b and
21c are layouts built from the RTL and layout scripts of release 1.2
(commit 0241a50), signed off with ``--record``: SIGNOFF PASS for both
levels, 29 checks each. The workload draws 36.8% less at ``htd`` and
34.7% less at ``htd8``, against the 15% asked for. Each figure names a
layout, and the savings of single changes were not measured one by one,
because the gate-level workload takes 25 to 50 minutes a layout. Run 21a
shows that the lane, bank and other unit gates gave 21.9 mW of ``htd``'s
26.3 mW, and the held collector and the smaller leaves the remaining
4.4 mW.

Activity of the gated RTL
-------------------------

``make activity`` binds its monitors into the RTL and runs the
testbench's workload (``test=workload``, seed 2, 8.333 ns), as in run
20. Every register group is now watched on the clock that loads it, and
the report names that clock. A gate behind the bank's port gate, and the
reciprocal square root behind the root gate, see no free-running clock,
so the gates and the root unit's monitors count the cycles of ``clk`` at
the top. The figures of release 1.1 come from the same command in a
checkout of commit baa96f1, run 20's, which gave run 20's tables to the
last digit. In a clone of commit b3cb9c4, on CPUs 1 and 2::

    make activity POWER_CPUS=2
    make activity DESIGN=htd8 POWER_CPUS=1

Each run took about 5 minutes. The workload passed at both levels with
the block cycles and stalls of run 20 (54,055 and 61,978 at four lanes,
30,705 and 43,294 at eight), over 310,418 and 216,838 cycles of ``clk``.

The items below are those of run 20, B1 to B9. B10 (the data pins of
gated registers) and B11 (idle) have no figure at RTL and are given in
the next section. The share of an item with several register groups is
weighted by their bits.

.. code-block:: text

    ====  ================================================  ===========  ===========  ===========  ===========
    item  share of cycles                                   20a          21b          20b          21c
    ====  ================================================  ===========  ===========  ===========  ===========
    B1    clock gates in the design (count)                 126          247          130          287
    B2    lane pipeline registers, clock open               0.8003       0.5691       0.8003       0.4210
    B2    lane pipeline registers, new value                0.6487       0.5442       0.5124       0.3973
    B3    port A enabled, even and odd banks (mean)         0.509/0.106  0.509/0.106  0.440/0.440  0.440/0.440
    B4    port B writes, even and odd banks (mean)          0.240/0.001  0.240/0.001  0.172/0.172  0.172/0.172
    B5    rarely loaded registers, clock open               0.9690       0.0272       0.9690       0.0283
    B6    bank address and data registers, clock open       0.8003       0.2137       0.8003       0.3059
    B6    bank address and data registers, new value        0.5011       0.2083       0.4637       0.2984
    B7    sample fill and pixel halves, clock open          1.0000       0.0016       1.0000       0.0024
    B8    collector squarer, inputs change unused           0.5275       0.0001       0.4294       0.0001
    B8    collector accumulate adder, inputs change unused  0.5703       0.0430       0.4341       0.0066
    B8    lane rounding adder, inputs change unused         0.3847       0.0000       0.3243       0.0000
    B9    lane row operands, high bits and shifts, open     0.8003       0.0059       0.8003       0.0047
    ====  ================================================  ===========  ===========  ===========  ===========

The lane's stage gates open when the stage before holds a command, in
68% (issue) and 62% (the later stages) of cycles at four lanes and in 54%
and 45% at eight, against the pipeline gate's 80%. The operand bus
register ``bus_q`` and the row match registers stay on the pipeline
gate. The bank's write data now loads only with a write, so its new
value falls from 61% to 12% of cycles at four lanes. The collector's
product adder, like its squarer, no longer changes its inputs without an
operation. The SRAM ports and the nine gates of release 1.1 open exactly
as in run 20, since the schedule is unchanged.

Three groups keep a clock that opens far more often than they load. The
sample stage's input register ``in_data`` (48 bits) stays on ``clk`` and
takes a new value in 1.3% of cycles. The score unit's queue gate opens in
20% of cycles, whenever a beat waits under back-pressure, while
``scr_data`` and ``spare_data`` load in 0.12% and 0.01%. The row match
registers take a new value in 12% of cycles on the pipeline gate's 80%.

Each new gate opens in this share of the cycles of ``clk``, as a mean
over its copies, with the least and most where they differ:

.. code-block:: text

    ========================================  ===  ======  =============  ====  ======  =============
    clock gate                                htd  open    least-most     htd8  open    least-most
    ========================================  ===  ======  =============  ====  ======  =============
    g_lane[*].u_lane.u_issue_gate             4    0.6805                 8     0.5404
    g_lane[*].u_lane.u_access_gate            4    0.6233  0.6228-0.6240  8     0.4462  0.4446-0.4487
    g_lane[*].u_lane.u_multiply_gate          4    0.6233  0.6228-0.6240  8     0.4462  0.4446-0.4487
    g_lane[*].u_lane.u_narrow_gate            4    0.6233  0.6228-0.6240  8     0.4462  0.4446-0.4487
    g_lane[*].u_lane.u_operand_gate           4    0.6233  0.6228-0.6240  8     0.4462  0.4446-0.4487
    g_lane[*].u_lane.u_sum_gate               4    0.6233  0.6228-0.6240  8     0.4462  0.4446-0.4487
    g_bank[*].u_bank.u_data_gate              8    0.3071  0.1056-0.5094  8     0.4396  0.4381-0.4422
    g_bank[*].u_bank.u_read_gate              8    0.3071  0.1056-0.5094  8     0.4396  0.4381-0.4422
    g_lane[*].u_lane.u_value_gate             4    0.2613                 8     0.1870
    u_score.u_queue_gate                      1    0.2012                 1     0.2019
    g_bank[*].u_bank.u_write_gate             8    0.1202  0.0008-0.2396  8     0.1721
    u_collect.u_product_gate                  1    0.0594                 1     0.0850
    u_collect.u_square_gate                   1    0.0594                 1     0.0850
    u_collect.u_accumulate_gate               1    0.0561                 1     0.0803
    g_lane[*].u_lane.u_result_gate            4    0.0217  0.0217-0.0218  8     0.0156
    u_root_gate                               1    0.0114                 1     0.0163
    g_lane[*].u_lane.g_local[*].u_local_gate  32   0.0074  0.0017-0.0132  32    0.0059  0.0024-0.0095
    u_collect.u_narrow_gate                   1    0.0049                 1     0.0071
    u_collect.u_scale_gate                    1    0.0033                 1     0.0047
    u_collect.u_write_gate                    1    0.0033                 1     0.0047
    u_collect.u_rx_gate                       1    0.0016                 1     0.0024
    u_sample.g_fill[*].u_beat_gate            8    0.0016                 8     0.0024
    u_sample.u_pixel_gate                     1    0.0016                 1     0.0024
    u_score.u_capture_gate                    1    0.0016                 1     0.0024
    u_score.u_pair_gate                       1    0.0016                 1     0.0024
    u_cfg.u_response_gate                     1    0.0010                 1     0.0015
    u_cfg.u_signature_gate                    1    0.0008                 1     0.0012
    u_seq.u_grant_gate                        1    0.0008                 1     0.0012
    u_factor.u_pivot_gate                     1    0.0004                 1     0.0006
    u_seq.u_root_gate                         1    0.0004                 1     0.0006
    u_factor.u_diagonal_gate                  1    0.0002                 1     0.0002
    u_cfg.u_write_gate                        1    0.0001                 1     0.0002
    g_lane[*].u_lane.u_shift_gate             4    0.0001                 8     0.0001
    u_seq.u_figures_gate                      1    0.0001                 1     0.0001
    u_seq.u_copy_gate                         1    0.0000                 1     0.0000
    ========================================  ===  ======  =============  ====  ======  =============

A binding whose target is missing stops the simulation at elaboration.
It was seen to do so once, with a lane register misspelled in a copy of
the monitors, which ended with exit status 1 before the first cycle. A
binding that names a signal which the RTL keeps only as a wire would
compile and count on the wrong clock (``local_operand``, ``local_high``
and ``fill_bands`` still stand as assignments). None of the bindings
uses those names.

Power by kind and unit
----------------------

``make power`` ran on the final layouts in the build folders of commit
689539d's layout inputs, whose RTL is that of the activity above::

    make power POWER_CPUS=5 POWER_SIM_THREADS=1
    make power DESIGN=htd8 POWER_CPUS=6 POWER_SIM_THREADS=1

The two ran side by side and ended about an hour after they began. The
method and the kinds are run 20's. Every pin had activity in every run.
The workload passed with run 20's block cycles and stalls at both levels,
and the idle window and scan shift passed.

Run 21b, ``htd``:

.. code-block:: text

    ======================  ============  =====  =====  =====  ========  ====  ====  =====  ========  =====
    mW                      workload typ         slow   fast   idle typ        slow  fast   scan typ
                            20a           21b    21b    21b    20a       21b   21b   21b    20a       21b
    ======================  ============  =====  =====  =====  ========  ====  ====  =====  ========  =====
    clock tree, ungated     5.48          3.04   2.50   3.67   5.48      3.04  2.50  3.67   1.18      0.67
    clock tree, gated       7.44          3.91   3.22   4.70   9.06      1.14  0.94  1.38   3.71      4.43
    clock gates             0.29          0.60   0.45   0.71   0.28      0.49  0.37  0.58   0.14      0.31
    register clock pins     23.41         7.93   6.31   9.65   31.72     3.70  2.96  4.52   --        --
    register data           10.04         7.87   7.40   9.50   0.00      0.00  0.00  0.00   --        --
    registers, not split    --            --     --     --     --        --    --    --     20.13     19.87
    logic                   9.26          6.72   5.57   8.08   0.01      0.01  0.02  0.01   5.77      5.62
    SRAM port A (read)      10.52         10.52  8.49   13.24  0.00      0.00  0.00  0.00   --        --
    SRAM port B (write)     4.84          4.84   3.99   6.29   0.00      0.00  0.00  0.00   --        --
    SRAM clock and leakage  1.68          0.95   1.01   1.32   0.83      0.83  0.92  1.07   0.43      0.43
    total                   72.96         46.37  38.92  57.16  47.37     9.21  7.70  11.23  31.36     31.33
    ======================  ============  =====  =====  =====  ========  ====  ====  =====  ========  =====

    ================  ============  =====  =============  =====  ========  ====  ========  =====
    unit              workload typ         workload fast         idle typ        scan typ
                      20a           21b    20a            21b    20a       21b   20a       21b
    ================  ============  =====  =============  =====  ========  ====  ========  =====
    g_lane[*].u_lane  27.64         20.37  33.46          24.65  19.72     1.66  13.09     13.22
    g_bank[*].u_bank  23.30         18.70  29.85          23.73  6.19      1.35  3.15      3.06
    clock root        5.48          3.04   6.74           3.67   5.48      3.04  1.18      0.67
    u_seq             3.17          1.66   3.82           1.99   3.38      1.46  2.11      2.16
    u_collect         5.24          1.49   6.31           1.75   2.83      0.75  6.14      6.00
    u_sample          3.66          0.50   4.42           0.61   4.49      0.54  2.11      2.35
    u_ring            0.28          0.28   0.34           0.34   0.30      0.30  0.35      0.38
    u_score           2.10          0.24   2.54           0.29   2.57      0.06  1.52      1.67
    u_rst_sync        0.03          0.03   0.04           0.04   0.03      0.03  0.03      0.03
    u_cfg             1.17          0.02   1.42           0.03   1.32      0.02  0.94      0.98
    u_rsqrt           0.65          0.02   0.79           0.02   0.79      0.00  0.54      0.54
    u_factor          0.22          0.01   0.27           0.02   0.26      0.01  0.18      0.19
    u_root_gate       --            0.00   --             0.01   --        0.00  --        0.05
    (ports)           --            0.00   --             0.00   --        0.00  --        0.01
    ================  ============  =====  =============  =====  ========  ====  ========  =====

Run 21c, ``htd8``:

.. code-block:: text

    ======================  ============  =====  =====  =====  ========  =====  ====  =====  ========  =====
    mW                      workload typ         slow   fast   idle typ         slow  fast   scan typ
                            20b           21c    21c    21c    20b       21c    21c   21c    20b       21c
    ======================  ============  =====  =====  =====  ========  =====  ====  =====  ========  =====
    clock tree, ungated     5.83          3.64   2.99   4.39   5.83      3.64   2.99  4.39   1.28      0.80
    clock tree, gated       10.28         5.03   4.13   6.06   12.59     1.48   1.22  1.79   4.56      4.88
    clock gates             0.31          0.73   0.56   0.87   0.31      0.58   0.44  0.68   0.16      0.37
    register clock pins     29.73         10.21  8.12   12.44  40.85     4.22   3.38  5.17   --        --
    register data           11.52         9.23   8.60   11.15  0.00      0.00   0.00  0.00   --        --
    registers, not split    --            --     --     --     --        --     --    --     23.97     24.05
    logic                   11.23         8.83   7.29   10.64  0.01      0.01   0.03  0.02   7.60      7.58
    SRAM port A (read)      15.06         15.06  12.15  18.96  0.00      0.00   0.00  0.00   --        --
    SRAM port B (write)     6.92          6.92   5.71   9.01   0.00      0.00   0.00  0.00   --        --
    SRAM clock and leakage  1.44          1.01   1.05   1.43   0.83      0.83   0.92  1.07   0.43      0.43
    total                   92.32         60.67  50.59  74.95  60.41     10.77  8.97  13.12  38.00     38.12
    ======================  ============  =====  =====  =====  ========  =====  ====  =====  ========  =====

    ======================  ============  =====  =============  =====  ========  ====  ========  =====
    unit                    workload typ         workload fast         idle typ        scan typ
                            20b           21c    20b            21c    20b       21c   20b       21c
    ======================  ============  =====  =============  =====  ========  ====  ========  =====
    g_lane[*].u_lane        40.89         26.45  49.59          32.07  32.49     2.52  18.90     19.38
    g_bank[*].u_bank        29.81         26.35  37.91          33.42  6.06      1.41  3.39      3.33
    clock root              5.83          3.64   7.14           4.39   5.83      3.64  1.28      0.80
    u_seq                   3.21          1.71   3.86           2.04   3.45      1.47  2.25      2.28
    u_collect               4.44          1.36   5.35           1.61   2.79      0.74  6.57      6.19
    u_sample                3.68          0.51   4.44           0.62   4.49      0.53  2.11      2.36
    u_ring                  0.28          0.28   0.34           0.34   0.30      0.30  0.34      0.35
    u_score                 2.14          0.26   2.59           0.32   2.59      0.08  1.54      1.62
    u_rsqrt                 0.66          0.03   0.79           0.04   0.78      0.00  0.56      0.57
    u_rst_sync              0.03          0.03   0.04           0.04   0.03      0.03  0.03      0.03
    u_cfg                   1.14          0.02   1.37           0.03   1.32      0.02  0.83      0.92
    u_factor                0.22          0.01   0.27           0.02   0.26      0.01  0.18      0.20
    u_root_gate             --            0.01   --             0.01   --        0.00  --        0.07
    (ports)                 --            0.00   --             0.00   --        0.00  --        0.01
    scan enable and chains  0.01          0.00   0.01           0.00   0.01      0.00  0.00      0.00
    ======================  ============  =====  =============  =====  ========  ====  ========  =====

At the typical corner the workload draws 46.37 mW at ``htd``, 36% less
than run 20a, and 60.67 mW at ``htd8``, 34% less than run 20b. The idle
core draws 9.21 mW and 10.77 mW, under a fifth of release 1.1's.
Register clock pins fell from 23.41 to 7.93 mW on the workload and from
31.72 to 3.70 mW at idle (``htd``). Scan shift is unchanged within
0.12 mW, because every gate is open in scan mode. The SRAM ports are
unchanged. The SRAMs' power with both ports disabled fell from 1.68 to
0.95 mW at ``htd``, because the bank's address and data registers no
longer toggle the pins of an SRAM that does not read or write.

The largest items of run 20, on the workload at the typical corner
(mW), with the same groups:

.. code-block:: text

    ====  ============================  =====  =====  =====  =====
    item  what                          20a    21b    20b    21c
    ====  ============================  =====  =====  =====  =====
    B1    clock tree                    13.21  7.55   16.42  9.40
    B2    lane pipeline registers       11.2   7.86   19.86  11.54
    B3    SRAM port A                   10.52  10.52  15.06  15.06
    B4    SRAM port B                   4.84   4.84   6.92   6.92
    B5    rarely loaded registers       4.73   0.29   4.72   0.33
    B6    bank port registers           3.53   1.44   3.46   1.78
    B7    sample stage pixel register   3.39   0.22   3.41   0.23
    B8    collector arithmetic          3.11   0.83   2.32   0.67
    B9    lane operand latches          2.76   0.87   2.76   0.80
    B10   data pins of gated registers  1.22   0.04   0.88   0.04
    B11   idle                          47.37  9.21   60.41  10.77
    ====  ============================  =====  =====  =====  =====

B5 is now the totals of ``u_score``, ``u_cfg``, ``u_rsqrt`` and
``u_factor`` with ``u_seq.root_table``, and B8 the logic and register
data of ``u_collect``. The SRAM ports are now the largest item, and they
follow from the schedule. Among the registers, the lanes' accumulators
(``g_accumulator[*].value``, 2.28 mW at ``htd``) and row operands
(``g_local[*].operand_value``, 0.82 mW) draw nearly all of their power
on their data pins, 2.04 and 0.81 mW. Their clocks open in 4.8% and 0.7%
of cycles, but their data inputs follow the lane's sum and the operand
bus. At idle, 3.04 mW of the 9.21 mW is the ungated tree and 3.70 mW the
clock pins of the registers that stay on ``clk`` or a pipeline gate
(``bus_q``, ``in_data``, the row matches, the block counters and the
sequencer's commands).

Timing
------

Worst slack in ns at the sign-off, release 1.1 (run 19) first:

==================  ===================  ===================  ===================  ===================
mode, corner        ``htd`` setup        ``htd`` hold         ``htd8`` setup       ``htd8`` hold
==================  ===================  ===================  ===================  ===================
func, slow          +0.991 / +0.935      +0.296 / +0.366      +0.877 / +0.797      +0.331 / +0.331
func, typical       +2.371 / +2.325      +0.194 / +0.222      +2.071 / +2.280      +0.209 / +0.207
func, fast          +2.911 / +2.859      +0.129 / +0.120      +2.735 / +2.868      +0.122 / +0.126
scan_shift, slow    +15.176 / +14.454    +0.296 / +0.366      +14.139 / +14.481    +0.331 / +0.331
==================  ===================  ===================  ===================  ===================

The worst setup path of ``htd`` runs from a lane's operand stage into its
multiplier register. The bank's read register now takes its clock
through the port gate and a second gate, about 0.3 ns after the lane's
registers, which shortens its path into the multiplier. That path was
the worst on the first gated layout, at +0.622 ns, and is above +0.9 ns
on the layout of run 21b.

Scan chains
-----------

==========  ======================  ===========================  ===========================
level       scan flip-flops         chains                       ring tail
==========  ======================  ===========================  ===========================
``htd``     9,088 (9,079 before)    8 of 1,136                   79, behind a lockup latch
``htd8``    10,842                  2 of 1,356 and 6 of 1,355    79, behind a lockup latch
==========  ======================  ===========================  ===========================

The chains stay balanced within one flip-flop. The scan shift simulation
of the routed netlist passed at both levels in the sign-off of release
1.2 (run 23).

Checks
------

- The twelve bench runs passed at four and eight lanes in the
  event-driven simulator before the layouts were built, and the
  sign-off's bench, gate simulation, equivalence and coverage passed at
  both levels in runs 21b and 21c, with 54,055 and 30,705 cycles a block
  and 61,978 and 43,294 stalled cycles, as before.
- The equivalence of the placed netlist with the RTL (``make
  equivalence``) passed.
- Coverage: 99.50% of lines and 97.00% of branches at ``htd``, 99.35% and
  96.43% at ``htd8``.
- Mutants: 28 of 30 and 19 of 20 control mutants caught at ``htd``, 28 of
  30 and 18 of 20 at ``htd8``, above the bars of 85% and 70%. The
  survivors are listed below.

Surviving mutants
~~~~~~~~~~~~~~~~~

===================================================  ======  =============================================
mutant                                               level   why the testbench misses it
===================================================  ======  =============================================
``u_collect.square_last`` stuck at 1                 both    by reasoning, not simulated: the partial sums
                                                             then also reach the distance and norm
                                                             registers, and the last one overwrites them
                                                             before they are read
``u_seq.root_table[1]`` bit 1 inverted               both    not understood: the same bit inverted where
                                                             the sequencer reads column 1's shift fails
                                                             the smoke, workload and bright runs
``sum.result.emit || sum.result.write`` stuck at 1   htd8    the lane's narrowed value then loads for every
in the enable of ``u_value_gate``                            command, which only costs power: no port
                                                             shows it
``u_seq.cmd_valid`` never reset                      both    as in release 1.1 (run 12)
===================================================  ======  =============================================

The testbench is locked, so none of them got a better test in this
release. The third is a power-only difference, which a functional test
can't see. ``make activity`` shows it as the gate's open share.

What was not checked
--------------------

- The layouts of runs 21b and 21c also carry the clock tree leaves of
  ``sg13g2_buf_2`` (run 22), so the clock tree rows hold both changes.
  Their shares were not separated.
- The limits of run 20's figures hold here too: no glitches, a start
  state that decides part of the datapath's power, and OpenSTA's split
  of the registers into clock pins and data.
- The per-change savings were not measured one by one at placement.
- The slew aim and the leaf span of run 22 were not tried on the gated
  netlist.
