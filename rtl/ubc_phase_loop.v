// Phase and gain loop of the leaf at the equalizer.
// At each subchannel boundary the state engine's descriptor continues the
// active state, loads a new one or marks the subchannel as guard. Each
// pilot's phase error updates phase, rate and gain 6 cycles after the pilot
// entered the equalizer, and a group gets the state as it stood before the
// last two updates, so we keep the state before the latest update as well.
// A state that is left waits in one of four slots until its last update has
// landed and the state engine has taken it, and a leaf that comes back
// meanwhile is loaded from its slot.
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
// Slot 0 is the newest. A state that leaves enters slot 0 and pushes the
// slots in front of the first free one (or of the one that a returning leaf
// frees) one place on. With every slot busy the oldest state is lost, which
// the input bound of at most four subchannel starts in 12 cycles rules out.
localparam SLOTS = 4;

reg [SLOTS-1:0] slot_busy;
reg [5:0]       slot_leaf [0:SLOTS-1];
reg [5:0]       active_leaf;

wire       load_returnable = eq_first & take_load & ~nx_burst;
reg  [SLOTS-1:0] slot_hit;
reg        slot_return;
reg  [1:0] return_index;
reg        slot_free;
reg  [1:0] free_index;
integer    index;

always @(*) begin
    slot_return = 1'b0;
    return_index = 2'd0;
    slot_free = 1'b0;
    free_index = 2'd0;
    for (index = SLOTS - 1; index >= 0; index = index - 1) begin
        slot_hit[index] = load_returnable & slot_busy[index] & (slot_leaf[index] == nx_leaf);
        if (slot_hit[index]) begin
            slot_return = 1'b1;
            return_index = index[1:0];
        end
        if (!slot_busy[index]) begin
            slot_free = 1'b1;
            free_index = index[1:0];
        end
    end
end

// Slots below shift_end move one place on at a leave, up to the first free
// slot or the one that a returning leaf frees, whichever comes first
wire [1:0] shift_end = (slot_free && (!slot_return || free_index < return_index)) ? free_index :
                       slot_return ? return_index : 2'd3;

// Pilot pipeline
// Index k holds the pilot that entered the equalizer k edges ago, with the
// state that its update lands in: the active one, or the slot given by
// update_index when update_slot is set. At a break each tag follows its
// state, and the tags of a lost state die with it.
reg [5:0] update_live;
reg [5:0] update_slot;
reg [1:0] update_index [0:5];
reg [1:0] update_symbol [0:3];
integer   stage;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        update_live <= 6'd0;
        update_slot <= 6'd0;
        for (stage = 0; stage <= 5; stage = stage + 1) begin
            update_index[stage] <= 2'd0;
        end
    end else begin
        update_live[0] <= in_pilot & next_live;
        update_slot[0] <= 1'b0;
        update_index[0] <= 2'd0;
        for (stage = 1; stage <= 5; stage = stage + 1) begin
            update_live[stage] <= update_live[stage-1];
            update_slot[stage] <= update_slot[stage-1];
            update_index[stage] <= update_index[stage-1];
            if (seq_break) begin
                if (!update_slot[stage-1]) begin
                    update_slot[stage] <= 1'b1;
                    update_index[stage] <= 2'd0;
                end else if (slot_return && update_index[stage-1] == return_index) begin
                    update_slot[stage] <= 1'b0;
                    update_index[stage] <= 2'd0;
                end else if (leave && update_index[stage-1] < shift_end) begin
                    update_index[stage] <= update_index[stage-1] + 2'd1;
                end else if (leave && !slot_return && !slot_free && update_index[stage-1] == 2'd3) begin
                    update_live[stage] <= 1'b0;
                end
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
wire [15:0] slot_phase [0:SLOTS-1];
wire signed [15:0] slot_rate [0:SLOTS-1];
wire [15:0] slot_gain [0:SLOTS-1];

wire       land = update_live[5];
wire       land_active = land & ~update_slot[5];
wire [1:0] land_index = update_index[5];

wire [15:0]        base_phase = update_slot[5] ? slot_phase[land_index] : active_phase;
wire signed [15:0] base_rate = update_slot[5] ? slot_rate[land_index] : active_rate;
wire [15:0]        base_gain = update_slot[5] ? slot_gain[land_index] : active_gain;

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
reg [SLOTS-1:0]   land_slot;
reg [15:0]        slot_now_phase [0:SLOTS-1];
reg signed [15:0] slot_now_rate [0:SLOTS-1];
reg [15:0]        slot_now_gain [0:SLOTS-1];

always @(*) begin
    for (index = 0; index < SLOTS; index = index + 1) begin
        land_slot[index] = land & update_slot[5] & (land_index == index[1:0]);
        slot_now_phase[index] = land_slot[index] ? updated_phase : slot_phase[index];
        slot_now_rate[index] = land_slot[index] ? updated_rate : slot_rate[index];
        slot_now_gain[index] = land_slot[index] ? updated_gain : slot_gain[index];
    end
end

wire [15:0]        active_now_phase = land_active ? updated_phase : active_phase;
wire signed [15:0] active_now_rate = land_active ? updated_rate : active_rate;
wire [15:0]        active_now_gain = land_active ? updated_gain : active_gain;

// State that a break loads
wire [15:0]        loaded_phase = slot_return ? slot_now_phase[return_index] : nx_phase;
wire signed [15:0] loaded_rate = slot_return ? slot_now_rate[return_index] : nx_rate;
wire [15:0]        loaded_gain = slot_return ? slot_now_gain[return_index] : nx_gain;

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

// Slot registers
// At a leave slot 0 takes the active state and each slot up to shift_end
// takes the one before it. Otherwise a slot only takes its landing update.
reg [SLOTS-1:0] shift_in;

always @(*) begin
    for (index = 0; index < SLOTS; index = index + 1) begin
        shift_in[index] = leave & (index[1:0] <= shift_end);
    end
end

genvar slot;

generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slots
        reg [15:0]        phase;
        reg signed [15:0] rate;
        reg [15:0]        gain;
        wire [15:0]        shift_phase;
        wire signed [15:0] shift_rate;
        wire [15:0]        shift_gain;
        wire              slot_clk;

        if (slot == 0) begin : newest
            assign shift_phase = active_now_phase;
            assign shift_rate = active_now_rate;
            assign shift_gain = active_now_gain;
        end else begin : older
            assign shift_phase = slot_now_phase[slot-1];
            assign shift_rate = slot_now_rate[slot-1];
            assign shift_gain = slot_now_gain[slot-1];
        end

        ubc_clock_gate u_slot_gate (
            .clk(clk),
            .enable(shift_in[slot] | land_slot[slot]),
            .test_enable(scan_en),
            .gclk(slot_clk)
        );

        always @(posedge slot_clk) begin
            if (shift_in[slot]) begin
                phase <= shift_phase;
                rate <= shift_rate;
                gain <= shift_gain;
            end else begin
                phase <= updated_phase;
                rate <= updated_rate;
                gain <= updated_gain;
            end
        end

        assign slot_phase[slot] = phase;
        assign slot_rate[slot] = rate;
        assign slot_gain[slot] = gain;
    end
endgenerate

// Write-back handshake
// The oldest busy slot is offered once none of its updates is in flight,
// and never in a break's cycle, when the slots move. Offering only the
// oldest keeps two states of one leaf in order.
reg       oldest_busy;
reg [1:0] oldest_index;

always @(*) begin
    oldest_busy = 1'b0;
    oldest_index = 2'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
        if (slot_busy[index]) begin
            oldest_busy = 1'b1;
            oldest_index = index[1:0];
        end
    end
end

reg oldest_in_flight;

always @(*) begin
    oldest_in_flight = 1'b0;
    for (index = 1; index <= 5; index = index + 1) begin
        if (update_live[index] & update_slot[index] & (update_index[index] == oldest_index)) begin
            oldest_in_flight = 1'b1;
        end
    end
end

wire offer = oldest_busy & ~oldest_in_flight & ~seq_break;
wire taken = offer & wb_ready;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        active_live <= 1'b0;
        slot_busy <= {SLOTS{1'b0}};
        for (index = 0; index < SLOTS; index = index + 1) begin
            slot_leaf[index] <= 6'd0;
        end
    end else begin
        active_live <= next_live;
        if (seq_break) begin
            if (slot_return) begin
                slot_busy[return_index] <= 1'b0;
            end
            if (leave) begin
                slot_busy[0] <= 1'b1;
                slot_leaf[0] <= active_leaf;
                for (index = 1; index < SLOTS; index = index + 1) begin
                    if (index <= shift_end) begin
                        slot_busy[index] <= slot_busy[index-1];
                        slot_leaf[index] <= slot_leaf[index-1];
                    end
                end
                if (slot_return) begin
                    slot_busy[return_index] <= (return_index != 2'd0) ? 1'b1 : 1'b1;
                end
            end
        end else if (taken) begin
            slot_busy[oldest_index] <= 1'b0;
        end
    end
end

// Phase and gain of the group, with its pilot
// While the previous pilot's update is in flight, the active state is the
// one before the last two updates. A sym_start can bring pilots closer, and
// a group then takes every update of n - 2 or older that has landed by the
// cycle after its pilot: one landing in the pilot's cycle at once, one
// landing a cycle later at the equalizer's stage 1, straight from the loop
// while the held registers are loaded again. Younger ones reach the next
// groups. A leaf that comes back from a slot is served the same way.
wire [5:0] same_in_flight = update_live & ~update_slot;
wire       previous_in_flight = |same_in_flight;
wire       older_landing = same_in_flight[5] & (same_in_flight[4:0] != 5'd0);
wire       older_next = same_in_flight[4] & (same_in_flight[3:0] != 4'd0);
wire       held_load = in_pilot & next_live;
wire       return_next = update_live[4] & update_slot[4] & slot_return & (update_index[4] == return_index);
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
assign wb_valid = offer;
assign wb_leaf = slot_leaf[oldest_index];
assign wb_phase = slot_phase[oldest_index];
assign wb_rate = slot_rate[oldest_index];
assign wb_gain = slot_gain[oldest_index];

endmodule
