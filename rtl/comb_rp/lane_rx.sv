// ----------------------------------------------------------------------------
// lane_rx.sv : elastic buffer for one lane
// ----------------------------------------------------------------------------
module lane_rx
  import comb_pkg::*;
(
  // lane side
  input  logic        lane_clk,
  input  logic        lane_rst,
  input  logic        lane_valid,
  input  logic [31:0] lane_data,
  input  logic        scan_en,

  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        pop,
  input  logic        retain,
  input  logic        rewind,
  input  logic        mark,
  input  logic        mark_clear,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_sync,
  output logic        running,
  output logic        overflow,
  output logic        passed,
  output logic        probe_ready,
  output logic        crowded
);

  localparam int ADDRESS_BITS = POINTER_BITS - 1;
  localparam int PROBE_ROOM   = 24;
  localparam int CROWD_WORDS  = 24;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Reset unit
  // --------------------------------------------------------------------------
  // The core side drops core_ready on its own or the lane's reset and raises
  // it again only after the lane side has been seen without ready, so both
  // pointers always restart together.
  logic core_ready;
  logic lane_ready;
  logic lane_clear;
  logic lane_cleared;
  logic lane_rst_core;
  logic lane_cleared_core;
  logic core_clear;
  logic read_clear;

  sync_bit #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk (lane_clk),
    .rst (lane_rst),
    .d   (core_ready),
    .q   (lane_ready)
  );

  assign lane_clear = lane_rst | ~lane_ready;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      lane_cleared <= 1'b1;
    end else begin
      lane_cleared <= ~lane_ready;
    end
  end

  sync_bit #(.RESET_VALUE(1'b1)) u_lane_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (lane_rst),
    .q   (lane_rst_core)
  );

  assign core_clear = rst | lane_rst_core;

  sync_bit #(.RESET_VALUE(1'b0)) u_cleared_sync (
    .clk (clk),
    .rst (core_clear),
    .d   (lane_cleared),
    .q   (lane_cleared_core)
  );

  always_ff @(posedge clk) begin
    if (core_clear) begin
      core_ready <= 1'b0;
    end else if (lane_cleared_core) begin
      core_ready <= 1'b1;
    end
  end

  assign read_clear = core_clear | ~core_ready;
  assign running    = core_ready;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_lane;
  logic                    full;
  logic                    write_enable;

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_read_sync
    sync_bit #(.RESET_VALUE(1'b0)) u_sync (
      .clk (lane_clk),
      .rst (lane_clear),
      .d   (read_gray[b]),
      .q   (read_gray_lane[b])
    );
  end

  assign full = (write_gray == {~read_gray_lane[POINTER_BITS-1:POINTER_BITS-2],
                                read_gray_lane[POINTER_BITS-3:0]});
  assign write_enable = lane_valid & ~full & ~lane_clear;

  always_ff @(posedge lane_clk) begin
    if (lane_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // overflow toggle
  // Cleared one lane cycle after the lane reset so that the core side has
  // already stopped watching it (core_ready low) when the toggle falls.
  logic lane_rst_delayed;
  logic overflow_toggle;

  always_ff @(posedge lane_clk) begin
    lane_rst_delayed <= lane_rst;
    if (lane_rst_delayed) begin
      overflow_toggle <= 1'b0;
    end else if (lane_valid & full & ~lane_clear) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate per word
  // --------------------------------------------------------------------------
  logic [31:0] memory [BUFFER_WORDS];

  for (genvar w = 0; w < BUFFER_WORDS; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (write_enable && (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= lane_data;
    end

    assign memory[w] = word;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  // The look pointer feeds the head. The keep pointer frees words for the
  // write side and follows the look pointer one cycle later. While retain is
  // high it stays on the head word that was popped when retain rose, so the
  // deskew can look past a header and rewind to it.
  logic [POINTER_BITS-1:0] look_pointer;
  logic [POINTER_BITS-1:0] look_next;
  logic [POINTER_BITS-1:0] keep_pointer;
  logic [POINTER_BITS-1:0] keep_next;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic [POINTER_BITS-1:0] write_count_core;
  logic [POINTER_BITS-1:0] unread;
  logic                    retained;
  logic                    available;
  logic                    load;
  logic [31:0]             read_word;

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_write_sync
    sync_bit #(.RESET_VALUE(1'b0)) u_sync (
      .clk (clk),
      .rst (read_clear),
      .d   (write_gray[b]),
      .q   (write_gray_core[b])
    );
  end

  assign available = (write_count_core != look_pointer);
  assign load      = available & (~head_valid | pop) & ~rewind;
  assign read_word = memory[look_pointer[ADDRESS_BITS-1:0]];
  assign look_next = rewind ? keep_next : (look_pointer + POINTER_BITS'(load));

  always_ff @(posedge clk) begin
    if (read_clear) begin
      look_pointer <= '0;
      head_valid   <= 1'b0;
    end else begin
      look_pointer <= look_next;
      if (load) begin
        head_valid <= 1'b1;
      end else if (pop || rewind) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_data <= read_word;
      head_sync <= (read_word[31:20] == SYNC_PATTERN);
    end
  end

  // keep pointer, one step per cycle so that its Gray code changes one bit.
  // retain is taken through a register to keep the deskew's search rules off
  // this path, so the keep pointer steps back onto the retained header one
  // cycle after the header was popped.
  logic retain_held;

  always_comb begin
    keep_next = keep_pointer;
    if (retain_held && !retained) begin
      keep_next = keep_pointer - 1'b1;
    end else if (!retain_held && keep_pointer != look_pointer) begin
      keep_next = keep_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_clear) begin
      keep_pointer <= '0;
      read_gray    <= '0;
      retain_held  <= 1'b0;
      retained     <= 1'b0;
    end else begin
      keep_pointer <= keep_next;
      read_gray    <= to_gray(keep_next);
      retain_held  <= retain;
      retained     <= retain_held;
    end
  end

  // A probe may start only with the keep pointer caught up and room behind
  // the head, so that the retained head word cannot be overwritten.
  always_comb begin
    write_count_core[POINTER_BITS-1] = write_gray_core[POINTER_BITS-1];
    for (int b = POINTER_BITS - 2; b >= 0; b--) begin
      write_count_core[b] = write_count_core[b+1] ^ write_gray_core[b];
    end
  end

  assign unread      = write_count_core - look_pointer;
  assign probe_ready = head_valid & (keep_pointer == look_pointer) & (unread < POINTER_BITS'(PROBE_ROOM));

  // Words from the held header on, as far as the core side sees them: from
  // the kept word while the head probes, else from the head word. The keep
  // pointer lags the head after a pop, so it is not used then.
  logic [POINTER_BITS-1:0] held_words;

  assign held_words = retain_held ? POINTER_BITS'(write_count_core - keep_pointer)
                                  : POINTER_BITS'(unread + POINTER_BITS'(head_valid));

  always_ff @(posedge clk) begin
    if (read_clear) begin
      crowded <= 1'b0;
    end else begin
      crowded <= (held_words >= POINTER_BITS'(CROWD_WORDS));
    end
  end

  // --------------------------------------------------------------------------
  // Search mark
  // --------------------------------------------------------------------------
  // mark notes the words written so far; passed rises once the head has
  // moved past all of them.
  logic [POINTER_BITS-1:0] mark_count;
  logic                    marked;

  always_ff @(posedge clk) begin
    if (read_clear | mark_clear) begin
      marked <= 1'b0;
      passed <= 1'b0;
    end else if (mark) begin
      marked <= 1'b1;
      passed <= 1'b0;
    end else if (marked && (look_pointer == mark_count) && (!head_valid || pop)) begin
      passed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      mark_count <= write_count_core;
    end
  end

  // --------------------------------------------------------------------------
  // Overflow event
  // --------------------------------------------------------------------------
  logic overflow_sync;
  logic overflow_seen;

  sync_bit #(.RESET_VALUE(1'b0)) u_overflow_sync (
    .clk (clk),
    .rst (rst),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow      <= core_ready & (overflow_sync != overflow_seen);
    end
  end

endmodule
