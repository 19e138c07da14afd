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

Release 1.3 is commit 60488b7. It adds spare cells to the base layers of
both levels, so that a late functional fix can be made in metal alone,
and drops the reset term of five clock gates, at release 1.2's clock,
outlines, ports, throughput and bit-exact results. In a clean clone of
that commit, with the lock beside it, `make signoff` gave **SIGNOFF
PASS** for both levels in both modes (`func`, `scan_shift`) at the slow,
typical and fast corners, with the record check, and every one of the
project's own sign-off scripts passed for both. `signoff run
signoff/htd.toml --release` gave SIGNOFF PASS. For `htd8` the release
bars did not conclude: the first `--release` run was killed by the kernel
for want of memory, and the second had passed 27 of its 30 checks and was
still running its mutants when this was written. `make views` passed for
both levels in the same clone (run 27,
[runs/027-release-1.3.rst](runs/027-release-1.3.rst)). The figures below
are run 27's. The kit's extra DRC rules, which the sign-off leaves out at
this size, did not conclude on release 1.3's layouts (see "What is
open"). Each level is one flat block, so there is no hierarchy to time
flat. Open points are listed under "What is open" below.

## Targets and results

| target (specification) | limit | `htd`, run 27 | `htd8`, run 27 |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 120 MHz, setup slack >= 0 | +0.415 ns | +0.716 ns |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 | +0.127 ns | +0.121 ns |
| ring clock 25 MHz, 1 ns uncertainty; scan shift mode | slack >= 0 | met in both modes | met in both modes |
| sample port / score port / ring port budgets | 3.3 / 4.2 / 18 ns outside | met at every corner | met at every corner |
| outline | 3:2 from 56% of the core less the SRAMs, fixed | 2081.28 x 1387.26 um (2.887 mm2, locked goal) | 2228.64 x 1485.54 um (3.311 mm2, locked goal) |
| edges | samples west, scores east, ring and scan north | as specified | as specified |
| layers | Metal1 to TopMetal1, TopMetal2 empty | no wire on TopMetal2 | no wire on TopMetal2 |
| static IR drop | 3% per rail | 0.13%, assumed chip grid | 0.09%, assumed chip grid |
| throughput | 32,000 cycles a block at 8 lanes; block x lanes <= 256,000 | 54,055 cycles, 216,220 | 30,705 cycles, 245,640 |
| stall accounting | cycles = unstalled + stalled, no beat lost | holds in every block | holds in every block |
| size | about 32,000 cells (estimate), ceiling 64,000 | 41,347 cells after synthesis | 56,741 cells after synthesis |
| spare cells | about 2% of the cell area, every cell within 200 um of a group | 79 groups, 1,422 cells, 20,354 um2 (2.05%), farthest cell 180.5 um | 95 groups, 1,710 cells, 24,476 um2 (1.97%), farthest cell 176.5 um |
| workload power, typical | release 1.2's targets: 60.8 / 77.0 mW | 47.25 mW (45.20 in 1.2) | 61.05 mW (59.21 in 1.2) |
| DRC / LVS | clean | 0 / clean; extra rules not concluded on 1.3 | 0 / clean; extra rules not concluded on 1.3 |
| coverage / mutants | 90% lines and branches / 85% and 70% | 99.5%, 96.8% / 28 of 30, 19 of 20 | 99.4%, 96.2% / 28 of 30, 18 of 20 |

Every figure's run is in [runs/runs.rst](runs/runs.rst). The power at
the slow and fast corners, idle and in scan shift, with the spares' own
row, is in the integration notes (Power).

## Release 1.3

Release 1.3 prepares both levels for a change in metal alone:

- Spare cells stand in groups over the standard-cell area, more over the
  collector, sequencer, score unit and configuration registers and one
  at the score port (specification, Spare cells; run 26,
  [runs/026-spare-cells.rst](runs/026-spare-cells.rst)). A group holds
  two-input NAND and NOR gates, inverters, an AND-OR and an OR-AND gate,
  a mux, an exclusive-OR, buffers of two strengths and two flip-flops
  with reset, with every input on the group's tie cells. The flip-flops
  take their clock from the tree of `clk`. `make spares` writes the list
  of each level's spares ([doc/spares-htd.csv](doc/spares-htd.csv),
  [doc/spares-htd8.csv](doc/spares-htd8.csv)) and checks it against the
  plan, and `make signoff` checks the committed list against the layout.
  The integration notes (Spare cells) give what the next change needs.
- The clock gates open on their load conditions alone, without the core
  reset, except the bank's port gate, whose SRAM enable registers clear
  synchronously on the halt (run 25,
  [runs/025-reset-term-bench-time.rst](runs/025-reset-term-bench-time.rst)).
- The testbench holds both resets high until their synchronizers release
  and then asserts them, so the asynchronous resets see a falling edge as
  in silicon (`make bench-reset-edge`). Clock gate load checks bound into
  the design run the bench at four and eight lanes (`make bench-gates`,
  `make bench-gates-lanes8`), and the proof of `u_seq.cmd_valid` passes
  again (run 24, [runs/024-bench-mutants.rst](runs/024-bench-mutants.rst)).
- `make drc-extra` gives the kit's extra DRC rules four times the
  sign-off's time-outs.

| workload, mW | `htd` 1.2 | `htd` 1.3 | `htd8` 1.2 | `htd8` 1.3 |
|---|---|---|---|---|
| sign-off, typical | 45.20 | 47.25 | 59.21 | 61.05 |
| own analysis, typical / slow / fast | 46.37 / 38.92 / 57.16 | 48.43 / 40.61 / 59.65 | 60.67 / 50.59 / 74.95 | 62.48 / 52.12 / 77.07 |
| idle, typical / slow / fast | 9.21 / 7.70 / 11.23 | 11.39 / 9.48 / 13.86 | 10.77 / 8.97 / 13.12 | 12.55 / 10.45 / 15.22 |
| spare cells, workload, typical | -- | 1.20 (the 158 flip-flops; logic and ties under 0.01) | -- | 1.43 (the 190 flip-flops; logic and ties under 0.01) |
| scan shift at 25 MHz, typical | 31.33 | 31.74 | 38.12 | 38.70 |

The own analysis (`make power`) of release 1.3 ran on a build of the same
design files whose layouts equal run 27's (run 27, Commands).

Release 1.2 is commit 2d8ef03 (run 23,
[runs/023-release-1.2.rst](runs/023-release-1.2.rst)), release 1.1 is
commit 68afc2c (run 19,
[runs/019-release-1.1.rst](runs/019-release-1.1.rst)) and release 1.0 is
commit 20a8958 (run 16, [runs/016-release-1.0.rst](runs/016-release-1.0.rst)).
Releases are named by their commits; the repository carries no release tags.

## Earlier releases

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

- `htd8`'s release bars (`signoff run signoff/htd8.toml --release`) did
  not conclude in run 27. The first run was killed by the kernel for want
  of memory while four sign-off runs, two power simulations and an extra
  DRC run shared the machine. The second had passed 27 of its 30 checks
  when this was written (every check but mutants, goals and record) and
  was still running. `make signoff
  DESIGN=htd8` in the same clone gave SIGNOFF PASS with all 30 checks,
  the record included.
- The kit's extra DRC rules did not conclude on release 1.3's layouts.
  `make drc-extra` on layouts equal to run 27's was stopped to keep
  memory for the four sign-off runs, at `htd` after 1 h 14 min and at
  `htd8` after 17 min (run 27). On release 1.2's layouts they passed at
  `htd` with no marker in 10,283 s and were stopped at `htd8` after
  3 h 34 min for the same reason (run 23). They found no marker on
  release 1.1's layouts (runs 16 and 19). The blocks are handed over
  without metal fill, and DRC density was not checked.
- Mutants survive the sign-off's bench within its bars (run 27):
  `u_collect.square_last` stuck at 1, a bit of
  `u_seq.root_table[1]` inverted and `u_seq.cmd_valid` never reset at both
  levels, and the stuck enable of a lane's narrowed-value gate at `htd8`. `u_collect.square_last` stuck at 1 trips the design's own
  assertions, which the sign-off strips, and no port shows it. The stuck
  enable of a lane's narrowed-value gate at `htd8` stops `smoke` in the
  gate checks of `make bench-gates-lanes8`, which sit inside the design
  where the sign-off's bench can't reach. `make seq-reset-proof` passes
  for `u_seq.cmd_valid` never reset. The survivor that inverts a bit of
  `u_seq.root_table[1]` is not understood and has no test
  ([runs/024-bench-mutants.rst](runs/024-bench-mutants.rst)).
- Setup slack at `htd` fell from +0.935 to +0.415 ns (run 27). The scan
  shift constraints held every crossing from the ring clock into the core
  to the 2 ns between the two trees, as for a capture that pulses both
  clocks, and the hold repair's delay cells on the ring frame registers'
  inputs lie on the path from the halt register. The constraints now drop
  that hold check, because a capture pulses one clock alone
  (specification, Test). Release 1.3's layout keeps its delay cells and
  its slack. Its base layers rebuilt with the new constraints gave
  +0.749 ns at the sign-off, which waits for a later base-layer release
  (run 29, [runs/029-setup-margin.rst](runs/029-setup-margin.rst)).
- No fix has been made with the spare cells, so no metal-only change was
  routed on these base layers. The spare flip-flops take the ungated
  `clk` only.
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
- The clock tree's slew aim and leaf span of run 22 were not carried into
  release 1.2 and were not tried on the gated netlist.
- CI takes longer with the gated RTL, whose bench runs take 124 to 137 s:
  `.ci/run` on a clean clone of commit 33eca2c with an empty home passed
  in 28 minutes on four CPUs shared with the release runs (9 passed, 0
  failed, run 27), against 17 minutes before the clock gating.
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
- The sign-off settles 230 of its 29,827 RTL compare points of `htd`, and
  414 of 35,089 of `htd8`, by 20,000 random cycles rather than formally
  (run 21).
- The timing views carry the block's derates in their setup and hold arcs
  only. The chip must derate the block's arcs by 5%, or take a stated
  margin off the outputs (integration notes, Port budgets).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence of the placed
netlist with the RTL, the early sign-off of both modes on the placed layout,
and the floorplan check, all for `htd`, then `htd8`'s flow through
placement with its early sign-off and floorplan check. On a clean clone of
commit 33eca2c with an empty home folder and four CPUs shared with other
runs, it took 28 minutes (9 passed, 0 failed, run 27), and 17 minutes on
commit b3bb426 before the clock gating. Thread
counts are fixed, so results repeat on any machine; `WIDE_CPUS=0-7`, say,
pins the wide steps to a CPU set. `make signoff` rebuilds the layout to GDS
from the checkout, runs the whole sign-off and then the project's own
sign-off scripts (scan shift simulation, targets check, four-state reset
check, reciprocal square root bench, the spare list against the layout and
the eight-lane bench).
`make signoff DESIGN=htd8` does the same for `htd8`, with its floorplan
check in place of the eight-lane bench, which its sign-off bench already
is. `make paths`
reports the worst path of each group in both modes at both corners, and
`make drc-extra` runs the kit's extra DRC rules (171 minutes at `htd` on
release 1.2's layout, on a shared machine, run 23). `make views` builds the hand-off views (GDS, LEF, Liberty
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
layout into `doc/spares-htd.csv` (or `doc/spares-htd8.csv`) and checks it
against the plan (specification, Spare cells), and `make spares-check`
checks the committed list against the layout, as `make signoff` does.
`make power` gives the power of the workload, of the idle core and of scan
shift at the three corners, by unit and by kind, from a simulation of the
level's routed netlist (`POWER_LAYOUT=DIR` names another layout folder),
and `make activity` reports, from the RTL on the same workload, how often
each clock gate opens, each register group loads and each SRAM port's data
is used (run 20, [runs/020-power-baseline.rst](runs/020-power-baseline.rst)).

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
