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

Release 1.4 is commit ee74c05. It makes one functional change, in metal
alone on release 1.3's base layers at both levels: bit 63 of the score
beat is the OR of the beat's eight threshold flags, so that the downlink
formatter can keep a flagged pixel's cut-out without decoding the flags
(interface, Score port). Every cell, the clock tree, the pins, the
outline and the power grid are release 1.3's, and the change is wired
from spare cells on the lower metals. It also drops the scan shift hold
check from `ring_clk` into the core, since a capture cycle pulses one
clock alone (specification, Test). In a clean clone of
that commit, with the lock beside it, `make signoff
SIGNOFF_FLAGS=--release`, which runs `signoff run signoff/NAME.toml
--release` and then the project's own sign-off scripts, gave **SIGNOFF
PASS** for both levels in both modes (`func`, `scan_shift`) at the slow,
typical and fast corners, with the frozen check, the record check and
every own script passing, and `make views` passed for both levels in the
same clone (run 34, [runs/034-release-1.4.rst](runs/034-release-1.4.rst)).
Plain `make signoff` gave SIGNOFF PASS again at both levels in that clone
afterwards.
The kit's extra DRC rules found no marker on either final layout. The
figures below are run 34's.

Release 1.3 is commit 60488b7 (run 27). Its two open bars are now
concluded on its own layouts, rebuilt from its commit (run 28): `signoff
run signoff/htd8.toml --release` gave SIGNOFF PASS in a clean clone of
that commit, and the kit's extra DRC rules found no marker at either level. Each level is
one flat block, so there is no hierarchy to time flat. Open points are
listed under "What is open" below.

## Targets and results

| target (specification) | limit | `htd`, run 34 | `htd8`, run 34 |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 120 MHz, setup slack >= 0 | +0.412 ns | +0.716 ns |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 | +0.127 ns | +0.121 ns |
| ring clock 25 MHz, 1 ns uncertainty; scan shift mode | slack >= 0 | met in both modes | met in both modes |
| sample port / score port / ring port budgets | 3.3 / 4.2 / 18 ns outside | met at every corner | met at every corner |
| outline | 3:2 from 56% of the core less the SRAMs, fixed | 2081.28 x 1387.26 um (2.887 mm2, locked goal) | 2228.64 x 1485.54 um (3.311 mm2, locked goal) |
| edges | samples west, scores east, ring and scan north | as specified | as specified |
| layers | Metal1 to TopMetal1, TopMetal2 empty | no wire on TopMetal2 | no wire on TopMetal2 |
| static IR drop | 3% per rail | 0.13%, assumed chip grid | 0.09%, assumed chip grid |
| throughput | 32,000 cycles a block at 8 lanes; block x lanes <= 256,000 | 54,055 cycles, 216,220 | 30,705 cycles, 245,640 |
| stall accounting | cycles = unstalled + stalled, no beat lost | holds in every block | holds in every block |
| size | about 32,000 cells (estimate), ceiling 64,000 | 41,373 cells from synthesis of the changed RTL; layout of 1.3's 41,347 | 56,402 cells from synthesis of the changed RTL; layout of 1.3's 56,741 |
| spare cells | about 2% of the cell area, every cell within 200 um of a group | 10 of 1,422 in use, 79 groups, 20,354 um2 (2.05%), farthest cell 180.5 um | 11 of 1,710 in use, 95 groups, 24,476 um2 (1.97%), farthest cell 176.5 um |
| workload power, typical | at most 60.8 / 77.0 mW | 47.25 mW | 61.05 mW |
| metal-only change | release 1.3's base layers and upper metals kept | frozen check: 0 cells added, removed, resized or moved, 30 nets routed again | frozen check: 0 cells added, removed, resized or moved, 33 nets routed again |
| DRC / LVS | clean | 0 / clean; extra rules 0 markers on 1.4 and on 1.3's base (runs 34, 28) | 0 / clean; extra rules 0 markers on 1.4 and on 1.3's base (runs 34, 28) |
| coverage / mutants | 90% lines and branches / 85% and 70% | 99.5%, 96.8% / 28 of 30, 19 of 20 | 99.4%, 96.2% / 28 of 30, 18 of 20 |

Every figure's run is in [runs/runs.rst](runs/runs.rst). The power at
the slow and fast corners, idle and in scan shift, with the spares' own
row, is in the integration notes (Power).

## Release 1.4

- Bit 63 of the score beat is the OR of bits 58:51 in the interface,
  the model, the RTL (one line of the score unit) and the bench, which
  checks it on every beat at four and eight lanes and counts the beats
  with no flag, one and several (run 30,
  [runs/030-bench-bit63.rst](runs/030-bench-bit63.rst)).
- The layout is release 1.3's final layout of the level, rebuilt from
  commit 60488b7 by `make base` and checked equal to run 27's, with the
  change routed on it by a metal stage (`make metal`) that connects the
  spares listed in `flow/metal_htd.tcl` or `flow/metal_htd8.tcl` and
  routes only the nets it touches. It uses 10 spares at `htd` and 11 at
  `htd8`, adds no register, and changes wires on Metal1 to Metal4 at
  `htd` and on Metal1 to TopMetal1 at `htd8` (specification, Metal change
  of release 1.4; run 33, [runs/033-metal-change.rst](runs/033-metal-change.rst)).
  `make metal-diff` fails on any change outside the touched nets.
- The sign-off's frozen check holds each layout to release 1.3's base
  layers, placement, pins, outline, ports, clock tree and upper metals,
  and its equivalence check proves the final netlist against synthesis of
  the changed RTL.
- The integration notes (Metal change of release 1.4) list the spares
  used, the nets, the masks that change and how the next base-layer
  release takes the change in from the RTL (`make ... LAYOUT=full`).
- The scan shift constraints no longer hold the crossings from `ring_clk`
  into the core for hold, and the integration notes ask for a capture
  cycle that pulses one clock alone (run 29,
  [runs/029-setup-margin.rst](runs/029-setup-margin.rst)). The layout
  keeps release 1.3's hold delay cells, so the setup slack stays where it
  was until the next base-layer release.
- `make bench` builds its simulator in 87 s at four lanes and 110 s at
  eight on two CPUs, against 602 and 667 s, by compiling the testbench's
  own processes without optimization (run 31,
  [runs/031-bench-build-time.rst](runs/031-bench-build-time.rst)), and
  the survivor that inverts a bit of the root table is proved to change no
  output in functional mode (`make seq-root-proof`; run 32,
  [runs/032-root-table-mutant.rst](runs/032-root-table-mutant.rst)).

Release 1.3 is commit 60488b7 (run 27,
[runs/027-release-1.3.rst](runs/027-release-1.3.rst)), release 1.2 is
commit 2d8ef03 (run 23,
[runs/023-release-1.2.rst](runs/023-release-1.2.rst)), release 1.1 is
commit 68afc2c (run 19,
[runs/019-release-1.1.rst](runs/019-release-1.1.rst)) and release 1.0 is
commit 20a8958 (run 16, [runs/016-release-1.0.rst](runs/016-release-1.0.rst)).
Releases are named by their commits; the repository carries no release tags.

## Earlier releases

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

- The extra DRC rules of release 1.4 ran on a second build whose final
  DEF, netlist and GDS equal run 34's apart from time stamps, not in the
  release clone, so that their four hours could start first (runs 28
  and 34).
- The setup slack at `htd` is +0.412 ns (+0.935 in release 1.2), because
  release 1.3's layout keeps the hold delay cells that the old scan
  shift constraints asked for on the ring frame registers' inputs, on
  the path from the halt register. The constraints no longer ask for
  them, and the base layers rebuilt with the new constraints gave
  +0.749 ns at the sign-off (run 29,
  [runs/029-setup-margin.rst](runs/029-setup-margin.rst)), which waits
  for the next base-layer release.
- The two constant drivers that fed the bit-63 registers in release 1.3
  (an inverter and an AND gate at each level) stay in the layout and
  drive nothing, and release 1.4 is built on base layers whose synthesis
  had folded bit 63 away. The next base-layer release takes the change in
  from the RTL (`LAYOUT=full`), which was not built for this release.
- Mutants survive the sign-off's bench within its bars (run 34):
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
- No committed case has a beat whose only flag is flag 7, so a bit 63
  that leaves out bit 58 passes every bench run; a generator case with
  target 7's threshold lowered catches it (run 30).
- The bank and inverse factor have one copy each rather than the ping-pong
  pairs that the requirements name, because the factor update never overlaps
  streaming (specification, Lanes and banks). This holds for both levels.
- CI runs `htd8`'s flow only through placement, with its early sign-off
  and floorplan check. Its function checks at eight lanes, equivalence and
  everything after placement run in `make signoff DESIGN=htd8`. CI builds
  the changed RTL's own placement at both levels, not the metal change,
  which `make signoff` builds.
- The static drop rests on an assumed chip grid (integration notes, Power).
- The power figures come from simulations without cell delays, so
  glitches are left out. The savings of single changes were not measured
  one by one (run 21).
- The clock tree's slew aim and leaf span of run 22 were not carried into
  release 1.2 and were not tried on the gated netlist.
- A frame cut by a core reset is answered either as executed or as refused
  (interface, Configuration ring), because the acknowledge may or may not
  cross back before the reset clears it.
- The sign-off's twelve bench runs take 130 s at four lanes, against 58 s
  for release 1.1 and the sign-off's guide of 40 s (run 25,
  [runs/025-reset-term-bench-time.rst](runs/025-reset-term-bench-time.rst)).
  Most of the time goes into the simulator's evaluation of the 247 clock
  gates' latches. A behavioral gate for simulation cut the runs by 40%,
  but synthesis must keep the kit's cell, and the sign-off refuses RTL
  that reads differently in simulation and synthesis.
- The sign-off settles some of its RTL compare points by 20,000 random
  cycles rather than formally: 230 of 29,827 at `htd` and 414 of
  35,089 at `htd8` (run 34).
- The timing views carry the block's derates in their setup and hold arcs
  only. The chip must derate the block's arcs by 5%, or take a stated
  margin off the outputs (integration notes, Port budgets).
- The blocks are handed over without metal fill, and DRC density was not
  checked.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence of the placed
netlist with the RTL, the early sign-off of both modes on the placed layout,
and the floorplan check, all for `htd`, then `htd8`'s flow through
placement with its early sign-off and floorplan check. On a clean clone
of commit cb66068 with an empty home folder, pinned to six CPUs of a
machine that ran nothing else, `.ci/run` passed in 15 minutes (914 s,
9 passed, 0 failed). Thread
counts are fixed, so results repeat on any machine; `WIDE_CPUS=0-7`, say,
pins the wide steps to a CPU set.

The released layout of each level is release 1.3's base layout with the
metal change. `make base` takes release 1.3's sources out of commit
60488b7 into `build/base/source/`, runs that release's own flow there to
its GDS and checks the final DEF and netlist against
`flow/base-htd.sha256` or `flow/base-htd8.sha256`, written from run 27's
layouts by `make base-sums`. `make metal` routes the change on that
layout, and `make metal-diff` lists its nets and layers against the base
and fails on any other difference. `make gds` does all of this.
`make ... LAYOUT=full` builds instead a whole layout of the RTL as it
stands, from synthesis, as the next base-layer release will; it was not
built for release 1.4.

`make signoff` builds the level's layout to GDS and synthesizes the RTL
as it stands, runs the whole sign-off and then the project's own
sign-off scripts (scan shift simulation, targets check, four-state reset
check, reciprocal square root bench, the spare list against the layout,
the base layout's check and the metal change's list, and at `htd` the
eight-lane bench). `make signoff SIGNOFF_FLAGS=--release` holds the
same run to the sign-off's release bars. `make signoff DESIGN=htd8` does
the same for `htd8`. `make paths`
reports the worst path of each group in both modes at both corners, and
`make drc-extra` runs the kit's extra DRC rules (157 minutes at `htd`
and 210 at `htd8` on one CPU each, run 34). `make views` builds the hand-off views (GDS, LEF, Liberty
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
