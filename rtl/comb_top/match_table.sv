// ----------------------------------------------------------------------------
// match_table.sv : codeblock entries, header lookup and op decisions
// ----------------------------------------------------------------------------
module match_table (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           slot,

  // header requests
  input  logic [3:0]           hdr_req,
  input  logic [3:0][2:0]      hdr_carrier,
  input  logic [3:0][7:0]      hdr_slot,
  input  logic [3:0][7:0]      hdr_cb_index,
  input  logic [3:0][7:0]      hdr_length_m1,
  output logic [3:0]           hdr_ack,
  output logic [3:0]           hdr_accept,
  output logic [3:0][3:0]      hdr_entry,

  // ops in the crossbar cycle, entry decoded at the port registers
  input  logic [3:0][15:0]     op_hot,
  input  logic [3:0][15:0]     op_end,
  input  logic [3:0]           op_last,
  input  logic [3:0][7:0]      op_index,
  output logic [3:0]           op_go,
  output logic [3:0]           op_raw,
  output logic [3:0]           op_read,

  // carrier settings and frame time
  input  logic [7:0]           carrier_enable,
  input  logic [7:0][3:0]      carrier_mask,
  input  logic [7:0][11:0]     carrier_budget,
  input  logic [13:0]          now,

  // closing-order queue: the first two entries, popped in the cycle after
  // the drain finishes one
  output logic                 close_push,
  output logic [1:0][3:0]      queue_entry,
  output logic [1:0][15:0]     queue_hot,
  output logic [1:0][7:0]      queue_length_m1,
  output logic [1:0][18:0]     queue_tag,
  output logic [1:0][3:0]      queue_mask,
  output logic [1:0][8:0]      queue_furthest,
  input  logic                 queue_pop,

  // events and status
  output logic                 drop_mask,
  output logic                 drop_old,
  output logic                 drop_late,
  output logic                 drop_dup,
  output logic                 drop_full,
  output logic                 closed_complete,
  output logic                 closed_deadline,
  output logic [4:0]           entries_busy
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] OPEN    = 2'd1;
  localparam logic [1:0] CLOSED  = 2'd2;
  localparam logic [1:0] DRAINED = 2'd3;

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  function automatic logic [15:0] lowest16(input logic [15:0] vector);
    return vector & (~vector + 16'd1);
  endfunction

  function automatic logic [4:0] count16(input logic [15:0] vector);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(vector[i]);
    end
    return count;
  endfunction

  // ((a - b) mod 2^14) < 2^13
  function automatic logic time_passed(input logic [13:0] time_now, input logic [13:0] deadline);
    logic [13:0] difference;
    difference = time_now - deadline;
    return difference < 14'h2000;
  endfunction

  // the same for the deadline 64 slot + budget, taken as one three-input sum
  function automatic logic slot_passed(input logic [13:0] time_now, input logic [7:0] slot_number,
                                       input logic [11:0] budget);
    logic [13:0] difference;
    difference = time_now - {slot_number, 6'd0} - {2'b00, budget};
    return difference < 14'h2000;
  endfunction

  // ((last - key) mod 2^16) < 2^15
  function automatic logic key_not_newer(input logic [15:0] key, input logic [15:0] last);
    logic [15:0] difference;
    difference = last - key;
    return difference < 16'h8000;
  endfunction

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  logic [15:0][1:0]      state_q;
  logic [15:0]           closing_q;
  logic [15:0]           passed_q;
  logic [15:0][2:0]      carrier_q;
  logic [15:0][15:0]     key_q;
  logic [15:0][7:0]      length_q;
  logic [15:0][13:0]     deadline_q;
  logic [15:0][3:0]      expected_q;
  logic [15:0][3:0]      contrib_q;
  logic [15:0][3:0]      finished_q;
  logic [15:0][3:0]      ended_q;
  logic [15:0][3:0]      behind_q;
  logic [15:0][3:0][8:0] progress_q;
  logic [15:0][8:0]      furthest_q;

  logic [15:0] is_free;
  logic [15:0] is_open;
  logic [15:0] all_ended;
  logic [15:0] accepting;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      is_free[e]   = state_q[e] == FREE;
      is_open[e]   = state_q[e] == OPEN;
      all_ended[e] = (expected_q[e] & ~ended_q[e]) == 4'd0;
      accepting[e] = is_open[e] & ~closing_q[e] & ~passed_q[e] & ~all_ended[e];
    end
  end

  // ==========================================================================
  // Header lookup, stage 0: round-robin service
  // ==========================================================================

  logic [3:0]  answered_q;
  logic        h1_valid;
  logic [1:0]  h1_part;
  logic [2:0]  h1_carrier;
  logic [15:0] h1_key;
  logic [7:0]  h1_length;

  // a partition answered in the cycle before still holds its old request
  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= hdr_req[slot] & ~answered_q[slot];
    end
  end

  always_ff @(posedge clk) begin
    h1_part    <= slot;
    h1_carrier <= hdr_carrier[slot];
    h1_key     <= {hdr_slot[slot], hdr_cb_index[slot]};
    h1_length  <= hdr_length_m1[slot];
  end

  // ==========================================================================
  // Header lookup, stage 1: settings and deadline
  // ==========================================================================

  logic        h2_valid;
  logic [1:0]  h2_part;
  logic [2:0]  h2_carrier;
  logic [15:0] h2_key;
  logic [7:0]  h2_length;
  logic [13:0] h2_deadline;
  logic [3:0]  h2_expected;
  logic        h2_mask;
  logic        h2_late;

  logic [11:0] h1_budget;
  logic [13:0] h1_deadline;
  logic        h1_old_last;
  logic        h2_old_last;

  assign h1_budget   = carrier_budget[h1_carrier];
  assign h1_deadline = {h1_key[15:8] + {2'b00, h1_budget[11:6]}, h1_budget[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    h2_part     <= h1_part;
    h2_carrier  <= h1_carrier;
    h2_key      <= h1_key;
    h2_length   <= h1_length;
    h2_deadline <= h1_deadline;
    h2_expected <= carrier_mask[h1_carrier];
    h2_mask     <= ~carrier_enable[h1_carrier] | ~carrier_mask[h1_carrier][h1_part];
    h2_late     <= slot_passed(now, h1_key[15:8], h1_budget);
    h2_old_last <= h1_old_last;
  end

  // ==========================================================================
  // Header lookup, stage 2: match, drop reason and allocation
  // ==========================================================================

  logic              pending_valid_q;
  logic [2:0]        pending_carrier_q;
  logic [15:0]       pending_key_q;
  logic [13:0]       pending_deadline_q;
  logic [7:0]        last_valid_q;
  logic [7:0][15:0]  last_key_q;
  logic [7:0][13:0]  last_deadline_q;

  logic [15:0] hit_vector;
  logic [15:0] free_vector;
  logic [15:0] alloc_vector;
  logic        hit;
  logic        dup;
  logic        old;
  logic        full;
  logic        accept;
  logic        join_entry;
  logic        alloc_entry;
  logic [3:0]  answer_entry;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      hit_vector[e] = is_open[e] & (carrier_q[e] == h2_carrier) & (key_q[e] == h2_key);
    end
  end

  assign free_vector  = is_free;
  assign alloc_vector = lowest16(free_vector);
  assign hit          = |hit_vector;
  assign old          = h2_old_last |
                        (pending_valid_q & (pending_carrier_q == h2_carrier) &
                         key_not_newer(h2_key, pending_key_q));
  assign full         = ~hit & ~|free_vector;

  // A hit is late by its entry's own deadline, a miss by the deadline that
  // the carrier's current budget would give it.
  logic late;

  assign late = |(hit_vector & passed_q) | (~hit & h2_late);

  always_comb begin
    dup = 1'b0;
    for (int e = 0; e < 16; e++) begin
      dup = dup | (hit_vector[e] & contrib_q[e][h2_part]);
    end
  end

  assign accept       = h2_valid & ~h2_mask & ~old & ~late & ~dup & ~full;
  assign join_entry   = accept & hit;
  assign alloc_entry  = accept & ~hit;
  assign answer_entry = hit ? encode16(hit_vector) : encode16(alloc_vector);

  // Answers. hdr_ack_q drives only the partition pin, so it can be placed
  // beside the partition; the table keeps a copy of its own.
  logic [3:0]      hdr_ack_q;
  logic [3:0]      ack_copy_q;
  logic [3:0]      hdr_accept_q;
  logic [3:0][3:0] hdr_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_ack_q    <= '0;
      ack_copy_q   <= '0;
      answered_q   <= '0;
      hdr_accept_q <= '0;
      hdr_entry_q  <= '0;
    end else begin
      answered_q <= ack_copy_q;
      for (int p = 0; p < 4; p++) begin
        hdr_ack_q[p]  <= h2_valid & (h2_part == 2'(p));
        ack_copy_q[p] <= h2_valid & (h2_part == 2'(p));
        if (h2_valid & (h2_part == 2'(p))) begin
          hdr_accept_q[p] <= accept;
          hdr_entry_q[p]  <= answer_entry;
        end
      end
    end
  end

  assign hdr_ack    = hdr_ack_q;
  assign hdr_accept = hdr_accept_q;
  assign hdr_entry  = hdr_entry_q;

  // drop reasons, first match in the order MASK, OLD, LATE, DUP, FULL
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_mask <= 1'b0;
      drop_old  <= 1'b0;
      drop_late <= 1'b0;
      drop_dup  <= 1'b0;
      drop_full <= 1'b0;
    end else begin
      drop_mask <= h2_valid & h2_mask;
      drop_old  <= h2_valid & ~h2_mask & old;
      drop_late <= h2_valid & ~h2_mask & ~old & late;
      drop_dup  <= h2_valid & ~h2_mask & ~old & ~late & dup;
      drop_full <= h2_valid & ~h2_mask & ~old & ~late & ~dup & full;
    end
  end

  // ==========================================================================
  // Op decision in the crossbar cycle
  // ==========================================================================

  logic [15:0][3:0] go_vector;
  logic [15:0][3:0] increment;
  logic [15:0][3:0] ending;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      go_vector[e] = {4{accepting[e]}} & contrib_q[e] & ~ended_q[e];
    end
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      for (int p = 0; p < 4; p++) begin
        increment[e][p] = op_hot[p][e] & go_vector[e][p];
        ending[e][p]    = op_end[p][e] & ~is_free[e] & contrib_q[e][p] & ~ended_q[e][p];
      end
    end
  end

  // op_read is an accepted read-add-write, for the crossbar's bank decode
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      op_go[p]   = 1'b0;
      op_raw[p]  = 1'b0;
      op_read[p] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        op_go[p]   = op_go[p]   | increment[e][p];
        op_raw[p]  = op_raw[p]  | (op_hot[p][e] & behind_q[e][p]);
        op_read[p] = op_read[p] | (increment[e][p] & behind_q[e][p]);
      end
    end
  end

  // ==========================================================================
  // Close arbiter
  // ==========================================================================

  logic [15:0] close_wanted;
  logic [15:0] close_vector;
  logic        close_any;
  logic [3:0]  close_entry;
  logic [2:0]  close_carrier;
  logic [15:0] close_key;
  logic [13:0] close_deadline;
  logic        close_newer;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      close_wanted[e] = is_open[e] & (closing_q[e] | passed_q[e] | all_ended[e]);
    end
  end

  logic [15:0] complete;

  assign close_vector = lowest16(close_wanted);
  assign close_any    = |close_wanted;
  assign close_entry  = encode16(close_vector);

  // the closing entry's fields by AND-OR on the one-hot vector
  always_comb begin
    close_carrier  = '0;
    close_key      = '0;
    close_deadline = '0;
    for (int e = 0; e < 16; e++) begin
      close_carrier  = close_carrier  | ({3{close_vector[e]}} & carrier_q[e]);
      close_key      = close_key      | ({16{close_vector[e]}} & key_q[e]);
      close_deadline = close_deadline | ({14{close_vector[e]}} & deadline_q[e]);
      complete[e]    = all_ended[e] & ((expected_q[e] & ~finished_q[e]) == 4'd0);
    end
  end

  // the last-closed key is updated one cycle after the close, and the header
  // lookup checks the key of that pending update as well
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= close_any;
    end
  end

  always_ff @(posedge clk) begin
    pending_carrier_q  <= close_carrier;
    pending_key_q      <= close_key;
    pending_deadline_q <= close_deadline;
  end

  assign close_newer = pending_valid_q &
                       (~last_valid_q[pending_carrier_q] |
                        ~key_not_newer(pending_key_q, last_key_q[pending_carrier_q]));

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_complete <= 1'b0;
      closed_deadline <= 1'b0;
    end else begin
      closed_complete <= |(close_vector & complete);
      closed_deadline <= |(close_vector & ~all_ended);
    end
  end

  // ==========================================================================
  // Per-carrier last-closed key
  // ==========================================================================

  logic [7:0] last_valid_next;
  logic [7:0] last_expiring;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      last_expiring[c]   = time_passed(now, last_deadline_q[c]);
      last_valid_next[c] = (close_newer & (pending_carrier_q == 3'(c))) |
                           (last_valid_q[c] & ~last_expiring[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid_q <= '0;
    end else begin
      last_valid_q <= last_valid_next;
    end
  end

  // The OLD compare of a lookup is made one stage early against the key that
  // the carrier will hold when the lookup reaches its last stage.
  assign h1_old_last = (close_newer & (pending_carrier_q == h1_carrier)) ?
                       key_not_newer(h1_key, pending_key_q) :
                       (last_valid_q[h1_carrier] & ~last_expiring[h1_carrier] &
                        key_not_newer(h1_key, last_key_q[h1_carrier]));

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (close_newer & (pending_carrier_q == 3'(c))) begin
        last_key_q[c]      <= pending_key_q;
        last_deadline_q[c] <= pending_deadline_q;
      end
    end
  end

  // ==========================================================================
  // Closing-order queue
  // ==========================================================================

  logic [15:0][3:0] queue_q;
  logic [3:0]       read_q;
  logic [3:0]       write_q;
  logic [1:0][3:0]  first_q;
  logic [1:0][15:0] first_hot_q;
  logic [2:0][3:0]  position;

  // The drain keeps its own count and moves on to the second entry at once,
  // so the pop comes from a drain register in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q  <= '0;
      write_q <= '0;
    end else begin
      read_q  <= read_q + 4'(queue_pop);
      write_q <= write_q + 4'(close_any);
    end
  end

  always_ff @(posedge clk) begin
    if (close_any) begin
      queue_q[write_q] <= close_entry;
    end
  end

  // queue positions 0 to 2 with the entry closing now forwarded
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      position[k] = (close_any & (write_q == read_q + 4'(k))) ? close_entry : queue_q[read_q + 4'(k)];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      first_q[k] <= queue_pop ? position[k + 1] : position[k];
      for (int e = 0; e < 16; e++) begin
        first_hot_q[k][e] <= (queue_pop ? position[k + 1] : position[k]) == 4'(e);
      end
    end
  end

  assign close_push = close_any;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      queue_entry[k]     = first_q[k];
      queue_hot[k]       = first_hot_q[k];
      queue_length_m1[k] = '0;
      queue_tag[k]       = '0;
      queue_mask[k]      = '0;
      queue_furthest[k]  = '0;
      for (int e = 0; e < 16; e++) begin
        queue_length_m1[k] = queue_length_m1[k] | ({8{first_hot_q[k][e]}} & length_q[e]);
        queue_tag[k]       = queue_tag[k]       | ({19{first_hot_q[k][e]}} & {carrier_q[e], key_q[e]});
        queue_mask[k]      = queue_mask[k]      | ({4{first_hot_q[k][e]}} & finished_q[e]);
        queue_furthest[k]  = queue_furthest[k]  | ({9{first_hot_q[k][e]}} & furthest_q[e]);
      end
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [15:0] release_entry;
  logic [15:0] drained_entry;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      release_entry[e] = (state_q[e] == DRAINED) & ((contrib_q[e] & ~ended_q[e]) == 4'd0);
      drained_entry[e] = queue_pop & first_hot_q[0][e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q   <= '0;
      closing_q <= '0;
      passed_q  <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (alloc_entry & alloc_vector[e]) begin
          state_q[e] <= OPEN;
        end else if (close_vector[e]) begin
          state_q[e] <= CLOSED;
        end else if (drained_entry[e]) begin
          state_q[e] <= DRAINED;
        end else if (release_entry[e]) begin
          state_q[e] <= FREE;
        end
        closing_q[e] <= close_wanted[e] & ~close_vector[e];
        passed_q[e]  <= is_open[e] & time_passed(now, deadline_q[e]);
      end
    end
  end

  // The fields of the free entry that a lookup would allocate are written
  // whether or not it does. A FREE entry's fields are never read, so only the
  // state waits for the late accept decision.
  logic [15:0] alloc_slot;

  assign alloc_slot = {16{h2_valid}} & alloc_vector;

  // key, settings and contributor sets
  always_ff @(posedge clk) begin
    if (rst) begin
      contrib_q  <= '0;
      finished_q <= '0;
      ended_q    <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (alloc_slot[e]) begin
          contrib_q[e]  <= 4'b0001 << h2_part;
          finished_q[e] <= '0;
          ended_q[e]    <= '0;
        end else begin
          if (join_entry & hit_vector[e]) begin
            contrib_q[e][h2_part] <= 1'b1;
          end
          finished_q[e] <= finished_q[e] | (increment[e] & op_last);
          ended_q[e]    <= ended_q[e] | ending[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (alloc_slot[e]) begin
        carrier_q[e]  <= h2_carrier;
        key_q[e]      <= h2_key;
        length_q[e]   <= h2_length;
        deadline_q[e] <= h2_deadline;
        expected_q[e] <= h2_expected;
      end
    end
  end

  // ==========================================================================
  // Progress, furthest progress and op kind
  // ==========================================================================

  // behind[p] is set while another contributor has passed p's next word, so
  // an op of p is a read-add-write exactly when behind[p] is set
  for (genvar e = 0; e < 16; e++) begin : g_progress
    logic       bump;
    logic [3:0] one_behind;

    assign bump = |(increment[e] & ~behind_q[e]);

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        one_behind[p] = (progress_q[e][p] + 9'd1) == furthest_q[e];
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_slot[e]) begin
        progress_q[e] <= '0;
        furthest_q[e] <= '0;
        behind_q[e]   <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (increment[e][p]) begin
            progress_q[e][p] <= progress_q[e][p] + 9'd1;
          end
          if (behind_q[e][p]) begin
            behind_q[e][p] <= bump | ~(increment[e][p] & one_behind[p]);
          end else begin
            behind_q[e][p] <= ~increment[e][p] & bump;
          end
        end
        if (bump) begin
          furthest_q[e] <= furthest_q[e] + 9'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      entries_busy <= '0;
    end else begin
      entries_busy <= count16(~is_free);
    end
  end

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

  one_hit : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    h2_valid |-> $onehot0(hit_vector));

  for (genvar p = 0; p < 4; p++) begin : g_order_check
    op_order : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      op_go[p] |-> ({1'b0, op_index[p]} == progress_q[encode16(op_hot[p])][p]));
    one_entry : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      $onehot0(op_hot[p]) && $onehot0(op_end[p]));
  end

endmodule
