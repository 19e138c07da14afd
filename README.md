# Hopsack-HTD detector (`htd`)

`htd` is the on-board target detector of a push-broom hyperspectral imager. It
takes pixels of 32 twelve-bit bands, keeps the statistics of each block of 128
pixels, factors and inverts the block's covariance at its end, and scores every
pixel of the next block: the RX anomaly distance, the best of eight
matched-filter scores with its target index, and eight threshold flags, in one
64-bit beat a pixel. It is one flat block on IHP SG13G2 at 120 MHz, with four
multiply-accumulate lanes and eight RM_IHPSG13_2P_512x32_c2_bm_bist two-port
SRAMs, and every beat is bit-exact against the Python model.

![Routed layout](runs/layout.png)

## Status

The installed sign-off command gave **SIGNOFF PASS** on run 7: the layout of
RTL commit 35d0621 (frozen), built by the layout scripts of commit 329c641, in
both modes (`func`, `scan_shift`) at the slow, typical and fast corners
([runs/007-signoff-pass.rst](runs/007-signoff-pass.rst)). The project's own
sign-off scripts (scan shift simulation, targets check, four-state reset check,
reciprocal square root bench) are run by `make signoff` after the command.
`make signoff` in a clean checkout of commit 4834016 rebuilt the same layout,
gave SIGNOFF PASS again, and every own script passed (run 8,
[runs/008-make-signoff.rst](runs/008-make-signoff.rst)). The block is one flat
level, so there is no hierarchy to time flat. Open points are listed under
"What is open" below.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 120 MHz, setup slack >= 0 | +0.874 ns | 7 |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 | +0.048 ns | 7 |
| ring clock 25 MHz, 1 ns uncertainty; scan shift mode | slack >= 0 | met in both modes | 7 |
| sample port / score port / ring port budgets | 3.3 / 4.2 / 18 ns outside | met (sdc and slack checks) | 7 |
| outline | 3:2 at 56% of core less SRAMs | die 2081.28 x 1387.26 um, core 2065.92 x 1372.14 um, 55.5% | 7 |
| edges | samples west, scores east, ring and scan north | as specified, 0 of 144 pins off | 7 |
| layers | Metal1 to TopMetal1, TopMetal2 empty | no wire on TopMetal2 | 7 |
| static IR drop | 3% per rail | 0.18% (2.1 mV), fed from an assumed chip grid | 7 |
| throughput | 32,000 cycles a block at 8 lanes; block x lanes <= 256,000 | 54,055 cycles at 4 lanes, 216,220 | 7 (bench) |
| stall accounting | cycles = unstalled + stalled, no beat lost | holds in every block of every bench run; 61,978 stalled cycles in the workload | 7 (bench) |
| size | about 32,000 cells (estimate) | 42,465 logic cells, 44,938 with buffers and ties | 7 |
| power | not specified | 72.2 mW on the workload, typical corner | 7 |
| DRC / LVS | clean | 0 / clean | 7 (main rules), 6 (extra rules) |
| coverage / mutants | 90% lines and branches / 26 of 30, 14 of 20 | 99.8% and 98.5% / 30 of 30, 19 of 20 | 7 |

Four lanes were chosen because synthesis put them nearest the 32,000-cell
estimate (42,364 cells against 56,365 at eight lanes); a block then takes
54,055 cycles (0.28 Mpixel/s at 120 MHz) instead of 30,705 at eight lanes.
Every figure's run is in [runs/runs.rst](runs/runs.rst).

## What is open

- The surviving control mutant `u_seq.cmd_valid` (never reset) changes no port
  in any cycle of the reset run, but is not proved equivalent.
- The bank and inverse factor have one copy each rather than the ping-pong
  pairs that the requirements name, because the factor update never overlaps
  streaming (specification, Lanes and banks).
- LANES = 8 meets the 32,000-cycle limit (30,705 cycles) and passed the ten
  bench runs in development, but it is not simulated in CI and not laid out.
- The static drop rests on an assumed chip grid (integration notes, Power).
- A signature word acknowledged on the ring can be lost if a core reset
  arrives within about 34 cycles of it (interface, Configuration ring).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence of the placed
netlist with the RTL, the early sign-off of both modes on the placed layout,
and the floorplan check, in about 12 minutes. `make signoff` rebuilds the
layout to GDS from the checkout, runs the whole sign-off and then the project's
own sign-off scripts. `make views` builds the hand-off views (GDS, LEF, Liberty
at three corners, netlist, SPEF, SDC) into `build/views/`.

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys, Verilator and
Python 3.11 with pytest and numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its schedule,
  floorplan and clocking
- [doc/arithmetic.rst](doc/arithmetic.rst): every number format and rounding
- [doc/interface.rst](doc/interface.rst): ports, beats, ring frames and
  registers
- [doc/design_review.rst](doc/design_review.rst): the review of the plan
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): every run that decided something
