.. ----------------------------------------------------------------------------
.. comb_rp_clock_insertion.rst : partition clock tree insertion delay
.. ----------------------------------------------------------------------------

========================================
comb_rp Clock Tree Insertion (CTS stage)
========================================

1 Cause
=======

The first tree of the partition missed the insertion budget of 250 ps from
the core_clk pin. The placer had pulled all five clock muxes (core_clk and
lane0_clk to lane3_clk against scan_clk) to the south-east corner, next to the
scan clock pin, so the lane3 tree first ran 63 um south from its pin to the
mux and back north to its registers. The tree builder also put two levels of
buffers on the few microns from each clock pin to its mux, and built the
tree of LVT buffers at a leaf load of 64 pins.

2 Fix
=====

``flow/comb_rp/cts.tcl`` moves each clock mux beside its own functional clock
pin before the tree is built, builds the trees of SLVT buffers with a
BUFx16f root, 32 sinks a leaf and a skew bound of 40 ps, and replaces the two
buffer levels between each pin and its mux by a single BUFx4 (which the
sign-off port check needs). With the 375 SLVT buffers of the finished trees,
SLVT cells are 6.2% of all cells before fill.

3 Results
=========

Late arrival at the core_clk registers, SS corner, 5% late derate, clock gates
left out, as ``reports/cts.insertion.rpt`` gives it (estimated wires before
routing, except the last row):

==========================================================  =======  =======  =======
Tree                                                        min ps   mean ps  max ps
==========================================================  =======  =======  =======
muxes where the placer left them, LVT, skew 30 ps           137.0    --       292.3
muxes at their pins, LVT, skew 30 ps                        273.3    278.0    280.8
as above, SLVT buffers                                      238.4    242.1    244.4
SLVT, BUFx16f root, 32 sinks a leaf, skew 40 ps             209.8    214.3    220.5
as above, pin buffers removed                               175.8    180.2    186.4
as above, one BUFx4 at each pin (kept)                      190.9    204.1    217.0
kept tree after routing, extracted                          181.1    190.8    200.3
==========================================================  =======  =======  =======

The first row is the report of the whole clock after timing repair, which
resized the tree as well; its mean was not taken. The kept tree gives the
following late arrivals after routing (``reports/final.insertion.rpt``):

=========  ======  ======  ======  ======  ======  ======
Clock      SS min  SS max  SS sp.  FF min  FF max  FF sp.
=========  ======  ======  ======  ======  ======  ======
core_clk   181.1   200.3   19.2    116.2   137.1   20.9
lane0_clk  168.6   196.1   27.5    107.5   118.3   10.8
lane1_clk  192.8   220.1   27.3    121.9   134.1   12.2
lane2_clk  159.1   196.1   37.0    100.8   117.5   16.7
lane3_clk  161.4   198.5   37.1    104.0   121.8   17.9
=========  ======  ======  ======  ======  ======  ======

Sign-off reads a mean arrival (midway between early and late) of 171.3 ps
for core_clk at SS and 170 to 191 ps for the lane clocks, a clock skew of
36 ps and a port skew of 26 ps at most (limits 34 ps for core_clk and 64 ps
for the lane clocks).

4 Not checked
=============

The spread above is taken between late arrivals at one corner. The lane
trees' clock gates are clocked about 80 ps ahead of their word registers by
design, and are left out of the spread. The arrival at the partition pin
from the top tree is not part of this run.
