// Power sequence of branches 2 and 3. To turn the pair off we drop it from
// the mask request and wait until the combiner's effective mask has let it
// go, then close the clamps, assert the pair's reset and report PAIR_OFF.
// Turning it on releases the reset, opens the clamps once the pair's reset
// synchronizers have released, and requests the pair when both are ready.

module ubc_pair_ctrl (
  input            clk,
  input            rst_n,
  input            test_mode,
  input            pair_on,
  input            cfg_complete,
  input      [3:0] init_done,
  input      [3:2] mask,
  output reg [3:0] mask_req,
  output           pair_iso,
  output           pair_rst,
  output reg       pair_off
);

localparam [2:0] OFF     = 3'd0;
localparam [2:0] WAKE    = 3'd1;
localparam [2:0] INIT    = 3'd2;
localparam [2:0] ON      = 3'd3;
localparam [2:0] DROP    = 3'd4;
localparam [2:0] ISOLATE = 3'd5;
localparam [2:0] RESET   = 3'd6;

reg [2:0] state;
reg [2:0] next_state;
reg [1:0] count;
reg       iso_q;
reg       rst_q;

wire want_on = pair_on & cfg_complete;
wire pair_ready = init_done[2] & init_done[3];
wire pair_in_mask = mask[2] | mask[3];
wire waited = count == 2'd3;

// next state
always @* begin
  next_state = state;
  case (state)
    OFF:
      if (want_on)
        next_state = WAKE;
    WAKE:
      if (!want_on)
        next_state = DROP;
      else if (waited)
        next_state = INIT;
    INIT:
      if (!want_on)
        next_state = DROP;
      else if (pair_ready)
        next_state = ON;
    ON:
      if (!want_on)
        next_state = DROP;
    // The mask is checked only from the fourth cycle after the request
    // fell, so that a request the combiner took just before still shows.
    DROP:
      if (waited && !pair_in_mask)
        next_state = ISOLATE;
    ISOLATE:
      next_state = RESET;
    RESET:
      next_state = OFF;
    default:
      next_state = OFF;
  endcase
end

// state, wait counter, outputs
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    state <= OFF;
    count <= 2'd0;
    iso_q <= 1'b1;
    rst_q <= 1'b1;
    pair_off <= 1'b1;
    mask_req <= 4'b0000;
  end else begin
    state <= next_state;

    if (next_state != state)
      count <= 2'd0;
    else if (!waited)
      count <= count + 2'd1;

    if (next_state == INIT || next_state == ON)
      iso_q <= 1'b0;
    else if (next_state != DROP)
      iso_q <= 1'b1;

    rst_q <= next_state == RESET || next_state == OFF;
    pair_off <= next_state == OFF;

    mask_req[1:0] <= init_done[1:0];
    mask_req[3:2] <= (next_state == ON) ? init_done[3:2] : 2'b00;
  end
end

// test_mode keeps scan shifting out of the clamps and the pair's reset
assign pair_iso = iso_q & ~test_mode;
assign pair_rst = rst_q & ~test_mode;

endmodule
