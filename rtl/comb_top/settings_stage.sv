// ----------------------------------------------------------------------------
// settings_stage.sv : core_clk copy of the register settings
// ----------------------------------------------------------------------------
module settings_stage
  import comb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // cfg_clk side
  input  logic [PARTITIONS-1:0]                 cfg_rp_enable,
  input  logic [CARRIERS-1:0]                   cfg_carrier_enable,
  input  logic [CARRIERS-1:0][PARTITIONS-1:0]   cfg_carrier_mask,
  input  logic [CARRIERS-1:0][BUDGET_BITS-1:0]  cfg_carrier_budget,
  input  logic [CARRIERS-1:0][7:0]              cfg_carrier_gain,
  input  logic [CARRIERS-1:0][3:0]              cfg_carrier_shift,

  // core_clk side
  output logic [PARTITIONS-1:0]                 rp_enable,
  output logic [CARRIERS-1:0]                   carrier_enable,
  output logic [CARRIERS-1:0][PARTITIONS-1:0]   carrier_mask,
  output logic [CARRIERS-1:0][BUDGET_BITS-1:0]  carrier_budget,
  output logic [CARRIERS-1:0][7:0]              carrier_gain,
  output logic [CARRIERS-1:0][3:0]              carrier_shift
);

  // cfg_clk is core_clk divided by two from the same edge, so a plain
  // register stage is a timed single-cycle path and needs no synchronizer
  always_ff @(posedge clk) begin
    if (rst) begin
      rp_enable      <= '0;
      carrier_enable <= '0;
      carrier_mask   <= '0;
      carrier_budget <= '0;
      carrier_gain   <= '0;
      carrier_shift  <= '0;
    end else begin
      rp_enable      <= cfg_rp_enable;
      carrier_enable <= cfg_carrier_enable;
      carrier_mask   <= cfg_carrier_mask;
      carrier_budget <= cfg_carrier_budget;
      carrier_gain   <= cfg_carrier_gain;
      carrier_shift  <= cfg_carrier_shift;
    end
  end

endmodule
