// Reset synchronizer: asynchronous assert, release on the second edge
module ubc_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

reg [1:0] release_chain;

always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
        release_chain <= 2'b00;
    end else begin
        release_chain <= {release_chain[0], 1'b1};
    end
end

// The port reset drives the flops directly in test mode so that scan
// patterns control it.
assign rst_n_out = test_mode ? rst_n_in : release_chain[1];

endmodule
