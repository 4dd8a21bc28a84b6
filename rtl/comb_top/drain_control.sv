// ----------------------------------------------------------------------------
// drain_control.sv : word reads of closed entries in closing order
// ----------------------------------------------------------------------------
module drain_control (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // closing-order queue head
  input  logic                 head_valid,
  input  logic [3:0]           head_entry,
  input  logic [7:0]           head_length_m1,
  input  logic [18:0]          head_tag,
  input  logic [3:0]           head_mask,
  input  logic [8:0]           head_furthest,
  output logic                 drain_done,

  // credits
  input  logic                 drain_grant,
  output logic                 drain_issue,

  // bank groups
  input  logic [3:0][3:0]      bank_busy,
  input  logic [3:0]           bypass_hit,
  output logic [3:0]           read_group,
  output logic [1:0]           read_bank,
  output logic [7:0]           read_row,
  input  logic [3:0][255:0]    group_data,

  // summed words
  output logic                 sum_valid,
  output logic [255:0]         sum_data,
  output logic                 sum_sop,
  output logic                 sum_eop,
  output logic [18:0]          sum_tag,
  output logic [3:0]           sum_mask,
  output logic [2:0]           sum_carrier
);

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [7:0] word_q;
  logic       bank_taken;
  logic       last_word;

  assign bank_taken  = bank_busy[word_q[1:0]][word_q[3:2]] & ~bypass_hit[word_q[1:0]];
  assign last_word   = word_q == head_length_m1;
  assign drain_issue = head_valid & drain_grant & ~bank_taken;
  assign drain_done  = drain_issue & last_word;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      read_group[g] = drain_issue & (word_q[1:0] == 2'(g));
    end
  end

  assign read_bank = word_q[3:2];
  assign read_row  = {head_entry, word_q[7:4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      word_q <= '0;
    end else if (drain_issue) begin
      word_q <= last_word ? 8'd0 : word_q + 8'd1;
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic        read_valid;
  logic [1:0]  read_group_q;
  logic        read_zero;
  logic        read_sop;
  logic        read_eop;
  logic [18:0] read_tag;
  logic [3:0]  read_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drain_issue;
    end
  end

  // words at or beyond the furthest progress were never written
  always_ff @(posedge clk) begin
    read_group_q <= word_q[1:0];
    read_zero    <= {1'b0, word_q} >= head_furthest;
    read_sop     <= word_q == 8'd0;
    read_eop     <= last_word;
    read_tag     <= head_tag;
    read_mask    <= head_mask;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sum_data <= read_zero ? 256'd0 : group_data[read_group_q];
    sum_tag  <= read_tag;
    sum_mask <= read_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_sop   <= 1'b0;
      sum_eop   <= 1'b0;
    end else begin
      sum_valid <= read_valid;
      sum_sop   <= read_valid & read_sop;
      sum_eop   <= read_valid & read_eop;
    end
  end

  assign sum_carrier = sum_tag[18:16];

endmodule
