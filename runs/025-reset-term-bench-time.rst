Reset term of the clock gates, and the bench's time
===================================================

Release 1.2 opened five clock gates in front of registers with an
asynchronous reset for as long as the core was in reset (run 21). The
hardware did not need it. The term was there because the bench's
two-state simulator started with the synchronized core reset already
low, saw no falling edge, and so cleared a register behind a closed gate
only on a clock edge. The bench now holds both resets high until the
synchronizers have released and then asserts them (commit 3940be0). This
run drops the term where the hardware does not need it, and looks for the
cause of the bench's longer runs since the gates came in.

Reset term
----------

Each gate that had the term was judged by the registers behind it. A
register with an asynchronous clear is cleared by the falling core reset
without a clock. A register without a reset needs no clock in reset
unless it loads something there that is read later.

======================  ==============================  =======  ==========================================
gate                    registers behind it             term     reason
======================  ==============================  =======  ==========================================
``u_root_gate``         root unit: step, busy, done     dropped  cleared asynchronously, and the datapath
                        and its datapath                         loads only on a start, which is low in
                                                                 reset
``u_cfg.u_write_gate``  thresholds, loading             dropped  cleared asynchronously
``u_factor``            diagonal bits                   dropped  cleared asynchronously
``u_diagonal_gate``
``u_score``             head data, spare data           dropped  head data cleared asynchronously, spare
``u_queue_gate``                                                 data loads only with a pair, which is
                                                                 cleared in reset
``u_seq``               block figures                   dropped  cleared asynchronously
``u_figures_gate``
bank ``u_port_gate``    read and write enable           kept     the enables clear synchronously on the
                        registers                                halt, at its first edge, in a stalled
                                                                 cycle too
======================  ==============================  =======  ==========================================

The bank's port gate opens on the halt rather than on the core reset, and
the halt is the only term of this kind left. Every other gate has no
reset term. The specification (Clock gating) now gives this rule and the
one exception. Commit 2a9a203 makes the change. Synthesis went from
41,389 to 41,355 cells against the parent commit, with the same 9,088
registers and 247 clock gates. Release 1.2's record gives 41,381 cells
for the parent's RTL, which the synthesis of this run did not repeat. Commit 5fe2087 declares two signals
of the collector ahead of the gates that read them, which a strict
SystemVerilog reader requires, and leaves the netlist unchanged to the
byte.

Without the reset edge the bench catches the change. Release 1.2's bench
on commit 2a9a203 failed ``reset_ring``, which reads the configuration
back after a ring reset::

    ERROR [316968 ns] ring response to read threshold 5 after a ring reset: expected 9057fffff, seen 905000000
    ERROR [320807 ns] ring response to read loading: expected 908000040, seen 908000000

=====================================  ========================  ========================
check                                  before (c7477ae)          after (3940be0)
=====================================  ========================  ========================
bench, four lanes                      12 of 12 in run 23        12 of 12, 54,055 cycles
bench, eight lanes                     12 of 12 in run 23        12 of 12, 30,705 cycles
reset edge check                       not in the bench          pass, both resets fall
four-state reset check, four lanes     pass in run 23            pass, 3,014 core edges
four-state reset check, eight lanes    pass in run 23            pass, 2,522 core edges
scan shift, placed netlist             pass in run 23 (routed)   pass, 8 chains of 2,273
equivalence, placed netlist            pass in CI at 9c8a535     pass
cells after synthesis                  41,389                    41,355
placed setup slack, overflow           not run                   +0.693 ns, 0
=====================================  ========================  ========================

The scan shift simulation ran on the placed netlist, whose chains are
stitched at placement, because no routed layout of this RTL was built
here. The eight-lane bench and four-state check ran on the same RTL with
``LANES`` at 8.

Bench time
----------

The sign-off's twelve bench runs took 58 s in all on release 1.1
(commit 68afc2c) and 130 s on commit 3940be0, with the same command on
the same four CPUs. Both passed with 54,055 block cycles.

A profiling copy of the sign-off's own bench build (its Verilator
command line from its log, with ``--prof-cfuncs`` and gprof) and ``perf``
on the sign-off's binary both put most of the time into Verilator's
active region, which computes every derived clock before the registers
are updated. The workload run gave:

================================================  ===========  ===========
share of the workload run                         perf         gprof
================================================  ===========  ===========
active region (gated clocks and their inputs)     59.6%        71.0%
register updates (NBA region)                     28.8%        22.7%
testbench timing and processes                    4.8%         4.1%
other                                             7.1%         2.3%
================================================  ===========  ===========

Each of the 247 gates is the kit's cell, which the sign-off models from
Liberty as a latch that is open while ``clk`` is low, followed by an AND
gate. The latch drives a clock, so Verilator evaluates it and its enable
in the active region at every time step, and checks the 249 clock edges
for a trigger each time. The gate's model alone took 7.81 s of the 22.45 s
of the profile (the profile names it after the SRAM model, whose line
numbers it carries in the sign-off's model file). The run made 1,079,743
evaluations, 1,829,947 passes through the active region and 3,989,435
trigger checks for 310,437 cycles of ``clk``. The testbench's own
work is the 4% of its processes, so there is little to gain on its side
without changing when it drives the ports.

A behavioral gate that samples its enable at the falling edge, and so
keeps the enable cones out of the active region, took the twelve runs of
the same build from 111.8 s to 67.5 s on one CPU, and the workload's
report was unchanged. It equals the cell only while no enable changes in
the low half of the clock, which holds here but is not the cell's
function. A gate that samples its enable at the rising edge failed the
workload (``blocks register reads 2, expected 1``), because the simulator
then updated the gated clocks after the registers.

Neither model was taken. Synthesis must keep the kit's cell, so the
bench would need a wrapper that reads differently in simulation, and the
sign-off's design check refuses that::

    FAIL  design       13 of 14 items passed, 2 s
            fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: rtl/htd_clock_gate.sv:10 `ifdef FUNCTIONAL

The sign-off's own cell models are reserved for delay lines, oscillators
and a project's own cells. The bench's time therefore stays at about
130 s, above the sign-off's guide of 40 s, and CI is unchanged by this
run.

======================================  ===================  ===================
twelve bench runs                       before               after
======================================  ===================  ===================
sign-off, four CPUs, release 1.1        58 s                 --
sign-off, four CPUs, gated RTL          123 s (2a9a203 with  130 s (3940be0)
                                        a trial reset edge)
sign-off build, one CPU, cell model     111.8 s              --
same build, falling-edge gate           --                   67.5 s, not taken
======================================  ===================  ===================

Commands
--------

The commands, on four CPUs of a machine shared with other runs::

    make bench BENCH_CPUS=4-7 BENCH_JOBS=4
    make bench-lanes8 BENCH_CPUS=4-7 BENCH_JOBS=4
    make bench-reset-edge BENCH_CPUS=4-7 BENCH_JOBS=2
    make xcheck BENCH_CPUS=4-7
    make xcheck DESIGN=htd8 BENCH_CPUS=4-7
    make synth WIDE_CPUS=4-7 NARROW_CPUS=4-7
    make place WIDE_CPUS=4-7 NARROW_CPUS=4-7
    make equivalence WIDE_CPUS=4-7 NARROW_CPUS=4-7
    make scan-sim SCAN_NETLIST=build/flow/placed.v SCAN_CPUS=4-7
    signoff run signoff/htd.toml --only bench --out build/signoff/bench_time -j 4
    perf record -g build/signoff/bench_time/bench/obj/bench +test=workload +seed=2 +period_ns=8.333

The profiling copy and the two behavioral gates were built in the build
folder from the sign-off's command line, and each run was timed alone on
one CPU. Release 1.1's bench time is the same ``signoff run`` in a
checkout of commit 68afc2c.

Not checked
-----------

- No layout of this RTL was taken past placement here, so the sign-off's
  gate-level simulations, timing, power and layout checks were not run on
  it. Coverage and mutants were not run either.
- ``make seq-reset-proof`` fails at its listing of the command valid
  register's loads, which finds 28 where it requires 16: the lanes' issue
  gates and the banks' read gates, 12 in all, read the register's cone
  since release 1.2. The proof itself passed at four and eight lanes when
  run on its own. The listing was not changed in this run.
- The idle testbench of ``make power`` still holds ``rst_n`` low from time
  zero. It passed on the placed netlist from three random starts (seeds
  1 to 3 of the power flow's two-state start), but a start in which the
  synchronized reset is already low would leave the block figures at
  their start values, and its check of the blocks done would then fail.
- ``make power``, ``make activity`` and CI were not run.
