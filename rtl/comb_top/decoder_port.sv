// ----------------------------------------------------------------------------
// decoder_port.sv : decoder output register and credit counter
// ----------------------------------------------------------------------------
module decoder_port
  import comb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // drain
  input  logic                        drain_issue,
  output logic                        drain_grant,

  // scaled words
  input  logic                        scaled_valid,
  input  logic [DEC_DATA_BITS-1:0]    scaled_data,
  input  logic                        scaled_sop,
  input  logic                        scaled_eop,
  input  logic [TAG_BITS-1:0]         scaled_tag,
  input  logic [PARTITIONS-1:0]       scaled_mask,

  // decoder
  input  logic                        dec_credit,
  output logic                        dec_valid,
  output logic [DEC_DATA_BITS-1:0]    dec_data,
  output logic                        dec_sop,
  output logic                        dec_eop,
  output logic [TAG_BITS-1:0]         dec_tag,
  output logic [PARTITIONS-1:0]       dec_mask,
  output logic                        dec_link_up,

  // status
  output logic [4:0]                  credit_count
);

  logic       data_clk;
  logic       credit_taken;
  logic [4:0] credit_free;
  logic [4:0] credit_free_next;

  // ==========================================================================
  // Link state and credits
  // ==========================================================================

  // Credits count only while the link is up, and the link rises one cycle
  // after the reset ends, so a credit is either counted or visibly refused.
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_link_up <= 1'b0;
    end else begin
      dec_link_up <= 1'b1;
    end
  end

  assign credit_taken = dec_credit & dec_link_up;

  // credits held, less words sent
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + 5'(credit_taken) - 5'(dec_valid);
    end
  end

  // Credits not yet reserved: a word takes its credit when the drain issues
  // its read, six cycles before it reaches the port.
  assign credit_free_next = credit_free + 5'(credit_taken) - 5'(drain_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_free <= '0;
      drain_grant <= 1'b0;
    end else begin
      credit_free <= credit_free_next;
      drain_grant <= credit_free_next != 5'd0;
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (scaled_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_sop   <= 1'b0;
      dec_eop   <= 1'b0;
    end else begin
      dec_valid <= scaled_valid;
      dec_sop   <= scaled_valid & scaled_sop;
      dec_eop   <= scaled_valid & scaled_eop;
    end
  end

  always_ff @(posedge data_clk) begin
    dec_data <= scaled_data;
    dec_tag  <= scaled_tag;
    dec_mask <= scaled_mask;
  end

endmodule
