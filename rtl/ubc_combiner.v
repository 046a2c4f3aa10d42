// Maximal-ratio combiner, output FIFO and the skid stage at the north pins.
// The returns of the branches in the mask are summed, the sum of powers is
// normalized and inverted, and the weighted sum is scaled by that reciprocal
// and rounded to 14 bits. Results queue in a 16-entry FIFO that drops the
// newest subcarrier when full. The FIFO side follows the pins through a
// registered copy of out_ready, and only the skid stage uses out_ready itself.
module ubc_combiner (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             cfg_complete,
    input      [15:0] power_floor,
    input      [3:0]  mask_req,
    output reg [3:0]  mask,
    input             port_quiet,
    input             tag_sym_start,
    input             tag_send,
    input      [3:0]  tag_subch,
    input      [5:0]  tag_leaf,
    input      [63:0] ret_i,
    input      [63:0] ret_q,
    input      [63:0] ret_power,
    input      [3:0]  ret_valid,
    output     [13:0] out_i,
    output     [13:0] out_q,
    output     [5:0]  out_leaf,
    output     [3:0]  out_subch,
    output            out_sym_start,
    output            out_valid,
    input             out_ready,
    input             drop_clear,
    output reg        drop,
    output reg [15:0] drop_count
);

    // No valid subcarrier has entered the port for 64 cycles. The branch and
    // combiner pipelines are shorter than that, so they are empty too.
    wire idle = port_quiet;

    // Input register, edge 25
    reg [63:0] in_i;
    reg [63:0] in_q;
    reg [63:0] in_power;
    reg [3:0]  in_valid;
    reg        in_sym;
    reg        in_send;
    reg [3:0]  in_subch;
    reg [5:0]  in_leaf;

    always @(posedge clk) begin
        in_i <= ret_i;
        in_q <= ret_q;
        in_power <= ret_power;
        in_subch <= tag_subch;
        in_leaf <= tag_leaf;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 4'd0;
            in_sym <= 1'b0;
            in_send <= 1'b0;
        end else begin
            in_valid <= ret_valid;
            in_sym <= tag_sym_start;
            in_send <= tag_send & cfg_complete;
        end
    end

    // Effective mask
    // It changes together with the input register, so the subcarrier that
    // starts a symbol is the first one combined with the new mask.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask <= 4'd0;
        end else if (tag_sym_start | idle) begin
            mask <= mask_req;
        end
    end

    // Branch sums
    wire [3:0]  used = mask & in_valid;
    wire [71:0] term_i;
    wire [71:0] term_q;
    wire [71:0] term_power;

    genvar branch;
    generate
        for (branch = 0; branch < 4; branch = branch + 1) begin : g_term
            assign term_i[18*branch +: 18] = used[branch] ? {{2{in_i[16*branch+15]}}, in_i[16*branch +: 16]} : 18'd0;
            assign term_q[18*branch +: 18] = used[branch] ? {{2{in_q[16*branch+15]}}, in_q[16*branch +: 16]} : 18'd0;
            assign term_power[18*branch +: 18] = used[branch] ? {2'd0, in_power[16*branch +: 16]} : 18'd0;
        end
    endgenerate

    reg [17:0] sum_i;
    reg [17:0] sum_q;
    reg [17:0] sum_power;
    reg        sum_sym;
    reg        sum_send;
    reg [3:0]  sum_subch;
    reg [5:0]  sum_leaf;

    always @(posedge clk) begin
        sum_i <= term_i[17:0] + term_i[35:18] + term_i[53:36] + term_i[71:54];
        sum_q <= term_q[17:0] + term_q[35:18] + term_q[53:36] + term_q[71:54];
        sum_power <= term_power[17:0] + term_power[35:18] + term_power[53:36] + term_power[71:54];
        sum_subch <= in_subch;
        sum_leaf <= in_leaf;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_sym <= 1'b0;
            sum_send <= 1'b0;
        end else begin
            sum_sym <= in_sym;
            sum_send <= in_send;
        end
    end

    // Normalization
    reg [4:0] leading;
    integer   bit_index;

    always @(*) begin
        leading = 5'd0;
        for (bit_index = 1; bit_index < 18; bit_index = bit_index + 1) begin
            if (sum_power[bit_index]) begin
                leading = bit_index[4:0];
            end
        end
    end

    wire [16:0] fraction = sum_power[16:0] << (5'd17 - leading);
    wire        below_floor = (sum_power == 18'd0) | (sum_power < {2'd0, power_floor});

    reg [16:0] norm_fraction;
    reg [4:0]  norm_exponent;
    reg        norm_zero;
    reg [17:0] norm_i;
    reg [17:0] norm_q;
    reg        norm_sym;
    reg        norm_send;
    reg [3:0]  norm_subch;
    reg [5:0]  norm_leaf;

    always @(posedge clk) begin
        norm_fraction <= fraction;
        norm_exponent <= leading;
        norm_zero <= below_floor;
        norm_i <= sum_i;
        norm_q <= sum_q;
        norm_subch <= sum_subch;
        norm_leaf <= sum_leaf;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_sym <= 1'b0;
            norm_send <= 1'b0;
        end else begin
            norm_sym <= sum_sym;
            norm_send <= sum_send;
        end
    end

    // Reciprocal
    localparam SIDE = 54;

    wire            recip_valid;
    wire [17:0]     reciprocal;
    wire [SIDE-1:0] recip_side;

    ubc_reciprocal #(
        .SIDE(SIDE)
    ) u_reciprocal (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(norm_sym | norm_send),
        .in_fraction(norm_fraction),
        .in_side({norm_sym, norm_send, norm_zero, norm_exponent, norm_subch, norm_leaf, norm_q, norm_i}),
        .out_valid(recip_valid),
        .out_reciprocal(reciprocal),
        .out_side(recip_side)
    );

    wire [17:0] recip_i = recip_side[17:0];
    wire [17:0] recip_q = recip_side[35:18];
    wire [5:0]  recip_leaf = recip_side[41:36];
    wire [3:0]  recip_subch = recip_side[45:42];
    wire [4:0]  recip_exponent = recip_side[50:46];
    wire        recip_zero = recip_side[51];
    wire        recip_send = recip_valid & recip_side[52];
    wire        recip_sym = recip_valid & recip_side[53];

    // Partial products
    // The 18 x 18 product is split at bit 9 of R, so each stage holds one
    // 18 x 10 multiplier and the partial products are added in the next.
    reg signed [26:0] part_i_high;
    reg signed [26:0] part_i_low;
    reg signed [26:0] part_q_high;
    reg signed [26:0] part_q_low;
    reg [4:0]         part_exponent;
    reg               part_zero;
    reg               part_sym;
    reg               part_send;
    reg [3:0]         part_subch;
    reg [5:0]         part_leaf;

    wire signed [9:0] recip_high = {1'b0, reciprocal[17:9]};
    wire signed [9:0] recip_low = {1'b0, reciprocal[8:0]};

    always @(posedge clk) begin
        part_i_high <= $signed(recip_i) * recip_high;
        part_i_low <= $signed(recip_i) * recip_low;
        part_q_high <= $signed(recip_q) * recip_high;
        part_q_low <= $signed(recip_q) * recip_low;
        part_exponent <= recip_exponent;
        part_zero <= recip_zero;
        part_subch <= recip_subch;
        part_leaf <= recip_leaf;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_sym <= 1'b0;
            part_send <= 1'b0;
        end else begin
            part_sym <= recip_sym;
            part_send <= recip_send;
        end
    end

    // Product and rounding constant
    reg [36:0]        product_i;
    reg [36:0]        product_q;
    reg [4:0]         product_exponent;
    reg               product_zero;
    reg               product_sym;
    reg               product_send;
    reg [3:0]         product_subch;
    reg [5:0]         product_leaf;

    wire [36:0] round_bit = 37'd64 << part_exponent;

    always @(posedge clk) begin
        product_i <= {part_i_high[26], part_i_high, 9'd0} + {{10{part_i_low[26]}}, part_i_low} + round_bit;
        product_q <= {part_q_high[26], part_q_high, 9'd0} + {{10{part_q_low[26]}}, part_q_low} + round_bit;
        product_exponent <= part_exponent;
        product_zero <= part_zero;
        product_subch <= part_subch;
        product_leaf <= part_leaf;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_sym <= 1'b0;
            product_send <= 1'b0;
        end else begin
            product_sym <= part_sym;
            product_send <= part_send;
        end
    end

    // Shift and saturation
    wire [5:0]         shift = {1'b0, product_exponent} + 6'd7;
    wire signed [36:0] scaled_i = $signed(product_i) >>> shift;
    wire signed [36:0] scaled_q = $signed(product_q) >>> shift;
    wire [13:0]        result_i = product_zero ? 14'd0 : saturate(scaled_i);
    wire [13:0]        result_q = product_zero ? 14'd0 : saturate(scaled_q);

    function [13:0] saturate;
        input [36:0] value;
        begin
            if (!value[36] & (|value[35:13])) begin
                saturate = 14'h1FFF;
            end else if (value[36] & !(&value[35:13])) begin
                saturate = 14'h2000;
            end else begin
                saturate = value[13:0];
            end
        end
    endfunction

    // FIFO write, drop and symbol marker
    // A symbol start that is not written moves on to the next subcarrier of
    // that symbol that is, so a guard or dropped subcarrier 0 keeps it.
    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;
    reg  [4:0] fifo_count;
    reg        pending;
    wire       pop;

    wire full = fifo_count == 5'd16;
    wire push = product_send & (!full | pop);
    wire dropped = product_send & full & !pop;
    wire marker = product_sym | pending;
    wire [38:0] write_word = {marker, product_subch, product_leaf, result_q, result_i};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= !push & marker;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop <= 1'b0;
            drop_count <= 16'd0;
        end else begin
            drop <= dropped | (drop & !drop_clear);
            if (dropped & (drop_count != 16'hFFFF)) begin
                drop_count <= drop_count + 16'd1;
            end
        end
    end

    // FIFO
    wire [39*16-1:0] slot_words;

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            wire       slot_clk;
            reg [38:0] word;

            ubc_clock_gate u_gate (
                .clk(clk),
                .enable(push & (write_pointer == slot)),
                .test_enable(scan_en),
                .gclk(slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= write_word;
            end

            assign slot_words[39*slot +: 39] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            fifo_count <= 5'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            fifo_count <= fifo_count + {4'd0, push} - {4'd0, pop};
        end
    end

    // Skid occupancy seen from the FIFO
    // The FIFO side may not use out_ready in the same cycle, so it rebuilds
    // the skid's count from last cycle's count, pop and registered ready.
    reg  [1:0] skid_seen;
    reg        pop_seen;
    reg        ready_seen;

    wire       taken_seen = (skid_seen != 2'd0) & ready_seen;
    wire [1:0] skid_now = skid_seen - {1'b0, taken_seen} + {1'b0, pop_seen};

    assign pop = (fifo_count != 5'd0) & (skid_now != 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_seen <= 2'd0;
            pop_seen <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            skid_seen <= skid_now;
            pop_seen <= pop;
            ready_seen <= out_ready;
        end
    end

    // Skid stage at the pins
    wire [38:0] head_word = slot_words[39*read_pointer +: 39];
    reg         main_valid;
    reg         spare_valid;
    reg  [38:0] main_word;
    reg  [38:0] spare_word;
    wire        advance = !main_valid | out_ready;
    wire        main_clk;
    wire        spare_clk;

    ubc_clock_gate u_main_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(scan_en),
        .gclk(main_clk)
    );

    ubc_clock_gate u_spare_gate (
        .clk(clk),
        .enable(pop),
        .test_enable(scan_en),
        .gclk(spare_clk)
    );

    always @(posedge main_clk) begin
        main_word <= spare_valid ? spare_word : head_word;
    end

    always @(posedge spare_clk) begin
        spare_word <= head_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (advance) begin
            main_valid <= spare_valid | pop;
            spare_valid <= spare_valid & pop;
        end else begin
            spare_valid <= spare_valid | pop;
        end
    end

    assign out_i = main_word[13:0];
    assign out_q = main_word[27:14];
    assign out_leaf = main_word[33:28];
    assign out_subch = main_word[37:34];
    // The skid registers have no reset, so the marker is held low
    // without a word to keep it known after reset.
    assign out_sym_start = main_valid & main_word[38];
    assign out_valid = main_valid;

endmodule
