Cases of the second review
==========================

A second review of the plan worked six cases through it (rows S1 to S6 of
the design review). Each was first turned into a bench check, an assertion
or a case of the model, and run on the frozen RTL of commit 35d0621 with
the new bench (commit f680ae5) and the new cases (commit f69752a). The
bench runs are the sign-off's twelve, and the first failing line of each is
given.

==============  ======  ====================================================
bench run       result  first failure on the frozen RTL
==============  ======  ====================================================
smoke           fail    ring response to read status: expected 90a0004c1,
                        seen 90a0000c1
workload        fail    read status: expected 90a0004e1, seen 90a0000e1
reset_core      fail    threshold write in progress at a core reset:
                        expected d00000001 (core in reset), seen d00000000
reset_ring      fail    read status after a ring reset: expected
                        90a0004e1, seen 90a0000e1
frame_eop       pass
frame_eob       fail    read status: expected 90a0004e1, seen 90a0000e1
reload          pass
bright          fail    read status: expected 90a000501, seen 90a000101
flat            fail    read status: expected 90a000403, seen 90a000003
scale           fail    read status: expected 90a0004a1, seen 90a0000a1
commit_lock     fail    write signature 3 band 0 (locked): expected
                        c60000004, seen 860000000
ring_busy       fail    write signature 0 band 12 after an overrun:
                        expected c0c000008, seen 80c000000
==============  ======  ====================================================

Most first failures are status bit 10 (targets valid), which the frozen
RTL lacks. With the error limit raised, each case showed on its own:

* S1: the assertion that no SRAM enable is on while the core reset is low,
  or in the two edges before it falls, added to a copy of the frozen RTL,
  fired in ``reset_core`` on four of four seeds.
* S2: all 32 signature writes after the commit were executed.
* S3: no overrun was refused, and in the stall window the first signature
  write got no response within 16 ring cycles, so the next response was
  garbled.
* S4: a loading write 400 cycles after the block's last score beat changed
  every beat of the next block. A sweep of that delay changed them for
  delays up to 703 cycles and not from 727 on, which places the finalize
  where the schedule puts it.
* S5: the blocks after a reset timed into the commit copy had nonzero
  matched-filter fields.
* S6: ``frame_eob`` failed only on the status read. Its block ended by
  ``smp_eob`` on the 127th pixel was followed by a block accepted whole, as
  the interface already specified.

Fix
---

The RTL changes are in commits 7c93c3d, f66cc1a and 23c3654, and the
specification gives their reasons (Clocks, resets and modes; Interface,
Resets and Configuration ring). The core reset port is now synchronized on
both edges, a register named ``halt`` closes the ports and the SRAM
enables, and a register-launched reset clears the core two edges later.
Every ring frame is answered in bounded time, with a refused bit and a
reason. Signature writes are refused while a commit is pending, the
loading register is copied at the start of each factor update, and a core
reset clears targets valid, which only a complete commit copy sets again.

One more change came from the bench. With the reset now taking effect a
few edges after ``rst_n`` falls, a frame whose update landed just before
the reset was executed and answered as executed. The ring raises no
acknowledge once the reset is sampled, and the interface now says that a
frame cut by a core reset is answered either way, since the reset then
sets every register to its reset value.

Result
------

On the RTL of commit 23c3654 every bench run passed, and the sign-off's
function checks gave (run 9, ``signoff run --only
lock,design,bench,coverage,mutants`` on commit 755170b)::

    PASS  bench        16 of 16 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 376 s
            note: survivor 108 (control): rtl/htd_seq.sv:1117: u_seq.cmd_valid is never reset

================================  =============  ==============
figure                            run 8          run 9
================================  =============  ==============
bench runs                        10             12
simulated time of all runs        not recorded   33.9 s
line coverage                     99.78%         99.78%
branch coverage                   98.53%         98.38%
mutants, all                      30 of 30       30 of 30
mutants, control                  19 of 20       19 of 20
================================  =============  ==============

Not checked here: layout and timing, which run 10 covers. The delays that
time the reset into the commit copy (24 cycles) and the loading write into
the finalize (400 cycles) come from the schedule and the sweep above, and
were not run at eight lanes. In ``ring_busy`` the stall window gave one or
two busy refusals, so a change of the pixel time could leave it with none,
and the run would then fail.
