// Scan shift through every chain of a netlist of ubc_branch or ubc_top
`timescale 1ns/1ps

module ubc_scan_tb;

  // Level under test: 0 for ubc_branch, 1 for ubc_top
  parameter int TOP_LEVEL = 0;

  localparam int PORTS = TOP_LEVEL ? 20 : 4;
  localparam int RING_CHAIN = 19;
  localparam int MAX_EDGES = 16384;
  localparam real SHIFT_PERIOD_NS = 40.0;

  logic clk_dsp = 0;
  logic clk_ring = 0;
  logic rst_n = 0;
  logic test_mode = 1;
  logic scan_en = 0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  generate
    if (TOP_LEVEL) begin : level
      ubc_top dut (
        .clk_dsp(clk_dsp),
        .clk_ring(clk_ring),
        .rst_dsp_n(rst_n),
        .rst_ring_n(rst_n),
        .fft0_i(12'd0), .fft0_q(12'd0), .fft0_valid(1'b0), .fft0_sym_start(1'b0),
        .fft1_i(12'd0), .fft1_q(12'd0), .fft1_valid(1'b0), .fft1_sym_start(1'b0),
        .fft2_i(12'd0), .fft2_q(12'd0), .fft2_valid(1'b0), .fft2_sym_start(1'b0),
        .fft3_i(12'd0), .fft3_q(12'd0), .fft3_valid(1'b0), .fft3_sym_start(1'b0),
        .grant_data(64'd0),
        .grant_valid(1'b0),
        .grant_last(1'b0),
        .grant_ready(),
        .out_i(),
        .out_q(),
        .out_leaf(),
        .out_subch(),
        .out_sym_start(),
        .out_valid(),
        .out_ready(1'b1),
        .ring_in_data(8'd0),
        .ring_in_valid(1'b0),
        .ring_out_data(),
        .ring_out_valid(),
        .ring_pair_off(),
        .tap_tms(1'b1),
        .tap_tdi(1'b0),
        .tap_tdo(),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
      );
    end else begin : level
      ubc_branch dut (
        .clk_dsp(clk_dsp),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .smp_i(12'd0),
        .smp_q(12'd0),
        .smp_valid(1'b0),
        .smp_sym_start(1'b0),
        .bc_valid(1'b0),
        .bc_leaf(6'd0),
        .bc_guard(1'b0),
        .bc_burst(1'b0),
        .bc_from_active(1'b0),
        .bc_from_writeback(1'b0),
        .cfg_req(1'b0),
        .cfg_addr(1'b0),
        .cfg_data(16'd0),
        .cfg_ack(),
        .ret_i(),
        .ret_q(),
        .ret_power(),
        .ret_valid(),
        .init_done(),
        .cfg_complete(),
        .bist_run(1'b0),
        .bist_done(),
        .bist_fail()
      );
    end
  endgenerate

  // Chain map from the netlist
  int length [PORTS];
  bit inverted [PORTS];
  bit on_ring [PORTS];
  int max_length = 0;
  int ring_length = 0;
  int dsp_length = 0;

  // Per chain: the bits shifted in, edge by edge, and the checks made
  bit history [PORTS][MAX_EDGES];
  int edges [PORTS];
  int compared [PORTS];
  int errors [PORTS];
  int first_one_in [PORTS];
  int first_one_out [PORTS];
  int total_errors = 0;
  integer seed = 1;
  string phase = "reset";

  function automatic void report(int chain, string message);
    total_errors++;
    errors[chain]++;
    if (errors[chain] <= 5)
      $display("ERROR %t chain %0d, %s: %s", $realtime, chain, phase, message);
  endfunction

  // The value at scan_out after the chain's last edge. Bits older than the
  // start of the run are unknown.
  function automatic logic expected_out(int chain);
    int index;
    index = edges[chain] - length[chain];
    if (index < 0)
      return 1'bx;
    return history[chain][index] ^ inverted[chain];
  endfunction

  task automatic check_outputs();
    for (int k = 0; k < PORTS; k++) begin
      logic want;
      want = expected_out(k);
      if (want === 1'bx)
        continue;
      compared[k]++;
      if (scan_out[k] !== want)
        report(k, $sformatf("scan_out is %b after %0d edges, %b expected", scan_out[k], edges[k], want));
      if ((scan_out[k] ^ inverted[k]) === 1'b1 && first_one_out[k] < 0 && first_one_in[k] >= 0)
        first_one_out[k] = edges[k];
    end
  endtask

  // One shift cycle with the chosen clocks. New data is driven at the
  // falling edge, half a period before the edge that takes it.
  task automatic shift(bit dsp, bit ring, bit random_data);
    for (int k = 0; k < PORTS; k++) begin
      bit runs;
      bit value;
      runs = on_ring[k] ? ring : dsp;
      value = random_data ? $random(seed) & 1 : 1'b0;
      if (random_data && first_one_in[k] < 0 && runs) begin
        value = 1'b1;
        first_one_in[k] = edges[k];
      end
      scan_in[k] = value;
      if (runs) begin
        history[k][edges[k]] = value;
        edges[k]++;
      end
    end
    #(SHIFT_PERIOD_NS / 2.0);
    clk_dsp = dsp;
    clk_ring = ring;
    #(SHIFT_PERIOD_NS / 2.0);
    clk_dsp = 0;
    clk_ring = 0;
    check_outputs();
  endtask

  initial begin
    int chain_count;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != PORTS) begin
      $display("ERROR the chain map gives %0d chains, the level has %0d scan ports", chain_count, PORTS);
      $display("SCAN FAIL");
      $error("no chain map");
      $finish;
    end
    for (int k = 0; k < PORTS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1 ||
          length[k] > MAX_EDGES / 4) begin
        $display("ERROR chain %0d has no length in the chain map", k);
        $display("SCAN FAIL");
        $error("no chain map");
        $finish;
      end
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", k), value));
      inverted[k] = value != 0;
      on_ring[k] = TOP_LEVEL && k == RING_CHAIN;
      if (length[k] > max_length)
        max_length = length[k];
      if (on_ring[k] && length[k] > ring_length)
        ring_length = length[k];
      if (!on_ring[k] && length[k] > dsp_length)
        dsp_length = length[k];
      edges[k] = 0;
      compared[k] = 0;
      errors[k] = 0;
      first_one_in[k] = -1;
      first_one_out[k] = -1;
    end

    // Reset from the pins, which test_mode takes straight to the flops
    test_mode = 1;
    rst_n = 0;
    repeat (4) begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk_dsp = 1;
      clk_ring = 1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk_dsp = 0;
      clk_ring = 0;
    end
    rst_n = 1;
    #(SHIFT_PERIOD_NS);
    scan_en = 1;

    // Zeros through every chain, which clears what power-up left
    phase = "flush";
    repeat (max_length + 8)
      shift(1, 1, 0);

    // One clock at a time: a chain on the other clock must not move
    phase = "clk_dsp alone";
    repeat (dsp_length + 64)
      shift(1, 0, 1);
    if (TOP_LEVEL) begin
      phase = "clk_ring alone";
      repeat (ring_length + 64)
        shift(0, 1, 1);
    end

    // Both clocks with random data on every chain. The ring chain and the
    // top's clk_dsp chains carry pair_rst, pair_iso and the ring registers,
    // so the pair's chains show any reset or clamp that shifting causes.
    phase = "both clocks";
    repeat (max_length + 64)
      shift(1, 1, 1);

    for (int k = 0; k < PORTS; k++) begin
      string measured;
      if (first_one_out[k] >= 0)
        measured = $sformatf("%0d", first_one_out[k] - first_one_in[k]);
      else
        measured = "none";
      $display("chain %0d on %s: length %0d in the netlist, measured %s, %0d bits compared, %0d errors",
               k, on_ring[k] ? "clk_ring" : "clk_dsp", length[k], measured, compared[k], errors[k]);
      if (first_one_out[k] - first_one_in[k] != length[k])
        report(k, $sformatf("the first 1 shifted in came out after %s edges, not %0d", measured, length[k]));
      if (compared[k] < 2 * length[k])
        report(k, $sformatf("only %0d bits were compared", compared[k]));
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d errors", total_errors);
      $display("SCAN FAIL");
      $error("%0d scan checks failed", total_errors);
    end
    $finish;
  end

endmodule
