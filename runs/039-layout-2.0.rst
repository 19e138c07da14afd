Layouts of release 2.0
======================

Release 1.4 wired bit 63 of the score beat in metal alone on release
1.3's base layers. Its layouts kept what the change and the old scan
shift constraints left behind: 151 hold delay cells in front of the ring
frame registers at ``htd``, two cells of the old bit 63 logic that drive
nothing, and synthesis that had folded bit 63 away. This run lays both
levels out again from release 1.4's RTL, with the scan shift constraints
of run 29 from the first placement, and judges the layouts that release
2.0 takes. Run 39a is ``htd`` and run 39b is ``htd8``.

``make gds``, ``make signoff`` and ``make views`` now build the level's
whole layout from the RTL by default (``LAYOUT=full``). The metal stage
stays for the next change in metal alone (``LAYOUT=metal``, run 36).

Commands
--------

::

    make gds WIDE_CPUS=0-3,12 NARROW_CPUS=0-3,12
    make gds DESIGN=htd8 WIDE_CPUS=8-11 NARROW_CPUS=8-11
    signoff run signoff/htd.toml --record --only bench,size,placement,routing,slack,exceptions,constrained,power,goals \
        --out build/signoff/htd_record -j 4
    signoff run signoff/htd.toml --record --only routing,slack,power --out build/signoff/htd_record2 -j 4
    signoff run signoff/htd8.toml --record --only bench,size,placement,routing,slack,exceptions,constrained,power,goals \
        --out build/signoff/htd8_record -j 4
    make delay-cells unused-check spares
    python3 scripts/floorplan_diff.py <release 1.4's final.def> build/flow/final.def

and the same for ``DESIGN=htd8``. Thread counts are the Makefile's. Each
full layout took about 10 minutes from synthesis to GDS on four CPUs,
and each record run about 20 minutes.

What changed in the flow
------------------------

Three changes came out of the first full layouts, built at commit
9bf4cd6 with the flow as it was.

* Floorplan. The side columns are sized from the synthesized cells, and
  synthesis of the changed RTL moved the centre column by one site at
  ``htd`` (201.50 to 201.98 um) and two at ``htd8``. That moved the
  SRAMs, the rows and the grid, and the pin placer then moved 118 of the
  146 pins and changed the order of ``scr_data``. The floorplan now holds
  release 1.3's column widths and places every signal pin from
  ``flow/pins-htd.tcl`` or ``flow/pins-htd8.tcl``, which ``make
  pin-places`` writes from release 1.3's final layout (specification,
  Floorplan). The floorplan stage still prints the widths that the cells
  would give (west 383.52 um against the 384.00 held at ``htd``).
* Setup margin. The first ``htd`` layout signed off at +0.586 ns, below
  run 29's +0.749. Its worst path ran from ``u_seq.count[7]`` to the
  enable of ``u_cfg.u_signature_gate``, with an sg13g2_inv_1 driving
  154 fF at a slew of 0.99 ns and a buffer driving 419 fF. The repair
  worked only on failing paths, so it never saw them. It now repairs
  setup with 0.9 ns in hand at every stage (``flow/scenes.tcl``), which
  took the same placement to +0.930 ns in the flow's view for 4,600 um2
  of cells.
* Clock tree. Run 37's slew aim and leaf span are in (``flow/cts.tcl``).
* Routing. The sign-off's routing check found one spacing on TopMetal1
  at ``htd`` that the router's own check had passed: net ``_1320_``
  ended one TopMetal1 wire 2.3 um from the start of its next, corner to
  corner, at (1826.8, 785.8) um. The repair stage now routes listed nets
  again below a named layer (``flow/eco_nets.tcl``), and holds ``_1320_``
  to Metal5. ``htd8`` had no such marker.

Floorplan against release 1.4
-----------------------------

``scripts/floorplan_diff.py`` compares the outline, the rows, every pin's
layer and place, the SRAM places and the supply shapes of each layer, and
counts the cells by kind. Against release 1.4's final layouts:

=================================  ==================  ==================
item                               ``htd``             ``htd8``
=================================  ==================  ==================
outline, rows                      same                same
pins (146), layer and place        same                same
SRAM places (8)                    same                same
VDD and VSS shapes, every layer    same                same
logic cells, 1.4 to 2.0            54,040 to 54,670    70,644 to 70,354
delay cells                        716 to 624          642 to 515
spare cells                        1,422               1,710
=================================  ==================  ==================

A held pin is FIXED in the DEF where release 1.4's was PLACED, at the same
place. Every other cell was placed afresh: of the cells whose names both
layouts share, 32 at ``htd`` and 20 at ``htd8`` kept their master and
place, and the spares stand at new places on the same plan. The clock
tree was built again with run 37's settings, and every signal wire was
routed again, so every mask from the base layers up to TopMetal1
changes. TopMetal2 stays empty.

Delay cells
-----------

``make delay-cells`` follows each delay cell's output through logic to
the flip-flop, SRAM or port pins that it reaches. No delay cell serves
the ring frame registers in either layout, where release 1.3 had 143 in
front of ``u_ring.frame_data`` and ``u_ring.frame_addr`` at ``htd`` (run
29 counted 151 in front of every crossing from ``ring_clk``):

===============================  =============  =========  ==============  ==========
endpoint pins served             ``htd`` 1.3    ``htd``    ``htd8`` 1.3    ``htd8``
===============================  =============  =========  ==============  ==========
SRAM write data (B_DIN)          220            212        170             145
SRAM addresses (A_ADDR, B_ADDR)  83             79         57              60
flip-flop scan inputs            121            208        184             159
flip-flop data inputs            216            57         150             71
data and scan inputs together    53             50         29              70
ports and other pins             23             18         52              10
all                              716            624        642             515
===============================  =============  =========  ==============  ==========

The largest group is the SRAMs' write data and addresses, 291 cells at
``htd`` and 205 at ``htd8``. The SRAM asks for 0.30 to 0.40 ns of hold
at B_DIN at the fast corner (0.37 ns on the worst path), and the write
register's clock to output and its one or two gates give about 0.29 ns,
so each input needs a delay cell or two to meet the repair's 0.1 ns of
margin (``make paths``, ``func_fast_sram_inputs_hold.rpt``). The next
group is the scan inputs, where a flip-flop's output goes straight into
its neighbour's scan input in shift mode, and the neighbour's clock can
come later across the tree's branches.

Timing and power
----------------

Setup at the slow corner and hold at the fast one, in ns, at each stage.
The placement and clock tree figures are the flow's own, after the
stage's repair; the sign-off figures are the record runs'.

=============================  ===========  ===========  ===========  ===========
stage                          ``htd``      ``htd``      ``htd8``     ``htd8``
                               setup        hold         setup        hold
=============================  ===========  ===========  ===========  ===========
placement                      +0.832       --           +0.628       --
clock tree                     +1.118       +0.100       +1.003       +0.100
routed, flow                   +0.927       +0.116       +0.971       +0.127
sign-off                       +0.978       +0.111       +1.075       +0.118
release 1.4, sign-off          +0.412       +0.127       +0.716       +0.121
=============================  ===========  ===========  ===========  ===========

``htd``'s setup is above run 29's +0.749 ns. The workload power at the
typical corner is 46.72 mW at ``htd`` and 60.87 mW at ``htd8``,
against release 1.4's 47.25 and 61.05 mW, with the limits at 60.8 and
77.0 mW.

Other checks
------------

* Bit 63 comes from the score unit's own registers at both levels, and
  ``make unused-check`` finds no cell other than a spare that drives
  nothing (0 of 55,302 cells with outputs at ``htd``, 0 of 70,877 at
  ``htd8``). It fails on release 1.4's ``htd`` layout, on the two cells
  of the old bit 63 logic.
* The spares are placed again by the plan, 79 groups at ``htd`` and 95
  at ``htd8``, every one tied and none in use, and ``make spares`` wrote
  the new lists; ``make spares-check`` passed at both levels.
* ``signoff run ... --record`` passed the bench, size, placement,
  routing, slack, exceptions, constraints, power and goal checks at both
  levels, and renewed ``runs/signoff.csv``.

What was not checked here
-------------------------

The whole sign-off, the equivalence check, DRC, LVS and the views ran in
the release's own clone (run 40), not in this run.

Release 2.0 is commit bb95bd7, whose clean clone rebuilt these layouts
exactly (run 40).
