// ----------------------------------------------------------------------------
// event_counters.sv : event counters with clear on register write
// ----------------------------------------------------------------------------
module event_counters
  import comb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // clear request from the register file, one cfg_clk cycle long
  input  logic                                  clear_request,
  input  logic [3:0]                            clear_select,

  // partition events
  input  logic [PARTITIONS-1:0]                 evt_overflow,
  input  logic [PARTITIONS-1:0]                 evt_realign,
  input  logic [PARTITIONS-1:0]                 evt_hdr_bad,
  input  logic [PARTITIONS-1:0]                 evt_abort,

  // table and drain events
  input  logic                                  drop_mask,
  input  logic                                  drop_old,
  input  logic                                  drop_late,
  input  logic                                  drop_dup,
  input  logic                                  drop_full,
  input  logic                                  closed_complete,
  input  logic                                  closed_deadline,
  input  logic                                  word_sent,

  // counts
  output logic [PARTITIONS-1:0][3:0][7:0]       rp_events,
  output logic [6:0][15:0]                      table_events,
  output logic [31:0]                           words_sent
);

  logic                          clear_seen;
  logic                          clear_now;
  logic [PARTITIONS-1:0]         clear_rp;
  logic [6:0]                    clear_table;
  logic                          clear_words;

  logic [PARTITIONS-1:0][3:0]    rp_event;
  logic [6:0]                    table_event;

  // ==========================================================================
  // Clear decode
  // ==========================================================================

  // The request lasts two core cycles; only its first one clears, so an
  // event in the cycle after is not lost. Reset to 1 so that a request still
  // high after a core reset clears nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 1'b1;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear_now = clear_request & ~clear_seen;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      clear_rp[p] = clear_now & ~clear_select[3] & (clear_select[1:0] == 2'(p));
    end
    for (int i = 0; i < 7; i++) begin
      clear_table[i] = clear_now & clear_select[3] & (clear_select[2:0] == 3'(i));
    end
    clear_words = clear_now & (clear_select == 4'hF);
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A clear and an event in one cycle leave the count at 1.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      rp_event[p] = {evt_abort[p], evt_hdr_bad[p], evt_realign[p], evt_overflow[p]};
    end
  end

  assign table_event = {closed_deadline, closed_complete, drop_full, drop_dup, drop_late, drop_old, drop_mask};

  // partition events, 8 bits saturating
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (rst) begin
          rp_events[p][k] <= '0;
        end else if (clear_rp[p]) begin
          rp_events[p][k] <= 8'(rp_event[p][k]);
        end else if (rp_event[p][k] && rp_events[p][k] != 8'hFF) begin
          rp_events[p][k] <= rp_events[p][k] + 8'd1;
        end
      end
    end
  end

  // drops and closes, 16 bits saturating
  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (rst) begin
        table_events[i] <= '0;
      end else if (clear_table[i]) begin
        table_events[i] <= 16'(table_event[i]);
      end else if (table_event[i] && table_events[i] != 16'hFFFF) begin
        table_events[i] <= table_events[i] + 16'd1;
      end
    end
  end

  // decoder words, 32 bits wrapping
  always_ff @(posedge clk) begin
    if (rst) begin
      words_sent <= '0;
    end else if (clear_words) begin
      words_sent <= 32'(word_sent);
    end else if (word_sent) begin
      words_sent <= words_sent + 32'd1;
    end
  end

endmodule
