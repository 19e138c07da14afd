Bench: reset edge at power-up and the surviving mutants
=======================================================

The bench of release 1.2 applied its first reset from time zero. Both
reset synchronizers launch their reset from a register, which starts low
in the two-state simulation of the bench, so neither the core nor the ring
ever saw the first reset fall. Registers with an asynchronous reset took
their reset values only from clock edges, through gates that open in
reset for that reason (specification, Clock gating). This run gives the
first reset an edge and looks again at the four mutants that survive the
bench (run 23). The RTL, the constraints and the layout scripts are
unchanged.

Reset edge at power-up
----------------------

Every run now holds ``rst_n`` and ``ring_rst_n`` high for four edges of
``ring_clk``, between 14 and 19 cycles of ``clk`` depending on the seed's
ring phase, by which the core synchronizer has released on its fifth
``clk`` edge and the ring synchronizer on its second ``ring_clk`` edge. It
then asserts both as before. The change to ``tb/htd_tb.sv`` only adds
lines against release 1.2's bench. The port checks count edges from the
fall and rise of ``rst_n`` and start with the first reset, so the cycles
before it are not judged, as a gate-level run from a random start needs.

``make bench-reset-edge`` binds a check into the design that the first
reset falls in each domain before its port releases, and that the first
core reset sets the ring's block flag (clear in a core out of reset)
before the next ``clk`` edge, which only the asynchronous reset can do::

    bench: [122 ns] reset edge: the first ring reset fell
    bench: [163 ns] reset edge: the first core reset fell at clk edge 20 and set the ring block flag before the next edge

On release 1.2's bench the same check fails::

    %Error: htd_reset_edge.sv:57: Assertion failed in htd_tb.dut.u_reset_edge: reset edge: ring_rst_n released with no falling edge of the ring reset

A copy of the bench that printed the internal resets showed the same:
with release 1.2's bench the core's reset first fell at 743,930 ns, at
the first reset in mid-traffic of ``reset_core``, and the ring's never
fell in that run. The twelve runs pass at four and at eight lanes, with
the block cycles of release 1.2 (54,055 and 30,705). The four-state reset
check and the scan bench share no file with this change and were not run
again.

Surviving mutants
-----------------

Each mutant was planted by hand in a copy of the RTL and run with the
bench, or reasoned about from the RTL where the text says so.

``u_collect.square_last`` stuck at 1
    Every term of a distance and of a target's norm is then taken as the
    last. The collector's narrow stage and distance register load every
    partial sum, and ``norm_valid`` restarts the root unit on every
    partial norm. The last term overwrites the distance long before the
    score unit takes it, because the next pixel's terms start only after
    its whitening, and the last restart of the root unit falls in the
    same cycle as the design's single start, so its result and timing
    are unchanged (by reading the RTL). The planted copy disagrees: with
    the bench's assertions on, the design's own check that a root start
    never meets a busy root unit fails at the first factor update of
    ``smoke``::

        [727146 ns] %Error: htd_factor.sv:99: Assertion failed in htd_tb.dut.u_factor: 'assert' failed.

    So the root unit is restarted while busy, and the design's assertions
    catch the mutant. The sign-off plants its mutants in the RTL without
    assertions, so there it survives. The gate check of the collector's
    distance was meant to catch it as well, but the assertions stop the
    run first, and it was not seen to fire.

``u_seq.root_table[1]`` bit 1 inverted
    Not understood. Entry 1 of the root shift table was planted inverted
    in two forms: where the sequencer reads it, and at the register with
    its hold path, so that every opening of the table's gate after column
    1 writes the inverted value back. Both fail ``smoke`` at its first
    block with statistics::

        ERROR [744651 ns] score beat 128 (tests/cases/smoke.out.hex line 129): expected 1002000092000198, seen 10030000de00029e

    A trace showed that in the second form the entry alternates at
    every column written after column 1 and is wrong when the inverse
    reads it. The sign-off's survivor is therefore not entry 1 as the RTL
    names it and as the bench reads it. Entry 31 is written in every
    factor update and never read, because the inverse's column products
    run for columns 30 to 0, so an inversion there changes no output.
    Whether the sign-off's name denotes that entry could not be settled
    without reading the sign-off's own files, which was not done. No test
    was added.

Enable of ``u_value_gate`` stuck at 1 (``htd8``)
    The lane's narrowed value then loads for every command, which no port
    shows. The sign-off proves it equivalent at ``htd`` and does not decide
    it within its time at ``htd8``. The gate check of the narrowed value
    compares it with the condition of the specification (the command
    emits or writes its result), taken from the lane's sum stage. It
    catches the planted mutant (see Three survivors checked to the end).

``u_seq.cmd_valid`` never reset
    ``make seq-reset-proof`` was run once. The proof itself passes at
    four and at eight lanes (13 s each)::

        SBY  3:39:12 [../build/proof/htd_seq_reset_four] DONE (PASS, rc=0)
        SBY  3:39:12 [../build/proof/htd_seq_reset_eight] DONE (PASS, rc=0)

    The target fails before it, in the fanout query that lists the
    register's loads. Yosys's SystemVerilog reader refuses release 1.2's
    ``rtl/htd_collect.sv``, which uses ``narrow_rx`` and ``narrow_scale``
    before their declarations::

        rtl/htd_collect.sv:347:27: error: identifier 'narrow_rx' used before its declaration

    With that allowed, the query lists 28 loads where it requires 16,
    because the lanes' issue gates and the banks' read gates now take
    ``cmd_valid`` into their enables. The new loads keep the proof's
    argument, and the query was brought up to date (see Three survivors
    checked to the end).

Gate checks
-----------

``make bench-gates`` and ``make bench-gates-lanes8`` bind a check to
each gated register group of the lanes, the collector and the
configuration registers (tests/cases, Checks bound into the design) and
run the twelve runs. A group may change only after an edge at which its
load condition held, or across a reset. At eight lanes ``smoke`` passed
with no unexplained change in any of the 71 groups, for example::

    gate check: lane narrowed value in htd_tb.dut.g_lane[0].u_lane.u_check_value, 11962 loads in 98908 clock edges, 0 unexplained changes
    gate check: collector distance in htd_tb.dut.u_collect.u_check_collect.u_distance, 152 loads in 98908 clock edges, 0 unexplained changes

The first attempt marked that run as failed, because the checks print
after ``BENCH PASS``; the targets now leave their lines out when they
look for it. The twelve runs at eight lanes were started but had not
finished when this record was written, and the four-lane build had not
finished.

Three survivors checked to the end
----------------------------------

Loads of the command valid register
    The query now reads release 1.2's RTL, because the collector declares
    ``narrow_rx`` and ``narrow_scale`` ahead of their gates (commit
    5fe2087). It listed 28 loads of ``u_seq.cmd_valid`` against the 16
    it required. The 12 new loads are latches of the gate cell model,
    one in each lane's ``u_issue_gate`` (enable ``!stall && cmd_valid``)
    and one in each bank's ``u_read_gate`` (enable ``read_enable``,
    which the lane forms from ``cmd_valid``).

    The proof's argument still holds for them. ``cmd_valid`` differs from
    a reset register only while the core is in reset and halted. The
    issue gate clocks ``issue``, a register without reset that the access
    stage reads only after ``issue_active`` was set, and every edge that
    sets ``issue_active`` opens the issue gate as well. The read gate
    clocks ``read_address_q``, which reaches the SRAM only through
    ``read_enable_q``, set at an edge at which the same ``read_enable``
    opened the read gate, and cleared by the halt. A value loaded through
    either gate in reset is therefore overwritten before it is read. The
    latch is open while the clock is low, so it follows ``cmd_valid``
    again within the next cycle. The query now requires 28 loads, 4
    issue gate latches and 8 read gate latches beside the 16 registers,
    and ``make seq-reset-proof PROOF_CPUS=0-3`` passes::

        SBY  4:11:01 [../build/proof/htd_seq_reset_eight] DONE (PASS, rc=0)
        SBY  4:11:04 [../build/proof/htd_seq_reset_four] DONE (PASS, rc=0)

    With a required count off by one, in a copy of the query, it fails
    as it should::

        ERROR: Assertion failed: selection contains 4 elements instead of the asserted 5: @loads t:$dlatch %i w:*.u_issue_gate.u_cell.enable %ci1 %i
        ERROR: Assertion failed: selection contains 28 elements instead of the asserted 27: @loads

Enable of ``u_value_gate`` stuck at 1
    The enable was planted as ``1'b1`` in copies of the RTL outside the
    repository, one at eight lanes and one at four, and each was built
    with the gate checks as ``make bench-gates-lanes8`` and ``make
    bench-gates`` build them, each in a folder of its own. At eight
    lanes the check of the narrowed value stops ``smoke`` in lane 0,
    after 1,296 clock edges::

        [10805 ns] %Error: htd_gate_check.sv:33: Assertion failed in htd_tb.dut.g_lane[0].u_lane.u_check_value: gate check: lane narrowed value in htd_tb.dut.g_lane[0].u_lane.u_check_value changed after clock edge 1296, at which its load condition did not hold

    At four lanes the same check stops ``smoke`` at the same time and edge
    in lane 0. The mutant is therefore caught at both levels, but only
    by a check bound into the design, so it stays a survivor in the
    sign-off's count at ``htd8``. The target prints only lines that begin
    with ``ERROR`` when a run fails, so the check's message is seen in the
    run's log and not in the target's output.

Gate check runs
    Without the mutant, ``make bench-gates-lanes8 BENCH_CPUS=0-3`` ran
    the twelve runs to the end and passed all of them (13.5 s to 32.2 s
    a run). Each run printed 72 checked groups, and all 864 lines give 0
    unexplained changes, for example from ``workload``::

        bench: gate check: lane narrowed value in htd_tb.dut.g_lane[0].u_lane.u_check_value, 40552 loads in 216857 clock edges, 0 unexplained changes
        bench: gate check: collector distance in htd_tb.dut.u_collect.u_check_collect.u_distance, 512 loads in 216857 clock edges, 0 unexplained changes

    The workload gave 30,705 block cycles at eight lanes, as before.
    The 72 lines are 8 a lane, 5 collector stages, the collector's narrow
    stage and distance, and the configuration registers. The 71 groups
    given above for ``smoke`` do not match the 72 lines that ``smoke``
    prints now, and the difference was not looked into.

    ``make bench-gates BENCH_CPUS=0-3`` at four lanes also passed the
    twelve runs (7.9 s to 24.0 s a run), with 40 groups a run and 0
    unexplained changes in all 480 lines, for example::

        bench: gate check: lane narrowed value in htd_tb.dut.g_lane[0].u_lane.u_check_value, 81104 loads in 310438 clock edges, 0 unexplained changes

    The workload gave 54,055 block cycles at four lanes, as before.

Results
-------

The commands, on CPUs 0 to 3 of a machine shared with other runs::

    make bench BENCH_CPUS=0-3
    make bench-lanes8 BENCH_CPUS=0-3
    make bench-reset-edge BENCH_CPUS=0-3
    make bench-reset-edge BENCH_TB=<release 1.2's tb/htd_tb.sv> BENCH_EDGE_DIR=build/bench-edge-old
    make bench-gates BENCH_CPUS=0-3
    make bench-gates-lanes8 BENCH_CPUS=0-3
    make seq-reset-proof BENCH_CPUS=0-3 PROOF_CPUS=0-3
    make bench-gates BENCH_CPUS=0-3 BENCH_GATES_DIR=build/mut8/gates BENCH_RTL="<copy with the mutant, LANES at 8>" BENCH_RUNS=+test=smoke,+seed=1
    make bench-gates BENCH_CPUS=0-3 BENCH_GATES_DIR=build/mut4/gates BENCH_RTL="<copy with the mutant>" BENCH_RUNS=+test=smoke,+seed=1
    signoff run signoff/htd.toml --only bench,coverage,mutants --out build/signoff/htd-mut -j 4

======================================  ==================  ==================
figure                                  before              after
======================================  ==================  ==================
first reset falls in the core           no                  yes, checked
first reset falls in the ring           no                  yes, checked
bench runs, four lanes                  12 of 12            12 of 12
bench runs, eight lanes                 12 of 12            12 of 12
block cycles, four / eight lanes        54,055 / 30,705     54,055 / 30,705
gated register groups checked           none                40 / 72 at 4 / 8
gate check runs, four lanes             --                  12 of 12
gate check runs, eight lanes            --                  12 of 12
value gate mutant, four / eight lanes   not run             caught in smoke
``make seq-reset-proof``                passed (run 12)     passes, 28 loads
======================================  ==================  ==================

What failed or was not checked
------------------------------

- The sign-off's bench, coverage and mutants were started at both levels
  on this bench. The run of ``htd8`` was stopped while it was still
  building its bench, to free the shared CPUs, and the run of ``htd``
  had not finished when this record was written, so the mutant counts
  of run 23 (28 of 30 and 19 of 20 at ``htd``, 28 of 30 and 18 of 20 at
  ``htd8``) are the last ones measured.
- The gate checks and the reset edge check are bound into the design,
  which the sign-off's bench may not reach, and the sign-off plants its
  mutants in a flattened copy of the RTL. They therefore do not count in
  the sign-off's mutant bars, and the two gate mutants stay survivors
  there.
- The ``root_table`` survivor is not understood and has no test.
- The value gate mutant was planted by hand in copies of the RTL. The
  sign-off's own draw was not run again on this bench.
- Each gate check's load condition is written from the same signals as
  the gate's enable (``sum.result.emit`` and ``sum.result.write`` for the
  narrowed value), so a fault in those signals moves the gate and the
  check together and is left to the bench's outputs.
- The fanout query runs at four lanes only. The eight-lane proof rests on
  the same classes of load.
- The gate checks leave out the sample stage, the banks, the score unit,
  the sequencer, the factor unit and the root unit.
- The four-state reset check and the scan bench were not run again.
