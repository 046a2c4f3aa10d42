// Phase and gain loop of the leaf at the equalizer.
// At each subchannel boundary the state engine's descriptor continues the
// active state, loads a new one or marks the subchannel as guard, and a state
// that is left goes back to the state engine. Each pilot's phase error, which
// the equalizer takes from the derotated pilot, updates phase, rate and gain
// 6 cycles after the pilot entered the equalizer. A group gets the state as
// it stood before the last two updates, so we keep the state before the
// latest update as well. A state that is left waits in one of two slots
// until its last update has landed and the state engine has taken it, and a
// leaf that comes back meanwhile is loaded from its slot.
module ubc_phase_loop (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         eq_valid,
    input  [3:0]  eq_pos,
    input  [1:0]  eq_subch,
    input         eq_insym,
    input         eq_first,
    input         nx_valid,
    input  [1:0]  nx_mode,
    input  [15:0] nx_phase,
    input  [15:0] nx_rate,
    input  [15:0] nx_gain,
    input  [5:0]  nx_leaf,
    input         nx_burst,
    input  [15:0] pilot_error,
    input  [15:0] loop_gain,
    input         freeze,
    input  [11:0] error_limit,
    output [15:0] group_phase,
    output [15:0] group_gain,
    output        group_live,
    output [1:0]  pilot_symbol,
    output        wb_valid,
    input         wb_ready,
    output [5:0]  wb_leaf,
    output [15:0] wb_phase,
    output [15:0] wb_rate,
    output [15:0] wb_gain
);

// Loop fields
wire [3:0]  shift_p = loop_gain[3:0];
wire [3:0]  shift_i = loop_gain[7:4];
wire [3:0]  shift_gr = loop_gain[11:8];
wire [3:0]  shift_ge = loop_gain[15:12];
wire signed [13:0] limit = {2'd0, error_limit};

// Subcarrier entering the equalizer
wire       in_pilot = eq_valid & eq_insym & (eq_pos[1:0] == 2'd0);
// 3j is -j modulo 4
wire [1:0] in_symbol = eq_subch - eq_pos[3:2];

// Boundary descriptor
// A boundary that neither continues a live state nor loads one is guard,
// and so is one without a descriptor.
reg  active_live;
wire take_load = nx_valid & (nx_mode == 2'd1);
wire take_continue = nx_valid & (nx_mode == 2'd0) & active_live;
wire seq_break = eq_first & ~take_continue;
wire next_live = eq_first ? (take_load | take_continue) : active_live;
wire leave = seq_break & active_live;

// Slots of the states that were left
// The newer one is the outgoing slot, the older one the parked slot. A leaf
// found in a slot at a load comes back from there, and the newer slot is
// searched first. A state that leaves while the outgoing slot is busy pushes
// that one into the parked slot, and whatever the parked slot still had is lost;
// that takes three leaves leaving within about six cycles.
reg        outgoing_busy;
reg [5:0]  outgoing_leaf;
reg        parked_busy;
reg [5:0]  parked_leaf;
reg [5:0]  active_leaf;

wire return_outgoing = eq_first & take_load & ~nx_burst & outgoing_busy & (outgoing_leaf == nx_leaf);
wire return_parked = eq_first & take_load & ~nx_burst & parked_busy & (parked_leaf == nx_leaf) & ~return_outgoing;
wire push = leave & outgoing_busy & ~return_outgoing;

// Pilot pipeline
// Index k holds the pilot that entered the equalizer k edges ago, with the
// state that its update lands in: the active one, the outgoing slot
// (update_out) or the parked slot (update_out and update_parked). At a break
// each tag follows its state.
reg [5:0] update_live;
reg [5:0] update_out;
reg [5:0] update_parked;
reg [1:0] update_symbol [0:3];
integer   stage;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        update_live <= 6'd0;
        update_out <= 6'd0;
        update_parked <= 6'd0;
    end else begin
        update_live[0] <= in_pilot & next_live;
        update_out[0] <= 1'b0;
        update_parked[0] <= 1'b0;
        for (stage = 1; stage <= 5; stage = stage + 1) begin
            if (seq_break) begin
                if (!update_out[stage-1]) begin
                    update_live[stage] <= update_live[stage-1];
                    update_out[stage] <= 1'b1;
                    update_parked[stage] <= 1'b0;
                end else if (!update_parked[stage-1]) begin
                    update_live[stage] <= update_live[stage-1];
                    update_out[stage] <= !return_outgoing;
                    update_parked[stage] <= push;
                end else begin
                    update_live[stage] <= update_live[stage-1] & (return_parked | !push);
                    update_out[stage] <= !return_parked;
                    update_parked[stage] <= !return_parked;
                end
            end else begin
                update_live[stage] <= update_live[stage-1];
                update_out[stage] <= update_out[stage-1];
                update_parked[stage] <= update_parked[stage-1];
            end
        end
    end
end

always @(posedge clk) begin
    update_symbol[0] <= in_symbol;
    for (stage = 1; stage <= 3; stage = stage + 1) begin
        update_symbol[stage] <= update_symbol[stage-1];
    end
end

// Phase error, stage 5
/* verilator lint_off UNUSEDSIGNAL */
wire signed [15:0] error_raw = pilot_error;
/* verilator lint_on UNUSEDSIGNAL */
wire signed [13:0] error_quarter = error_raw[15:2];
wire signed [13:0] error = (error_quarter > limit) ? limit :
                           (error_quarter < -limit) ? -limit : error_quarter;
// |e| is at most 4095, so 13 bits of each step are enough.
wire signed [13:0] error_mag = error[13] ? -error : error;
/* verilator lint_off UNUSEDSIGNAL */
wire signed [13:0] error_rate_full = error >>> shift_i;
wire signed [13:0] error_phase_full = error >>> shift_p;
wire [13:0]        error_gain_full = error_mag >> shift_ge;
/* verilator lint_on UNUSEDSIGNAL */

reg signed [12:0] step_rate;
reg signed [12:0] step_phase;
reg [11:0]        step_gain;
wire              step_clk;

ubc_clock_gate u_step_gate (
    .clk(clk),
    .enable(update_live[4]),
    .test_enable(scan_en),
    .gclk(step_clk)
);

always @(posedge step_clk) begin
    step_rate <= error_rate_full[12:0];
    step_phase <= error_phase_full[12:0];
    step_gain <= error_gain_full[11:0];
end

// Update, landing at stage 6
reg signed [15:0] active_rate;
reg [15:0] active_phase;
reg [15:0] active_gain;
reg [15:0] previous_phase;
reg [15:0] previous_gain;
reg [15:0] outgoing_phase;
reg signed [15:0] outgoing_rate;
reg [15:0] outgoing_gain;
reg [15:0] parked_phase;
reg signed [15:0] parked_rate;
reg [15:0] parked_gain;

wire land = update_live[5];
wire land_active = land & ~update_out[5];
wire land_outgoing = land & update_out[5] & ~update_parked[5];
wire land_parked = land & update_parked[5];

wire [15:0]        base_phase = land_parked ? parked_phase : (land_outgoing ? outgoing_phase : active_phase);
wire signed [15:0] base_rate = land_parked ? parked_rate : (land_outgoing ? outgoing_rate : active_rate);
wire [15:0]        base_gain = land_parked ? parked_gain : (land_outgoing ? outgoing_gain : active_gain);

wire signed [16:0] rate_step = {{4{step_rate[12]}}, step_rate};
wire signed [16:0] rate_sum = base_rate + rate_step;
wire signed [15:0] rate_next = (rate_sum > 17'sd32767) ? 16'sh7FFF :
                               (rate_sum < -17'sd32768) ? 16'sh8000 : rate_sum[15:0];
wire [15:0]        phase_next = base_phase + rate_next + {{3{step_phase[12]}}, step_phase};
wire signed [17:0] gain_gap = 18'sd16384 - {2'b00, base_gain};
wire signed [17:0] gain_pull = gain_gap >>> shift_gr;
wire signed [18:0] gain_base = {3'b000, base_gain};
wire signed [18:0] gain_step = {7'd0, step_gain};
wire signed [18:0] gain_sum = gain_base + gain_pull - gain_step;
wire [15:0]        gain_next = gain_sum[18] ? 16'd0 :
                               (gain_sum > 19'sd65535) ? 16'hFFFF : gain_sum[15:0];

wire [15:0]        updated_phase = freeze ? base_phase : phase_next;
wire signed [15:0] updated_rate = freeze ? base_rate : rate_next;
wire [15:0]        updated_gain = freeze ? base_gain : gain_next;

// Each slot's state with the update that lands in this cycle
wire [15:0]        outgoing_now_phase = land_outgoing ? updated_phase : outgoing_phase;
wire signed [15:0] outgoing_now_rate = land_outgoing ? updated_rate : outgoing_rate;
wire [15:0]        outgoing_now_gain = land_outgoing ? updated_gain : outgoing_gain;
wire [15:0]        parked_now_phase = land_parked ? updated_phase : parked_phase;
wire signed [15:0] parked_now_rate = land_parked ? updated_rate : parked_rate;
wire [15:0]        parked_now_gain = land_parked ? updated_gain : parked_gain;

// State that a break loads
wire [15:0]        loaded_phase = return_outgoing ? outgoing_now_phase : (return_parked ? parked_now_phase : nx_phase);
wire signed [15:0] loaded_rate = return_outgoing ? outgoing_now_rate : (return_parked ? parked_now_rate : nx_rate);
wire [15:0]        loaded_gain = return_outgoing ? outgoing_now_gain : (return_parked ? parked_now_gain : nx_gain);

// Active state and the state before its latest update
wire active_load = land_active | seq_break;
wire active_clk;

ubc_clock_gate u_active_gate (
    .clk(clk),
    .enable(active_load),
    .test_enable(scan_en),
    .gclk(active_clk)
);

always @(posedge active_clk) begin
    if (seq_break) begin
        active_phase <= loaded_phase;
        active_rate <= loaded_rate;
        active_gain <= loaded_gain;
        previous_phase <= loaded_phase;
        previous_gain <= loaded_gain;
    end else begin
        active_phase <= updated_phase;
        active_rate <= updated_rate;
        active_gain <= updated_gain;
        previous_phase <= active_phase;
        previous_gain <= active_gain;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        active_leaf <= 6'd0;
    end else if (eq_first & take_load) begin
        active_leaf <= nx_leaf;
    end
end

// Outgoing slot
wire outgoing_load = leave | land_outgoing;
wire outgoing_clk;

ubc_clock_gate u_outgoing_gate (
    .clk(clk),
    .enable(outgoing_load),
    .test_enable(scan_en),
    .gclk(outgoing_clk)
);

always @(posedge outgoing_clk) begin
    if (leave) begin
        outgoing_phase <= land_active ? updated_phase : active_phase;
        outgoing_rate <= land_active ? updated_rate : active_rate;
        outgoing_gain <= land_active ? updated_gain : active_gain;
    end else begin
        outgoing_phase <= updated_phase;
        outgoing_rate <= updated_rate;
        outgoing_gain <= updated_gain;
    end
end

// Held slot
wire parked_load = push | land_parked;
wire parked_clk;

ubc_clock_gate u_parked_gate (
    .clk(clk),
    .enable(parked_load),
    .test_enable(scan_en),
    .gclk(parked_clk)
);

always @(posedge parked_clk) begin
    if (push) begin
        parked_phase <= outgoing_now_phase;
        parked_rate <= outgoing_now_rate;
        parked_gain <= outgoing_now_gain;
    end else begin
        parked_phase <= updated_phase;
        parked_rate <= updated_rate;
        parked_gain <= updated_gain;
    end
end

// Write-back handshake
// A slot is offered once none of its updates is in flight, the parked slot
// first, and never in a break's cycle, when the slots move.
wire outgoing_in_flight = |(update_live[5:1] & update_out[5:1] & ~update_parked[5:1]);
wire parked_in_flight = |(update_live[5:1] & update_parked[5:1]);
wire offer_parked = parked_busy & ~parked_in_flight & ~seq_break;
wire offer_outgoing = outgoing_busy & ~outgoing_in_flight & ~seq_break & ~offer_parked;
wire taken = (offer_parked | offer_outgoing) & wb_ready;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        active_live <= 1'b0;
        outgoing_busy <= 1'b0;
        outgoing_leaf <= 6'd0;
        parked_busy <= 1'b0;
        parked_leaf <= 6'd0;
    end else begin
        active_live <= next_live;
        if (seq_break) begin
            outgoing_busy <= leave | (outgoing_busy & ~return_outgoing);
            parked_busy <= push | (parked_busy & ~return_parked);
            if (leave) begin
                outgoing_leaf <= active_leaf;
            end
            if (push) begin
                parked_leaf <= outgoing_leaf;
            end
        end else begin
            outgoing_busy <= outgoing_busy & ~(offer_outgoing & taken);
            parked_busy <= parked_busy & ~(offer_parked & taken);
        end
    end
end

// Phase and gain of the group, with its pilot
// While the previous pilot's update is in flight, the active state is the
// one before the last two updates. A sym_start can bring a pilot one cycle
// after the one before it, so the update of pilot n - 2 may still be in
// flight too. It then lands in this cycle (taken at once) or in the next,
// when the equalizer's stage 1 takes it straight from the loop and the held
// registers are loaded again. A leaf that comes back from a slot while its
// last update is one cycle from landing is served the same way.
wire [5:0] same_in_flight = update_live & ~update_out;
wire       previous_in_flight = |same_in_flight;
wire       older_landing = same_in_flight[5] & (same_in_flight[4:0] != 5'd0);
wire       older_next = same_in_flight[4] & (same_in_flight[3:0] != 4'd0) & ~older_landing;
wire       held_load = in_pilot & next_live;
wire       return_next = update_live[4] & update_out[4] &
                         ((return_outgoing & ~update_parked[4]) | (return_parked & update_parked[4]));
wire [15:0] lagged_phase = older_landing ? updated_phase : (previous_in_flight ? active_phase : previous_phase);
wire [15:0] lagged_gain = older_landing ? updated_gain : (previous_in_flight ? active_gain : previous_gain);

reg        held_late;
reg [15:0] held_phase;
reg [15:0] held_gain;
wire       held_clk;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        held_late <= 1'b0;
    end else begin
        held_late <= held_load & ((older_next & ~seq_break) | return_next);
    end
end

ubc_clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load | held_late),
    .test_enable(scan_en),
    .gclk(held_clk)
);

always @(posedge held_clk) begin
    if (held_load) begin
        held_phase <= (eq_first & take_load) ? loaded_phase : lagged_phase;
        held_gain <= (eq_first & take_load) ? loaded_gain : lagged_gain;
    end else begin
        held_phase <= updated_phase;
        held_gain <= updated_gain;
    end
end

assign group_phase = held_late ? updated_phase : held_phase;
assign group_gain = held_late ? updated_gain : held_gain;
assign group_live = active_live;
assign pilot_symbol = update_symbol[3];
assign wb_valid = offer_parked | offer_outgoing;
assign wb_leaf = offer_parked ? parked_leaf : outgoing_leaf;
assign wb_phase = offer_parked ? parked_phase : outgoing_phase;
assign wb_rate = offer_parked ? parked_rate : outgoing_rate;
assign wb_gain = offer_parked ? parked_gain : outgoing_gain;

endmodule
