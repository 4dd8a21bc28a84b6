// ----------------------------------------------------------------------------
// bank_group.sv : four soft-memory banks with read-add-write pipeline
// ----------------------------------------------------------------------------
module bank_group (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // op entering in S0, word = {entry, index[7:2]}
  input  logic           op_valid,
  input  logic           op_raw,
  input  logic [3:0]     op_entry,
  input  logic [5:0]     op_word,
  input  logic [255:0]   op_data,

  // drain read, data one cycle later
  input  logic           drain_read,
  input  logic [1:0]     drain_bank,
  input  logic [7:0]     drain_row,
  output logic [3:0]     bank_busy,
  output logic           drain_hit,
  output logic [255:0]   drain_data
);

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic [9:0]   s0_word;
  logic [2:0]   s0_match;
  logic         s1_valid;
  logic [9:0]   s1_word;
  logic [6:0]   s1_take;
  logic         s0_raw;
  logic         s2_valid;
  logic [9:0]   s2_word;
  logic         s3_valid;
  logic [9:0]   s3_word;
  logic         s4_valid;
  logic [9:0]   s4_word;

  logic [255:0] s1_data;
  logic [255:0] s2_sum;
  logic [255:0] s3_sum;
  logic [255:0] s4_sum;

  logic [3:0][255:0] read_data;
  logic [255:0] old_value;
  logic [255:0] adder;

  assign s0_word = {op_entry, op_word};

  // in-flight ops on the same word, one, two and three cycles older
  assign s0_match[0] = s1_valid & (s1_word == s0_word);
  assign s0_match[1] = s2_valid & (s2_word == s0_word);
  assign s0_match[2] = s3_valid & (s3_word == s0_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // An op that meets an in-flight op on its word adds to the youngest sum.
  // The one-hot source select is registered, so the SRAM word passes a
  // single AND-OR level before the adder.
  assign s0_raw = op_raw | (|s0_match);

  always_ff @(posedge clk) begin
    s1_word    <= s0_word;
    s1_take[0] <= s0_match[0];
    s1_take[1] <= ~s0_match[0] & s0_match[1];
    s1_take[2] <= ~s0_match[0] & ~s0_match[1] & s0_match[2];
    for (int b = 0; b < 4; b++) begin
      s1_take[3 + b] <= s0_raw & ~(|s0_match) & (s0_word[1:0] == 2'(b));
    end
    s2_word    <= s1_word;
    s3_word    <= s2_word;
    s4_word    <= s3_word;
  end

  // ==========================================================================
  // Data pipeline
  // ==========================================================================

  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;

  clock_gate u_s1_gate (.clk(clk), .enable(op_valid), .test_enable(scan_en), .gated_clk(s1_clk));
  clock_gate u_s2_gate (.clk(clk), .enable(s1_valid), .test_enable(scan_en), .gated_clk(s2_clk));
  clock_gate u_s3_gate (.clk(clk), .enable(s2_valid), .test_enable(scan_en), .gated_clk(s3_clk));
  clock_gate u_s4_gate (.clk(clk), .enable(s3_valid), .test_enable(scan_en), .gated_clk(s4_clk));

  always_ff @(posedge s1_clk) begin
    s1_data <= op_data;
  end

  // S1: the sums one, two and three cycles older sit in S2, S3 and S4
  always_comb begin
    old_value = ({256{s1_take[0]}} & s2_sum) |
                ({256{s1_take[1]}} & s3_sum) |
                ({256{s1_take[2]}} & s4_sum);
    for (int b = 0; b < 4; b++) begin
      old_value = old_value | ({256{s1_take[3 + b]}} & read_data[b]);
    end
  end

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      adder[16*v +: 16] = s1_data[16*v +: 16] + old_value[16*v +: 16];
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_sum <= adder;
  end

  always_ff @(posedge s3_clk) begin
    s3_sum <= s2_sum;
  end

  always_ff @(posedge s4_clk) begin
    s4_sum <= s3_sum;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0] op_read;
  logic [3:0] op_write;
  logic [3:0] drain_access;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       enable;
    logic [7:0] address;

    assign op_read[b]      = op_valid & op_raw & (s0_word[1:0] == 2'(b));
    assign op_write[b]     = s4_valid & (s4_word[1:0] == 2'(b));
    assign drain_access[b] = drain_read & ~drain_hit & (drain_bank == 2'(b));
    assign enable          = op_read[b] | op_write[b] | drain_access[b];

    always_comb begin
      if (op_write[b]) begin
        address = s4_word[9:2];
      end else if (op_read[b]) begin
        address = s0_word[9:2];
      end else begin
        address = drain_row;
      end
    end

    sram_256x256 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (op_write[b]),
      .addr  (address),
      .wdata (s4_sum),
      .rdata (read_data[b])
    );

    one_access : assert property (@(posedge clk) disable iff (rst)
      (32'(op_read[b]) + 32'(op_write[b]) + 32'(drain_access[b])) <= 1);
  end

  assign bank_busy = op_read | op_write;

  // ==========================================================================
  // Drain read with bypass
  // ==========================================================================

  logic [9:0] drain_word;
  logic [1:0] drain_bank_q;
  logic [3:0] drain_match;
  logic [3:0] drain_match_q;

  assign drain_word = {drain_row, drain_bank};

  assign drain_match[0] = s1_valid & (s1_word == drain_word);
  assign drain_match[1] = s2_valid & (s2_word == drain_word);
  assign drain_match[2] = s3_valid & (s3_word == drain_word);

  // The sum being written in S4 stays in its register for one more cycle
  // when no op follows it into S4, so the drain can take it from there.
  assign drain_match[3] = s4_valid & (s4_word == drain_word) & ~s3_valid;

  // a word with an op in flight is taken from the bypass and needs no bank
  assign drain_hit = |drain_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_match_q <= '0;
    end else begin
      drain_match_q <= {4{drain_read}} & drain_match;
    end
  end

  always_ff @(posedge clk) begin
    drain_bank_q <= drain_bank;
  end

  // one cycle later the matched ops sit in S2, S3 and S4 (or stay in S4)
  always_comb begin
    if (drain_match_q[0]) begin
      drain_data = s2_sum;
    end else if (drain_match_q[1]) begin
      drain_data = s3_sum;
    end else if (drain_match_q[2] | drain_match_q[3]) begin
      drain_data = s4_sum;
    end else begin
      drain_data = read_data[drain_bank_q];
    end
  end

  // ops stop at the crossbar in the cycle the entry's close is seen
  drain_after_ops : assert property (@(posedge clk) disable iff (rst)
    drain_read |-> ~(op_valid & (s0_word == drain_word)));

endmodule
