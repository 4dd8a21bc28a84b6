.. ----------------------------------------------------------------------------
.. comb_top_signoff.rst : sign-off of the routed top
.. ----------------------------------------------------------------------------

===============================
comb_top Sign-off of the Layout
===============================

1 First whole run
=================

The first whole run read the layout of commit 0ac2ffe, rebuilt unchanged at
commit b528e37. It was stopped after 55 minutes on 6 cores, before its
report was written, so only the lines it had printed are known. These checks
had passed: lock, size, design, equiv, bench, coverage, gatesim, rtl,
mutants (2,741 s) and drc (3,113 s). Three checks had failed, and a partial
run of those three (``--only structure,crossings,grid``) on the same layout
gave their items:

============  ======================================================================
Check         Failure
============  ======================================================================
structure     ``constant_output``: s_axi_bresp and s_axi_rresp are tied to OKAY;
              ``unread_input``: s_axi_awaddr[1:0], s_axi_araddr[1:0] and
              s_axi_wdata[30:28] reach no register
crossings     core_rst_n reaches core_reset and rp_core_rst_n[3:0] as if they were
              the first stage of its synchronizer; lane*_rst_n had no listed scheme
grid          VDD and VSS have no block pins and no ``power.sources``
============  ======================================================================

2 Causes and fixes
==================

Structure. The constant and unread AXI bits follow the Furka-COMB Interface,
section 4 (responses always OKAY, word addresses, bits 30 to 28 held by no
register). They are listed under ``[[allow]]`` with that reason.

Crossings. In the final netlist the reset synchronizer's scan select was an
OA222 gate whose third term, (rst_n_in | stage2), is a consensus term. With
scan_mode at 0 it has no effect on the function, but it leaves a structural
path from the raw pin around both synchronizer stages, which the crossing
search follows::

    core_rst_n to core_reset: stage 1 of 2 (core_reset) must feed one
    flip-flop of its own clock and nothing else, and feeds
    u_core.g_group[0].u_group.drain_data[0] ... and 2316 more

The select of every reset_sync and clock_mux is now an inverter and an AO22
gate, instantiated in the wrapper, so that case analysis on scan_mode blocks
the unselected input. The lane resets, which the top only wires to the
partitions, are listed as scheme ``other``, since the partition's own
crossing check judges their synchronizers.

Grid. The top's M9 straps were 43.2 um apart, so no bump grid of 50 um lay
on them. The M9 straps of each rail are now 50 um apart, VSS half a pitch
from VDD, and ``make bump-sources`` writes ``signoff/comb_top.bumps.toml``
from the routed top: one bump of 16 um every 50 um along each M9 strap (VDD
at y = 25 + 50k, VSS at y = 50 + 50k), feeding its strap at three points
6 um apart.

3 Whole run
===========

The layout of commit cf88407, with the fixes above, was run whole with
``--record`` on 6 cores in 2 hours 3 minutes; the two slow-corner timing
audits took 24 and 34 minutes on one core each. The run read the pending
list as it stood before this record, so structure, crossings and grid
failed only on rows that no longer had a miss under them, and those rows
are gone. The checks are given below.

===========  ======  ==================================================================
Check        Result  Figure or failure
===========  ======  ==================================================================
bench        pass    33 of 33; latency 19 cycles, link 12.5 G values/s
equiv, rtl   pass    scan_en = 0 and scan_mode = 0
mutants      pass    90.0% caught (control 85.0%)
gatesim      pass    24 of 24
structure    pass    7 of 8; the eighth was the stale pending row
crossings    pass    7 of 8; the eighth was the stale pending row
slack        fail    setup at SS -30.2 ps, ft_strobe to u_frame_timer.now[10], 14 of
                     31,516 endpoints; hold +13.2 ps at FF in both modes
electrical   fail    slew at SS 0.376 ns on rebuffer1325/A (limit 0.32 ns) and 0.309 ns
                     on u_rp1/scan_mode (limit 0.307 ns)
clocks       pass    13 of 13; skew 58.1 ps, port skew 36.6 ps, clock slew 26.6 ps
sdc          pass    40 of 40 (constrained 19, exceptions 3)
grid         pass    7 of 8; the eighth was the stale pending row
ir           fail    VDD 6.21% (43.5 mV at u_rp0), VSS 4.77% (33.4 mV at u_rp1), limit
                     2.0%
power        pass    197.1 mW at TT on the workload, 162.2 mW of it in the SRAMs and
                     partitions
drc, lvs     pass    0 violations (162,916 markers in rules that stock blocks break);
                     LVS 7 of 7
routing      pass    5 of 5; 1,650,093 um of signal wire
macros       pass    11 of 11
===========  ======  ==================================================================

The verdict line was::

    SIGNOFF FAIL comb_top (not signed off): 23 passed; failed: structure,
    crossings, grid, ir, slack, electrical

4 Misses
========

Setup. All 14 failing endpoints are the frame timer's registers, reached
from ft_strobe. The placer pulls those registers 400 um from the ft_* pins
on the south edge to the match table at mid height, which reads the time
count; repair then carries ft_strobe there through twelve INVx8 repeaters
(224 ps), and the 340 ps input budget leaves too little. Moving the
registers beside the pins, as the floorplan has them, turned the time
count's paths to the match table into a -249.3 ps miss at placement, so the
fix needs a register stage on one side or the other, which is an RTL change.

Slew. Both pins lie on the scan_mode net behind one BUFx2 that repair put
there. The net is static in both modes. A larger buffer is the fix.

IR drop. The drop is worst at the partitions' supply pins on the west edge,
where the four partitions draw most of the current through the top's M7
straps. A trial of the ir check alone, with feed points every 4 um along
every M9 strap of each rail instead of three under each bump, separates the
two parts of the drop:

=========================================  ========  ========
Feed                                       VDD       VSS
=========================================  ========  ========
bumps, three points each (whole run)       6.21%     4.77%
every 4 um along every M9 strap (trial)    3.25%     2.97%
share of comb_top                          2.0%      2.0%
=========================================  ========  ========

About half of the drop lies in M9 between the bumps, and the rest below it,
in the M8 and M7 straps and their vias down to the partitions' M6 pins, so
both need strengthening. The trial's configuration was not kept.

5 Whole run on the closing layouts
==================================

After the fixes of comb_top Closure Fixes and the grid of comb_top
Supply Grid, the top was rebuilt from synthesis and run whole at
commit 7e0182b with ``--record`` on 6 cores in 2 hours 15 minutes. Every
check passed::

    SIGNOFF PASS comb_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The figures that had failed and a few others are compared below.

==============  ==================================  ==================================
Figure          Before (commit cf88407)             After (commit 7e0182b)
==============  ==================================  ==================================
setup, SS       -30.2 ps (14 endpoints, ft_strobe)  +24.4 ps (drain scaling multiplier)
hold            +13.2 ps                            +13.5 ps
slew, SS        0.376 ns on the scan_mode net       worst 0.299 ns (limit 0.32 ns)
IR drop, VDD    6.21%, 43.5 mV at u_rp0             1.51%, 10.6 mV at u_rp2
IR drop, VSS    4.77%, 33.4 mV at u_rp1             1.58%, 11.1 mV at u_rp0
power           197.1 mW                            197.7 mW
router          0 violations                        0 violations, 0 of 90,317 nets open
mutants         pass                                90.0% caught (control 85.0%)
==============  ==================================  ==================================

The drop is now worst at the middle of the partitions again, at 10.6 and
11.1 mV, where the grid trial of the cf88407 top (ir_B) had read 0.1 to
0.3 mV there and its worst points in the east strip. The trial kept the
older routed top and put the new straps over it, and the run here is on the
rebuilt top; the difference was not traced further. Both rails stay within
the top's 2.0% share, with 0.42% of it left on VSS. The port-skew check
names the frame timer's port stage as the earliest of the 185 core_clk port registers (19.2 ps before their mean, at
most 33.9 ps).

The longest checks were the timing audits (exceptions, constrained, clocks
and sdc, 7,088 s from the start), the drop (7,698 s) and routing (8,075 s).
A CI run started on a fresh clone during the last hour was stopped after
memory ran short, so that it could not disturb this run. It was repeated
afterwards at commit 9cb3cf0 (59 minutes, empty HOME): 13 of 14 steps
passed. The top's mutant step, left to take every core, lost one rerun of
the reset_lane test while memory was full and took the bench for unstable;
with 6 cores (commit 58083f9) the same step passed on a fresh clone. That
clean build gave final DEF files of both levels byte for byte equal to the
ones signed off here.
