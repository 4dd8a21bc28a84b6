// ----------------------------------------------------------------------------
// axi_slave.sv : AXI4-Lite slave, one transaction at a time
// ----------------------------------------------------------------------------
module axi_slave (
  input  logic        clk,
  input  logic        rst,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // register file
  output logic [9:0]  word_address,
  output logic        write_enable,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [31:0] read_data
);

  // one-hot state, each bit drives its own handshake port
  logic read_accept;
  logic read_respond;
  logic write_accept;
  logic write_respond;
  logic idle;
  logic start_read;
  logic start_write;

  // registers are 32-bit words, the byte offset is ignored
  logic unused_byte_offset;

  // ==========================================================================
  // Transaction control
  // ==========================================================================

  // A transaction starts from idle when its valids are seen; ready follows in
  // the next cycle. A read seen together with a write goes first, so it
  // returns the value from before the write.
  assign idle        = ~(read_accept | read_respond | write_accept | write_respond);
  assign start_read  = idle & s_axi_arvalid;
  assign start_write = idle & ~s_axi_arvalid & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_accept   <= 1'b0;
      read_respond  <= 1'b0;
      write_accept  <= 1'b0;
      write_respond <= 1'b0;
    end else begin
      read_accept   <= start_read;
      read_respond  <= read_accept | (read_respond & ~s_axi_rready);
      write_accept  <= start_write;
      write_respond <= write_accept | (write_respond & ~s_axi_bready);
    end
  end

  // The address is held stable by the master while its valid waits for
  // ready, so it is taken one cycle before the handshake.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_address <= '0;
    end else if (start_read) begin
      word_address <= s_axi_araddr[11:2];
    end else if (start_write) begin
      word_address <= s_axi_awaddr[11:2];
    end
  end

  assign unused_byte_offset = ^{s_axi_araddr[1:0], s_axi_awaddr[1:0]};

  // ==========================================================================
  // Register file access
  // ==========================================================================

  // the write takes effect at the handshake edge
  assign write_enable = write_accept;
  assign write_data   = s_axi_wdata;
  assign write_strobe = s_axi_wstrb;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rdata <= '0;
    end else if (read_accept) begin
      s_axi_rdata <= read_data;
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  assign s_axi_arready = read_accept;
  assign s_axi_rvalid  = read_respond;
  assign s_axi_awready = write_accept;
  assign s_axi_wready  = write_accept;
  assign s_axi_bvalid  = write_respond;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_bresp   = 2'b00;

endmodule
