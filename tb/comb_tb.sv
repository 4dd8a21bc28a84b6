// ----------------------------------------------------------------------------
// comb_tb.sv : self-checking testbench of comb_top
// ----------------------------------------------------------------------------
`timescale 1ns/1fs

module comb_tb;

  import comb_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam real LANE_PERIOD  = 1.28;
  localparam real PRE_NS       = 80.0;
  localparam real POST_NS      = 150.0;
  localparam int  DECODER_DEPTH = 16;
  localparam int  BURST_TRIES   = 12;
  localparam int  DUP_CLOSE_CYCLES = 24;
  localparam int  OVERFLOW_TRIES = 10;

  localparam int KIND_H0   = 1;
  localparam int KIND_H1   = 2;
  localparam int KIND_DATA = 3;
  localparam int KIND_LAST = 4;

  string  test_name;
  real    core_period;
  real    core_half;
  real    free_half;
  int     seed;
  real    watchdog_ns;
  int     errors = 0;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  logic         lane_clk   [16];
  logic         lane_rst_n [16];
  logic         lane_valid [16];
  logic [31:0]  lane_data  [16];

  logic         dec_valid;
  logic [127:0] dec_data;
  logic         dec_sop;
  logic         dec_eop;
  logic [18:0]  dec_tag;
  logic [3:0]   dec_mask;
  logic         dec_link_up;
  logic         dec_credit;

  logic         ft_strobe;
  logic [13:0]  ft_time;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // ==========================================================================
  // Clock pins
  // ==========================================================================
  // The scan run runs the design and the bench from scan_clk, so lanes and
  // core share one clock there. The functional clock pins keep toggling at
  // their own rates, and every clock root must ignore them in shift.
  bit           scan_run = 0;
  logic         core_clk_pin;
  logic         cfg_clk_pin;
  logic         scan_clk_pin;
  logic         lane_clk_pin [16];
  logic         lane_tx_clk  [16];
  logic         free_core_clk;
  logic         free_cfg_clk;

  assign core_clk_pin = scan_run ? free_core_clk : core_clk;
  assign cfg_clk_pin  = scan_run ? free_cfg_clk : cfg_clk;
  assign scan_clk_pin = scan_run ? core_clk : scan_clk;

  for (genvar n = 0; n < 16; n++) begin : g_lane_pin
    assign lane_clk_pin[n] = lane_clk[n];
    assign lane_tx_clk[n]  = scan_run ? core_clk : lane_clk[n];
  end

  comb_top dut (
    .core_clk      (core_clk_pin),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk_pin),
    .cfg_rst_n     (cfg_rst_n),
    .lane0_clk   (lane_clk_pin[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_valid (lane_valid[0]),
    .lane0_data  (lane_data[0]),
    .lane1_clk   (lane_clk_pin[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_valid (lane_valid[1]),
    .lane1_data  (lane_data[1]),
    .lane2_clk   (lane_clk_pin[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_valid (lane_valid[2]),
    .lane2_data  (lane_data[2]),
    .lane3_clk   (lane_clk_pin[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_valid (lane_valid[3]),
    .lane3_data  (lane_data[3]),
    .lane4_clk   (lane_clk_pin[4]),
    .lane4_rst_n (lane_rst_n[4]),
    .lane4_valid (lane_valid[4]),
    .lane4_data  (lane_data[4]),
    .lane5_clk   (lane_clk_pin[5]),
    .lane5_rst_n (lane_rst_n[5]),
    .lane5_valid (lane_valid[5]),
    .lane5_data  (lane_data[5]),
    .lane6_clk   (lane_clk_pin[6]),
    .lane6_rst_n (lane_rst_n[6]),
    .lane6_valid (lane_valid[6]),
    .lane6_data  (lane_data[6]),
    .lane7_clk   (lane_clk_pin[7]),
    .lane7_rst_n (lane_rst_n[7]),
    .lane7_valid (lane_valid[7]),
    .lane7_data  (lane_data[7]),
    .lane8_clk   (lane_clk_pin[8]),
    .lane8_rst_n (lane_rst_n[8]),
    .lane8_valid (lane_valid[8]),
    .lane8_data  (lane_data[8]),
    .lane9_clk   (lane_clk_pin[9]),
    .lane9_rst_n (lane_rst_n[9]),
    .lane9_valid (lane_valid[9]),
    .lane9_data  (lane_data[9]),
    .lane10_clk   (lane_clk_pin[10]),
    .lane10_rst_n (lane_rst_n[10]),
    .lane10_valid (lane_valid[10]),
    .lane10_data  (lane_data[10]),
    .lane11_clk   (lane_clk_pin[11]),
    .lane11_rst_n (lane_rst_n[11]),
    .lane11_valid (lane_valid[11]),
    .lane11_data  (lane_data[11]),
    .lane12_clk   (lane_clk_pin[12]),
    .lane12_rst_n (lane_rst_n[12]),
    .lane12_valid (lane_valid[12]),
    .lane12_data  (lane_data[12]),
    .lane13_clk   (lane_clk_pin[13]),
    .lane13_rst_n (lane_rst_n[13]),
    .lane13_valid (lane_valid[13]),
    .lane13_data  (lane_data[13]),
    .lane14_clk   (lane_clk_pin[14]),
    .lane14_rst_n (lane_rst_n[14]),
    .lane14_valid (lane_valid[14]),
    .lane14_data  (lane_data[14]),
    .lane15_clk   (lane_clk_pin[15]),
    .lane15_rst_n (lane_rst_n[15]),
    .lane15_valid (lane_valid[15]),
    .lane15_data  (lane_data[15]),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_sop       (dec_sop),
    .dec_eop       (dec_eop),
    .dec_tag       (dec_tag),
    .dec_mask      (dec_mask),
    .dec_link_up   (dec_link_up),
    .dec_credit    (dec_credit),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .ft_strobe     (ft_strobe),
    .ft_time       (ft_time),
    .scan_clk      (scan_clk_pin),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit     clocks_go = 0;
  bit     core_pause = 0;
  longint core_edges;
  real    core_edge_t;
  real    lane_half  [16];
  real    lane_phase [16];
  real    lane_nudge [16];

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_edges = 0;
    core_edge_t = 0.0;
    wait (clocks_go);
    forever begin
      #(core_half);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      core_edges++;
      core_edge_t = $realtime;
      #(core_half);
      core_clk = 1'b0;
      if (core_pause) wait (!core_pause);
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (clocks_go);
    forever #2.5 scan_clk = ~scan_clk;
  end

  // functional core and cfg pins of the scan run, with edges away from scan_clk's
  initial begin
    free_core_clk = 1'b0;
    free_cfg_clk = 1'b0;
    wait (clocks_go);
    if (scan_run) begin
      #0.213;
      forever begin
        #(free_half);
        free_core_clk = ~free_core_clk;
        if (free_core_clk) free_cfg_clk = ~free_cfg_clk;
      end
    end
  end

  function automatic void set_lane_ppm(int lane, real ppm);
    lane_half[lane] = LANE_PERIOD / (1.0 + ppm * 1.0e-6) / 2.0;
  endfunction

  // first core edge that can capture a lane write made now
  function automatic longint next_core_edge();
    real now;
    now = $realtime;
    if (now - core_edge_t < 1.0e-7) return core_edges + 1;
    if (core_edge_t + core_period - now < 1.0e-7) return core_edges + 2;
    return core_edges + 1;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Lane transmitters
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic [23:0] uid;
    logic [3:0]  kind;
  } lane_word_t;

  lane_word_t  lane_queue [16][$];
  lane_word_t  lane_now   [16];
  int          lane_skew  [16];
  logic [3:0]  link_seq   [4];

  codeblock    cb_table [int];
  int          next_uid;

  for (genvar n = 0; n < 16; n++) begin : g_lane
    initial begin
      lane_clk[n] = 1'b0;
      wait (clocks_go);
      #(lane_phase[n]);
      forever begin
        #(lane_half[n] + lane_nudge[n]);
        lane_nudge[n] = 0.0;
        lane_clk[n] = ~lane_clk[n];
      end
    end

    always @(posedge lane_tx_clk[n]) begin
      lane_word_t next;
      if (lane_now[n].uid != 0) note_sample(n, lane_now[n]);
      if (lane_queue[n].size() != 0) next = lane_queue[n].pop_front();
      else next = '0;
      lane_now[n] = next;
      lane_valid[n] <= next.valid;
      lane_data[n] <= next.data;
    end
  end

  function automatic void note_sample(int lane, lane_word_t word);
    codeblock cb;
    longint   edge_index;
    if (!cb_table.exists(int'(word.uid))) return;
    cb = cb_table[int'(word.uid)];
    cb.words_sampled++;
    case (int'(word.kind))
      KIND_H0: begin
        if ($realtime < cb.t_h0) cb.t_h0 = $realtime;
        if (lane % 4 == 0) cb.t_lane0_first = $realtime;
      end
      KIND_H1: begin
        cb.hdr_lanes++;
        edge_index = next_core_edge();
        if (edge_index > cb.hdr_edge) cb.hdr_edge = edge_index;
        if (cb.hdr_lanes == 4) cb.t_hdr = $realtime;
      end
      KIND_LAST: begin
        cb.end_lanes++;
        edge_index = next_core_edge();
        if (edge_index > cb.end_edge) cb.end_edge = edge_index;
        if (cb.end_lanes == 4) cb.t_end = $realtime;
        if (lane % 4 == 0) cb.t_lane0_last = $realtime;
      end
      default: ;
    endcase
  endfunction

  function automatic int queue_words(int part);
    int most;
    most = 0;
    for (int lane = 4 * part; lane < 4 * part + 4; lane++)
      if (lane_queue[lane].size() > most) most = lane_queue[lane].size();
    return most;
  endfunction

  // place of a codeblock's H0 word in a lane's queue
  function automatic int queue_place(int lane, int uid);
    foreach (lane_queue[lane][place])
      if (lane_queue[lane][place].uid == 24'(uid) && lane_queue[lane][place].kind == 4'(KIND_H0)) return place;
    return -1;
  endfunction

  function automatic bit links_idle();
    for (int lane = 0; lane < 16; lane++)
      if (lane_queue[lane].size() != 0 || lane_now[lane].valid) return 0;
    return 1;
  endfunction

  // Pads each lane so that the next column starts its skew after the others.
  function automatic void align_lanes(int part);
    int base;
    int lane;
    base = 0;
    for (int k = 0; k < 4; k++) begin
      lane = 4 * part + k;
      if (lane_queue[lane].size() - lane_skew[lane] > base) base = lane_queue[lane].size() - lane_skew[lane];
    end
    for (int k = 0; k < 4; k++) begin
      lane = 4 * part + k;
      while (lane_queue[lane].size() < base + lane_skew[lane]) lane_queue[lane].push_back('0);
    end
  endfunction

  function automatic void push_idle(int part, int columns);
    for (int count = 0; count < columns; count++)
      for (int k = 0; k < 4; k++) lane_queue[4 * part + k].push_back('0);
  endfunction

  // idle columns that a codeblock of this length needs before the next header
  function automatic int idle_after(int length);
    case (length)
      1, 2:    return 3;
      3, 4:    return 2;
      5, 6, 7: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic void push_filler(int lane, int count);
    lane_word_t word;
    word = '0;
    word.valid = 1'b1;
    for (int number = 0; number < count; number++) begin
      word.data = sync_free($urandom());
      lane_queue[lane].push_back(word);
    end
  endfunction

  function automatic void send(codeblock cb, int idle_before = 0, int idle_after = 0, bit rebuild = 1);
    int         part;
    lane_word_t word;
    part = cb.part;
    if (rebuild) begin
      cb.seq = link_seq[part];
      cb.build();
    end
    link_seq[part] = cb.seq + 4'd1;
    cb_table[cb.uid] = cb;
    align_lanes(part);
    push_idle(part, idle_before);
    for (int index = 0; index < cb.column.size(); index++) begin
      for (int k = 0; k < 4; k++) begin
        word.valid = 1'b1;
        word.data = cb.column[index][32*k +: 32];
        word.uid = 24'(cb.uid);
        word.kind = index == 0 ? 4'(KIND_H0) : index == 1 ? 4'(KIND_H1) :
                    index == cb.column.size() - 1 ? 4'(KIND_LAST) : 4'(KIND_DATA);
        lane_queue[4 * part + k].push_back(word);
      end
    end
    push_idle(part, idle_after);
  endfunction

  // ==========================================================================
  // Settings model and keys
  // ==========================================================================
  logic [31:0] ctrl_reg;
  logic [31:0] carrier_reg [8];
  logic [13:0] ft_now;
  bit          ft_load_pending = 0;
  bit          ft_running = 0;
  logic [13:0] ft_load_value;
  bit          key_used  [8];
  logic [7:0]  key_slot  [8];
  logic [7:0]  key_index [8];

  function automatic logic [3:0] mask_of(int carrier);
    return carrier_reg[carrier][31] ? carrier_reg[carrier][3:0] : 4'b0000;
  endfunction

  function automatic logic [13:0] deadline_of(int carrier, logic [7:0] slot);
    return 14'({slot, 6'd0}) + 14'(carrier_reg[carrier][15:4]);
  endfunction

  function automatic void ft_load(logic [13:0] value);
    ft_now = value;
    ft_load_value = value;
    ft_load_pending = 1;
  endfunction

  function automatic void next_key(int carrier, output logic [7:0] slot, output logic [7:0] index);
    logic [7:0] want;
    logic [7:0] ahead;
    want = ft_now[13:6];
    ahead = want - key_slot[carrier];
    if (!key_used[carrier] || (ahead != 0 && ahead < 8'h80)) begin
      slot = want;
      index = 8'd0;
    end else begin
      slot = key_slot[carrier];
      index = key_index[carrier] + 8'd1;
      if (index == 8'd0) slot = slot + 8'd1;
    end
    // H1 lane 0 would read as a sync word
    if (slot == 8'hB5 && index[7:4] == 4'hE) index = 8'hF0;
    key_used[carrier] = 1;
    key_slot[carrier] = slot;
    key_index[carrier] = index;
  endfunction

  // ==========================================================================
  // Expectations
  // ==========================================================================
  expectation expect_list [$];
  expectation active;
  int         next_expectation;
  bit         cfg_window_open;
  real        window_t0    [4][$];
  real        window_t1    [4][$];
  real        window_post  [4][$];
  bit         window_whole [4][$];

  // outputs since the counters were last cleared
  longint     words_received;
  longint     words_counted;
  int         outputs_counted;
  int         outputs_complete;

  function automatic int random_offset();
    case ($urandom_range(3, 0))
      0: return $urandom_range(63, 0);
      1: return (1 << 21) - 1 - $urandom_range(4095, 0);
      default: return $urandom_range((1 << 21) - 1, 0);
    endcase
  endfunction

  function automatic codeblock new_codeblock(int part, int carrier, logic [7:0] slot, logic [7:0] index, int length,
                                             logic [30:0] c_init, logic [20:0] offset, int layers, int qm_code);
    codeblock cb;
    cb = new(next_uid);
    next_uid++;
    cb.part = part;
    cb.carrier = 3'(carrier);
    cb.slot = slot;
    cb.cb_index = index;
    cb.length = length;
    cb.c_init = c_init;
    cb.offset = offset;
    cb.layers = layers;
    cb.qm_code = qm_code;
    cb.perm = random_perm(layers);
    cb.weight = 8'($urandom());
    cb.random_data();
    cb_table[cb.uid] = cb;
    return cb;
  endfunction

  function automatic expectation new_expectation(int carrier, logic [7:0] slot, logic [7:0] index, int length);
    expectation e;
    e = new(next_expectation);
    next_expectation++;
    e.tag = {3'(carrier), slot, index};
    e.length = length;
    e.gain = int'(carrier_reg[carrier][23:16]);
    e.shift = int'(carrier_reg[carrier][27:24]);
    e.carrier_mask = mask_of(carrier);
    e.deadline = deadline_of(carrier, slot);
    if (cfg_window_open) begin
      e.loose = 1;
      e.late_ok = 1;
      e.carrier_mask = 4'b1111;
      for (int part = 0; part < 4; part++) e.base_mode[part] = OPTIONAL;
    end
    expect_list.push_back(e);
    return e;
  endfunction

  // One key with a codeblock from each partition in parts; those outside the carrier's mask are made but not expected.
  function automatic expectation make_key(int carrier, int length, logic [3:0] parts);
    expectation  e;
    logic [7:0]  slot;
    logic [7:0]  index;
    logic [30:0] c_init;
    logic [20:0] offset;
    int          layers;
    int          qm_code;
    next_key(carrier, slot, index);
    c_init = 31'($urandom());
    offset = 21'(random_offset());
    layers = $urandom_range(4, 1);
    qm_code = $urandom_range(3, 0);
    e = new_expectation(carrier, slot, index, length);
    for (int part = 0; part < 4; part++) begin
      if (parts[part]) begin
        e.contrib[part] = new_codeblock(part, carrier, slot, index, length, c_init, offset, layers, qm_code);
        e.contrib[part].compute();
      end
    end
    return e;
  endfunction

  // post: codeblocks whose first H0 word arrives this long after the window may still be lost
  function automatic void open_window(logic [3:0] parts, bit whole, real post = POST_NS);
    for (int part = 0; part < 4; part++) begin
      if (parts[part]) begin
        window_t0[part].push_back($realtime);
        window_t1[part].push_back(NEVER);
        window_post[part].push_back(post);
        window_whole[part].push_back(whole);
      end
    end
  endfunction

  function automatic void close_window(logic [3:0] parts);
    for (int part = 0; part < 4; part++)
      if (parts[part] && window_t1[part].size() != 0) window_t1[part][window_t1[part].size() - 1] = $realtime;
  endfunction

  // The window ends at the core edge that took the last AXI write, and the margin is counted in core cycles.
  function automatic void close_at_write(logic [3:0] parts, int cycles);
    int last;
    for (int part = 0; part < 4; part++) begin
      if (parts[part] && window_t1[part].size() != 0) begin
        last = window_t1[part].size() - 1;
        window_t1[part][last] = core_edge_t - real'(core_edges - axi_w_edge) * core_period;
        window_post[part][last] = real'(cycles) * core_period;
      end
    end
  endfunction

  function automatic int mode_of(expectation e, int part);
    codeblock cb;
    int       mode;
    bit       hit;
    cb = e.contrib[part];
    if (cb == null || !e.carrier_mask[part]) return ABSENT;
    mode = e.base_mode[part];
    for (int w = 0; w < window_t0[part].size(); w++) begin
      hit = cb.t_h0 <= window_t1[part][w] + window_post[part][w] &&
            (window_whole[part][w] || cb.t_end >= window_t0[part][w] - PRE_NS);
      if (hit) begin
        if (!window_whole[part][w] && cb.t_hdr < window_t0[part][w] - PRE_NS) begin
          if (mode < ENDS) mode = ENDS;
        end else begin
          mode = OPTIONAL;
        end
      end
    end
    return mode;
  endfunction

  function automatic bit required(expectation e);
    int mode;
    for (int part = 0; part < 4; part++) begin
      mode = mode_of(e, part);
      if (mode == CERTAIN || mode == ENDS) return 1;
    end
    return 0;
  endfunction

  // closes without its deadline: every expected contributor sends a header that is accepted
  function automatic bit timely(expectation e);
    if (e.late_ok) return 0;
    for (int part = 0; part < 4; part++)
      if (e.carrier_mask[part] && mode_of(e, part) > ENDS) return 0;
    return 1;
  endfunction

  function automatic int outstanding(bit timely_only);
    int count;
    count = 0;
    foreach (expect_list[index])
      if (!expect_list[index].done && required(expect_list[index]) && (!timely_only || timely(expect_list[index])))
        count++;
    return count;
  endfunction

  function automatic int open_keys();
    int count;
    count = 0;
    foreach (expect_list[index])
      if (!expect_list[index].done && required(expect_list[index])) count++;
    return count;
  endfunction

  function automatic void prune();
    expectation kept [$];
    foreach (expect_list[index]) if (!expect_list[index].done) kept.push_back(expect_list[index]);
    expect_list = kept;
  endfunction

  function automatic expectation find_expectation(logic [18:0] tag);
    foreach (expect_list[index])
      if (!expect_list[index].done && expect_list[index].received == 0 && expect_list[index].tag == tag)
        return expect_list[index];
    return null;
  endfunction

  function automatic string tag_text(logic [18:0] tag);
    return $sformatf("carrier %0d slot %0d index %0d", tag[18:16], tag[15:8], tag[7:0]);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic void check_data(expectation e, int index, logic [127:0] data, logic [3:0] mask);
    logic [255:0] base;
    logic [255:0] sum;
    logic [127:0] first;
    int           partial [$];
    bit           matched;
    base = '0;
    for (int part = 0; part < 4; part++)
      if (mask[part] && e.contrib[part] != null) base = add_words(base, e.contrib[part].weighted[index]);
    for (int part = 0; part < 4; part++)
      if (e.in_prefix[part]) partial.push_back(part);
    matched = 0;
    for (int subset = (1 << partial.size()) - 1; subset >= 0 && !matched; subset--) begin
      sum = base;
      for (int k = 0; k < partial.size(); k++)
        if (subset[k]) sum = add_words(sum, e.contrib[partial[k]].weighted[index]);
      if (subset == (1 << partial.size()) - 1) first = scale_word(sum, e.gain, e.shift);
      if (scale_word(sum, e.gain, e.shift) == data) begin
        matched = 1;
        for (int k = 0; k < partial.size(); k++)
          if (!subset[k]) e.in_prefix[partial[k]] = 0;
      end
    end
    if (!matched)
      fail($sformatf("decoder word %0d of %s (mask %b): expected %h, seen %h", index, tag_text(e.tag), mask, first, data));
  endfunction

  function automatic void take_word();
    expectation e;
    int         mode;
    int         index;
    logic [191:0] golden;
    // a reset may end an output early
    if (active != null && active.cut && dec_sop === 1'b1) begin
      active.done = 1;
      active = null;
    end
    if (active == null) begin
      e = find_expectation(dec_tag);
      if (e == null) begin
        fail($sformatf("decoder word with tag %s that no codeblock expects (sop %b mask %b)", tag_text(dec_tag), dec_sop, dec_mask));
        return;
      end
      active = e;
      e.t_sop = $realtime;
      e.sop_edge = core_edges;
      e.mask_seen = dec_mask;
      if (dec_sop !== 1'b1) fail($sformatf("first decoder word of %s without dec_sop", tag_text(dec_tag)));
      if (!ft_running && timely(e) && passed(ft_now, e.deadline))
        fail($sformatf("%s reached the decoder only after its deadline: it did not close on completion", tag_text(dec_tag)));
      for (int part = 0; part < 4; part++) begin
        mode = mode_of(e, part);
        e.in_prefix[part] = 0;
        if (dec_mask[part] && mode == ABSENT)
          fail($sformatf("%s: dec_mask %b names partition %0d, which sent no accepted codeblock", tag_text(dec_tag), dec_mask, part));
        if (!dec_mask[part] && mode == CERTAIN)
          fail($sformatf("%s: dec_mask %b lacks partition %0d, which finished its codeblock", tag_text(dec_tag), dec_mask, part));
        if (!dec_mask[part] && (mode == ENDS || mode == OPTIONAL)) e.in_prefix[part] = 1;
      end
      outputs_counted++;
      if (dec_mask == e.carrier_mask) outputs_complete++;
    end else begin
      e = active;
      if (dec_tag !== e.tag) begin
        fail($sformatf("decoder word of %s inside %s (word %0d of %0d)", tag_text(dec_tag), tag_text(e.tag), e.received, e.length));
        active = null;
        e.done = 1;
        return;
      end
      if (dec_sop !== 1'b0) fail($sformatf("dec_sop on word %0d of %s", e.received, tag_text(e.tag)));
      if (dec_mask !== e.mask_seen) fail($sformatf("dec_mask changed from %b to %b inside %s", e.mask_seen, dec_mask, tag_text(e.tag)));
    end
    index = e.received;
    if (index >= e.length) begin
      fail($sformatf("%s: word %0d beyond its length %0d", tag_text(e.tag), index, e.length));
      active = null;
      e.done = 1;
      return;
    end
    if (!e.loose) check_data(e, index, dec_data, dec_mask);
    if (e.golden) begin
      golden = e.golden_word[index];
      if ({golden[183:180], golden[177:176], golden[127:0]} !== {dec_mask, dec_sop, dec_eop, dec_data})
        fail($sformatf("golden word %0d of %s: expected mask %b sop/eop %b data %h, seen mask %b sop/eop %b%b data %h", index,
                       tag_text(e.tag), golden[183:180], golden[177:176], golden[127:0], dec_mask, dec_sop, dec_eop, dec_data));
    end
    if (dec_eop !== (index == e.length - 1))
      fail($sformatf("dec_eop %b on word %0d of %0d of %s", dec_eop, index, e.length, tag_text(e.tag)));
    e.received++;
    if (dec_eop === 1'b1 || e.received == e.length) begin
      e.done = 1;
      active = null;
    end
  endfunction

  // ==========================================================================
  // Decoder model
  // ==========================================================================
  int     dec_stored;
  int     dec_pending;
  int     dec_outstanding;
  int     dec_timer;
  int     dec_slowness;
  bit     dec_hold;
  bit     dec_granted;
  longint dec_extra_edge;
  longint link_up_edge;
  bit     monitor_on = 0;
  bit     axi_busy = 0;
  bit     core_in_reset = 0;

  function automatic void decoder_receive();
    words_received++;
    words_counted++;
    if (dec_outstanding <= 0) fail("decoder word without a credit");
    dec_outstanding--;
    dec_stored++;
    if (dec_stored > DECODER_DEPTH) fail("decoder store overflow");
  endfunction

  function automatic void decoder_step();
    if (dec_link_up !== 1'b1) begin
      if (dec_granted && !core_in_reset) fail("dec_link_up fell without a core reset");
      if (active != null) begin
        if (!core_in_reset) fail($sformatf("dec_link_up fell inside the output of %s without a core reset", tag_text(active.tag)));
        active.cut = 1;
        active.done = 1;
        active = null;
      end
      dec_stored = 0;
      dec_pending = 0;
      dec_outstanding = 0;
      dec_granted = 0;
      dec_credit = 1'b0;
      return;
    end
    if (!dec_granted) begin
      dec_pending = DECODER_DEPTH;
      dec_granted = 1;
      link_up_edge = core_edges;
    end
    if (dec_stored > 0) begin
      if (dec_timer == 0) begin
        dec_stored--;
        dec_pending++;
        dec_timer = dec_slowness == 0 ? 0 : $urandom_range(dec_slowness, 0);
      end else begin
        dec_timer--;
      end
    end
    dec_credit = 1'b0;
    if (dec_extra_edge == core_edges + 1 && dec_pending > 0) begin
      dec_credit = 1'b1;
      dec_pending--;
      dec_outstanding++;
    end else if (dec_pending > 0 && !dec_hold) begin
      dec_credit = 1'b1;
      dec_pending--;
      dec_outstanding++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if ($isunknown({dec_valid, dec_link_up})) fail($sformatf("dec_valid %b dec_link_up %b unknown", dec_valid, dec_link_up));
      if (dec_valid === 1'b1) begin
        if (dec_link_up !== 1'b1) fail("dec_valid while dec_link_up is low");
        if ($isunknown({dec_data, dec_sop, dec_eop, dec_tag, dec_mask})) fail("decoder word with unknown bits");
        decoder_receive();
        take_word();
      end
      if (!axi_busy && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) fail("AXI response without a request");
      // responses are always OKAY, in every cycle
      if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00) fail($sformatf("bresp %b rresp %b, not OKAY", s_axi_bresp, s_axi_rresp));
      decoder_step();
    end
    if (ft_load_pending) begin
      ft_strobe = 1'b1;
      ft_time = ft_load_value;
      ft_load_pending = 0;
    end else begin
      ft_strobe = 1'b0;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  longint axi_w_edge;
  longint axi_r_edge;

  // Inputs change mid-way through the high phase of cfg_clk, outputs are read just before its rising edge.
  // On scan_clk both domains share one clock: at each falling edge the inputs change for the edge just past,
  // and the outputs are then read for the next edge.
  task automatic cfg_drive_point();
    if (scan_run) begin
      @(negedge core_clk);
      return;
    end
    do @(negedge core_clk); while (cfg_clk !== 1'b1);
  endtask

  task automatic cfg_sample_point();
    if (scan_run) return;
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
  endtask

  // One process serves every access, so that each caller stays small.
  typedef struct packed {
    logic        do_read;
    logic [11:0] read_address;
    logic        do_write;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  strobe;
    logic        drive_now;
  } axi_request_t;

  axi_request_t axi_requests [$];
  logic [31:0]  axi_result;
  int           axi_issued;
  int           axi_served;

  task automatic axi_access(input bit do_read, input logic [11:0] read_address, input bit do_write,
                            input logic [11:0] write_address, input logic [31:0] write_data, input logic [3:0] strobe,
                            output logic [31:0] read_data, input bit drive_now = 0);
    int ticket;
    axi_requests.push_back({do_read, read_address, do_write, write_address, write_data, strobe, drive_now});
    axi_issued++;
    ticket = axi_issued;
    while (axi_served < ticket) @(negedge core_clk);
    read_data = axi_result;
  endtask

  initial begin : axi_engine
    axi_request_t request;
    bit          do_read;
    logic [11:0] read_address;
    bit          do_write;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  strobe;
    logic [31:0] read_data;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_shake;
    bit w_shake;
    bit ar_shake;
    int cycles;
    axi_issued = 0;
    axi_served = 0;
    forever begin
    while (axi_requests.size() == 0) @(negedge core_clk);
    request = axi_requests.pop_front();
    do_read = request.do_read;
    read_address = request.read_address;
    do_write = request.do_write;
    write_address = request.write_address;
    write_data = request.write_data;
    strobe = request.strobe;
    axi_busy = 1;
    read_data = '0;
    // a held request is already on the pins
    if (!request.drive_now && cfg_clk !== 1'b1) cfg_drive_point();
    if (do_write) begin
      s_axi_awaddr = write_address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end
    if (do_read) begin
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    cycles = 0;
    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      if (cfg_clk !== 1'b0) cfg_sample_point();
      aw_shake = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
      w_shake = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      ar_shake = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      if (w_shake) axi_w_edge = core_edges + 1;
      if (ar_shake) axi_r_edge = core_edges + 1;
      if (s_axi_bvalid === 1'b1) begin
        if (b_done || !aw_done || !w_done) fail("write response before the write address and data were taken");
        if (s_axi_bresp !== 2'b00) fail($sformatf("bresp %b for address %h", s_axi_bresp, write_address));
        b_done = 1;
      end
      if (s_axi_rvalid === 1'b1) begin
        if (r_done || !ar_done) fail("read data before the read address was taken");
        if (s_axi_rresp !== 2'b00) fail($sformatf("rresp %b for address %h", s_axi_rresp, read_address));
        if ($isunknown(s_axi_rdata)) fail($sformatf("read data %h of address %h unknown", s_axi_rdata, read_address));
        read_data = s_axi_rdata;
        r_done = 1;
      end
      cfg_drive_point();
      if (aw_shake) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1;
      end
      if (w_shake) begin
        s_axi_wvalid = 1'b0;
        w_done = 1;
      end
      if (ar_shake) begin
        s_axi_arvalid = 1'b0;
        ar_done = 1;
      end
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("AXI access to %h / %h timed out (aw %b w %b b %b ar %b r %b)", read_address, write_address,
                       aw_done, w_done, b_done, ar_done, r_done));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        break;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_busy = 0;
    axi_result = read_data;
    axi_served++;
    end
  end

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] bits;
    for (int byte_index = 0; byte_index < 4; byte_index++) bits[8*byte_index +: 8] = {8{strobe[byte_index]}};
    if (address == 12'h004) ctrl_reg = ((ctrl_reg & ~bits) | (data & bits)) & 32'hF;
    if (address >= 12'h040 && address < 12'h060)
      carrier_reg[(address - 12'h040) / 4] = ((carrier_reg[(address - 12'h040) / 4] & ~bits) | (data & bits)) & 32'h8FFF_FFFF;
    if (address >= 12'h0A0 && address <= 12'h0BC) begin
      words_counted = address == 12'h0BC ? 0 : words_counted;
      if (address == 12'h0B4 || address == 12'h0B8) begin
        outputs_counted = 0;
        outputs_complete = 0;
      end
    end
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    axi_access(0, 12'h000, 1, address, data, strobe, unused);
    model_write(address, data, strobe);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    axi_access(1, address, 0, 12'h000, 32'h0, 4'h0, data);
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== expected) fail($sformatf("%s (address %h): expected %h, read %h", what, address, expected, seen));
  endtask

  task automatic set_carrier(int carrier, logic [3:0] mask, int budget, int gain, int shift, bit enable = 1);
    reg_write(12'h040 + 12'(4 * carrier), {enable, 3'b000, 4'(shift), 8'(gain), 12'(budget), mask});
  endtask

  task automatic clear_counters();
    for (logic [11:0] address = 12'h080; address <= 12'h08C; address += 4) reg_write(address, 32'h0);
    for (logic [11:0] address = 12'h0A0; address <= 12'h0BC; address += 4) reg_write(address, 32'h0);
    words_counted = 0;
    outputs_counted = 0;
    outputs_complete = 0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic lane_reset(int lane, int cycles, real post = POST_NS);
    @(negedge lane_tx_clk[lane]);
    open_window(4'b0001 << (lane / 4), 0, post);
    lane_rst_n[lane] = 1'b0;
    repeat (cycles) @(negedge lane_tx_clk[lane]);
    lane_rst_n[lane] = 1'b1;
    close_window(4'b0001 << (lane / 4));
  endtask

  // A whole window: every open entry is lost, so every key not yet at the decoder becomes optional.
  function automatic void global_loss(bit loosen);
    if (active != null) active.cut = 1;
    foreach (expect_list[index])
      if (!expect_list[index].done && loosen) expect_list[index].loose = 1;
  endfunction

  // Stray codeblocks are sent on every link while the reset holds, each lane having seen it; they must be dropped.
  task automatic core_reset(int cycles, output int fall_cycles, output int rise_cycles, input int strays = 0);
    codeblock    cb;
    logic [7:0]  slot;
    logic [7:0]  index;
    @(negedge core_clk);
    open_window(4'b1111, 1);
    global_loss(0);
    core_in_reset = 1;
    core_rst_n = 1'b0;
    note("core reset");
    fall_cycles = 0;
    while (dec_link_up === 1'b1 && fall_cycles < 32) begin
      @(negedge core_clk);
      fall_cycles++;
    end
    if (dec_link_up !== 1'b0) fail("dec_link_up stays high during core reset");
    if (strays > 0) begin
      core_cycles(20);
      for (int number = 0; number < strays; number++) begin
        next_key(0, slot, index);
        for (int part = 0; part < 4; part++) begin
          cb = new_codeblock(part, 0, slot, index, 1, 31'($urandom()), 21'($urandom()), 1, 0);
          send(cb);
        end
      end
      wait_links_idle();
      core_cycles(20);
    end
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    ft_now = 14'd0;
    close_window(4'b1111);
    rise_cycles = 0;
    while (dec_link_up !== 1'b1 && rise_cycles < 200) begin
      @(negedge core_clk);
      rise_cycles++;
    end
    if (dec_link_up !== 1'b1) fail("dec_link_up does not rise after core reset");
    core_in_reset = 0;
    words_counted = 0;
    outputs_counted = 0;
    outputs_complete = 0;
  endtask

  // The pin is low for a given number of cycles, shorter than the time dec_link_up takes to fall.
  task automatic core_reset_pulse(int cycles, output int rise_cycles);
    int fall_cycles;
    @(negedge core_clk);
    open_window(4'b1111, 1);
    global_loss(0);
    core_in_reset = 1;
    core_rst_n = 1'b0;
    note($sformatf("core reset pulse of %0d cycles", cycles));
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    fall_cycles = cycles;
    while (dec_link_up === 1'b1 && fall_cycles < 32) begin
      @(negedge core_clk);
      fall_cycles++;
    end
    if (dec_link_up !== 1'b0) fail($sformatf("dec_link_up stays high after a core reset pulse of %0d cycles", cycles));
    ft_now = 14'd0;
    close_window(4'b1111);
    rise_cycles = fall_cycles - cycles;
    while (dec_link_up !== 1'b1 && rise_cycles < 200) begin
      @(negedge core_clk);
      rise_cycles++;
    end
    if (dec_link_up !== 1'b1) fail("dec_link_up does not rise after a core reset pulse");
    core_in_reset = 0;
    words_counted = 0;
    outputs_counted = 0;
    outputs_complete = 0;
  endtask

  // ==========================================================================
  // Waiting and flushing
  // ==========================================================================
  task automatic wait_links_idle(int limit_cycles = 20000);
    int cycles;
    cycles = 0;
    while (!links_idle() && cycles < limit_cycles) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!links_idle()) fail("lane queues did not empty");
  endtask

  task automatic wait_outputs(bit timely_only, int limit_cycles = 20000);
    int cycles;
    cycles = 0;
    while (outstanding(timely_only) != 0 && cycles < limit_cycles) begin
      repeat (8) @(negedge core_clk);
      cycles += 8;
    end
    prune();
    if (outstanding(timely_only) != 0) begin
      foreach (expect_list[index]) begin
        if (!expect_list[index].done && required(expect_list[index]) && (!timely_only || timely(expect_list[index]))) begin
          fail($sformatf("no decoder output for %s (%0d of %0d words seen)", tag_text(expect_list[index].tag),
                         expect_list[index].received, expect_list[index].length));
          expect_list[index].done = 1;
        end
      end
    end
  endtask

  // Moves the frame timer past every open deadline, so that stranded entries close.
  task automatic flush_deadlines();
    logic [13:0] later;
    ft_running = 0;
    wait_links_idle();
    core_cycles(200);
    wait_outputs(1);
    later = ft_now + 14'd4400;
    foreach (expect_list[index])
      if (!expect_list[index].done && !passed(later, expect_list[index].deadline))
        fail($sformatf("bench: deadline of %s not reached by the flush", tag_text(expect_list[index].tag)));
    @(negedge core_clk);
    ft_load(later);
    core_cycles(20);
    wait_outputs(0);
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================
  task automatic read_events(int part, output int overflow, output int realign, output int hdr_bad, output int aborts);
    logic [31:0] value;
    reg_read(12'h080 + 12'(4 * part), value);
    overflow = int'(value[7:0]);
    realign = int'(value[15:8]);
    hdr_bad = int'(value[23:16]);
    aborts = int'(value[31:24]);
  endtask

  // drops as given, closes and words as the decoder saw them
  task automatic check_counters(int drop_mask, int drop_old, int drop_late, int drop_dup, int drop_full, bit aborts_seen);
    logic [31:0] value;
    reg_check(12'h0A0, 32'(drop_mask), "DROP_MASK");
    reg_check(12'h0A4, 32'(drop_old), "DROP_OLD");
    reg_check(12'h0A8, 32'(drop_late), "DROP_LATE");
    reg_check(12'h0AC, 32'(drop_dup), "DROP_DUP");
    reg_check(12'h0B0, 32'(drop_full), "DROP_FULL");
    reg_check(12'h0B4, 32'(outputs_complete), "CLOSED_COMPLETE");
    reg_read(12'h0B8, value);
    if (aborts_seen ? value > 32'(outputs_counted - outputs_complete) : value != 32'(outputs_counted - outputs_complete))
      fail($sformatf("CLOSED_DEADLINE reads %0d; %0d of %0d outputs lacked an expected contributor", value,
                     outputs_counted - outputs_complete, outputs_counted));
    reg_check(12'h0BC, 32'(words_counted), "WORDS_SENT");
  endtask

  task automatic check_quiet_status();
    logic [31:0] value;
    reg_read(12'h008, value);
    if (value[0] !== 1'b1) fail("STATUS: dec_link_up reads 0");
    if (value[8:4] !== 5'd0) fail($sformatf("STATUS: %0d entries not free at rest", value[8:4]));
    if (!dec_hold && value[20:16] !== 5'(dec_outstanding))
      fail($sformatf("STATUS: credit counter %0d, decoder granted %0d unused credits", value[20:16], dec_outstanding));
  endtask

  task automatic check_events(int part, int most_overflow, int most_realign, int most_hdr_bad, int least_aborts, int most_aborts);
    int overflow;
    int realign;
    int hdr_bad;
    int aborts;
    read_events(part, overflow, realign, hdr_bad, aborts);
    if (overflow > most_overflow || realign > most_realign || hdr_bad > most_hdr_bad || aborts < least_aborts || aborts > most_aborts)
      fail($sformatf("RP_EVENTS_%0d: overflow %0d realign %0d hdr_bad %0d abort %0d; limits %0d %0d %0d, abort %0d to %0d",
                     part, overflow, realign, hdr_bad, aborts, most_overflow, most_realign, most_hdr_bad, least_aborts, most_aborts));
  endtask

  task automatic show_events(int part, string what);
    int overflow;
    int realign;
    int hdr_bad;
    int aborts;
    read_events(part, overflow, realign, hdr_bad, aborts);
    note($sformatf("RP_EVENTS_%0d %s: overflow %0d realign %0d hdr_bad %0d abort %0d", part, what, overflow, realign, hdr_bad, aborts));
  endtask

  task automatic check_overflow(int part, int discards, string what);
    int overflow;
    int realign;
    int hdr_bad;
    int aborts;
    read_events(part, overflow, realign, hdr_bad, aborts);
    if (overflow != discards || realign != 0 || hdr_bad != 0 || aborts != 0)
      fail($sformatf("RP_EVENTS_%0d after %s: overflow %0d realign %0d hdr_bad %0d abort %0d; expected overflow %0d, nothing else",
                     part, what, overflow, realign, hdr_bad, aborts, discards));
  endtask

  task automatic check_events_least(int part, int least_overflow, int least_realign, int least_hdr_bad, int least_aborts);
    int overflow;
    int realign;
    int hdr_bad;
    int aborts;
    read_events(part, overflow, realign, hdr_bad, aborts);
    if (overflow < least_overflow || realign < least_realign || hdr_bad < least_hdr_bad || aborts < least_aborts)
      fail($sformatf("RP_EVENTS_%0d: overflow %0d realign %0d hdr_bad %0d abort %0d; at least %0d %0d %0d %0d expected",
                     part, overflow, realign, hdr_bad, aborts, least_overflow, least_realign, least_hdr_bad, least_aborts));
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  task automatic start_up();
    int cycles;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int lane = 0; lane < 16; lane++) lane_rst_n[lane] = 1'b0;
    clocks_go = 1;
    core_cycles(12);
    monitor_on = 1;
    core_cycles(36);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int lane = 0; lane < 16; lane++) lane_rst_n[lane] = 1'b1;
    cycles = 0;
    while (dec_link_up !== 1'b1 && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
    if (dec_link_up !== 1'b1) fail("dec_link_up does not rise after reset");
  endtask

  task automatic enable_partitions(logic [3:0] parts);
    reg_write(12'h004, {28'h0, parts});
  endtask

  // ==========================================================================
  // Slot clock
  // ==========================================================================
  // The frame timer moves on one slot at a time, so that entries that lost a contributor close by deadline.

  task automatic slot_clock(int cycles);
    ft_running = 1;
    while (ft_running) begin
      core_cycles(cycles);
      if (ft_running) ft_load({ft_now[13:6] + 8'd1, 6'd0});
    end
  endtask

  task automatic start_slot_clock(int cycles);
    fork
      slot_clock(cycles);
    join_none
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================
  bit traffic_on = 0;
  int traffic_carrier;
  int traffic_shortest;
  int traffic_longest;
  int traffic_keys;

  task automatic traffic();
    expectation e;
    while (traffic_on) begin
      if (queue_words(0) > 48 || queue_words(1) > 48 || queue_words(2) > 48 || queue_words(3) > 48 || open_keys() > 8) begin
        core_cycles(16);
        prune();
      end else begin
        e = make_key(traffic_carrier, $urandom_range(traffic_longest, traffic_shortest), 4'b1111);
        for (int part = 0; part < 4; part++) send(e.contrib[part]);
        traffic_keys++;
      end
    end
  endtask

  // ==========================================================================
  // Overfill
  // ==========================================================================
  task automatic wait_lanes_sampled(int lane);
    while (!links_idle()) @(posedge lane_clk[lane]);
    repeat (4) @(posedge lane_clk[lane]);
  endtask

  // Resumes core_clk and queues count words on a lane, the first one sampled midway between core edges
  // number and number + 1 after the resume. A word queued at a falling lane edge is sampled two rising edges
  // later.
  task automatic resume_core(int lane, int count, int number);
    @(negedge lane_clk[lane]);
    fork
      begin
        #(5.0 * lane_half[lane] - core_half - (real'(number) - 0.5) * core_period);
        core_pause = 0;
      end
      begin
        @(negedge lane_clk[lane]);
        push_filler(lane, count);
      end
    join
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    expectation keys [$];
    expectation e;
    real        values;
    real        span;
    real        link_rate;
    longint     resume_edge;
    longint     cycles_to_sop [2];
    int         lengths [2];
    real        backlog;
    for (int part = 0; part < 4; part++) begin
      set_carrier(part, 4'b1111, 2000, 6, 6);
    end
    set_carrier(4, 4'b0001, 2000, 6, 6);
    enable_partitions(4'b1111);

    // all lanes at full rate, partitions apart by part of a codeblock
    for (int part = 0; part < 4; part++) push_idle(part, 37 * part);
    for (int number = 0; number < 10; number++) begin
      e = make_key(0, $urandom_range(256, 96), 4'b1111);
      keys.push_back(e);
      for (int part = 0; part < 4; part++) send(e.contrib[part]);
    end
    wait_links_idle(40000);
    wait_outputs(1, 40000);

    // link values that partition 0 delivered, header columns included
    values = 0.0;
    foreach (keys[index]) begin
      if (keys[index].done && keys[index].mask_seen[0] && keys[index].received == keys[index].length)
        values += 16.0 * (keys[index].length + 2);
      else
        fail($sformatf("workload: %s not combined with partition 0", tag_text(keys[index].tag)));
    end
    span = keys[keys.size() - 1].contrib[0].t_lane0_last - keys[0].contrib[0].t_lane0_first + 2.0 * lane_half[0];
    link_rate = values / span;
    $display("FIGURE link_gvalues %0.4f", link_rate);
    if (link_rate < 12.45) note($sformatf("link_gvalues %0.4f is below the goal of 12.45", link_rate));

    // A backlog forms while core_clk stands; the difference of two sizes gives the read rate.
    lengths[0] = 2;
    lengths[1] = 28;
    for (int size = 0; size < 2; size++) begin
      cycles_to_sop[size] = 0;
      for (int trial = 0; trial < 4; trial++) begin
        core_cycles(64);
        while (core_edges % 4 != trial) @(negedge core_clk);
        e = make_key(4, lengths[size], 4'b0001);
        core_pause = 1;
        send(e.contrib[0]);
        while (!links_idle()) @(posedge lane_clk[0]);
        repeat (4) @(posedge lane_clk[0]);
        resume_edge = core_edges + 1;
        core_pause = 0;
        while (!e.done) @(negedge core_clk);
        cycles_to_sop[size] += e.sop_edge - resume_edge;
      end
    end
    backlog = 16.0 * 4.0 * (lengths[1] - lengths[0]) / real'(cycles_to_sop[1] - cycles_to_sop[0]) / core_period;
    $display("FIGURE backlog_gvalues %0.3f", backlog);
    note($sformatf("backlog of %0d and %0d columns: first decoder word %0.2f and %0.2f cycles after core_clk resumed",
                   lengths[0] + 2, lengths[1] + 2, real'(cycles_to_sop[0]) / 4.0, real'(cycles_to_sop[1]) / 4.0));

    // From a backlog, op 0 of a codeblock of n columns leaves the op port 4 * ceil(n / 4) + 4 cycles after op 0 of
    // the one before, and its last op n - 1 cycles after its first. Every step from there to the decoder takes a
    // fixed time while the drain has finished the codeblock before, which the lengths below allow. The first
    // decoder words of consecutive codeblocks follow each other at the difference.
    for (int part = 1; part < 4; part++) set_carrier(4 + part, 4'b0001 << part, 2000, 6, 6);
    for (int burst_number = 0; burst_number < 6 * 4; burst_number++) begin
      expectation burst [$];
      int         lengths_now [$];
      int         part;
      int         spacing;
      part = burst_number / 6;
      case (burst_number % 6)
        0: lengths_now = '{1, 1, 1, 1};
        1: lengths_now = '{2, 2, 2, 2};
        2: lengths_now = '{4, 4, 4, 4};
        3: lengths_now = '{8, 8, 8};
        4: lengths_now = '{4, 1, 3, 2, 4};
        default: lengths_now = '{3, 8, 5, 1};
      endcase
      core_cycles(64);
      core_pause = 1;
      foreach (lengths_now[number]) begin
        e = make_key(4 + part, lengths_now[number], 4'b0001 << part);
        burst.push_back(e);
        send(e.contrib[part]);
      end
      while (!links_idle()) @(posedge lane_clk[0]);
      repeat (4) @(posedge lane_clk[0]);
      core_pause = 0;
      while (!burst[burst.size() - 1].done) @(negedge core_clk);
      for (int number = 1; number < burst.size(); number++) begin
        spacing = 4 * ((lengths_now[number - 1] + 3) / 4) + 4 + lengths_now[number] - lengths_now[number - 1];
        if (burst[number].sop_edge - burst[number - 1].sop_edge != spacing)
          fail($sformatf("codeblocks of %0d and %0d columns from a backlog on partition %0d: first words %0d cycles apart, not %0d",
                         lengths_now[number - 1], lengths_now[number], part,
                         burst[number].sop_edge - burst[number - 1].sop_edge, spacing));
      end
    end

    wait_outputs(0);
    check_counters(0, 0, 0, 0, 0, 0);
    for (int part = 0; part < 4; part++) check_events(part, 0, 0, 0, 0, 0);
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  // The bench sees a column leave the elastic buffer only through the ports. It takes the core_clk edge that
  // first captures the lane edge writing the last word of the last column (of the last contributor), and adds
  // the two stages of the write-pointer synchronizer: the earliest read pointer advance is that edge + 2.
  // Latency is the count of core_clk edges from that advance to the edge that launches dec_valid of word 0.
  task automatic run_latency();
    expectation e;
    longint     start_edge;
    int         latency;
    int         worst;
    int         worst_length;
    logic [3:0] sets [3];
    int         carriers [3];
    int         phase;
    sets[0] = 4'b0001;
    sets[1] = 4'b0011;
    sets[2] = 4'b1111;
    set_carrier(1, 4'b0001, 2000, 8, 6);
    set_carrier(2, 4'b0011, 2000, 8, 6);
    set_carrier(3, 4'b1111, 2000, 8, 6);
    carriers[0] = 1;
    carriers[1] = 2;
    carriers[2] = 3;
    enable_partitions(4'b1111);
    worst = 0;
    worst_length = 0;
    phase = 0;
    for (int round = 0; round < 8; round++) begin
      for (int length = 1; length <= 4; length++) begin
        for (int set = 0; set < 3; set++) begin
          // isolated codeblock, lanes moved by a fraction of a core cycle each time
          wait_links_idle();
          core_cycles(24);
          for (int lane = 0; lane < 16; lane++) lane_nudge[lane] = core_period * 0.27;
          core_cycles(4);
          e = make_key(carriers[set], length, sets[set]);
          for (int part = 0; part < 4; part++) if (sets[set][part]) send(e.contrib[part], phase % 3);
          phase++;
          while (!e.done) @(negedge core_clk);
          start_edge = 0;
          for (int part = 0; part < 4; part++)
            if (sets[set][part] && e.contrib[part].end_edge + 2 > start_edge) start_edge = e.contrib[part].end_edge + 2;
          latency = int'(e.sop_edge - start_edge);
          if (latency > worst) begin
            worst = latency;
            worst_length = length;
          end
        end
      end
    end
    // back to back, jump-ahead hidden
    for (int length = 1; length <= 4; length++) begin
      wait_links_idle();
      core_cycles(24);
      e = make_key(3, 8, 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part]);
      e = make_key(3, length, 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part], 5);
      while (!e.done) @(negedge core_clk);
      start_edge = 0;
      for (int part = 0; part < 4; part++)
        if (e.contrib[part].end_edge + 2 > start_edge) start_edge = e.contrib[part].end_edge + 2;
      latency = int'(e.sop_edge - start_edge);
      if (latency > worst) begin
        worst = latency;
        worst_length = length;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    note($sformatf("worst latency %0d core cycles, on a codeblock of %0d columns", worst, worst_length));
    if (worst > 21) fail($sformatf("latency of %0d cycles is above the limit of 21", worst));
    if (worst < 8) fail($sformatf("latency of %0d cycles is below the partition's own 8: the bench's start is wrong", worst));
    wait_outputs(0);
    check_counters(0, 0, 0, 0, 0, 0);
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: deskew
  // ==========================================================================
  task automatic run_deskew();
    expectation e;
    int         skews [4][4];
    int         length;
    int         count;
    skews[0] = '{0, 16, 5, 11};
    skews[1] = '{16, 0, 9, 3};
    skews[2] = '{7, 12, 16, 0};
    skews[3] = '{2, 16, 0, 8};
    for (int lane = 0; lane < 16; lane++) begin
      lane_skew[lane] = skews[lane / 4][lane % 4];
      set_lane_ppm(lane, -100.0 + real'((lane * 37) % 201));
    end
    set_carrier(0, 4'b1111, 150, 10, 7);
    start_slot_clock(300);

    // traffic starts with every partition disabled
    open_window(4'b1111, 0);
    count = 0;
    for (int number = 0; number < 8; number++) begin
      e = make_key(0, 14, 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part]);
    end
    while (lane_queue[0].size() > 60) @(negedge core_clk);
    enable_partitions(4'b1111);
    close_window(4'b1111);

    // short codeblocks: 14 columns make the skew exactly one codeblock
    for (int number = 0; number < 36; number++) begin
      while (queue_words(0) > 64) @(negedge core_clk);
      length = number % 3 == 0 ? $urandom_range(13, 1) : 14;
      e = make_key(0, length, 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part], 0, length < 8 ? 10 - length : 0);
    end

    // partition 2 drops out in the middle of a long codeblock
    e = make_key(0, 80, 4'b1111);
    for (int part = 0; part < 4; part++) send(e.contrib[part]);
    while (e.contrib[2].hdr_lanes < 4) @(negedge core_clk);
    repeat (8) @(posedge lane_clk[8]);
    open_window(4'b0100, 0);
    enable_partitions(4'b1011);
    core_cycles(80);
    enable_partitions(4'b1111);
    close_window(4'b0100);
    for (int number = 0; number < 12; number++) begin
      while (queue_words(0) > 64) @(negedge core_clk);
      e = make_key(0, 14, 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part]);
    end
    flush_deadlines();
    for (int part = 0; part < 4; part++) check_events(part, 0, 2, 0, part == 2 ? 1 : 0, part == 2 ? 1 : 0);
    for (int part = 0; part < 4; part++) reg_write(12'h080 + 12'(4 * part), 32'h0);

    // Each partition disabled with its link idle after a codeblock: nothing is in progress, so there is no
    // abort marker. A codeblock sent while it is disabled makes no request and never reaches the decoder.
    for (int part = 0; part < 4; part++) set_carrier(4 + part, 4'b0001 << part, 3000, 10, 7);
    for (int part = 0; part < 4; part++) begin
      codeblock   stray;
      logic [7:0] slot;
      logic [7:0] index;
      e = make_key(4 + part, 4, 4'b0001 << part);
      send(e.contrib[part], 0, 6);
      wait_links_idle();
      wait_outputs(1);
      enable_partitions(4'b1111 & ~(4'b0001 << part));
      core_cycles(40);
      next_key(4 + part, slot, index);
      stray = new_codeblock(part, 4 + part, slot, index, 3, 31'($urandom()), 21'($urandom()), 1, 0);
      send(stray, 0, 6);
      wait_links_idle();
      core_cycles(40);
      enable_partitions(4'b1111);
      core_cycles(40);
      e = make_key(4 + part, 5, 4'b0001 << part);
      send(e.contrib[part], 0, 6);
      wait_links_idle();
      wait_outputs(1);
    end
    for (int part = 0; part < 4; part++) check_events(part, 0, 0, 0, 0, 0);
    for (logic [11:0] address = 12'h0A0; address <= 12'h0B0; address += 4) reg_check(address, 32'h0, "drops after disabled links");

    // An overflow discards the group whatever the deskew is doing, also while a bad header is being checked.
    // Partition 1's buffers fill to the last word with a bad header and a good codeblock while core_clk stands.
    // One more word on lane 4 is dropped one to three and a quarter core cycles after the first edge on
    // resuming, a quarter cycle later on each try, so that the overflow meets each step of the header read.
    // The good codeblock is in the buffers at the overflow, so it never reaches the decoder.
    for (int lane = 4; lane < 8; lane++) lane_skew[lane] = 0;
    for (int trial = 0; trial < OVERFLOW_TRIES; trial++) begin
      codeblock   bad;
      lane_word_t extra;
      real        resume_delay;
      wait_links_idle();
      core_cycles(40);
      core_pause = 1;
      bad = new_codeblock(1, 5, 8'd0, 8'd0, 8, 31'($urandom()), 21'($urandom()), 1, 0);
      bad.fault = FAULT_CHECK;
      send(bad);
      e = make_key(5, 20, 4'b0010);
      send(e.contrib[1]);
      e.done = 1;
      while (!links_idle()) @(posedge lane_clk[4]);
      repeat (4) @(posedge lane_clk[4]);

      // a word pushed at a falling edge is sampled two rising edges later
      @(negedge lane_clk[4]);
      resume_delay = 7.0 * lane_half[4] - core_half - core_period * (1.0 + real'(trial) / 4.0);
      extra = '0;
      extra.valid = 1'b1;
      extra.data = sync_free($urandom());
      fork
        begin
          #(resume_delay);
          core_pause = 0;
        end
        begin
          repeat (2) @(negedge lane_clk[4]);
          lane_queue[4].push_back(extra);
        end
      join
      core_cycles(80);
    end
    e = make_key(5, 5, 4'b0010);
    send(e.contrib[1], 0, 6);
    wait_links_idle();
    wait_outputs(0);
    check_events(1, OVERFLOW_TRIES, OVERFLOW_TRIES, OVERFLOW_TRIES, 0, 0);
    check_events_least(1, OVERFLOW_TRIES, 0, 0, 0);
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: restart
  // ==========================================================================
  // Partition 3 takes codeblocks of 31 columns back to back, its local lanes 10, 8, 2 and 2 words late, and
  // its search is restarted once per point. From point to point the restart moves by two lane cycles against
  // the codeblocks, so the points cover two codeblocks. Every codeblock whose first H0 word arrives the post
  // margin after the restart ends must be combined.
  localparam int  RESTART_POINTS = 32;
  localparam real RESET_POST_NS  = 16.0;
  localparam real ENABLE_POST_NS = 8.0;
  localparam real OVERDUE_NS     = 80.0;

  codeblock   feed_sent [$];
  bit         feed_on = 0;
  int         seq_length [16];

  // SYNC-like data words, planted by the feed on the codeblocks with seq PLANT_SEQ
  localparam logic [3:0] PLANT_SEQ    = 4'd9;
  localparam int         PLANT_COLUMN = 30;

  int         plant_column = PLANT_COLUMN;
  int         plant_lanes [$];
  logic [3:0] plant_counts [$];
  codeblock   planted [$];

  // make_key has already weighted the codeblock, so the weighted values are worked out again.
  function automatic void plant_sync(codeblock cb, int lane, logic [3:0] count);
    cb.llr[16 * plant_column + 4 * lane + 3] = SYNC[11:4];
    cb.llr[16 * plant_column + 4 * lane + 2] = {SYNC[3:0], count};
    cb.computed = 0;
    cb.compute();
  endfunction

  // lengths from length to longest, the middle ones most often, unless seq_length sets one for the next count
  task automatic feed(int part, int carrier, int length, int longest = 0);
    expectation e;
    int         spread;
    int         columns;
    spread = longest > length ? longest - length : 0;
    while (feed_on) begin
      if (queue_words(part) < 120) begin
        columns = spread == 0 ? length : length + $urandom_range(spread / 2, 0) + $urandom_range((spread + 1) / 2, 0);
        if (seq_length[link_seq[part]] != 0) columns = seq_length[link_seq[part]];
        e = make_key(carrier, columns, 4'b0001 << part);
        if (plant_lanes.size() != 0 && link_seq[part] == PLANT_SEQ) begin
          plant_sync(e.contrib[part], plant_lanes.pop_front(), plant_counts.pop_front());
          planted.push_back(e.contrib[part]);
        end
        send(e.contrib[part]);
        feed_sent.push_back(e.contrib[part]);
      end else begin
        core_cycles(8);
      end
    end
  endtask

  // first fed codeblock whose H0 has not reached the partition yet
  function automatic int first_unsent();
    int place;
    place = 0;
    while (place < feed_sent.size() && feed_sent[place].t_h0 != NEVER) place++;
    return place;
  endfunction

  // Required keys whose last contribution ended long ago and that never reached the decoder
  function automatic int report_overdue(string what);
    real last;
    int  count;
    count = 0;
    foreach (expect_list[index]) begin
      if (expect_list[index].done || !required(expect_list[index])) continue;
      last = 0.0;
      for (int part = 0; part < 4; part++)
        if (expect_list[index].contrib[part] != null && expect_list[index].contrib[part].t_end > last)
          last = expect_list[index].contrib[part].t_end;
      if (last < $realtime - OVERDUE_NS) begin
        fail($sformatf("%s: %s was sent whole %0.1f ns ago and never reached the decoder", what,
                       tag_text(expect_list[index].tag), $realtime - last));
        expect_list[index].done = 1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic feed_start(int part, int carrier, int skews [4], real ppm [4], int length, int longest = 0);
    for (int k = 0; k < 4; k++) begin
      lane_skew[4 * part + k] = skews[k];
      set_lane_ppm(4 * part + k, ppm[k]);
    end
    set_carrier(carrier, 4'b0001 << part, 4000, 8, 6);
    enable_partitions(4'b1111);
    reg_write(12'h080 + 12'(4 * part), 32'h0);
    feed_sent.delete();
    feed_on = 1;
    fork
      feed(part, carrier, length, longest);
    join_none

    // aligned from the start, every codeblock combined
    core_cycles(400);
    void'(report_overdue("before any restart"));
    check_events(part, 0, 0, 0, 0, 0);
  endtask

  task automatic feed_stop(int part);
    feed_on = 0;
    wait_links_idle();
    wait_outputs(0, 4000);
    check_events(part, 0, 0, 0, 0, 1);
    check_quiet_status();
  endtask

  // write_cycles counts the margin of an enable toggle in core cycles from the write that sets the bit again
  task automatic restart_sweep(int part, int lane, bit by_enable, int points = RESTART_POINTS, int step = 2,
                               int after = 3, int write_cycles = 0, string label = "");
    codeblock reference;
    int       next;
    int       lost;
    int       overflow;
    int       realign;
    int       hdr_bad;
    int       aborts;
    string    what;
    for (int point = 0; point < points; point++) begin
      next = first_unsent();
      reference = feed_sent[next];
      while (reference.t_h0 == NEVER) @(negedge core_clk);
      repeat (step * point) @(posedge lane_clk[4 * part + 2]);
      what = $sformatf("%s, point %0d", by_enable ? "enable toggle" : $sformatf("reset of lane %0d", lane), point);
      if (label != "") what = points > 1 ? $sformatf("%s, point %0d", label, point) : label;
      if (by_enable) begin
        open_window(4'b0001 << part, 0, ENABLE_POST_NS);
        enable_partitions(4'b1111 & ~(4'b0001 << part));
        core_cycles(30);
        enable_partitions(4'b1111);
        if (write_cycles > 0) close_at_write(4'b0001 << part, write_cycles);
        else close_window(4'b0001 << part);
      end else begin
        lane_reset(lane, 20, RESET_POST_NS);
      end

      // some codeblocks after the restart, anything lost is overdue
      next = first_unsent();
      while (feed_sent.size() < next + after) @(negedge core_clk);
      while (feed_sent[next + after - 1].t_end == NEVER) @(negedge core_clk);
      core_cycles(40);
      lost = report_overdue(what);
      read_events(part, overflow, realign, hdr_bad, aborts);
      if (overflow != 0 || realign != 0 || hdr_bad != 0 || aborts > 1)
        fail($sformatf("%s: RP_EVENTS_%0d overflow %0d realign %0d hdr_bad %0d abort %0d; expected no event but one abort at most",
                       what, part, overflow, realign, hdr_bad, aborts));
      if (lost != 0 || overflow != 0) note($sformatf("%s: %0d codeblocks lost, %0d overflows", what, lost, overflow));
      reg_write(12'h080 + 12'(4 * part), 32'h0);
      prune();
    end
  endtask

  task automatic run_restart();
    int skews [4];
    real ppm [4];
    skews = '{10, 8, 2, 2};
    ppm = '{100.0, -100.0, -35.0, 60.0};
    feed_start(3, 2, skews, ppm, 31);
    restart_sweep(3, 13, 0);
    restart_sweep(3, 13, 1);
    feed_stop(3);
  endtask

  // ==========================================================================
  // Run: restart_stale
  // ==========================================================================
  // Partition 2 takes codeblocks of 40 columns back to back, its local lanes 1, 0, 3 and 2 words late, and lane 9
  // is reset once per point. The restart moves by one lane cycle from point to point, across one codeblock. A
  // restart that ends between the copies of an H0 leaves that header held on the late lanes alone, and the early
  // lanes show the next header only about 40 words later. The stale rule must drop it before the buffer fills.
  localparam int STALE_LENGTH = 40;
  localparam int STALE_POINTS = STALE_LENGTH + 2;

  task automatic run_restart_stale();
    int skews [4];
    real ppm [4];
    skews = '{1, 0, 3, 2};
    ppm = '{-60.0, 100.0, -100.0, 25.0};
    feed_start(2, 3, skews, ppm, STALE_LENGTH);
    restart_sweep(2, 9, 0, STALE_POINTS, 1, 2);
    feed_stop(2);
  endtask

  // ==========================================================================
  // Run: contention
  // ==========================================================================
  task automatic run_contention();
    expectation e;
    expectation f;
    int         keys;
    int         idle [4];
    longint     start_edge;
    int         latency;
    int         phase_latency [4];
    phase_latency = '{-1, -1, -1, -1};
    set_carrier(0, 4'b1111, 3000, 4, 5);
    set_carrier(1, 4'b0011, 3000, 9, 6);
    set_carrier(2, 4'b1100, 3000, 9, 6);
    set_carrier(3, 4'b0101, 3000, 200, 12);
    enable_partitions(4'b1111);
    keys = 0;

    // lockstep: four headers for one new key in one cycle, then words one slot apart
    for (int number = 0; number < 12; number++) begin
      e = make_key(0, number < 4 ? number + 1 : $urandom_range(40, 1), 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part], 0, 6);
      keys++;
    end
    wait_links_idle();
    wait_outputs(1);

    // pairs one core cycle apart
    for (int lane = 4; lane < 8; lane++) lane_nudge[lane] = core_period;
    for (int lane = 12; lane < 16; lane++) lane_nudge[lane] = core_period;
    core_cycles(8);
    for (int number = 0; number < 10; number++) begin
      e = make_key(1, $urandom_range(40, 1), 4'b0011);
      f = make_key(2, $urandom_range(40, 1), 4'b1100);
      for (int part = 0; part < 2; part++) send(e.contrib[part], 0, 30);
      for (int part = 2; part < 4; part++) send(f.contrib[part], 0, 30);
      keys += 2;
    end
    wait_links_idle();
    wait_outputs(1);

    // every offset of whole and part lane words
    for (int number = 0; number < 24; number++) begin
      if (number % 6 == 0) begin
        wait_links_idle();
        for (int part = 0; part < 4; part++) begin
          real nudge;
          nudge = core_period * real'($urandom_range(7, 0)) / 4.0;
          for (int lane = 4 * part; lane < 4 * part + 4; lane++) lane_nudge[lane] = nudge;
        end
        core_cycles(8);
      end
      for (int part = 0; part < 4; part++) idle[part] = $urandom_range(3, 0);
      e = make_key(number % 2 == 0 ? 0 : 3, $urandom_range(24, 1), number % 2 == 0 ? 4'b1111 : 4'b0101);
      for (int part = 0; part < 4; part++) if (e.contrib[part] != null) send(e.contrib[part], idle[part], 8);
      keys++;
    end
    wait_links_idle();
    wait_outputs(0);

    // Every lane is the same to the partition: with the lanes of partition 0 in lockstep and one lane a word
    // late, the latency from that lane's last word to the decoder depends only on the slot phase of its core
    // edge, whichever lane it is.
    set_carrier(4, 4'b0001, 3000, 3, 4);
    for (int phase = 0; phase < 8; phase++) begin
      for (int lane = 0; lane < 4; lane++) lane_nudge[lane] = core_period * 0.37;
      for (int late = 0; late < 4; late++) begin
        wait_links_idle();
        core_cycles(24 + phase % 4);
        lane_skew[late] = 1;
        e = make_key(4, 8, 4'b0001);
        send(e.contrib[0]);
        lane_skew[late] = 0;
        while (!e.done) @(negedge core_clk);
        start_edge = e.contrib[0].end_edge + 2;
        latency = int'(e.sop_edge - start_edge);
        if (phase_latency[int'(start_edge % 4)] < 0) begin
          phase_latency[int'(start_edge % 4)] = latency;
        end else if (phase_latency[int'(start_edge % 4)] != latency) begin
          fail($sformatf("latency %0d with lane %0d last at slot phase %0d, %0d with another lane last", latency, late,
                         start_edge % 4, phase_latency[int'(start_edge % 4)]));
        end
        keys++;
      end
    end
    wait_outputs(0);

    // Every entry combines four keys, one led by each partition with the others one to three columns behind.
    // After each entry a key that waits for a partition that never sends takes it, so the next keys move on to
    // the next entry.
    set_carrier(5, 4'b0011, 4000, 4, 5);
    for (int entry = 0; entry < 15; entry++) begin
      for (int lead = 0; lead < 4; lead++) begin
        e = make_key(0, $urandom_range(12, 4), 4'b1111);
        for (int part = 0; part < 4; part++) send(e.contrib[part], (part - lead) & 3, 4);
        wait_links_idle();
        wait_outputs(1);
        keys++;
      end

      // partitions in turn, ten columns apart, so later ops add to words that only the bank still holds
      for (int turn = 0; turn < 2; turn++) begin
        e = make_key(0, $urandom_range(8, 4), 4'b1111);
        for (int part = 0; part < 4; part++) send(e.contrib[part], 10 * ((part - entry - turn) & 3), 4);
        wait_links_idle();
        wait_outputs(1);
        keys++;
      end

      e = make_key(5, 1, 4'b0001);
      send(e.contrib[0], 0, 4);
      wait_links_idle();
      core_cycles(16);
    end
    flush_deadlines();
    check_counters(0, 0, 0, 0, 0, 0);
    for (int part = 0; part < 4; part++) check_events(part, 0, 0, 0, 0, 0);
    check_quiet_status();
    note($sformatf("%0d keys combined under contention", keys));
  endtask

  // ==========================================================================
  // Run: restart_lead
  // ==========================================================================
  // Partition 1 takes codeblocks of 14 columns back to back with one local lane four words ahead of the other
  // three, and its search is restarted once per point, by a reset of the early lane or by an enable toggle.
  // From point to point the restart moves by one lane cycle against the codeblocks, across one codeblock. A
  // restart that ends between the copies of an H0 leaves that header held on the three late lanes while the
  // early lane drops the rest of its codeblock. The early lane shows the next H0 while the old one is still held
  // and not yet stale, so the four heads carry SYNC with two counts in that cycle, and only the latest count may
  // be aligned on. Each of local lanes 1 to 3 is the early one in one sweep.
  localparam int LEAD_LENGTH = 14;
  localparam int LEAD_POINTS = LEAD_LENGTH + 2;

  task automatic lead_sweep(int part, int early, bit by_enable);
    codeblock reference;
    int       lane;
    int       next;
    int       lost;
    int       overflow;
    int       realign;
    int       hdr_bad;
    int       aborts;
    string    what;
    lane = 4 * part + early;
    for (int k = 0; k < 4; k++) lane_skew[4 * part + k] = k == early ? 0 : 4;
    core_cycles(100);
    for (int point = 0; point < LEAD_POINTS; point++) begin
      next = first_unsent();
      reference = feed_sent[next];
      while (reference.t_h0 == NEVER) @(negedge core_clk);
      repeat (point) @(posedge lane_clk[lane]);
      what = $sformatf("%s, point %0d", by_enable ? "enable toggle" : $sformatf("reset of lane %0d", lane), point);
      if (by_enable) begin
        open_window(4'b0001 << part, 0, ENABLE_POST_NS);
        enable_partitions(4'b1111 & ~(4'b0001 << part));
        core_cycles(30);
        enable_partitions(4'b1111);
        close_window(4'b0001 << part);
      end else begin
        lane_reset(lane, 20, RESET_POST_NS);
      end

      // The codeblocks are short, so the sweep waits five of them for the first one after the restart to
      // become overdue.
      next = first_unsent();
      while (feed_sent.size() < next + 5) @(negedge core_clk);
      while (feed_sent[next + 4].t_end == NEVER) @(negedge core_clk);
      core_cycles(40);
      lost = report_overdue(what);
      read_events(part, overflow, realign, hdr_bad, aborts);
      if (overflow != 0 || realign != 0 || hdr_bad != 0 || aborts > 1)
        fail($sformatf("%s: RP_EVENTS_%0d overflow %0d realign %0d hdr_bad %0d abort %0d; expected no event but one abort at most",
                       what, part, overflow, realign, hdr_bad, aborts));
      if (lost != 0) note($sformatf("%s: %0d codeblocks lost", what, lost));
      reg_write(12'h080 + 12'(4 * part), 32'h0);
      prune();
    end
  endtask

  task automatic run_restart_lead();
    int  skews [4];
    real ppm [4];
    skews = '{0, 0, 0, 0};
    ppm = '{-100.0, 45.0, 100.0, -20.0};
    feed_start(1, 1, skews, ppm, LEAD_LENGTH);
    lead_sweep(1, 2, 0);
    lead_sweep(1, 1, 1);
    lead_sweep(1, 3, 0);
    feed_stop(1);
  endtask

  // ==========================================================================
  // Run: restart_late
  // ==========================================================================
  // Partition 1 takes codeblocks of 27 to 31 columns back to back, its local lane 0 twelve words behind the
  // other three, and rp_enable bit 1 is cleared and set again once per point. The restart moves by one lane
  // cycle from point to point, across one codeblock. A restart between the copies of an H0 leaves that header
  // held on lane 4 alone, and it turns stale about when the early lanes show the next H0. Every codeblock whose
  // first word arrives 20 core cycles after the write that sets the bit again must be combined, without overflow.
  // The next H0 meets the very cycle of the stale drop only at some lengths and lane phases, so the middle
  // lengths come most often and the sweep runs twice.
  localparam int LATE_POINTS = 34;
  localparam int LATE_CYCLES = 20;

  task automatic run_restart_late();
    int  skews [4];
    real ppm [4];
    skews = '{12, 0, 0, 0};
    ppm = '{100.0, -100.0, 35.0, -60.0};
    feed_start(1, 1, skews, ppm, 27, 31);
    restart_sweep(1, 4, 1, LATE_POINTS, 1, 3, LATE_CYCLES);
    restart_sweep(1, 4, 1, LATE_POINTS, 1, 3, LATE_CYCLES);
    feed_stop(1);
  endtask

  // ==========================================================================
  // Run: restart_flushed
  // ==========================================================================
  // Partition 0 takes codeblocks of 10 to 14 columns back to back, its local lane 2 twelve words ahead of the
  // other three, and rp_enable bit 0 is cleared and set again at three points, five lane cycles apart, across
  // one codeblock. The flush pops an H0 on lane 2 that the three late lanes still hold after the restart, and
  // lane 2 shows its next header a few words later. Lane 2's record of the popped count must make the late
  // lanes drop their copies, or the group never aligns before their buffers fill. The points are then repeated
  // with lane 2 twelve words behind the others, so that lane 2 alone holds the header that the early lanes
  // popped and must leave it for their later count. The skew stays within one codeblock, so that the flush
  // takes only one of the headers that the late lanes hold. Every codeblock whose first word arrives after the
  // restart must be combined, without overflow.
  localparam int FLUSHED_SKEW    = 12;
  localparam int FLUSHED_LENGTH  = 10;
  localparam int FLUSHED_LONGEST = 14;
  localparam int FLUSHED_POINTS  = 3;
  localparam int FLUSHED_STEP    = 5;

  task automatic run_restart_flushed();
    int       skews [4];
    real      ppm [4];
    codeblock last;
    skews = '{FLUSHED_SKEW, FLUSHED_SKEW, 0, FLUSHED_SKEW};
    ppm = '{-40.0, 100.0, -100.0, 70.0};
    feed_start(0, 4, skews, ppm, FLUSHED_LENGTH, FLUSHED_LONGEST);
    restart_sweep(0, 2, 1, FLUSHED_POINTS, FLUSHED_STEP, 6, 0, "enable toggle, lane 2 early");

    // lane 2 late from the first codeblock queued after the change
    for (int k = 0; k < 4; k++) lane_skew[k] = k == 2 ? FLUSHED_SKEW : 0;
    last = feed_sent[feed_sent.size() - 1];
    while (last.t_end == NEVER) @(negedge core_clk);
    core_cycles(40);
    restart_sweep(0, 2, 1, FLUSHED_POINTS, FLUSHED_STEP, 6, 0, "enable toggle, lane 2 late");
    feed_stop(0);
  endtask

  // ==========================================================================
  // Run: sync_false
  // ==========================================================================
  // Partition 2 takes codeblocks of 40 columns back to back, its local lanes 0, 5, 10 and 3 words late, and
  // rp_enable bit 2 is cleared and set again about 20 columns into each codeblock with seq 9. Data column 30
  // of that codeblock carries SYNC on one local lane, with a count 1 to 7 ahead of the next seq, so the
  // restarted search meets it on that lane alone. From seq 10 on every codeblock must be combined, without
  // overflow. The count comes round only every 16 codeblocks, so those outside seq 8 to 13 are fillers of 8
  // columns. Every local lane carries every count once, in 28 cases.
  localparam int FALSE_LENGTH  = 40;
  localparam int FILLER_LENGTH = 8;
  localparam int PLANT_AHEAD   = 7;

  task automatic run_sync_false();
    int       skews [4];
    real      ppm [4];
    codeblock target;
    int       lane;
    int       ahead;
    string    what;
    int       errors_before;
    int       failed;
    skews = '{0, 5, 10, 3};
    ppm = '{100.0, -100.0, 40.0, -60.0};
    for (int count = 0; count < 16; count++) seq_length[count] = count >= 8 && count <= 13 ? 0 : FILLER_LENGTH;
    feed_start(2, 2, skews, ppm, FALSE_LENGTH);
    planted.delete();
    for (int number = 0; number < 4 * PLANT_AHEAD; number++) begin
      plant_lanes.push_back(number / PLANT_AHEAD);
      plant_counts.push_back(4'(PLANT_SEQ + 1 + number % PLANT_AHEAD + 1));
    end

    // one restart in each planted codeblock
    failed = 0;
    for (int number = 0; number < 4 * PLANT_AHEAD; number++) begin
      while (planted.size() <= number) @(negedge core_clk);
      target = planted[number];
      while (target.t_h0 == NEVER && feed_sent[first_unsent()] != target) @(negedge core_clk);
      lane = 8 + number / PLANT_AHEAD;
      ahead = number % PLANT_AHEAD + 1;
      what = $sformatf("SYNC with count %0d on lane %0d, %0d ahead of the next seq", 4'(PLANT_SEQ + 1 + ahead), lane, ahead);
      if (target.t_h0 != NEVER) fail($sformatf("bench: %s, the codeblock arrived before its restart", what));
      errors_before = errors;

      // Seq 13 is overdue once the ninth codeblock after the restart has ended.
      restart_sweep(2, lane, 1, 1, 0, 9, 0, what);
      if (errors > errors_before) failed++;
    end
    note($sformatf("sync_false: %0d of %0d cases failed", failed, 4 * PLANT_AHEAD));
    feed_stop(2);
    for (int count = 0; count < 16; count++) seq_length[count] = 0;
  endtask

  // ==========================================================================
  // Run: sync_far
  // ==========================================================================
  // Partition 0 takes the codeblocks of sync_false, its local lane 0 sixteen words ahead of the other three,
  // and rp_enable bit 0 is cleared and set again once in each codeblock with seq 9. Data column 16 of that
  // codeblock carries SYNC on one of the late lanes, 24 words in front of the next header, with a count 2, 4
  // or 6 ahead of the next seq. The planted lane holds the false word from shortly before lane 0 shows the
  // header of seq 10 and probes behind it from then on. The stale rule drops the false word before the lane's
  // own copy arrives, and the lane goes on from its probe head, which has already passed the words in front of
  // that copy. A probe head left on the false word takes it again as the candidate, which the lone rule drops
  // only once the other late lanes show the header, and the 24 words searched after that overflow the buffer
  // of lane 0. Local lanes 1, 2 and 3 each carry one case.
  //
  // Then lane 1 is the early one, and the false word sits 14 words in front of the header on lane 2 and then
  // on lane 3, so that it shows just after lane 1 holds the header of seq 10. Lane 1 probes behind its header
  // until the other two late lanes show theirs, and the count of that header, not the word at its probe head,
  // must pair it with them. From seq 10 on every codeblock must be combined, without overflow.
  localparam int FAR_SKEW      = 16;
  localparam int FAR_DISTANCE  = 24;
  localparam int FAR_CASES     = 3;
  localparam int NEAR_DISTANCE = 14;
  localparam int NEAR_CASES    = 2;

  // One restart of partition 0 for each planted codeblock, the planted lane from first_lane on and its count
  // from first_ahead on, both rising with each case.
  task automatic planted_restarts(int cases, int first_lane, int first_ahead, int distance, string suffix,
                                  inout int failed);
    codeblock   target;
    logic [3:0] count;
    string      what;
    int         errors_before;
    planted.delete();
    for (int number = 0; number < cases; number++) begin
      plant_lanes.push_back(first_lane + number);
      plant_counts.push_back(4'(PLANT_SEQ + 1 + first_ahead + 2 * number));
    end

    for (int number = 0; number < cases; number++) begin
      while (planted.size() <= number) @(negedge core_clk);
      target = planted[number];
      while (target.t_h0 == NEVER && feed_sent[first_unsent()] != target) @(negedge core_clk);
      count = 4'(PLANT_SEQ + 1 + first_ahead + 2 * number);
      what = $sformatf("SYNC with count %0d on lane %0d, %0d words in front of the next header%s", count,
                       first_lane + number, distance, suffix);
      if (target.t_h0 != NEVER) fail($sformatf("bench: %s, the codeblock arrived before its restart", what));
      errors_before = errors;
      restart_sweep(0, first_lane + number, 1, 1, 0, 9, 0, what);
      if (errors > errors_before) failed++;
    end
  endtask

  task automatic run_sync_far();
    int       skews [4];
    real      ppm [4];
    codeblock last;
    int       failed;
    skews = '{0, FAR_SKEW, FAR_SKEW, FAR_SKEW};
    ppm = '{100.0, -90.0, -80.0, -70.0};
    for (int count = 0; count < 16; count++) seq_length[count] = count >= 8 && count <= 13 ? 0 : FILLER_LENGTH;
    plant_column = FALSE_LENGTH - FAR_DISTANCE;
    feed_start(0, 4, skews, ppm, FALSE_LENGTH);
    failed = 0;
    planted_restarts(FAR_CASES, 1, 2, FAR_DISTANCE, "", failed);

    // lane 1 early from the first codeblock queued after the change
    for (int k = 0; k < 4; k++) lane_skew[k] = k == 1 ? 0 : FAR_SKEW;
    plant_column = FALSE_LENGTH - NEAR_DISTANCE;
    last = feed_sent[feed_sent.size() - 1];
    while (last.t_end == NEVER) @(negedge core_clk);
    planted_restarts(NEAR_CASES, 2, 3, NEAR_DISTANCE, ", lane 1 early", failed);
    note($sformatf("sync_far: %0d of %0d cases failed", failed, FAR_CASES + NEAR_CASES));
    feed_stop(0);
    for (int count = 0; count < 16; count++) seq_length[count] = 0;
    plant_column = PLANT_COLUMN;
  endtask

  // ==========================================================================
  // Timed restarts
  // ==========================================================================
  int toggle_cycles [2];

  // Core cycles from issuing a clear and set of rp_enable to the take of the second write, for a start with
  // cfg_clk low and high. Both writes keep CTRL as it is.
  task automatic time_toggle();
    longint issue;
    for (int phase = 0; phase < 2; phase++) begin
      do @(negedge core_clk); while (cfg_clk !== 1'(phase));
      issue = core_edges;
      enable_partitions(ctrl_reg[3:0]);
      enable_partitions(ctrl_reg[3:0]);
      toggle_cycles[phase] = int'(axi_w_edge - issue);
    end
  endtask

  // Clears rp_enable bit part and sets it again at once, the write that sets it taken point to point + 2 core
  // cycles after pin_time. The register file takes writes on cfg_clk, every second core edge. taken gives the
  // real distance in core cycles.
  task automatic toggle_at(int part, real pin_time, int point, output real taken);
    real target;
    target = pin_time + real'(point) * core_period;
    do @(negedge core_clk);
    while (core_edge_t + real'(toggle_cycles[cfg_clk === 1'b1]) * core_period < target);
    open_window(4'b0001 << part, 0, ENABLE_POST_NS);
    enable_partitions(4'b1111 & ~(4'b0001 << part));
    enable_partitions(4'b1111);
    close_at_write(4'b0001 << part, LATE_CYCLES);
    taken = (core_edge_t - real'(core_edges - axi_w_edge) * core_period - pin_time) / core_period;
  endtask

  // Queues idle columns and then a codeblock on an idle link, and gives the time at which its H0 word reaches
  // the pin of the partition's local lane 0. That lane must have no skew.
  task automatic send_timed(codeblock cb, int lead, output real pin_time);
    int lane;
    lane = 4 * cb.part;
    @(negedge lane_clk[lane]);
    pin_time = $realtime + lane_half[lane] * real'(2 * lead + 1);
    send(cb, lead);
    if (queue_place(lane, cb.uid) != lead) fail("bench: the link was not idle before a timed codeblock");
  endtask

  // ==========================================================================
  // Run: sync_depth
  // ==========================================================================
  // Partition 3 has local lane 0 sixteen words ahead of the other three, its clock at +100 ppm and theirs at
  // -100 ppm. A codeblock of 50 columns is cut by an rp_enable toggle once the late lanes have passed its H1.
  // One late lane carries a data word with SYNC and a count three ahead of the next seq, 34 to 36 words in
  // front of its copy of the next header. That lane holds the word for about 36 cycles, until the stale rule
  // drops it, and lane 12 shows the header at about that time. The late lane then works through those words
  // at one per cycle while lane 12 keeps its header, which is the longest hold of a conflict that the link can
  // cause. The three codeblocks after the cut one must be combined without overflow. Nothing is read during
  // the hold, so the op FIFO, the header request and the abort marker of the cut codeblock have drained when
  // the group aligns, and the read side does not pause then.
  localparam int DEPTH_CARRIER = 6;
  localparam int DEPTH_SKEW    = 16;
  localparam int DEPTH_LENGTH  = 50;
  localparam int DEPTH_LEAD    = 4;
  localparam int DEPTH_POINT   = 40;
  localparam int DEPTH_AHEAD   = 3;
  localparam int DEPTH_NEAREST = 34;

  task automatic depth_case(int lane, int distance, inout int failed);
    expectation target;
    expectation e;
    real        pin_time;
    real        taken;
    int         overflow;
    int         realign;
    int         hdr_bad;
    int         aborts;
    string      what;
    int         errors_before;
    wait_links_idle();
    wait_outputs(0, 400);
    core_cycles(20);
    reg_write(12'h08C, 32'h0);
    errors_before = errors;

    target = make_key(DEPTH_CARRIER, DEPTH_LENGTH, 4'b1000);
    plant_column = DEPTH_LENGTH - distance;
    plant_sync(target.contrib[3], lane, 4'(link_seq[3] + 1 + DEPTH_AHEAD));
    plant_column = PLANT_COLUMN;
    send_timed(target.contrib[3], DEPTH_LEAD, pin_time);
    e = make_key(DEPTH_CARRIER, 40, 4'b1000);
    send(e.contrib[3]);
    e = make_key(DEPTH_CARRIER, 20, 4'b1000);
    send(e.contrib[3]);
    e = make_key(DEPTH_CARRIER, 8, 4'b1000);
    send(e.contrib[3]);
    toggle_at(3, pin_time, DEPTH_POINT, taken);
    what = $sformatf("SYNC on lane %0d, %0d words in front of the next header, restart %0.1f cycles after the pin",
                     12 + lane, distance, taken);

    wait_links_idle();
    wait_outputs(0, 400);
    read_events(3, overflow, realign, hdr_bad, aborts);
    if (overflow != 0 || realign != 0 || hdr_bad != 0 || aborts > 1)
      fail($sformatf("%s: RP_EVENTS_3 overflow %0d realign %0d hdr_bad %0d abort %0d; expected no event but one abort at most",
                     what, overflow, realign, hdr_bad, aborts));
    if (errors > errors_before) begin
      failed++;
      note($sformatf("%s: failed", what));
    end
    prune();
  endtask

  task automatic run_sync_depth();
    real ppm [4];
    int  failed;
    int  cases;
    ppm = '{100.0, -100.0, -100.0, -100.0};
    for (int k = 0; k < 4; k++) begin
      lane_skew[12 + k] = k == 0 ? 0 : DEPTH_SKEW;
      set_lane_ppm(12 + k, ppm[k]);
    end
    enable_partitions(4'b1111);
    set_carrier(DEPTH_CARRIER, 4'b1000, 4000, 8, 6);
    time_toggle();
    reg_write(12'h08C, 32'h0);

    // aligned before the first case
    for (int number = 0; number < 3; number++) begin
      expectation e;
      e = make_key(DEPTH_CARRIER, 8, 4'b1000);
      send(e.contrib[3]);
    end

    failed = 0;
    cases = 0;
    for (int distance = DEPTH_NEAREST; distance < DEPTH_NEAREST + 3; distance++) begin
      depth_case(1 + cases, distance, failed);
      cases++;
    end
    note($sformatf("sync_depth: %0d of %0d cases failed", failed, cases));
    wait_links_idle();
    for (int k = 0; k < 4; k++) lane_skew[12 + k] = 0;
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: arith
  // ==========================================================================
  logic [127:0] golden_link [0:1023];
  logic [191:0] golden_dec  [0:255];
  logic [31:0]  golden_config [0:7];

  task automatic run_golden();
    int           line;
    int           part;
    int           columns;
    int           idle;
    codeblock     cb;
    codeblock     sent [$];
    expectation   e;
    logic [127:0] column_list [];
    int           matched;
    logic [18:0]  tag_value;
    int           position;
    for (int index = 0; index < 1024; index++) golden_link[index] = '0;
    for (int index = 0; index < 256; index++) golden_dec[index] = '0;
    $readmemh("tests/cases/golden_link.hex", golden_link);
    $readmemh("tests/cases/golden_dec.hex", golden_dec);
    $readmemh("tests/cases/golden_config.hex", golden_config);
    if (golden_link[0][127:96] !== 32'h4C4E4B31) begin
      fail("tests/cases/golden_link.hex is missing or unreadable");
      return;
    end
    for (int carrier = 0; carrier < 8; carrier++) reg_write(12'h040 + 12'(4 * carrier), golden_config[carrier]);

    // expectations from the link words, golden words by tag
    column_list = new[1024];
    for (int index = 0; index < 1024; index++) column_list[index] = golden_link[index];
    line = 0;
    while (golden_link[line][127:96] == 32'h4C4E4B31) begin
      part = int'(golden_link[line][95:64]);
      columns = int'(golden_link[line][63:32]);
      idle = int'(golden_link[line][31:0]);
      cb = new(next_uid);
      next_uid++;
      cb.part = part;
      cb.from_columns(column_list, line + 1, columns);
      cb.compute();
      tag_value = cb.tag();
      e = null;
      foreach (expect_list[index]) if (!expect_list[index].done && expect_list[index].tag == tag_value) e = expect_list[index];
      if (e == null) begin
        e = new_expectation(int'(cb.carrier), cb.slot, cb.cb_index, cb.length);
        e.golden = 1;
        e.golden_word = new[cb.length];
        matched = 0;
        for (int word = 0; word < 256; word++) begin
          if (golden_dec[word][191:184] == 8'hDE && golden_dec[word][146:128] == tag_value) begin
            position = int'(golden_dec[word][175:160]);
            if (position < cb.length) e.golden_word[position] = golden_dec[word];
            matched++;
          end
        end
        if (matched != cb.length) fail($sformatf("golden_dec.hex holds %0d words of %s, not %0d", matched, tag_text(tag_value), cb.length));
      end
      e.contrib[part] = cb;
      key_used[cb.carrier] = 1;
      key_slot[cb.carrier] = cb.slot;
      key_index[cb.carrier] = cb.cb_index;
      send(cb, idle, 0, 0);
      line += columns + 1;
    end
    wait_links_idle();
    wait_outputs(0);
  endtask

  task automatic run_arith();
    expectation e;
    codeblock   cb;
    bit         bits [];
    int         target;
    enable_partitions(4'b1111);
    run_golden();

    // -128 with sequence bit 1 and weight 255 gives +8160, four of them +32640
    set_carrier(0, 4'b0001, 3000, 1, 7);
    set_carrier(1, 4'b1111, 3000, 1, 9);
    for (int round = 0; round < 2; round++) begin
      e = make_key(round, 6, round == 0 ? 4'b0001 : 4'b1111);
      for (int part = 0; part < 4; part++) begin
        cb = e.contrib[part];
        if (cb == null) continue;
        cb.weight = 8'd255;
        cb.sequence_bits(bits);
        for (int index = 0; index < 16 * cb.length; index++) begin
          target = codeword_index(index, cb.layers, qm_of(cb.qm_code), cb.perm, 16 * cb.length);
          cb.llr[index] = bits[target] ? 8'h80 : 8'h7F;
        end
        cb.computed = 0;
        cb.compute();
        send(cb);
      end
    end
    wait_links_idle();
    wait_outputs(0);

    // gains, shifts, layers and offsets at random
    for (int batch = 0; batch < 6; batch++) begin
      for (int carrier = 0; carrier < 8; carrier++)
        set_carrier(carrier, carrier == 0 ? 4'b1111 : 4'($urandom_range(15, 1)), 3000, batch == 0 ? 255 : $urandom_range(255, 0),
                    batch == 1 ? 0 : $urandom_range(15, 0));
      for (int number = 0; number < 8; number++) begin
        e = make_key($urandom_range(7, 0), $urandom_range(number == 0 ? 1 : 24, 1), 4'b1111);
        for (int part = 0; part < 4; part++) begin
          if (e.carrier_mask[part]) send(e.contrib[part], $urandom_range(2, 0), 4);
          else e.contrib[part] = null;
        end
      end
      wait_links_idle();
      wait_outputs(0);
    end
    check_counters(0, 0, 0, 0, 0, 0);
    for (int part = 0; part < 4; part++) check_events(part, 0, 0, 0, 0, 0);
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================
  task automatic run_errors();
    expectation e;
    expectation keep [$];
    codeblock   cb;
    codeblock   copy;
    expectation following;
    int         drops_old;
    enable_partitions(4'b1111);
    set_carrier(0, 4'b0011, 3000, 7, 6);
    set_carrier(1, 4'b0011, 3000, 7, 6);
    set_carrier(2, 4'b0011, 3000, 7, 6);
    set_carrier(3, 4'b0011, 3000, 7, 6);
    set_carrier(4, 4'b0001, 3000, 7, 6, 0);
    set_carrier(5, 4'b0011, 100, 7, 6);
    set_carrier(6, 4'b0011, 3000, 7, 6);
    set_carrier(7, 4'b0011, 40, 7, 6);

    // unexpected contributor and disabled carrier
    e = make_key(0, 5, 4'b0111);
    for (int part = 0; part < 3; part++) send(e.contrib[part], 0, 6);
    e.contrib[2] = null;
    e = make_key(4, 3, 4'b0001);
    send(e.contrib[0], 0, 8);
    e.contrib[0] = null;
    wait_links_idle();
    wait_outputs(0);
    check_counters(2, 0, 0, 0, 0, 0);
    clear_counters();

    // duplicate while the entry is open
    e = make_key(1, 4, 4'b0011);
    send(e.contrib[0], 0, 6);
    copy = new_codeblock(0, 1, e.contrib[0].slot, e.contrib[0].cb_index, 4, 31'($urandom()), 21'd5, 2, 1);
    send(copy, 0, 6);
    wait_links_idle();
    core_cycles(100);
    send(e.contrib[1], 0, 6);
    wait_links_idle();
    wait_outputs(0);
    check_counters(0, 0, 0, 1, 0, 0);
    clear_counters();

    // A duplicate that arrives while its key waits for partition 1 is dropped whole. The key then closes by its
    // deadline, and its entry is free again for partition 0's next key while the duplicate still streams: none
    // of the duplicate's ops may reach that key. The lanes fill while core_clk stands, so that the deskew reads
    // the duplicate well ahead of its ops.
    set_carrier(4, 4'b0001, 4000, 7, 6);
    e = make_key(1, 2, 4'b0011);
    e.contrib[1] = null;
    following = make_key(4, 2, 4'b0001);
    copy = new_codeblock(0, 1, e.contrib[0].slot, e.contrib[0].cb_index, 22, 31'($urandom()), 21'd11, 1, 0);
    core_pause = 1;
    send(e.contrib[0]);
    send(copy);
    send(following.contrib[0]);
    while (!links_idle()) @(posedge lane_clk[0]);
    repeat (4) @(posedge lane_clk[0]);
    core_pause = 0;
    core_cycles(DUP_CLOSE_CYCLES);
    ft_load(e.deadline);
    wait_outputs(0);
    check_counters(0, 0, 0, 1, 0, 0);
    clear_counters();

    // late: deadline passed at lookup
    @(negedge core_clk);
    ft_load(14'd6000);
    core_cycles(4);
    cb = new_codeblock(0, 5, 8'd10, 8'd0, 3, 31'($urandom()), 21'd9, 1, 0);
    cb.compute();
    send(cb, 0, 8);
    cb = new_codeblock(1, 5, 8'd10, 8'd0, 3, 31'($urandom()), 21'd9, 1, 0);
    send(cb, 0, 8);
    wait_links_idle();
    core_cycles(100);
    check_counters(0, 0, 2, 0, 0, 0);
    clear_counters();

    // table full: sixteen open entries wait for partition 1
    for (int number = 0; number < 17; number++) begin
      e = make_key(6, 2, 4'b0001);
      send(e.contrib[0], 0, 10);
      if (number == 16) begin
        e.contrib[0] = null;
        e.done = 1;
      end
    end
    wait_links_idle();
    core_cycles(100);
    reg_check(12'h008, {11'h0, 5'(dec_outstanding), 7'h0, 5'd16, 4'h1}, "STATUS with a full table");
    check_counters(0, 0, 0, 0, 1, 0);
    flush_deadlines();
    check_counters(0, 0, 0, 0, 1, 0);
    clear_counters();

    // deadline while both contributors stream
    e = make_key(7, 256, 4'b0011);
    e.late_ok = 1;
    for (int part = 0; part < 2; part++) e.base_mode[part] = ENDS;
    for (int part = 0; part < 2; part++) send(e.contrib[part]);
    while (e.contrib[0].words_sampled < 4 * 50) @(negedge core_clk);
    @(negedge core_clk);
    ft_load(e.deadline);
    wait_links_idle();
    wait_outputs(0);
    check_counters(0, 0, 0, 0, 0, 0);
    // the entry is used again once both have ended
    @(negedge core_clk);
    ft_load({ft_now[13:6] + 8'd1, 6'd0});
    e = make_key(7, 3, 4'b0011);
    for (int part = 0; part < 2; part++) send(e.contrib[part], 0, 8);
    wait_links_idle();
    wait_outputs(0);
    clear_counters();

    // bad headers between good codeblocks
    for (int fault = FAULT_CHECK; fault <= FAULT_PERM; fault++) begin
      e = make_key(2, 3, 4'b0011);
      for (int part = 0; part < 2; part++) send(e.contrib[part], 0, 8);
      cb = new_codeblock(0, 2, 8'd200, 8'd0, 3, 31'($urandom()), 21'd3, 2, 1);
      cb.fault = fault;
      cb.fault_lane = fault % 4;
      if (fault == FAULT_PERM) cb.perm = 8'b0000_0101;
      send(cb, 0, 8);
      core_cycles(4);
    end
    e = make_key(2, 3, 4'b0011);
    for (int part = 0; part < 2; part++) send(e.contrib[part], 0, 8);
    wait_links_idle();
    wait_outputs(0);
    // each bad header meets an aligned deskew, so each counts once as hdr_bad and once as realign
    check_events(0, 0, 5, 5, 0, 0);
    check_events_least(0, 0, 5, 5, 0);
    check_counters(0, 0, 0, 0, 0, 0);
    clear_counters();

    // one reserved bit set at a time, in every reserved place of H0 and H1
    for (int number = 0; number < RESERVED_BITS; number++) begin
      cb = new_codeblock(0, 2, 8'd201, 8'(number), 1, 31'($urandom()), 21'($urandom()), 2, 1);
      cb.fault = FAULT_RESERVED;
      cb.reserved_bit = number;
      send(cb, 0, 8);
      if (number % 16 == 15) wait_links_idle();
    end
    e = make_key(2, 3, 4'b0011);
    for (int part = 0; part < 2; part++) send(e.contrib[part], 0, 8);
    wait_links_idle();
    wait_outputs(0);
    check_events(0, 0, RESERVED_BITS, RESERVED_BITS, 0, 0);
    check_events_least(0, 0, RESERVED_BITS, RESERVED_BITS, 0);
    check_counters(0, 0, 0, 0, 0, 0);
    clear_counters();

    // R9: duplicate and late contributor after many closed keys
    keep.delete();
    for (int number = 0; number < 20; number++) begin
      e = make_key(3, 2, 4'b0011);
      keep.push_back(e);
      for (int part = 0; part < 2; part++) send(e.contrib[part], 0, 8);
    end
    wait_links_idle();
    wait_outputs(0);
    copy = new_codeblock(0, 3, keep[0].contrib[0].slot, keep[0].contrib[0].cb_index, 2, 31'($urandom()), 21'd0, 1, 0);
    send(copy, 0, 8);
    copy = new_codeblock(1, 3, keep[10].contrib[1].slot, keep[10].contrib[1].cb_index, 2, 31'($urandom()), 21'd0, 1, 0);
    send(copy, 0, 8);
    e = make_key(3, 2, 4'b0011);
    for (int part = 0; part < 2; part++) send(e.contrib[part], 0, 8);
    wait_links_idle();
    wait_outputs(0);
    check_counters(0, 2, 0, 0, 0, 0);
    clear_counters();

    // slot numbers wrap and the carrier lives on
    set_carrier(3, 4'b0001, 200, 7, 6);
    for (int slot = 252; slot < 260; slot++) begin
      @(negedge core_clk);
      ft_load(14'((slot % 256) * 64));
      core_cycles(4);
      e = make_key(3, 2, 4'b0001);
      if (e.contrib[0].slot != 8'(slot)) fail("bench: key does not follow the frame timer");
      send(e.contrib[0], 0, 8);
      wait_links_idle();
      wait_outputs(1);
    end
    check_counters(0, 0, 0, 0, 0, 0);

    // overflow events, one for each discard

    // A lane that goes on sending into a full buffer of 32 words. About 40 words are dropped while core_clk
    // stands and a few more after the resume, until the lane side sees the first read. The deskew needs more
    // than 32 cycles to empty that buffer, so every drop falls into one discard.
    wait_links_idle();
    core_cycles(40);
    reg_write(12'h088, 32'h0);
    core_pause = 1;
    push_filler(9, 100);
    while (lane_queue[9].size() > 28) @(posedge lane_clk[9]);
    core_pause = 0;
    wait_links_idle();
    core_cycles(100);
    check_overflow(2, 1, "a long overfill of lane 9");

    // Lanes 12 to 15 each drop an odd number of words while core_clk stands, which leaves every overflow
    // toggle moved. The four overflows reach the deskew in the same cycle after the resume.
    reg_write(12'h08C, 32'h0);
    core_pause = 1;
    for (int lane = 12; lane < 16; lane++) push_filler(lane, 33 + 2 * (lane - 12));
    wait_lanes_sampled(12);
    core_pause = 0;
    core_cycles(100);
    check_overflow(3, 1, "overflows of lanes 12 to 15 in one cycle");

    // Lane 8 drops one word while core_clk stands, and its overflow reaches the deskew at the third core edge
    // after the resume. Lane 10 holds 32 words and takes two more just after that edge, before it has seen
    // the first read, so both are dropped while the discard empties the buffers.
    reg_write(12'h088, 32'h0);
    core_pause = 1;
    push_filler(8, 33);
    push_filler(10, 32);
    wait_lanes_sampled(10);
    resume_core(10, 2, 3);
    core_cycles(100);
    check_overflow(2, 1, "a second overflow while the discard of partition 2 empties its buffers");

    // both partitions combine again
    set_carrier(4, 4'b1100, 3000, 7, 6);
    e = make_key(4, 6, 4'b1100);
    for (int part = 2; part < 4; part++) send(e.contrib[part], 0, 8);
    wait_links_idle();
    wait_outputs(0);
    check_counters(0, 0, 0, 0, 0, 0);
    for (int part = 2; part < 4; part++) check_overflow(part, 1, "a codeblock after the discards");

    // Lane 2 drops three words while core_clk stands and lane 13 drops 65, so both toggles move. On lane 13
    // a write pointer that went on past a full buffer would have lapped the read pointer twice by then.
    reg_write(12'h080, 32'h0);
    reg_write(12'h08C, 32'h0);
    core_pause = 1;
    push_filler(2, 35);
    push_filler(13, 97);
    wait_lanes_sampled(13);
    core_pause = 0;
    core_cycles(100);
    check_overflow(0, 1, "an overfill of lane 2");
    check_overflow(3, 1, "65 words dropped on lane 13");

    // partitions 0 and 3 combine again
    set_carrier(4, 4'b1001, 3000, 7, 6);
    e = make_key(4, 6, 4'b1001);
    send(e.contrib[0], 0, 8);
    send(e.contrib[3], 0, 8);
    wait_links_idle();
    wait_outputs(0);
    check_counters(0, 0, 0, 0, 0, 0);
    check_overflow(0, 1, "a codeblock after the overfill of lane 2");
    check_overflow(3, 1, "a codeblock after the overfill of lane 13");
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: late_join
  // ==========================================================================
  // Partitions 0 to 2 open a key 10 ticks into its slot with a budget of 4000 ticks, and the budget is then
  // cut to 0. Partition 3's header for the same key comes later and must join, because a hit is late only
  // by its entry's own deadline.
  task automatic run_late_join();
    expectation  e;
    logic [7:0]  slot;
    enable_partitions(4'b1111);
    set_carrier(1, 4'b1111, 4000, 7, 6);
    wait_links_idle();
    clear_counters();
    slot = ft_now[13:6] + 8'd2;
    @(negedge core_clk);
    ft_load({slot, 6'd10});
    core_cycles(4);
    e = make_key(1, 20, 4'b1111);
    if (e.contrib[0].slot != slot) fail("bench: key does not follow the frame timer");
    for (int part = 0; part < 3; part++) send(e.contrib[part]);
    while (e.contrib[0].hdr_lanes < 4 || e.contrib[1].hdr_lanes < 4 || e.contrib[2].hdr_lanes < 4) @(negedge core_clk);
    core_cycles(30);
    set_carrier(1, 4'b1111, 0, 7, 6);
    core_cycles(40);
    send(e.contrib[3]);
    wait_links_idle();
    wait_outputs(0, 2000);
    if (!e.done || e.mask_seen !== 4'b1111)
      fail($sformatf("%s: dec_mask %b, not 1111, after partition 3 joined once the budget was cut", tag_text(e.tag), e.mask_seen));
    check_counters(0, 0, 0, 0, 0, 0);
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: sync_late
  // ==========================================================================
  // Partition 0 is aligned on codeblocks of 20 to 40 columns back to back, one local lane 16 words behind the
  // other three. One H0 word on that lane has a SYNC bit flipped, so the header fails at its position. That
  // codeblock is lost with one realign and one hdr_bad, and the next one must be combined without overflow,
  // which fails if the three other lanes keep their copy with the skew behind it while the late lane searches.
  // Each local lane is the late one, with three lengths of the bad codeblock.
  task automatic run_sync_late();
    real        ppm [4];
    int         lengths [3];
    expectation e;
    codeblock   bad;
    logic [7:0] slot;
    logic [7:0] index;
    string      what;
    int         errors_before;
    ppm = '{-100.0, 100.0, -45.0, 70.0};
    lengths = '{20, 31, 40};
    for (int lane = 0; lane < 4; lane++) set_lane_ppm(lane, ppm[lane]);
    set_carrier(0, 4'b0001, 4000, 7, 6);
    enable_partitions(4'b1111);
    wait_links_idle();
    core_cycles(40);
    reg_write(12'h080, 32'h0);

    for (int late = 0; late < 4; late++) begin
      for (int trial = 0; trial < 3; trial++) begin
        what = $sformatf("bad SYNC on lane %0d, 16 words late, %0d columns", late, lengths[trial]);
        errors_before = errors;
        for (int lane = 0; lane < 4; lane++) lane_skew[lane] = lane == late ? 16 : 0;
        e = make_key(0, $urandom_range(40, 20), 4'b0001);
        send(e.contrib[0]);
        next_key(0, slot, index);
        bad = new_codeblock(0, 0, slot, index, lengths[trial], 31'($urandom()), 21'($urandom()), 2, 1);
        bad.fault = FAULT_SYNC;
        bad.fault_lane = late;
        send(bad);
        e = make_key(0, $urandom_range(40, 20), 4'b0001);
        send(e.contrib[0]);
        wait_links_idle();
        wait_outputs(0, 400);
        check_events(0, 0, 1, 1, 0, 0);
        check_events_least(0, 0, 1, 1, 0);
        if (errors > errors_before) note($sformatf("%s: failed", what));
        reg_write(12'h080, 32'h0);
        prune();
      end
    end
    for (int lane = 0; lane < 4; lane++) lane_skew[lane] = 0;
    check_quiet_status();
  endtask

  // ==========================================================================
  // Closed keys
  // ==========================================================================
  // Clears every carrier's last-closed key by moving the frame timer round its whole count in four steps, each
  // deadline lying behind one of them, and then starts the bench's keys afresh in slot. Only for an idle table.
  task automatic clear_closed_keys(logic [7:0] slot);
    for (int step = 0; step < 4; step++) begin
      @(negedge core_clk);
      ft_load(ft_now + 14'd4096);
      core_cycles(20);
    end
    @(negedge core_clk);
    ft_load({slot, 6'd0});
    core_cycles(4);
    for (int carrier = 0; carrier < 8; carrier++) key_used[carrier] = 0;
  endtask

  // codeblocks of one column on the link until the next one carries count
  task automatic advance_seq(int part, int carrier, logic [3:0] count);
    expectation e;
    while (link_seq[part] != count) begin
      e = make_key(carrier, 1, 4'b0001 << part);
      send(e.contrib[part], 0, idle_after(1));
    end
  endtask

  // ==========================================================================
  // Run: sync_lone
  // ==========================================================================
  // Partition 1 is aligned, its local lanes 0, 5, 10 and 3 words late, and takes a codeblock of 40 columns
  // after an idle link, followed by the codeblocks with seq 14, 15 and 0, of one length from 6 to 14 columns
  // and with the idle words of section 3.3. rp_enable bit 1 is cleared and set again, the second write taken
  // 12 to 19 core cycles after lane 4 puts the long codeblock's H0 on its pin, so that the flush takes that
  // header from the early lanes only. The H0 of seq 14 lacks SYNC on one lane. The codeblocks with seq 15 and
  // 0 must be combined, without overflow, while the other lanes still hold seq 14. Each local lane is the bad
  // one at five lengths, and the restart point steps through the range from case to case.
  //
  // Then the H1 of a codeblock of 12 columns fails its check while the group is aligned, so the search starts
  // in that codeblock. Its data column 6 carries SYNC on one lane, with a count 8 or 9 ahead of the next seq,
  // which is the first SYNC word that lane meets. The next two codeblocks must be combined without overflow.
  localparam int LONE_CARRIER = 5;
  localparam int LONE_LONG    = 40;
  localparam int LONE_LEAD    = 4;
  localparam int LONE_FIRST   = 12;
  localparam int LONE_POINTS  = 6;
  localparam int CHECK_LENGTH = 12;
  localparam int CHECK_COLUMN = 6;

  int lone_lengths [5] = '{6, 8, 10, 12, 14};

  task automatic lone_case(int bad_lane, int length, int point, inout int failed);
    expectation e;
    codeblock   bad;
    logic [7:0] slot;
    logic [7:0] index;
    real        pin_time;
    real        taken;
    int         overflow;
    int         realign;
    int         hdr_bad;
    int         aborts;
    string      what;
    int         errors_before;
    advance_seq(1, LONE_CARRIER, 4'd13);
    wait_links_idle();
    wait_outputs(0, 400);
    core_cycles(20);
    reg_write(12'h084, 32'h0);
    errors_before = errors;

    e = make_key(LONE_CARRIER, LONE_LONG, 4'b0010);
    next_key(LONE_CARRIER, slot, index);
    bad = new_codeblock(1, LONE_CARRIER, slot, index, length, 31'($urandom()), 21'($urandom()), 1, 0);
    bad.fault = FAULT_SYNC;
    bad.fault_lane = bad_lane;
    send_timed(e.contrib[1], LONE_LEAD, pin_time);
    send(bad, 0, idle_after(length));
    for (int number = 0; number < 2; number++) begin
      e = make_key(LONE_CARRIER, length, 4'b0010);
      send(e.contrib[1], 0, idle_after(length));
    end
    toggle_at(1, pin_time, point, taken);
    what = $sformatf("H0 of seq 14 without SYNC on lane %0d, %0d columns, restart %0.1f cycles after the pin",
                     4 + bad_lane, length, taken);

    wait_links_idle();
    wait_outputs(0, 400);
    read_events(1, overflow, realign, hdr_bad, aborts);
    if (overflow != 0 || realign != 0 || hdr_bad != 0 || aborts > 1)
      fail($sformatf("%s: RP_EVENTS_1 overflow %0d realign %0d hdr_bad %0d abort %0d; expected no event but one abort at most",
                     what, overflow, realign, hdr_bad, aborts));
    if (errors > errors_before) begin
      failed++;
      note($sformatf("%s: failed", what));
    end
    prune();
  endtask

  task automatic check_case(int lane, int ahead, inout int failed);
    expectation e;
    codeblock   bad;
    logic [7:0] slot;
    logic [7:0] index;
    string      what;
    int         errors_before;
    wait_links_idle();
    wait_outputs(0, 400);
    reg_write(12'h084, 32'h0);
    errors_before = errors;
    what = $sformatf("check failed, SYNC on lane %0d with a count %0d ahead of the next seq", 4 + lane, ahead);

    e = make_key(LONE_CARRIER, 8, 4'b0010);
    send(e.contrib[1]);
    next_key(LONE_CARRIER, slot, index);
    bad = new_codeblock(1, LONE_CARRIER, slot, index, CHECK_LENGTH, 31'($urandom()), 21'($urandom()), 1, 0);
    bad.fault = FAULT_CHECK;
    plant_column = CHECK_COLUMN;
    plant_sync(bad, lane, 4'(link_seq[1] + 1 + ahead));
    plant_column = PLANT_COLUMN;
    send(bad);
    for (int number = 0; number < 2; number++) begin
      e = make_key(LONE_CARRIER, $urandom_range(14, 8), 4'b0010);
      send(e.contrib[1]);
    end

    wait_links_idle();
    wait_outputs(0, 400);
    check_events(1, 0, 1, 1, 0, 0);
    check_events_least(1, 0, 1, 1, 0);
    if (errors > errors_before) begin
      failed++;
      note($sformatf("%s: failed", what));
    end
    prune();
  endtask

  task automatic run_sync_lone();
    int  skews [4];
    real ppm [4];
    int  failed;
    int  cases;
    skews = '{0, 5, 10, 3};
    ppm = '{100.0, -100.0, 40.0, -60.0};
    for (int k = 0; k < 4; k++) begin
      lane_skew[4 + k] = skews[k];
      set_lane_ppm(4 + k, ppm[k]);
    end
    enable_partitions(4'b1111);
    wait_links_idle();
    clear_closed_keys(8'h20);
    set_carrier(LONE_CARRIER, 4'b0010, 4000, 8, 6);
    time_toggle();

    failed = 0;
    cases = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (lone_lengths[number]) begin
        lone_case(lane, lone_lengths[number], LONE_FIRST + cases % LONE_POINTS, failed);
        cases++;
      end
    end
    note($sformatf("sync_lone: %0d of %0d cases failed", failed, cases));

    failed = 0;
    cases = 0;
    for (int lane = 0; lane < 4; lane++) begin
      check_case(lane, 8 + lane % 2, failed);
      cases++;
    end
    note($sformatf("sync_lone after a failed check: %0d of %0d cases failed", failed, cases));
    wait_links_idle();
    wait_outputs(0, 400);
    for (int lane = 4; lane < 8; lane++) lane_skew[lane] = 0;
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: sync_slot
  // ==========================================================================
  // Partition 2 alone sends carriers 1 to 4 in slot 0xB5, its local lanes 0, 5, 10 and 3 words late. Each
  // carrier takes 16 codeblocks of 8 to 14 columns back to back, with cb_index 0xE0 to 0xEF and seq 15 on the
  // first, so that lane 0 of every H1 carries SYNC and the next codeblock's seq. The H0 of the second
  // codeblock lacks SYNC on one lane, and the deskew drops that column and searches from the H1 behind it.
  // Only the bad codeblock may be lost, with one realign and one hdr_bad and without overflow. Each carrier has
  // its own bad lane.
  localparam logic [7:0] SYNC_SLOT = 8'hB5;
  localparam int         SLOT_CASES = 4;

  task automatic run_sync_slot();
    int          skews [4];
    real         ppm [4];
    expectation  e;
    codeblock    cb;
    logic [7:0]  index;
    int          length;
    int          failed;
    int          errors_before;
    skews = '{0, 5, 10, 3};
    ppm = '{-60.0, 100.0, -100.0, 40.0};
    for (int k = 0; k < 4; k++) begin
      lane_skew[8 + k] = skews[k];
      set_lane_ppm(8 + k, ppm[k]);
    end
    enable_partitions(4'b1111);
    wait_links_idle();
    clear_closed_keys(SYNC_SLOT);
    for (int carrier = 1; carrier < 8; carrier++) set_carrier(carrier, 4'b0100, 4000, 8, 6);

    // aligned, and the next seq is 15
    e = make_key(7, 8, 4'b0100);
    send(e.contrib[2]);
    advance_seq(2, 7, 4'd15);
    wait_links_idle();
    wait_outputs(0, 400);
    reg_write(12'h088, 32'h0);

    failed = 0;
    for (int carrier = 1; carrier <= SLOT_CASES; carrier++) begin
      errors_before = errors;
      for (int number = 0; number < 16; number++) begin
        index = 8'hE0 + 8'(number);
        length = $urandom_range(14, 8);
        cb = new_codeblock(2, carrier, SYNC_SLOT, index, length, 31'($urandom()), 21'(random_offset()),
                           $urandom_range(4, 1), $urandom_range(3, 0));
        if (number == 1) begin
          cb.fault = FAULT_SYNC;
          cb.fault_lane = carrier - 1;
        end else begin
          e = new_expectation(carrier, SYNC_SLOT, index, length);
          e.contrib[2] = cb;
          cb.compute();
        end
        send(cb);
      end
      wait_links_idle();
      wait_outputs(0, 400);
      check_events(2, 0, 1, 1, 0, 0);
      check_events_least(2, 0, 1, 1, 0);
      if (errors > errors_before) begin
        failed++;
        note($sformatf("carrier %0d, H0 of cb_index 0xE1 without SYNC on lane %0d: failed", carrier, 8 + carrier - 1));
      end
      reg_write(12'h088, 32'h0);
      prune();
    end
    note($sformatf("sync_slot: %0d of %0d cases failed", failed, SLOT_CASES));
    for (int lane = 8; lane < 12; lane++) lane_skew[lane] = 0;
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: reset_lane
  // ==========================================================================
  task automatic run_reset_lane();
    expectation e;
    int         hold;
    int         overflow;
    int         realign;
    int         hdr_bad;
    int         aborts;
    int         aborts_seen [4];
    aborts_seen = '{0, 0, 0, 0};
    for (int lane = 0; lane < 16; lane++) begin
      set_lane_ppm(lane, real'($urandom_range(160, 0)) - 80.0);
      lane_skew[lane] = $urandom_range(4, 0);
    end
    set_carrier(0, 4'b1111, 150, 6, 6);
    enable_partitions(4'b1111);
    start_slot_clock(300);
    traffic_carrier = 0;
    traffic_shortest = 8;
    traffic_longest = 40;
    traffic_on = 1;
    fork
      traffic();
    join_none

    // Each lane alone, in the middle of traffic. The reset lane may restart behind a header that the others
    // hold, and they then overflow once; the discard that follows starts all four lanes together, so there is
    // no realignment. Words dropped while that discard empties the buffers count nothing, so a reset gives one
    // overflow event at most. Whether it gives one depends on where the reset meets the traffic.
    core_cycles(300);
    for (int lane = 0; lane < 16; lane++) begin
      core_cycles($urandom_range(300, 150));
      reg_write(12'h080 + 12'(4 * (lane / 4)), 32'h0);
      while (lane_now[lane].valid !== 1'b1) @(posedge lane_clk[lane]);
      lane_reset(lane, $urandom_range(20, 9));
      note($sformatf("lane %0d reset alone", lane));
      core_cycles(120);
      read_events(lane / 4, overflow, realign, hdr_bad, aborts);
      aborts_seen[lane / 4] += aborts;
      if (overflow > 1 || realign != 0 || hdr_bad != 0 || aborts > 1)
        fail($sformatf("RP_EVENTS_%0d after a reset of lane %0d: overflow %0d realign %0d hdr_bad %0d abort %0d",
                       lane / 4, lane, overflow, realign, hdr_bad, aborts));
    end
    core_cycles(300);
    traffic_on = 0;
    wait_links_idle();
    core_cycles(100);
    for (int part = 0; part < 4; part++) begin
      check_events(part, 1, 0, 0, 0, 1);
      if (aborts_seen[part] == 0) fail($sformatf("no abort marker from partition %0d over four lane resets", part));
    end
    for (int part = 0; part < 4; part++) reg_write(12'h080 + 12'(4 * part), 32'h0);

    // A reset of exactly sixteen codeblocks brings the same sequence count back on the reset lane.
    // Partition 1 alone, so that the lost codeblocks leave no entry behind.
    set_carrier(1, 4'b0010, 3000, 6, 6);
    for (int number = 0; number < 40; number++) begin
      e = make_key(1, 2, 4'b0010);
      send(e.contrib[1], 0, 6);
    end
    while (lane_queue[5].size() > 10 * 40 - 40) @(negedge core_clk);
    while (!(lane_now[5].valid === 1'b1 && lane_now[5].kind == 4'(KIND_DATA))) @(posedge lane_clk[5]);
    @(negedge lane_clk[5]);
    open_window(4'b0010, 0);
    lane_rst_n[5] = 1'b0;
    repeat (16 * 10) @(negedge lane_clk[5]);
    lane_rst_n[5] = 1'b1;
    close_window(4'b0010);
    note("lane 5 held in reset for sixteen codeblocks");
    if (lane_now[5].valid !== 1'b1) fail("bench: lane 5 left reset on an idle word");
    hold = 0;
    wait_links_idle();
    for (int number = 0; number < 6; number++) begin
      e = make_key(0, $urandom_range(20, 1), 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part], 0, 6);
    end
    flush_deadlines();
    for (int part = 0; part < 4; part++) begin
      show_events(part, "after the long reset of lane 5");
      check_events(part, part == 1 ? 1 : 0, 0, 0, 0, part == 1 ? 1 : 0);
    end
    for (int part = 0; part < 4; part++) reg_write(12'h080 + 12'(4 * part), 32'h0);

    // A lane reset while the deskew holds H1 of a codeblock and waits for a credit, every credit being taken
    // by the codeblock before, which waits for its answer: the cut codeblock still owes its abort marker.
    // The lanes fill while core_clk stands, so that the deskew reads at full speed, and the reset moves by one
    // core cycle per try.
    set_carrier(2, 4'b0001, 3000, 6, 6);
    for (int offset = 0; offset < BURST_TRIES; offset++) begin
      wait_links_idle();
      core_cycles(40);
      core_pause = 1;
      e = make_key(2, 1, 4'b0001);
      send(e.contrib[0]);
      for (int number = 0; number < 2; number++) begin
        e = make_key(2, 8, 4'b0001);
        send(e.contrib[0]);
      end
      while (!links_idle()) @(posedge lane_clk[0]);
      repeat (2) @(posedge lane_clk[0]);
      core_pause = 0;
      core_cycles(offset + 4);
      lane_reset(offset % 4, 9);
      core_cycles(240);
      e = make_key(2, 5, 4'b0001);
      send(e.contrib[0], 0, 6);
      wait_links_idle();
      wait_outputs(1);
    end
    show_events(0, "after resets in a backlog");
    check_events(0, BURST_TRIES, 0, 0, 0, BURST_TRIES);
    check_events_least(0, 0, 0, 0, 1);
    for (int part = 1; part < 4; part++) check_events(part, 0, 0, 0, 0, 0);

    // each lane reset pin alone cuts an accepted codeblock of its partition, which ends with one abort marker
    for (int part = 0; part < 4; part++) begin
      reg_write(12'h080 + 12'(4 * part), 32'h0);
      set_carrier(4 + part, 4'b0001 << part, 3000, 6, 6);
    end
    for (int lane = 0; lane < 16; lane++) begin
      e = make_key(4 + lane / 4, 40, 4'b0001 << (lane / 4));
      send(e.contrib[lane / 4], 0, 6);
      while (e.contrib[lane / 4].words_sampled < 4 * 20) @(negedge core_clk);
      lane_reset(lane, 9);
      core_cycles(60);
      e = make_key(4 + lane / 4, 3, 4'b0001 << (lane / 4));
      send(e.contrib[lane / 4], 0, 6);
      wait_links_idle();
      wait_outputs(1);
      check_events(lane / 4, 0, 0, 0, lane % 4 + 1, lane % 4 + 1);
    end

    // An overflow in the first core cycle after a lane reset ends starts a discard of its own and counts once.
    // Lane 5 stays in reset until the core side has seen it. core_clk then stands while lane 7 fills and
    // lane 5 leaves reset on the lane side, and lane 5 runs again at the fifth core edge after the resume.
    // Lane 7 takes two more words, the first sampled between the second and third edges, so that its
    // overflow rises at that fifth edge too.
    wait_links_idle();
    core_cycles(40);
    reg_write(12'h084, 32'h0);
    @(negedge lane_clk[5]);
    lane_rst_n[5] = 1'b0;
    core_cycles(16);
    core_pause = 1;
    push_filler(7, 32);
    wait_lanes_sampled(7);
    repeat (10) @(negedge lane_clk[5]);
    lane_rst_n[5] = 1'b1;
    repeat (4) @(negedge lane_clk[5]);
    resume_core(7, 2, 2);
    core_cycles(100);
    check_overflow(1, 1, "an overflow as the reset of lane 5 ends");
    e = make_key(5, 3, 4'b0010);
    send(e.contrib[1], 0, 6);
    wait_links_idle();
    wait_outputs(1);
    check_overflow(1, 1, "a codeblock after the reset of lane 5");
    check_quiet_status();
    note($sformatf("%0d keys of background traffic", traffic_keys));
  endtask

  // ==========================================================================
  // Run: reset_pause
  // ==========================================================================
  // Lane 10 is held in reset for 52 lane cycles while codeblocks of 1 to 60 columns run on every link, and
  // its release moves by one lane cycle from try to try around the H0 of partition 2's last codeblock
  // before the links pause. Local lane 1 runs six words and lane 2 one word ahead of lanes 0 and 3, so
  // lanes 1 and 2 can pass that H0 while lanes 0 and 3 still hold it when the links go quiet. That codeblock
  // of 30 columns then fills their buffers to the last word.
  localparam int PAUSE_FIRST = -9;
  localparam int PAUSE_TRIES = 10;

  task automatic run_reset_pause();
    expectation e;
    codeblock   last;
    int         skews [4];
    int         length;
    int         position;
    int         offset;
    int         overflow;
    int         realign;
    int         hdr_bad;
    int         aborts;
    string      what;
    skews = '{6, 0, 5, 6};
    for (int lane = 0; lane < 16; lane++) begin
      lane_skew[lane] = lane / 4 == 2 ? skews[lane % 4] : $urandom_range(6, 0);
      set_lane_ppm(lane, real'($urandom_range(200, 0)) - 100.0);
    end
    for (int part = 0; part < 4; part++) begin
      set_carrier(4 + part, 4'b0001 << part, 3000, 6, 6);
      reg_write(12'h080 + 12'(4 * part), 32'h0);
    end
    enable_partitions(4'b1111);

    for (int try_index = 0; try_index < PAUSE_TRIES; try_index++) begin
      wait_links_idle();
      core_cycles(40);
      reg_write(12'h088, 32'h0);

      // four codeblocks a link, partition 2's last one just short enough to be held whole
      for (int number = 0; number < 4; number++) begin
        for (int part = 0; part < 4; part++) begin
          length = part != 2 ? $urandom_range(60, 1) : number == 3 ? 30 : $urandom_range(60, 20);
          e = make_key(4 + part, length, 4'b0001 << part);
          send(e.contrib[part], 0, idle_after(length));
          if (part == 2 && number == 3) last = e.contrib[part];
        end
      end

      // A word queued at place position is sampled at the lane's rising edge number position + 2 after a
      // falling edge, and the reset ends at the 53rd falling edge after the one it starts from.
      offset = PAUSE_FIRST + try_index;
      what = $sformatf("reset of lane 10 released %0d lane cycles from its last H0 before the pause", offset);
      @(negedge lane_clk[10]);
      position = queue_place(10, last.uid);
      if (position < 51 - offset) fail($sformatf("bench: %s comes too late", what));
      while (position > 51 - offset) begin
        @(negedge lane_clk[10]);
        position = queue_place(10, last.uid);
      end
      lane_reset(10, 52, RESET_POST_NS);

      // a pause of several hundred core cycles, then every link again
      wait_links_idle();
      core_cycles(300);
      for (int number = 0; number < 3; number++) begin
        for (int part = 0; part < 4; part++) begin
          length = number == 0 ? $urandom_range(60, 8) : $urandom_range(60, 1);
          e = make_key(4 + part, length, 4'b0001 << part);
          send(e.contrib[part], 0, idle_after(length));
        end
      end
      wait_links_idle();
      note(what);
      wait_outputs(0, 3000);
      read_events(2, overflow, realign, hdr_bad, aborts);
      if (overflow != 0 || realign != 0 || hdr_bad != 0 || aborts > 1)
        fail($sformatf("%s: RP_EVENTS_2 overflow %0d realign %0d hdr_bad %0d abort %0d; expected no event but one abort at most",
                       what, overflow, realign, hdr_bad, aborts));
      prune();
    end
    wait_outputs(0, 4000);
    for (int part = 0; part < 4; part++) if (part != 2) check_events(part, 0, 0, 0, 0, 0);
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================
  task automatic run_reset_core();
    expectation  e;
    int          fall_cycles;
    int          rise_cycles;
    int          first_rise;
    logic [31:0] value;
    for (int lane = 0; lane < 16; lane++) set_lane_ppm(lane, real'($urandom_range(160, 0)) - 80.0);
    set_carrier(0, 4'b1111, 150, 6, 6);
    enable_partitions(4'b1111);
    start_slot_clock(300);
    dec_slowness = 8;
    traffic_carrier = 0;
    traffic_shortest = 8;
    traffic_longest = 48;
    traffic_on = 1;
    fork
      traffic();
    join_none

    // first reset while the decoder holds unread words
    core_cycles(900);
    while (dec_stored < 4) @(negedge core_clk);
    core_reset(40, fall_cycles, rise_cycles);
    first_rise = rise_cycles;
    note($sformatf("dec_link_up fell %0d and rose %0d cycles after core reset", fall_cycles, rise_cycles));
    if (fall_cycles > 6) fail($sformatf("dec_link_up fell %0d cycles after core_rst_n", fall_cycles));
    reg_check(12'h0BC, 32'h0, "WORDS_SENT right after core reset");
    reg_read(12'h008, value);
    if (value[8:0] !== 9'h001) fail($sformatf("STATUS right after core reset reads %h", value));

    // second reset while a codeblock streams to the decoder
    dec_slowness = 0;
    core_cycles(700);
    while (dec_valid !== 1'b1) @(negedge core_clk);
    core_reset(24, fall_cycles, rise_cycles);
    if (rise_cycles != first_rise) fail($sformatf("dec_link_up rose %0d cycles after one core reset and %0d after another",
                                                   first_rise, rise_cycles));
    core_cycles(900);
    restart_events("after a core reset");

    // Pulses of one to three cycles are shorter than the elastic buffers' reset handshake, which must still
    // restart both pointers of every buffer together.
    for (int pulse = 0; pulse < 6; pulse++) begin
      core_cycles($urandom_range(400, 250));
      core_reset_pulse(pulse % 3 + 1, rise_cycles);
      if (rise_cycles != first_rise)
        fail($sformatf("dec_link_up rose %0d cycles after a core reset pulse and %0d after a long core reset", rise_cycles, first_rise));
    end
    core_cycles(900);
    restart_events("after a core reset pulse");
    traffic_on = 0;
    flush_deadlines();
    check_counters(0, 0, 0, 0, 0, 1);

    // One-cycle pulses with the links idle and the last 32 words of each buffer holding eleven one-column
    // codeblocks. A buffer whose read side restarted before its write side had cleared would read those
    // headers again, and the oldest are later than the next codeblock by the sequence rule.
    for (int trial = 0; trial < 4; trial++) begin
      core_cycles(60);
      for (int number = 0; number < 11; number++) begin
        e = make_key(0, 1, 4'b1111);
        for (int part = 0; part < 4; part++) send(e.contrib[part], 0, 4);
      end
      wait_links_idle();
      wait_outputs(1);
      core_cycles(20);
      core_reset_pulse(1, rise_cycles);
      core_cycles(240);
      for (int number = 0; number < 2; number++) begin
        e = make_key(0, $urandom_range(24, 8), 4'b1111);
        for (int part = 0; part < 4; part++) send(e.contrib[part]);
      end
      wait_links_idle();
      wait_outputs(1);
    end
    restart_events("after core reset pulses on idle links");
    flush_deadlines();

    // Words that arrive while the core side is in reset are dropped. Twelve stray codeblocks put the sequence
    // count of the next codeblock less than eight ahead of the first strays, so a lane that kept one of their
    // headers would take it as the latest and lose what follows.
    core_cycles(100);
    core_reset(20, fall_cycles, rise_cycles, 12);
    core_cycles(240);
    for (int number = 0; number < 4; number++) begin
      e = make_key(0, $urandom_range(24, 8), 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part]);
    end
    flush_deadlines();
    check_counters(0, 0, 0, 0, 0, 0);
    restart_events("after a core reset with strays");
    check_quiet_status();
    note($sformatf("%0d keys of background traffic", traffic_keys));
  endtask

  // A restart after core reset may find one lane's first header held by the others while that lane searches
  // on, so one discard for overflow per partition at most; the search then starts the four lanes together.
  task automatic restart_events(string what);
    for (int part = 0; part < 4; part++) begin
      show_events(part, what);
      check_events(part, 1, 0, 0, 0, 0);
    end
  endtask

  // ==========================================================================
  // Run: core_request
  // ==========================================================================
  // A core reset pulse of one or two cycles meets a pending header request. Keys of one to four columns run
  // on all four links, and the pulse is aimed at the request of one partition: core_rst_n is first sampled
  // low a given number of core edges after the edge that takes in that partition's last H1 word. Once the
  // links are idle and the frame time has passed every deadline twice, no entry may stay busy.
  localparam int REQUEST_OFFSET_FIRST = 2;
  localparam int REQUEST_OFFSETS      = 8;

  task automatic core_request_pulse(int part, int width, int offset);
    expectation  keys [$];
    expectation  e;
    longint      target;
    logic [13:0] last_deadline;
    int          length;
    int          rise_cycles;
    logic [31:0] value;
    wait_links_idle();
    core_cycles(40);
    for (int number = 0; number < 2; number++) begin
      length = $urandom_range(4, 1);
      e = make_key(1, length, 4'b1111);
      keys.push_back(e);
      for (int link = 0; link < 4; link++) send(e.contrib[link], 0, idle_after(length));
    end
    while (keys[0].contrib[part].hdr_lanes < 4) @(negedge core_clk);
    target = keys[0].contrib[part].hdr_edge + offset;
    if (core_edges > target - 2) fail($sformatf("bench: core reset pulse %0d edges after an H1 comes too late", offset));
    while (core_edges < target - 2) @(negedge core_clk);
    core_reset_pulse(width, rise_cycles);

    // idle links, then every deadline passed twice
    wait_links_idle();
    core_cycles(60);
    last_deadline = keys[0].deadline;
    foreach (keys[index]) if (!passed(last_deadline, keys[index].deadline)) last_deadline = keys[index].deadline;
    @(negedge core_clk);
    ft_load(last_deadline + 14'd64);
    core_cycles(60);
    @(negedge core_clk);
    ft_load(last_deadline + 14'd1064);
    core_cycles(60);
    wait_outputs(0, 2000);
    reg_read(12'h008, value);
    if (value[8:4] !== 5'd0)
      fail($sformatf("STATUS busy_entries %0d on idle links after every deadline, after a core reset pulse of %0d cycles first seen %0d edges after partition %0d took in an H1",
                     value[8:4], width, offset, part));
  endtask

  task automatic run_core_request();
    set_carrier(1, 4'b1111, 150, 6, 6);
    enable_partitions(4'b1111);
    for (int width = 1; width <= 2; width++)
      for (int part = 0; part < 4; part++)
        for (int offset = REQUEST_OFFSET_FIRST; offset < REQUEST_OFFSET_FIRST + REQUEST_OFFSETS; offset++)
          core_request_pulse(part, width, offset);
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: reset_cfg
  // ==========================================================================
  task automatic run_reset_cfg();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value;
    bit          ready_seen;
    for (int lane = 0; lane < 16; lane++) set_lane_ppm(lane, real'($urandom_range(160, 0)) - 80.0);
    set_carrier(0, 4'b1111, 150, 6, 6);
    set_carrier(5, 4'b0000, 77, 1, 2);
    enable_partitions(4'b1111);
    start_slot_clock(300);
    traffic_carrier = 0;
    traffic_shortest = 8;
    traffic_longest = 48;
    traffic_on = 1;
    fork
      traffic();
    join_none
    core_cycles(1200);
    reg_read(12'h0BC, count_before);

    // requests wait while cfg_clk's domain is in reset
    cfg_drive_point();
    open_window(4'b1111, 1);
    cfg_window_open = 1;
    global_loss(1);
    cfg_rst_n = 1'b0;
    for (int carrier = 0; carrier < 8; carrier++) carrier_reg[carrier] = '0;
    ctrl_reg = '0;
    repeat (3) cfg_drive_point();
    s_axi_awaddr = 12'h054;
    s_axi_wdata = 32'h8123_4561;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    ready_seen = 0;
    repeat (12) begin
      cfg_sample_point();
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) ready_seen = 1;
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) ready_seen = 1;
      cfg_drive_point();
    end
    if (ready_seen) fail("the AXI port took a request during cfg reset");
    cfg_rst_n = 1'b1;

    // the held write goes through from the first cycle after reset
    axi_access(0, 12'h000, 1, 12'h054, 32'h8123_4561, 4'hF, value, 1);
    model_write(12'h054, 32'h8123_4561, 4'hF);
    reg_check(12'h054, 32'h8123_4561, "CARRIER_5 written across cfg reset");
    reg_check(12'h004, 32'h0, "CTRL after cfg reset");
    reg_check(12'h040, 32'h0, "CARRIER_0 after cfg reset");
    reg_read(12'h0BC, count_after);
    if (count_after < count_before) fail($sformatf("WORDS_SENT went from %0d to %0d over a cfg reset", count_before, count_after));
    set_carrier(0, 4'b1111, 150, 6, 6);
    enable_partitions(4'b1111);
    close_window(4'b1111);
    cfg_window_open = 0;
    core_cycles(1500);
    traffic_on = 0;
    flush_deadlines();
    check_quiet_status();
    note($sformatf("%0d keys of background traffic", traffic_keys));
  endtask

  // ==========================================================================
  // Run: axi
  // ==========================================================================
  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [11:0] address;
    logic [11:0] unmapped [10];
    expectation  e;
    int          results [$];
    int          transitions;

    // register map
    core_cycles(40);
    reg_check(12'h000, 32'h434F_4D42, "ID");
    reg_check(12'h004, 32'h0, "CTRL at reset");
    reg_check(12'h008, {11'h0, 5'(dec_outstanding), 7'h0, 5'd0, 4'h1}, "STATUS at reset");
    for (int carrier = 0; carrier < 8; carrier++) reg_check(12'h040 + 12'(4 * carrier), 32'h0, "CARRIER at reset");
    for (address = 12'h080; address <= 12'h0BC; address += 4) reg_check(address, 32'h0, "counter at reset");
    reg_write(12'h004, 32'hFFFF_FFF5);
    reg_check(12'h004, ctrl_reg, "CTRL");
    for (int round = 0; round < 24; round++) begin
      address = 12'h040 + 12'(4 * $urandom_range(7, 0));
      data = $urandom();
      strobe = round < 8 ? 4'hF : 4'($urandom());
      reg_write(address, data, strobe);
      reg_check(address, carrier_reg[(address - 12'h040) / 4], "CARRIER after a write with strobes");
    end
    reg_write(12'h004, 32'h0000_0003, 4'h0);
    reg_check(12'h004, ctrl_reg, "CTRL after a write with no strobe");

    // unmapped addresses read zero and take no write
    unmapped = '{12'h00C, 12'h03C, 12'h060, 12'h07C, 12'h090, 12'h09C, 12'h0C0, 12'h844, 12'h8A0, 12'hFFC};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_check(unmapped[index], 32'h0, "unmapped address");
    end
    reg_check(12'h044, carrier_reg[1], "CARRIER_1 after writes to unmapped addresses");
    reg_check(12'h004, ctrl_reg, "CTRL after writes to unmapped addresses");

    // a read and a write in one cycle: the read sees the old value
    for (int round = 0; round < 4; round++) begin
      address = 12'h040 + 12'(4 * round);
      old = carrier_reg[round];
      data = $urandom();
      axi_access(1, address, 1, address, data, 4'hF, value);
      model_write(address, data, 4'hF);
      if (value !== old) fail($sformatf("read beside a write of %h returned %h, not the old %h", address, value, old));
      reg_check(address, carrier_reg[round], "CARRIER after the same-cycle write");
    end
    axi_access(1, 12'h000, 1, 12'h004, 32'h5, 4'hF, value);
    model_write(12'h004, 32'h5, 4'hF);
    if (value !== 32'h434F_4D42) fail($sformatf("ID read beside a write returned %h", value));

    // counters: drops on a disabled carrier, write clears
    for (int carrier = 0; carrier < 8; carrier++) set_carrier(carrier, 4'b0001, 3000, 5, 5, carrier != 6);
    enable_partitions(4'b1111);
    for (int number = 0; number < 3; number++) begin
      e = make_key(6, 2, 4'b0001);
      send(e.contrib[0], 0, 8);
      e.contrib[0] = null;
      e.done = 1;
    end
    wait_links_idle();
    core_cycles(60);
    reg_check(12'h0A0, 32'd3, "DROP_MASK after three headers on a disabled carrier");
    reg_write(12'h0A0, 32'h1234_5678);
    reg_check(12'h0A0, 32'd0, "DROP_MASK after a write");
    reg_check(12'h0BC, 32'd0, "WORDS_SENT");

    // hdr_bad saturates at 255
    for (int number = 0; number < 260; number++) begin
      codeblock cb;
      cb = new_codeblock(1, 0, 8'd1, 8'(number), 1, 31'd5, 21'd0, 1, 0);
      cb.fault = FAULT_CHECK;
      send(cb);
    end
    wait_links_idle();
    core_cycles(40);
    check_events(1, 0, 255, 255, 0, 0);
    reg_read(12'h084, value);
    if (value[23:16] !== 8'd255) fail($sformatf("RP_EVENTS_1 hdr_bad reads %0d after 260 bad headers", value[23:16]));
    reg_write(12'h084, 32'h0);
    reg_check(12'h084, 32'h0, "RP_EVENTS_1 after a write");

    // entries that wait show in STATUS
    set_carrier(2, 4'b0011, 300, 5, 5);
    for (int number = 0; number < 3; number++) begin
      e = make_key(2, 2, 4'b0001);
      send(e.contrib[0], 0, 8);
    end
    wait_links_idle();
    core_cycles(60);
    reg_read(12'h008, value);
    if (value[8:4] !== 5'd3) fail($sformatf("STATUS shows %0d entries in use, 3 wait for partition 1", value[8:4]));
    flush_deadlines();
    reg_check(12'h0B8, 32'd3, "CLOSED_DEADLINE");

    // credit counter in STATUS
    dec_hold = 1;
    e = make_key(0, 16 + 8, 4'b0001);
    send(e.contrib[0], 0, 4);
    wait_links_idle();
    core_cycles(100);
    reg_read(12'h008, value);
    if (value[20:16] !== 5'd0) fail($sformatf("STATUS credit counter reads %0d with every credit used", value[20:16]));
    for (int number = 0; number < 8; number++) begin
      dec_extra_edge = core_edges + 2;
      core_cycles(3);
    end
    wait_outputs(0);
    reg_read(12'h008, value);
    if (value[20:16] !== 5'd0) fail($sformatf("STATUS credit counter reads %0d after 8 late credits took 8 words", value[20:16]));

    // a clear and a word near the same core cycle: the count is 0 or 1, and rises once with the word's time
    transitions = 0;
    for (int step = 0; step < 16; step++) begin
      e = make_key(0, 1, 4'b0001);
      send(e.contrib[0], 0, 4);
      wait_links_idle();
      core_cycles(60);
      // the clear is driven eight core cycles after the first offset
      cfg_drive_point();
      dec_extra_edge = core_edges + 1 + step;
      repeat (4) cfg_drive_point();
      s_axi_awaddr = 12'h0BC;
      s_axi_wdata = 32'h0;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      axi_access(0, 12'h000, 1, 12'h0BC, 32'h0, 4'hF, value, 1);
      model_write(12'h0BC, 32'h0, 4'hF);
      core_cycles(40);
      if (!e.done) fail("a word with a credit did not reach the decoder");
      reg_read(12'h0BC, value);
      if (value > 1) fail($sformatf("WORDS_SENT reads %0d after a clear near one word", value));
      results.push_back(int'(value));
      if (step > 0 && results[step] != results[step - 1]) transitions++;
    end
    if (transitions != 1 || results[0] != 0 || results[15] != 1)
      fail($sformatf("clear against a word over sixteen offsets read %p; expected 0 ... 0 1 ... 1", results));
    dec_hold = 0;
    core_cycles(40);
    clear_counters();
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic run_backpressure();
    expectation e;
    logic [3:0] parts;
    for (int lane = 0; lane < 16; lane++) set_lane_ppm(lane, real'($urandom_range(160, 0)) - 80.0);
    for (int carrier = 0; carrier < 4; carrier++) set_carrier(carrier, 4'b1111 >> carrier, 3000, 5 + carrier, 6);
    enable_partitions(4'b1111);
    dec_slowness = 6;
    for (int number = 0; number < 60; number++) begin
      while (open_keys() > 10 || queue_words(0) > 40) @(negedge core_clk);
      if (number == 30) begin
        fork
          begin
            dec_hold = 1;
            core_cycles(400);
            dec_hold = 0;
          end
        join_none
      end
      e = make_key(number % 4, $urandom_range(64, 1), 4'b1111);
      for (int part = 0; part < 4; part++) if (e.contrib[part] != null && e.carrier_mask[part]) send(e.contrib[part], 0, 6);
      for (int part = 0; part < 4; part++) if (!e.carrier_mask[part]) e.contrib[part] = null;
    end
    wait_links_idle();
    wait_outputs(0, 60000);
    dec_slowness = 0;
    core_cycles(40);
    check_counters(0, 0, 0, 0, 0, 0);

    // One-column codeblocks of four single-partition carriers close at their own times while the drain works
    // through a queue of closed entries that formed while credits were held, so closes meet queue pops at every
    // queue depth.
    for (int part = 0; part < 4; part++) set_carrier(4 + part, 4'b0001 << part, 3000, 9 + part, 6);
    for (int round = 0; round < 4; round++) begin
      // The drain can free at most as many entries as the decoder holds
      // credits, so each round starts with all of them granted.
      while (dec_outstanding != DECODER_DEPTH) @(negedge core_clk);
      dec_hold = 1;
      for (int number = 0; number < 5; number++) begin
        for (int part = 0; part < 4; part++) begin
          e = make_key(4 + part, 1 + (number + part + round) % 3, 4'b0001 << part);
          send(e.contrib[part], $urandom_range(3, 0), 4);
        end
      end
      core_cycles($urandom_range(140, 60));
      dec_hold = 0;
      wait_links_idle();
      wait_outputs(1);
    end
    wait_outputs(0);
    check_counters(0, 0, 0, 0, 0, 0);
    check_quiet_status();
  endtask

  // ==========================================================================
  // Run: scan
  // ==========================================================================
  // scan_mode 1 and scan_en 0: every clock root takes scan_clk and every reset pin acts without its
  // synchronizer. Lanes, registers and decoder all run on scan_clk, while the functional clock pins run free.
  // A lane word arrives in every core cycle, so each codeblock is followed by SCAN_IDLE idle columns.
  localparam int SCAN_IDLE = 10;

  task automatic run_scan();
    expectation e;
    int         fall_cycles;
    int         rise_cycles;
    set_carrier(0, 4'b1111, 3000, 6, 6);
    for (int part = 0; part < 4; part++) set_carrier(part + 1, 4'b0001 << part, 3000, 7, 6);
    enable_partitions(4'b1111);

    // combining on scan_clk
    for (int number = 0; number < 6; number++) begin
      e = make_key(0, $urandom_range(24, 1), 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part], 0, SCAN_IDLE);
    end
    wait_links_idle();
    wait_outputs(1);
    check_counters(0, 0, 0, 0, 0, 0);

    // each lane reset pin cuts an accepted codeblock of its partition, which ends with its abort marker
    for (int lane = 0; lane < 16; lane++) begin
      e = make_key(lane / 4 + 1, 40, 4'b0001 << (lane / 4));
      send(e.contrib[lane / 4], 0, SCAN_IDLE);
      while (e.contrib[lane / 4].words_sampled < 4 * 20) @(negedge core_clk);
      lane_reset(lane, 9);
      core_cycles(60);
      e = make_key(lane / 4 + 1, 3, 4'b0001 << (lane / 4));
      send(e.contrib[lane / 4], 0, SCAN_IDLE);
      wait_links_idle();
      wait_outputs(1);
    end
    for (int part = 0; part < 4; part++) begin
      check_events(part, 0, 0, 0, 4, 4);
      reg_write(12'h080 + 12'(4 * part), 32'h0);
    end

    // the core reset pin clears the core domain at once; traffic goes on around it
    for (int number = 0; number < 3; number++) begin
      e = make_key(0, $urandom_range(40, 8), 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part], 0, SCAN_IDLE);
    end
    core_cycles(60);
    core_reset(6, fall_cycles, rise_cycles);
    note($sformatf("on scan_clk, dec_link_up fell %0d and rose %0d cycles after core reset", fall_cycles, rise_cycles));
    if (fall_cycles > 3) fail($sformatf("on scan_clk, dec_link_up fell %0d cycles after core_rst_n", fall_cycles));
    wait_links_idle();
    core_cycles(60);
    for (int number = 0; number < 4; number++) begin
      e = make_key(0, $urandom_range(24, 1), 4'b1111);
      for (int part = 0; part < 4; part++) send(e.contrib[part], 0, SCAN_IDLE);
    end
    wait_links_idle();
    wait_outputs(0);
    check_counters(0, 0, 0, 0, 0, 0);
    for (int part = 0; part < 4; part++) check_events(part, 0, 0, 0, 0, 0);
    check_quiet_status();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    real period;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.678168;
    scan_run = test_name == "scan";
    free_half = period / 2.0;
    if (scan_run) period = 5.0;
    core_period = period;
    core_half = period / 2.0;
    void'($urandom(seed));
    gold_init();

    // bench state
    next_uid = 1;
    next_expectation = 1;
    active = null;
    monitor_on = 0;
    axi_busy = 0;
    core_pause = 0;
    clocks_go = 0;
    dec_stored = 0;
    dec_pending = 0;
    dec_outstanding = 0;
    dec_timer = 0;
    dec_slowness = 0;
    dec_hold = 0;
    dec_granted = 0;
    dec_extra_edge = -1;
    link_up_edge = 0;
    words_received = 0;
    words_counted = 0;
    outputs_counted = 0;
    outputs_complete = 0;
    cfg_window_open = 0;
    traffic_on = 0;
    traffic_keys = 0;
    ft_running = 0;
    ctrl_reg = '0;
    ft_now = '0;
    ft_load_pending = 0;
    ft_load_value = '0;
    axi_w_edge = 0;
    axi_r_edge = 0;
    for (int carrier = 0; carrier < 8; carrier++) begin
      carrier_reg[carrier] = '0;
      key_used[carrier] = 0;
      key_slot[carrier] = '0;
      key_index[carrier] = '0;
    end
    for (int part = 0; part < 4; part++) link_seq[part] = 4'($urandom());
    for (int lane = 0; lane < 16; lane++) begin
      lane_skew[lane] = 0;
      lane_now[lane] = '0;
      lane_nudge[lane] = 0.0;
      lane_phase[lane] = real'($urandom_range(1000, 0)) / 1000.0;
      set_lane_ppm(lane, real'($urandom_range(200, 0)) - 100.0);
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
    end

    // design inputs
    dec_credit = 1'b0;
    ft_strobe = 1'b0;
    ft_time = '0;
    scan_mode = scan_run;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    case (test_name)
      "workload":     watchdog_ns = 20000.0;
      "backpressure": watchdog_ns = 60000.0;
      "scan":         watchdog_ns = 150000.0;
      "deskew":       watchdog_ns = 100000.0;
      "reset_lane", "reset_core": watchdog_ns = 80000.0;
      default:        watchdog_ns = 40000.0;
    endcase
    $display("run %s, seed %0d, core_clk %0.6f ns", test_name, seed, core_period);

    // lockstep needs equal lane clocks
    if (test_name == "contention") begin
      for (int lane = 0; lane < 16; lane++) begin
        lane_phase[lane] = 0.0;
        set_lane_ppm(lane, 0.0);
      end
    end

    start_up();
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "deskew": begin
        run_deskew();
        run_restart_lead();
        run_restart();
        run_restart_stale();
        run_restart_late();
        run_restart_flushed();
        run_sync_false();
        run_sync_far();
        run_sync_depth();
      end
      "contention":   run_contention();
      "arith":        run_arith();
      "errors": begin
        run_errors();
        run_late_join();
        run_sync_late();
        run_sync_lone();
        run_sync_slot();
      end
      "reset_lane": begin
        run_reset_lane();
        run_reset_pause();
      end
      "reset_core": begin
        run_reset_core();
        run_core_request();
      end
      "restart":      run_restart();
      "restart_stale": run_restart_stale();
      "late_join":    run_late_join();
      "reset_pause":  run_reset_pause();
      "core_request": run_core_request();
      "restart_lead": run_restart_lead();
      "restart_late": run_restart_late();
      "restart_flushed": run_restart_flushed();
      "sync_false":   run_sync_false();
      "sync_far":     run_sync_far();
      "sync_late":    run_sync_late();
      "sync_depth":   run_sync_depth();
      "sync_lone":    run_sync_lone();
      "sync_slot":    run_sync_slot();
      "reset_cfg":    run_reset_cfg();
      "axi":          run_axi();
      "backpressure": run_backpressure();
      "scan":         run_scan();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    if (active != null && !active.cut)
      fail($sformatf("decoder output of %s stopped after %0d words", tag_text(active.tag), active.received));
    note($sformatf("%0d decoder words checked", words_received));
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin : watchdog
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
