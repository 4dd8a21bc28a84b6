.. ----------------------------------------------------------------------------
.. comb_rp_route.rst : partition global and detailed routing
.. ----------------------------------------------------------------------------

=======================================
comb_rp Routing (route and final stage)
=======================================

1 Setting
=========

Signals and clocks route on M2 to M6, with the supply straps of the floorplan
on M5 and M6 left in place. The stock global-route capacity cut of 25% was
tried first on every layer and kept, since it routed without overflow at
under 35% use on any layer, and detailed routing then closed with no
violation. No other layer adjustment was tried. Timing was repaired on the
global routes before detailed routing.

2 Results
=========

Global route use per layer is shown below, from the route stage log of the
kept run.

=====  ========  ======  =====  ========
Layer  Capacity  Demand  Use    Overflow
=====  ========  ======  =====  ========
M2     160159    31910   19.9%  0
M3     299683    90997   30.4%  0
M4     223146    77456   34.7%  0
M5     211310    51185   24.2%  0
M6     133452    34319   25.7%  0
=====  ========  ======  =====  ========

Detailed routing took 6 s on 6 threads. Its violation count fell
3277, 729, 193, 80, 22 and 0 over the first six iterations, and stayed at 0.
The routed wire is 165,989 um with 360,266 vias. The antenna check found
nothing, as ASAP7 has no antenna rules.

Worst slack in ps of each scene along the way, from ``reports/*.scenes.rpt``,
is given in the next table.

==========================  ========  =======  =======  =============
Point                       SS setup  FF hold  SS hold  shift_FF hold
==========================  ========  =======  =======  =============
after the tree and repair   15.1      14.7     36.3     14.7
global routes, unrepaired   8.1       9.2      35.6     -0.9
global routes, repaired     21.4      13.3     36.6     12.6
routed, extracted           24.3      13.1     36.3     13.1
filled, extracted           24.3      13.1     36.3     13.1
==========================  ========  =======  =======  =============

Hold was repaired to 12 ps on the global routes, which added 726 buffers.
A run with the earlier margins (8 ps at the tree, 5 ps here) ended at
+23.5 ps setup and +6.5 ps hold with 1,429 hold buffers in all, against
2,928 and 1.8% more cell area in the kept run. The larger margin was kept,
since flat timing in the top reads hold inside a partition 4 to 6 ps worse.

3 Not checked
=============

The router's checker ran inside the flow and again at sign-off. The flow's
timing after routing takes the extracted wires without coupling to
neighbours, so crosstalk is not part of its slack.
