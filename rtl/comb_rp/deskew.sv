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
  output logic [LANES-1:0]                  pop,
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
  // skew at the slowest lane clock (30.2 cycles) and 2 cycles of
  // synchronizer spread, so a header held this long has no copy still to come.
  localparam int HOLD_LIMIT = 34;
  localparam int AGE_BITS   = $clog2(HOLD_LIMIT + 1);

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
  logic             seq_equal;
  logic [LANES-1:0] sync_head;
  logic [LANES-1:0] latest;
  logic             credit_ok;
  logic             cut;

  assign all_valid = &head_valid;
  assign all_sync  = &head_sync;
  assign sync_head = head_valid & head_sync;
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

  // latest count: no other sync head is ahead of it by less than half the range
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      latest[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        logic [SEQ_BITS-1:0] distance;
        distance = head_seq[i] - head_seq[j];
        if (sync_head[j] && distance[SEQ_BITS-1]) begin
          latest[i] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held headers
  // --------------------------------------------------------------------------
  // Once a held header is old enough, every lane's words so far are marked.
  // A lane that then empties its marked words without showing the header has
  // passed its copy, so the held header can no longer be aligned on.
  logic [LANES-1:0][AGE_BITS-1:0] age;
  logic [LANES-1:0]               held;
  logic [LANES-1:0]               held_long;
  logic                           marked;
  logic                           stale;
  logic [LANES-1:0]               held_before;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      held_long[i]   = (age[i] == AGE_BITS'(HOLD_LIMIT));
      held_before[i] = (age[i] != '0);
    end
  end

  assign stale = marked & (|passed);

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  logic abort_request;

  always_comb begin
    next_state    = state;
    pop           = '0;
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

        // heads older than another lane's, and stale heads, are dropped
        SEARCH: begin
          if (all_valid && all_sync && seq_equal) begin
            next_state = HEADER0;
          end else if (stale) begin
            // A header that reached its head in this cycle came after the
            // mark, so it is left to the next cycle's search.
            pop = head_valid & ~(sync_head & ~held_before);
          end else if (!(|(sync_head & latest))) begin
            pop = head_valid;
          end else begin
            pop = head_valid & ~(sync_head & latest);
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

  assign held       = (state == SEARCH) ? (sync_head & ~pop) : '0;
  assign mark_clear = (state != SEARCH) | (|(sync_head & pop));
  assign mark       = ~mark_clear & ~marked & (|(held & held_long));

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
      overflow_pending <= 1'b0;
      drained          <= '0;
      age              <= '0;
      marked           <= 1'b0;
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

      for (int i = 0; i < LANES; i++) begin
        if (!held[i]) begin
          age[i] <= '0;
        end else if (!held_long[i]) begin
          age[i] <= age[i] + 1'b1;
        end
      end

      if (mark_clear) begin
        marked <= 1'b0;
      end else if (mark) begin
        marked <= 1'b1;
      end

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
