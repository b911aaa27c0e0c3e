// Read side of the deskew: row alignment, pair scheduling, the 20-to-4 select in PCS-lane
// order and the sampling of the correction terms. Once per clk_div4 cycle we capture every
// lane's write state, decide whether the next eight blocks and the look-ahead block are all
// written, and if so read four lanes at the clk_div4 edge and five more one clk_div2 cycle
// later. The deskew aligns on the marker row whose last marker completes the set.
module deskew_read
  import palpa_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_div2,
  input  logic                      rst_div2,

  input  logic [47:0]               timer_sec,
  input  logic [31:0]               timer_ns,
  input  logic [15:0]               timer_frac,

  input  logic [19:0][5:0]          write_pointer,
  input  logic [19:0][5:0]          marker_address,
  input  logic [19:0]               marker_pending,
  input  logic [19:0]               marker_fresh,
  input  logic [19:0]               inflight,
  input  logic [19:0][6:0]          beyond,
  input  logic [19:0]               marker_lock,
  input  logic [19:0][4:0]          lane_number,
  input  logic [3:0][17:0]          age,
  input  logic signed [3:0][12:0]   period_offset,
  input  logic [3:0]                settled,

  input  pcs_block_t                read_block [20],
  output logic [19:0]               read_enable,
  output logic [19:0][5:0]          read_address,
  output logic [19:0][5:0]          next_address,
  output logic                      aligned,

  output logic                      beat_valid,
  output logic                      beat_second,
  output logic                      beat_restart,
  output pcs_block_t                beat_blocks [4],
  output pcs_block_t                beat_next,

  output logic                      pair_valid,
  output logic [7:0][12:0]          pair_bits,
  output logic [7:0][5:0]           pair_depth,
  output logic [7:0][4:0]           pair_physical,
  output logic [4:0]                pair_first_lane,
  output logic [95:0]               pair_timer,
  output logic [3:0][17:0]          pair_age,
  output logic signed [3:0][12:0]   pair_period_offset
);

  // timer input register
  logic [95:0] timer_q;

  always_ff @(posedge clk_core) begin
    timer_q <= {timer_sec, timer_ns, timer_frac};
  end

  // The divided clocks leave reset at a clk_div4 edge, so phase_q is high in the clk_div2
  // cycles that end at a clk_div4 edge.
  logic phase_q;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // Lane registers are captured at every clk_div2 edge and used in the decision cycle only.
  // The word ages, periods and timer are captured at clk_div4 edges and held for the pair.
  logic [19:0][5:0]        captured_write_pointer;
  logic [19:0][5:0]        captured_marker_address;
  logic [19:0]             captured_marker_pending;
  logic [19:0]             captured_marker_fresh;
  logic [19:0]             captured_inflight;
  logic [19:0][6:0]        captured_beyond;
  logic [19:0]             captured_marker_lock;
  logic [19:0][4:0]        captured_lane_number;
  logic [3:0]              captured_settled;
  logic [3:0][17:0]        captured_age;
  logic signed [3:0][12:0] captured_period_offset;
  logic [95:0]             captured_timer;

  always_ff @(posedge clk_div2) begin
    captured_write_pointer <= write_pointer;
    captured_marker_address <= marker_address;
    captured_marker_pending <= marker_pending;
    captured_marker_fresh <= marker_fresh;
    captured_inflight <= inflight;
    captured_beyond <= beyond;
    captured_marker_lock <= marker_lock;
    captured_lane_number <= lane_number;
    captured_settled <= settled;
  end

  always_ff @(posedge clk_div2) begin
    if (phase_q) begin
      captured_age <= age;
      captured_period_offset <= period_offset;
      captured_timer <= timer_q;
    end
  end

  // read state
  logic             aligned_q;
  logic             fresh_before_q;
  logic             restart_pending_q;
  logic [19:0][4:0] lane_map_q;
  logic [4:0]       first_q;

  // next unread block of every lane, the marker address at the aligning decision
  logic [19:0][4:0] lane_now;
  logic [4:0]       first_now;
  logic [19:0][4:0] slot;
  logic [19:0]      needed;
  logic [19:0]      consumed;
  logic [19:0][5:0] address;
  logic [19:0]      written;
  logic [4:0]       first_after;
  logic [19:0][5:0] next_after;

  assign first_now = aligned_q ? first_q : '0;
  assign first_after = (first_now >= 5'd12) ? first_now - 5'd12 : first_now + 5'd8;

  for (genvar p = 0; p < 20; p++) begin : g_lane
    assign lane_now[p] = aligned_q ? lane_map_q[p] : captured_lane_number[p];
    assign slot[p] = (lane_now[p] < first_now) ? lane_now[p] + 5'd20 - first_now : lane_now[p] - first_now;
    assign needed[p] = (slot[p] <= 5'd8);
    assign consumed[p] = (slot[p] <= 5'd7);
    assign address[p] = aligned_q ? next_address[p] : captured_marker_address[p];
    assign written[p] = (captured_write_pointer[p] != address[p]);
    assign next_after[p] = address[p] + {5'd0, consumed[p]};
  end

  // alignment and issue
  logic [19:0] lanes_present;
  logic        all_fresh;
  logic        all_locked;
  logic        all_settled;
  logic        overflow_q;
  logic        align_now;
  logic        lose;
  logic        all_written;
  logic        go;

  always_comb begin
    lanes_present = '0;
    for (int p = 0; p < 20; p++) begin
      for (int j = 0; j < 20; j++) begin
        if (captured_lane_number[p] == 5'(j)) begin
          lanes_present[j] = 1'b1;
        end
      end
    end
  end

  // The aligning decision applies the overflow bound itself: a lane that already holds 62 or more
  // blocks written after its marker would wrap its 64 entries before the first decision in aligned
  // operation could see it.
  logic [19:0] full_at_align;

  for (genvar p = 0; p < 20; p++) begin : g_full_at_align
    logic [5:0] since;
    assign since = captured_write_pointer[p] - captured_marker_address[p];
    assign full_at_align[p] = (since >= 6'd62);
  end

  assign all_fresh = &captured_marker_fresh;
  assign all_locked = &captured_marker_lock;
  assign all_settled = &captured_settled;
  assign align_now = ~aligned_q & all_fresh & ~fresh_before_q & all_locked & (&lanes_present) & all_settled &
                     ~(|full_at_align);
  assign lose = aligned_q & (~all_locked | ~all_settled | overflow_q);
  assign all_written = &(written | ~needed);
  assign go = ((aligned_q & ~lose) | align_now) & all_written;

  // The overflow check runs from the last capture and the registered read position, one
  // decision behind, because it only has to stop reading before the 6-bit fill wraps.
  logic [19:0] overflow;

  for (genvar p = 0; p < 20; p++) begin : g_overflow
    logic [5:0] held;
    assign held = captured_write_pointer[p] - next_address[p];
    assign overflow[p] = (held >= 6'd62);
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= aligned_q & (|overflow);
    end
  end

  // decision registers, loaded in the cycle that starts at a clk_div4 edge
  logic             go_q;
  logic             pair_restart_q;
  logic [19:0][4:0] slot_q;
  logic [4:0]       pair_first_q;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      aligned_q <= 1'b0;
      fresh_before_q <= 1'b1;
      restart_pending_q <= 1'b0;
      go_q <= 1'b0;
    end else if (~phase_q) begin
      fresh_before_q <= all_fresh;
      go_q <= go;
      if (lose) begin
        aligned_q <= 1'b0;
        restart_pending_q <= 1'b0;
      end else if (align_now) begin
        aligned_q <= 1'b1;
        restart_pending_q <= ~go;
      end else if (go) begin
        restart_pending_q <= 1'b0;
      end
    end else begin
      go_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (~phase_q & align_now) begin
      lane_map_q <= captured_lane_number;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (~phase_q & go) begin
      first_q <= first_after;
    end else if (~phase_q & align_now) begin
      first_q <= '0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (~phase_q & go) begin
      read_address <= address;
      slot_q <= slot;
      pair_first_q <= first_now;
      pair_restart_q <= align_now | restart_pending_q;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (~phase_q) begin
      next_address <= go ? next_after : address;
    end
  end

  // read enables, beat A then beat B
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      read_enable <= '0;
    end else begin
      for (int p = 0; p < 20; p++) begin
        read_enable[p] <= (~phase_q & go & (slot[p] < 5'd4)) | (phase_q & go_q & (slot_q[p] >= 5'd4) & (slot_q[p] <= 5'd8));
      end
    end
  end

  // select vectors
  logic [3:0][19:0] select_q;
  logic [19:0]      select_next_q;
  logic             select_valid_q;
  logic             select_second_q;
  logic             select_restart_q;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      select_valid_q <= 1'b0;
      select_second_q <= 1'b0;
      select_restart_q <= 1'b0;
    end else if (phase_q & go_q) begin
      select_valid_q <= 1'b1;
      select_second_q <= 1'b0;
      select_restart_q <= pair_restart_q;
    end else if (select_valid_q & ~select_second_q) begin
      select_second_q <= 1'b1;
    end else begin
      select_valid_q <= 1'b0;
      select_second_q <= 1'b0;
      select_restart_q <= 1'b0;
    end
  end

  logic [3:0][19:0] select_first;
  logic [3:0][19:0] select_second;

  for (genvar q = 0; q < 4; q++) begin : g_select
    for (genvar p = 0; p < 20; p++) begin : g_select_lane
      assign select_first[q][p] = (slot_q[p] == 5'(q));
      assign select_second[q][p] = (slot_q[p] == 5'(q + 4));
    end
  end

  always_ff @(posedge clk_div2) begin
    select_q <= (phase_q & go_q) ? select_first : select_second;
    for (int p = 0; p < 20; p++) begin
      select_next_q[p] <= (slot_q[p] == 5'd8);
    end
  end


  // first select stage, five blocks from twenty macros
  pcs_block_t selected_q [5];
  logic       selected_valid_q;
  logic       selected_second_q;
  logic       selected_restart_q;

  for (genvar q = 0; q < 5; q++) begin : g_select_stage
    logic [19:0] chosen;

    if (q < 4) begin : g_beat
      assign chosen = select_q[q];
    end else begin : g_look_ahead
      assign chosen = select_next_q;
    end

    always_ff @(posedge clk_div2) begin
      pcs_block_t merged;
      merged = '0;
      for (int p = 0; p < 20; p++) begin
        if (chosen[p]) begin
          merged = merged | read_block[p];
        end
      end
      selected_q[q] <= merged;
    end
  end


  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      selected_valid_q <= 1'b0;
      selected_second_q <= 1'b0;
      selected_restart_q <= 1'b0;
    end else begin
      selected_valid_q <= select_valid_q;
      selected_second_q <= select_second_q;
      selected_restart_q <= select_restart_q;
    end
  end

  // second select stage, the beat interface
  always_ff @(posedge clk_div2) begin
    for (int q = 0; q < 4; q++) begin
      beat_blocks[q] <= selected_q[q];
    end
    beat_next <= selected_q[4];
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
      beat_restart <= 1'b0;
    end else begin
      beat_valid <= selected_valid_q;
      beat_second <= selected_second_q;
      beat_restart <= selected_restart_q;
    end
  end

  // correction terms of every lane for the block this pair reads from it
  logic [19:0][12:0] lane_bits_q;
  logic [19:0][5:0]  lane_depth_q;

  for (genvar p = 0; p < 20; p++) begin : g_terms
    logic [5:0]  depth;
    logic [5:0]  marker_gap;
    logic        marker_after;
    logic [6:0]  closed;
    logic [12:0] bits;

    assign depth = captured_write_pointer[p] - address[p] - 6'd1;
    assign marker_gap = captured_marker_address[p] - address[p] - 6'd1;
    assign marker_after = captured_marker_pending[p] & (marker_gap <= depth);
    assign closed = {6'd0, captured_inflight[p]} + {1'b0, depth} + {6'd0, marker_after};
    assign bits = {6'd0, captured_beyond[p]} + 13'd65 + {closed, 6'd0} + {5'd0, closed, 1'b0};

    always_ff @(posedge clk_div2) begin
      lane_bits_q[p] <= bits;
      lane_depth_q[p] <= depth;
    end
  end

  // pair snapshot
  always_ff @(posedge clk_div2) begin
    if (phase_q & go_q) begin
      pair_timer <= captured_timer;
      pair_age <= captured_age;
      pair_period_offset <= captured_period_offset;
    end
  end

  // per-slot terms, held until the next pair
  logic pair_load;

  assign pair_load = phase_q & go_q;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= select_valid_q & ~select_second_q;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (pair_load) begin
      pair_first_lane <= pair_first_q;
      for (int i = 0; i < 8; i++) begin
        logic [12:0] slot_bits;
        logic [5:0]  slot_depth;
        logic [4:0]  slot_physical;
        slot_bits = '0;
        slot_depth = '0;
        slot_physical = '0;
        for (int p = 0; p < 20; p++) begin
          if (slot_q[p] == 5'(i)) begin
            slot_bits = slot_bits | lane_bits_q[p];
            slot_depth = slot_depth | lane_depth_q[p];
            slot_physical = slot_physical | 5'(p);
          end
        end
        pair_bits[i] <= slot_bits;
        pair_depth[i] <= slot_depth;
        pair_physical[i] <= slot_physical;
      end
    end
  end

  assign aligned = aligned_q;

endmodule
