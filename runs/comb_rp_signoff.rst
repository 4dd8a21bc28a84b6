.. ----------------------------------------------------------------------------
.. comb_rp_signoff.rst : sign-off of the routed partition
.. ----------------------------------------------------------------------------

==============================
comb_rp Sign-off of the Layout
==============================

1 Runs
======

The runs below read a copy of ``signoff/comb_rp.toml`` whose ``files.def``
names the routed and filled DEF (``build/comb_rp/final/comb_rp.def``), since
the configuration still named the placement DEF. A partial run with the
configuration as it stands (``--only slack,electrical,clocks,placement,
routing,macros,grid``) fails routing on that placement DEF (32,500 of 32,682
signal nets open) and cannot extract it.

2 Port buffers of the clock pins
================================

The first partial run on the routed DEF passed slack, clocks, routing, grid
and placement, and failed electrical::

    fail port_buffers: 5 ports meet logic with no buffer or pad between:
         core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk

The clock muxes sat right on their clock pins, because the two buffer levels
that the tree builder put between each pin and its mux had been taken out to
save 35 ps of insertion. One BUFx4 (SLVT) now drives each mux. The cost and
the gain are shown below.

=============================  =============  ==============  ============
Clock pin to mux               core_clk mean  SS setup slack  port_buffers
=============================  =============  ==============  ============
direct                         151.6 ps       +24.5 ps        fail (5)
one BUFx4                      171.6 ps       +29.9 ps        pass
=============================  =============  ==============  ============

The mean arrival is sign-off's at SS, midway between early and late. Both
rows were repaired to the earlier hold margins, and the setup slack of the
second row is that of the first whole run.

3 Whole run
===========

The kept layout, with hold repaired to 15 ps at the tree and 12 ps on the
global routes, had a whole run of 21 minutes on 6 cores. Every check of the
layout passes, as the following table gives them.

===========  ======  ==========================================================
Check        Result  Figure
===========  ======  ==========================================================
slack        pass    setup +28.8 ps (func, SS), hold +12.9 ps (func and shift, FF)
clocks       pass    skew 36 ps, port skew 26 ps, clock slew 33 ps (limit 60)
electrical   pass    13 of 13, port buffers included
placement    pass    74.2% utilisation, every cell within 30 um of a tap
routing      pass    0 router violations, 165,989 um of wire, no opens or shorts
grid         pass    7 of 7
drc          pass    0 violations; 16,381 markers in rules that stock blocks break
lvs          pass    0 of 36,412 nets open, 0 shorts, 475 of 475 port labels
ir           pass    VSS 0.86%, VDD 0.68% (limit 1.0%)
power        pass    17.5 mW at TT on the workload
equiv, rtl   pass    scan_en = 0 and scan_mode = 0; 2 points rest on random runs
bench        pass    latency 19 cycles, link 12.5 Gvalues/s
gatesim      pass    22 of 22
===========  ======  ==========================================================

The run fails on the following checks, none of which the layout decides.

============  ================================================================
Check         Failure
============  ================================================================
crossings     reset entry needs modes = ["func"] and a shift entry of its own;
              the Gray synchronizers' clears need gated_by; the lane reset to
              core crossing (g_lane_clock[*].u_reset.stage2) is unlisted; the
              pattern ``*lane_rst*`` matches nothing left
sdc           no [[timing.port]] entry gives input_ns, output_ns, driver and
              load_ff, in either mode
constrained   scan_out[0] to scan_out[7] have no output delay in func mode
mutants       83.3% caught (at least 85)
record        no row in runs/signoff.csv
============  ================================================================

An earlier whole run, on the layout repaired to the smaller hold margins
(8 ps and 5 ps), gave +29.9 ps setup and +6.6 ps hold at sign-off.

4 Configuration and constraint fixes
====================================

The configuration then read the final DEF, gained the port budgets of both
modes, gave the reset crossing ``modes = ["func"]`` with a shift entry of its
own, listed the lane reset's crossing into core_clk, named the ready and
reset flops that clear the Gray synchronizers under ``gated_by``, and dropped
the pattern that matched nothing. The scan outputs first got a false path in
func mode, which failed in two ways::

    fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
    fail paths: 1 of 14 exceptions match no path in any mode: set_false_path
         at constraints/comb_rp.func.sdc:63

They now carry an output delay on the clock of each chain's last flop, with
the budget of the other outputs. The layout was rebuilt from the tree
onwards (+17.7 ps setup at SS, +13.4 ps hold at FF in the flow's own report)
and the four checks were run again.

============  ====================  ====================
Check         Before                After
============  ====================  ====================
crossings     fail, 4 of 8 items    pass, 10 of 10
sdc           fail, 8 items         pass, 27 of 27
constrained   fail, 1 item          pass, 19 of 19
exceptions    pass                  pass, 3 of 3
============  ====================  ====================

5 Whole run on the cell selects
===============================

After the clock and reset selects were made of cells and the partition's
shift views were added (commit cf88407), the partition was rebuilt from
synthesis and run whole with ``--record`` on 6 cores in 25 minutes. Every
check passed::

    SIGNOFF PASS comb_rp: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

=============  ===============================  ===============================
Figure         Before (commit b528e37)          After (commit cf88407)
=============  ===============================  ===============================
setup, SS      +22.8 ps                         +24.1 ps
hold, FF       +13.1 ps                         +13.0 ps
IR drop        VSS 0.64%, VDD 0.60%             0.69% (worst rail)
power          13.96 mW                         14.26 mW
cell area      6,208.9 um2                      6,339 um2
core_clk       194.2 ps insertion               166.1 ps insertion, 11.4 ps skew
mutants        n/a                              96.7% caught (control 95.0%)
=============  ===============================  ===============================

The earlier run's only failure, gatesim on an assertion that fired before
reset, does not recur (24 of 24).

6 Whole run with the repair margins
===================================

The flow then kept 10% of each slew and capacitance limit in hand in every
electrical repair, buffered the nets of ports under case analysis and
removed one inverter that setup repair had left without a load
(rebuffer704), from commit 075dac9 on. The partition was rebuilt from the
floorplan and run whole at commit b242f22 with ``--record`` on 6 cores in
24 minutes::

    SIGNOFF PASS comb_rp: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

=============  ===============================  ===============================
Figure         Before (commit cf88407)          After (commit b242f22)
=============  ===============================  ===============================
setup, SS      +24.1 ps                         +24.1 ps
hold           +13.0 ps                         +12.7 ps
IR drop        0.69% (worst rail)               VDD 0.54%, VSS 0.50%
power          14.26 mW                         14.17 mW
cell area      6,339 um2                        6,359 um2
slew, SS       met                              worst 0.171 ns (limit 0.32 ns)
mutants        96.7% caught                     96.7% (control 95.0%)
=============  ===============================  ===============================

The layout is the one of every later commit: the partition's finish stage
changed at commit 1597728 only in the clock offset that it writes for the
top, and its DEF and netlist came out identical (same checksums).

7 Not checked
=============

Flat timing with the top is in its own record. The IR drop of the worst rail
leaves 0.46% of the 1% limit, on this workload only.
