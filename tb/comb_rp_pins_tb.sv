// ----------------------------------------------------------------------------
// comb_rp_pins_tb.sv : partition testbench at the comb_rp pins
// ----------------------------------------------------------------------------
`timescale 1ns/1fs

module comb_rp_pins_tb;

  import comb_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam real LANE_PERIOD  = 1.279872;
  localparam real SCAN_PERIOD  = 5.0;
  localparam int  IDLE_COLUMNS = 10;
  localparam int  CODEBLOCKS   = 6;
  localparam int  ACK_DELAY    = 2;
  localparam real WATCHDOG_NS  = 20000.0;

  string  test_name;
  bit     scan_run    = 0;
  real    core_period = 0.678168;
  int     seed        = 1;
  int     errors      = 0;
  bit     clocks_go   = 0;
  bit     checking    = 0;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         cfg_enable;

  logic [3:0]   lane_clk;
  logic [3:0]   lane_rst_n;
  logic [3:0]   lane_valid;
  logic [31:0]  lane_data [4];

  logic         hdr_req;
  logic [2:0]   hdr_carrier;
  logic [7:0]   hdr_slot;
  logic [7:0]   hdr_cb_index;
  logic [7:0]   hdr_length_m1;
  logic         hdr_ack;
  logic         hdr_accept;
  logic [3:0]   hdr_entry;

  logic         op_valid;
  logic [3:0]   op_entry;
  logic [7:0]   op_index;
  logic         op_last;
  logic         op_abort;
  logic [255:0] op_data;
  logic [1:0]   op_slot;

  logic         evt_overflow;
  logic         evt_realign;
  logic         evt_hdr_bad;
  logic         evt_abort;

  comb_rp dut (
    .lane0_clk     (lane_clk[0]),
    .lane1_clk     (lane_clk[1]),
    .lane2_clk     (lane_clk[2]),
    .lane3_clk     (lane_clk[3]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane0_valid   (lane_valid[0]),
    .lane1_valid   (lane_valid[1]),
    .lane2_valid   (lane_valid[2]),
    .lane3_valid   (lane_valid[3]),
    .lane0_data    (lane_data[0]),
    .lane1_data    (lane_data[1]),
    .lane2_data    (lane_data[2]),
    .lane3_data    (lane_data[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hdr_req       (hdr_req),
    .hdr_carrier   (hdr_carrier),
    .hdr_slot      (hdr_slot),
    .hdr_cb_index  (hdr_cb_index),
    .hdr_length_m1 (hdr_length_m1),
    .hdr_ack       (hdr_ack),
    .hdr_accept    (hdr_accept),
    .hdr_entry     (hdr_entry),
    .op_valid      (op_valid),
    .op_entry      (op_entry),
    .op_index      (op_index),
    .op_last       (op_last),
    .op_abort      (op_abort),
    .op_data       (op_data),
    .op_slot       (op_slot),
    .evt_overflow  (evt_overflow),
    .evt_realign   (evt_realign),
    .evt_hdr_bad   (evt_hdr_bad),
    .evt_abort     (evt_abort),
    .cfg_enable    (cfg_enable),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Every clock pin runs at its own rate in both runs. The bench works on
  // core_clk and the lane clocks in func, and on scan_clk alone in the scan
  // run, where the partition must ignore its functional clock pins.
  logic       bench_clk;
  logic [3:0] link_clk;

  assign bench_clk = scan_run ? scan_clk : core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_link_clock
    assign link_clk[lane] = scan_run ? scan_clk : lane_clk[lane];
  end

  initial begin
    core_clk = 1'b0;
    wait (clocks_go);
    #0.213;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    scan_clk = 1'b0;
    wait (clocks_go);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      lane_clk[lane] = 1'b0;
      wait (clocks_go);
      #(0.1 + 0.27 * lane);
      forever #(LANE_PERIOD / 2.0) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // ==========================================================================
  // Lane transmitters
  // ==========================================================================
  logic [32:0] lane_queue [4][$];
  logic [3:0]  link_seq = '0;
  int          next_uid = 1;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(negedge link_clk[lane]) begin
      logic [32:0] word;
      word = (lane_queue[lane].size() > 0) ? lane_queue[lane].pop_front() : 33'h0;
      lane_valid[lane] = word[32];
      lane_data[lane]  = word[31:0];
    end
  end

  function automatic bit links_idle();
    for (int lane = 0; lane < 4; lane++)
      if (lane_queue[lane].size() > 0) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Expectations
  // ==========================================================================
  codeblock   header_queue [$];
  codeblock   op_queue     [$];
  bit         accept_of    [int];
  logic [3:0] entry_of     [int];

  function automatic codeblock make_codeblock(int length, bit accept);
    codeblock cb;
    cb = new(next_uid);
    next_uid++;
    cb.seq      = link_seq;
    link_seq    = link_seq + 4'd1;
    cb.c_init   = 31'($urandom());
    cb.offset   = 21'($urandom());
    cb.carrier  = 3'($urandom());
    cb.slot     = 8'($urandom_range(8'hB4, 0));
    cb.cb_index = 8'($urandom());
    cb.length   = length;
    cb.layers   = $urandom_range(4, 1);
    cb.qm_code  = $urandom_range(3, 0);
    cb.perm     = random_perm(cb.layers);
    cb.weight   = 8'($urandom());
    cb.random_data();
    cb.build();
    cb.compute();
    accept_of[cb.uid] = accept;
    entry_of[cb.uid]  = 4'(cb.uid);
    return cb;
  endfunction

  task automatic send(codeblock cb);
    header_queue.push_back(cb);
    for (int column = 0; column < cb.length + 2; column++)
      for (int lane = 0; lane < 4; lane++)
        lane_queue[lane].push_back({1'b1, cb.column[column][32*lane +: 32]});
    for (int column = 0; column < IDLE_COLUMNS; column++)
      for (int lane = 0; lane < 4; lane++)
        lane_queue[lane].push_back(33'h0);
  endtask

  // ==========================================================================
  // Core-side agent
  // ==========================================================================
  // Inputs change at the falling edge of the bench clock. Outputs read there
  // hold what the last rising edge registered.
  longint     cycle          = 0;
  logic [1:0] slot_count     = '0;
  int         ack_wait       = -1;
  bit         ack_given      = 0;
  bit         hold_answers   = 0;
  int         op_next        = 0;
  longint     last_end_cycle = -100;
  int         ops_seen       = 0;
  int         headers_seen   = 0;

  always @(negedge bench_clk) begin
    if (clocks_go) begin
      cycle++;
      if (checking) begin
        check_events();
        check_header();
        check_op();
      end
      slot_count = slot_count + 2'd1;
      op_slot    = slot_count;
    end
  end

  function automatic void check_events();
    if (evt_overflow || evt_realign || evt_hdr_bad || evt_abort)
      fail($sformatf("event pulse in clean traffic (overflow %b realign %b hdr_bad %b abort %b)",
                     evt_overflow, evt_realign, evt_hdr_bad, evt_abort));
  endfunction

  function automatic void check_header();
    codeblock cb;

    // answer pulse of one cycle
    if (ack_given) begin
      ack_given  = 0;
      hdr_ack    = 1'b0;
      hdr_accept = 1'b0;
      hdr_entry  = '0;
      if (hdr_req) fail("hdr_req still high in the cycle after hdr_ack");
      return;
    end
    if (!hdr_req) begin
      if (ack_wait >= 0) fail("hdr_req fell before hdr_ack");
      ack_wait = -1;
      return;
    end

    // request fields, held until the answer
    if (header_queue.size() == 0) begin
      fail("hdr_req with no header sent");
      return;
    end
    cb = header_queue[0];
    if (hdr_carrier !== cb.carrier || hdr_slot !== cb.slot || hdr_cb_index !== cb.cb_index
        || hdr_length_m1 !== 8'(cb.length - 1))
      fail($sformatf("header fields %0d/%02h/%02h/%0d, expected %0d/%02h/%02h/%0d",
                     hdr_carrier, hdr_slot, hdr_cb_index, hdr_length_m1,
                     cb.carrier, cb.slot, cb.cb_index, cb.length - 1));
    if (hold_answers) return;

    // served in slot 0, answered ACK_DELAY cycles later
    if (ack_wait < 0) begin
      if (slot_count == 2'd0) ack_wait = ACK_DELAY;
      return;
    end
    if (ack_wait > 0) begin
      ack_wait--;
      if (ack_wait > 0) return;
    end
    hdr_ack    = 1'b1;
    hdr_accept = accept_of[cb.uid];
    hdr_entry  = entry_of[cb.uid];
    ack_given  = 1;
    ack_wait   = -1;
    headers_seen++;
    void'(header_queue.pop_front());
    if (accept_of[cb.uid]) op_queue.push_back(cb);
  endfunction

  function automatic void check_op();
    codeblock cb;
    if (!op_valid) return;
    if (op_abort) begin
      fail($sformatf("abort marker for entry %0d in clean traffic", op_entry));
      return;
    end
    if (op_queue.size() == 0) begin
      fail($sformatf("op %0d with no accepted codeblock open", op_index));
      return;
    end
    cb = op_queue[0];
    if (op_next == 0 && cycle - last_end_cycle <= 4)
      fail($sformatf("op 0 of entry %0d only %0d cycles after the last op", op_entry, cycle - last_end_cycle));
    if (slot_count !== op_index[1:0])
      fail($sformatf("op %0d registered with op_slot %0d", op_index, slot_count));
    if (op_entry !== entry_of[cb.uid] || op_index !== 8'(op_next) || op_last !== (op_next == cb.length - 1))
      fail($sformatf("op entry %0d index %0d last %b, expected %0d %0d %b", op_entry, op_index, op_last,
                     entry_of[cb.uid], op_next, op_next == cb.length - 1));
    for (int value = 0; value < 16; value++) begin
      if (op_data[16*value +: 16] !== cb.weighted[op_next][16*value +: 16]) begin
        fail($sformatf("entry %0d op %0d value %0d is %0d, expected %0d", op_entry, op_next, value,
                       $signed(op_data[16*value +: 16]), $signed(cb.weighted[op_next][16*value +: 16])));
        break;
      end
    end
    ops_seen++;
    op_next++;
    if (op_next == cb.length) begin
      op_next = 0;
      last_end_cycle = cycle;
      void'(op_queue.pop_front());
    end
  endfunction

  task automatic bench_cycles(int count);
    repeat (count) @(negedge bench_clk);
  endtask

  task automatic wait_drained();
    int limit;
    limit = 0;
    while ((!links_idle() || header_queue.size() > 0 || op_queue.size() > 0) && limit < 1500) begin
      bench_cycles(1);
      limit++;
    end
    if (limit >= 1500)
      fail($sformatf("traffic stuck: %0d headers and %0d codeblocks still expected",
                     header_queue.size(), op_queue.size()));
    bench_cycles(20);
  endtask

  // ==========================================================================
  // Shift-mode clock check
  // ==========================================================================
  // In the scan run every comb_rp output is a register on scan_clk, so it may
  // change only at a rising edge of scan_clk. The outputs are taken 1 ns after
  // that edge and compared at every edge of the free-running functional clocks
  // until the next one.
  localparam int WATCHED_BITS = 1 + 3 + 8 + 8 + 8 + 1 + 4 + 8 + 1 + 1 + 256 + 4 + 8;

  logic [WATCHED_BITS-1:0] watched;
  logic [WATCHED_BITS-1:0] taken;
  bit                      taken_valid = 0;
  bit                      clock_fault = 0;

  assign watched = {hdr_req, hdr_carrier, hdr_slot, hdr_cb_index, hdr_length_m1,
                    op_valid, op_entry, op_index, op_last, op_abort, op_data,
                    evt_overflow, evt_realign, evt_hdr_bad, evt_abort, scan_out};

  always @(posedge scan_clk) begin
    taken_valid = 0;
    #1.0;
    taken = watched;
    taken_valid = 1;
  end

  always @(core_clk or lane_clk) begin
    if (scan_run && checking && taken_valid && !clock_fault && watched !== taken) begin
      clock_fault = 1;
      fail("an output changed between scan_clk edges, on a functional clock edge");
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic start_up();
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    cfg_enable = 1'b0;
    clocks_go  = 1;
    bench_cycles(16);
    checking   = 1;
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    bench_cycles(2);
    cfg_enable = 1'b1;
    bench_cycles(40);
  endtask

  task automatic traffic(int count);
    for (int number = 0; number < count; number++)
      send(make_codeblock($urandom_range(24, 1), number % 4 != 2));
    wait_drained();
  endtask

  // A header waits unanswered, so hdr_req is high when core_rst_n falls.
  // In shift the pin drives the reset, which clears hdr_req at the first
  // rising edge. In func the synchronizer may take two edges more.
  task automatic core_reset_check();
    int edges;
    hold_answers = 1;
    send(make_codeblock(6, 1));
    while (!hdr_req || !links_idle()) bench_cycles(1);
    bench_cycles(4);

    core_rst_n = 1'b0;
    edges = 0;
    do begin
      bench_cycles(1);
      edges++;
    end while (hdr_req && edges < 8);
    if (scan_run ? edges != 1 : edges > 3)
      fail($sformatf("hdr_req cleared %0d edges after core_rst_n fell", edges));
    else
      note($sformatf("hdr_req cleared %0d edges after core_rst_n fell", edges));
    bench_cycles(4);
    core_rst_n = 1'b1;
    header_queue.delete();
    op_queue.delete();
    op_next = 0;
    ack_wait = -1;
    hold_answers = 0;
    bench_cycles(40);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "func";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    scan_run = (test_name == "scan");
    void'($urandom(seed));
    gold_init();

    link_seq = 4'($urandom());

    scan_mode  = scan_run;
    scan_en    = 1'b0;
    scan_in    = '0;
    hdr_ack    = 1'b0;
    hdr_accept = 1'b0;
    hdr_entry  = '0;
    op_slot    = '0;
    lane_valid = '0;
    for (int lane = 0; lane < 4; lane++) lane_data[lane] = '0;

    $display("run %s, seed %0d, core_clk %0.6f ns%s", test_name, seed, core_period,
             scan_run ? ", shift on scan_clk" : "");
    if (test_name != "func" && test_name != "scan") begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end

    start_up();
    traffic(CODEBLOCKS);
    core_reset_check();
    traffic(3);
    note($sformatf("%0d headers answered, %0d ops checked in %0d bench cycles", headers_seen, ops_seen, cycle));
    if (ops_seen == 0) fail("no op checked");
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_go);
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

endmodule
