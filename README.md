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

The installed sign-off command gives **SIGNOFF PASS** on the layout of RTL
commit 23c3654, frozen again after the second design review, in both modes
(`func`, `scan_shift`) at the slow, typical and fast corners, and the
project's own sign-off scripts (scan shift simulation, targets check,
four-state reset check, reciprocal square root bench) pass (run 11,
[runs/011-signoff-pass.rst](runs/011-signoff-pass.rst)). The layout was
built by `make signoff` in a clean checkout of commit 12b5a42 (run 10,
[runs/010-signoff-after-review.rst](runs/010-signoff-after-review.rst)),
where every check passed but `record`, whose figures dated from the first
RTL freeze. The record was then renewed from that layout, and run 11 is
`make signoff` in a checkout of commit ce3d17b on run 10's build, which
rebuilt nothing. The block is one flat level, so there is no hierarchy to
time flat. Open points are listed under "What is open" below.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 120 MHz, setup slack >= 0 | +0.386 ns | 10 |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 | +0.078 ns | 10 |
| core reset assertion and release (recovery, removal) | slack >= 0 | met; recovery +1.936 ns | 10 |
| ring clock 25 MHz, 1 ns uncertainty; scan shift mode | slack >= 0 | met in both modes | 10 |
| sample port / score port / ring port budgets | 3.3 / 4.2 / 18 ns outside | met (sdc and slack checks) | 10 |
| outline | 3:2 at 56% of core less SRAMs | die 2081.28 x 1387.26 um, core 2065.92 x 1372.14 um, 55.5% at RTL commit 35d0621 | 10 |
| edges | samples west, scores east, ring and scan north | as specified (targets check) | 10 |
| layers | Metal1 to TopMetal1, TopMetal2 empty | no wire on TopMetal2 | 10 |
| static IR drop | 3% per rail | 0.14% (1.65 mV), fed from an assumed chip grid | 10 |
| throughput | 32,000 cycles a block at 8 lanes; block x lanes <= 256,000 | 54,055 cycles at 4 lanes, 216,220 | 10 (bench) |
| stall accounting | cycles = unstalled + stalled, no beat lost | holds in every block of every bench run; 61,978 stalled cycles in the workload | 10 (bench) |
| size | about 32,000 cells (estimate) | 42,483 logic cells, 45,015 with buffers and ties | 10 |
| power | not specified | 71.4 mW on the workload, typical corner | 10 |
| DRC / LVS | clean | 0 / clean | 10 (main rules), 6 (extra rules, earlier RTL) |
| coverage / mutants | 90% lines and branches / 26 of 30, 14 of 20 | 99.8% and 98.4% / 30 of 30, 19 of 20 | 10 |

Four lanes were chosen because synthesis put them nearest the 32,000-cell
estimate (42,364 cells against 56,365 at eight lanes); a block then takes
54,055 cycles (0.28 Mpixel/s at 120 MHz) instead of 30,705 at eight lanes.
Every figure's run is in [runs/runs.rst](runs/runs.rst).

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
  bench. A proof shows that in functional mode it differs from the design
  only while the core is in reset and halted, where nothing reads it
  (`make seq-reset-proof`, run 12). Scan mode is not covered.
- The bank and inverse factor have one copy each rather than the ping-pong
  pairs that the requirements name, because the factor update never overlaps
  streaming (specification, Lanes and banks).
- LANES = 8 meets the 32,000-cycle limit (30,705 cycles, measured by the
  bench) and passes every bench run (`make bench-lanes8`, run 12), which
  `make signoff` runs but CI does not. It is not laid out.
- The static drop rests on an assumed chip grid (integration notes, Power).
- The kit's extra DRC rules last ran in run 6, on a layout of the first RTL
  freeze, and DRC density was not checked.
- A frame cut by a core reset is answered either as executed or as refused
  (interface, Configuration ring), because the acknowledge may or may not
  cross back before the reset clears it.
- The twelve bench runs simulate 2.46 million core cycles, which took 33.9 s
  in run 9 and 85 s in run 12 on a machine shared with other runs, against
  the sign-off's guide of 40 s. The sign-off builds the bench with its own
  options, and no saving was found in the bench's own work (run 12).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence of the placed
netlist with the RTL, the early sign-off of both modes on the placed layout,
and the floorplan check, in about 15 minutes (CI run of commit 0a54af9). `make signoff` rebuilds the
layout to GDS from the checkout, runs the whole sign-off and then the project's
own sign-off scripts. `make views` builds the hand-off views (GDS, LEF, Liberty
at three corners, netlist, SPEF, the SDC of both modes at each corner, and a
copy of the model) into `build/views/` and checks them against each other
(run 13, [runs/013-handoff-views.rst](runs/013-handoff-views.rst)).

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
