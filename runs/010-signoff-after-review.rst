Sign-off after the second review
================================

``make signoff`` ran once in a fresh clone of commit 12b5a42, with an empty
build folder. It synthesized the RTL of commit 23c3654, laid it out to GDS,
ran the whole sign-off and then the project's own sign-off scripts, in 37
minutes on eight cores.

Two changes to the layout scripts came before it, both found on a trial
layout of the new RTL. The core reset port now enters the data input of a
synchronizer, which the placement's check for unconstrained endpoints
found open, so the port got a clock reference under its existing maximum
delay. The first trial's sign-off then failed the capacitance limit on
five pins (worst ``u_seq.blocks_done[19]`` at 320.8 fF against 300). The
routed-design stage had repaired timing alone, with a command that is not
one of OpenROAD's. It now repairs limits, setup and hold on the extracted
parasitics, routes again the nets whose pins changed or moved, and protects
new antennas. On the trial layout that stage rerouted 2,125 nets and left
no capacitance violation, no router marker and no antenna violation. On
run 10's own layout the flow's extraction found nothing to repair, so the
stage passed the routed design on unchanged.

::

    PASS  slack        42 of 42 items passed, 285 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  crossings    9 of 9 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  ir           2 of 2 items passed, 1665 s
    PASS  mutants      2 of 2 items passed, 1834 s
            note: survivor 108 (control): rtl/htd_seq.sv:1117: u_seq.cmd_valid is never reset
    FAIL  record       16 of 19 items passed, 0 s
            fail excepted_endpoints: 158, recorded as 156 (within 0.02)
            fail setup_slack_ns: 0.38611, recorded as 0.87415 (within 0.167)
            fail wire_length_um: 5.6262e+06, recorded as 5.0463e+06 (within 1.01e+05)
    SIGNOFF FAIL htd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in the clone, which has no lock folder
beside it. It passed in run 9 on the working checkout. The record check
failed because the figures of runs/signoff.csv came from run 7, on the
first RTL freeze. The record was renewed from run 10's own layout by
``signoff run --record --only`` over the checks that give the recorded
figures (size, placement, routing, slack, exceptions, constrained, power,
bench, goals).

==============================  ===============  ===============
figure                          run 7            run 10
==============================  ===============  ===============
setup slack, slow corner        +0.874 ns        +0.386 ns
hold slack, fast corner         +0.048 ns        +0.078 ns
recovery slack, core reset      (not timed)      +1.936 ns
logic cells / with buffers      42,465 / 44,938  42,483 / 45,015
registers                       9,052            9,079
wire length                     5.05 m           5.63 m
power, workload, typical        72.2 mW          71.4 mW
static drop, worst rail         0.18%            0.14%
worst capacitance, slow corner  (passed)         272.4 fF of 300
==============================  ===============  ===============

The core reset's assertion was not timed in run 7, because it came
straight from the port. Its recovery slack is now the path from
``u_rst_sync.released`` to every cleared register.

=================================  =========================================
own script                         result
=================================  =========================================
scan shift simulation              pass, seven chains of 1,135 flip-flops
                                   and one of 1,134 behind the lockup latch
targets check                      pass, 0 of the targets missed
four-state reset check             pass, 3,014 core edges and 627 ring
                                   edges, 0 errors
reciprocal square root bench       pass, 21 cycles, 6,911 results
=================================  =========================================

Not checked: the kit's extra DRC rules, which the configuration leaves out
as the release bars do above 10,000 cells (they passed in run 6 on a layout
of the first RTL freeze), and DRC density.
