// ----------------------------------------------------------------------------
// comb_core.sv : match table, crossbar, bank groups and drain
// ----------------------------------------------------------------------------
module comb_core (
  input  logic                 core_clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // header requests
  input  logic [3:0]           hdr_req,
  input  logic [3:0][2:0]      hdr_carrier,
  input  logic [3:0][7:0]      hdr_slot,
  input  logic [3:0][7:0]      hdr_cb_index,
  input  logic [3:0][7:0]      hdr_length_m1,
  output logic [3:0]           hdr_ack,
  output logic [3:0]           hdr_accept,
  output logic [3:0][3:0]      hdr_entry,

  // ops
  input  logic [3:0]           op_valid,
  input  logic [3:0][3:0]      op_entry,
  input  logic [3:0][7:0]      op_index,
  input  logic [3:0]           op_last,
  input  logic [3:0]           op_abort,
  input  logic [3:0][255:0]    op_data,
  output logic [3:0][1:0]      op_slot,

  // carrier settings and frame time
  input  logic [7:0]           carrier_enable,
  input  logic [7:0][3:0]      carrier_mask,
  input  logic [7:0][11:0]     carrier_budget,
  input  logic [13:0]          now,

  // drain
  input  logic                 drain_grant,
  output logic                 drain_issue,
  output logic                 sum_valid,
  output logic [255:0]         sum_data,
  output logic                 sum_sop,
  output logic                 sum_eop,
  output logic [18:0]          sum_tag,
  output logic [3:0]           sum_mask,
  output logic [2:0]           sum_carrier,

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

  logic [1:0]        slot;
  logic [3:0]        op_go;
  logic [3:0]        op_raw;
  logic [3:0]        op_read;

  logic [3:0]        port_valid;
  logic [3:0][15:0]  port_hot;
  logic [3:0][15:0]  port_end;
  logic [3:0]        port_last;
  logic [3:0][3:0]   port_entry;
  logic [3:0][7:0]   port_index;
  logic [3:0][3:0]   port_bank_hot;
  logic [3:0][255:0] port_data;

  logic [3:0]        ingress_valid;
  logic [3:0]        ingress_raw;
  logic [3:0][3:0]   ingress_read;
  logic [3:0][3:0]   ingress_entry;
  logic [3:0][5:0]   ingress_word;
  logic [3:0][255:0] ingress_data;

  logic              close_push;
  logic [1:0][3:0]   queue_entry;
  logic [1:0][15:0]  queue_hot;
  logic [1:0][7:0]   queue_length_m1;
  logic [1:0][18:0]  queue_tag;
  logic [1:0][3:0]   queue_mask;
  logic [1:0][8:0]   queue_furthest;
  logic              queue_pop;

  logic              read_want;
  logic [3:0]        read_mine;
  logic [3:0][7:0]   read_index;
  logic [3:0][3:0]   read_bank_hot;
  logic [3:0]        read_first;
  logic [3:0]        read_entry;
  logic [15:0]       read_entry_hot;
  logic [3:0][3:0]   group_busy;
  logic [3:0]        group_hit;
  logic [3:0][15:0]  group_first;
  logic [3:0]        group_issue;
  logic [3:0][255:0] group_data;

  // ==========================================================================
  // Partition port registers
  // ==========================================================================

  // Each partition's ops are registered once where they enter the top, so
  // the partition's clock-to-output and its wire to the spine stay out of the
  // crossbar cycle. The entry is decoded here for the table.
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic         valid_q;
    logic [15:0]  hot_q;
    logic [15:0]  end_q;
    logic         last_q;
    logic [3:0]   entry_q;
    logic [7:0]   index_q;
    logic [3:0]   bank_hot_q;
    logic [255:0] data_q;
    logic         data_op;
    logic         data_clk;

    assign data_op = op_valid[p] & ~op_abort[p];

    always_ff @(posedge core_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        hot_q   <= '0;
        end_q   <= '0;
        last_q  <= 1'b0;
      end else begin
        valid_q <= data_op;
        last_q  <= data_op & op_last[p];
        for (int e = 0; e < 16; e++) begin
          hot_q[e] <= data_op & (op_entry[p] == 4'(e));
          end_q[e] <= op_valid[p] & (op_abort[p] | op_last[p]) & (op_entry[p] == 4'(e));
        end
      end
    end

    always_ff @(posedge core_clk) begin
      entry_q    <= op_entry[p];
      index_q    <= op_index[p];
      bank_hot_q <= 4'b0001 << op_index[p][3:2];
    end

    clock_gate u_data_gate (
      .clk         (core_clk),
      .enable      (data_op),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= op_data[p];
    end

    assign port_valid[p]    = valid_q;
    assign port_hot[p]      = hot_q;
    assign port_end[p]      = end_q;
    assign port_last[p]     = last_q;
    assign port_entry[p]    = entry_q;
    assign port_index[p]    = index_q;
    assign port_bank_hot[p] = bank_hot_q;
    assign port_data[p]     = data_q;
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  crossbar u_crossbar (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .op_valid      (port_valid),
    .op_entry      (port_entry),
    .op_index      (port_index),
    .op_bank_hot   (port_bank_hot),
    .op_data       (port_data),
    .op_slot       (op_slot),
    .op_go         (op_go),
    .op_raw        (op_raw),
    .op_read       (op_read),
    .slot          (slot),
    .ingress_valid (ingress_valid),
    .ingress_raw   (ingress_raw),
    .ingress_read  (ingress_read),
    .ingress_entry (ingress_entry),
    .ingress_word  (ingress_word),
    .ingress_data  (ingress_data)
  );

  // ==========================================================================
  // Match table
  // ==========================================================================

  match_table u_match_table (
    .clk             (core_clk),
    .rst             (rst),
    .slot            (slot),
    .hdr_req         (hdr_req),
    .hdr_carrier     (hdr_carrier),
    .hdr_slot        (hdr_slot),
    .hdr_cb_index    (hdr_cb_index),
    .hdr_length_m1   (hdr_length_m1),
    .hdr_ack         (hdr_ack),
    .hdr_accept      (hdr_accept),
    .hdr_entry       (hdr_entry),
    .op_hot          (port_hot),
    .op_end          (port_end),
    .op_last         (port_last),
    .op_index        (port_index),
    .op_go           (op_go),
    .op_raw          (op_raw),
    .op_read         (op_read),
    .carrier_enable  (carrier_enable),
    .carrier_mask    (carrier_mask),
    .carrier_budget  (carrier_budget),
    .now             (now),
    .close_push      (close_push),
    .queue_entry     (queue_entry),
    .queue_hot       (queue_hot),
    .queue_length_m1 (queue_length_m1),
    .queue_tag       (queue_tag),
    .queue_mask      (queue_mask),
    .queue_furthest  (queue_furthest),
    .queue_pop       (queue_pop),
    .drop_mask       (drop_mask),
    .drop_old        (drop_old),
    .drop_late       (drop_late),
    .drop_dup        (drop_dup),
    .drop_full       (drop_full),
    .closed_complete (closed_complete),
    .closed_deadline (closed_deadline),
    .entries_busy    (entries_busy)
  );

  // ==========================================================================
  // Bank groups
  // ==========================================================================

  for (genvar g = 0; g < 4; g++) begin : g_group
    bank_group #(
      .GROUP (g)
    ) u_group (
      .clk             (core_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .op_valid        (ingress_valid[g]),
      .op_raw          (ingress_raw[g]),
      .op_read         (ingress_read[g]),
      .op_entry        (ingress_entry[g]),
      .op_word         (ingress_word[g]),
      .op_data         (ingress_data[g]),
      .drain_want      (read_want),
      .drain_mine      (read_mine[g]),
      .drain_index     (read_index[g]),
      .drain_bank_hot  (read_bank_hot[g]),
      .drain_first     (read_first[g]),
      .drain_entry     (read_entry),
      .drain_entry_hot (read_entry_hot),
      .drain_busy      (group_busy[g]),
      .drain_hit       (group_hit[g]),
      .first_hit       (group_first[g]),
      .drain_issue     (group_issue[g]),
      .drain_data      (group_data[g])
    );
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  drain_control u_drain (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .close_push      (close_push),
    .queue_entry     (queue_entry),
    .queue_hot       (queue_hot),
    .queue_length_m1 (queue_length_m1),
    .queue_tag       (queue_tag),
    .queue_mask      (queue_mask),
    .queue_furthest  (queue_furthest),
    .queue_pop       (queue_pop),
    .drain_grant     (drain_grant),
    .drain_issue     (drain_issue),
    .read_want       (read_want),
    .read_mine       (read_mine),
    .read_index      (read_index),
    .read_bank_hot   (read_bank_hot),
    .read_first      (read_first),
    .read_entry      (read_entry),
    .read_entry_hot  (read_entry_hot),
    .group_busy      (group_busy),
    .group_hit       (group_hit),
    .group_first     (group_first),
    .group_issue     (group_issue),
    .group_data      (group_data),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_sop         (sum_sop),
    .sum_eop         (sum_eop),
    .sum_tag         (sum_tag),
    .sum_mask        (sum_mask),
    .sum_carrier     (sum_carrier)
  );

endmodule
