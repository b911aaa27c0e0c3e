`timescale 1ns/1ps

// 100GBASE-R transmitter, PMA bit mux and SerDes gasket, with the timer beside it
module line_model (
  input  logic         clk_core,
  output logic [159:0] gasket_data,
  output logic [3:0]   gasket_valid,
  output logic [47:0]  timer_sec,
  output logic [31:0]  timer_ns,
  output logic [15:0]  timer_frac
);
  import palpa_tb_pkg::*;

  typedef struct {
    logic [65:0] bits;
    longint index;
    longint row_start;
  } lane_block_t;

  // Line settings, written by the test before traffic starts
  real period_ns = 1.0;
  real ppm = 0.0;
  real gasket_phase_ns [4] = '{0.3, 0.7, 1.1, 0.05};
  int lane_of_physical [PCS_LANES];
  int skew_bits [PCS_LANES];
  int spacing = 256;
  int first_row = 0;

  // Traffic controls; a silent gasket delivers no words while the line time runs on, and so does every
  // gasket for pause_edges clk_core edges
  int mode = MODE_IDLE;
  bit silent = 0;
  logic [3:0] silent_gasket = '0;
  logic [3:0] late_gasket = '0;
  int pause_edges = 0;
  longint late_word_edge = -1;
  int pending_header_error [3] = '{0, 0, 0};
  int pending_bip_data [PCS_LANES];
  int pending_bip_field [PCS_LANES];
  int pending_marker_corrupt [PCS_LANES];
  int pending_marker_missing [PCS_LANES];
  int pending_header_burst [PCS_LANES];
  int pending_delay_bits [PCS_LANES];
  int pending_drop_bits [PCS_LANES];
  int pending_double_start = 0;
  int pending_error_blocks = 0;
  int pending_bad_type = 0;
  int pending_bad_code = 0;
  int pending_lpi = 0;

  // Records of what was sent, read by the test
  int sent_bip_errors [PCS_LANES];
  int sweep_done = 0;

  // Newest marker delivered on each PCS lane: its row and the edge that took its last bit
  longint marker_row [PCS_LANES];
  real marker_edge_ns [PCS_LANES];

  // Generator state
  longint unsigned random_state;
  logic [57:0] scrambler = '1;
  logic [57:0] descrambler = '1;
  logic [7:0] lane_bip [PCS_LANES];
  int row_in_period = 0;
  byte receive_state = CLASS_CONTROL;
  bit in_frame = 0;
  int frame_bytes_left = 0;
  int gap_blocks = 0;
  int sweep_step = 0;
  int sweep_follower = 0;
  bit sweep_after_terminate = 0;

  // Serializer state; rings rather than queues, since Verilator mishandles arrays of queues in functions.
  // A silent gasket lane's streams keep taking blocks into their rings, about 78 a microsecond.
  localparam int LANE_RING = 256;
  lane_block_t lane_ring [PCS_LANES][LANE_RING];
  int lane_head [PCS_LANES];
  int lane_tail [PCS_LANES];
  logic [65:0] current_bits [PCS_LANES];
  longint current_index [PCS_LANES];
  longint current_row_start [PCS_LANES];
  int current_position [PCS_LANES];
  int junk_bits [PCS_LANES];
  longint word_count [4];
  real next_word_ns [4];
  real word_period_ns = WORD_PERIOD_NS;
  bit started = 0;

  // The gasket word now delivering bits, for the record of each block's first bit
  int delivering_physical = -1;
  longint delivering_word = -1;
  int delivering_stream_bit = 0;

  initial begin
    gasket_data = '0;
    gasket_valid = '0;
    timer_sec = '0;
    timer_ns = '0;
    timer_frac = '0;
  end

  // Line state before the test's settings; called first
  function automatic void clear();
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      lane_of_physical[lane] = lane;
      skew_bits[lane] = 0;
      pending_bip_data[lane] = 0;
      pending_bip_field[lane] = 0;
      pending_marker_corrupt[lane] = 0;
      pending_marker_missing[lane] = 0;
      pending_header_burst[lane] = 0;
      pending_delay_bits[lane] = 0;
      pending_drop_bits[lane] = 0;
      sent_bip_errors[lane] = 0;
      marker_row[lane] = -1;
      marker_edge_ns[lane] = -1.0;
      lane_bip[lane] = '0;
      current_bits[lane] = '0;
      current_index[lane] = -1;
      current_row_start[lane] = -1;
      current_position[lane] = 66;
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
      junk_bits[lane] = 0;
    end
    for (int g = 0; g < 4; g++) begin
      word_count[g] = 0;
      next_word_ns[g] = 0.0;
    end
  endfunction

  // Start of the line with the phases, rate, skew and lane order set by the test
  function automatic void start(input longint unsigned run_seed);
    random_state = run_seed ^ 64'h9E37_79B9_7F4A_7C15;
    void'(random_next(random_state));
    word_period_ns = WORD_PERIOD_NS * (1.0 + ppm * 1.0e-6);
    for (int g = 0; g < 4; g++) next_word_ns[g] = gasket_phase_ns[g];
    for (int lane = 0; lane < PCS_LANES; lane++) junk_bits[lane] = skew_bits[lane];
    row_in_period = first_row % spacing;
    started = 1;
  endfunction

  function automatic bit random_bit();
    longint unsigned value = random_next(random_state);
    return value[40];
  endfunction

  function automatic logic [1:0] random_header();
    longint unsigned value = random_next(random_state);
    return value[21:20];
  endfunction

  function automatic logic [63:0] random_word();
    return random_next(random_state);
  endfunction

  // Frame generator: plaintext header and payload of the next data block
  function automatic void frame_length_random(output int length);
    int choice = random_below(random_state, 100);
    if (choice < 60) length = 64 + random_below(random_state, 64);
    else if (choice < 85) length = 128 + random_below(random_state, 473);
    else length = 601 + random_below(random_state, 918);
  endfunction

  function automatic void next_plain(input longint index, output logic [1:0] header,
                                     output logic [63:0] payload);
    int length;
    int target_slot;
    int target_bytes;
    int bad_code;
    logic [6:0] codes [8];
    header = HEADER_CONTROL;
    payload = idle_payload();

    // Inside a frame
    if (in_frame) begin
      if (frame_bytes_left >= 8) begin
        header = HEADER_DATA;
        payload = random_word();
        frame_bytes_left -= 8;
        return;
      end
      payload = terminate_payload(frame_bytes_left, 56'(random_word()));
      in_frame = 0;
      if (mode == MODE_SWEEP) sweep_after_terminate = 1;
      return;
    end

    // Follower of a sweep terminate
    if (sweep_after_terminate) begin
      sweep_after_terminate = 0;
      case (sweep_follower)
        0: return;
        1: ;
        2: begin
          payload = uniform_control_payload(CODE_ERROR);
          return;
        end
        3: begin
          for (int i = 0; i < 8; i++) codes[i] = CODE_IDLE;
          bad_code = random_below(random_state, 8);
          codes[bad_code] = 7'h2D;
          payload = control_payload(codes);
          return;
        end
        4: begin
          header = HEADER_DATA;
          payload = random_word();
          return;
        end
        5: begin
          header = random_bit() ? 2'b00 : 2'b11;
          return;
        end
        default: begin
          payload = sequence_payload(24'(random_word()));
          return;
        end
      endcase
    end

    // Inter-frame gap and stray control blocks
    if (mode == MODE_IDLE) return;
    if (gap_blocks > 0) begin
      gap_blocks -= 1;
      if (pending_error_blocks > 0) begin
        pending_error_blocks -= 1;
        payload = uniform_control_payload(CODE_ERROR);
      end else if (pending_bad_type > 0) begin
        pending_bad_type -= 1;
        payload = {56'(random_word()), 8'h2D};
      end else if (pending_bad_code > 0) begin
        pending_bad_code -= 1;
        for (int i = 0; i < 8; i++) codes[i] = CODE_IDLE;
        bad_code = random_below(random_state, 8);
        codes[bad_code] = 7'h55;
        payload = control_payload(codes);
      end else if (pending_lpi > 0) begin
        pending_lpi -= 1;
        payload = uniform_control_payload(CODE_LPI);
      end else if (random_below(random_state, 16) == 0) begin
        payload = sequence_payload(24'(random_word()));
      end
      return;
    end

    // Start of a frame
    payload = start_payload();
    in_frame = 1;
    case (mode)
      MODE_MINIMUM: begin
        frame_bytes_left = 64;
        gap_blocks = 0;
      end
      MODE_SWEEP: begin
        target_slot = sweep_step % 8;
        target_bytes = (sweep_step / 8) % 8;
        sweep_follower = sweep_step / 64;
        length = 64 + target_bytes;
        while (((index + 1 + length / 8) % 8) != target_slot) length += 8;
        frame_bytes_left = length;
        gap_blocks = 1;
        sweep_step += 1;
        if (sweep_step == 64 * 7) begin
          sweep_step = 0;
          sweep_done += 1;
        end
        if (sweep_follower == 1) gap_blocks = 0;
      end
      default: begin
        if (pending_double_start > 0) begin
          // Start, one data block and a terminate, then the next start at once
          pending_double_start -= 1;
          frame_bytes_left = 8;
          gap_blocks = 0;
        end else begin
          frame_length_random(frame_bytes_left);
          gap_blocks = random_below(random_state, 3);
          if (pending_error_blocks + pending_bad_type + pending_bad_code + pending_lpi > 0) gap_blocks += 1;
        end
      end
    endcase
  endfunction

  // Scrambler x^58 + x^39 + 1, bit 0 first
  function automatic logic [63:0] scramble(input logic [63:0] plain);
    logic [63:0] result;
    logic out_bit;
    for (int b = 0; b < 64; b++) begin
      out_bit = plain[b] ^ scrambler[38] ^ scrambler[57];
      result[b] = out_bit;
      scrambler = {scrambler[56:0], out_bit};
    end
    return result;
  endfunction

  function automatic logic [63:0] descramble(input logic [63:0] line);
    logic [63:0] result;
    for (int b = 0; b < 64; b++) begin
      result[b] = line[b] ^ descrambler[38] ^ descrambler[57];
      descrambler = {descrambler[56:0], line[b]};
    end
    return result;
  endfunction

  // One row of twenty blocks: a marker row or twenty data blocks in PCS order
  function automatic void generate_row();
    lane_block_t entry;
    logic [65:0] block;
    logic [1:0] header;
    logic [63:0] plain;
    logic [63:0] received;
    logic [63:0] data;
    logic [7:0] ctrl;
    byte block_class;
    int slot;
    int bit_position;
    longint index;

    if (row_in_period == 0) begin
      for (int lane = 0; lane < PCS_LANES; lane++) begin
        block = marker_block(lane, lane_bip[lane]);
        if (pending_marker_missing[lane] > 0) begin
          pending_marker_missing[lane] -= 1;
          block = {random_word(), HEADER_DATA};
        end else if (pending_marker_corrupt[lane] > 0) begin
          pending_marker_corrupt[lane] -= 1;
          bit_position = 2 + random_below(random_state, 24);
          block[bit_position] ^= 1'b1;
        end
        if (pending_bip_field[lane] > 0) begin
          pending_bip_field[lane] -= 1;
          bit_position = random_below(random_state, 8);
          block[26 + bit_position] ^= 1'b1;
          block[58 + bit_position] ^= 1'b1;
          sent_bip_errors[lane] += 1;
        end
        lane_bip[lane] = bip_of_block(block);
        entry.bits = block;
        entry.index = -1;
        entry.row_start = ref_generated;
        push_lane(lane, entry);
      end
      ref_marker_edge_ns[int'(ref_generated % RING)] = -1.0;
    end else begin
      for (int lane = 0; lane < PCS_LANES; lane++) begin
        index = ref_generated;
        slot = int'(index % RING);
        next_plain(index, header, plain);
        block = {scramble(plain), header};

        // Damage on the line
        if (pending_header_burst[lane] > 0) begin
          pending_header_burst[lane] -= 1;
          block[1:0] = random_bit() ? 2'b00 : 2'b11;
        end else if (header == HEADER_DATA && pending_header_error[0] > 0) begin
          pending_header_error[0] -= 1;
          block[1:0] = 2'b11;
        end else if (header == HEADER_CONTROL && plain[7:0] == 8'h78 && pending_header_error[2] > 0) begin
          pending_header_error[2] -= 1;
          block[1:0] = 2'b00;
        end else if (header == HEADER_CONTROL && plain[7:0] != 8'h78 && pending_header_error[1] > 0) begin
          pending_header_error[1] -= 1;
          block[1:0] = 2'b11;
        end
        lane_bip[lane] ^= bip_of_block(block);
        if (pending_bip_data[lane] > 0) begin
          pending_bip_data[lane] -= 1;
          bit_position = 2 + random_below(random_state, 64);
          block[bit_position] ^= 1'b1;
          sent_bip_errors[lane] += 1;
        end

        // Reference receiver
        received = descramble(block[65:2]);
        decode_block(block[1:0], received, block_class, data, ctrl);
        ref_line[slot] = block;
        ref_plain[slot] = plain;
        ref_class[slot] = block_class;
        ref_data[slot] = data;
        ref_ctrl[slot] = ctrl;
        ref_lane[slot] = byte'(lane);
        ref_period_start[slot] = (row_in_period == 1 && lane == 0);
        ref_since_marker[slot] = row_in_period;
        ref_first_bit_ns[slot] = -1.0;
        ref_last_edge_ns[slot] = -1.0;
        ref_last_known[slot] = 0;
        if (index > 0) finish_decode(index - 1, block_class);
        ref_generated = index + 1;

        entry.bits = block;
        entry.index = index;
        entry.row_start = -1;
        push_lane(lane, entry);
      end
    end
    row_in_period = (row_in_period + 1) % spacing;
  endfunction

  function automatic void push_lane(input int lane, input lane_block_t entry);
    if (lane_tail[lane] - lane_head[lane] >= LANE_RING) $fatal(1, "line model lane ring overflow");
    lane_ring[lane][lane_tail[lane] % LANE_RING] = entry;
    lane_tail[lane] += 1;
  endfunction

  // Receive process of the standard: a block that the previous one does not allow becomes an error block,
  // and so does a terminate whose next block is neither a start nor a valid control block. The state is the
  // class of the block passed before (a start counts as data), and an error block after a control block
  // resynchronizes it only through a control or data block.
  function automatic void finish_decode(input longint index, input byte next_class);
    int slot = int'(index % RING);
    byte block_class = ref_class[slot];
    bit error;
    if (block_class == CLASS_TERMINATE && next_class != CLASS_START && next_class != CLASS_CONTROL)
      block_class = CLASS_ERROR;
    case (receive_state)
      CLASS_DATA: error = !(block_class == CLASS_DATA || block_class == CLASS_TERMINATE);
      CLASS_ERROR: error = !(block_class == CLASS_DATA || block_class == CLASS_TERMINATE || block_class == CLASS_CONTROL);
      default: error = !(block_class == CLASS_CONTROL || block_class == CLASS_START);
    endcase
    if (error) receive_state = CLASS_ERROR;
    else if (block_class == CLASS_START) receive_state = CLASS_DATA;
    else receive_state = block_class;
    if (error) begin
      ref_class[slot] = CLASS_ERROR;
      ref_data[slot] = {8{CHAR_ERROR}};
      ref_ctrl[slot] = 8'hFF;
    end
    ref_decoded = index + 1;
  endfunction

  // Next bit of one PCS lane, with the time of the gasket word bit that carries it
  function automatic logic next_bit(input int lane, input real bit_ns, input real edge_ns);
    logic value;
    int slot;
    if (junk_bits[lane] > 0) begin
      junk_bits[lane] -= 1;
      return random_bit();
    end
    if (current_position[lane] >= 66) begin
      if (pending_delay_bits[lane] > 0) begin
        junk_bits[lane] = pending_delay_bits[lane] - 1;
        pending_delay_bits[lane] = 0;
        return random_bit();
      end
      while (lane_head[lane] == lane_tail[lane]) generate_row();
      current_bits[lane] = lane_ring[lane][lane_head[lane] % LANE_RING].bits;
      current_index[lane] = lane_ring[lane][lane_head[lane] % LANE_RING].index;
      current_row_start[lane] = lane_ring[lane][lane_head[lane] % LANE_RING].row_start;
      lane_head[lane] += 1;
      current_position[lane] = 0;
    end
    value = current_bits[lane][current_position[lane]];
    if (current_row_start[lane] >= 0 && current_position[lane] == 65) begin
      slot = int'(current_row_start[lane] % RING);
      if (edge_ns > ref_marker_edge_ns[slot]) ref_marker_edge_ns[slot] = edge_ns;
      if (edge_ns >= 0.0) begin
        marker_row[lane] = current_row_start[lane];
        marker_edge_ns[lane] = edge_ns;
      end
    end
    if (current_index[lane] >= 0) begin
      slot = int'(current_index[lane] % RING);
      if (current_position[lane] == 0) begin
        ref_first_bit_ns[slot] = bit_ns;
        ref_physical[slot] = byte'(delivering_physical);
        ref_first_word[slot] = delivering_word;
        ref_first_stream_bit[slot] = byte'(delivering_stream_bit);
      end
      if (current_position[lane] == 65) begin
        ref_last_edge_ns[slot] = edge_ns;
        ref_last_known[slot] = 1;
      end
    end
    current_position[lane] += 1;
    return value;
  endfunction

  function automatic void drop_bits(input int lane);
    delivering_word = -1;
    while (pending_drop_bits[lane] > 0) begin
      pending_drop_bits[lane] -= 1;
      void'(next_bit(lane, -1.0, -1.0));
    end
  endfunction

  // Gasket words and timer for the next clk_core edge
  always @(negedge clk_core) begin
    real edge_ns;
    real bit_ns;
    logic [39:0] word;
    int lane;
    logic [159:0] data_next;
    logic [3:0] valid_next;
    longint edge_index;
    bit paused;
    edge_ns = $realtime + period_ns / 2.0;
    edge_index = longint'(edge_ns / period_ns);
    paused = pause_edges > 0;
    if (paused) pause_edges -= 1;
    data_next = gasket_data;
    valid_next = '0;
    if (started) begin
      for (int l = 0; l < PCS_LANES; l++) if (pending_drop_bits[l] > 0) drop_bits(l);
      for (int g = 0; g < 4; g++) begin
        if (next_word_ns[g] < edge_ns && (silent || silent_gasket[g] || paused)) begin
          word_count[g] += 1;
          next_word_ns[g] = gasket_phase_ns[g] + real'(word_count[g]) * word_period_ns;
          data_next[40 * g +: 40] = 40'(random_word());
        end else if (next_word_ns[g] < edge_ns) begin
          delivering_word = words_delivered[g];
          for (int s = 0; s < 5; s++) begin
            lane = lane_of_physical[5 * g + s];
            delivering_physical = 5 * g + s;
            for (int i = 0; i < 8; i++) begin
              bit_ns = next_word_ns[g] - real'(39 - (5 * i + s)) * word_period_ns / 40.0;
              delivering_stream_bit = i;
              word[5 * i + s] = next_bit(lane, bit_ns, edge_ns);
            end
          end
          tracker_word(g, edge_index);
          data_next[40 * g +: 40] = word;
          valid_next[g] = 1'b1;
          word_count[g] += 1;
          next_word_ns[g] = gasket_phase_ns[g] + real'(word_count[g]) * word_period_ns;

          // A late gasket lane delivers every later word one cycle later, taken where the next gap is one
          // cycle so that it becomes two and never reaches a tracker restart by itself. The late word is
          // one that would be at least 0.3 cycles old at its edge (a word after a gap of one is at most
          // 0.45 old), so the tracker's lower bound on its age passes one whole cycle.
          if (late_gasket[g] && next_word_ns[g] < edge_ns + period_ns
              && next_word_ns[g] <= edge_ns + 0.7 * period_ns) begin
            late_gasket[g] = 1'b0;
            late_word_edge = edge_index + 2;
            gasket_phase_ns[g] += period_ns;
            next_word_ns[g] += period_ns;
          end
        end else begin
          data_next[40 * g +: 40] = 40'(random_word());
        end
      end
    end
    gasket_data <= data_next;
    gasket_valid <= valid_next;
    timer_at_edge[int'(edge_index % TIMER_RING)] = timer_value(edge_ns);
    {timer_sec, timer_ns, timer_frac} <= timer_value(edge_ns);
  end

endmodule
