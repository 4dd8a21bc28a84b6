// ----------------------------------------------------------------------------
// crossbar.sv : slot counter and partition-to-group op switch
// ----------------------------------------------------------------------------
module crossbar (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // partition ops from the port registers
  input  logic [3:0]             op_valid,
  input  logic [3:0][3:0]        op_entry,
  input  logic [3:0][7:0]        op_index,
  input  logic [3:0][3:0]        op_bank_hot,
  input  logic [3:0][255:0]      op_data,
  output logic [3:0][1:0]        op_slot,

  // table decision in the crossbar cycle
  input  logic [3:0]             op_go,
  input  logic [3:0]             op_raw,
  input  logic [3:0]             op_read,
  output logic [1:0]             slot,

  // group ingress registers (S0)
  output logic [3:0]             ingress_valid,
  output logic [3:0]             ingress_raw,
  output logic [3:0][3:0]        ingress_read,
  output logic [3:0][3:0]        ingress_entry,
  output logic [3:0][5:0]        ingress_word,
  output logic [3:0][255:0]      ingress_data
);

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  logic [1:0]      slot_q;
  logic [3:0][3:0] source_q;
  logic [3:0][3:0] source_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  assign slot = slot_q;

  // group g takes partition (g - t) mod 4, one-hot per group
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < 4; p++) begin
        source_next[g][p] = (2'(g - p) == 2'(slot_q + 2'd1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 4; g++) begin
        source_q[g] <= 4'b0001 << g;
      end
    end else begin
      source_q <= source_next;
    end
  end

  // ==========================================================================
  // Group reached by an op the partition registers now
  // ==========================================================================

  // An op leaving the partition in cycle t+1 passes the port register and
  // reaches the crossbar in cycle t+2, so op_slot in cycle t is (t + 2 + p).
  logic [3:0][1:0] op_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        op_slot_q[p] <= 2'(p + 2);
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        op_slot_q[p] <= 2'(slot_q + 2'd3 + 2'(p));
      end
    end
  end

  assign op_slot = op_slot_q;

  // ==========================================================================
  // Switch and ingress registers
  // ==========================================================================

  logic [3:0]        valid_mux;
  logic [3:0]        raw_mux;
  logic [3:0][3:0]   read_mux;
  logic [3:0]        load_mux;
  logic [3:0][3:0]   entry_mux;
  logic [3:0][5:0]   word_mux;
  logic [3:0][255:0] data_mux;
  logic [3:0]        valid_q;
  logic [3:0]        raw_q;
  logic [3:0][3:0]   read_q;
  logic [3:0][3:0]   entry_q;
  logic [3:0][5:0]   word_q;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      valid_mux[g] = 1'b0;
      raw_mux[g]   = 1'b0;
      read_mux[g]  = '0;
      load_mux[g]  = 1'b0;
      entry_mux[g] = '0;
      word_mux[g]  = '0;
      data_mux[g]  = '0;
      for (int p = 0; p < 4; p++) begin
        valid_mux[g] = valid_mux[g] | (source_q[g][p] & op_go[p]);
        raw_mux[g]   = raw_mux[g]   | (source_q[g][p] & op_raw[p]);
        read_mux[g]  = read_mux[g]  | ({4{source_q[g][p] & op_read[p]}} & op_bank_hot[p]);
        load_mux[g]  = load_mux[g]  | (source_q[g][p] & op_valid[p]);
        entry_mux[g] = entry_mux[g] | ({4{source_q[g][p]}} & op_entry[p]);
        word_mux[g]  = word_mux[g]  | ({6{source_q[g][p]}} & op_index[p][7:2]);
        data_mux[g]  = data_mux[g]  | ({256{source_q[g][p]}} & op_data[p]);
      end
    end
  end

  // the bank read of each group, decoded for the drain's bank check
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      raw_q   <= '0;
      read_q  <= '0;
    end else begin
      valid_q <= valid_mux;
      raw_q   <= raw_mux;
      read_q  <= read_mux;
    end
  end

  always_ff @(posedge clk) begin
    entry_q <= entry_mux;
    word_q  <= word_mux;
  end

  // wide op data is clocked only when the source partition presents an op
  for (genvar g = 0; g < 4; g++) begin : g_ingress
    logic       data_clk;
    logic [255:0] data_q;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_mux[g]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= data_mux[g];
    end

    assign ingress_data[g] = data_q;
  end

  assign ingress_valid = valid_q;
  assign ingress_raw   = raw_q;
  assign ingress_read  = read_q;
  assign ingress_entry = entry_q;
  assign ingress_word  = word_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks hold from the first reset on: before it, a random start
  // state means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // an accepted op reaches the crossbar only in a slot of its own group
  for (genvar p = 0; p < 4; p++) begin : g_slot_check
    slot_rule : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      op_go[p] |-> (op_index[p][1:0] == 2'(slot_q + 2'(p))));
  end

endmodule
