// Pipelined reciprocal R = floor((2^35 - 1) / D) of a normalized power sum.
// D is 2^17 + fraction, so R lies in [2^17, 2^18) and its top bit is always
// set. A restoring divider finds the other 17 bits, two per stage over eight
// stages and the last one in a ninth, and carries the side data alongside.
module ubc_reciprocal #(
    parameter SIDE = 54
) (
    input             clk,
    input             rst_n,
    input             in_valid,
    input  [16:0]     in_fraction,
    input  [SIDE-1:0] in_side,
    output            out_valid,
    output [17:0]     out_reciprocal,
    output [SIDE-1:0] out_side
);

    localparam STAGES = 9;

    // One restoring step: shift in a 1 from the all-ones dividend, subtract
    // the divisor and keep the difference when it is not negative.
    function [18:0] divide_step;
        input [17:0] remainder;
        input [16:0] fraction;
        reg   [18:0] difference;
        begin
            difference = {remainder, 1'b1} - {2'b01, fraction};
            if (difference[18]) begin
                divide_step = {1'b0, remainder[16:0], 1'b1};
            end else begin
                divide_step = {1'b1, difference[17:0]};
            end
        end
    endfunction

    reg [STAGES-1:0]        valid_q;
    reg [18*(STAGES-1)-1:0] remainder_q;
    reg [17*(STAGES-1)-1:0] fraction_q;
    reg [88:0]              quotient_q;
    reg [SIDE*STAGES-1:0]   side_q;

    // The first bit is always 1 and leaves 2^18 - 1 - D, which is ~fraction.
    wire [17:0] first_remainder = {1'b0, ~in_fraction};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= {STAGES{1'b0}};
        end else begin
            valid_q <= {valid_q[STAGES-2:0], in_valid};
        end
    end

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            wire [17:0]     remainder_in;
            wire [16:0]     fraction_in;
            wire [SIDE-1:0] side_in;

            if (stage == 0) begin : g_first
                assign remainder_in = first_remainder;
                assign fraction_in = in_fraction;
                assign side_in = in_side;
            end else begin : g_next
                assign remainder_in = remainder_q[18*(stage-1) +: 18];
                assign fraction_in = fraction_q[17*(stage-1) +: 17];
                assign side_in = side_q[SIDE*(stage-1) +: SIDE];
            end

            always @(posedge clk) begin
                side_q[SIDE*stage +: SIDE] <= side_in;
            end

            if (stage == 0) begin : g_top_bits
                wire [18:0] upper = divide_step(remainder_in, fraction_in);
                wire [18:0] lower = divide_step(upper[17:0], fraction_in);

                always @(posedge clk) begin
                    remainder_q[17:0] <= lower[17:0];
                    fraction_q[16:0] <= fraction_in;
                    quotient_q[1:0] <= {upper[18], lower[18]};
                end
            end else if (stage < STAGES - 1) begin : g_two_bits
                wire [18:0] upper = divide_step(remainder_in, fraction_in);
                wire [18:0] lower = divide_step(upper[17:0], fraction_in);
                wire [2*stage-1:0] quotient_in = quotient_q[(stage-1)*stage +: 2*stage];

                always @(posedge clk) begin
                    remainder_q[18*stage +: 18] <= lower[17:0];
                    fraction_q[17*stage +: 17] <= fraction_in;
                    quotient_q[stage*(stage+1) +: 2*stage+2] <= {quotient_in, upper[18], lower[18]};
                end
            end else begin : g_last_bit
                wire last = {remainder_in, 1'b1} >= {2'b01, fraction_in};

                always @(posedge clk) begin
                    quotient_q[72 +: 17] <= {quotient_q[56 +: 16], last};
                end
            end
        end
    endgenerate

    assign out_valid = valid_q[STAGES-1];
    assign out_reciprocal = {1'b1, quotient_q[72 +: 17]};
    assign out_side = side_q[SIDE*(STAGES-1) +: SIDE];

endmodule
