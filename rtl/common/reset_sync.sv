// ----------------------------------------------------------------------------
// reset_sync.sv : synchronizer for an active-low reset pin
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n_in,
  output logic rst_out
);

  logic stage1;
  logic stage2;

  // No ASAP7 scan flop has an asynchronous reset, so assertion is seen
  // within two clocks; each domain's clock keeps running while its reset is low.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  // shift mode drives the reset from the pin
  assign rst_out = scan_mode ? ~rst_n_in : stage2;

endmodule
