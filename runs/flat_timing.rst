.. ----------------------------------------------------------------------------
.. flat_timing.rst : flat timing across both levels
.. ----------------------------------------------------------------------------

==============================
Flat Timing Across Both Levels
==============================

1 Method
========

``make check-flat`` reads both routed netlists, the top's SPEF and the
partition's SPEF once for each copy (``read_spef -path``), and times each
mode at SS, TT and FF in a session of its own, with the top's constraints
and propagated clocks. It fails on negative slack and on any driver with a
load but no parasitics. It was seen to fail on a partition SPEF that
annotates one net (``tests/faults/flat_timing_one_net.spef``: 149,413
unannotated drivers, run on the layout of section 4).

2 First run
===========

On the layouts of commit b528e37, func passed at every corner and shift
failed hold everywhere, and every run counted 779 drivers without
parasitics.

=====  ======  =========  =========  ===========
Mode   Corner  Setup ps   Hold ps    Unannotated
=====  ======  =========  =========  ===========
func   SS      +10.2      +36.8      779
func   TT      +71.3      +22.6      779
func   FF      +96.9      +12.6      779
shift  SS      >1,700     -167.9     779
shift  TT      >2,300     -150.3     779
shift  FF      >2,700     -143.0     779
=====  ======  =========  =========  ===========

The 779 drivers were all unused outputs (CON and SN of full adders, and one
inverter in each partition), whose nets have no other pin and so no wire
and no SPEF entry. The script now counts them apart as loadless and fails
only on a driver that has a load.

3 Shift hold
============

The worst shift paths ran between partition registers, or from a partition
to the top, with the partition's scan_clk arriving far earlier than the
top's::

    launch  scan_clk -> scan_u_rp0_repeater -> u_rp0/clkbuf_0_scan_clk
            -> ... -> lane_cleared/CLK                          279.3 ps
    capture scan_clk -> 4 delay cells -> top core_clk mux -> top tree
            -> u_rp0/core_clk -> partition core_clk mux -> ... 575.1 ps
            slack -167.9 ps

Two causes were found. First, in shift a partition's registers take scan_clk
at the partition's scan_clk pin, which the top fed through repeaters alone,
about 300 ps ahead of the top's registers; the top's own timing could not
see this, because the partition's timing view times its registers from the
core_clk pin. Second, the synthesized clock mux was an OA222 gate with a
consensus term, (clk_func | clk_scan), through which the timer also clocked
the partition from its core_clk pin, which carries scan_clk in shift too.
That path is false in function but not in timing.

The top now delays scan_clk at each partition's scan_clk pin (a buffer at
the pin, delay cells before it) so that the partition's core registers see
it as they see core_clk in func, with the partition's own difference of
insertion (235.8 ps from scan_clk against 167.7 ps from core_clk, at SS)
taken from its final stage. The clock and reset selects are now an inverter
and an AO22 gate, so that case analysis on scan_mode blocks the unselected
input.

4 Results
=========

The table gives each step. The first row is the run of section 2, the
second a trial with the delay cells set to the core_clk pin's arrival (old
muxes), and the third the layouts of commit cf88407.

=====================================  =========  =========  =========  =========
Step                                   func SS    shift SS   shift TT   shift FF
                                       setup ps   hold ps    hold ps    hold ps
=====================================  =========  =========  =========  =========
first run                              +10.2      -167.9     -150.3     -143.0
scan_clk pin at the core_clk pin       n/a        -99.7      n/a        -54.5
partition offset, new selects          -14.4      -51.9      -22.3      -8.5
=====================================  =========  =========  =========  =========

In the third row 50 shift endpoints fail at SS (23 at TT, 9 at FF), all
from partition outputs (op_index, op_entry, op_data of u_rp1 and u_rp3) to
the top's port registers. The top's scan clock reaches its own core_clk mux,
which the tree builder had moved 320 um from its pin, through two slow
buffers that repair added (208 ps), so the top's registers see scan_clk
late.

Two trials on that layout were dropped. With each clock mux put back beside
its pin after the tree and its output carried to the tree's root by BUFx16f
repeaters every 100 um, shift hold went to -21.0 ps at SS (30 endpoints) but
-23.8 ps at FF (366), the flow's own func setup at SS to -22.0 ps, and the
mean insertion
of the top's registers rose from 447.6 to 486.5 ps. With the frame timer's
registers moved beside the ft_* pins, as the floorplan has them, its input
paths shortened but the time count's paths to the match table 400 um away
read -249.3 ps at placement, with ideal clocks. The func setup miss that remains is the frame
timer's input, in the runs record of the top's sign-off. Func hold passes at every corner (+31.9, +20.6 and
+13.5 ps at SS, TT and FF); 863 loadless drivers were counted apart.

5 Closing layouts
=================

Three changes then closed both misses. The frame timer's inputs gained a
port stage beside the south pins (func setup), the core_clk mux is fixed
beside its pin before the tree is built and the scan clock's nets are kept
from repair, and the delay at each partition's scan_clk pin is finished on
the routed and extracted top. The first two, on the layouts of commit
b242f22, left shift
hold at -17.4 ps (SS) and -25.3 ps (FF), on the paths below::

    u_rp0/u_op_pack.op_data[171] CLK   464.2  (scan_clk pin at 290.0)
    u_core.g_port[0].data_q[171] CLK   586.8
    slack (VIOLATED)                   -17.4  (shift, SS)

The partition's op registers took scan_clk 122 ps ahead of the top's port
registers at SS. The delay chains at the scan_clk pins came out about 50 ps
faster extracted than on the global routes on which they had been set, and
the port registers sit late on the top's core_clk tree, behind their clock
gates. The route stage now lengthens each chain after detailed routing, in
rounds that are routed and extracted again, until the partition's output
registers take scan_clk with those port registers, half of the 5% early and
late derates of the two clock paths later. The partition states its own
insertion to its output registers (168.2 ps from core_clk, 208.7 ps from
scan_clk at SS), with its clock pins driven by a BUFx8 as in the top.

==========================================  =========  =========  =========  =========
Layouts                                     func SS    shift SS   shift TT   shift FF
                                            setup ps   hold ps    hold ps    hold ps
==========================================  =========  =========  =========  =========
cf88407                                     -14.4      -51.9      -22.3      -8.5
b242f22 (port stage, mux at its pin)        +18.2      -17.4      -21.3      -25.3
trial, routed balance on mean insertion     +18.2      +14.2      +1.8       -7.3
1597728 (balance on extracted routes)       +18.2      +10.9      +5.9       +0.2
==========================================  =========  =========  =========  =========

On the layouts of commit 1597728 every mode and corner passes, with func
hold at +28.3, +20.7 and +12.9 ps at SS, TT and FF and 892 loadless drivers
counted apart. The trial of the third row set the chains against the mean
insertion of all the partition's registers (218.9 ps, with the constraints'
BUFx4 at the pin) and without the derate term. The paths from the top into
the partitions kept their margin: at the layouts of b242f22 they read +161.1 ps at SS and +73.7 ps at
FF, and the balance moved the partitions by less than half of that. Shift
hold at FF passes by 0.2 ps, so a later change of either clock tree must
run this check again.
