// Memory BIST of ubc_top on the RTL with a fault in one SRAM model
`timescale 1ns/1ps

module ubc_bist_fault_tb;

  // Clocks and resets
  logic clk_dsp = 0;
  logic clk_ring = 0;
  logic rst_dsp_n = 0;
  logic rst_ring_n = 0;
  longint cycle = 0;

  always #3.635 clk_dsp = !clk_dsp;
  always #20.0 clk_ring = !clk_ring;

  always @(posedge clk_dsp)
    cycle++;

  // Ports held idle, apart from the ring and the TAP
  logic [7:0] ring_in_data = 0;
  logic ring_in_valid = 0;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  wire tap_tdo;
  wire ring_pair_off;
  /* verilator lint_off UNUSEDSIGNAL */
  wire grant_ready;
  wire [13:0] out_i;
  wire [13:0] out_q;
  wire [5:0] out_leaf;
  wire [3:0] out_subch;
  wire out_sym_start;
  wire out_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [19:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  ubc_top dut (
    .clk_dsp(clk_dsp),
    .clk_ring(clk_ring),
    .rst_dsp_n(rst_dsp_n),
    .rst_ring_n(rst_ring_n),
    .fft0_i(12'd0), .fft0_q(12'd0), .fft0_valid(1'b0), .fft0_sym_start(1'b0),
    .fft1_i(12'd0), .fft1_q(12'd0), .fft1_valid(1'b0), .fft1_sym_start(1'b0),
    .fft2_i(12'd0), .fft2_q(12'd0), .fft2_valid(1'b0), .fft2_sym_start(1'b0),
    .fft3_i(12'd0), .fft3_q(12'd0), .fft3_valid(1'b0), .fft3_sym_start(1'b0),
    .grant_data(64'd0),
    .grant_valid(1'b0),
    .grant_last(1'b0),
    .grant_ready(grant_ready),
    .out_i(out_i),
    .out_q(out_q),
    .out_leaf(out_leaf),
    .out_subch(out_subch),
    .out_sym_start(out_sym_start),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_pair_off(ring_pair_off),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Fault injection into one macro of each type
  `define BIST_FAULT_CLOCK clk_dsp
  `define BIST_FAULT_COEF dut.u_branch1.u_coef_store.u_odd_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define BIST_FAULT_STATE dut.u_branch0.u_state_engine.u_state_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define BIST_FAULT_GRANT dut.u_grant_loader.u_grant1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `include "ubc_bist_faults.svh"

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
  endfunction

  // TAP, stepped at falling edges. tap_tms and tap_tdi are registered at
  // the pins, so bit k of a scan is read after the k-th shifting edge.
  task automatic tap_clock(bit tms, bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(negedge clk_ring);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    @(negedge clk_ring);
    repeat (5) tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
  endtask

  task automatic tap_ir(logic [3:0] instruction);
    bit tdo;
    @(negedge clk_ring);
    tap_clock(1, 0, tdo);
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
    tap_clock(0, 0, tdo);
    for (int k = 0; k < 4; k++)
      tap_clock(k == 3, instruction[k], tdo);
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
  endtask

  task automatic tap_dr(int length, logic [31:0] data, output logic [31:0] captured);
    bit tdo;
    captured = 0;
    @(negedge clk_ring);
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
    tap_clock(0, 0, tdo);
    for (int k = 0; k < length; k++) begin
      tap_clock(k == length - 1, data[k], tdo);
      captured[k] = tdo;
    end
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
  endtask

  // PAIR_ON written through the ring, so that the pair runs its BIST too
  task automatic ring_frame(logic [7:0] bytes [4]);
    @(negedge clk_ring);
    for (int k = 0; k < 4; k++) begin
      ring_in_valid = 1;
      ring_in_data = bytes[k];
      @(negedge clk_ring);
    end
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  localparam int BIST_CYCLES_LIMIT = 20000;

  initial begin
    logic [31:0] data;
    logic [9:0] status;
    logic [9:0] fail_ports;
    longint start;
    bit done;
    int expected_bit;

    fault_setup();
    expected_bit = fault_status_bit();

    // Power-up with the pair asked on
    #100;
    @(posedge clk_ring);
    rst_ring_n = 1;
    @(posedge clk_dsp);
    rst_dsp_n = 1;
    repeat (10) @(negedge clk_ring);
    ring_frame('{8'h60, 8'h00, 8'h00, 8'h01});
    start = cycle;
    while (ring_pair_off !== 1'b0 && cycle - start < 10000)
      @(negedge clk_dsp);
    if (ring_pair_off !== 1'b0)
      fail("the pair did not come on");
    repeat (200) @(negedge clk_dsp);

    // BIST through the TAP
    tap_reset();
    tap_ir(4'b0010);
    tap_dr(1, 32'h1, data);
    start = cycle;
    tap_ir(4'b0011);
    done = 0;
    status = 0;
    while (!done && cycle - start < BIST_CYCLES_LIMIT) begin
      repeat (500) @(negedge clk_dsp);
      tap_dr(10, 32'h0, data);
      status = data[9:0];
      done = status[0] && status[2] && status[4] && status[6] && status[8];
    end
    fail_ports = {dut.u_branch3.bist_fail, 1'b0, dut.u_branch2.bist_fail, 1'b0, dut.u_branch1.bist_fail, 1'b0,
                  dut.u_branch0.bist_fail, 1'b0, dut.top_bist_fail, 1'b0};
    $display("BIST_STATUS %b after %0d cycles, fail outputs %b, %0d cell disturbances",
             status, cycle - start, fail_ports, fault_hits);

    // Only the level with the faulty macro fails
    if (!done)
      fail($sformatf("BIST not done within %0d cycles", BIST_CYCLES_LIMIT));
    for (int k = 1; k < 10; k += 2) begin
      if (status[k] !== (k == expected_bit))
        fail($sformatf("BIST_STATUS bit %0d reads %b", k, status[k]));
      if (fail_ports[k] !== (k == expected_bit))
        fail($sformatf("bist_fail of the level of BIST_STATUS bit %0d is %b", k, fail_ports[k]));
    end
    if (expected_bit >= 0 && fault_hits == 0)
      fail("the fault never disturbed a cell");

    if (errors == 0)
      $display("BIST FAULT PASS %s %s", fault_kind, fault_memory);
    else begin
      $display("BIST FAULT FAIL %s %s", fault_kind, fault_memory);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    fail("watchdog");
    $display("BIST FAULT FAIL %s %s", fault_kind, fault_memory);
    $error("watchdog");
    $finish;
  end

endmodule
