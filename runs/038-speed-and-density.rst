Clock reach and layer density
=============================

The next job is a faster speed grade of the same block. This run adds two
reports for it and tries them on development layouts:
``make speed``, which gives the shortest core clock period that a sign-off
run's worst setup paths would meet and splits the worst paths into their
parts, and ``make density``, which runs the kit's density rules that the
sign-off configuration leaves off and gives what the chip's fill must add.
No design file changed. Every figure below is from a development layout,
not from a release, and the release will run both targets on its own
sign-off reports.

Commands
--------

::

    make speed SPEED_REPORTS=<sign-off out folder>         # and DESIGN=htd8
    make speed-paths SPEED_REPORTS=<sign-off out folder>   # and DESIGN=htd8
    make density -o build/flow/final.gds NARROW_CPUS=13-14

======  ================================================================
run     what was read
======  ================================================================
38a     ``htd``: a development layout whose flow scripts are those of
        commit 4e2b101 by the flow's input stamps (release 1.3's
        floorplan, setup repaired with 0.9 ns in hand). The sign-off's
        layout checks (timing) and ``make density`` ran on the same GDS,
        DEF and database.
38b     ``htd8``: an earlier development layout, timing from the
        sign-off's layout checks
38c     ``htd``: the development layout that 38a replaced, timing from
        the sign-off's layout checks
======  ================================================================

The layouts of 38b and 38c were built from a working tree, and their
commits were not recorded. The layouts were copied, with their timing
reports, into this checkout's build folder before they were rebuilt. The
density run needs ``-o build/flow/final.gds``, because the copied layout
has no stamps of the flow's inputs and make would otherwise build it
again.

Core clock reach
----------------

``scripts/speed_report.py`` reads the ``func`` setup report of the slow
corner (1.08 V, 125 C) and the constraints as the sign-off read them
(``effective.sdc`` beside it). A setup path's slack is the period less
its data arrival, its skew, the uncertainty, the reconvergence credit and
the endpoint's check, and none of these depend on the period. So a path
launched and captured one period apart meets ``period - slack``, and a
path whose edges are a share ``k`` of the period apart meets
``period - slack / k``. The script reads ``k`` from the clock edges of
each path. The functional constraints hold no multicycle path and no
register on the falling edge, so ``k`` is 1 on every path read here. The
only negative-level element, the scan lockup latch, is reached through a
maximum delay.

These groups scale with the core period:

- ``clk``: register to register, SRAM to register, clock gate enables, and
  the sample and score port paths. The port budgets (3.3 and 4.2 ns) are
  given in ns in the constraints, not as a share of the period, so a port
  path loses as much as the period does.
- ``asynchronous``: recovery of the register-launched reset.
- ``path delay``: the reset ports and the crossings between ``clk`` and
  ``ring_clk``, each bounded to one core period by ``set_max_delay``. The
  script scales such a bound only where it equals the ``clk`` period, and
  the constraints then have to be written with the new period.

``ring_clk`` (40 ns) does not scale, and neither does hold, which is
checked on the same edge.

=====  ============  =====  ======  =================================================
run    group         slack  period  path that sets it
=====  ============  =====  ======  =================================================
38a    clk           0.948  7.385   ``g_bank[4].u_bank.read_data[15]`` to
                                    ``g_lane[2].u_lane.multiply_high[24]``
38a    asynchronous  1.955  6.378   ``u_rst_sync.released`` to ``u_ring.frame_data[12]``
38a    path delay    6.051  2.282   ``u_ring.hold_data[2]`` to ``u_ring.frame_data[2]``
38b    clk           0.734  7.599   ``g_bank[6].u_bank.read_data[3]`` to
                                    ``g_lane[6].u_lane.multiply_low[25]``
38b    asynchronous  1.879  6.454   ``u_rst_sync.released`` to ``u_seq.run_stalls[19]``
38b    path delay    6.008  2.325   ``rst_n`` into ``u_ring``
38c    clk           0.586  7.747   ``u_seq.count[7]`` to the enable of
                                    ``u_cfg.u_signature_gate``
38c    asynchronous  2.371  5.962   ``u_rst_sync.released`` to ``g_lane[2].u_lane``
38c    path delay    6.413  1.920   ``rst_n`` into ``u_ring``
=====  ============  =====  ======  =================================================

Slack and period are in ns. So the development layout of ``htd`` would
run at 7.385 ns (135.4 MHz) and that of ``htd8`` at 7.599 ns
(131.6 MHz), at the slow corner with the present layout and uncertainty.
This is the reach of a layout repaired for 8.333 ns. A layout built for a
shorter period will differ, as the step from 38c to 38a shows for a
change of the repair's margin alone.

Paths of the sign-off report
----------------------------

The sign-off prints five paths of each group (``-group_path_count 5``)
and no input pins, so its report holds five ``clk`` paths and no net
delay inside a path. ``make speed`` says so and lists those five, with
every net but the endpoint's inside logic. ``make speed-paths`` times the
sign-off's own database and slow extraction again with the functional
constraints (``flow/speed_paths.tcl``), prints twenty paths a group with
their input pins, and runs the same script on that report. In all three
runs, each of the twenty paths that the sign-off printed came out with
the same start, end and slack to 0.1 ps. It took 74 to 103 s and at most
0.84 GB on two CPUs.

``htd`` (38a), the twenty worst ``clk`` paths from ``make speed-paths``
(register names without their cell suffix, such as ``$_DFF_P_``)::

    ==  =====  ======  ======  ====  =====  =====  =====  =====  ======  =======  ======  ======  ====================================================================
     #  slack  period  launch  port  logic  cells   wire   hold    skew  uncert.    CRPR   setup  start -> end
    ==  =====  ======  ======  ====  =====  =====  =====  =====  ======  =======  ======  ======  ====================================================================
     1  0.948   7.385   2.460     -  6.506     36  0.049  0.000  -0.371   -0.250  +0.123  -0.332  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_high[24]
     2  0.954   7.379   2.460     -  6.517     32  0.038  0.000  -0.363   -0.250  +0.123  -0.333  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_low[17]
     3  0.968   7.365   2.460     -  6.491     35  0.049  0.000  -0.371   -0.250  +0.123  -0.327  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_high[25]
     4  0.997   7.336   2.460     -  6.460     36  0.048  0.000  -0.370   -0.250  +0.123  -0.331  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_high[17]
     5  0.999   7.334   2.460     -  6.467     33  0.038  0.000  -0.369   -0.250  +0.123  -0.333  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_low[21]
     6  1.007   7.326   2.460     -  6.466     32  0.038  0.000  -0.367   -0.250  +0.123  -0.327  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_low[19]
     7  1.017   7.316   2.460     -  6.455     32  0.039  0.000  -0.368   -0.250  +0.123  -0.328  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_low[26]
     8  1.018   7.315   2.272     -  5.782     15  0.188  0.000  -0.898   -0.250  +0.060  -0.257  u_seq.grant_wait[2] -> u_cfg.u_signature_gate.u_cell
     9  1.019   7.314   2.460     -  6.449     32  0.038  0.000  -0.363   -0.250  +0.123  -0.338  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_low[16]
    10  1.021   7.312   2.460     -  6.441     35  0.044  0.000  -0.367   -0.250  +0.123  -0.332  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_low[23]
    11  1.023   7.310   2.460     -  6.432     36  0.048  0.000  -0.371   -0.250  +0.123  -0.332  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_high[21]
    12  1.028   7.306   2.260     -  6.536     31  0.049  0.000  -0.200   -0.250  +0.060  -0.329  g_lane[3].u_lane.operand[44] -> g_lane[3].u_lane.multiply_low[26]
    13  1.028   7.305   2.460     -  6.433     33  0.039  0.000  -0.371   -0.250  +0.123  -0.335  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_high[26]
    14  1.035   7.298   2.460     -  6.437     31  0.039  0.000  -0.367   -0.250  +0.123  -0.329  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_low[25]
    15  1.036   7.297   2.460     -  6.420     35  0.044  0.000  -0.368   -0.250  +0.123  -0.338  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_low[18]
    16  1.043   7.290   2.460     -  6.409     35  0.048  0.000  -0.371   -0.250  +0.123  -0.334  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_high[23]
    17  1.060   7.273   2.460     -  6.394     35  0.048  0.000  -0.371   -0.250  +0.123  -0.333  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_high[22]
    18  1.061   7.272   2.260     -  6.503     31  0.049  0.000  -0.200   -0.250  +0.060  -0.329  g_lane[3].u_lane.operand[44] -> g_lane[3].u_lane.multiply_low[25]
    19  1.063   7.270   2.460     -  6.391     36  0.047  0.000  -0.371   -0.250  +0.123  -0.334  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_high[19]
    20  1.064   7.269   2.460     -  6.394     35  0.045  0.000  -0.369   -0.250  +0.123  -0.335  g_bank[4].u_bank.read_data[15] -> g_lane[2].u_lane.multiply_low[20]
    ==  =====  ======  ======  ====  =====  =====  =====  =====  ======  =======  ======  ======  ====================================================================

    ====================================  =====  ===========  =====  =====  =====  ======
    unit, start -> end                    paths  worst slack  logic   wire   hold    skew
    ====================================  =====  ===========  =====  =====  =====  ======
    g_bank[4].u_bank -> g_lane[2].u_lane     17        0.948  6.445  0.044  0.000  -0.369
    u_seq -> u_cfg                            1        1.018  5.782  0.188  0.000  -0.898
    g_lane[3].u_lane -> g_lane[3].u_lane      2        1.028  6.520  0.049  0.000  -0.200
    ====================================  =====  ===========  =====  =====  =====  ======

    ==================================================================  =====  ===========  =====  =====  =====  ======
    register, start -> end                                              paths  worst slack  logic   wire   hold    skew
    ==================================================================  =====  ===========  =====  =====  =====  ======
    g_bank[4].u_bank.read_data[*] -> g_lane[2].u_lane.multiply_high[*]      8        0.948  6.440  0.047  0.000  -0.371
    g_bank[4].u_bank.read_data[*] -> g_lane[2].u_lane.multiply_low[*]       9        0.954  6.450  0.040  0.000  -0.367
    u_seq.grant_wait[*] -> u_cfg.u_signature_gate.u_cell                    1        1.018  5.782  0.188  0.000  -0.898
    g_lane[3].u_lane.operand[*] -> g_lane[3].u_lane.multiply_low[*]         2        1.028  6.520  0.049  0.000  -0.200
    ==================================================================  =====  ===========  =====  =====  =====  ======

``htd8`` (38b)::

    ==  =====  ======  ======  ====  =====  =====  =====  =====  ======  =======  ======  ======  ========================================================================
     #  slack  period  launch  port  logic  cells   wire   hold    skew  uncert.    CRPR   setup  start -> end
    ==  =====  ======  ======  ====  =====  =====  =====  =====  ======  =======  ======  ======  ========================================================================
     1  0.734   7.599   2.523     -  6.692     30  0.044  0.000  -0.347   -0.250  +0.068  -0.334  g_bank[6].u_bank.read_data[3] -> g_lane[6].u_lane.multiply_low[25]
     2  0.758   7.575   2.523     -  6.664     29  0.044  0.000  -0.347   -0.250  +0.068  -0.337  g_bank[6].u_bank.read_data[3] -> g_lane[6].u_lane.multiply_low[26]
     3  0.767   7.566   2.523     -  6.662     31  0.043  0.000  -0.347   -0.250  +0.068  -0.331  g_bank[6].u_bank.read_data[3] -> g_lane[6].u_lane.multiply_low[21]
     4  0.777   7.556   2.523     -  6.655     27  0.039  0.000  -0.349   -0.250  +0.068  -0.329  g_bank[6].u_bank.read_data[3] -> g_lane[6].u_lane.multiply_high[21]
     5  0.788   7.545   2.523     -  6.615     31  0.036  0.000  -0.384   -0.250  +0.068  -0.327  g_bank[6].u_bank.read_data[3] -> g_lane[6].u_lane.multiply_high[25]
     6  0.810   7.522   2.523     -  6.599     28  0.044  0.000  -0.355   -0.250  +0.068  -0.343  g_bank[6].u_bank.read_data[3] -> g_lane[6].u_lane.multiply_low[23]
     7  0.831   7.502   2.525     -  6.684     32  0.078  0.000  -0.244   -0.250  +0.095  -0.341  g_bank[4].u_bank.read_data[2] -> g_lane[4].u_lane.multiply_high[25]
     8  0.832   7.501   2.333     -  5.953     12  0.136  0.000  -0.836   -0.250  +0.044  -0.370  g_lane[3].u_lane.res_tag[0] -> u_collect.g_entry[19].u_entry_gate.u_cell
     9  0.835   7.498   2.525     -  6.683     33  0.080  0.000  -0.247   -0.250  +0.095  -0.333  g_bank[4].u_bank.read_data[2] -> g_lane[4].u_lane.multiply_low[25]
    10  0.854   7.479   2.523     -  6.534     31  0.036  0.000  -0.384   -0.250  +0.068  -0.343  g_bank[6].u_bank.read_data[3] -> g_lane[6].u_lane.multiply_high[26]
    11  0.862   7.471   2.525     -  6.647     32  0.078  0.000  -0.248   -0.250  +0.095  -0.343  g_bank[4].u_bank.read_data[2] -> g_lane[4].u_lane.multiply_high[26]
    12  0.862   7.471   2.402     -  6.647     30  0.061  0.000  -0.226   -0.250  +0.044  -0.331  g_bank[0].u_bank.read_data[2] -> g_lane[0].u_lane.multiply_high[21]
    13  0.870   7.463   2.525     -  6.647     35  0.079  0.000  -0.247   -0.250  +0.095  -0.335  g_bank[4].u_bank.read_data[2] -> g_lane[4].u_lane.multiply_low[26]
    14  0.884   7.449   2.523     -  6.544     28  0.044  0.000  -0.347   -0.250  +0.068  -0.332  g_bank[6].u_bank.read_data[3] -> g_lane[6].u_lane.multiply_low[24]
    15  0.902   7.431   2.525     -  6.629     30  0.077  0.000  -0.237   -0.250  +0.095  -0.333  g_bank[4].u_bank.read_data[2] -> g_lane[4].u_lane.multiply_high[21]
    16  0.903   7.430   2.525     -  6.611     35  0.078  0.000  -0.246   -0.250  +0.095  -0.339  g_bank[4].u_bank.read_data[2] -> g_lane[4].u_lane.multiply_low[21]
    17  0.904   7.429   2.494     -  6.629     33  0.038  0.000  -0.289   -0.250  +0.107  -0.329  g_bank[3].u_bank.read_data[5] -> g_lane[3].u_lane.multiply_low[26]
    18  0.904   7.429   2.523     -  6.521     27  0.039  0.000  -0.350   -0.250  +0.068  -0.337  g_bank[6].u_bank.read_data[3] -> g_lane[6].u_lane.multiply_high[23]
    19  0.907   7.426   2.494     -  6.619     32  0.035  0.000  -0.296   -0.250  +0.107  -0.332  g_bank[3].u_bank.read_data[5] -> g_lane[3].u_lane.multiply_high[23]
    20  0.914   7.419   2.409     -  6.634     36  0.025  0.000  -0.325   -0.250  +0.141  -0.325  g_lane[7].u_lane.operand[43] -> g_lane[7].u_lane.multiply_high[21]
    ==  =====  ======  ======  ====  =====  =====  =====  =====  ======  =======  ======  ======  ========================================================================

    ====================================  =====  ===========  =====  =====  =====  ======
    unit, start -> end                    paths  worst slack  logic   wire   hold    skew
    ====================================  =====  ===========  =====  =====  =====  ======
    g_bank[6].u_bank -> g_lane[6].u_lane      9        0.734  6.609  0.041  0.000  -0.357
    g_bank[4].u_bank -> g_lane[4].u_lane      6        0.831  6.650  0.078  0.000  -0.245
    g_lane[3].u_lane -> u_collect             1        0.832  5.953  0.136  0.000  -0.836
    g_bank[0].u_bank -> g_lane[0].u_lane      1        0.862  6.647  0.061  0.000  -0.226
    g_bank[3].u_bank -> g_lane[3].u_lane      2        0.904  6.624  0.037  0.000  -0.293
    g_lane[7].u_lane -> g_lane[7].u_lane      1        0.914  6.634  0.025  0.000  -0.325
    ====================================  =====  ===========  =====  =====  =====  ======

    ========================================================================  =====  ===========  =====  =====  =====  ======
    register, start -> end                                                    paths  worst slack  logic   wire   hold    skew
    ========================================================================  =====  ===========  =====  =====  =====  ======
    g_bank[6].u_bank.read_data[*] -> g_lane[6].u_lane.multiply_low[*]             5        0.734  6.632  0.044  0.000  -0.349
    g_bank[6].u_bank.read_data[*] -> g_lane[6].u_lane.multiply_high[*]            4        0.777  6.581  0.037  0.000  -0.367
    g_bank[4].u_bank.read_data[*] -> g_lane[4].u_lane.multiply_high[*]            3        0.831  6.653  0.078  0.000  -0.243
    g_lane[3].u_lane.res_tag[*] -> u_collect.g_entry[19].u_entry_gate.u_cell      1        0.832  5.953  0.136  0.000  -0.836
    g_bank[4].u_bank.read_data[*] -> g_lane[4].u_lane.multiply_low[*]             3        0.835  6.647  0.079  0.000  -0.247
    g_bank[0].u_bank.read_data[*] -> g_lane[0].u_lane.multiply_high[*]            1        0.862  6.647  0.061  0.000  -0.226
    g_bank[3].u_bank.read_data[*] -> g_lane[3].u_lane.multiply_low[*]             1        0.904  6.629  0.038  0.000  -0.289
    g_bank[3].u_bank.read_data[*] -> g_lane[3].u_lane.multiply_high[*]            1        0.907  6.619  0.035  0.000  -0.296
    g_lane[7].u_lane.operand[*] -> g_lane[7].u_lane.multiply_high[*]              1        0.914  6.634  0.025  0.000  -0.325
    ========================================================================  =====  ===========  =====  =====  =====  ======

Times are in ns. Period is the core period at which the path has no slack
left. Launch is the clock's arrival at the startpoint, and port is a
port's budget. Logic sums the cell delays, with the startpoint's own
clock to output, and cells counts them. Wire sums the net delays at input
pins, and hold the delay cells of the hold repair. Skew is the capture
clock's arrival less the launch clock's, and the uncertainty, the
reconvergence credit (CRPR) and the endpoint's setup time follow.

What the paths say
------------------

No delay cell of the hold repair lies on any of the forty paths, and wire
inside a path is at most 0.19 ns. The period is set by logic depth and by
two fixed delays.

- The multiply, from a bank's read register or a lane's operand register
  into a lane's product register, takes 6.39 to 6.69 ns of logic in 27 to
  36 cells. It sets both levels, and 38 of the forty paths are this
  multiply.
- The SRAM's own read, clock to data out, is 6.92 to 6.93 ns at the slow
  corner. In 38c the SRAM reads into their bank registers came 9th to 20th
  at 7.35 ns. In 38a they are not among the twenty, so they reach below
  7.27 ns, but no logic in front of the register can make that read
  shorter.
- A clock gate's clock pin sits near the root of the tree, so a gate
  enable has 0.84 to 0.93 ns less time than a register path of the same
  logic. ``u_seq`` into the signature gate's enable set 38c at 7.747 ns
  and is 8th in 38a.

Density
-------

``make density`` writes ``build/density/<level>.toml``, a copy of the
sign-off configuration with ``density = true`` added under ``[decks]``,
checks that the line is there, and runs the sign-off's DRC check alone
on that copy with its own out folder. The kit's density deck writes its
table of global densities into the check's log (``drc/density.log``),
and ``scripts/density_report.py`` reads it with the sign-off's report. The
block is handed over without fill, so minimum densities are expected to
fail, and the target does not take the sign-off's verdict. The script
instead fails when it cannot read a layer's area or density, when a layer
is over its maximum (which fill cannot mend), and on any marker of a rule
that is not a density rule.

The run on 38a's layout took 2,265 s on two CPUs (``-j 2``), the density
deck 1,300 s of it beside the other decks. By ``scripts/peak_memory.sh``
its largest process held 2.81 GB, its process tree 5.39 GB and its
cgroup, with the page cache, 5.95 GB. The sign-off's DRC check printed
``FAIL drc 3 of 14 items passed``: the GDS matched the database, the
kit's 590 other rules found no marker, and the 11 failing items are all
density rules. The block's boundary measures 2,081.28 by 1,387.26 um
(2,887,276 um2)::

    =========  ==========  ===========  =======  =======  =============  ==========  =================
    layer      area (um2)  density (%)  min (%)  max (%)  fill (points)  fill (um2)  windows under min
    =========  ==========  ===========  =======  =======  =============  ==========  =================
    Activ         1027877        35.60    35.00    55.00           0.00           0                  0
    GatPoly        530544        18.38    15.00        -           0.00           0                  -
    Metal1         930344        32.22    35.00    60.00           2.78       80266                  0
    Metal2         673045        23.31    35.00    60.00          11.69      337523                  4
    Metal3         804373        27.86    35.00    60.00           7.14      206152                  2
    Metal4         745879        25.83    35.00    60.00           9.17      264763                  3
    Metal5         568845        19.70    35.00    60.00          15.30      441753                 12
    TopMetal1      348506        12.07    25.00    70.00          12.93      373325                  -
    TopMetal2           0         0.00    25.00    70.00          25.00      721819                  -
    LBE                 0         0.00        -    20.00           0.00           0                  -
    =========  ==========  ===========  =======  =======  =============  ==========  =================

Fill points are percentage points of the block's area, and fill area is
what the chip's fill must add in the block's outline to reach the kit's
global minimum. Activ and GatPoly meet theirs, and no layer is over its
maximum. Metal1 to Metal5 lack 2.8 to 15.3 points, TopMetal1 12.9 points,
and TopMetal2 the whole 25 points, because that layer is left to the
chip's grid. Metal5 is the least dense of Metal1 to Metal5, at 19.7%.

The window rules (``MnFil.h``, at least 25% in every 800 by 800 um window)
gave markers on Metal2 (4), Metal3 (2), Metal4 (3) and Metal5 (12), and
none on Metal1 or Activ::

    M2Fil.h: 4 windows of 800.0 x 800.0 um under 25.00%.
    M3Fil.h: 2 windows of 800.0 x 800.0 um under 25.00%.
    M4Fil.h: 3 windows of 800.0 x 800.0 um under 25.00%.
    M5Fil.h: 12 windows of 800.0 x 800.0 um under 25.00%.

Fill that brings a layer evenly to the global 35% also clears the
windows' 25%.

What failed or was not checked
------------------------------

- The sign-off's setup report holds five paths of each group, so the
  twenty-path tables come from ``make speed-paths``, which times the
  sign-off's database again. In the five-path report the wire column holds
  the endpoint's net alone.
- The density target ran on ``htd`` alone. ``htd8``'s layout was being
  rebuilt, and its run was left for the release.
- Local density windows are counted from the sign-off's items. The fill
  that each window needs was not computed, and the markers of the deck's
  edge windows may overlap others.
- No layout of a release was read.
- No path of the reports read here has launch and capture edges other
  than one period apart, so the script's handling of a half-cycle or
  multicycle share was not exercised on a report.
- The CPUs of these runs were shared with other runs of the machine, so
  the times above are an upper bound.
- The speed script was seen to fail, on copies of 38c's report, on a
  missing report, on a report with an unknown line inside a path (``time borrowed from endpoint`` added to
  path 11), and on a path whose delays were changed so that its parts no
  longer add up (one stage 0.1 ns shorter)::

      speed: expected one func slow-corner setup.rpt under build/nothing, found 0
      speed: path 11 (Startpoint: u_seq.count[7]$_DFFE_PP0P_): unread line: time borrowed from endpoint
      speed: path 11 (Startpoint: u_seq.count[7]$_DFFE_PP0P_): parts add up to 8.5555 ns, not to the arrival of 8.6555 ns

  The density script failed on a folder without a density log, on a log
  with Metal3's density line taken out, and on a report with a marker of
  another rule (``M1.b``) added::

      density: no density log at build/nothing/drc/density.log
      density: build/bad/density/drc/density.log gives no area or density for Metal3
      Other failure: rule/M1.b: 1 of 'M1.b: Min. Metal1 space' at (1.0, 2.0) in htd

Release 2.0 (commit bb95bd7) ran both targets on its own layouts and
sign-off reports (run 40).
