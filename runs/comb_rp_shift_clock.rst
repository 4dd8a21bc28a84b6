.. ----------------------------------------------------------------------------
.. comb_rp_shift_clock.rst : scan clock balance and shift-mode hold
.. ----------------------------------------------------------------------------

=====================================================
comb_rp Scan Clock Balance and Shift Hold (CTS stage)
=====================================================

1 Cause
=======

In shift mode scan_clk reaches all five trees through their clock muxes. Once
the muxes stood at their functional clock pins, the scan clock net ran
unbuffered from its pin at the south end of the east edge to the lane muxes
on the west edge, up to 150 um away. The lane trees then saw scan_clk about
90 ps after the core tree, at the fast corner. The shift constraints time the
functional ports against the mean arrival of all scan_clk registers, so the
early core registers failed output hold and the late lane registers failed
input hold. Hold repair would have padded all 303 outputs, at the cost of the
core_clk output budget, and still did not close.

2 Fix
=====

After the functional trees, ``flow/comb_rp/cts.tcl`` builds a tree on the
scan clock net alone, in shift mode, which balances the five mux inputs
against the latency of the trees behind them. The shift scenes are defined
before the shift constraints are read, so that their port delays refer to
the mean arrival of the scan_clk registers.

3 Results
=========

Late arrival at all 8,745 scan_clk register pins in shift mode was measured
on the same functional trees without and with the scan clock tree, before
timing repair:

=========================  ===========  ===========  ===========
Scan clock net             shift_SS ps  shift_FF ps  spread FF ps
=========================  ===========  ===========  ===========
unbuffered                 235.9-335.9  144.7-232.9  88.2
own tree (kept)            264.2-304.9  170.8-195.1  24.3
=========================  ===========  ===========  ===========

Timing after the repair of the CTS stage (``reports/cts.scenes.rpt``) is given
in the next table. The kept flow repairs hold to a margin of 15 ps, for the
few ps that flat timing in the top takes off hold inside a partition.

=========================  =============  =================  ============
Scan clock net             shift_FF hold  shift_FF hold TNS  hold buffers
=========================  =============  =================  ============
unbuffered                 -56.0 ps       -14,054 ps         2,148
own tree, hold margin 8    +8.1 ps        0                  946
own tree, hold margin 15   +14.7 ps       0                  2,202
=========================  =============  =================  ============

Most of the hold buffers sit on the scan paths between neighbouring flops
(QN to SI), which have no logic between them, and which are timed in the
functional mode too.

4 Not checked
=============

Capture mode is not a constraint mode of the partition, so the cycle in which
scan_en falls and the functional clocks take over from scan_clk is not timed.
