Top layer of the metal change
=============================

A change in metal alone costs one mask for each layer that it rewires.
Release 1.4 kept its change to Metal1 to Metal4 at ``htd``, but at
``htd8`` the router also rewired Via4, Metal5, TopVia1 and TopMetal1
(run 33). This run gives the metal stage a top layer for the change's
wires, Metal4 unless the change list or make names another, and checks it
with release 1.4's change lists on release 1.3's base layouts. Run 36a
is ``htd8`` and run 36b is ``htd``. It is a draft: the top layer is not
yet met at ``htd8``.

Commands
--------

::

    make gds DESIGN=htd8 WIDE_CPUS=4-7 NARROW_CPUS=4-7
    make metal-diff DESIGN=htd8 WIDE_CPUS=4-7 NARROW_CPUS=4-7
    make metal-frozen DESIGN=htd8 METAL_FROZEN_OUT=build/signoff/htd8_frozen_m4 WIDE_CPUS=4-7 NARROW_CPUS=4-7
    signoff run signoff/htd8.toml --only slack,electrical --out build/signoff/htd8_m4_slack -j 4
    make metal metal-diff WIDE_CPUS=4-7 NARROW_CPUS=4-7

The top layer
-------------

``METAL_TOP_LAYER`` in ``flow/metal.mk`` is Metal4. A change list can
name another with a line ``set metal_top_layer Metal5``, and make's
command line overrides both. The layer goes to three places:

- The metal stage holds every touched net to Metal1 up to the top layer
  with the router's layer range for single nets, unless the net's base
  wires already reach above it (see below).
- ``make metal-diff`` passes the layer stack and the top layer to
  ``scripts/metal_diff.py``, which lists the changed layers and fails on
  any wire or via changed above the top layer.
- ``make metal-frozen`` writes ``build/metal_frozen/NAME.toml``, a copy of
  the level's configuration whose ``[frozen]`` table (any table of that
  name in the source is dropped) names the base DEF, the base layers,
  placement, pins, outline, ports and clock tree, and every layer above
  the top layer, then runs the sign-off's frozen check on it.

The comparison's bound was seen to fail on a copy of the base DEF in
which one Metal5 segment of ``net4930`` was shortened by 0.48 um, with
``net4930`` listed as touched::

    layers changed Metal5
    layers changed above Metal4 1
    metal_diff: wires changed above Metal4 on Metal5
    metal_diff: FAIL, 1 changes outside the touched signal nets' metal up to Metal4

The same copy passes with ``--top-layer Metal5``.

Routing to the top layer
------------------------

At ``htd8`` four of the nets that only gain a pin (``net4930`` and
``u_score.pair_flags[0]`` to ``[2]``) have base wires on Metal5, and
``pair_flags[2]`` on TopMetal1 too. The router gives any net whose wires
lie above its layers a whole new route (the tools' notes give its
message), so every way of lowering the top layer that reaches these nets
removes their Metal5 wires. Fixing the four nets' wires changed
nothing, as run 33 found for other nets. The committed stage therefore holds the
other 28 touched nets to Metal1 to Metal4 and leaves the four free. The
router then keeps their base wires, but joins two of the new pins to
them on Metal5 and TopMetal1.

==  ===========================================================  ==============  ==============
#   metal stage at ``htd8``                                      nets changed    nets changed
                                                                 on Via4 and     on TopVia1 and
                                                                 Metal5          TopMetal1
==  ===========================================================  ==============  ==============
1   release 1.4's stage                                          8               2
2   routing layers Metal1 to Metal4 for global and detailed      5               1
    routing (4 nets routed anew)
3   2, with the four nets' wires fixed                           5               1
4   global routing to Metal4, detailed routing to TopMetal1      8               2
5   every touched net held to Metal1 to Metal4                   5               1
6   5, without the four nets (committed, run 36a)                2               1
7   6, the four nets' wires made special wires of the nets       --              --
8   6, global routing to Metal4 and the four nets routed first   2               1
9   6, the cut layers above Metal4 blocked within 200 um of      652             48
    the four nets' new pins
==  ===========================================================  ==============  ==============

(From ``scripts/metal_diff.py`` against the base DEF. Rows 1 to 6 and 8
changed no cell and no net that the stage did not touch or free.) In row
5 the base Metal5 wires of ``net4930``, ``pair_flags[0]`` and ``[2]``
were removed and the nets routed again below, as were those of
``net5151``, which the stage frees to make way. Row 7 was tried to keep
the upper wires as fixed shapes of their own nets: the router did not
count them as connections and routed the four nets whole again (``net4930`` 349.7 um
before, 480.3 um after), left 6 markers after three rounds and took
1013 s, so it was dropped. Row 8 routed the four nets first and without
timing, which keeps nets to their guides, and gained nothing. In row 9
the router counted the blockages against every held via beneath them
(9,941 markers), freed the nets at those markers and rerouted 680 nets,
so blockages cannot hold the upper layers either.

Results
-------

Run 36a, ``htd8``, the committed stage::

    metal: net4930 has wires above Metal4 and is not held to it
    metal: u_score.pair_flags[0] has wires above Metal4 and is not held to it
    metal: u_score.pair_flags[1] has wires above Metal4 and is not held to it
    metal: u_score.pair_flags[2] has wires above Metal4 and is not held to it
    metal: 28 nets held to Metal1-Metal4
    metal: round 1, freeing net5151 to make way

    nets added 11, removed 0, reconnected 32, rerouted 33
    nets changed that the change did not touch 0
    layers changed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
    layers changed above Metal4 4
    metal_diff: FAIL, 4 changes outside the touched signal nets' metal up to Metal4

The sign-off's frozen check on the copy that ``make metal-frozen``
wrote (layers Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2)
agrees::

    FAIL  frozen       9 of 13 items passed, 238 s
        fail layer/Via4: 2 changes: net4930 (Via4_YX new at 2143.68 300.72), u_score.pair_flags[2] (Via4_YX new at 2150.88 1192.8)
        fail layer/Metal5: 2 changes: net4930 (Via4_YX new at 2143.68 300.72), u_score.pair_flags[2] (TopVia1EWNS new at 2185.88 1192.8)
        fail layer/TopVia1: 1 changes: u_score.pair_flags[2] (TopVia1EWNS new at 2185.88 1192.8)
        fail layer/TopMetal1: 1 changes: u_score.pair_flags[2] (TopVia1EWNS new at 2185.88 1192.8)

Both are new branches of nets whose base wires stay as they were. The
stage left no router marker and no antenna violation at either level,
and its own timing on extracted wires is within 4 ps of the base
layout's:

====================  ====================  ====================
scene                 ``htd8`` base / 36a   ``htd`` base / 36b
====================  ====================  ====================
func, slow, setup     +0.552 / +0.552       +0.338 / +0.335
func, fast, hold      +0.128 / +0.128       +0.126 / +0.126
scan_shift, slow      +14.851 / +14.847     +15.490 / +15.490
====================  ====================  ====================

The sign-off's timing and electrical checks on run 36a (``signoff run
signoff/htd8.toml --only slack,electrical``) passed with
release 1.4's figures (run 34b)::

    PASS  electrical   19 of 19 items passed, 357 s
    PASS  slack        42 of 42 items passed, 358 s
    figures: period_ns=8.333 setup_slack_ns=0.71593 hold_slack_ns=0.12109

The worst setup slack is +0.716 ns at the slow corner in functional
mode, and the worst hold slack +0.121 ns at the fast corner.

Run 36b, ``htd``: every touched net was held to Metal4, and
``make metal-diff`` passed::

    layers changed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
    layers changed above Metal4 0
    metal_diff: PASS, cells, pins and supplies as in the base layout, no untouched net changed, no wire changed above Metal4

Its DEF differs from the one that release 1.4's stage gives on the same
base layout, rebuilt here from commit 85c2672's ``flow/metal.tcl``:
five of the change's own nets (``u_score.flagged_any4567``,
``flagged_head_next``, ``flagged_none23``, ``flagged_none45`` and
``flagged_spare_next``) are routed differently on Metal2 to Metal4, and
nothing else differs. The released DEF itself was not compared.

Runs, CPUs 4 to 7, peak memory of the process tree by
``scripts/peak_memory.sh``:

=============================================  =======  ===========
run                                            time     peak
=============================================  =======  ===========
``make gds DESIGN=htd8``, base from synthesis  634 s    3.40 GB
``make gds DESIGN=htd8``, metal and GDS        111 s    2.69 GB
``make base``, ``htd``                         511 s    2.84 GB
``make metal metal-diff``, ``htd``             114 s    2.28 GB
``make metal-frozen DESIGN=htd8``              254 s    2.39 GB
``--only slack,electrical``, ``htd8``          361 s    4.60 GB
=============================================  =======  ===========

(The first ``make gds`` stopped after the base layout, at a metal stage
that read a variable its make did not yet pass.) The routing trials of
the table above took 90 to 170 s each, and row 7 took 1013 s.

The next metal change
---------------------

A change on release 2.0's base layers starts from these settings of
``flow/metal.mk``, with ``LAYOUT=metal`` given to make once the full
layout is the default:

- ``BASE_COMMIT``: release 2.0's commit. ``build/base/source`` holds
  release 1.3's sources and must be removed once, because the stage
  refuses sources of another commit.
- ``BASE_SUMS``: ``flow/base-NAME.sha256``, written again by
  ``make base-sums`` from release 2.0's layout of each level. The
  messages of ``make base-check`` and ``make base-sums`` still name
  release 1.3.
- ``METAL_CHANGE``: the new change list, ``flow/metal_NAME.tcl``.
- ``METAL_TOP_LAYER``: Metal4, or ``set metal_top_layer`` in the list.

The ``[frozen]`` table of ``make metal-frozen`` follows from these, so
the level's configuration needs none.

Not done
--------

The top layer is not met at ``htd8``: two nets whose base wires reach
Metal5 gain a branch there. Splicing their new branches from a scratch
route with the upper wires held was not tried. Neither level's whole
sign-off was run on these layouts, and the extra DRC rules were not run.

Release 2.0 (commit bb95bd7) carries the metal stage with its top layer.
Its own layouts are built from the RTL (run 39), so the stage plays no
part in them.
