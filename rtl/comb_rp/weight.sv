// ----------------------------------------------------------------------------
// weight.sv : reliability weighting and sign from the sequence
// ----------------------------------------------------------------------------
module weight
  import comb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // reordered column
  input  logic                              in_valid,
  input  logic                              in_abort,
  input  logic                              in_last,
  input  logic [INDEX_BITS-1:0]             in_index,
  input  logic [7:0]                        in_weight,
  input  logic [W-1:0][LLR_BITS-1:0]        in_data,

  // descrambler
  output logic                              column_valid,
  output logic                              column_first,
  input  logic [W-1:0]                      sequence_bits,

  // weighted column
  output logic                              out_valid,
  output logic                              out_abort,
  output logic                              out_last,
  output logic [INDEX_BITS-1:0]             out_index,
  output logic [W-1:0][WEIGHTED_BITS-1:0]   out_value
);

  localparam int PART_BITS = LLR_BITS + 4;

  // --------------------------------------------------------------------------
  // M1: products with each weight nibble
  // --------------------------------------------------------------------------
  // Bit 0 of the low product never reaches the rounded value and is dropped.
  logic                              m1_valid;
  logic                              m1_abort;
  logic                              m1_last;
  logic [INDEX_BITS-1:0]             m1_index;
  logic [W-1:0][PART_BITS-2:0]       m1_low;
  logic [W-1:0][PART_BITS-1:0]       m1_high;

  logic signed [PART_BITS-1:0] weight_low;
  logic signed [PART_BITS-1:0] weight_high;

  assign weight_low  = PART_BITS'(in_weight[3:0]);
  assign weight_high = PART_BITS'(in_weight[7:4]);

  logic signed [PART_BITS-1:0] llr          [W];
  logic signed [PART_BITS-1:0] product_low  [W];
  logic signed [PART_BITS-1:0] product_high [W];

  always_comb begin
    for (int v = 0; v < W; v++) begin
      llr[v]          = PART_BITS'($signed(in_data[v]));
      product_low[v]  = llr[v] * weight_low;
      product_high[v] = llr[v] * weight_high;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < W; v++) begin
      m1_low[v]  <= product_low[v][PART_BITS-1:1];
      m1_high[v] <= product_high[v];
    end
    m1_index <= in_index;
  end

  // --------------------------------------------------------------------------
  // M2: (product + 2) >>> 2
  // --------------------------------------------------------------------------
  logic                              m2_valid;
  logic                              m2_abort;
  logic                              m2_last;
  logic [INDEX_BITS-1:0]             m2_index;
  logic [W-1:0][WEIGHTED_BITS-1:0]   m2_rounded;

  always_ff @(posedge clk) begin
    for (int v = 0; v < W; v++) begin
      m2_rounded[v] <= {m1_high[v], 2'b00}
                     + WEIGHTED_BITS'($signed(m1_low[v][PART_BITS-2:1]))
                     + WEIGHTED_BITS'(m1_low[v][0]);
    end
    m2_index <= m1_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_abort <= 1'b0;
      m1_last  <= 1'b0;
      m2_valid <= 1'b0;
      m2_abort <= 1'b0;
      m2_last  <= 1'b0;
    end else begin
      m1_valid <= in_valid;
      m1_abort <= in_abort;
      m1_last  <= in_last;
      m2_valid <= m1_valid;
      m2_abort <= m1_abort;
      m2_last  <= m1_last;
    end
  end

  // --------------------------------------------------------------------------
  // Shift by two and negate where the sequence bit is set
  // --------------------------------------------------------------------------
  // The sign is applied to the rounded value, so -128 * 255 gives +8160.
  assign column_valid = m2_valid & ~m2_abort;
  assign column_first = (m2_index == '0);

  always_comb begin
    for (int v = 0; v < W; v++) begin
      out_value[v] = (m2_rounded[v] ^ {WEIGHTED_BITS{sequence_bits[v]}})
                   + WEIGHTED_BITS'(sequence_bits[v]);
    end
  end

  assign out_valid = m2_valid;
  assign out_abort = m2_abort;
  assign out_last  = m2_last;
  assign out_index = m2_index;

endmodule
