// Top of the block: four branch partitions, the grant map and sequencer, the
// combiner, and the ring, TAP and pair control around them. Samples enter at
// the port registers and reach every branch one cycle later. The results come
// back to the combiner one cycle after the branch output registers, through
// the clamps of branches 2 and 3, which sit on the switched supply.
module ubc_top (
    input         clk_dsp,
    input         clk_ring,
    input         rst_dsp_n,
    input         rst_ring_n,
    input  [11:0] fft0_i,
    input  [11:0] fft0_q,
    input         fft0_valid,
    input         fft0_sym_start,
    input  [11:0] fft1_i,
    input  [11:0] fft1_q,
    input         fft1_valid,
    input         fft1_sym_start,
    input  [11:0] fft2_i,
    input  [11:0] fft2_q,
    input         fft2_valid,
    input         fft2_sym_start,
    input  [11:0] fft3_i,
    input  [11:0] fft3_q,
    input         fft3_valid,
    input         fft3_sym_start,
    input  [63:0] grant_data,
    input         grant_valid,
    input         grant_last,
    output        grant_ready,
    output [13:0] out_i,
    output [13:0] out_q,
    output [5:0]  out_leaf,
    output [3:0]  out_subch,
    output        out_sym_start,
    output        out_valid,
    input         out_ready,
    input  [7:0]  ring_in_data,
    input         ring_in_valid,
    output [7:0]  ring_out_data,
    output        ring_out_valid,
    output        ring_pair_off,
    input         tap_tms,
    input         tap_tdi,
    output        tap_tdo,
    input         test_mode,
    input         scan_en,
    // The top's own chains (bits 19:16) are stitched after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [19:0] scan_out
);

    // Resets
    wire rst_dsp_sync_n;
    wire rst_ring_sync_n;

    ubc_reset_sync u_dsp_reset (
        .clk(clk_dsp),
        .rst_n_in(rst_dsp_n),
        .test_mode(test_mode),
        .rst_n_out(rst_dsp_sync_n)
    );

    ubc_reset_sync u_ring_reset (
        .clk(clk_ring),
        .rst_n_in(rst_ring_n),
        .test_mode(test_mode),
        .rst_n_out(rst_ring_sync_n)
    );

    // The stations' status mirrors restart with the clk_dsp side only
    wire rst_status_sync_n;

    ubc_reset_sync u_status_reset (
        .clk(clk_ring),
        .rst_n_in(rst_dsp_n),
        .test_mode(test_mode),
        .rst_n_out(rst_status_sync_n)
    );

    // Top configuration copy and status
    // Only some bits of the three registers carry fields.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [47:0] cfg_regs;
    wire [2:0]  cfg_loaded;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        cfg_complete;
    wire        top_cfg_req;
    wire [1:0]  top_cfg_addr;
    wire [15:0] top_cfg_data;
    wire        top_cfg_ack;
    wire        status_req;
    wire        status_ack;
    wire [42:0] status_data;
    wire [42:0] status;

    wire        pair_on = cfg_regs[0];
    wire [15:0] power_floor = cfg_regs[31:16];
    wire        flag_write = cfg_loaded[2];
    wire        underrun_clear = flag_write & cfg_regs[33];
    wire        align_clear = flag_write & cfg_regs[34];
    wire        drop_clear = flag_write & cfg_regs[35];
    wire        grant_error_clear = flag_write & cfg_regs[36];
    wire        start_bound_clear = flag_write & cfg_regs[43];

    ubc_cfg_sink #(
        .REGS(3),
        .DEFAULTS(48'h0000_0001_0000),
        .SNAPSHOT(1),
        .STATUS_WIDTH(43)
    ) u_cfg_sink (
        .clk(clk_dsp),
        .rst_n(rst_dsp_sync_n),
        .scan_en(scan_en),
        .cfg_req(top_cfg_req),
        .cfg_addr(top_cfg_addr),
        .cfg_data(top_cfg_data),
        .cfg_ack(top_cfg_ack),
        .regs(cfg_regs),
        .complete(cfg_complete),
        .loaded(cfg_loaded),
        .st_req(status_req),
        .st_ack(status_ack),
        .status_in(status),
        .st_data(status_data)
    );

    // Sample ports
    wire [3:0]  combine_mask;
    wire [47:0] smp_i;
    wire [47:0] smp_q;
    wire [3:0]  smp_valid;
    wire [3:0]  smp_sym_start;
    wire        port_sym_start;
    wire        port_in_symbol;
    wire        port_first;
    wire [3:0]  port_subch;
    wire        port_quiet;
    wire        align_error;

    ubc_sample_in u_sample_in (
        .clk(clk_dsp),
        .rst_n(rst_dsp_sync_n),
        .fft_i({fft3_i, fft2_i, fft1_i, fft0_i}),
        .fft_q({fft3_q, fft2_q, fft1_q, fft0_q}),
        .fft_valid({fft3_valid, fft2_valid, fft1_valid, fft0_valid}),
        .fft_sym_start({fft3_sym_start, fft2_sym_start, fft1_sym_start, fft0_sym_start}),
        .mask(combine_mask[3:1]),
        .align_clear(align_clear),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .smp_valid(smp_valid),
        .smp_sym_start(smp_sym_start),
        .port_sym_start(port_sym_start),
        .port_in_symbol(port_in_symbol),
        .port_first(port_first),
        .port_subch(port_subch),
        .port_quiet(port_quiet),
        .align_error(align_error)
    );

    // Grant map and memory BIST
    wire         bist_run;
    wire         bist_run_dsp;
    wire         top_bist_done;
    wire         top_bist_fail;
    wire         bist_en;
    wire [1:0]   bist_cs;
    wire         bist_wen;
    wire         bist_ren;
    wire [7:0]   bist_addr;
    wire         bist_data;
    wire [127:0] bist_dout;
    wire         frame_ready;
    wire         ready_buffer;
    wire         play_take;
    wire         play_release;
    wire         read_enable;
    wire         read_buffer;
    wire [7:0]   read_address;
    wire [63:0]  read_data;
    wire         grant_error;
    wire [15:0]  frame_count;

    ubc_sync u_bist_sync (
        .clk(clk_dsp),
        .rst_n(rst_dsp_sync_n),
        .d(bist_run),
        .q(bist_run_dsp)
    );

    ubc_mbist #(
        .MEMS(2),
        .WIDTH(64),
        .DEPTHS({9'd256, 9'd256}),
        .WIDTHS({7'd64, 7'd64})
    ) u_mbist (
        .clk(clk_dsp),
        .rst_n(rst_dsp_sync_n),
        .run(bist_run_dsp),
        .done(top_bist_done),
        .fail(top_bist_fail),
        .bist_en(bist_en),
        .bist_cs(bist_cs),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_dout(bist_dout)
    );

    ubc_grant_loader u_grant_loader (
        .clk(clk_dsp),
        .rst_n(rst_dsp_sync_n),
        .scan_en(scan_en),
        .cfg_complete(cfg_complete),
        .grant_data(grant_data),
        .grant_valid(grant_valid),
        .grant_last(grant_last),
        .grant_ready(grant_ready),
        .play_take(play_take),
        .play_release(play_release),
        .frame_ready(frame_ready),
        .ready_buffer(ready_buffer),
        .read_enable(read_enable),
        .read_buffer(read_buffer),
        .read_address(read_address),
        .read_data(read_data),
        .error_clear(grant_error_clear),
        .grant_error(grant_error),
        .frame_count(frame_count),
        .bist_en(bist_en),
        .bist_cs(bist_cs),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_dout(bist_dout)
    );

    // Burst sequencer
    wire       bc_valid;
    wire [5:0] bc_leaf;
    wire       bc_guard;
    wire       bc_burst;
    wire       bc_from_active;
    wire       bc_from_writeback;
    wire       tag_sym_start;
    wire       tag_send;
    wire [3:0] tag_subch;
    wire [5:0] tag_leaf;
    wire       underrun;
    wire       playing;

    ubc_burst_seq u_burst_seq (
        .clk(clk_dsp),
        .rst_n(rst_dsp_sync_n),
        .port_sym_start(port_sym_start),
        .port_in_symbol(port_in_symbol),
        .port_first(port_first),
        .port_subch(port_subch),
        .frame_ready(frame_ready),
        .ready_buffer(ready_buffer),
        .play_take(play_take),
        .play_release(play_release),
        .read_enable(read_enable),
        .read_buffer(read_buffer),
        .read_address(read_address),
        .read_data(read_data),
        .bc_valid(bc_valid),
        .bc_leaf(bc_leaf),
        .bc_guard(bc_guard),
        .bc_burst(bc_burst),
        .bc_from_active(bc_from_active),
        .bc_from_writeback(bc_from_writeback),
        .tag_sym_start(tag_sym_start),
        .tag_send(tag_send),
        .tag_subch(tag_subch),
        .tag_leaf(tag_leaf),
        .underrun_clear(underrun_clear),
        .underrun(underrun),
        .playing(playing)
    );

    // Pair control
    wire       pair_iso;
    wire       pair_rst;
    wire       pair_off;
    wire [3:0] mask_req;
    wire [3:0] init_done;

    ubc_pair_ctrl u_pair_ctrl (
        .clk(clk_dsp),
        .rst_n(rst_dsp_sync_n),
        .test_mode(test_mode),
        .pair_on(pair_on),
        .cfg_complete(cfg_complete),
        .init_done(init_done),
        .mask(combine_mask[3:2]),
        .mask_req(mask_req),
        .pair_iso(pair_iso),
        .pair_rst(pair_rst),
        .pair_off(pair_off)
    );

    // Branches
    // The partitions synchronize their own reset. The pair's is also held
    // by pair_rst, which pair control already forces off in test_mode.
    wire        pair_rst_n = rst_dsp_n & !pair_rst;
    wire [3:0]  branch_cfg_req;
    wire [3:0]  branch_cfg_addr;
    wire [63:0] branch_cfg_data;
    wire [63:0] branch_ret_i;
    wire [63:0] branch_ret_q;
    wire [63:0] branch_ret_power;
    wire [3:0]  branch_ret_valid;
    wire [3:0]  branch_cfg_ack;
    wire [3:0]  branch_init_done;
    wire [3:0]  branch_cfg_complete;
    wire [3:0]  branch_bist_done;
    wire [3:0]  branch_bist_fail;
    wire [15:0] branch_scan_out;

    ubc_branch u_branch0 (
        .clk_dsp(clk_dsp),
        .rst_n(rst_dsp_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(branch_scan_out[3:0]),
        .smp_i(smp_i[11:0]),
        .smp_q(smp_q[11:0]),
        .smp_valid(smp_valid[0]),
        .smp_sym_start(smp_sym_start[0]),
        .bc_valid(bc_valid),
        .bc_leaf(bc_leaf),
        .bc_guard(bc_guard),
        .bc_burst(bc_burst),
        .bc_from_active(bc_from_active),
        .bc_from_writeback(bc_from_writeback),
        .cfg_req(branch_cfg_req[0]),
        .cfg_addr(branch_cfg_addr[0]),
        .cfg_data(branch_cfg_data[15:0]),
        .cfg_ack(branch_cfg_ack[0]),
        .ret_i(branch_ret_i[15:0]),
        .ret_q(branch_ret_q[15:0]),
        .ret_power(branch_ret_power[15:0]),
        .ret_valid(branch_ret_valid[0]),
        .init_done(branch_init_done[0]),
        .cfg_complete(branch_cfg_complete[0]),
        .bist_run(bist_run),
        .bist_done(branch_bist_done[0]),
        .bist_fail(branch_bist_fail[0])
    );

    ubc_branch u_branch1 (
        .clk_dsp(clk_dsp),
        .rst_n(rst_dsp_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(branch_scan_out[7:4]),
        .smp_i(smp_i[23:12]),
        .smp_q(smp_q[23:12]),
        .smp_valid(smp_valid[1]),
        .smp_sym_start(smp_sym_start[1]),
        .bc_valid(bc_valid),
        .bc_leaf(bc_leaf),
        .bc_guard(bc_guard),
        .bc_burst(bc_burst),
        .bc_from_active(bc_from_active),
        .bc_from_writeback(bc_from_writeback),
        .cfg_req(branch_cfg_req[1]),
        .cfg_addr(branch_cfg_addr[1]),
        .cfg_data(branch_cfg_data[31:16]),
        .cfg_ack(branch_cfg_ack[1]),
        .ret_i(branch_ret_i[31:16]),
        .ret_q(branch_ret_q[31:16]),
        .ret_power(branch_ret_power[31:16]),
        .ret_valid(branch_ret_valid[1]),
        .init_done(branch_init_done[1]),
        .cfg_complete(branch_cfg_complete[1]),
        .bist_run(bist_run),
        .bist_done(branch_bist_done[1]),
        .bist_fail(branch_bist_fail[1])
    );

    ubc_branch u_branch2 (
        .clk_dsp(clk_dsp),
        .rst_n(pair_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(branch_scan_out[11:8]),
        .smp_i(smp_i[35:24]),
        .smp_q(smp_q[35:24]),
        .smp_valid(smp_valid[2]),
        .smp_sym_start(smp_sym_start[2]),
        .bc_valid(bc_valid),
        .bc_leaf(bc_leaf),
        .bc_guard(bc_guard),
        .bc_burst(bc_burst),
        .bc_from_active(bc_from_active),
        .bc_from_writeback(bc_from_writeback),
        .cfg_req(branch_cfg_req[2]),
        .cfg_addr(branch_cfg_addr[2]),
        .cfg_data(branch_cfg_data[47:32]),
        .cfg_ack(branch_cfg_ack[2]),
        .ret_i(branch_ret_i[47:32]),
        .ret_q(branch_ret_q[47:32]),
        .ret_power(branch_ret_power[47:32]),
        .ret_valid(branch_ret_valid[2]),
        .init_done(branch_init_done[2]),
        .cfg_complete(branch_cfg_complete[2]),
        .bist_run(bist_run),
        .bist_done(branch_bist_done[2]),
        .bist_fail(branch_bist_fail[2])
    );

    ubc_branch u_branch3 (
        .clk_dsp(clk_dsp),
        .rst_n(pair_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(branch_scan_out[15:12]),
        .smp_i(smp_i[47:36]),
        .smp_q(smp_q[47:36]),
        .smp_valid(smp_valid[3]),
        .smp_sym_start(smp_sym_start[3]),
        .bc_valid(bc_valid),
        .bc_leaf(bc_leaf),
        .bc_guard(bc_guard),
        .bc_burst(bc_burst),
        .bc_from_active(bc_from_active),
        .bc_from_writeback(bc_from_writeback),
        .cfg_req(branch_cfg_req[3]),
        .cfg_addr(branch_cfg_addr[3]),
        .cfg_data(branch_cfg_data[63:48]),
        .cfg_ack(branch_cfg_ack[3]),
        .ret_i(branch_ret_i[63:48]),
        .ret_q(branch_ret_q[63:48]),
        .ret_power(branch_ret_power[63:48]),
        .ret_valid(branch_ret_valid[3]),
        .init_done(branch_init_done[3]),
        .cfg_complete(branch_cfg_complete[3]),
        .bist_run(bist_run),
        .bist_done(branch_bist_done[3]),
        .bist_fail(branch_bist_fail[3])
    );

    // Pair clamps
    wire [63:0] ret_i;
    wire [63:0] ret_q;
    wire [63:0] ret_power;
    wire [3:0]  ret_valid;
    wire [3:0]  cfg_ack;
    wire [3:0]  cfg_complete_seen;
    wire [3:0]  bist_done;
    wire [3:0]  bist_fail;
    wire [15:0] partition_scan_out;

    assign ret_i[31:0] = branch_ret_i[31:0];
    assign ret_q[31:0] = branch_ret_q[31:0];
    assign ret_power[31:0] = branch_ret_power[31:0];
    assign ret_valid[1:0] = branch_ret_valid[1:0];
    assign cfg_ack[1:0] = branch_cfg_ack[1:0];
    assign init_done[1:0] = branch_init_done[1:0];
    assign cfg_complete_seen[1:0] = branch_cfg_complete[1:0];
    assign bist_done[1:0] = branch_bist_done[1:0];
    assign bist_fail[1:0] = branch_bist_fail[1:0];
    assign partition_scan_out[7:0] = branch_scan_out[7:0];

    ubc_clamp #(
        .WIDTH(58)
    ) u_clamp2 (
        .iso(pair_iso),
        .data_in({branch_scan_out[11:8],
                  branch_bist_fail[2],
                  branch_bist_done[2],
                  branch_cfg_complete[2],
                  branch_init_done[2],
                  branch_cfg_ack[2],
                  branch_ret_valid[2],
                  branch_ret_power[47:32],
                  branch_ret_q[47:32],
                  branch_ret_i[47:32]}),
        .data_out({partition_scan_out[11:8],
                   bist_fail[2],
                   bist_done[2],
                   cfg_complete_seen[2],
                   init_done[2],
                   cfg_ack[2],
                   ret_valid[2],
                   ret_power[47:32],
                   ret_q[47:32],
                   ret_i[47:32]})
    );

    ubc_clamp #(
        .WIDTH(58)
    ) u_clamp3 (
        .iso(pair_iso),
        .data_in({branch_scan_out[15:12],
                  branch_bist_fail[3],
                  branch_bist_done[3],
                  branch_cfg_complete[3],
                  branch_init_done[3],
                  branch_cfg_ack[3],
                  branch_ret_valid[3],
                  branch_ret_power[63:48],
                  branch_ret_q[63:48],
                  branch_ret_i[63:48]}),
        .data_out({partition_scan_out[15:12],
                   bist_fail[3],
                   bist_done[3],
                   cfg_complete_seen[3],
                   init_done[3],
                   cfg_ack[3],
                   ret_valid[3],
                   ret_power[63:48],
                   ret_q[63:48],
                   ret_i[63:48]})
    );

    assign scan_out = {4'd0, partition_scan_out};

    // Combiner
    wire drop;
    wire [15:0] drop_count;

    ubc_combiner u_combiner (
        .clk(clk_dsp),
        .rst_n(rst_dsp_sync_n),
        .scan_en(scan_en),
        .cfg_complete(cfg_complete),
        .power_floor(power_floor),
        .mask_req(mask_req),
        .mask(combine_mask),
        .port_quiet(port_quiet),
        .tag_sym_start(tag_sym_start),
        .tag_send(tag_send),
        .tag_subch(tag_subch),
        .tag_leaf(tag_leaf),
        .ret_i(ret_i),
        .ret_q(ret_q),
        .ret_power(ret_power),
        .ret_valid(ret_valid),
        .out_i(out_i),
        .out_q(out_q),
        .out_leaf(out_leaf),
        .out_subch(out_subch),
        .out_sym_start(out_sym_start),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .drop_clear(drop_clear),
        .drop(drop),
        .drop_count(drop_count)
    );

    // Start bound of the sample stream: STATUS bit 11, FLAG_CLEAR bit 11
    wire start_bound;

    ubc_start_monitor #(
        .WINDOW(12),
        .LIMIT(4)
    ) u_start_monitor (
        .clk(clk_dsp),
        .rst_n(rst_dsp_sync_n),
        .start(port_first),
        .clear(start_bound_clear),
        .flag(start_bound)
    );

    assign status = {start_bound, frame_count, drop_count, playing, combine_mask, pair_off, grant_error, drop, align_error, underrun};

    // Ring, top station first
    wire [7:0] ring4_data;
    wire       ring4_valid;
    wire [7:0] ring0_data;
    wire       ring0_valid;
    wire [7:0] ring1_data;
    wire       ring1_valid;
    wire [7:0] ring2_data;
    wire       ring2_valid;

    // The branch stations hold their top-only outputs low.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] branch_status_req;
    wire [3:0] branch_pair_off;
    /* verilator lint_on UNUSEDSIGNAL */

    ubc_ring_node #(
        .STATION(4),
        .REGS(3),
        .DEFAULTS(48'h0000_0001_0000),
        .WRITE_ONLY(3'b100),
        .TOP(1),
        .STATUS_WIDTH(43)
    ) u_ring4 (
        .clk(clk_ring),
        .rst_n(rst_ring_sync_n),
        .status_rst_n(rst_status_sync_n),
        .scan_en(scan_en),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring4_data),
        .ring_out_valid(ring4_valid),
        .cfg_req(top_cfg_req),
        .cfg_addr(top_cfg_addr),
        .cfg_data(top_cfg_data),
        .cfg_ack(top_cfg_ack),
        .cfg_complete(cfg_complete),
        .branch_status(3'd0),
        .st_req(status_req),
        .st_ack(status_ack),
        .st_data(status_data),
        .pair_off(pair_off),
        .ring_pair_off(ring_pair_off)
    );

    ubc_ring_node #(
        .STATION(0)
    ) u_ring0 (
        .clk(clk_ring),
        .rst_n(rst_ring_sync_n),
        .status_rst_n(rst_status_sync_n),
        .scan_en(scan_en),
        .ring_in_data(ring4_data),
        .ring_in_valid(ring4_valid),
        .ring_out_data(ring0_data),
        .ring_out_valid(ring0_valid),
        .cfg_req(branch_cfg_req[0]),
        .cfg_addr(branch_cfg_addr[0]),
        .cfg_data(branch_cfg_data[15:0]),
        .cfg_ack(cfg_ack[0]),
        .cfg_complete(cfg_complete_seen[0]),
        .branch_status({bist_fail[0], bist_done[0], init_done[0]}),
        .st_req(branch_status_req[0]),
        .st_ack(1'b0),
        .st_data(42'd0),
        .pair_off(1'b0),
        .ring_pair_off(branch_pair_off[0])
    );

    ubc_ring_node #(
        .STATION(1)
    ) u_ring1 (
        .clk(clk_ring),
        .rst_n(rst_ring_sync_n),
        .status_rst_n(rst_status_sync_n),
        .scan_en(scan_en),
        .ring_in_data(ring0_data),
        .ring_in_valid(ring0_valid),
        .ring_out_data(ring1_data),
        .ring_out_valid(ring1_valid),
        .cfg_req(branch_cfg_req[1]),
        .cfg_addr(branch_cfg_addr[1]),
        .cfg_data(branch_cfg_data[31:16]),
        .cfg_ack(cfg_ack[1]),
        .cfg_complete(cfg_complete_seen[1]),
        .branch_status({bist_fail[1], bist_done[1], init_done[1]}),
        .st_req(branch_status_req[1]),
        .st_ack(1'b0),
        .st_data(42'd0),
        .pair_off(1'b0),
        .ring_pair_off(branch_pair_off[1])
    );

    ubc_ring_node #(
        .STATION(2)
    ) u_ring2 (
        .clk(clk_ring),
        .rst_n(rst_ring_sync_n),
        .status_rst_n(rst_status_sync_n),
        .scan_en(scan_en),
        .ring_in_data(ring1_data),
        .ring_in_valid(ring1_valid),
        .ring_out_data(ring2_data),
        .ring_out_valid(ring2_valid),
        .cfg_req(branch_cfg_req[2]),
        .cfg_addr(branch_cfg_addr[2]),
        .cfg_data(branch_cfg_data[47:32]),
        .cfg_ack(cfg_ack[2]),
        .cfg_complete(cfg_complete_seen[2]),
        .branch_status({bist_fail[2], bist_done[2], init_done[2]}),
        .st_req(branch_status_req[2]),
        .st_ack(1'b0),
        .st_data(42'd0),
        .pair_off(1'b0),
        .ring_pair_off(branch_pair_off[2])
    );

    ubc_ring_node #(
        .STATION(3)
    ) u_ring3 (
        .clk(clk_ring),
        .rst_n(rst_ring_sync_n),
        .status_rst_n(rst_status_sync_n),
        .scan_en(scan_en),
        .ring_in_data(ring2_data),
        .ring_in_valid(ring2_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .cfg_req(branch_cfg_req[3]),
        .cfg_addr(branch_cfg_addr[3]),
        .cfg_data(branch_cfg_data[63:48]),
        .cfg_ack(cfg_ack[3]),
        .cfg_complete(cfg_complete_seen[3]),
        .branch_status({bist_fail[3], bist_done[3], init_done[3]}),
        .st_req(branch_status_req[3]),
        .st_ack(1'b0),
        .st_data(42'd0),
        .pair_off(1'b0),
        .ring_pair_off(branch_pair_off[3])
    );

    // Test access port
    ubc_tap u_tap (
        .clk(clk_ring),
        .rst_n(rst_ring_sync_n),
        .scan_en(scan_en),
        .tap_tms(tap_tms),
        .tap_tdi(tap_tdi),
        .tap_tdo(tap_tdo),
        .bist_run(bist_run),
        .bist_status({bist_fail[3], bist_done[3], bist_fail[2], bist_done[2],
                      bist_fail[1], bist_done[1], bist_fail[0], bist_done[0],
                      top_bist_fail, top_bist_done})
    );

endmodule
