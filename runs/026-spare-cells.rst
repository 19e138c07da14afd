Spare cells
===========

This run added spare cells to the base layers of both levels, so that a
late functional fix can be made in metal alone on the next release
(specification, Spare cells). The RTL, constraints and outlines are
release 1.2's. Placement adds 79 groups of 18 cells at ``htd`` and 95 at
``htd8``, and every later stage keeps them. The layouts were built twice:
the first build (26a) failed the sign-off's electrical check on
``scan_en``, and the second (26b at ``htd``, 26c at ``htd8``) carries the
fix in the flow.

Commands
--------

::

    make gds WIDE_CPUS=8-10 NARROW_CPUS=8-10
    make gds DESIGN=htd8 WIDE_CPUS=8-10 NARROW_CPUS=8-10
    make spares
    make spares DESIGN=htd8
    taskset -c 8-10 signoff run signoff/htd.toml --only timing,layout --out build/signoff/htd_spares_tl -j 3
    taskset -c 8-10 signoff run signoff/htd8.toml --only timing,layout --out build/signoff/htd8_spares_tl -j 3
    taskset -c 8-10 signoff run signoff/htd.toml --only design,logic --out build/signoff/htd_spares_logic -j 3
    taskset -c 8-10 signoff run signoff/htd8.toml --only design,logic --out build/signoff/htd8_spares_logic -j 3
    taskset -c 8-10 signoff run signoff/htd.toml --only drc,lvs --out build/signoff/htd_spares_decks -j 3
    taskset -c 8-10 signoff run signoff/htd8.toml --only drc,lvs --out build/signoff/htd8_spares_decks -j 3
    make floorplan-check early scan-sim DESIGN=htd     # and DESIGN=htd8
    make equivalence

Every run shared three CPUs with the others of this list, and the
machine ran other work at the same time, so the times are longer than
the work needs. Thread counts are the Makefile's fixed ones.

The first build and the scan enable
-----------------------------------

The first build passed every check of the timing and layout groups at
``htd`` but one::

    FAIL  electrical   18 of 19 items passed, 2210 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The port drove the three top buffers of the scan enable tree and a gate
of the SRAM enable logic directly. In release 1.2 the port drove one
buffer, which the clock tree stage's setup repair had inserted::

    26a          - scan_en ( PIN scan_en ) ( scan_en_tree_3_1_buffer A ) ( scan_en_tree_3_0_buffer A ) ( _4008_ A ) ( scan_en_tree_3_2_buffer A )
    release 1.2  - scan_en ( PIN scan_en ) ( rebuffer10558 A )

``buffer_ports`` leaves out an input that the constraints hold by case
analysis, as ``scan_en`` is in the ``func`` mode, so the port buffer of
every earlier release came from a repair that happened to choose it.
The spares moved the placement enough for the repair to choose
otherwise. Placement now inserts ``scan_en_port_buffer`` behind the port
after the tree is built, sets it dont_touch and stops if the port drives
anything else (commit 6701541). In 26b the port drives that buffer alone,
and in 26c a hold buffer in front of it, and the electrical check passed
at both levels.

The first build tied the spare flip-flops' data inputs low and their
resets high. Commit 88feb9d tied both high on one tie-high cell a group,
after a one-cell power analysis in OpenSTA gave a flip-flop that holds 1
6.1 uW at 120 MHz against 6.7 uW for one that holds 0. The sign-off's
analysis of the whole layout did not bear that out: a spare flip-flop
drew 6.3 uW holding 0 in 26a and 7.5 uW holding 1 in 26b. Tying the data
low again would save about 0.2 mW a level and needs one more tie cell a
group. It was not rebuilt in this run.

Sign-off
--------

========================================  ===========================  ===========================
``signoff run --only``                    ``htd`` (26b)                ``htd8`` (26c)
========================================  ===========================  ===========================
``timing,layout``                         PARTIAL, 15 passed, none     PARTIAL, 15 passed, none
                                          failed, 57 min               failed, 58 min
``design,logic``                          PARTIAL, 6 passed, none      PARTIAL, 6 passed, none
                                          failed, 12 min               failed, 21 min
``drc,lvs``                               PARTIAL, 2 passed, none      PARTIAL, 2 passed, none
                                          failed, 34 min               failed, 32 min
========================================  ===========================  ===========================

The structure, equivalence and crossing checks needed no entry for the
spares: their open outputs, tied inputs and flip-flops that feed nothing
passed as they stand. The comparison with the RTL settles 230 of 29,827
points at ``htd`` and 414 of 35,089 at ``htd8`` by random cycles, as in
release 1.2. The frozen check had nothing to judge. DRC and LVS took
the SRAMs as black boxes and left the kit's extra rules and density out,
as in release 1.2.

==============================  =========================  =========================
own check                       ``htd``                    ``htd8``
==============================  =========================  =========================
floorplan check (placed DEF)    0 failures                 0 failures
early sign-off (placed DEF)     PARTIAL, 4 passed          PARTIAL, 4 passed
scan shift simulation           8 chains of 1,136, 2,273   8 chains of 1,355 to
                                bits each, pass            1,356, 2,713 bits, pass
equivalence, placed netlist     equivalent                 (not run, as in CI)
spare list (``make spares``)    0 failures                 0 failures
==============================  =========================  =========================

Figures
-------

Sign-off figures of the timing and layout groups, against release 1.2
(run 23):

==============================  =====================  =====================
figure                          ``htd`` 1.2 / 26b      ``htd8`` 1.2 / 26c
==============================  =====================  =====================
setup slack, slow               +0.935 / +0.854 ns     +0.797 / +0.808 ns
hold slack, fast                +0.120 / +0.119 ns     +0.126 / +0.121 ns
placed cells                    54,446 / 55,776        71,847 / 72,991
cell area (um2)                 991,078 / 1,011,847    1,243,341 / 1,270,381
wire length                     4.216 / 4.298 m        5.215 / 5.244 m
power, typical, workload        45.20 / 46.97 mW       59.21 / 61.42 mW
of which clock                  7.43 / 7.99 mW         9.24 / 9.88 mW
of which registers              15.41 / 16.60 mW       19.07 / 20.55 mW
static drop, worst rail         0.127 / 0.169%         0.125 / 0.076%
clock skew                      0.429 / 0.421 ns       0.393 / 0.332 ns
port skew                       0.271 / 0.198 ns       0.202 / 0.193 ns
==============================  =====================  =====================

==============================  =====================  =====================
spare cells                     ``htd``                ``htd8``
==============================  =====================  =====================
groups, cells                   79, 1,422              95, 1,710
area                            20,354 um2, 2.05%      24,476 um2, 1.97%
farthest standard cell          176.8 um               169.1 um
power, flip-flops               1.191 mW (158)         1.435 mW (190)
power, logic and tie cells      0.17 uW                0.21 uW
==============================  =====================  =====================

The share is of release 1.2's cell area. The registers' power rose by the
spare flip-flops' clock pins, and the clock tree's by its leaves for
them. Both levels stay 13.8 and 15.6 mW inside their power targets of
60.8 and 77.0 mW.

The spare list's check
----------------------

``make spares`` wrote both lists and passed. Fed with bad inputs it
failed each time, with exit code 1:

- The list of ``htd`` without the 18 rows of group g040::

      FAIL  78 groups in the list, 79 planned (g000 to g078)
      FAIL  every group holds 18 cells of the planned kinds and cells, 1 do not, such as g040
      FAIL  the list matches the layout's 1422 spare cells, 18 cells unlisted, such as spare_g040_a21oi_0

  Every standard cell still had another group within 200 um (177.8 um at
  the farthest), so a single missing group does not break the distance.
- The same layout held to 150 um::

      FAIL  54133 of 54354 standard cells within 150 um of a group (Manhattan), the farthest u_sample._0315_ at 176.8 um

- A copy of the final DEF with ``spare_g000_nand2_0/A`` taken off its tie
  net::

      FAIL  every spare input on its group's tie cell, clock pins on the tree of clk, 1 are not, such as spare_g000_nand2_0/A is on no net, not on a tielow cell of its group

The finish stage's own count was tried on the placed database of 26a,
before the tree: it found 1,501 of 1,501 cells and stopped on the 158
flip-flop clock pins that the tree did not yet drive, as it must.

The power tables' new row was checked on the final netlist of 26a with a
default activity of 0.1 on the inputs, not on a workload: 158 spare
flip-flops drew 0.92 mW and the logic and tie cells 0.17 mW there. The
full ``make power`` was not run.

What was not run
----------------

- ``make signoff`` as a whole, the function group (bench, coverage,
  mutants, gate-level simulation) and the record. ``runs/signoff.csv``
  keeps release 1.2's figures, and the power (+3.9% and +3.7%) and cell
  area (+2.1% and +2.2%) of this run lie outside its 2%, so the record
  check will fail until a release run writes it again.
- The kit's extra DRC rules, the hand-off views and ``make power``.
- No fix was made with the spares, so no metal-only change was routed or
  checked with the sign-off's frozen check.
