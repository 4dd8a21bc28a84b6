.. ----------------------------------------------------------------------------
.. integration.rst : hooking the block into the chip
.. ----------------------------------------------------------------------------

======================
Furka-COMB Integration
======================

1 Block
=======

Furka-COMB is one uplink soft combiner, instantiated as comb_top. A chip with
two uplink pipes places it twice. comb_top holds four hardened comb_rp
partitions (u_rp0 at the south to u_rp3 at the north, along the west edge),
sixteen fakeram7_256x256 SRAMs and the logic that joins them. The datapath
and control registers all run on core_clk.

The outline of comb_top is 285.552 × 572.4 um, twice as tall as wide, and that
of comb_rp is 75.84 × 113.472 um. Both were fixed at RTL freeze (Furka-COMB
Specification, section 9.2). The pins of comb_top are placed by edge as
listed below. Their order and pitch are given in the Furka-COMB
Specification, section 9.1, and their timing budgets in the Furka-COMB
Interface, section 2.5.

=====  ====  ============================================  ===========
Edge   Pins  Ports                                         Pin layers
=====  ====  ============================================  ===========
west   560   the 16 lanes (clock, reset, valid, data)      M4, M6
east   156   the decoder port                              M4, M6
north  108   cfg_clk, cfg_rst_n and the AXI4-Lite slave    M5, M7
south  94    core_clk, core_rst_n, frame timer and scan    M5, M7
=====  ====  ============================================  ===========

The block's lane pins for partition p lie on the west edge, directly west of
the lane pins of u_rp<p>. comb_rp has pins on its west edge (its four
lanes) and its east edge (everything else), on M4 and M6.

Signals route up to M6 inside the partitions and up to M7 in the top. M8 and
M9 carry only the top's supply grid. The abstract of each level closes the
layers it uses over its whole area, pins aside. The chip therefore routes no
signals across the block.

2 Supply and IR drop
====================

2.1 Grid and bumps
------------------

The block has one supply pair (VDD and VSS) and no power domains. For each
rail the top's grid has straps of 2.0 um every 10.8 um on M8 and every 10 um
on M9, with the other rail half a pitch away. Its derivation is in the
Furka-COMB Specification, section 12.1. Each rail is fed by bumps of 16 um on
a 50 um pitch, placed on the M9 straps as below. The coordinates are in the
block's frame, with k = 0, 1, 2 and so on within the outline.

====  =====  ======================  ======================
Rail  Bumps  Columns, x (um)         Rows, y (um)
====  =====  ======================  ======================
VDD   55     41.02 + 50k             25 + 50k
VSS   66     16.02 + 50k             50 + 50k
====  =====  ======================  ======================

The feed points of the bumps are listed in signoff/comb_top.bumps.toml,
which ``make bump-sources`` writes from the routed top. The chip's bumps must
land on these sites, or the drop figures below no longer hold.

2.2 Supply current
------------------

The power of the logic is taken from the activity of the sustained workload,
at the typical supply of 0.7 V. The SRAMs have no power model and are counted
at 3 mW each. The figures below come from the runs named in the table.

================  =========  ==========  ===============================================
Load              Power      Current     Run
================  =========  ==========  ===============================================
block (comb_top)  202.21 mW  288.9 mA    top's sign-off run, commit 42474f5, four
                                         partitions and sixteen SRAMs counted
each comb_rp      15.59 mW   22.3 mA     partition's sign-off run, commit 30584e5
sixteen SRAMs     48 mW      not given   counted, not measured
================  =========  ==========  ===============================================

2.3 IR drop
-----------

Static IR drop is limited per rail for the block as a whole. The drops of the
two levels add, and the limit is therefore split between them. The shares and
the results are listed below.

========  =====  ===================================  =============================================
Level     Share  Result                               Run
========  =====  ===================================  =============================================
comb_top  2.0 %  VDD 1.66 % (11.6 mV), VSS 1.74 %     top's sign-off run, commit 42474f5
                 (12.1 mV)                            (estimate, SRAMs counted)
comb_rp   1.0 %  VDD 0.71 % (5.0 mV), VSS 0.63 %      partition's sign-off run, commit 30584e5
                 (4.4 mV)
total     3 %    not measured as one figure           the two shares add
========  =====  ===================================  =============================================

3 Clocks
========

3.1 Clock pins
--------------

The chip must supply the clocks below, each on a separate pin. The block's
timing allows for the setup uncertainty given in the table, and for 8 ps of
hold uncertainty on all clocks.

===========  ===============  ==============================================  ===========
Pin          Frequency        Source and requirement                          Setup
                                                                              uncertainty
===========  ===============  ==============================================  ===========
core_clk     1474.56 MHz      chip PLL (12 × 122.88 MHz), reference for the   20 ps
                              chip-synchronous ports
cfg_clk      737.28 MHz       core_clk divided by 2 in the chip's clock       40 ps
                              unit, rising with every second rising edge
                              of core_clk at the block's pins
lane<N>_clk  781.25 MHz       recovered by the PHY of lane N (N = 0 to 15),   40 ps
             ± 100 ppm        arriving with the lane's data, unrelated to
                              the other lanes
scan_clk     200 MHz          test controller, shift mode only                150 ps
===========  ===============  ==============================================  ===========

cfg_clk enters as the divided clock itself, not as a clock enable. The
block's constraints give cfg_clk and core_clk the same edge origin at their
pins and time the paths between them as synchronous. The chip's clock plan
must therefore place each cfg_clk rising edge on a core_clk rising edge at
the block boundary. The paths between the two clocks were not reported apart
from the others, and the phase error that the block tolerates was not
measured. It must be found at chip level (section 10.2).

Each lane's data and valid change 450 ps after the edge of that lane's clock,
measured at the block's pins. The block needs nothing else from the PHY.

core_clk must run whenever a lane delivers valid words. An overflow of an
elastic buffer is passed to the core side as a toggle, so with core_clk
stopped an even number of overflows cancel. A bench probe with core_clk held
while 34 words arrived on each lane lost those words and the next codeblock
with no evt_overflow pulse. The specification states no case with core_clk
stopped, and the bench does not run one.

3.2 Insertion delay
-------------------

The clock report on the routed levels of release 1.5 (commit 07a3f3c)
(``make check-clocks CHECK_STAGE=final``) gives the insertion delays below.
Each is the latest arrival at the leaves named, measured from the pin named,
without derates. The limits are those of the Furka-COMB Specification,
section 10.

=====================  ===================  ==============  =========  ==============  =========  ==========
From pin               To                   SS insertion    SS skew    FF insertion    FF skew    Limit
                                            (ps)            (ps)       (ps)            (ps)       (ps)
=====================  ===================  ==============  =========  ==============  =========  ==========
comb_top core_clk      top registers        484.6           109.9      322.9           71.2       650, skew
                                                                                                  120
comb_top core_clk      core_clk pins of     269.7 to 274.2             181.0 to 187.4             300
                       the partitions
comb_rp core_clk       partition registers  168.4           14.5       113.1           13.0       250
comb_top cfg_clk       top registers        432.0           3.0        257.4           2.7        none given
comb_rp lane<n>_clk    partition registers  160.7 to 178.4  25.6 to    93.6 to 104.4   9.0 to     380, skew
                                                            58.8                       30.1       60
=====================  ===================  ==============  =========  ==============  =========  ==========

Taken flat over both levels, the same report gives the top registers'
figures as the worst core_clk insertion and skew. The lane clocks reach the
partitions' lane pins on wires beside their data, and that wire from the
block's pin was not measured. The insertion of scan_clk from the block's
scan_clk pin was not measured either. The partition's clock offset report of
the same layout shows that its output registers see core_clk 171.2 ps and
scan_clk 218.5 ps after the respective pin at SS.

4 Resets
========

4.1 Reset pins
--------------

Each clock domain has an active-low reset pin: core_rst_n, cfg_rst_n and
lane0_rst_n to lane15_rst_n. A pin may be asserted and released at any time,
and a two-flop synchronizer brings it into its domain. Every functional
register resets synchronously, so a clock must run while its reset is low. A
lane reset needs at least 8 cycles of its lane clock. The top and the
partitions enter and leave core reset in the same cycles, five core_clk cycles
after core_rst_n, for a pulse of any width (one cycle after it in shift mode).
In shift mode the reset synchronizers pass their pins straight through.

The order below is recommended at power-up.

1. Start core_clk and cfg_clk with core_rst_n, cfg_rst_n and all lane resets
   low.
2. Release core_rst_n and cfg_rst_n, in either order.
3. Start the frame timer strobes (section 6).
4. Program each CARRIER_c register that will carry traffic, then set
   CTRL.rp_enable for the partitions whose links are used.
5. Release each lane reset, in any order, once its recovered clock is stable
   and has run for the cycles given above with the reset low.
6. Let the decoder grant credits only once dec_link_up is 1 (section 5).

4.2 Reset of one domain alone
-----------------------------

Any domain can be reset while the others run, with the effects below
(Furka-COMB Specification, section 7.2).

=======  ================================================  ===============================================
Reset    Returned to reset values                          Effect on traffic
=======  ================================================  ===============================================
core     the core-domain state of both levels, which       open codeblocks are lost and dec_link_up
         includes the match table, the combining groups,   falls. The settings are kept.
         the drain, the credit counter, the counters and
         the frame-timer count. The elastic buffers are
         cleared.
cfg      the AXI4-Lite slave and the register file, with   the counters are kept. Each partition sees
         rp_enable 0 and all carriers disabled             cfg_enable 0 and discards its link, and an
                                                           accepted codeblock in progress ends with an
                                                           abort marker. A header waiting for its answer
                                                           is dropped as MASK.
lane N   both sides of that lane's elastic buffer          the partition empties all four of its buffers
                                                           until its four lanes run again, then searches
                                                           for alignment. An accepted codeblock in
                                                           progress ends with an abort marker.
=======  ================================================  ===============================================

Assert a lane reset whenever its recovered clock is lost, and keep it low
until the clock has run again as section 4.1 asks, because the lane side of
an elastic buffer can leave reset only on the lane clock.

4.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset, as listed
below. Each port accepts transfers again in the first cycle after that logic
has left reset.

===========================  =================================================================
Port                         Behaviour during reset
===========================  =================================================================
lane<N>_valid, lane<N>_data  words are dropped while either side of the lane's buffer is in reset
s_axi_*                      awready, wready and arready are low during cfg reset
dec_credit                   ignored while dec_link_up is low
ft_strobe, ft_time           ignored during core reset
===========================  =================================================================

5 Decoder port
==============

The block sends at most one 128-bit word of 16 scaled values per cycle, with
dec_valid, dec_sop, dec_eop, dec_tag and dec_mask. There is no ready signal. A
word is sent only against a credit, and the decoder must take every word it
granted a credit for. The decoder must follow these rules (Furka-COMB
Specification, section 5.8):

* it never has more than 31 credits outstanding,
* while dec_link_up is 0 it discards the words it holds and cancels their
  credits, because credits are then ignored and the block has lost its count,
* once dec_link_up rises it grants its full depth once, and then one credit
  for each word it frees.

dec_link_up falls with each core reset, so the same rules apply after a core
reset in operation.

6 Frame timer
=============

The chip's frame timer drives ft_time[13:0] in ticks, with slot s starting at
tick 64s, and the count wraps every 256 slots. The tick is a sixty-fourth of
a slot of the cell's numerology (7.8125 us for slots of 0.5 ms). ft_strobe
and ft_time are registered in a port stage beside their pins, and the count
loads from that stage in the next cycle. A strobe in cycle c thus sets the
count from cycle c + 2. The count holds between strobes, and the strobe must
therefore come at least once per tick. Strobing every cycle is allowed. A
core reset clears the count to 0, and deadlines are judged against 0 until
the first strobe. The timer must strobe before traffic starts. The carrier
budgets in CARRIER_c count in the same ticks.

ft_time may step by any amount at a strobe. A step that passes a deadline by
2^13 ticks or more leaves it pending (Furka-COMB Specification, section 6.4).

7 Configuration
===============

The AXI4-Lite slave on the north edge runs on cfg_clk. The register map is in
the Furka-COMB Interface, section 5. A cfg reset disables all carriers and
partitions. Counters are cleared only by a core reset or by a write to
them.

8 Scan
======

The block has full scan and clock gating, and two modes. In func, scan_mode
and scan_en are 0 and the constraints take scan_clk and scan_in as held low.
The chip must hold all four at 0. In shift, scan_mode is 1, each clock root
selects scan_clk, the functional clocks are held low, and scan_en is a timed
input that must reach all scan flops.

The block has 37 chains, assigned to scan_in and scan_out as below. The
lengths come from the scan shift check on the routed levels of commit 07a3f3c
(``make check-scan``), in which all chains of both levels pass. Bits
[8p+7:8p] pass straight to the partition's scan_in[7:0] and scan_out[7:0],
and chains 0 to 31 therefore have the partition's lengths.

===========  ============================  ===============================  ===============
Bits         Chains                        Clock in func                    Length (flops)
===========  ============================  ===============================  ===============
[8p+3:8p]    u_rp<p>, chains 0 to 3        core_clk                         1196 to 1197
[8p+7:8p+4]  u_rp<p>, chains 4 to 7        lane(4p)_clk to lane(4p+3)_clk   1055
[35:32]      comb_top                      core_clk                         3250
[36]         comb_top                      cfg_clk                          341
===========  ============================  ===============================  ===============

In shift, scan_en, scan_in and the functional inputs that the tester holds
(the resets included) are timed on scan_clk with 1000 ps of the period left
outside the block, and scan_out and the functional outputs have the same
budget. In func, each scan_out bit keeps the output budget of the decoder
port (of the AXI4-Lite slave for chain 36) on the clock of its chain's last
flop.

9 Clock-domain crossings
========================

The lane clocks are asynchronous to core_clk and to each other. cfg_clk is
synchronous to core_clk. Each crossing is held as listed below.

=========================  ====================================================================
Crossing                   How it is held
=========================  ====================================================================
elastic buffer pointers,   each 6-bit pointer crosses in Gray code through a two-flop
lane<N>_clk and core_clk   synchronizer per bit. Each of the 32 buses (four partitions, four
                           lanes, two directions) is bounded to 600 ps from its launch flop to
                           its first synchronizer flop, ignoring clock latency and without a
                           hold check, and its bits must lie within 150 ps of each other.
elastic buffer words       read only behind the synchronized write pointer that covers them.
                           The other paths between a lane clock and core_clk are bounded like
                           the pointers.
buffer reset handshake     single bits (core ready, lane cleared, overflow toggle) through
and overflow               two-flop synchronizers
core_rst_n, cfg_rst_n      two-flop reset synchronizer in the top, the path from the pin
                           bounded like the pointers
lane<N>_rst_n              wired through the top to the partition's lane reset pin, bounded
                           like the pointers, synchronized inside the partition and brought
                           into core_clk by a second reset synchronizer of the buffer. The
                           buffer thus resets as one unit.
cfg_clk and core_clk       synchronous 2:1, timed as ordinary paths. Settings reach the core
                           domain through a register stage on core_clk.
=========================  ====================================================================

The Gray-bus check on the routed partition of commit 07a3f3c
(``make check-gray``) gives the slowest bit as 232.3 ps and the worst spread
as 64.3 ps at SS, and 106.8 ps and 28.7 ps at FF. All buses pass, and the
figures of each bus are listed in the Furka-COMB Gray Buses document. In shift
mode the reset synchronizers are bypassed and the tester holds the reset
pins.

10 Timing at chip level
=======================

10.1 Block timing
-----------------

The worst slacks of the layouts of release 1.5 (commit 07a3f3c) are listed
below. The figures of the top and the flat figures rest on the typical-only
SRAM model and are estimates (section 12). An empty cell marks a figure that
the run does not report.

=================================================  =====  ======  ==========  =========
Run                                                Mode   Corner  Setup (ps)  Hold (ps)
=================================================  =====  ======  ==========  =========
partition's sign-off run, comb_rp, commit 30584e5                 +24.8       +11.8
top's sign-off run, comb_top, commit 42474f5                      +16.6       +12.9
flat timing of both levels (``make check-flat``)   func   SS      +15.9       +32.3
flat timing of both levels                         func   TT      +89.0       +20.1
flat timing of both levels                         func   FF      +112.6      +13.0
flat timing of both levels                         shift  SS                  +32.3
flat timing of both levels                         shift  TT                  +20.1
flat timing of both levels                         shift  FF                  +12.7
=================================================  =====  ======  ==========  =========

The ports that the tester holds in shift keep at least 10.7 ps of hold slack
at SS, TT and FF, at the top with the partition's shift views and flat
across both levels (``make check-held``, with parasitics from OpenROAD's
extraction of each level's DEF). The top's sign-off run times shift with the
partition's shift views.

10.2 What must be timed again
-----------------------------

The block's constraints stand in for the chip in several places. The items
below must be timed again with the chip's real clocks and wires, using the
hand-off views of section 11.

===========================  =================================  ===============================
Item                         Assumed by the block               To be timed at chip level
===========================  =================================  ===============================
dec_*, dec_credit, ft_*      budgets on core_clk (Furka-COMB    the chip's paths against the
                             Interface, section 2.5), counted   real arrival of core_clk at the
                             from the mean arrival of the       block's registers, through the
                             clock at the block's registers     block's Liberty views
s_axi_*                      budgets on cfg_clk, counted in     the same, against cfg_clk
                             the same way
cfg_clk phase                rising edges on core_clk rising    the paths between the two
                             edges at the pins, with no phase   clocks with the phase that the
                             error                              chip's clock unit delivers
lane<N>_valid,               the lane budget of section 3.1     the PHY's data against the
lane<N>_data                                                    lane's recovered clock, up to
                                                                the pins
shift across the boundary    the top's sign-off and flow read   shift timing of the block with
                             the partition's shift views in     the top's netlist and SPEF and
                             shift; flat timing of both levels  the partition's shift views, or
                             checks the same paths              flat from both levels, because
                                                                the top's shift views time the
                                                                partitions from their core_clk
                                                                pins
scan ports in shift          the scan budget of section 8       the tester's paths to the pins
===========================  =================================  ===============================

The reset pins are asynchronous in func, and the block bounds their paths to
the synchronizers itself (section 9). In shift they are timed like the scan
inputs (section 8).

11 Hand-off views
=================

``make handoff`` builds the views of both levels, gathers them in
build/handoff/comb_top and build/handoff/comb_rp and writes a SHA256SUMS file
beside them. It rebuilds only what is out of date, through the targets
gds-comb_rp, views-comb_rp, gds-comb_top and views-comb_top. The timing and
clock figures of this document hold for the views of release 1.5, built
from commit 07a3f3c. The views are listed
below, with the run that makes each. A view marked as an estimate rests on
the typical-only SRAM model.

===============  =====================================  =================================  ==============================
View             Files                                  Made by                            Use
===============  =====================================  =================================  ==============================
GDS              comb_top.gds, comb_rp.gds              the GDS merge of each level's      chip layout. The top has the
                                                        final layout (gds-<level>)         partitions merged in, and the
                                                                                           SRAMs stay empty cells.
LEF abstract     comb_top.lef, comb_rp.lef              the slow func view session of      chip floorplan and routing,
                                                        each level (views-<level>)         with pins, obstructions and
                                                                                           power pins
Liberty, func    comb_top_SS.lib, comb_top_TT.lib,      one view session per corner of     chip timing in func. The top's
                 comb_top_FF.lib, comb_rp_SS.lib,       each level, from the final         three views are estimates.
                 comb_rp_TT.lib, comb_rp_FF.lib         database and its SPEF
                                                        (views-<level>)
Liberty, shift   comb_top_shift_SS.lib,                 one view session per corner of     chip timing in shift. The
                 comb_top_shift_TT.lib,                 each level, from the final         top's three views are
                 comb_top_shift_FF.lib,                 database and its SPEF              estimates, and they time each
                 comb_rp_shift_SS.lib,                  (views-<level>)                    partition from its func view.
                 comb_rp_shift_TT.lib,
                 comb_rp_shift_FF.lib
netlist          comb_top.v, comb_rp.v                  the final stage of each level's    chip netlist, layout versus
                                                        layout flow                        schematic, flat timing
SPEF             comb_top.spef, comb_rp.spef            extraction in the final stage of   flat timing with the netlist
                                                        each level's layout flow, one set
                                                        of rules for all corners
SDC              comb_top.func.sdc, comb_top.shift.sdc  the committed constraints,         the block's clocks, modes and
                 comb_rp.func.sdc, comb_rp.shift.sdc    copied unchanged                   port budgets
===============  =====================================  =================================  ==============================

The Liberty views are written with the clocks propagated, from the level's
constraints without their port drivers, because the parent's drivers stand at
the pins. The SPEF of the top
covers the top alone, and the partition's SPEF completes it for flat timing.

Release 1.5 changes every view of both levels, because both levels were
laid out again from the changed RTL. The outlines (comb_top 285.552 x
572.4 um, comb_rp 75.84 x 113.472 um), the pin names, the side of every pin,
the layers and the SDC are unchanged. The pin positions along each side are
placed again by the flow and are not those of earlier releases, so the chip
must take the release 1.5 LEF and GDS. How far they moved against release
1.4 was not measured (against release 1.3, release 1.4 had moved 730 of the
top's 918 pins, by up to 173.4 um).
The core reset of both levels follows core_rst_n by five core_clk cycles in
func (section 4.1), as in release 1.2.

12 Limits of the checks
=======================

The runs on the layouts of release 1.5 (commit 07a3f3c) are named with their
figures in sections 2, 3, 8, 9 and 10. Besides those, equivalence checking
found each level's final netlist equivalent to its RTL, and the Vt-mix
report gives 13.1 % SLVT cells in comb_top, 9.2 % in comb_rp and 10.6 % over
the block with its four partitions, against a limit of 25 %. The partition's
whole sign-off run passed 26 checks and failed the mutant check (80 % of
mutants caught, against 85 %), so the partition is not signed off. The
top's whole run passed 28 checks and failed only the levels check, which
needs a passing run of the partition.
What else was run and what was not is listed in the run record Release 1.5.

The following were not checked:

* The SRAM model (fakeram7_256x256) has a typical view only, derated by 10 %
  at all corners. The top's Liberty views, its timing figures and the flat
  timing figures are therefore estimates. The same holds for the top's power
  and IR drop, which count the SRAMs as in section 2.2.
* The SRAMs have no layout in the platform and stay empty cells in the GDS.
  No layout check covers their contents, and the chip must supply their
  layout.
* In release 1.0 the top's shift scenes read the partition's func view and
  so did not time the partition's registers in shift. Releases 1.1 to 1.5
  read the shift views, and the flow of releases 1.2 to 1.5 repairs
  against them.
* The deskew's search loses a codeblock in the single-fault cases of the
  Furka-COMB Design Review, rows X1 to X9, and in the cases that the
  Furka-COMB Specification, section 4.2, lists as not covered. No bench case
  covers them.
* The figures that sections 3 and 8 give as not measured or not recorded
  were not taken. The clock report uses no derates.
* The block has not been timed, powered or analysed for IR drop inside a
  chip, and there is no silicon.
