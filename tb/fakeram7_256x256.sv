// ----------------------------------------------------------------------------
// fakeram7_256x256.sv : behavioural model of the 256 x 256 SRAM
// ----------------------------------------------------------------------------
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // Start from noise so that a first write that adds to the old word shows.
  initial begin
    for (int row = 0; row < 256; row++)
      for (int part = 0; part < 8; part++)
        memory[row][32*part +: 32] = $urandom();
  end

  // A write replaces the word; read data follows one cycle after a read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
