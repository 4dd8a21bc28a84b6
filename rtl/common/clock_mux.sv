// ----------------------------------------------------------------------------
// clock_mux.sv : scan clock select at a clock root
// ----------------------------------------------------------------------------
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  // The select is made of cells. Synthesis otherwise added a consensus term
  // through which the unselected clock still reached the tree in timing.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (clk_scan),
    .B1 (scan_mode_n),
    .B2 (clk_func),
    .Y  (clk_out)
  );

endmodule
