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

  logic [3:0]        ingress_valid;
  logic [3:0]        ingress_raw;
  logic [3:0][3:0]   ingress_entry;
  logic [3:0][5:0]   ingress_word;
  logic [3:0][255:0] ingress_data;

  logic              head_valid;
  logic [3:0]        head_entry;
  logic [7:0]        head_length_m1;
  logic [18:0]       head_tag;
  logic [3:0]        head_mask;
  logic [8:0]        head_furthest;
  logic              drain_done;

  logic [3:0][3:0]   bank_busy;
  logic [3:0]        bypass_hit;
  logic [3:0]        read_group;
  logic [1:0]        read_bank;
  logic [7:0]        read_row;
  logic [3:0][255:0] group_data;

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  crossbar u_crossbar (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_entry      (op_entry),
    .op_index      (op_index),
    .op_data       (op_data),
    .op_slot       (op_slot),
    .op_go         (op_go),
    .op_raw        (op_raw),
    .slot          (slot),
    .ingress_valid (ingress_valid),
    .ingress_raw   (ingress_raw),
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
    .op_valid        (op_valid),
    .op_entry        (op_entry),
    .op_index        (op_index),
    .op_last         (op_last),
    .op_abort        (op_abort),
    .op_go           (op_go),
    .op_raw          (op_raw),
    .carrier_enable  (carrier_enable),
    .carrier_mask    (carrier_mask),
    .carrier_budget  (carrier_budget),
    .now             (now),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .head_length_m1  (head_length_m1),
    .head_tag        (head_tag),
    .head_mask       (head_mask),
    .head_furthest   (head_furthest),
    .drain_done      (drain_done),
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
    bank_group u_group (
      .clk        (core_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .op_valid   (ingress_valid[g]),
      .op_raw     (ingress_raw[g]),
      .op_entry   (ingress_entry[g]),
      .op_word    (ingress_word[g]),
      .op_data    (ingress_data[g]),
      .drain_read (read_group[g]),
      .drain_bank (read_bank),
      .drain_row  (read_row),
      .bank_busy  (bank_busy[g]),
      .drain_hit  (bypass_hit[g]),
      .drain_data (group_data[g])
    );
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  drain_control u_drain (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_length_m1 (head_length_m1),
    .head_tag       (head_tag),
    .head_mask      (head_mask),
    .head_furthest  (head_furthest),
    .drain_done     (drain_done),
    .drain_grant    (drain_grant),
    .drain_issue    (drain_issue),
    .bank_busy      (bank_busy),
    .bypass_hit     (bypass_hit),
    .read_group     (read_group),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .group_data     (group_data),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_sop        (sum_sop),
    .sum_eop        (sum_eop),
    .sum_tag        (sum_tag),
    .sum_mask       (sum_mask),
    .sum_carrier    (sum_carrier)
  );

endmodule
