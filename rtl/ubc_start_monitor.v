// Start-bound monitor. The sample stream may start at most LIMIT subchannels
// in any WINDOW consecutive clk_dsp cycles. A start is stream 0's
// position-0 event at the sample input (a symbol start, or position 0 of a
// subchannel after a full one), counted whether or not a frame plays. The
// flag is set in the cycle of a start that is the (LIMIT+1)th within WINDOW
// cycles, that is, when the history of the last WINDOW-1 cycles already
// holds LIMIT starts. It is sticky: a clear in the cycle of a set leaves it
// set. The reset clears the flag and the history.

module ubc_start_monitor #(
    parameter WINDOW = 12,
    parameter LIMIT = 4
) (
    input      clk,
    input      rst_n,
    input      start,
    input      clear,
    output reg flag
);

    // starts of the last WINDOW-1 cycles, the latest in bit 0
    reg [WINDOW-2:0] history;
    reg [4:0] count;
    integer k;

    always @* begin
        count = 5'd0;
        for (k = 0; k < WINDOW - 1; k = k + 1)
            count = count + {4'd0, history[k]};
    end

    wire over = start & (count >= LIMIT[4:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= {(WINDOW-1){1'b0}};
            flag <= 1'b0;
        end else begin
            history <= {history[WINDOW-3:0], start};
            flag <= over | (flag & !clear);
        end
    end

endmodule
