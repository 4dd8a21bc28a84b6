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

  // Shift mode drives the reset from the pin. The select is made of cells,
  // because synthesis otherwise added a consensus term through which the
  // raw pin reached the reset in func mode as well.
  logic scan_mode_n;
  logic pin_reset;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  INVx1_ASAP7_75t_R u_pin_inverter (
    .A (rst_n_in),
    .Y (pin_reset)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (rst_out)
  );

endmodule
