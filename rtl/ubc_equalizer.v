// One-tap equalizer of one branch.
// The tap-13 sample is multiplied by the conjugate of H (C for the first
// group of a subchannel, the estimator's latest H for the others), derotated
// by the group's phase through a quarter-wave sine table, and scaled by the
// group's gain into the weighted symbol; |H|^2 times the gain is the channel
// power. The phase error of the derotated sample v leaves for the phase loop
// 4 cycles after the input register, and the result 9 cycles after it.
module ubc_equalizer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         eq_valid,
    input  [11:0] eq_i,
    input  [11:0] eq_q,
    input  [1:0]  eq_pos,
    input         eq_insym,
    input         eq_first,
    input  [11:0] coef_i,
    input  [11:0] coef_q,
    input  [11:0] channel_i,
    input  [11:0] channel_q,
    input  [15:0] group_phase,
    input  [15:0] group_gain,
    input         group_live,
    input  [1:0]  pilot_symbol,
    output [15:0] pilot_error,
    output        out_valid,
    output [15:0] out_i,
    output [15:0] out_q,
    output [15:0] out_power
);

// Quarter-wave table, round(4095 sin(k pi / 32)), and its steps
function [11:0] sine_point;
    input [3:0] k;
    begin
        case (k)
            4'd0: sine_point = 12'd0;
            4'd1: sine_point = 12'd401;
            4'd2: sine_point = 12'd799;
            4'd3: sine_point = 12'd1189;
            4'd4: sine_point = 12'd1567;
            4'd5: sine_point = 12'd1930;
            4'd6: sine_point = 12'd2275;
            4'd7: sine_point = 12'd2598;
            4'd8: sine_point = 12'd2896;
            4'd9: sine_point = 12'd3165;
            4'd10: sine_point = 12'd3405;
            4'd11: sine_point = 12'd3611;
            4'd12: sine_point = 12'd3783;
            4'd13: sine_point = 12'd3919;
            4'd14: sine_point = 12'd4016;
            default: sine_point = 12'd4075;
        endcase
    end
endfunction

function [8:0] sine_step;
    input [3:0] k;
    begin
        case (k)
            4'd0: sine_step = 9'd401;
            4'd1: sine_step = 9'd398;
            4'd2: sine_step = 9'd390;
            4'd3: sine_step = 9'd378;
            4'd4: sine_step = 9'd363;
            4'd5: sine_step = 9'd345;
            4'd6: sine_step = 9'd323;
            4'd7: sine_step = 9'd298;
            4'd8: sine_step = 9'd269;
            4'd9: sine_step = 9'd240;
            4'd10: sine_step = 9'd206;
            4'd11: sine_step = 9'd172;
            4'd12: sine_step = 9'd136;
            4'd13: sine_step = 9'd97;
            4'd14: sine_step = 9'd59;
            default: sine_step = 9'd20;
        endcase
    end
endfunction

// Input register (edge 14)
wire in_pilot = eq_valid & eq_insym & (eq_pos == 2'd0);

reg        e0_insym;
reg        e0_pilot;
reg signed [11:0] x_i;
reg signed [11:0] x_q;

always @(posedge clk) begin
    x_i <= eq_i;
    x_q <= eq_q;
end

// H of the group, loaded with its pilot
reg signed [11:0] h_i;
reg signed [11:0] h_q;
wire       h_clk;

ubc_clock_gate u_h_gate (
    .clk(clk),
    .enable(in_pilot),
    .test_enable(scan_en),
    .gclk(h_clk)
);

always @(posedge h_clk) begin
    h_i <= eq_first ? coef_i : channel_i;
    h_q <= eq_first ? coef_q : channel_q;
end

// Products with H, stage 1
// A square is at most 2^22, so bit 23 is always zero.
/* verilator lint_off UNUSEDSIGNAL */
wire signed [23:0] square_full_i = h_i * h_i;
wire signed [23:0] square_full_q = h_q * h_q;
/* verilator lint_on UNUSEDSIGNAL */

reg signed [23:0] prod_ii;
reg signed [23:0] prod_qq;
reg signed [23:0] prod_iq;
reg signed [23:0] prod_qi;
reg [22:0] square_i;
reg [22:0] square_q;

always @(posedge clk) begin
    prod_ii <= h_i * x_i;
    prod_qq <= h_q * x_q;
    prod_iq <= h_i * x_q;
    prod_qi <= h_q * x_i;
    square_i <= square_full_i[22:0];
    square_q <= square_full_q[22:0];
end

// Sine and cosine lookup, stage 1
// cos(a) is sin(16383 - a), and 16383 - a is the complement of a. The
// interpolation's product waits for stage 2, because a late loop update
// reaches group_phase in this stage.
wire [1:0]  quadrant = group_phase[15:14];
wire [13:0] angle = group_phase[13:0];
wire [13:0] angle_c = quadrant[0] ? angle : ~angle;
wire [13:0] angle_s = quadrant[0] ? ~angle : angle;

reg [11:0] base_c;
reg [11:0] base_s;
reg [8:0]  slope_c;
reg [8:0]  slope_s;
reg [9:0]  fraction_c;
reg [9:0]  fraction_s;
reg        negate_c;
reg        negate_s;

always @(posedge clk) begin
    base_c <= sine_point(angle_c[13:10]);
    base_s <= sine_point(angle_s[13:10]);
    slope_c <= sine_step(angle_c[13:10]);
    slope_s <= sine_step(angle_s[13:10]);
    fraction_c <= angle_c[9:0];
    fraction_s <= angle_s[9:0];
    negate_c <= quadrant[1] ^ quadrant[0];
    negate_s <= quadrant[1];
end

// Sums with H, sine and cosine, stage 2
/* verilator lint_off UNUSEDSIGNAL */
wire signed [24:0] mix_sum_i = prod_ii + prod_qq;
wire signed [24:0] mix_sum_q = prod_iq - prod_qi;
wire [23:0]        square_sum = square_i + square_q;
wire [18:0]        rise_full_c = slope_c * fraction_c;
wire [18:0]        rise_full_s = slope_s * fraction_s;
/* verilator lint_on UNUSEDSIGNAL */
wire [8:0]         rise_c = rise_full_c[18:10];
wire [8:0]         rise_s = rise_full_s[18:10];
wire signed [12:0] magnitude_c = {1'b0, base_c + {3'd0, rise_c}};
wire signed [12:0] magnitude_s = {1'b0, base_s + {3'd0, rise_s}};

reg signed [14:0] m_i;
reg signed [14:0] m_q;
reg signed [12:0] cosine;
reg signed [12:0] sine;
reg [13:0] power2;

always @(posedge clk) begin
    m_i <= mix_sum_i[24:10];
    m_q <= mix_sum_q[24:10];
    cosine <= negate_c ? -magnitude_c : magnitude_c;
    sine <= negate_s ? -magnitude_s : magnitude_s;
    power2 <= square_sum[23:10];
end

// Derotation products, stage 3
reg signed [27:0] turn_ic;
reg signed [27:0] turn_qs;
reg signed [27:0] turn_qc;
reg signed [27:0] turn_is;
reg [13:0] power3;

always @(posedge clk) begin
    turn_ic <= m_i * cosine;
    turn_qs <= m_q * sine;
    turn_qc <= m_q * cosine;
    turn_is <= m_i * sine;
    power3 <= power2;
end

// Derotated sample and phase error, stage 4
// |m| is at most 8192 and the table radius at most 4095, so |v| is at most
// 8192 and e_raw = p_i v_q - p_q v_i fits in 16 bits. The error is taken
// here, where the adders have time to spare, to keep the phase loop's own
// stage short; pilot_symbol is the phase loop's symbol of the subcarrier in
// stage 3.
/* verilator lint_off UNUSEDSIGNAL */
wire signed [28:0] turn_sum_i = turn_ic + turn_qs;
wire signed [28:0] turn_sum_q = turn_qc - turn_is;
/* verilator lint_on UNUSEDSIGNAL */
wire signed [15:0] next_v_i = {turn_sum_i[26], turn_sum_i[26:12]};
wire signed [15:0] next_v_q = {turn_sum_q[26], turn_sum_q[26:12]};
wire signed [15:0] error_q_part = pilot_symbol[0] ? -next_v_q : next_v_q;
wire signed [15:0] error_i_part = pilot_symbol[1] ? -next_v_i : next_v_i;

reg signed [14:0] v_i;
reg signed [14:0] v_q;
reg signed [15:0] error_raw;
reg [13:0] power4;

always @(posedge clk) begin
    v_i <= next_v_i[14:0];
    v_q <= next_v_q[14:0];
    error_raw <= error_q_part - error_i_part;
    power4 <= power3;
end

// Gain of the group, stages 1 to 4
// The phase loop gives the gain only while the group's pilot is in the
// input register, and after a sym_start the next pilot can follow within a
// cycle, so each stage takes the gain when the pilot passes it.
reg        s1_live;
reg        s1_pilot;
reg        s2_live;
reg        s2_pilot;
reg        s3_live;
reg        s3_pilot;
reg        s4_live;
reg [15:0] gain1;
reg [15:0] gain2;
reg [15:0] gain3;
reg [15:0] gain;
wire       gain1_clk;
wire       gain2_clk;
wire       gain3_clk;
wire       gain_clk;

ubc_clock_gate u_gain1_gate (
    .clk(clk),
    .enable(e0_pilot),
    .test_enable(scan_en),
    .gclk(gain1_clk)
);

ubc_clock_gate u_gain2_gate (
    .clk(clk),
    .enable(s1_pilot),
    .test_enable(scan_en),
    .gclk(gain2_clk)
);

ubc_clock_gate u_gain3_gate (
    .clk(clk),
    .enable(s2_pilot),
    .test_enable(scan_en),
    .gclk(gain3_clk)
);

ubc_clock_gate u_gain_gate (
    .clk(clk),
    .enable(s3_pilot),
    .test_enable(scan_en),
    .gclk(gain_clk)
);

always @(posedge gain1_clk) begin
    gain1 <= group_gain;
end

always @(posedge gain2_clk) begin
    gain2 <= gain1;
end

always @(posedge gain3_clk) begin
    gain3 <= gain2;
end

always @(posedge gain_clk) begin
    gain <= gain3;
end

// Gain products, stage 5
wire signed [16:0] gain_signed = {1'b0, gain};
/* verilator lint_off UNUSEDSIGNAL */
wire signed [31:0] weighted_full_i = v_i * gain_signed;
wire signed [31:0] weighted_full_q = v_q * gain_signed;
wire [29:0]        power_full = power4 * gain;
/* verilator lint_on UNUSEDSIGNAL */

reg signed [17:0] weighted_i;
reg signed [17:0] weighted_q;
reg [15:0] power5;
reg        s5_live;

always @(posedge clk) begin
    weighted_i <= weighted_full_i[31:14];
    weighted_q <= weighted_full_q[31:14];
    power5 <= power_full[29:14];
end

// Saturation, stage 6
wire [15:0] limit_i = (weighted_i > 18'sd32767) ? 16'h7FFF :
                      (weighted_i < -18'sd32768) ? 16'h8000 : weighted_i[15:0];
wire [15:0] limit_q = (weighted_q > 18'sd32767) ? 16'h7FFF :
                      (weighted_q < -18'sd32768) ? 16'h8000 : weighted_q[15:0];

// Result and its delay to the branch latency, stages 6 to 9
reg [15:0] result_i [6:9];
reg [15:0] result_q [6:9];
reg [15:0] result_power [6:9];
reg [9:6]  result_live;
integer    stage;

always @(posedge clk) begin
    result_i[6] <= limit_i;
    result_q[6] <= limit_q;
    result_power[6] <= power5;
    for (stage = 7; stage <= 9; stage = stage + 1) begin
        result_i[stage] <= result_i[stage-1];
        result_q[stage] <= result_q[stage-1];
        result_power[stage] <= result_power[stage-1];
    end
end

// Flags
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        e0_insym <= 1'b0;
        e0_pilot <= 1'b0;
        s1_live <= 1'b0;
        s1_pilot <= 1'b0;
        s2_live <= 1'b0;
        s2_pilot <= 1'b0;
        s3_live <= 1'b0;
        s3_pilot <= 1'b0;
        s4_live <= 1'b0;
        s5_live <= 1'b0;
        result_live <= 4'd0;
    end else begin
        e0_insym <= eq_valid & eq_insym;
        e0_pilot <= in_pilot;
        s1_live <= e0_insym & group_live;
        s1_pilot <= e0_pilot;
        s2_live <= s1_live;
        s2_pilot <= s1_pilot;
        s3_live <= s2_live;
        s3_pilot <= s2_pilot;
        s4_live <= s3_live;
        s5_live <= s4_live;
        result_live <= {result_live[8:6], s5_live};
    end
end

assign pilot_error = error_raw;
assign out_valid = result_live[9];
assign out_i = result_i[9];
assign out_q = result_q[9];
assign out_power = result_power[9];

endmodule
