.. ----------------------------------------------------------------------------
.. partition_budgets.rst : port budgets between comb_rp and comb_top
.. ----------------------------------------------------------------------------

==========================
Partition Port Budgets
==========================

1 Scope
=======

The reception-point partition (comb_rp) is hardened once and placed four
times in comb_top. Every path between a partition and the top crosses one
partition pin and is split there into a partition share and a top share.
This document gives that split for the core clock ports and the values that
the partition constraints (``constraints/comb_rp.func.sdc`` and
``constraints/comb_rp.shift.sdc``) use for it.

2 Reference point
=================

Both levels count port budgets from the mean clock arrival at their own
registers, not from the clock pin. The shares below therefore hold only while
the clock trees of the two levels are balanced: the top's core clock
registers must see their mean arrival within the core tree skew limit
(120 ps) of the partition registers' mean arrival, which is the top's latency
to the partition pin (at most 300 ps) plus the partition's own insertion (at
most 250 ps).

3 Core clock ports
==================

3.1 Derivation
--------------

The core clock period is 678.168 ps and the setup uncertainty 20 ps, so
658 ps remain for logic and wires on each path. All partition outputs are
registered with the flop driving the port, and all partition inputs come from
top registers.

* A partition output costs the partition a clock-to-output delay of the flop
  (about 85 ps for SDFHx1 at the slow corner) and the drive to the east edge
  (about 40 ps). The top must carry the op word across the spine into the
  crossbar, decide the op kind against the other contributors' progress and
  update the progress counters in the same cycle, so it receives the larger
  share.
* A partition input costs the top a clock-to-output delay and the wire from
  the crossbar to the partition's east edge. The partition receives the rest
  for its own logic behind the pin, such as the header answer and the slot
  compare of op_pack.

3.2 Split
---------

The split of the core clock period at the partition pins is given in the
following table (times in ps, setup side).

===========================  =========  =========  ===========  =========================
Ports                        Direction  Partition  Top          Partition SDC
===========================  =========  =========  ===========  =========================
hdr_req, hdr_carrier,        out        180        478          output delay max 478
hdr_slot, hdr_cb_index,
hdr_length_m1, op_*, evt_*
hdr_ack, hdr_accept,         in         458        200          input delay max 200
hdr_entry, op_slot,
cfg_enable, core_rst_n
===========================  =========  =========  ===========  =========================

Each row adds up with the 20 ps of uncertainty to the full period. On the
hold side both levels take a minimum port delay of 0 ps, so each level keeps
its own hold margin at the pin.

4 Other ports
=============

The remaining partition ports are budgeted as shown below.

=====================================  ========  =======================================
Ports                                  Mode      Budget
=====================================  ========  =======================================
lane<N>_data, lane<N>_valid            func      450 ps (min and max) after lane<N>_clk
                                                 at the pin, as at the chip's west edge
lane<N>_rst_n                          func      bounded to 600 ps, no hold check
scan_en, scan_in, other inputs         shift     1000 ps of the 5000 ps scan period
scan_out, other outputs                shift     1000 ps of the 5000 ps scan period
=====================================  ========  =======================================

The lane ports are routed straight from the chip's west edge to the partition
pins beside them, so data and clock see nearly the same wire and the chip's
lane budget holds unchanged at the partition. Every port is driven by a
BUFx4_ASAP7_75t_L and loaded with 10 fF.

5 Measured at the closing layouts
=================================

Flat timing measures how the core clock period is spent on each side of the
partition pins. For each port group of section 3.2 and each copy, it takes
the setup path with the least slack through any pin of the group and counts
the partition's time and the top's time on it. The launching side is counted
from the launch register's clock pin and the capturing side up to the
capture register's required time, so the capturing side also carries the
setup time and the clock skew. The two sides, the slack and the 20 ps of
uncertainty then add up to the period. The wire that crosses the pin is
counted to the side that drives it.

The following table puts each share beside the largest time measured on
that side over the four copies, on the routed levels of release 1.5 (commit
07a3f3c) in func mode at SS (times in ps).

=========  =========  =====  ========  =====
Direction  Side       Share  Measured  Copy
=========  =========  =====  ========  =====
out        partition  180    145.2     u_rp2
out        top        478    471.2     u_rp3
in         top        200    293.1     u_rp0
in         partition  458    434.3     u_rp1
=========  =========  =====  ========  =====

The least slack on these paths is 58.5 ps for the outputs, in u_rp3, and
65.5 ps for the inputs, in u_rp0. One side runs over its share on its own
path. The top's side into u_rp0 takes 293.1 ps, 93.1 ps over its 200 ps
share, and the partition's side of that path (299.6 ps) leaves 158.4 ps of
its share unused. Every path meets timing, so at these layouts the top's
side into u_rp0 relies on the partition's unused share. The figures come from the flat timing check in the router's timer, run
as ``FLAT_BUDGETS=1 FLAT_MODES=func FLAT_CORNERS=SS make check-flat``, which
prints them in a table after its usual one. Each side is read on that one
path only; another path through the same group, with more slack, could
spend more on one side, and no search for the largest time on each side was
made.
