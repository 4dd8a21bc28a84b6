.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and access ordering
.. ----------------------------------------------------------------------------

====================
Furka-COMB Interface
====================

1 Block
=======

comb_top is the block that the chip instantiates. It holds four hardened
comb_rp partitions, u_rp0 to u_rp3, each behind its own four lanes on the west
edge. Every functional output of both levels is driven directly by a register.
Behaviour is defined in the Furka-COMB Specification, which this document
cites by section.

2 comb_top ports
================

2.1 West edge
-------------

The west edge carries the 16 lanes. Lane N (N = 0 to 15) belongs to partition
N/4 as its local lane N mod 4.

=============  ===  =====  ===========  ==============================================
Port           Dir  Width  Clock        Meaning
=============  ===  =====  ===========  ==============================================
lane<N>_clk    in   1      own          recovered lane clock, 781.25 MHz ± 100 ppm
lane<N>_rst_n  in   1      async        lane reset, active low
lane<N>_valid  in   1      lane<N>_clk  1 for a valid word, 0 for an idle word
lane<N>_data   in   32     lane<N>_clk  link word (specification, section 2)
=============  ===  =====  ===========  ==============================================

2.2 East edge
-------------

The east edge carries the decoder port. The credit protocol is in the
specification, section 5.8.

===========  ===  =====  ========  ===========================================================
Port         Dir  Width  Clock     Meaning
===========  ===  =====  ========  ===========================================================
dec_valid    out  1      core_clk  a word is sent in this cycle
dec_data     out  128    core_clk  16 scaled values, value v in [8v+7:8v], signed
dec_sop      out  1      core_clk  word 0 of a codeblock
dec_eop      out  1      core_clk  last word of a codeblock
dec_tag      out  19     core_clk  {carrier[2:0], slot[7:0], cb_index[7:0]}
dec_mask     out  4      core_clk  partitions whose every op was combined, ending with op_last
dec_link_up  out  1      core_clk  the credit counter counts, credits are accepted
dec_credit   in   1      core_clk  one credit in each cycle in which it is 1
===========  ===  =====  ========  ===========================================================

dec_data, dec_sop, dec_eop, dec_tag and dec_mask are valid in cycles with
dec_valid 1. dec_tag and dec_mask are the same on every word of a codeblock.

2.3 North edge
--------------

The north edge carries the AXI4-Lite slave (no AxPROT) and its clock and
reset.

=============  ===  =====  ========  ====================================================
Port           Dir  Width  Clock     Meaning
=============  ===  =====  ========  ====================================================
cfg_clk        in   1      own       737.28 MHz, core_clk divided by 2, same edge origin
cfg_rst_n      in   1      async     register file reset, active low
s_axi_awaddr   in   12     cfg_clk   write byte address
s_axi_awvalid  in   1      cfg_clk   write address valid
s_axi_awready  out  1      cfg_clk   write address accepted
s_axi_wdata    in   32     cfg_clk   write data
s_axi_wstrb    in   4      cfg_clk   byte enables, used by RW registers
s_axi_wvalid   in   1      cfg_clk   write data valid
s_axi_wready   out  1      cfg_clk   write data accepted
s_axi_bresp    out  2      cfg_clk   always 0 (OKAY)
s_axi_bvalid   out  1      cfg_clk   write response valid
s_axi_bready   in   1      cfg_clk   write response accepted
s_axi_araddr   in   12     cfg_clk   read byte address
s_axi_arvalid  in   1      cfg_clk   read address valid
s_axi_arready  out  1      cfg_clk   read address accepted
s_axi_rdata    out  32     cfg_clk   read data
s_axi_rresp    out  2      cfg_clk   always 0 (OKAY)
s_axi_rvalid   out  1      cfg_clk   read data valid
s_axi_rready   in   1      cfg_clk   read data accepted
=============  ===  =====  ========  ====================================================

2.4 South edge
--------------

The south edge carries the core clock and reset, the frame timer and the scan
ports.

==========  ===  =====  ========  ===========================================================
Port        Dir  Width  Clock     Meaning
==========  ===  =====  ========  ===========================================================
core_clk    in   1      own       1474.56 MHz
core_rst_n  in   1      async     core reset of both levels, active low
ft_strobe   in   1      core_clk  load ft_time into the frame-timer count, which takes it two cycles later
ft_time     in   14     core_clk  frame time in ticks, slot s starting at tick 64s
scan_clk    in   1      own       200 MHz, shift mode only
scan_mode   in   1      static    1 in shift, 0 in func
scan_en     in   1      scan_clk  shift enable, 0 in func
scan_in     in   37     scan_clk  chain inputs, assigned as in the table below
scan_out    out  37     scan_clk  chain outputs, assigned as scan_in, 0 until stitched
==========  ===  =====  ========  ===========================================================

The scan chains are assigned to the bits of scan_in and scan_out as below.

=========  ======================================================================
Bits       Chains
=========  ======================================================================
[8p+7:8p]  partition u_rp<p>, passed straight to its scan_in[7:0] and scan_out[7:0]
[35:32]    comb_top core_clk chains
[36]       comb_top cfg_clk chain
=========  ======================================================================

2.5 Port timing
---------------

The functional-mode budgets of the comb_top ports are below. Chip-synchronous
budgets count from the mean arrival of the clock, and lane budgets from the
lane clock's edge at its own pin, because data and recovered clock arrive
together.

=================================  ================  ============  ============
Ports                              Clock             Input (ps)    Output (ps)
=================================  ================  ============  ============
lane<N>_valid, lane<N>_data        lane<N>_clk pin   450 min and
                                                     max
dec_credit                         core_clk          max 270,
                                                     min 0
dec_* outputs                      core_clk                        max 270,
                                                                   min 0
ft_strobe, ft_time                 core_clk          max 340,
                                                     min 0
s_axi_* inputs and outputs         cfg_clk           max 740,      max 740,
                                                     min 0         min 0
=================================  ================  ============  ============

Every input is driven by a BUFx4_ASAP7_75t_L, and every output drives 10 fF.
The reset pins are asynchronous and reach only their reset synchronizers. The
scan ports are timed on scan_clk by the shift-mode constraints. The budgets of
the comb_rp ports are derived in the partition port budgets document.

3 comb_rp ports
===============

3.1 West edge
-------------

The west edge of comb_rp carries its four lanes, n = 0 to 3, which are the
block's lanes 4p + n for partition p.

=============  ===  =====  ===========  ===========================================
Port           Dir  Width  Clock        Meaning
=============  ===  =====  ===========  ===========================================
lane<n>_clk    in   1      own          lane clock
lane<n>_rst_n  in   1      async        lane reset, active low
lane<n>_valid  in   1      lane<n>_clk  1 for a valid word
lane<n>_data   in   32     lane<n>_clk  link word
=============  ===  =====  ===========  ===========================================

3.2 East edge
-------------

Every other port of comb_rp is on its east edge, as listed below. Inputs from
the top come from registers in comb_top.

=============  ===  =====  ========  ===============================================================
Port           Dir  Width  Clock     Meaning
=============  ===  =====  ========  ===============================================================
core_clk       in   1      own       core clock
core_rst_n     in   1      core_clk  core reset, active low, driven by a register in comb_top
hdr_req        out  1      core_clk  header request, held with its fields until hdr_ack
hdr_carrier    out  3      core_clk  carrier of the requested key
hdr_slot       out  8      core_clk  slot of the requested key
hdr_cb_index   out  8      core_clk  codeblock index of the requested key
hdr_length_m1  out  8      core_clk  length minus 1 of the codeblock
hdr_ack        in   1      core_clk  one-cycle answer pulse
hdr_accept     in   1      core_clk  with hdr_ack, 1 for joined or allocated, 0 for dropped
hdr_entry      in   4      core_clk  with hdr_ack and hdr_accept 1, the entry
op_valid       out  1      core_clk  an op or an abort marker is valid
op_entry       out  4      core_clk  table entry of the codeblock
op_index       out  8      core_clk  data column (word) index, 0 to length−1
op_last        out  1      core_clk  last word of the codeblock
op_abort       out  1      core_clk  abort marker, no data
op_data        out  256    core_clk  16 weighted values, value v in [16v+15:16v], signed
op_slot        in   2      core_clk  group that an op registered in this cycle reaches
evt_overflow   out  1      core_clk  pulse, an elastic buffer of this partition overflowed
evt_realign    out  1      core_clk  pulse, the deskew lost alignment at a header position
evt_hdr_bad    out  1      core_clk  pulse, a bad header
evt_abort      out  1      core_clk  pulse, an abort marker was sent
cfg_enable     in   1      core_clk  CTRL.rp_enable bit of this partition
scan_clk       in   1      own       scan clock
scan_mode      in   1      static    1 in shift
scan_en        in   1      scan_clk  shift enable
scan_in        in   8      scan_clk  chains 0 to 3 core_clk, chains 4 to 7 lane0_clk to lane3_clk
scan_out       out  8      scan_clk  chain outputs, 0 until the chains are stitched
=============  ===  =====  ========  ===============================================================

3.3 Header request
------------------

The header handshake follows the rules below.

* The partition raises hdr_req with hdr_carrier, hdr_slot, hdr_cb_index and
  hdr_length_m1, and holds all of them up to and including the cycle of
  hdr_ack. It lowers hdr_req in the cycle after hdr_ack.
* Each partition has at most one request outstanding.
* The top serves partition p only in a cycle with t mod 4 = p, where t is the
  slot counter (specification, section 6.2).
* hdr_ack is a one-cycle pulse a fixed 1 to 3 cycles after the service cycle.
  hdr_accept and hdr_entry are valid with it.
* An accepted codeblock ends with exactly one op with op_last or one abort
  marker. A dropped codeblock sends no op.

3.4 Op port
-----------

An op is valid in a cycle with op_valid 1. A data op has op_abort 0. The
partition may register it only at the end of a cycle in which op_slot equals
op_index[1:0], because op_slot gives the group that such an op reaches at the
crossbar two cycles later, after the top's port register. An abort marker has op_abort 1 and op_last 0, carries the codeblock's
op_entry and may be valid in any cycle. Its op_index and op_data have no
meaning. After the last op of a codeblock, data op or abort marker, op_valid
stays 0 for at least four cycles before op 0 of the next codeblock. The rules
are in the specification, section 4.7.

3.5 Events and settings
-----------------------

Each evt_* output is a one-cycle pulse for each event, as below.

============  ===============================================================================
Event         Pulses once for
============  ===============================================================================
evt_overflow  each overflow that makes the deskew discard the group. Words dropped before
              the discard has emptied the four buffers add no pulse.
evt_realign   each return from alignment to search caused by a failed check at a header
              position or by a bad header
evt_hdr_bad   each bad header, which also pulses evt_realign
evt_abort     each abort marker
============  ===============================================================================

cfg_enable is a static setting. When it falls, the partition ends an accepted
codeblock in progress with an abort marker and discards its link until it
rises again.

4 AXI4-Lite slave
=================

The slave handles one transaction at a time and follows the rules below.

* A write is taken once both its address and its data are valid. The slave
  takes no new transaction until the response of the current one has been
  accepted.
* When the slave is idle and a read and a complete write wait in the same
  cycle, the read is served first.
* Registers sit at word addresses. Address bits [1:0] are ignored.
* wstrb selects the bytes written in RW registers. A write to a counter
  register clears it whatever the data and wstrb.
* Reads of unmapped addresses return 0, and writes to them and to RO
  registers are ignored. bresp and rresp are always OKAY.
* During cfg reset awready, wready and arready are low. The first access can
  be presented in the first cycle after cfg_rst_n rises, and it is accepted
  once the reset synchronizer has released the slave.

Settings reach the core domain through a register stage on core_clk, a few
core cycles after the write is taken. The exact cycle is not specified. Core
state (STATUS and the counters) is sampled when the read is taken.

5 Register map
==============

5.1 Map
-------

The registers are 32 bits wide on a 12-bit byte address, as listed below.

=================  ================  ================  ==============================
Address            Name              Access            Reset
=================  ================  ================  ==============================
0x000              ID                RO                0x434F4D42 ("COMB")
0x004              CTRL              RW                0 (cfg reset)
0x008              STATUS            RO                0 after core reset
0x040 + 4c, c=0-7  CARRIER_c         RW                0 (cfg reset)
0x080 + 4p, p=0-3  RP_EVENTS_p       RO, write clears  0 (core reset)
0x0A0              DROP_MASK         RO, write clears  0 (core reset)
0x0A4              DROP_OLD          RO, write clears  0 (core reset)
0x0A8              DROP_LATE         RO, write clears  0 (core reset)
0x0AC              DROP_DUP          RO, write clears  0 (core reset)
0x0B0              DROP_FULL         RO, write clears  0 (core reset)
0x0B4              CLOSED_COMPLETE   RO, write clears  0 (core reset)
0x0B8              CLOSED_DEADLINE   RO, write clears  0 (core reset)
0x0BC              WORDS_SENT        RO, write clears  0 (core reset)
=================  ================  ================  ==============================

Bits not listed in the field tables below read as 0.

5.2 Settings
------------

CTRL and CARRIER_c hold the settings. A cfg reset clears them, and a core
reset does not.

=========  =======  ============  ==================================================================
Register   Bits     Field         Meaning
=========  =======  ============  ==================================================================
CTRL       [3:0]    rp_enable     bit p drives cfg_enable of u_rp<p>
CARRIER_c  [3:0]    mask          expected contributors, bit p for partition p
CARRIER_c  [15:4]   budget        deadline after the slot start, in frame-timer ticks (0 to 4095)
CARRIER_c  [23:16]  gain          drain gain, unsigned
CARRIER_c  [27:24]  shift         drain right shift, 0 to 15
CARRIER_c  [31]     enable        1 accepts headers of carrier c
=========  =======  ============  ==================================================================

5.3 Status and counters
-----------------------

STATUS and the counters live in the core domain. A core reset clears them, and
a cfg reset does not.

===============  =======  ==============  ======================================================
Register         Bits     Field           Meaning
===============  =======  ==============  ======================================================
STATUS           [0]      dec_link_up     value of the dec_link_up output
STATUS           [8:4]    busy_entries    match-table entries not FREE, 0 to 16
STATUS           [20:16]  credits         decoder credit counter, 0 to 31
RP_EVENTS_p      [7:0]    overflow        evt_overflow pulses of u_rp<p>, saturating at 255
RP_EVENTS_p      [15:8]   realign         evt_realign pulses, saturating at 255
RP_EVENTS_p      [23:16]  hdr_bad         evt_hdr_bad pulses, saturating at 255
RP_EVENTS_p      [31:24]  abort           abort markers taken by the table, saturating at 255
DROP_MASK        [15:0]   count           headers dropped as MASK, saturating at 65535
DROP_OLD         [15:0]   count           headers dropped as OLD, saturating
DROP_LATE        [15:0]   count           headers dropped as LATE, saturating
DROP_DUP         [15:0]   count           headers dropped as DUP, saturating
DROP_FULL        [15:0]   count           headers dropped as FULL, saturating
CLOSED_COMPLETE  [15:0]   count           entries closed with every expected contributor
                                          finished, saturating
CLOSED_DEADLINE  [15:0]   count           entries closed by their deadline, saturating
WORDS_SENT       [31:0]   count           decoder words sent, wrapping
===============  =======  ==============  ======================================================

A write to RP_EVENTS_p clears all four of its fields. The drop reasons and the
closing counts are defined in the specification, sections 6.3 and 6.7.

6 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource in one cycle, or states that the order is free.

+----------------------------------+----------------------------------------------------------------+
| Case                             | Outcome                                                        |
+==================================+================================================================+
| Two contributors' ops on one     | Order free. The ops pass the word's group in different cycles. |
| word.                            | The first is a WRITE and the later ones add to it, through the |
|                                  | bypass if the earlier op is still in flight. Wrap-around       |
|                                  | addition of four contributions never overflows, so the sum is  |
|                                  | the same in every order.                                       |
+----------------------------------+----------------------------------------------------------------+
| Ops of two partitions for one    | Cannot occur. The crossbar connects one partition to each      |
| group in one cycle.              | group in each cycle.                                           |
+----------------------------------+----------------------------------------------------------------+
| An op read and an op write on    | Cannot occur (specification, section 5.4).                     |
| one bank.                        |                                                                |
+----------------------------------+----------------------------------------------------------------+
| The drain and an op in flight on | Bypass. The drain takes the youngest in-flight sum.            |
| one word.                        |                                                                |
+----------------------------------+----------------------------------------------------------------+
| The drain and an op read or      | The drain waits for a cycle in which the bank is free.         |
| write on one bank.               |                                                                |
+----------------------------------+----------------------------------------------------------------+
| Headers for one key from several | One entry. The table serves them one per cycle in round-robin  |
| partitions in one cycle.         | order from partition t mod 4. The first allocates, the others  |
|                                  | join, and the answers come in the same order.                  |
+----------------------------------+----------------------------------------------------------------+
| Headers for different new keys   | The table serves them one per cycle in round-robin order, and  |
| in one cycle.                    | each allocates the lowest-numbered entry that is FREE at its   |
|                                  | turn.                                                          |
+----------------------------------+----------------------------------------------------------------+
| A lookup and the allocation of   | The lookup sees the allocation.                                |
| the cycle before.                |                                                                |
+----------------------------------+----------------------------------------------------------------+
| A lookup and the close of the    | The lookup sees the entry as it stood at the start of the      |
| entry it hits.                   | cycle. If a deadline closes the entry, the header is dropped   |
|                                  | as LATE. If completion closes it, the header joins, the new    |
|                                  | contributor's ops are dropped at the crossbar, and the entry   |
|                                  | stays allocated until that contributor has ended.              |
+----------------------------------+----------------------------------------------------------------+
| An op and the close of its       | The op is handled as for an OPEN entry. Later ops of the entry |
| entry.                           | are dropped.                                                   |
+----------------------------------+----------------------------------------------------------------+
| An abort marker and an op of     | Both take effect, and the order is free. The marker sets only  |
| another partition on one entry.  | ended of its own partition. The op changes only its            |
|                                  | partition's progress, finished and ended bits and its own      |
|                                  | word. If the two complete the expected mask, the entry closes  |
|                                  | at the end of that cycle.                                      |
+----------------------------------+----------------------------------------------------------------+
| op_last of several partitions on | All of them finish in that cycle. If they complete the         |
| one entry.                       | expected mask, the entry closes once, at the end of that       |
|                                  | cycle.                                                         |
+----------------------------------+----------------------------------------------------------------+
| Completion and deadline of one   | The entry counts as CLOSED_COMPLETE if every expected          |
| entry.                           | contributor has finished.                                      |
+----------------------------------+----------------------------------------------------------------+
| Entries closing in one cycle.    | They join the drain queue in ascending entry number.           |
+----------------------------------+----------------------------------------------------------------+
| A credit and a word.             | Both count, and the counter keeps its value.                   |
+----------------------------------+----------------------------------------------------------------+
| A credit while dec_link_up is    | Ignored.                                                       |
| low.                             |                                                                |
+----------------------------------+----------------------------------------------------------------+
| An AXI write and read of one     | The read is served first and returns the value before the      |
| register.                        | write.                                                         |
+----------------------------------+----------------------------------------------------------------+
| A counter clear and an event in  | The counter becomes 1.                                         |
| one core cycle.                  |                                                                |
+----------------------------------+----------------------------------------------------------------+
| A lane word and a full buffer.   | The word is dropped, and the overflow is reported.             |
+----------------------------------+----------------------------------------------------------------+
| A lane word and a reset of       | The word is dropped.                                           |
| either side of its buffer.       |                                                                |
+----------------------------------+----------------------------------------------------------------+

7 Verification runs
===================

The testbench runs below hold the behaviour that chip integration relies on
at the clock and reset boundaries. Each checks every decoder word against
the reference model, so a value lost or duplicated fails the run. All four
passed in the bench of both levels' sign-off runs of release 1.3, and the
review table names them against findings R5, R6 and R7.

============  ==========================================================================
Run           What it drives and checks
============  ==========================================================================
deskew        a start in mid-traffic with up to 16 words of lane-to-lane skew and every
              lane clock offset between -100 and +100 ppm, short codeblocks among them,
              and the search restarted in mid-traffic by a lane reset or an rp_enable
              toggle at 64 points across two codeblocks, after which every codeblock
              that starts after the restart is combined and no overflow is counted
reset_lane    each lane reset alone in mid-traffic, one lane held in reset for sixteen
              codeblocks, and lane resets while the deskew holds a backlog. Traffic on
              the other partitions goes on, and the reset lane's group rejoins at the
              next common header, also when the links pause after the reset.
reset_core    core reset alone, while the decoder holds unread words and while a
              codeblock streams out, and pulses of one to three cycles, also aimed at
              pending header requests. It checks dec_link_up, the first credit after it
              rises, the counters and status right after reset, and that every entry
              is free once the deadlines have passed.
reset_cfg     cfg reset alone in mid-traffic. An AXI write held during the reset is
              accepted in the first cycle after it ends.
============  ==========================================================================
