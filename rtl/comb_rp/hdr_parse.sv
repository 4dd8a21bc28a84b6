// ----------------------------------------------------------------------------
// hdr_parse.sv : header check, decode and table request
// ----------------------------------------------------------------------------
module hdr_parse
  import comb_pkg::*;
#(
  parameter int FATE_BITS = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  // from deskew
  input  logic [LANES-1:0][31:0]    head_word,
  input  logic                      h0_read,
  input  logic                      h1_read,
  input  logic                      header_cancel,
  output logic                      header_free,
  output logic                      header_bad,
  output logic [LENGTH_BITS-1:0]    length_m1,

  // table request
  output logic                      hdr_req,
  output logic [CARRIER_BITS-1:0]   hdr_carrier,
  output logic [SLOT_BITS-1:0]      hdr_slot,
  output logic [INDEX_BITS-1:0]     hdr_cb_index,
  output logic [LENGTH_BITS-1:0]    hdr_length_m1,
  input  logic                      hdr_ack,
  input  logic                      hdr_accept,
  input  logic [3:0]                hdr_entry,

  // codeblock fates in op_pack
  input  logic [FATE_BITS-1:0]      fate_next,
  output logic                      fate_push,
  output logic                      fate_refused,
  output logic                      answer_valid,
  output logic [FATE_BITS-1:0]      answer_fate,
  output logic                      answer_accept,
  output logic [3:0]                answer_entry
);

  // --------------------------------------------------------------------------
  // CRC-8, polynomial 0x07, MSB first
  // --------------------------------------------------------------------------
  // The check covers the H1 words from lane 3 down, then the H0 words. The
  // code is linear, so each word's share is a fixed parity per check bit,
  // taken as the word is read and joined with the share of the initial value
  // in the check cycle. This keeps every XOR tree to 32 inputs.
  function automatic logic [7:0] crc_shift(input logic [7:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[7] ^ data_bit;
    return {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  // share of one word followed by `trailing` header bits
  function automatic logic [7:0] word_crc(input logic [7:0] crc, input logic [31:0] word, input int trailing);
    logic [7:0] state;
    state = crc;
    for (int i = 31; i >= 0; i--) begin
      state = crc_shift(state, word[i]);
    end
    for (int i = 0; i < trailing; i++) begin
      state = crc_shift(state, 1'b0);
    end
    return state;
  endfunction

  function automatic logic [7:0][31:0] word_masks(input int trailing);
    logic [7:0][31:0] masks;
    for (int b = 0; b < 32; b++) begin
      logic [7:0] share;
      share = word_crc(8'h00, 32'b1 << b, trailing);
      for (int k = 0; k < 8; k++) begin
        masks[k][b] = share[k];
      end
    end
    return masks;
  endfunction

  function automatic logic [7:0] parity(input logic [31:0] word, input logic [7:0][31:0] masks);
    logic [7:0] result;
    for (int k = 0; k < 8; k++) begin
      result[k] = ^(word & masks[k]);
    end
    return result;
  endfunction

  localparam logic [7:0] CRC_EMPTY = word_crc(8'(CRC_INIT), '0, 224);

  localparam logic [3:0][7:0][31:0] H0_MASKS = {word_masks(96), word_masks(64), word_masks(32), word_masks(0)};
  localparam logic [3:0][7:0][31:0] H1_MASKS = {word_masks(224), word_masks(192), word_masks(160), word_masks(128)};

  // --------------------------------------------------------------------------
  // H0: check part and reserved bits
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    EMPTY,
    HAVE_H0,
    CHECK,
    WAITING
  } holder_t;

  holder_t         holder;
  logic [3:0][7:0] crc_h0;
  logic            h0_ok;

  always_ff @(posedge clk) begin
    if (h0_read) begin
      for (int l = 0; l < 4; l++) begin
        crc_h0[l] <= parity(head_word[l], H0_MASKS[l]);
      end
      h0_ok <= ~head_word[1][15] && (head_word[3][15:5] == '0);
    end
  end

  // --------------------------------------------------------------------------
  // H1: check part, rules and fields
  // --------------------------------------------------------------------------
  logic [3:0][7:0]         crc_h1;
  logic [LANES-1:0][31:0]  checked_word;
  logic [7:0]              check;
  logic                    h1_ok;
  logic [CARRIER_BITS-1:0] carrier;
  logic [SLOT_BITS-1:0]    slot_number;
  logic [INDEX_BITS-1:0]   cb_index;

  logic [1:0] layers_m1;
  logic [7:0] perm;
  logic       perm_ok;

  // the check byte itself counts as zero
  assign checked_word = {head_word[3][31:8], 8'h00, head_word[2], head_word[1], head_word[0]};

  assign layers_m1 = head_word[1][31:30];
  assign perm      = head_word[1][27:20];

  // permutation rule
  always_comb begin
    logic [3:0] seen;
    seen    = '0;
    perm_ok = 1'b1;
    for (int j = 0; j < 4; j++) begin
      logic [1:0] layer;
      layer = perm[2*j +: 2];
      if (j <= int'(layers_m1)) begin
        if (layer > layers_m1 || seen[layer]) begin
          perm_ok = 1'b0;
        end
        seen[layer] = 1'b1;
      end else if (layer != 2'd0) begin
        perm_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (h1_read) begin
      for (int l = 0; l < 4; l++) begin
        crc_h1[l] <= parity(checked_word[l], H1_MASKS[l]);
      end
      check       <= head_word[3][7:0];
      h1_ok       <= perm_ok
                     && (head_word[0][4:0] == '0)
                     && (head_word[1][11:0] == '0)
                     && (head_word[2] == '0)
                     && (head_word[3][31:8] == '0);
      slot_number <= head_word[0][31:24];
      cb_index    <= head_word[0][23:16];
      length_m1   <= head_word[0][15:8];
      carrier     <= head_word[0][7:5];
    end
  end

  // --------------------------------------------------------------------------
  // Verdict and request
  // --------------------------------------------------------------------------
  // One checked header may wait here while the previous request is still
  // outstanding, so the deskew can go on reading the next codeblock.
  logic                 good;
  logic [FATE_BITS-1:0] waiting_fate;
  logic [FATE_BITS-1:0] request_fate;
  logic                 load_request;

  logic [7:0] crc;

  always_comb begin
    crc = CRC_EMPTY;
    for (int l = 0; l < 4; l++) begin
      crc = crc ^ crc_h0[l] ^ crc_h1[l];
    end
  end

  assign good         = (crc == check) && h0_ok && h1_ok;
  assign fate_push    = (holder == CHECK);
  assign fate_refused = ~good;
  assign header_free  = (holder == EMPTY);
  assign load_request = ~hdr_req && ((holder == CHECK && good) || holder == WAITING);

  always_ff @(posedge clk) begin
    if (rst) begin
      holder     <= EMPTY;
      header_bad <= 1'b0;
    end else begin
      header_bad <= (holder == CHECK) && !good;
      case (holder)
        EMPTY: begin
          if (h0_read) begin
            holder <= HAVE_H0;
          end
        end
        HAVE_H0: begin
          if (header_cancel) begin
            holder <= EMPTY;
          end else if (h1_read) begin
            holder <= CHECK;
          end
        end
        CHECK: begin
          holder <= (good && hdr_req) ? WAITING : EMPTY;
        end
        WAITING: begin
          if (!hdr_req) begin
            holder <= EMPTY;
          end
        end
        default: begin
          holder <= EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (holder == CHECK) begin
      waiting_fate <= fate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_req <= 1'b0;
    end else if (load_request) begin
      hdr_req <= 1'b1;
    end else if (hdr_ack) begin
      hdr_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_carrier   <= '0;
      hdr_slot      <= '0;
      hdr_cb_index  <= '0;
      hdr_length_m1 <= '0;
      request_fate  <= '0;
    end else if (load_request) begin
      hdr_carrier   <= carrier;
      hdr_slot      <= slot_number;
      hdr_cb_index  <= cb_index;
      hdr_length_m1 <= length_m1;
      request_fate  <= (holder == WAITING) ? waiting_fate : fate_next;
    end
  end

  // answers go straight to the fate queue
  assign answer_valid  = hdr_ack & hdr_req;
  assign answer_fate   = request_fate;
  assign answer_accept = hdr_accept;
  assign answer_entry  = hdr_entry;

endmodule
