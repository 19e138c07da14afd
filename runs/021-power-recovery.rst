Power recovery in the RTL
=========================

Release 1.1 clocked most of its registers in every unstalled cycle, and
its idle core drew 65% of the workload's power (run 20). The RTL now
loads each register group that changes in a minority of cycles behind a
clock gate of its own (specification, Clock gating). This record gives
the activity of the gated RTL on the workload beside release 1.1's, and
the power of the final layouts of both levels, run 21b for ``htd`` and
run 21c for ``htd8``, built from the layout inputs of commit 689539d.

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
