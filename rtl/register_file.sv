// Register map on clk_div4, the far half of the register port's four-phase handshake. A request is
// taken on a rising synchronized request level, decoded once, and answered by raising the acknowledge
// level until the request falls. Status words come from the clk_core snapshot, log words from the
// log's window port. After either reset it waits for the request to be low, so no access is repeated.
module register_file (
  input  logic               clk_div4,
  input  logic               rst_div4,
  input  logic               reg_reset_in_div4,

  // handshake with the clk_reg side
  input  logic               request_level,
  input  logic               access_write,
  input  logic [15:0]        access_address,
  input  logic [31:0]        access_wdata,
  output logic               acknowledge_level,
  output logic               answer_error,
  output logic [31:0]        answer_data,

  // control
  output logic               log_enable,
  output logic [15:0]        marker_spacing,
  output logic [19:0]        relock_request,

  // status snapshot on clk_core
  output logic               snapshot_global,
  output logic [4:0]         snapshot_lane,
  output logic [2:0]         snapshot_field,
  output logic               snapshot_hold,
  input  logic [31:0]        snapshot_word,

  // log window
  output logic               window_read,
  output logic [7:0]         window_entry,
  output logic [1:0]         window_word,
  input  logic               window_done,
  input  logic [31:0]        window_data,
  input  logic [15:0]        overflow_count
);

  localparam logic [31:0] ID_VALUE = 32'h5043_5352;
  localparam logic [15:0] SPACING_RESET = 16'd16384;
  localparam logic [31:0] SPACING_MIN = 32'd128;
  localparam logic [31:0] SPACING_MAX = 32'd16384;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    STATUS_SETTLE,
    STATUS_CAPTURE,
    LOG_WAIT,
    ACKED
  } state_t;

  state_t      state;
  logic        handshake_reset;
  logic        request_seen;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;
  logic        is_id;
  logic        is_control;
  logic        is_lane_relock;
  logic        is_spacing;
  logic        is_global_status;
  logic        is_overflow;
  logic        is_lane_status;
  logic        is_log_entry;
  logic        spacing_legal;

  assign handshake_reset = rst_div4 | reg_reset_in_div4;

  sync_cell u_request_sync (
    .clock             (clk_div4),
    .data              (request_level),
    .synchronized_data (request_seen)
  );

  // address decode
  assign is_id = (address_q == 16'h0000);
  assign is_control = (address_q == 16'h0001);
  assign is_lane_relock = (address_q == 16'h0002);
  assign is_spacing = (address_q == 16'h0003);
  assign is_global_status = (address_q == 16'h0004) | (address_q == 16'h0005);
  assign is_overflow = (address_q == 16'h000B);
  assign is_lane_status = (address_q[15:8] == 8'h01) & (address_q[7:3] < 5'd20) & (address_q[2:0] < 3'd5);
  assign is_log_entry = (address_q[15:10] == 6'b000100);
  assign spacing_legal = (wdata_q >= SPACING_MIN) & (wdata_q <= SPACING_MAX);

  // handshake and access
  // The answer registers keep their value through a reset, because an acknowledge raised just
  // before it may still be crossing to clk_reg and its data must stay valid until taken.
  always_ff @(posedge clk_div4) begin
    if (handshake_reset) begin
      state <= WAIT_LOW;
      acknowledge_level <= 1'b0;
      snapshot_hold <= 1'b0;
      window_read <= 1'b0;
    end else begin
      window_read <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          answer_error <= 1'b0;
          answer_data <= '0;
          if (is_id) begin
            answer_error <= write_q;
            answer_data <= write_q ? 32'd0 : ID_VALUE;
            acknowledge_level <= 1'b1;
            state <= ACKED;
          end else if (is_control) begin
            answer_data <= write_q ? 32'd0 : {31'd0, log_enable};
            acknowledge_level <= 1'b1;
            state <= ACKED;
          end else if (is_lane_relock) begin
            acknowledge_level <= 1'b1;
            state <= ACKED;
          end else if (is_spacing) begin
            answer_error <= write_q & ~spacing_legal;
            answer_data <= write_q ? 32'd0 : {16'd0, marker_spacing};
            acknowledge_level <= 1'b1;
            state <= ACKED;
          end else if (is_overflow) begin
            answer_error <= write_q;
            answer_data <= write_q ? 32'd0 : {16'd0, overflow_count};
            acknowledge_level <= 1'b1;
            state <= ACKED;
          end else if ((is_global_status || is_lane_status || is_log_entry) && write_q) begin
            answer_error <= 1'b1;
            acknowledge_level <= 1'b1;
            state <= ACKED;
          end else if (is_global_status || is_lane_status) begin
            state <= STATUS_SETTLE;
          end else if (is_log_entry) begin
            window_read <= 1'b1;
            state <= LOG_WAIT;
          end else begin
            answer_error <= 1'b1;
            acknowledge_level <= 1'b1;
            state <= ACKED;
          end
        end

        // The snapshot pipeline on clk_core needs two of its cycles after the select changes. The
        // hold keeps the word still for the capture.
        STATUS_SETTLE: begin
          snapshot_hold <= 1'b1;
          state <= STATUS_CAPTURE;
        end

        STATUS_CAPTURE: begin
          snapshot_hold <= 1'b0;
          answer_data <= snapshot_word;
          acknowledge_level <= 1'b1;
          state <= ACKED;
        end

        LOG_WAIT: begin
          if (window_done) begin
            answer_data <= window_data;
            acknowledge_level <= 1'b1;
            state <= ACKED;
          end
        end

        ACKED: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // request bundle, stable while the request level is high
  always_ff @(posedge clk_div4) begin
    if (state == IDLE && request_seen) begin
      write_q <= access_write;
      address_q <= access_address;
      wdata_q <= access_wdata;
    end
  end

  // snapshot and window selects
  always_ff @(posedge clk_div4) begin
    if (state == DECODE) begin
      snapshot_global <= ~address_q[8];
      snapshot_lane <= address_q[7:3];
      snapshot_field <= address_q[2:0];
      window_entry <= address_q[9:2];
      window_word <= address_q[1:0];
    end
  end

  // control registers
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      log_enable <= 1'b1;
      marker_spacing <= SPACING_RESET;
      relock_request <= '0;
    end else begin
      relock_request <= '0;
      if (state == DECODE && write_q) begin
        if (is_control) begin
          log_enable <= wdata_q[0];
          if (wdata_q[1]) begin
            relock_request <= '1;
          end
        end
        if (is_lane_relock) begin
          relock_request <= wdata_q[19:0];
        end
        // A legal spacing write also drops marker lock on every lane, as a global relock does,
        // so no lane in lock removes or passes a block at a slot that it did not lock to.
        if (is_spacing && spacing_legal) begin
          marker_spacing <= wdata_q[15:0];
          relock_request <= '1;
        end
      end
    end
  end

endmodule
