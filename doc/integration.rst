.. ----------------------------------------------------------------------------
.. integration.rst : hooking the block into the chip
.. ----------------------------------------------------------------------------

======================
Furka-COMB Integration
======================

1 Block
=======

Furka-COMB is one uplink soft combiner, instantiated as comb_top. A chip with
two uplink pipes places it twice. The block is about 286 × 572 um, twice as
tall as wide, with the four reception-point links on the west edge, the LDPC
decoder port on the east edge, the AXI4-Lite port on the north edge and
clocks, resets, frame timer and scan on the south edge. The pins of each edge
are counted in the Furka-COMB Specification, section 9.1, and listed with
their timing budgets in the Furka-COMB Interface document, section 2.

2 Clocks
========

The block takes the clocks below, each on its own pin.

=============  ========================  ===================  ====================================
Pin            Source                    Frequency            Requirement
=============  ========================  ===================  ====================================
core_clk       chip PLL, 12 × 122.88     1474.56 MHz          reference for every chip-synchronous
               MHz                                            port
cfg_clk        core_clk divided by 2 in  737.28 MHz           rising edges on every second
               the chip's clock unit                          core_clk edge, same edge origin
lane<N>_clk    recovered by the PHY of   781.25 MHz ± 100     arrives with its lane's data
               lane N                    ppm
scan_clk       test controller           200 MHz              shift mode only
=============  ========================  ===================  ====================================

cfg_clk enters as the divided clock itself, not as a clock enable. The block's
constraints time paths between cfg_clk and core_clk as synchronous, with both
clocks arriving at their pins at the same time, so the chip's clock plan must
balance them at the block boundary. The block's core_clk tree takes at most
650 ps from the pin to any leaf, across both levels.

Each lane's data and valid change 450 ps after the edge of that lane's clock,
measured at the block's pins. The block needs nothing else from the PHY, and
the lane clocks need not be related to each other.

3 Resets
========

Each clock domain has its own active-low reset pin: core_rst_n, cfg_rst_n and
lane0_rst_n to lane15_rst_n. A pin may be asserted and released at any time,
and each is synchronized inside the block. Every functional register resets
synchronously, so a clock must run while its reset is low. A lane reset needs
at least 8 cycles of its lane clock.

The order below is recommended at power-up.

1. Start core_clk and cfg_clk with core_rst_n, cfg_rst_n and every
   lane<N>_rst_n low.
2. Release core_rst_n and cfg_rst_n, in either order.
3. Start the frame timer strobes (section 5).
4. Program every CARRIER_c register that will carry traffic, then set
   CTRL.rp_enable for the partitions whose links are used.
5. Release each lane reset, in any order, once its recovered clock is stable
   and has run for at least 8 cycles with the reset low.
6. Let the decoder grant credits only once dec_link_up is 1 (section 4).

Any domain can later be reset alone while the others run. The effect of each
is given in the specification, section 7.2. Assert the lane reset whenever a
recovered clock is lost, and keep it low until the clock has run again for 8
cycles, because the lane side of an elastic buffer can leave reset only on its
own clock. In shift mode the reset pins bypass their synchronizers.

4 Decoder port
==============

The block sends one 128-bit word of 16 scaled values per cycle at most, with
dec_valid, dec_sop, dec_eop, dec_tag and dec_mask. There is no ready signal. A
word is sent only against a credit, and the decoder must take every word it
sent a credit for. The decoder must follow these rules, which the
specification gives in section 5.8:

* it never has more than 31 credits outstanding,
* while dec_link_up is 0 it discards the words it holds and cancels their
  credits, because credits are then ignored and the block has lost its count,
* once dec_link_up rises it grants its full depth once, and then one credit
  for each word it frees.

dec_link_up falls with every core reset, so the same rules apply after a core
reset in operation.

5 Frame timer
=============

The chip's frame timer drives ft_time[13:0] in ticks, with slot s starting at
tick 64s, so the count wraps every 256 slots. The tick is a sixty-fourth of a
slot of the cell's numerology (7.8125 us for slots of 0.5 ms). The block loads
ft_time in every cycle in which ft_strobe is 1 and holds the count between
strobes, so the strobe must come at least once per tick. Strobing every cycle
is allowed. A core reset clears the count to 0, and deadlines are judged
against 0 until the first strobe, so the timer must strobe before traffic
starts. The carrier budgets in CARRIER_c count in the same ticks.

6 Configuration
===============

The AXI4-Lite slave on the north edge runs on cfg_clk. The register map is in
the Furka-COMB Interface document, section 5. A cfg reset disables every
carrier and every partition. Counters are cleared only by a core reset or by
a write to them.

7 Scan
======

The block has full scan and clock gating, and it has two modes. In func,
scan_mode and scan_en are 0. In shift, scan_mode is 1, every clock root
selects scan_clk, and scan_en is a timed input that must reach every scan
flop. The block has 37 chains, assigned to scan_in and scan_out as below.

=========  ======================================================================
Bits       Chains
=========  ======================================================================
[8p+7:8p]  partition u_rp<p>, chains 0 to 3 on core_clk, 4 to 7 on lane clocks
[35:32]    comb_top core_clk chains
[36]       comb_top cfg_clk chain
=========  ======================================================================

scan_out is 0 until the chains are stitched. The chain lengths will be given
in the runs table once they are.

8 Power and IR drop
===================

The block has one supply pair (VDD and VSS) and no power domains. Its grid is
on M8 and M9, and each rail is fed at bump sites on a 50 um pitch. Static IR
drop within the block is limited to 3 % per rail, split as 2.0 % for comb_top
and 1.0 % for each comb_rp, because the drops of the two levels add. The
analysis counts 3 mW for each of the 16 SRAMs. The block's power, taken from
the sustained workload, is given in the runs table.

Signals inside the block route up to M7 (M6 in the partitions).

9 Hand-off views
================

The hand-off consists of the views below. ``make handoff`` builds them for
both levels and gathers them in ``build/handoff/comb_top`` and
``build/handoff/comb_rp``, with a SHA256SUMS file.

===========  ================================  ==================================================
View         One for each                      Content
===========  ================================  ==================================================
GDS          level                             comb_top with the partitions merged; comb_rp alone
LEF          level                             abstract with pins, obstructions and power pins
Liberty      corner (SS, TT, FF)               timing at the pins in func, each corner written in
                                               a session of its own
Liberty      corner, comb_rp only              the partition's timing in shift, from scan_clk,
                                               for a chip-level shift analysis
netlist      level                             routed Verilog netlist
SPEF         level                             parasitics of the routed level, one set of
                                               extraction rules for every corner
SDC          mode (func, shift)                the level's constraints
===========  ================================  ==================================================

The SRAMs have no layout in the platform and stay empty cells in the GDS. The
Liberty views are written from the constraints without their port drivers,
because the parent's own drivers stand at the pins.

10 Status
=========

The block is not signed off. The README gives what is closed and what is open,
and the runs table gives the stage that each level has reached with its
figures. Views handed off before sign-off come from the best routed database
and are not signed off.
