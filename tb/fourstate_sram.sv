// ----------------------------------------------------------------------------
// fourstate_sram.sv : four-state SRAM model for the reset check
// ----------------------------------------------------------------------------
// Rows start unknown and stay so until written. An unknown enable, write
// enable or address while selected makes the whole array unknown, as the
// macro gives no guarantee then.
`timescale 1ps / 1fs

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int row = 0; row < 256; row++) memory[row] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      else       rd_out          <= memory[addr_in];
    end
  end

endmodule
