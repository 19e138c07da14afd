Sign-off pass with the renewed record
=====================================

``make signoff`` ran in a checkout of commit ce3d17b, which carries the
record renewed from run 10, on run 10's build folder. Every stage's inputs
had the same content as in run 10, so nothing was synthesized or laid out
again. The routed-design stage and the GDS merge ran again because their
scripts were newer than their outputs, and wrote the same design. The
checkout had the lock folder beside it, so the lock check ran as well. The
sign-off gave SIGNOFF PASS, every own sign-off script passed, and make
exited 0 after 30 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 450 s
    PASS  gatesim      24 of 24 items passed, 1466 s
    PASS  mutants      2 of 2 items passed, 1734 s
            note: survivor 108 (control): rtl/htd_seq.sv:1117: u_seq.cmd_valid is never reset
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS htd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS: 8 chains, 2271 bits each checked at the listed lengths
    check_targets: PASS, 0 of the targets above missed
    xcheck: 3014 core edges and 627 ring edges checked, 3 score beats, 0 errors

The figures are run 10's (setup +0.386 ns, hold +0.078 ns, 71.4 mW, 0.14%
static drop). Not checked: the kit's extra DRC rules and DRC density, as in
run 10.
