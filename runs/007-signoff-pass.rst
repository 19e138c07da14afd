Whole sign-off that passed
==========================

The layout of RTL commit 35d0621 was rebuilt with the layout scripts of
commit 329c641, which keep the SRAM clock buffers' names apart from their
nets' and free of brackets. The rebuilt layout has the same figures as
run 5d at every scene of the flow's own timing, since only names changed.
``signoff run signoff/htd.toml --record`` then passed every check in both
modes at the slow, typical and fast corners, with the kit's main DRC rules
(the extra rules, which the release bars leave out above 10,000 cells,
passed in run 6). It ran for 32 minutes on eight cores.

::

    PASS  parasitics   3 of 3 items passed, 268 s
    PASS  power        4 of 4 items passed, 914 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          10 of 10 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1412 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed, 1471 s
            note: static, with ideal supplies: VDD at the 98 points of power.sources; VSS at the 98 points of power.sources
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 230 of 29719 compare points rest on 20000
            random cycles (g_lane[0].u_lane.multiply_high[10], ...)
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS htd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure                                 run 6           run 7
=====================================  ==============  ==============
setup slack, func, slow corner         +0.751 ns       +0.874 ns
hold slack, func, fast corner          +0.053 ns       +0.048 ns
clock skew / port skew                 0.241 / 0.127   0.251 / 0.146
clock latency (slow corner)            1.967 ns        1.968 ns
power (typical, workload)              not measured    72.2 mW
static drop, worst rail                not measured    0.18% (2.1 mV)
DRC / router markers                   0 / 0           0 / 0
failed checks                          4               0
=====================================  ==============  ==============

The power comes from the bench's workload run on the final netlist at
120 MHz: 57 mW internal, 15 mW switching, 17 mW of it in the SRAMs and
13.6 mW in the clock tree. The static drop is fed at the points where an
assumed chip TopMetal2 grid, every 200 um, crosses the TopMetal1 pins.

The own scripts were run on the same layout: the targets check passed
(outline 3:2, utilization 55.5% at the floorplan, region densities, eight
chains of 1,131 and 1,132 flip-flops, pin sides, and the stall accounting
from this run's bench figures). The RTL match rests on random cycles for
230 compare points in the lane multipliers, which the sign-off accepts and
notes.
