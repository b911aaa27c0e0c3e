`timescale 1ns/1ps

module palpa_pcs_tb;
  import palpa_tb_pkg::*;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_LANE_RELOCK = 16'h0002;
  localparam logic [15:0] ADDR_MARKER_SPACING = 16'h0003;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DOUBLE_START_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_LOG_WRITE_POINTER = 16'h0008;
  localparam logic [15:0] ADDR_LOG_READ_POINTER = 16'h0009;
  localparam logic [15:0] ADDR_LOG_FILL = 16'h000A;
  localparam logic [15:0] ADDR_LOG_OVERFLOW_COUNT = 16'h000B;
  localparam logic [31:0] ID_VALUE = 32'h5043_5352;

  function automatic logic [15:0] lane_address(input int physical, input int field);
    return 16'(16'h0100 + 8 * physical + field);
  endfunction

  function automatic logic [15:0] log_address(input int entry, input int word);
    return 16'(16'h1000 + 4 * entry + word);
  endfunction

  // Clocks and test pins
  real period_ns = 1.0;
  real reg_period_ns = 9.99;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  // clk_core rises at whole multiples of its period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(3.3);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  // Design and its surroundings
  logic [159:0] gasket_data;
  logic [3:0] gasket_valid;
  logic [47:0] timer_sec;
  logic [31:0] timer_ns;
  logic [15:0] timer_frac;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  logic clk_div4_out;
  logic mac_valid;
  logic [511:0] mac_data;
  logic [63:0] mac_ctrl;
  logic mac_ts_valid;
  logic [95:0] mac_ts;
  logic mac_aligned;

  palpa_pcs dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .gasket_data(gasket_data),
    .gasket_valid(gasket_valid),
    .timer_sec(timer_sec),
    .timer_ns(timer_ns),
    .timer_frac(timer_frac),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .clk_div4_out(clk_div4_out),
    .mac_valid(mac_valid),
    .mac_data(mac_data),
    .mac_ctrl(mac_ctrl),
    .mac_ts_valid(mac_ts_valid),
    .mac_ts(mac_ts),
    .mac_aligned(mac_aligned)
  );

  line_model line (
    .clk_core(clk_core),
    .gasket_data(gasket_data),
    .gasket_valid(gasket_valid),
    .timer_sec(timer_sec),
    .timer_ns(timer_ns),
    .timer_frac(timer_frac)
  );

  mac_monitor monitor (
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .clk_div4_out(clk_div4_out),
    .mac_valid(mac_valid),
    .mac_data(mac_data),
    .mac_ctrl(mac_ctrl),
    .mac_ts_valid(mac_ts_valid),
    .mac_ts(mac_ts),
    .mac_aligned(mac_aligned)
  );

  register_driver port (
    .clk_reg(clk_reg),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata)
  );

  // Run state
  string test = "workload";
  longint unsigned seed = 1;
  longint unsigned random_state = 1;
  int failures = 0;
  real watchdog_ns = 200000.0;
  int spacing = 129;
  int max_skew_blocks = 56;
  int late_physical = -1;
  int divider_phase_first = -1;
  int resets = 0;
  real core_assert_ns = 0.0;
  real rst_reg_release_ns = 1.0e12;
  real rst_reg_assert_ns = 1.0e12;
  bit wrap_seen = 0;
  real mac_gbps = -1.0;
  int log_depth_max = -1;
  int log_entries_checked = 0;
  int log_entry_start = -1;
  real trackers_started_ns = -1.0;

  function automatic void fail(input string text);
    failures += 1;
    if (failures <= 30) $display("[%0t] check failed: %s", $realtime, text);
  endfunction

  function automatic int total_failures();
    return failures + monitor.failures + port.failures;
  endfunction

  function automatic int random_below_tb(input int unsigned limit);
    return int'(random_below(random_state, limit));
  endfunction

  // Verdict and figures
  task automatic finish_run();
    if (monitor.latency_count > 0) begin
      $display("latency over %0d words: min %0.3f ns, max %0.3f ns", monitor.latency_count,
               monitor.latency_min_ns, monitor.latency_max_ns);
      $display("FIGURE latency_ns %0.3f", monitor.latency_max_ns);
    end
    if (monitor.starts > 0 || monitor.worst_ts_error_ps > 0.0)
      $display("FIGURE ts_error_ps %0.3f", monitor.worst_ts_error_ps);
    if (divider_phase_first >= 0) $display("FIGURE divider_phase %0d", divider_phase_first);
    if (mac_gbps >= 0.0) $display("FIGURE mac_gbps %0.4f", mac_gbps);
    $display("words %0d, starts %0d (%0d timestamps exact), resyncs %0d, register accesses %0d, log entries checked %0d",
             monitor.words, monitor.starts, monitor.exact_timestamps, monitor.resyncs, port.accesses,
             log_entries_checked);
    if (monitor.inexact_timestamps > 0)
      $display("%0d timestamps checked to one UI only: their tracker restarted after crossed bounds, one word later in the design than in the specification",
               monitor.inexact_timestamps);
    if (total_failures() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in run %s", total_failures(), test);
    $finish;
  endtask

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test, $realtime));
        finish_run();
      end
      if (total_failures() > 0) finish_run();
    end
  end

  // A tracker settles no sooner than 8,359 words after its first word, so the first alignment after a
  // reset or a silent gasket cannot come earlier; we allow a few words for rounding
  localparam real SETTLE_WORDS = 8350.0;

  // Cycles for which a request is held after a reg_err answer. It is longer than the 12-cycle bound
  // on an access, so an access taken again and carried to the register map is answered while it holds.
  localparam int ANSWER_HOLD_CYCLES = 16;

  always @(negedge clk_div4_out) begin
    if (trackers_started_ns >= 0.0 && monitor.bus.aligned) begin
      if ($realtime - trackers_started_ns < SETTLE_WORDS * line.word_period_ns)
        fail($sformatf("mac_aligned rose %0.1f ns after the trackers started, before they can have settled",
                       $realtime - trackers_started_ns));
      trackers_started_ns = -1.0;
    end
  end

  // Register access tasks
  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit acked;
    bit err;
    int latency;
    port.access(0, addr, '0, acked, err, data, latency);
    if (!acked) fail($sformatf("read of %04h got no answer", addr));
    else if (err) fail($sformatf("read of %04h refused", addr));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    bit acked;
    bit err;
    logic [31:0] rdata;
    int latency;
    port.access(1, addr, data, acked, err, rdata, latency);
    if (!acked) fail($sformatf("write of %04h got no answer", addr));
    else if (err) fail($sformatf("write of %08h to %04h refused", data, addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  task automatic reg_refused(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input string name);
    bit acked;
    bit err;
    logic [31:0] rdata;
    int latency;
    port.access(we, addr, wdata, acked, err, rdata, latency);
    if (!acked || !err) fail($sformatf("%s was not refused", name));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  int shift_rises = 0;
  always @(posedge clk_div4_out) if (scan_mode) shift_rises += 1;

  // Core reset seen by the tracker prediction
  always @(rst_core_n) begin
    if (!rst_core_n) begin
      core_in_reset = 1;
    end else begin
      core_in_reset = 0;
      core_release_edge = longint'($floor($realtime / period_ns));
    end
  end

  // MAC outputs quiet from the clearing edge of a core reset until the lanes align again
  bit quiet_until_aligned = 0;
  real div4_rise_ns = -1.0;
  real div4_previous_rise_ns = -1.0;

  always @(posedge clk_div4_out) begin
    div4_previous_rise_ns = div4_rise_ns;
    div4_rise_ns = $realtime;
  end

  // Only a rise of mac_aligned after the domains leave reset, at edge 26 of the release, ends the quiet
  // check, so a word left on the bus at the clearing edge or during the reset is caught by it
  always @(negedge clk_div4_out) begin
    if (quiet_until_aligned && mac_aligned && rst_core_n
        && $realtime > real'(core_release_edge + 26) * period_ns) begin
      monitor.quiet = 0;
      quiet_until_aligned = 0;
    end
  end

  // Edges of a core reset are counted from the first clk_core edge that samples the pin low (edge 1). The
  // clk_div4 domain takes the reset at the first clk_div4_out rise at or after edge 3, and every mac_*
  // output reads 0 from the next rise, which must be edge 7 to 10. clk_div4_out is sampled a quarter
  // period after each clk_core edge, inside its high phase, so a rise never shares a time step with the
  // sample. From that edge the monitor takes every sampled bus as quiet until mac_aligned rises again.
  task automatic watch_core_reset();
    real fall_ns = $realtime;
    int taken = 0;
    int cleared = 0;
    #(($floor(fall_ns / period_ns) + 1.25) * period_ns - fall_ns);
    for (int edge_number = 1; edge_number <= 20 && cleared == 0; edge_number++) begin
      if (edge_number >= 3 && clk_div4_out) begin
        if (taken == 0) taken = edge_number;
        else cleared = edge_number;
      end
      if (cleared == 0) #(period_ns);
    end
    $display("[%0t] core reset at %0.3f ns: clk_div4 takes it at edge %0d, mac_* 0 from edge %0d", $realtime, fall_ns,
             taken, cleared);
    if (cleared == 0)
      fail($sformatf("core reset at %0.3f ns: fewer than two clk_div4_out rises at edges 3 to 20", fall_ns));
    else if (cleared < 7 || cleared > 10)
      fail($sformatf("core reset at %0.3f ns: clk_div4 takes it at edge %0d and clears the mac_* outputs at edge %0d, 7 to 10 expected",
                     fall_ns, taken, cleared));
    monitor.quiet = 1;
    monitor.clear_after_reset();
    quiet_until_aligned = 1;

    // A word presented before the clearing edge keeps its timestamp, whose snapshot came before the fall,
    // so the tracker prediction is dropped only here
    for (int g = 0; g < 4; g++) tracker_trusted[g] = 0;
  endtask

  task automatic core_pin_low();
    rst_core_n = 1'b0;
    fork
      watch_core_reset();
    join_none
  endtask

  // Resets
  task automatic assert_core_reset(input int phase);
    @(posedge clk_div4_out);
    wait_core(phase);
    #(period_ns / 4.0);
    core_pin_low();
    core_assert_ns = $realtime;
  endtask

  // Release at a fixed distance from a clk_div4 edge, then count clk_core edges to the restart, the first
  // clk_div4_out rise after the release that ends a rise-to-rise interval longer than 4 ns
  task automatic release_core_reset();
    real release_edge;
    real previous;
    real rise;
    @(posedge clk_div4_out);
    release_edge = $realtime;
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    trackers_started_ns = $realtime;
    previous = release_edge;
    @(posedge clk_div4_out);
    rise = $realtime;
    while (rise - previous < 4.0 * period_ns + 0.001 && rise - release_edge < 20.0 * period_ns) begin
      previous = rise;
      @(posedge clk_div4_out);
      rise = $realtime;
    end
    restart_seen(int'((rise - release_edge) / period_ns));
  endtask

  // Divider phase of each reset. Every gasket lane pauses for four edges once the domains are out of
  // reset, so that every tracker restarts on a known word.
  task automatic restart_seen(input int phase);
    fork
      begin
        wait_core(26);
        line.pause_edges = 4;
      end
    join_none
    resets += 1;
    $display("[%0t] reset %0d: clk_div4_out restart %0d clk_core cycles after the release", $realtime, resets, phase);
    if (divider_phase_first < 0) divider_phase_first = phase;
    else if (phase != divider_phase_first)
      fail($sformatf("divider phase %0d after reset %0d, %0d after the first", phase, resets, divider_phase_first));
  endtask

  // Minimum-width pulse, low for 4.0 to 4.6 clk_core periods from a quarter period after an edge, so that
  // exactly four clk_core edges sample it low. After a pulse this short the interval that ends at the
  // restart can be a plain 4 ns, so the restart is taken as the first clk_div4_out rise at or after edge
  // 10 of the rise, sampled as in watch_core_reset, and it must come at edge 10.
  task automatic pulse_core_reset(input int phase);
    real width;
    real release_ns;
    int restart = 0;
    @(posedge clk_div4_out);
    wait_core(phase);
    #(period_ns / 4.0);
    width = (4.0 + 0.6 * real'(random_below_tb(1001)) / 1000.0) * period_ns;
    core_pin_low();
    core_assert_ns = $realtime;
    #(width);
    rst_core_n = 1'b1;
    release_ns = $realtime;
    #(($floor(release_ns / period_ns) + 10.25) * period_ns - release_ns);
    for (int edge_number = 10; edge_number <= 16 && restart == 0; edge_number++) begin
      if (clk_div4_out) restart = edge_number;
      else #(period_ns);
    end
    $display("[%0t] minimum core reset of %0.3f ns at phase %0d: restart at edge %0d of the rise, %0.3f ns after the rise before it",
             $realtime, width, phase, restart, div4_rise_ns - div4_previous_rise_ns);
    if (restart == 0) fail("no clk_div4_out rise at edges 10 to 16 after a minimum core reset");
    restart_seen(restart);

    // The release comes before the clearing edge, so the settling check starts where the trackers do, at
    // edge 27 of the rise
    fork
      begin
        wait_core(17);
        trackers_started_ns = $realtime;
      end
    join_none
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    monitor.quiet = 0;
    wait_core(20);

    // Shift mode with scan_clk held low: every domain and clk_div4_out take scan_clk, so no edge may
    // reach the pin while clk_core runs. The mode changes in clk_core's low phase, so no pulse is cut.
    @(negedge clk_core);
    shift_rises = 0;
    scan_mode = 1'b1;
    wait_core(24);
    @(negedge clk_core);
    scan_mode = 1'b0;
    if (shift_rises != 0) fail($sformatf("clk_div4_out rose %0d times in shift mode with scan_clk low", shift_rises));

    wait_core(20);
    repeat (4) @(posedge clk_div4_out);
    monitor.quiet = 1;
    monitor.armed = 1;
    wait_reg(6);
    port.quiet = 1;
    port.armed = 1;
    wait_reg(1);
    port.quiet = 0;
    rst_reg_n = 1'b1;
    release_core_reset();
  endtask

  // Marker spacing after a core reset; a refusal while the core side leaves reset is repeated
  task automatic program_spacing(input int value);
    bit acked;
    bit err;
    logic [31:0] rdata;
    int latency;
    int tries = 0;
    do begin
      port.access(1, ADDR_MARKER_SPACING, value, acked, err, rdata, latency);
      tries += 1;
      if (!acked) fail("marker spacing write got no answer");
    end while (acked && err && tries < 50);
    if (err) fail("marker spacing write refused");
    reg_expect(ADDR_MARKER_SPACING, value, 32'hFFFF, "MARKER_SPACING");
  endtask

  // Words of a new alignment matched on the MAC bus
  function automatic bit tracking();
    return monitor.state == 1 && !monitor.aligned_seen_low && mac_aligned;
  endfunction

  task automatic wait_tracking(input real limit_ns, input string what);
    real start = $realtime;
    wait_ns(200.0);
    while (!tracking() && $realtime - start < limit_ns) wait_ns(100.0);
    if (!tracking()) fail($sformatf("no aligned traffic %0.0f ns after %s", limit_ns, what));
    else $display("[%0t] traffic checked again %0.0f ns after %s", $realtime, $realtime - start, what);
  endtask

  task automatic wait_starts(input longint count);
    longint target = monitor.starts + count;
    real start = $realtime;
    while (monitor.starts < target && $realtime - start < 50000.0) #(100.0);
    if (monitor.starts < target) fail("traffic stopped");
  endtask

  // Line set-up
  function automatic void line_defaults(input int skew_blocks);
    int order [PCS_LANES];
    int pick;
    int swap;
    line.clear();
    line.period_ns = period_ns;
    line.spacing = spacing;
    line.first_row = random_below_tb(spacing);
    for (int g = 0; g < 4; g++) line.gasket_phase_ns[g] = real'(random_below_tb(100000)) / 100000.0 * WORD_PERIOD_NS;
    for (int p = 0; p < PCS_LANES; p++) order[p] = p;
    for (int p = PCS_LANES - 1; p > 0; p--) begin
      pick = random_below_tb(p + 1);
      swap = order[p];
      order[p] = order[pick];
      order[pick] = swap;
    end
    for (int p = 0; p < PCS_LANES; p++) line.lane_of_physical[p] = order[p];
    set_skew(skew_blocks >= max_skew_blocks ? max_skew_bits() : skew_blocks * 66);
    monitor.period_ns = period_ns;
    monitor.line_spacing = spacing;
    timer_base_sec = {16'h0000, 32'(random_below_tb(32'h7FFF_FFFF))};
    timer_base_ns = 32'(random_below_tb(900000000));
    timer_base_frac = 16'(random_below_tb(65536));
  endfunction

  // Largest skew in lane bits; a gasket word of phase difference takes eight lane bits of the range
  function automatic int max_skew_bits();
    return max_skew_blocks * 66 - 16;
  endfunction

  // Lane skew in PCS-lane bits, with the extremes on two random lanes. A run may put the latest lane on
  // one physical lane, alone and at least two blocks behind every other.
  function automatic void set_skew(input int max_bits);
    int early = random_below_tb(PCS_LANES);
    int late = (early + 1 + random_below_tb(PCS_LANES - 1)) % PCS_LANES;
    for (int lane = 0; lane < PCS_LANES; lane++) line.skew_bits[lane] = random_below_tb(max_bits + 1);
    if (late_physical >= 0) begin
      late = line.lane_of_physical[late_physical];
      if (early == late) early = (late + 1) % PCS_LANES;
      for (int lane = 0; lane < PCS_LANES; lane++)
        if (line.skew_bits[lane] > max_bits - 132) line.skew_bits[lane] = max_bits - 132;
    end
    line.skew_bits[early] = 0;
    line.skew_bits[late] = max_bits;
  endfunction

  task automatic bring_up(input string what);
    power_on();
    monitor.quiet = 0;
    program_spacing(spacing);
    wait_tracking(40000.0, what);
  endtask

  // Lane status against the lane order on the line
  task automatic check_lane_numbers();
    logic [31:0] data;
    for (int p = 0; p < PCS_LANES; p++) begin
      reg_read(lane_address(p, 0), data);
      if (data[1:0] != 2'b11 || data[6:2] != 5'(line.lane_of_physical[p]))
        fail($sformatf("LANE_STATUS(%0d) reads %08h, lane %0d in lock expected", p, data, line.lane_of_physical[p]));
    end
  endtask

  task automatic check_bip_counts(input int expected [PCS_LANES], input bit exact [PCS_LANES]);
    logic [31:0] data;
    int lane;
    for (int p = 0; p < PCS_LANES; p++) begin
      lane = line.lane_of_physical[p];
      reg_read(lane_address(p, 4), data);
      if (exact[lane] && data[15:0] != 16'(expected[lane]))
        fail($sformatf("LANE_BIP_ERRORS(%0d) of PCS lane %0d reads %0d, expected %0d", p, lane, data[15:0],
                       expected[lane]));
      if (!exact[lane] && data[15:0] > 16'(expected[lane] + 2))
        fail($sformatf("LANE_BIP_ERRORS(%0d) of PCS lane %0d reads %0d, at most %0d expected", p, lane,
                       data[15:0], expected[lane] + 2));
    end
  endtask

  // Log entry against the timestamped start of its entry_sequence number
  task automatic check_log_entry(input int entry, input bit check_sequence, output int entry_sequence,
                                 input int first_allowed = 0);
    logic [31:0] words [4];
    logic [127:0] value;
    int found = -1;
    int depth;
    int expected_depth;
    int lane;
    longint index;
    int slot;
    real sample_ns;
    for (int w = 0; w < 4; w++) reg_read(log_address(entry, w), words[w]);
    value = {words[3], words[2], words[1], words[0]};
    entry_sequence = int'(value[111:96]);
    foreach (monitor.start_list[i]) if (monitor.start_list[i].ts == value[95:0]) found = i;
    log_entry_start = found;
    log_entries_checked += 1;
    if (value[127:124] != 4'h0) fail($sformatf("log entry %0d bits 127:124 not zero", entry));
    if (found < 0) begin
      fail($sformatf("log entry %0d (%032h) has a timestamp that no MAC word carried", entry, value));
      return;
    end
    if (found < first_allowed)
      fail($sformatf("log entry %0d holds start number %0d, which came before the log was emptied", entry, found));
    if (check_sequence && entry_sequence != (found % 65536))
      fail($sformatf("log entry %0d has entry_sequence %0d, the start is number %0d", entry, entry_sequence, found));
    lane = int'(value[116:112]);
    if (lane != monitor.start_list[found].lane)
      fail($sformatf("log entry %0d has lane %0d, the start is on lane %0d", entry, lane,
                     monitor.start_list[found].lane));

    // Depth: later data blocks of the same lane written by the snapshot edge, K edges before the pair start
    depth = int'(value[123:117]);
    index = monitor.start_list[found].index;
    sample_ns = monitor.start_list[found].pair_start_ns - real'(READ_MARGIN_NS);
    expected_depth = 0;
    for (int m = 1; m < 70; m++) begin
      slot = int'((index + 20 * m) % RING);
      if (index + 20 * m < ref_generated && ref_last_known[slot]
          && ref_last_edge_ns[slot] + 8.0 * period_ns <= sample_ns + 0.001)
        expected_depth += 1;
    end
    if (depth > log_depth_max) log_depth_max = depth;
    if (depth != expected_depth)
      fail($sformatf("log entry %0d has depth %0d, %0d expected", entry, depth, expected_depth));
  endtask

  // Runs
  initial begin
    int ppm_value;
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) ;
    else seed = 64'd1;
    random_state = seed * 64'h0000_0001_0000_01B3 + 64'h1234_5678;
    void'(random_below(random_state, 2));
    void'($value$plusargs("period_ns=%f", period_ns));
    ppm_value = 0;
    void'($value$plusargs("ppm=%d", ppm_value));
    line.ppm = real'(ppm_value);
    $display("run %s, seed %0d, clk_core period %0.3f ns, line %0d ppm", test, seed, period_ns, ppm_value);
    case (test)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "relock_skew": run_relock_skew();
      "errors": run_errors();
      "timestamps": run_timestamps();
      "log": run_log();
      "terminate": run_terminate();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Sustained line-rate traffic
  task automatic run_workload();
    real window;
    real deadline_ns;
    int expected [PCS_LANES];
    bit exact [PCS_LANES];
    watchdog_ns = 120000.0;
    spacing = 128;
    line_defaults(8);
    line.ppm = 0.0;
    line.mode = MODE_RANDOM;
    line.start(seed);
    bring_up("power-on reset");
    wait_ns(1000.0);

    // The valid pattern repeats every 256 ns and the marker rows every 128 x 12.8 ns, so a window of whole
    // multiples of both counts words without quantization at 0 ppm
    window = 8192.0 * 2.0;
    @(posedge clk_div4_out);
    monitor.window_start_ns = $realtime;
    monitor.window_length_ns = window;
    wait_ns(window + 20.0);
    mac_gbps = real'(monitor.window_words) * 512.0 * real'(spacing) / real'(spacing - 1) / window;
    $display("%0d words in %0.1f ns", monitor.window_words, window);

    reg_expect(ADDR_STATUS, 32'h7, 32'h7, "STATUS");
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      expected[lane] = 0;
      exact[lane] = 1;
    end
    check_bip_counts(expected, exact);

    // Gasket lane 0 one cycle late from one word on: its tracker bounds cross and it restarts, and every
    // timestamp presented stays within one UI
    line.late_gasket[0] = 1'b1;
    wait (!line.late_gasket[0]);

    // The restart clears settled at its word's edge + 4, the next read decision sees it (capture of edge
    // P0 - 5) and mac_aligned falls with that pair's word at P0 + 16, at most 28 ns after the restart
    // word. That word is the one after the late word, or the one after it, since the design restarts a
    // word later than the specification.
    deadline_ns = real'(line.late_word_edge + 4 + 28) * period_ns;
    @(negedge clk_div4_out);
    while (monitor.bus.aligned && monitor.present_ns < deadline_ns + 0.001) @(negedge clk_div4_out);
    if (monitor.bus.aligned || monitor.present_ns > deadline_ns + 0.001)
      fail($sformatf("mac_aligned still high in the word presented %0.1f ns after the late word on gasket lane 0, low by 32 ns expected",
                     monitor.present_ns - real'(line.late_word_edge) * period_ns));
    expect_tracker_restart("a one-cycle slip of gasket lane 0");
  endtask

  // Access from the first clk_reg cycle after the release
  task automatic access_after_core_reset();
    bit acked;
    bit err;
    logic [31:0] rdata;
    int latency;
    bit served = 0;
    real start = $realtime;
    while (!served) begin
      port.access(0, ADDR_ID, '0, acked, err, rdata, latency);
      if (!acked) fail("access after core reset got no answer");
      else if (!err) begin
        served = 1;
        if (rdata != ID_VALUE) fail($sformatf("ID reads %08h after core reset", rdata));
      end
      if ($realtime - start > 500.0) begin
        fail("register port still refusing 500 ns after core reset");
        served = 1;
      end
    end
    port.latency_check = 1;
    $display("[%0t] register port serving %0.1f ns after the release", $realtime, $realtime - start);
  endtask

  // rst_core_n alone in mid-traffic, asserted at every divider phase
  task automatic run_core_reset();
    bit acked;
    bit err;
    logic [31:0] rdata;
    int latency;
    watchdog_ns = 240000.0;
    line_defaults(6);
    line.mode = MODE_RANDOM;
    line.start(seed);
    bring_up("power-on reset");

    for (int round = 0; round < 4; round++) begin
      if (round == 0) wait_starts(20);
      else wait_ns(4000.0);

      // Settings that the reset must undo
      reg_write(ADDR_CONTROL, 32'h0);

      // A request in flight at the assertion ends with reg_err, unless answered before the reset reached
      // clk_reg. This request and the two refused while the core side is in reset are each held
      // ANSWER_HOLD_CYCLES cycles after their answer, which must not come again.
      port.hold_cycles = ANSWER_HOLD_CYCLES;
      fork
        begin
          logic [31:0] data;
          int cycles;
          bit ok;
          bit refused;
          port.access(round % 2, ADDR_MARKER_SPACING, 32'd512, ok, refused, data, cycles);
          if (!ok) fail("request in flight at rst_core_n got no answer");
          else if (!refused && !(rst_core_n || $realtime - core_assert_ns < 4.0 * reg_period_ns))
            fail($sformatf("request in flight at rst_core_n answered without reg_err %0.1f ns after the assertion",
                           $realtime - core_assert_ns));
        end
      join_none
      wait_reg(round % 3);
      port.latency_check = 0;
      assert_core_reset(round);
      line.silent = 1;
      wait_reg(10);

      // Refused at once while the core side is in reset
      port.access(1, ADDR_MARKER_SPACING, 32'd1024, acked, err, rdata, latency);
      if (!acked || !err || latency > 4)
        fail($sformatf("access during core reset: acked %0d, err %0d after %0d cycles", acked, err, latency));
      port.access(0, ADDR_ID, '0, acked, err, rdata, latency);
      if (!acked || !err || latency > 4)
        fail($sformatf("read during core reset: acked %0d, err %0d after %0d cycles", acked, err, latency));
      port.hold_cycles = 0;
      port.wait_released();
      wait_reg(20 + round);

      // Reassertion in the park and in the hold
      if (round == 1 || round == 2) begin
        @(posedge clk_div4_out);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
        wait_core(round == 1 ? 5 : 15);
        #(period_ns / 4.0);
        core_pin_low();
        wait_core(30);
      end
      release_core_reset();
      access_after_core_reset();

      // Reset values, while the gasket delivers no words
      reg_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after core reset");
      reg_expect(ADDR_MARKER_SPACING, 32'd16384, 32'hFFFF_FFFF, "MARKER_SPACING after core reset");
      reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after core reset");
      reg_expect(ADDR_DOUBLE_START_COUNT, 32'h0, 32'hFFFF_FFFF, "DOUBLE_START_COUNT after core reset");
      reg_expect(ADDR_LOG_WRITE_POINTER, 32'h0, 32'hFFFF_FFFF, "LOG_WRITE_POINTER after core reset");
      reg_expect(ADDR_LOG_READ_POINTER, 32'h0, 32'hFFFF_FFFF, "LOG_READ_POINTER after core reset");
      reg_expect(ADDR_LOG_FILL, 32'h0, 32'hFFFF_FFFF, "LOG_FILL after core reset");
      reg_expect(ADDR_LOG_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "LOG_OVERFLOW_COUNT after core reset");
      for (int f = 0; f < 5; f++)
        reg_expect(lane_address(round * 7 % PCS_LANES, f), 32'h0, 32'hFFFF_FFFF, "lane register after core reset");
      reg_refused(1, ADDR_MARKER_SPACING, 32'd100, "marker spacing of 100");

      // Back to traffic
      line.silent = 0;
      trackers_started_ns = $realtime;
      program_spacing(spacing);
    end
    wait_tracking(40000.0, "the last core reset");
    wait_starts(20);

    // Minimum pulses at every divider phase, each into aligned traffic with the gasket running on
    for (int phase = 0; phase < 4; phase++) begin
      reg_write(ADDR_CONTROL, 32'h0);
      if (!tracking()) fail($sformatf("traffic not aligned before the minimum core reset at phase %0d", phase));
      port.latency_check = 0;
      pulse_core_reset(phase);
      access_after_core_reset();
      reg_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after a minimum core reset");
      reg_expect(ADDR_MARKER_SPACING, 32'd16384, 32'hFFFF_FFFF, "MARKER_SPACING after a minimum core reset");
      program_spacing(spacing);
      wait_tracking(40000.0, "a minimum core reset");
      wait_starts(5);
    end
  endtask

  // rst_reg_n alone: around the core-side write of a request, and in mid-traffic
  task automatic run_reg_reset();
    bit acked;
    bit err;
    logic [31:0] rdata;
    int latency;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] values [8] = '{32'h3ECF, 32'h0155, 32'h2AAA, 32'h00FF, 32'h1F01, 32'h0C3C, 32'h3000, 32'h0181};
    int counts [PCS_LANES];
    bit exact [PCS_LANES];
    int entry_sequence;
    int first_new;
    bit hold;
    int gap;
    bit carried;
    logic [15:0] address;
    logic [31:0] written;
    real released_ns;
    watchdog_ns = 100000.0;
    line_defaults(6);
    line.mode = MODE_RANDOM;
    line.start(seed);
    power_on();
    monitor.quiet = 0;

    // Writes cut by rst_reg_n at every distance from the request; the odd ones hold reg_req through the
    // reset. Such a write, and the read after it, are held ANSWER_HOLD_CYCLES cycles after their answer,
    // in which no answer may come again.
    previous = 32'd16384;
    port.timeout_cycles = 60;
    for (int offset = 0; offset < 8; offset++) begin
      value = values[offset];
      hold = offset % 2;
      rst_reg_release_ns = 1.0e12;
      fork
        begin
          logic [31:0] data;
          int cycles;
          bit ok;
          bit refused;
          port.access(1, ADDR_MARKER_SPACING, value, ok, refused, data, cycles);
          if (ok && !refused) previous = value;
          if (hold && !ok) fail("request held through rst_reg_n got no answer");
          if (ok && !refused && $realtime > rst_reg_release_ns)
            fail($sformatf("request caught by rst_reg_n answered without reg_err %0.1f ns after the release",
                           $realtime - rst_reg_release_ns));
        end
      join_none
      @(negedge clk_reg);
      wait_reg(offset);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b0;
      port.latency_check = 0;
      if (!hold) port.abort = 1;
      wait_reg(4);
      port.quiet = 1;
      wait_reg(3);
      port.quiet = 0;
      @(posedge clk_reg);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b1;
      rst_reg_release_ns = $realtime;
      port.abort = 0;
      if (hold) port.hold_cycles = ANSWER_HOLD_CYCLES;
      port.access(0, ADDR_MARKER_SPACING, '0, acked, err, rdata, latency);
      port.hold_cycles = 0;
      port.wait_released();
      port.latency_check = 1;
      if (!acked || err) fail($sformatf("first read after rst_reg_n: acked %0d, err %0d", acked, err));
      else if (rdata != previous && rdata != value)
        fail($sformatf("MARKER_SPACING reads %08h after a write of %08h cut by rst_reg_n, %08h before", rdata,
                       value, previous));
      previous = rdata;
      value = 32'(200 + offset);
      reg_write(ADDR_MARKER_SPACING, value);
      wait_reg(20);
      reg_expect(ADDR_MARKER_SPACING, value, 32'hFFFF_FFFF, "MARKER_SPACING after the cut write");
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      previous = value;
    end

    // A write raised between two rst_reg_n pulses, before the port is ready, and held through the
    // second is answered with reg_err. It and the read after it are held ANSWER_HOLD_CYCLES cycles after
    // their answer. Its outcome is unknown, so the register holds either its old value or the whole new
    // one, never a part. The pointer write is answered on clk_reg, the MARKER_SPACING write is carried
    // into clk_div4.
    for (int trial = 0; trial < 8; trial++) begin
      gap = 2 + trial / 2;
      carried = trial % 2;
      address = carried ? ADDR_MARKER_SPACING : ADDR_LOG_READ_POINTER;
      written = carried ? 32'(400 + gap) : 32'd256;
      rst_reg_assert_ns = 1.0e12;
      @(negedge clk_reg);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b0;
      port.latency_check = 0;
      wait_reg(4);
      port.quiet = 1;
      wait_reg(2);
      port.quiet = 0;
      @(posedge clk_reg);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b1;
      fork
        begin
          logic [31:0] data;
          int cycles;
          bit ok;
          bit refused;
          port.access(1, address, written, ok, refused, data, cycles);
          if (!ok) fail($sformatf("write to %04h held through rst_reg_n got no answer", address));
          else if (!refused && $realtime > rst_reg_assert_ns)
            fail($sformatf("write to %04h held through rst_reg_n answered without reg_err", address));
        end
      join_none
      wait_reg(gap);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b0;
      rst_reg_assert_ns = $realtime;
      wait_reg(4);
      port.quiet = 1;
      wait_reg(2);
      port.quiet = 0;
      @(posedge clk_reg);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b1;
      port.hold_cycles = ANSWER_HOLD_CYCLES;
      port.access(0, address, '0, acked, err, rdata, latency);
      port.hold_cycles = 0;
      port.wait_released();
      port.latency_check = 1;
      if (carried) begin
        if (!acked || err || (rdata != previous && rdata != written))
          fail($sformatf("MARKER_SPACING after a held write of %0d: acked %0d, err %0d, value %0d, %0d before",
                         written, acked, err, rdata, previous));
        previous = rdata;
      end else begin
        if (!acked || err || (rdata != 0 && rdata != 256))
          fail($sformatf("LOG_READ_POINTER after a held pointer write: acked %0d, err %0d, value %0d", acked, err,
                         rdata));
        reg_expect(ADDR_LOG_FILL, (512 - rdata) % 512, 32'hFFFF_FFFF, "LOG_FILL after a held pointer write");
        if (rdata != 0) reg_write(ADDR_LOG_READ_POINTER, 32'h0);
      end
    end

    // A write held through rst_reg_n, with rst_core_n asserted as the port comes out of its reset at
    // every clk_reg cycle around the moment it becomes ready. The write is answered with reg_err once
    // both sides are out of reset, and the core reset leaves its register at the reset value. From the
    // release of rst_reg_n, every request up to the read that finds the reset value is held
    // ANSWER_HOLD_CYCLES cycles after its answer.
    port.timeout_cycles = 150;
    for (int offset = 2; offset <= 8; offset++) begin
      rst_reg_assert_ns = 1.0e12;
      fork
        begin
          logic [31:0] data;
          int cycles;
          bit ok;
          bit refused;
          port.access(1, ADDR_MARKER_SPACING, 32'd300 + offset, ok, refused, data, cycles);
          if (!ok) fail($sformatf("write held through rst_reg_n and rst_core_n got no answer (offset %0d)", offset));
          else if (!refused && $realtime > rst_reg_assert_ns)
            fail($sformatf("write held through rst_reg_n answered without reg_err (offset %0d)", offset));
        end
      join_none
      @(negedge clk_reg);
      wait_reg(1);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b0;
      rst_reg_assert_ns = $realtime;
      port.latency_check = 0;
      wait_reg(4);
      port.quiet = 1;
      wait_reg(2);
      port.quiet = 0;
      @(posedge clk_reg);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b1;
      port.hold_cycles = ANSWER_HOLD_CYCLES;
      #(real'(offset) * reg_period_ns);
      core_pin_low();
      wait_core(60);
      release_core_reset();
      port.access(0, ADDR_MARKER_SPACING, '0, acked, err, rdata, latency);
      while (acked && err && $realtime - rst_reg_assert_ns < 2000.0)
        port.access(0, ADDR_MARKER_SPACING, '0, acked, err, rdata, latency);
      port.hold_cycles = 0;
      port.wait_released();
      port.latency_check = 1;
      if (!acked || err || rdata != 32'd16384)
        fail($sformatf("MARKER_SPACING after a held write and rst_core_n: acked %0d, err %0d, value %0d (offset %0d)",
                       acked, err, rdata, offset));
    end

    // A read raised during an rst_reg_n pulse while rst_core_n stays asserted is refused as the port
    // comes out of its reset, and is held ANSWER_HOLD_CYCLES cycles after its reg_err answer. It is
    // raised one to three cycles before the release.
    for (int early = 1; early <= 3; early++) begin
      core_pin_low();
      wait_core(20);
      @(negedge clk_reg);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b0;
      port.latency_check = 0;
      wait_reg(4);
      port.quiet = 1;
      wait_reg(4 - early);
      port.hold_cycles = ANSWER_HOLD_CYCLES;
      fork
        begin
          logic [31:0] data;
          int cycles;
          bit ok;
          bit refused;
          port.access(0, ADDR_ID, '0, ok, refused, data, cycles);
          if (!ok || !refused)
            fail($sformatf("read raised during rst_reg_n with rst_core_n asserted: acked %0d, err %0d (raised %0d cycles before the release)",
                           ok, refused, early));
        end
      join_none
      wait_reg(early);
      port.quiet = 0;
      @(posedge clk_reg);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b1;
      released_ns = $realtime;
      wait_reg(20);
      port.hold_cycles = 0;
      port.wait_released();
      release_core_reset();
      port.access(0, ADDR_ID, '0, acked, err, rdata, latency);
      while (acked && err && $realtime - released_ns < 2000.0)
        port.access(0, ADDR_ID, '0, acked, err, rdata, latency);
      port.latency_check = 1;
      if (!acked || err || rdata != ID_VALUE)
        fail($sformatf("ID after a read refused as the port left rst_reg_n: acked %0d, err %0d, value %08h", acked,
                       err, rdata));
    end

    port.timeout_cycles = 200;
    program_spacing(spacing);
    wait_tracking(40000.0, "power-on reset");

    // Mid-traffic, with settings and counts that must survive
    line.pending_bip_field[line.lane_of_physical[3]] = 1;
    wait_ns(3000.0);
    for (int round = 0; round < 3; round++) begin
      wait_starts(30);
      line.mode = MODE_IDLE;
      wait_ns(1500.0);

      // A read in flight at the assertion gets no answer
      fork
        begin
          logic [31:0] data;
          int cycles;
          bit ok;
          bit refused;
          port.access(0, log_address(0, 1), '0, ok, refused, data, cycles);
          if (ok && refused) fail("read cut by rst_reg_n answered with reg_err");
        end
      join_none
      wait_reg(1 + round);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b0;
      port.abort = 1;
      port.latency_check = 0;
      wait_reg(4);
      port.quiet = 1;
      wait_reg(10 + 5 * round);
      port.quiet = 0;
      @(posedge clk_reg);
      #(reg_period_ns / 4.0);
      rst_reg_n = 1'b1;
      port.abort = 0;

      // First-cycle access, then the emptied log and the untouched settings
      port.access(0, ADDR_LOG_FILL, '0, acked, err, rdata, latency);
      port.latency_check = 1;
      if (!acked || err || rdata != 0)
        fail($sformatf("LOG_FILL after rst_reg_n: acked %0d, err %0d, value %0d", acked, err, rdata));
      reg_expect(ADDR_LOG_WRITE_POINTER, 32'h0, 32'hFFFF_FFFF, "LOG_WRITE_POINTER after rst_reg_n");
      reg_expect(ADDR_LOG_READ_POINTER, 32'h0, 32'hFFFF_FFFF, "LOG_READ_POINTER after rst_reg_n");
      reg_expect(ADDR_MARKER_SPACING, spacing, 32'hFFFF_FFFF, "MARKER_SPACING after rst_reg_n");
      reg_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after rst_reg_n");
      reg_expect(ADDR_STATUS, 32'h7, 32'h7, "STATUS after rst_reg_n");
      for (int lane = 0; lane < PCS_LANES; lane++) begin
        counts[lane] = line.sent_bip_errors[lane];
        exact[lane] = 1;
      end
      check_bip_counts(counts, exact);

      // New entries only, with entry_sequence numbers that go on
      first_new = monitor.start_list.size();
      line.mode = MODE_RANDOM;
      wait_starts(10);
      wait_ns(200.0);
      check_log_entry(0, 1, entry_sequence, first_new);
      reg_expect(ADDR_LOG_FILL, 32'h0, 32'hFFFF_FE00, "LOG_FILL");
    end
    if (monitor.resyncs != 0) fail("rst_reg_n disturbed the MAC traffic");
    wait_starts(20);
  endtask

  // Relock through the register with the largest skew, then with the skew moved
  task automatic run_relock_skew();
    int skew_bits;
    watchdog_ns = 100000.0;
    void'($value$plusargs("skew_blocks=%d", max_skew_blocks));
    line_defaults(max_skew_blocks);
    skew_bits = max_skew_bits();
    line.mode = MODE_RANDOM;
    line.start(seed);
    bring_up("power-on reset");
    wait_starts(50);
    check_lane_numbers();
    check_slips();
    check_depths();

    // Global relock
    reg_write(ADDR_CONTROL, 32'h3);
    reg_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after a global relock");
    wait_tracking(40000.0, "global relock");
    wait_starts(50);

    // Relock, then move the skew while the lanes search: the late lane comes early and the early one late
    reg_write(ADDR_CONTROL, 32'h3);
    for (int l = 0; l < PCS_LANES; l++) begin
      if (line.skew_bits[l] == skew_bits) line.pending_drop_bits[l] = skew_bits - 17;
      else if (line.skew_bits[l] == 0) line.pending_delay_bits[l] = skew_bits - 5;
    end
    wait_tracking(40000.0, "skew change");
    wait_starts(50);
    check_lane_numbers();

    // Relock of single lanes and of a group
    for (int round = 0; round < 2; round++) begin
      reg_write(ADDR_LANE_RELOCK, round == 0 ? 32'h0000_0080 : 32'h000F_0401);
      reg_expect(ADDR_LANE_RELOCK, 32'h0, 32'hFFFF_FFFF, "LANE_RELOCK");
      wait_tracking(40000.0, "lane relock");
      wait_starts(30);
    end
    check_lane_numbers();

    check_spacing_write_in_lock(131);
    check_spacing_write_in_lock(128);
    check_skew_beyond_bound();
  endtask

  // Lane depths: the earliest lane holds about the skew, the latest almost nothing
  task automatic check_depths();
    logic [31:0] data;
    int depth;
    int expected;
    int lane;
    for (int p = 0; p < PCS_LANES; p++) begin
      lane = line.lane_of_physical[p];
      reg_read(lane_address(p, 3), data);
      depth = int'(data[6:0]);
      expected = (max_skew_bits() - line.skew_bits[lane]) / 66;
      if (depth < expected - 2 || depth > expected + 4)
        fail($sformatf("LANE_DEPTH(%0d) reads %0d, about %0d expected from the skew", p, depth, expected));
    end
  endtask

  // Marker row that every lane has delivered last: its latest lane, the edge of that lane's marker and
  // the time from the earliest lane's marker of the row to it
  task automatic wait_marker_row(output int latest, output real latest_ns, output real span_ns);
    longint row;
    bit complete;
    real earliest_ns;
    do begin
      @(posedge clk_core);
      row = line.marker_row[0];
      complete = row >= 0;
      for (int l = 1; l < PCS_LANES; l++) if (line.marker_row[l] != row) complete = 0;
    end while (!complete);
    latest = 0;
    earliest_ns = line.marker_edge_ns[0];
    for (int l = 1; l < PCS_LANES; l++) begin
      if (line.marker_edge_ns[l] > line.marker_edge_ns[latest]) latest = l;
      if (line.marker_edge_ns[l] < earliest_ns) earliest_ns = line.marker_edge_ns[l];
    end
    latest_ns = line.marker_edge_ns[latest];
    span_ns = latest_ns - earliest_ns;
  endtask

  // Alignment barred while the string is set, checked on every word as the MAC samples it
  string alignment_barred = "";

  always @(negedge clk_div4_out) begin
    if (alignment_barred != "" && monitor.bus.aligned) begin
      fail($sformatf("mac_aligned high %s", alignment_barred));
      alignment_barred = "";
    end
  end

  // MARKER_SPACING written while every lane is in marker lock, then a global relock. The write is placed
  // about 60 ns before the latest lane's next marker and the relock after that marker, so a lane that
  // counted its slot at the written value would pass its marker on as data (131) or remove the data
  // block before it (128) while the deskew is still aligned. Every word presented must still be correct.
  task automatic check_spacing_write_in_lock(input int value);
    int latest;
    real latest_ns;
    real span_ns;
    real marker_ns;
    real marker_period_ns;
    real ack_ns;
    marker_period_ns = real'(spacing) * 66.0 * line.word_period_ns / 8.0;
    wait_marker_row(latest, latest_ns, span_ns);
    marker_ns = latest_ns + marker_period_ns;
    while (marker_ns - $realtime < 300.0) marker_ns += marker_period_ns;

    // An idle port acknowledges a write about 50 ns after the call and executes it before that. The
    // acknowledge must come 20 ns or more before the marker, ahead of the slot before it (128).
    wait_ns(marker_ns - 86.0 - $realtime);
    reg_write(ADDR_MARKER_SPACING, value);
    ack_ns = port.result_ack_ns;
    if (ack_ns > marker_ns - 20.0)
      fail($sformatf("MARKER_SPACING write of %0d acknowledged %0.1f ns before the marker of PCS lane %0d, at least 20 ns expected",
                     value, marker_ns - ack_ns, latest));
    if (marker_ns + 5.0 > $realtime) wait_ns(marker_ns + 5.0 - $realtime);
    reg_write(ADDR_CONTROL, 32'h3);
    $display("[%0t] MARKER_SPACING %0d acknowledged %0.1f ns before the marker of PCS lane %0d, global relock requested %0.1f ns after it",
             $realtime, value, marker_ns - ack_ns, latest, port.result_request_ns - marker_ns);

    program_spacing(spacing);
    wait_tracking(40000.0, $sformatf("a MARKER_SPACING write of %0d in lock", value));
    wait_starts(20);
  endtask

  // Skew between the earliest and the latest lane's markers of a row set to 62.8 blocks, beyond the
  // supported 56, so that the earliest lane holds 62 or 63 blocks written after its marker when the
  // latest lane's marker is removed. The lanes lock, but the deskew must never align.
  localparam real BEYOND_BOUND_BLOCKS = 62.8;

  task automatic check_skew_beyond_bound();
    int latest;
    real latest_ns;
    real span_ns;
    real bit_ns;
    real marker_period_ns;
    real start;
    int extra_bits;
    logic [31:0] data;
    bit_ns = line.word_period_ns / 8.0;
    marker_period_ns = real'(spacing) * 66.0 * bit_ns;
    wait_marker_row(latest, latest_ns, span_ns);
    extra_bits = int'((BEYOND_BOUND_BLOCKS * 66.0 * bit_ns - span_ns) / bit_ns);
    reg_write(ADDR_CONTROL, 32'h3);
    line.pending_delay_bits[latest] = extra_bits;
    wait_ns(200.0);
    alignment_barred = "while a lane holds 62 or more blocks written after its marker";

    // Lanes in lock with the wider skew
    start = $realtime;
    data = '0;
    while (data[2:1] != 2'b11 && $realtime - start < 40000.0) begin
      wait_ns(500.0);
      reg_read(ADDR_STATUS, data);
    end
    if (data[2:1] != 2'b11) fail($sformatf("STATUS reads %08h 40 us after a relock with 62.8 blocks of skew", data));
    wait_marker_row(latest, latest_ns, span_ns);
    $display("[%0t] lanes locked with the markers of a row %0.2f blocks apart", $realtime,
             span_ns / (66.0 * bit_ns));
    if (span_ns < 62.4 * 66.0 * bit_ns || span_ns > 63.3 * 66.0 * bit_ns)
      fail($sformatf("markers of a row %0.2f blocks apart, 62.4 to 63.3 expected", span_ns / (66.0 * bit_ns)));

    // Two more marker rows without alignment
    wait_ns(2.0 * marker_period_ns);
    reg_expect(ADDR_STATUS, 32'h6, 32'h7, "STATUS with 62.8 blocks of skew");
    alignment_barred = "";

    // Skew back within the bound
    reg_write(ADDR_CONTROL, 32'h3);
    line.pending_drop_bits[latest] = extra_bits;
    wait_tracking(40000.0, "the skew back within 56 blocks");
    wait_starts(20);
  endtask

  // Invalid headers, BIP errors, bad and missing markers, loss and regain of lock, bad blocks
  task automatic run_errors();
    int expected [PCS_LANES];
    bit exact [PCS_LANES];
    int lane_a;
    int lane_b;
    int lane_c;
    int lane_d;
    int lane_e;
    logic [31:0] data;
    longint doubles;
    longint resyncs;
    watchdog_ns = 160000.0;
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("late_physical=%d", late_physical));
    line_defaults(6);
    line.mode = MODE_RANDOM;
    line.start(seed);
    bring_up("power-on reset");
    wait_ns(2000.0);

    lane_a = random_below_tb(PCS_LANES);
    lane_b = (lane_a + 3) % PCS_LANES;
    lane_c = (lane_a + 7) % PCS_LANES;
    lane_d = (lane_a + 11) % PCS_LANES;
    lane_e = (lane_a + 15) % PCS_LANES;
    for (int l = 0; l < PCS_LANES; l++) begin
      expected[l] = 0;
      exact[l] = 1;
    end

    // Invalid sync headers on data, control and start blocks, and bad blocks
    for (int k = 0; k < 6; k++) begin
      line.pending_header_error[0] = 1;
      line.pending_header_error[1] = 1;
      line.pending_header_error[2] = 1;
      line.pending_error_blocks = 1;
      line.pending_bad_type = 1;
      line.pending_bad_code = 1;
      line.pending_lpi = 1;
      wait_ns(300.0);
    end
    for (int k = 0; k < 6; k++) begin
      line.pending_double_start = 1;
      wait_ns(200.0);
    end

    // BIP errors in data and in the marker's own BIP fields, one per marker period
    line.pending_bip_data[lane_a] = 1;
    line.pending_bip_field[lane_b] = 1;
    wait_ns(real'(spacing) * 12.8 * 1.5);
    line.pending_bip_data[lane_a] = 1;
    wait_ns(real'(spacing) * 12.8 * 1.5);

    // One corrupted and one missing marker keep the lock
    line.pending_marker_corrupt[lane_c] = 1;
    line.pending_marker_missing[lane_d] = 1;
    exact[lane_c] = 0;
    exact[lane_d] = 0;
    wait_ns(real'(spacing) * 12.8 * 2.5);
    if (monitor.resyncs != 0) fail("a single bad marker lost the alignment");
    for (int l = 0; l < PCS_LANES; l++) expected[l] = line.sent_bip_errors[l];
    check_bip_counts(expected, exact);
    reg_read(ADDR_DOUBLE_START_COUNT, data);
    doubles = monitor.double_starts;
    if (data[15:0] != 16'(doubles)) fail($sformatf("DOUBLE_START_COUNT reads %0d, %0d double starts sent", data[15:0], doubles));
    if (doubles == 0) fail("no word carried two starts");

    // Four bad markers in a row lose the marker lock
    line.pending_marker_missing[lane_e] = 2;
    line.pending_marker_corrupt[lane_e] = 2;
    wait_ns(real'(spacing) * 12.8 * 5.0);
    if (monitor.resyncs == 0) fail("four bad markers did not lose the alignment");
    wait_tracking(40000.0, "loss of marker lock");
    wait_starts(30);

    // A burst of invalid headers loses the block lock
    line.pending_header_burst[lane_b] = 40;
    wait_ns(1500.0);
    if (monitor.resyncs < 2) fail("a burst of invalid headers did not lose the alignment");
    wait_tracking(40000.0, "loss of block lock");
    wait_starts(30);
    reg_expect(ADDR_STATUS, 32'h7, 32'h7, "STATUS");

    // Bursts of 15 invalid headers, far enough apart that no 64-block window holds 16, keep every lane locked
    resyncs = monitor.resyncs;
    for (int k = 0; k < 3; k++) begin
      for (int l = 0; l < PCS_LANES; l++) line.pending_header_burst[l] = 15;
      wait_ns(160.0 * 12.8);
    end
    if (monitor.resyncs != resyncs || !mac_aligned)
      fail("15 invalid headers in a 64-block window lost the alignment");
    check_lane_locks(2'b11, "after bursts of 15 invalid headers");

    // Six bad markers in a row on every lane drop every marker lock from the fourth on, block locks stay
    for (int l = 0; l < PCS_LANES; l++) line.pending_marker_corrupt[l] = 6;
    wait_ns(real'(spacing) * 12.8 * 4.5);
    check_lane_locks(2'b01, "after four bad markers");
    wait_tracking(40000.0, "six bad markers on every lane");
    wait_starts(20);

    // A long burst of invalid headers drops every block lock
    for (int l = 0; l < PCS_LANES; l++) line.pending_header_burst[l] = 400;
    wait_ns(1400.0);
    check_lane_locks(2'b00, "during a long burst of invalid headers");
    wait_tracking(40000.0, "a long burst of invalid headers on every lane");
    wait_starts(20);
    check_lane_numbers();
    check_slips();
  endtask

  // A tracker restart drops the alignment, which returns only once the tracker has settled again
  task automatic expect_tracker_restart(input string what);
    real restart = $realtime;
    wait_ns(200.0);
    if (mac_aligned) fail($sformatf("mac_aligned still high 200 ns after %s", what));
    trackers_started_ns = restart;
    wait_tracking(40000.0, what);
    wait_starts(20);
  endtask

  // The five streams of a gasket lane start their gearboxes on the same word, so their sync header
  // positions differ by their skews on the line, modulo 66 bits
  task automatic check_slips();
    logic [31:0] data;
    int offset [PCS_LANES];
    for (int p = 0; p < PCS_LANES; p++) begin
      reg_read(lane_address(p, 1), data);
      offset[p] = (int'(data[6:0]) + 66 * 100 - line.skew_bits[line.lane_of_physical[p]]) % 66;
      if (data[31:7] != '0 || data[6:0] > 7'd65) fail($sformatf("LANE_SLIP(%0d) reads %08h", p, data));
    end
    for (int p = 0; p < PCS_LANES; p++)
      if (offset[p] != offset[p - p % 5])
        fail($sformatf("LANE_SLIP(%0d) is %0d bits off its skew, lane %0d of the same gasket lane %0d bits",
                       p, offset[p], p - p % 5, offset[p - p % 5]));
  endtask

  // Block and marker lock bits of every physical lane
  task automatic check_lane_locks(input logic [1:0] expected, input string what);
    logic [31:0] data;
    for (int p = 0; p < PCS_LANES; p++) begin
      reg_read(lane_address(p, 0), data);
      if (data[1:0] != expected)
        fail($sformatf("LANE_STATUS(%0d) reads %08h %s, lock bits %02b expected", p, data, what, expected));
    end
  endtask

  // Timestamps across the second boundary, beside markers, with deep deskew and a rate offset
  task automatic run_timestamps();
    wrap_seen = 0;
    watchdog_ns = 100000.0;
    void'($value$plusargs("skew_blocks=%d", max_skew_blocks));
    line_defaults(max_skew_blocks);
    timer_base_sec = 48'h0000_FFFF_FFFF;
    timer_base_ns = 32'd999_964_000;
    line.mode = MODE_RANDOM;
    line.start(seed);
    bring_up("power-on reset");
    wait_starts(100);
    line.mode = MODE_MINIMUM;
    wait_ns(real'(spacing) * 12.8 * 2.2);
    line.mode = MODE_RANDOM;
    while ($realtime < 38000.0) wait_starts(20);
    wait_starts(20);
    check_log_depths();
    if (monitor.starts_after_marker == 0 || monitor.starts_before_marker == 0 || monitor.starts_far_from_marker == 0)
      fail($sformatf("starts beside markers not covered: %0d after, %0d before, %0d far",
                     monitor.starts_after_marker, monitor.starts_before_marker, monitor.starts_far_from_marker));
    foreach (monitor.start_list[i]) if (monitor.start_list[i].ts[95:48] != timer_base_sec) wrap_seen = 1;
    if (!wrap_seen || monitor.start_list[0].ts[95:48] != timer_base_sec)
      fail("the starts do not straddle the second boundary");
  endtask

  // Deep deskew must have been reached by some start
  task automatic check_log_depths();
    logic [31:0] data;
    int entries;
    int entry_sequence;
    reg_read(ADDR_LOG_FILL, data);
    entries = int'(data[8:0]);
    for (int e = 0; e < entries && e < 40; e++) check_log_entry(e * 256 / 40 % 256, 1, entry_sequence);
    $display("deepest start in the log: %0d blocks", log_depth_max);
    if (log_depth_max < 20) fail($sformatf("no start with 20 blocks behind it (deepest %0d)", log_depth_max));
  endtask

  // Fill, wrap and overflow of the log, and reads during back-to-back minimum frames
  task automatic run_log();
    logic [31:0] data;
    logic [31:0] write_pointer;
    logic [31:0] fill;
    logic [31:0] overflow;
    bit acked;
    bit err;
    int latency;
    int idle_latency = 0;
    int busy_latency = 0;
    int entry_sequence;
    int last_sequence;
    logic [31:0] released;
    logic [31:0] value;
    watchdog_ns = 120000.0;
    line_defaults(6);
    line.mode = MODE_RANDOM;
    line.start(seed);
    bring_up("power-on reset");

    // Register map
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_refused(1, ADDR_ID, 32'h0, "write to ID");
    reg_refused(0, 16'h0006, 32'h0, "read of 0x0006");
    reg_refused(1, 16'h0007, 32'h5, "write to 0x0007");
    reg_refused(0, 16'h0100 + 8 * 20, 32'h0, "read past the lane registers");
    reg_refused(0, 16'h2000, 32'h0, "read past the log window");
    reg_refused(1, ADDR_STATUS, 32'h0, "write to STATUS");
    reg_refused(1, ADDR_MARKER_SPACING, 32'd127, "marker spacing of 127");
    reg_refused(1, ADDR_MARKER_SPACING, 32'd16385, "marker spacing of 16385");
    reg_expect(ADDR_MARKER_SPACING, spacing, 32'hFFFF_FFFF, "MARKER_SPACING after refused writes");
    reg_expect(ADDR_LANE_RELOCK, 32'h0, 32'hFFFF_FFFF, "LANE_RELOCK");

    // Requests held 30 cycles after their reg_ack, long enough for a second carried access
    port.hold_cycles = 30;
    reg_read(ADDR_LOG_FILL, data);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID with the request held");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_refused(1, ADDR_ID, 32'h0, "held write to ID");
    port.hold_cycles = 0;
    reg_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after held requests");

    // Read latency with no log writes
    line.mode = MODE_IDLE;
    wait_ns(2000.0);
    for (int i = 0; i < 6; i++) begin
      port.access(0, log_address(i, 1), '0, acked, err, data, latency);
      if (latency > idle_latency) idle_latency = latency;
    end

    // Back-to-back minimum frames, releasing entries as they come
    line.mode = MODE_MINIMUM;
    wait_ns(300.0);
    for (int i = 0; i < 24; i++) begin
      reg_read(ADDR_LOG_WRITE_POINTER, write_pointer);
      port.access(0, log_address(i * 37 % 256, 1), '0, acked, err, data, latency);
      if (latency > busy_latency) busy_latency = latency;
      reg_write(ADDR_LOG_READ_POINTER, write_pointer);
    end
    $display("log read latency: %0d clk_reg cycles idle, %0d during minimum frames", idle_latency, busy_latency);
    if (busy_latency > idle_latency + 2)
      fail($sformatf("log reads wait %0d clk_reg cycles during log writes, %0d without", busy_latency, idle_latency));

    // Read pointers moved back to the edge of legality while the log fills, each written right after a
    // register-map access. A refused value leaves the pointer as it was, an accepted one is taken whole, and
    // the next round releases every entry again.
    for (int i = 0; i < 32; i++) begin
      reg_read(ADDR_LOG_WRITE_POINTER, write_pointer);
      reg_write(ADDR_LOG_READ_POINTER, write_pointer);
      released = write_pointer;
      reg_read(ADDR_LOG_WRITE_POINTER, write_pointer);
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      value = (write_pointer + 32'(12 + i % 8) + 32'd256) % 32'd512;
      port.access(1, ADDR_LOG_READ_POINTER, value, acked, err, data, latency);
      reg_read(ADDR_LOG_READ_POINTER, data);
      if (!acked) fail("read pointer write got no answer");
      else if (err && data != released)
        fail($sformatf("refused read pointer %0d left LOG_READ_POINTER at %0d, %0d before", value, data, released));
      else if (!err && data != value)
        fail($sformatf("accepted read pointer %0d reads back as %0d", value, data));
    end
    reg_read(ADDR_LOG_WRITE_POINTER, write_pointer);
    reg_write(ADDR_LOG_READ_POINTER, write_pointer);

    // Fill and overflow
    wait_ns(3000.0);
    line.mode = MODE_IDLE;
    wait_ns(2000.0);
    reg_read(ADDR_LOG_FILL, fill);
    reg_read(ADDR_LOG_WRITE_POINTER, write_pointer);
    reg_read(ADDR_LOG_OVERFLOW_COUNT, overflow);
    if (fill != 256) fail($sformatf("LOG_FILL reads %0d after a burst of starts, 256 expected", fill));
    if (overflow == 0) fail("LOG_OVERFLOW_COUNT did not rise");
    if ((monitor.starts - longint'(overflow)) % 512 != longint'(write_pointer))
      fail($sformatf("%0d starts, %0d dropped, but the write pointer is %0d", monitor.starts, overflow,
                     write_pointer));

    // Entries, oldest first, across the buffer
    last_sequence = -1;
    for (int k = 0; k < 256; k += 51) begin
      check_log_entry(int'((write_pointer + k) % 256), 1, entry_sequence);
      if (entry_sequence <= last_sequence) fail("log entries out of order");
      last_sequence = entry_sequence;
    end

    // Refused read pointers: fill below 0 and above 256
    reg_refused(1, ADDR_LOG_READ_POINTER, 32'((write_pointer + 1) % 512), "read pointer past the write pointer");
    reg_refused(1, ADDR_LOG_READ_POINTER, 32'((write_pointer + 512 - 257) % 512), "read pointer giving a fill of 257");
    reg_expect(ADDR_LOG_FILL, 32'd256, 32'hFFFF_FFFF, "LOG_FILL after refused pointers");
    reg_write(ADDR_LOG_READ_POINTER, 32'((write_pointer + 512 - 56) % 512));
    reg_expect(ADDR_LOG_FILL, 32'd56, 32'hFFFF_FFFF, "LOG_FILL after releasing 200");
    reg_refused(1, ADDR_LOG_READ_POINTER, 32'((write_pointer + 512 - 57) % 512), "read pointer moved back");
    reg_expect(ADDR_LOG_FILL, 32'd56, 32'hFFFF_FFFF, "LOG_FILL after a refused move back");

    // Wrap of both pointers
    line.mode = MODE_MINIMUM;
    for (int round = 0; round < 4; round++) begin
      wait_ns(1200.0);
      reg_read(ADDR_LOG_WRITE_POINTER, write_pointer);
      check_log_entry(int'((write_pointer + 255) % 256), 1, entry_sequence);
      reg_write(ADDR_LOG_READ_POINTER, write_pointer);
    end

    // Disabled log: nothing written, entry_sequence numbers go on
    line.mode = MODE_IDLE;
    wait_ns(1500.0);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_read(ADDR_LOG_WRITE_POINTER, write_pointer);
    reg_write(ADDR_LOG_READ_POINTER, write_pointer);
    line.mode = MODE_RANDOM;
    wait_starts(20);
    reg_expect(ADDR_LOG_WRITE_POINTER, write_pointer, 32'hFFFF_FFFF, "LOG_WRITE_POINTER while the log is disabled");
    reg_write(ADDR_CONTROL, 32'h1);
    wait_starts(10);
    wait_ns(300.0);
    check_log_entry(int'(write_pointer % 256), 1, entry_sequence);

    check_full_log_releases();
  endtask

  // Releases on a full log during back-to-back minimum frames, each written right after a register-map
  // access, so that the port holds the write while that access's acknowledge falls. A start presented
  // before the clk_div4 edge that takes the sent pointer must find the log still full and be dropped, and
  // one presented at or after it must find the released entries.
  localparam int RELEASE_ROUNDS = 24;
  localparam int RELEASE_ENTRIES = 2;
  localparam int CROSSING_ROUNDS_MIN = 16;

  task automatic check_full_log_releases();
    logic [31:0] data;
    logic [31:0] fill;
    logic [31:0] write_pointer;
    logic [31:0] released;
    logic [31:0] write_before;
    logic [31:0] write_after;
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    longint starts_before;
    longint written;
    longint dropped;
    bit acked;
    bit err;
    int latency;
    int entry_sequence;
    int first;
    int held_rounds = 0;
    int crossing_rounds = 0;
    real sampled_ns;
    real taken_ns;
    real sent_ns;
    real earliest_ns;
    real latest_ns;
    real present_ns;

    // Counters at rest before and after
    line.mode = MODE_IDLE;
    wait_ns(1500.0);
    reg_read(ADDR_LOG_WRITE_POINTER, write_before);
    reg_read(ADDR_LOG_OVERFLOW_COUNT, overflow_before);
    starts_before = monitor.starts;
    line.mode = MODE_MINIMUM;

    for (int round = 0; round < RELEASE_ROUNDS; round++) begin
      fill = 0;
      for (int tries = 0; tries < 400 && fill != 256; tries++) reg_read(ADDR_LOG_FILL, fill);
      if (fill != 256) begin
        fail($sformatf("LOG_FILL reads %0d during minimum frames, the log never filled", fill));
        break;
      end
      reg_read(ADDR_LOG_WRITE_POINTER, write_pointer);
      released = (write_pointer + 32'(512 - 256 + RELEASE_ENTRIES)) % 32'd512;

      // The read goes through the register map, and the write follows it as soon as the protocol allows.
      // Every other round starts the read one clk_reg cycle later, 2 ns further on the clk_div4 grid, which
      // moves the fall of its acknowledge across a clk_reg edge. The wait ends between two falling edges,
      // so the shift does not depend on the order of the driver and this task at an edge.
      if (round % 2 == 1) wait_ns(1.5 * reg_period_ns);
      reg_read(ADDR_LOG_OVERFLOW_COUNT, data);
      port.access(1, ADDR_LOG_READ_POINTER, released, acked, err, data, latency);
      sampled_ns = port.result_request_ns + reg_period_ns / 2.0;
      taken_ns = port.result_ack_ns;
      sent_ns = taken_ns + reg_period_ns;
      if (!acked || err) begin
        fail($sformatf("release of %0d entries on a full log to read pointer %0d refused", RELEASE_ENTRIES, released));
        continue;
      end

      // The pointer is sent at the next clk_reg edge, since none was sent in the three cycles before. The log
      // takes it at the third clk_div4 edge after that one, or the fourth where the synchronizer resolves
      // late. A clk_div4 edge at the very instant of the sending edge is counted for the earliest take and
      // not for the latest, because zero-delay simulation may order the two edges either way.
      wait_ns(200.0);
      earliest_ns = monitor.grid_ceiling(sent_ns) + 8.0 * period_ns;
      latest_ns = monitor.grid_ceiling(sent_ns + 0.001) + 12.0 * period_ns;

      // The first entry written after the release
      check_log_entry(int'(write_pointer % 256), 1, entry_sequence);
      first = log_entry_start;
      if (first < 1) continue;
      present_ns = monitor.start_list[first].present_ns;
      if (present_ns < taken_ns)
        fail($sformatf("start presented at %0.3f ns was logged on a full log, before the release write was taken at %0.3f ns",
                       present_ns, taken_ns));
      else if (present_ns < earliest_ns - 0.001)
        fail($sformatf("start presented at %0.3f ns was logged on a full log, before the clk_div4 edge at %0.3f ns that can first take the pointer sent at %0.3f ns",
                       present_ns, earliest_ns, sent_ns));
      if (monitor.start_list[first - 1].present_ns >= latest_ns - 0.001)
        fail($sformatf("start presented at %0.3f ns was dropped, at or after the clk_div4 edge at %0.3f ns that takes the pointer sent at %0.3f ns at the latest",
                       monitor.start_list[first - 1].present_ns, latest_ns, sent_ns));

      // Rounds with a start presented while the port held the write, 20 ns or more after it first sampled the
      // request, which is as soon as a write taken at that edge could reach the log
      for (int k = first - 1; k >= 0 && monitor.start_list[k].present_ns >= sampled_ns; k--) begin
        if (monitor.start_list[k].present_ns >= sampled_ns + 20.0 && monitor.start_list[k].present_ns < taken_ns) begin
          held_rounds += 1;
          break;
        end
      end

      // Rounds with a start presented while the sent pointer crosses, after the sending edge and before the
      // earliest take, which a log that took the pointer sooner would have logged
      for (int k = first - 1; k >= 0 && monitor.start_list[k].present_ns >= sent_ns; k--) begin
        if (monitor.start_list[k].present_ns < earliest_ns - 0.001) begin
          crossing_rounds += 1;
          break;
        end
      end
    end

    line.mode = MODE_IDLE;
    wait_ns(1500.0);
    reg_read(ADDR_LOG_WRITE_POINTER, write_after);
    reg_read(ADDR_LOG_OVERFLOW_COUNT, overflow_after);
    written = longint'((write_after + 32'd512 - write_before) % 32'd512);
    dropped = longint'(overflow_after) - longint'(overflow_before);
    if (monitor.starts - starts_before != written + dropped)
      fail($sformatf("%0d starts on a full log, but %0d entries written and %0d dropped", monitor.starts - starts_before,
                     written, dropped));
    $display("releases on a full log: %0d of %0d with a start presented while the port held the write",
             held_rounds, RELEASE_ROUNDS);
    if (held_rounds < 4)
      fail($sformatf("only %0d releases had a start presented while the port held the write", held_rounds));
    $display("releases on a full log: %0d of %0d with a start presented while the sent pointer crossed",
             crossing_rounds, RELEASE_ROUNDS);
    if (crossing_rounds < CROSSING_ROUNDS_MIN)
      fail($sformatf("only %0d releases had a start presented while the sent pointer crossed", crossing_rounds));
  endtask

  // Terminates in every byte and word slot, each followed by good and bad blocks
  task automatic run_terminate();
    watchdog_ns = 100000.0;
    line_defaults(6);
    line.mode = MODE_RANDOM;
    line.start(seed);
    bring_up("power-on reset");
    wait_starts(20);
    line.mode = MODE_SWEEP;
    while (line.sweep_done < 1) #(500.0);
    wait_ns(2000.0);
    line.mode = MODE_RANDOM;
    wait_starts(20);
    $display("terminates in slot 7 made errors by their look-ahead block: %0d by /E/, %0d by a bad code, %0d other",
             monitor.bad_follower_slot7[0], monitor.bad_follower_slot7[1], monitor.bad_follower_slot7[2]);
    if (monitor.bad_follower_slot7[0] == 0 || monitor.bad_follower_slot7[1] == 0)
      fail("a terminate in slot 7 before an /E/ or bad control block was not presented");

    // Gasket lane 0 silent for two word slots, a gap of three or more cycles
    line.silent_gasket[0] = 1'b1;
    wait_ns(3.5 * period_ns);
    line.silent_gasket[0] = 1'b0;
    expect_tracker_restart("a gap on gasket lane 0");

    check_silent_gasket();
  endtask

  // The gasket lane of the earliest PCS lane stops delivering words for 2.2 us, a few words after its five
  // streams delivered the markers of a row, while the other three run on. Its tracker stops counting as
  // settled at the third edge without a word, so mac_aligned must be low at the word presented 31 ns after
  // the last word's edge and stay low through the silence, and the lanes may align again only once the
  // restarted tracker has settled. The silence also covers the next marker row of the other 15 lanes.
  task automatic check_silent_gasket();
    int g;
    int earliest;
    int lane;
    longint row;
    bit delivered;
    longint skipped;
    longint last_edge;
    longint missed;
    real deadline_ns;
    real resume_ns;
    earliest = 0;
    for (int l = 1; l < PCS_LANES; l++) if (line.skew_bits[l] < line.skew_bits[earliest]) earliest = l;
    g = 0;
    for (int p = 0; p < PCS_LANES; p++) if (line.lane_of_physical[p] == earliest) g = p / 5;

    // A new marker row on all five streams
    row = line.marker_row[earliest];
    do begin
      @(posedge clk_core);
      delivered = 1;
      for (int s = 0; s < 5; s++) begin
        lane = line.lane_of_physical[5 * g + s];
        if (line.marker_row[lane] <= row || line.marker_row[lane] != line.marker_row[earliest]) delivered = 0;
      end
    end while (!delivered);
    wait_core(15);

    skipped = line.word_count[g] - words_delivered[g];
    line.silent_gasket[g] = 1'b1;
    wait_core(2);
    last_edge = tracker_last_edge[g];
    deadline_ns = real'(last_edge + 31) * period_ns;
    @(negedge clk_div4_out);
    while (monitor.bus.aligned && monitor.present_ns < deadline_ns + 0.001) @(negedge clk_div4_out);
    if (monitor.bus.aligned || monitor.present_ns > deadline_ns + 0.001)
      fail($sformatf("mac_aligned still high in the word presented %0.1f ns after the last word of silent gasket lane %0d, low by 31 ns expected",
                     monitor.present_ns - real'(last_edge) * period_ns, g));
    else
      $display("[%0t] mac_aligned low in the word presented %0.1f ns after the last word of gasket lane %0d", $realtime,
               monitor.present_ns - real'(last_edge) * period_ns, g);

    // No alignment for the rest of the silence
    while (monitor.bus.aligned) @(negedge clk_div4_out);
    alignment_barred = $sformatf("during the silence of gasket lane %0d", g);
    resume_ns = real'(last_edge) * period_ns + 2200.0;
    if (resume_ns > $realtime) wait_ns(resume_ns - $realtime);

    // The words not delivered are lost, so the five streams go on from the line's present bit
    @(posedge clk_core);
    missed = line.word_count[g] - words_delivered[g] - skipped;
    for (int s = 0; s < 5; s++) line.pending_drop_bits[line.lane_of_physical[5 * g + s]] = 8 * int'(missed);
    line.silent_gasket[g] = 1'b0;
    alignment_barred = "";
    trackers_started_ns = $realtime;
    $display("[%0t] gasket lane %0d silent for %0d words", $realtime, g, missed);
    wait_tracking(40000.0, $sformatf("a silence of %0d words on gasket lane %0d", missed, g));
    wait_starts(20);
  endtask

endmodule
