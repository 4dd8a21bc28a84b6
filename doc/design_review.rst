.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

========================
Furka-COMB Design Review
========================

1 Review
========

The plan was reviewed before design work by working concrete cases through it
step by step and recomputing its budgets. Only faults shown by a failing case
were kept. Rows R1 to R9 are the faults of that review. Rows S1 to S4 come from
a second review of the plan after those fixes. Rows T1 to T3 are faults of
the design of release 1.1, each shown by a failing bench case, and fixed in
release 1.2. Rows T4 and T5 are faults of the search rule of release 1.2,
fixed in release 1.3. Rows V1 to V7 come from a review of the search rule and
depth budget of release 1.3 (specification sections 3.4 and 4.2), made from
the requirements and the specification alone, with a cycle model of the
written rule. Release 1.4 fixes V1. Rows W1 to W9 come from the same kind of
review of the search rules of release 1.4, made on a draft of section 4.2
whose flushed rule counted 20 words from the search start and kept the
counts that the flush popped in the last 40 to 80 cycles. Row W10 is a
further fault of those rules, shown by a bench case. Release 1.5 fixes W6,
W9 and W10 and changes the rules again (sections 3.4 and 4.2). Two drafts of
the new rules were reviewed in the same way, and the rules as built take the
fixes of their findings. The review of the rules as built, with the cycle
model updated to them (model/deskew, ``make deskew-model``), gives the
figures of rows W1 to W10 after the fix and rows X1 to X9. W7 and X1 to X9 are open, and W4 and W5 stay as the cases that
section 4.2 lists as not covered. The specification describes the design as built. The runs named below are runs of the top-level
testbench, and the message and pipeline models are the Murphi models in
model/murphi.

2 Findings
==========

The findings are listed below.

====  ========  =========================================  ==========================================  ==================
ID    Severity  Failing case                               Fix                                         Covered by
====  ========  =========================================  ==========================================  ==================
R1    high      Two partitions reach word n one slot       The op kind is decided and progress is      contention,
                apart. Progress was updated a cycle after  updated in the same crossbar cycle. The     workload,
                the op kind was chosen, so the second op   group turns an op that meets an in-flight   pipeline model
                was also a write and overwrote the first   op on its word into a read-add-write.
                contribution.
R2    high      An LLR of −128 with sequence bit 1 was     The sequence bit travels with the value,    arith
                negated in 8 bits and stayed −128, so      and the weighting negates the rounded
                weight 255 gave −8160, not +8160.          14-bit product.
R3    high      Headers for one new key from two           One lookup per cycle in a fixed round       contention,
                partitions in one cycle both missed and    robin, each seeing the allocation of the    message model
                allocated two entries, which never         cycle before.
                completed and reached the decoder twice.
R4    medium    Codeblocks of 1 to 4 columns, or one       The drain takes the youngest in-flight      latency
                after an idle link, took 22 to 26 cycles,  sum. The jump-ahead starts on H0, which
                because the drain waited for the last      carries c_init and offset, and leaves at
                write and the jump-ahead was not hidden.   most 2 cycles exposed.
R5    high      A lane reset alone cleared the write       Each elastic buffer is one reset unit.      reset_lane,
                pointer while the core side kept its read  Either side's reset clears both pointers    reset_core,
                pointer, giving an occupancy of 44 in 32   and both synchronizers, and the deskew      reset_cfg
                words. A core reset alone re-read words    discards the group.
                already consumed.
R6    high      A start in mid-traffic with 16 words of    A 4-bit sequence count beside the sync.     deskew
                skew and 14-column codeblocks aligned      Only equal counts align, and the counts
                lane 0 on header 17 and lane 3 on header   are checked at every header.
                16, since every header had the same sync.
R7    medium    The decoder granted credits while the      dec_link_up rises once the counter          reset_core,
                credit counter was still in reset, and     counts, and the decoder grants only after   backpressure
                those credits were lost for good.          that.
R8    medium    The throughput figure counted soft values  link_gvalues counts every accepted link     workload
                only, so a full link gave 12.40 G          value, headers included, and
                values/s and could never show 12.5.        backlog_gvalues gives W values per cycle.
R9    medium    A duplicate header that came after 16      Each carrier keeps its last-closed key,     errors,
                other keys had closed, but before its      and headers at or below it are dropped.     message model
                deadline, allocated a new entry and sent
                the decoder a second copy.
S1    high      When the slot number wraps, the new keys   Keys are compared modulo 2^16, and the      errors
                compare below the carrier's last-closed    last-closed key is invalidated once its
                key, so the carrier's headers are dropped  deadline has passed.
                as OLD for good.
S2    high      A codeblock cut short by a lane reset      Each op carries its entry, and every        reset_lane,
                left the table on the wrong entry.         accepted codeblock ends with op_last or     message model
                                                           one abort marker.
S3    high      After a long lane reset the deskew could   All four buffers are discarded while any    reset_lane
                join lanes carrying codeblocks 16 apart,   lane of the group is in reset or after an
                whose sequence counts are equal.           overflow.
S4    medium    Granting full depth after a core reset,    While dec_link_up is low the decoder        reset_core
                on top of words the decoder still held,    discards its stored words and cancels
                could overflow the decoder.                their credits.
T1    high      After a restart of the search in           A header held in search for 34 cycles       deskew,
                mid-traffic, the latest lane held the H0   marks every lane's words. A lane that       reset_lane
                of a codeblock that the other lanes lost   empties its marked words without the
                in the flush, overflowed, and the group    header drops every held header, and an
                lost every later codeblock.                older held header is dropped at once.
T2    high      A core reset pulse of one or two cycles    Both levels are in core reset in the        reset_core
                left an entry that was never freed,        same cycles, through matched reset
                because the partitions entered reset two   registers.
                cycles after the top.
T3    medium    A header that joined an entry after the    A hit is judged LATE by its entry's own     errors
                carrier's budget was lowered was dropped   deadline.
                as LATE.
T4    high      Lane 0 twelve words late, rp_enable        The stale rule drops only the headers       deskew
                toggled: the stale rule also dropped an    held in the cycle before. A header that     (restart_late)
                H0 that reached the early lanes' heads in  reaches its head in that cycle waits for
                the cycle in which it fired, and an        the next cycle's search.
                intact codeblock was lost.
T5    high      A lane 16 words late lacks SYNC at a       When a lane lacks SYNC or the counts        errors
                header position. The other lanes held      differ at a header position, the H0         (sync_late)
                their H0 with the skew behind it while     column is dropped on all four lanes.
                the late lane searched the codeblock, and
                overflowed. The next codeblock was lost.
V1    high      During a search a word on one lane         Release 1.4: a held header is a             deskew
                matches SYNC: a data word (1 in 4096) or   candidate. A count that one lane alone      (sync_false)
                H1 of lane 0 for slot 0xB5 with cb_index   holds gives way to one that two lanes
                0xE0 to 0xEF. Its count reads as later     hold, a probing lane drops its candidate
                than the real headers, which the first     in front of an older held count, and a
                rule drops. Modelled: after an enable      later count drops an older one only on a
                toggle one or two intact codeblocks are    lane that flushed it or lost words at its
                lost.                                      write side (section 4.2).
V2    medium    Codeblocks of 1 or 2 columns after a bad   None needed: hdr_parse reports a bad        errors
                header: the next H0 could be read before   header two cycles after H1, which is no
                hdr_parse's verdict and then be dropped    later than the next H0 can be read, and
                by the search. The latency of the verdict  the report takes precedence. Section 4.2
                was not stated.                            now states it.
V3    low       The overflow discard did not say that a    Section 4.2 says that every lane drops      errors
                lane keeps dropping words after it was     every word until all four have been seen
                seen empty, and a literal reading left a   empty.
                stale header with 18 words behind it.
V4    low       Idle words on one lane only add to the     Section 2.1 counts them toward the 16       deskew
                skew between copies (14 words of skew and  words of skew.
                5 idle words give 19).
V5    medium    The pointer crossings add up to 2.45       Section 4.2 derives 2.5 cycles. 30.2 plus   none (budget)
                cycles of spread, not 2: one cycle of      2.5 is still below the 34-cycle limit.
                sampling, Gray bus delays and lane tree
                insertions.
V6    low       The latest count c was any value that      c is the seq of a held header.              deskew
                meets the rule, which near the wrap is
                not unique.
V7    low       Whether marks are set again after they     Marks are set whenever a header has been    deskew
                are removed while a header stays held      held 34 cycles or more and no marks are
                was not said.                              set.
W1    high      No SYNC-like word. Lane 0 16 words early,  Release 1.5: late lanes probe behind the    none (model: no
                a codeblock of 1 column among ones of 40,  flushed header and go on from their         loss in 1,200 runs,
                restart 12 cycles after lane 0's H0 of     probe heads, the flushed rule keeps the     and 1,456 with
                it. Lane 0's flush takes that H0 and the   last six popped counts, and the full rule   longer codeblocks)
                next one, the late lanes hold both in      drops a hold before it overflows.
                turn, each until stale (35 cycles), and
                overflow. The next codeblock is lost.
                Modelled: 958 of 11,520 runs.
W2    high      The same chain with skews 0, 0, 16 and 16  Release 1.5, as W1.                         none (model: no
                and a read pause of 10 cycles: the early                                               loss in 1,200)
                lanes hold for 43 cycles, against 41.5 in
                section 3.4, and overflow.
W3    high      Lane 0 16 words early is reset,            Release 1.4 counts the flushed rule's       none (model: no
                codeblocks of 8 columns. The write side    window in cycles (80) and keeps the lane's  loss in 720)
                drops words after the core side runs       write-side loss until alignment; release
                again, so the late lanes' header was       1.5 lets only a lane that cannot probe
                judged by a word count that had started.   drop a lone count.
                The lone rule drops lane 0's real
                headers, and six codeblocks are lost.
                Modelled on the earlier form of the
                flushed rule (20 words), 20 of 31,104
                runs.
W4    medium    A lane reset, and a SYNC-like word with a  None. Section 4.2 lists it as not covered   none (model: 256
                later count one word in front of that      (80 cycles after a write-side loss).        of 336 lose)
                lane's own H0, reached inside the flushed
                rule's window: the rule drops the other
                lanes' copies. Modelled: 1,904 of 5,320
                runs.
W5    medium    A SYNC-like word whose count equals the    None. Section 4.2 lists it as not covered,  none (model: 199
                next header's, in front of that H0 on one  within the 16 words of skew.                of 240 lose)
                lane: no counts differ, the group aligns
                on it, H1 fails and the codeblock is
                lost. Modelled: 2,379 of 3,840 runs.
W6    high      Slot 0xB5, cb_index 0xE0 + (seq + 1) mod   Release 1.5: on lane 0 a word directly      errors (sync_slot;
                16, and one lane's H0 lacks SYNC. The H0   behind a SYNC word, or behind an H0 read    model: no loss in
                column is dropped, lane 0's H1 reads as    or dropped at a header position, is never   504 runs, nor in
                the next count, the group aligns one word  a candidate. Not covered: lane 0's H1 as    1,500 restarts;
                off, and this repeats for every codeblock  the first word after a lane reset           50 of 1,500 lane 0
                while cb_index stays in 0xE0 to 0xEF.      (section 4.2).                              resets lose)
                Modelled: 1,032 of 8,160 restart runs.
W7    medium    After an overflow the buffers are emptied  None. The RTL's pending flag waits until    errors (exact
                and the search starts before the write     every buffer is seen empty, and the         counts pass on the
                side sees the emptied buffer. It drops     model's end of the discard may differ from  RTL)
                words again, evt_overflow pulses again     it. Not checked on the RTL. The model of
                and the group is discarded again.          release 1.5 gives 4 to 9 pulses in 400 of
                Modelled: 5,643 of 5,682 overfills give 2  400 overfills.
                or 3 pulses.
W8    medium    Skews 0, 16, 16 and 16, a failed SYNC      Release 1.5: the full rule drops the held   none (model: no
                check, and a SYNC-like word in lane 0's    word before the buffer overflows, and the   loss in 864)
                data column 2: the search without a flush  lane goes on from its probe head.
                holds it with the skew behind it, and
                lane 0 overflows before the marks are
                set. Modelled: 819 of 2,340 runs.
W9    medium    No conflict, read pause swept: at a hold   Release 1.5: every kept candidate is        deskew (sync_depth
                of 54 cycles the write side sees 32        probed behind, so a lane whose word is      reaches the longest
                words, because it learns of the first      dropped has no backlog. Hold 35.7 cycles,   conflict hold
                reads 3 lane cycles late.                  30.1 words with the read pause and the      without the read
                                                           return crossing (section 3.4).              pause; model: no
                                                                                                       overflow in 2,000
                                                                                                       runs of both at
                                                                                                       once, 30 words at
                                                                                                       most)
W10   high      Skews 0, 5, 10 and 3, a restart 12 to 19   Release 1.5: the lone rule acts only on a   errors (sync_lone:
                cycles after a 40-column codeblock's       lane that cannot probe, the overtaken rule  13 of 20 fail on
                H0 reaches the pins, and the next H0       drops a count that another lane has shown   release 1.4, 20 of
                lacks SYNC on one lane. That lane holds    two later headers without, and the stale    20 pass; model: no
                the next header alone while three lanes    rule counts probing lanes. Open for a bad   loss in 1,728 runs,
                hold the bad one's count, and the lone     copy that carries the count of the next or  nor in 2,288 with
                rule drops its real headers until the      previous codeblock (X1, X2, X4) and for     a failed check and
                stale rule ends the hold: the two intact   the earliest lane's bad copy at a restart   a count 8 or 9
                codeblocks after the bad one are lost in   (X3).                                       away)
                14 of 20 cases.
X1    high      A restart, and one lane's H0 carries the   None. A fix needs a way to tell which of    none (model: 123
                next codeblock's count. The other lanes    two words with one count on a lane is the   of 1,600 in a
                drop their copies for the overtaken rule,  header, which the counts alone do not       sweep of such
                take the next count, and the group aligns  give.                                       copies, 6 of 760
                on the bad copy, one codeblock off. The                                                with the bad lane
                next codeblock is lost.                                                                late)
X2    high      As X1, where the other lanes keep their    None.                                       none (model: 54 of
                copies: the bad copy is held 34 cycles,                                                1,600, 8 of 760
                the stale rule notes its count and drops                                               with the bad lane
                the real next header on another lane.                                                  late, 2 of 3,000
                                                                                                       without SYNC)
X3    high      A restart, and the earliest lane's H0      None.                                       none (model: 7 of
                lacks SYNC: that lane holds the next                                                   1,600 and 5 of
                header with the skew behind it, the marks                                              3,000)
                note that count, and the full rule drops
                it. The next codeblock is lost.
X4    high      The earliest lane's H0 carries the         None.                                       none (model: 2 of
                previous codeblock's count. Its probe                                                  760)
                shows that copy behind its real header
                before another lane holds the count, and
                the out of order rule drops the real one.
X5    high      A SYNC-like word with the next header's    None. Section 4.2 lists such a word within  none (model: 7 of
                count 17 to 31 words in front of that H0:  the skew only.                              4,000)
                the stale rule notes it and drops every
                copy of that count.
X6    high      A restart, and a SYNC-like word on a late  None.                                       none (model: 8 of
                lane in front of its copy of a header                                                  4,000, 1 of 924, 1
                that the early lanes flushed. The probe                                                of 3,000; one run
                head waits on that copy, no rule drops                                                 overflows after the
                the word, the early lane holds its next                                                read pause)
                header until the full rule drops it.
X7    medium    A restart that flushes two headers from    None.                                       none (model: 7 of
                lane 0, whose first word after the start                                               2,000)
                is a SYNC-like word 8 counts away: the
                full rule drops it and then lane 0's real
                next H0, whose probe had waited.
X8    medium    A SYNC-like word carrying the count of a   None.                                       none (model: 4 of
                header that its lane popped in the flush,                                              3,000, 5 of 2,000,
                where the late lanes hold that header:                                                 1 of 2,000)
                the group aligns on it.
X9    medium    A SYNC-like word just behind a lane's      None.                                       none (model: 1 of
                real H0, carrying the count that another                                               4,000, 6 of 2,000)
                lane holds as a flushed header: the out
                of order rule drops the real H0.
====  ========  =========================================  ==========================================  ==================
