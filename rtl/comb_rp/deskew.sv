// ----------------------------------------------------------------------------
// deskew.sv : lane alignment and column framing
// ----------------------------------------------------------------------------
module deskew
  import comb_pkg::*;
#(
  parameter int CREDITS = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              cfg_enable,

  // lanes
  input  logic [LANES-1:0]                  head_valid,
  input  logic [LANES-1:0]                  head_sync,
  input  logic [LANES-1:0][SEQ_BITS-1:0]    head_seq,
  input  logic [LENGTH_BITS-1:0]            head_length_m1,
  input  logic [LANES-1:0]                  running,
  input  logic [LANES-1:0]                  overflow,
  input  logic [LANES-1:0]                  passed,
  input  logic [LANES-1:0]                  probe_ready,
  input  logic [LANES-1:0]                  crowded,
  output logic [LANES-1:0]                  pop,
  output logic [LANES-1:0]                  retain,
  output logic [LANES-1:0]                  rewind,
  output logic                              mark,
  output logic                              mark_clear,

  // header parser
  input  logic                              header_free,
  input  logic                              header_bad,
  output logic                              h0_read,
  output logic                              h1_read,
  output logic                              header_cancel,
  output logic                              sync_error,

  // datapath
  input  logic                              jump_busy,
  input  logic                              credit_return,
  output logic                              data_read,
  output logic [INDEX_BITS-1:0]             data_index,
  output logic                              data_last,
  output logic                              abort_token,
  output logic                              realign,
  output logic                              discard_overflow
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // A header's copies become visible on all four lanes within 16 words of
  // skew at the slowest lane clock (30.2 cycles) and 2.5 cycles of crossing
  // spread, so a header held this long has no copy still to come.
  localparam int HOLD_LIMIT = 34;
  localparam int AGE_BITS   = $clog2(HOLD_LIMIT + 1);

  // A header whose copies straddle the start of the search, some flushed and
  // some kept, is held by the late lanes and met by a later count within 80
  // cycles of the start.
  localparam int EARLY_CYCLES = 80;
  localparam int EARLY_BITS   = $clog2(EARLY_CYCLES + 1);

  // The 16 words of skew hold at most six headers of the shortest codeblock
  // (three words), so the flush can take six headers that late lanes keep.
  localparam int RECORDS = 6;


  typedef enum logic [2:0] {
    FLUSH,
    SEARCH,
    HEADER0,
    HEADER1,
    DATA
  } state_t;

  // One credit per op FIFO entry. A column holds its credit from its read
  // until op_pack takes it out of the FIFO, so the pipeline never stalls.
  state_t                   state;
  state_t                   next_state;
  logic [SEQ_BITS-1:0]      expected_seq;
  logic [LENGTH_BITS-1:0]   remaining;
  logic [INDEX_BITS-1:0]    index;
  logic                     started;
  logic                     abort_pending;
  logic [CREDIT_BITS-1:0]   credits;
  logic                     overflow_pending;
  logic [LANES-1:0]         drained;

  // --------------------------------------------------------------------------
  // Head comparisons
  // --------------------------------------------------------------------------
  logic             all_valid;
  logic             all_sync;
  logic [LANES-1:0] header_sync;
  logic             all_header;
  logic             seq_equal;
  logic             credit_ok;
  logic             cut;

  assign all_valid = &head_valid;
  assign all_sync  = &head_sync;

  // Lane 0's word behind a SYNC word is no header, since H1 lane 0 reads as
  // SYNC for slot 0xB5 with cb_index 0xE0 to 0xEF.
  logic after_sync;

  always_comb begin
    header_sync    = head_sync;
    header_sync[0] = head_sync[0] & ~after_sync;
  end

  assign all_header = &header_sync;
  assign credit_ok = (credits != '0);
  assign cut       = ~cfg_enable | ~(&running) | (|overflow);

  // Words dropped while an overflow discard is still emptying the buffers
  // belong to that discard and raise no event of their own.
  assign discard_overflow = (|overflow) & ~overflow_pending;

  always_comb begin
    seq_equal = 1'b1;
    for (int i = 1; i < LANES; i++) begin
      if (head_seq[i] != head_seq[0]) begin
        seq_equal = 1'b0;
      end
    end
  end

  function automatic logic later(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] distance;
    distance = a - b;
    return (distance != '0) && !distance[SEQ_BITS-1];
  endfunction

  // --------------------------------------------------------------------------
  // Search candidates
  // --------------------------------------------------------------------------
  // A lane's candidate is the header it holds. A probing lane keeps that
  // header in its buffer, remembered here, while its head moves on to the
  // next header behind it.
  logic [LANES-1:0]                    primary;
  logic [LANES-1:0][SEQ_BITS-1:0]      primary_seq;
  logic [LANES-1:0]                    probing;
  logic [EARLY_BITS-1:0]               search_cycles;
  logic                                early;
  logic [LANES-1:0]                    lossy;
  logic [LANES-1:0][RECORDS-1:0][SEQ_BITS-1:0] record_seq;
  logic [LANES-1:0][RECORDS-1:0]               record_valid;

  logic [LANES-1:0]               held;
  logic [LANES-1:0][SEQ_BITS-1:0] held_seq;
  logic [LANES-1:0]               second;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      held[i]       = primary[i] | (head_valid[i] & header_sync[i]);
      held_seq[i]   = primary[i] ? primary_seq[i] : head_seq[i];
      second[i]     = probing[i] & head_valid[i] & header_sync[i];
    end
  end

  // --------------------------------------------------------------------------
  // Held headers
  // --------------------------------------------------------------------------
  // Once a held header is old enough, every lane's words so far are marked
  // and its count is noted. A lane that then passes its marked words without
  // showing that count, held or at its probe head, has passed its copy, so
  // headers of that count can no longer be aligned on.
  logic [LANES-1:0][AGE_BITS-1:0] age;
  logic [LANES-1:0]               held_long;
  logic                           marked;
  logic [SEQ_BITS-1:0]            aged_seq;
  logic [LANES-1:0]               kept;
  logic                           stale;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      held_long[i] = primary[i] & (age[i] == AGE_BITS'(HOLD_LIMIT));
    end
  end

  logic [LANES-1:0] showing;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      showing[i] = (held[i] & (held_seq[i] == aged_seq)) | (second[i] & (head_seq[i] == aged_seq));
    end
  end

  assign stale = marked & (|(passed & ~(kept | showing)));

  // --------------------------------------------------------------------------
  // Search rules
  // --------------------------------------------------------------------------
  logic [LANES-1:0]       proven_older;
  logic [LANES-1:0]       out_of_order;
  logic [LANES-1:0]       overtaken;
  logic [LANES-1:0]       full;
  logic [LANES-1:0]       stale_drop;
  logic [LANES-1:0]       first_drop;
  logic [LANES-1:0]       lone;
  logic [LANES-1:0]       drop;
  logic [LANES-1:0]       survive;
  logic [LANES-1:0]       conflict;
  logic                   complete;
  logic [LANES-1:0]       guarded;
  logic [LANES-1:0]       probe_next;
  logic [LANES-1:0]       stuck;

  // pairs of held counts
  logic [LANES-1:0][LANES-1:0] same;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0]            paired;
  logic [LANES-1:0]            recorded_old;
  logic [LANES-1:0]            shown_elsewhere;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      same[i][i]  = 1'b1;
      ahead[i][i] = 1'b0;
      for (int k = 0; k < i; k++) begin
        logic [SEQ_BITS-1:0] distance;
        distance    = held_seq[i] - held_seq[k];
        same[i][k]  = (distance == '0);
        same[k][i]  = (distance == '0);
        ahead[i][k] = (distance != '0) && !distance[SEQ_BITS-1];
        ahead[k][i] = (distance != '0) && distance[SEQ_BITS-1] && (distance != {1'b1, {(SEQ_BITS - 1){1'b0}}});
      end
    end

    // the count at a probe head, held or shown by another lane
    for (int j = 0; j < LANES; j++) begin
      shown_elsewhere[j] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (k != j && ((held[k] && held_seq[k] == head_seq[j]) || (second[k] && head_seq[k] == head_seq[j]))) begin
          shown_elsewhere[j] = 1'b1;
        end
      end
    end

    for (int i = 0; i < LANES; i++) begin
      logic passed_over;
      logic held_behind;
      logic pair_behind;
      logic later_shown;
      paired[i]    = 1'b0;
      passed_over  = 1'b0;
      held_behind = 1'b0;
      pair_behind  = 1'b0;
      later_shown  = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (k != i && held[k] && same[i][k]) begin
          paired[i] = 1'b1;
        end
      end

      // a later header on a lane that lost this one to the flush
      for (int j = 0; j < LANES; j++) begin
        recorded_old[j] = 1'b0;
        for (int r = 0; r < RECORDS; r++) begin
          if (record_valid[j][r] && record_seq[j][r] == held_seq[i]) begin
            recorded_old[j] = 1'b1;
          end
        end
        if (held[j] && ahead[j][i] && (lossy[j] || recorded_old[j])) begin
          passed_over = 1'b1;
        end
      end

      // a count that other lanes hold lies behind this header
      for (int j = 0; j < LANES; j++) begin
        if (j != i && held[j] && held_seq[j] == head_seq[i]) begin
          pair_behind  = held_behind;
          held_behind = 1'b1;
        end
      end

      // another lane shows two headers later than this one, its own count
      // and the next, or another that a third lane shows as well
      for (int j = 0; j < LANES; j++) begin
        if (j != i && second[j] && !same[i][j] && later(head_seq[j], held_seq[i]) && head_seq[j] != held_seq[j] &&
            (head_seq[j] == held_seq[j] + 1'b1 || shown_elsewhere[j])) begin
          later_shown = 1'b1;
        end
      end

      proven_older[i] = held[i] & early & passed_over;
      out_of_order[i] = second[i] & (((head_seq[i] == held_seq[i]) & ~paired[i]) | pair_behind |
                                     (held_behind & later(held_seq[i], head_seq[i])));
      overtaken[i]    = held[i] & later_shown;
      stale_drop[i]   = held[i] & stale & (held_seq[i] == aged_seq);
    end

    // the crowd flag counts from a candidate held since the cycle before
    for (int i = 0; i < LANES; i++) begin
      full[i] = held[i] & crowded[i] & (age[i] >= AGE_BITS'(2));
    end

    first_drop = proven_older | out_of_order | overtaken | stale_drop | full;

    // A count that one lane alone holds gives way to one that two lanes hold
    // only where that lane could not probe behind it in the cycle before.
    for (int i = 0; i < LANES; i++) begin
      lone[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (held[j] && paired[j] && !same[i][j] && !proven_older[j] && !overtaken[j] && !stale_drop[j]) begin
          lone[i] = held[i] & ~paired[i] & stuck[i] & ~probe_ready[i];
        end
      end
    end

    drop    = first_drop | lone;
    survive = held & ~drop;

    for (int i = 0; i < LANES; i++) begin
      conflict[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (survive[j] && !same[i][j]) begin
          conflict[i] = survive[i];
        end
      end
    end

    // Every kept header is probed behind until all four lanes hold its count,
    // so that a lane whose header is dropped goes on from a head that has
    // kept pace with its writes.
    complete = &survive;
    for (int i = 1; i < LANES; i++) begin
      if (!same[i][0]) begin
        complete = 1'b0;
      end
    end

    guarded    = survive & {LANES{~complete}};
    probe_next = guarded & (probing | probe_ready);
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  logic abort_request;

  always_comb begin
    next_state    = state;
    pop           = '0;
    retain        = '0;
    rewind        = '0;
    h0_read       = 1'b0;
    h1_read       = 1'b0;
    header_cancel = 1'b0;
    data_read     = 1'b0;
    abort_request = 1'b0;
    realign       = 1'b0;
    sync_error    = 1'b0;

    // lane reset, overflow or disable: discard all four buffers
    if (cut) begin
      next_state    = FLUSH;
      pop           = head_valid;
      header_cancel = (state == HEADER1);
      abort_request = (state == DATA);
    end else if (header_bad && (state == DATA || state == HEADER0)) begin
      next_state    = SEARCH;
      realign       = 1'b1;
      abort_request = (state == DATA);
    end else begin
      case (state)
        FLUSH: begin
          pop = head_valid;
          if (!overflow_pending) begin
            next_state = SEARCH;
          end
        end

        // A dropped header leaves its lane, or a probing lane moves on to
        // the header its head has reached. A header in conflict with another
        // count is kept while its lane probes behind it.
        SEARCH: begin
          if (all_valid && all_header && seq_equal && !(|probing)) begin
            next_state = HEADER0;
          end else begin
            for (int i = 0; i < LANES; i++) begin
              if (drop[i]) begin
                pop[i] = head_valid[i] & ~probing[i];
              end else if (probe_next[i]) begin
                pop[i] = head_valid[i] & (~probing[i] | ~header_sync[i]);
              end else if (!held[i]) begin
                pop[i] = head_valid[i];
              end
            end
            retain = probe_next;
            rewind = probing & survive & ~guarded;
          end
        end

        HEADER0: begin
          if (all_valid) begin
            // The lanes that agree drop their copy too, so that none holds
            // it with the skew behind while the odd lane searches.
            if (!all_sync || !seq_equal) begin
              pop        = '1;
              realign    = 1'b1;
              sync_error = 1'b1;
              next_state = SEARCH;
            end else if (head_seq[0] != expected_seq) begin
              realign    = 1'b1;
              next_state = SEARCH;
            end else if (header_free && !abort_pending) begin
              pop        = '1;
              h0_read    = 1'b1;
              next_state = HEADER1;
            end
          end
        end

        HEADER1: begin
          if (all_valid) begin
            pop        = '1;
            h1_read    = 1'b1;
            next_state = DATA;
          end
        end

        // the first data column may wait for the jump-ahead
        DATA: begin
          if (all_valid && credit_ok && !jump_busy) begin
            pop       = '1;
            data_read = 1'b1;
            if (remaining == '0) begin
              next_state = HEADER0;
            end
          end
        end

        default: begin
          next_state = FLUSH;
        end
      endcase
    end
  end

  // The marks go when a header of a noted count is dropped and when the
  // search ends.
  logic [LANES-1:0] aged_drop;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      aged_drop[i] = drop[i] & (held_seq[i] == aged_seq);
    end
  end

  assign mark_clear = (state != SEARCH) | (next_state != SEARCH) | (|aged_drop);
  assign mark       = ~mark_clear & ~marked & (|held_long);

  assign data_index = index;
  assign data_last  = (remaining == '0);

  // --------------------------------------------------------------------------
  // Abort tokens
  // --------------------------------------------------------------------------
  // A codeblock cut after its first data column turns the column that waits
  // in the reorder window into the abort token and needs no credit of its own.
  logic token_paid;

  assign token_paid  = ((abort_request & ~started) | abort_pending) & credit_ok;
  assign abort_token = (abort_request & started) | token_paid;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= FLUSH;
      expected_seq     <= '0;
      remaining        <= '0;
      index            <= '0;
      started          <= 1'b0;
      abort_pending    <= 1'b0;
      credits          <= CREDIT_BITS'(CREDITS);
    end else begin
      state <= next_state;

      if (state == SEARCH && next_state == HEADER0) begin
        expected_seq <= head_seq[0];
      end

      if (h1_read) begin
        remaining <= head_length_m1;
        index     <= '0;
        started   <= 1'b0;
      end else if (data_read) begin
        remaining <= remaining - 1'b1;
        index     <= index + 1'b1;
        started   <= 1'b1;
        if (remaining == '0) begin
          expected_seq <= expected_seq + 1'b1;
        end
      end

      if (abort_request && !started && !credit_ok) begin
        abort_pending <= 1'b1;
      end else if (token_paid) begin
        abort_pending <= 1'b0;
      end

      credits <= credits - CREDIT_BITS'(data_read | token_paid) + CREDIT_BITS'(credit_return);
    end
  end

  // --------------------------------------------------------------------------
  // Search registers
  // --------------------------------------------------------------------------
  logic searching;
  logic recording;
  logic aligning;

  assign searching = (state == SEARCH) & (next_state == SEARCH);
  assign recording = cut | (state == FLUSH);
  assign aligning  = (state == SEARCH) & (next_state == HEADER0);

  always_ff @(posedge clk) begin
    if (rst || !searching) begin
      primary          <= '0;
      primary_seq      <= '0;
      probing          <= '0;
      stuck            <= '0;
      age              <= '0;
    end else begin
      stuck <= guarded & ~probe_next;
      for (int i = 0; i < LANES; i++) begin
        age[i] <= '0;
        if (drop[i]) begin
          primary[i]       <= second[i];
          primary_seq[i]   <= head_seq[i];
          probing[i]       <= 1'b0;
        end else if (held[i]) begin
          primary[i]       <= 1'b1;
          primary_seq[i]   <= held_seq[i];
          probing[i]       <= probe_next[i];
          age[i]           <= held_long[i] ? age[i] : age[i] + 1'b1;
        end else begin
          primary[i] <= 1'b0;
          probing[i] <= 1'b0;
        end
      end
    end
  end

  // cycles since the search started
  always_ff @(posedge clk) begin
    if (rst || state != SEARCH) begin
      search_cycles <= '0;
    end else if (early) begin
      search_cycles <= search_cycles + 1'b1;
    end
  end

  assign early = (search_cycles != EARLY_BITS'(EARLY_CYCLES));

  // marks and the count they prove
  always_ff @(posedge clk) begin
    if (rst || mark_clear) begin
      marked   <= 1'b0;
      aged_seq <= '0;
      kept     <= '0;
    end else if (mark) begin
      marked <= 1'b1;
      kept   <= '0;
      for (int i = LANES - 1; i >= 0; i--) begin
        if (held_long[i]) begin
          aged_seq <= primary_seq[i];
        end
      end
    end else if (marked) begin
      kept <= kept | showing;
    end
  end

  // Lane 0's head follows a SYNC word, or an H0 that the framing read or
  // dropped. The last data column is followed by a header, and a rewind
  // returns the head to a header.
  always_ff @(posedge clk) begin
    if (rst || !running[0] || overflow[0] || rewind[0]) begin
      after_sync <= 1'b0;
    end else if (h0_read || sync_error) begin
      after_sync <= 1'b1;
    end else if (data_read && data_last) begin
      after_sync <= 1'b0;
    end else if (pop[0] && head_valid[0]) begin
      after_sync <= head_sync[0];
    end
  end

  // lanes that lost words at their write side, and the last headers that the
  // flush popped on each lane
  always_ff @(posedge clk) begin
    if (rst) begin
      lossy        <= '1;
      record_seq   <= '0;
      record_valid <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (!running[i] || overflow[i]) begin
          lossy[i] <= 1'b1;
        end else if (aligning) begin
          lossy[i] <= 1'b0;
        end

        if (recording && pop[i] && head_valid[i] && header_sync[i]) begin
          record_seq[i]   <= {record_seq[i][RECORDS-2:0], head_seq[i]};
          record_valid[i] <= {record_valid[i][RECORDS-2:0], 1'b1};
        end else if (aligning) begin
          record_valid[i] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_pending <= 1'b0;
      drained          <= '0;
    end else begin
      // overflow: wait until every buffer has been seen empty
      if (|overflow) begin
        overflow_pending <= 1'b1;
        drained          <= '0;
      end else if (state == FLUSH) begin
        drained <= drained | ~head_valid;
        if (&(drained | ~head_valid)) begin
          overflow_pending <= 1'b0;
        end
      end
    end
  end

endmodule
