// Four-state checks around the top testbench on the final netlist
`timescale 1ns/1ps

module ubc_netlist_tb;

  ubc_tb bench ();

  // Gates that load the pair's outputs, found in the netlist
  `include "clamp_probes.svh"

  string test_name = "workload";
  int errors = 0;
  int control_samples = 0;
  int clamp_samples = 0;
  int cuts = 0;
  int restores = 0;
  int unknown_seen = 0;

  // Failures by kind, the first few of each printed
  int kind_count [string];
  realtime kind_last [string];

  function automatic void fail(string kind, string message);
    errors++;
    if (!kind_count.exists(kind))
      kind_count[kind] = 0;
    kind_count[kind]++;
    kind_last[kind] = $realtime;
    if (kind_count[kind] <= 5)
      $display("ERROR %t netlist: %s", $realtime, message);
    if (errors == 1)
      $error("netlist check failed");
  endfunction

  // Control outputs, from the first edge of each clock that sees its reset
  bit dsp_armed = 0;
  bit ring_armed = 0;

  always @(posedge bench.clk_dsp)
    if (bench.rst_dsp_n === 1'b0)
      dsp_armed <= 1;

  always @(posedge bench.clk_ring)
    if (bench.rst_ring_n === 1'b0)
      ring_armed <= 1;

  always @(negedge bench.clk_dsp) begin
    if (dsp_armed) begin
      control_samples++;
      if ($isunknown({bench.grant_ready, bench.out_valid, bench.out_sym_start}))
        fail("clk_dsp control", $sformatf("clk_dsp outputs unknown: grant_ready %b out_valid %b out_sym_start %b",
                       bench.grant_ready, bench.out_valid, bench.out_sym_start));
      if (bench.out_valid === 1'b1 &&
          $isunknown({bench.out_i, bench.out_q, bench.out_leaf, bench.out_subch}))
        fail("output word", $sformatf("output word with unknown bits: i %h q %h leaf %h subchannel %h",
                       bench.out_i, bench.out_q, bench.out_leaf, bench.out_subch));
    end
  end

  always @(negedge bench.clk_ring) begin
    if (ring_armed) begin
      control_samples++;
      if ($isunknown({bench.ring_out_valid, bench.ring_pair_off, bench.tap_tdo}))
        fail("clk_ring control", $sformatf("clk_ring outputs unknown: ring_out_valid %b ring_pair_off %b tap_tdo %b",
                       bench.ring_out_valid, bench.ring_pair_off, bench.tap_tdo));
      if (bench.ring_out_valid === 1'b1 && $isunknown(bench.ring_out_data))
        fail("ring byte", $sformatf("ring byte with unknown bits: %h", bench.ring_out_data));
    end
  end

  // The pair without supply. The host asks for the pair off with PAIR_ON
  // at 0 (its default after rst_ring_n), and once ring_pair_off rises the
  // board may cut VDD_SW. Every output of branches 2 and 3 is then forced
  // unknown until the host writes PAIR_ON at 1, which it does only after the
  // supply is back. In test_mode every supply is on. With
  // +cut_on_every_pair_off the board also cuts on a rise of ring_pair_off
  // that no request caused, as after rst_dsp_n alone.
  bit pair_unpowered = 0;
  bit pair_on_asked = 0;
  bit cut_on_every_pair_off = 0;
  bit may_cut_before = 0;
  logic [7:0] frame_bytes [4];
  int frame_index = 0;
  bit last_ring_valid = 0;

  task automatic cut_supply();
    force bench.dut.u_branch2.ret_i = 16'hxxxx;
    force bench.dut.u_branch2.ret_q = 16'hxxxx;
    force bench.dut.u_branch2.ret_power = 16'hxxxx;
    force bench.dut.u_branch2.ret_valid = 1'bx;
    force bench.dut.u_branch2.cfg_ack = 1'bx;
    force bench.dut.u_branch2.init_done = 1'bx;
    force bench.dut.u_branch2.cfg_complete = 1'bx;
    force bench.dut.u_branch2.bist_done = 1'bx;
    force bench.dut.u_branch2.bist_fail = 1'bx;
    force bench.dut.u_branch2.scan_out = 4'hx;
    force bench.dut.u_branch3.ret_i = 16'hxxxx;
    force bench.dut.u_branch3.ret_q = 16'hxxxx;
    force bench.dut.u_branch3.ret_power = 16'hxxxx;
    force bench.dut.u_branch3.ret_valid = 1'bx;
    force bench.dut.u_branch3.cfg_ack = 1'bx;
    force bench.dut.u_branch3.init_done = 1'bx;
    force bench.dut.u_branch3.cfg_complete = 1'bx;
    force bench.dut.u_branch3.bist_done = 1'bx;
    force bench.dut.u_branch3.bist_fail = 1'bx;
    force bench.dut.u_branch3.scan_out = 4'hx;
  endtask

  task automatic restore_supply();
    release bench.dut.u_branch2.ret_i;
    release bench.dut.u_branch2.ret_q;
    release bench.dut.u_branch2.ret_power;
    release bench.dut.u_branch2.ret_valid;
    release bench.dut.u_branch2.cfg_ack;
    release bench.dut.u_branch2.init_done;
    release bench.dut.u_branch2.cfg_complete;
    release bench.dut.u_branch2.bist_done;
    release bench.dut.u_branch2.bist_fail;
    release bench.dut.u_branch2.scan_out;
    release bench.dut.u_branch3.ret_i;
    release bench.dut.u_branch3.ret_q;
    release bench.dut.u_branch3.ret_power;
    release bench.dut.u_branch3.ret_valid;
    release bench.dut.u_branch3.cfg_ack;
    release bench.dut.u_branch3.init_done;
    release bench.dut.u_branch3.cfg_complete;
    release bench.dut.u_branch3.bist_done;
    release bench.dut.u_branch3.bist_fail;
    release bench.dut.u_branch3.scan_out;
  endtask

  always @(negedge bench.clk_ring) begin
    logic may_cut;
    may_cut = bench.ring_pair_off === 1'b1 && bench.test_mode === 1'b0 &&
              (!pair_on_asked || cut_on_every_pair_off);
    if (may_cut && !may_cut_before && !pair_unpowered) begin
      pair_unpowered = 1;
      cuts++;
      cut_supply();
      $display("netlist: pair supply cut at %t, ring_pair_off high", $realtime);
    end else if (pair_unpowered && bench.test_mode === 1'b1) begin
      pair_unpowered = 0;
      restores++;
      restore_supply();
      $display("netlist: pair supply back at %t for test_mode", $realtime);
    end
    may_cut_before = may_cut;
  end

  // Writes to PAIR_CTRL (station 4, address 0x00) as the top's port
  // register takes them
  always @(posedge bench.clk_ring) begin
    if (bench.rst_ring_n === 1'b0)
      pair_on_asked = 0;
    if (bench.ring_in_valid === 1'b1) begin
      if (!last_ring_valid)
        frame_index = 0;
      if (frame_index < 4)
        frame_bytes[frame_index] = bench.ring_in_data;
      frame_index++;
      if (frame_index == 4 && frame_bytes[0] == 8'h60 && frame_bytes[1] == 8'h00) begin
        pair_on_asked = frame_bytes[3][0];
        if (pair_on_asked && pair_unpowered) begin
          pair_unpowered = 0;
          restores++;
          restore_supply();
          $display("netlist: pair supply back at %t, PAIR_ON written", $realtime);
        end
      end
    end
    last_ring_valid = bench.ring_in_valid === 1'b1;
  end

  // While the pair is unpowered every clamp holds its output low
  always @(negedge bench.clk_dsp) begin
    if (pair_unpowered) begin
      clamp_samples++;
      if (bench.dut.u_branch2.ret_valid === 1'bx && bench.dut.u_branch3.ret_valid === 1'bx)
        unknown_seen++;
      for (int k = 0; k < CLAMP_PROBES; k++)
        if (clamp_probe[k] !== 1'b0)
          fail("clamp", $sformatf("%b passes the clamp of %s", clamp_probe[k], clamp_probe_name[k]));
    end
  end

  // Faults in the SRAM models for the BIST fault runs (+fault=KIND). The
  // escaped names are the macro instances as the partition and the top
  // netlists hold them.
  `define BIST_FAULT_CLOCK bench.clk_dsp
  `define BIST_FAULT_COEF bench.dut.u_branch1.\u_coef_store/u_odd_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define BIST_FAULT_STATE bench.dut.u_branch0.\u_state_engine/u_state_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define BIST_FAULT_GRANT bench.dut.\u_grant_loader/u_grant1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `include "ubc_bist_faults.svh"

  logic [3:0] partition_fail_seen = 4'b0000;

  always @(negedge bench.clk_dsp)
    partition_fail_seen |= {bench.dut.u_branch3.bist_fail === 1'b1, bench.dut.u_branch2.bist_fail === 1'b1,
                            bench.dut.u_branch1.bist_fail === 1'b1, bench.dut.u_branch0.bist_fail === 1'b1};

  initial
    fault_setup();

  final begin
    if (fault_kind != "none") begin
      logic [3:0] expected;
      expected = fault_memory == "state" ? 4'b0001 : (fault_memory == "coef" ? 4'b0010 : 4'b0000);
      if (fault_hits == 0)
        fail("bist", "the fault never disturbed a cell");
      else if (partition_fail_seen !== expected)
        fail("bist", $sformatf("partition bist_fail %b, expected %b", partition_fail_seen, expected));
      else
        $display("netlist: BIST fault seen at the fail outputs %b of branches 3 to 0, %0d cell disturbances",
                 partition_fail_seen, fault_hits);
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    cut_on_every_pair_off = $test$plusargs("cut_on_every_pair_off");
  end

  final begin
    if (test_name == "pair" && (cuts < 2 || restores < 1))
      fail("sequence", $sformatf("the pair was cut %0d times and restored %0d times, at least 2 and 1 expected",
                     cuts, restores));
    if (cuts > 0 && unknown_seen == 0)
      fail("sequence", "the pair's outputs never showed unknown while it was cut");
    if (control_samples == 0)
      fail("sequence", "no control output was sampled after a reset");
    $display("netlist: %0d control samples, %0d clamp probes over %0d cycles in %0d cuts and %0d restores, %0d errors",
             control_samples, CLAMP_PROBES, clamp_samples, cuts, restores, errors);
    foreach (kind_count[kind])
      $display("netlist: %0d failures of kind '%s', the last at %t", kind_count[kind], kind, kind_last[kind]);
    if (errors == 0)
      $display("NETLIST PASS");
    else
      $display("NETLIST FAIL");
  end

endmodule
