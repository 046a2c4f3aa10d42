// One station of the configuration ring on clk_ring. Every byte passes
// through one register; a frame that carries this station's number is
// acknowledged, a read replaces its data bytes and a write takes them.
// Each writable register has a dirty bit, and dirty registers are sent one
// at a time to the clk_dsp copy by a four-phase handshake, with full reloads
// repeated for as long as the copy reports itself incomplete.

module ubc_ring_node #(
  parameter STATION = 0,
  parameter REGS = 2,
  parameter [16*REGS-1:0] DEFAULTS = {16'h7FF0, 16'h6462},
  parameter [REGS-1:0] WRITE_ONLY = {REGS{1'b0}},
  parameter TOP = 0,
  parameter ADDR_WIDTH = (REGS > 2) ? 2 : 1,
  parameter STATUS_WIDTH = 42
) (
  input                       clk,
  input                       rst_n,
  input                       status_rst_n,
  input                       scan_en,
  input      [7:0]            ring_in_data,
  input                       ring_in_valid,
  output reg [7:0]            ring_out_data,
  output reg                  ring_out_valid,
  output reg                  cfg_req,
  output reg [ADDR_WIDTH-1:0] cfg_addr,
  output reg [15:0]           cfg_data,
  input                       cfg_ack,
  input                       cfg_complete,
  // branch stations only
  /* verilator lint_off UNUSEDSIGNAL */
  input      [2:0]            branch_status,
  /* verilator lint_on UNUSEDSIGNAL */
  // top station only
  output                      st_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input                       st_ack,
  input      [STATUS_WIDTH-1:0] st_data,
  input                       pair_off,
  /* verilator lint_on UNUSEDSIGNAL */
  output                      ring_pair_off
);

localparam STATUS_WORDS = TOP ? 3 : 1;
localparam TARGETS = REGS + STATUS_WORDS;

integer k;

// Clock gates stay open during reset, so that the registers behind them
// also see a clock edge while reset is low. A simulation that starts with
// the reset already low has no falling edge to reset them otherwise.
wire in_reset = ~rst_n;

// port register
wire [7:0] byte_in;
wire       byte_valid;

generate
  if (TOP) begin : port
    reg [7:0] data_q;
    reg       valid_q;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= 8'h00;
        valid_q <= 1'b0;
      end else begin
        data_q <= ring_in_data;
        valid_q <= ring_in_valid;
      end
    end

    assign byte_in = data_q;
    assign byte_valid = valid_q;
  end else begin : chain
    assign byte_in = ring_in_data;
    assign byte_valid = ring_in_valid;
  end
endgenerate

// synchronized clk_dsp levels
wire ack_sync;
wire complete_sync;

ubc_sync u_ack_sync (
  .clk   (clk),
  .rst_n (rst_n),
  .d     (cfg_ack),
  .q     (ack_sync)
);

wire incomplete = ~complete_sync;

// frame position and decode
reg [1:0]         position;
reg               frame_read;
reg               frame_write;
reg [TARGETS-1:0] target;
reg [7:0]         byte_hold;

wire byte0 = byte_valid && position == 2'd0;
wire byte1 = byte_valid && position == 2'd1;
wire byte2 = byte_valid && position == 2'd2;
wire byte3 = byte_valid && position == 2'd3;

wire station_match = byte_in[5:3] == STATION[2:0];
wire op_write = byte_in[7:6] == 2'b01;
wire op_read = byte_in[7:6] == 2'b10;

reg [TARGETS-1:0] address_hit;

always @* begin
  for (k = 0; k < REGS; k = k + 1)
    address_hit[k] = byte_in == k[7:0];
  for (k = 0; k < STATUS_WORDS; k = k + 1)
    address_hit[REGS + k] = byte_in == 8'h10 + k[7:0];
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    position <= 2'd0;
    frame_read <= 1'b0;
    frame_write <= 1'b0;
    target <= {TARGETS{1'b0}};
  end else if (!byte_valid) begin
    position <= 2'd0;
    frame_read <= 1'b0;
    frame_write <= 1'b0;
    target <= {TARGETS{1'b0}};
  end else begin
    position <= position + 2'd1;
    if (byte0) begin
      frame_read <= station_match & op_read;
      frame_write <= station_match & op_write;
    end
    if (byte1)
      target <= address_hit;
  end
end

// ring-side registers
wire [16*REGS-1:0] ring_regs;
wire [REGS-1:0]    write_now = (byte3 && frame_write) ? target[REGS-1:0] : {REGS{1'b0}};
wire [15:0]        write_value = {byte_hold, byte_in};

reg [REGS-1:0]       dirty;
reg [REGS-1:0]       pick;
reg [15:0]           pick_value;
reg [ADDR_WIDTH-1:0] pick_index;
reg                  waiting;

wire idle = ~cfg_req & ~waiting;
wire start = idle & (|dirty);
wire [REGS-1:0] start_now = start ? pick : {REGS{1'b0}};

genvar index;

generate
  for (index = 0; index < REGS; index = index + 1) begin : slot
    wire       gated_clk;
    reg [15:0] value;

    ubc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_now[index] | (WRITE_ONLY[index] & start_now[index]) | in_reset),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    // A write-only register returns to 0 as its transfer starts, unless a
    // write lands in the same cycle.
    always @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        value <= DEFAULTS[16*index +: 16];
      else if (write_now[index] || !WRITE_ONLY[index])
        value <= write_value;
      else
        value <= 16'h0000;
    end

    assign ring_regs[16*index +: 16] = value;
  end
endgenerate

// status words
wire [16*STATUS_WORDS-1:0] status_words;

generate
  if (TOP) begin : top_status
    wire       pair_off_sync;
    wire       snap_ack_sync;
    wire       snap_clk;
    reg [STATUS_WIDTH-1:0] snap;
    reg        request;
    reg        pair_off_q;

    // The status mirror runs on through rst_ring_n, so a read in the
    // first cycle after the reset gets a recent snapshot. Only the clk_dsp
    // reset, released on clk, restarts its handshake.
    ubc_sync u_flag_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (pair_off),
      .q     (pair_off_sync)
    );

    ubc_sync u_complete_sync (
      .clk   (clk),
      .rst_n (status_rst_n),
      .d     (cfg_complete),
      .q     (complete_sync)
    );

    ubc_sync u_snap_sync (
      .clk   (clk),
      .rst_n (status_rst_n),
      .d     (st_ack),
      .q     (snap_ack_sync)
    );

    ubc_clock_gate u_snap_gate (
      .clk         (clk),
      .enable      (request & snap_ack_sync),
      .test_enable (scan_en),
      .gclk        (snap_clk)
    );

    always @(posedge snap_clk)
      snap <= st_data;

    // The request follows the inverted acknowledge, so a new snapshot is
    // asked for as soon as the last one has finished.
    always @(posedge clk or negedge status_rst_n) begin
      if (!status_rst_n)
        request <= 1'b0;
      else
        request <= ~snap_ack_sync;
    end

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pair_off_q <= 1'b0;
      else
        pair_off_q <= pair_off_sync;
    end

    assign st_req = request;
    assign ring_pair_off = pair_off_q;

    // The snapshot stops while clk_dsp is in reset, so an incomplete copy
    // shows the reset values instead of the last snapshot.
    wire [STATUS_WIDTH-1:0] shown = incomplete ? {STATUS_WIDTH{1'b0}} : snap;
    // Bit 42 of the snapshot, where there is one, is STATUS bit 11.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] shown_wide = {{(64-STATUS_WIDTH){1'b0}}, shown};
    /* verilator lint_on UNUSEDSIGNAL */

    assign status_words[15:0] = {4'b0000, shown_wide[42], shown[9:0], incomplete};
    assign status_words[31:16] = shown[25:10];
    assign status_words[47:32] = shown[41:26];
  end else begin : branch_status_word
    wire [2:0] status_sync;

    ubc_sync #(.WIDTH(4)) u_flag_sync (
      .clk   (clk),
      .rst_n (status_rst_n),
      .d     ({branch_status, cfg_complete}),
      .q     ({status_sync, complete_sync})
    );

    assign st_req = 1'b0;
    assign ring_pair_off = 1'b0;
    assign status_words = {12'h000, status_sync, incomplete};
  end
endgenerate

// read value
reg [15:0] read_value;

always @* begin
  read_value = 16'h0000;
  for (k = 0; k < REGS; k = k + 1)
    if (target[k] && !WRITE_ONLY[k])
      read_value = read_value | ring_regs[16*k +: 16];
  for (k = 0; k < STATUS_WORDS; k = k + 1)
    if (target[REGS + k])
      read_value = read_value | status_words[16*k +: 16];
end

// outgoing byte
reg [7:0] byte_out;

always @* begin
  byte_out = byte_in;
  if (byte0 && station_match && (op_read || op_write))
    byte_out[0] = 1'b1;
  if (byte2 && frame_read)
    byte_out = read_value[15:8];
  if (byte3 && frame_read)
    byte_out = byte_hold;
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    ring_out_data <= 8'h00;
    ring_out_valid <= 1'b0;
    byte_hold <= 8'h00;
  end else begin
    ring_out_data <= byte_out;
    ring_out_valid <= byte_valid;
    if (byte2)
      byte_hold <= frame_read ? read_value[7:0] : byte_in;
  end
end

// transfer engine
always @* begin
  pick = {REGS{1'b0}};
  pick_index = {ADDR_WIDTH{1'b0}};
  pick_value = 16'h0000;
  for (k = REGS - 1; k >= 0; k = k - 1)
    if (dirty[k]) begin
      pick = {REGS{1'b0}};
      pick[k] = 1'b1;
      pick_index = k[ADDR_WIDTH-1:0];
      pick_value = ring_regs[16*k +: 16];
    end
end

// While the copy is incomplete, every register is marked again once the
// previous pass has been sent, so no register starves the others.
wire reload = idle & ~(|dirty) & incomplete;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    dirty <= {REGS{1'b1}};
    cfg_req <= 1'b0;
    waiting <= 1'b0;
  end else begin
    dirty <= (dirty & ~start_now) | write_now | {REGS{reload}};
    if (start)
      cfg_req <= 1'b1;
    else if (cfg_req && ack_sync) begin
      cfg_req <= 1'b0;
      waiting <= 1'b1;
    end else if (waiting && !ack_sync)
      waiting <= 1'b0;
  end
end

// transfer hold register
// No reset: a ring reset can fall while the copy is still taking the word
// of a transfer, so the word stays until the next transfer starts.
wire hold_clk;

ubc_clock_gate u_hold_gate (
  .clk         (clk),
  .enable      (start),
  .test_enable (scan_en),
  .gclk        (hold_clk)
);

always @(posedge hold_clk) begin
  cfg_addr <= pick_index;
  cfg_data <= pick_value;
end

endmodule
