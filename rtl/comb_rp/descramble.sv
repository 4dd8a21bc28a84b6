// ----------------------------------------------------------------------------
// descramble.sv : Gold sequence with jump-ahead
// ----------------------------------------------------------------------------
module descramble
  import comb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // H0 read
  input  logic [LANES-1:0][31:0]    head_word,
  input  logic                      h0_read,
  output logic                      jump_busy,

  // column at the last weight stage
  input  logic                      column_valid,
  input  logic                      column_first,
  output logic [W-1:0]              sequence_bits
);

  // --------------------------------------------------------------------------
  // Jump-ahead plan
  // --------------------------------------------------------------------------
  // The state (x(n) .. x(n+30)) of either register is the sum over j of
  // r[j] * (x(j) .. x(j+30)), with r(z) = z^n mod p(z) and p the register's
  // characteristic polynomial. r comes from square-and-multiply, MSB first.
  // Squaring modulo these sparse polynomials needs at most five-input XORs
  // per bit, so four steps fit in one cycle.
  //   J0        n = offset + 1600, z^(n >> 16) as a one-hot word
  //   J1        reduction of that word, then four steps
  //   J2..J4    four steps each, 16 steps over n[15:0] in all
  //   start     sum of shifted windows, the state for value 0
  localparam int GOLD_BITS      = CINIT_BITS;
  localparam int JUMP_BITS      = 22;
  localparam int STEP_BITS      = 16;
  localparam int STEP_STAGES    = 4;
  localparam int STAGE_STEPS    = STEP_BITS / STEP_STAGES;
  localparam int SEQUENCE_SPAN  = 2 * GOLD_BITS - 1;
  localparam int NC             = 1600;

  // The start state is loaded JUMP_CYCLES after the H0 read. The first data
  // column needs it three cycles after its reorder cycle, which comes at
  // least one cycle after its read, so the read waits only while the engine
  // would be later than that.
  localparam int JUMP_CYCLES    = STEP_STAGES + 1;
  localparam int HOLD_STAGES    = (JUMP_CYCLES > 4) ? JUMP_CYCLES - 4 : 0;

  typedef logic [GOLD_BITS-1:0] gold_t;

  // reduction modulo z^31 + z^3 + 1 (x1) or z^31 + z^3 + z^2 + z + 1 (x2)
  function automatic gold_t reduce(input logic [63:0] value, input logic second);
    logic [63:0] folded;
    folded = value;
    for (int e = 63; e >= GOLD_BITS; e--) begin
      folded[e-31] = folded[e-31] ^ folded[e];
      folded[e-28] = folded[e-28] ^ folded[e];
      if (second) begin
        folded[e-30] = folded[e-30] ^ folded[e];
        folded[e-29] = folded[e-29] ^ folded[e];
      end
    end
    return folded[GOLD_BITS-1:0];
  endfunction

  // r^2 or z * r^2
  function automatic gold_t square_step(input gold_t r, input logic multiply, input logic second);
    logic [63:0] spread;
    spread = '0;
    for (int j = 0; j < GOLD_BITS; j++) begin
      spread[2*j + int'(multiply)] = r[j];
    end
    return reduce(spread, second);
  endfunction

  // prefixes of n up to (2^21 - 1 + 1600) >> 16
  localparam int PREFIXES = (((2 ** OFFSET_BITS) - 1 + NC) >> STEP_BITS) + 1;

  // x(0) .. x(60) from the first 31 values
  function automatic logic [SEQUENCE_SPAN-1:0] extend(input gold_t start, input logic second);
    logic [SEQUENCE_SPAN-1:0] sequence_values;
    sequence_values = '0;
    sequence_values[GOLD_BITS-1:0] = start;
    for (int n = 0; n < SEQUENCE_SPAN - GOLD_BITS; n++) begin
      sequence_values[n+31] = sequence_values[n+3] ^ sequence_values[n];
      if (second) begin
        sequence_values[n+31] = sequence_values[n+31] ^ sequence_values[n+2] ^ sequence_values[n+1];
      end
    end
    return sequence_values;
  endfunction

  function automatic gold_t window_sum(input gold_t r, input logic [SEQUENCE_SPAN-1:0] sequence_values);
    gold_t state;
    state = '0;
    for (int k = 0; k < GOLD_BITS; k++) begin
      for (int j = 0; j < GOLD_BITS; j++) begin
        state[k] = state[k] ^ (r[j] & sequence_values[j+k]);
      end
    end
    return state;
  endfunction

  // advance by W positions
  function automatic gold_t advance(input gold_t state, input logic second);
    logic [GOLD_BITS+W-1:0] sequence_values;
    sequence_values = '0;
    sequence_values[GOLD_BITS-1:0] = state;
    for (int n = 0; n < W; n++) begin
      sequence_values[n+31] = sequence_values[n+3] ^ sequence_values[n];
      if (second) begin
        sequence_values[n+31] = sequence_values[n+31] ^ sequence_values[n+2] ^ sequence_values[n+1];
      end
    end
    return sequence_values[W +: GOLD_BITS];
  endfunction

  localparam logic [SEQUENCE_SPAN-1:0] X1_SEQUENCE = extend(gold_t'(1), 1'b0);

  // --------------------------------------------------------------------------
  // J0
  // --------------------------------------------------------------------------
  logic [OFFSET_BITS-1:0] offset;
  gold_t                  c_init;
  logic [JUMP_BITS-1:0]   position;

  assign c_init   = {head_word[1][14:0], head_word[0][15:0]};
  assign offset   = {head_word[3][4:0], head_word[2][15:0]};
  assign position = JUMP_BITS'(offset) + JUMP_BITS'(NC);

  // exponent bits still to be used, stage by stage
  function automatic int left_bits(input int stage);
    return STEP_BITS - stage * STAGE_STEPS;
  endfunction

  function automatic int left_offset(input int stage);
    int offset_bits;
    offset_bits = 0;
    for (int i = 0; i < stage; i++) begin
      offset_bits += left_bits(i);
    end
    return offset_bits;
  endfunction

  localparam int LEFT_TOTAL = left_offset(STEP_STAGES);

  logic [PREFIXES-1:0]    prefix;
  gold_t                  root1 [1:STEP_STAGES];
  gold_t                  root2 [1:STEP_STAGES];
  gold_t                  seed  [STEP_STAGES+1];
  logic [LEFT_TOTAL-1:0]  exponent;
  logic [STEP_STAGES:0]   busy;

  always_ff @(posedge clk) begin
    if (h0_read) begin
      prefix   <= PREFIXES'(1) << position[JUMP_BITS-1:STEP_BITS];
      seed[0]  <= c_init;
      exponent[left_offset(0) +: STEP_BITS] <= position[STEP_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // J1 .. J4
  // --------------------------------------------------------------------------
  for (genvar stage = 1; stage <= STEP_STAGES; stage++) begin : g_stage
    localparam int IN_BITS  = left_bits(stage - 1);
    localparam int OUT_BITS = left_bits(stage);

    logic [IN_BITS-1:0] bits;
    gold_t              from1;
    gold_t              from2;
    gold_t              next1;
    gold_t              next2;

    assign bits = exponent[left_offset(stage - 1) +: IN_BITS];

    if (stage == 1) begin : g_first
      assign from1 = reduce(64'(prefix), 1'b0);
      assign from2 = reduce(64'(prefix), 1'b1);
    end else begin : g_next
      assign from1 = root1[stage-1];
      assign from2 = root2[stage-1];
    end

    always_comb begin
      next1 = from1;
      next2 = from2;
      for (int i = 0; i < STAGE_STEPS; i++) begin
        next1 = square_step(next1, bits[IN_BITS-1-i], 1'b0);
        next2 = square_step(next2, bits[IN_BITS-1-i], 1'b1);
      end
    end

    always_ff @(posedge clk) begin
      root1[stage] <= next1;
      root2[stage] <= next2;
      seed[stage]  <= seed[stage-1];
    end

    if (OUT_BITS > 0) begin : g_carry
      always_ff @(posedge clk) begin
        exponent[left_offset(stage) +: OUT_BITS] <= bits[OUT_BITS-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------
  gold_t start1;
  gold_t start2;

  always_ff @(posedge clk) begin
    if (busy[STEP_STAGES]) begin
      start1 <= window_sum(root1[STEP_STAGES], X1_SEQUENCE);
      start2 <= window_sum(root2[STEP_STAGES], extend(seed[STEP_STAGES], 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= {busy[STEP_STAGES-1:0], h0_read};
    end
  end

  if (HOLD_STAGES > 0) begin : g_hold
    assign jump_busy = |busy[HOLD_STAGES-1:0];
  end else begin : g_no_hold
    assign jump_busy = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Generator, W bits per column
  // --------------------------------------------------------------------------
  gold_t state1;
  gold_t state2;
  gold_t base1;
  gold_t base2;

  assign base1         = column_first ? start1 : state1;
  assign base2         = column_first ? start2 : state2;
  assign sequence_bits = base1[W-1:0] ^ base2[W-1:0];

  always_ff @(posedge clk) begin
    if (column_valid) begin
      state1 <= advance(base1, 1'b0);
      state2 <= advance(base2, 1'b1);
    end
  end

endmodule
