Make signoff from a clean checkout
==================================

``make signoff`` ran once in a fresh clone of commit 4834016, with an empty
build folder. It synthesized the frozen RTL (commit 35d0621), laid it out
to GDS, ran the whole sign-off and then the project's own sign-off
scripts, in 31 minutes on eight cores, and exited 0.

The rebuilt layout gave the same figures as run 7 at every scene of the
flow's timing and in every figure of the sign-off that ``runs/signoff.csv``
records, so the record check passed as well.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS: 8 chains, 2265 bits each checked at the listed lengths
    check_targets: PASS, 0 of the targets above missed
    xcheck: 3015 core edges and 627 ring edges checked, 3 score beats, 0 errors
    FIGURE rsqrt_latency 21
    checked 6911 results, 0 errors in 231472 cycles

=================================  =========================================
own script                         result
=================================  =========================================
scan shift simulation              pass, eight chains of 1,131 and 1,132
                                   flip-flops, every bit at its length
targets check                      pass: outline 3:2, 55.5% at the
                                   floorplan, region densities, chains,
                                   pin sides, stall accounting
four-state reset check             pass, no unknown control output after
                                   reset
reciprocal square root bench       pass, 21 cycles, 6,911 results
=================================  =========================================

Not checked: the kit's extra DRC rules, which the configuration leaves out
as the release bars do above 10,000 cells (they passed in run 6 on the
layout of run 5b), and DRC density.
