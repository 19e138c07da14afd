Setup margin at the ring frame registers
========================================

Release 1.3's sign-off (run 27) gave ``htd`` a setup slack of +0.415 ns,
against +0.935 ns in release 1.2. Its worst path runs from the halt
register ``u_rst_sync.halt`` into ``u_ring.frame_data[4]`` and spends
2.47 ns in five delay cells of the hold repair on the register's data
input. This run finds the check that asked for them, changes the scan
shift constraints, and builds the layout again from release 1.3's placed
database with and without the change. The RTL and the layout scripts are
release 1.3's.

Commands
--------

::

    FLOW_DIR=build/trial/before $(RUN_LAYOUT) flow/cts.tcl     # then route.tcl, eco.tcl, finish.tcl (29a)
    FLOW_DIR=build/trial/after $(RUN_LAYOUT) flow/cts.tcl      # the same with commit da11f89's exception (29b)
    taskset -c 8-10 signoff run <htd.toml, files on release 1.3's layout> --only slack,clocks \
        --out build/signoff/margin_trial -j 3                                                    # 29c
    taskset -c 8-10 signoff run <htd.toml, files on release 1.3's layout> \
        --only sdc,constrained,exceptions --out build/signoff/margin_trial_exceptions -j 3
    taskset -c 8-10 signoff run <htd.toml, files on 29b's layout> --only slack,clocks \
        --out build/signoff/margin_after -j 3                                                    # 29d
    taskset -c 8-10 signoff run <htd.toml, files on release 1.3's layout> --only exceptions --record \
        --out build/signoff/margin_record_htd -j 3
    taskset -c 8-10 signoff run <htd8.toml, files on release 1.3's htd8 layout> \
        --only slack,clocks,exceptions --record --out build/signoff/margin_trial_htd8 -j 3
    taskset -c 8-10 signoff run <htd.toml, files on release 1.3's layout> --early <release 1.3's placed.def> \
        --out build/signoff/margin_early -j 3
    FLOW_DIR=build/trial/alt $(RUN_LAYOUT) flow/cts.tcl        # then route.tcl, eco.tcl, finish.tcl, in a checkout
                                                               # of 60488b7 with -setup_margin 0.8 on the hold repair (29e)

Each trial folder started from a copy of release 1.3's ``placed.odb``,
and ``RUN_LAYOUT`` is the Makefile's command (``tools/tools.mk``) with 3
threads on CPUs 8 to 10. The sign-off ran on copies of ``signoff/htd.toml``
whose files name the layout, each alone on the same CPUs. Run 29a
rebuilt release 1.3's layout exactly: its clock tree and final DEFs are
equal to the release's byte for byte. The tree stage was also run alone
up to its first timing summary, before any repair, and that state was
timed with the flow's scenes (``flow/scenes.tcl``), both modes at both
corners, with ``report_checks`` into the frame registers. The finished
layouts were timed again in the same scenes on the flow's own extraction.

Cause
-----

The flow repairs hold in all four scenes once the tree is built. Before
the repair, the worst hold of the whole design is a crossing from the
ring domain into the core, in the ``scan_shift`` mode, and the hold
repair's first worst endpoint is the same ``frame_data[14]`` input at
-1.258 ns::

    Startpoint: u_ring.hold_data[14]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by ring_clk)
    Endpoint: u_ring.frame_data[14]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Mode: scan_shift
    Corner: scan_shift_slow
                       0.085    0.001    0.689 ^ u_ring.hold_data[14]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                       0.039    0.000    1.242 v u_ring.frame_data[14]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                       0.109    0.001    2.665 ^ u_ring.frame_data[14]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                        -1.261   slack (VIOLATED)

At the fast corner the same path has -0.709 ns. In ``func`` the
crossing has no hold check, and the register's own worst hold path has
+0.731 ns (slow) and +0.271 ns (fast).

The ``scan_shift`` constraints create ``clk`` and ``ring_clk`` at 40 ns
with the same edges and no exception between them, so the timer treats
them as one synchronous pair, and ``scan_en`` is free in that mode.
Every functional path from the ring domain into the core is then held to
the time between the two trees, 2 ns at the slow corner: ``ring_clk``
reaches ``hold_data[14]`` at 0.689 ns and ``clk`` reaches
``frame_data[14]`` at 2.665 ns. 38 endpoints missed the repair's hold
margin of 0.1 ns in ``scan_shift`` alone. 36 of them are these
crossings, the data inputs of the 35 frame registers and of the request
synchronizer's first stage, all functional inputs and none a scan input.
The other two are the ring reset synchronizer's stages. The frame
register takes ``frame_take ? hold_data : frame_data`` through one a22oi
gate and an inverter. In release 1.3's layout 151 delay cells stand in
front of the frame registers and the request synchronizer, up to five in
front of one input. 136 of them are on the nets into ``D``, which the
path from the halt register through ``frame_take`` shares, and the rest
on the gates' ``hold_data`` inputs and the synchronizer. The halt path
had +2.613 ns before the repair and +0.338 ns after it on the flow's
extraction.

In shift the frame registers take their scan input, so the check
describes no shift cycle. The ``scan_shift`` constraints also stand for
capture, with ``scan_en`` low, and the integration notes (Test) said
that they timed capture too, with both clocks at 25 MHz and in phase. In such a capture the
race is real: a ring register would change 1.4 ns before the core
register behind it sampled it. The check therefore describes a cycle
only if a capture pulses both clocks, which the specification did not
rule out.

Fix
---

The specification's Test section now says that a capture cycle pulses
``clk`` or ``ring_clk``, never both. A core capture still loads what the
last shift left in the ring registers, and a ring capture what it left in
the core, so the crossings' logic is still exercised. The ``scan_shift``
constraints drop the hold check from ``ring_clk`` to ``clk`` and keep the
setup check at 40 ns (commit da11f89). The other direction keeps both
checks, since chain 7 crosses from the core into the ring tail through
its lockup latch in shift. Holding ``scan_en`` at 1 in ``scan_shift``
would not remove the check, because the kit's scan flip-flop gives its
``D`` input a hold check with no condition on its scan enable, and
``scan_en`` stays free in that mode so that its own paths are timed.
The specification's new Constraints section
lists every exception of both modes with its reason, and the integration
notes (Test) tell the chip's test engineer the capture rule.

Results
-------

The rows of 29a and 29b are the flow's figures on its own extraction, and
those of 29c and 29d come from the sign-off's ``slack`` and ``clocks`` checks.

=============================================  ==================  ====================
figure                                         29a (release 1.3)   29b (new constraint)
=============================================  ==================  ====================
hold, ``scan_shift`` slow, after the tree      -1.261 ns           -0.237 ns
hold endpoints given to the repair             885                 849
delay cells in the layout                      716                 551
delay cells in front of the crossings          151                 0
delay cells on ``u_ring.frame_*`` data inputs  136                 0
halt register to ``frame_data``, setup, flow   +0.338 ns           +2.248 ns
worst setup path, flow                         +0.338 ns, halt to  +0.669 ns, lane 2
                                               ``frame_data[4]``   multiplier
hold, fast, flow                               +0.126 ns           +0.121 ns
design area (cells and SRAMs)                  2,219,619 um2       2,217,181 um2
setup, sign-off                                +0.415 ns (29c)     +0.749 ns (29d)
hold, sign-off                                 +0.127 ns (29c)     +0.121 ns (29d)
=============================================  ==================  ====================

Run 29c is release 1.3's own layout, read with the new constraints. Its
delay cells are still in place, so every figure equals run 27's::

    PASS  slack        42 of 42 items passed, 336 s
    PASS  clocks       16 of 16 items passed, 723 s
    figures: period_ns=8.333 setup_slack_ns=0.41501 hold_slack_ns=0.12726

In ``scan_shift`` it gave setup +15.559 ns (slow) and +17.765 ns (fast),
and hold +0.345 ns (slow) and +0.127 ns (fast). The sign-off's
``sdc``, ``constrained`` and ``exceptions`` checks passed on the same
layout with the new constraints (``exceptions=12
excepted_endpoints=194``, against 11 and 158 in run 27). The early
sign-off that CI runs passed the same three checks and the lock on
release 1.3's placed DEF.

The record (``runs/signoff.csv``) was renewed for the exception checks
at both levels on release 1.3's layouts with the new constraints: 12
exceptions and 194 excepted endpoints at ``htd`` and at ``htd8``, against
11 and 158 in run 27. ``htd8``'s slack and clock checks passed in the
same run with run 27's figures (setup +0.716 ns, hold +0.121 ns), and
its slack figures in the record were written again unchanged. Its
release 1.3 layout carries 123 delay cells in front of its ring
registers, but its worst path lies in a lane multiplier.

Run 29d is the layout of 29b, which a later base-layer release would
give::

    PASS  slack        42 of 42 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 870 s
    figures: period_ns=8.333 setup_slack_ns=0.74852 hold_slack_ns=0.12108

Its worst setup path is the clock gating check of the signature word's
gate, from ``u_seq.grant_wait[0]`` to ``u_cfg.u_signature_gate.u_cell``
(+0.749 ns), and the next are lane multipliers fed by the SRAM read
registers (+0.785 ns). In ``scan_shift`` it gave setup +15.448 ns and hold
+0.121 ns. Setup is 0.334 ns better than release 1.3's and still 0.186 ns
short of release 1.2's +0.935 ns.

What is open
------------

- The setup margin comes back only with new base layers. The next
  release keeps release 1.3's placement, so its delay cells stay and its
  setup slack stays at +0.415 ns. Taking them out moves cells, as run
  29b shows, and waits for a later base-layer release.
- The layout flow reads the same constraints as the sign-off, so a
  rebuild of release 1.3's database with this checkout's constraints now
  gives 29b's base layers, with the delay cells gone and cells moved. A
  metal-only change on release 1.3's base layers must start from release
  1.3's database, or rebuild it with release 1.3's constraints.
- No test pattern is generated in this project, so the capture rule is
  not checked by any run. The scan shift simulation covers shift alone.
- ``htd8``'s layout was not built again with the new constraints, and
  neither level had a whole sign-off run with them.
- If a capture must pulse both clocks, the hold check stands. Run 29e
  built release 1.3's placed database again with release 1.3's
  constraints and a setup margin of 0.8 ns on the hold repair, as a
  change of the flow that was not committed. The repair still put 111
  delay cells on the frame registers' data inputs, five of them on
  ``frame_data[14]``, and the flow gave +0.413 ns (worst path in lane 3's
  multiplier) with hold +0.127 ns, so a margin alone does not move the
  padding to the ``hold_data`` side of the multiplexer. Building the
  ``ring_clk`` tree about 2 ns later, or padding the ``hold_data`` nets
  by script ahead of the repair, was not tried.
- Why the same constraints cost release 1.2 no setup margin was not
  looked into.
