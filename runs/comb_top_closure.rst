.. ----------------------------------------------------------------------------
.. comb_top_closure.rst : closing the top's sign-off misses
.. ----------------------------------------------------------------------------

=======================
comb_top Closure Fixes
=======================

1 Cause
=======

The top's whole sign-off run on the layouts of commit cf88407 failed on
setup, slew and IR drop, and flat timing failed on func setup and shift
hold. The report lines were::

    setup/func/SS  -0.030182 ns (at least 0), ft_strobe to
                   u_frame_timer.now[10]$_SDFFE_PP0P_/D; 14 of 31516 endpoints miss
    slew/func/SS   2 pins over; worst rebuffer1325/A 0.3759 ns (at most 0.32),
                   u_rp1/scan_mode 0.3086 ns (at most 0.3072)
    drop/VDD       6.2073 % (at most 2), 43.5 mV at u_rp0 (42.174, 60.027)

The causes found in the layout were these.

* The ft_* inputs were first registered in the frame timer, which the
  placer pulled 400 um north to the match table. Repair spent 224 ps on a
  chain of twelve INVx8 to reach it from the 340 ps input budget.
* Repair had left the scan_mode net, which reaches four partitions and the
  top's clock and reset selects, on one BUFx2. Repair keeps the nets of
  ports under set_case_analysis whole unless it is asked to buffer them,
  and it aimed at the Liberty limits themselves.
* The tree builder moved the core_clk mux (an AO22) from beside its pin to
  y = 319.7 um, the middle of its registers. scan_clk then reached it over
  a long wire that repair, which sees no clock on it in func mode, had
  buffered with two slow BUFx3. The top's registers therefore took scan_clk
  late against the partitions'.
* Setup repair had left one inverter (rebuffer704) with no load in each
  partition.
* The supply mesh of M8 and M9 was too thin (comb_top Supply Grid).

2 Fix
=====

Each cause was fixed where it arose, and all fixes went into one rebuild of
both levels.

* RTL (commit 10067dd): a port stage registers ft_strobe and ft_time, and
  the count loads from it one cycle later (Furka-COMB Specification,
  section 6.4). The bench, coverage and mutants pass on it, and the top's
  last netlist is proved equal to the RTL.
* Placement (commit 7e89513): the registers of the port stage, found as the
  endpoints of each ft_* pin's fanout, are fixed beside their pins during
  global placement and legalized with the rest.
* Repair (commit 075dac9): every electrical repair of both levels keeps 10%
  of each slew and capacitance limit in hand and buffers the nets of ports
  under case analysis. Buffers and inverters that drive nothing are removed
  after each repair.
* Clock roots (commit a28c6cd): each clock mux is fixed beside its pin
  before the tree is built, and the scan clock's nets carry a don't-touch
  mark, lifted only while the balance steps add delay cells.
* Scan balance (commit 1597728): the delay at each partition's scan_clk pin
  is finished on the routed and extracted top (Flat Timing Across Both Levels, section 5).
* Grid (commit b242f22): M8 and M9 straps of 2 um every 10.8 and 10 um.

One rebuild of the top, with the M7 straps of trial ir_A, lost the frame
timer's port stage after the clock tree stage: its netlist had no
strobe_port or time_port register, and the flow's timing report showed
ft_strobe reaching the count's D pins directly. That stage had run 811 s,
against 175 s in every other run, and its setup repair had taken back one
rewrite of logic. The cause was not found, and the run was not repeated
with the same inputs. Every later rebuild kept the 15 registers, and
equivalence of the top's last netlist with the RTL, which CI runs, would
fail on such a netlist.

3 Results
=========

The flow's final reports and the project's checks on the layouts of commit
7e0182b are compared below with those of commit cf88407.

========================================  ======================  ======================
Figure                                    cf88407                 7e0182b
========================================  ======================  ======================
flow setup at SS (worst, total)           -32.2 ps, -358.1 ps     +21.1 ps, 0
flow hold at FF                           +13.5 ps                +14.3 ps
flat func setup at SS                     -14.4 ps                +18.2 ps
flat shift hold at SS, TT, FF             -51.9, -22.3, -8.5 ps   +10.9, +5.9, +0.2 ps
core_clk mux                              319.7 um from its pin   at its pin (FIRM)
core_clk insertion, skew (flat, SS)       458.4 ps, 102.8 ps      469.4 ps, 105.5 ps
core_clk insertion, skew (flat, FF)       317.0 ps, 74.3 ps       320.7 ps, 75.2 ps
router violations                         0                       0
cell area, partitions and SRAMs included  91,585 um2              91,644 um2
SLVT share, overall                       13.8%                   13.7%
========================================  ======================  ======================

With the mux at its pin the tree is 11 ps later at SS and its skew 2.7 ps
wider, within the 650 ps and 120 ps limits. The sign-off command's verdict
on these layouts is in comb_top Sign-off of the Layout.
