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

Release 1.1 is commit 68afc2c. In a clean checkout of it, `make signoff`
gave **SIGNOFF PASS** for both levels in both modes (`func`, `scan_shift`)
at the slow, typical and fast corners, with the record check, every one of
the project's own sign-off scripts passed for both, `make views` passed for
both, and `signoff run signoff/htd8.toml --release` also gave SIGNOFF PASS
(run 19, [runs/019-release-1.1.rst](runs/019-release-1.1.rst)). `htd` is
as released in 1.0, with its record unchanged. The RTL is commit 23c3654
with one change, commit 88cf0d4, which lets the define set the lane count.
The figures below are run 19's. Each level is one flat block, so there is
no hierarchy to time flat. Open points are listed under "What is open"
below.

## Targets and results

| target (specification) | limit | `htd`, run 19 | `htd8`, run 19 |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 120 MHz, setup slack >= 0 | +0.991 ns | +0.877 ns |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 | +0.129 ns | +0.122 ns |
| ring clock 25 MHz, 1 ns uncertainty; scan shift mode | slack >= 0 | met in both modes | met in both modes |
| sample port / score port / ring port budgets | 3.3 / 4.2 / 18 ns outside | met at every corner | met at every corner |
| outline | 3:2 from 56% of the core less the SRAMs, fixed | 2081.28 x 1387.26 um (2.887 mm2, locked goal) | 2228.64 x 1485.54 um (3.311 mm2) |
| edges | samples west, scores east, ring and scan north | as specified | as specified |
| layers | Metal1 to TopMetal1, TopMetal2 empty | no wire on TopMetal2 | no wire on TopMetal2 |
| static IR drop | 3% per rail | 0.14%, assumed chip grid | 0.16%, assumed chip grid |
| throughput | 32,000 cycles a block at 8 lanes; block x lanes <= 256,000 | 54,055 cycles, 216,220 | 30,705 cycles, 245,640 |
| stall accounting | cycles = unstalled + stalled, no beat lost | holds in every block | holds in every block |
| size | about 32,000 cells (estimate), ceiling 64,000 | 45,015 cells after synthesis | 60,253 cells after synthesis |
| power | not specified | 71.5 mW on the workload, typical | 90.6 mW on the workload, typical |
| DRC / LVS | clean | 0 / clean; extra rules 0 | 0 / clean; extra rules 0 |
| coverage / mutants | 90% lines and branches / 85% and 70% | 99.8%, 98.4% / 30 of 30, 19 of 20 | 99.6%, 97.8% / 30 of 30, 19 of 20 |

Every figure's run is in [runs/runs.rst](runs/runs.rst).

## Release 1.1

Release 1.1 adds `htd8` and leaves `htd` as released:

- `htd8` is a configuration of the RTL, not a copy: `designs/htd8.json`
  sets the define, and `signoff/htd8.toml` includes the locked limits of
  `htd8`, so that the sign-off's bench, coverage, mutants, equivalence and
  gate simulation run at eight lanes.
- Its outline is derived from its own trial netlist as `htd`'s was
  (specification, Floorplan), and the floorplan and targets checks hold its
  layout to it. Its placed broadcast and collection paths kept over 1.7 ns,
  so no register was added ([runs/017-htd8-layout.rst](runs/017-htd8-layout.rst)).
- `make views DESIGN=htd8` gives it the same hand-off views and checks as
  `htd`, and the timing views of both levels are now held to a stated
  margin for the derates that they leave to the chip
  ([runs/018-views-both-levels.rst](runs/018-views-both-levels.rst),
  integration notes, Port budgets).
- The integration notes have a section on `htd8`.

Release 1.0 is commit 20a8958, signed off by run 16
([runs/016-release-1.0.rst](runs/016-release-1.0.rst)). Releases are named
by their commits; the repository carries no release tags.

## What changed for release 1.0

- The die and core boxes are fixed at the RTL freeze's outline in the
  layout settings, and the floorplan check holds the DEF to them
  (specification, Floorplan).
- The setup margin lost after the second review came from the flow, not
  the RTL ([runs/014-worst-paths.rst](runs/014-worst-paths.rst)). The
  placer's repair had spread the scan enable and a tie net of 8,279 pins
  over the core, and the flow timed vias at a tenth of the kit's
  resistance. Tie cells and the scan enable tree are now built by location,
  and the flow times with the kit's vias and the sign-off's corner
  capacitance. Setup slack rose from +0.386 to +0.991 ns and wire length
  fell from 5.63 to 4.17 m.
- The bench's timed stimuli now find their windows from what the bench
  observes, the bench runs at eight lanes as part of `make signoff`, and a
  proof covers the surviving mutant
  ([runs/012-bench-gaps.rst](runs/012-bench-gaps.rst)).
- The hand-off views gained the SDC of both modes and the model copy, each
  with its check ([runs/013-handoff-views.rst](runs/013-handoff-views.rst)).
- Thread counts are fixed and CPU sets optional, so the build runs on a
  machine of any size.

## What was changed after the second review

A second review of the plan worked six cases through it
([doc/design_review.rst](doc/design_review.rst), S1 to S6). Five held
against the frozen RTL and were fixed, each shown first by a failing bench
run ([runs/009-review-cases.rst](runs/009-review-cases.rst)):

- S1: the core reset port is synchronized on both edges; the ports and SRAM
  enables close two edges before a register-launched reset clears the core.
- S2: signature writes are refused from a write to `commit` until its copy
  ends.
- S3: every ring frame is answered in bounded time with a refused bit and a
  reason; a sticky overrun refuses the next frame after an update or shift
  inside a frame.
- S4: the loading register is copied at the start of each factor update.
- S5: a core reset clears targets valid, which holds the matched-filter
  fields at zero until a complete commit copy.
- S6 was already settled in the interface, and a bench case now shows it.

## What is open

- The control mutant `u_seq.cmd_valid` (never reset) still survives the
  bench at both lane counts. A proof shows that in functional mode it
  differs from the design only while the core is in reset and halted, where
  nothing reads it (`make seq-reset-proof`, run 12). Scan mode is not
  covered.
- The bank and inverse factor have one copy each rather than the ping-pong
  pairs that the requirements name, because the factor update never overlaps
  streaming (specification, Lanes and banks). This holds for both levels.
- CI runs `htd8`'s flow only through placement, with its early sign-off
  and floorplan check. Its function checks at eight lanes, equivalence and
  everything after placement run in `make signoff DESIGN=htd8`.
- `htd8`'s outline is fixed in its own configuration (a goal on its die
  area) but is not yet in the locked limits.
- The static drop rests on an assumed chip grid (integration notes, Power).
- The blocks are handed over without metal fill, and DRC density was not
  checked. The kit's extra DRC rules, which the sign-off leaves out at this
  size, ran outside it once on each level's final layout and found no marker
  (`make drc-extra`, run 16 record for `htd`, run 19 record for `htd8`,
  3.7 hours on one core).
- A frame cut by a core reset is answered either as executed or as refused
  (interface, Configuration ring), because the acknowledge may or may not
  cross back before the reset clears it.
- The twelve bench runs took 88 s in run 16 at four lanes and 72 s in run
  17 at eight, on this build machine, against the sign-off's guide of 40 s.
  No saving was found that keeps every case and check (run 12).
- The sign-off proves 230 of its 29,800 RTL compare points of `htd` by
  20,000 random cycles rather than formally (run 16).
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
commit b3bb426 with an empty home folder and six CPUs, it took 17 minutes
(9 passed, 0 failed); without the `htd8` steps it took 12.5 minutes on
commit 34c6aca and 20 minutes on commit 20a8958 beside another run. Thread
counts are fixed, so results repeat on any machine; `WIDE_CPUS=0-7`, say,
pins the wide steps to a CPU set. `make signoff` rebuilds the layout to GDS
from the checkout, runs the whole sign-off and then the project's own
sign-off scripts (scan shift simulation, targets check, four-state reset
check, reciprocal square root bench and the eight-lane bench).
`make signoff DESIGN=htd8` does the same for `htd8`, with its floorplan
check in place of the eight-lane bench, which its sign-off bench already
is. `make paths`
reports the worst path of each group in both modes at both corners, and
`make drc-extra` runs the kit's extra DRC rules (about 90 minutes on one
core). `make views` builds the hand-off views (GDS, LEF, Liberty
at three corners, netlist, SPEF, the SDC of both modes at each corner, and a
copy of the model) into `build/views/` and checks them against each other
(run 13, [runs/013-handoff-views.rst](runs/013-handoff-views.rst)), and
`make views DESIGN=htd8` builds those of the eight-lane derivative into
`build/htd8/views/` (run 18,
[runs/018-views-both-levels.rst](runs/018-views-both-levels.rst)).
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
- [runs/runs.rst](runs/runs.rst): every run that decided something
