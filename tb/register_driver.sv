`timescale 1ns/1ps

// Requester on the register port, with the port's protocol checks
module register_driver (
  input  logic        clk_reg,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata
);

  // Set by the test
  bit armed = 0;
  bit quiet = 0;
  bit abort = 0;
  bit latency_check = 1;
  int latency_limit = 13;
  int timeout_cycles = 200;
  int hold_cycles = 0;

  // Results of the last access
  int failures = 0;
  bit result_acked = 0;
  bit result_err = 0;
  logic [31:0] result_data = '0;
  int result_cycles = 0;
  real result_request_ns = 0.0;
  real result_ack_ns = 0.0;
  longint accesses = 0;

  // Request state
  bit command_pending = 0;
  bit command_we = 0;
  logic [15:0] command_addr = '0;
  logic [31:0] command_wdata = '0;
  bit active = 0;
  longint issued = 0;
  longint completed = 0;
  int cycles = 0;
  bit last_ack = 0;
  int low_cycles = 2;
  int abort_cycles = 0;
  real request_ns = 0.0;
  real ack_rise_ns = 0.0;
  int held_cycles = 0;
  int held_limit = 0;

  // The port raises reg_ack at the clk_reg edge that answers, or takes a log pointer access
  always @(posedge reg_ack) ack_rise_ns = $realtime;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic void fail(input string text);
    failures += 1;
    if (failures <= 20) $display("[%0t] register port check failed: %s", $realtime, text);
  endfunction

  // Inputs change and outputs are sampled at the falling edge, half a cycle from the port's own edge
  always @(negedge clk_reg) begin
    if (armed) check_outputs();
    last_ack = reg_ack;
    if (armed) step();
  end

  function automatic void check_outputs();
    if (quiet && (reg_ack || reg_err || reg_rdata != '0))
      fail("reg_ack, reg_err or reg_rdata high while rst_reg_n is asserted");
    if (reg_err && !reg_ack) fail("reg_err without reg_ack");
    if (!reg_ack && reg_rdata != '0) fail($sformatf("reg_rdata %08h without reg_ack", reg_rdata));
    if (reg_ack && last_ack) fail("reg_ack high for two cycles");
    if (reg_ack && !active && held_cycles > 0)
      fail($sformatf("reg_ack again for the request to %04h held %0d cycles after its reg_ack", reg_addr,
                     held_cycles));
    else if (reg_ack && !active) fail($sformatf("reg_ack with no request (address %04h)", command_addr));
    if (reg_ack && active && (command_we || reg_err) && reg_rdata != '0)
      fail($sformatf("reg_rdata %08h on the answer to a write or a refused access", reg_rdata));
  endfunction

  function automatic void step();
    if (active) begin
      cycles += 1;
      if (reg_ack) begin
        if (latency_check && cycles > latency_limit)
          fail($sformatf("access to %04h answered after %0d clk_reg cycles", command_addr, cycles));
        result_acked = 1;
        result_err = reg_err;
        result_data = reg_rdata;
        result_cycles = cycles;
        result_request_ns = request_ns;
        result_ack_ns = ack_rise_ns;
        active = 0;
        completed += 1;
        if (hold_cycles > 0) begin
          // The hold is fixed at the answer, so a test may change hold_cycles once its access returns
          held_cycles = 1;
          held_limit = hold_cycles;
        end else begin
          reg_req = 1'b0;
          low_cycles = 0;
        end
      end else if ((abort || cycles >= timeout_cycles) && reg_req) begin
        // An answer can still come while the reset crosses the port's synchronizer
        reg_req = 1'b0;
        abort_cycles = 0;
      end else if (!reg_req && abort_cycles < 3) begin
        abort_cycles += 1;
      end else if (!reg_req) begin
        result_acked = 0;
        result_err = 0;
        result_data = '0;
        result_cycles = cycles;
        active = 0;
        completed += 1;
        low_cycles = 3;
      end
    end else if (held_cycles > 0) begin
      // A request still held after its reg_ack must not be taken again
      if (held_cycles >= held_limit) begin
        reg_req = 1'b0;
        low_cycles = 0;
        held_cycles = 0;
      end else begin
        held_cycles += 1;
      end
    end else begin
      if (low_cycles < 100) low_cycles += 1;
      if (command_pending && low_cycles >= 1 && !abort) begin
        command_pending = 0;
        reg_we = command_we;
        reg_addr = command_addr;
        reg_wdata = command_wdata;
        reg_req = 1'b1;
        request_ns = $realtime;
        active = 1;
        cycles = 0;
      end
    end
  endfunction

  // Until the request of the last access, if held after its answer, has fallen
  task automatic wait_released();
    wait (held_cycles == 0);
  endtask

  // One access; acked is 0 when no answer came (timeout or abort). Callers may overlap, so each waits
  // for its own turn and its own completion.
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output bit acked, output bit err, output logic [31:0] rdata, output int latency);
    longint ticket;
    wait (!active && !command_pending && completed == issued);
    ticket = issued + 1;
    issued = ticket;
    command_we = we;
    command_addr = addr;
    command_wdata = wdata;
    command_pending = 1;
    wait (completed >= ticket);
    acked = result_acked;
    err = result_err;
    rdata = result_data;
    latency = result_cycles;
    accesses += 1;
  endtask

endmodule
