// ----------------------------------------------------------------------------
// comb_tb_pkg.sv : testbench arithmetic, codeblocks and expectations
// ----------------------------------------------------------------------------
package comb_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [11:0] SYNC      = 12'hB5E;
  localparam int          NC        = 1600;
  localparam int          LANES     = 16;
  localparam int          PARTS     = 4;
  localparam int          CARRIERS  = 8;

  // contribution modes, in rising order of freedom
  localparam int CERTAIN  = 0;
  localparam int ENDS     = 1;
  localparam int OPTIONAL = 2;
  localparam int ABSENT   = 3;

  // header faults
  localparam int FAULT_NONE     = 0;
  localparam int FAULT_CHECK    = 1;
  localparam int FAULT_SYNC     = 2;
  localparam int FAULT_SEQ      = 3;
  localparam int FAULT_RESERVED = 4;
  localparam int FAULT_PERM     = 5;

  localparam real NEVER = 1.0e30;

  // reserved bits of {H1, H0}, lane 0 of H0 in bits 31:0
  localparam int RESERVED_BITS = 85;

  function automatic int reserved_position(int number);
    logic [255:0] mask;
    int           seen;
    mask = '0;
    mask[32 + 15]           = 1'b1;
    mask[96 + 15 : 96 + 5]  = '1;
    mask[128 + 4 : 128]     = '1;
    mask[160 + 11 : 160]    = '1;
    mask[192 + 31 : 192]    = '1;
    mask[224 + 31 : 224 + 8] = '1;
    seen = 0;
    for (int position = 0; position < 256; position++) begin
      if (mask[position]) begin
        if (seen == number) return position;
        seen++;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Header check
  // ==========================================================================
  function automatic logic [7:0] header_crc(logic [127:0] h0, logic [127:0] h1);
    logic [255:0] vector;
    logic [7:0]   crc;
    logic         feedback;
    vector = {h1[127:104], 8'h00, h1[95:0], h0};
    crc = 8'hFF;
    for (int bit_index = 255; bit_index >= 0; bit_index--) begin
      feedback = crc[7] ^ vector[bit_index];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // ==========================================================================
  // Gold sequence
  // ==========================================================================
  // A state holds x(n) .. x(n+30) in bits 0 .. 30; row k of a matrix gives new bit k.
  logic [30:0] x1_power [24][31];
  logic [30:0] x2_power [24][31];
  bit          gold_ready = 0;

  function automatic logic [30:0] step_x1(logic [30:0] state);
    return {state[0] ^ state[3], state[30:1]};
  endfunction

  function automatic logic [30:0] step_x2(logic [30:0] state);
    return {state[0] ^ state[1] ^ state[2] ^ state[3], state[30:1]};
  endfunction

  function automatic void gold_init();
    logic [30:0] square [31];
    logic [30:0] product [31];
    for (int k = 0; k < 30; k++) begin
      x1_power[0][k] = 31'd1 << (k + 1);
      x2_power[0][k] = 31'd1 << (k + 1);
    end
    x1_power[0][30] = 31'h9;
    x2_power[0][30] = 31'hF;
    for (int level = 1; level < 24; level++) begin
      for (int k = 0; k < 31; k++) begin
        product[k] = '0;
        for (int j = 0; j < 31; j++)
          if (x1_power[level-1][k][j]) product[k] = product[k] ^ x1_power[level-1][j];
      end
      for (int k = 0; k < 31; k++) x1_power[level][k] = product[k];
      for (int k = 0; k < 31; k++) begin
        product[k] = '0;
        for (int j = 0; j < 31; j++)
          if (x2_power[level-1][k][j]) product[k] = product[k] ^ x2_power[level-1][j];
      end
      for (int k = 0; k < 31; k++) x2_power[level][k] = product[k];
    end
    gold_ready = 1;
  endfunction

  function automatic logic [30:0] jump(bit second, logic [30:0] state, int unsigned steps);
    logic [30:0] next;
    for (int level = 0; level < 24; level++) begin
      if (steps[level]) begin
        for (int k = 0; k < 31; k++)
          next[k] = ^((second ? x2_power[level][k] : x1_power[level][k]) & state);
        state = next;
      end
    end
    return state;
  endfunction

  // ==========================================================================
  // Per-value arithmetic
  // ==========================================================================
  function automatic int weigh(int llr, int weight, bit sequence_bit);
    int product;
    int rounded;
    product = llr * weight;
    rounded = (product + 2) >>> 2;
    return sequence_bit ? -rounded : rounded;
  endfunction

  function automatic int scale(int total, int gain, int shift);
    int product;
    int result;
    product = total * gain;
    if (shift > 0) product = product + (1 << (shift - 1));
    result = product >>> shift;
    if (result > 127) result = 127;
    if (result < -127) result = -127;
    return result;
  endfunction

  function automatic logic [127:0] scale_word(logic [255:0] sums, int gain, int shift);
    logic [127:0] word;
    for (int value = 0; value < 16; value++)
      word[8*value +: 8] = 8'(scale(int'($signed(sums[16*value +: 16])), gain, shift));
    return word;
  endfunction

  function automatic logic [255:0] add_words(logic [255:0] first, logic [255:0] second);
    logic [255:0] sum;
    for (int value = 0; value < 16; value++)
      sum[16*value +: 16] = first[16*value +: 16] + second[16*value +: 16];
    return sum;
  endfunction

  function automatic int codeword_index(int link_index, int layers, int qm, logic [7:0] perm, int total);
    int size;
    int start;
    int position;
    size = layers * qm;
    start = (link_index / size) * size;
    if (start + size > total) return link_index;
    position = (link_index - start) / qm;
    return start + int'(perm[2*position +: 2]) * qm + (link_index - start) % qm;
  endfunction

  function automatic int qm_of(int qm_code);
    return 2 * (qm_code + 1);
  endfunction

  function automatic logic [31:0] sync_free(logic [31:0] word);
    if (word[31:20] == SYNC) word[20] = ~word[20];
    return word;
  endfunction

  function automatic logic [7:0] random_perm(int layers);
    int order [4];
    int pick;
    int swap;
    logic [7:0] perm;
    for (int position = 0; position < 4; position++) order[position] = position;
    for (int position = layers - 1; position > 0; position--) begin
      pick = $urandom_range(position, 0);
      swap = order[position];
      order[position] = order[pick];
      order[pick] = swap;
    end
    perm = '0;
    for (int position = 0; position < layers; position++) perm[2*position +: 2] = 2'(order[position]);
    return perm;
  endfunction

  function automatic bit passed(logic [13:0] now, logic [13:0] deadline);
    logic [13:0] difference;
    difference = now - deadline;
    return difference < 14'h2000;
  endfunction

  // ==========================================================================
  // One contributor's codeblock on one link
  // ==========================================================================
  class codeblock;
    int           uid;
    int           part;
    logic [3:0]   seq;
    logic [30:0]  c_init;
    logic [20:0]  offset;
    logic [2:0]   carrier;
    logic [7:0]   slot;
    logic [7:0]   cb_index;
    int           length;
    int           layers;
    int           qm_code;
    logic [7:0]   perm;
    logic [7:0]   weight;
    int           fault;
    int           fault_lane;
    int           reserved_bit;
    logic [7:0]   llr [];
    logic [127:0] column [];
    logic [255:0] weighted [];
    bit           computed;

    // lane sampling times
    real          t_h0;
    real          t_hdr;
    real          t_end;
    real          t_lane0_first;
    real          t_lane0_last;
    longint       hdr_edge;
    longint       end_edge;
    int           hdr_lanes;
    int           end_lanes;
    int           words_sampled;

    function new(int uid_in);
      uid = uid_in;
      fault = FAULT_NONE;
      fault_lane = 0;
      reserved_bit = -1;
      computed = 0;
      t_h0 = NEVER;
      t_hdr = NEVER;
      t_end = NEVER;
      t_lane0_first = NEVER;
      t_lane0_last = NEVER;
      hdr_edge = 0;
      end_edge = 0;
      hdr_lanes = 0;
      end_lanes = 0;
      words_sampled = 0;
    endfunction

    function logic [18:0] tag();
      return {carrier, slot, cb_index};
    endfunction

    function void random_data();
      logic [31:0] word;
      llr = new[16 * length];
      for (int index = 0; index < 4 * length; index++) begin
        word = sync_free($urandom());
        for (int byte_index = 0; byte_index < 4; byte_index++) llr[4*index + byte_index] = word[8*byte_index +: 8];
      end
    endfunction

    // sequence bits in codeword order
    function void sequence_bits(output bit bits []);
      logic [30:0] x1;
      logic [30:0] x2;
      bits = new[16 * length];
      x1 = jump(0, 31'd1, NC + offset);
      x2 = jump(1, c_init, NC + offset);
      for (int index = 0; index < 16 * length; index++) begin
        bits[index] = x1[0] ^ x2[0];
        x1 = step_x1(x1);
        x2 = step_x2(x2);
      end
    endfunction

    // link words
    function void build();
      logic [127:0] h0;
      logic [127:0] h1;
      logic [31:0]  word0;
      word0 = {SYNC, seq, 16'h0000};
      h0[31:0]   = word0 | {16'h0, c_init[15:0]};
      h0[63:32]  = word0 | {17'h0, c_init[30:16]};
      h0[95:64]  = word0 | {16'h0, offset[15:0]};
      h0[127:96] = word0 | {27'h0, offset[20:16]};
      h1[31:0]   = {slot, cb_index, 8'(length - 1), carrier, 5'h00};
      h1[63:32]  = {2'(layers - 1), 2'(qm_code), perm, weight, 12'h000};
      h1[95:64]  = 32'h0;
      h1[127:96] = 32'h0;
      case (fault)
        FAULT_SYNC:     h0[32*fault_lane + 20 +: 12] = h0[32*fault_lane + 20 +: 12] ^ 12'h001;
        FAULT_SEQ:      h0[32*fault_lane + 16 +: 4] = h0[32*fault_lane + 16 +: 4] - 4'd1;
        FAULT_RESERVED: begin
          if (reserved_bit < 0) h1[64] = 1'b1;
          else if (reserved_position(reserved_bit) < 128) h0[reserved_position(reserved_bit)] = 1'b1;
          else h1[reserved_position(reserved_bit) - 128] = 1'b1;
        end
        default: ;
      endcase
      h1[103:96] = header_crc(h0, h1);
      if (fault == FAULT_CHECK) h1[96] = ~h1[96];
      column = new[length + 2];
      column[0] = h0;
      column[1] = h1;
      for (int index = 0; index < length; index++)
        for (int value = 0; value < 16; value++)
          column[index + 2][8*value +: 8] = llr[16*index + value];
    endfunction

    // weighted values in codeword order, 16 per word
    function void compute();
      bit order_bits [];
      int total;
      int target;
      int value;
      if (computed) return;
      total = 16 * length;
      sequence_bits(order_bits);
      weighted = new[length];
      for (int index = 0; index < length; index++) weighted[index] = '0;
      for (int link_index = 0; link_index < total; link_index++) begin
        target = codeword_index(link_index, layers, qm_of(qm_code), perm, total);
        value = weigh(int'($signed(llr[link_index])), int'(weight), order_bits[target]);
        weighted[target / 16][16*(target % 16) +: 16] = 16'(value);
      end
      computed = 1;
    endfunction

    // fields from link columns, for vectors read from a file
    function void from_columns(logic [127:0] columns [], int first, int count);
      column = new[count];
      for (int index = 0; index < count; index++) column[index] = columns[first + index];
      seq      = column[0][19:16];
      c_init   = {column[0][46:32], column[0][15:0]};
      offset   = {column[0][100:96], column[0][79:64]};
      slot     = column[1][31:24];
      cb_index = column[1][23:16];
      length   = int'(column[1][15:8]) + 1;
      carrier  = column[1][7:5];
      layers   = int'(column[1][63:62]) + 1;
      qm_code  = int'(column[1][61:60]);
      perm     = column[1][59:52];
      weight   = column[1][51:44];
      llr = new[16 * length];
      for (int index = 0; index < length; index++)
        for (int value = 0; value < 16; value++)
          llr[16*index + value] = column[index + 2][8*value +: 8];
    endfunction
  endclass

  // ==========================================================================
  // Expected decoder output of one key
  // ==========================================================================
  class expectation;
    int           id;
    logic [18:0]  tag;
    int           length;
    int           gain;
    int           shift;
    logic [3:0]   carrier_mask;
    logic [13:0]  deadline;
    codeblock     contrib [4];
    int           base_mode [4];
    bit           loose;
    bit           late_ok;
    bit           golden;
    logic [191:0] golden_word [];

    // reception
    int           received;
    logic [3:0]   mask_seen;
    bit           in_prefix [4];
    bit           done;
    bit           cut;
    real          t_sop;
    longint       sop_edge;

    function new(int id_in);
      id = id_in;
      for (int part = 0; part < 4; part++) begin
        contrib[part] = null;
        base_mode[part] = CERTAIN;
        in_prefix[part] = 0;
      end
      loose = 0;
      late_ok = 0;
      golden = 0;
      received = 0;
      mask_seen = '0;
      done = 0;
      cut = 0;
      t_sop = 0.0;
      sop_edge = 0;
    endfunction
  endclass

endpackage
