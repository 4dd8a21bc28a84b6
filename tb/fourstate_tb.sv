// ----------------------------------------------------------------------------
// fourstate_tb.sv : control outputs known after reset from X
// ----------------------------------------------------------------------------
`timescale 1ps / 1fs

module fourstate_tb
  import comb_pkg::*;
#(
  parameter int RESET_CYCLES     = 32,
  parameter int CHECK_CYCLES     = 256,
  parameter bit ASSERT_CORE_RESET = 1'b1,
  parameter bit ASSERT_CFG_RESET  = 1'b1,
  parameter bit ASSERT_LANE_RESET = 1'b1
);

  localparam realtime CORE_HALF = 339.084;
  localparam realtime LANE_HALF = 639.936;
  localparam int      LANES_ALL = PARTITIONS * LANES;

  localparam int TOP_SIGNALS = 9;
  localparam int RP_SIGNALS  = 8;
  localparam int SIGNALS     = TOP_SIGNALS + PARTITIONS * RP_SIGNALS;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic                 core_clk = 1'b0;
  logic                 cfg_clk  = 1'b0;
  logic [LANES_ALL-1:0] lane_clk = '0;

  always #(CORE_HALF) core_clk = ~core_clk;

  // cfg_clk is core_clk divided by two, on the same rising edges
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // lane clocks start apart so that no two share an edge
  for (genvar lane = 0; lane < LANES_ALL; lane++) begin : g_lane_clock
    initial begin
      #(lane * 37.0 + 11.0);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // ==========================================================================
  // Resets and idle inputs
  // ==========================================================================
  logic core_rst_n;
  logic cfg_rst_n;
  logic lane_rst_n;

  initial begin
    core_rst_n = ASSERT_CORE_RESET ? 1'b0 : 1'b1;
    cfg_rst_n  = ASSERT_CFG_RESET  ? 1'b0 : 1'b1;
    lane_rst_n = ASSERT_LANE_RESET ? 1'b0 : 1'b1;
  end

  wire  [LANES_ALL-1:0] lane_valid = '0;
  wire  [31:0]          lane_data  = '0;
  wire  [TOP_CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  wire                     dec_valid;
  wire [DEC_DATA_BITS-1:0] dec_data;
  wire                     dec_sop;
  wire                     dec_eop;
  wire [TAG_BITS-1:0]      dec_tag;
  wire [PARTITIONS-1:0]    dec_mask;
  wire                     dec_link_up;
  wire                     s_axi_awready;
  wire                     s_axi_wready;
  wire [1:0]               s_axi_bresp;
  wire                     s_axi_bvalid;
  wire                     s_axi_arready;
  wire [31:0]              s_axi_rdata;
  wire [1:0]               s_axi_rresp;
  wire                     s_axi_rvalid;

  comb_top dut (
    .lane0_clk     (lane_clk[0]),  .lane0_rst_n  (lane_rst_n), .lane0_valid  (lane_valid[0]),  .lane0_data  (lane_data),
    .lane1_clk     (lane_clk[1]),  .lane1_rst_n  (lane_rst_n), .lane1_valid  (lane_valid[1]),  .lane1_data  (lane_data),
    .lane2_clk     (lane_clk[2]),  .lane2_rst_n  (lane_rst_n), .lane2_valid  (lane_valid[2]),  .lane2_data  (lane_data),
    .lane3_clk     (lane_clk[3]),  .lane3_rst_n  (lane_rst_n), .lane3_valid  (lane_valid[3]),  .lane3_data  (lane_data),
    .lane4_clk     (lane_clk[4]),  .lane4_rst_n  (lane_rst_n), .lane4_valid  (lane_valid[4]),  .lane4_data  (lane_data),
    .lane5_clk     (lane_clk[5]),  .lane5_rst_n  (lane_rst_n), .lane5_valid  (lane_valid[5]),  .lane5_data  (lane_data),
    .lane6_clk     (lane_clk[6]),  .lane6_rst_n  (lane_rst_n), .lane6_valid  (lane_valid[6]),  .lane6_data  (lane_data),
    .lane7_clk     (lane_clk[7]),  .lane7_rst_n  (lane_rst_n), .lane7_valid  (lane_valid[7]),  .lane7_data  (lane_data),
    .lane8_clk     (lane_clk[8]),  .lane8_rst_n  (lane_rst_n), .lane8_valid  (lane_valid[8]),  .lane8_data  (lane_data),
    .lane9_clk     (lane_clk[9]),  .lane9_rst_n  (lane_rst_n), .lane9_valid  (lane_valid[9]),  .lane9_data  (lane_data),
    .lane10_clk    (lane_clk[10]), .lane10_rst_n (lane_rst_n), .lane10_valid (lane_valid[10]), .lane10_data (lane_data),
    .lane11_clk    (lane_clk[11]), .lane11_rst_n (lane_rst_n), .lane11_valid (lane_valid[11]), .lane11_data (lane_data),
    .lane12_clk    (lane_clk[12]), .lane12_rst_n (lane_rst_n), .lane12_valid (lane_valid[12]), .lane12_data (lane_data),
    .lane13_clk    (lane_clk[13]), .lane13_rst_n (lane_rst_n), .lane13_valid (lane_valid[13]), .lane13_data (lane_data),
    .lane14_clk    (lane_clk[14]), .lane14_rst_n (lane_rst_n), .lane14_valid (lane_valid[14]), .lane14_data (lane_data),
    .lane15_clk    (lane_clk[15]), .lane15_rst_n (lane_rst_n), .lane15_valid (lane_valid[15]), .lane15_data (lane_data),

    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_sop       (dec_sop),
    .dec_eop       (dec_eop),
    .dec_tag       (dec_tag),
    .dec_mask      (dec_mask),
    .dec_link_up   (dec_link_up),
    .dec_credit    (1'b0),

    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),

    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ft_strobe     (1'b0),
    .ft_time       ({TIME_BITS{1'b0}}),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({TOP_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Control outputs of both levels
  // ==========================================================================
  logic [SIGNALS-1:0] control;
  string              name [SIGNALS];

  assign control[0]  = dec_valid;
  assign control[1]  = dec_sop;
  assign control[2]  = dec_eop;
  assign control[3]  = dec_link_up;
  assign control[4]  = s_axi_awready;
  assign control[5]  = s_axi_wready;
  assign control[6]  = s_axi_bvalid;
  assign control[7]  = s_axi_arready;
  assign control[8]  = s_axi_rvalid;

  assign control[9]  = dut.u_rp0.hdr_req;
  assign control[10] = dut.u_rp0.op_valid;
  assign control[11] = dut.u_rp0.op_last;
  assign control[12] = dut.u_rp0.op_abort;
  assign control[13] = dut.u_rp0.evt_overflow;
  assign control[14] = dut.u_rp0.evt_realign;
  assign control[15] = dut.u_rp0.evt_hdr_bad;
  assign control[16] = dut.u_rp0.evt_abort;

  assign control[17] = dut.u_rp1.hdr_req;
  assign control[18] = dut.u_rp1.op_valid;
  assign control[19] = dut.u_rp1.op_last;
  assign control[20] = dut.u_rp1.op_abort;
  assign control[21] = dut.u_rp1.evt_overflow;
  assign control[22] = dut.u_rp1.evt_realign;
  assign control[23] = dut.u_rp1.evt_hdr_bad;
  assign control[24] = dut.u_rp1.evt_abort;

  assign control[25] = dut.u_rp2.hdr_req;
  assign control[26] = dut.u_rp2.op_valid;
  assign control[27] = dut.u_rp2.op_last;
  assign control[28] = dut.u_rp2.op_abort;
  assign control[29] = dut.u_rp2.evt_overflow;
  assign control[30] = dut.u_rp2.evt_realign;
  assign control[31] = dut.u_rp2.evt_hdr_bad;
  assign control[32] = dut.u_rp2.evt_abort;

  assign control[33] = dut.u_rp3.hdr_req;
  assign control[34] = dut.u_rp3.op_valid;
  assign control[35] = dut.u_rp3.op_last;
  assign control[36] = dut.u_rp3.op_abort;
  assign control[37] = dut.u_rp3.evt_overflow;
  assign control[38] = dut.u_rp3.evt_realign;
  assign control[39] = dut.u_rp3.evt_hdr_bad;
  assign control[40] = dut.u_rp3.evt_abort;

  initial begin
    name[0] = "dec_valid";
    name[1] = "dec_sop";
    name[2] = "dec_eop";
    name[3] = "dec_link_up";
    name[4] = "s_axi_awready";
    name[5] = "s_axi_wready";
    name[6] = "s_axi_bvalid";
    name[7] = "s_axi_arready";
    name[8] = "s_axi_rvalid";
    for (int rp = 0; rp < PARTITIONS; rp++) begin
      name[TOP_SIGNALS + RP_SIGNALS*rp + 0] = $sformatf("u_rp%0d.hdr_req", rp);
      name[TOP_SIGNALS + RP_SIGNALS*rp + 1] = $sformatf("u_rp%0d.op_valid", rp);
      name[TOP_SIGNALS + RP_SIGNALS*rp + 2] = $sformatf("u_rp%0d.op_last", rp);
      name[TOP_SIGNALS + RP_SIGNALS*rp + 3] = $sformatf("u_rp%0d.op_abort", rp);
      name[TOP_SIGNALS + RP_SIGNALS*rp + 4] = $sformatf("u_rp%0d.evt_overflow", rp);
      name[TOP_SIGNALS + RP_SIGNALS*rp + 5] = $sformatf("u_rp%0d.evt_realign", rp);
      name[TOP_SIGNALS + RP_SIGNALS*rp + 6] = $sformatf("u_rp%0d.evt_hdr_bad", rp);
      name[TOP_SIGNALS + RP_SIGNALS*rp + 7] = $sformatf("u_rp%0d.evt_abort", rp);
    end
  end

  // ==========================================================================
  // Sequence and check
  // ==========================================================================
  // Every output is sampled in the middle of each core cycle from the first
  // edge after release; X or Z in any sample is counted against the signal.
  int unsigned unknown_cycles [SIGNALS];
  int          last_unknown   [SIGNALS];
  int          unknown_at_release;
  bit          checking = 1'b0;
  int          cycle    = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      for (int k = 0; k < SIGNALS; k++) begin
        if ($isunknown(control[k])) begin
          unknown_cycles[k]++;
          last_unknown[k] = cycle;
        end
      end
      cycle++;
    end
  end

  initial begin
    int failed;

    for (int k = 0; k < SIGNALS; k++) last_unknown[k] = -1;

    repeat (RESET_CYCLES) @(posedge core_clk);
    unknown_at_release = 0;
    for (int k = 0; k < SIGNALS; k++) unknown_at_release += $isunknown(control[k]);

    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    lane_rst_n = 1'b1;
    checking   = 1'b1;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    $display("FOURSTATE reset_cycles %0d check_cycles %0d unknown_at_release %0d",
             RESET_CYCLES, CHECK_CYCLES, unknown_at_release);
    failed = 0;
    for (int k = 0; k < SIGNALS; k++) begin
      $display("FOURSTATE signal %s %0d %0d %b", name[k], unknown_cycles[k], last_unknown[k], control[k]);
      if (unknown_cycles[k] != 0) failed++;
    end
    $display("FOURSTATE done %0d %0d", SIGNALS, failed);
    if (failed != 0) $error("%0d control outputs X or Z after reset", failed);
    $finish;
  end

endmodule
