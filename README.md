# Hopsack-HTD detector (`htd`)

`htd` is the on-board target detector of a push-broom hyperspectral imager. It
takes pixels of 32 twelve-bit bands, keeps the covariance of each block of 128
pixels, factors and inverts it at the block's end, and scores every pixel of
the next block: the RX anomaly distance, the best of eight matched-filter scores
with its target index, and eight threshold flags, in one 64-bit beat a pixel.
It is one flat block on IHP SG13G2 at 120 MHz, with four multiply-accumulate
lanes and eight RM_IHPSG13_2P_512x32_c2_bm_bist two-port SRAMs.

![Placed layout](runs/layout.png)

## Targets and results

The block is **not signed off**. Figures name the commit of the RTL and the run
that gave them; runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV | see the table of runs | runs/ |

## What is closed and what is open

See [signoff/pending](signoff/pending) for every open sign-off item with its
figure.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the sign-off's function checks (lock, design, bench,
mutants), the flow through placement, the equivalence of the placed netlist
with the RTL, the early sign-off of both modes on the placed layout, and the
floorplan check. `make signoff` rebuilds the layout to GDS and runs the whole
sign-off.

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
