.. ----------------------------------------------------------------------------
.. comb_top_clock_tree.rst : top clock trees, scan chains and repair
.. ----------------------------------------------------------------------------

================================
comb_top Clock Trees (CTS stage)
================================

1 Budget
========

The core clock tree spans both levels. The top is budgeted 300 ps from the
core_clk pin to each partition's core_clk pin, the partition 250 ps inside,
and every core register and SRAM clock pin must lie within 650 ps of
insertion and 120 ps of each other. The partition's timing view carries its
own insertion (171 ps mean at SS at sign-off), and the tree builder reads it
from the view, so the top's registers end up balanced against the
partitions' registers with each partition pin that much earlier. The
binding limit is therefore the 300 ps to the partition pins.

2 Insertion of the core tree
============================

The first tree, built as in the partition (SLVT buffers, BUFx16f root, 32
sinks a leaf, skew bound 40 ps), put the partition pins at 349 to 365 ps and
the top's flops at 548 ps mean. The core_clk pin sits on the south edge and
the farthest flops 740 um away in the north-east corner, and the branches
behind the 32 clock gates (ICGx1, RVT, 150 to 500 flops each) set the
insertion of the whole tree. Each trial below was built on one copy of the
placed database and estimated from the placement; the table gives the late
arrival at SS with the 5% derate.

=================================================  =====================  =============
Tree                                               flops min/mean/max ps  part. pins ps
=================================================  =====================  =============
stock clock wire estimate (M5), gates kept         537 / 548 / 581        349 - 365
clock mux moved to the die centre                  619 / 631 / 670        433 - 459
64 sinks a leaf                                    535 / 548 / 573        354 - 373
clock wires on M6 and M7                           488 / 501 / 524        303 - 321
as above, gates swapped to ICGx4 SLVT by hand      478 / 490 / 511        312 - 317
M6 and M7, SLVT gates free to the builder (kept)   463 / 474 / 500        280 - 293
=================================================  =====================  =============

The kept tree routes its nets above the leaves on M6 and M7
(``set_routing_layers -clock M6-M7``, with the matching wire estimate), whose
resistance is about two thirds of M5's, and lets the tree builder resize the
clock gates to SLVT during the tree. Copying the gates as well gained 2 ps
more and was left out, since it changes the netlist that equivalence
checking reads. Routed and extracted without any repair, the kept tree gave
458 / 480 / 513 ps at the flops and 280 to 287 ps at the partition pins.

3 Clocks beside the core tree
=============================

The SRAM clock pins are taken off the clock net before the tree and hung
on the register tree after it, each on a buffer of its own at a tap about
60 ps ahead of the registers' mean. The taps picked on the placement
estimate came out 87 ps early on average after routing, spread over 94 ps,
because the estimate had the tap-to-SRAM wires (up to 146 um) far slower
than they route. ``flow/comb_top/route.tcl`` therefore picks the taps again
on the global routes, where the estimate is off by a nearly even 25 to 30 ps
for every pin. That gave 397 to 421 ps, 55 ps ahead of the registers.

cfg_clk has a tree of its own with 341 flops, which ended at 161 ps against
the core flops' 462 ps. Delay cells in front of its mux (five HB4xp67 and one
or two HB1xp67, SLVT) bring it to the core mean at SS. At FF the cells scale
faster than the wired core tree, so cfg_clk ends 32 ps early there.

In shift mode scan_clk reaches the core mux beside its pin, the cfg mux on
the north edge and the four partitions. A tree built on the scan clock net
after the functional trees, as in the partition, also rebuilt the core tree
behind the mux: its spread at the flops went from 36 to 76 ps. The scan
clock net now gets a pin buffer and chains of BUFx8 repeaters every 90 um to
the far loads, and delay cells in front of the earlier mux balance the two
clocks for shift, again on the global routes in the route stage.

The lane clocks only pass through the top, a few microns from the west pins
to the partitions' pins. The tree builder put up to three buffers and 250 um
of wire on each; they are replaced by one BUFx4 at the pin.

4 Scan chains
=============

``flow/scan_stitch.tcl`` stitches the top's flops by location: chains 32 to
35 on core_clk (3,245 or 3,246 flops each) and chain 36 on cfg_clk (341
flops), both ends at the south edge. The stitcher now also removes a tie
cell that fed a tied scan output through a buffer; the partition's chains
are unchanged by it. ``flow/comb_top/finish.tcl`` traces every top chain
back from scan_out to scan_in through repair buffers and inverters, and
checks that chains 0 to 31 pass from the top's pins to the partitions' pins
through buffers alone. All 37 pass on the final layout.

5 Timing repair
===============

The top misses core_clk by about 5% after the tree, mainly in the
multiplier of the drain scaling and at the frame timer inputs. At normal
effort the repair judged the clock out of reach and stopped at -72.5 ps
(TNS -11,397 ps, 497 endpoints). High effort, with ``-close_reachable`` and
area priced low (``-area_per_period 20``), reached -10.4 ps on the same
database, at 15 minutes for the stage against 2. The kept flow on the
committed RTL ends the stage as shown below (``reports/cts.scenes.rpt``).

=========  ========  ===========  =======  ===========
Scene      setup ps  setup TNS    hold ps  hold TNS
=========  ========  ===========  =======  ===========
SS         +2.5      0            +19.8    0
FF         +117.7    0            +10.1    0
shift_SS   +2617.0   0            +19.8    0
shift_FF   +3139.6   0            +10.1    0
=========  ========  ===========  =======  ===========

6 Final clocks
==============

Late arrival on the routed, filled and extracted top
(``reports/final.insertion.rpt``, derates included) is given below.

==============  ==========================  ==========================
Sinks           SS min / mean / max ps      FF min / mean / max ps
==============  ==========================  ==========================
core_clk flops  449.3 / 468.5 / 498.6       296.2 / 316.9 / 342.3
cfg_clk flops   460.9 / 465.3 / 466.5       282.4 / 285.3 / 286.7
SRAM clocks     398.5 / 414.3 / 454.5       273.8 / 286.5 / 314.6
partition pins  235.6 / 247.4 / 254.7       161.7 / 171.1 / 176.8
==============  ==========================  ==========================

The project's clock check (``make check-clocks CHECK_STAGE=final``, no
derates) passes: flat core_clk insertion at most 474.9 ps with 95.4 ps of
skew at SS (65.2 ps at FF), SRAM pins included, and 224 to 243 ps from the
pin to the partitions.

7 Not checked
=============

The balance against the partitions rests on the view's clock tree path;
by the partition's measured range the partitions' registers sit about 30 ps
ahead of the top's at SS. Two SRAMs of group 3 ended only 14 ps ahead of the
registers, since no earlier tap lies within 100 um of them. In shift mode the
cfg_clk flops see scan_clk 17 ps (SS) and 8 ps (FF) after the core flops on
average.
