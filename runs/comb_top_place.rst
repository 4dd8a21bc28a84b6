.. ----------------------------------------------------------------------------
.. comb_top_place.rst : first placements of the top with its core
.. ----------------------------------------------------------------------------

=================================
comb_top Placement (place stage)
=================================

1 Cause
=======

The first placement of comb_top with the combining core as first written
(commit 9b9c2e4) missed core_clk at SS by 329 ps, with 1,023 failing
endpoints. The report showed three kinds of path::

    u_core.g_group[3].u_group.g_bank[0].u_sram.u_ram/rd_out[224]  239.80
      ... 16-bit ripple of FAx1 cells ...
    u_core.g_group[3].u_group.s2_sum[238]/D                       944.03   -328.95 (VIOLATED)

    u_core.g_group[0].u_group.s2_sum[164]/QN  ... long wire ...
    u_core.u_drain.sum_data[164]/D                                823.92   -206.65 (VIOLATED)

    u_rp0/op_entry[0] (partition view)                            124.18
      ... seven repeaters across the spine, op-kind logic ...
    u_core.u_crossbar.valid_q[2]/D                                778.21   -137.89 (VIOLATED)

The SRAM's clock-to-output (240 ps with the 10% derate of its typical-only
view) left too little of the period for the bypass select and a ripple add.
Each group sits at its SRAM column, so its sum crossed the die to the drain
in the east strip in the same cycle as the drain's select. The partitions at
the south and north ends are about 200 um from the crossbar at mid height.

2 Fix
=====

The fix was made in the RTL, not in the settings. The selected SRAM word is
registered before the add, which uses a parallel-prefix adder; the write
stays four cycles after entry. Each group registers its drain word after the
bypass select, and the drain and the group take the drain decision from
registered flags. A port register per partition takes the ops where they
enter the top, and op_slot names the group that an op issued in the current
cycle reaches two cycles later, so the partition is unchanged. The header
answer's register drives only the partition pin. The group Murphi model was
changed to the new pipeline and passes.

3 Results
=========

Placement timing of core_clk at SS with ideal clocks, from
``reports/place.clocks.rpt``, is compared below.

========================  ==========  ==========  =========
Run                       WNS (ps)    TNS (ps)    Failing
========================  ==========  ==========  =========
core as first written     -329.0      -38,557.6   1,023
pipelined core            -11.8       -67.9       18
========================  ==========  ==========  =========

The latency of the latency run went from 19 to 19 or 20 cycles over three
seeds (limit 21). The worst remaining paths are the frame timer's time
register into the table's deadline flags (-11.8 ps) and the product stage of
the drain scaling (-7.6 ps). Placements of nearly equal netlists differed by
up to about 35 ps on these paths.

4 Not checked
=============

The clock tree, routing and extraction were not run in these placements.
The early sign-off checks (lock, placement taps, exceptions, constrained,
sdc) pass on the pipelined placement.
