// ----------------------------------------------------------------------------
// drain_scale.sv : sum scaling and saturation to 8-bit LLRs
// ----------------------------------------------------------------------------
module drain_scale
  import comb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // carrier settings
  input  logic [CARRIERS-1:0][7:0]           carrier_gain,
  input  logic [CARRIERS-1:0][3:0]           carrier_shift,

  // sums from the drain
  input  logic                               sum_valid,
  input  logic [W-1:0][SUM_BITS-1:0]         sum_data,
  input  logic                               sum_sop,
  input  logic                               sum_eop,
  input  logic [TAG_BITS-1:0]                sum_tag,
  input  logic [PARTITIONS-1:0]              sum_mask,
  input  logic [CARRIER_BITS-1:0]            sum_carrier,

  // scaled words, from the product stage through the shift and saturation
  output logic                               scaled_valid,
  output logic [W-1:0][LLR_BITS-1:0]         scaled_data,
  output logic                               scaled_sop,
  output logic                               scaled_eop,
  output logic [TAG_BITS-1:0]                scaled_tag,
  output logic [PARTITIONS-1:0]              scaled_mask
);

  // a 16-bit sum times an 8-bit unsigned gain fits 24 bits
  localparam int                             PRODUCT_BITS = 24;
  localparam logic signed [PRODUCT_BITS-1:0] UPPER        = 24'sd127;
  localparam logic signed [PRODUCT_BITS-1:0] LOWER        = -24'sd127;
  localparam int                             COPIES       = 4;

  logic                                    operand_clk;
  logic                                    product_clk;

  logic                                    operand_valid;
  logic [W-1:0][SUM_BITS-1:0]              operand_sum;
  logic [COPIES-1:0][7:0]                  operand_gain;
  logic [3:0]                              operand_shift;
  logic                                    operand_sop;
  logic                                    operand_eop;
  logic [TAG_BITS-1:0]                     operand_tag;
  logic [PARTITIONS-1:0]                   operand_mask;

  logic [W-1:0][PRODUCT_BITS-1:0]          product_next;

  logic                                    product_valid;
  logic [W-1:0][PRODUCT_BITS-1:0]          product;
  logic [3:0]                              product_shift;
  logic                                    product_sop;
  logic                                    product_eop;
  logic [TAG_BITS-1:0]                     product_tag;
  logic [PARTITIONS-1:0]                   product_mask;

  logic [W-1:0][PRODUCT_BITS-1:0]          shifted;
  logic [W-1:0]                            round_up;

  // ==========================================================================
  // Stage 1: sum and the carrier's gain and shift
  // ==========================================================================

  // The carrier's settings are selected a stage ahead of the multipliers,
  // to keep the select off the product path. The gain has one copy per four
  // lanes to cut its fan-out; synthesis must keep the copies.
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= sum_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_sum   <= sum_data;
    operand_gain  <= {COPIES{carrier_gain[sum_carrier]}};
    operand_shift <= carrier_shift[sum_carrier];
    operand_sop   <= sum_sop;
    operand_eop   <= sum_eop;
    operand_tag   <= sum_tag;
    operand_mask  <= sum_mask;
  end

  // ==========================================================================
  // Stage 2: product
  // ==========================================================================

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_comb begin
    for (int v = 0; v < W; v++) begin
      product_next[v] = $signed(operand_sum[v]) * $signed({1'b0, operand_gain[v / (W / COPIES)]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product       <= product_next;
    product_shift <= operand_shift;
    product_sop   <= operand_sop;
    product_eop   <= operand_eop;
    product_tag   <= operand_tag;
    product_mask  <= operand_mask;
  end

  // ==========================================================================
  // Shift and saturation, registered at the decoder port
  // ==========================================================================

  // Rounding half up adds the last bit shifted out, because
  // floor((p + 2**(s-1)) / 2**s) equals (p >>> s) + p[s-1]. The add only
  // matters inside the saturation window, so it needs 8 bits.
  always_comb begin
    for (int v = 0; v < W; v++) begin
      shifted[v]  = $signed(product[v]) >>> product_shift;
      round_up[v] = (product_shift != 4'd0) && product[v][5'(product_shift - 4'd1)];
      if ($signed(shifted[v]) >= UPPER) begin
        scaled_data[v] = UPPER[LLR_BITS-1:0];
      end else if ($signed(shifted[v]) < LOWER) begin
        scaled_data[v] = LOWER[LLR_BITS-1:0];
      end else begin
        scaled_data[v] = shifted[v][LLR_BITS-1:0] + LLR_BITS'(round_up[v]);
      end
    end
  end

  assign scaled_valid = product_valid;
  assign scaled_sop   = product_sop;
  assign scaled_eop   = product_eop;
  assign scaled_tag   = product_tag;
  assign scaled_mask  = product_mask;

endmodule
