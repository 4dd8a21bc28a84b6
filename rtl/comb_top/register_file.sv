// ----------------------------------------------------------------------------
// register_file.sv : AXI4-Lite register map and counter clears
// ----------------------------------------------------------------------------
module register_file
  import comb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // access from the AXI slave
  input  logic [9:0]                            word_address,
  input  logic                                  write_enable,
  input  logic [31:0]                           write_data,
  input  logic [3:0]                            write_strobe,
  output logic [31:0]                           read_data,

  // status, core_clk
  input  logic                                  dec_link_up,
  input  logic [4:0]                            entries_busy,
  input  logic [4:0]                            credit_count,

  // counts, core_clk
  input  logic [PARTITIONS-1:0][3:0][7:0]       rp_events,
  input  logic [6:0][15:0]                      table_events,
  input  logic [31:0]                           words_sent,

  // counter clear
  output logic                                  clear_request,
  output logic [3:0]                            clear_select,

  // settings
  output logic [PARTITIONS-1:0]                 rp_enable,
  output logic [CARRIERS-1:0]                   carrier_enable,
  output logic [CARRIERS-1:0][PARTITIONS-1:0]   carrier_mask,
  output logic [CARRIERS-1:0][BUDGET_BITS-1:0]  carrier_budget,
  output logic [CARRIERS-1:0][7:0]              carrier_gain,
  output logic [CARRIERS-1:0][3:0]              carrier_shift
);

  // ==========================================================================
  // Map
  // ==========================================================================

  localparam logic [31:0] IDENTITY      = 32'h434F_4D42;
  localparam logic [31:0] CTRL_USED     = 32'h0000_000F;
  localparam logic [31:0] CARRIER_USED  = 32'h8FFF_FFFF;

  // word addresses, byte address bits [11:2]
  localparam logic [9:0]  WORD_ID       = 10'h000;
  localparam logic [9:0]  WORD_CTRL     = 10'h001;
  localparam logic [9:0]  WORD_STATUS   = 10'h002;
  localparam logic [6:0]  BLOCK_CARRIER = 7'h02;   // 0x040 to 0x05C
  localparam logic [7:0]  BLOCK_RP      = 8'h08;   // 0x080 to 0x08C
  localparam logic [6:0]  BLOCK_COUNTER = 7'h05;   // 0x0A0 to 0x0BC

  logic                          hit_ctrl;
  logic                          hit_carrier;
  logic                          hit_rp;
  logic                          hit_counter;
  logic [31:0]                   byte_mask;

  logic [31:0]                   ctrl;
  logic [CARRIERS-1:0][31:0]     carrier;
  logic [7:0][31:0]              counter_word;

  assign hit_ctrl    = word_address == WORD_CTRL;
  assign hit_carrier = word_address[9:3] == BLOCK_CARRIER;
  assign hit_rp      = word_address[9:2] == BLOCK_RP;
  assign hit_counter = word_address[9:3] == BLOCK_COUNTER;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{write_strobe[b]}};
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= '0;
    end else if (write_enable && hit_ctrl) begin
      ctrl <= (ctrl & ~byte_mask) | (write_data & byte_mask & CTRL_USED);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (rst) begin
        carrier[c] <= '0;
      end else if (write_enable && hit_carrier && word_address[2:0] == 3'(c)) begin
        carrier[c] <= (carrier[c] & ~byte_mask) | (write_data & byte_mask & CARRIER_USED);
      end
    end
  end

  assign rp_enable = ctrl[PARTITIONS-1:0];

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_mask[c]   = carrier[c][3:0];
      carrier_budget[c] = carrier[c][15:4];
      carrier_gain[c]   = carrier[c][23:16];
      carrier_shift[c]  = carrier[c][27:24];
      carrier_enable[c] = carrier[c][31];
    end
  end

  // ==========================================================================
  // Counter clear
  // ==========================================================================

  // Any write to a counter clears it, whatever its data and strobes. The
  // select is the word address within 0x080 to 0x0BC: 0 to 3 for the
  // partitions, 8 to 15 for the drop, close and word counters.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_request <= 1'b0;
      clear_select  <= '0;
    end else begin
      clear_request <= write_enable & (hit_rp | hit_counter);
      if (write_enable && (hit_rp || hit_counter)) begin
        clear_select <= word_address[3:0];
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      counter_word[i] = {16'b0, table_events[i]};
    end
    counter_word[7] = words_sent;
  end

  always_comb begin
    read_data = '0;
    if (word_address == WORD_ID) begin
      read_data = IDENTITY;
    end else if (hit_ctrl) begin
      read_data = ctrl;
    end else if (word_address == WORD_STATUS) begin
      read_data[0]     = dec_link_up;
      read_data[8:4]   = entries_busy;
      read_data[20:16] = credit_count;
    end else if (hit_carrier) begin
      read_data = carrier[word_address[2:0]];
    end else if (hit_rp) begin
      read_data = rp_events[word_address[1:0]];
    end else if (hit_counter) begin
      read_data = counter_word[word_address[2:0]];
    end
  end

endmodule
