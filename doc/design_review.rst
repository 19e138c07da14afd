Design review
=============

The plan was reviewed once before any design work, against the
requirements alone, by reviewers who had no part in it. They worked
concrete cases through it (ordinary operation, limits, errors and mode
changes, and the budgets) and reported only faults that they could show
with a failing case. The table keeps each finding, the change made to the
plan, and the test or run that covers it. Bench runs are the runs of the
top-level testbench (``tb/htd_tb.sv``), named by their ``+test`` argument.
Model tests are in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the first row pass swept upward from band 0, lane 0 needs
       x(31) x(0) in its first slot, but x(31) arrives 31 slots later.
       Rows 24 to 31 (228 of 528 sums) and band sums 24 to 31 cannot be
       updated.
     - high
     - The first pass sweeps downward from band 31. Each lane starts its
       row when its own band arrives and latches its other row bands as
       they pass, and holds its y value until the result bus takes it.
     - Bench runs ``smoke`` and ``workload``, bit-exact against the model.
       Model test of every covariance word against a plain integer sum.
   * - R2
     - A band sum reaches 128 x 4095 = 524,160 (19 bits), above the
       operand limit of 131,071. With a band mean of 2,000, clamping gives
       a covariance wrong by about 3e10 against a true 6.6e6.
     - high
     - Each sum is split as s = 2^17 h + l and s(i) s(j) is formed from
       four partial products at their shifts. The mean is rounded to five
       fraction bits to fit one operand. Finalize is budgeted at 320
       cycles.
     - Model tests of all-4095, half-scale and mean-2000 blocks against
       exact integer arithmetic. Bench run ``bright``.
   * - R3
     - With A = C 2^-e, RX scales by 2^(e-14) and scores by
       2^((e-14)/2). Two blocks of one scene whose largest diagonal
       straddles a power of two give RX twice as large and scores 1.41
       times larger, so fixed thresholds flip.
     - high
     - The exponent is always even. RX is shifted by 14 - e and scores by
       (14 - e)/2 before narrowing, so beats of every block share one
       scale.
     - Model test of two blocks that differ only in scale across an
       exponent boundary. Bench run ``scale`` on the same vectors.
   * - R4
     - Read-modify-write never clears a ping-pong copy. Block n+2 adds
       its first pixel onto block n's in-place factor, and the first
       block after power-up adds onto the SRAM's power-up contents while
       statistics valid reads 1.
     - high
     - The first pixel of every block writes its products without
       reading the bank.
     - Bench runs of three or more blocks (``workload``) against the
       model. Gate simulation from random and all-ones starts.
   * - R5
     - A core reset while the sensor is at beat 3 of pixel 60 restarts
       the counters at beat 0. Every later pixel mixes two pixels, with
       128 framing errors a block, forever, and plausible scores.
     - high
     - After a core reset, and after any flag mismatch, the sample stage
       discards beats through the next ``smp_eob`` and starts a new block
       with no statistics. The first beat after that carries the
       resynchronized bit (bit 62).
     - Bench runs ``reset_core``, ``frame_eop`` and ``frame_eob``, each
       followed by correct beats. Model tests of the framing rules.
   * - R6
     - A full signature reload takes about 21,000 cycles. If it straddles
       a factor update, a target is whitened from a mix of old and new
       bands. A ring write on port B can also meet a lane read of the
       same word on port A, which the SRAM does not resolve.
     - high
     - Each bank keeps a live and a staged copy of its signatures. The
       ring writes only the staged copy. A write to the commit register
       makes the sequencer copy the staged signatures into the live copy
       at the start of the next factor update, with no ring slot granted
       meanwhile.
     - Bench run ``reload``, which reloads all signatures during
       streaming and checks the switch at the committed block. The bank
       wrapper's collision assertion in every run.
   * - R7
     - If the freeze covers the port registers, a beat held at
       ``scr_valid`` while ready returns is taken three times. A sample
       beat transferred while the input register is frozen is lost.
     - high
     - The output queue and the ``scr_*`` registers pop on the live
       handshake, and the registered ready feeds only the stall term. The
       sample stage keeps accepting into its fill half, with
       ``smp_ready`` from its free space.
     - Bench run ``workload`` with random back-pressure on the score port
       and random gaps on the sample port, checking every beat in order
       and the stall accounting.
   * - R8
     - A core reset edge within about 1.3 ns of a clock edge changes an
       SRAM write enable or address inside the write window and corrupts
       a signature word. A ring reset 12 ns after ``ring_update`` clears
       the held frame while the core samples it.
     - high
     - Registers that an SRAM or the other clock domain samples have no
       asynchronous clear. SRAM enables are cleared by a synchronously
       asserted reset. Only the ring's request is reset, and a requested
       frame is written whole or not at all.
     - Bench runs ``reset_core`` and ``reset_ring``, each reset alone in
       mid-traffic with an access in the first cycle after release.
       Structural check that no such register has an asynchronous clear.
   * - R9
     - With four SRAM rows of two and side columns only, the lanes (about
       325,000 um2, 63% of the cells) sit in 426,000 um2 of channel, 76%
       dense before the clock tree and about 90% after.
     - high
     - A centre column of about 130 um splits the SRAMs of every row,
       giving the lanes about 580,000 um2. Each region is sized from its
       own cells at one density, and the floorplan check reports each.
     - Placement run with the congestion map and each region's density
       in runs/. Global route without overflow.
   * - R10
     - The Cholesky budget of 2,300 cycles holds only if the reciprocal
       square root stands at most about 24 cycles on each of the 32
       columns.
     - medium
     - The reciprocal square root returns within 24 cycles.
     - Unit test of the reciprocal square root's latency and results
       against the model (``tb/htd_rsqrt_tb.sv``). The workload's cycle
       count.
   * - R11
     - The SRAM's data input hold reaches 1.04 ns at the slow corner,
       against about 0.4 ns of clock to output, and the read path keeps
       only about 0.75 ns.
     - medium
     - Delay cells are budgeted on every address and data input (about
       800 cells), and nothing stands between a read port and its
       register.
     - Slow and fast corner hold and setup reports after the clock tree
       and after routing.

Second review
-------------

A second review of the plan, after the first sign-off, worked six more
cases through it. Each held against the plan's text. The first five also
held against the frozen RTL and led to the changes below, and the sixth
was already settled in the Interface document.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset falls about 0.5 ns before a clock edge in mid-block.
       The reset tree clears some registers that feed an SRAM's address
       before the edge and the write enable's source after it, so the
       enable register takes a 1 with a half-cleared address, and the
       SRAM writes a sum over a kept signature at the next edge. Timing
       analysis never checks the assertion of an asynchronous reset.
     - high
     - ``rst_n`` is synchronized on both edges. The synchronized level
       closes the ports and holds every SRAM enable off, and a
       register-launched reset clears the core two edges later, so the
       assertion is timed like the release.
     - Assertion in ``htd_bank`` that no SRAM enable is on at an edge
       with the core reset low or in the two edges before it falls.
       Bench run ``reset_core`` with ``rst_n`` falling 0.5 ns before an
       edge in mid-block. Recovery and removal checks in the sign-off
       timing.
   * - S2
     - The host commits version 2 of a target early in a block and
       starts loading version 3 before the copy at the next factor
       update. The copy takes 16 bands of each version and the mixed
       target is used with statistics valid.
     - high
     - From the write to ``commit`` until its copy ends, signature writes
       are refused with the commit-pending reason.
     - Bench run ``commit_lock``. Model tests of the refusal.
   * - S3
     - The score port holds the core stalled for 500 cycles while a
       signature word waits for its write slot. The next frame's update
       is ignored without any sign, and the late response can land in
       the middle of the host's next frame.
     - high
     - No frame waits: a signature word that finds the previous one
       still waiting is refused with the busy reason. A shift or update
       while a frame is in progress sets a sticky overrun, which refuses
       the next frame. Every response carries a refused bit and reason.
     - Bench run ``ring_busy``, which holds the core stalled in its commit
       copy while it sends signature words and fails with fewer than four
       busy refusals.
   * - S4
     - A ring write of the loading register lands during the finalize.
       Part of the diagonal takes the old loading and part the new, or
       the exponent comes from the old and the entries from the new, so
       RX is far off for a whole block with statistics valid.
     - high
     - The factor update copies the loading register at its start and
       uses only that copy.
     - Bench run ``commit_lock``, with a loading write that the bench
       places inside the finalize from the schedule's phase lengths, at
       four and at eight lanes, and fails when it cannot.
   * - S5
     - A core reset lands in the middle of the commit copy. Bank
       contents are kept, so every target's live copy has bands of two
       versions, and later blocks whiten and score them as valid.
     - high
     - A core reset clears targets valid, which only a complete commit
       copy sets again. Without it the best score, its index and the
       flags are zero, and the host must load and commit the signatures
       after every core reset.
     - Bench run ``reset_core``, with a reset while the core is held
       stalled in the commit copy and ``commit`` still reads pending.
       Model tests of targets valid.
   * - S6
     - The sensor drops a pixel, so ``smp_eob`` arrives on the last beat
       of the 127th pixel. Read literally, the discard runs to the end of
       the following block and loses it.
     - medium
     - None needed. The Interface document already ends the discard with
       the failing beat when it carries ``smp_eob``, and the model and
       the RTL do so.
     - Bench run ``frame_eob``, with ``smp_eob`` on the 127th pixel.

Surviving mutants
-----------------

Four mutants of the sign-off survive the bench of release 1.2 (run 23).
None is a fault of the plan, and none changes the design. The table gives
what each one was found to change and the test or proof that answers it
(runs 24 and 32).

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - mutant
     - level
     - what it changes
     - covered by
   * - ``u_collect.square_last`` stuck at 1
     - both
     - Every term of a distance and of a target's norm is treated as the
       last. The collector's narrow stage and distance register load each
       partial sum, and the root unit restarts on each partial norm. The
       last term overwrites both before the score unit or the scaling
       reads them, and the root unit is restarted while busy.
     - The design's assertion that a root start never meets a busy root
       unit, in ``make bench`` (run 24). The sign-off strips assertions.
   * - ``u_seq.root_table[1]`` bit 1 inverted
     - both
     - The name is bit 1 of the table's wire, so the mutant inverts bit 1
       of entry 0 at its register's output, where the column products and
       the register's own hold term both read it. The 31 gate openings for
       columns 1 to 31 each load the entry back inverted, so the inverse
       reads the value that was written. Outputs change only if
       ``scan_mode`` rises during a factor update.
     - ``make seq-root-proof`` proves every output of the sequencer equal
       from the first core reset with ``scan_mode`` low, at four and eight
       lanes (run 32). The sign-off keeps it as a survivor.
   * - enable of ``u_value_gate`` stuck at 1
     - ``htd8``
     - The lane's narrowed value loads for every command, which only costs
       power. The sign-off proves it equivalent at ``htd`` and does not
       decide it in time at ``htd8``.
     - The narrowed value's check in ``make bench-gates-lanes8`` stops
       ``smoke`` on the planted mutant, as it does at four lanes in
       ``make bench-gates`` (run 24). The sign-off's bench cannot reach that
       check, so the mutant still survives there.
   * - ``u_seq.cmd_valid`` never reset
     - both
     - The register differs from the design only while the core is in
       reset and halted, where every register that reads it is held in
       reset or cleared by the halt, and the issue and read gates that it
       opens load only registers that are reloaded before they are read.
       Scan mode, where ``rst_n`` bypasses
       the synchronizer, is not covered.
     - ``make seq-reset-proof`` passes at four and eight lanes (run 24).
       Its fanout query requires those gates' latches beside the
       registers.
