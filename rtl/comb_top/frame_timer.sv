// ----------------------------------------------------------------------------
// frame_timer.sv : frame-timer time loaded from the strobe
// ----------------------------------------------------------------------------
module frame_timer
  import comb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ft_strobe,
  input  logic [TIME_BITS-1:0] ft_time,
  output logic [TIME_BITS-1:0] now
);

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else if (ft_strobe) begin
      now <= ft_time;
    end
  end

endmodule
