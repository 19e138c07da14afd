Bench: bit 63 of the score beat
===============================

The interface (Score port) now defines bit 63 of every score beat as the
OR of the beat's eight threshold flags (bits 58:51), so it is zero
wherever they are. The model and the cases' expected beats carry the bit
(commit 96f41e1), and the score unit drives it through the output queue
(commit 2a69746). Release 1.3's bench failed every beat whose bit 63 was
set. This run brings the bench to the new rule, runs it at four and at
eight lanes, and shows which faults of the bit it catches.

Bench
-----

Commit 4b860d3 changes ``tb/htd_tb.sv``. Against release 1.3's bench
(commit 60488b7) it removes the check that bit 63 is zero and adds lines
only:

- Every beat seen on the port must have bit 63 equal to the OR of its
  bits 58:51. The check runs before the compare, so it also covers a
  beat that the case does not expect.
- The whole-beat compare with the model's beat now includes bit 63.
- Every expected beat of the case, reset marks aside, is held to the
  same rule when the vectors are loaded, so that a stale case fails at
  time zero.
- The compared beats are counted by their flags (none, exactly one,
  several), and each run ends with a line that gives the three counts
  and the counts that the case lists.
- A completed run fails when its case lists beats of a count and the run
  compared none of that count.

The line at the end of a run reads, for ``smoke``::

    flags: 139 compared beats with no flag, 4 with one, 9 with several (139, 4 and 9 listed)

The cases mark a core reset with 8000000000000001 and end with a line of
all F. Neither can be a real beat. The first has bit 63 set with bits
58:51 clear, which the rule forbids, and bit 0 set with statistics valid
at 0. All F needs statistics valid (bit 60) and resynchronized (bit 62)
in the same beat. The resynchronized bit marks the first beat after a
reset or a framing error, and the block that holds that beat is scored
with no statistics (interface, Sample port and Registers).

Counts
------

``make bench`` and ``make bench-lanes8`` passed all twelve runs on the
new RTL. The counts were the same at both lane counts, run by run,
because the cases and the seeds are the same:

================  ========  ========  ========  ==========================
run               no flag   one       several   listed (none, one, several)
================  ========  ========  ========  ==========================
``smoke``         139       4         9         139, 4, 9
``workload``      280       143       89        280, 143, 89
``reset_core``    517       14        6         520, 14, 6
``reset_ring``    144       13        11        144, 13, 11
``frame_eop``     276       4         4         276, 4, 4
``frame_eob``     413       9         8         413, 9, 8
``reload``        190       45        37        190, 45, 37
``bright``        287       54        59        287, 54, 59
``flat``          139       135       126       139, 135, 126
``scale``         309       38        53        309, 38, 53
``commit_lock``   191       43        38        191, 43, 38
``ring_busy``     239       93        68        239, 93, 68
sum, 4 lanes      3,124     595       508       3,127, 595, 508
sum, 8 lanes      3,124     595       508       3,127, 595, 508
================  ========  ========  ========  ==========================

The three beats of ``reset_core`` that were listed and not compared are
the beats that its core resets cut off. The workload gave 54,055 block
cycles at four lanes and 30,705 at eight, as before.

Faults of bit 63
----------------

Each fault was built into a copy of the RTL outside the repository, with
the other RTL files as committed, and run with ``smoke``.

Release 1.3's score unit (bit 63 tied to 0)
    ``smoke`` fails at the first flagged beat::

        ERROR [750652 ns] score beat 130: bit 63 is 0 with flags 01000001, it must be their OR (12080001b10001f5)
        ERROR [750652 ns] score beat 130 (tests/cases/smoke.out.hex line 131): expected 92080001b10001f5, seen 12080001b10001f5

Bit 63 of the head register stuck at 0
    Planted in the output queue, where the head register loads the beat
    or the spare. ``smoke`` fails with the same lines as above.

Bit 63 as the OR of bits 57:51
    ``smoke`` passes, and so do the other eleven runs. No case has a
    beat whose only flag is flag 7 (bit 58), because the generator puts
    target 7's threshold at the 0.99 quantile of its scores and the
    pixels above it flag other targets as well. A copy of ``smoke``
    written by the generator outside the repository with target 7's
    threshold at the 0.60 quantile has 5 such beats. The committed
    RTL passes it, and the fault fails it::

        ERROR [747660 ns] score beat 129: bit 63 is 0 with flags 10000000, it must be their OR (14070000c700012b)
        ERROR [747660 ns] score beat 129 (tests/cases/smoke.out.hex line 130): expected 94070000c700012b, seen 14070000c700012b

    The bench's check is therefore sound, but the committed cases cannot
    reach this fault. The cases were not changed in this run.

Release 1.3's cases with the new bench
    The expected beats of release 1.3 carry bit 63 at 0 with flags set.
    ``smoke`` fails at load time, 13 times, for example::

        ERROR [0 ns] tests/cases/smoke.out.hex line 131: bit 63 of 12080001b10001f5 is not the OR of its flags

Flags cleared in every beat with more than one
    Planted where the score unit assembles the beat, with bit 63 still
    the OR of the flags, and run with the error limit raised so that
    ``smoke`` completes. The rule holds on every beat, the compare fails
    9 times, and the flag count check fails at the end::

        ERROR [750652 ns] score beat 130 (tests/cases/smoke.out.hex line 131): expected 92080001b10001f5, seen 10000001b10001f5
        ERROR [889932 ns] tests/cases/smoke.out.hex lists 9 beats with several flags, none was seen and compared
        flags: 148 compared beats with no flag, 4 with one, 0 with several (139, 4 and 9 listed)

Sign-off
--------

The sign-off's bench, coverage and mutants were run on the new bench and
RTL at ``htd`` in this run, and at ``htd8`` within release 1.4's
sign-off (run 34b), whose bench and RTL are the same. At ``htd`` all three
passed::

    PASS  bench        16 of 16 items passed, 1168 s
    PASS  coverage     3 of 3 items passed, 1204 s
    PASS  mutants      2 of 2 items passed, 4824 s
            note: survivor 25 (all): rtl/htd_collect.sv:362: u_collect.square_last stuck at 1
            note: survivor 28 (all): rtl/htd_seq.sv:1023: u_seq.root_table[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)
            note: survivor 105 (control): rtl/htd_seq.sv:1138: u_seq.cmd_valid is never reset

At ``htd8`` all three passed, with the four survivors of run 27::

    PASS  coverage     3 of 3 items passed, 1933 s
    PASS  bench        16 of 16 items passed, 2135 s
    PASS  mutants      2 of 2 items passed, 4324 s
            note: survivor 22 (all): rtl/htd_collect.sv:362: u_collect.square_last stuck at 1
            note: survivor 24 (all): rtl/htd_seq.sv:1023: u_seq.root_table[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)
            note: survivor 106 (control): rtl/htd_lane.sv:620: 'sum.result.emit || sum.result.write' stuck at 1, in the logic of g_lane[6].u_lane.u_value_gate.enable
            note: survivor 108 (control): rtl/htd_seq.sv:1138: u_seq.cmd_valid is never reset

=====================  ====================  ====================  ====================
figure                 ``htd``, run 27       ``htd``, this run     ``htd8``, run 34b
=====================  ====================  ====================  ====================
lines                  99.5%                 99.5% (1,380 of       99.4% (1,378 of
                                             1,387)                1,387)
branches               96.8%                 96.8% (516 of 533)    96.2% (512 of 532)
mutants, all           28 of 30              28 of 30              28 of 30
mutants, control       19 of 20              19 of 20              18 of 20
bench runs             --                    138 s                 76 s
=====================  ====================  ====================  ====================

The survivors at ``htd`` are the three of run 27, and at ``htd8`` the
four of run 27, so the change adds none (runs 24 and 32 give what each
turned out to be).

Commands
--------

On CPUs 11 and 12 of a machine shared with other runs::

    make bench BENCH_CPUS=11,12
    make bench-lanes8 BENCH_CPUS=11,12 BENCH_JOBS=1
    make bench-one BENCH_DIR=<scratch> BENCH_RTL="<RTL with the copy of htd_score.sv>" BENCH_OPTIMIZE= BENCH_CPUS=11,12 TEST=smoke
    make bench BENCH_DIR=<scratch> BENCH_RTL="<RTL with the OR of bits 57:51>" BENCH_OPTIMIZE= BENCH_CPUS=11,12
    <scratch>/obj/htd_tb +test=smoke +seed=1 +error_limit=100000 +period_ns=8.333
    signoff run signoff/htd.toml --only bench,coverage,mutants -j 2 --out build/signoff/htd_fn

What failed or was not checked
------------------------------

- Bit 63 formed from bits 57:51 passes all twelve runs, because no
  committed case has a beat whose only flag is flag 7. Flag 3 is the
  only flag on 2 beats of all the cases (``reset_core`` and
  ``reset_ring``), so an OR that leaves out bit 54 rests on those two (by
  counting the expected beats, not run). The cases come from the
  generator, and a case or threshold that leaves each flag alone on
  some pixels is still to be added.
- The flag count check counts a beat by the flags seen. Every beat that
  a case lists is compared unless a core reset cuts it off, so the check
  can fail on its own only when a reset cuts every beat of one count.
  Otherwise it fails together with the compare, as it did above.
- The counts are the same at both lane counts, because the cases and
  seeds are. The eight-lane runs add no flag pattern of their own.
- The rule is checked against the flags of the same beat. A fault that
  clears a flag and bit 63 together keeps the rule and is caught only
  by the compare with the model.
- The beat description in the error messages still calls bit 63
  ``top``, to keep the change to added lines.
- The faults were planted by hand. The sign-off's draw at ``htd`` has
  no mutant in the assembly of bit 63.
- Every run shared its two CPUs with the other runs listed here, so
  the run times are not comparable with earlier records.
