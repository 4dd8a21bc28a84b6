.. ----------------------------------------------------------------------------
.. comb_top_grid.rst : supply grid trials of the top
.. ----------------------------------------------------------------------------

=========================
comb_top Supply Grid (ir)
=========================

1 Cause
=======

The top's whole sign-off run on the layouts of commit cf88407 failed the
static drop check on both rails, at 197.1 mW::

    drop/VDD  6.2073 % (at most 2), 43.5 mV at u_rp0 (42.174, 60.027)
    drop/VSS  4.7709 % (at most 2), 33.4 mV at u_rp1 (42.174, 182.763)

A first trial fed each rail at every 4 um along every M9 strap, which takes
the bumps and the M9 straps out of the path, and still read VDD 3.25 % and
VSS 2.97 %, worst at the middle of u_rp0 (42.174, 60.027). The current
file of that trial shows the partition's current reaching its M6 pins
through M7 straps 21.6 um apart. The mesh above carried it sideways over
straps of 1.6 um, every 43.2 um on M8 and every 50 um on M9, at 0.401 Ω
per square. That is about 11 Ω per square along each layer, so the mesh
and M7 dropped more than the whole 14.0 mV share by themselves.

2 Fix
=====

The grid was derived again from a current budget (Furka-COMB
Specification, section 12.1). M8 and M9 carry nothing but power, so both go
to their largest width of 2.0 um, every 10.8 um on M8 and every 10 um on M9
for each rail, the other rail half a pitch away. The bump plan stays: on a
10 um pitch every fifth M9 strap of a rail lies under a bump column of the
50 um grid, and scripts/bump_sources.tcl now takes the strap under each
column instead of every strap. Two trials replaced the grid of the routed
top of commit cf88407 and ran the sign-off command's drop check alone
(``signoff run ... --only ir``, its power from the same workload):

* ir_A: M7 straps 0.544 um every 10.8 um as well.
* ir_B: M7 straps unchanged, 0.544 um every 21.6 um.

3 Results
=========

The trials are compared with the whole run below.

====================  ==========  ==========  ====================================
Grid                  VDD         VSS         Worst point
====================  ==========  ==========  ====================================
cf88407 (whole run)   6.21 %      4.77 %      u_rp0, u_rp1
fed along M9 (trial)  3.25 %      2.97 %      u_rp0 (42.174, 60.027)
ir_A                  1.15 %      1.01 %      east strip
ir_B                  1.27 %      1.16 %      clkbuf_leaf_6 (271.1, 347.0),
                                              sram_clk_buffer10 (232.2, 368.3)
====================  ==========  ==========  ====================================

In ir_B the partitions' supply pins drop 0.1 to 0.3 mV, against 43.5 mV
before. The worst points moved to the clock buffers of the east strip and
the SRAM columns, 8.9 mV on VDD, which lies within the 7.0 mV mesh budget
plus the local budgets of section 12.1. The denser M7 of ir_A gained only
0.12 %, so M7 keeps its pitch and its tracks for the top's signals, and
ir_B's grid went into flow/comb_top/pdn.tcl. The trials were run on a
routed top whose signal wires predate the new straps, so they judge the
drop only. The whole sign-off run of the rebuilt top at commit 7e0182b
passed routing, DRC and the drop check, at VDD 1.51 % (10.6 mV at u_rp2)
and VSS 1.58 % (11.1 mV at u_rp0), within the 2.0 % share
(comb_top Sign-off of the Layout, section 5).
