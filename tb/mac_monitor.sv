`timescale 1ns/1ps

// MAC bus scoreboard: words against the reference record, timestamps, latency, throughput and clk_div4_out
module mac_monitor (
  input logic         rst_core_n,
  input logic         scan_mode,
  input logic         clk_div4_out,
  input logic         mac_valid,
  input logic [511:0] mac_data,
  input logic [63:0]  mac_ctrl,
  input logic         mac_ts_valid,
  input logic [95:0]  mac_ts,
  input logic         mac_aligned
);
  import palpa_tb_pkg::*;

  localparam int SEARCH = 0;
  localparam int TRACK = 1;
  localparam int SEARCH_SPAN = 8000;

  // Settings from the test; nothing is judged before armed, since outputs mean nothing before reset has acted
  bit armed = 0;
  real period_ns = 1.0;
  bit quiet = 0;
  real window_start_ns = -1.0;
  real window_length_ns = 0.0;

  // Results
  int failures = 0;
  longint words = 0;
  longint window_words = 0;
  longint starts = 0;
  longint double_starts = 0;
  longint resyncs = 0;
  real worst_ts_error_ps = 0.0;
  real latency_first_ns = -1.0;
  real latency_min_ns = 1.0e9;
  real latency_max_ns = -1.0e9;
  longint latency_count = 0;
  longint bad_follower_slot7 [3] = '{0, 0, 0};
  longint starts_after_marker = 0;
  longint starts_before_marker = 0;
  longint starts_far_from_marker = 0;
  longint exact_timestamps = 0;
  longint inexact_timestamps = 0;

  // Timestamped starts since the last core reset, for the log check
  typedef struct {
    logic [95:0] ts;
    int lane;
    longint index;
    real pair_start_ns;
    real present_ns;
  } start_record_t;
  start_record_t start_list [$];

  // The MAC samples on the rising edge of clk_div4_out, so the bench takes the bus as it stood just before
  // each rise: a change in the rise's own time step (zero-delay simulation) is not yet seen, whichever
  // order the simulator runs the two in. The word sampled at a rise was presented at the rise before.
  typedef struct packed {
    logic         valid;
    logic [511:0] data;
    logic [63:0]  ctrl;
    logic         ts_valid;
    logic [95:0]  ts;
    logic         aligned;
  } mac_bus_t;

  mac_bus_t bus_latest;
  mac_bus_t bus_before;
  mac_bus_t bus;
  real bus_change_ns = -1.0;

  always @(mac_valid, mac_data, mac_ctrl, mac_ts_valid, mac_ts, mac_aligned) begin
    if ($realtime > bus_change_ns) begin
      bus_before = bus_latest;
      bus_change_ns = $realtime;
    end
    bus_latest = {mac_valid, mac_data, mac_ctrl, mac_ts_valid, mac_ts, mac_aligned};
  end

  // Clock and sampling state
  real last_rise_ns = -1.0;
  real present_ns = -1.0;
  int state = SEARCH;
  bit aligned_seen_low = 1;
  longint expected = 0;
  longint last_presented = -1;
  longint candidates [$];
  int search_words = 0;
  bit predicted_valid = 0;
  longint predicted_index = 0;
  real predicted_start_ns = 0.0;

  function automatic void fail(input string text);
    failures += 1;
    if (failures <= 20) $display("[%0t] MAC check failed: %s", $realtime, text);
  endfunction

  function automatic void clear_after_reset();
    start_list.delete();
    starts = 0;
    double_starts = 0;
    state = SEARCH;
    aligned_seen_low = 1;
    predicted_valid = 0;
    candidates.delete();
  endfunction

  // clk_div4_out is a pulse of one clk_core high phase every 4 clk_core cycles. Every rise follows the one
  // before by exactly 4 cycles, except one longer interval that ends at the restart after each release of
  // rst_core_n (edge 10). Edges are judged from the first rise after power-up and after each change of
  // scan_mode, since the divider has no power-on state and stops in shift mode.
  localparam real EDGE_TOLERANCE = 0.1;
  real release_ns = -1.0;

  always @(posedge rst_core_n) release_ns = $realtime;
  always @(posedge scan_mode or negedge scan_mode) last_rise_ns = -1.0;

  always @(posedge clk_div4_out) begin
    real now;
    real interval;
    now = $realtime;
    bus = (bus_change_ns >= now) ? bus_before : bus_latest;
    if (last_rise_ns >= 0.0) begin
      interval = now - last_rise_ns;
      if (interval < (4.0 - EDGE_TOLERANCE) * period_ns)
        fail($sformatf("clk_div4_out rising edges %0.3f ns apart", interval));
      else if (interval > (4.0 + EDGE_TOLERANCE) * period_ns) begin
        if (release_ns >= 0.0 && now - release_ns <= 12.0 * period_ns && interval <= 12.0 * period_ns)
          release_ns = -1.0;
        else
          fail($sformatf("no clk_div4_out rising edge for %0.3f ns", interval));
      end
      present_ns = last_rise_ns;
      if (armed) sample();
    end
    if (now >= 10.0 * period_ns) last_rise_ns = now;
  end

  always @(negedge clk_div4_out) begin
    real high;
    high = $realtime - last_rise_ns;
    if (last_rise_ns >= 0.0 && (high < (0.5 - EDGE_TOLERANCE) * period_ns || high > (0.5 + EDGE_TOLERANCE) * period_ns))
      fail($sformatf("clk_div4_out high for %0.3f ns, half a clk_core period expected", high));
  end

  // First clk_div4 edge at or after a time, on the grid of the newest rising edge
  function automatic real grid_ceiling(input real time_ns);
    real step = 4.0 * period_ns;
    real count = $ceil((time_ns - present_ns) / step - 1.0e-6);
    return present_ns + count * step;
  endfunction

  // Earliest pair start for the word at index, from the write edges of its nine blocks; the first word
  // after an alignment also waits for the removal of the last marker of the aligning row
  function automatic real ready_edge(input longint index, input bit aligning, output bit known);
    real latest = -1.0e9;
    int slot;
    known = 1;
    for (int b = 0; b < 9; b++) begin
      slot = int'((index + b) % RING);
      if (!ref_last_known[slot]) known = 0;
      else if (ref_last_edge_ns[slot] > latest) latest = ref_last_edge_ns[slot];
    end
    slot = int'(index % RING);
    if (aligning && ref_marker_edge_ns[slot] > latest) latest = ref_marker_edge_ns[slot];
    return grid_ceiling(latest + 8.0 * period_ns + real'(READ_MARGIN_NS));
  endfunction

  function automatic bit word_matches(input longint index);
    int slot;
    if (index + 8 > ref_decoded) return 0;
    for (int b = 0; b < 8; b++) begin
      slot = int'((index + b) % RING);
      if (bus.data[64 * b +: 64] != ref_data[slot] || bus.ctrl[8 * b +: 8] != ref_ctrl[slot]) return 0;
    end
    return 1;
  endfunction

  function automatic void sample();
    if (quiet && (bus.valid || bus.aligned || bus.ts_valid || bus.data != '0 || bus.ctrl != '0 || bus.ts != '0))
      fail("MAC outputs not at reset values during reset");
    if (bus.ts_valid && !bus.valid) fail("mac_ts_valid without mac_valid");
    if (bus.valid && !bus.aligned) fail("mac_valid while mac_aligned is low");
    if (bus.valid) take_word();

    // Words already read may still follow a fall of bus.aligned, so the track is kept until a word breaks it
    if (!bus.aligned && !aligned_seen_low) begin
      if (state == TRACK) resyncs += 1;
      aligned_seen_low = 1;
    end
  endfunction

  function automatic void take_word();
    longint low;
    longint high;
    longint survivors [$];
    longint first;
    bit framing_check;

    words += 1;
    if (window_start_ns >= 0.0 && present_ns >= window_start_ns - 0.001
        && present_ns < window_start_ns + window_length_ns - 0.001)
      window_words += 1;

    if (state == TRACK && !word_matches(expected)) begin
      if (!aligned_seen_low) report_mismatch(expected);
      state = SEARCH;
      predicted_valid = 0;
      candidates.delete();
    end

    if (state == SEARCH) begin
      framing_check = aligned_seen_low;
      if (candidates.size() == 0) begin
        search_words = 0;
        high = ref_decoded - 8;
        low = high - SEARCH_SPAN;
        if (low < last_presented + 1) low = last_presented + 1;
        if (low < 0) low = 0;
        for (longint i = low; i <= high; i++) if (word_matches(i)) candidates.push_back(i);
      end else begin
        foreach (candidates[c]) if (word_matches(candidates[c] + 8)) survivors.push_back(candidates[c] + 8);
        candidates = survivors;
      end
      if (candidates.size() == 0) begin
        fail($sformatf("word %s... matches no sent blocks after block %0d",
                       hex_word(bus.data[63:0], bus.ctrl[7:0]), last_presented));
        return;
      end
      search_words += 1;
      if (candidates.size() > 1) return;
      expected = candidates[0];
      candidates.delete();
      state = TRACK;
      predicted_valid = 0;
      if (framing_check) begin
        first = expected - 8 * longint'(search_words - 1);
        if (first < 8 || !ref_period_start[int'((first - 8) % RING)])
          fail($sformatf("first word after alignment at block %0d is not 8 blocks after a marker row", first));
      end
      aligned_seen_low = 0;
    end

    check_word(expected);
    last_presented = expected + 7;
    expected += 8;
  endfunction

  function automatic void report_mismatch(input longint index);
    int slot;
    int near;
    for (int b = 0; b < 8; b++) begin
      slot = int'((index + b) % RING);
      if (bus.data[64 * b +: 64] != ref_data[slot] || bus.ctrl[8 * b +: 8] != ref_ctrl[slot]) begin
        fail($sformatf("block %0d (slot %0d of the word, lane %0d) is %s, expected %s (line %017h)",
                       index + b, b, ref_lane[slot], hex_word(bus.data[64 * b +: 64], bus.ctrl[8 * b +: 8]),
                       hex_word(ref_data[slot], ref_ctrl[slot]), ref_line[slot]));
        for (int k = -3; k <= 1; k++) begin
          near = int'((index + b + k) % RING);
          $display("    block %0d: header %02b, type %02h before scrambling, class %0d, %s", index + b + k,
                   ref_line[near][1:0], ref_plain[near][7:0], ref_class[near], hex_word(ref_data[near], ref_ctrl[near]));
        end
      end
    end
  endfunction

  function automatic void check_word(input longint index);
    int slot;
    int next_slot;
    int first_start = -1;
    int start_count = 0;
    bit known;
    bit previous_known;
    real pair_start;
    real previous_start;
    real latency;
    real error_ps;
    logic [95:0] expected_ts;
    string why;
    int prediction;
    start_record_t record;

    // Terminates in slot 7 whose look-ahead block turns them into errors
    slot = int'((index + 7) % RING);
    next_slot = int'((index + 8) % RING);
    if (ref_plain[slot][7:0] >= 8'h87 && ref_line[slot][1:0] == HEADER_CONTROL && ref_class[slot] == CLASS_ERROR) begin
      if (ref_line[next_slot][1:0] == HEADER_CONTROL && ref_plain[next_slot] == uniform_control_payload(CODE_ERROR))
        bad_follower_slot7[0] += 1;
      else if (ref_line[next_slot][1:0] == HEADER_CONTROL && ref_plain[next_slot][7:0] == 8'h1E)
        bad_follower_slot7[1] += 1;
      else
        bad_follower_slot7[2] += 1;
    end

    // Predicted pair start and latency
    pair_start = ready_edge(index, 0, known);
    if (!known) fail($sformatf("word at block %0d presented before its blocks were all delivered", index));
    if (predicted_valid && predicted_index == index - 8) begin
      previous_start = predicted_start_ns;
      previous_known = 1;
    end else begin
      previous_start = ready_edge(index - 8, ref_period_start[int'((index - 8) % RING)], previous_known);
    end
    if (previous_known && pair_start < previous_start + 4.0 * period_ns - 0.001)
      pair_start = previous_start + 4.0 * period_ns;
    predicted_valid = 1;
    predicted_index = index;
    predicted_start_ns = pair_start;
    latency = present_ns - pair_start + 8.0 * period_ns;
    if (known) begin
      if (latency_first_ns < -0.5) latency_first_ns = latency;
      if (latency < latency_min_ns) latency_min_ns = latency;
      if (latency > latency_max_ns) latency_max_ns = latency;
      latency_count += 1;
      if (latency > latency_first_ns + 0.001 || latency < latency_first_ns - 0.001)
        fail($sformatf("latency %0.3f ns for the word at block %0d, first measurement %0.3f ns",
                       latency, index, latency_first_ns));
    end

    // Starts and timestamps
    for (int b = 0; b < 8; b++) begin
      slot = int'((index + b) % RING);
      if (ref_class[slot] == CLASS_START) begin
        start_count += 1;
        if (first_start < 0) first_start = b;
      end
    end
    if (start_count == 0) begin
      if (bus.ts_valid) fail($sformatf("mac_ts_valid on the word at block %0d, which holds no start", index));
      return;
    end
    starts += 1;
    if (start_count > 1) double_starts += 1;
    slot = int'((index + first_start) % RING);
    if (!bus.ts_valid) begin
      fail($sformatf("no mac_ts_valid on the word at block %0d, start in slot %0d", index, first_start));
      return;
    end
    if (bus.ts[47:16] >= 32'd1000000000) fail($sformatf("mac_ts nanoseconds %0d out of range", bus.ts[47:16]));
    error_ps = (timer_to_ns(bus.ts) - ref_first_bit_ns[slot]) * 1000.0;
    if (error_ps < 0.0) error_ps = -error_ps;
    if (error_ps > worst_ts_error_ps) worst_ts_error_ps = error_ps;
    if (error_ps > UI_PS)
      fail($sformatf("timestamp of the start at block %0d (lane %0d) is %0.2f ps off", index + first_start,
                     ref_lane[slot], error_ps));

    // The same timestamp bit for bit, from the correction terms at the snapshot edge of its read pair, 21
    // clk_core edges before the word is presented
    prediction = predicted_timestamp(slot, longint'($floor(present_ns / period_ns + 0.001)) - 16 - READ_MARGIN_NS,
                                     expected_ts, why);
    if (prediction == 0)
      fail($sformatf("timestamp of the start at block %0d cannot be predicted: %s", index + first_start, why));
    else if (prediction == 2)
      inexact_timestamps += 1;
    else if (bus.ts != expected_ts)
      fail($sformatf("timestamp of the start at block %0d (physical lane %0d) is %h, %h expected",
                     index + first_start, ref_physical[slot], bus.ts, expected_ts));
    else exact_timestamps += 1;
    if (ref_since_marker[slot] == 1) starts_after_marker += 1;
    if (ref_since_marker[slot] == spacing_of_line() - 1) starts_before_marker += 1;
    if (ref_since_marker[slot] > 64) starts_far_from_marker += 1;
    record.ts = bus.ts;
    record.lane = ref_lane[slot];
    record.index = index + first_start;
    record.pair_start_ns = pair_start;
    record.present_ns = present_ns;
    start_list.push_back(record);
  endfunction

  int line_spacing = 256;
  function automatic int spacing_of_line();
    return line_spacing;
  endfunction


endmodule
