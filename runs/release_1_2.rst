.. ----------------------------------------------------------------------------
.. release_1_2.rst : run record of release 1.2
.. ----------------------------------------------------------------------------

================================================
Release 1.2: Deskew, Core Reset and LATE Repairs
================================================

1 Faults
========

Three faults of release 1.1 lose data on legal input. Each is repaired in
the RTL, and both levels are laid out again from the repaired RTL in one new
run. The table below gives each fault, its cause and the repair.

=====================================  ==========================================  ============================================
Fault                                  Cause                                       Repair (specification section)
=====================================  ==========================================  ============================================
after a restart of the search in       in search a lane holds a header until all   a header held for 34 core cycles marks
mid-traffic (lane reset, rp_enable     four heads show SYNC. A lane that finds     every lane's words, and a lane that empties
toggle, overflow discard, core reset,  the H0 of a codeblock whose copies the      its marked words without the header drops
a header bad on one lane), a lane      other lanes lost in the flush holds it      every held header. A held header older
holds an H0 that the other lanes have  for a whole codeblock, and a codeblock of   than another lane's is dropped at once
passed, overflows, and every later     31 columns overflows the 32-word buffer.    (4.2). The depth budget gains 3 words for
codeblock of the group can be lost     The discard restarts the search at the      the longer wait after a search (3.4).
                                       same phase two codeblocks on.
a core reset of one or two cycles      the partitions entered and left core        the top's core logic takes the synchronized
leaves a match-table entry that is     reset two cycles after the top, so for a    reset through a second reset_sync and one
never freed (busy_entries stays 1)     short pulse the windows did not overlap     register, so both levels are in reset in the
                                       and the top, already out of reset, served   same cycles, five cycles after the pin, and
                                       a request that the partition then dropped   one cycle after it in shift mode (7.1)
a header that hits an open entry is    the lookup judged LATE from the key's slot  a hit is judged by its entry's own deadline
dropped as LATE after the carrier's    and the carrier's budget at the lookup,     (the registered test that closes the
budget is lowered                      for a hit as for a miss                     entry), a miss as before (6.3)
=====================================  ==========================================  ============================================

2 Bench cases
=============

Each fault has a case in the top-level testbench, inside one of the twelve
runs that the sign-off command takes (at most twelve), and each can also be
run alone with its own +test name. The table below gives the result of each
case on the RTL of release 1.1 (commit 8f5eb91, bench of commit 4eae179) and
on release 1.2, from the bench step of the sign-off command.

=============  ============  ===============================================================  ============
Case           Run           Release 1.1                                                      Release 1.2
=============  ============  ===============================================================  ============
restart        deskew        fail: "reset of lane 13, point 7: RP_EVENTS_3 overflow 2",       pass
                             later codeblocks lost (lane reset points 7 to 10 and 23 to 27,
                             rp_enable points 9 and 10 of 32)
reset_pause    reset_lane    fail: "no decoder output for carrier 6 slot 94 index 40",        pass
                             overflow 1 on partition 2
core_request   reset_core    fail: "STATUS busy_entries 1 on idle links after every           pass
                             deadline, after a core reset pulse of 1 cycles" (25 errors)
late_join      errors        fail: "DROP_LATE (address 0a8): expected 00000000, read          pass
                             00000001", entry not free at rest
restart_stale  deskew        not run on release 1.1; fails with the stale rule turned off     pass
                             (mutant 26 of the partition): "reset of lane 9, point 17:
                             RP_EVENTS_2 overflow 1"
=============  ============  ===============================================================  ============

The backpressure run failed on the repaired RTL, and the fault was in the
bench. Its second part holds the decoder's credits while 20 one-column
codeblocks close, and it expects no FULL drop, which holds only while the
drain can free at least four entries. The rounds had started with 7 to 9 of
the 16 credits granted. With the top's core reset two cycles later the
fourth round filled all 16 entries, all CLOSED and waiting for credits, and
one header was dropped as FULL, which specification 6.3 allows. Each round
now starts once the decoder model has granted all 16 credits (commit
37b0007), and the run passes.

3 Layout
========

Both levels were laid out again from the repaired RTL with the project's
flow, not by ECO, because the stale rule adds registers to every lane of the
partition and the reset change adds registers to the top. The flow changed
in three places on the way, each on a failed check.

* The top's stages with shift scenes read one partition library per corner
  that joins the func view's arcs and the shift view's scan_clk arcs, and
  cut the partition's core_clk arcs in shift, so that placement, clock tree
  and routing repair time the held ports into the partitions as the
  sign-off command does with the shift views. A shift scene that only named
  the shift view still timed the partition from core_clk, because the timer
  takes a cell's arcs from the first library read. The repair stages keep
  8 ps of extra hold uncertainty at the partitions' scan_clk pins and ask
  the decoder outputs for 30 ps more hold in shift.
* The top's routing reads its constraints on the placement estimates, and
  reads them again on the extracted routes before one more repair, because
  the port delays' reference register picked on the placement estimates lay
  7.6 ps after the one that the final stage and sign-off pick. Without the
  second repair the final report read -7.0 ps of hold in shift at FF on
  lane inputs into u_rp1.
* The partition's floorplan keeps the outline fixed at RTL freeze (75.84 x
  113.472 um). It had been sized from the synthesized cell area, and with the
  repaired RTL it grew to 8627.5 um2, which failed the partition's locked
  die-area goal (8606 um2) in its first sign-off run. With the fixed outline
  the start utilization is 68.2%.

The table below gives the flow's final reports of the layouts of commit
598dbef (worst slack in ps, from the router's extraction).

========  ==========  ========  ========  ==========  ==========
Level     Setup SS    Hold SS   Hold FF   Shift SS    Shift FF
                                          hold        hold
========  ==========  ========  ========  ==========  ==========
comb_rp   +16.4       +35.0     +13.0     +35.0       +13.7
comb_top  +14.3       +31.6     +14.3     +31.6       +14.3
========  ==========  ========  ========  ==========  ==========

The pins keep their sides, and place_pins puts them along each side from
the netlist, so their positions moved with the repaired RTL: against the
previous flow's layout of the sources of commit 8f5eb91, 836 of the top's
918 pins and 468 of the partition's 475 pins moved (at the top by 14.3 um
in the median and 264.3 um at most).

Both levels have no router violation, and ``make check-route-comb_rp``,
``check-route-comb_top`` and the floorplan checks pass (comb_top 285.552 x
572.4 um, 13,341 scan flops; comb_rp start utilization 0.682, 8,802 scan
flops).

4 Sign-off
==========

Both recording runs read the layouts of commit 598dbef, in func and shift
at SS, TT and FF, the top's shift corners with the partition's shift views.

* comb_rp: SIGNOFF PASS, 27 checks passed (not applicable: frozen,
  macros, antenna, rebuilt, levels, faults, record). Setup +24.4 ps, hold
  +12.2 ps, 15.23 mW, IR drop 0.78%, die 8605.7 um2. Coverage 99.1% of
  lines and 99.0% of branches. Mutants 96.7% (29 of 30, 93.3% by the design's
  own bench alone) and control 95% (19 of 20). Survivors: mutant 26
  (``'|(sync_head & pop)' inverted`` in the deskew's mark_clear, which
  turns the stale rule off) and mutant 108 (control, ``busy[4]`` of the
  descrambler, unobservable as the README argues). The bench case
  restart_stale (commit f0a5791) catches mutant 26: the partition's bench,
  coverage and mutant checks at that commit give 100% (30 of 30).
* comb_top: not completed. The run was stopped with the session's end,
  before its routing, levels and goals checks and its record, so it gives no
  verdict and wrote no record. Of the checks that it finished, 25 passed
  (lock, size, structure, design, equivalence, bench 33 of 33, RTL,
  placement, coverage, gatesim, crossings, mutants, LVS, DRC, parasitics,
  slack, corners, power, grid, exceptions, constrained, clocks, SDC, IR drop
  with VDD 1.62% and VSS 1.70%, macros) and one failed: electrical, where
  the slew at rebuffer1209/A is 0.368 ns against 0.32 ns at SS in func and
  in shift (listed in ``signoff/pending``). Its timing sessions give setup
  +15.0 ps at SS and hold +13.7 ps at FF, in func and in shift with the
  partition's shift views. Mutants 96.7% (29 of 30) and 100% control (20 of
  20). The survivor, mutant 5 (seq_equal stuck at 1 in u_rp1's deskew, so
  that the search aligns on unequal counts), is caught by the bench case
  restart_lead (commit dc2f442) and the top's bench, coverage and mutant
  checks at commit 0476b9c give 100% (30 of 30) and 100% control. The top is
  therefore not signed off in release 1.2.

The first recording run of the partition, on the outline sized from the
cell area, failed only its die-area goal (8627.5 um2 against 8606 um2).

5 Own checks and held ports
===========================

``make signoff-checks`` on the layouts of commit 598dbef passes every check.
Equivalence of each level's final netlist with its RTL is proved
(``make equiv-comb_rp``, ``make equiv-comb_top``). The table below gives the
main figures.

=========================================  ================================================
Check                                      Result
=========================================  ================================================
four-state reset run                       41 control outputs known after reset, RTL and
                                           netlist
Vt mix                                     12.6% SLVT overall (comb_top 20.3%, comb_rp 8.1%)
Gray buses                                 198.0 ps, spread 40.0 ps (SS); 92.8 ps, 17.4 ps
                                           (FF)
clock report                               core_clk 464.5 ps, skew 89.2 ps across both
                                           levels (SS); lane clocks 163.6 to 181.4 ps
flat timing, func                          setup +13.2 ps (SS), hold +13.0 ps (FF)
flat timing, shift                         hold +17.4 ps (SS), +14.5 ps (TT), +12.2 ps (FF)
scan shift                                 8 partition chains and 37 top chains pass
held ports in shift, 5 ps margin           +26.8 ps at worst (s_axi_wstrb[3], top, FF)
=========================================  ================================================

The held-port check gives the worst hold slack in shift of each group of
ports at FF below, in ps, with release 1.1 (commit 729efb5) beside it.

===============  ==========  ==========  ==============  ==============
Group            Top, 1.2    Flat, 1.2   Top, 1.1        Flat, 1.1
===============  ==========  ==========  ==============  ==============
lanes_rp0        +48.3       +54.7       +22.9           +31.1
lanes_rp1        +45.7       +52.2       +12.6           +21.9
lanes_rp2        +39.6       +45.8       -5.1            +3.5
lanes_rp3        +34.9       +40.5       -10.2           -0.9
resets           +36.0       +41.1       +3.4            +11.9
frame_timer      +27.6       +34.3       +22.3           +31.1
axi              +26.8       +33.4       +19.9           +28.8
decoder          +37.4       +30.6       +34.4           +22.4
===============  ==========  ==========  ==============  ==============

Func setup at SS stays positive on every port group, the thinnest being the
frame-timer inputs (+15.9 ps flat) and dec_credit (+19.1 ps flat).

6 Continuous integration and what was not run
=============================================

The steps of ``make ci`` were run one by one on the working copy's build of
the layouts of commit 598dbef, not as one command on a fresh clone. The
table below gives each.

==========================  ======  ====================================================
Step                        Result  Run
==========================  ======  ====================================================
documents, model            pass    ``make documents``, ``make model-test``
function-comb_top           pass    bench 33 of 33, coverage, mutants, at commit 37b0007,
                                    and at commit 0476b9c in a fresh clone: mutants 100%
                                    (30 of 30), control 100%
function-comb_rp            pass    bench 20 of 20, coverage, mutants 100% (30 of 30) and
                                    95% control, at commit f0a5791
flow, both levels           pass    the layout builds of commit 598dbef
floorplan and route checks  pass    both levels
early checks                pass    ``make early-comb_rp``, ``make early-comb_top``
equivalence                 pass    ``make equiv-comb_rp``, ``make equiv-comb_top``
==========================  ======  ====================================================

The following were not run for release 1.2: a release run (``--release``)
of either level, a rebuild from a fresh clone, and ``make ci`` as one
command. The bench cases of commits f0a5791 and dc2f442, which came after
the recording runs, were run in the bench of the sign-off command
(the top's bench, 33 of 33, at commit dc2f442; the partition's bench,
coverage and mutants at commit f0a5791) but not in a whole sign-off run. The deskew rule and its depth
budget had no review of their own, and no bench case reaches the worst case
of the depth budget.
