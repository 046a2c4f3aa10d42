// Sample input of a branch.
// The input register takes the sample stream at edge 0 and the subcarrier
// counter gives each valid subcarrier its position and subchannel, or marks
// it as outside a symbol, as after an idle gap of 64 cycles. A 13-stage
// shift register then delays the stream by a fixed number of cycles,
// whatever valid does, so that tap 3 meets the broadcast of its subchannel
// and tap 13 feeds the equalizer.
module ubc_branch_in (
    input         clk,
    input         rst_n,
    input  [11:0] smp_i,
    input  [11:0] smp_q,
    input         smp_valid,
    input         smp_sym_start,
    output        d3_first,
    output [3:0]  d3_subch,
    output        est_valid,
    output [11:0] est_i,
    output [11:0] est_q,
    output [4:0]  est_pos,
    output [3:0]  est_subch,
    output        est_insym,
    output        est_first,
    output        eq_valid,
    output [11:0] eq_i,
    output [11:0] eq_q,
    output [4:0]  eq_pos,
    output [3:0]  eq_subch,
    output        eq_insym,
    output        eq_first,
    output        sym_seen
);

localparam STAGES = 13;

// Input register (edge 0)
reg        in_valid;
reg        in_sym_start;
reg [11:0] in_i;
reg [11:0] in_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        in_valid <= 1'b0;
        in_sym_start <= 1'b0;
    end else begin
        in_valid <= smp_valid;
        in_sym_start <= smp_sym_start;
    end
end

always @(posedge clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
end

// Idle gap
// A symbol that stops for 64 cycles is over, as in the top's sample input,
// so subcarriers that resume without sym_start fall outside any symbol.
reg [6:0] quiet_count;

wire quiet = quiet_count == 7'd64;
wire gap_ends_symbol = !in_valid && (quiet_count == 7'd63);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        quiet_count <= 7'd64;
    end else if (in_valid) begin
        quiet_count <= 7'd0;
    end else if (!quiet) begin
        quiet_count <= quiet_count + 7'd1;
    end
end

// Subcarrier counter
reg [8:0] next_index;
reg       in_symbol;
reg       sym_seen_flag;

wire       start = in_valid && in_sym_start;
wire [8:0] index = start ? 9'd0 : next_index;
wire       within_symbol = start || in_symbol;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        next_index <= 9'd0;
        in_symbol <= 1'b0;
        sym_seen_flag <= 1'b0;
    end else if (in_valid) begin
        next_index <= index + 9'd1;
        in_symbol <= within_symbol && (index != 9'd511);
        if (start) begin
            sym_seen_flag <= 1'b1;
        end
    end else if (gap_ends_symbol) begin
        in_symbol <= 1'b0;
    end
end

// Delay line, stages 1 to 13
reg [STAGES:1] line_valid;
reg [STAGES:1] line_insym;
reg [32:0]     line_data [1:STAGES];
integer        stage;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        line_valid <= {STAGES{1'b0}};
        line_insym <= {STAGES{1'b0}};
    end else begin
        line_valid <= {line_valid[STAGES-1:1], in_valid};
        line_insym <= {line_insym[STAGES-1:1], in_valid && within_symbol};
    end
end

always @(posedge clk) begin
    line_data[1] <= {index, in_q, in_i};
    for (stage = 2; stage <= STAGES; stage = stage + 1) begin
        line_data[stage] <= line_data[stage-1];
    end
end

// Taps, fields {subch, pos, q, i}
assign d3_first = line_valid[3] && line_insym[3] && (line_data[3][28:24] == 5'd0);
assign d3_subch = line_data[3][32:29];

assign est_valid = line_valid[7];
assign est_insym = line_insym[7];
assign est_i = line_data[7][11:0];
assign est_q = line_data[7][23:12];
assign est_pos = line_data[7][28:24];
assign est_subch = line_data[7][32:29];
assign est_first = est_valid && est_insym && (est_pos == 5'd0);

assign eq_valid = line_valid[13];
assign eq_insym = line_insym[13];
assign eq_i = line_data[13][11:0];
assign eq_q = line_data[13][23:12];
assign eq_pos = line_data[13][28:24];
assign eq_subch = line_data[13][32:29];
assign eq_first = eq_valid && eq_insym && (eq_pos == 5'd0);

assign sym_seen = sym_seen_flag;

endmodule
