.. ----------------------------------------------------------------------------
.. comb_rp_scan_chains.rst : scan chains of the partition
.. ----------------------------------------------------------------------------

===============================
comb_rp Scan Chains (CTS stage)
===============================

1 Chains
========

``flow/scan_stitch.tcl`` stitches the scan flops after placement, by clock.
The core_clk flops are cut into four vertical stripes of equal flop count,
one chain each, and each lane clock's flops form one chain. A chain runs north
through the west half of its stripe and back south through the east half, so
that both ends lie near the scan pins at the south end of the east edge. The
two stages of every synchronizer stay together, first stage then second, so
that no chain ends on a first stage and a first stage drives nothing but its
own second stage. The chains are listed below, as ``reports/scan_chains.rpt``
gives them.

=====  =========  =====  ==========================================
Chain  Clock      Flops  Output polarity fix
=====  =========  =====  ==========================================
0      core_clk   1132   none (even)
1      core_clk   1131   inverter before the scan_out buffer
2      core_clk   1131   inverter before the scan_out buffer
3      core_clk   1131   inverter before the scan_out buffer
4      lane0_clk  1055   inverter before the scan_out buffer
5      lane1_clk  1055   inverter before the scan_out buffer
6      lane2_clk  1055   inverter before the scan_out buffer
7      lane3_clk  1055   inverter before the scan_out buffer
=====  =========  =====  ==========================================

Every SDFH flop of the kit drives its successor from QN, so the value held
alternates in polarity along a chain. An odd chain gets an inverter ahead of
its scan_out buffer, and every chain is then true from scan_in to scan_out.
``reports/scan_chains.order`` lists each chain's flops in shift order, with
the polarity that each holds, for the pattern generator. Each scan_in port
has a buffer of its own, scan_en has one port buffer and a buffer tree from
repair in shift mode, and the clock gates take scan_en as their test enable
from the RTL.

2 Trace check
=============

``flow/comb_rp/finish.tcl`` walks each chain back from scan_out to scan_in on
the final database, through the hold buffers and inverters added by repair,
and stops the flow unless every chain holds the stitched flops in order and
is true end to end. On the final layout all eight chains pass (the count of
inversions, flops included, is even on every chain). It was seen to fail once
on a bad input, an order file with two neighbouring flops of chain 4
swapped::

    chain    flops  inversions verdict
    4         1055        1056 fail: not the stitched order

3 Not checked
=============

No shift or capture simulation of the chains was run, so their function is
proved only by the trace above. Synchronizer first stages inside a chain take
their SI from a flop of their own clock, which the sign-off crossing check
holds to scan_en = 0.
