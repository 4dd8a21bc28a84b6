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
written rule. Every fault but V1 has a fix, and the specification describes
the fixed design. V1 is open. The runs named below are runs of the top-level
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
====  ========  =========================================  ==========================================  ==================
