.. ----------------------------------------------------------------------------
.. comb_top_route.rst : top global and detailed routing
.. ----------------------------------------------------------------------------

========================================
comb_top Routing (route and final stage)
========================================

1 Setting
=========

Signals route on M2 to M7 and the clock nets above the leaves on M6 and M7.
The supply grid of the floorplan stays as built: M5 to M7 straps in the
core, M8 and M9 above, with the via pitches that keep V6 and V8 spacing.
The SRAMs block M1 to M4 and the partitions M1 to M6, so over the SRAM
columns M6 is the only horizontal layer and over the partitions only M7 is
free.

2 Global route
==============

Global routing was judged before any detailed route. The stock capacity
cut of 25% on every layer left 215 gcell edges over their cut capacity at
18% use overall, all at the pin walls of the SRAMs and partitions and in the
logic channels between the SRAM columns. Each step in the table below was
one run of the route stage on the same database; the last row is kept.

===========================================  ===========  ==========
Capacity cut                                 edges over   total use
===========================================  ===========  ==========
25% on M2 to M7 (stock)                      215          18.2%
15% on M2 to M7                              9            16.0%
15% on M2 to M7, 5% on M6                    5            15.7%
10% on M2 to M7, 5% on M6 (kept)             1            15.0%
===========================================  ===========  ==========

The kept setting leaves one edge, on the committed RTL two, over the cut
capacity by one track each; the router reports free tracks on all of them
(GRT-9010), so no edge is over its real capacity. No setting was tried
beyond these.

3 Repair and detailed route
===========================

The SRAM clock taps and the scan clock balance are set again on the global
routes (see the clock tree record), then timing is repaired on them.
Detailed routing took 36 s on 6 threads and ended with no violation after
7 iterations. Repair on the global routes to margins of 5 ps (setup) and
8 ps (hold) ended routed at -14.4 ps setup and +2.4 ps hold, so the margins
went to 15 ps each. On the committed RTL that still left -29.5 ps after
detailed routing, on SRAM read data (``rd_out`` of group 1, bank 1, 338 ps
into the first gate) whose routes at the SRAM's pin wall came out far slower
than their global routes. A round of repair on the extracted routes
(``repair_routed_timing``) mended them and routed the changes again with no
violation. The table gives worst slack in ps from ``reports/*.scenes.rpt``
of the kept run.

======================================  ========  ========  =======  =============
Point                                   SS setup  FF setup  FF hold  shift_FF hold
======================================  ========  ========  =======  =============
after the tree and repair               +2.5      +117.7    +10.1    +10.1
global routes, unrepaired               -63.7     +146.2    -14.2    -10.9
global routes, repaired                 +3.2      +146.1    +14.6    +13.1
routed, repaired again, extracted       +10.2     +96.9     +15.9    +15.9
filled, extracted                       +2.5      +96.9     +15.9    +13.6
======================================  ========  ========  =======  =============

The routed top has 1,736,990 um of signal wire and 1,192,523 vias. The
antenna check finds nothing, as ASAP7 has no antenna rules. Hold repair
added 7,457 buffers at the tree, 11,094 on the global routes and 6,691 on
the extracted routes, most of them on the scan paths between neighbouring
flops, which are timed in both modes.

4 Fill and GDS
==============

``flow/comb_top/finish.tcl`` fills every row, checks that every supply pin
is on a net and traces the scan chains. ``scripts/merge_gds.py`` then puts
the partition's own GDS into its four placed cells, with its via cells under
names of their own, and the kit's cell layouts into the rest. The platform
has no layout for fakeram7_256x256, so the 16 SRAMs stay empty cells of that
name, as black boxes. Merging the partition's DEF alone with the changed
script gave the same cells and the same area on every layer as its earlier
GDS.

5 Not checked
=============

The flow's timing after routing reads the extracted wires without coupling
to neighbours. Flat timing across both levels was not run. The hold buffer
count was not traded against the hold margins.
