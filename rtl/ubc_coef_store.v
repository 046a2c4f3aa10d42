// Coefficient store of one branch, two 256x48 SRAMs.
// Subchannel s of a leaf lives in macro s[0] at address {leaf, s[3:2]}, in
// the half s[1]. Each subchannel's coefficient is read at edge 4 and moves
// along a short line from edge 6 to the estimator, which takes it at edge
// 10. The estimator's update is written back into its half through the bit
// mask in a later cycle that has no read of that macro, and is forwarded to
// a read that came too early to see it. After reset both macros are swept
// to zero.
module ubc_coef_store (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         fetch,
    input         fetch_guard,
    input  [5:0]  fetch_leaf,
    input  [3:0]  d3_subch,
    output        cs_valid,
    output [11:0] cs_i,
    output [11:0] cs_q,
    output [5:0]  cs_leaf,
    output        cs_guard,
    input         wb_valid,
    input  [5:0]  wb_leaf,
    input  [3:0]  wb_subch,
    input  [11:0] wb_i,
    input  [11:0] wb_q,
    output        sweep_done,
    input         bist_en,
    input  [1:0]  bist_cs,
    input         bist_wen,
    input         bist_ren,
    input  [7:0]  bist_addr,
    input         bist_data,
    output [47:0] bist_dout_even,
    output [47:0] bist_dout_odd
);

// Sweep
reg       sweeping;
reg [7:0] sweep_address;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sweeping <= 1'b1;
        sweep_address <= 8'd0;
    end else if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
            sweeping <= 1'b0;
        end
    end
end

// Read request (cycle after edge 3)
wire       read_request = fetch && !fetch_guard && !sweeping;
wire       read_even = read_request && !d3_subch[0];
wire       read_odd = read_request && d3_subch[0];
wire [7:0] read_address = {fetch_leaf, d3_subch[3:2]};

// Pending write-back
// One waiting entry is enough. Write-backs come once per subchannel, after
// its last pilot, and a read holds a macro for one cycle per subchannel, so
// gaps in valid never bring a second write while one still waits.
reg        pending_valid;
reg        pending_odd;
reg        pending_upper;
reg [7:0]  pending_address;
reg [23:0] pending_data;

wire write_even = pending_valid && !pending_odd && !read_even && !sweeping;
wire write_odd = pending_valid && pending_odd && !read_odd && !sweeping;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pending_valid <= 1'b0;
    end else if (wb_valid) begin
        pending_valid <= 1'b1;
    end else if (write_even || write_odd) begin
        pending_valid <= 1'b0;
    end
end

wire pending_clk;

ubc_clock_gate u_pending_gate (
    .clk(clk),
    .enable(wb_valid),
    .test_enable(scan_en),
    .gclk(pending_clk)
);

always @(posedge pending_clk) begin
    pending_odd <= wb_subch[0];
    pending_upper <= wb_subch[1];
    pending_address <= {wb_leaf, wb_subch[3:2]};
    pending_data <= {wb_q, wb_i};
end

// Macro requests
wire [47:0] write_data = sweeping ? 48'd0 : {pending_data, pending_data};
wire [47:0] write_mask = sweeping ? {48{1'b1}} : (pending_upper ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}});

wire        even_men = sweeping || read_even || write_even;
wire        even_wen = sweeping || write_even;
wire [7:0]  even_addr = sweeping ? sweep_address : (read_even ? read_address : pending_address);
wire [47:0] even_dout;

wire        odd_men = sweeping || read_odd || write_odd;
wire        odd_wen = sweeping || write_odd;
wire [7:0]  odd_addr = sweeping ? sweep_address : (read_odd ? read_address : pending_address);
wire [47:0] odd_dout;

ubc_sram_256x48 u_even_sram (
    .clk(clk),
    .men(even_men),
    .wen(even_wen),
    .ren(read_even),
    .addr(even_addr),
    .din(write_data),
    .bm(write_mask),
    .dout(even_dout),
    .bist_en(bist_en),
    .bist_cs(bist_cs[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
);

ubc_sram_256x48 u_odd_sram (
    .clk(clk),
    .men(odd_men),
    .wen(odd_wen),
    .ren(read_odd),
    .addr(odd_addr),
    .din(write_data),
    .bm(write_mask),
    .dout(odd_dout),
    .bist_en(bist_en),
    .bist_cs(bist_cs[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
);

assign bist_dout_even = even_dout;
assign bist_dout_odd = odd_dout;

// Read pipeline (edges 4 and 5)
reg       read1_event;
reg       read1_guard;
reg       read1_odd;
reg       read1_upper;
reg [1:0] read1_row;
reg [5:0] read1_leaf;
reg       read2_event;
reg       read2_guard;
reg       read2_odd;
reg       read2_upper;
reg [1:0] read2_row;
reg [5:0] read2_leaf;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read1_event <= 1'b0;
        read1_guard <= 1'b1;
        read1_odd <= 1'b0;
        read1_upper <= 1'b0;
        read1_row <= 2'd0;
        read1_leaf <= 6'd0;
        read2_event <= 1'b0;
        read2_guard <= 1'b1;
        read2_odd <= 1'b0;
        read2_upper <= 1'b0;
        read2_row <= 2'd0;
        read2_leaf <= 6'd0;
    end else begin
        read1_event <= fetch;
        read1_guard <= !read_request;
        read1_odd <= d3_subch[0];
        read1_upper <= d3_subch[1];
        read1_row <= d3_subch[3:2];
        read1_leaf <= fetch_leaf;
        read2_event <= read1_event;
        read2_guard <= read1_guard;
        read2_odd <= read1_odd;
        read2_upper <= read1_upper;
        read2_row <= read1_row;
        read2_leaf <= read1_leaf;
    end
end

// Coefficient line (edges 6 to 9)
// A subchannel can be one subcarrier long, so up to four coefficients are
// on their way from edge 6 to the estimator at edge 10. Each one moves one
// stage a cycle and is taken from the last stage.
localparam DEPTH = 4;

wire [47:0] read_word = read2_odd ? odd_dout : even_dout;
wire [23:0] read_half = read2_upper ? read_word[47:24] : read_word[23:0];

reg [DEPTH-1:0] shadow_due;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        shadow_due <= {DEPTH{1'b0}};
    end else begin
        shadow_due <= {shadow_due[DEPTH-2:0], read2_event};
    end
end

wire shadow_valid = shadow_due[DEPTH-1];

genvar stage;

generate
    for (stage = 0; stage < DEPTH; stage = stage + 1) begin : shadow_line
        reg        guard;
        reg [5:0]  leaf;
        reg [3:0]  subch;
        reg [23:0] coef;
        wire       stage_clk;

        if (stage == 0) begin : first
            ubc_clock_gate u_shadow_gate (
                .clk(clk),
                .enable(read2_event),
                .test_enable(scan_en),
                .gclk(stage_clk)
            );

            always @(posedge stage_clk) begin
                guard <= read2_guard;
                leaf <= read2_leaf;
                subch <= {read2_row, read2_upper, read2_odd};
                coef <= read2_guard ? 24'd0 : read_half;
            end
        end else begin : next
            ubc_clock_gate u_shadow_gate (
                .clk(clk),
                .enable(shadow_due[stage-1]),
                .test_enable(scan_en),
                .gclk(stage_clk)
            );

            always @(posedge stage_clk) begin
                guard <= shadow_line[stage-1].guard;
                leaf <= shadow_line[stage-1].leaf;
                subch <= shadow_line[stage-1].subch;
                coef <= shadow_line[stage-1].coef;
            end
        end
    end
endgenerate

// Write-back forwarding
// A restarted symbol can read a coefficient a few cycles after the
// write-back of the same (leaf, subchannel), before or just after it reaches
// the macro. The estimator's write-back register holds the value until the
// next write-back, at least 29 cycles later, so the head of the queue takes
// it from there while the write is pending or landed after the head's read.
// write_age counts the cycles since the last write, and a write that landed
// after the read at edge 4 is at most 5 cycles old at edge 10.
reg [2:0] write_age;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_age <= 3'd7;
    end else if (write_even || write_odd) begin
        write_age <= 3'd1;
    end else if (write_age != 3'd7) begin
        write_age <= write_age + 3'd1;
    end
end

wire        head_guard = shadow_line[DEPTH-1].guard;
wire        head_match = (wb_leaf == shadow_line[DEPTH-1].leaf) && (wb_subch == shadow_line[DEPTH-1].subch);
wire        head_forward = !head_guard && head_match && (wb_valid || pending_valid || (write_age <= 3'd5));
wire [23:0] head_coef = head_forward ? {wb_q, wb_i} : shadow_line[DEPTH-1].coef;

assign cs_valid = shadow_valid;
assign cs_guard = head_guard;
assign cs_leaf = shadow_line[DEPTH-1].leaf;
assign cs_i = head_coef[11:0];
assign cs_q = head_coef[23:12];
assign sweep_done = !sweeping;

endmodule
