Bench: flag 7 alone
===================

Bit 63 of the score beat is the OR of the eight threshold flags (bits
58:51). Run 30 found that the bench checks the rule on every beat, but
that no committed case has a beat whose only flag is flag 7, so a bit 63
formed from bits 57:51 passed all twelve runs. This run adds a case in
which every flag stands alone on some beat, shows that the fault fails it
at four and at eight lanes, and runs the sign-off's mutants again at both
levels. The RTL is unchanged.

Cause
-----

The generator sets each target's threshold at a fixed quantile of its own
scores. Target 7's threshold sits at the 0.99 quantile, and the pixels
above it flag other targets as well. Counted over the expected beats of
the twelve cases, the beats with a single flag were:

======  ===  ===  ===  ===  ===  ===  ===  ===
flag    0    1    2    3    4    5    6    7
======  ===  ===  ===  ===  ===  ===  ===  ===
beats   16   23   269  2    210  26   49   0
======  ===  ===  ===  ===  ===  ===  ===  ===

Fix
---

The new case ``lone_flags`` (commit 92fc52c) sends a block with no
statistics, which carries the configuration, and a short block of 40
pixels, with every threshold at the 0.80 quantile of its target's scores.
Each flag is then the only flag of some beat, flag 7 of three. The
generator stops when a flag is never alone, and the twelve other cases
regenerate unchanged.

The bench (commit c60a441) adds lines only. Every run counts, for each
flag, the compared and the listed beats on which it stands alone and
prints them. ``lone_flags`` fails unless each of the eight flags is the
only flag of at least one compared beat. For ``lone_flags`` the run ends
with::

    flags: 136 compared beats with no flag, 13 with one, 19 with several (136, 13 and 19 listed)
    lone flags 0 to 7: 2 2 2 1 1 1 1 3 compared beats (2 2 2 1 1 1 1 3 listed)
    BENCH PASS

The sign-off takes at most twelve runs from design.json's bench list,
which already holds twelve, so the case was not added there. It runs
instead as an extra bench in ``signoff/htd.toml`` and ``signoff/htd8.toml``,
which the mutant and coverage checks count and a release does not. ``make
bench``, ``make bench-lanes8`` and the gate check targets add it to the
twelve runs. ``make bench-fault-flag7`` (commit db9e509) builds the bench at
both lane counts on a copy of the score unit with bit 63 formed from bits
57:51, and fails unless ``lone_flags`` fails on a beat with flag 7 alone.

Results
-------

The committed RTL passed all thirteen runs at four and at eight lanes,
in ``make bench`` and ``make bench-lanes8`` and in the gate check builds
(``make bench-gates`` and ``make bench-gates-lanes8``, 0 of 13 runs failed
and no unexplained change at either lane count).
On the copy with bit 63 formed from bits 57:51, ``lone_flags`` failed at
both lane counts, and the twelve other runs passed, as run 30 had
reported. At four lanes::

    bench: test=ring_busy,seed=12       pass    14.6 s
    bench: test=lone_flags,seed=13      FAIL     7.1 s  (build/bench-flag7/logs/test=lone_flags,seed=13.log)
    ERROR [776295 ns] score beat 149: bit 63 is 0 with flags 10000000, it must be their OR (1404000039000137)
    ERROR [776295 ns] score beat 149 (tests/cases/lone_flags.out.hex line 150): expected 9404000039000137, seen 1404000039000137
    bench: 1 of 13 runs failed

At eight lanes the same beats fail at 732700 ns. ``make
bench-fault-flag7`` reported the fault as caught at both lane counts. With
its binaries pointed at copies of the unchanged bench it stopped with::

    bench: FAULT NOT DETECTED, lone_flags did not fail on flag 7 alone with bit 63 from bits 57:51 (build/nofault4/logs/test=lone_flags,seed=13.log)

Each of the seven faults that leave one of bits 57:51 out of bit 63 was
built in the same way at four lanes only, and ``lone_flags`` failed on
each at a beat whose only flag is the one left out, for example::

    ERROR [779287 ns] score beat 150: bit 63 is 0 with flags 00000001, it must be their OR (100800009e0001c6)
    ERROR [755285 ns] score beat 142: bit 63 is 0 with flags 00001000, it must be their OR (10450000c60000f0)

A copy of ``lone_flags`` written with the other cases' quantiles, run
outside the repository on the committed RTL, failed the new check::

    ERROR [910844 ns] lone_flags: no compared beat has flag 3 as its only flag (0 listed)
    ERROR [910844 ns] lone_flags: no compared beat has flag 5 as its only flag (0 listed)
    ERROR [910844 ns] lone_flags: no compared beat has flag 7 as its only flag (0 listed)

=========================================  ==================  ==================
figure                                     before (run 30)     this run
=========================================  ==================  ==================
cases with flag 7 alone on a beat          0 of 12             1 of 13
beats with flag 7 alone                    0                   3
beats with flag 3 alone                    2                   3
bit 63 from bits 57:51, four lanes         12 of 12 pass       1 of 13 fails
bit 63 from bits 57:51, eight lanes        12 of 12 pass       1 of 13 fails
one of bits 57:51 left out, four lanes     not run             lone_flags fails
                                                               on each of seven
=========================================  ==================  ==================

Sign-off mutants
----------------

Both checks ran with the extra bench. At ``htd``::

    PASS  mutants      2 of 2 items passed, 1191 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 25 (all): rtl/htd_collect.sv:362: u_collect.square_last stuck at 1
            note: survivor 28 (all): rtl/htd_seq.sv:1023: u_seq.root_table[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 105 (control): rtl/htd_seq.sv:1138: u_seq.cmd_valid is never reset

At ``htd8``::

    PASS  mutants      2 of 2 items passed, 1181 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 22 (all): rtl/htd_collect.sv:362: u_collect.square_last stuck at 1
            note: survivor 24 (all): rtl/htd_seq.sv:1023: u_seq.root_table[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 106 (control): rtl/htd_lane.sv:620: 'sum.result.emit || sum.result.write' stuck at 1, in the logic of g_lane[6].u_lane.u_value_gate.enable
            note: survivor 108 (control): rtl/htd_seq.sv:1138: u_seq.cmd_valid is never reset

Each run took about 20 minutes on four CPUs (1,193 s and 1,183 s) with a
peak of at most 1.24 GB for its whole process tree (``scripts/peak_memory.sh``).

======================  ==================  ==================  ==================  ==================
figure                  ``htd``, run 30     ``htd``, this run   ``htd8``, run 34b   ``htd8``, this run
======================  ==================  ==================  ==================  ==================
mutants, all            28 of 30            28 of 30            28 of 30            28 of 30
mutants, control        19 of 20            19 of 20            18 of 20            18 of 20
======================  ==================  ==================  ==================  ==================

The survivors are those of run 30 at both levels. No mutant of either
draw lies in the assembly of bit 63, and none was first caught by
``lone_flags``, so the new case moves neither bar.

Commands
--------

On four CPUs of a machine shared with other runs::

    python3 model/gen_cases.py
    make bench-one TEST=lone_flags SEED=13 BENCH_CPUS=0-3 BENCH_JOBS=4
    make bench-fault-flag7 BENCH_CPUS=0-3 BENCH_JOBS=2
    make bench BENCH_DIR=build/bench-flag7 BENCH_RTL="<RTL with the copy of htd_score.sv>" BENCH_CPUS=0-3
    make bench-lanes8 BENCH8_DIR=build/bench-flag7-lanes8 BENCH8_RTL="<the same, with the eight-lane top>" BENCH_CPUS=0-3
    make bench-fault-flag7 BENCH_FLAG7_BINARY=<copy of build/bench/obj/htd_tb> BENCH_FLAG7_8_BINARY=<copy of build/bench8/obj/htd_tb>
    make bench-one BENCH_DIR=<scratch> BENCH_RTL="<RTL with bit k left out of bit 63>" BENCH_OPTIMIZE= \
        BENCH_CPUS=0-3 BENCH_JOBS=2 TEST=lone_flags SEED=13      # k from 51 to 57
    make bench BENCH_CPUS=0-3
    make bench-lanes8 BENCH_CPUS=0-3 BENCH_JOBS=2
    make bench-gates BENCH_CPUS=0-1 BENCH_JOBS=2
    make bench-gates-lanes8 BENCH_CPUS=2-3 BENCH_JOBS=2
    signoff run signoff/htd.toml --only mutants --out build/signoff/htd_mutants -j 4
    signoff run signoff/htd8.toml --only mutants --out build/signoff/htd8_mutants -j 4

What failed or was not checked
------------------------------

- ``lone_flags`` is not in design.json's bench list, so the sign-off's
  bench and gate simulation do not run it, and the mutant check's figure
  at a release rests on the twelve runs alone.
- Flags 3 to 6 stand alone on one beat each of ``lone_flags``. The
  faults that leave out one of bits 57:51 were run at four lanes only,
  by hand, and with ``lone_flags`` alone.
- The sign-off's coverage check was not run with the extra bench. Its
  design check passed at both levels (14 of 14 items), and ``signoff
  lock`` passed.
- Every run shared its four CPUs with the mutant checks, so the run
  times are not comparable with earlier records.

Release 2.0 (commit bb95bd7) carries the case and the fault target, and
its sign-off's mutant bars at both levels are run 40's.
