// ----------------------------------------------------------------------------
// drain_control.sv : word reads of closed entries in closing order
// ----------------------------------------------------------------------------
module drain_control (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // closing-order queue, first two entries
  input  logic                 close_push,
  input  logic [1:0][3:0]      queue_entry,
  input  logic [1:0][15:0]     queue_hot,
  input  logic [1:0][7:0]      queue_length_m1,
  input  logic [1:0][18:0]     queue_tag,
  input  logic [1:0][3:0]      queue_mask,
  input  logic [1:0][8:0]      queue_furthest,
  output logic                 queue_pop,

  // credits
  input  logic                 drain_grant,
  output logic                 drain_issue,

  // bank groups, each with its own copy of the word
  output logic                 read_want,
  output logic [3:0]           read_mine,
  output logic [3:0][7:0]      read_index,
  output logic [3:0][3:0]      read_bank_hot,
  output logic [3:0]           read_first,
  output logic [3:0]           read_entry,
  output logic [15:0]          read_entry_hot,
  input  logic [3:0][3:0]      group_busy,
  input  logic [3:0]           group_hit,
  input  logic [3:0][15:0]     group_first,
  input  logic [3:0]           group_issue,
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
  // Current entry
  // ==========================================================================

  // The queue pops in the cycle after an entry is done, so in that cycle the
  // current entry is the second one.
  logic [4:0]  queued_q;
  logic [4:0]  queued_next;
  logic        nonempty_q;
  logic        pending_q;
  logic        drain_done;
  logic [3:0]  entry;
  logic [15:0] entry_hot;
  logic [7:0]  length_m1;
  logic [18:0] tag;
  logic [3:0]  mask;
  logic [8:0]  furthest;

  assign queued_next = queued_q + 5'(close_push) - 5'(drain_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_q   <= '0;
      nonempty_q <= 1'b0;
      pending_q  <= 1'b0;
    end else begin
      queued_q   <= queued_next;
      nonempty_q <= queued_next != 5'd0;
      pending_q  <= drain_done;
    end
  end

  assign queue_pop = pending_q;
  assign entry     = queue_entry[pending_q];
  assign entry_hot = queue_hot[pending_q];
  assign length_m1 = queue_length_m1[pending_q];
  assign tag       = queue_tag[pending_q];
  assign mask      = queue_mask[pending_q];
  assign furthest  = queue_furthest[pending_q];

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // The word's group makes the same decision from the same registers and
  // reads its bank in this cycle. Hit flags are registered by the groups a
  // cycle ahead; word 0 of an entry is looked up in group 0's per-entry
  // flags. The word is held once here and once for each group, in one-hot
  // form where it selects.
  logic [7:0]       word_q;
  logic [7:0]       word_next;
  logic [3:0]       group_hot_q;
  logic [3:0]       bank_hot_q;
  logic             first_q;
  logic [3:0][7:0]  copy_index_q;
  logic [3:0][3:0]  copy_bank_hot_q;
  logic [3:0]       copy_first_q;
  logic [3:0]       copy_mine_q;
  logic             want;
  logic             last_word;
  logic             hit;
  logic             busy;
  logic [15:0]      first_hit;

  // word 0 lies in group 0, and the other groups drive zero
  assign first_hit = group_first[0] | group_first[1] | group_first[2] | group_first[3];

  assign want      = nonempty_q & drain_grant;
  assign hit       = first_q ? |(first_hit & entry_hot) : |(group_hit & group_hot_q);
  assign last_word = word_q == length_m1;

  always_comb begin
    busy = 1'b0;
    for (int g = 0; g < 4; g++) begin
      busy = busy | (group_hot_q[g] & |(group_busy[g] & bank_hot_q));
    end
  end

  assign drain_issue = want & (hit | ~busy);
  assign drain_done  = drain_issue & last_word;

  always_comb begin
    if (!drain_issue) begin
      word_next = word_q;
    end else if (last_word) begin
      word_next = 8'd0;
    end else begin
      word_next = word_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_q          <= '0;
      group_hot_q     <= 4'b0001;
      bank_hot_q      <= 4'b0001;
      first_q         <= 1'b1;
      copy_index_q    <= '0;
      copy_bank_hot_q <= {4{4'b0001}};
      copy_first_q    <= '1;
      copy_mine_q     <= 4'b0001;
    end else begin
      word_q      <= word_next;
      group_hot_q <= 4'b0001 << word_next[1:0];
      bank_hot_q  <= 4'b0001 << word_next[3:2];
      first_q     <= word_next == 8'd0;
      for (int g = 0; g < 4; g++) begin
        copy_index_q[g]    <= word_next;
        copy_bank_hot_q[g] <= 4'b0001 << word_next[3:2];
        copy_first_q[g]    <= word_next == 8'd0;
        copy_mine_q[g]     <= word_next[1:0] == 2'(g);
      end
    end
  end

  assign read_want      = want;
  assign read_mine      = copy_mine_q;
  assign read_index     = copy_index_q;
  assign read_bank_hot  = copy_bank_hot_q;
  assign read_first     = copy_first_q;
  assign read_entry     = entry;
  assign read_entry_hot = entry_hot;

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic        read_valid;
  logic [7:0]  read_word;
  logic [8:0]  read_furthest;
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

  always_ff @(posedge clk) begin
    read_word     <= word_q;
    read_furthest <= furthest;
    read_sop      <= first_q;
    read_eop      <= last_word;
    read_tag      <= tag;
    read_mask     <= mask;
  end

  // ==========================================================================
  // Transfer from the groups
  // ==========================================================================

  // The group registers its word after the bypass select, and the word
  // crosses to the drain in the next cycle.
  logic        transfer_valid;
  logic        transfer_zero;
  logic        transfer_sop;
  logic        transfer_eop;
  logic [18:0] transfer_tag;
  logic [3:0]  transfer_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_valid <= 1'b0;
    end else begin
      transfer_valid <= read_valid;
    end
  end

  // words at or beyond the furthest progress were never written
  always_ff @(posedge clk) begin
    transfer_zero <= {1'b0, read_word} >= read_furthest;
    transfer_sop  <= read_sop;
    transfer_eop  <= read_eop;
    transfer_tag  <= read_tag;
    transfer_mask <= read_mask;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (transfer_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // only the group that was read holds a nonzero word
  always_ff @(posedge data_clk) begin
    sum_data <= transfer_zero ? 256'd0 : (group_data[0] | group_data[1] | group_data[2] | group_data[3]);
    sum_tag  <= transfer_tag;
    sum_mask <= transfer_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_sop   <= 1'b0;
      sum_eop   <= 1'b0;
    end else begin
      sum_valid <= transfer_valid;
      sum_sop   <= transfer_valid & transfer_sop;
      sum_eop   <= transfer_valid & transfer_eop;
    end
  end

  assign sum_carrier = sum_tag[18:16];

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

  // the drain and the word's group decide alike
  same_decision : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    group_issue == ({4{drain_issue}} & group_hot_q));

  queue_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    queued_q <= 5'd16);

endmodule
