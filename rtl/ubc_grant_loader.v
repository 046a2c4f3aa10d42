// Grant stream loader and owner of the two grant buffers.
// Words pass the port register into a two-entry skid and are written to the
// loading buffer at one a cycle. A frame becomes ready only when grant_last
// comes on its word 256, and any other frame is dropped through its next
// grant_last and loaded again from address 0. The sequencer takes a ready
// frame for playback at a symbol start and frees it after its last slot.
module ubc_grant_loader (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              cfg_complete,
    input      [63:0]  grant_data,
    input              grant_valid,
    input              grant_last,
    output reg         grant_ready,
    input              play_take,
    input              play_release,
    output             frame_ready,
    output             ready_buffer,
    input              read_enable,
    input              read_buffer,
    input      [7:0]   read_address,
    output     [63:0]  read_data,
    input              error_clear,
    output reg         grant_error,
    output reg [15:0]  frame_count,
    input              bist_en,
    input      [1:0]   bist_cs,
    input              bist_wen,
    input              bist_ren,
    input      [7:0]   bist_addr,
    input              bist_data,
    output     [127:0] bist_dout
);

    localparam FREE    = 2'd0;
    localparam LOADING = 2'd1;
    localparam READY   = 2'd2;
    localparam PLAYING = 2'd3;

    // Port registers
    reg [63:0] port_data;
    reg        port_last;
    reg        port_valid;
    reg        port_ready;

    always @(posedge clk) begin
        port_data <= grant_data;
        port_last <= grant_last;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= grant_valid;
            port_ready <= grant_ready;
        end
    end

    wire accepted = port_valid & port_ready;

    // Buffer ownership
    reg  [1:0] state0;
    reg  [1:0] state1;
    reg  [7:0] address;
    reg        discarding;

    wire loading0 = state0 == LOADING;
    wire loading1 = state1 == LOADING;
    wire has_target = loading0 | loading1;
    wire other_free = (state0 == FREE) | (state1 == FREE);

    // Two-entry skid
    reg        head_valid;
    reg        tail_valid;
    reg [64:0] head_word;
    reg [64:0] tail_word;

    wire head_move = !head_valid | has_target;
    wire pop = head_valid & has_target;
    wire head_last = head_word[64];
    wire gated_head_clk;
    wire gated_tail_clk;

    ubc_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_move),
        .test_enable(scan_en),
        .gclk(gated_head_clk)
    );

    ubc_clock_gate u_tail_gate (
        .clk(clk),
        .enable(accepted),
        .test_enable(scan_en),
        .gclk(gated_tail_clk)
    );

    always @(posedge gated_head_clk) begin
        head_word <= tail_valid ? tail_word : {port_last, port_data};
    end

    always @(posedge gated_tail_clk) begin
        tail_word <= {port_last, port_data};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (head_move) begin
            head_valid <= tail_valid | accepted;
            tail_valid <= tail_valid & accepted;
        end else begin
            tail_valid <= tail_valid | accepted;
        end
    end

    // Frame check
    wire write_now = pop & !discarding;
    wire last_word = address == 8'd255;
    wire complete = write_now & head_last & last_word;
    wire short_frame = write_now & head_last & !last_word;
    wire long_frame = write_now & !head_last & last_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address <= 8'd0;
            discarding <= 1'b0;
        end else if (pop & discarding) begin
            discarding <= !head_last;
        end else if (long_frame) begin
            address <= 8'd0;
            discarding <= 1'b1;
        end else if (write_now) begin
            address <= head_last ? 8'd0 : address + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_error <= 1'b0;
        end else begin
            grant_error <= short_frame | long_frame | (grant_error & !error_clear);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
        end else if (complete) begin
            frame_count <= frame_count + 16'd1;
        end
    end

    // Buffer states
    wire free_next0 = (state0 == FREE) | ((state0 == PLAYING) & play_release);
    wire free_next1 = (state1 == FREE) | ((state1 == PLAYING) & play_release);
    wire claim = !(has_target & !complete) & (free_next0 | free_next1);
    wire claim0 = claim & free_next0;
    wire claim1 = claim & !free_next0;

    // Two frames can be ready when no symbol starts for a while, and the
    // older one must play first.
    reg  oldest_ready;
    wire ready0 = state0 == READY;
    wire ready1 = state1 == READY;
    wire other_ready = loading1 ? ready0 : ready1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest_ready <= 1'b0;
        end else if (complete & !(other_ready & !play_take)) begin
            oldest_ready <= loading1;
        end else if (play_take & ready0 & ready1) begin
            oldest_ready <= !oldest_ready;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state0 <= FREE;
        end else if (claim0) begin
            state0 <= LOADING;
        end else if (loading0 & complete) begin
            state0 <= READY;
        end else if (ready0 & play_take & !oldest_ready) begin
            state0 <= PLAYING;
        end else if ((state0 == PLAYING) & play_release) begin
            state0 <= FREE;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state1 <= FREE;
        end else if (claim1) begin
            state1 <= LOADING;
        end else if (loading1 & complete) begin
            state1 <= READY;
        end else if (ready1 & play_take & oldest_ready) begin
            state1 <= PLAYING;
        end else if ((state1 == PLAYING) & play_release) begin
            state1 <= FREE;
        end
    end

    assign frame_ready = ready0 | ready1;
    assign ready_buffer = oldest_ready;

    // grant_ready is a register, so a word can still arrive in the cycle after
    // it falls and the one before sits in the port register. With no free
    // buffer for the next frame we stop two words past the end of this one,
    // which the skid holds until a buffer is freed.
    wire [2:0] in_flight = {2'd0, head_valid} + {2'd0, tail_valid} + {2'd0, accepted} + {2'd0, grant_ready};
    wire [8:0] last_index = {1'b0, address} + {6'd0, in_flight};
    wire       room = has_target ? (other_free | (last_index <= 9'd257)) : (in_flight <= 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_ready <= 1'b0;
        end else begin
            grant_ready <= cfg_complete & room;
        end
    end

    // Grant buffers
    // The loader owns the buffer it is loading and playback reads the other,
    // so each macro sees one of the two ports at a time.
    reg         issued_buffer;
    reg         read_select;
    wire [63:0] dout0;
    wire [63:0] dout1;

    // Read select, aligned with the wrapper's output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_buffer <= 1'b0;
            read_select <= 1'b0;
        end else begin
            issued_buffer <= read_buffer;
            read_select <= issued_buffer;
        end
    end

    ubc_sram_256x64 u_grant0 (
        .clk(clk),
        .men(loading0 ? write_now : read_enable & !read_buffer),
        .wen(loading0),
        .ren(!loading0),
        .addr(loading0 ? address : read_address),
        .din(head_word[63:0]),
        .bm({64{1'b1}}),
        .dout(dout0),
        .bist_en(bist_en),
        .bist_cs(bist_cs[0]),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data)
    );

    ubc_sram_256x64 u_grant1 (
        .clk(clk),
        .men(loading1 ? write_now : read_enable & read_buffer),
        .wen(loading1),
        .ren(!loading1),
        .addr(loading1 ? address : read_address),
        .din(head_word[63:0]),
        .bm({64{1'b1}}),
        .dout(dout1),
        .bist_en(bist_en),
        .bist_cs(bist_cs[1]),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data)
    );

    assign read_data = read_select ? dout1 : dout0;
    assign bist_dout = {dout1, dout0};

endmodule
