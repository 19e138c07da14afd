Equivalence time after the setup repair
=======================================

Placement gained a setup repair after legalization in flow commit 7f351cb. On
RTL commit c0cb2c9, in a clean clone running the CI script, the equivalence
proof of the placed netlist against the RTL then ran out of its 1,800 s
budget with 16 points undecided, each the next state of a register whose cone
held 3,701 to 4,418 gates over about 245 inputs. The whole CI run took
42 minutes. The repair had rebuilt cones of logic, so the proof could no
longer follow the synthesized structure of the multipliers and squarers.

The repair now sizes cells and adds buffers but keeps the logic and its pin
order (flow commit 9caca36). On RTL commit 35d0621:

====================================== ============= ========== ==========
Placement repair                       Proof         WNS (ns)   TNS (ns)
====================================== ============= ========== ==========
rebuilding cones (c0cb2c9, CI clone)   undecided     not kept   not kept
sizing and buffering only (35d0621)    20 s, equal   +0.831     0.000
====================================== ============= ========== ==========

Before the repair the same placement stood at -0.908 ns, TNS -7.696 ns. The
global route after it left no gcell edge short of tracks, with 11.1% of the
die above what detailed routing can fill and 127% at the tightest place.

Not checked
-----------

The rebuilding repair was not rerun on RTL 35d0621, so the two rows differ in
RTL as well as in the repair; the proof time of the rebuilding repair on this
RTL is unknown.
