.. ----------------------------------------------------------------------------
.. specification.rst : function, formats and budgets of Furka-COMB
.. ----------------------------------------------------------------------------

========================
Furka-COMB Specification
========================

1 Design
========

Furka-COMB is the uplink soft combiner of a 5G NR distributed unit. Up to four
reception points demap the same codeblock, and the demapper of each sends its
soft values (LLRs) over a link of four lanes. The block aligns every link to
its core clock, parses the codeblock header, puts the layers into codeword
order, descrambles the values and weights them by the reliability that the
header gives. It then adds the contributions to one codeblock in a soft memory
and sends the scaled sums to the LDPC decoder. The block is built in ASAP7, and
every datapath and control register runs on core_clk at 1474.56 MHz.

The ports and registers are listed in the Furka-COMB Interface document,
which also gives the outcome wherever two requests meet on one resource.

1.1 Levels
----------

The design has two levels, listed below. Their names are used unchanged for
modules, constraints, sign-off configurations and build folders.

=========  ===========================================  ==================================================
Level      Placed                                       Contents
=========  ===========================================  ==================================================
comb_rp    four times, u_rp0 (south) to u_rp3 (north)   elastic buffers, deskew, header parse, layer
           along the west edge                          reorder, descrambler, weighting, op packing
comb_top   once                                         the four partitions, crossbar, match table, four
                                                        bank groups of four SRAMs, drain, AXI4-Lite
                                                        registers, clock, reset and scan structures
=========  ===========================================  ==================================================

Partition p receives lanes 4p to 4p+3 of the block as its local lanes 0 to 3.

1.2 Size parameter W
--------------------

W is the number of soft values that a partition accepts per core cycle. It is
a parameter of the package comb_pkg, and the architecture allows 4, 8 or 16.
The design is built at W = 16, which is one link column per core cycle, and
this document describes that size. The first synthesis sets W or corrects it.
W is lowered only if a level at W = 16 does not fit the sign-off flow, and this
document is then revised.

At W = 16 the first synthesis at the slow corner gave 30,719 cells for
comb_rp and 49,604 cells for comb_top's own logic with its sixteen SRAMs
(runs table, first synthesis and placement). The partition is about half the
plan's estimate of 63,000 cells. W is already at the top of its range, so it
stays at 16, and the planned sizes are corrected to these counts. The
partition outline follows from them (section 9.2).

1.3 Clocks
----------

The block has the clocks below. Clock names in the constraints equal the port
names.

=======================  ===========  ================  ========================  ===================================
Clock                    Period (ns)  Frequency         Relation                  Registers
=======================  ===========  ================  ========================  ===================================
core_clk                 0.678168     1474.56 MHz       reference (12 × 122.88)   every datapath and control
                                                                                  register, the SRAMs
cfg_clk                  1.356336     737.28 MHz        synchronous 2:1 to        AXI4-Lite slave and register file
                                                        core_clk, same edge
                                                        origin
lane0_clk to lane15_clk  1.279872     781.25 MHz        asynchronous to all       write side of each elastic buffer
                                      ± 100 ppm
scan_clk                 5.0          200 MHz           scan shift only           every register in mode shift
=======================  ===========  ================  ========================  ===================================

The lane period is that of the fastest lane (781.25 MHz + 100 ppm), so timing
met at this period holds for every lane within tolerance. cfg_clk has its own
port on comb_top only. Paths between cfg_clk and core_clk are timed as
synchronous paths.

1.4 Modes
---------

The block has two modes, func and shift. In func, scan_mode and scan_en are 0.
In shift, scan_mode is 1 and every clock root selects scan_clk through a
clock_mux wrapper at its own level. comb_top has these muxes on core_clk and
cfg_clk, and comb_rp has them on its core_clk pin and its four lane clocks.
scan_en is a timed input in shift. The reset synchronizers pass their reset
pins straight through in shift (section 7.1).

The select of every clock_mux and reset_sync is made of two library cells,
an inverter on scan_mode and an AND-OR gate. A synthesized select carried a
consensus term, through which the unselected input still reached the output
in timing and in the crossing search, although not in function.

2 Link format
=============

2.1 Lanes and columns
---------------------

Each lane carries a valid bit and a 32-bit word, sampled on the rising edge of
its own lane clock. A word with valid low is idle and is dropped before the
elastic buffer. A column is one valid word on each of the four lanes of a
partition. It holds 16 soft values of 8 bits in two's complement. Value v of a
column (v = 0 to 15) is byte v mod 4 of lane v/4, where byte b is bits
[8b+7:8b] and v/4 is the integer quotient.

A codeblock is two header columns (H0 and H1) followed by length data columns,
with length from 1 to 256. The transmitter starts every header in the same
column on all four lanes, and every lane carries the same number of valid
words per codeblock. Idle words may appear at any point on any lane. Idle
words on one lane count toward the 16 words of skew between lanes.

2.2 Header column H0
--------------------

H0 carries the sync pattern, the sequence count and the start of the
scrambling sequence. Its four lane words are laid out as follows.

====  =======  =========  ================================
Lane  [31:20]  [19:16]    [15:0]
====  =======  =========  ================================
0     SYNC     seq[3:0]   c_init[15:0]
1     SYNC     seq[3:0]   {1'b0, c_init[30:16]}
2     SYNC     seq[3:0]   offset[15:0]
3     SYNC     seq[3:0]   {11'b0, offset[20:16]}
====  =======  =========  ================================

The zero bits of lanes 1 and 3 are reserved (section 2.6).

SYNC is 12'hB5E. c_init is the 31-bit initialization of the scrambling
sequence, and offset is the sequence position of the codeblock's first value
(section 4.5). Because H0 carries both, the jump-ahead can start before H1
arrives.

2.3 Header column H1
--------------------

H1 carries the key, the length, the layer order and the weight. Its fields are
listed below.

====  =======  ===============  ======================================================
Lane  Bits     Field            Meaning
====  =======  ===============  ======================================================
0     [31:24]  slot[7:0]        slot number
0     [23:16]  cb_index[7:0]    codeblock index within the slot
0     [15:8]   length_m1[7:0]   number of data columns minus 1
0     [7:5]    carrier[2:0]     carrier
0     [4:0]    0                reserved
1     [31:30]  layers_m1[1:0]   number of layers L minus 1 (L = 1 to 4)
1     [29:28]  qm_code[1:0]     modulation order Qm = 2 (qm_code + 1), so 2, 4, 6 or 8
1     [27:20]  perm[7:0]        link position j carries layer perm[2j+1:2j]
1     [19:12]  weight[7:0]      reliability weight, unsigned
1     [11:0]   0                reserved
2     [31:0]   0                reserved
3     [31:8]   0                reserved
3     [7:0]    check[7:0]       header check (section 2.5)
====  =======  ===============  ======================================================

For link positions j < L the entries perm[2j+1:2j] must be a permutation of 0
to L-1, and the entries for j ≥ L must be 0.

2.4 Sync pattern and sequence count
-----------------------------------

Every lane word of H0 starts with SYNC and carries the 4-bit sequence count
seq. The count is the same on all four lanes, and it increases by 1 modulo 16
with every codeblock that the transmitter sends on the link, whether or not
the block later accepts it. Every header carries the same sync, so the count
is what lets the deskew tell the headers of different codeblocks apart
(section 4.2).

2.5 Header check
----------------

The check is a CRC-8 with the polynomial x^8 + x^2 + x + 1 (0x07) and the
initial value 0xFF, without reflection and without a final XOR. It covers the
256-bit vector below, shifted in one bit at a time from bit 255 down to bit 0.

::

   HV = {H1.lane3 with [7:0] = 0, H1.lane2, H1.lane1, H1.lane0,
         H0.lane3, H0.lane2, H0.lane1, H0.lane0}

The example header below is used again in sections 4.4 and 4.5. It has seq 5,
c_init 0x12345678, offset 0x1ABCD, slot 0x2A, cb_index 3, 16 data columns,
carrier 5, L = 2, Qm = 4, layer 1 on link position 0 and layer 0 on link
position 1, and weight 200.

======  ===========  ===========  ===========  ===========
Column  Lane 0       Lane 1       Lane 2       Lane 3
======  ===========  ===========  ===========  ===========
H0      0xB5E55678   0xB5E51234   0xB5E5ABCD   0xB5E50001
H1      0x2A030FA0   0x501C8000   0x00000000   0x00000075
======  ===========  ===========  ===========  ===========

A vector HV of 256 zeros gives the check value 0xF5.

2.6 Bad headers
---------------

A header is bad when any of the following holds:

* a lane word of H0 lacks SYNC in [31:20],
* seq differs between the lanes,
* the check fails,
* a reserved bit is 1, or
* the perm rule of section 2.3 is broken.

A bad header is never sent to the match table (section 4.3).

3 Link rate and codeblock length
================================

3.1 Rates
---------

A lane delivers at most one word per lane clock, so a full lane group delivers
one column of 16 values per lane cycle. That is 16 × 781.25 MHz = 12.5 G
values/s per partition (12.50125 at +100 ppm). At W = 16 a partition consumes
one column per core cycle, 16 × 1474.56 MHz = 23.6 G values/s. At the fastest
lane rate a column therefore arrives every R core cycles at the earliest, with

::

   R = 1474.56 MHz / (781.25 MHz × 1.0001) = 1.8872

3.2 Core cycles per codeblock
-----------------------------

A codeblock of n data columns costs the partition the core cycles below. The
header round-robin wait is counted as if nothing hid it, to keep a margin.

==============================================================  ============  =======
Item                                                            Core cycles   Section
==============================================================  ============  =======
data ops, one per column                                        n             4.7
gap after the codeblock's last op                               4             4.7
wait for a group-0 slot for op 0                                0 to 3        5.2
wait for the partition's turn in the header round robin         0 to 3        6.2
total, counted conservatively                                   n + 10
==============================================================  ============  =======

The two header columns, the check, the table's answer and the jump-ahead are
worked off while op_pack still issues the previous codeblock's ops or its gap,
because the deskew reads ahead of op_pack through the op FIFO. The exact cost
on the op port is 4·⌈n/4⌉ + 4 cycles, since op 0 of every codeblock goes out in
a group-0 slot at least five cycles after the last op. The count n + 10 lies
3 to 6 cycles above it.

3.3 Minimum length and idle rule
--------------------------------

The link needs (n + 2 + k)·R core cycles to deliver a codeblock of n data
columns followed by k idle columns. The partition keeps up when

::

   n + 10 ≤ (n + 2 + k) · R

With k = 0 this gives n ≥ (10 − 2R) / (R − 1) = 7.02. Full lane rate is
therefore guaranteed for codeblocks of 8 or more data columns. At n = 8 the
partition needs 18 cycles and the link takes 18.87.

A codeblock of n < 8 data columns must be followed on every lane by at least
k(n) idle words before the next header, with

::

   k(n) = ⌈(n + 10) / R⌉ − n − 2

The values are listed below.

====  ===========  ======================  =====  ==================
n     Core cycles  Link cycles, no idle    k(n)   Link cycles with
                                                  k(n) idle columns
====  ===========  ======================  =====  ==================
1     11           5.66                    3      11.32
2     12           7.55                    3      13.21
3     13           9.44                    2      13.21
4     14           11.32                   2      15.10
5     15           13.21                   1      15.10
6     16           15.10                   1      16.99
7     17           16.99                   1      18.87
≥ 8   n + 10       ≥ 18.87                 0      ≥ 18.87
====  ===========  ======================  =====  ==================

At n = 7 the link without an idle column is only 0.015 cycles short, and the
rule still asks for one. A transmitter that breaks the rule can fill the elastic
buffers, and the overflow handling of section 4.2 then discards data.

3.4 Elastic buffer depth
------------------------

The 32-word buffer must hold, on the earliest lane of a group, every word
written from the header at which the group aligns until the read side starts
to read after the alignment. The times below add up to that span.

==============================================================  ======
Item                                                            Cycles
==============================================================  ======
write of the header until the core side sees it                 3.5
hold in search, until the latest lane shows its copy            35.7
longest pause of the read side after the alignment              10
total                                                           49.2
==============================================================  ======

In 49.2 cycles at most 49.2 / R = 26.1 words arrive behind the header, so the
buffer holds 27.1 words when the first read after the alignment is made. The
write side learns of that read, and of the ones after it, 3 lane cycles
late, and up to 3 more words arrive meanwhile. At the worst case of every
item the write side therefore counts 30.1 words, which leaves a margin of
1.9 words in the 32.

The hold has two cases. Without a conflict the earliest lane waits for the
latest lane's copy, at most 32.7 cycles (section 4.2). The lanes that hold
the header probe behind it until all four hold its count, and their heads
then take two cycles to return to it (the return and the reload of the head),
34.7 cycles in all.

When another lane holds a word that can be a candidate in front of its copy
(a data word with SYNC, or a header whose copies other lanes have lost), that
lane has probed behind the word since it held it. Its head has kept pace with
its writes and shows its copy in the cycle after the copy becomes visible, at
most 32.7 cycles after the earliest lane's. In the next cycle the out of order
rule drops the word, because its count is older than the header's or the
header's count is then held by two other lanes. After a restart the flushed
rule drops a flushed header that the late lanes hold in the cycle in which
the early lane holds the later count, and the late lanes go on from their
probe heads. The return of the heads adds two cycles, 35.7 in all.

The lane with the other word keeps at most the words written while it holds
it. The stale rule drops it within 37 cycles, so that is at most
(3.5 + 37 + 1) / R + 1 = 23 words, and after the drop its keep pointer frees
one word per cycle, faster than words arrive.

A search that starts at a header position finds the skew still in the
buffers. After a failed SYNC or seq check every lane has dropped its H0, so
no lane holds a header with the skew behind it. Each lane drops the rest of
the codeblock at one word per core cycle, faster than words arrive, and
holds the next header as after any other start. After a jump of the count
the group aligns on the kept column in the next cycle, and a bad header that
hdr_parse finds leaves its column read, so neither holds a header either.

Holds that only the stale rule ends are not covered by this budget. They
arise after a restart when the flushed rule cannot prove the loss of a
flushed header (Furka-COMB Design Review, rows W1 and W2), after a failed
check with a data word carrying SYNC in the early lanes' skew (row W8), and
when a header's copy on a late lane is bad while the early lanes hold it with
the skew behind it. In these the full rule drops the candidate once the core
side sees 24 words from it on. Up to 2 words are then not yet visible to the
core side, and about 4.6 more arrive before the write side sees the first
word freed (one cycle to flag the count, two until the keep pointer moves and
3 lane cycles of crossing, 8.7 cycles in all), so the write side counts at
most 30.6 words and the buffer does not overflow. The dropped header's
codeblock is lost.

4 Partition pipeline
====================

The partition runs the steps below in order, one column per core cycle.

4.1 Elastic buffer
------------------

Each lane has a lane_rx buffer of 32 words of 32 bits in flip-flops. The lane
clock writes valid words and core_clk reads them. The 6-bit write pointer
crosses to core_clk in Gray code, and the 6-bit read pointer crosses back for
the full check. Each pointer bit passes a two-flop sync_bit, so the design
holds 32 Gray buses (four partitions, four lanes, two directions). Each word's
write enable drives its own clock_gate (32 gates per lane) in place of an
enable mux on every bit.

A valid word that arrives while the buffer is full is dropped. The overflow is
reported as an evt_overflow pulse in the core domain, and it makes the deskew
discard the group (section 4.2). From release 1.1, evt_overflow pulses once
for each overflow that finds no overflow discard pending, so that words
dropped while a discard still empties the buffers add no pulse. The reset
behaviour is in section 7.3.

4.2 Deskew
----------

In search, each lane drops words until its head word has SYNC in [31:20], and
then holds that header for the other lanes. When all four head words show SYNC
and their seq values are equal, and no lane probes, the group is aligned.

A data word or the lane 0 word of H1 can carry SYNC as well (section 2.1 puts
no limit on soft values, and H1 lane 0 reads as SYNC for slot 0xB5 with
cb_index 0xE0 to 0xEF), so a held header is only a candidate. On lane 0, a
word that directly follows a word with SYNC, or follows an H0 that the deskew
read or dropped at a header position, is never a candidate, since it is the
H1 of that header whenever the header is real. The rules below drop a
candidate, and its lane then searches on. A count c' is later than c when
(c' − c) mod 16 is 1 to 7. The rules are evaluated every cycle.

=============  ============================================================  ==========================================
Rule           The candidate with count c is dropped when                    Because
=============  ============================================================  ==========================================
flushed        the search started at most 80 cycles before, and a lane that  that lane's copy of c is gone
               holds a later count either lost words at its write side
               since the group was last aligned, or popped a word with
               count c among the last six words that could be candidates
               in the flush before the search
out of order   its lane probes, and the head behind it is a SYNC word with   the counts rise along a lane and differ
               count c while no other lane holds c, or with another count    between neighbouring headers, so the
               that two other lanes hold, or with a count older than c that  candidate is no header or no copy that
               another lane holds                                            the group can align on
overtaken      a lane that does not hold c probes, and its probe head shows  that lane has shown two headers without
               a SYNC word whose count is later than c, differs from that    a copy of c between them, so its copy
               lane's candidate, and is either the next count after it or    of c is gone
               held or shown by a third lane
stale          the marks are set, c is the noted count, and a lane that has  that lane passed its copy of c
               passed its marked words has not shown c since the marks were
               set, neither held nor at its probe head
full           the candidate has been held for two cycles or more, and the   no case of section 3.4 keeps that many,
               core side saw 24 words or more in its lane's buffer from the  and the buffer would overflow
               candidate on in the cycle before
lone           no other lane holds c, two or more lanes hold another count   a header has a copy on every lane
               that neither the flushed, overtaken nor stale rule drops,
               and the lane could not probe in this cycle nor start to
               probe in the cycle before
=============  ============================================================  ==========================================

A lane loses words at its write side while it is in reset, while its side of
the buffer waits for the core side after a reset, and when its buffer is full.
A core reset counts as such a loss on every lane.

Every candidate that no rule drops is probed behind until all four lanes hold
its count. A probing lane keeps its candidate in its buffer and moves its head
on, one word per cycle, to the next word that can be a candidate, where the
head waits. If the candidate is then dropped, the word at the head becomes the
lane's candidate, or the lane searches on from its head if that is no
candidate. Once all four lanes hold one count, the heads return to the
candidates, which takes two cycles. A lane starts to probe only with fewer
than 24 unread words behind its head, so the write side cannot reach the kept
word before it is protected. The probe keeps a lane's head in pace with its
writes while the lane waits, so a lane whose candidate is dropped goes on
without a backlog, and the rules see the next header behind a candidate as
soon as it is written.

While a candidate has been held for 34 core cycles or more and no marks are
set, each lane marks the words written to its buffer so far, and the count of
one candidate held that long (on the lowest-numbered such lane) is noted. The
marks are removed when a candidate of the noted count is dropped and when the
search ends, and are then set again for any candidate still held that long.

The copies of one header reach the four buffers within the 16 words of skew,
which take 30.2 core cycles at the slowest lane clock. The pointer crossings
add at most 2.5 cycles of spread: one cycle of sampling, up to 0.9 cycles
between the delays of two Gray buses (600 ps at most, section 10) and up to
0.6 cycles between the insertions of two lane trees (380 ps at most). After
34 cycles every copy still to come (within 32.7 cycles) is therefore among
the marked words. A probe head stops at the first word behind the candidate
that can be a candidate, so a lane that passes its marked words without
showing the noted count, held or at its probe head, has lost its copy, and
the group can no longer align on that header.

The flush before a search pops every word that the core side sees, so a
header whose copies straddle the start of the search is gone from the early
lanes and held by the late ones. Its late copies are written at most 30.2
cycles after the start and seen 3.5 cycles later. An early lane that lost it
meets its next header, with a later count, while the late lanes still hold the
flushed one, at the latest when that one turns stale, 34 + 37 = 71 cycles
after the start, which is inside the 80 cycles of the rule. A lane that popped
the header in the flush keeps its count among the last six words it popped
that could be candidates, since the 16 words of skew hold at most six headers
of the shortest codeblock (three words), unless data words carrying SYNC
followed it before the start. The six counts span at most six codeblocks,
and a header with the same count is 16 codeblocks away, so a lane whose
later count is a real header cannot keep the count of an older header of the
same count among them.

A header whose copy on one lane is bad (it lacks SYNC or carries another
count) leaves that lane holding the next header, or the bad copy, while the
other lanes hold the bad header's count. That lane's probe shows the next
header, whose count is later than the other lanes' count and follows the
lane's own candidate or shows at the other lanes' probe heads as well, and the
overtaken rule drops their candidates. With a longer codeblock the probe head
passes the marked words first, and the stale rule drops them. A bad copy that
carries the next count is followed on its lane by the real copy of that
count, and the out of order rule drops it. Where the other lanes hold the
bad header with the skew still behind it, after a search that started inside
the codeblock before it, the full rule drops it before their buffers
overflow, and they go on from their probe heads. A bad copy that carries the
count of the next or the previous codeblock, and the earliest lane's bad copy
at a restart, can still lose the next codeblock (Furka-COMB Design Review,
rows X1 to X4).

With one word carrying SYNC on one lane, no rule drops the header that the
other lanes hold. The flushed rule needs a last popped count or a write-side
loss on that lane, the stale rule a lane that passed the header, the overtaken
rule a header behind the false word other than its own copy, and the lone rule
a lane that cannot probe. The lane with the false word probes behind it and
shows its own copy of the header, and the out of order rule drops the false
word, within the bound of section 3.4. Rows X5 to X9 of the Furka-COMB Design
Review list further single words that still lose a codeblock, mostly at a
restart. The following are not covered:

* one such word whose count equals the next header's, within the 16 words of
  skew in front of that header, on which the group aligns, or whose hold the
  stale rule notes,
* one such word with the count of the header in front of it, inside the
  probe's reach, for which the out of order rule drops that header,
* two such words, on two lanes with the same count, or on one lane before its
  copy,
* one such word in the first 80 cycles of a search on a lane that lost words
  at its write side, and on lane 0 the H1 of slot 0xB5 with cb_index 0xE0 to
  0xEF as the first word after such a loss,
* one such word between a flushed header and the start of the search on the
  lane that flushed it, which hides that header's count, so that a header of
  the late lanes can then drop the early lane's next one,
* one such word on lane 0 directly in front of its H0, which makes that H0 no
  candidate, so that the codeblock is lost, and
* an H0 whose lane 0 word lacks SYNC, met by a search rather than at a header
  position, for slot 0xB5 with cb_index 0xE0 to 0xEF, where lane 0's H1 can
  be held as the next header, the group aligns one word off once and
  hdr_parse finds the header bad.

Aligned, the deskew reads one column per cycle when all four lanes have a word
and op_pack has room for every column in flight. It counts H0, H1, length data
columns and then the next H0. At every header position it checks SYNC on all
lanes, equal seq on all lanes and seq equal to the previous count plus 1
modulo 16. The first header after a search has no previous count and is not
checked against one. A header that fails one of the first two checks is bad
(section 2.6). Any failed check, and any bad header found by hdr_parse,
returns the deskew to search and pulses evt_realign once. hdr_parse reports
a bad header two cycles after H1 is read, which is no later than the cycle
in which the deskew can read the next H0, and the report takes precedence,
so that H0 stays at the head and the search starts with it. When a lane lacks
SYNC or the seq values differ, the H0 column is dropped on all four lanes
and the search starts behind it. When all four lanes agree on a seq that is
not the expected count, the H0 column stays at the head and the search
starts with it, so the codeblock after a jump of the count is received.

While any lane of the group is in reset on either side of its buffer, the
deskew empties all four buffers. An overflow of any of the four buffers is
pending until the deskew has emptied all four once, and until then every
lane drops every word, also those that arrive after its buffer was seen
empty. The search restarts only
when all four lanes run and no overflow is pending. A long reset of one lane
therefore cannot let the deskew join lanes that carry codeblocks 16 apart,
whose sequence counts are equal. Leaving the aligned state for a lane reset,
an overflow or cfg_enable does not pulse evt_realign. While cfg_enable is 0
the deskew drops every word and stays in search.

4.3 Header parse
----------------

hdr_parse assembles H0 and H1, checks the header (section 2.6) and decodes it.
Every bad header pulses evt_hdr_bad once, whether the deskew or hdr_parse finds
it, and returns the deskew to search. For a good
header it requests an entry from the match table over the hdr port, and one
request per partition is outstanding at a time. Until the answer comes, data
columns go on through reorder, descramble and weight into the op FIFO. An
accepted codeblock's ops carry the returned entry on op_entry. A dropped
codeblock is read and discarded in the partition, without ops.

4.4 Layer reorder
-----------------

A resource element (RE) holds L·Qm values, L groups of Qm values in link
order. Link group j holds layer perm[2j+1:2j]. The reorder puts the groups into
ascending layer order, which is codeword order. REs are counted from the first
data value of the codeblock, where value v of data column c has index
i = 16c + v, and RE r covers the indices r·L·Qm to (r+1)·L·Qm − 1. Within an
RE, the value at position j·Qm + k (k = 0 to Qm−1) moves to position
perm[2j+1:2j]·Qm + k. If 16·length is not a multiple of L·Qm, the trailing
partial RE passes in link order unchanged. Reorder comes before descrambling,
because the scrambling sequence is indexed in codeword order.

With the example header of section 2.5, each RE of 8 values arrives as a0 to
a3 (layer 1) followed by b0 to b3 (layer 0), and leaves as b0 to b3 followed
by a0 to a3.

Each output column c uses the input columns c−1 to c+1. This window is enough
because every RE starts at a multiple of L·Qm ≤ 32, and for every product L·Qm
that L and Qm allow, such an RE spans at most two columns. The last column of
a codeblock needs no look-ahead.

4.5 Descrambler
---------------

The scrambling sequence is the Gold sequence of 3GPP TS 38.211, section 5.2.1,
with Nc = 1600, x1 started as 1 followed by 30 zeros and x2(i) equal to bit i
of c_init. The codeword-order value with index i (i = 0 to 16·length − 1)
uses the sequence bit c(offset + i), and bit 1 negates it (section 4.6).

A matrix-power engine advances x1 and x2 by 1600 + offset steps, with offset
up to 2^21 − 1. It starts when H0 is read and leaves at most two cycles
exposed before the first data column. From then on, 16 sequence bits per cycle
travel with the values.

For the example header of section 2.5, the bits c(offset + v) for v = 0 to 15,
with bit v of the number holding c(offset + v), are 0x3E62. With offset 0 the
same c_init gives 0x874B.

4.6 Weighting
-------------

Sixteen multipliers weight the values as follows. The shift is arithmetic, so
the rounding is half up.

===============================================  ======  =================
Step                                             Type    Range
===============================================  ======  =================
llr                                              s8      −128 to 127
weight                                           u8      0 to 255
p = llr × weight                                 s16     −32640 to 32385
r = (p + 2) >>> 2                                s14     −8160 to 8096
r negated when the sequence bit is 1             s14     −8160 to 8160
sign-extended to 16 bits for the op              s16     −8160 to 8160
===============================================  ======  =================

Negating after the rounding keeps the case of −128 with sequence bit 1 and
weight 255 exact at +8160. The sum of four weighted values lies within −32640
to 32640 and fits 16 bits.

4.7 Op packing
--------------

op_pack turns each data column into one op. op_data[16v+15:16v] holds weighted
value v in codeword order, op_index holds the data column number (0 to
length−1), op_entry holds the table entry and op_last is 1 on the codeblock's
last column. Ops issue in order. Op n may reach the crossbar only in a cycle
in which the partition is connected to group n[1:0] (section 5.2). op_slot
gives the group that an op registered in the current cycle will reach, so
op_pack loads op n only while op_slot equals n[1:0].

After the last op of a codeblock, at least four cycles without op_valid pass
before op 0 of the next codeblock. Together with the slot rule, op 0 of
consecutive codeblocks are at least 4·⌈n/4⌉ + 4 cycles apart.

An accepted codeblock that is cut short by a lane reset, an overflow, a
realignment or cfg_enable falling ends with exactly one abort marker. The
marker has op_valid 1, op_abort 1, op_last 0 and the codeblock's op_entry, and
op_index and op_data carry no meaning. It follows the codeblock's last issued
op and may go out in any cycle, since no group takes it. A codeblock cut
before its first op still sends its marker. Every accepted codeblock thus ends
with exactly one op with op_last or one abort marker. The marker counts as the
last op for the gap, and each marker pulses evt_abort.

Reorder, descramble and weight never stall. op_pack has an op FIFO of 8 ops,
and the deskew reads a column only when the FIFO has room for every column in
flight.

4.8 Partition latency
---------------------

The partition takes 7 core cycles from the cycle in which the last column
leaves its elastic buffer (the read pointer advances) to op_valid of its op at
the comb_rp port. The cycles cover the elastic read, deskew, reorder,
descramble, weighting, op_pack and the partition's output register. Every
output of comb_rp is driven by a register, and every input from the top is
registered on the top's side.

5 Combining memory
==================

5.1 Soft memory and address map
-------------------------------

The soft memory is sixteen 256 × 256-bit SRAMs (fakeram7_256x256 through the
sram_256x256 wrapper) in four groups of four banks. Each SRAM is single-port.
A word holds 16 running sums of 16 bits. Entry e owns the 256 words {e, index},
so a codeblock holds at most 256 words (4096 values). An op word is placed as
follows.

=============  ==================
Field          Bits
=============  ==================
group          index[1:0]
bank in group  index[3:2]
SRAM row       {e[3:0], index[7:4]}
=============  ==================

5.2 Time-slotted crossbar
-------------------------

A 2-bit slot counter t is cleared by core reset and increases by 1 every
cycle. In cycle t, partition p is connected to group (t + p) mod 4, as the
table below shows.

=======  ===========  ===========  ===========  ===========
t mod 4  Partition 0  Partition 1  Partition 2  Partition 3
=======  ===========  ===========  ===========  ===========
0        group 0      group 1      group 2      group 3
1        group 1      group 2      group 3      group 0
2        group 2      group 3      group 0      group 1
3        group 3      group 0      group 1      group 2
=======  ===========  ===========  ===========  ===========

The ops of each partition pass one port register where they enter the top
(u_core.g_port[p]), which also decodes op_entry for the match table. An op
that the partition registers at the end of cycle t therefore reaches the
crossbar in cycle t + 2. The top drives op_slot of partition p from a
register with the value (t + 2 + p) mod 4 in cycle t, which is the group that
such an op reaches.

In the crossbar cycle the match table decides the op kind and updates
progress (section 5.5), and the op is stored in the group's ingress register
together with its bank read decoded by bank. A partition that streams its
words in order issues one op per cycle without conflict. Each group takes at
most one op per cycle, because one partition is connected to it.

5.3 Group pipeline
------------------

Each group runs the pipeline below. S0 is the cycle in which the op leaves the
ingress register.

=====  ======================================================================
Stage  Action
=====  ======================================================================
S0     a READ_ADD_WRITE op issues the SRAM read of its bank and row, and its
       word is compared with the ops in S1, S2 and S3
S1     the SRAM data arrives, and the old value is taken: the youngest
       in-flight sum on the word (section 5.6), else the SRAM word of a
       READ_ADD_WRITE, else zero. Its bitwise generate and propagate terms
       with the op data are registered.
S2     the carries of each 16-bit lane are resolved from registers (16 lanes
       of wrap-around addition) and the sum is registered
S3     in flight
S4     the sum is written to the SRAM
=====  ======================================================================

The write takes place exactly four cycles after entry. The SRAM read data and
the adder output each pass one AND-OR level on their way to the next
register. Each such select is one-hot and registered in the cycle before, once
for each quarter of the word.

5.4 A bank never sees a read and a write together
-------------------------------------------------

The proof below shows that a single-port bank never receives an op read and an
op write in the same cycle.

1. Group g is connected in cycle c to exactly one partition,
   p = (g − c) mod 4, and again to p in cycle c + 4. An op entering g in
   cycle c + 4 therefore comes from p.
2. Let p's op with index n enter g in cycle c, so n[1:0] = g. It writes bank
   n[3:2] in cycle c + 4.
3. p issues its ops in order, each only while connected to its group. In
   cycles c + 1 to c + 3 it is connected to groups g + 1, g + 2 and g + 3
   (mod 4). If it skips any of these cycles, its next op at c + 4 would be one
   of n + 1 to n + 3, none of which maps to g. The only op that p can send to
   g in cycle c + 4 is therefore op n + 4, after n + 1 to n + 3 went out in
   the cycles between.
4. Op n + 4 uses bank (n[3:2] + 1) mod 4, which differs from n[3:2].
5. If the codeblock ends with one of the ops n to n + 3, the gap of section
   4.7 leaves cycle c + 4 without an op from p. Op 0 of the next codeblock
   comes at least five cycles after the last op. Abort markers and ops
   dropped at the crossbar enter no group.
6. A WRITE op reads nothing.

Each group thus sees at most one op read and one op write per cycle, on
different banks. The drain reads a bank only in a cycle in which neither of
them uses it (section 5.7). Each bank therefore has at most one access per
cycle. It also follows that no op on a word enters its group in the cycle in
which an earlier op writes that word, so the bypass window of section 5.6
covers every op still in flight.

5.5 Op kind and progress
------------------------

For each partition's op in the crossbar cycle, the match table applies the
rules below. Entry e is op_entry and n is op_index.

* The op is dropped, with no SRAM access and no progress change, if e is not
  OPEN, if p is not a contributor of e, or if p has already ended on e. A
  dropped op_last sets ended[p] but not finished[p], as an abort marker does
  (section 6.6).
* Otherwise the op is a WRITE if progress[e][q] ≤ n for every other
  contributor q, and a READ_ADD_WRITE if not.
* progress[e][p] increases by 1 at the end of that cycle.

Ops issue in order from index 0, so each op that passes carries the index
progress[e][p], and progress[e][q] > n means that q's op on word n has already
passed. Ops on one word pass one group, and two of them are at least one cycle
apart, so the later op sees the earlier one's count. The four ops of one cycle
go to four groups and so to four different words. If one of them is q's op
with index m < n, progress[e][q] stays at most n after the update, so
decisions made in the same cycle do not disturb each other.

5.6 Bypass
----------

An op whose word (group, bank and row) matches an op that entered 1 to 3
cycles earlier takes the youngest matching in-flight sum in place of the SRAM
data, and the group turns it into a READ_ADD_WRITE. In S1 the op that entered
one cycle earlier is in S2, and its sum is taken from the adder output. The
ops that entered two and three cycles earlier are in S3 and S4, and their sums
are taken from those registers. No op on the word can enter in the cycle of
the write (section 5.4), and an op that enters later reads the SRAM, which
then holds the written sum. The drain uses the same bypass.

5.7 Drain and scaling
---------------------

Closed entries wait for the drain in closing order, in a queue of 16. The drain
reads words 0 to length−1 of the entry at the head, at most one per cycle, in a
cycle in which the word's bank has no op read and no op write. Otherwise it
waits. If an op on the word is still in flight, the drain takes the youngest
in-flight sum from the group's bypass and needs no bank. Words at or beyond
the entry's furthest progress (the maximum over its contributors) read as
zero.

The drain control and the group that holds the word take the same read
decision in the same cycle, each from registers. Every group registers in the
cycle before whether the one word of the current entry that it can be asked
for next will be in flight, and group 0 does the same for word 0 of every
entry. The bank reads of S0 come decoded from the crossbar, and the writes of
S4 are decoded a stage early. No decision of the drain has to cross the die
and come back within a cycle.

A word read in cycle d is selected in cycle d + 1 from the SRAM data or from
the sum in S2, S3 or S4, and registered in the group. The register is zero in
every other cycle, so in cycle d + 2 the drain control ORs the four groups
into its output register, and the word leaves the drain in cycle d + 3. The
drain moves on to the next entry in the cycle after the last word is read.
The table pops its queue one cycle later than that and only then counts the
entry as drained, so the entry can be released (section 6.7) no earlier than
two cycles after its last read.

Each of the 16 sums of a word is scaled with the gain and shift of the entry's
carrier as follows. The shift is arithmetic, so the rounding is half up.

================================================  ======  ====================
Step                                              Type    Range
================================================  ======  ====================
sum                                               s16     −32768 to 32767
gain                                              u8      0 to 255
prod = sum × gain                                 s24     −8355840 to 8355585
prod + 2^(shift−1), only when shift > 0           s24     −8355840 to 8371969
y = prod >>> shift, shift 0 to 15                 s24     as prod / 2^shift
y saturated to −127 to +127                       s8      −127 to 127
================================================  ======  ====================

Each word takes the gain and shift in force when the drain reads it, so a
write during a drain, or a cfg reset (gain 0), applies from that word on.

The decoder word carries y_v in dec_data[8v+7:8v] for v = 0 to 15. dec_sop
marks word 0 and dec_eop the last word, so a one-word codeblock has both. Every
word of a codeblock carries dec_tag = {carrier, slot, cb_index} and
dec_mask = finished of its entry, the contributors whose every op was
combined, ending with op_last.
At most one word goes out per cycle.

5.8 Decoder credit protocol
---------------------------

The decoder grants space with credits. A dec_credit pulse of one cycle is one
credit. The credit counter has 5 bits (at most 31) and core reset clears it.
dec_valid is 1 only when the counter is above 0, and each cycle the
counter adds the credit and subtracts the word sent. A credit and a word in one
cycle both count. dec_link_up is a registered output. It rises in the first
cycle after core reset in which the counter counts, a fixed number of cycles
after core_rst_n rises, and it falls with core reset. Credits that arrive
while dec_link_up is low are ignored.

The decoder must keep to the following rules:

* it never has more than 31 credits outstanding,
* while dec_link_up is low it discards the words it holds and cancels their
  pending credits, and
* after dec_link_up rises it grants its full depth once (16 in the testbench),
  and then one credit for each word it frees.

A credit granted before dec_link_up rises would be lost, and a grant of full
depth on top of words kept from before a core reset could overflow the
decoder. The rules above avoid both.

6 Match table
=============

6.1 Entries
-----------

The match table has 16 entries. Each holds the fields below.

================  ======  =============================================================
Field             Bits    Meaning
================  ======  =============================================================
state             2       FREE, OPEN, CLOSED (waiting for the drain) or DRAINING
key               19      {carrier[2:0], slot[7:0], cb_index[7:0]}
length_m1         8       length of the codeblock minus 1, from the allocating header
deadline          14      frame-timer tick at which the entry closes at the latest
expected          4       the carrier's expected mask when the entry was allocated
contributors      4       partitions whose header was accepted
finished          4       contributors that sent op_last
ended             4       contributors that sent op_last or an abort marker
progress[p]       4 × 9   ops of partition p that passed the crossbar on this entry
================  ======  =============================================================

Each carrier also has a last-closed key {valid, key[15:0], deadline[13:0]},
where the key is {slot, cb_index}. Core reset clears every valid bit and
returns every entry to FREE.

6.2 Header lookup
-----------------

The table makes one lookup per cycle in a fixed round robin. Cycle t serves
partition t mod 4 if its hdr_req is high. Each lookup sees the table as it
stood at the end of the previous cycle, including the allocation made in that
cycle. Four headers for one new key, raised in the same cycle, therefore share
one entry. The answer (hdr_ack with hdr_accept and hdr_entry) follows the
service cycle by a fixed 1 to 3 cycles, so hdr_req is low again before the
partition's next turn.

A hit is an OPEN entry with the same key. If the header is not dropped
(section 6.3), a hit joins the entry by setting p's contributor bit. A miss
allocates the lowest-numbered FREE entry and sets it OPEN, with the header's
key and length_m1, the deadline of section 6.4, expected set to the carrier's
current mask, contributors set to p alone, finished and ended cleared and all
progress counters at 0. The length of a joining header is not compared with
the entry's.

6.3 Drop reasons
----------------

A header is dropped, answered with hdr_accept 0 and counted, for the reasons
below. They are checked in the order of the table, and only the first reason
that applies is counted.

=====  ======  ========================================================  ============
Order  Reason  Condition                                                 Counter
=====  ======  ========================================================  ============
1      MASK    the carrier is disabled, or p is not in its expected      DROP_MASK
               mask (CARRIER_c)
2      OLD     the carrier's last-closed key is valid and the key is     DROP_OLD
               not newer, ((last − key) mod 2^16) < 2^15
3      LATE    the key's deadline has passed at the lookup. A hit is     DROP_LATE
               judged by its entry's own deadline, a miss by the
               deadline that allocation would give it (section 6.4)
4      DUP     hit, and p is already a contributor                       DROP_DUP
5      FULL    miss, and no entry is FREE                                DROP_FULL
=====  ======  ========================================================  ============

OLD is checked ahead of a hit, and this loses no contributor. A carrier's
codeblocks arrive in key order on every link, so a key can close by completion
only after every expected contributor has sent all earlier headers. A key that
closes by deadline has a deadline no earlier than those of lower keys, which
are then LATE anyway.

6.4 Deadline and frame timer
----------------------------

The frame-timer count now[13:0] loads ft_time[13:0] two cycles after every
cycle with ft_strobe 1. The pins are first registered in a port stage beside
them on the south edge, and the count loads from that stage in the next
cycle. Core reset clears the strobe stage and the count. Slot s starts at
tick 64s, so the 14-bit count covers 256 slots. The deadline of a key is

::

   deadline = (64 · slot + budget[carrier]) mod 2^14

computed at allocation with the carrier's current budget (up to 4095 ticks).
A deadline has passed when ((now − deadline) mod 2^14) < 2^13. The comparison
thus reports a deadline as passed for the 2^13 ticks (128 slots) after it and
as pending for the 2^13 ticks before it. The table evaluates it for every
OPEN entry in every cycle, and for every valid last-closed key often enough
that no key misses the window.

A strobe that carries tick t in cycle c makes now equal t from cycle c + 2,
and an entry whose deadline is t closes by deadline in cycle c + 3 at the
earliest, one cycle later than without the port stage. That cycle (0.68 ns)
is far below one tick, so every budget in ticks keeps its meaning.

6.5 Last-closed key
-------------------

When an entry of carrier c closes, by completion or by deadline, its key
becomes the carrier's last-closed key, together with its deadline, if the
last-closed key is not valid or the new key is newer, and valid is set.
valid clears once the deadline of the last-closed key has passed.

Every key of the carrier that is not newer than the last-closed key has a slot
no later than its slot and so a deadline no later than its deadline. Once the
last-closed deadline has passed, such a key is dropped as LATE, and the
last-closed key is no longer needed. Clearing it keeps a pause of the carrier
or the wrap of the slot number from leaving the carrier's headers dropped as
OLD for good.

6.6 Op handling and end tracking
--------------------------------

In the crossbar cycle (section 5.5), an op with op_last from contributor p that
passes the table sets finished[p] and ended[p]. An op_last that the table drops
sets ended[p] only, as an abort marker from p does. The marker makes no SRAM
access, leaves progress unchanged and is counted in the abort field of
RP_EVENTS_p. ended[p] is set even when the entry is no longer OPEN, so that
reuse of the entry waits for it. finished therefore holds the contributors
whose every op was combined, and it does not change after the close. Ops and
markers from a partition that is not a contributor of the entry change
nothing.

6.7 Closing and reuse
---------------------

An OPEN entry closes at the end of the cycle in which ended holds every bit of
expected, or in which its deadline has passed. Ops handled in that cycle still
see the entry OPEN, and closing stops the entry's later ops at the crossbar.
The closing is counted as below, by the first row that applies.

===============  =====================================================================
Counter          Closing
===============  =====================================================================
CLOSED_COMPLETE  every expected contributor has finished, even if the deadline passes
                 in the same cycle
CLOSED_DEADLINE  the deadline has passed
neither          every expected contributor has ended, at least one by an abort marker
===============  =====================================================================

Closed entries join the drain queue in closing order, and entries that close
in the same cycle join in ascending entry number. The entry at the head of the
queue is DRAINING. An entry becomes FREE when the drain has read all its words
and every contributor has ended, by op_last or by an abort marker. Because
every accepted codeblock ends exactly once, an entry is never reused while one
of its contributors can still send an op for it.

7 Resets
========

7.1 Reset inputs
----------------

Every clock domain has its own active-low reset pin: core_rst_n, cfg_rst_n and
lane0_rst_n to lane15_rst_n. Each pin may be asserted and released at any time.
A reset_sync of two flops brings it into its domain, and the synchronized
reset asserts within two clock cycles of the pin going low. Every functional
register uses a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset, so each clock must run while its reset is low. A lane clock
runs for at least 8 cycles while its reset is low. In shift mode a reset_sync
passes its pin straight through.

comb_rp's core_rst_n is driven by a register in comb_top, which re-registers
the top's synchronized core reset once for each partition, and the partition
synchronizes it again with its own reset_sync. The top's core logic takes the
synchronized core reset through a second reset_sync and one register. Both
levels therefore enter and leave core reset in the same cycles, five cycles
after the pin, for a pulse of any width. In shift mode both reset_syncs pass
their input through, and both levels follow the pin one cycle later.

7.2 Reset of one domain alone
-----------------------------

Each domain can be reset while the others run. The table below gives the
effect of each.

=======  =================================================  ==============================================
Reset    Returns to reset values                            Effect on traffic
=======  =================================================  ==============================================
core     all core-domain state of both levels: partition    open codeblocks are lost, dec_link_up falls,
         core sides, slot counter, match table, groups,     and the decoder discards what it holds
         drain, credit counter, counters and frame-timer    (section 5.8). Settings are kept.
         count. Every elastic buffer is cleared
         (section 7.3).
cfg      AXI slave and register file: rp_enable 0, every    counters are kept, and the AXI port accepts
         carrier disabled with mask, budget, gain and       nothing during the reset. Each partition sees
         shift 0                                            cfg_enable 0 and discards its link, and an
                                                            accepted codeblock in progress ends with an
                                                            abort marker. A header waiting for its answer
                                                            is dropped as MASK.
lane N   both sides of that lane's elastic buffer           the partition's deskew empties all four buffers
                                                            until all four lanes run, then searches again.
                                                            An accepted codeblock in progress ends with an
                                                            abort marker.
=======  =================================================  ==============================================

7.3 Elastic buffer as one reset unit
------------------------------------

Each elastic buffer is one reset unit. The lane reset is synchronized into
core_clk and the core reset into the lane clock, and either one clears both
pointers and both pointer synchronizers. The write side writes nothing until
the core side has left reset, which it learns through a ready bit synchronized
back to the lane clock. Neither side can therefore meet a pointer from before
the other side's reset.

7.4 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset, as listed
below. Each port accepts a transfer in the first cycle after that logic has
left reset.

==============================  ==============================================================
Port                            Behaviour
==============================  ==============================================================
lane<N>_valid, lane<N>_data     words are dropped, not written, while the lane side or the
                                core side of the buffer is in reset
s_axi_*                         awready, wready and arready are low during cfg reset
dec_credit                      ignored while dec_link_up is low
hdr_* and op_* (internal)       the top ignores partition requests during core reset
ft_strobe, ft_time              ignored during core reset
==============================  ==============================================================

8 Latency and rate budget
=========================

8.1 Latency
-----------

Latency runs from the last soft value of the last contributor leaving its
elastic buffer to dec_valid of the codeblock's first word at the decoder port.
The budget below holds without contention for every length from 1 to 256
columns.

==================================================================  ============
Step                                                                Core cycles
==================================================================  ============
partition (section 4.8)                                             7
jump-ahead exposed (a codeblock after an idle link)                 0 to 2
wait for the crossbar slot                                          0 to 3
port register at the top                                            1
crossbar, op kind, progress update and group ingress register       1
op entry and entry close                                            1
drain read of word 0 and the group's drain register                 2
transfer to the drain output register                               1
scaling and saturation                                              2
decoder port register                                               1
total                                                               16 to 21
==================================================================  ============

The limit is 21 cycles. The worst case, with both waits at their maximum,
equals the limit. The testbench's latency run checks the limit on the RTL (section 8.2). The
header lookup has no row of its own, because it overlaps the data path. To
stay hidden for a one-column codeblock, hdr_ack must reach the partition
within 8 cycles of H1 leaving its elastic buffer.

8.2 Rates
---------

The rates of the block are listed below.

============================================  ==================================
Path                                          Rate
============================================  ==================================
one full lane group                           12.5 G values/s
one partition at W = 16                       23.6 G values/s
crossbar, four groups                         4 ops per cycle, 94.4 G values/s
drain to the decoder                          1 word per cycle, 23.6 G values/s
============================================  ==================================

With all four links at full rate, the ops of a codeblock of n columns arrive
at up to 4 × 12.5 · n/(n+2) G values/s. The drain sends one word for the k
ops that the k contributors of a codeblock send on it. The drain keeps up
only while the average k is at least 2.12 · n/(n+2), which is 2.10 for 256
columns. With one contributor per codeblock on every link, the drain limits
the total, the table fills and headers are dropped as FULL. The drain's rate
falls further while its banks are busy with ops.

The testbench reports the rates as below. Their measured values are given in
the runs table.

===========================================  ======================================  ============
Figure                                       Meaning                                 Goal
===========================================  ======================================  ============
``FIGURE link_gvalues X``                    link values accepted by the lowest      ≥ 12.45
                                             partition in the sustained workload,
                                             header columns included (G values/s)
``FIGURE backlog_gvalues X``                 rate at which a partition empties a     23.6 at
                                             backlog, W values per core cycle        W = 16
``FIGURE latency_cycles N``                  worst latency in the latency run        ≤ 21
===========================================  ======================================  ============

9 Area and pin budget
=====================

9.1 Pins
--------

The pins of comb_top, counted from its port list, are placed by edge as below.
The partition column takes the west 75.8 um of the north and south edges, so
the pins of those edges use the remaining 209.7 um.

=====  ====  =====================================================  ==========  ==============
Edge   Pins  Ports                                                  Span (um)   Pitch (um)
=====  ====  =====================================================  ==========  ==============
west   560   16 lanes × (clk, rst_n, valid, data[31:0])             4 × 113.5   0.81
east   156   decoder port (128 data, 19 tag, 4 mask, 5 control)     572.4       3.7
north  108   cfg_clk, cfg_rst_n and the AXI4-Lite slave (106)       209.7       1.9
south  94    core_clk, core_rst_n, ft_strobe, ft_time[13:0],        209.7       2.2
             scan_clk, scan_mode, scan_en, scan_in[36:0],
             scan_out[36:0]
total  918
=====  ====  =====================================================  ==========  ==============

The lane pins of partition p lie along that partition's 113.5 um, directly west
of its own lane pins. The pins of comb_rp are placed as below, with none on
its north and south edges.

=====  ====  =====================================================  ==========  ==============
Edge   Pins  Ports                                                  Span (um)   Pitch (um)
=====  ====  =====================================================  ==========  ==============
west   140   4 lanes × (clk, rst_n, valid, data[31:0])              113.5       0.81
east   333   core_clk, core_rst_n, hdr_* (34), op_* (273),          113.5       0.34
             evt_* (4), cfg_enable, scan_clk, scan_mode, scan_en,
             scan_in[7:0], scan_out[7:0]
total  473
=====  ====  =====================================================  ==========  ==============

West and east pins use the horizontal layers M4 (48 nm pitch) and M6 (64 nm
pitch). The densest edge, the partition's east edge, leaves about 7 M4 tracks
per pin. North and south pins use M5 and M7.

9.2 Area
--------

The area budget below gives the plan's estimates beside the figures of the
first synthesis and floorplan (runs table). The floorplan script derives the
outlines from the synthesized cell area.

=============================================  ==========================  ============================
Item                                           Plan estimate               First synthesis, floorplan
=============================================  ==========================  ============================
comb_rp cells                                  63,000                      30,719
comb_top own cells, SRAMs included             38,000                      49,604
comb_rp cell area, scan flops counted          7,899 um²                   5,697 um²
comb_rp outline at 68 % utilization            88 × 132 um                 75.84 × 113.472 um
channel between partitions                     at most 12 um               9.65 um
SRAM, fakeram7_256x256                         33.25 × 84 um = 2,793 um²   same
die                                            290 × 580 um                285.552 × 572.400 um
=============================================  ==========================  ============================

The outline is set by the column of four partitions behind the 560 west pins
and by the 2:1 shape, not by the top's cell area. With the smaller
partitions the column leaves the north-west corner of the die to the top's
logic. RTL freeze is declared at commit 8bd2b7a, and the outline is fixed
there at 285.552 x 572.4 um for comb_top (ratio 2.00) and 75.84 x
113.472 um for comb_rp. After freeze an RTL change needs a reason from a
report, a review finding or a failing test. Two such changes were made. The
first, at commit 0923abb, builds the selects of clock_mux and reset_sync from
library cells (section 1.4), on the top's crossing report and on flat
timing. The second adds the frame timer's port stage (section 6.4), on the
top's sign-off report at the layouts of commit cf88407, where setup at SS
missed by 30.2 ps on the ft_* inputs, registered 400 um from their pins.

Release 1.1 changes the partition once more, after hand-off, by a functional
ECO on the routed partition of release 1.0. In release 1.0 evt_overflow
pulsed for every word dropped at a full buffer, while the Furka-COMB
Interface, section 3.5, gives one pulse for each overflow that makes the
deskew discard the group. Software that counts discards read too many. The
pulse now comes from an overflow while no overflow discard is pending
(section 4.2). The ECO added one gate on the routed partition of release 1.0
(run record Release 1.1 ECO).

Release 1.2 changes both levels on three failing bench cases: the stale rule
of the deskew search (section 4.2, with the depth of section 3.4), the core
reset timing of both levels (section 7.1) and the LATE test of a joining
header (section 6.3). Both levels are laid out again from the sources, with
the outlines fixed at freeze, and the pins on the same sides (run record
Release 1.2).

Release 1.3 changes the partition on two failing bench cases of the deskew
search: which headers the stale rule drops, and the H0 column after a failed
SYNC or seq check (section 4.2). Both levels are laid out again from the
sources in the same way (run record Release 1.3).

Release 1.4 changes the partition's deskew search on a failing bench case: a
data word that carries SYNC on one lane, with a count that read as later than
the next header's, made the search drop that header's copies on the other
lanes. The candidates, drop rules and probes of section 4.2 replace the rule
of the latest count, with the depth of section 3.4. Both levels are laid out
again from the sources (run record Release 1.4).

Release 1.5 changes the partition's deskew search again, on two failing bench
cases and a budget that exceeded the buffer: a header whose copy on one lane
lacked SYNC lost the two codeblocks after it, lane 0's H1 in slot 0xB5 was
aligned on as a header, and section 3.4 counted 33.1 words. The rules of
section 4.2 and the budget of section 3.4 state the change, and lane_rx gives
the deskew a flag for a full buffer. Both levels are laid out again from the
sources (run record Release 1.5).

10 Clocking
===========

core_clk enters on the south edge, and one tree covers both levels. The
insertion delay is at most 650 ps and the skew at most 120 ps across both
levels, checked flat. The insertion budget is split as below.

=============================================  ===========
Segment                                        Insertion
=============================================  ===========
core_clk pin to each partition's core_clk pin  300 ps
inside comb_rp, pin to every leaf              250 ps
total at a partition leaf                      550 ps
limit                                          650 ps
=============================================  ===========

In shift, a partition's registers take scan_clk at its scan_clk pin, which
reaches them through a longer path than the core_clk pin. Its registers that
drive the core_clk outputs see core_clk 168.2 ps and scan_clk 208.7 ps after
the pin at SS in the partition's final layout, each pin driven by a BUFx8 as
in the top. The top's flow delays scan_clk at each scan_clk pin in three
steps. After the clock tree and on global routes the pin is set by that
difference against the partition's core_clk pin, 30 ps early. On the routed
and extracted top the delay is finished so that the partition's output
registers shift with the top's registers that take their outputs, half the
5 % early and late derates of the two clock paths later, which splits the
hold margin between the paths out of and into the partition. The flow's
shift scenes time the partition with its func view, from the core_clk pin,
because the flow's timer could not take a second view of one cell in other
scenes without mixing the two. The sign-off command also takes one Liberty
view of a hardened block for each corner. Release 1.0's configuration of
the top therefore timed shift with the func view, and flat timing of both
levels was the check of shift timing across the boundary. From release 1.1
the top's configuration gives the shift mode corners of its own, whose view
of the partition is the shift view. It then finds the lane inputs that the
tester holds in shift 10.1 ps short of hold at FF, against a budget that
counts from the top's own registers, while flat timing of both levels
passes them by 0.25 ps (run record Release 1.1 ECO, section 8).

The top's own leaves are balanced to the partitions' leaves. The SRAM clock
pins are clocked about 60 ps early on leaf nets of their own. That covers the
SRAM's input hold of 50 ps (55 ps with the 10 % derate of its typical-only
view) without buffer chains, and it gives the read path (218 ps from clock to
data) the time that the write path does not need.

Each lane tree has at most 380 ps insertion from the partition pin and at most
60 ps skew. Lane data changes 450 ps after its clock edge at the pin, so the
lane tree's insertion leaves at least 70 ps of hold margin before the flop's
own hold time and the 8 ps uncertainty.

Each of the 32 Gray buses keeps every bit within 600 ps from its launch flop to
its first synchronizer flop, and its bits within 150 ps of each other, at both
corners. The 600 ps bound is a max-delay constraint that ignores clock latency,
and hold is not checked on these paths. Each synchronizer is placed beside its
launch register to hold the skew.

Setup uncertainty is 20 ps on core_clk, 40 ps on cfg_clk and the lane clocks
and 150 ps on scan_clk. Hold uncertainty is 8 ps. Cell and net delays are
derated by 5 % early and late, and the typical-only SRAM view by 10 %. Timing
is checked at the SS corner (0.63 V, 100 °C) with OCV, and hold also at the FF
corner. SLVT cells are at most 25 % of all cells, and LVT is unrestricted.

11 Power
========

Static IR drop is limited to 3 % per rail in total. The limit is split as
2.0 % for comb_top and 1.0 % for comb_rp, because the drops of the two levels
add. The analysis counts 3 mW for each SRAM, 48 mW for all sixteen. The power
of the logic comes from the activity of the sustained workload, and its value
is given in the runs table.

The top's grid uses M8 and M9, and each rail is fed at bump sites on a 50 um
pitch. Partitions route up to M6 and the top up to M7. The grid is derived in
section 12.1.

12 Floorplan
============

The floorplan is below, with the sizes that the floorplan scripts derive
from the first synthesis. The outline was fixed at RTL freeze (section 9.2).

======================================  ==========================================================
Region                                  Place and size
======================================  ==========================================================
die                                     285.552 × 572.400 um, twice as tall as wide
partitions                              west edge, 75.84 × 113.472 um each at 68 % start
                                        utilization, u_rp0 at the south, channels of 9.65 um
crossbar and match table                a 20 um spine east of the partitions, the match table at
                                        mid height
SRAMs                                   four columns of four, unrotated (R0 or MY) so that their
                                        M4 supply pins stay horizontal, pins facing two logic
                                        channels. Groups 0 and 1 face the western channel and
                                        groups 2 and 3 the eastern one, each group a 2 × 2 block.
drain and decoder port                  east strip
AXI registers                           north end of the spine, beside the AXI pins
frame timer, clock root, resets, scan   south end: the frame timer's port stage and the clock muxes
                                        fixed beside their pins, the time count placed near the
                                        match table that reads it
======================================  ==========================================================

12.1 Supply grid of the top
---------------------------

The grid is sized from the current that each region draws at the power of the
top's sign-off run at the layouts of commit cf88407 (197.1 mW), at the
typical supply of 0.7 V at which the drop is analysed. The currents are
listed below.

==============================  ========  ==========  ===========  ==============
Load                            Power     Current     Area         Density
==============================  ========  ==========  ===========  ==============
comb_rp, each of four           14.3 mW   20.4 mA     8,606 um²    2.37 µA/um²
SRAM group of four              12.0 mW   17.1 mA     11,172 um²   1.53 µA/um²
top logic, spine and strips     92.1 mW   131.5 mA    84,338 um²   1.56 µA/um²
block                           197.1 mW  281.6 mA    163,450 um²  1.72 µA/um²
==============================  ========  ==========  ===========  ==============

The partitions draw the densest current, so a 50 × 50 um bump cell over a
partition carries 5.9 mA, against 5.1 mA for the average VDD bump. The top's
share of the drop is 2.0 % of 0.7 V, 14.0 mV, and it is split over the
segments of the path as below.

=========================================  =======
Segment                                    Budget
=========================================  =======
bump to its M9 strap                       0
M9 and M8 mesh, laterally to the bump      7.0 mV
M7 between two M8 straps                   1.5 mV
vias V8, V7 and V6 at the strap crossings  1.0 mV
M6 and M5 to the cell, SRAM and partition  1.5 mV
pins
reserve                                    3.0 mV
=========================================  =======

The kit gives 0.401 Ω per square on M7, M8 and M9, 8.2 Ω per cut of V6 and
V7 and 6.3 Ω per cut of V8. Per rail, a mesh of straps of width w at pitch p
acts as a sheet of ρp/w along the straps. Fed at points on a square lattice
of pitch a, a sheet R with uniform current density J drops at most about

::

   V = (J · a² · R / 2π) · (ln(a / r) + 0.6)

where r is half the bump's size (8 um). The first grid, with straps of
1.6 um every 43.2 um on M8 and every 50 um on M9, gives about 11 Ω per
square in both directions and 27 mV at the partitions' density, and its
M7 straps add 8.8 mV over 43.2 um between M8 straps, in line with the
43.5 mV that the sign-off run read there. M8 and M9 carry nothing but
power, so both are widened to their largest width of 2.0 um and set every
10.8 um (M8) and 10 um (M9) for each rail, with the other rail half a pitch
away. The sheet falls to 2.2 Ω per square along M8 and 2.0 Ω per square
along M9, and the mesh drop to about 4.8 mV. The M7 straps stay 0.544 um
wide every 21.6 um, since M7 also carries the top's signals. Each then
carries the current of a 21.6 um column over 10.8 um between M8 straps of
one rail and drops 0.6 mV. On a 10 um M9 pitch every fifth strap of a rail
lies under a bump column, so the bump plan is the same as before.

A trial of this grid on the routed top of commit cf88407, judged by the
sign-off command's drop check (run ir_B in the run record comb_top Supply Grid), gave
VDD 1.27 % (8.9 mV, at a clock buffer of the east strip) and VSS 1.16 %
(8.2 mV, at an SRAM clock buffer). The partitions' supply pins then drop
0.1 to 0.3 mV, against 43.5 mV before. M7 straps every 10.8 um lowered
the drop only to VDD 1.15 % and VSS 1.01 % in a second trial (ir_A), so M7
keeps its tracks for signals. The whole sign-off run of the rebuilt top at
commit 7e0182b read VDD 1.51 % (10.6 mV) and VSS 1.58 % (11.1 mV), worst at
the middle of two partitions, within the 2.0 % share.

13 Verification
===============

The reference model in model/ and the self-checking testbench are written
from this specification. The testbench runs are listed below.

=============  ========================================================================
Run            Checks
=============  ========================================================================
workload       all 16 lanes at full rate, every output against the model
latency        lengths 1 to 4 and an isolated codeblock at the worst slot phase
deskew         start in mid-traffic, 16 words of skew, lane clocks offset by 100 ppm,
               an overflow at each step of reading a bad header, and the search
               restarted 64 times in partition 3 (skews 10, 8, 2 and 2 words,
               codeblocks of 31 columns back to back) by a lane reset or an
               rp_enable toggle swept across two codeblocks (+test=restart
               alone), and 42 lane resets in partition 2 with its lanes 1 to 3
               words apart and codeblocks of 40 columns, which only the stale
               rule of section 4.2 passes without overflow (+test=restart_stale),
               restarts in partition 1 with one lane 4 words ahead of the others
               and codeblocks of 14 columns (+test=restart_lead), and 68
               rp_enable toggles in partition 1 with lane 0 twelve words late and
               codeblocks of 27 to 31 columns, after which every codeblock that
               starts 20 cycles after the write is combined (+test=restart_late).
               From release 1.4 also 28 rp_enable toggles in partition 2 (skews
               0, 5, 10 and 3 words, codeblocks of 40 columns), each followed by
               a data word carrying SYNC on one lane with a count 1 to 7 ahead
               of the next seq, after which the next three codeblocks are
               combined without overflow (+test=sync_false), six rp_enable
               toggles in partition 0 with lane 2 twelve words early and then
               twelve words late, codeblocks of 10 to 14 columns, where the
               flush pops a header that other lanes still hold
               (+test=restart_flushed), and five toggles in partition 0 with
               one lane 16 words ahead of the others, each followed by a data
               word carrying SYNC on a late lane 24 or 14 words in front of the
               next header (+test=sync_far). From release 1.5 also three toggles
               in partition 3 with lane 0 sixteen words early, each with a data
               word carrying SYNC 34 to 36 words in front of a late lane's copy
               of the next header, the longest conflict hold that the link can
               give (+test=sync_depth). After each toggle every codeblock that
               starts after the restart is combined without overflow
contention     four partitions in lockstep, pairs one slot apart, four headers for
               one new key in one cycle, contributors far behind on every entry
arith          weighting, descrambling and scaling corners, including −128 with
               sequence bit 1 and weight 255
errors         bad headers, every drop reason, duplicates and late contributors after
               many closed keys, a duplicate still streaming when its entry is
               reused, slot-number wrap. From release 1.1 also the exact number of
               evt_overflow pulses for a long overfill of one lane, overflows of four
               lanes in one cycle, a second overflow during a discard, and an
               overfill in partitions 0 and 3 at once, with 65 words dropped on one
               lane. From release 1.2 also a header that joins its entry after the
               carrier's budget is lowered to 0 (+test=late_join alone). From
               release 1.3 also an H0 lacking SYNC on a lane 16 words late, each
               lane in turn, after which the next codeblock is combined without
               overflow (+test=sync_late). From release 1.5 also 20 rp_enable
               toggles in partition 1 (skews 0, 5, 10 and 3 words) before
               codeblocks with seq 14, 15 and 0 of 6 to 14 columns whose H0 of
               seq 14 lacks SYNC on one lane, after which seq 15 and 0 are
               combined without overflow, four failed checks followed by a data
               word carrying SYNC 8 or 9 counts ahead (+test=sync_lone), and
               partition 2 alone in slot 0xB5 with cb_index 0xE0 to 0xEF and the
               second H0 lacking SYNC on one lane, each lane in turn, after which
               only that codeblock is lost (+test=sync_slot)
reset_lane     each lane reset alone in mid-traffic, with an access in the first cycle
               after it, and each lane reset cutting an accepted codeblock. From
               release 1.1 also an overflow in the first cycle after a lane reset
               ends, counted exactly. From release 1.2 also a lane reset followed by
               a pause of the links, after which every codeblock is combined
               (+test=reset_pause alone)
reset_core     core reset alone in mid-traffic, credits around dec_link_up. From
               release 1.2 also pulses of one and two cycles aimed at a pending
               header request of each partition, after which busy_entries returns
               to 0 (+test=core_request alone)
reset_cfg      cfg reset alone in mid-traffic
axi            register map, access rules and collisions
backpressure   decoder credits withheld and granted
scan           combining and resets on scan_clk in shift, with the functional clock
               pins running
=============  ========================================================================

The combining protocol is model-checked by two Murphi models in model/murphi.
One covers the messages between partitions, match table and drain, and the
other the group pipeline cycle by cycle. Their findings, the decisions they
required and what each model leaves out are recorded there.
