# Hopsack-HTD detector (`htd` and `htd8`)

`htd` is the on-board target detector of a push-broom hyperspectral imager. It
takes pixels of 32 twelve-bit bands, keeps the statistics of each block of 128
pixels, factors and inverts the block's covariance at its end, and scores every
pixel of the next block: the RX anomaly distance, the best of eight
matched-filter scores with its target index, and eight threshold flags, in one
64-bit beat a pixel. It is one flat block on IHP SG13G2 at 120 MHz, with four
multiply-accumulate lanes and eight RM_IHPSG13_2P_512x32_c2_bm_bist two-port
SRAMs, and every beat is bit-exact against the Python model.

![Routed layout of htd](runs/layout.png)

`htd8` is its eight-lane derivative: the same RTL with the define `HTD_LANES`
at 8, in an outline of its own, for a chip that can give it the area. It
scores a block in 30,705 cycles (0.50 Mpixel/s) against `htd`'s 54,055. Both
levels build from this checkout: `make ...` builds `htd`, and
`make ... DESIGN=htd8` builds `htd8` into `build/htd8/`.

![Routed layout of htd8](runs/layout-htd8.png)

## Status

Release 2.2 is commit 8a7be72. It stands the two middle SRAM rows
7.56 um apart and lays both levels out again. Abutted, as they were in
release 2.1, they broke the kit's Metal2 and NWell spacing rules
(M2.b and NW.b) along their shared edge, at 2,068 and 8 places a level,
inside the SRAM boxes that the sign-off takes as black boxes, so its DRC
passed. In a clean clone, with the lock beside it, `make signoff
SIGNOFF_FLAGS=--release`, which runs `signoff run signoff/NAME.toml
--release` and then the project's own sign-off scripts, gave **SIGNOFF
PASS** for both levels in both modes (`func`, `scan_shift`) at the slow,
typical and fast corners, with the record check passing. `make
sram-drc`, which runs the kit's main DRC deck and maximal rule set on
each SRAM and its surroundings, found no fault at either level, and
failed on release 2.1's `htd` with those 2,068 and 8 markers (run 42,
[runs/042-release-2.2.rst](runs/042-release-2.2.rst)). The figures
below are run 42's where the table names it. Run 42 left some checks
and figures of the earlier layouts standing; What is open lists them.

Release 2.1 is commit baa3f5f. It mended the scan stitching stage and
left release 2.0's layouts unchanged (run 41,
[runs/041-release-2.1.rst](runs/041-release-2.1.rst)).

Release 2.0 is commit bb95bd7. It lays both levels out again from
release 1.4's RTL, with new base layers and every mask below TopMetal2
made again, at the same clock, outline, pins, power grid, function and
throughput (run 39, [runs/039-layout-2.0.rst](runs/039-layout-2.0.rst)).
In a clean clone of that commit, with the lock beside it, `make signoff
SIGNOFF_FLAGS=--release`, which runs `signoff run signoff/NAME.toml
--release` and then the project's own sign-off scripts, gave **SIGNOFF
PASS**
for both levels in both modes (`func`, `scan_shift`) at the slow,
typical and fast corners, with the record check and every own script
passing, and `make views` passed for both levels in the same clone.
The kit's extra DRC rules ran in the same clone and found no marker on
either final layout (run 40,
[runs/040-release-2.0.rst](runs/040-release-2.0.rst)).

Release 1.4 is commit ee74c05 (run 34). It made bit 63 of the score beat
the OR of the flags in metal alone on release 1.3's base layers. Each
level is one flat block, so there is no hierarchy to time flat. Open
points are listed under "What is open" below.

## Targets and results

| target (specification) | limit | `htd`, run 42 | `htd8`, run 42 |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 120 MHz, setup slack >= 0 | +1.011 ns | +0.976 ns |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 | +0.125 ns | +0.122 ns |
| shortest core period of the layout (for a faster grade, no target) | -- | 7.322 ns (136.6 MHz), a lane's multiplier | 7.357 ns (135.9 MHz), an SRAM read |
| ring clock 25 MHz, 1 ns uncertainty; scan shift mode | slack >= 0 | met in both modes | met in both modes |
| sample port / score port / ring port budgets | 3.3 / 4.2 / 18 ns outside | met at every corner | met at every corner |
| outline | 3:2 from 56% of the core less the SRAMs, fixed | 2081.28 x 1387.26 um (2.887 mm2, locked goal) | 2228.64 x 1485.54 um (3.311 mm2, locked goal) |
| edges | samples west, scores east, ring and scan north | as specified, every pin at its release 1.3 place | as specified, every pin at its release 1.3 place |
| layers | Metal1 to TopMetal1, TopMetal2 empty | no wire on TopMetal2 | no wire on TopMetal2 |
| static IR drop | 3% per rail | 0.15%, assumed chip grid | 0.08%, assumed chip grid |
| throughput | 32,000 cycles a block at 8 lanes; block x lanes <= 256,000 | 54,055 cycles, 216,220 | 30,705 cycles, 245,640 |
| stall accounting | cycles = unstalled + stalled, no beat lost | holds in every block | holds in every block |
| size | about 32,000 cells (estimate), ceiling 64,000 | 41,373 cells from synthesis | 56,402 cells from synthesis |
| spare cells | about 2% of the cell area, every cell within 200 um of a group | 1,422 in 79 groups, none in use, 20,354 um2 (2.02%), farthest cell 173.3 um | 1,710 in 95 groups, none in use, 24,476 um2 (1.94%), farthest cell 172.6 um |
| workload power, typical | at most 60.8 / 77.0 mW | 46.74 mW | 60.70 mW |
| DRC / LVS | clean | 0 / clean; SRAM windows 0 faults; extra rules 0 markers (862 rules) | 0 / clean; SRAM windows 0 faults; extra rules not run |
| coverage / mutants | 90% lines and branches / 85% and 70% | 99.5%, 96.8% / 28 of 30, 19 of 20 | 99.4%, 96.2% / 28 of 30, 18 of 20 |

Every figure's run is in [runs/runs.rst](runs/runs.rst). The power at
the slow and fast corners, idle and in scan shift, with the spares' own
row, is in the integration notes (Power).

## Release 2.2

- The floorplan stands the two middle SRAM rows 7.56 um (two cell rows)
  apart, each moved one row away from the other
  (`flow/settings.tcl`, `sram_gap`). The outline, the pins and the
  TopMetal1 straps are release 2.1's; the channels are one row lower, and
  every cell and wire is laid anew. The floorplan check holds the gap.
- `make sram-drc` (`scripts/sram_drc.py`) runs the kit's DRC on each SRAM
  and its surroundings, which the sign-off takes as black boxes.
- The place stage removes every buffer that the setup repair leaves
  driving nothing; at `htd8` the new placement had one.
- The spare lists are written again from the new layouts.

## Release 2.1

- The stitch stage (`flow/stitch.tcl`) keeps a synchronizer's first stage
  off the end of a chain by moving the nearest other flip-flop of the
  chain behind it, and prints each move and each chain's ends. Before,
  the move put that flip-flop back where it was, and only the floorplan
  check held the rule. No chain of release 2.0's layouts ended at a
  first stage, so the layouts are unchanged (run 41).
- `scripts/gds_compare.py` compares two GDS streams record by record,
  time stamps aside.

## Release 2.0

- Both levels are laid out from the RTL as it stands: `make gds`, `make
  signoff` and `make views` build the whole layout from synthesis by
  default. Bit 63 comes from the score unit's own registers, and `make
  unused-check`, which `make signoff` runs, finds no cell other than a
  spare that drives nothing.
- The floorplan is release 1.3's: the side columns keep their widths and
  every signal pin its layer and place (`flow/pins-htd.tcl`,
  `flow/pins-htd8.tcl`, written by `make pin-places`). Against release
  1.4's final layouts the outline, rows, pins, SRAM places and supply
  shapes of every layer are the same (`scripts/floorplan_diff.py`); every
  other cell and wire is new.
- The scan shift constraints of run 29 are in from the first placement,
  so no delay cell serves the ring frame registers. `make delay-cells`
  lists each layout's delay cells by the endpoints that they serve: 624
  at `htd` against release 1.3's 716, and 515 at `htd8` against 642. The
  largest group serves the SRAMs' write data and addresses (291 and 205
  cells), whose hold times at the fast corner are up to 0.40 ns (run 39).
- The repair keeps 0.9 ns of setup in hand, and the clock tree takes run
  22's slew aim and leaf span, tried on the gated netlist in run 37
  ([runs/037-clock-tree-settings.rst](runs/037-clock-tree-settings.rst)).
  Setup at the slow corner is +0.978 ns at `htd` (+0.412 in release 1.4) and
  +1.075 ns at `htd8` (+0.716).
- The spares are placed again by the plan, all tied, and listed in
  [doc/spares-htd.csv](doc/spares-htd.csv) and
  [doc/spares-htd8.csv](doc/spares-htd8.csv).
- The case `lone_flags` gives every threshold flag a beat of its own, so
  a bit 63 that leaves out any flag fails it at four and eight lanes
  (run 35, [runs/035-bench-flag7.rst](runs/035-bench-flag7.rst)).
- The metal stage has a top layer for a change's wires, Metal4 by
  default, checked by `make metal-diff` and the sign-off's frozen check
  through `make metal-frozen` (run 36,
  [runs/036-metal-layers.rst](runs/036-metal-layers.rst)). On release
  1.3's base with release 1.4's change list it holds at `htd` but not yet
  at `htd8` (What is open).
- `make speed` gives the shortest core period that each layout's worst
  setup path would meet, and `make density` the layer densities against
  the kit's rules with what the chip's fill must add (run 40).

Release 1.4 is commit ee74c05 (run 34,
[runs/034-release-1.4.rst](runs/034-release-1.4.rst)), release 1.3 is
commit 60488b7 (run 27,
[runs/027-release-1.3.rst](runs/027-release-1.3.rst)), release 1.2 is
commit 2d8ef03 (run 23,
[runs/023-release-1.2.rst](runs/023-release-1.2.rst)), release 1.1 is
commit 68afc2c (run 19,
[runs/019-release-1.1.rst](runs/019-release-1.1.rst)) and release 1.0 is
commit 20a8958 (run 16, [runs/016-release-1.0.rst](runs/016-release-1.0.rst)).
Releases are named by their commits; the repository carries no release
tags. Each earlier release builds from its own commit: check it out into
a clean clone and run its own `make gds`, `make signoff` and `make views`
there, as its README says (release 1.4's `make gds` rebuilds release
1.3's base layout from commit 60488b7 and routes the metal change on it).

## Earlier releases

Release 1.4 (commit ee74c05) made bit 63 of the score beat the OR of the
flags in metal alone on release 1.3's base layers, with 10 spares at
`htd` and 11 at `htd8` (runs 30 to 34), and dropped the scan shift hold
check from `ring_clk` into the core (run 29).

Release 1.3 (commit 60488b7) added spare cells to the base layers of both
levels, 79 groups at `htd` and 95 at `htd8`, each of fourteen logic
cells and two flip-flops on the clock tree with their tie cells
(specification, Spare cells; run 26), and opened five clock gates on
their load conditions alone, without the core reset (run 25). The
workload rose from 45.20 to 47.25 mW at `htd` and from 59.21 to
61.05 mW at `htd8`, of which the spare flip-flops' clock pins draw 1.20
and 1.43 mW (run 27). `make spares` writes each level's list of spares
([doc/spares-htd.csv](doc/spares-htd.csv),
[doc/spares-htd8.csv](doc/spares-htd8.csv)), now with the net that each
spare in use drives.

Release 1.2 (commit 2d8ef03) gated the clocks of the registers that load
rarely and drove the clock tree's leaves with sg13g2_buf_2, which took the
workload from 71.51 to 45.20 mW at `htd` and from 90.62 to 59.21 mW at
`htd8` (runs 20 to 23). Release 1.1 (commit 68afc2c) added `htd8`, a configuration of the same
RTL with its own outline, views and integration notes, and left `htd` as
released. Release 1.0 (commit 20a8958) fixed the outline, recovered the
setup margin in the flow, and added the hand-off views (runs 14 to 16).
The fixes after the second review of the plan (S1 to S6 in
[doc/design_review.rst](doc/design_review.rst)) are in run 9.

## What is open

- The metal stage's top layer is not met at `htd8`: on release 1.3's base
  with release 1.4's change list, two nets whose base wires already reach
  Metal5 (`net4930` and `u_score.pair_flags[2]`) still gain new wires on
  Via4 to TopMetal1, so `make metal-diff` and the frozen check through
  `make metal-frozen` fail there. The router routes such a net anew when
  it is held below its own wires, and routing only the new branch in a
  scratch session and splicing it in was not tried (run 36). `htd` keeps
  to Metal1 to Metal4 and passes.
- `lone_flags` runs as an extra bench of the sign-off, which its mutant
  and coverage checks count, but not its own bench or gate simulation,
  since the sign-off takes twelve runs from design.json and there are
  twelve. The release's mutant bars are the design's own bench's. Flags 3
  to 6 stand alone on one beat each in the case (run 35).
- Mutants survive the sign-off's bench within its bars (run 41):
  `u_collect.square_last` stuck at 1, a bit of `u_seq.root_table[1]`
  inverted and `u_seq.cmd_valid` never reset at both levels, and the
  stuck enable of a lane's narrowed-value gate at `htd8`.
  `u_collect.square_last` stuck at 1 trips the design's own assertions,
  which the sign-off strips, and no port shows it. The stuck enable of a
  lane's narrowed-value gate at `htd8` stops `smoke` in the gate checks
  of `make bench-gates-lanes8`, which sit inside the design where the
  sign-off's bench can't reach. `make seq-reset-proof` passes for
  `u_seq.cmd_valid` never reset. The survivor named
  `u_seq.root_table[1]` inverts bit 1 of the table's entry 0 at its
  register, and `make seq-root-proof` proves that it changes no output of
  the sequencer once the core has been reset, as long as `scan_mode` is
  low ([runs/032-root-table-mutant.rst](runs/032-root-table-mutant.rst)).
  In scan mode it does change the table, and no test covers that; that
  equal sequencer outputs give equal block outputs is argued from the
  RTL, not proved.
- The sign-off's routing check found one TopMetal1 spacing at `htd` that
  the router's own check passes. The repair stage routes that net again
  below TopMetal1 by name (`flow/eco_nets.tcl`), so a layout that routes
  differently must be checked again for such markers (run 39). The
  routing check passed on release 2.2's layouts with that net still held
  (run 42); whether the hold is still needed there was not tried.
- The bank and inverse factor have one copy each rather than the ping-pong
  pairs that the requirements name, because the factor update never overlaps
  streaming (specification, Lanes and banks). This holds for both levels.
- CI runs `htd8`'s flow only through placement, with its early sign-off
  and floorplan check. Its function checks at eight lanes, equivalence and
  everything after placement run in `make signoff DESIGN=htd8`.
- The static drop rests on an assumed chip grid (integration notes, Power).
- The power figures come from simulations without cell delays, so
  glitches are left out. The savings of single changes were not measured
  one by one (run 21).
- A frame cut by a core reset is answered either as executed or as refused
  (interface, Configuration ring), because the acknowledge may or may not
  cross back before the reset clears it.
- The sign-off's twelve bench runs take longer than its guide of 40 s
  (run 25, [runs/025-reset-term-bench-time.rst](runs/025-reset-term-bench-time.rst)).
  Most of the time goes into the simulator's evaluation of the 247 clock
  gates' latches. A behavioral gate for simulation cut the runs by 40%,
  but synthesis must keep the kit's cell, and the sign-off refuses RTL
  that reads differently in simulation and synthesis.
- The sign-off settles some of its RTL compare points by 20,000 random
  cycles rather than formally: 230 of 29,827 at `htd` and 414 of 35,089 at `htd8` (run 42).
- The timing views carry the block's derates in their setup and hold arcs
  only. The chip must derate the block's arcs by 5%, or take a stated
  margin off the outputs (integration notes, Port budgets).
- The blocks are handed over without metal fill. `make density` gives what
  the chip's fill must add on each layer (run 41); the fill itself is the
  chip's.
- The sign-off's DRC takes the kit's SRAMs as black boxes and counts no
  marker inside their boxes, which let release 2.1's abutted SRAM rows
  pass. `signoff/pending` holds a `tool:` row for it, and `make sram-drc`
  stands in: it runs the kit's main DRC deck and maximal rule set flat on
  each SRAM with 5 um around it, and counts every marker that does not
  reach the window's cut edge. It takes about an hour a level on four
  CPUs and is not part of `make signoff` (run 42).
- Run 42 did not make every figure again on release 2.2's layouts. The
  kit's extra DRC rules (`make drc-extra`) passed at `htd` (no marker,
  862 rules) but were not run on `htd8`'s final layout. The own power
  tables at the slow and fast corners (`make power`), the density tables
  (`make density`) and the port tables of the views in the integration
  notes are run 41's, on release 2.1's layouts. `make views` passed at `htd` in run 42 and was not run on `htd8`'s release 2.2 layout.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence of the placed
netlist with the RTL, the early sign-off of both modes on the placed layout,
and the floorplan check, all for `htd`, then `htd8`'s flow through
placement with its early sign-off and floorplan check. On a clean clone
of commit 8a7be72 (release 2.2) with an empty home folder, pinned to one
CPU beside other runs, `.ci/run` passed in 53 minutes (3,150 s, 9
passed, 0 failed); later commits change documents and run records only. Thread
counts are fixed, so results repeat on any machine; `WIDE_CPUS=0-7`, say,
pins the wide steps to a CPU set.

`make gds` lays the level out from the RTL as it stands, from
synthesis through placement, the clock tree, routing and the repair stage
to the GDS, with release 1.3's floorplan held. A change in metal alone on
an earlier release's base layers is built with `LAYOUT=metal`: `make
base` takes that release's sources out of its commit (`BASE_COMMIT`,
60488b7 for release 1.3) into `build/base/source/`, runs its own flow
there and checks the layout against `flow/base-htd.sha256` or
`flow/base-htd8.sha256`; `make metal` routes the change list on it up to
`METAL_TOP_LAYER` (Metal4 by default), `make metal-diff` lists the nets
and layers and fails on any other difference or on a wire above the top
layer, and `make metal-frozen` runs the sign-off's frozen check on a copy
of the configuration. Run 36 gives what the next metal change on release
2.0's base layers sets.

`make signoff` builds the level's layout to GDS and synthesizes the RTL
as it stands, runs the whole sign-off and then the project's own
sign-off scripts (scan shift simulation, targets check, four-state reset
check, reciprocal square root bench, the spare list against the layout,
the check that no cell but a spare drives nothing, at `htd8` the
floorplan check and at `htd` the eight-lane bench; a metal change runs
the base layout's check and the change's list instead of the last
checks). `make signoff SIGNOFF_FLAGS=--release` holds the
same run to the sign-off's release bars. `make signoff DESIGN=htd8` does
the same for `htd8`. `make paths`
reports the worst path of each group in both modes at both corners, and
`make drc-extra` runs the kit's extra DRC rules (157 minutes at `htd`
and 210 at `htd8` on one CPU each, run 34), `make sram-drc` the kit's
main deck and maximal rule set on each SRAM and its surroundings, a
window a job (`SRAM_DRC_JOBS`, 4 CPUs for about an hour a level, run
42), `make density` the kit's
density rules with the fill that each layer needs, `make speed` and `make
speed-paths` the shortest core period of a sign-off run's worst paths,
`make delay-cells` the delay cells by the endpoints that they serve and
`make unused-check` the cells that drive nothing. `make views` builds the hand-off views (GDS, LEF, Liberty
at three corners, netlist, SPEF, the SDC of both modes at each corner, and a
copy of the model) into `build/views/` and checks them against each other
(run 13, [runs/013-handoff-views.rst](runs/013-handoff-views.rst)), and
`make views DESIGN=htd8` builds those of the eight-lane derivative into
`build/htd8/views/` (run 18,
[runs/018-views-both-levels.rst](runs/018-views-both-levels.rst)), with
its cell named `htd8`. `make power` simulates the workload, an idle
window and scan shift on the routed netlist and reports their power at
the three corners by unit and by kind (about an hour at `htd` on one
CPU), `make activity` reports from the RTL the share of cycles that each
clock gate opens and each register group loads, and `make clock-power`
reports the clock tree by level and branch (runs 20 to 22).
`make spares` writes the list of the level's spare cells from its final
layout into `doc/spares-htd.csv` (or `doc/spares-htd8.csv`), with the net
that each spare in use drives, and checks it against the plan
(specification, Spare cells), and `make spares-check` checks the
committed list against the layout, as `make signoff` does.
`make bench` and `make bench-lanes8` run the project's twelve bench runs
at four and eight lanes with the project's own simulator build
(87 s to build and about 2 minutes to run at four lanes on two CPUs,
run 31). Run 28 gives the peak memory of each kind of run, so that
you can place runs side by side
([runs/028-memory-and-open-bars.rst](runs/028-memory-and-open-bars.rst)).

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys, Verilator and
SymbiYosys for the mutant's proof, Python 3.11 with pytest and numpy, and
the IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its schedule,
  floorplan and clocking
- [doc/arithmetic.rst](doc/arithmetic.rst): every number format and rounding
- [doc/interface.rst](doc/interface.rst): ports, beats, ring frames and
  registers
- [doc/design_review.rst](doc/design_review.rst): the review of the plan
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/spares-htd.csv](doc/spares-htd.csv) and
  [doc/spares-htd8.csv](doc/spares-htd8.csv): the spare cells of each level,
  generated by `make spares`
- [runs/runs.rst](runs/runs.rst): every run that decided something
