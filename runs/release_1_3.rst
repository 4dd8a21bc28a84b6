.. ----------------------------------------------------------------------------
.. release_1_3.rst : run record of release 1.3
.. ----------------------------------------------------------------------------

========================================
Release 1.3: Deskew Search and Slew ECO
========================================

1 Faults
========

Two faults of the search rule of release 1.2 lose intact codeblocks on legal
input. Both lie in the partition's deskew. The table below gives each fault,
its cause and the repair (commit 16839d0).

=====================================  ==========================================  ============================================
Fault                                  Cause                                       Repair (specification section)
=====================================  ==========================================  ============================================
after an rp_enable toggle, with lane   the stale rule popped every valid head.     on stale, only the headers held in the
0 twelve words late and codeblocks     The lane that proved the header stale       cycle before are dropped. A header that
of 28 or 29 columns, an intact         could show at its head, in that same        reaches its head in that cycle stays, and
codeblock is lost without any event    cycle, the next H0, written after the       the next cycle's search judges it (4.2)
                                       marks, and it was dropped too
a lane 16 words late lacks SYNC at a   the lanes that agreed kept the H0 column    when a lane lacks SYNC or the counts
header position: one overflow, and     at their heads with the skew behind it      differ, the H0 column is dropped on all
the next good codeblock is lost        while the odd lane searched through the     four lanes before the search. A count jump
                                       codeblock, and filled before the stale      keeps the column, so the codeblock after
                                       rule could fire                             it is received (4.2, 3.4)
=====================================  ==========================================  ============================================

2 Bench cases
=============

Each fault has a case in one of the twelve runs of the top-level testbench,
and each can be run alone by its +test name (commit e92d311). The table
below gives the result of each on the RTL of commit 88eb499 (release 1.2 and
its documents) and on the repaired RTL.

=============  ========  ==============================================================  ============
Case           Run       RTL of commit 88eb499                                           Repaired
=============  ========  ==============================================================  ============
restart_late   deskew    fail: "enable toggle, point 15: carrier 1 slot 76 index 77 was   pass
                         sent whole 108.0 ns ago and never reached the decoder" (2
                         errors in the simulator, 7 in the sign-off command's bench)
sync_late      errors    fail: "RP_EVENTS_0: overflow 1 realign 1 hdr_bad 1 abort 0"     pass
                         and the next codeblock lost, in all 12 trials (24 errors)
=============  ========  ==============================================================  ============

restart_late fails on the old RTL only where the next H0 reaches the early
lanes in the very cycle of a stale drop, which depends on length and lane
phase. It sweeps 34 points twice, with lengths of 28 to 30 columns most
often. Run alone in the simulator on the old RTL it failed for 12 of seeds 1
to 13. The bench's runs now take 56 s in the sign-off command, over its
40 s note (before: 38 s), the deskew run 22.3 s.

3 Review of the search rule
===========================

The search rule and depth budget of release 1.3 (specification sections 3.4
and 4.2) were reviewed from the requirements and the specification alone,
with a cycle model of the written rule. The findings are rows V1 to V7 of
the Furka-COMB Design Review. V1 is open and high: a word that matches SYNC
during a search, a data word (1 in 4096) or H1 of lane 0 for slot 0xB5 with
cb_index 0xE0 to 0xEF, can hold a count that reads as later than the real
headers, which the first rule then drops. In the model one or two intact
codeblocks after an enable toggle were lost. The repair needs a change of
the search rule with a review and a layout of its own, and was not made.
V2 needed no change of the design. V3 to V7 corrected the text. Every figure
of section 3.4 was recomputed. The spread of the pointer crossings is 2.5
cycles, not 2, and the 34-cycle limit still covers it (32.7 cycles).

4 Layout
========

Both levels were laid out again from the repaired RTL with the project's
flow. The flow changed in two ways.

* The router's own commands and options that the layout scripts named (the
  tree's skew bound, electrical repair of ports under case analysis,
  per-mode SDC output, the repair policy and effort, and repair on
  extracted routes) stand behind procedures in ``tools/hooks.tcl``. The
  settings are unchanged.
* The top has a slew ECO stage on the routed database (``make
  eco-comb_top``). In release 1.2 the router's timer reported no slew miss,
  where the sign-off command found rebuffer1209/A at 368 ps against 320 ps.
  OpenROAD's timer reads that pin at 368 ps on the sign-off command's
  extraction and at 380 ps on the router's, so the miss lies in the router's
  timer, not in its extraction. ``flow/comb_top/slew_check.tcl`` extracts
  the routed DEF as sign-off does and lists, from OpenROAD's timer at SS,
  every input pin above 90% of the slew limit. ``flow/comb_top/eco.tcl``
  puts a BUFx4 half way from each listed driver to the centre of its far
  loads, legalizes only the new buffers, and routes the touched nets again.

The table below gives the slew ECO on the new layout.

===============================  ==========================================
Item                             Result
===============================  ==========================================
pins above 288 ps before         58 (20 above 320 ps, the worst 420.0 ps at
                                 an SRAM's wd_in[181] behind rebuffer5086)
buffers added                    25, 7 of them legalized up to 19.3 um away
router violations after          0
pins above 288 ps after          0 (the same check on the ECO's DEF)
===============================  ==========================================

The table below gives the flow's final reports (worst slack in ps, router's
timer and extraction).

========  ==========  ========  ========  ==========  ==========
Level     Setup SS    Hold SS   Hold FF   Shift SS    Shift FF
                                          hold        hold
========  ==========  ========  ========  ==========  ==========
comb_rp   +14.5       +28.7     +11.4     +28.7       +11.4
comb_top  +6.2        +31.9     +11.0     +31.9       +11.0
========  ==========  ========  ========  ==========  ==========

Outlines and pin sides are those of release 1.0. The pin positions along
each side were placed again from the new netlists: against release 1.2, 430
of the partition's 475 pins (by 17.0 um in the median and 95.2 um at most)
and 673 of the top's 918 pins (13.6 um in the median, 241.3 um at most)
moved. Both levels have no router violation.

5 Sign-off
==========

Both recording runs read the layouts of commit 8489963, in func and shift
at SS, TT and FF, the top's shift corners with the partition's shift views.

* comb_rp: SIGNOFF PASS, 27 checks passed (not applicable: frozen,
  macros, antenna, rebuilt, levels, faults, record). Setup +21.6 ps, hold
  +11.1 ps, 15.10 mW, IR drop 0.73% on each rail, die 8605.7 um2, cell area
  6437 um2. Coverage 99.1% of lines and 99.0% of branches by the design's
  own bench. Mutants 96.7% and control 95%. Mutant 9 (a lane reset
  synchronizer's input stuck at 0) and control mutant 100 (the deskew's cut
  stuck at 0 for enable and reset) made the scan run hang, three mutants
  were found equivalent and one was set aside by the command's rule.
  Control mutant 108 (``u_descramble.busy[4]`` stuck at 1) survives and
  cannot be shown at any pin, as the README argues. The bench took 52 s
  in all.
* comb_top: SIGNOFF PASS, 29 checks passed (not applicable: frozen,
  antenna, rebuilt, faults, record). Setup +6.8 ps at SS, hold +12.2 ps, in
  func and in shift with the partition's shift views, 201.05 mW, IR drop
  VDD 1.88% and VSS 1.80% (estimates, SRAMs counted), cell area 12,396 um2
  in the command's count. Electrical passes: the worst slew at SS is 282 ps
  against 320 ps, where release 1.2 failed at 368 ps. Bench 33 of 33 (58 s
  of runs), coverage and gatesim pass, and no mutant survives (of 30, 22
  caught and 8 hung the bench; of 20 control, 13 and 7). The run read
  ``signoff/pending`` of commit 35c8682. A first recording run of the same
  layout, with the pending file of commit 8489963, failed electrical only
  because the file still listed release 1.2's two slew rows, under which
  nothing failed. It was stopped, the rows were removed, and the run was
  made again.

6 Own checks and what was not run
=================================

``make signoff-checks`` on the layouts of commit 8489963 passes every check.
The table below gives the main figures.

=========================================  ================================================
Check                                      Result
=========================================  ================================================
four-state reset run                       41 control outputs known after reset, RTL and
                                           netlist
Vt mix                                     12.0% SLVT overall (comb_top 19.9%, comb_rp 7.3%)
Gray buses                                 216.3 ps, spread 38.3 ps (SS); 100.4 ps, 17.3 ps
                                           (FF)
clock report                               core_clk 469.0 ps, skew 114.3 ps across both
                                           levels (SS); lane clocks 150.8 to 178.1 ps
flat timing, func                          setup +7.6 ps (SS), hold +11.0 ps (FF)
flat timing, shift                         hold +28.4 ps (SS), +17.7 ps (TT), +4.5 ps (FF)
scan shift                                 8 partition chains and 37 top chains pass
held ports in shift, 5 ps margin           +17.9 ps at worst (s_axi_wstrb[2], top, FF)
=========================================  ================================================

The skew of core_clk across both levels, 114.3 ps at SS, keeps only 5.7 ps
of the 120 ps limit (release 1.2: 89.2 ps). Flat setup at SS keeps 7.6 ps,
and the frame-timer inputs keep 7.5 ps of setup at the top.

The following were not run for release 1.3: a release run (``--release``)
of either level and a sign-off run from a fresh clone. ``make ci`` was not run as one command. Its steps were
run on the working copy's build (documents, model self-test, the flow of
both levels, floorplan, route and early checks, equivalence of both levels,
all passing), and the bench, coverage and mutant checks of its function
steps ran inside both recording runs. A fresh clone of commit 8156387 with
an empty home folder rebuilt both levels through the slew ECO to GDS in 24
minutes (``make flow-comb_rp flow-comb_top`` and both route checks, all
passing). Its final DEFs of both levels are byte for byte those that the
recording runs read. The tool row of
release 1.1 in ``signoff/pending`` (comb_top_eco_frozen_layout) was not
tried again, because the databases of releases 1.0 and 1.1 are not in this
build. Review finding V1 has no bench case and no repair.
