// Clock and reset block: the root clock mux, three identical clock gates that give clk_core, clk_div2 and
// clk_div4, and the reset sequence of every domain. The divided gates are enabled from a two-bit counter on
// clk_core, which runs through reset so the divided domains see their own synchronous reset. After core
// reset is released the counter parks at count 3 (both divided clocks stopped), restarts with both clocks
// rising together eight clk_core edges after the release, and all three domains leave reset together
// sixteen edges later, so the divider phase is the same after every reset. The counter parks only after
// a clk_div4 edge has found the clk_div4 domain already in reset, so even a reset of the minimum width
// clears the clk_div4 registers, the MAC outputs among them, before the divided clocks stop.
module clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  output logic clk_core_tree,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_reg_tree,

  output logic rst_core,
  output logic rst_div2,
  output logic rst_div4,
  output logic rst_reg,
  output logic core_reset_in_reg,
  output logic core_pin_in_reg,
  output logic reg_reset_in_div4
);

  localparam logic [4:0] RESTART_COUNT = 5'd7;
  localparam logic [4:0] HOLD_COUNT = 5'd22;
  localparam logic [4:0] FINAL_COUNT = 5'd23;

  logic       clk_root;
  logic       core_enable;
  logic       core_released;
  logic       core_reset_sync;
  logic [4:0] release_count;
  logic       reset_hold;
  logic [1:0] divider_count;
  logic [1:0] divider_next;
  logic       restart;
  logic       park;
  logic       div2_enable;
  logic       div4_enable;
  logic       reg_released;
  logic       core_pin_released;
  logic       div4_reset_taken;

  // clock root
  clock_mux u_root_mux (
    .function_clock (clk_core),
    .scan_clock     (scan_clk),
    .scan_mode      (scan_mode),
    .clock_out      (clk_root)
  );

  // clk_core gate
  // It matches the divided clocks' gates and is held open. The enable comes from a flop on the root,
  // because timing passes no rising edge through a gate whose enable is tied high.
  gate_open_register u_core_enable (
    .clock  (clk_root),
    .enable (core_enable)
  );

  clock_gate u_core_gate (
    .clock       (clk_root),
    .enable      (core_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_core_tree)
  );

  // core reset synchronizer
  sync_cell u_core_reset_sync (
    .clock             (clk_core_tree),
    .data              (rst_core_n),
    .synchronized_data (core_released)
  );

  assign core_reset_sync = ~core_released;

  // release sequence
  always_ff @(posedge clk_core_tree) begin
    if (core_reset_sync) begin
      release_count <= '0;
    end else if (release_count != FINAL_COUNT) begin
      release_count <= release_count + 5'd1;
    end
  end

  always_ff @(posedge clk_core_tree) begin
    reset_hold <= core_reset_sync | (release_count < HOLD_COUNT);
  end

  // divider counter
  assign restart = ~core_reset_sync & (release_count == RESTART_COUNT);
  assign park = ~core_reset_sync & (release_count < RESTART_COUNT) & (divider_count == 2'd3) & div4_reset_taken;

  always_comb begin
    if (restart) begin
      divider_next = 2'd0;
    end else if (park) begin
      divider_next = divider_count;
    end else begin
      divider_next = divider_count + 2'd1;
    end
  end

  // The counter has no reset on purpose. Clearing it when reset starts would cut a divided clock
  // under the running MAC. The restart loads 0 where the count is already 3 in hardware, which
  // also clears an unknown power-up count in four-state simulation.
  always_ff @(posedge clk_core_tree) begin
    divider_count <= divider_next;
  end

  // divided clocks
  // A gate latches its enable while the root is low and passes the next rising edge, so each enable is
  // taken from the count that this edge loads. clk_div2 rises on each edge that loads an even count and
  // clk_div4 on each that loads 0, and both are high for half a clk_core period.
  assign div2_enable = ~divider_next[0];
  assign div4_enable = (divider_next == 2'd0);

  clock_gate u_div2_gate (
    .clock       (clk_root),
    .enable      (div2_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_div2)
  );

  clock_gate u_div4_gate (
    .clock       (clk_root),
    .enable      (div4_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_div4)
  );

  // domain resets
  // clk_div4 also takes the synchronized pin directly, one clk_core edge before reset_hold, so its first
  // edge in reset comes at edge 3 to 6 after the pin falls and the edge that clears its registers at
  // edge 7 to 10, before a minimum-width reset lets the counter park.
  always_ff @(posedge clk_core_tree) begin
    rst_core <= reset_hold;
  end

  always_ff @(posedge clk_div2) begin
    rst_div2 <= reset_hold;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4 <= reset_hold | core_reset_sync;
  end

  // Set by each clk_div4 edge that finds rst_div4 already high, which is the edge that clears the
  // domain's registers; cleared by each clk_div4 edge outside reset.
  always_ff @(posedge clk_core_tree) begin
    if (div4_enable) begin
      div4_reset_taken <= rst_div4;
    end
  end

  // register clock and reset
  clock_mux u_reg_mux (
    .function_clock (clk_reg),
    .scan_clock     (scan_clk),
    .scan_mode      (scan_mode),
    .clock_out      (clk_reg_tree)
  );

  sync_cell u_reg_reset_sync (
    .clock             (clk_reg_tree),
    .data              (rst_reg_n),
    .synchronized_data (reg_released)
  );

  always_ff @(posedge clk_reg_tree) begin
    rst_reg <= ~reg_released;
  end

  // cross resets
  sync_cell u_core_reset_to_reg (
    .clock             (clk_reg_tree),
    .data              (rst_div4),
    .synchronized_data (core_reset_in_reg)
  );

  // The port answers errors only while the pin itself is asserted, and waits through the release sequence.
  sync_cell u_core_pin_to_reg (
    .clock             (clk_reg_tree),
    .data              (rst_core_n),
    .synchronized_data (core_pin_released)
  );

  assign core_pin_in_reg = ~core_pin_released;

  sync_cell u_reg_reset_to_div4 (
    .clock             (clk_div4),
    .data              (rst_reg),
    .synchronized_data (reg_reset_in_div4)
  );

endmodule
