// clk_dsp copy of a ring station's registers. Each transfer is a four-phase
// handshake: the synchronized request loads the addressed register from the
// data that the station holds, and the acknowledge follows the request up
// and down. `complete` stays low after reset until every register has been
// loaded again. The top's copy answers the station's status snapshots the
// same way.

module ubc_cfg_sink #(
  parameter REGS = 2,
  parameter [16*REGS-1:0] DEFAULTS = {16'h7FF0, 16'h6462},
  parameter ADDR_WIDTH = (REGS > 2) ? 2 : 1,
  parameter SNAPSHOT = 0,
  parameter STATUS_WIDTH = 42
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,
  input                   cfg_req,
  input  [ADDR_WIDTH-1:0] cfg_addr,
  input  [15:0]           cfg_data,
  output reg              cfg_ack,
  output [16*REGS-1:0]    regs,
  output reg              complete,
  output reg [REGS-1:0]   loaded,
  // snapshot side, used by the top's copy only
  /* verilator lint_off UNUSEDSIGNAL */
  input                   st_req,
  input  [STATUS_WIDTH-1:0] status_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output                  st_ack,
  output [STATUS_WIDTH-1:0] st_data
);

// request and register select
wire req_sync;

ubc_sync u_req_sync (
  .clk   (clk),
  .rst_n (rst_n),
  .d     (cfg_req),
  .q     (req_sync)
);

wire take = req_sync & ~cfg_ack;

reg [REGS-1:0] select;
integer k;

always @* begin
  select = {REGS{1'b0}};
  for (k = 0; k < REGS; k = k + 1)
    if (cfg_addr == k[ADDR_WIDTH-1:0])
      select[k] = take;
end

// handshake and completeness
reg [REGS-1:0] seen;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    cfg_ack <= 1'b0;
    loaded <= {REGS{1'b0}};
    seen <= {REGS{1'b0}};
    complete <= 1'b0;
  end else begin
    cfg_ack <= req_sync;
    loaded <= select;
    seen <= seen | select;
    complete <= &(seen | select);
  end
end

// registers
// Clock gates stay open during reset, so that the registers behind them
// also see a clock edge while reset is low. A simulation that starts with
// the reset already low has no falling edge to reset them otherwise.
wire in_reset = ~rst_n;

genvar index;

generate
  for (index = 0; index < REGS; index = index + 1) begin : slot
    wire       gated_clk;
    reg [15:0] value;

    ubc_clock_gate u_gate (
      .clk         (clk),
      .enable      (select[index] | in_reset),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        value <= DEFAULTS[16*index +: 16];
      else
        value <= cfg_data;
    end

    assign regs[16*index +: 16] = value;
  end
endgenerate

// status snapshot
generate
  if (SNAPSHOT) begin : snapshot
    wire       snap_req_sync;
    wire       snap_clk;
    reg        ack;
    reg [STATUS_WIDTH-1:0] data;

    ubc_sync u_snap_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (st_req),
      .q     (snap_req_sync)
    );

    ubc_clock_gate u_snap_gate (
      .clk         (clk),
      .enable      (snap_req_sync & ~ack),
      .test_enable (scan_en),
      .gclk        (snap_clk)
    );

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        ack <= 1'b0;
      else
        ack <= snap_req_sync;
    end

    // No reset, so a clk_dsp reset cannot change the word while the
    // station copies it.
    always @(posedge snap_clk)
      data <= status_in;

    assign st_ack = ack;
    assign st_data = data;
  end else begin : no_snapshot
    assign st_ack = 1'b0;
    assign st_data = {STATUS_WIDTH{1'b0}};
  end
endgenerate

endmodule
