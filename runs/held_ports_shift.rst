.. ----------------------------------------------------------------------------
.. held_ports_shift.rst : hold of the held ports in shift, release 1.1
.. ----------------------------------------------------------------------------

=============================
Held Ports in Shift
=============================

1 Failing paths
===============

The top's recording run of release 1.1 (commit 085059e), the first that
timed the partition in shift by its shift views, missed hold in shift at FF
on 16 lane data inputs captured in u_rp3. The worst path, from the command's
report::

    Startpoint: lane12_data[15] (input port clocked by scan_clk)
    Endpoint: u_rp3 (rising edge-triggered flip-flop clocked by scan_clk)
      0.3364 ^ u_core.g_group[3].u_group.drain_data[125]$_SDFF_PP0_/CLK   reference
      0.3560   data arrival time
      0.2709 ^ u_rp3/scan_clk (comb_rp)
      0.0873   library hold time
      0.3662   data required time
     -0.0101   slack (VIOLATED)

A held input counts from the top register nearest the mean scan_clk arrival
of the top's own registers. The partitions' registers take scan_clk about
13.6 ps later on average, and the lane inputs pass the top through one input
buffer each (about 16 ps), so nothing on these paths makes up for the
difference. The top's flow repaired hold in shift with the partition's func
view, which times the partition's registers from its core_clk pin, so it
never saw these paths.

2 Extraction
============

``scripts/held_ports.tcl`` reports the worst hold and setup slack of every
top port, grouped as below, in one session for each view, mode and corner.
The top view reads the routed top with the partition's func view in func and
its shift view in shift, as the sign-off configuration of release 1.1 does.
The flat view reads both routed netlists, each copy of the partition with
its own parasitics. Clock gate arcs are read without their ENA and SE
condition, from a copy of the register libraries made at run time, so that
gated registers are timed in shift as well.

With the SPEF that the flow writes, the top view gave -3.4 ps at
lane12_data[15] at FF, against -10.2 ps in the sign-off run. The same
session with the command's own extraction of the same DEF gave -10.21 ps,
so the difference lies in the extraction and not in the timing. The flow's
database carries the platform's per-layer wire resistance from its
estimates, and the router's extractor takes it from there. OpenROAD's
extractor on the DEF, read on the kit's LEF with the platform's via
resistances (``flow/extract.tcl``), writes a SPEF equal in size to the
command's and gives -10.21 ps, so it stands in for these checks. The
project's other checks (``make check-flat`` among them) still read the
flow's SPEF, which is optimistic by about 7 ps on these paths; flat timing
of release 1.1 missed by 0.4 ps at dec_data[113] with it.

3 Release 1.1 before the hold ECO
=================================

``make check-held-1.1`` at commit f89759a on the layouts of release 1.1
(top of release 1.0, partition of the release 1.1 ECO) fails, as it must:
53 port misses of the
5 ps margin in shift, 44 at the top and 9 flat. The table gives the worst
hold slack in shift of each group, in ps.

===========  =======  =======  =======  =======  =======  =======
Group        Top SS   Top TT   Top FF   Flat SS  Flat TT  Flat FF
===========  =======  =======  =======  =======  =======  =======
lanes_rp0    +40.7    +31.3    +22.9    +58.8    +41.2    +31.1
lanes_rp1    +31.8    +20.9    +12.6    +51.6    +32.1    +21.9
lanes_rp2    +11.0    +2.1     -5.1     +29.8    +12.9    +3.5
lanes_rp3    +19.2    +1.2     -10.2    +39.2    +12.7    -0.9
resets       +47.5    +18.9    +3.4     +64.6    +28.3    +11.9
frame_timer  +65.9    +38.3    +22.3    +84.5    +48.8    +31.1
axi          +83.5    +41.7    +19.9    +91.0    +52.2    +28.8
decoder      +71.3    +46.6    +34.4    +6.4     +2.5     +22.4
scan         +20.5    +16.3    +11.6    +14.0    +8.5     +3.4
===========  =======  =======  =======  =======  =======  =======

Lane inputs miss at the top, where the reference is the top's own mean,
while the decoder outputs miss flat, where the reference is the mean of both
levels and lies later. The misses are lane inputs of partitions 2 and 3
(lanes 8, 11, 12 and 15 and lane12_valid) at TT and FF, the lane resets of
lanes 12 and 13 at FF, and the decoder outputs flat at TT (dec_data[113],
+2.5 ps). The scan ports are listed but not held, and need no margin.

The same run in func, which a hold ECO must keep, gives at the top and flat
(worst of the two):

===========  ===================  ===================
Group        Func hold FF, ps     Func setup SS, ps
===========  ===================  ===================
lanes        +365.3               +453.7
frame_timer  +23.7                +24.8
axi          +50.3                +48.1
decoder      +31.8                +38.7
===========  ===================  ===================

The lane inputs have over 450 ps of setup slack against their 450 ps input
budget, so delay on them costs nothing there. The decoder outputs have
38.7 ps of setup at SS against their 270 ps budget, which bounds the delay
that they can take.

4 Room for the delay
====================

Each failing lane input and lane reset passes the top through one BUFx2 in
the lane pin strip, 4 to 11 um from the west edge, whose output runs
straight to the partition's pin. A query of the routed top of release 1.1
found 34 to 65 um of fill rows within 3 um of each such buffer (lane12_data[15]
34 um, lane8_data[17] 37 um, lane12_rst_n 57 um, lane15_data[0] 65 um), so a
few delay cells for each port fit beside its buffer without moving a cell.
The decoder output dec_data[113] leaves through one BUFx2 at the east edge
(280.85, 447.93 um) with 18 um of fill rows within 3 um. Delay in the top's
strips leaves the partition and its views unchanged.

5 Not yet done
==============

The hold ECO itself, its sign-off configuration and the runs of release 1.2
are not made. The cells needed follow from the table: about 15 ps at FF on
the lane inputs of partitions 2 and 3 and on two lane resets, and a few ps
at TT on the decoder outputs, within their setup slack.

CI (``.ci/run``) on a fresh clone of commit 6058e5f, with an empty home
folder, passed 19 of 19 steps in 48 minutes.
