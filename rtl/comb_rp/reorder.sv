// ----------------------------------------------------------------------------
// reorder.sv : layer reorder into codeword order
// ----------------------------------------------------------------------------
module reorder
  import comb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // from deskew
  input  logic [LANES-1:0][31:0]        head_word,
  input  logic                          h1_read,
  input  logic [LENGTH_BITS-1:0]        length_m1,
  input  logic                          data_read,
  input  logic [INDEX_BITS-1:0]         data_index,
  input  logic                          data_last,
  input  logic                          abort_token,

  // reordered column
  output logic                          out_valid,
  output logic                          out_abort,
  output logic                          out_last,
  output logic [INDEX_BITS-1:0]         out_index,
  output logic [7:0]                    out_weight,
  output logic [W-1:0][LLR_BITS-1:0]    out_data
);

  localparam int CANDIDATES = 24;

  // --------------------------------------------------------------------------
  // Resource element shape
  // --------------------------------------------------------------------------
  // RE sizes and the step of 16 values are even, so the place of value v in
  // its RE has the parity of v and only its upper bits (half) are kept.
  function automatic int shape_size(input int code);
    return ((code >> 2) + 1) * 2 * ((code & 3) + 1);
  endfunction

  function automatic logic [3:0] first_half(input int v, input logic [3:0] shape);
    logic [3:0] result;
    result = '0;
    for (int code = 0; code < 16; code++) begin
      if (shape == 4'(code)) begin
        result = 4'((v % shape_size(code)) / 2);
      end
    end
    return result;
  endfunction

  // output layer group of a place, from its half and Qm
  function automatic logic [1:0] layer_of(input logic [3:0] half, input logic [1:0] qm_code);
    case (qm_code)
      2'd0:    return half[1:0];
      2'd1:    return half[2:1];
      2'd2:    return (half >= 4'd9) ? 2'd3 : (half >= 4'd6) ? 2'd2 : (half >= 4'd3) ? 2'd1 : 2'd0;
      default: return half[3:2];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Per-codeblock settings, taken from H1
  // --------------------------------------------------------------------------
  logic [3:0]                   shape;
  logic [1:0]                   layers_m1;
  logic [1:0]                   qm_code;
  logic [7:0]                   perm;
  logic [3:0][3:0]              base_new;
  int                           size_new;

  assign layers_m1 = head_word[1][31:30];
  assign qm_code   = head_word[1][29:28];
  assign perm      = head_word[1][27:20];
  assign shape     = {layers_m1, qm_code};
  assign size_new  = shape_size(int'(shape));

  // Halved distance from an output layer group to its link group, biased by
  // 4 * layer so that every entry lies in 0 .. 12:
  // (position - layer) * Qm / 2 + 4 * layer.
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      logic [2:0] position;
      position = '0;
      for (int j = 0; j < 4; j++) begin
        if (j <= int'(layers_m1) && perm[2*j +: 2] == 2'(layer)) begin
          position = 3'(j);
        end
      end
      base_new[layer] = 4'((int'(position) - layer) * (int'(qm_code) + 1) + 4 * layer);
    end
  end

  // 16 mod size is 0, 4 (size 6 or 12) or 16 (size 18 and up)
  logic [4:0]                   half_size;
  logic                         step_four;
  logic                         step_sixteen;
  logic [1:0]                   qm;
  logic [3:0][3:0]              base;
  logic [7:0]                   weight;
  logic                         prime;

  always_ff @(posedge clk) begin
    if (h1_read) begin
      half_size    <= 5'(size_new / 2);
      step_four    <= (size_new == 6 || size_new == 12);
      step_sixteen <= (size_new > 16);
      qm           <= qm_code;
      base         <= base_new;
      weight       <= head_word[1][19:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prime <= 1'b0;
    end else begin
      prime <= h1_read;
    end
  end

  // --------------------------------------------------------------------------
  // Select control
  // --------------------------------------------------------------------------
  // half[v] locates value v inside its RE. select[v] is registered one column
  // ahead, so the data multiplexers only see flop outputs on their select
  // inputs.
  logic [W-1:0][3:0]        half;
  logic [W-1:0][4:0]        select;
  logic [INDEX_BITS-1:0]    select_column;
  logic                     advance;
  logic                     emit_data;
  logic                     select_last;
  logic [3:0]               half_step;

  assign advance     = prime | emit_data;
  assign select_last = (select_column == length_m1);
  assign half_step   = {step_sixteen, 1'b0, step_four, 1'b0};

  logic [W-1:0][4:0] select_new;
  logic [W-1:0][3:0] half_new;

  always_comb begin
    for (int v = 0; v < W; v++) begin
      logic [4:0] sum;
      logic [1:0] layer;
      logic       partial;
      // halved window position of the source, 8 + v / 2 for the trailing
      // partial RE, which keeps link order
      layer         = layer_of(half[v], qm);
      partial       = select_last && (5'(v / 2) + half_size > 5'd8 + 5'(half[v]));
      select_new[v] = partial ? 5'(8 + v / 2)
                              : 5'(base[layer]) + 5'(8 + v / 2) - {1'b0, layer, 2'b00};
      sum           = 5'(half[v]) + 5'(half_step);
      half_new[v]   = (sum >= half_size) ? 4'(sum - half_size) : 4'(sum);
    end
  end

  always_ff @(posedge clk) begin
    if (h1_read) begin
      for (int v = 0; v < W; v++) begin
        half[v] <= first_half(v, shape);
      end
      select_column <= '0;
    end else if (advance) begin
      half          <= half_new;
      select        <= select_new;
      select_column <= select_column + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Window of three columns
  // --------------------------------------------------------------------------
  logic [W-1:0][LLR_BITS-1:0]   column;
  logic [W-1:0][LLR_BITS-1:0]   current;
  logic [W-1:0][LLR_BITS-1:0]   previous;
  logic [3*W-1:0][LLR_BITS-1:0] window;
  logic                         pending;
  logic                         last_waiting;
  logic [INDEX_BITS-1:0]        pending_index;

  assign column = {head_word[3], head_word[2], head_word[1], head_word[0]};
  assign window = {column, current, previous};

  always_ff @(posedge clk) begin
    if (data_read) begin
      previous      <= current;
      current       <= column;
      pending_index <= data_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= 1'b0;
      last_waiting <= 1'b0;
    end else begin
      last_waiting <= data_read & data_last;
      if (data_read) begin
        pending <= ~data_last;
      end else if (abort_token || last_waiting) begin
        pending <= 1'b0;
      end
    end
  end

  // an output column leaves with the read of the next one, the last one a
  // cycle after its own read
  assign emit_data = (data_read & pending) | last_waiting;

  // --------------------------------------------------------------------------
  // Multiplexers
  // --------------------------------------------------------------------------
  // Displacements are multiples of Qm, so value v only reads window
  // positions of its own parity.
  logic [W-1:0][LLR_BITS-1:0] reordered;

  always_comb begin
    for (int v = 0; v < W; v++) begin
      logic [31:0][LLR_BITS-1:0] candidate;
      candidate = '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        candidate[k] = window[2*k + (v % 2)];
      end
      reordered[v] = candidate[select[v]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= emit_data | abort_token;
      out_abort <= abort_token;
      out_last  <= last_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_data) begin
      out_index  <= pending_index;
      out_weight <= weight;
      out_data   <= reordered;
    end
  end

endmodule
