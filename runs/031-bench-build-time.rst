Bench build time
================

``make bench`` built its simulator in 10 to 11 minutes, while the
sign-off's own build of the same bench took about one and a half. Every
change to the RTL or the testbench waited that long before its first run.
This run finds the cause in the bench's build steps and cuts the build to
under two minutes. The RTL, the testbench and their checks are unchanged,
and only ``tb/bench.mk`` changes (commit 0299b36).

Cause
-----

Verilator inlines every task and function that the testbench calls into
the coroutine of its initial block. The 1,717 lines of the testbench
become one C++ function of 101,741 lines, which takes up the generated
file ``Vhtd_tb___024root__0.cpp`` beside three small functions. Its
variable names count 1,462 inlined copies of 38 tasks and functions, among
them 560 of ``fail``, 180 of ``release_hold`` and 69 of ``ring_run``. The
bench compiled every file of the model at -O2 (run 12), and the build
waited on this one file. Its log at four lanes gives::

    - Verilator: Walltime 601.019 s (elab=0.154, cvt=4.025, bld=596.215); cpu 4.803 s on 2 threads; allocated 100.387 MB

The other 16 objects were done about 75 s after the precompiled header,
and the coroutine's object came 8.5 minutes after them. g++ alone on that
file, on one CPU, took these times. The passes are from ``-ftime-report``,
in g++'s own names:

==================  ========  ==================================================
options             time (s)  largest passes
==================  ========  ==================================================
-O2 (before)        626       tree SSA incremental 162 s, ipa cp 129 s,
                              backwards jump threading 82 s
-O1                 340       tree SSA incremental 160 s
-Og                 266       tree SSA incremental 143 s
-O1 -fno-inline     107-123   tree eh 30 s
-O0                 65        not measured
==================  ========  ==================================================

The SSA update is the cost of inlining calls into so large a function,
since it drops out of the list with -fno-inline, and it is as long at -O1
and -Og as at -O2. With the early inliner off, -O1 and -O2 (the latter also
without ipa cp and jump threading) had not finished after about 4 minutes,
and neither had -O1 with a zero growth limit for large functions. Only -O0
brings the file below the time of the rest of the build.

The sign-off's own build of the same bench (``signoff run --only bench``
on the same two CPUs) took about 90 s. Its compile command sets
``OPT_FAST=-O1``, and its list of generated classes puts the two long
coroutines among the slow classes, which get no optimization option, so it
compiles them at -O0 too.

Fix
---

The bench now runs Verilator without its build step and then Verilator's
own makefile. The generated files whose functions all belong to the
testbench's initial processes are compiled at -O0, and every other file at
-O2 as before. At both lane counts these are ``Vhtd_tb___024root__0.cpp``
and ``Vhtd_tb___024root__1.cpp``, whose 11,183 lines hold the forked
processes of the initial block. The build prints them::

    bench: compiling the testbench's processes (Vhtd_tb___024root__0.o Vhtd_tb___024root__1.o) at -O0

Two details of the makefile matter. The precompiled header is made at the
design's level, and g++ refuses it at -O0 and then fails, because no plain
header has the name it falls back on::

    cc1plus: error: one or more PCH files were found, but they were invalid
    <command-line>: fatal error: Vhtd_tb__pch.h.fast: No such file or directory

The two objects therefore include the plain header. Make also passes a
target's variables on to its prerequisites, and the precompiled header is
a prerequisite of every fast object. A small test makefile built the shared
prerequisite at -O0 as soon as such an object was reached first, so the
settings are private to the two objects.

A design function that lands in one of these files keeps the file at -O2.
The build is then slow but the model unchanged, and the line above shows
it. The builds of ``make bench-reset-edge``, ``make bench-gates`` and
``make bench-gates-lanes8`` use the same steps at Verilator's default
-Os, with their process files at -O0.

The testbench's own code runs slower at -O0. ``perf`` on the workload run
at four lanes put 6.0% and 6.7% of the samples outside the design's
functions before, in the testbench's coroutines and in the library's
scheduling and shared-pointer code, and 14.5% and 13.6% after. The
design's objects are the same in both binaries, so that is about 9% more
processor time for the same work. -O1 -fno-inline on the same two files
gave 12.0% and was not taken. The run times below are far noisier than
that on this machine. ``reset_core`` at eight lanes took 9.6 s before and
19.9 s after in the interleaved runs, and 14.8 s before and 11.1 s after
when it was profiled on one CPU a few minutes later.

Results
-------

The builds ran from an empty folder on CPUs 12 and 13 with two jobs, each
alone on those CPUs, and the times are wall times. The interleaved runs
ran every run with the old and the new binary in the order old, new, new,
old, and give the simulator's processor time for one set of twelve.

==================================================  ==================  ==================
figure                                              before (8aef925)    after (0299b36)
==================================================  ==================  ==================
build, four lanes (``make bench-build``)            602 s               87 s
build, eight lanes                                  667 s               110 s
twelve runs, four lanes (``make bench``)            105 s               121 s
twelve runs, eight lanes (``make bench-lanes8``)    84 s                110 s
twelve runs, interleaved, four lanes                98 s                112 s
twelve runs, interleaved, eight lanes               91 s                110 s
runs passed, four and eight lanes                   12 and 12           12 and 12
block cycles, four and eight lanes                  54,055 and 30,705   54,055 and 30,705
largest process of a build                          1.53 GB             1.20 GB
peak of a build, all processes                      1.67 GB (8 lanes)   1.22 GB
``smoke`` with beat bit 63 stuck at 0               fails, 20 errors    fails, 20 errors
==================================================  ==================  ==================

Every log of the twelve runs is the same before and after at both lane
counts, but for the simulator's closing report. The flag counts printed at
each run's end are the same at four and at eight lanes:

=======================  =======  =======  ========
run                      no flag  one      several
=======================  =======  =======  ========
``smoke``                139      4        9
``workload``             280      143      89
``reset_core``           517      14       6
``reset_ring``           144      13       11
``frame_eop``            276      4        4
``frame_eob``            413      9        8
``reload``               190      45       37
``bright``               287      54       59
``flat``                 139      135      126
``scale``                309      38       53
``commit_lock``          191      43       38
``ring_busy``            239      93       68
=======================  =======  =======  ========

``reset_core`` lists 520 beats with no flag, as before, and compares 517
of them.

Checks
------

A copy of the RTL outside the repository, with ``assign beat[63] = 1'b0;``
in place of the OR of the flags in the score unit, was built with the old
and with the new makefile, and ``smoke`` failed in both with the same log,
20 errors, starting with::

    ERROR [750652 ns] score beat 130: bit 63 is 0 with flags 01000001, it must be their OR (12080001b10001f5)
    ERROR [750652 ns] score beat 130 (tests/cases/smoke.out.hex line 131): expected 92080001b10001f5, seen 12080001b10001f5

The target fails when either step of the build fails, and leaves no
binary. An RTL copy without the semicolon of the same line stopped
Verilator::

    %Error: .../broken/rtl/htd_score.sv:176:3: syntax error, unexpected logic, expecting ',' or ';'
    make: *** [tb/bench.mk:67: build/broken-rtl/obj/htd_tb] Error 1

and an unknown compiler option stopped the compile step::

    c++: error: unrecognized command-line option '-fno-such-option'
    make: *** [tb/bench.mk:67: build/broken-cxx/obj/htd_tb] Error 1

The other targets that share the build passed with the new makefile.
``make bench-reset-edge`` built in 75 s, and its run passed with both
lines of the check::

    bench: [122 ns] reset edge: the first ring reset fell
    bench: [163 ns] reset edge: the first core reset fell at clk edge 20 and set the ring block flag before the next edge

``make bench-gates`` built in 92 s and ``make bench-gates-lanes8`` in
86 s. Both passed the twelve runs (132 s and 143 s), with 40 and 72 gate
check lines a run and 0 unexplained changes in all 1,344 lines, and their
workload runs gave 54,055 and 30,705 block cycles.

Commands
--------

The commands, from the checkout, and from an export of commit 8aef925 for
the old makefile::

    make bench-build BENCH_CPUS=12,13 BENCH_JOBS=2
    make bench BENCH_CPUS=12,13 BENCH_JOBS=2
    make build/bench8/obj/htd_tb BENCH_CPUS=12,13 BENCH_JOBS=2
    make bench-lanes8 BENCH_CPUS=12,13 BENCH_JOBS=2
    make bench-one BENCH_DIR=build/mutant-new BENCH_RTL="<copy with bit 63 at 0>" BENCH_CPUS=12,13 BENCH_JOBS=2
    make bench-one BENCH_DIR=build/mutant-old BENCH_RTL="<copy with bit 63 at 0>" BENCH_CPUS=12,13 BENCH_JOBS=2
    make bench BENCH_DIR=build/broken-rtl BENCH_RTL="<copy without the semicolon>" BENCH_CPUS=12,13 BENCH_JOBS=2
    make bench BENCH_DIR=build/broken-cxx BENCH_CXX_OPTIMIZE="OPT_FAST=-O2 OPT_GLOBAL=-fno-such-option" BENCH_CPUS=12,13 BENCH_JOBS=2
    make bench-reset-edge BENCH_CPUS=12,13 BENCH_JOBS=2
    make bench-gates BENCH_CPUS=12,13 BENCH_JOBS=2
    make bench-gates-lanes8 BENCH_CPUS=12,13 BENCH_JOBS=2
    taskset -c 12,13 signoff run signoff/htd.toml --only bench --out build/signoff/bench-own -j 2
    perf record -e cpu-clock -F 999 build/bench/obj/htd_tb +test=workload +seed=2 +period_ns=8.333

The g++ times come from the compile line of the old build log, run by hand
on one CPU with the option changed and ``-ftime-report`` added.

What failed or was not checked
------------------------------

- The build took 10 to 11 minutes here, not the 17 to 20 seen in
  earlier builds, and the difference was not looked into. Each build was
  timed once.
- The testbench's code at -O0 costs about 9% of the runs' processor time
  by the profile. The timed runs varied by nearly a factor of two for the
  same run and binary on this machine, which was shared with other jobs,
  so the 15% and 31% longer make runs above are not a measure of that
  cost.
- The edge and gate check builds were not timed with the old makefile.
- A design file that shares a generated file with the processes would
  keep the slow build, and nothing fails then. It was not seen here.
- When Verilator stops, the target prints the last 40 lines of its log,
  which hold only warnings about the kit's specify blocks. The error is in
  the first lines of ``build.log``.
- Verilator's option to keep a task out of line exists only as a comment
  in the source. Its configuration-file form is refused (``Unsupported:
  no_inline for tasks``), and the testbench was not changed to try it.
- The sign-off's own bench, coverage and mutants were run only as the one
  ``--only bench`` run above, which does not use ``tb/bench.mk``.
