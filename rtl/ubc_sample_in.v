// Sample port registers, stream 0 position and the stream alignment check.
// The four FFT streams are registered at the west pins and go on to the
// branches untouched. We count the subcarriers of stream 0 so that the
// sequencer can start each grant read from the subcarrier that sits in the
// port register, and we compare the streams of the combiner mask with stream 0.
module ubc_sample_in (
    input             clk,
    input             rst_n,
    input      [47:0] fft_i,
    input      [47:0] fft_q,
    input      [3:0]  fft_valid,
    input      [3:0]  fft_sym_start,
    input      [3:1]  mask,
    input             align_clear,
    output reg [47:0] smp_i,
    output reg [47:0] smp_q,
    output reg [3:0]  smp_valid,
    output reg [3:0]  smp_sym_start,
    output            port_sym_start,
    output            port_in_symbol,
    output            port_first,
    output     [3:0]  port_subch,
    output            port_quiet,
    output reg        align_error
);

    reg  [8:0] count;
    reg        in_symbol;
    reg        started;
    reg  [6:0] quiet_count;

    // Port registers
    always @(posedge clk) begin
        smp_i <= fft_i;
        smp_q <= fft_q;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 4'd0;
            smp_sym_start <= 4'd0;
        end else begin
            smp_valid <= fft_valid;
            smp_sym_start <= fft_sym_start;
        end
    end

    // Stream 0 subcarrier in the port register
    wire       port_valid = smp_valid[0];
    wire [8:0] position = port_sym_start ? 9'd0 : count;

    assign port_sym_start = port_valid & smp_sym_start[0];
    assign port_in_symbol = port_sym_start | (port_valid & in_symbol);
    assign port_first = port_in_symbol & (position[4:0] == 5'd0);
    assign port_subch = position[8:5];
    assign port_quiet = quiet_count == 7'd64;

    // A symbol that stops for 64 cycles is over, so we end it in the cycle
    // that completes the gap, before the next valid subcarrier can count on.
    wire gap_ends_symbol = !port_valid & (quiet_count == 7'd63);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_count <= 7'd64;
        end else if (port_valid) begin
            quiet_count <= 7'd0;
        end else if (!port_quiet) begin
            quiet_count <= quiet_count + 7'd1;
        end
    end

    // Position count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 9'd0;
            in_symbol <= 1'b0;
        end else if (port_sym_start) begin
            count <= 9'd1;
            in_symbol <= 1'b1;
        end else if (port_valid & in_symbol) begin
            count <= count + 9'd1;
            in_symbol <= count != 9'd511;
        end else if (gap_ends_symbol) begin
            in_symbol <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (port_sym_start) begin
            started <= 1'b1;
        end
    end

    // Alignment check
    wire [3:1] valid_differs = smp_valid[3:1] ^ {3{port_valid}};
    wire [3:1] start_differs = (smp_valid[3:1] & smp_sym_start[3:1]) ^ {3{port_sym_start}};
    wire       misaligned = |(mask & (valid_differs | start_differs));
    wire       outside = port_valid & !port_in_symbol & started;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_error <= 1'b0;
        end else begin
            align_error <= misaligned | outside | (align_error & !align_clear);
        end
    end

endmodule
