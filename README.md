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

Release 1.0 is signed off. `make signoff` in a clean checkout of commit
20a8958 gave **SIGNOFF PASS** in both modes (`func`, `scan_shift`) at
the slow, typical and fast corners, with the record check, and every one of
the project's own sign-off scripts passed (run 16,
[runs/016-release-1.0.rst](runs/016-release-1.0.rst)). The RTL is commit
23c3654, frozen after the second design review. The figures below are run
16's. The block is one flat level, so there is no hierarchy to time flat.
Open points are listed under "What is open" below.

## Targets and results

| target (specification) | limit | measured in run 16 |
|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 120 MHz, setup slack >= 0 | +0.991 ns |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 | +0.129 ns |
| core reset assertion and release (recovery, removal) | slack >= 0 | recovery +1.769 ns (slow), removal +0.350 ns (fast) |
| ring clock 25 MHz, 1 ns uncertainty; scan shift mode | slack >= 0 | met in both modes |
| sample port / score port / ring port budgets | 3.3 / 4.2 / 18 ns outside | met at every corner (sign-off, and the views of run 16) |
| outline | 3:2, fixed at the RTL freeze from 56% of the core less the SRAMs | die 2081.28 x 1387.26 um (2.887 mm2, within the locked 2,887,300 um2), core 2065.92 x 1372.14 um; 55.6% for this netlist |
| edges | samples west, scores east, ring and scan north | as specified (targets check) |
| layers | Metal1 to TopMetal1, TopMetal2 empty | no wire on TopMetal2 |
| static IR drop | 3% per rail | 0.14% (1.72 mV on VSS), fed from an assumed chip grid |
| throughput | 32,000 cycles a block at 8 lanes; block x lanes <= 256,000 | 54,055 cycles at 4 lanes, 216,220; 30,705 cycles in the eight-lane bench |
| stall accounting | cycles = unstalled + stalled, no beat lost | holds in every block of every bench run; 61,978 stalled cycles in the workload |
| size | about 32,000 cells (estimate) | 42,483 logic cells, 45,015 with buffers and ties after synthesis |
| power | not specified | 71.5 mW on the workload, typical corner |
| DRC / LVS | clean | 0 / clean; the extra rules also 0 markers (862 rules, `make drc-extra` on the same layout) |
| coverage / mutants | 90% lines and branches / 85% and 70% | 99.8% and 98.4% / 30 of 30, 19 of 20 |

Four lanes were chosen because synthesis put them nearest the 32,000-cell
estimate (42,364 cells against 56,365 at eight lanes); a block then takes
54,055 cycles (0.28 Mpixel/s at 120 MHz) instead of 30,705 at eight lanes.
Every figure's run is in [runs/runs.rst](runs/runs.rst).

## Release 1.0

Release 1.0 is commit 20a8958, tagged `v1.0`. It was signed off by
run 16 ([runs/016-release-1.0.rst](runs/016-release-1.0.rst)): `make
signoff` in a clean checkout with the lock beside it, then `make views`,
then the sign-off's release bars (`signoff run signoff/htd.toml
--release`), which also gave SIGNOFF PASS with 30 checks. The hand-off views and the notes for chip
integration are described in [doc/integration.rst](doc/integration.rst).

## What changed for the release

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
  bench. A proof shows that in functional mode it differs from the design
  only while the core is in reset and halted, where nothing reads it
  (`make seq-reset-proof`, run 12). Scan mode is not covered.
- The bank and inverse factor have one copy each rather than the ping-pong
  pairs that the requirements name, because the factor update never overlaps
  streaming (specification, Lanes and banks).
- LANES = 8 meets the 32,000-cycle limit (30,705 cycles, measured by the
  bench) and passes every bench run (`make bench-lanes8`, run 16), which
  `make signoff` runs but CI does not. It is not laid out.
- The static drop rests on an assumed chip grid (integration notes, Power).
- The block is handed over without metal fill, and DRC density was not
  checked. The kit's extra DRC rules passed once, outside the sign-off,
  which leaves them out at this size, on an earlier build whose DEF is the
  release's (run 16 record).
- A frame cut by a core reset is answered either as executed or as refused
  (interface, Configuration ring), because the acknowledge may or may not
  cross back before the reset clears it.
- The twelve bench runs simulate 2.46 million core cycles. They took 33.9 s
  in run 9 and 88 s in run 16 on this build machine, against the
  sign-off's guide of 40 s. No saving was found that keeps every case and
  check (run 12).
- The sign-off proves 230 of its 29,800 RTL compare points by 20,000 random
  cycles rather than formally (run 16).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence of the placed
netlist with the RTL, the early sign-off of both modes on the placed layout,
and the floorplan check. On a clean clone of commit 20a8958 with an empty
home folder and six CPUs, it took 20 minutes beside another run. Thread
counts are fixed, so results repeat on any machine; `WIDE_CPUS=0-7`, say,
pins the wide steps to a CPU set. `make signoff` rebuilds the layout to GDS
from the checkout, runs the whole sign-off and then the project's own
sign-off scripts (scan shift simulation, targets check, four-state reset
check, reciprocal square root bench and the eight-lane bench). `make paths`
reports the worst path of each group in both modes at both corners, and
`make drc-extra` runs the kit's extra DRC rules (about 90 minutes on one
core). `make views` builds the hand-off views (GDS, LEF, Liberty
at three corners, netlist, SPEF, the SDC of both modes at each corner, and a
copy of the model) into `build/views/` and checks them against each other
(run 13, [runs/013-handoff-views.rst](runs/013-handoff-views.rst)), and
`make views DESIGN=htd8` builds those of the eight-lane derivative into
`build/htd8/views/` (run 18,
[runs/018-views-both-levels.rst](runs/018-views-both-levels.rst)).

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
