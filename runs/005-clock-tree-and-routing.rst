Clock tree and routing
======================

These runs take the four-lane placement of RTL commit 35d0621 through the clock
tree, routing, the ECO stage and the finish to a GDS (``make gds``). Every
stage after placement times both modes, ``func`` and ``scan_shift``, at the
slow and at the fast corner in one session, and repairs setup and hold at all
four scenes. Hold is repaired with 0.1 ns in hand, which the SRAM inputs need.

Run 5a used the placement from before commit 9caca36, run 5b the placement
that keeps the synthesized logic, both with the stage scripts of commit
524f5be. Run 5c adds commit 69f1c00, in which the repairs after placement keep
the synthesized logic too, and run 5d keeps a fifth of each slew and load
limit in hand in the repair at global route.

Clock tree
----------

Each SRAM hangs on a clock net of its own (``bank_clock[N]``) together with its
bank's two clock gates, so that the read register behind the port gate is
clocked a gate and a subtree after the SRAM. The tree builder balances the
bank's registers against the rest of the tree, so the SRAM's clock pins come
early by that much. The read keeps its 6.6 ns, and the port registers that
launch into the SRAM inputs gain the same time against its hold. The stage
stops if any read register is clocked ahead of its SRAM. In runs 5c and 5d,
at the slow corner:

================ ========= ========= ==================
Bank             SRAM (ns) Read (ns) Read after SRAM
================ ========= ========= ==================
``g_bank[0]``    1.748     1.972     0.223
``g_bank[1]``    1.762     1.992     0.230
``g_bank[2]``    1.701     1.963     0.262
``g_bank[3]``    1.730     2.017     0.288
``g_bank[4]``    1.698     1.964     0.266
``g_bank[5]``    1.733     1.969     0.236
``g_bank[6]``    1.727     2.015     0.288
``g_bank[7]``    1.706     1.964     0.258
================ ========= ========= ==================

The tree of ``clk`` has 1,947 buffers, leaves of at most 8 sinks, latencies of
1.60 to 1.94 ns and 345 ps of skew; ``ring_clk`` has 12 buffers and 4 ps. Hold
repair added 668 cells, most of them delay cells at the SRAM inputs and on
scan paths. The scan enable keeps the tree of buffers and inverters that
placement gave it (1,579 cells, 16 levels, 8 loads a net at most).

Routing
-------

The global router keeps 65% of Metal1 and Metal2, 50% of Metal3 and 15% of the
layers above from its routes. No gcell edge is short of tracks in any run, but
the placement of run 5a asked for more than detailed routing can fill on 8.7%
of the die, up to 132% near (821, 533) um, and its detailed route started
from 42,223 markers and took 349 s. The placement that keeps the synthesized
logic asked for 107% at most, on 0.2% of the die, and routed in 38 to 101 s.

==================================== ========= ========= ========= =========
Run                                  5a        5b        5c        5d
==================================== ========= ========= ========= =========
setup after the tree (ns)            +0.982    +0.973    +0.973    +0.973
hold after the tree, fast (ns)       +0.100    +0.100    +0.100    +0.100
setup at global route, repaired (ns) +0.858    +0.844    +1.016    +1.016
hold at global route, repaired (ns)  +0.082    +0.100    +0.095    +0.100
die above 100% at global route       8.7%      0.3%      0.2%      0.2%
first detailed-route markers         42,223    31,433    30,829    30,940
detailed route (s)                   349       38        101       54
router markers, antenna violations   0, 0      0, 0      0, 0      0, 0
setup, extracted (ns)                +0.921    +0.868    +1.009    +1.001
hold, extracted, fast (ns)           +0.082    +0.071    +0.059    +0.056
hold, extracted, slow (ns)           +0.189    +0.183    +0.208    +0.205
cell area (um2)                      2,210,983 2,200,913 2,206,407 2,207,149
==================================== ========= ========= ========= =========

Run 5a left four buffers over their 0.30 pF load limit after routing (up to
0.34 pF); the ECO stage cleared them in one routed round. Runs 5b and 5c left
nothing for it to repair. Antenna violations at global route (207 in run 5b)
were all cured by the detailed router's jumpers.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` passed on the GDS of run 5b:
setup +0.751 ns at the slow corner (a lane accumulator,
``g_lane[0].u_lane.multiply[4]`` to ``g_accumulator[2].value[39]``), hold
+0.053 ns at the fast corner (``g_bank[3].u_bank.sig_address_q[3]`` to the
SRAM's ``B_ADDR[3]``), clock skew 0.241 ns, port skew 0.127 ns and a clock slew
of 62 ps.

On run 5c the same check failed electrical: three pins over their slew limit
at the slow corner, worst ``g_bank[4].u_bank.u_sig_gate.u_cell/GATE`` at
2.558 ns against 2.507 ns. A single nor3 drives that clock gate's enable over
a long net, and the flow's estimate read it about a tenth faster than
sign-off, so its repair saw nothing to do. Run 5d keeps a fifth of each slew
and load limit in hand at global route, and the check passed:

=========================== ========== ==========
Sign-off item               Run 5c     Run 5d
=========================== ========== ==========
setup, slow (ns)            --         +0.871
hold, fast (ns)             --         +0.050
hold, slow (ns)             --         +0.230
worst slew, slow (ns)       2.558      2.442
slew pins over limit        3          0
clock skew (ns)             --         0.231
port skew (ns)              --         0.132
clock slew, typical (ps)    --         63
=========================== ========== ==========

The worst setup path of run 5d runs from ``u_seq.cmd_zadd`` to
``g_lane[3].u_lane.issue[21]``, and the worst hold from
``g_bank[6].u_bank.write_address_q[6]`` to the SRAM's ``B_ADDR[6]``. The
enable of ``g_bank[4].u_bank.u_sig_gate`` still stands at 97% of its slew
limit.

Not checked
-----------

DRC, LVS, power, IR drop, equivalence and the function checks were not run on
these layouts. The scan enable's tree is the placement's electrical repair,
deeper than a balanced tree needs.
