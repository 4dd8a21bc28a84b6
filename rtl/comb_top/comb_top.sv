// ----------------------------------------------------------------------------
// comb_top.sv : soft combiner top level
// ----------------------------------------------------------------------------
module comb_top
  import comb_pkg::*;
(
  // west: lanes 4p to 4p+3 feed partition p
  input  logic                          lane0_clk,
  input  logic                          lane0_rst_n,
  input  logic                          lane0_valid,
  input  logic [31:0]                   lane0_data,
  input  logic                          lane1_clk,
  input  logic                          lane1_rst_n,
  input  logic                          lane1_valid,
  input  logic [31:0]                   lane1_data,
  input  logic                          lane2_clk,
  input  logic                          lane2_rst_n,
  input  logic                          lane2_valid,
  input  logic [31:0]                   lane2_data,
  input  logic                          lane3_clk,
  input  logic                          lane3_rst_n,
  input  logic                          lane3_valid,
  input  logic [31:0]                   lane3_data,
  input  logic                          lane4_clk,
  input  logic                          lane4_rst_n,
  input  logic                          lane4_valid,
  input  logic [31:0]                   lane4_data,
  input  logic                          lane5_clk,
  input  logic                          lane5_rst_n,
  input  logic                          lane5_valid,
  input  logic [31:0]                   lane5_data,
  input  logic                          lane6_clk,
  input  logic                          lane6_rst_n,
  input  logic                          lane6_valid,
  input  logic [31:0]                   lane6_data,
  input  logic                          lane7_clk,
  input  logic                          lane7_rst_n,
  input  logic                          lane7_valid,
  input  logic [31:0]                   lane7_data,
  input  logic                          lane8_clk,
  input  logic                          lane8_rst_n,
  input  logic                          lane8_valid,
  input  logic [31:0]                   lane8_data,
  input  logic                          lane9_clk,
  input  logic                          lane9_rst_n,
  input  logic                          lane9_valid,
  input  logic [31:0]                   lane9_data,
  input  logic                          lane10_clk,
  input  logic                          lane10_rst_n,
  input  logic                          lane10_valid,
  input  logic [31:0]                   lane10_data,
  input  logic                          lane11_clk,
  input  logic                          lane11_rst_n,
  input  logic                          lane11_valid,
  input  logic [31:0]                   lane11_data,
  input  logic                          lane12_clk,
  input  logic                          lane12_rst_n,
  input  logic                          lane12_valid,
  input  logic [31:0]                   lane12_data,
  input  logic                          lane13_clk,
  input  logic                          lane13_rst_n,
  input  logic                          lane13_valid,
  input  logic [31:0]                   lane13_data,
  input  logic                          lane14_clk,
  input  logic                          lane14_rst_n,
  input  logic                          lane14_valid,
  input  logic [31:0]                   lane14_data,
  input  logic                          lane15_clk,
  input  logic                          lane15_rst_n,
  input  logic                          lane15_valid,
  input  logic [31:0]                   lane15_data,

  // east: decoder
  output logic                          dec_valid,
  output logic [DEC_DATA_BITS-1:0]      dec_data,
  output logic                          dec_sop,
  output logic                          dec_eop,
  output logic [TAG_BITS-1:0]           dec_tag,
  output logic [PARTITIONS-1:0]         dec_mask,
  output logic                          dec_link_up,
  input  logic                          dec_credit,

  // north: configuration
  input  logic                          cfg_clk,
  input  logic                          cfg_rst_n,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,

  // south: core clock, frame timer, scan
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          ft_strobe,
  input  logic [TIME_BITS-1:0]          ft_time,
  input  logic                          scan_clk,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic [TOP_CHAINS-1:0]         scan_in,
  output logic [TOP_CHAINS-1:0]         scan_out
);

  localparam int RP_SCAN_BITS = PARTITIONS * RP_CHAINS;
  localparam int ENTRY_BITS   = $clog2(ENTRIES);

  // clocks and resets
  logic                                       core_clock;
  logic                                       cfg_clock;
  logic                                       core_reset_synced;
  logic                                       core_reset;
  logic                                       cfg_reset;
  logic [PARTITIONS-1:0]                      rp_core_rst_n;

  // partition requests and ops
  logic [PARTITIONS-1:0]                      hdr_req;
  logic [PARTITIONS-1:0][CARRIER_BITS-1:0]    hdr_carrier;
  logic [PARTITIONS-1:0][SLOT_BITS-1:0]       hdr_slot;
  logic [PARTITIONS-1:0][INDEX_BITS-1:0]      hdr_cb_index;
  logic [PARTITIONS-1:0][LENGTH_BITS-1:0]     hdr_length_m1;
  logic [PARTITIONS-1:0]                      hdr_ack;
  logic [PARTITIONS-1:0]                      hdr_accept;
  logic [PARTITIONS-1:0][ENTRY_BITS-1:0]      hdr_entry;
  logic [PARTITIONS-1:0]                      op_valid;
  logic [PARTITIONS-1:0][ENTRY_BITS-1:0]      op_entry;
  logic [PARTITIONS-1:0][INDEX_BITS-1:0]      op_index;
  logic [PARTITIONS-1:0]                      op_last;
  logic [PARTITIONS-1:0]                      op_abort;
  logic [PARTITIONS-1:0][OP_DATA_BITS-1:0]    op_data;
  logic [PARTITIONS-1:0][1:0]                 op_slot;
  logic [PARTITIONS-1:0]                      evt_overflow;
  logic [PARTITIONS-1:0]                      evt_realign;
  logic [PARTITIONS-1:0]                      evt_hdr_bad;
  logic [PARTITIONS-1:0]                      evt_abort;

  // settings, cfg_clk
  logic [PARTITIONS-1:0]                      cfg_rp_enable;
  logic [CARRIERS-1:0]                        cfg_carrier_enable;
  logic [CARRIERS-1:0][PARTITIONS-1:0]        cfg_carrier_mask;
  logic [CARRIERS-1:0][BUDGET_BITS-1:0]       cfg_carrier_budget;
  logic [CARRIERS-1:0][7:0]                   cfg_carrier_gain;
  logic [CARRIERS-1:0][3:0]                   cfg_carrier_shift;

  // settings, core_clk
  logic [PARTITIONS-1:0]                      rp_enable;
  logic [CARRIERS-1:0]                        carrier_enable;
  logic [CARRIERS-1:0][PARTITIONS-1:0]        carrier_mask;
  logic [CARRIERS-1:0][BUDGET_BITS-1:0]       carrier_budget;
  logic [CARRIERS-1:0][7:0]                   carrier_gain;
  logic [CARRIERS-1:0][3:0]                   carrier_shift;

  // core outputs
  logic [TIME_BITS-1:0]                       now;
  logic                                       drain_grant;
  logic                                       drain_issue;
  logic                                       sum_valid;
  logic [OP_DATA_BITS-1:0]                    sum_data;
  logic                                       sum_sop;
  logic                                       sum_eop;
  logic [TAG_BITS-1:0]                        sum_tag;
  logic [PARTITIONS-1:0]                      sum_mask;
  logic [CARRIER_BITS-1:0]                    sum_carrier;
  logic                                       drop_mask;
  logic                                       drop_old;
  logic                                       drop_late;
  logic                                       drop_dup;
  logic                                       drop_full;
  logic                                       closed_complete;
  logic                                       closed_deadline;
  logic [ENTRY_BITS:0]                        entries_busy;

  // scaled words
  logic                                       scaled_valid;
  logic [DEC_DATA_BITS-1:0]                   scaled_data;
  logic                                       scaled_sop;
  logic                                       scaled_eop;
  logic [TAG_BITS-1:0]                        scaled_tag;
  logic [PARTITIONS-1:0]                      scaled_mask;
  logic [4:0]                                 credit_count;

  // registers and counters
  logic [9:0]                                 register_address;
  logic                                       register_write;
  logic [31:0]                                register_write_data;
  logic [3:0]                                 register_write_strobe;
  logic [31:0]                                register_read_data;
  logic                                       clear_request;
  logic [3:0]                                 clear_select;
  logic [PARTITIONS-1:0][3:0][7:0]            rp_events;
  logic [6:0][15:0]                           table_events;
  logic [31:0]                                words_sent;

  // top scan chains are stitched after synthesis
  logic                                       unused_scan_in;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .rst_n_in  (core_rst_n),
    .rst_out   (core_reset_synced)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .scan_mode (scan_mode),
    .rst_n_in  (cfg_rst_n),
    .rst_out   (cfg_reset)
  );

  // Each partition takes the synchronized reset through one register here
  // and its own reset_sync, and the top's core logic through a second
  // reset_sync and one register, so both levels are in core reset in exactly
  // the same cycles for a pulse of any width, in either mode. Each partition
  // has its own copy of the register to be placed beside it, so synthesis
  // must keep the four equal registers.
  logic core_reset_synced_n;
  logic core_reset_aligned;

  assign core_reset_synced_n = ~core_reset_synced;

  reset_sync u_core_reset_align (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .rst_n_in  (core_reset_synced_n),
    .rst_out   (core_reset_aligned)
  );

  always_ff @(posedge core_clock) begin
    core_reset    <= core_reset_aligned;
    rp_core_rst_n <= {PARTITIONS{core_reset_synced_n}};
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  comb_rp u_rp0 (
    .lane0_clk     (lane0_clk),
    .lane0_rst_n   (lane0_rst_n),
    .lane0_valid   (lane0_valid),
    .lane0_data    (lane0_data),
    .lane1_clk     (lane1_clk),
    .lane1_rst_n   (lane1_rst_n),
    .lane1_valid   (lane1_valid),
    .lane1_data    (lane1_data),
    .lane2_clk     (lane2_clk),
    .lane2_rst_n   (lane2_rst_n),
    .lane2_valid   (lane2_valid),
    .lane2_data    (lane2_data),
    .lane3_clk     (lane3_clk),
    .lane3_rst_n   (lane3_rst_n),
    .lane3_valid   (lane3_valid),
    .lane3_data    (lane3_data),
    .core_clk      (core_clock),
    .core_rst_n    (rp_core_rst_n[0]),
    .hdr_req       (hdr_req[0]),
    .hdr_carrier   (hdr_carrier[0]),
    .hdr_slot      (hdr_slot[0]),
    .hdr_cb_index  (hdr_cb_index[0]),
    .hdr_length_m1 (hdr_length_m1[0]),
    .hdr_ack       (hdr_ack[0]),
    .hdr_accept    (hdr_accept[0]),
    .hdr_entry     (hdr_entry[0]),
    .op_valid      (op_valid[0]),
    .op_entry      (op_entry[0]),
    .op_index      (op_index[0]),
    .op_last       (op_last[0]),
    .op_abort      (op_abort[0]),
    .op_data       (op_data[0]),
    .op_slot       (op_slot[0]),
    .evt_overflow  (evt_overflow[0]),
    .evt_realign   (evt_realign[0]),
    .evt_hdr_bad   (evt_hdr_bad[0]),
    .evt_abort     (evt_abort[0]),
    .cfg_enable    (rp_enable[0]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  comb_rp u_rp1 (
    .lane0_clk     (lane4_clk),
    .lane0_rst_n   (lane4_rst_n),
    .lane0_valid   (lane4_valid),
    .lane0_data    (lane4_data),
    .lane1_clk     (lane5_clk),
    .lane1_rst_n   (lane5_rst_n),
    .lane1_valid   (lane5_valid),
    .lane1_data    (lane5_data),
    .lane2_clk     (lane6_clk),
    .lane2_rst_n   (lane6_rst_n),
    .lane2_valid   (lane6_valid),
    .lane2_data    (lane6_data),
    .lane3_clk     (lane7_clk),
    .lane3_rst_n   (lane7_rst_n),
    .lane3_valid   (lane7_valid),
    .lane3_data    (lane7_data),
    .core_clk      (core_clock),
    .core_rst_n    (rp_core_rst_n[1]),
    .hdr_req       (hdr_req[1]),
    .hdr_carrier   (hdr_carrier[1]),
    .hdr_slot      (hdr_slot[1]),
    .hdr_cb_index  (hdr_cb_index[1]),
    .hdr_length_m1 (hdr_length_m1[1]),
    .hdr_ack       (hdr_ack[1]),
    .hdr_accept    (hdr_accept[1]),
    .hdr_entry     (hdr_entry[1]),
    .op_valid      (op_valid[1]),
    .op_entry      (op_entry[1]),
    .op_index      (op_index[1]),
    .op_last       (op_last[1]),
    .op_abort      (op_abort[1]),
    .op_data       (op_data[1]),
    .op_slot       (op_slot[1]),
    .evt_overflow  (evt_overflow[1]),
    .evt_realign   (evt_realign[1]),
    .evt_hdr_bad   (evt_hdr_bad[1]),
    .evt_abort     (evt_abort[1]),
    .cfg_enable    (rp_enable[1]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  comb_rp u_rp2 (
    .lane0_clk     (lane8_clk),
    .lane0_rst_n   (lane8_rst_n),
    .lane0_valid   (lane8_valid),
    .lane0_data    (lane8_data),
    .lane1_clk     (lane9_clk),
    .lane1_rst_n   (lane9_rst_n),
    .lane1_valid   (lane9_valid),
    .lane1_data    (lane9_data),
    .lane2_clk     (lane10_clk),
    .lane2_rst_n   (lane10_rst_n),
    .lane2_valid   (lane10_valid),
    .lane2_data    (lane10_data),
    .lane3_clk     (lane11_clk),
    .lane3_rst_n   (lane11_rst_n),
    .lane3_valid   (lane11_valid),
    .lane3_data    (lane11_data),
    .core_clk      (core_clock),
    .core_rst_n    (rp_core_rst_n[2]),
    .hdr_req       (hdr_req[2]),
    .hdr_carrier   (hdr_carrier[2]),
    .hdr_slot      (hdr_slot[2]),
    .hdr_cb_index  (hdr_cb_index[2]),
    .hdr_length_m1 (hdr_length_m1[2]),
    .hdr_ack       (hdr_ack[2]),
    .hdr_accept    (hdr_accept[2]),
    .hdr_entry     (hdr_entry[2]),
    .op_valid      (op_valid[2]),
    .op_entry      (op_entry[2]),
    .op_index      (op_index[2]),
    .op_last       (op_last[2]),
    .op_abort      (op_abort[2]),
    .op_data       (op_data[2]),
    .op_slot       (op_slot[2]),
    .evt_overflow  (evt_overflow[2]),
    .evt_realign   (evt_realign[2]),
    .evt_hdr_bad   (evt_hdr_bad[2]),
    .evt_abort     (evt_abort[2]),
    .cfg_enable    (rp_enable[2]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  comb_rp u_rp3 (
    .lane0_clk     (lane12_clk),
    .lane0_rst_n   (lane12_rst_n),
    .lane0_valid   (lane12_valid),
    .lane0_data    (lane12_data),
    .lane1_clk     (lane13_clk),
    .lane1_rst_n   (lane13_rst_n),
    .lane1_valid   (lane13_valid),
    .lane1_data    (lane13_data),
    .lane2_clk     (lane14_clk),
    .lane2_rst_n   (lane14_rst_n),
    .lane2_valid   (lane14_valid),
    .lane2_data    (lane14_data),
    .lane3_clk     (lane15_clk),
    .lane3_rst_n   (lane15_rst_n),
    .lane3_valid   (lane15_valid),
    .lane3_data    (lane15_data),
    .core_clk      (core_clock),
    .core_rst_n    (rp_core_rst_n[3]),
    .hdr_req       (hdr_req[3]),
    .hdr_carrier   (hdr_carrier[3]),
    .hdr_slot      (hdr_slot[3]),
    .hdr_cb_index  (hdr_cb_index[3]),
    .hdr_length_m1 (hdr_length_m1[3]),
    .hdr_ack       (hdr_ack[3]),
    .hdr_accept    (hdr_accept[3]),
    .hdr_entry     (hdr_entry[3]),
    .op_valid      (op_valid[3]),
    .op_entry      (op_entry[3]),
    .op_index      (op_index[3]),
    .op_last       (op_last[3]),
    .op_abort      (op_abort[3]),
    .op_data       (op_data[3]),
    .op_slot       (op_slot[3]),
    .evt_overflow  (evt_overflow[3]),
    .evt_realign   (evt_realign[3]),
    .evt_hdr_bad   (evt_hdr_bad[3]),
    .evt_abort     (evt_abort[3]),
    .cfg_enable    (rp_enable[3]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // ==========================================================================
  // Combining core
  // ==========================================================================

  frame_timer u_frame_timer (
    .clk       (core_clock),
    .rst       (core_reset),
    .ft_strobe (ft_strobe),
    .ft_time   (ft_time),
    .now       (now)
  );

  comb_core u_core (
    .core_clk        (core_clock),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .hdr_req         (hdr_req),
    .hdr_carrier     (hdr_carrier),
    .hdr_slot        (hdr_slot),
    .hdr_cb_index    (hdr_cb_index),
    .hdr_length_m1   (hdr_length_m1),
    .hdr_ack         (hdr_ack),
    .hdr_accept      (hdr_accept),
    .hdr_entry       (hdr_entry),
    .op_valid        (op_valid),
    .op_entry        (op_entry),
    .op_index        (op_index),
    .op_last         (op_last),
    .op_abort        (op_abort),
    .op_data         (op_data),
    .op_slot         (op_slot),
    .carrier_enable  (carrier_enable),
    .carrier_mask    (carrier_mask),
    .carrier_budget  (carrier_budget),
    .now             (now),
    .drain_grant     (drain_grant),
    .drain_issue     (drain_issue),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_sop         (sum_sop),
    .sum_eop         (sum_eop),
    .sum_tag         (sum_tag),
    .sum_mask        (sum_mask),
    .sum_carrier     (sum_carrier),
    .drop_mask       (drop_mask),
    .drop_old        (drop_old),
    .drop_late       (drop_late),
    .drop_dup        (drop_dup),
    .drop_full       (drop_full),
    .closed_complete (closed_complete),
    .closed_deadline (closed_deadline),
    .entries_busy    (entries_busy)
  );

  // ==========================================================================
  // Decoder port
  // ==========================================================================

  drain_scale u_drain_scale (
    .clk           (core_clock),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .carrier_gain  (carrier_gain),
    .carrier_shift (carrier_shift),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_sop       (sum_sop),
    .sum_eop       (sum_eop),
    .sum_tag       (sum_tag),
    .sum_mask      (sum_mask),
    .sum_carrier   (sum_carrier),
    .scaled_valid  (scaled_valid),
    .scaled_data   (scaled_data),
    .scaled_sop    (scaled_sop),
    .scaled_eop    (scaled_eop),
    .scaled_tag    (scaled_tag),
    .scaled_mask   (scaled_mask)
  );

  decoder_port u_decoder_port (
    .clk          (core_clock),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .drain_issue  (drain_issue),
    .drain_grant  (drain_grant),
    .scaled_valid (scaled_valid),
    .scaled_data  (scaled_data),
    .scaled_sop   (scaled_sop),
    .scaled_eop   (scaled_eop),
    .scaled_tag   (scaled_tag),
    .scaled_mask  (scaled_mask),
    .dec_credit   (dec_credit),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_sop      (dec_sop),
    .dec_eop      (dec_eop),
    .dec_tag      (dec_tag),
    .dec_mask     (dec_mask),
    .dec_link_up  (dec_link_up),
    .credit_count (credit_count)
  );

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  axi_slave u_axi_slave (
    .clk           (cfg_clock),
    .rst           (cfg_reset),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .word_address  (register_address),
    .write_enable  (register_write),
    .write_data    (register_write_data),
    .write_strobe  (register_write_strobe),
    .read_data     (register_read_data)
  );

  // Status and counts are read from core_clk registers. The path to the
  // read data register is timed as one core_clk cycle.
  register_file u_register_file (
    .clk            (cfg_clock),
    .rst            (cfg_reset),
    .word_address   (register_address),
    .write_enable   (register_write),
    .write_data     (register_write_data),
    .write_strobe   (register_write_strobe),
    .read_data      (register_read_data),
    .dec_link_up    (dec_link_up),
    .entries_busy   (entries_busy),
    .credit_count   (credit_count),
    .rp_events      (rp_events),
    .table_events   (table_events),
    .words_sent     (words_sent),
    .clear_request  (clear_request),
    .clear_select   (clear_select),
    .rp_enable      (cfg_rp_enable),
    .carrier_enable (cfg_carrier_enable),
    .carrier_mask   (cfg_carrier_mask),
    .carrier_budget (cfg_carrier_budget),
    .carrier_gain   (cfg_carrier_gain),
    .carrier_shift  (cfg_carrier_shift)
  );

  settings_stage u_settings_stage (
    .clk                (core_clock),
    .rst                (core_reset),
    .cfg_rp_enable      (cfg_rp_enable),
    .cfg_carrier_enable (cfg_carrier_enable),
    .cfg_carrier_mask   (cfg_carrier_mask),
    .cfg_carrier_budget (cfg_carrier_budget),
    .cfg_carrier_gain   (cfg_carrier_gain),
    .cfg_carrier_shift  (cfg_carrier_shift),
    .rp_enable          (rp_enable),
    .carrier_enable     (carrier_enable),
    .carrier_mask       (carrier_mask),
    .carrier_budget     (carrier_budget),
    .carrier_gain       (carrier_gain),
    .carrier_shift      (carrier_shift)
  );

  event_counters u_event_counters (
    .clk             (core_clock),
    .rst             (core_reset),
    .clear_request   (clear_request),
    .clear_select    (clear_select),
    .evt_overflow    (evt_overflow),
    .evt_realign     (evt_realign),
    .evt_hdr_bad     (evt_hdr_bad),
    .evt_abort       (evt_abort),
    .drop_mask       (drop_mask),
    .drop_old        (drop_old),
    .drop_late       (drop_late),
    .drop_dup        (drop_dup),
    .drop_full       (drop_full),
    .closed_complete (closed_complete),
    .closed_deadline (closed_deadline),
    .word_sent       (dec_valid),
    .rp_events       (rp_events),
    .table_events    (table_events),
    .words_sent      (words_sent)
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  assign scan_out[TOP_CHAINS-1:RP_SCAN_BITS] = '0;
  assign unused_scan_in                      = ^scan_in[TOP_CHAINS-1:RP_SCAN_BITS];

endmodule
