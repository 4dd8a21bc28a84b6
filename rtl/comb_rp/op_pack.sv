// ----------------------------------------------------------------------------
// op_pack.sv : op FIFO and slot-ordered issue
// ----------------------------------------------------------------------------
module op_pack
  import comb_pkg::*;
#(
  parameter int DEPTH     = 8,
  parameter int FATE_BITS = 4
) (
  input  logic                              clk,
  input  logic                              rst,

  // weighted column
  input  logic                              in_valid,
  input  logic                              in_abort,
  input  logic                              in_last,
  input  logic [INDEX_BITS-1:0]             in_index,
  input  logic [W-1:0][WEIGHTED_BITS-1:0]   in_value,

  // codeblock fates
  output logic [FATE_BITS-1:0]              fate_next,
  input  logic                              fate_push,
  input  logic                              fate_refused,
  input  logic                              answer_valid,
  input  logic [FATE_BITS-1:0]              answer_fate,
  input  logic                              answer_accept,
  input  logic [3:0]                        answer_entry,

  // deskew credit
  output logic                              credit_return,

  // crossbar port
  input  logic [1:0]                        op_slot,
  output logic                              op_valid,
  output logic [3:0]                        op_entry,
  output logic [INDEX_BITS-1:0]             op_index,
  output logic                              op_last,
  output logic                              op_abort,
  output logic [OP_DATA_BITS-1:0]           op_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int FATES        = 2 ** FATE_BITS;
  localparam int GAP_CYCLES   = 4;

  // --------------------------------------------------------------------------
  // Op FIFO
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                              abort_marker;
    logic                              last;
    logic [INDEX_BITS-1:0]             index;
    logic [W-1:0][WEIGHTED_BITS-1:0]   value;
  } item_t;

  item_t                   storage [DEPTH];
  item_t                   head;
  logic [ADDRESS_BITS:0]   write_pointer;
  logic [ADDRESS_BITS:0]   read_pointer;
  logic                    present;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      storage[write_pointer[ADDRESS_BITS-1:0]] <= '{abort_marker: in_abort, last: in_last,
                                                     index: in_index, value: in_value};
    end
  end

  assign head    = storage[read_pointer[ADDRESS_BITS-1:0]];
  assign present = (write_pointer != read_pointer);

  // --------------------------------------------------------------------------
  // Fate queue
  // --------------------------------------------------------------------------
  // One entry per codeblock whose H1 was read, in link order. A request
  // fills its entry when the answer comes back.
  logic [FATES-1:0]        resolved;
  logic [FATES-1:0]        accepted;
  logic [3:0]              entry    [FATES];
  logic [FATE_BITS-1:0]    fate_write;
  logic [FATE_BITS-1:0]    fate_read;

  assign fate_next = fate_write;

  always_ff @(posedge clk) begin
    if (fate_push) begin
      resolved[fate_write] <= fate_refused;
      accepted[fate_write] <= 1'b0;
    end
    if (answer_valid) begin
      resolved[answer_fate] <= 1'b1;
      accepted[answer_fate] <= answer_accept;
      entry[answer_fate]    <= answer_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic [2:0] gap;
  logic       ready;
  logic       keep;
  logic       discard;
  logic       send_abort;
  logic       send_data;
  logic       take;

  assign ready      = present & resolved[fate_read];
  assign keep       = accepted[fate_read];
  assign discard    = ready & ~keep;
  assign send_abort = ready & keep & head.abort_marker & (gap == '0);
  assign send_data  = ready & keep & ~head.abort_marker & (gap == '0) & (op_slot == head.index[1:0]);
  assign take       = discard | send_abort | send_data;

  assign credit_return = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fate_write    <= '0;
      fate_read     <= '0;
      gap           <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (fate_push) begin
        fate_write <= fate_write + 1'b1;
      end
      if (take && (head.last || head.abort_marker)) begin
        fate_read <= fate_read + 1'b1;
      end

      // one slot rotation without ops between codeblocks
      if (send_abort || (send_data && head.last)) begin
        gap <= 3'(GAP_CYCLES);
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid  <= 1'b0;
      op_abort  <= 1'b0;
      op_last   <= 1'b0;
      op_entry  <= '0;
      op_index  <= '0;
      op_data   <= '0;
    end else begin
      op_valid  <= send_data | send_abort;
      op_abort  <= send_abort;
      op_last   <= send_data & head.last;
      if (send_data || send_abort) begin
        op_entry <= entry[fate_read];
        op_index <= send_data ? head.index : '0;
      end
      if (send_data) begin
        for (int v = 0; v < W; v++) begin
          op_data[SUM_BITS*v +: SUM_BITS] <= SUM_BITS'($signed(head.value[v]));
        end
      end
    end
  end

endmodule
