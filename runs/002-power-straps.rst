Power straps and congestion
===========================

RTL commit c408440, which gates the core's register groups and trims the lane,
gave 59,980 cells with 10,806 registers at eight lanes, and a core of
2213.28 x 1470.42 um. Placement (``make place``, flow commit 2ad1415) met setup
by 0.688 ns, but the global route after it left 46 gcell edges short of tracks,
all of them on Metal1; 21% of the die asked for more than detailed routing can
fill, up to 177% near (720, 1267) um.

The short edges lined up in columns, such as x = 777.6 um from y = 302 to
446 um, under the TopMetal1 straps. Each strap reaches the Metal1 rails through
a stack of vias on every rail, and a strap pair every 75.6 um walled off Metal2
to Metal5 along its length. Three grids were tried on the same netlist and scan
database:

============================== ======== ============= ============= =========
TopMetal1 straps               Overflow Die over 100% Tightest area WNS (ns)
============================== ======== ============= ============= =========
4.0 um every 75.6 um (before)  46       21%           177%          +0.688
2.2 um every 75.6 um           22       24%           180%          +0.674
2.2 um every 151.2 um          10       18%           160%          +0.685
4.0 um every 151.2 um (after)  2        17%           149%          +0.688
============================== ======== ============= ============= =========

The grid now has 4.0 um straps every 151.2 um. Between two straps a Metal1 rail
of 0.44 um carries about 0.46 uA per um at a block power near 150 mW, which
drops 0.46e-6 x 0.307 x 151.2^2 / 8 = 0.4 mV at the middle of the span; this
is an estimate from the sheet resistance, and the static drop has not been run.

Not checked
-----------

The power figure is an assumption, not a run. Detailed routing, and with it the
Metal1 pin access that the remaining short edges point at, was not tried.
