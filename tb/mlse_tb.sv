`timescale 1ns/1ps

module mlse_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_OPS = 512;
  localparam int MAX_GENERATIONS = 16;
  localparam int SCAN_WIDTH = 29;
  localparam real FCLK_PERIOD = 2.5;
  localparam real RESET_LENGTH = 40.0;
  localparam int SWEEP_RESETS = 80;
  localparam int ONE_BEAT = 65536;
  localparam int FLUSH_CYCLES = 24;

  localparam int PACE_FULL = 0;
  localparam int PACE_TOKEN = 1;
  localparam int PACE_RANDOM = 2;

  localparam logic [4:0] ADDR_CTRL = 5'h00;
  localparam logic [4:0] ADDR_STATUS = 5'h04;
  localparam logic [4:0] ADDR_TAP_A = 5'h08;
  localparam logic [4:0] ADDR_TAP_B = 5'h0C;
  localparam logic [4:0] ADDR_DESKEW = 5'h10;
  localparam logic [4:0] ADDR_UPDATE_WINDOW = 5'h14;
  localparam logic [4:0] ADDR_CONFIG = 5'h18;
  localparam logic [4:0] ADDR_UNMAPPED = 5'h1C;

  localparam logic [31:0] TAP_MASK = 32'h003F_3F3F;
  localparam logic [31:0] DESKEW_MASK = 32'h0000_3F3F;
  localparam logic [31:0] STATUS_MASK = 32'h0000_FF0F;
  localparam logic [31:0] STATUS_AFTER_RELOAD = 32'h0000_0104;

  // clocks and resets
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b1;
  logic frst_n = 1'b1;

  // feed
  logic feed_valid = 1'b0;
  logic feed_start = 1'b0;
  logic [47:0] feed_lane_a = '0;
  logic [47:0] feed_lane_b = '0;
  wire feed_ready;

  // decisions
  wire dec_valid;
  wire dec_start;
  wire [15:0] dec_lane_a;
  wire [15:0] dec_lane_b;

  // register bus
  logic hsel = 1'b0;
  logic [4:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  // test
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  // another subordinate on the bus can stretch its own data phase
  logic other_stall = 1'b0;

  assign hready = hreadyout & ~other_stall;

  mlse_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_start(feed_start),
    .feed_lane_a(feed_lane_a),
    .feed_lane_b(feed_lane_b),
    .dec_valid(dec_valid),
    .dec_start(dec_start),
    .dec_lane_a(dec_lane_a),
    .dec_lane_b(dec_lane_b),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  int unsigned seed = 0;
  real clk_period = 1.111;
  real clk_high = 0.555;
  real clk_low = 0.556;
  real clk_skew = 0.25;
  real fclk_skew = 0.625;
  real fclk_phase = 0.0;
  real watchdog_ns = 60000.0;
  bit setup_done = 1'b0;
  int error_count = 0;
  int engines = 8;
  logic [31:0] config_value = '0;

  longint cycle = 0;

  // own generators, seeded from the run's name
  int unsigned sequence_rng = 32'h1234_5678;
  int unsigned feed_rng = 32'h9E37_79B9;
  int unsigned bus_rng = 32'h85EB_CA6B;

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(xorshift(sequence_rng) % (high - low + 1));
  endfunction

  function automatic int unsigned name_hash(input string text);
    int unsigned value = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++) begin
      value = (value ^ int'(text[i])) * 32'h0100_0193;
    end
    return value;
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL %s %0.3f ns: %s", test_name, $realtime, message);
    error_count++;
    if (error_count >= 8) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // plusargs and clocks
  initial begin : setup
    int unsigned hash;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    hash = name_hash(test_name);
    if (!$value$plusargs("seed=%d", seed)) seed = hash;
    sequence_rng = seed | 32'h1;
    feed_rng = (seed * 32'h9E37_79B9) | 32'h1;
    bus_rng = (seed ^ 32'h85EB_CA6B) | 32'h1;
    begin
      int period_ps;
      int high_ps;
      period_ps = int'(clk_period * 1000.0);
      high_ps = period_ps / 2;
      clk_high = high_ps / 1000.0;
      clk_low = (period_ps - high_ps) / 1000.0;
    end
    clk_skew = clk_period * 0.25;
    fclk_phase = (hash % 2500) / 1000.0;
    $display("INFO run %s seed %0d clk %0.3f ns fclk %0.3f ns phase %0.3f ns", test_name, seed, clk_period,
             FCLK_PERIOD, fclk_phase);
    setup_done = 1'b1;
  end

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(clk_high) clk = 1'b1;
      #(clk_low) clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    wait (setup_done);
    #(fclk_phase);
    forever begin
      #(FCLK_PERIOD / 2.0) fclk = 1'b1;
      #(FCLK_PERIOD / 2.0) fclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin : watchdog
    wait (setup_done);
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog: run did not finish within %0.0f ns", watchdog_ns));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // case files
  logic [63:0] case_cfg [0:15];
  logic [104:0] case_in [0:MAX_BEATS-1];
  logic [32:0] case_out0 [0:MAX_BEATS-1];
  logic [32:0] case_out1 [0:MAX_BEATS-1];
  logic [32:0] case_out2 [0:MAX_BEATS-1];
  logic [32:0] case_out3 [0:MAX_BEATS-1];
  logic [31:0] case_window [0:MAX_BEATS-1];
  int case_stream_beats [0:MAX_BEATS-1];
  string case_name = "";
  int case_beats = 0;
  int case_sets = 0;
  int case_da = 0;
  int case_db = 0;
  logic [35:0] case_taps [0:3];

  function automatic logic [32:0] case_output(input int set, input int row);
    case (set)
      0: return case_out0[row];
      1: return case_out1[row];
      2: return case_out2[row];
      default: return case_out3[row];
    endcase
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      $display("BENCH FAIL %s: missing case file", test_name);
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic check_length33(input string path, input int set);
    for (int r = 0; r < case_beats; r++) begin
      if (case_output(set, r) === '1) fail($sformatf("%s: line %0d missing or unreadable", path, r));
    end
    if (case_output(set, case_beats) !== '1) fail($sformatf("%s: more than %0d lines", path, case_beats));
  endtask

  task automatic load_case(input string name);
    string directory;
    int stream_first;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++) case_cfg[i] = '1;
    for (int r = 0; r < MAX_BEATS; r++) begin
      case_in[r] = '1;
      case_out0[r] = '1;
      case_out1[r] = '1;
      case_out2[r] = '1;
      case_out3[r] = '1;
      case_window[r] = '1;
    end
    require_file({directory, "cfg.hex"});
    $readmemh({directory, "cfg.hex"}, case_cfg);
    case_beats = int'(case_cfg[0]);
    case_sets = int'(case_cfg[1]);
    case_da = int'(case_cfg[2]);
    case_db = int'(case_cfg[3]);
    if (case_beats < 1 || case_beats >= MAX_BEATS || case_sets < 1 || case_sets > 4 || case_da > 32 || case_db > 32) begin
      fail($sformatf("%scfg.hex: values out of range (B %0d T %0d Da %0d Db %0d)", directory, case_beats, case_sets,
                     case_da, case_db));
      $finish;
    end
    for (int t = 0; t < case_sets; t++) case_taps[t] = case_cfg[4 + t][35:0];
    if (int'(case_cfg[4 + case_sets]) != case_beats) begin
      fail($sformatf("%scfg.hex: %0d output beats for %0d input beats", directory, int'(case_cfg[4 + case_sets]),
                     case_beats));
      $finish;
    end

    require_file({directory, "in.hex"});
    $readmemh({directory, "in.hex"}, case_in);
    for (int r = 0; r < case_beats; r++) begin
      if (case_in[r] === '1) fail($sformatf("%sin.hex: line %0d missing or unreadable", directory, r));
    end
    if (case_in[case_beats] !== '1) fail($sformatf("%sin.hex: more than %0d lines", directory, case_beats));

    for (int t = 0; t < case_sets; t++) begin
      string path;
      path = $sformatf("%sout%0d.hex", directory, t);
      require_file(path);
      case (t)
        0: $readmemh(path, case_out0);
        1: $readmemh(path, case_out1);
        2: $readmemh(path, case_out2);
        default: $readmemh(path, case_out3);
      endcase
      check_length33(path, t);
    end
    if (case_sets > 1) begin
      require_file({directory, "windows.hex"});
      $readmemh({directory, "windows.hex"}, case_window);
      for (int r = 0; r < case_beats; r++) begin
        if (case_window[r] === '1) fail($sformatf("%swindows.hex: line %0d missing or unreadable", directory, r));
      end
    end

    // stream lengths and start flags
    stream_first = 0;
    for (int r = 0; r <= case_beats; r++) begin
      bit begins;
      begins = (r == case_beats) || (r == 0) || case_in[r][96] || (case_in[r][104:97] >= FLUSH_CYCLES);
      if (r < case_beats && case_out0[r][32] !== begins)
        fail($sformatf("%s: output beat %0d start flag disagrees with the input streams", name, r));
      if (begins && r > 0) begin
        for (int i = stream_first; i < r; i++) case_stream_beats[i] = r - stream_first;
        stream_first = r;
      end
    end
    $display("INFO case %s: %0d beats, %0d tap sets, Da %0d, Db %0d", name, case_beats, case_sets, case_da, case_db);
  endtask

  function automatic logic [31:0] tap_a_word(input logic [35:0] taps);
    return {10'd0, taps[17:12], 2'd0, taps[11:6], 2'd0, taps[5:0]};
  endfunction

  function automatic logic [31:0] tap_b_word(input logic [35:0] taps);
    return {10'd0, taps[35:30], 2'd0, taps[29:24], 2'd0, taps[23:18]};
  endfunction

  function automatic logic [31:0] deskew_word(input int da, input int db);
    return {18'd0, 6'(db), 2'd0, 6'(da)};
  endfunction

  // played and expected beats
  logic [104:0] play_beat [0:MAX_BEATS-1];
  int play_rate [0:MAX_BEATS-1];
  int play_extra [0:MAX_BEATS-1];
  longint accept_cycle [0:MAX_BEATS-1];
  logic [32:0] expect_beat [0:MAX_BEATS-1];
  bit expect_data [0:MAX_BEATS-1];
  bit expect_deferred [0:MAX_BEATS-1];
  int expect_row [0:MAX_BEATS-1];
  int expect_set [0:MAX_BEATS-1];
  logic [32:0] seen_beat [0:MAX_BEATS-1];
  real seen_time [0:MAX_BEATS-1];
  int play_count = 0;
  int play_next = 0;
  int seen_count = 0;

  function automatic int stream_increment(input int beats);
    int windows;
    longint value;
    longint rated;
    windows = (8 * beats + 32 + 191) / 192;
    value = longint'(ONE_BEAT) * beats * engines / (256 * windows);
    rated = longint'(ONE_BEAT) * 3 * engines / 32;
    return int'(value < rated ? value : rated);
  endfunction

  function automatic int rated_increment();
    return ONE_BEAT * 3 * engines / 32;
  endfunction

  // call at a falling clk edge, where neither the driver nor the monitor runs
  task automatic restart_lists();
    play_count = 0;
    play_next = 0;
    seen_count = 0;
    idle_cycles = 1000;
    tokens = 0;
  endtask

  task automatic queue_rows(input int first, input int count, input int set, input bit deferred);
    for (int r = first; r < first + count; r++) begin
      if (play_count >= MAX_BEATS - 1) begin
        fail("play list full");
        $finish;
      end
      play_beat[play_count] = case_in[r];
      play_rate[play_count] = stream_increment(case_stream_beats[r]);
      play_extra[play_count] = 0;
      expect_beat[play_count] = case_output(set, r);
      expect_data[play_count] = 1'b1;
      expect_deferred[play_count] = deferred;
      expect_row[play_count] = r;
      expect_set[play_count] = set;
      play_count++;
    end
  endtask

  // feed driver
  bit feed_enable = 1'b0;
  int pace_mode = PACE_FULL;
  int idle_cycles = 1000;
  int tokens = 0;
  int burst_left = 0;
  int pause_left = 0;
  logic next_valid = 1'b0;
  logic next_start = 1'b0;
  logic [47:0] next_lane_a = '0;
  logic [47:0] next_lane_b = '0;

  always @(posedge clk) begin : feed_driver
    logic accepted;
    logic offer;
    logic holding;
    logic burst_on;
    logic [104:0] beat;
    int wait_needed;
    bit continues;

    accepted = feed_valid === 1'b1 && feed_ready === 1'b1;
    holding = feed_valid === 1'b1 && !accepted;
    if (accepted) begin
      if (play_next >= play_count) begin
        fail("a beat was accepted while none was offered");
      end else begin
        accept_cycle[play_next] = cycle;
        play_next++;
      end
      idle_cycles = 0;
      tokens -= ONE_BEAT;
    end else if (feed_valid !== 1'b1) begin
      idle_cycles++;
    end

    burst_on = 1'b1;
    if (pace_mode == PACE_RANDOM) begin
      if (burst_left == 0 && pause_left == 0) begin
        burst_left = 4 + int'(xorshift(feed_rng) % 61);
        pause_left = 1 + int'(xorshift(feed_rng) % 12);
      end
      if (burst_left > 0) begin
        burst_left--;
      end else begin
        pause_left--;
        burst_on = 1'b0;
      end
    end

    offer = 1'b0;
    beat = '0;
    if (feed_enable && play_next < play_count) begin
      beat = play_beat[play_next];
      if (pace_mode == PACE_TOKEN) begin
        tokens += play_rate[play_next];
        if (tokens > 2 * ONE_BEAT) tokens = 2 * ONE_BEAT;
      end
      wait_needed = int'(beat[104:97]) + play_extra[play_next];
      continues = !beat[96] && beat[104:97] < FLUSH_CYCLES;
      if (idle_cycles >= wait_needed || holding) begin
        case (pace_mode)
          PACE_TOKEN: offer = holding || tokens >= ONE_BEAT;
          PACE_RANDOM: offer = burst_on;
          default: offer = 1'b1;
        endcase
      end
      // never let pacing idle a continuing stream into a flush
      if (continues && !holding && idle_cycles >= FLUSH_CYCLES - 1) offer = 1'b1;
    end

    if (offer) begin
      next_valid = 1'b1;
      next_start = beat[96];
      next_lane_b = beat[95:48];
      next_lane_a = beat[47:0];
    end else begin
      next_valid = 1'b0;
      next_start = xorshift(feed_rng) % 2 == 1;
      next_lane_b = 48'({xorshift(feed_rng), xorshift(feed_rng)});
      next_lane_a = 48'({xorshift(feed_rng), xorshift(feed_rng)});
    end
  end

  // inputs change a quarter period after the edge, so a combinational path to an output shows
  always @(posedge clk) begin : feed_apply
    #(clk_skew);
    feed_valid = next_valid;
    feed_start = next_start;
    feed_lane_a = next_lane_a;
    feed_lane_b = next_lane_b;
  end

  // decision monitor
  bit monitor_on = 1'b0;
  bit latency_on = 1'b0;
  longint latency_worst = -1;
  int latency_worst_beat = -1;
  int core_reset_edges = 0;

  task automatic compare_beat(input int index, input logic [32:0] expected, input bit with_data, input int set);
    logic [32:0] seen;
    seen = seen_beat[index];
    if (seen[32] !== expected[32] || (with_data && seen[31:0] !== expected[31:0])) begin
      fail($sformatf("output beat %0d (case %s row %0d, tap set %0d) at %0.3f ns: expected start %0d b %04h a %04h, seen start %0d b %04h a %04h",
                     index, case_name, expect_row[index], set, seen_time[index], expected[32], expected[31:16],
                     expected[15:0], seen[32], seen[31:16], seen[15:0]));
    end
  endtask

  always @(posedge clk) begin : decision_monitor
    longint latency;
    int index;
    if (monitor_on) begin
      if ($isunknown(feed_ready) || $isunknown(dec_valid)) fail("feed_ready or dec_valid unknown");
      if (rst_n === 1'b0) begin
        if (feed_ready !== 1'b0) fail("feed_ready high during core reset");
        if (core_reset_edges >= 1 && dec_valid !== 1'b0) fail("dec_valid high during core reset");
      end
      if (dec_valid === 1'b1 && !(rst_n === 1'b0 && core_reset_edges >= 1)) begin
        index = seen_count;
        if ($isunknown({dec_start, dec_lane_b, dec_lane_a})) fail("decision outputs unknown with dec_valid");
        if (index >= play_next) begin
          fail($sformatf("extra or stale output beat: beat %0d seen, %0d beats accepted and %0d queued", index,
                         play_next, play_count));
        end else begin
          seen_beat[index] = {dec_start, dec_lane_b, dec_lane_a};
          seen_time[index] = $realtime;
          if (!expect_deferred[index]) compare_beat(index, expect_beat[index], expect_data[index], expect_set[index]);
          latency = cycle - accept_cycle[index];
          if (latency_on && latency > latency_worst) begin
            latency_worst = latency;
            latency_worst_beat = index;
          end
          seen_count++;
        end
      end
    end
    core_reset_edges = rst_n === 1'b0 ? core_reset_edges + 1 : 0;
  end

  // outputs change only at clock edges
  realtime clk_edge_time = -1.0;
  realtime fclk_edge_time = -1.0;
  realtime rst_fall_time = -1.0;
  realtime rst_rise_time = -1.0;
  realtime frst_fall_time = -1.0;
  realtime frst_rise_time = -1.0;
  realtime ready_rise_time = -1.0;
  realtime first_rise_time = -1.0;

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge fclk) fclk_edge_time = $realtime;
  always @(posedge feed_ready) begin
    ready_rise_time = $realtime;
    if (first_rise_time < rst_rise_time) first_rise_time = $realtime;
  end

  always @(feed_ready) begin
    if (monitor_on && $realtime != clk_edge_time && $realtime != rst_fall_time)
      fail("feed_ready changed between clk edges");
  end

  always @(dec_valid or dec_start or dec_lane_a or dec_lane_b) begin
    if (monitor_on && $realtime != clk_edge_time && $realtime != rst_fall_time)
      fail("a decision output changed between clk edges");
  end

  always @(hreadyout or hrdata or hresp) begin
    if (monitor_on && $realtime != fclk_edge_time && $realtime != frst_fall_time)
      fail("a bus output changed between fclk edges");
  end

  // READY before feed_ready
  //
  // feed_ready first rises after a core reset only once the fabric has taken READY, and READY
  // then reads 1 until the next core reset, except while the mirror is refreshed after a fabric
  // reset, which a read whose address phase ends at the seventh fclk edge after frst_n rises or
  // later no longer sees (Interface, Register map and Resets). Every STATUS read that ends OKAY
  // is judged here
  task automatic judge_ready_read(input realtime accept_time, input logic [31:0] value);
    bit after_rise;
    bit fabric_refresh;
    after_rise = rst_rise_time > rst_fall_time && first_rise_time > rst_rise_time && accept_time > first_rise_time;
    fabric_refresh = frst_fall_time >= 0.0 && accept_time >= frst_fall_time &&
                     (frst_rise_time < frst_fall_time || accept_time < frst_rise_time + 7.0 * FCLK_PERIOD);
    if (after_rise && !fabric_refresh && (value[2] !== 1'b1 || value[0] !== 1'b0))
      fail($sformatf("STATUS 0x%08h without READY in a read accepted at %0.3f ns, %0.3f ns after feed_ready first rose after the core reset",
                     value, accept_time, accept_time - first_rise_time));
  endtask

  // UPDATE_BUSY from request to take
  //
  // UPDATE_BUSY is 1 from the request of an update or of the reload after a core reset until its
  // word is taken, and once it reads 0 every word requested has been taken (Interface, STATUS
  // fields and Updates). So with no UPDATE write and no reset between, a STATUS read with
  // CORE_RESET 0 and UPDATE_BUSY 0 is never followed by one with UPDATE_BUSY 1. A read with
  // CORE_RESET 1, rst_n or frst_n low, and the mirror refresh after a fabric reset each start
  // the judgement again. Every STATUS read that ends OKAY is judged here
  realtime busy_zero_time = -1.0;
  logic [31:0] busy_zero_value = '0;

  task automatic judge_busy_read(input realtime accept_time, input logic [31:0] value);
    bit fabric_refresh;
    fabric_refresh = frst_fall_time >= 0.0 && accept_time >= frst_fall_time &&
                     (frst_rise_time < frst_fall_time || accept_time < frst_rise_time + 7.0 * FCLK_PERIOD);
    if (busy_zero_time >= 0.0 && (rst_n !== 1'b1 || frst_n !== 1'b1 || rst_fall_time > busy_zero_time ||
                                  frst_fall_time > busy_zero_time))
      busy_zero_time = -1.0;
    if (value[0] !== 1'b0 || fabric_refresh) begin
      busy_zero_time = -1.0;
    end else if (value[1] === 1'b1) begin
      if (busy_zero_time >= 0.0)
        fail($sformatf("STATUS 0x%08h with UPDATE_BUSY in a read accepted at %0.3f ns, after 0x%08h at %0.3f ns with no UPDATE write or reset between",
                       value, accept_time, busy_zero_value, busy_zero_time));
      busy_zero_time = -1.0;
    end else if (busy_zero_time < 0.0) begin
      busy_zero_time = accept_time;
      busy_zero_value = value;
    end
  endtask

  // a CTRL write that writes UPDATE as 1 starts the judgement again
  task automatic judge_busy_write(input logic [4:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] written;
    written = lane_merge(32'h0, data, address, size);
    if ({address[4:2], 2'b00} == ADDR_CTRL && written[0])
      busy_zero_time = -1.0;
  endtask

  // bus monitor
  //
  // the subordinate inserts no wait state, and answers ERROR only to a transfer
  // whose data phase meets the fabric reset
  int fabric_release_edges = 0;
  bit error_second_due = 1'b0;

  always @(posedge fclk) begin : bus_monitor
    if (monitor_on) begin
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail("hreadyout or hresp unknown");
      end else begin
        if (error_second_due && !(hresp && hreadyout)) fail("ERROR response without its second cycle");
        if (!error_second_due && hresp && hreadyout) fail("ERROR response without its first cycle");
        if (!hreadyout && !hresp) fail("wait state: hreadyout low without ERROR");
        if (hresp && !hreadyout && frst_n === 1'b1 && fabric_release_edges >= 3)
          fail("ERROR response outside fabric reset");
      end
    end
    error_second_due = hresp === 1'b1 && hreadyout === 1'b0;
    if (frst_n !== 1'b1) fabric_release_edges = 0;
    else if (fabric_release_edges < 1000) fabric_release_edges++;
  end

  // bus master
  bit op_write [0:MAX_OPS-1];
  bit op_select [0:MAX_OPS-1];
  int op_wait [0:MAX_OPS-1];
  logic [1:0] op_trans [0:MAX_OPS-1];
  logic [4:0] op_address [0:MAX_OPS-1];
  logic [2:0] op_size [0:MAX_OPS-1];
  logic [31:0] op_wdata [0:MAX_OPS-1];
  logic [31:0] op_rdata [0:MAX_OPS-1];
  bit op_error [0:MAX_OPS-1];
  realtime op_accept_time [0:MAX_OPS-1];
  realtime op_done_time [0:MAX_OPS-1];
  int op_total = 0;
  bit ahb_abort = 1'b0;

  task automatic op_clear();
    op_total = 0;
  endtask

  task automatic op_add_raw(input bit select, input logic [1:0] trans, input bit write, input logic [4:0] address,
                            input logic [2:0] size, input logic [31:0] data);
    op_select[op_total] = select;
    op_trans[op_total] = trans;
    op_write[op_total] = write;
    op_address[op_total] = address;
    op_size[op_total] = size;
    op_wdata[op_total] = data;
    op_wait[op_total] = 0;
    op_rdata[op_total] = 'x;
    op_error[op_total] = 1'b0;
    op_accept_time[op_total] = -1.0;
    op_done_time[op_total] = -1.0;
    op_total++;
  endtask

  task automatic op_add(input bit write, input logic [4:0] address, input logic [31:0] data);
    op_add_raw(1'b1, 2'b10, write, address, 3'd2, data);
  endtask

  // a transfer to another subordinate, which adds wait states to its data phase
  task automatic op_add_other(input int waits);
    op_add_raw(1'b0, 2'b10, xorshift(bus_rng) % 2 == 1, 5'(xorshift(bus_rng)), 3'd2, xorshift(bus_rng));
    op_wait[op_total - 1] = waits;
  endtask

  logic bus_hsel = 1'b0;
  logic [1:0] bus_htrans = '0;
  logic bus_hwrite = 1'b0;
  logic [4:0] bus_haddr = '0;
  logic [2:0] bus_hsize = '0;
  logic [2:0] bus_hburst = '0;
  logic [3:0] bus_hprot = '0;
  logic [31:0] bus_hwdata = '0;
  logic bus_other_stall = 1'b0;

  always @(posedge fclk) begin : bus_apply
    #(fclk_skew);
    other_stall = bus_other_stall;
    hsel = bus_hsel;
    htrans = bus_htrans;
    hwrite = bus_hwrite;
    haddr = bus_haddr;
    hsize = bus_hsize;
    hburst = bus_hburst;
    hprot = bus_hprot;
    hwdata = bus_hwdata;
  end

  task automatic drive_address(input int index);
    bus_hsel = op_select[index];
    bus_htrans = op_trans[index];
    bus_hwrite = op_write[index];
    bus_haddr = op_address[index];
    bus_hsize = op_size[index];
    bus_hburst = 3'(xorshift(bus_rng));
    bus_hprot = 4'(xorshift(bus_rng));
  endtask

  // idle cycles carry random control values, which the subordinate must ignore
  task automatic drive_idle();
    bus_hsel = xorshift(bus_rng) % 2 == 1;
    bus_htrans = 2'b00;
    bus_hwrite = xorshift(bus_rng) % 2 == 1;
    bus_haddr = 5'(xorshift(bus_rng));
    bus_hsize = 3'd2;
    bus_hburst = 3'(xorshift(bus_rng));
    bus_hprot = 4'(xorshift(bus_rng));
  endtask

  task automatic ahb_run();
    int address_index;
    int data_index;
    int next_index;
    int done;
    int stall_left;
    @(posedge fclk);
    drive_address(0);
    bus_hwdata = xorshift(bus_rng);
    address_index = 0;
    next_index = 1;
    data_index = -1;
    done = 0;
    stall_left = 0;
    while (done < op_total) begin
      @(posedge fclk);
      if (ahb_abort) begin
        drive_idle();
        bus_other_stall = 1'b0;
        return;
      end
      if (hready !== 1'b1) begin
        if (stall_left > 0) stall_left--;
        if (stall_left == 0) bus_other_stall = 1'b0;
      end else begin
        if (data_index >= 0) begin
          op_rdata[data_index] = hrdata;
          op_done_time[data_index] = $realtime;
          op_error[data_index] = op_select[data_index] && hresp === 1'b1;
          if (!op_write[data_index] && op_select[data_index] && !op_error[data_index] && $isunknown(hrdata))
            fail($sformatf("hrdata unknown on a read of 0x%02h", op_address[data_index]));
          if (!op_write[data_index] && op_select[data_index] && !op_error[data_index] &&
              {op_address[data_index][4:2], 2'b00} == ADDR_STATUS)
            begin
              judge_ready_read(op_accept_time[data_index], hrdata);
              judge_busy_read(op_accept_time[data_index], hrdata);
            end
          if (op_write[data_index] && op_select[data_index] && op_trans[data_index][1])
            judge_busy_write(op_address[data_index], op_wdata[data_index], op_size[data_index]);
          done++;
        end
        data_index = address_index;
        if (data_index >= 0) op_accept_time[data_index] = $realtime;
        if (next_index < op_total) begin
          drive_address(next_index);
          address_index = next_index;
          next_index++;
        end else begin
          drive_idle();
          address_index = -1;
        end
        if (data_index >= 0 && op_write[data_index]) bus_hwdata = op_wdata[data_index];
        else bus_hwdata = xorshift(bus_rng);
        if (data_index >= 0 && op_wait[data_index] > 0) begin
          stall_left = op_wait[data_index];
          bus_other_stall = 1'b1;
        end
        if (data_index < 0) done = op_total;
      end
    end
  endtask

  // register model of the bench
  logic [31:0] model_tap_a = 32'h8;
  logic [31:0] model_tap_b = 32'h8;
  logic [31:0] model_deskew = 32'h0;

  task automatic model_reset();
    model_tap_a = 32'h8;
    model_tap_b = 32'h8;
    model_deskew = 32'h0;
  endtask

  function automatic logic [31:0] lane_merge(input logic [31:0] old_value, input logic [31:0] data,
                                             input logic [4:0] address, input logic [2:0] size);
    logic [3:0] lanes;
    logic [31:0] result;
    case (size)
      3'd0: lanes = 4'b0001 << address[1:0];
      3'd1: lanes = address[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
    result = old_value;
    for (int i = 0; i < 4; i++) if (lanes[i]) result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  task automatic model_write(input logic [4:0] address, input logic [31:0] data, input logic [2:0] size);
    case ({address[4:2], 2'b00})
      ADDR_TAP_A: model_tap_a = lane_merge(model_tap_a, data, address, size) & TAP_MASK;
      ADDR_TAP_B: model_tap_b = lane_merge(model_tap_b, data, address, size) & TAP_MASK;
      ADDR_DESKEW: model_deskew = lane_merge(model_deskew, data, address, size) & DESKEW_MASK;
      default: ;
    endcase
  endtask

  task automatic check_status_word(input logic [31:0] value, input string context_text);
    if ((value & ~STATUS_MASK) != 0) fail($sformatf("%s: STATUS 0x%08h has undefined bits set", context_text, value));
    if (value[0] && (value[2] || value[3] || value[15:8] != 0))
      fail($sformatf("%s: STATUS 0x%08h has mirrored fields set while CORE_RESET is 1", context_text, value));
  endtask

  // STATUS and UPDATE_WINDOW are checked for their defined bits only
  task automatic check_read(input logic [4:0] address, input logic [31:0] value, input string context_text);
    logic [31:0] expected;
    bit fixed;
    fixed = 1'b1;
    case ({address[4:2], 2'b00})
      ADDR_CTRL: expected = 32'h0;
      ADDR_TAP_A: expected = model_tap_a;
      ADDR_TAP_B: expected = model_tap_b;
      ADDR_DESKEW: expected = model_deskew;
      ADDR_CONFIG: expected = config_value;
      ADDR_UNMAPPED: expected = 32'h0;
      ADDR_STATUS: begin
        fixed = 1'b0;
        check_status_word(value, context_text);
      end
      default: begin
        fixed = 1'b0;
        if (value[31:24] != 0)
          fail($sformatf("%s: UPDATE_WINDOW 0x%08h has undefined bits set", context_text, value));
      end
    endcase
    if (fixed && value !== expected)
      fail($sformatf("%s: read 0x%02h gave 0x%08h, expected 0x%08h", context_text, address, value, expected));
  endtask

  task automatic reg_write(input logic [4:0] address, input logic [31:0] data);
    op_clear();
    op_add(1'b1, address, data);
    ahb_run();
    if (op_error[0]) fail($sformatf("write of 0x%02h answered ERROR", address));
    else model_write(address, data, 3'd2);
  endtask

  // the model takes every write of the list that ended OKAY
  task automatic model_take_writes();
    for (int i = 0; i < op_total; i++)
      if (op_select[i] && op_trans[i][1] && op_write[i] && !op_error[i])
        model_write(op_address[i], op_wdata[i], op_size[i]);
  endtask

  task automatic reg_read(input logic [4:0] address, output logic [31:0] data);
    op_clear();
    op_add(1'b0, address, 32'h0);
    ahb_run();
    data = op_rdata[0];
    if (op_error[0]) fail($sformatf("read of 0x%02h answered ERROR", address));
    else check_read(address, data, "read");
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
  endtask

  task automatic wait_fclk(input int count);
    repeat (count) @(posedge fclk);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout,
                             input string what, output logic [31:0] status);
    realtime limit;
    limit = $realtime + timeout;
    read_status(status);
    while ((status & mask) != value) begin
      if ($realtime > limit) begin
        fail($sformatf("%s not seen within %0.0f ns (STATUS 0x%08h)", what, timeout, status));
        return;
      end
      read_status(status);
    end
  endtask

  task automatic wait_generation(input logic [7:0] target, input real timeout, output logic [31:0] status);
    wait_status(32'h0000_FF00, {16'd0, target, 8'd0}, timeout, $sformatf("GENERATION %0d", target), status);
  endtask

  // mirror settled, twice 100 ns apart
  task automatic wait_settled(output logic [31:0] status);
    logic [31:0] first;
    realtime limit;
    limit = $realtime + 8000.0;
    forever begin
      read_status(first);
      if (first[2] && !first[3] && !first[1]) begin
        #100.0;
        read_status(status);
        if (status[2] && !status[3] && !status[1] && status[15:8] == first[15:8]) return;
      end
      if ($realtime > limit) begin
        fail($sformatf("core did not settle (STATUS 0x%08h)", first));
        status = first;
        return;
      end
    end
  endtask

  task automatic program_taps(input logic [35:0] taps, input int da, input int db);
    reg_write(ADDR_TAP_A, tap_a_word(taps));
    reg_write(ADDR_TAP_B, tap_b_word(taps));
    reg_write(ADDR_DESKEW, deskew_word(da, db));
  endtask

  task automatic update_and_wait(output logic [7:0] generation);
    logic [31:0] status;
    read_status(status);
    if (!status[2] || status[0]) fail($sformatf("update requested while the core is not ready (STATUS 0x%08h)", status));
    reg_write(ADDR_CTRL, 32'h1);
    wait_generation(status[15:8] + 8'd1, 8000.0, status);
    generation = status[15:8];
  endtask

  task automatic program_and_update(input int set, output logic [7:0] generation);
    program_taps(case_taps[set], case_da, case_db);
    update_and_wait(generation);
  endtask

  // resets
  task automatic core_reset_fall();
    rst_fall_time = $realtime;
    rst_n = 1'b0;
    #0.001;
    if (feed_ready !== 1'b0) fail("feed_ready did not fall with rst_n");
  endtask

  task automatic core_reset_rise();
    rst_rise_time = $realtime;
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_fall();
    frst_fall_time = $realtime;
    frst_n = 1'b0;
  endtask

  task automatic fabric_reset_rise();
    frst_rise_time = $realtime;
    frst_n = 1'b1;
  endtask

  task automatic both_resets_fall();
    rst_fall_time = $realtime;
    frst_fall_time = $realtime;
    rst_n = 1'b0;
    frst_n = 1'b0;
    #0.001;
    if (feed_ready !== 1'b0) fail("feed_ready did not fall with rst_n");
  endtask

  // feed_ready rise after release
  task automatic check_ready_rise(input realtime from_time, input real bound, input string what);
    realtime limit;
    limit = from_time + bound;
    while (first_rise_time < from_time && $realtime <= limit) @(posedge clk);
    if (first_rise_time < from_time) begin
      fail($sformatf("%s: feed_ready did not rise within %0.1f ns", what, bound));
      wait (feed_ready === 1'b1);
    end else if (first_rise_time - from_time > bound) begin
      fail($sformatf("%s: feed_ready rose %0.1f ns after release, bound %0.1f ns", what, first_rise_time - from_time,
                     bound));
    end
    $display("INFO %s: feed_ready rose %0.1f ns (%0d clk cycles) after release, bound %0.1f ns", what,
             first_rise_time - from_time, int'((first_rise_time - from_time) / clk_period), bound);
  endtask

  // STATUS read in every fclk cycle but one in three from the release until a read follows the
  // first rise of feed_ready, so that a rise before the fabric has taken READY shows; the read
  // after the rise must come within three fclk cycles of it
  task automatic poll_ready_rise(input realtime from_time, input real bound, input string what);
    realtime first_ready;
    realtime first_after;
    realtime limit;
    first_ready = -1.0;
    first_after = -1.0;
    limit = from_time + bound + 4.0 * FCLK_PERIOD;
    while (first_after < 0.0 && $realtime <= limit) begin
      op_clear();
      for (int i = 0; i < 8; i++) op_add(1'b0, ADDR_STATUS, 32'h0);
      ahb_run();
      for (int i = 0; i < 8; i++) begin
        if (op_error[i]) fail($sformatf("%s: STATUS read answered ERROR", what));
        else check_read(op_address[i], op_rdata[i], what);
        if (op_rdata[i][2] === 1'b1 && first_ready < 0.0) first_ready = op_accept_time[i];
        if (first_rise_time > from_time && op_accept_time[i] > first_rise_time && first_after < 0.0)
          first_after = op_accept_time[i];
      end
    end
    if (first_after < 0.0) begin
      fail($sformatf("%s: no STATUS read followed the rise of feed_ready", what));
    end else begin
      if (first_after - first_rise_time > 3.0 * FCLK_PERIOD)
        fail($sformatf("%s: the first STATUS read after the rise of feed_ready came %0.3f ns after it", what,
                       first_after - first_rise_time));
      if (first_ready < 0.0)
        $display("INFO %s: READY not read 1 by the first read after feed_ready rose %0.3f ns after release", what,
                 first_rise_time - from_time);
      else
        $display("INFO %s: READY first read 1 in a read accepted %0.3f ns after release, feed_ready rose %0.3f ns after release",
                 what, first_ready - from_time, first_rise_time - from_time);
    end
  endtask

  task automatic check_all_registers(input string context_text);
    op_clear();
    for (int i = 0; i < 8; i++) op_add(1'b0, 5'(4 * i), 32'h0);
    ahb_run();
    for (int i = 0; i < 8; i++) check_read(op_address[i], op_rdata[i], context_text);
  endtask

  task automatic power_up();
    logic [31:0] status;
    logic [31:0] value;
    // both resets fall before the first clock edge, so the synchronizers set at once
    wait (setup_done);
    #0.1;
    both_resets_fall();
    #10.0;
    monitor_on = 1'b1;
    #(2.0 * RESET_LENGTH + fclk_phase);
    fabric_reset_rise();
    wait_fclk(4);
    model_reset();

    // fabric up, core held in reset
    op_clear();
    op_add(1'b0, ADDR_CONFIG, 32'h0);
    ahb_run();
    config_value = op_rdata[0];
    engines = int'(config_value[3:0]);
    if (engines < 6 || engines > 8 || config_value[15:8] != 8'd24 || (config_value & 32'hFFFF_00F0) != 0) begin
      fail($sformatf("CONFIG reads 0x%08h", config_value));
      if (engines < 6 || engines > 8) engines = 8;
    end
    check_all_registers("reset values");
    read_status(status);
    // the reload may count as requested while the core is still held
    if ((status & ~32'h2) != 32'h1)
      fail($sformatf("STATUS reads 0x%08h with only the core in reset, expected CORE_RESET alone", status));
    reg_read(ADDR_UPDATE_WINDOW, value);
    if (value != 0) fail($sformatf("UPDATE_WINDOW reads 0x%08h in core reset", value));

    @(posedge clk);
    #(clk_period * 0.6);
    core_reset_rise();
    fork
      check_ready_rise(rst_rise_time, 120.0 * clk_period + 8.0 * FCLK_PERIOD, "power-up");
      poll_ready_rise(rst_rise_time, 120.0 * clk_period + 8.0 * FCLK_PERIOD, "power-up");
    join
    // APPLYING may still show in the first mirrored copy after READY
    wait_status(32'h5, 32'h4, 2000.0, "READY after power-up", status);
    wait_settled(status);
    if (status != STATUS_AFTER_RELOAD)
      fail($sformatf("STATUS reads 0x%08h after the reload, expected 0x%08h", status, STATUS_AFTER_RELOAD));
    reg_read(ADDR_UPDATE_WINDOW, value);
    if (value != 0) fail($sformatf("UPDATE_WINDOW reads 0x%08h after the reload", value));
    $display("INFO %0d engines, rated load %0.2f pairs per cycle", engines, 0.75 * engines);
  endtask

  // waiting and finishing
  task automatic wait_played(input int target, input real timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (play_next < target) begin
      @(posedge clk);
      if ($realtime > limit) begin
        fail($sformatf("feed stalled: %0d of %0d beats accepted", play_next, target));
        return;
      end
    end
  endtask

  task automatic wait_outputs(input int target);
    int last_seen;
    int last_played;
    int quiet;
    last_seen = seen_count;
    last_played = play_next;
    quiet = 0;
    while (seen_count < target) begin
      @(posedge clk);
      if (seen_count != last_seen || play_next != last_played) begin
        last_seen = seen_count;
        last_played = play_next;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 3000) begin
        fail($sformatf("missing output: %0d of %0d beats seen, %0d accepted, nothing for 3000 cycles", seen_count,
                       target, play_next));
        return;
      end
    end
  endtask

  task automatic wait_all_outputs();
    wait_outputs(play_count);
  endtask

  task automatic print_latency();
    if (latency_worst < 0) begin
      fail("no latency measured");
    end else begin
      $display("INFO worst latency at beat %0d", latency_worst_beat);
      $display("FIGURE latency_cycles %0d", latency_worst);
    end
  endtask

  task automatic finish_run();
    repeat (600) @(posedge clk);
    if (seen_count != play_count)
      fail($sformatf("%0d output beats seen, %0d expected", seen_count, play_count));
    if (error_count == 0) begin
      $display("INFO run %s done at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // a reset falls at a random moment of a cycle in which a beat is offered
  task automatic wait_offered_beat(input int target);
    wait_played(target, 20000.0);
    @(negedge clk);
    while (feed_valid !== 1'b1 && play_next < play_count) @(negedge clk);
    if (feed_valid !== 1'b1) fail("no beat left to offer at the reset");
    #(clk_period * (0.05 + 0.4 * pick(0, 99) / 100.0));
  endtask

  // STATUS before a quiet core reset, which a mirror copy taken in the reset
  // before CORE_RESET reads 1 must still match
  logic [31:0] status_before_reset = '0;
  bit status_before_valid = 1'b0;

  // back-to-back reads
  task automatic read_sweep(input int count, input string context_text);
    logic [7:0] last_generation;
    bit have_generation;
    real first_flag;
    bit core_in_reset;
    // STATUS in every other cycle, every register in turn between
    op_clear();
    for (int i = 0; i < count; i++) op_add(1'b0, i % 2 == 0 ? ADDR_STATUS : 5'(4 * ((i / 2) % 8)), 32'h0);
    ahb_run();
    have_generation = 1'b0;
    last_generation = 0;
    first_flag = -1.0;
    for (int i = 0; i < count; i++) begin
      if (op_address[i] == ADDR_STATUS && op_rdata[i][0] && first_flag < 0.0 && rst_fall_time >= 0.0 &&
          op_accept_time[i] > rst_fall_time)
        first_flag = op_accept_time[i] - rst_fall_time;
      check_read(op_address[i], op_rdata[i], context_text);
      core_in_reset = rst_fall_time >= 0.0 && op_accept_time[i] > rst_fall_time + 3.0 * FCLK_PERIOD &&
                      (rst_rise_time < rst_fall_time || op_accept_time[i] < rst_rise_time);
      if (op_address[i] == ADDR_STATUS) begin
        if (core_in_reset && !op_rdata[i][0])
          fail($sformatf("%s: CORE_RESET reads 0 at %0.3f ns, more than three fclk cycles into the core reset",
                         context_text, op_accept_time[i]));
        if (status_before_valid && rst_fall_time >= 0.0 && op_accept_time[i] > rst_fall_time &&
            (rst_rise_time < rst_fall_time || op_accept_time[i] < rst_rise_time) && !op_rdata[i][0] &&
            (op_rdata[i][2] != status_before_reset[2] || op_rdata[i][15:8] != status_before_reset[15:8]))
          fail($sformatf("%s: STATUS 0x%08h in the core reset before CORE_RESET, 0x%08h before the reset",
                         context_text, op_rdata[i], status_before_reset));
        if (op_rdata[i][0]) have_generation = 1'b0;
        if (!op_rdata[i][0] && op_rdata[i][2]) begin
          if (have_generation && op_rdata[i][15:8] != last_generation && op_rdata[i][15:8] != last_generation + 8'd1)
            fail($sformatf("%s: GENERATION went from %0d to %0d", context_text, last_generation, op_rdata[i][15:8]));
          last_generation = op_rdata[i][15:8];
          have_generation = 1'b1;
        end
      end
      if (i == count - 1 && first_flag >= 0.0)
        $display("INFO %s: CORE_RESET first read 1 in a transfer accepted %0.3f ns after rst_n fell", context_text,
                 first_flag);
      if (op_address[i] == ADDR_UPDATE_WINDOW) begin
        if (core_in_reset && op_rdata[i] != 0)
          fail($sformatf("%s: UPDATE_WINDOW reads 0x%08h in core reset", context_text, op_rdata[i]));
      end
    end
  endtask

  // pauses before the four beats after the first beat of each later window, so that for most of
  // the time the newest window is under five beats and could still be cancelled
  task automatic pause_after_openings(output int windows);
    int stream_first;
    stream_first = 0;
    windows = 0;
    for (int i = 0; i < play_count; i++) begin
      if (i == 0 || play_beat[i][96] || play_beat[i][104:97] >= FLUSH_CYCLES) begin
        stream_first = i;
        windows += (8 * case_stream_beats[expect_row[i]] + 32 + 191) / 192;
      end
      if (i - stream_first >= 21 && (i - stream_first + 3) % 24 < 4) play_extra[i] = FLUSH_CYCLES - 4;
    end
  endtask

  // runs

  task automatic run_workload();
    logic [7:0] generation;
    int period_beats;
    int low;
    int high;
    longint cycles;
    longint figure;
    longint round;
    longint last_cycle;
    realtime last_edge;
    realtime from_ns;
    realtime to_ns;
    watchdog_ns = 20000.0;
    power_up();
    load_case("workload");

    // the power run needs a feed that toggles
    for (int r = 1; r < case_beats; r++) begin
      if (case_in[r][95:0] !== ~case_in[r - 1][95:0]) begin
        fail($sformatf("workload beat %0d does not invert every sample bit of beat %0d", r, r - 1));
        break;
      end
    end

    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_FULL;
    queue_rows(0, case_beats, 0, 1'b0);
    feed_enable = 1'b1;
    wait_all_outputs();

    // the feed runs ahead of the slots until the window buffers are full, which takes
    // 64N / (32 - 3N) + 2N windows, so measure whole rounds of 2N windows from four windows later
    period_beats = 48 * engines;
    low = 24 * (64 * engines / (32 - 3 * engines) + 2 * engines + 4);
    high = low + period_beats * ((case_beats - 96 - low) / period_beats);
    if (high <= low) begin
      fail("workload case too short for a steady-state measurement");
    end else begin
      cycles = accept_cycle[high] - accept_cycle[low];
      figure = (longint'(8000) * (high - low) + cycles / 2) / cycles;

      // a round gives each of the 2N slots one window of 256 steps at a step every other
      // cycle, so it takes 512 cycles exactly when no slot stands idle
      for (int first = low; first < high; first += period_beats) begin
        round = accept_cycle[first + period_beats] - accept_cycle[first];
        if (round != 512)
          fail($sformatf("steady state: beats %0d to %0d accepted in %0d cycles, not 512", first,
                         first + period_beats, round));
      end

      // the power window is the same rounds, from the edges that accepted beats low and high
      @(negedge clk);
      last_edge = clk_edge_time;
      last_cycle = cycle - 1;
      from_ns = last_edge - (last_cycle - accept_cycle[low]) * (clk_high + clk_low);
      to_ns = last_edge - (last_cycle - accept_cycle[high]) * (clk_high + clk_low);
      $display("INFO steady state: beats %0d to %0d accepted in %0d cycles, from %0.3f to %0.3f ns", low, high,
               cycles, from_ns, to_ns);
      $display("FIGURE pairs_per_kcycle %0d", figure);
      $display("FIGURE steady_from_ns %0.3f", from_ns);
      $display("FIGURE steady_to_ns %0.3f", to_ns);
    end
    finish_run();
  endtask

  task automatic run_latency();
    logic [7:0] generation;
    int pause_count;
    watchdog_ns = 20000.0;
    power_up();
    load_case("random");
    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_TOKEN;
    queue_rows(0, case_beats, 0, 1'b0);
    for (int i = 0; i < play_count; i++) play_rate[i] = rated_increment();

    // pauses at several positions inside windows, each shorter than the flush time
    pause_count = 0;
    for (int k = 1; k < 9; k++) begin
      int index;
      int position;
      position = (k * 7 + pick(0, 3)) % 24;
      index = 24 * (k * (case_beats / 24) / 10) + position - 4;
      if (index > 0 && index < play_count && play_beat[index][104:97] == 0 && !play_beat[index][96]) begin
        play_extra[index] = pick(6, FLUSH_CYCLES - 1);
        pause_count++;
      end
    end
    $display("INFO %0d feed pauses", pause_count);
    latency_on = 1'b1;
    feed_enable = 1'b1;
    wait_all_outputs();
    print_latency();
    finish_run();
  endtask

  task automatic run_slow();
    logic [7:0] generation;
    watchdog_ns = 20000.0;
    power_up();
    load_case("slow");
    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_FULL;
    queue_rows(0, case_beats, 0, 1'b0);
    latency_on = 1'b1;
    feed_enable = 1'b1;
    wait_all_outputs();
    print_latency();
    finish_run();
  endtask

  // short streams against the rate for their length and the latency limit
  localparam int LATENCY_LIMIT = 1200;

  int stream_firsts [0:MAX_BEATS-1];
  int stream_total = 0;

  task automatic find_streams();
    stream_total = 0;
    for (int i = 0; i < play_count; i++) begin
      if (i == 0 || play_beat[i][96] || play_beat[i][104:97] >= FLUSH_CYCLES) begin
        stream_firsts[stream_total] = i;
        stream_total++;
      end
    end
    stream_firsts[stream_total] = play_count;
  endtask

  function automatic int stream_windows(input int stream);
    return (8 * (stream_firsts[stream + 1] - stream_firsts[stream]) + 32 + 191) / 192;
  endfunction

  // pairs per 1000 cycles for streams of the given beats, by the rate formula
  function automatic longint formula_per_kcycle(input int beats);
    int windows;
    windows = (8 * beats + 32 + 191) / 192;
    return longint'(1000) * 8 * beats * engines / (256 * windows);
  endfunction

  task automatic check_rate(input string what, input longint pairs, input longint cycles, input longint expected);
    longint measured;
    measured = (1000 * pairs + cycles / 2) / cycles;
    $display("INFO %s: %0d pairs in %0d cycles, %0d pairs per 1000 cycles, expected %0d", what, pairs, cycles,
             measured, expected);
    if (100 * measured < 99 * expected)
      fail($sformatf("%s: %0d pairs per 1000 cycles, below the %0d expected", what, measured, expected));
  endtask

  task automatic check_latency(input string what);
    $display("INFO %s: worst latency %0d cycles at beat %0d", what, latency_worst, latency_worst_beat);
    if (latency_worst > LATENCY_LIMIT)
      fail($sformatf("%s: a pair took %0d cycles, above the limit of %0d", what, latency_worst, LATENCY_LIMIT));
  endtask

  task automatic short_streams();
    logic [7:0] generation;
    longint worst;
    int first;
    int last;
    int windows;
    int gap;
    longint expected;
    longint offered;
    worst = latency_worst;

    // joined streams of one window at full load, rate from the decisions of whole rounds of 2N windows
    load_case("short_joins");
    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_FULL;
    queue_rows(0, case_beats, 0, 1'b0);
    latency_on = 1'b0;
    feed_enable = 1'b1;
    wait_all_outputs();
    find_streams();
    first = 2 * engines + 2;
    last = first;
    windows = 0;
    for (int s = first; s < stream_total; s++) begin
      windows += stream_windows(s);
      if (windows % (2 * engines) == 0) last = s + 1;
    end
    if (last >= stream_total || last == first) begin
      fail("short_joins too short for a rate measurement");
    end else begin
      check_rate("joined streams at full load", 8 * (stream_firsts[last] - stream_firsts[first]),
                 longint'((seen_time[stream_firsts[last]] - seen_time[stream_firsts[first]]) / clk_period + 0.5),
                 formula_per_kcycle(stream_firsts[first + 1] - stream_firsts[first]));
    end
    repeat (200) @(posedge clk);

    // the same streams offered at that rate
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_TOKEN;
    queue_rows(0, case_beats, 0, 1'b0);
    latency_worst = -1;
    latency_on = 1'b1;
    wait_all_outputs();
    check_latency("joined streams at their rate");
    if (latency_worst > worst) worst = latency_worst;
    repeat (200) @(posedge clk);

    // bursts that each end in a flush, offered below their rate, so that no burst may be held back
    load_case("short_flushes");
    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    latency_worst = -1;
    pace_mode = PACE_FULL;
    queue_rows(0, case_beats, 0, 1'b0);
    wait_all_outputs();
    find_streams();
    gap = int'(play_beat[stream_firsts[1]][104:97]);
    first = 1;
    last = stream_total - 1;
    offered = longint'(1000) * 8 * (stream_firsts[2] - stream_firsts[1]) / (stream_firsts[2] - stream_firsts[1] + gap);
    expected = formula_per_kcycle(stream_firsts[2] - stream_firsts[1]);
    check_rate("flushed bursts", 8 * (stream_firsts[last] - stream_firsts[first]),
               accept_cycle[stream_firsts[last]] - accept_cycle[stream_firsts[first]],
               offered < expected ? offered : expected);
    check_latency("flushed bursts");
    if (latency_worst > worst) worst = latency_worst;
    repeat (200) @(posedge clk);

    // streams that cancel a window one to three beats before their end
    load_case("short_leads");
    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    latency_worst = -1;
    pace_mode = PACE_TOKEN;
    queue_rows(0, case_beats, 0, 1'b0);
    wait_all_outputs();
    check_latency("streams with cancelled windows");
    if (latency_worst > worst) worst = latency_worst;
    repeat (200) @(posedge clk);

    // streams of one beat at full load
    load_case("short_beats");
    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    latency_on = 1'b0;
    pace_mode = PACE_FULL;
    queue_rows(0, case_beats, 0, 1'b0);
    wait_all_outputs();
    latency_worst = worst;
  endtask

  task automatic run_streams();
    logic [7:0] generation;
    logic [31:0] status;
    int windows;
    watchdog_ns = 40000.0;
    power_up();
    load_case("streams");
    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_TOKEN;
    queue_rows(0, case_beats, 0, 1'b0);
    pause_after_openings(windows);
    latency_on = 1'b1;
    feed_enable = 1'b1;

    // updates with unchanged settings while the streams go in, each applied before the next
    log_count = 0;
    log_poll(status);
    while (play_next < play_count) begin
      wait_fclk(pick(10, 100));
      reg_write(ADDR_CTRL, 32'h1);
      wait_generation(log_generation[log_count - 1] + 8'd1, 8000.0, status);
      log_poll(status);
      if (log_window[log_count - 1] > windows)
        fail($sformatf("UPDATE_WINDOW %0d beyond the %0d windows of the case", log_window[log_count - 1], windows));
    end
    wait_all_outputs();
    repeat (200) @(posedge clk);
    short_streams();
    print_latency();
    finish_run();
  endtask

  task automatic run_deskew();
    logic [7:0] generation;
    string names [12];
    int common [12];
    watchdog_ns = 60000.0;
    names[0] = "deskew_a32";
    names[1] = "deskew_b32";
    names[2] = "deskew_mixed";

    // heavy noise, and delays that cover every fine offset
    names[3] = "noisy_7_2";
    names[4] = "noisy_1_6";
    names[5] = "noisy_3_4";
    names[6] = "noisy_6_1";
    names[7] = "noisy_2_7";
    names[8] = "noisy_4_3";

    // both lanes delayed by 8 or more, so that the deskew leads with blank beats, with lane b at 29
    names[9] = "deskew_mixed";
    names[10] = "streams";
    names[11] = "streams";
    for (int k = 0; k < 12; k++) common[k] = 0;
    common[9] = 10;
    common[10] = 20;
    common[11] = 32;
    power_up();
    latency_on = 1'b1;
    pace_mode = PACE_TOKEN;
    for (int k = 0; k < 12; k++) begin
      int da;
      int db;
      load_case(names[k]);

      // a delay common to both lanes changes no decision of these low-noise cases, as the model
      // shows, so their expected beats still apply
      da = case_da + common[k];
      db = case_db + common[k];
      if (da > 32 || db > 32) fail($sformatf("case %s cannot take %0d more symbols of delay", names[k], common[k]));
      if (common[k] > 0) $display("INFO case %s played with Da %0d and Db %0d", names[k], da, db);

      // a delay written above 32 applies as 32
      da = da == 32 ? pick(33, 63) : da;
      db = db == 32 ? pick(33, 63) : db;
      program_taps(case_taps[0], da, db);
      update_and_wait(generation);
      @(negedge clk);
      restart_lists();
      queue_rows(0, case_beats, 0, 1'b0);
      feed_enable = 1'b1;
      wait_all_outputs();
      repeat (200) @(posedge clk);
      if (error_count == 0) $display("INFO case %s passed", names[k]);
    end
    print_latency();
    finish_run();
  endtask

  task automatic run_backpressure();
    logic [7:0] generation;
    logic [35:0] taps;
    watchdog_ns = 20000.0;
    power_up();
    load_case("random");
    taps = case_taps[0];

    // both lanes 16 symbols late, which changes no decision of these cases, so that every
    // stream also opens with the deskew's own blank beats
    program_taps(taps, case_da + 16, case_db + 16);
    update_and_wait(generation);
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_RANDOM;
    queue_rows(0, case_beats, 0, 1'b0);

    // the case again as a second stream joined with feed_start, which fills every buffer region,
    // then the streams case joined the same way, so that its streams begin and end while the dealer waits
    queue_rows(0, case_beats, 0, 1'b0);
    play_beat[case_beats][96] = 1'b1;
    load_case("streams");
    if (case_taps[0] != taps || case_da != 0 || case_db != 0) fail("streams must share the channel of random");
    if (!case_in[0][96] || case_in[0][104:97] != 0) fail("streams must open with a join");
    queue_rows(0, case_beats, 0, 1'b0);
    feed_enable = 1'b1;
    wait_all_outputs();

    // then from idle at full load, streams that fill four windows exactly, each joined to the next.
    // The engines finish the first windows of a stream before the collector has emptied the
    // stream before it, so the words of a new stream wait while the old one ends
    load_case("joins");
    if (case_da >= 8 && case_db >= 8) fail("joins needs a lane that keeps decisions from the first word of a stream");
    program_taps(case_taps[0], case_da, case_db);
    update_and_wait(generation);
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_FULL;
    queue_rows(0, case_beats, 0, 1'b0);
    wait_all_outputs();
    finish_run();
  endtask

  // generation log of the taps run
  logic [7:0] log_generation [0:MAX_GENERATIONS-1];
  int log_window [0:MAX_GENERATIONS-1];
  int log_count = 0;

  task automatic log_poll(output logic [31:0] status);
    logic [31:0] window;
    logic [31:0] again;
    read_status(status);
    if (status[0] || !status[2]) return;
    if (log_count > 0 && status[15:8] == log_generation[log_count - 1]) return;
    reg_read(ADDR_UPDATE_WINDOW, window);
    read_status(again);
    if (again[15:8] != status[15:8]) return;
    if (log_count > 0 && status[15:8] != log_generation[log_count - 1] + 8'd1)
      fail($sformatf("GENERATION went from %0d to %0d between reads", log_generation[log_count - 1], status[15:8]));
    if (log_count > 0 && int'(window) < log_window[log_count - 1])
      fail($sformatf("UPDATE_WINDOW went back from %0d to %0d", log_window[log_count - 1], window));
    if (log_count >= MAX_GENERATIONS) begin
      fail("too many generations");
      return;
    end
    log_generation[log_count] = status[15:8];
    log_window[log_count] = int'(window);
    $display("INFO GENERATION %0d from window %0d at %0.1f ns", status[15:8], window, $realtime);
    log_count++;
  endtask

  task automatic poll_until_beats(input int target);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + 20000.0;
    while (play_next < target) begin
      log_poll(status);
      if ($realtime > limit) begin
        fail($sformatf("feed stalled at beat %0d", play_next));
        return;
      end
    end
  endtask

  task automatic write_taps_update(input int set);
    reg_write(ADDR_TAP_A, tap_a_word(case_taps[set]));
    reg_write(ADDR_TAP_B, tap_b_word(case_taps[set]));
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic run_taps();
    logic [7:0] generation;
    logic [31:0] status;
    logic [31:0] window;
    logic [7:0] base;
    int used [0:3];
    realtime limit;
    int quiet_reads;
    int windows_total;
    bit busy_seen;
    watchdog_ns = 30000.0;
    power_up();
    load_case("taps");
    if (case_sets != 4 || case_da != 0 || case_db != 0) fail("case taps needs four tap sets and no deskew");
    program_and_update(0, generation);
    base = generation;
    reg_read(ADDR_UPDATE_WINDOW, window);
    if (window != 0) fail($sformatf("UPDATE_WINDOW reads %0d before any window", window));
    log_count = 0;
    log_poll(status);
    if (log_count != 1) begin
      fail($sformatf("no generation logged before the stream (STATUS 0x%08h)", status));
      finish_run();
    end

    @(negedge clk);
    restart_lists();
    pace_mode = PACE_TOKEN;
    // two thirds of the rated load, so that every tap set gets windows before the stream ends
    queue_rows(0, case_beats, 0, 1'b1);
    for (int i = 0; i < play_count; i++) play_rate[i] = 2 * rated_increment() / 3;
    pause_after_openings(windows_total);
    latency_on = 1'b1;
    feed_enable = 1'b1;

    // first update, applied at once because the other table is free; the table takes 64 cycles
    // to build, so writing it 16 beats ahead of a window's first beat puts the switch in the
    // pauses after that beat
    poll_until_beats(24 * pick(2, 4) - 20);
    $display("INFO tap set 1 requested at beat %0d", play_next);
    write_taps_update(1);
    limit = $realtime + 8000.0;
    while (log_generation[log_count - 1] != base + 8'd1 && $realtime < limit) log_poll(status);
    if (log_generation[log_count - 1] != base + 8'd1) fail("tap set 1 was not applied");

    // second update waits for the windows of tap set 0 to drain
    poll_until_beats(play_next + pick(0, 48));
    $display("INFO tap set 2 requested at beat %0d", play_next);
    write_taps_update(2);
    limit = $realtime + 8000.0;
    log_poll(status);
    while (status[1] && $realtime < limit) log_poll(status);
    if (status[1]) fail("tap set 2 was not taken by the core");
    repeat (pick(4, 40)) @(posedge fclk);

    // third update, and the same values again while UPDATE_BUSY is 1
    $display("INFO tap set 3 requested at beat %0d", play_next);
    write_taps_update(3);
    read_status(status);
    busy_seen = status[1] && status[15:8] == base + 8'd1;
    if (status[1]) begin
      write_taps_update(3);
      $display("INFO tap set 3 written again while UPDATE_BUSY is 1");
    end else begin
      $display("INFO UPDATE_BUSY was already 0 after tap set 3");
    end

    // follow every generation to the end
    // the word of tap set 3 must wait while the core holds the unapplied word of tap set 2
    quiet_reads = 0;
    limit = $realtime + 20000.0;
    while (quiet_reads < 2) begin
      log_poll(status);
      if (busy_seen && !status[0] && status[2] && status[15:8] != base + 8'd1) busy_seen = 1'b0;
      if (busy_seen && !status[1] && !status[0] && status[2]) begin
        #100.0;
        log_poll(status);
        if (status[15:8] == base + 8'd1)
          fail("UPDATE_BUSY fell while the core still held the unapplied word of tap set 2");
        busy_seen = 1'b0;
      end
      if (seen_count >= play_count && !status[1] && !status[3] && status[2] && log_generation[log_count - 1] >= base + 8'd3) begin
        quiet_reads++;
        #100.0;
      end else begin
        quiet_reads = 0;
      end
      if ($realtime > limit) begin
        fail($sformatf("taps run did not settle (STATUS 0x%08h, %0d of %0d beats out)", status, seen_count, play_count));
        break;
      end
    end
    wait_all_outputs();

    // every beat against its window's tap set
    for (int t = 0; t < 4; t++) used[t] = 0;
    for (int i = 0; i < seen_count; i++) begin
      int window_number;
      int set;
      window_number = int'(case_window[expect_row[i]]);
      set = 0;
      for (int g = 0; g < log_count; g++) begin
        if (log_window[g] <= window_number) begin
          logic [7:0] step;
          step = log_generation[g] - base;
          set = step > 8'd3 ? 3 : int'(step);
        end
      end
      used[set]++;
      compare_beat(i, case_output(set, expect_row[i]), 1'b1, set);
    end
    $display("INFO output beats per tap set: %0d %0d %0d %0d", used[0], used[1], used[2], used[3]);
    print_latency();
    reload_checks();
    finish_run();
  endtask

  // one window a trial, its first beat offered a set number of cycles after the UPDATE write. The
  // window is numbered by the trials, since nothing else opens windows in this run
  int switch_trials = 0;

  task automatic switch_trial(input int delay, output bit took_new);
    logic [31:0] status;
    logic [31:0] window;
    logic [7:0] generation;
    int number;
    int old_set;
    int new_set;
    int set;
    int first;
    number = switch_trials;
    old_set = number % 2;
    new_set = 1 - old_set;
    took_new = 1'b0;
    read_status(status);
    generation = status[15:8];
    write_taps_update(new_set);
    @(negedge clk);
    repeat (delay) @(negedge clk);
    first = play_count;
    queue_rows(0, case_beats, old_set, 1'b1);
    wait_generation(generation + 8'd1, 8000.0, status);
    reg_read(ADDR_UPDATE_WINDOW, window);
    if (window == number) begin
      took_new = 1'b1;
    end else if (window != number + 1) begin
      fail($sformatf("switch trial %0d: UPDATE_WINDOW %0d, expected %0d or %0d", number, window, number, number + 1));
    end
    set = took_new ? new_set : old_set;
    $display("INFO switch trial %0d: first beat %0d cycles after the UPDATE write, engine %0d, %s table, tap set %0d",
             number, delay, number % engines, took_new ? "new" : "old", set);
    wait_all_outputs();
    for (int i = first; i < play_count; i++) compare_beat(i, case_output(set, expect_row[i]), 1'b1, set);
    switch_trials++;
  endtask

  task automatic run_switches();
    logic [7:0] generation;
    bit took_new;
    bit seen_old [8];
    bit seen_new [8];
    int low;
    int high;
    watchdog_ns = 80000.0;
    power_up();
    load_case("switches");
    if (case_sets != 2 || case_da != 0 || case_db != 0 || case_beats > 16)
      fail("switches needs two tap sets, no deskew and a stream of one window");
    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_TOKEN;
    latency_on = 1'b1;
    feed_enable = 1'b1;
    switch_trials = 0;

    // find the first delay at which the window takes the new table
    low = -1;
    high = 256;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      switch_trial(middle, took_new);
      if (took_new) high = middle;
      else low = middle;
    end
    if (high > 255) fail("no window took the new table within 255 cycles of the UPDATE write");
    $display("INFO first beat %0d cycles after the UPDATE write opens a window with the new table", high);

    // every engine gets the delays around that one, so that its window opens in each cycle next to the switch
    for (int e = 0; e < 8; e++) begin
      seen_old[e] = 1'b0;
      seen_new[e] = 1'b0;
    end
    for (int delay = high - 2; delay <= high + 2; delay++) begin
      for (int k = 0; k < engines; k++) begin
        int engine;
        engine = switch_trials % engines;
        switch_trial(delay < 0 ? 0 : delay, took_new);
        if (took_new) seen_new[engine] = 1'b1;
        else seen_old[engine] = 1'b1;
      end
    end
    for (int e = 0; e < engines; e++) begin
      if (!seen_old[e] || !seen_new[e]) fail($sformatf("the trials on engine %0d did not reach both sides of the switch", e));
    end
    print_latency();
    finish_run();
  endtask

  // a lone window with a core reset in each of the cycles before its output, so one reset
  // falls in the last survivor reads of its traceback
  task automatic core_reset_quiet();
    logic [31:0] status;
    // every sweep reset meets the core settled after its reload, with no update since
    status_before_reset = STATUS_AFTER_RELOAD;
    status_before_valid = 1'b1;
    @(negedge clk);
    #(clk_period * pick(0, 45) / 100.0);
    restart_lists();
    fork
      begin
        core_reset_fall();
        #(RESET_LENGTH);
        core_reset_rise();
      end
      begin
        #0.002;
        read_sweep(12, "sweep reset");
      end
    join
    status_before_valid = 1'b0;
    wait_status(32'h5, 32'h4, 2000.0, "READY after a sweep reset", status);
  endtask

  task automatic reset_sweep();
    longint accepted;
    longint window_latency;
    latency_on = 1'b0;
    core_reset_quiet();
    @(negedge clk);
    queue_rows(0, 1, 0, 1'b0);
    wait_played(1, 2000.0);
    accepted = accept_cycle[0];
    wait_outputs(1);
    window_latency = cycle - accepted;
    $display("INFO sweep: a lone beat returns %0d cycles after it is accepted", window_latency);
    for (int k = 4; k < 4 + SWEEP_RESETS; k++) begin
      core_reset_quiet();
      @(negedge clk);
      queue_rows(0, 1, 0, 1'b0);
      wait_played(1, 2000.0);
      accepted = accept_cycle[0];
      while (cycle < accepted + window_latency - k) @(posedge clk);

      // the window is lost, and nothing of it may come out after the reset
      core_reset_quiet();
      repeat (300) @(posedge clk);
    end
    @(negedge clk);
    restart_lists();
  endtask

  // core resets of 16 to 23 fclk cycles with no update pending, and STATUS read in every fclk
  // cycle from four cycles before the release until READY reads 1; the bus monitor judges
  // UPDATE_BUSY in every read, and each reset must show it at 1 before READY
  task automatic busy_after_core_resets(input int resets);
    logic [31:0] status;
    for (int k = 0; k < resets; k++) begin
      int held;
      int ready_read;
      int busy_reads;
      wait_settled(status);
      if (status != STATUS_AFTER_RELOAD)
        fail($sformatf("STATUS 0x%08h before reset %0d of the UPDATE_BUSY sequence", status, k));
      held = pick(16, 23);
      @(posedge fclk);
      #(FCLK_PERIOD * pick(5, 95) / 100.0);
      op_clear();
      for (int i = 0; i < 200; i++) op_add(1'b0, ADDR_STATUS, 32'h0);
      fork
        begin
          core_reset_fall();
          @(negedge clk);
          restart_lists();
          #(held * FCLK_PERIOD - ($realtime - rst_fall_time));
          core_reset_rise();
        end
        begin
          wait_fclk(held - 4);
          ahb_run();
        end
      join
      ready_read = -1;
      busy_reads = 0;
      for (int i = 0; i < op_total; i++) begin
        if (op_error[i]) fail($sformatf("UPDATE_BUSY sequence %0d: STATUS read answered ERROR", k));
        else check_read(op_address[i], op_rdata[i], "UPDATE_BUSY sequence");
        if (op_accept_time[i] >= rst_rise_time && !op_rdata[i][0] && op_rdata[i][1] && ready_read < 0) busy_reads++;
        if (op_rdata[i][2] && ready_read < 0) ready_read = i;
      end
      if (op_accept_time[0] >= rst_rise_time)
        fail($sformatf("UPDATE_BUSY sequence %0d: the first read came after the release", k));
      if (ready_read < 0)
        fail($sformatf("UPDATE_BUSY sequence %0d: READY not read 1 in %0d reads", k, op_total));
      else if (busy_reads == 0)
        fail($sformatf("UPDATE_BUSY sequence %0d: UPDATE_BUSY never read 1 before READY", k));
      $display("INFO UPDATE_BUSY sequence %0d: reset of %0d fclk cycles, UPDATE_BUSY read 1 in %0d reads, READY first read 1 %0.3f ns after release",
               k, held, busy_reads, ready_read < 0 ? -1.0 : op_accept_time[ready_read] - rst_rise_time);
    end
  endtask

  task automatic run_core_reset();
    logic [7:0] generation;
    logic [31:0] status;
    logic [31:0] value;
    watchdog_ns = 250000.0;
    power_up();
    load_case("deskew_a32");
    if (case_da == 0 && case_db == 0) fail("core_reset needs a case with deskew");
    program_and_update(0, generation);
    // the case twice, so that the reset falls while beats go in and decisions come out
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_TOKEN;
    queue_rows(0, case_beats, 0, 1'b0);
    queue_rows(0, case_beats, 0, 1'b0);
    latency_on = 1'b1;
    feed_enable = 1'b1;

    wait_outputs(pick(2, 24));
    wait_offered_beat(play_next + 1);
    $display("INFO core reset at beat %0d of %0d with %0d output beats seen", play_next, play_count, seen_count);
    fork
      begin
        core_reset_fall();
        @(posedge clk);
        @(negedge clk);
        restart_lists();
        queue_rows(0, case_beats, 0, 1'b0);
        #(RESET_LENGTH - ($realtime - rst_fall_time));
        core_reset_rise();
        @(posedge clk);
        if (feed_valid !== 1'b1 || feed_ready !== 1'b0)
          fail("first cycle after the core reset: a beat must be offered and feed_ready low");
        check_ready_rise(rst_rise_time, 120.0 * clk_period + 8.0 * FCLK_PERIOD, "core reset");
      end
      begin
        #0.002;
        read_sweep(64, "core reset");
      end
    join
    wait_status(32'h5, 32'h4, 2000.0, "READY after core reset", status);
    if (status[15:8] != 8'd1) fail($sformatf("GENERATION reads %0d after the core reset, expected 1", status[15:8]));
    reg_read(ADDR_UPDATE_WINDOW, value);
    if (value != 0) fail($sformatf("UPDATE_WINDOW reads %0d after the core reset, expected 0", value));
    check_all_registers("after core reset");
    wait_all_outputs();
    print_latency();
    reset_sweep();
    busy_after_core_resets(8);
    finish_run();
  endtask

  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0] generation;
    logic [4:0] registers [3];
    bit busy_seen;
    bit write_error;
    watchdog_ns = 30000.0;
    power_up();

    // access types
    op_clear();
    for (int i = 0; i < 8; i++) op_add(1'b1, 5'(4 * i), i == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    ahb_run();
    for (int i = 0; i < 8; i++) model_write(5'(4 * i), 32'hFFFF_FFFF, 3'd2);
    check_all_registers("all ones written");
    read_status(status);
    if (status != STATUS_AFTER_RELOAD) fail($sformatf("STATUS 0x%08h after writes to read-only registers", status));
    program_taps(36'h0, 0, 0);
    check_all_registers("zeros written");

    // byte and halfword writes, and reads of every size and offset
    registers[0] = ADDR_TAP_A;
    registers[1] = ADDR_TAP_B;
    registers[2] = ADDR_DESKEW;
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] data;
        data = xorshift(bus_rng);
        op_clear();
        op_add_raw(1'b1, 2'b10, 1'b1, registers[k] + 5'(lane), 3'd0, data);
        op_add_raw(1'b1, 2'b10, 1'b0, registers[k] + 5'(pick(0, 3)), 3'(pick(0, 2)), 32'h0);
        ahb_run();
        model_write(registers[k] + 5'(lane), data, 3'd0);
        check_read(registers[k], op_rdata[1], $sformatf("byte write lane %0d", lane));
      end
      for (int half = 0; half < 2; half++) begin
        logic [31:0] data;
        data = xorshift(bus_rng);
        op_clear();
        op_add_raw(1'b1, 2'b10, 1'b1, registers[k] + 5'(2 * half), 3'd1, data);
        op_add_raw(1'b1, 2'b10, 1'b0, registers[k] + 5'(pick(0, 3)), 3'(pick(0, 2)), 32'h0);
        ahb_run();
        model_write(registers[k] + 5'(2 * half), data, 3'd1);
        check_read(registers[k], op_rdata[1], $sformatf("halfword write %0d", half));
      end
    end

    // transfers that must be ignored, then a SEQ transfer that must not
    op_clear();
    op_add_raw(1'b0, 2'b10, 1'b1, ADDR_TAP_A, 3'd2, 32'h0015_1515);
    op_add_raw(1'b1, 2'b00, 1'b1, ADDR_TAP_A, 3'd2, 32'h0016_1616);
    op_add_raw(1'b1, 2'b01, 1'b1, ADDR_TAP_A, 3'd2, 32'h0017_1717);
    op_add_raw(1'b1, 2'b10, 1'b0, ADDR_TAP_A, 3'd2, 32'h0);
    ahb_run();
    check_read(ADDR_TAP_A, op_rdata[3], "unselected, IDLE and BUSY writes");
    op_clear();
    op_add_raw(1'b1, 2'b10, 1'b1, ADDR_TAP_B, 3'd2, 32'h0001_0203);
    op_add_raw(1'b1, 2'b11, 1'b1, ADDR_DESKEW, 3'd2, 32'h0000_0405);
    op_add_raw(1'b1, 2'b11, 1'b0, ADDR_TAP_B, 3'd2, 32'h0);
    op_add_raw(1'b1, 2'b11, 1'b0, ADDR_DESKEW, 3'd2, 32'h0);
    ahb_run();
    model_write(ADDR_TAP_B, 32'h0001_0203, 3'd2);
    model_write(ADDR_DESKEW, 32'h0000_0405, 3'd2);
    check_read(ADDR_TAP_B, op_rdata[2], "NONSEQ then SEQ");
    check_read(ADDR_DESKEW, op_rdata[3], "NONSEQ then SEQ");

    // address phases held while another subordinate stretches its data phase
    op_clear();
    op_add_other(3);
    op_add(1'b1, ADDR_TAP_A, 32'h0024_1a0b);
    op_add_other(1);
    op_add(1'b0, ADDR_TAP_A, 32'h0);
    op_add_raw(1'b1, 2'b10, 1'b1, ADDR_DESKEW + 5'd1, 3'd0, 32'h0000_1100);
    op_add_other(2);
    op_add_other(4);
    op_add_raw(1'b1, 2'b10, 1'b0, ADDR_DESKEW, 3'd2, 32'h0);
    op_add_other(2);
    ahb_run();
    model_write(ADDR_TAP_A, 32'h0024_1a0b, 3'd2);
    model_write(ADDR_DESKEW + 5'd1, 32'h0000_1100, 3'd0);
    check_read(ADDR_TAP_A, op_rdata[3], "read behind wait states");
    check_read(ADDR_DESKEW, op_rdata[7], "read behind wait states");
    check_all_registers("after wait states of another subordinate");

    // CTRL writes that miss bit 0 request nothing
    read_status(status);
    generation = status[15:8];
    op_clear();
    op_add_raw(1'b1, 2'b10, 1'b1, ADDR_CTRL + 5'd1, 3'd0, 32'hFFFF_FFFF);
    op_add_raw(1'b1, 2'b10, 1'b1, ADDR_CTRL + 5'd2, 3'd1, 32'hFFFF_FFFF);
    op_add_raw(1'b1, 2'b10, 1'b1, ADDR_CTRL, 3'd2, 32'hFFFF_FFFE);
    ahb_run();
    #300.0;
    read_status(status);
    if (status != {16'd0, generation, 8'h04}) fail($sformatf("STATUS 0x%08h after CTRL writes without bit 0", status));

    // a byte write of UPDATE, with reads of every register in every cycle while it crosses and applies
    program_taps(36'h0_4210_4208, 3, 7);
    op_clear();
    op_add_raw(1'b1, 2'b10, 1'b1, ADDR_CTRL, 3'd0, 32'hFFFF_FF01);
    for (int i = 0; i < 3; i++) op_add(1'b0, ADDR_STATUS, 32'h0);
    for (int i = 0; i < 160; i++) op_add(1'b0, 5'(4 * (i % 8)), 32'h0);
    ahb_run();
    busy_seen = 1'b1;
    for (int i = 1; i < op_total; i++) begin
      check_read(op_address[i], op_rdata[i], "reads across an update");
      if (op_address[i] == ADDR_STATUS) begin
        if (!op_rdata[i][1] && i <= 3) busy_seen = 1'b0;
        if (op_rdata[i][15:8] != generation && op_rdata[i][15:8] != generation + 8'd1)
          fail($sformatf("GENERATION %0d during an update from %0d", op_rdata[i][15:8], generation));
      end
    end
    if (!busy_seen)
      fail($sformatf("UPDATE_BUSY reads 0 in a read right after the CTRL write (STATUS 0x%08h 0x%08h 0x%08h)",
                     op_rdata[1], op_rdata[2], op_rdata[3]));

    // a STATUS read whose address phase is the CTRL write's data phase, and one with an idle cycle between
    wait_settled(status);
    generation = status[15:8];
    for (int gap = 0; gap < 2; gap++) begin
      op_clear();
      op_add(1'b1, ADDR_CTRL, 32'h1);
      if (gap == 1) op_add_raw(1'b1, 2'b00, 1'b0, ADDR_STATUS, 3'd2, 32'h0);
      op_add(1'b0, ADDR_STATUS, 32'h0);
      ahb_run();
      if (op_rdata[op_total - 1] != {16'd0, generation, 8'h06})
        fail($sformatf("STATUS 0x%08h in the read %0d cycles after the CTRL write, expected 0x%08h", op_rdata[op_total - 1],
                       gap + 1, {16'd0, generation, 8'h06}));
      wait_generation(generation + 8'd1, 4000.0, status);
      wait_settled(status);
      generation = status[15:8];
    end

    // an UPDATE write held behind wait states requests exactly one update
    generation = status[15:8];
    op_clear();
    op_add_other(2);
    op_add(1'b1, ADDR_CTRL, 32'h1);
    op_add_other(5);
    ahb_run();
    wait_generation(generation + 8'd1, 4000.0, status);
    #300.0;
    wait_settled(status);
    if (status[15:8] != generation + 8'd1)
      fail($sformatf("GENERATION went from %0d to %0d after one UPDATE write held by wait states", generation,
                     status[15:8]));

    // reads in every cycle through a core reset
    rst_fall_time = -1.0;
    fork
      begin
        wait_fclk(12);
        #(pick(1, 2400) / 1000.0);
        core_reset_fall();
        #(RESET_LENGTH);
        core_reset_rise();
        check_ready_rise(rst_rise_time, 120.0 * clk_period + 8.0 * FCLK_PERIOD, "core reset");
      end
      read_sweep(96, "reads through a core reset");
    join
    wait_settled(status);
    if (status != STATUS_AFTER_RELOAD) fail($sformatf("STATUS 0x%08h after the core reset", status));
    reg_read(ADDR_UPDATE_WINDOW, value);
    if (value != 0) fail($sformatf("UPDATE_WINDOW reads %0d after the core reset", value));
    check_all_registers("after core reset");

    // transfers in a fabric reset end with ERROR and change nothing
    fork
      begin
        #(pick(1, 2400) / 1000.0);
        fabric_reset_fall();
        #(RESET_LENGTH);
        fabric_reset_rise();
      end
      begin
        wait (frst_n === 1'b0);
        wait_fclk(2);
        op_clear();
        op_add(1'b1, ADDR_TAP_B, 32'h0003_0201);
        op_add(1'b0, ADDR_TAP_B, 32'h0);
        op_add(1'b0, ADDR_TAP_A, 32'h0);
        ahb_run();
      end
    join
    model_reset();
    for (int i = 0; i < 3; i++)
      if (!op_error[i]) fail($sformatf("transfer %0d in the fabric reset ended OKAY", i));
    check_all_registers("after fabric reset");

    // address phases that another subordinate's wait states hold, with the fabric reset falling
    // as the first of them begins, so that HREADY completes them in reset or around its end
    for (int waits = 4; waits <= 20; waits++) begin
      logic [31:0] data;
      data = xorshift(bus_rng) & TAP_MASK;
      op_clear();
      op_add_other(waits);
      op_add(1'b1, ADDR_TAP_A, data);
      op_add(1'b0, ADDR_TAP_A, 32'h0);
      fork
        ahb_run();
        begin
          wait (op_accept_time[0] >= 0.0);
          #0.1;
          fabric_reset_fall();
          #(RESET_LENGTH);
          fabric_reset_rise();
        end
      join
      model_reset();
      model_take_writes();
      write_error = op_error[1];
      if (waits == 4 && !write_error) fail("write completed by HREADY in the fabric reset ended OKAY");
      if (!op_error[2]) check_read(ADDR_TAP_A, op_rdata[2], $sformatf("write behind %0d wait states", waits));
      $display("INFO write behind %0d wait states of another subordinate across a fabric reset: %s", waits,
               write_error ? "ERROR" : "OKAY, written");
      check_all_registers($sformatf("after a fabric reset with a write behind %0d wait states", waits));
      wait_fclk(4);
    end
    check_all_registers("after fabric reset");
    wait_settled(status);
    if (status != STATUS_AFTER_RELOAD) fail($sformatf("STATUS 0x%08h after the fabric reset", status));
    finish_run();
  endtask

  task automatic run_fabric_reset();
    logic [7:0] generation;
    logic [31:0] status;
    int current_set;
    int stream_first [0:23];
    real offset [0:23];
    int outcome_new;
    int outcome_old;
    int offsets;
    watchdog_ns = 40000.0;
    power_up();
    load_case("taps");
    if (case_sets < 2 || case_da != 0 || case_db != 0) fail("fabric_reset needs two tap sets and no deskew");
    program_and_update(0, generation);
    current_set = 0;
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_TOKEN;
    latency_on = 1'b1;
    feed_enable = 1'b1;
    outcome_new = 0;
    outcome_old = 0;

    // one reset in each fclk cycle of the transfer, then finer steps where the request first reaches the core
    offsets = 0;
    for (int k = 0; k < 14; k++) begin
      offset[offsets] = k * FCLK_PERIOD + (0.13 + 0.77 * k) - FCLK_PERIOD * $floor((0.13 + 0.77 * k) / FCLK_PERIOD);
      offsets++;
    end
    for (int k = 0; k < 8; k++) begin
      offset[offsets] = FCLK_PERIOD + 0.11 + 0.53 * k;
      offsets++;
    end

    for (int k = 0; k < offsets; k++) begin
      int new_set;
      logic [7:0] previous_generation;
      realtime write_time;
      new_set = (current_set + 1 + k % (case_sets - 1)) % case_sets;

      // the last stream must have opened all its windows, and the one before it must be out,
      // so that a word taken now applies at once and to the next stream only
      wait_played(play_count, 20000.0);
      repeat (2 * FLUSH_CYCLES + 16) @(posedge clk);
      if (k >= 2) wait_outputs(stream_first[k - 1]);
      wait_settled(status);
      previous_generation = status[15:8];
      reg_write(ADDR_TAP_A, tap_a_word(case_taps[new_set]));
      reg_write(ADDR_TAP_B, tap_b_word(case_taps[new_set]));
      op_clear();
      op_add(1'b1, ADDR_CTRL, 32'h1);
      ahb_run();
      write_time = op_done_time[0];
      fork
        begin
          #(write_time + offset[k] - $realtime);
          fabric_reset_fall();
          #(RESET_LENGTH);
          fabric_reset_rise();
        end
        begin
          wait (frst_n === 1'b0);
          wait_fclk(1);
          op_clear();
          op_add(1'b0, ADDR_TAP_A, 32'h0);
          ahb_run();
        end
      join
      model_reset();
      if (!op_error[0]) fail("read in the fabric reset ended OKAY");
      check_all_registers("after fabric reset");

      wait_settled(status);
      if (status[15:8] == previous_generation + 8'd1) begin
        current_set = new_set;
        outcome_new++;
      end else if (status[15:8] == previous_generation) begin
        outcome_old++;
      end else begin
        fail($sformatf("GENERATION went from %0d to %0d across a fabric reset", previous_generation, status[15:8]));
      end
      $display("INFO fabric reset %0.3f ns after the CTRL write: GENERATION %0d to %0d, tap set %0d", offset[k],
               previous_generation, status[15:8], current_set);

      // a short stream: 416 pairs, of which the first two windows decide 384 exactly as in the whole case
      @(negedge clk);
      stream_first[k] = play_count;
      queue_rows(0, 52, current_set, 1'b0);
      play_beat[stream_first[k]][96] = 1'b1;
      if (play_beat[stream_first[k]][104:97] < 30) play_beat[stream_first[k]][104:97] = 8'd30;
      for (int i = stream_first[k]; i < play_count; i++) play_rate[i] = stream_increment(52);
      for (int i = stream_first[k] + 48; i < play_count; i++) expect_data[i] = 1'b0;
      for (int i = stream_first[k] + 48; i < play_count; i++) expect_beat[i][32] = 1'b0;
    end
    $display("INFO %0d fabric resets took the new word, %0d kept the old one", outcome_new, outcome_old);
    wait_all_outputs();
    print_latency();
    finish_run();
  endtask

  // a short stream: 416 pairs, of which the first two windows decide 384 exactly as in the whole case
  task automatic queue_short_stream(input int set);
    int first;
    @(negedge clk);
    first = play_count;
    queue_rows(0, 52, set, 1'b0);
    play_beat[first][96] = 1'b1;
    if (play_beat[first][104:97] < 30) play_beat[first][104:97] = 8'd30;
    for (int i = first; i < play_count; i++) play_rate[i] = stream_increment(52);
    for (int i = first + 48; i < play_count; i++) expect_data[i] = 1'b0;
    for (int i = first + 48; i < play_count; i++) expect_beat[i][32] = 1'b0;
  endtask

  // STATUS reads of the list from index first on, across one word taken and applied: the read
  // that first shows the new GENERATION, and every later one, must show APPLYING 0, and no read
  // in the core reset may show a transfer under way unless one was requested
  task automatic check_status_poll(input int first, input bit busy_ok, input string context_text);
    bit busy_allowed;
    bit have_old;
    bit changed;
    logic [7:0] old_generation;
    busy_allowed = busy_ok;
    have_old = 1'b0;
    changed = 1'b0;
    old_generation = 0;
    for (int i = first; i < op_total; i++) begin
      logic [31:0] value;
      if (op_address[i] != ADDR_STATUS || op_write[i] || !op_select[i]) continue;
      value = op_rdata[i];
      check_status_word(value, context_text);
      if (value[0]) begin
        if (value[1] && !busy_allowed) begin
          fail($sformatf("%s: STATUS 0x%08h, an update under way in the core reset", context_text, value));
          busy_allowed = 1'b1;
        end
        continue;
      end
      if (!have_old) begin
        old_generation = value[15:8];
        have_old = 1'b1;
      end else if (value[15:8] != old_generation) begin
        if (value[15:8] != old_generation + 8'd1)
          fail($sformatf("%s: GENERATION went from %0d to %0d", context_text, old_generation, value[15:8]));
        changed = 1'b1;
        if (value[3])
          fail($sformatf("%s: STATUS 0x%08h shows the new GENERATION with APPLYING 1", context_text, value));
      end
    end
    if (!changed) fail($sformatf("%s: GENERATION did not change in %0d reads", context_text, op_total - first));
  endtask

  // a core reset with bus transfers started at a given fclk cycle into it; the list is run
  // as it stands, followed by STATUS reads in every cycle
  task automatic core_reset_with_list(input int start_cycle, input int reads);
    for (int i = 0; i < reads; i++) op_add(1'b0, ADDR_STATUS, 32'h0);
    wait_all_outputs();
    @(posedge fclk);
    #(FCLK_PERIOD * 0.3);
    fork
      begin
        core_reset_fall();
        @(negedge clk);
        restart_lists();
        #(RESET_LENGTH - ($realtime - rst_fall_time));
        core_reset_rise();
      end
      begin
        wait_fclk(start_cycle - 1);
        ahb_run();
      end
    join
    model_take_writes();
  endtask

  // single updates polled in every cycle, then reloads after core resets that meet bus traffic;
  // runs on case taps
  task automatic reload_checks();
    logic [7:0] generation;
    logic [31:0] status;
    watchdog_ns = $realtime + 60000.0;
    wait_all_outputs();
    @(negedge clk);
    restart_lists();
    program_and_update(0, generation);

    // single updates, with STATUS read in every cycle; the status copy takes about 20 clk
    // cycles, so many updates at varied phases are needed to meet every cycle of it
    for (int k = 0; k < 64; k++) begin
      wait_settled(status);
      #(pick(0, 2500) / 100.0);
      op_clear();
      op_add(1'b1, ADDR_CTRL, 32'h1);
      for (int i = 0; i < 240; i++) op_add(1'b0, ADDR_STATUS, 32'h0);
      ahb_run();
      check_status_poll(1, 1'b1, $sformatf("update %0d", k));
    end
    wait_settled(status);
    @(negedge clk);
    restart_lists();
    latency_on = 1'b1;
    pace_mode = PACE_TOKEN;
    feed_enable = 1'b1;
    queue_short_stream(0);
    wait_all_outputs();

    // taps written in the core reset, with no CTRL write: the reload carries them
    op_clear();
    op_add(1'b1, ADDR_TAP_A, tap_a_word(case_taps[1]));
    op_add(1'b1, ADDR_TAP_B, tap_b_word(case_taps[1]));
    op_add(1'b1, ADDR_DESKEW, deskew_word(0, 0));
    core_reset_with_list(4, 280);
    check_status_poll(3, 1'b0, "reload after taps written in the core reset");
    wait_settled(status);
    if (status != STATUS_AFTER_RELOAD)
      fail($sformatf("STATUS 0x%08h after taps written in the core reset", status));
    check_all_registers("after taps written in the core reset");
    queue_short_stream(1);
    wait_all_outputs();

    // an update in transfer when the core reset falls, and taps written after it: the reload
    // carries the later taps
    wait_settled(status);
    program_taps(case_taps[0], 0, 0);
    op_clear();
    op_add(1'b1, ADDR_CTRL, 32'h1);
    wait_all_outputs();
    @(posedge fclk);
    #(FCLK_PERIOD * 0.3);
    fork
      begin
        ahb_run();
      end
      begin
        wait (op_accept_time[0] >= 0.0);
        wait_fclk(1);
        #(FCLK_PERIOD * 0.4);
        core_reset_fall();
        @(negedge clk);
        restart_lists();
        #(RESET_LENGTH - ($realtime - rst_fall_time));
        core_reset_rise();
      end
      begin
        wait (rst_n === 1'b0);
        wait_fclk(6);
        op_clear();
        op_add(1'b1, ADDR_TAP_A, tap_a_word(case_taps[1]));
        op_add(1'b1, ADDR_TAP_B, tap_b_word(case_taps[1]));
        for (int i = 0; i < 280; i++) op_add(1'b0, ADDR_STATUS, 32'h0);
        ahb_run();
        model_take_writes();
        check_status_poll(2, 1'b1, "reload after an update in transfer at the core reset");
      end
    join
    wait_settled(status);
    if (status != STATUS_AFTER_RELOAD)
      fail($sformatf("STATUS 0x%08h after an update in transfer at the core reset", status));
    check_all_registers("after an update in transfer at the core reset");
    queue_short_stream(1);
    wait_all_outputs();

    // UPDATE written in the core reset before new taps: merged with the reload, which carries them
    op_clear();
    op_add(1'b1, ADDR_CTRL, 32'h1);
    op_add(1'b1, ADDR_TAP_A, tap_a_word(case_taps[0]));
    op_add(1'b1, ADDR_TAP_B, tap_b_word(case_taps[0]));
    core_reset_with_list(6, 280);
    check_status_poll(3, 1'b1, "reload after UPDATE written in the core reset");
    wait_settled(status);
    if (status != STATUS_AFTER_RELOAD)
      fail($sformatf("STATUS 0x%08h after UPDATE written in the core reset, expected one merged reload", status));
    check_all_registers("after UPDATE written in the core reset");
    queue_short_stream(0);
    wait_all_outputs();
  endtask

  task automatic run_both_resets();
    logic [7:0] generation;
    logic [31:0] status;
    logic [31:0] value;
    logic [4:0] in_flight_address [6];
    realtime in_flight_accept [6];
    realtime in_flight_done [6];
    watchdog_ns = 30000.0;
    power_up();
    load_case("random");
    program_and_update(0, generation);
    @(negedge clk);
    restart_lists();
    pace_mode = PACE_TOKEN;
    queue_rows(0, case_beats, 0, 1'b0);
    latency_on = 1'b1;
    feed_enable = 1'b1;

    wait_outputs(pick(2, 48));
    $display("INFO both resets near beat %0d of %0d with %0d output beats seen", play_next, play_count, seen_count);
    fork
      begin
        // register writes in flight, dropped by the master at the reset
        op_clear();
        op_add(1'b1, ADDR_TAP_A, tap_a_word(case_taps[0]) ^ 32'h0001_0101);
        op_add(1'b1, ADDR_DESKEW, 32'h0000_0203);
        op_add(1'b1, ADDR_CTRL, 32'h1);
        op_add(1'b1, ADDR_TAP_B, tap_b_word(case_taps[0]) ^ 32'h0002_0202);
        op_add(1'b1, ADDR_CTRL, 32'h1);
        op_add(1'b0, ADDR_STATUS, 32'h0);
        ahb_run();
        for (int i = 0; i < 6; i++) begin
          in_flight_address[i] = op_address[i];
          in_flight_accept[i] = op_accept_time[i];
          in_flight_done[i] = op_done_time[i];
        end

        // then a read offered during the resets, which ends with ERROR
        wait (frst_n === 1'b0);
        ahb_abort = 1'b0;
        op_clear();
        op_add(1'b0, ADDR_TAP_A, 32'h0);
        ahb_run();
      end
      begin
        #(pick(0, 5) * FCLK_PERIOD);
        wait_offered_beat(play_next + 1);
        ahb_abort = 1'b1;
        both_resets_fall();
        @(posedge clk);
        @(negedge clk);
        load_case("reset_taps");
        restart_lists();
        queue_rows(0, case_beats, 0, 1'b0);
        #(RESET_LENGTH - ($realtime - rst_fall_time));
        rst_rise_time = $realtime;
        frst_rise_time = $realtime;
        rst_n = 1'b1;
        frst_n = 1'b1;
        @(posedge clk);
        if (feed_valid !== 1'b1 || feed_ready !== 1'b0)
          fail("first cycle after both resets: a beat must be offered and feed_ready low");
        check_ready_rise(rst_rise_time, 120.0 * clk_period + 8.0 * FCLK_PERIOD, "both resets");
      end
    join
    model_reset();
    for (int i = 0; i < 6; i++) begin
      if (in_flight_accept[i] >= 0.0)
        $display("INFO in-flight transfer %0d to 0x%02h: address phase accepted %0.3f ns, data phase ended %0.3f ns, resets fell %0.3f ns",
                 i, in_flight_address[i], in_flight_accept[i], in_flight_done[i], rst_fall_time);
    end
    if (!op_error[0]) fail("read in both resets ended OKAY");
    check_all_registers("after both resets");
    wait_status(32'h5, 32'h4, 2000.0, "READY after both resets", status);
    wait_settled(status);
    if (status != STATUS_AFTER_RELOAD) fail($sformatf("STATUS 0x%08h after both resets", status));
    reg_read(ADDR_UPDATE_WINDOW, value);
    if (value != 0) fail($sformatf("UPDATE_WINDOW reads %0d after both resets", value));
    wait_all_outputs();
    print_latency();
    finish_run();
  endtask

  initial begin : sequencer
    wait (setup_done);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "slow": run_slow();
      "streams": run_streams();
      "deskew": run_deskew();
      "backpressure": run_backpressure();
      "taps": run_taps();
      "core_reset": run_core_reset();
      "registers": run_registers();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "switches": run_switches();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $finish;
      end
    endcase
  end

endmodule

