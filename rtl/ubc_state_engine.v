// Leaf state fetch and write-back of one branch.
// For each subchannel the broadcast is registered at edge 3, the leaf's word
// is read from the 64x64 state SRAM at edge 4, and from edge 6 the shadow
// holds what the phase loop takes at the boundary: continue the active state,
// load a state (from the SRAM, the write-back register or the initial
// values), or guard. We use the sequencer's hazard flags only where our own
// active and write-back registers agree with them. A leaf's final state comes
// back from the phase loop into the write-back register, which takes it only
// once the one before has been written, and is written to the SRAM in a cycle
// without a read.
module ubc_state_engine (
    input         clk,
    input         rst_n,
    input         rst_pin_n,
    input         scan_en,
    input         bc_valid,
    input  [5:0]  bc_leaf,
    input         bc_guard,
    input         bc_burst,
    input         bc_from_active,
    input         bc_from_writeback,
    input         d3_first,
    input         boundary,
    input         sym_seen,
    input         cfg_complete,
    input         coef_sweep_done,
    output        fetch,
    output        fetch_guard,
    output [5:0]  fetch_leaf,
    output        nx_valid,
    output [1:0]  nx_mode,
    output [15:0] nx_phase,
    output [15:0] nx_rate,
    output [15:0] nx_gain,
    output [5:0]  nx_leaf,
    output        nx_burst,
    input         wb_valid,
    output        wb_ready,
    input  [5:0]  wb_leaf,
    input  [15:0] wb_phase,
    input  [15:0] wb_rate,
    input  [15:0] wb_gain,
    output        init_done,
    input         bist_en,
    input         bist_cs,
    input         bist_wen,
    input         bist_ren,
    input  [5:0]  bist_addr,
    input         bist_data,
    output [63:0] bist_dout
);

localparam [1:0]  MODE_CONTINUE = 2'd0;
localparam [1:0]  MODE_LOAD = 2'd1;
localparam [1:0]  MODE_GUARD = 2'd2;
localparam [15:0] UNITY_GAIN = 16'd16384;
localparam [15:0] FLAGS_WRITTEN = 16'h0001;

// Broadcast input register (edge 3)
reg       bc_reg_valid;
reg [5:0] bc_reg_leaf;
reg       bc_reg_guard;
reg       bc_reg_burst;
reg       bc_reg_from_active;
reg       bc_reg_from_writeback;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        bc_reg_valid <= 1'b0;
        bc_reg_leaf <= 6'd0;
        bc_reg_guard <= 1'b0;
        bc_reg_burst <= 1'b0;
        bc_reg_from_active <= 1'b0;
        bc_reg_from_writeback <= 1'b0;
    end else begin
        bc_reg_valid <= bc_valid;
        bc_reg_leaf <= bc_leaf;
        bc_reg_guard <= bc_guard;
        bc_reg_burst <= bc_burst;
        bc_reg_from_active <= bc_from_active;
        bc_reg_from_writeback <= bc_from_writeback;
    end
end

// Sweep of the state SRAM
reg       sweeping;
reg [5:0] sweep_address;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sweeping <= 1'b1;
        sweep_address <= 6'd0;
    end else if (sweeping) begin
        sweep_address <= sweep_address + 6'd1;
        if (sweep_address == 6'd63) begin
            sweeping <= 1'b0;
        end
    end
end

// Until both sweeps are over, the configuration is complete and a symbol has
// started, every subchannel is treated as guard. The SRAMs then stay as swept
// and the first leaf after that is loaded from them.
reg ready;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ready <= 1'b0;
    end else begin
        ready <= !sweeping && coef_sweep_done && cfg_complete && sym_seen;
    end
end

// Fetch request (cycle after edge 3)
assign fetch = bc_reg_valid || d3_first;
assign fetch_guard = !(bc_reg_valid && !bc_reg_guard && ready);
assign fetch_leaf = bc_reg_leaf;

wire read_request = fetch && !fetch_guard && !bc_reg_burst;

// Active leaf
reg        active_valid;
reg [5:0]  active_leaf;

// Write-back register and pending SRAM write
reg        writeback_valid;
reg [5:0]  writeback_leaf;
reg        write_pending;
reg [15:0] writeback_phase;
reg [15:0] writeback_rate;
reg [15:0] writeback_gain;

wire write_request = write_pending && !read_request && !sweeping;
wire capture = wb_valid && wb_ready;

assign wb_ready = !write_pending || write_request;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        writeback_valid <= 1'b0;
        writeback_leaf <= 6'd0;
        write_pending <= 1'b0;
    end else if (capture) begin
        writeback_valid <= 1'b1;
        writeback_leaf <= wb_leaf;
        write_pending <= 1'b1;
    end else if (write_request) begin
        write_pending <= 1'b0;
    end
end

wire writeback_clk;

ubc_clock_gate u_writeback_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(writeback_clk)
);

always @(posedge writeback_clk) begin
    writeback_phase <= wb_phase;
    writeback_rate <= wb_rate;
    writeback_gain <= wb_gain;
end

// State SRAM
wire        sram_men = sweeping || read_request || write_request;
wire        sram_wen = sweeping || write_request;
wire        sram_ren = read_request && !sweeping;
wire [5:0]  sram_addr = sweeping ? sweep_address : (read_request ? bc_reg_leaf : writeback_leaf);
wire [63:0] sweep_word = {16'h0000, UNITY_GAIN, 16'h0000, 16'h0000};
wire [63:0] writeback_word = {FLAGS_WRITTEN, writeback_gain, writeback_rate, writeback_phase};
wire [63:0] sram_din = sweeping ? sweep_word : writeback_word;
wire [63:0] sram_dout;

ubc_sram_64x64 u_state_sram (
    .clk(clk),
    .men(sram_men),
    .wen(sram_wen),
    .ren(sram_ren),
    .addr(sram_addr),
    .din(sram_din),
    .bm({64{1'b1}}),
    .dout(sram_dout),
    .bist_en(bist_en),
    .bist_cs(bist_cs),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
);

assign bist_dout = sram_dout;

// Fetch pipeline (edges 4 and 5)
// A write-back captured or still waiting when the SRAM is read makes the read
// data older than the write-back register, so the fetch is then served from
// the register even without the sequencer's flag. The register can take
// another leaf before the boundary, so each fetch keeps its own copy of its
// leaf's state from the read on, and takes any later capture of that leaf.
wire       forward_read = writeback_valid && (writeback_leaf == bc_reg_leaf);
wire       capture_read = capture && (wb_leaf == bc_reg_leaf);
reg       fetch1_event;
reg       fetch1_guard;
reg       fetch1_burst;
reg       fetch1_from_active;
reg       fetch1_from_writeback;
reg       fetch1_unwritten;
reg [5:0] fetch1_leaf;
reg       fetch2_event;
reg       fetch2_guard;
reg       fetch2_burst;
reg       fetch2_from_active;
reg       fetch2_from_writeback;
reg       fetch2_unwritten;
reg [5:0] fetch2_leaf;
reg        fetch1_forward;
reg        fetch2_forward;
reg [47:0] fetch1_state;
reg [47:0] fetch2_state;

wire [47:0] writeback_state = {writeback_gain, writeback_rate, writeback_phase};
wire [47:0] capture_state = {wb_gain, wb_rate, wb_phase};
wire        capture_fetch1 = capture && (wb_leaf == fetch1_leaf);
wire        capture_fetch2 = capture && (wb_leaf == fetch2_leaf);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        fetch1_forward <= 1'b0;
        fetch2_forward <= 1'b0;
    end else begin
        fetch1_forward <= forward_read || capture_read;
        fetch2_forward <= fetch1_forward || capture_fetch1;
    end
end

always @(posedge clk) begin
    fetch1_state <= capture_read ? capture_state : writeback_state;
    fetch2_state <= capture_fetch1 ? capture_state : fetch1_state;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        fetch1_event <= 1'b0;
        fetch1_guard <= 1'b1;
        fetch1_burst <= 1'b0;
        fetch1_from_active <= 1'b0;
        fetch1_from_writeback <= 1'b0;
        fetch1_unwritten <= 1'b0;
        fetch1_leaf <= 6'd0;
        fetch2_event <= 1'b0;
        fetch2_guard <= 1'b1;
        fetch2_burst <= 1'b0;
        fetch2_from_active <= 1'b0;
        fetch2_from_writeback <= 1'b0;
        fetch2_unwritten <= 1'b0;
        fetch2_leaf <= 6'd0;
    end else begin
        fetch1_event <= fetch;
        fetch1_guard <= fetch_guard;
        fetch1_burst <= bc_reg_burst;
        fetch1_from_active <= bc_reg_from_active;
        fetch1_from_writeback <= bc_reg_from_writeback;
        fetch1_unwritten <= write_pending || capture;
        fetch1_leaf <= bc_reg_leaf;
        fetch2_event <= fetch1_event;
        fetch2_guard <= fetch1_guard;
        fetch2_burst <= fetch1_burst;
        fetch2_from_active <= fetch1_from_active;
        fetch2_from_writeback <= fetch1_from_writeback;
        fetch2_unwritten <= fetch1_unwritten || capture;
        fetch2_leaf <= fetch1_leaf;
    end
end

// Own checks of the hazard flags
wire writeback_hit = writeback_valid && (writeback_leaf == fetch2_leaf);
wire use_writeback = writeback_hit && (fetch2_from_writeback || fetch2_unwritten);
wire [47:0] sram_state = sram_dout[47:0];
wire [47:0] fetched_state = capture_fetch2 ? capture_state :
                            use_writeback ? writeback_state :
                            fetch2_forward ? fetch2_state : sram_state;

// Shadow line (edges 6 to 13)
// Subchannels can be one subcarrier long, so up to eight descriptors are
// on their way from edge 6 to their boundary at edge 14. Each one moves one
// stage a cycle and is taken from the last stage.
localparam DEPTH = 8;

reg [DEPTH-1:0] shadow_due;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        shadow_due <= {DEPTH{1'b0}};
    end else begin
        shadow_due <= {shadow_due[DEPTH-2:0], fetch2_event};
    end
end

wire shadow_valid = shadow_due[DEPTH-1];

genvar stage;

generate
    for (stage = 0; stage < DEPTH; stage = stage + 1) begin : shadow_line
        reg        guard;
        reg        burst;
        reg        from_active;
        reg [5:0]  leaf;
        reg [15:0] phase;
        reg [15:0] rate;
        reg [15:0] gain;
        wire       stage_clk;

        if (stage == 0) begin : first
            ubc_clock_gate u_shadow_gate (
                .clk(clk),
                .enable(fetch2_event),
                .test_enable(scan_en),
                .gclk(stage_clk)
            );

            always @(posedge stage_clk) begin
                guard <= fetch2_guard;
                burst <= fetch2_burst;
                from_active <= fetch2_from_active;
                leaf <= fetch2_leaf;
                if (fetch2_burst) begin
                    phase <= 16'h0000;
                    rate <= 16'h0000;
                    gain <= UNITY_GAIN;
                end else begin
                    phase <= fetched_state[15:0];
                    rate <= fetched_state[31:16];
                    gain <= fetched_state[47:32];
                end
            end
        end else begin : next
            wire capture_stage = capture && !shadow_line[stage-1].burst && (wb_leaf == shadow_line[stage-1].leaf);

            ubc_clock_gate u_shadow_gate (
                .clk(clk),
                .enable(shadow_due[stage-1]),
                .test_enable(scan_en),
                .gclk(stage_clk)
            );

            always @(posedge stage_clk) begin
                guard <= shadow_line[stage-1].guard;
                burst <= shadow_line[stage-1].burst;
                from_active <= shadow_line[stage-1].from_active;
                leaf <= shadow_line[stage-1].leaf;
                if (capture_stage) begin
                    phase <= wb_phase;
                    rate <= wb_rate;
                    gain <= wb_gain;
                end else begin
                    phase <= shadow_line[stage-1].phase;
                    rate <= shadow_line[stage-1].rate;
                    gain <= shadow_line[stage-1].gain;
                end
            end
        end
    end
endgenerate

// Mode at the boundary
// The active and write-back registers are checked again here, because a
// short subchannel can reach its boundary after the fetch behind it. The
// write-back register holds the newest state of its leaf whenever that leaf
// is not active.
wire       head_guard = shadow_line[DEPTH-1].guard;
wire       head_burst = shadow_line[DEPTH-1].burst;
wire [5:0] head_leaf = shadow_line[DEPTH-1].leaf;
wire       head_active_hit = active_valid && (active_leaf == head_leaf);
wire       head_writeback_hit = writeback_valid && (writeback_leaf == head_leaf) && !head_burst;
wire       head_continue = !head_burst && shadow_line[DEPTH-1].from_active && head_active_hit;
wire [1:0] shadow_mode = head_guard ? MODE_GUARD : (head_continue ? MODE_CONTINUE : MODE_LOAD);

// Boundary (edge 14)
wire taken_continue = shadow_valid && (shadow_mode == MODE_CONTINUE);
wire taken_load = shadow_valid && (shadow_mode == MODE_LOAD);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        active_valid <= 1'b0;
        active_leaf <= 6'd0;
    end else if (boundary) begin
        active_valid <= taken_continue || taken_load;
        active_leaf <= head_leaf;
    end
end

// Ready for the combiner
reg init_done_flag;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        init_done_flag <= 1'b0;
    end else if (boundary && taken_load) begin
        init_done_flag <= 1'b1;
    end
end

// Shadow latency check: a broadcast registered at edge 3 must have its shadow
// by edge 8, which is 8 cycles after the grant read. The synchronized reset
// is unknown until the first edge after power-up, so the check also waits
// for the partition's reset pin (rst_pin_n), which nothing else reads.
reg       latency_open;
reg [2:0] latency_count;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        latency_open <= 1'b0;
        latency_count <= 3'd0;
    end else begin
        assert (rst_pin_n !== 1'b1 || latency_open !== 1'b1 || latency_count < 3'd5);
        if (bc_reg_valid) begin
            latency_open <= 1'b1;
            latency_count <= 3'd1;
        end else if (latency_open && fetch2_event) begin
            latency_open <= 1'b0;
            latency_count <= 3'd0;
        end else if (latency_open && latency_count != 3'd7) begin
            latency_count <= latency_count + 3'd1;
        end
    end
end

assign nx_valid = shadow_valid;
assign nx_mode = shadow_mode;
assign nx_leaf = head_leaf;
assign nx_burst = head_burst;
assign nx_phase = head_writeback_hit ? writeback_phase : shadow_line[DEPTH-1].phase;
assign nx_rate = head_writeback_hit ? writeback_rate : shadow_line[DEPTH-1].rate;
assign nx_gain = head_writeback_hit ? writeback_gain : shadow_line[DEPTH-1].gain;
assign init_done = init_done_flag;

endmodule
