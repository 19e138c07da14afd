Metal change for bit 63
=======================

This run made the first functional change in metal alone: bit 63 of the
score beat becomes the OR of the beat's flags (interface, Score port), on
release 1.3's base layers at both levels (specification, Metal change of
release 1.4). The RTL change is one line in ``htd_score``. The layout
change is a list of spare pins and register inputs for each level
(``flow/metal_htd.tcl``, ``flow/metal_htd8.tcl``), which the metal stage
(``flow/metal.tcl``) connects and routes on the final database of
release 1.3. Runs 33a and 33b are the final layouts of ``htd`` and
``htd8``, from commit 8aef925.

Commands
--------

::

    make base                  # in a clean clone of commit 8458290, and DESIGN=htd8
    make metal gds metal-diff  # and DESIGN=htd8
    make spares                # and DESIGN=htd8
    taskset -c 14 signoff run build/trial/frozen_a.toml --only frozen --out build/signoff/frozen_a -v

The base layouts
----------------

``make base`` takes release 1.3's sources out of commit 60488b7 and runs
that release's own ``make gds`` beside them, then compares the final DEF
(without its date line) and netlist with the sums in
``flow/base-htd.sha256`` and ``flow/base-htd8.sha256``, which were
written from run 27's layouts. In a clean clone of commit 8458290 both
levels were rebuilt from synthesis and matched::

    base: htd equals release 1.3's layout
    base: htd8 equals release 1.3's layout

The rebuild took 437 s at ``htd`` and 598 s at ``htd8`` on three CPUs
each, at the Makefile's eight threads (run 28 gives its memory).

Finding the nets
----------------

Synthesis of release 1.3 kept ``u_score.scr_data[63]`` and
``u_score.spare_data[63]`` with a constant input. Their load logic is
that of the other flag bits with the beat term folded away, so the change
connects to the nets that the flag bits use:

====================================  ====================  ====================
net                                   ``htd``               ``htd8``
====================================  ====================  ====================
matched (statistics and targets)      ``u_score._0539_``    ``u_score._0840_``
head loads the beat (low)             ``net3642``           ``net4930``
head's hold and second-beat terms     ``u_score._0575_``    ``u_score._0118_``
second beat holds (high)              ``u_score._0018_``    ``net11579``
====================================  ====================  ====================

Each was read from the netlist of run 27 by tracing the data inputs of
bits 51, 59 and 63, and the sign-off's equivalence check proves the
result against the resynthesized RTL (run 34).

Routing
-------

The first layouts routed cleanly but moved wires of nets that the change
did not touch, because the router shifts sound wires to make way.
``make metal-diff`` compares every net's connections and wires with the
base layout's and fails on such a net. It failed on the first ``htd8``
layout::

    nets added 11, removed 0, reconnected 32, rerouted 51
    nets changed that the change did not touch 19
    metal_diff: FAIL, 19 changes outside the touched signal nets' metal

==  ==========================================================  ==========  ==========
#   metal stage                                                 ``htd``     ``htd8``
==  ==========================================================  ==========  ==========
1   every touched net's wires removed, others free              0           19
2   the same, the touched nets routed first (``-first_nets``)   --          37
3   wires kept on nets that only gain a pin                     --          9
4   3, with every other net's wires fixed                       --          2 shorts
                                                                            left at
                                                                            g076
5   4, with the OR-AND-invert and buffer from g091              --          1 short
                                                                            left
6   5, freeing a net that blocks a spare pin and routing on     0           0, 1 net
                                                                            moved aside
==  ==========================================================  ==========  ==========

(Untouched nets whose wires changed, by ``make metal-diff``.) Marking the
other nets dont_touch changed nothing, since the router honours that only
for antenna repair. Variant 6 is the committed stage: it fixes every
other net's wires, routes, and frees only a net that the router names in
a marker with a touched net, then routes again. At ``htd8`` the first
round left one short at the pin of the spare OR-AND-invert, against
``net5151``, which the second round moved aside. ``make metal-diff``
passed at both levels::

    htd   nets added 10, removed 0, reconnected 30, rerouted 30
          nets changed that the change did not touch 0
    htd8  nets added 11, removed 0, reconnected 32, rerouted 33
          nets changed that the change did not touch 0

A global-route adjustment of 1.0 on TopMetal1 kept ``htd``'s new wires
below Metal5, but ``htd8``'s detailed route still put one new wire and
one branch of ``u_score.pair_flags[2]`` on TopMetal1.

===================  =====================================  =====================================
layers changed       ``htd``                                ``htd8``
===================  =====================================  =====================================
wires                Metal1 to Metal4                       Metal1 to TopMetal1
vias                 Via1 to Via3                           Via1 to TopVia1
unchanged            Metal5, Via4, TopVia1, TopMetal1,      TopVia2, TopMetal2
                     TopVia2, TopMetal2
===================  =====================================  =====================================

Results
-------

The metal stage's own timing, on extracted wires at the slow and fast
corners in both modes, against the base layout in the same session:

====================  ====================  ====================
scene                 ``htd`` base / 33a    ``htd8`` base / 33b
====================  ====================  ====================
func, slow, setup     +0.338 / +0.335       +0.552 / +0.552
func, fast, hold      +0.126 / +0.126       +0.128 / +0.128
scan_shift, slow      +15.49 / +15.49       +14.85 / +14.85
====================  ====================  ====================

(Both columns read this release's constraints, with the scan shift hold
exception of run 29.) No router marker and no antenna violation was
left, and the spare check counted 10 spares in use at ``htd`` and 11 at
``htd8``, each driving its net, with every other spare tied.

The sign-off's frozen check was tried on the first ``htd`` layout with
the top metals named unchanged::

    PASS  frozen       11 of 11 items passed, 604 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30

Not done here: the whole sign-off of these layouts, which run 34 gives.
The flow's timing of the new paths was read only through the scene
summaries, not path by path.
