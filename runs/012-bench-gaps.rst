Bench gaps: timed stimuli, eight lanes and the surviving mutant
================================================================

Three gaps of the bench were left open after the second review: two
stimuli timed with fixed delays from the four-lane schedule, no simulation
at eight lanes, and one control mutant that the bench did not catch. This
run closes the first two and settles the third with a proof. The RTL, the
constraints and the layout scripts are unchanged.

Timed stimuli
-------------

The reset into the commit copy (``reset_core``) was dropped 24 cycles after
the last score beat of the block, and the loading write into the finalize
(``commit_lock``) was sent 400 cycles after it. A copy of the bench that
printed the sequencer's phase showed that the last beat leaves 10 cycles
after the factor update starts, at both lane counts. At four lanes the
reset cleared the core inside the 67-cycle copy. At eight lanes the copy
is 35 cycles long, so the reset cleared the core at cycle 135,039, seven
cycles after the copy had ended at cycle 135,032, and the loading write
was taken 416 cycles into the factor update, three cycles before the end of
the finalize. Both runs passed all the same, because nothing checked where
the stimulus landed.

Each stimulus now starts from a stall that the bench holds at the score
port. The bench keeps ``scr_ready`` low from the beat before the last of
the block, so the output queue is full when the last result arrives and
the stall freezes the core in its commit copy for as long as the hold
lasts. It then reads ``commit``, which must still be pending, or the run
fails with the message that the copy had already ended. The reset is
dropped while the core is still held. The loading write is sent after the
hold is released, halfway through the commit copy and the finalize, whose
lengths now come from ``schedule.hex`` for the lane count that ``ident``
reports. The run fails when the core can have taken the write outside
the finalize. In ``ring_busy`` the signature words go out while the core is
held, and the hold is released only after four busy refusals, which the
run requires. The timing no longer depends on the pixel time, so it holds
at four and at eight lanes.

Each new check was seen to fail once on a bad input, with the four-lane
bench::

    ERROR core reset: commit reads 000000 while the core is held stalled, so its commit copy had already ended
    ERROR write loading <= 01ffff: update taken 81 clk cycles after the hold was released, outside the finalize, which spans cycles 71 to 80 after it at 4 lanes
    ERROR ring_busy: 0 signature-busy refusals while the core was held in its commit copy, at least 4 expected

The first came from ``reset_core`` events without the commit before the
timed reset, the second from a ``schedule.hex`` with a finalize of 80
cycles, and the third from ``ring_busy`` events with one word in the
window.

Eight lanes
-----------

``make bench-lanes8`` builds the same bench on a copy of the top with
LANES at 8 in ``build/bench8`` and runs the twelve runs. ``make signoff``
runs it after the sign-off. All twelve pass, and every block of every run
meets the accounting rule against the 30,705 unstalled cycles of the
specification::

    bench: 0 of 12 runs failed
    bench: eight lanes, FIGURE block_cycles 30705
    bench: eight lanes, FIGURE stall_cycles 43294
    bench: eight lanes, FIGURE lanes 8

Surviving mutant
----------------

The sign-off's mutant 108 removes the reset of the sequencer's
``cmd_valid``, and no bench run catches it. Its only loads are the issue
registers of each lane, which the core reset clears asynchronously, and the
read enable register of each bank, which the halt clears on a clock edge.
The register then differs from the design only in the one or two cycles
after the core reset is applied, until the stalled clock gate lets it load
the idle command. ``make seq-reset-proof`` proves with SymbiYosys (PDR, four
and eight lanes, about 5 s each) that the mutant's register equals the
design's in every cycle except while the core is in reset and halted, under
the core reset of the Interface document (``rst_n`` low for at least 8
edges). Three weakened forms of the property failed as they should: without
the exception, with the halt inverted, and with ``rst_n`` allowed to rise
after one edge. The same target first lists the loads of the register in
the flattened RTL at four lanes with Yosys and requires exactly the 16
named above (four issue and four match registers, eight read enables). No port or SRAM pin can therefore change in
functional mode, and the mutant stays a survivor of the sign-off, whose own
proof takes every input, scan mode included, and did not decide it within
its time.

Bench time
----------

The bench's own work per cycle was made event-driven in a trial (a
watchdog that looks every 256 cycles, waits on ``smp_ready`` and on the
block count instead of every edge). Side by side with the bench without it
the twelve runs took 104.9 s and 108.2 s of processor time, so the design's
model dominates and the trial was dropped. Building the model with
Verilator's ``-O3`` and the C++ compiler at ``-O2`` took 86.7 s against
107.9 s for the default build side by side, and ``make bench`` now uses it.
The sign-off builds the bench with its own options, so its simulation time
is not changed by this. The re-timed runs simulate 2,462,056 core cycles in
all, against 2,459,325 before, so the holds cost almost nothing. The
sign-off reported 85 s for the twelve runs, with its coverage runs beside
them on the same four CPUs of a shared machine (33.9 s in run 9). No saving
that keeps every case, check and block was found, and the sign-off's time
stays over its guide of 40 s on this machine.

Results
-------

The commands, on four CPUs of a machine shared with other runs::

    make bench BENCH_CPUS=8 BENCH_JOBS=1
    make bench-lanes8 BENCH_CPUS=9 BENCH_JOBS=1
    make seq-reset-proof BENCH_CPUS=8-11
    python3 -m pytest -q model
    signoff run signoff/htd.toml --only bench,coverage,mutants --out build/signoff/bench-gaps -j 4

The model tests passed (70 of 70), and so did the proof at both lane
counts. The sign-off gave::

    PASS  coverage     3 of 3 items passed, 505 s
    PASS  bench        16 of 16 items passed, 513 s
            note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1211 s
            note: survivor 108 (control): rtl/htd_seq.sv:1117: u_seq.cmd_valid is never reset
    SIGNOFF PARTIAL htd (not signed off): 3 passed; not run: lock, design, gatesim, ...

======================================  ==================  ==================
figure                                  before              after
======================================  ==================  ==================
bench runs, four lanes                  12 of 12            12 of 12
bench runs, eight lanes                 not run             12 of 12
block cycles, eight lanes               not measured        30,705
reset into the copy, eight lanes        7 cycles after the  while the copy is
                                        copy, unchecked     held, checked
loading write, eight lanes              3 cycles before     216 cycles after
                                        the finalize ends   the release, inside
                                                            cycles 39 to 384
busy refusals in ``ring_busy``          1 or 2              4, required
line coverage                           99.78%              99.78%
branch coverage                         98.38%              98.38%
mutants, all                            30 of 30            30 of 30
mutants, control                        19 of 20            19 of 20
sign-off simulation time                33.9 s              85 s, shared
processor time of ``make bench``        107.9 s             86.7 s
======================================  ==================  ==================

Before is the bench of run 9, with its sign-off figures. Its eight-lane
figures were measured in this run on that bench, with the development copy
and its probes. The processor times of ``make bench`` are the default and
the optimized build side by side on one machine. The sign-off times depend
on the load of the machine, which other runs shared.

Not checked
-----------

The proof leaves scan mode out, where ``rst_n`` bypasses the synchronizer.
Whether a cut copy leaves the live signatures mixed cannot be seen at the
ports, because a core reset clears targets valid whatever the copy did.
The held stall freezes the core somewhere in its commit copy. The bench
sees that the copy had not ended, and takes from the schedule that the
factor update had begun, since the last result comes after the last pixel's
matched-filter pass. The phase figures above come from a development copy
of the bench with hierarchical probes, which is not kept, because the
sign-off's bench may not reach inside the design.
