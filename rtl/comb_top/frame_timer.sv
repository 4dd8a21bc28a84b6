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

  logic                 strobe_port;
  logic [TIME_BITS-1:0] time_port;

  // Port stage, placed beside the south pins: the count's users sit far
  // from them, and the 340 ps input budget leaves no time for that wire.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_port <= 1'b0;
    end else begin
      strobe_port <= ft_strobe;
    end
  end

  always_ff @(posedge clk) begin
    time_port <= ft_time;
  end

  // count
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else if (strobe_port) begin
      now <= time_port;
    end
  end

endmodule
