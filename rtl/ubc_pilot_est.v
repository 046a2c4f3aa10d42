// Pilot channel estimator of one branch.
// Every pilot of the tap-7 stream gives a raw channel estimate, which is
// summed over the last SMOOTH_TAPS pilots of the same subchannel (pilot 0
// standing in for those before it), scaled by 1/SMOOTH_TAPS and averaged with
// the stored coefficient C into H. H reaches channel_i/channel_q 7 cycles
// after its pilot was at tap 7, when the equalizer wants H of the previous
// group, and H of pilot 7 goes back to the coefficient store as the new C.
module ubc_pilot_est #(
    // 2 to 6
    parameter SMOOTH_TAPS = 4
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         est_valid,
    input  [11:0] est_i,
    input  [11:0] est_q,
    input  [4:0]  est_pos,
    input  [3:0]  est_subch,
    input         est_insym,
    input         est_first,
    input         cs_valid,
    input  [11:0] cs_i,
    input  [11:0] cs_q,
    input  [5:0]  cs_leaf,
    input         cs_guard,
    output [11:0] coef_i,
    output [11:0] coef_q,
    output [11:0] channel_i,
    output [11:0] channel_q,
    output        wb_valid,
    output [5:0]  wb_leaf,
    output [3:0]  wb_subch,
    output [11:0] wb_i,
    output [11:0] wb_q
);

// Round(2^15 / SMOOTH_TAPS)
localparam [15:0] RECIPROCAL = (SMOOTH_TAPS == 2) ? 16'd16384 :
                               (SMOOTH_TAPS == 3) ? 16'd10923 :
                               (SMOOTH_TAPS == 4) ? 16'd8192 :
                               (SMOOTH_TAPS == 5) ? 16'd6554 : 16'd5461;

integer tap;

// Pilot decode at tap 7
wire       est_pilot = est_valid & est_insym & (est_pos[1:0] == 2'd0);
wire       est_last = est_pilot & (est_pos[4:2] == 3'd7);
// 3j is -j modulo 4
wire [1:0] est_symbol = est_subch[1:0] - est_pos[3:2];

// Raw estimate, stage 1
wire signed [12:0] sample_i = {est_i[11], est_i};
wire signed [12:0] sample_q = {est_q[11], est_q};
wire signed [12:0] turn_i_by_pi = est_symbol[0] ? -sample_i : sample_i;
wire signed [12:0] turn_q_by_pi = est_symbol[0] ? -sample_q : sample_q;
wire signed [12:0] turn_i_by_pq = est_symbol[1] ? -sample_i : sample_i;
wire signed [12:0] turn_q_by_pq = est_symbol[1] ? -sample_q : sample_q;
/* verilator lint_off UNUSEDSIGNAL */
wire signed [13:0] raw_sum_i = turn_i_by_pi + turn_q_by_pq;
wire signed [13:0] raw_sum_q = turn_q_by_pi - turn_i_by_pq;
/* verilator lint_on UNUSEDSIGNAL */
wire signed [12:0] raw_half_i = raw_sum_i[13:1];
wire signed [12:0] raw_half_q = raw_sum_q[13:1];
wire               raw_over_i = (raw_half_i == 13'sd2048);
wire               raw_over_q = (raw_half_q == 13'sd2048);

reg        s1_pilot;
reg        s1_first;
reg        s1_last;
reg [3:0]  s1_subch;
reg signed [11:0] raw_i;
reg signed [11:0] raw_q;
wire       raw_clk;

ubc_clock_gate u_raw_gate (
    .clk(clk),
    .enable(est_pilot),
    .test_enable(scan_en),
    .gclk(raw_clk)
);

// Only both samples at -2048, turned positive, reach +2048 after the
// shift, so that one value is clamped to 2047.
always @(posedge raw_clk) begin
    raw_i <= raw_over_i ? 12'sd2047 : raw_half_i[11:0];
    raw_q <= raw_over_q ? 12'sd2047 : raw_half_q[11:0];
end

// Smoothing sum, stage 2
reg signed [11:0] history_i [1:SMOOTH_TAPS-1];
reg signed [11:0] history_q [1:SMOOTH_TAPS-1];
reg signed [14:0] window_i;
reg signed [14:0] window_q;
reg signed [11:0] older_i;
reg signed [11:0] older_q;

always @(*) begin
    window_i = {{3{raw_i[11]}}, raw_i};
    window_q = {{3{raw_q[11]}}, raw_q};
    for (tap = 1; tap < SMOOTH_TAPS; tap = tap + 1) begin
        older_i = s1_first ? raw_i : history_i[tap];
        older_q = s1_first ? raw_q : history_q[tap];
        window_i = window_i + {{3{older_i[11]}}, older_i};
        window_q = window_q + {{3{older_q[11]}}, older_q};
    end
end

reg        s2_pilot;
reg        s2_first;
reg        s2_last;
reg [3:0]  s2_subch;
reg signed [14:0] sum_i;
reg signed [14:0] sum_q;
wire       sum_clk;

ubc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(s1_pilot),
    .test_enable(scan_en),
    .gclk(sum_clk)
);

always @(posedge sum_clk) begin
    sum_i <= window_i;
    sum_q <= window_q;
    history_i[1] <= raw_i;
    history_q[1] <= raw_q;
    for (tap = 2; tap < SMOOTH_TAPS; tap = tap + 1) begin
        history_i[tap] <= s1_first ? raw_i : history_i[tap-1];
        history_q[tap] <= s1_first ? raw_q : history_q[tap-1];
    end
end

// Scaling, stage 3
wire signed [15:0] reciprocal = RECIPROCAL;
/* verilator lint_off UNUSEDSIGNAL */
wire signed [30:0] scaled_full_i = sum_i * reciprocal;
wire signed [30:0] scaled_full_q = sum_q * reciprocal;
/* verilator lint_on UNUSEDSIGNAL */

reg        s3_pilot;
reg        s3_last;
reg signed [15:0] scaled_i;
reg signed [15:0] scaled_q;
wire       scaled_clk;

ubc_clock_gate u_scaled_gate (
    .clk(clk),
    .enable(s2_pilot),
    .test_enable(scan_en),
    .gclk(scaled_clk)
);

always @(posedge scaled_clk) begin
    scaled_i <= scaled_full_i[30:15];
    scaled_q <= scaled_full_q[30:15];
end

// Coefficient of the subchannel
// Taken when pilot 0 moves into stage 3, so that a pilot still in stage 3 of
// the subchannel before keeps its own C even when a sym_start cuts that
// subchannel short.
reg signed [11:0] coef_reg_i;
reg signed [11:0] coef_reg_q;
wire [11:0] start_i;
wire [11:0] start_q;
reg [5:0]  coef_leaf;
reg [3:0]  coef_subch;
reg        coef_guard;
wire       coef_clk;

ubc_clock_gate u_coef_gate (
    .clk(clk),
    .enable(s2_first),
    .test_enable(scan_en),
    .gclk(coef_clk)
);

always @(posedge coef_clk) begin
    coef_reg_i <= start_i;
    coef_reg_q <= start_q;
    coef_leaf <= cs_leaf;
    coef_subch <= s2_subch;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        coef_guard <= 1'b1;
    end else if (s2_first) begin
        coef_guard <= cs_guard | ~cs_valid;
    end
end

// Coefficient for the equalizer's first group
// Pilot 0 reaches the equalizer 4 cycles after coef_reg took its C, and the
// next subchannel can start one cycle later, so C moves along its own line
// of four stages beside pilot 0.
reg        s3_first;
reg        s4_first;
reg        s5_first;
reg        s6_first;
reg [23:0] first_coef_3;
reg [23:0] first_coef_4;
reg [23:0] first_coef_5;
reg [23:0] first_coef_6;
wire       first_3_clk;
wire       first_4_clk;
wire       first_5_clk;
wire       first_6_clk;

ubc_clock_gate u_first_3_gate (
    .clk(clk),
    .enable(s2_first),
    .test_enable(scan_en),
    .gclk(first_3_clk)
);

ubc_clock_gate u_first_4_gate (
    .clk(clk),
    .enable(s3_first),
    .test_enable(scan_en),
    .gclk(first_4_clk)
);

ubc_clock_gate u_first_5_gate (
    .clk(clk),
    .enable(s4_first),
    .test_enable(scan_en),
    .gclk(first_5_clk)
);

ubc_clock_gate u_first_6_gate (
    .clk(clk),
    .enable(s5_first),
    .test_enable(scan_en),
    .gclk(first_6_clk)
);

always @(posedge first_3_clk) begin
    first_coef_3 <= {start_q, start_i};
end

always @(posedge first_4_clk) begin
    first_coef_4 <= first_coef_3;
end

always @(posedge first_5_clk) begin
    first_coef_5 <= first_coef_4;
end

always @(posedge first_6_clk) begin
    first_coef_6 <= first_coef_5;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        s3_first <= 1'b0;
        s4_first <= 1'b0;
        s5_first <= 1'b0;
        s6_first <= 1'b0;
    end else begin
        s3_first <= s2_first;
        s4_first <= s3_first;
        s5_first <= s4_first;
        s6_first <= s5_first;
    end
end

wire [23:0] first_head = first_coef_6;

// Channel estimate, stage 4
wire signed [11:0] smooth_i = (scaled_i > 16'sd2047) ? 12'sd2047 :
                              (scaled_i < -16'sd2048) ? -12'sd2048 : scaled_i[11:0];
wire signed [11:0] smooth_q = (scaled_q > 16'sd2047) ? 12'sd2047 :
                              (scaled_q < -16'sd2048) ? -12'sd2048 : scaled_q[11:0];
/* verilator lint_off UNUSEDSIGNAL */
wire signed [12:0] blend_i = coef_reg_i + smooth_i;
wire signed [12:0] blend_q = coef_reg_q + smooth_q;
/* verilator lint_on UNUSEDSIGNAL */
wire       writeback = s3_last & ~coef_guard;

// A subchannel cut right after pilot 28 and restarted on the same (leaf,
// subchannel) takes its C in the cycle that H7 is formed, before the
// coefficient store can see it, so H7 is passed on here.
wire       writeback_now = writeback & ~cs_guard & (coef_leaf == cs_leaf) & (coef_subch == s2_subch);

assign start_i = writeback_now ? blend_i[12:1] : cs_i;
assign start_q = writeback_now ? blend_q[12:1] : cs_q;

reg        s4_pilot;
reg        s5_pilot;
reg        s6_pilot;
reg signed [11:0] estimate_i;
reg signed [11:0] estimate_q;
wire       estimate_clk;

ubc_clock_gate u_estimate_gate (
    .clk(clk),
    .enable(s3_pilot),
    .test_enable(scan_en),
    .gclk(estimate_clk)
);

always @(posedge estimate_clk) begin
    estimate_i <= blend_i[12:1];
    estimate_q <= blend_q[12:1];
end

// Write-back of H7, held until the next one
reg        wb_pulse;
reg [5:0]  wb_reg_leaf;
reg [3:0]  wb_reg_subch;
reg [11:0] wb_reg_i;
reg [11:0] wb_reg_q;
wire       wb_clk;

ubc_clock_gate u_wb_gate (
    .clk(clk),
    .enable(writeback),
    .test_enable(scan_en),
    .gclk(wb_clk)
);

always @(posedge wb_clk) begin
    wb_reg_leaf <= coef_leaf;
    wb_reg_subch <= coef_subch;
    wb_reg_i <= blend_i[12:1];
    wb_reg_q <= blend_q[12:1];
end

// Estimate seen by the equalizer, 7 cycles after tap 7
reg [11:0] channel_reg_i;
reg [11:0] channel_reg_q;
wire       channel_clk;

ubc_clock_gate u_channel_gate (
    .clk(clk),
    .enable(s6_pilot),
    .test_enable(scan_en),
    .gclk(channel_clk)
);

always @(posedge channel_clk) begin
    channel_reg_i <= estimate_i;
    channel_reg_q <= estimate_q;
end

// Pilot flags
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        s1_pilot <= 1'b0;
        s1_first <= 1'b0;
        s1_last <= 1'b0;
        s2_pilot <= 1'b0;
        s2_first <= 1'b0;
        s2_last <= 1'b0;
        s3_pilot <= 1'b0;
        s3_last <= 1'b0;
        s4_pilot <= 1'b0;
        s5_pilot <= 1'b0;
        s6_pilot <= 1'b0;
        wb_pulse <= 1'b0;
    end else begin
        s1_pilot <= est_pilot;
        s1_first <= est_first;
        s1_last <= est_last;
        s2_pilot <= s1_pilot;
        s2_first <= s1_first;
        s2_last <= s1_last;
        s3_pilot <= s2_pilot;
        s3_last <= s2_last;
        s4_pilot <= s3_pilot;
        s5_pilot <= s4_pilot;
        s6_pilot <= s5_pilot;
        wb_pulse <= writeback;
    end
end

always @(posedge clk) begin
    s1_subch <= est_subch;
    s2_subch <= s1_subch;
end

assign coef_i = first_head[11:0];
assign coef_q = first_head[23:12];
assign channel_i = channel_reg_i;
assign channel_q = channel_reg_q;
assign wb_valid = wb_pulse;
assign wb_leaf = wb_reg_leaf;
assign wb_subch = wb_reg_subch;
assign wb_i = wb_reg_i;
assign wb_q = wb_reg_q;

endmodule
