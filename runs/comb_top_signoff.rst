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
