// ----------------------------------------------------------------------------
// bank_group.sv : four soft-memory banks with read-add-write pipeline
// ----------------------------------------------------------------------------
module bank_group #(
  parameter int GROUP = 0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // op entering in S0, word = {entry, index[7:2]}, bank read one-hot
  input  logic           op_valid,
  input  logic           op_raw,
  input  logic [3:0]     op_read,
  input  logic [3:0]     op_entry,
  input  logic [5:0]     op_word,
  input  logic [255:0]   op_data,

  // drain request, decided here as in the drain, data two cycles later
  input  logic           drain_want,
  input  logic           drain_mine,
  input  logic [7:0]     drain_index,
  input  logic [3:0]     drain_bank_hot,
  input  logic           drain_first,
  input  logic [3:0]     drain_entry,
  input  logic [15:0]    drain_entry_hot,
  output logic [3:0]     drain_busy,
  output logic           drain_hit,
  output logic [15:0]    first_hit,
  output logic           drain_issue,
  output logic [255:0]   drain_data
);

  // sources of an old value: the sums of S2, S3 and S4, then banks 0 to 3
  localparam int SUM_S2  = 0;
  localparam int SUM_S3  = 1;
  localparam int SUM_S4  = 2;
  localparam int BANK_0  = 3;
  localparam int SOURCES = 7;

  // Every select is held once per quarter of the word, so no register drives
  // a select tree across the whole group. Synthesis must keep the copies.
  localparam int QUARTERS = 4;

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic [9:0]   s0_word;
  logic [2:0]   s0_match;
  logic         s0_raw;
  logic         s1_valid;
  logic [9:0]   s1_word;
  logic [QUARTERS-1:0][SOURCES-1:0] s1_take;
  logic         s2_valid;
  logic [9:0]   s2_word;
  logic         s3_valid;
  logic [9:0]   s3_word;
  logic         s4_valid;
  logic [9:0]   s4_word;

  logic [255:0] s1_data;
  logic [255:0] s1_old;
  logic [255:0] s2_generate;
  logic [255:0] s2_propagate;
  logic [255:0] s3_sum;
  logic [255:0] s4_sum;

  logic [3:0][255:0] read_data;
  logic [255:0] adder;
  logic [SOURCES-1:0][255:0] source;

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
  // In S1 the op one cycle older is in S2, two older in S3, three older in
  // S4. The one-hot source select is registered, so the SRAM word and the S2
  // sum pass a single AND-OR level on their way into S2.
  assign s0_raw = op_raw | (|s0_match);

  always_ff @(posedge clk) begin
    s1_word <= s0_word;
    for (int q = 0; q < QUARTERS; q++) begin
      s1_take[q][SUM_S2] <= s0_match[0];
      s1_take[q][SUM_S3] <= ~s0_match[0] & s0_match[1];
      s1_take[q][SUM_S4] <= ~s0_match[0] & ~s0_match[1] & s0_match[2];
      for (int b = 0; b < 4; b++) begin
        s1_take[q][BANK_0 + b] <= s0_raw & ~(|s0_match) & (s0_word[1:0] == 2'(b));
      end
    end
    s2_word <= s1_word;
    s3_word <= s2_word;
    s4_word <= s3_word;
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

  // Sum of a 16-bit lane from its generate and propagate bits, with a
  // parallel-prefix carry of four levels
  function automatic logic [15:0] carry_sum(input logic [15:0] generate_bits,
                                            input logic [15:0] propagate_bits);
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;
    carry_generate  = generate_bits;
    carry_propagate = propagate_bits;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    return propagate_bits ^ {carry_generate[14:0], 1'b0};
  endfunction

  // S2 add, 16 lanes of 16 bits
  always_comb begin
    for (int v = 0; v < 16; v++) begin
      adder[16*v +: 16] = carry_sum(s2_generate[16*v +: 16], s2_propagate[16*v +: 16]);
    end
  end

  assign source[SUM_S2] = adder;
  assign source[SUM_S3] = s3_sum;
  assign source[SUM_S4] = s4_sum;
  for (genvar b = 0; b < 4; b++) begin : g_source
    assign source[BANK_0 + b] = read_data[b];
  end

  // one-hot AND-OR by quarters, zero when no source is taken
  function automatic logic [255:0] pick(input logic [QUARTERS-1:0][SOURCES-1:0] take,
                                        input logic [SOURCES-1:0][255:0] values);
    logic [255:0] value;
    value = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      for (int s = 0; s < SOURCES; s++) begin
        value[64*q +: 64] = value[64*q +: 64] | ({64{take[q][s]}} & values[s][64*q +: 64]);
      end
    end
    return value;
  endfunction

  always_ff @(posedge s1_clk) begin
    s1_data <= op_data;
  end

  // S1: the old value (zero for a write op) and the op data enter the add as
  // its bitwise generate and propagate terms, so both S2 registers are fed
  // from the group's own logic
  assign s1_old = pick(s1_take, source);

  always_ff @(posedge s2_clk) begin
    s2_generate  <= s1_data & s1_old;
    s2_propagate <= s1_data ^ s1_old;
  end

  always_ff @(posedge s3_clk) begin
    s3_sum <= adder;
  end

  always_ff @(posedge s4_clk) begin
    s4_sum <= s3_sum;
  end

  // The checks hold from the first reset on: before it, a random start
  // state means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0] op_write;
  logic [3:0] write_next;
  logic [3:0] drain_access;
  logic [1:0] drain_bank;
  logic [7:0] drain_row;
  logic       drain_bypass;

  assign drain_bank = drain_index[3:2];
  assign drain_row  = {drain_entry, drain_index[7:4]};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       enable;
    logic [7:0] address;

    assign write_next[b]   = s3_valid & (s3_word[1:0] == 2'(b));
    assign drain_access[b] = drain_issue & ~drain_bypass & (drain_bank == 2'(b));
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

    one_access : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      (32'(op_read[b]) + 32'(op_write[b]) + 32'(drain_access[b])) <= 1);

    read_decode : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      op_read[b] == (op_valid & op_raw & (s0_word[1:0] == 2'(b))));
  end

  // the S4 write, decoded by bank a stage early
  always_ff @(posedge clk) begin
    if (rst) begin
      op_write <= '0;
    end else begin
      op_write <= write_next;
    end
  end

  // ==========================================================================
  // Drain decision
  // ==========================================================================

  // Where the drain's word will be in the next cycle is found now, for the
  // one word of the current entry that this group can be asked for next,
  // and in group 0 for word 0 of every entry. In the next cycle the drain
  // and this group take the same decision from registers alone.
  logic [5:0] candidate_row;
  logic [9:0] candidate_word;
  logic       hit_next;
  logic       drain_hit_q;

  // the drain's word, or the one after it, which is in the next row of
  // banks only when it falls in group 0
  assign candidate_row  = drain_index[7:2] + 6'((GROUP == 0) && (drain_index[1:0] == 2'd3));
  assign candidate_word = {drain_entry, candidate_row};

  // in S1 to S3, or in S4 with no op behind it, in the next cycle
  assign hit_next = (op_valid & (s0_word == candidate_word)) |
                    (s1_valid & (s1_word == candidate_word)) |
                    (s2_valid & (s2_word == candidate_word)) |
                    (s3_valid & (s3_word == candidate_word) & ~s2_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_hit_q <= 1'b0;
    end else begin
      drain_hit_q <= hit_next;
    end
  end

  if (GROUP == 0) begin : g_first
    logic [15:0] first_next;
    logic [15:0] first_q;

    always_comb begin
      for (int e = 0; e < 16; e++) begin
        first_next[e] = (op_valid & (s0_word == {4'(e), 6'd0})) |
                        (s1_valid & (s1_word == {4'(e), 6'd0})) |
                        (s2_valid & (s2_word == {4'(e), 6'd0})) |
                        (s3_valid & (s3_word == {4'(e), 6'd0}) & ~s2_valid);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        first_q <= '0;
      end else begin
        first_q <= first_next;
      end
    end

    assign first_hit = first_q;
  end else begin : g_no_first
    assign first_hit = '0;
  end

  assign drain_hit    = drain_hit_q;
  assign drain_busy   = op_read | op_write;
  assign drain_bypass = drain_first ? |(first_hit & drain_entry_hot) : drain_hit_q;
  assign drain_issue  = drain_want & drain_mine & (drain_bypass | ~|(drain_busy & drain_bank_hot));

  // ==========================================================================
  // Drain read with bypass
  // ==========================================================================

  logic [9:0] drain_word;
  logic [3:0] drain_match;
  logic [QUARTERS-1:0][SOURCES-1:0] drain_take;
  logic       drain_loaded;
  logic       drain_clk;

  assign drain_word = {drain_row, drain_bank};

  assign drain_match[0] = s1_valid & (s1_word == drain_word);
  assign drain_match[1] = s2_valid & (s2_word == drain_word);
  assign drain_match[2] = s3_valid & (s3_word == drain_word);

  // The sum being written in S4 stays in its register for one more cycle
  // when no op follows it into S4, so the drain can take it from there.
  assign drain_match[3] = s4_valid & (s4_word == drain_word) & ~s3_valid;

  // one cycle later the matched ops sit in S2, S3 and S4 (or stay in S4)
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_take   <= '0;
      drain_loaded <= 1'b0;
    end else begin
      for (int q = 0; q < QUARTERS; q++) begin
        drain_take[q][SUM_S2] <= drain_issue & drain_match[0];
        drain_take[q][SUM_S3] <= drain_issue & ~drain_match[0] & drain_match[1];
        drain_take[q][SUM_S4] <= drain_issue & ~drain_match[0] & ~drain_match[1] &
                                 (drain_match[2] | drain_match[3]);
        for (int b = 0; b < 4; b++) begin
          drain_take[q][BANK_0 + b] <= drain_issue & ~drain_bypass & (drain_bank == 2'(b));
        end
      end
      drain_loaded <= |drain_take[0];
    end
  end

  // The drain register is zero except in the cycle after a read of this
  // group, so the drain ORs the four groups without a select.
  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (rst | (|drain_take[0]) | drain_loaded),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (rst) begin
      drain_data <= '0;
    end else begin
      drain_data <= pick(drain_take, source);
    end
  end

  // the flags registered a cycle ahead agree with the pipeline
  bypass_flags : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (drain_want & drain_mine) |-> (drain_bypass == (|drain_match)));

  drain_decode : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    drain_want |-> (drain_bank_hot == (4'b0001 << drain_bank)) && (drain_first == (drain_index == 8'd0)) &&
    (drain_mine == (drain_index[1:0] == 2'(GROUP))));

  // ops stop at the crossbar in the cycle the entry's close is seen
  drain_after_ops : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    drain_issue |-> ~(op_valid & (s0_word == drain_word)));

endmodule
