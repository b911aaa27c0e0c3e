// Word phase tracker for one gasket lane. We keep lower and upper bounds on the age of the
// newest word (its valid edge minus its true gasket time) and move both by the gap minus the
// estimated word period at every word, widened by a bound on the period error and clipped to
// one cycle. The period is re-estimated from two bound centres a power-of-two number of words
// apart, which also gives the next widening, and takes effect eight words after each estimate.
module word_phase_tracker (
  input  logic               clk_core,
  input  logic               rst_core,
  input  logic               word_valid,
  output logic [17:0]        age,
  output logic signed [12:0] period_offset,
  output logic               settled
);

  // Bounds and period in units of 2^-24 ns
  localparam logic signed [25:0] ONE = 26'sd16777216;
  localparam logic signed [25:0] NOMINAL_PERIOD = 26'sd26030105;
  localparam logic signed [25:0] START_WIDEN = 26'sd2700;
  localparam logic signed [25:0] MAX_AGE = ONE - 26'sd1;
  localparam logic [13:0] ANCHOR_WORDS = 14'd159;
  localparam logic [3:0] FIRST_BASELINE = 4'd8;
  localparam logic [3:0] LAST_BASELINE = 4'd13;

  // gap count
  logic [1:0] edges_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      edges_q <= 2'd3;
    end else if (word_valid) begin
      edges_q <= 2'd1;
    end else if (edges_q != 2'd3) begin
      edges_q <= edges_q + 2'd1;
    end
  end

  // restart
  logic broken;
  logic broken_q;
  logic start_word;

  assign start_word = word_valid & ((edges_q == 2'd3) | broken_q);

  // Steps for a gap of one. A gap of two adds ONE, which only changes the top two bits.
  logic signed [25:0] step_lower_q;
  logic signed [25:0] step_upper_q;
  logic signed [25:0] lower_step;
  logic signed [25:0] upper_step;
  logic [1:0]         gap_top;

  assign gap_top = (edges_q == 2'd1) ? 2'd0 : 2'd1;
  assign lower_step = {step_lower_q[25:24] + gap_top, step_lower_q[23:0]};
  assign upper_step = {step_upper_q[25:24] + gap_top, step_upper_q[23:0]};

  // The bounds are kept in carry-save form, so a word costs one carry-save stage plus the sign
  // of the previous bound, instead of a full add and a clamp in series. A clamped bound is
  // replaced by the step alone (lower) or by the step and the limit (upper).
  logic signed [25:0] lower_sum_q;
  logic signed [25:0] lower_carry_q;
  logic signed [25:0] upper_sum_q;
  logic signed [25:0] upper_carry_q;
  logic signed [25:0] lower_value;
  logic signed [25:0] upper_value;
  logic               lower_clamped;
  logic               upper_clamped;
  logic signed [25:0] lower_csa_sum;
  logic signed [25:0] lower_csa_carry;
  logic signed [25:0] upper_csa_sum;
  logic signed [25:0] upper_csa_carry;

  assign lower_value = lower_sum_q + lower_carry_q;
  assign upper_value = upper_sum_q + upper_carry_q;
  assign lower_clamped = lower_value[25];
  assign upper_clamped = ~upper_value[25] & upper_value[24];

  assign lower_csa_sum = lower_sum_q ^ lower_carry_q ^ lower_step;
  assign lower_csa_carry = ((lower_sum_q & lower_carry_q) | (lower_sum_q & lower_step) | (lower_carry_q & lower_step)) <<< 1;
  assign upper_csa_sum = upper_sum_q ^ upper_carry_q ^ upper_step;
  assign upper_csa_carry = ((upper_sum_q & upper_carry_q) | (upper_sum_q & upper_step) | (upper_carry_q & upper_step)) <<< 1;

  always_ff @(posedge clk_core) begin
    if (rst_core | start_word) begin
      lower_sum_q <= '0;
      lower_carry_q <= '0;
      upper_sum_q <= MAX_AGE;
      upper_carry_q <= '0;
    end else if (word_valid) begin
      if (lower_clamped) begin
        lower_sum_q <= lower_step;
        lower_carry_q <= '0;
      end else begin
        lower_sum_q <= lower_csa_sum;
        lower_carry_q <= lower_csa_carry;
      end
      if (upper_clamped) begin
        upper_sum_q <= upper_step;
        upper_carry_q <= MAX_AGE;
      end else begin
        upper_sum_q <= upper_csa_sum;
        upper_carry_q <= upper_csa_carry;
      end
    end
  end

  // bounds of the newest word, one edge after it
  logic [23:0] lower_q;
  logic [23:0] upper_q;
  logic        broken_value_q;

  always_ff @(posedge clk_core) begin
    lower_q <= lower_clamped ? 24'd0 : lower_value[23:0];
    upper_q <= upper_clamped ? MAX_AGE[23:0] : upper_value[23:0];
  end

  // A bound outside 0 .. ONE - 1 before clamping can only come from crossed bounds.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      broken_value_q <= 1'b0;
    end else begin
      broken_value_q <= (~lower_clamped & lower_value[24]) | upper_value[25];
    end
  end

  // The bounds seen in the cycle after a start still belong to the old run.
  logic restarted_q;

  assign broken = broken_value_q | (lower_q > upper_q);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      restarted_q <= 1'b0;
    end else begin
      restarted_q <= start_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core | start_word) begin
      broken_q <= 1'b0;
    end else if (broken & ~restarted_q) begin
      broken_q <= 1'b1;
    end
  end

  // word count and update events
  logic [13:0] words_q;
  logic        anchored_q;
  logic [3:0]  baseline_q;
  logic [3:0]  countdown_q;
  logic        anchor_event;
  logic        update_event;
  logic [13:0] baseline_last;

  assign baseline_last = (14'd1 << baseline_q) - 14'd1;
  assign anchor_event = word_valid & ~start_word & ~anchored_q & (words_q == ANCHOR_WORDS);
  assign update_event = word_valid & ~start_word & anchored_q & (words_q == baseline_last);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      countdown_q <= '0;
    end else if (start_word) begin
      countdown_q <= '0;
    end else if (word_valid) begin
      if (update_event) begin
        countdown_q <= 4'd8;
      end else if (countdown_q != 4'd0) begin
        countdown_q <= countdown_q - 4'd1;
      end
    end
  end

  // centre, width and age of the newest word
  logic              word_seen_q;
  logic              word_seen_before_q;
  logic [24:0]       bound_sum;
  logic [23:0]       center_q;
  logic [23:0]       width_q;
  logic [16:0]       word_age;
  logic [18:0]       age_step;

  assign bound_sum = {1'b0, lower_q} + {1'b0, upper_q};
  assign word_age = 17'((bound_sum + 25'd256) >> 9);
  assign age_step = {1'b0, age} + 19'd65536;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      word_seen_q <= 1'b0;
      word_seen_before_q <= 1'b0;
    end else begin
      word_seen_q <= word_valid;
      word_seen_before_q <= word_seen_q;
    end
  end

  always_ff @(posedge clk_core) begin
    center_q <= bound_sum[24:1];
    width_q <= upper_q - lower_q;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      age <= '1;
    end else if (word_seen_before_q) begin
      age <= {1'b0, word_age};
    end else if (age_step[18]) begin
      age <= '1;
    end else begin
      age <= age_step[17:0];
    end
  end

  // event pipeline, cleared by a start
  logic [2:0]  anchor_stage_q;
  logic [2:0]  update_stage_q;
  logic        anchor_taken;
  logic        update_taken;
  logic [14:0] edge_count_q;

  always_ff @(posedge clk_core) begin
    if (rst_core | start_word) begin
      anchor_stage_q <= '0;
      update_stage_q <= '0;
    end else begin
      anchor_stage_q <= {anchor_stage_q[1:0], anchor_event};
      update_stage_q <= {update_stage_q[1:0], update_event};
    end
  end

  assign anchor_taken = anchor_stage_q[2];
  assign update_taken = update_stage_q[2];

  // anchor and baseline
  logic [23:0] anchor_center_q;
  logic [23:0] anchor_width_q;
  logic        reanchor;
  logic        take_anchor;
  logic [1:0]  words_since;

  assign reanchor = ({width_q, 1'b0} < {1'b0, anchor_width_q}) | (baseline_q == LAST_BASELINE);
  assign take_anchor = anchor_taken | (update_taken & reanchor);
  assign words_since = {1'b0, word_seen_before_q} + {1'b0, word_seen_q} + {1'b0, word_valid};

  always_ff @(posedge clk_core) begin
    if (rst_core | start_word) begin
      anchored_q <= 1'b0;
      baseline_q <= FIRST_BASELINE;
    end else if (anchor_taken) begin
      anchored_q <= 1'b1;
      baseline_q <= FIRST_BASELINE;
    end else if (update_taken & ~reanchor) begin
      baseline_q <= baseline_q + 4'd1;
    end
  end

  // Words count from the start word, then from the anchor word, which is three edges back.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      words_q <= '0;
    end else if (start_word) begin
      words_q <= 14'd1;
    end else if (take_anchor) begin
      words_q <= {12'd0, words_since};
    end else if (word_valid & (words_q != '1)) begin
      words_q <= words_q + 14'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_anchor) begin
      anchor_center_q <= center_q;
      anchor_width_q <= width_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_anchor) begin
      edge_count_q <= 15'd3;
    end else if (edge_count_q != '1) begin
      edge_count_q <= edge_count_q + 15'd1;
    end
  end

  // Period estimate, kept as its deviation from nominal. The edge count has run on for two
  // edges since the word, which the constant takes back.
  logic [38:0]        nominal_span;
  logic [27:0]        deviation;
  logic signed [27:0] deviation_q;
  logic [24:0]        width_sum_q;
  logic [3:0]         estimate_baseline_q;
  logic               estimate_settles_q;
  logic               estimate_step_q;

  assign nominal_span = (39'(NOMINAL_PERIOD) << baseline_q) + (39'd2 << 24);
  assign deviation = 28'({edge_count_q, 24'd0} - {15'd0, center_q} + {15'd0, anchor_center_q} - nominal_span);

  always_ff @(posedge clk_core) begin
    if (update_taken) begin
      deviation_q <= $signed(deviation);
      width_sum_q <= {1'b0, anchor_width_q} + {1'b0, width_q};
      estimate_baseline_q <= baseline_q;
      estimate_settles_q <= (baseline_q == LAST_BASELINE);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      estimate_step_q <= 1'b0;
    end else begin
      estimate_step_q <= update_taken;
    end
  end

  // Rounding (deviation + 2^(j-1)) >> j is done as a shift by j - 1, an increment and a halving.
  logic signed [20:0] shifted_q;
  logic [16:0]        widen_estimate_q;
  logic               clamp_step_q;

  always_ff @(posedge clk_core) begin
    if (estimate_step_q) begin
      shifted_q <= 21'(deviation_q >>> (estimate_baseline_q - 4'd1));
      widen_estimate_q <= 17'(width_sum_q >> (estimate_baseline_q + 4'd1)) + 17'd8;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      clamp_step_q <= 1'b0;
    end else begin
      clamp_step_q <= estimate_step_q;
    end
  end

  // clamp to 4095 either side of nominal
  logic signed [20:0] rounded_offset;
  logic signed [12:0] offset_q;
  logic [16:0]        widen_q;
  logic               settles_q;

  assign rounded_offset = (shifted_q + 21'sd1) >>> 1;

  always_ff @(posedge clk_core) begin
    if (clamp_step_q) begin
      widen_q <= widen_estimate_q;
      settles_q <= estimate_settles_q;
      if (rounded_offset > 21'sd4095) begin
        offset_q <= 13'sd4095;
      end else if (rounded_offset < -21'sd4095) begin
        offset_q <= -13'sd4095;
      end else begin
        offset_q <= rounded_offset[12:0];
      end
    end
  end

  // steps for the eighth word on
  logic signed [25:0] new_period;
  logic signed [25:0] new_widen;

  assign new_period = NOMINAL_PERIOD + 26'(offset_q);
  assign new_widen = $signed({9'd0, widen_q});

  always_ff @(posedge clk_core) begin
    if (rst_core | start_word) begin
      step_lower_q <= ONE - NOMINAL_PERIOD - START_WIDEN;
      step_upper_q <= ONE - NOMINAL_PERIOD + START_WIDEN;
    end else if (word_valid & (countdown_q == 4'd2)) begin
      step_lower_q <= ONE - new_period - new_widen;
      step_upper_q <= ONE - new_period + new_widen;
    end
  end

  // outputs change with the bounds of the eighth word
  always_ff @(posedge clk_core) begin
    if (rst_core | start_word) begin
      period_offset <= '0;
    end else if (word_valid & (countdown_q == 4'd1)) begin
      period_offset <= offset_q;
    end
  end

  // A lane stops counting as settled once its gap reaches the count that restarts the tracker, so
  // a lane that stops delivering words ends the alignment at once, not at its first word after the gap.
  always_ff @(posedge clk_core) begin
    if (rst_core | start_word | (edges_q == 2'd3)) begin
      settled <= 1'b0;
    end else if (word_valid & (countdown_q == 4'd1)) begin
      settled <= settled | settles_q;
    end
  end

endmodule
