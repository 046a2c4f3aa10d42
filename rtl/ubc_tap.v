// Test access port on clk_ring with the 16-state 1149.1 controller, a 4-bit
// instruction register and one 32-bit shift register shared by all data
// registers. TMS and TDI are registered at the pins, so the controller runs
// one TCK behind them, and TDO is a register that mirrors the least
// significant bit of the selected shift register after every edge.

module ubc_tap (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            tap_tms,
  input            tap_tdi,
  output reg       tap_tdo,
  output reg       bist_run,
  input      [9:0] bist_status
);

localparam [3:0] TEST_LOGIC_RESET = 4'h0;
localparam [3:0] RUN_TEST_IDLE    = 4'h1;
localparam [3:0] SELECT_DR        = 4'h2;
localparam [3:0] CAPTURE_DR       = 4'h3;
localparam [3:0] SHIFT_DR         = 4'h4;
localparam [3:0] EXIT1_DR         = 4'h5;
localparam [3:0] PAUSE_DR         = 4'h6;
localparam [3:0] EXIT2_DR         = 4'h7;
localparam [3:0] UPDATE_DR        = 4'h8;
localparam [3:0] SELECT_IR        = 4'h9;
localparam [3:0] CAPTURE_IR       = 4'hA;
localparam [3:0] SHIFT_IR         = 4'hB;
localparam [3:0] EXIT1_IR         = 4'hC;
localparam [3:0] PAUSE_IR         = 4'hD;
localparam [3:0] EXIT2_IR         = 4'hE;
localparam [3:0] UPDATE_IR        = 4'hF;

localparam [3:0] IDCODE      = 4'b0001;
localparam [3:0] BIST_CTRL   = 4'b0010;
localparam [3:0] BIST_STATUS = 4'b0011;

localparam [31:0] IDCODE_VALUE = 32'h10B0C001;

// port registers
reg tms;
reg tdi;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    tms <= 1'b1;
    tdi <= 1'b0;
  end else begin
    tms <= tap_tms;
    tdi <= tap_tdi;
  end
end

// controller
reg [3:0] state;
reg [3:0] next_state;

always @* begin
  case (state)
    TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
    RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
    CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
    SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
    EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
    PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
    EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
    UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
    CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
    SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
    EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
    PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
    EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
    default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
  endcase
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    state <= TEST_LOGIC_RESET;
  else
    state <= next_state;
end

// instruction register
reg [3:0] ir_shift;
reg [3:0] ir_next;
reg [3:0] instruction;

always @* begin
  ir_next = ir_shift;
  if (state == CAPTURE_IR)
    ir_next = 4'b0101;
  else if (state == SHIFT_IR)
    ir_next = {tdi, ir_shift[3:1]};
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    ir_shift <= 4'b0000;
    instruction <= IDCODE;
  end else begin
    ir_shift <= ir_next;
    if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end
end

// BIST results
wire [9:0] status_sync;

ubc_sync #(.WIDTH(10)) u_status_sync (
  .clk   (clk),
  .rst_n (rst_n),
  .d     (bist_status),
  .q     (status_sync)
);

// data registers
reg  [31:0] dr;
reg  [31:0] dr_next;
reg  [31:0] capture_value;
wire        dr_clk;

always @* begin
  case (instruction)
    IDCODE:      capture_value = IDCODE_VALUE;
    BIST_CTRL:   capture_value = {31'd0, bist_run};
    BIST_STATUS: capture_value = {22'd0, status_sync};
    default:     capture_value = 32'd0;
  endcase
end

// TDI enters the top bit of the selected register. Bits above it shift
// without being read.
always @* begin
  dr_next = dr;
  if (state == CAPTURE_DR)
    dr_next = capture_value;
  else if (state == SHIFT_DR) begin
    dr_next = {tdi, dr[31:1]};
    if (instruction == BIST_STATUS)
      dr_next[9] = tdi;
    else if (instruction != IDCODE)
      dr_next[0] = tdi;
  end
end

// The gate stays open during reset, so that the register also sees a clock
// edge while reset is low when a simulation starts with the reset already low.
ubc_clock_gate u_dr_gate (
  .clk         (clk),
  .enable      (state == CAPTURE_DR || state == SHIFT_DR || !rst_n),
  .test_enable (scan_en),
  .gclk        (dr_clk)
);

always @(posedge dr_clk or negedge rst_n) begin
  if (!rst_n)
    dr <= 32'd0;
  else
    dr <= dr_next;
end

// BIST control
always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    bist_run <= 1'b0;
  else if (state == TEST_LOGIC_RESET)
    bist_run <= 1'b0;
  else if (state == UPDATE_DR && instruction == BIST_CTRL)
    bist_run <= dr[0];
end

// test data out
wire ir_selected = next_state == CAPTURE_IR || next_state == SHIFT_IR
                || next_state == EXIT1_IR || next_state == PAUSE_IR
                || next_state == EXIT2_IR || next_state == UPDATE_IR;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    tap_tdo <= 1'b0;
  else
    tap_tdo <= ir_selected ? ir_next[0] : dr_next[0];
end

endmodule
