// March C- memory BIST for the SRAMs of one level.
// The memories are tested one after another through the multiplexer in each
// SRAM wrapper, one operation per cycle: w0 up, r0 w1 up, r1 w0 up, r0 w1
// down, r1 w0 down, r0 down. Read data comes back from the wrapper's capture
// register two cycles after the request and is compared over the memory's own
// width. Done and fail hold until run falls, which returns us to idle.
module ubc_mbist #(
    parameter MEMS = 3,
    parameter WIDTH = 64,
    parameter [9*MEMS-1:0] DEPTHS = {9'd64, 9'd256, 9'd256},
    parameter [7*MEMS-1:0] WIDTHS = {7'd64, 7'd48, 7'd48}
) (
    input                   clk,
    input                   rst_n,
    input                   run,
    output                  done,
    output                  fail,
    output                  bist_en,
    output [MEMS-1:0]       bist_cs,
    output                  bist_wen,
    output                  bist_ren,
    output [7:0]            bist_addr,
    output                  bist_data,
    input  [MEMS*WIDTH-1:0] bist_dout
);

localparam [1:0] IDLE = 2'd0;
localparam [1:0] TEST = 2'd1;
localparam [1:0] FLUSH = 2'd2;
localparam [1:0] FINISHED = 2'd3;

reg [1:0]      state;
reg [MEMS-1:0] memory_select;
reg [2:0]      element;
reg            second_operation;
reg [7:0]      address;
reg            fail_flag;

// Operation decode
wire testing = (state == TEST);
wire single_operation = (element == 3'd0) || (element == 3'd5);
wire read_operation = testing && !(element == 3'd0) && (element == 3'd5 || !second_operation);
wire write_operation = testing && !read_operation;
wire write_value = (element == 3'd1) || (element == 3'd3);
wire read_value = (element == 3'd2) || (element == 3'd4);
wire data_value = read_operation ? read_value : write_value;
wire word_finished = single_operation || second_operation;
wire counting_down = (element >= 3'd3);
wire last_memory = memory_select[MEMS-1];

// Last address of the memory under test
// A depth of 256 has zero low bits, so the 8-bit difference wraps to 255.
reg [7:0] last_address;
integer   k;

always @* begin
    last_address = 8'd0;
    for (k = 0; k < MEMS; k = k + 1) begin
        if (memory_select[k]) begin
            last_address = last_address | (DEPTHS[9*k +: 8] - 8'd1);
        end
    end
end

wire end_address = counting_down ? (address == 8'd0) : (address == last_address);

// Read check pipeline, aligned with the wrapper's capture register
reg [1:0]      check_read;
reg [1:0]      check_value;
reg [MEMS-1:0] check_select_first;
reg [MEMS-1:0] check_select;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        check_read <= 2'b00;
        check_value <= 2'b00;
        check_select_first <= {MEMS{1'b0}};
        check_select <= {MEMS{1'b0}};
    end else begin
        check_read <= {check_read[0], read_operation};
        check_value <= {check_value[0], data_value};
        check_select_first <= memory_select;
        check_select <= check_select_first;
    end
end

// Compare over each memory's width
wire [MEMS-1:0] memory_error;

genvar m;
genvar j;
generate
    for (m = 0; m < MEMS; m = m + 1) begin : g_memory
        wire [WIDTH-1:0] difference = bist_dout[m*WIDTH +: WIDTH] ^ {WIDTH{check_value[1]}};
        wire [WIDTH-1:0] used;
        for (j = 0; j < WIDTH; j = j + 1) begin : g_bit
            assign used[j] = (j < WIDTHS[7*m +: 7]);
        end
        assign memory_error[m] = |(difference & used);
    end
endgenerate

wire read_error = check_read[1] && |(memory_error & check_select);

// Sequence
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        memory_select <= {MEMS{1'b0}};
        element <= 3'd0;
        second_operation <= 1'b0;
        address <= 8'd0;
        fail_flag <= 1'b0;
    end else if (!run) begin
        state <= IDLE;
        memory_select <= {MEMS{1'b0}};
        element <= 3'd0;
        second_operation <= 1'b0;
        address <= 8'd0;
        fail_flag <= 1'b0;
    end else begin
        if (read_error) begin
            fail_flag <= 1'b1;
        end

        case (state)
            IDLE: begin
                state <= TEST;
                memory_select <= {{(MEMS-1){1'b0}}, 1'b1};
                element <= 3'd0;
                second_operation <= 1'b0;
                address <= 8'd0;
                fail_flag <= 1'b0;
            end

            TEST: begin
                if (!word_finished) begin
                    second_operation <= 1'b1;
                end else begin
                    second_operation <= 1'b0;
                    if (!end_address) begin
                        if (counting_down) begin
                            address <= address - 8'd1;
                        end else begin
                            address <= address + 8'd1;
                        end
                    end else if (element == 3'd2) begin
                        element <= 3'd3;
                        address <= last_address;
                    end else if (element == 3'd5) begin
                        element <= 3'd0;
                        address <= 8'd0;
                        if (last_memory) begin
                            state <= FLUSH;
                        end else begin
                            memory_select <= memory_select << 1;
                        end
                    end else begin
                        element <= element + 3'd1;
                        address <= counting_down ? last_address : 8'd0;
                    end
                end
            end

            // Wait for the last reads to be compared
            FLUSH: begin
                if (check_read == 2'b00) begin
                    state <= FINISHED;
                end
            end

            FINISHED: begin
                state <= FINISHED;
            end

            default: begin
                state <= IDLE;
            end
        endcase
    end
end

// Registered, since done crosses to clk_ring and a state decode could glitch
reg done_flag;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        done_flag <= 1'b0;
    end else begin
        done_flag <= (state == FINISHED);
    end
end

assign done = done_flag;
assign fail = fail_flag;
assign bist_en = (state != IDLE);
assign bist_cs = testing ? memory_select : {MEMS{1'b0}};
assign bist_wen = write_operation;
assign bist_ren = read_operation;
assign bist_addr = address;
assign bist_data = data_value;

endmodule
