.. ----------------------------------------------------------------------------
.. release_1_4.rst : run record of release 1.4
.. ----------------------------------------------------------------------------

=====================================
Release 1.4: Candidates of the Search
=====================================

1 Fault
=======

Review finding V1 of release 1.3 is a loss of data on legal input. During a
search, a lane word that carries SYNC in [31:20] is held as a header. A data
word does so for 1 lane word in 4096 of random LLRs, and H1 of lane 0 does
so for slot 0xB5 with cb_index 0xE0 to 0xEF. The rule of the latest count
then dropped, as older, every held header whose count lay behind the one that
the lone word gave. The copies of the next real header that the other three
lanes held were dropped one by one as they arrived, so that codeblock was
lost. The lone lane later held its own copy with its buffer already filling,
overflowed, and the discard took the codeblock after it as well.

2 Bench case
============

The case sync_false runs in the deskew run and alone (+test=sync_false,
commit 7a58426). Partition 2 takes codeblocks of 40 columns back to back,
with its local lanes 0 to 3 late by 0, 5, 10 and 3 words and lane clocks at
+100, -100, +40 and -60 ppm. Data column 30 of the codeblock with seq 9
carries, on one local lane, 0xB5E in [31:20] and a count 1 to 7 ahead of the
next seq in [19:16], made of the column's soft values. rp_enable bit 2 is
cleared and set again while the first 20 columns of that codeblock arrive.
The codeblocks with seq 10 to 12 must be combined, without an overflow. The
table below gives the result on the RTL of commit 99023be (release 1.3 and
its documents) and on the repaired RTL.

==============  ===========================================================  ================
Case            RTL of commit 99023be                                        Repaired
==============  ===========================================================  ================
sync_false, 28  fail, 28 of 28 (seeds 1 to 3): 24 cases lose seq 10 and 11   pass, 28 of 28
cases           with one overflow ("RP_EVENTS_2 overflow 1 realign 0         (seeds 1 to 5 in
                hdr_bad 0 abort 1"), 4 lose seq 10 ("carrier 2 slot 0 index  the deskew run)
                143 was sent whole 255.1 ns ago and never reached the
                decoder")
==============  ===========================================================  ================

With the rp_enable toggle left out, all 28 planted codeblocks pass on the old
RTL, so the bench's model predicts the planted values. The deskew run now
takes 77.7 us of simulated time (63.8 us before).

3 Rules and the partition's area
================================

The specification's section 4.2 now treats a held header as a candidate that
one of four rules drops (flushed, out of order, stale, lone), and two lanes
that hold different counts probe: each keeps its candidate in its buffer
while its head moves on to the next SYNC word. lane_rx has a keep pointer for
this beside its look pointer. The keep pointer frees words for the write
side, follows the look pointer one cycle later, steps back one word onto a
retained header, and moves one step per cycle, so the Gray bus of the read
pointer still changes one bit at a time (commit b4ada62).

The first form added 362 um2 of cells to the partition, and its start
utilization rose to 0.724, outside the floorplan check's 0.68 +- 0.02 with
the outline fixed at freeze. Its flushed rule kept every count that the flush
popped in two 16-bit banks per lane with 16:1 look-ups, and counted 20 words
per lane from the search start. The second form keeps the last SYNC word that
the flush popped on each lane and counts 80 cycles once, notes one count for
the stale rule, compares each pair of held counts once, and compares binary
pointers in lane_rx (commit d6bdcb4). The table below compares the two.

=========================  ===========  ===========  ==============
Partition                  First form   Second form  Release 1.3
=========================  ===========  ===========  ==============
cell area, scan flops      6,099.3 um2  5,881.9 um2  about 5,737 um2
counted (floorplan)
start utilization          0.724        0.699        0.681
registers after synthesis  9,084        8,897        8,802
flow, SS setup (ps)        +19.1        +15.8        +14.5
flow, FF hold (ps)         +13.0        +13.3        +11.4
=========================  ===========  ===========  ==============

A sign-off run of the partition on the first form was stopped after its
equivalence check, because the form was replaced.

4 Layout
========

Both levels were laid out again from the sources with the project's flow.
The first layout of the top, on the partition of commit d6bdcb4, failed the
Vt-mix check: 25.9% of the top's own cells were SLVT (release 1.3: 19.9%).
On global routes its crossbar ingress paths fell from +0.1 ps (placement
estimates) to -77.9 ps at SS, and the setup repair that followed resized
23,467 cells, 11,547 of them by threshold, most to SLVT:

::

   [INFO RSZ-0051] Resized 23467 instances: 10932 up, 0 up match, 988 down, 11547 VT

From the repair on global routes on, the top's flow sets the SLVT cells
dont_use, but for the hold buffers of the scan balance, so repair trades LVT,
RVT and size (commit 92b641a). The table below gives both layouts of the
top (router's timer, final stage).

=======================  =============  ===============
Top                      First layout   Without SLVT in
                                        late repair
=======================  =============  ===============
SS setup (ps)            +6.4           +7.4
FF hold (ps)             +13.5          +13.9
SLVT, top's own cells    25.9%          7.7%
SLVT over the block      15.7%          9.1%
slew ECO pins            48             66
router violations        0              0
=======================  =============  ===============

On the final layout the slew ECO listed 66 pins above 90% of the 320 ps limit
at SS and routed its buffers with no violation. The same check on the final
DEF lists one pin above 288 ps (slew_eco_0126514/A at 290.6 ps), below the
limit. Outlines and pin sides are those of release 1.0. The pin positions
were placed again from the new netlists: against release 1.3, 466 of the
partition's 475 pins moved (24.0 um in the median, 94.2 um at most) and 730
of the top's 918 (13.6 um, 173.4 um).

5 Mutants
=========

The partition's first recording run (bench of commit 9df64f0) gave mutants
86.7% and control 95% (release 1.3: 96.7% and 95%). Its four survivors lay
in the new search logic. The table below gives them as the command's mutant
list reads.

========  =====================================================================
Mutant    Change in deskew.sv
========  =====================================================================
16        record_valid of lane 2 inverted in the flushed rule (line 212)
25        probing of lane 2 read as 1 in the pop of a probing lane (line 305)
28        the pop condition of a probing lane stuck at 0 (line 305), so a
          probe's head never moves
102       primary of lane 1 stuck at 0 in held_seq (line 138, control), so the
          count of a probing lane 1 is read from its head
========  =====================================================================

Two runs were added to the deskew run (commit 2d0e9ac), both in partition 0,
the partition that the command mutates. restart_flushed toggles rp_enable at
three points with lane 2 twelve words early, so that the flush pops a header
that the late lanes still hold, and at three points with lane 2 twelve words
late. sync_far plants a data word carrying SYNC on one late lane 24 words in
front of the next header with lane 0 sixteen words early (three cases), and
14 words in front with lane 1 early (two cases). Each mutant was first
written into a copy of the RTL and run in the simulator, with the results
below (seeds 1 to 3, unmutated RTL passing).

========  ================  ==================================================
Mutant    Run               First error on the mutant
========  ================  ==================================================
16        restart_flushed   carrier 4 slot 0 index 19 was sent whole 103.0 ns
                            ago and never reached the decoder, then
                            RP_EVENTS_0 overflow 1
25        restart_flushed   carrier 4 slot 0 index 64 was sent whole 96.3 ns
                            ago and never reached the decoder
28        sync_far          carrier 4 slot 0 index 35: dec_mask 0000 lacks
                            partition 0, then RP_EVENTS_0 overflow 1
102       sync_far          carrier 4 slot 0 index 82 was sent whole 256.5 ns
                            ago and never reached the decoder
========  ================  ==================================================

These copies follow the mutant list's wording, not the command's own
mutation, so the command's mutant step was run again on commit 2d0e9ac
(``make function-comb_rp``). It catches all four in the deskew run and gives
mutants 96.7% and control 100%. Its list marks no mutant as a survivor.
Mutant 31 (a clock gate's test enable) is set aside by the command's rule
without proof. The planted cases of 102
fail only when the word at lane 1's probe head carries a count other than
the header's, about 15 times in 16, so sync_far has two such cases. A
copy in which only lane 0's probe pop is stuck at 0 was not caught by any
run, while the command's mutant 28 is.
The partition's second recording run (section 6) reads the same bench.

6 Sign-off
==========

Both levels were built from the sources of commit 92b641a (the partition's
sources are those of commit d6bdcb4), and the sign-off runs read them in func
and shift at SS, TT and FF, the top's shift corners with the partition's
shift views. The build folder was emptied by a restart of the machine after
the partition's first recording run, and both levels were built again from
the same sources, with the same slacks in the flow's reports and the same
figures in the project's own checks (section 7).

* comb_rp, first recording run (bench of commit 9df64f0): SIGNOFF PASS, 27
  checks passed, mutants as in section 5.
* comb_rp, second recording run (commit 2d0e9ac): SIGNOFF PASS, 27 checks
  passed (not applicable: frozen, macros, antenna, rebuilt, levels, faults,
  record). Setup +18.5 ps, hold +13.0 ps, 14.88 mW, IR drop 0.66% VDD
  (4.6 mV) and 0.62% VSS, die 8605.7 um2, cell area 6610.5 um2. Coverage
  99.3% of lines and 99.2% of branches by the design's own bench. Bench 20
  of 20, 67 s of runs. Mutants 96.7% and control 100%, with mutant 31 set
  aside by the command's rule (a clock gate's test enable).
* comb_top, recording run (commit 9df64f0): SIGNOFF FAIL, 26 checks passed.
  Setup +10.5 ps (SS) and hold +13.7 ps (FF) in func and in shift, 0 DRC
  violations beyond the stock rules, LVS and electrical pass. Bench 33 of 33,
  53 s of runs. Mutants 96.7% and control 80%. The command's proofs of the
  survivors stopped when yosys was killed for memory, so no survivor was
  shown equivalent. The checks power, ir and levels failed without running:

  ::

     ERROR power        0 of 1 items passed, 3300 s
             error run: macro.report: there is no file build/signoff/comb_rp/report.json

  They read the partition's sign-off report, which the restart had removed
  and which the partition's second recording run wrote again.
* comb_top, power, ir and levels alone (``--only``, commit 9df64f0), after
  the partition's second recording run: SIGNOFF PARTIAL with all three
  passed. Power 199.65 mW on the workload run at TT, each partition counted
  with the 14.88 mW of its own run and each SRAM with 3 mW. IR drop VDD
  1.58% (11.1 mV) and VSS 1.66% (11.6 mV), within the 2.0% share (estimates,
  SRAMs counted). The levels check passes on the partition's report.
* comb_top, a second whole recording run (commit 2d0e9ac, with the bench of
  section 5), started beside the run of power, ir and levels, was stopped by
  the kernel for lack of memory after 17 minutes, during its gate-level
  simulation, and has no result. A whole run takes 130 minutes, and it was
  not started again.

The top's bench and mutant steps were run again on commit 2d0e9ac
(``make function-comb_top``): bench 33 of 33 in 56 s of runs, coverage
99.6% of lines and 99.5% of branches, mutants 96.7% and control 80%, with
the same five survivors as the recording run. The survivors, drawn over all
four partitions, all lie in the deskew search, and no bench case catches
them yet.

========  ==========  ============================================================
Mutant    Draw        Change in deskew.sv
========  ==========  ============================================================
3         all         held of lane 2 stuck at 0 in u_rp1's hold age counter
94        control     u_rp0's flush record taken from every SYNC word at a lane's
                      head, not only from one popped in the flush
100       control     u_rp3's probe flags never set after the marks
101       control     u_rp3's marks never set, so its stale rule never acts
104       control     u_rp2's lane 1 taken as holding a candidate in the hold-age
                      test
========  ==========  ============================================================

7 Own checks and what was not run
=================================

``make signoff-checks`` ran on the final layouts before and after the
rebuild of section 6, and passes every check with the same figures. The
table below gives the main figures.

=========================================  ================================================
Check                                      Result
=========================================  ================================================
four-state reset run                       41 control outputs known after reset, RTL and
                                           netlist
Vt mix                                     9.1% SLVT overall (comb_top 7.7%, comb_rp 9.8%)
Gray buses                                 217.3 ps, spread 31.6 ps (SS); 100.9 ps, 13.7 ps
                                           (FF)
clock report                               core_clk 468.8 ps, skew 112.8 ps across both
                                           levels (SS); lane clocks 157.1 to 195.5 ps
flat timing, func                          setup +7.4 ps (SS), hold +13.3 ps (FF)
flat timing, shift                         hold +27.6 ps (SS), +16.2 ps (TT), +5.5 ps (FF)
scan shift                                 8 partition chains and 37 top chains pass
held ports in shift, 5 ps margin           +8.1 ps at worst (scan_out[32], flat, FF)
floorplan and route checks                 pass at both levels
=========================================  ================================================

The following were not run for release 1.4: a release run (``--release``)
of either level, a rebuild or sign-off run from a fresh clone, ``make ci``
as one command before landing, ``make equiv-comb_*`` outside the recording
runs (whose equivalence checks pass at both levels), and the early checks.
The tool row of release 1.1 in ``signoff/pending`` was not tried again,
because the databases of releases 1.0 and 1.1 are not in this build.

8 Review of the rules
=====================

The rules and the depth budget were reviewed from the requirements and the
specification alone, with a cycle model of the written rules. The review read
a draft of section 4.2 whose flushed rule counted 20 words per lane and kept
the counts of the last 40 to 80 cycles of the flush. The fault of section 1
passes all 10,080 of its modelled cases, with and without a read pause of 10
cycles. The model found the nine faults of the Furka-COMB Design Review, rows
W1 to W9. They stay open, and no bench case covers them. One of them, W9,
corrected section 3.4: at its worst case the budget counts 33.1 words in the
32-word buffer once the return crossing of the read pointer is counted. W3
was modelled on the draft's word count only.
