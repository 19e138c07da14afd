First whole sign-off
====================

The first whole run of ``signoff run signoff/htd.toml`` took the routed
layout of run 5b (RTL commit 35d0621, layout scripts of commit 524f5be)
through every check in both modes and at the slow, typical and fast
corners, with the kit's extra DRC rules included. It ran for 69 minutes
on six cores, most of them in the extra DRC rules, which run on one core.

Result
------

26 checks passed, and four failed: parasitics, power, static drop (ir)
and record.

::

    FAIL  parasitics   0 of 3 items passed, 492 s
            fail slow_1p08V_125C: 15 of 55128 loaded nets have no or partial
            parasitics (unrouted or open?): bank_clock[0], bank_clock[1], ...
    ERROR power        0 of 1 items passed, 889 s
            error run: the parasitics do not fit the layout (pin bank_clock[5]:19 not found)
    ERROR ir           0 of 1 items passed, 889 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for htd: run once with --record
    SIGNOFF FAIL htd (not signed off): 26 passed; failed: power, ir, parasitics, record

By class:

==================  ==========================================================
class               result
==================  ==========================================================
setup               pass, +0.751 ns (func, slow corner)
hold                pass, +0.053 ns (func, fast corner)
electrical          pass (slew, capacitance, fanout of 8)
clocks              pass, skew 0.241 ns, port skew 0.127 ns, clock slew 62 ps
placement, macros   pass
routing, antenna    pass, no router marker and no antenna violation
grid                pass
parasitics          fail on the 15 SRAM clock nets (see below)
power, IR drop      not measured, for the same cause
DRC                 pass, 0 violations, main and extra rules (69 minutes)
LVS                 pass
equivalence, rtl    pass
crossings           pass, 66 crossings, all listed
coverage            pass, 99.8% of lines and 98.5% of branches
mutants             pass, 30 of 30, and 19 of 20 in control logic
gate simulation     pass, 20 of 20 on both netlists
record              fail, no runs/signoff.csv yet
==================  ==========================================================

Cause and fix
-------------

The clock tree stage hangs each SRAM on a clock net of its own, and named
the buffer and its net ``bank_clock[N]``. In the parasitics a bracketed
instance name reads as a bus bit, so the nodes of those nets could not be
placed on their pins, and power and static drop, which read the same
parasitics, stopped. Commit bcc037f named them ``bank_clock_N``. The next
run (not recorded here, stopped once the fault showed) then failed to read
the final netlist at all, since a cell and a net of one name are refused by
the netlist reader, so commit 329c641 names the buffer
``bank_clock_buffer_N`` and its net ``bank_clock_N``. The record row comes
from the next whole run, which is run with ``--record``.

Nothing in the run called for an RTL change, so the RTL is frozen at commit
35d0621.

Not checked
-----------

The surviving control mutant (``u_seq.cmd_valid`` never reset) changes no
port in any cycle of the reset run, as a cycle-by-cycle trace showed, but
the sign-off's analysis did not prove it. DRC density was not checked.
