// Branch partition: sample delay line, leaf state and coefficient stores,
// pilot estimator, equalizer and phase loop of one antenna.
// A subcarrier taken by the input register at edge 0 has its weighted symbol
// and channel power in the output registers at edge 24, whatever SMOOTH_TAPS
// is. Every input comes from a top register and every output leaves from a
// register here, so each crossing of the partition edge is one cycle.
module ubc_branch #(
    parameter SMOOTH_TAPS = 2
) (
    input         clk_dsp,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [3:0]  scan_out,
    input  [11:0] smp_i,
    input  [11:0] smp_q,
    input         smp_valid,
    input         smp_sym_start,
    input         bc_valid,
    input  [5:0]  bc_leaf,
    input         bc_guard,
    input         bc_burst,
    input         bc_from_active,
    input         bc_from_writeback,
    input         cfg_req,
    input         cfg_addr,
    input  [15:0] cfg_data,
    output        cfg_ack,
    output [15:0] ret_i,
    output [15:0] ret_q,
    output [15:0] ret_power,
    output        ret_valid,
    output        init_done,
    output        cfg_complete,
    input         bist_run,
    output        bist_done,
    output        bist_fail
);

// Reset
wire rst_sync_n;

ubc_reset_sync u_reset_sync (
    .clk(clk_dsp),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sync_n)
);

// Configuration copy, LOOP_GAIN and LOOP_CTRL
wire        sink_ack;
wire        sink_complete;
/* verilator lint_off UNUSEDSIGNAL */
wire [31:0] loop_regs;
wire [1:0]  sink_loaded;
wire        sink_st_ack;
wire [41:0] sink_st_data;
/* verilator lint_on UNUSEDSIGNAL */

ubc_cfg_sink #(
    .REGS(2),
    .DEFAULTS({16'h7FF0, 16'h6462})
) u_cfg_sink (
    .clk(clk_dsp),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ack(sink_ack),
    .regs(loop_regs),
    .complete(sink_complete),
    .loaded(sink_loaded),
    .st_req(1'b0),
    .st_ack(sink_st_ack),
    .status_in(42'd0),
    .st_data(sink_st_data)
);

wire [15:0] loop_gain = loop_regs[15:0];
wire        loop_freeze = loop_regs[16];
wire [11:0] loop_error_limit = loop_regs[31:20];

// Sample delay line
wire        d3_first;
wire [3:0]  d3_subch;
wire        est_valid;
wire [11:0] est_i;
wire [11:0] est_q;
wire [4:0]  est_pos;
wire [3:0]  est_subch;
wire        est_insym;
wire        est_first;
wire        eq_valid;
wire [11:0] eq_i;
wire [11:0] eq_q;
/* verilator lint_off UNUSEDSIGNAL */
wire [4:0]  eq_pos;
wire [3:0]  eq_subch;
/* verilator lint_on UNUSEDSIGNAL */
wire        eq_insym;
wire        eq_first;
wire        sym_seen;

ubc_branch_in u_branch_in (
    .clk(clk_dsp),
    .rst_n(rst_sync_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .smp_sym_start(smp_sym_start),
    .d3_first(d3_first),
    .d3_subch(d3_subch),
    .est_valid(est_valid),
    .est_i(est_i),
    .est_q(est_q),
    .est_pos(est_pos),
    .est_subch(est_subch),
    .est_insym(est_insym),
    .est_first(est_first),
    .eq_valid(eq_valid),
    .eq_i(eq_i),
    .eq_q(eq_q),
    .eq_pos(eq_pos),
    .eq_subch(eq_subch),
    .eq_insym(eq_insym),
    .eq_first(eq_first),
    .sym_seen(sym_seen)
);

// Memory BIST over the coefficient and state SRAMs
wire         bist_run_sync;
wire         mbist_done;
wire         mbist_fail;
wire         bist_en;
wire [2:0]   bist_cs;
wire         bist_wen;
wire         bist_ren;
wire [7:0]   bist_addr;
wire         bist_data;
wire [47:0]  bist_dout_even;
wire [47:0]  bist_dout_odd;
wire [63:0]  bist_dout_state;

ubc_sync u_bist_sync (
    .clk(clk_dsp),
    .rst_n(rst_sync_n),
    .d(bist_run),
    .q(bist_run_sync)
);

ubc_mbist u_mbist (
    .clk(clk_dsp),
    .rst_n(rst_sync_n),
    .run(bist_run_sync),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_en(bist_en),
    .bist_cs(bist_cs),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_dout({bist_dout_state, 16'd0, bist_dout_odd, 16'd0, bist_dout_even})
);

// Leaf state fetch and write-back
wire        fetch;
wire        fetch_guard;
wire [5:0]  fetch_leaf;
wire        coef_sweep_done;
wire        nx_valid;
wire [1:0]  nx_mode;
wire [15:0] nx_phase;
wire [15:0] nx_rate;
wire [15:0] nx_gain;
wire [5:0]  nx_leaf;
wire        nx_burst;
wire        state_wb_ready;
wire [5:0]  state_wb_leaf;
wire        state_wb_valid;
wire [15:0] state_wb_phase;
wire [15:0] state_wb_rate;
wire [15:0] state_wb_gain;
wire        engine_init_done;

ubc_state_engine u_state_engine (
    .clk(clk_dsp),
    .rst_n(rst_sync_n),
    .rst_pin_n(rst_n),
    .scan_en(scan_en),
    .bc_valid(bc_valid),
    .bc_leaf(bc_leaf),
    .bc_guard(bc_guard),
    .bc_burst(bc_burst),
    .bc_from_active(bc_from_active),
    .bc_from_writeback(bc_from_writeback),
    .d3_first(d3_first),
    .boundary(eq_first),
    .sym_seen(sym_seen),
    .cfg_complete(sink_complete),
    .coef_sweep_done(coef_sweep_done),
    .fetch(fetch),
    .fetch_guard(fetch_guard),
    .fetch_leaf(fetch_leaf),
    .nx_valid(nx_valid),
    .nx_mode(nx_mode),
    .nx_phase(nx_phase),
    .nx_rate(nx_rate),
    .nx_gain(nx_gain),
    .nx_leaf(nx_leaf),
    .nx_burst(nx_burst),
    .wb_valid(state_wb_valid),
    .wb_ready(state_wb_ready),
    .wb_leaf(state_wb_leaf),
    .wb_phase(state_wb_phase),
    .wb_rate(state_wb_rate),
    .wb_gain(state_wb_gain),
    .init_done(engine_init_done),
    .bist_en(bist_en),
    .bist_cs(bist_cs[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .bist_dout(bist_dout_state)
);

// Coefficient store
wire        cs_valid;
wire [11:0] cs_i;
wire [11:0] cs_q;
wire [5:0]  cs_leaf;
wire        cs_guard;
wire        coef_wb_valid;
wire [5:0]  coef_wb_leaf;
wire [3:0]  coef_wb_subch;
wire [11:0] coef_wb_i;
wire [11:0] coef_wb_q;

ubc_coef_store u_coef_store (
    .clk(clk_dsp),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .fetch(fetch),
    .fetch_guard(fetch_guard),
    .fetch_leaf(fetch_leaf),
    .d3_subch(d3_subch),
    .cs_valid(cs_valid),
    .cs_i(cs_i),
    .cs_q(cs_q),
    .cs_leaf(cs_leaf),
    .cs_guard(cs_guard),
    .wb_valid(coef_wb_valid),
    .wb_leaf(coef_wb_leaf),
    .wb_subch(coef_wb_subch),
    .wb_i(coef_wb_i),
    .wb_q(coef_wb_q),
    .sweep_done(coef_sweep_done),
    .bist_en(bist_en),
    .bist_cs(bist_cs[1:0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_dout_even(bist_dout_even),
    .bist_dout_odd(bist_dout_odd)
);

// Pilot estimator
wire [11:0] coef_i;
wire [11:0] coef_q;
wire [11:0] channel_i;
wire [11:0] channel_q;

ubc_pilot_est #(
    .SMOOTH_TAPS(SMOOTH_TAPS)
) u_pilot_est (
    .clk(clk_dsp),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .est_valid(est_valid),
    .est_i(est_i),
    .est_q(est_q),
    .est_pos(est_pos),
    .est_subch(est_subch),
    .est_insym(est_insym),
    .est_first(est_first),
    .cs_valid(cs_valid),
    .cs_i(cs_i),
    .cs_q(cs_q),
    .cs_leaf(cs_leaf),
    .cs_guard(cs_guard),
    .coef_i(coef_i),
    .coef_q(coef_q),
    .channel_i(channel_i),
    .channel_q(channel_q),
    .wb_valid(coef_wb_valid),
    .wb_leaf(coef_wb_leaf),
    .wb_subch(coef_wb_subch),
    .wb_i(coef_wb_i),
    .wb_q(coef_wb_q)
);

// Phase loop
wire [15:0] group_phase;
wire [15:0] group_gain;
wire        group_live;
wire [1:0]  pilot_symbol;
wire [15:0] pilot_error;

ubc_phase_loop u_phase_loop (
    .clk(clk_dsp),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .eq_valid(eq_valid),
    .eq_pos(eq_pos[3:0]),
    .eq_subch(eq_subch[1:0]),
    .eq_insym(eq_insym),
    .eq_first(eq_first),
    .nx_valid(nx_valid),
    .nx_mode(nx_mode),
    .nx_phase(nx_phase),
    .nx_rate(nx_rate),
    .nx_gain(nx_gain),
    .nx_leaf(nx_leaf),
    .nx_burst(nx_burst),
    .pilot_error(pilot_error),
    .loop_gain(loop_gain),
    .freeze(loop_freeze),
    .error_limit(loop_error_limit),
    .group_phase(group_phase),
    .group_gain(group_gain),
    .group_live(group_live),
    .pilot_symbol(pilot_symbol),
    .wb_valid(state_wb_valid),
    .wb_ready(state_wb_ready),
    .wb_leaf(state_wb_leaf),
    .wb_phase(state_wb_phase),
    .wb_rate(state_wb_rate),
    .wb_gain(state_wb_gain)
);

// Equalizer
wire        eq_out_valid;
wire [15:0] eq_out_i;
wire [15:0] eq_out_q;
wire [15:0] eq_out_power;

ubc_equalizer u_equalizer (
    .clk(clk_dsp),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .eq_valid(eq_valid),
    .eq_i(eq_i),
    .eq_q(eq_q),
    .eq_pos(eq_pos[1:0]),
    .eq_insym(eq_insym),
    .eq_first(eq_first),
    .coef_i(coef_i),
    .coef_q(coef_q),
    .channel_i(channel_i),
    .channel_q(channel_q),
    .group_phase(group_phase),
    .group_gain(group_gain),
    .group_live(group_live),
    .pilot_symbol(pilot_symbol),
    .pilot_error(pilot_error),
    .out_valid(eq_out_valid),
    .out_i(eq_out_i),
    .out_q(eq_out_q),
    .out_power(eq_out_power)
);

// Output registers (edge 24)
// Words without valid leave as zero, so the return bus to the combiner,
// which spans the block, does not toggle in guard subchannels and gaps.
reg        ret_valid_reg;
reg [15:0] ret_i_reg;
reg [15:0] ret_q_reg;
reg [15:0] ret_power_reg;
reg        init_done_reg;
reg        cfg_complete_reg;
reg        bist_done_reg;
reg        bist_fail_reg;
reg        cfg_ack_reg;

always @(posedge clk_dsp or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
        ret_valid_reg <= 1'b0;
        ret_i_reg <= 16'd0;
        ret_q_reg <= 16'd0;
        ret_power_reg <= 16'd0;
        init_done_reg <= 1'b0;
        cfg_complete_reg <= 1'b0;
        bist_done_reg <= 1'b0;
        bist_fail_reg <= 1'b0;
        cfg_ack_reg <= 1'b0;
    end else begin
        ret_valid_reg <= eq_out_valid;
        ret_i_reg <= eq_out_valid ? eq_out_i : 16'd0;
        ret_q_reg <= eq_out_valid ? eq_out_q : 16'd0;
        ret_power_reg <= eq_out_valid ? eq_out_power : 16'd0;
        init_done_reg <= engine_init_done;
        cfg_complete_reg <= sink_complete;
        bist_done_reg <= mbist_done;
        bist_fail_reg <= mbist_fail;
        cfg_ack_reg <= sink_ack;
    end
end

assign ret_valid = ret_valid_reg;
assign ret_i = ret_i_reg;
assign ret_q = ret_q_reg;
assign ret_power = ret_power_reg;
assign init_done = init_done_reg;
assign cfg_complete = cfg_complete_reg;
assign bist_done = bist_done_reg;
assign bist_fail = bist_fail_reg;
assign cfg_ack = cfg_ack_reg;

// The chains are stitched into the netlist after synthesis.
assign scan_out = 4'd0;

endmodule
