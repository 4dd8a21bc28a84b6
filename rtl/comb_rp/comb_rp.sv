// ----------------------------------------------------------------------------
// comb_rp.sv : reception-point partition
// ----------------------------------------------------------------------------
module comb_rp
  import comb_pkg::*;
(
  // west: lanes
  input  logic                        lane0_clk,
  input  logic                        lane1_clk,
  input  logic                        lane2_clk,
  input  logic                        lane3_clk,
  input  logic                        lane0_rst_n,
  input  logic                        lane1_rst_n,
  input  logic                        lane2_rst_n,
  input  logic                        lane3_rst_n,
  input  logic                        lane0_valid,
  input  logic                        lane1_valid,
  input  logic                        lane2_valid,
  input  logic                        lane3_valid,
  input  logic [31:0]                 lane0_data,
  input  logic [31:0]                 lane1_data,
  input  logic [31:0]                 lane2_data,
  input  logic [31:0]                 lane3_data,

  // core clock and reset
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // header request
  output logic                        hdr_req,
  output logic [CARRIER_BITS-1:0]     hdr_carrier,
  output logic [SLOT_BITS-1:0]        hdr_slot,
  output logic [INDEX_BITS-1:0]       hdr_cb_index,
  output logic [LENGTH_BITS-1:0]      hdr_length_m1,
  input  logic                        hdr_ack,
  input  logic                        hdr_accept,
  input  logic [3:0]                  hdr_entry,

  // ops
  output logic                        op_valid,
  output logic [3:0]                  op_entry,
  output logic [INDEX_BITS-1:0]       op_index,
  output logic                        op_last,
  output logic                        op_abort,
  output logic [OP_DATA_BITS-1:0]     op_data,
  input  logic [1:0]                  op_slot,

  // events
  output logic                        evt_overflow,
  output logic                        evt_realign,
  output logic                        evt_hdr_bad,
  output logic                        evt_abort,

  // setting
  input  logic                        cfg_enable,

  // scan
  input  logic                        scan_clk,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [RP_CHAINS-1:0]        scan_in,
  output logic [RP_CHAINS-1:0]        scan_out
);

  // op_pack holds the fates of at most FIFO_DEPTH + 1 codeblocks at once
  localparam int FIFO_DEPTH = 8;
  localparam int FATE_BITS  = 4;

  // chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic                   clk;
  logic                   rst;
  logic [LANES-1:0]       lane_clk_pin;
  logic [LANES-1:0]       lane_rst_n;
  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       lane_rst;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_data;

  assign lane_clk_pin = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n   = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_valid   = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_data    = {lane3_data, lane2_data, lane1_data, lane0_data};

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n_in  (core_rst_n),
    .rst_out   (rst)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_clock
    clock_mux u_clock_mux (
      .clk_func  (lane_clk_pin[l]),
      .clk_scan  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (lane_clk[l])
    );

    reset_sync u_reset (
      .clk       (lane_clk[l]),
      .scan_mode (scan_mode),
      .rst_n_in  (lane_rst_n[l]),
      .rst_out   (lane_rst[l])
    );
  end

  // --------------------------------------------------------------------------
  // Elastic buffers
  // --------------------------------------------------------------------------
  logic [LANES-1:0]                 pop;
  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0][31:0]           head_word;
  logic [LANES-1:0]                 head_sync;
  logic [LANES-1:0][SEQ_BITS-1:0]   head_seq;
  logic [LANES-1:0]                 running;
  logic [LANES-1:0]                 overflow;
  logic                             mark;
  logic                             mark_clear;
  logic [LANES-1:0]                 passed;
  logic [LANES-1:0]                 retain;
  logic [LANES-1:0]                 rewind;
  logic [LANES-1:0]                 probe_ready;
  logic [LANES-1:0]                 crowded;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane_rx u_lane_rx (
      .lane_clk    (lane_clk[l]),
      .lane_rst    (lane_rst[l]),
      .lane_valid  (lane_valid[l]),
      .lane_data   (lane_data[l]),
      .scan_en     (scan_en),
      .clk         (clk),
      .rst         (rst),
      .pop         (pop[l]),
      .retain      (retain[l]),
      .rewind      (rewind[l]),
      .mark        (mark),
      .mark_clear  (mark_clear),
      .head_valid  (head_valid[l]),
      .head_data   (head_word[l]),
      .head_sync   (head_sync[l]),
      .running     (running[l]),
      .overflow    (overflow[l]),
      .passed      (passed[l]),
      .probe_ready (probe_ready[l]),
      .crowded     (crowded[l])
    );

    assign head_seq[l] = head_word[l][19:16];
  end

  // --------------------------------------------------------------------------
  // Deskew and header
  // --------------------------------------------------------------------------
  // cfg_enable is static, so it is taken through one more register to keep
  // the top's input delay off the framing logic.
  logic enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
    end
  end

  logic                   header_free;
  logic                   header_bad;
  logic                   h0_read;
  logic                   h1_read;
  logic                   header_cancel;
  logic                   sync_error;
  logic                   jump_busy;
  logic                   credit_return;
  logic                   data_read;
  logic [INDEX_BITS-1:0]  data_index;
  logic                   data_last;
  logic                   abort_token;
  logic                   realign;
  logic                   discard_overflow;

  deskew #(
    .CREDITS (FIFO_DEPTH)
  ) u_deskew (
    .clk            (clk),
    .rst            (rst),
    .cfg_enable     (enable),
    .head_valid     (head_valid),
    .head_sync      (head_sync),
    .head_seq       (head_seq),
    .head_length_m1 (head_word[0][15:8]),
    .running        (running),
    .overflow       (overflow),
    .passed         (passed),
    .probe_ready    (probe_ready),
    .crowded        (crowded),
    .pop            (pop),
    .retain         (retain),
    .rewind         (rewind),
    .mark           (mark),
    .mark_clear     (mark_clear),
    .header_free    (header_free),
    .header_bad     (header_bad),
    .h0_read        (h0_read),
    .h1_read        (h1_read),
    .header_cancel  (header_cancel),
    .sync_error     (sync_error),
    .jump_busy      (jump_busy),
    .credit_return  (credit_return),
    .data_read      (data_read),
    .data_index     (data_index),
    .data_last      (data_last),
    .abort_token    (abort_token),
    .realign        (realign),
    .discard_overflow (discard_overflow)
  );

  logic [LENGTH_BITS-1:0] length_m1;
  logic [FATE_BITS-1:0]   fate_next;
  logic                   fate_push;
  logic                   fate_refused;
  logic                   answer_valid;
  logic [FATE_BITS-1:0]   answer_fate;
  logic                   answer_accept;
  logic [3:0]             answer_entry;

  hdr_parse #(
    .FATE_BITS (FATE_BITS)
  ) u_hdr_parse (
    .clk           (clk),
    .rst           (rst),
    .head_word     (head_word),
    .h0_read       (h0_read),
    .h1_read       (h1_read),
    .header_cancel (header_cancel),
    .header_free   (header_free),
    .header_bad    (header_bad),
    .length_m1     (length_m1),
    .hdr_req       (hdr_req),
    .hdr_carrier   (hdr_carrier),
    .hdr_slot      (hdr_slot),
    .hdr_cb_index  (hdr_cb_index),
    .hdr_length_m1 (hdr_length_m1),
    .hdr_ack       (hdr_ack),
    .hdr_accept    (hdr_accept),
    .hdr_entry     (hdr_entry),
    .fate_next     (fate_next),
    .fate_push     (fate_push),
    .fate_refused  (fate_refused),
    .answer_valid  (answer_valid),
    .answer_fate   (answer_fate),
    .answer_accept (answer_accept),
    .answer_entry  (answer_entry)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------
  // Registers behind the read of a codeblock's last column (cycle 0):
  //   0 reorder window     1 reorder output     2 weight M1
  //   3 weight M2          4 op FIFO, signed    5 op port register
  // op_valid follows the read by 6 cycles, and by 7 from the read pointer
  // step that fills the lane's head register, within the budget of 8.
  logic                               reordered_valid;
  logic                               reordered_abort;
  logic                               reordered_last;
  logic [INDEX_BITS-1:0]              reordered_index;
  logic [7:0]                         reordered_weight;
  logic [W-1:0][LLR_BITS-1:0]         reordered_data;

  reorder u_reorder (
    .clk         (clk),
    .rst         (rst),
    .head_word   (head_word),
    .h1_read     (h1_read),
    .length_m1   (length_m1),
    .data_read   (data_read),
    .data_index  (data_index),
    .data_last   (data_last),
    .abort_token (abort_token),
    .out_valid   (reordered_valid),
    .out_abort   (reordered_abort),
    .out_last    (reordered_last),
    .out_index   (reordered_index),
    .out_weight  (reordered_weight),
    .out_data    (reordered_data)
  );

  logic                               column_valid;
  logic                               column_first;
  logic [W-1:0]                       sequence_bits;

  descramble u_descramble (
    .clk           (clk),
    .rst           (rst),
    .head_word     (head_word),
    .h0_read       (h0_read),
    .jump_busy     (jump_busy),
    .column_valid  (column_valid),
    .column_first  (column_first),
    .sequence_bits (sequence_bits)
  );

  logic                               weighted_valid;
  logic                               weighted_abort;
  logic                               weighted_last;
  logic [INDEX_BITS-1:0]              weighted_index;
  logic [W-1:0][WEIGHTED_BITS-1:0]    weighted_value;

  weight u_weight (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (reordered_valid),
    .in_abort      (reordered_abort),
    .in_last       (reordered_last),
    .in_index      (reordered_index),
    .in_weight     (reordered_weight),
    .in_data       (reordered_data),
    .column_valid  (column_valid),
    .column_first  (column_first),
    .sequence_bits (sequence_bits),
    .out_valid     (weighted_valid),
    .out_abort     (weighted_abort),
    .out_last      (weighted_last),
    .out_index     (weighted_index),
    .out_value     (weighted_value)
  );

  op_pack #(
    .DEPTH     (FIFO_DEPTH),
    .FATE_BITS (FATE_BITS)
  ) u_op_pack (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (weighted_valid),
    .in_abort      (weighted_abort),
    .in_last       (weighted_last),
    .in_index      (weighted_index),
    .in_value      (weighted_value),
    .fate_next     (fate_next),
    .fate_push     (fate_push),
    .fate_refused  (fate_refused),
    .answer_valid  (answer_valid),
    .answer_fate   (answer_fate),
    .answer_accept (answer_accept),
    .answer_entry  (answer_entry),
    .credit_return (credit_return),
    .op_slot       (op_slot),
    .op_valid      (op_valid),
    .op_entry      (op_entry),
    .op_index      (op_index),
    .op_last       (op_last),
    .op_abort      (op_abort),
    .op_data       (op_data)
  );

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------
  // evt_abort is taken from the port registers a cycle after the marker, so
  // it stays a register of its own beside op_abort.
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_overflow <= 1'b0;
      evt_realign  <= 1'b0;
      evt_hdr_bad  <= 1'b0;
      evt_abort    <= 1'b0;
    end else begin
      evt_overflow <= discard_overflow;
      evt_realign  <= realign;
      evt_hdr_bad  <= sync_error | header_bad;
      evt_abort    <= op_valid & op_abort;
    end
  end

endmodule
