// ----------------------------------------------------------------------------
// scan_shift_tb.sv : scan chain shift through a netlist
// ----------------------------------------------------------------------------
`timescale 1ps / 1fs

module scan_shift_tb #(
  parameter int MARGIN = 128
);

  // CHAINS and LENGTH[CHAINS], and SCAN_SHIFT_TOP for the top level
  `include "scan_shift_chains.svh"

  localparam realtime SCAN_HALF = 2500.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional clocks are held low and resets inactive, so every flop
  // shifts on scan_clk alone.
`ifdef SCAN_SHIFT_TOP
  comb_top dut (
    .lane0_clk  (1'b0), .lane0_rst_n  (1'b1), .lane0_valid  (1'b0), .lane0_data  (32'h0),
    .lane1_clk  (1'b0), .lane1_rst_n  (1'b1), .lane1_valid  (1'b0), .lane1_data  (32'h0),
    .lane2_clk  (1'b0), .lane2_rst_n  (1'b1), .lane2_valid  (1'b0), .lane2_data  (32'h0),
    .lane3_clk  (1'b0), .lane3_rst_n  (1'b1), .lane3_valid  (1'b0), .lane3_data  (32'h0),
    .lane4_clk  (1'b0), .lane4_rst_n  (1'b1), .lane4_valid  (1'b0), .lane4_data  (32'h0),
    .lane5_clk  (1'b0), .lane5_rst_n  (1'b1), .lane5_valid  (1'b0), .lane5_data  (32'h0),
    .lane6_clk  (1'b0), .lane6_rst_n  (1'b1), .lane6_valid  (1'b0), .lane6_data  (32'h0),
    .lane7_clk  (1'b0), .lane7_rst_n  (1'b1), .lane7_valid  (1'b0), .lane7_data  (32'h0),
    .lane8_clk  (1'b0), .lane8_rst_n  (1'b1), .lane8_valid  (1'b0), .lane8_data  (32'h0),
    .lane9_clk  (1'b0), .lane9_rst_n  (1'b1), .lane9_valid  (1'b0), .lane9_data  (32'h0),
    .lane10_clk (1'b0), .lane10_rst_n (1'b1), .lane10_valid (1'b0), .lane10_data (32'h0),
    .lane11_clk (1'b0), .lane11_rst_n (1'b1), .lane11_valid (1'b0), .lane11_data (32'h0),
    .lane12_clk (1'b0), .lane12_rst_n (1'b1), .lane12_valid (1'b0), .lane12_data (32'h0),
    .lane13_clk (1'b0), .lane13_rst_n (1'b1), .lane13_valid (1'b0), .lane13_data (32'h0),
    .lane14_clk (1'b0), .lane14_rst_n (1'b1), .lane14_valid (1'b0), .lane14_data (32'h0),
    .lane15_clk (1'b0), .lane15_rst_n (1'b1), .lane15_valid (1'b0), .lane15_data (32'h0),

    .dec_valid     (),
    .dec_data      (),
    .dec_sop       (),
    .dec_eop       (),
    .dec_tag       (),
    .dec_mask      (),
    .dec_link_up   (),
    .dec_credit    (1'b0),

    .cfg_clk       (1'b0),
    .cfg_rst_n     (1'b1),
    .s_axi_awaddr  (12'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),

    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .ft_strobe     (1'b0),
    .ft_time       ('0),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  comb_rp dut (
    .lane0_clk     (1'b0), .lane0_rst_n (1'b1), .lane0_valid (1'b0), .lane0_data (32'h0),
    .lane1_clk     (1'b0), .lane1_rst_n (1'b1), .lane1_valid (1'b0), .lane1_data (32'h0),
    .lane2_clk     (1'b0), .lane2_rst_n (1'b1), .lane2_valid (1'b0), .lane2_data (32'h0),
    .lane3_clk     (1'b0), .lane3_rst_n (1'b1), .lane3_valid (1'b0), .lane3_data (32'h0),
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .hdr_req       (),
    .hdr_carrier   (),
    .hdr_slot      (),
    .hdr_cb_index  (),
    .hdr_length_m1 (),
    .hdr_ack       (1'b0),
    .hdr_accept    (1'b0),
    .hdr_entry     (4'h0),
    .op_valid      (),
    .op_entry      (),
    .op_index      (),
    .op_last       (),
    .op_abort      (),
    .op_data       (),
    .op_slot       (2'h0),
    .evt_overflow  (),
    .evt_realign   (),
    .evt_hdr_bad   (),
    .evt_abort     (),
    .cfg_enable    (1'b0),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each chain gets its own xorshift stream. Inputs change and outputs are
  // sampled a quarter period after the falling edge, away from every
  // capturing edge.
  bit [31:0] state    [CHAINS];
  bit        stream   [CHAINS][CYCLES];
  logic      observed [CHAINS][CYCLES];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(SCAN_HALF / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        stream[chain][cycle]   = next_bit(chain);
        scan_in[chain]         = stream[chain][cycle];
      end
      #(SCAN_HALF / 2) scan_clk = 1'b1;
      #(SCAN_HALF)     scan_clk = 1'b0;
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // The value sampled in cycle m left scan_in in cycle m - LENGTH. A failed
  // chain is searched for the delay it really has, near its length.
  function automatic int delay_found(int chain);
    for (int offset = 0; offset <= MARGIN / 2; offset++) begin
      for (int sign = 0; sign < 2; sign++) begin
        int delay = LENGTH[chain] + (sign ? -offset : offset);
        bit fits  = 1'b1;
        if (delay < 0 || CYCLES - delay < MARGIN / 2) continue;
        for (int cycle = delay; cycle < CYCLES && fits; cycle++) begin
          fits = observed[chain][cycle] === logic'(stream[chain][cycle - delay]);
        end
        if (fits) return delay;
      end
    end
    return -1;
  endfunction

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared   = 0;
      int unknown    = 0;
      int mismatches = 0;
      int first_bad  = -1;
      int delay;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        logic value = observed[chain][cycle];
        compared++;
        if ($isunknown(value)) unknown++;
        else if (value != stream[chain][cycle - LENGTH[chain]]) mismatches++;
        else continue;
        if (first_bad < 0) first_bad = cycle;
      end
      delay = (unknown == 0 && mismatches == 0) ? LENGTH[chain] : delay_found(chain);
      if (unknown != 0 || mismatches != 0 || compared == 0) failed++;
      $display("SCAN_SHIFT chain %0d length %0d compared %0d unknown %0d mismatches %0d first_bad %0d delay %0d",
               chain, LENGTH[chain], compared, unknown, mismatches, first_bad, delay);
    end
    $display("SCAN_SHIFT done chains %0d cycles %0d failed %0d", CHAINS, CYCLES, failed);
    if (failed != 0) $error("%0d scan chains failed", failed);
  endtask

endmodule
