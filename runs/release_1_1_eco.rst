.. ----------------------------------------------------------------------------
.. release_1_1_eco.rst : functional ECO of comb_rp for release 1.1
.. ----------------------------------------------------------------------------

==================
Release 1.1 ECO
==================

1 Change
========

In release 1.0 the partition pulsed evt_overflow for every word dropped at a
full lane buffer (``evt_overflow <= |overflow``). The Furka-COMB Interface,
section 3.5, gives one pulse for each overflow that makes the deskew discard
the group, and none for words dropped before the discard has emptied the four
buffers. Release 1.1 follows the interface. The deskew already holds
overflow_pending from the first overflow until every buffer has been seen
empty, so the pulse is taken from an overflow while overflow_pending is low::

    assign discard_overflow = (|overflow) & ~overflow_pending;
    evt_overflow <= discard_overflow;

The change stands in ``eco/rtl.patch``. The bench changes stand in
``eco/bench.patch`` (exact evt_overflow counts) and
``eco/bench_partition.patch`` (a bench at the partition's pins). ``make
eco-sources`` applies them to a copy under ``build/eco/src``, so the
release 1.0 sources, constraints and flow scripts are unchanged, and ``make
signoff`` still rebuilds release 1.0.

2 Patch on the routed partition
===============================

The ECO starts from the final database of release 1.0, which a build of this
commit rebuilt byte for byte (the SHA-256 sums of its DEF, netlist and SPEF
equal those in the run record Sign-off from a Clean Checkout). The patched
RTL is synthesized with the release 1.0 synthesis script. ``eco/patch_cones.py``
then compares the routed netlist with the new one. It simulates both with
2048 random values on every register output and input port, matched by
name, and compares every register input and output port. Only one differed::

    register pins and outputs compared: 9176 (2048 random patterns)
    changed: 1
      evt_overflow$_SDFF_PP0_ D net eco_net_0
    cells to add: 1
      eco_cell_0 AND3x1_ASAP7_75t_R

The new cone is walked back from that pin, and each of its nets whose value
already exists in the routed netlist is taken from there. The patch is one
AND3 of three existing nets: the output of ``u_deskew.overflow_pending``
(its QN, the inverted flag), net1097, which the old gate of the D pin read as
well, and _25856_, a net of the deskew whose value the comparison found equal
to the remaining term of the new function. The script stops
with an error when a register is missing or new, when an output port would
change, or when nothing differs. It was seen to stop on the release 1.0
netlist compared with its own synthesis ("nothing to patch") and on a new
netlist with the register renamed.

``flow/comb_rp/eco.tcl`` applies the patch to the database. It creates the
cell and net, moves the register's D pin to the new net and removes the gates
that fed only the old D net (none: the old net still has another load). It
takes the fill out of a window of 2 x 0.2 um around the middle of the cells
that the new gate joins, locks every other cell, legalizes the new cell,
removes the wires of the five changed nets and routes them incrementally.
The release 1.0 finishing script then fills the gaps, traces the scan
chains, extracts and writes the reports.

=============================  =========================================
Item                           Result
=============================  =========================================
cells added                    1 (eco_cell_0, AND3x1_ASAP7_75t_R at
                               29.592, 62.910 um)
cells removed                  0
start cells moved              0
fill cells taken out, put in   16 out, 13 in
nets rewired and rerouted      5 (_08606_, _25856_, _31330_, net1097,
                               eco_net_0)
router violations              0
antenna violations             0
scan chains traced             8 of 8, order unchanged
ECO stage, finishing stage     6.8 s, 5.2 s
=============================  =========================================

3 Timing before and after
=========================

The flow's extracted timing of the partition is unchanged to 0.1 ps. The
table gives it with the sign-off figures of both levels, release 1.0 from
the release runs of commit 66269e3 and release 1.1 from the recording runs
of commit 5c93be1 (section 5).

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
comb_rp flow, setup SS / hold FF       +17.4 / +12.9 ps    +17.4 / +12.9 ps
comb_rp sign-off, setup SS             +24.1 ps            +24.1 ps
comb_rp sign-off, hold                 +12.7 ps            +12.7 ps
comb_rp power, IR drop VDD / VSS       14.17 mW, 0.54 /    14.17 mW, 0.54 /
                                       0.50 %              0.50 %
comb_top sign-off, setup SS            +24.4 ps            +24.4 ps
comb_top sign-off, hold                +13.5 ps            +13.5 ps
comb_top power, IR drop VDD / VSS      197.66 mW, 1.51 /   197.66 mW, 1.51 /
                                       1.58 %              1.58 %
flat timing, func setup SS / hold FF   +18.2 / +12.9 ps    +18.2 / +12.9 ps
flat timing, shift hold FF             +0.2 ps             -0.4 ps (miss)
=====================================  ==================  ==================

Flat timing in shift at FF misses hold by 0.4 ps at the top's output
dec_data[113]. The path itself is unchanged. Its budget counts from the
register nearest the mean scan_clk arrival, and with the patched
partition's extraction that is a lane buffer register of u_rp0 whose clock
arrives 0.6 ps later than the one chosen in release 1.0::

    release 1.0   u_rp0/g_lane[1].u_lane_rx.g_word[0].word[6]   388.9 ps   slack +0.2 ps
    release 1.1   u_rp0/g_lane[2].u_lane_rx.g_word[1].word[4]   389.5 ps   slack -0.4 ps

The top is not changed in release 1.1, so the miss is listed in
``signoff/pending`` (flat_shift_hold_release_1_1). It needs hold margin on
the top's output paths in shift, a change of the top.

4 Equivalence and function
==========================

Equivalence checking proved the ECO's final netlist equal to the patched RTL
(``make equiv-eco-comb_rp``, 7 s). The release 1.0 netlist against the
patched RTL gave NOT-EQUIVALENT, so the proof sees the change.

The new bench checks count evt_overflow exactly in four cases, inside the
errors and reset_lane runs: a long overfill of lane 9, overflows of lanes 12
to 15 in one cycle, a second overflow while a discard empties the buffers,
and an overflow in the first cycle after a lane reset ends. Each case expects
one pulse. With the bench patch applied to the release 1.0 RTL, the bench of
comb_top failed those two runs (31 of 33 items)::

    RP_EVENTS_2 after a long overfill of lane 9: overflow 3 realign 0 hdr_bad 0 abort 0; expected overflow 1, nothing else
    RP_EVENTS_2 after a second overflow while the discard of partition 2 empties its buffers: overflow 3 ...
    RP_EVENTS_1 after a reset of lane 5: overflow 5 realign 0 hdr_bad 0 abort 1
    RP_EVENTS_1 after an overflow as the reset of lane 5 ends: overflow 2 ...; expected overflow 1, nothing else

With the RTL patch as well, every run passes at both levels. The case of
four lanes in one cycle passes on release 1.0 too, because that RTL also
merges overflows of one cycle into one pulse. The case counts an overflow
in the first cycle after a lane reset as one pulse, because the reset's own
discard is not an overflow discard.

5 Runs from a fresh clone
=========================

A fresh clone of commit 5c93be1, with an empty ``build/`` (a link to an
empty folder) and an empty home folder, ran the steps below on the 15 cores
of the project's machine. The fresh clone rebuilt the layouts of release 1.0
byte for byte before the ECO, and the ECO's final DEF, netlist and SPEF
equal those of the working copy's build.

============================================  ===============  ==========================================
Step                                          Time             Result
============================================  ===============  ==========================================
``make eco`` (release 1.0 and the ECO)        15 min 44 s      both levels to GDS, ECO, views of both
                                                               levels of release 1.1
comb_rp_eco whole run with ``--record``       20 min 42 s      SIGNOFF PASS (28 pass, 6 N/A)
comb_top_eco whole run with ``--record``      1 h 50 min       SIGNOFF PASS (30 pass, 4 N/A)
comb_rp_eco release run (``--release``)       16 min 52 s      SIGNOFF PASS (29 pass, 5 N/A), record
                                                               18 of 18
comb_top_eco release run (``--release``)      1 h 20 min       SIGNOFF PASS (31 pass, 3 N/A), record
                                                               18 of 18
``make handoff``                              30 s             24 views of each release
============================================  ===============  ==========================================

The partition's run ended with::

    PASS  mutants      2 of 2 items passed, 1222 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS comb_rp_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

and the top's with::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS comb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Each release run compares its main figures with the record of the
recording run, and all 18 were equal at both levels. At a release run only
the design's own bench counts, so mutant 11 shows as a survivor in the
partition's::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS comb_rp_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS comb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The 24 views of release 1.1 that ``make handoff`` gathered in the clone
equal those of the working copy's build, except the two GDS files, whose
headers carry the time they were written.

The frozen checks gave the figures below, against the goals of each ECO
configuration.

=========================  ====================  ====================
Figure                     comb_rp_eco (goal)    comb_top_eco (goal)
=========================  ====================  ====================
cells added                1 (at most 4)         0 (at most 0)
cells removed              0 (at most 4)         0 (at most 0)
cells resized              0                     0 (at most 0)
cells moved                0 (at most 0)         not measured
nets rerouted              5 (at most 10)        not measured
=========================  ====================  ====================

The partition's frozen table keeps ports, pins, pin order, outline,
placement and the clock tree against the release 1.0 DEF, and every item
found no change. Fill is not counted as cells. The top's table starts from
the release 1.0 netlist and keeps ports, netlist, clock tree and logic,
because the check refuses a start DEF equal to the final DEF ("frozen.start
is the final layout itself"), which the unchanged top is. ``make
check-eco-top`` compares the two DEFs instead, and it was seen to fail on a
DEF with one line added. This is listed in ``signoff/pending`` as a limit of
the command.

An earlier recording run of the top in the same clone was stopped after
8 minutes, because ``make ci`` ran beside it and the kernel stopped one of
the top's mutant proofs for lack of memory. The recording run above ran
without CI beside it during its mutant check. Even so, one of its two proofs
(about 19 GB) was stopped by the kernel, and the check counted that proof's
survivors as survivors. The check passed with them (100% and 90%).

``make ci`` was then started beside the top's run, after its mutant check,
and stopped again when its own mutant proofs and the top's run filled the
memory. Its first 15 steps had passed (documents, model, function of both
release 1.0 configurations, the flow and floorplan checks, the route
checks, the early checks, equivalence of both levels, the ECO build, its
route check and its equivalence). The function steps of the two ECO
configurations were then run alone in the clone: function-eco-comb_rp
passed in 348 s, and function-eco-comb_top in 345 s. The bench, coverage and
mutant checks of both configurations also passed in the sign-off runs.

6 Mutants
=========

The partition's configuration runs its bench at the top (four copies) and
the bench at the partition's pins as an extra bench. Its mutants gave 100%
and 95% (control); the design's own bench alone gives 96.7% and 95%, which
is what a release run counts. Mutant 11 (the partition's clock mux select
stuck) is caught only by the extra bench, in its scan run. Mutant 107 (the
descrambler's busy[4] stuck at 1) survives, and the README gives the
argument why no input sequence can show it.

At the top, two control mutants survived the bench of commit 5c93be1: 93
(a lane buffer of u_rp3 writes when full) and 107 (overflow_pending inverted
in the ECO's new term in u_rp0). The bench counted evt_overflow exactly only
in partitions 1 to 3, and no run overfilled a lane of partition 0, so the
second one was a gap of the new checks. Section 8 gives the tests that kill
both.

7 Not run or not met
====================

* ``make ci`` did not run whole on the fresh clone of 5c93be1. Its 17 steps
  ran, 15 in one call and the last two alone, as section 5 says.
* Flat timing in shift at FF misses hold by 0.4 ps (section 3).
* The new bench checks rely on core_clk stopped in the bench to fill a
  buffer, as the README describes.
* With the partition's shift views, the top misses hold in shift at FF by
  10.1 ps (sections 8 and 9).

8 Mutant tests and the partition's shift views
==============================================

Commit 085059e adds one case to the errors run of the bench patch. While
core_clk stands, lane 2 takes 35 words and lane 13 takes 97, so they drop 3
and 65 words into full buffers, and both overflow toggles move. Partitions 0
and 3 must each count exactly one evt_overflow pulse, and then combine a
codeblock again. With a buffer written past full (mutant 93), lane 13's
write pointer laps the read pointer twice: its toggle moves only at the two
writes that find the buffer exactly full, so the core sees no overflow and
reads 33 words of mixed age as data. With overflow_pending inverted in
partition 0 (mutant 107), the single overflow of lane 2 raises no pulse.

The new case passes on the patched RTL, and also on the RTL of release 1.0,
where each partition sees one overflow toggle move. Each mutant was then forced into the
RTL in a four-state simulation of the errors run (a probe with a force on
the mutated net, not kept in the project), and the run failed::

    mutant 93:  RP_EVENTS_3 after 65 words dropped on lane 13: overflow 0 realign 0 hdr_bad 0 abort 0; expected overflow 1, nothing else
    mutant 107: RP_EVENTS_0 after an overfill of lane 2: overflow 0 realign 0 hdr_bad 0 abort 0; expected overflow 1, nothing else

The mutant check of the top's ECO configuration (``make
function-eco-comb_top``) then caught 30 of 30 mutants and 20 of 20 control
mutants, against 18 of 20 before. The partition's figures stay at 96.7%
and 95%, with mutants 11 and 107 of section 6.

The same commit lets the top's ECO configuration read the partition's shift
views. The command takes one Liberty view of a hardened block for each
corner, not for each mode, so the shift mode now has corners of its own
(SS_shift, TT_shift and FF_shift, with the kit's libraries of SS, TT and FF)
whose view of comb_rp is the shift view. Until then the top's shift scenes
read the func view, which times the partition's registers from its core_clk
pin, and ``signoff/pending`` listed that as a limit of the command. A trial
run of the timing checks with the shift views found hold in shift at FF
short by 10.1 ps::

    FAIL  slack        35 of 36 items passed, 1326 s
            fail hold/shift/FF_shift: -0.010148 ns (at least 0), lane12_data[15] to u_rp3/lane0_data[15]; 16 of 44956 endpoints miss, by 0.0601 ns in all

The failing endpoints are lane data inputs, which the tester holds in
shift, captured in the partitions. Their budget counts from the top
register nearest the mean scan_clk arrival of the top's own registers,
while the partitions' registers, which the command leaves out of that mean,
take scan_clk later. A flat session of both levels in shift at FF (the
flat timing script's session, with the mean and the nearest registers
printed) gave the figures below.

=============================================  =============  ================
Figure, shift at FF, flat session              Release 1.0    Release 1.1
=============================================  =============  ================
registers counted, top and partitions          13,355 and     13,355 and
                                               34,980         34,980
mean mid arrival, top registers                353.229 ps     353.229 ps
mean mid arrival, partition registers          366.756 ps     366.757 ps
mean mid arrival, both levels                  363.0186 ps    363.0189 ps
hold, lane12_data[15] (worst in the top run)                  +4.3 ps
hold, worst lane input                                        +0.25 ps
hold, dec_data[113]                            +0.2 ps        -0.4 ps
=============================================  =============  ================

The flat reference is the mean of both levels, and against it the lane
inputs pass by 0.25 ps at worst. The output dec_data[113] changes sign only
because the register nearest the mean changed: the ECO's extraction moved
the mean by 0.0003 ps, and the two registers nearest to it lie 0.0011 ps
apart in mid arrival (u_rp0 g_lane[1] word[6] at 363.0181 ps, g_lane[2]
word[4] at 363.0192 ps). Their late arrivals, which the hold check uses,
differ by 0.6 ps. In both releases the held inputs and outputs have no hold
margin to speak of in shift at FF, whichever reference is taken. The top's
flow times shift with the partition's func view as well, so its hold repair
did not see these paths as they are. The margin needs a change of the top,
which release 1.1 does not make, and the miss is listed in
``signoff/pending`` under the top's timing check.

9 Runs of commit 085059e
========================

Commit 085059e changes the bench patch and the sign-off configurations
only, so the runs below used the working copy's build, whose release 1.0
and ECO databases equal those of the fresh clone of 5c93be1 (section 5).
The function steps of both ECO configurations ran first, then the
partition's release run and the top's recording run, one at a time. CI
then ran whole on a fresh clone of the commit that recorded them.

============================================  ===============  ==========================================
Step                                          Time             Result
============================================  ===============  ==========================================
``make function-eco-comb_top``                about 7 min      bench 33 of 33, mutants 30 of 30 and 20
                                                               of 20 (control)
``make function-eco-comb_rp``                 about 7 min      bench 20 of 20, mutants 96.7% and 95%
comb_rp_eco release run (``--release``)       about 24 min     SIGNOFF PASS (29 pass, 5 N/A), record
                                                               18 of 18
comb_top_eco whole run with ``--record``      about 90 min     SIGNOFF OPEN (29 pass, slack open, 4 N/A)
``.ci/run`` on a fresh clone of dd607be       50 min           19 of 19 steps pass (``make ci``), empty
                                                               home folder
comb_top_eco release run (``--release``)      about 90 min     SIGNOFF FAIL (30 pass, slack fails, 3
                                                               N/A), record 18 of 18
============================================  ===============  ==========================================

The top's run ended with::

    OPEN  slack        35 of 36 items passed, 2473 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN comb_top_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

Its hold slack by mode and corner is given below. Func mode and setup in
shift equal release 1.0's figures. The shift figures are the first with the
partition's shift views.

========  =============  =============  =============
Mode      SS             TT             FF
========  =============  =============  =============
func      +29.6 ps       +20.5 ps       +13.5 ps
shift     +12.3 ps       +0.9 ps        -10.1 ps
========  =============  =============  =============

The worst endpoints in shift are the same lane data inputs at every corner
(lane8_data[12] into u_rp2 at SS, lane12_data[15] into u_rp3 at TT and FF).
The output hold in shift at FF is +56.1 ps at dec_data[113] in this run,
against the top's own registers. The timed endpoints rose from 76,364 to
76,960 with the shift views, and the record was renewed from this run.

The top's release run, after CI, failed on the same item and on nothing
else, since a release run admits no open item::

    FAIL  slack        35 of 36 items passed, 2093 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL comb_top_eco (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults

