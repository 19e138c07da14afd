Worst paths and the lost setup margin
=====================================

Between run 7 and run 10 the sign-off's setup slack at the slow corner
fell from +0.874 to +0.386 ns and the wire length grew from 5.05 to
5.63 m, for 77 more cells. This run finds the cause and fixes it in the
flow. The RTL stays at commit 23c3654.

Runs
----

======  ===============================================================
run     what was built
======  ===============================================================
14a     ``make signoff`` in a clean checkout of commit f2151da (the RTL
        and scripts of run 11, with the lock's two new goals) on another
        machine: SIGNOFF PASS, 30 checks, with run 11's figures to the
        last digit (setup +0.38611 ns, hold +0.077778 ns, 5.6262 m,
        71.361 mW), and every own sign-off script passed
14b     run 7's layout rebuilt from commit 4834016 (``make finish``)
14c     the three fixes below, placement to finish, without the hold
        margin on the routed design
14d     as 14c with the hold margin (commit 0dd3903), with the
        sign-off's layout, timing and DRC checks (9 passed)
======  ===============================================================

Every layout was timed again with ``flow/paths.tcl`` on the flow's
extraction as corrected below, and its wires were summed by the net at the
root of each buffer tree, following buffers and inverters back to the cell
or port that drives them.

Cause
-----

The wire growth is the scan enable. Global placement is timing-driven,
and it keeps the buffers that its own electrical repair inserts. On the
9,079 scan enable pins that repair built 1,762 buffers and 0.128 m of wire
in run 7's layout, and 2,511 buffers and 0.717 m in run 10's, with the
same scripts. The tree follows where the repair's early placement put the
cells, so a netlist change of 77 cells moved it by 0.59 m, which is the
whole growth. The same repair spread one more net over the core in both
layouts: synthesis ties all 8,279 constant pins (the reset pins of the
flip-flops without a reset and the SRAMs' tied pins) to one tie cell, and
that net took about 1,670 buffers and 0.89 m of wire, 16% of all wire.

The setup loss shows on the worst path of run 14a,
``u_seq.cmd_slot[1]`` to ``g_lane[3].u_lane.issue[21]``, which spends
2.8 ns in three weak stages, each driving 130 to 172 fF from the west
column into lane 3's channel::

    6  130.3858  0.8191  0.6779  5.0843 ^ rebuffer11160/Y (sg13g2_inv_1)
    5  172.5219  1.0896  1.0995  6.1838 ^ rebuffer16304/X (sg13g2_buf_1)
    6  143.0725  0.9064  1.0001  7.1838 ^ rebuffer8317/X (sg13g2_buf_1)
                                  0.3861   slack (MET)

The flow's own timing put this path at +0.830 ns, so its repair on the
routed design had no reason to size these stages. Two things made the
flow kinder than the sign-off. The platform's RC script sets every via to
a tenth of the technology LEF's resistance (2 instead of 20 ohms on Via1
to Via4), so the flow's parasitics summed to 3.4 Mohm of resistance against
11.9 Mohm in the sign-off's, and the flow timed the slow corner at nominal
capacitance, where the sign-off takes 12% more. With both corrected, run
14a's layout times at +0.334 ns in the flow and +0.386 ns at sign-off.

The second review's new control fan-out is not the cause. The halt
register reaches the SRAM inputs with +1.455 ns and ``scr_valid`` with
+1.378 ns in run 14a, and the register-launched reset meets recovery with
+1.876 ns, so the report gives no reason to change the RTL.

Fix
---

- ``flow/parasitics.tcl`` gives the cut layers the technology LEF's
  resistance after the platform's RC script, in every stage. The routed
  stages read the extraction at 1.12 times its capacitance in the slow
  scenes and 0.88 times in the fast ones, as the sign-off's corners do.
- ``flow/fanout.tcl`` runs after the first placement. Each net that a tie
  cell drives to more than eight pins gets one tie cell for each group of
  at most eight nearby pins, and the scan enable drives a tree of buffers,
  each at the centre of the eight pins or buffers that it drives. The
  groups come from halving the wider side of their box. The placer's
  repair is kept off both nets until then.
- The routed-design stage counts hold below the repair's margin of 0.1 ns
  as a miss, since the estimates before routing hid it: in run 14c the
  fast corner's hold was +0.039 ns into an SRAM's data input. In run 14d
  the stage rerouted 2,024 nets and hold rose to +0.130 ns in the flow.

Results
-------

=====================================  =========  =========  =========
figure                                 14b        14a        14d
                                       (run 7)    (run 11)
=====================================  =========  =========  =========
wire length                            5.046 m    5.626 m    4.174 m
scan enable tree wire, buffers         0.128 m,   0.717 m,   0.122 m,
                                       1,762      2,511      1,622
constant pins' wire, tie cells         0.888 m,   0.896 m,   0.089 m,
                                       1          1          1,044
buffers and inverters in the DEF       --         16,744     15,385
setup, flow's timing as it was         +1.001     +0.786     --
setup, flow's corrected timing         +0.790     +0.334     +0.946
setup, sign-off                        +0.874     +0.386     +0.991
hold (fast), sign-off                  +0.048     +0.078     +0.129
=====================================  =========  =========  =========

Run 14b's sign-off figures are run 7's. The worst path of each group
before and after, in the functional mode, late at the slow corner and
early at the fast one, from ``make paths`` on the corrected extraction:

==========================  ================================  ================================
group                       14a                               14d
==========================  ================================  ================================
register to register        +0.336 ``u_seq.cmd_slot[1]`` to   +0.946 ``u_collect.square_operand``
                            lane 3 ``issue[21]``              to ``product_high[23]``, 33 cells
SRAM read data              +1.025                            +0.992
into the SRAM inputs        +1.455, from the halt register    +2.958, from a stall replica
port inputs                 +1.192 ``scr_ready``              +1.412 ``scr_ready``
port outputs                +1.378 ``scr_valid``              +1.541 ``scr_valid``
reset recovery              +1.876                            +1.694
clock-gate enables          +1.027                            +1.748
ring to core, max delay     +5.401                            +5.188
hold, register to register  +0.124                            +0.134
hold, into the SRAM inputs  +0.079                            +0.145
hold, port inputs           +0.075 ``scan_in[0]``             +0.134 ``ring_in``
hold, port outputs          +0.136 ``scr_data[32]``           +0.167 ``ring_out``
==========================  ================================  ================================

The worst setup path is now logic depth in the squarer of the collect
unit, 33 cells long, rather than wire. In the scan shift mode every group
has over 15 ns of setup slack, and hold is no worse than in the
functional mode.

Not done
--------

Run 14c's sign-off failed its parasitics check, because each new tie cell
and buffer had its net's name, which the parasitics' name map then gave to
two objects. The cells now carry a suffix of their own. Runs 14b to 14d
were not taken through the whole sign-off; the release candidate is.
