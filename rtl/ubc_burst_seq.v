// Burst sequencer: frame playback, grant reads, leaf broadcast and tag stream.
// When subcarrier 0 of a subchannel reaches the port register we read that
// subchannel's grant word, so the read follows the stream through any gap in
// valid. Two edges later the entry is broadcast to the branches with hazard
// flags against the two subchannels before it. The tag of every subcarrier
// runs alongside the branches and reaches the combiner with their results.
module ubc_burst_seq (
    input             clk,
    input             rst_n,
    input             port_sym_start,
    input             port_in_symbol,
    input             port_first,
    input      [3:0]  port_subch,
    input             frame_ready,
    input             ready_buffer,
    output            play_take,
    output            play_release,
    output            read_enable,
    output            read_buffer,
    output     [7:0]  read_address,
    input      [63:0] read_data,
    output reg        bc_valid,
    output reg [5:0]  bc_leaf,
    output reg        bc_guard,
    output reg        bc_burst,
    output reg        bc_from_active,
    output reg        bc_from_writeback,
    output            tag_sym_start,
    output            tag_send,
    output     [3:0]  tag_subch,
    output     [5:0]  tag_leaf,
    input             underrun_clear,
    output reg        underrun,
    output reg        playing
);

    // Frame playback
    reg       play_buffer;
    reg [6:0] slot;
    reg       played;

    wire frame_end = !playing | (slot == 7'd127);
    wire playing_next = port_sym_start ? (!frame_end | frame_ready) : playing;
    wire [6:0] slot_next = play_take ? 7'd0 : (port_sym_start ? slot + 7'd1 : slot);

    assign play_take = port_sym_start & frame_end & frame_ready;
    assign play_release = port_sym_start & playing & (slot == 7'd127);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            playing <= 1'b0;
            play_buffer <= 1'b0;
            slot <= 7'd0;
            played <= 1'b0;
        end else begin
            playing <= playing_next;
            play_buffer <= read_buffer;
            slot <= slot_next;
            played <= played | play_take;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun <= 1'b0;
        end else begin
            underrun <= (port_sym_start & frame_end & !frame_ready & played) | (underrun & !underrun_clear);
        end
    end

    // Grant read, edge 0
    assign read_enable = port_first & playing_next;
    assign read_buffer = play_take ? ready_buffer : play_buffer;
    assign read_address = {slot_next, port_subch[3]};

    reg       issue_valid;
    reg       issue_read;
    reg [2:0] issue_entry;
    reg       word_valid;
    reg       word_read;
    reg [2:0] word_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_read <= 1'b0;
            word_valid <= 1'b0;
            word_read <= 1'b0;
        end else begin
            issue_valid <= port_first;
            issue_read <= read_enable;
            word_valid <= issue_valid;
            word_read <= issue_read;
        end
    end

    always @(posedge clk) begin
        issue_entry <= port_subch[2:0];
        word_entry <= issue_entry;
    end

    // Entry select and hazard flags, edge 2
    // A subchannel with no playing frame is guard. The bc_* registers hold
    // the entry of subchannel k and the prior_* registers that of k-1.
    reg  [5:0] prior_leaf;
    reg        prior_guard;

    wire [7:0] entry = read_data[8 * word_entry +: 8];
    wire       guard = !word_read | entry[7];
    wire [5:0] leaf = guard ? 6'd0 : entry[5:0];
    wire       burst = !guard & entry[6];
    wire       from_active = !guard & !bc_guard & (leaf == bc_leaf) & !burst;
    wire       from_writeback = !guard & !from_active & !prior_guard & (leaf == prior_leaf) & !burst;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_valid <= 1'b0;
            bc_leaf <= 6'd0;
            bc_guard <= 1'b1;
            bc_burst <= 1'b0;
            bc_from_active <= 1'b0;
            bc_from_writeback <= 1'b0;
            prior_leaf <= 6'd0;
            prior_guard <= 1'b1;
        end else begin
            bc_valid <= word_valid;
            if (word_valid) begin
                bc_leaf <= leaf;
                bc_guard <= guard;
                bc_burst <= burst;
                bc_from_active <= from_active;
                bc_from_writeback <= from_writeback;
                prior_leaf <= bc_leaf;
                prior_guard <= bc_guard;
            end
        end
    end

    // Tag stream
    // Stage n is loaded at edge n. Leaf and guard join at stage 3 from the
    // broadcast, which holds until the next subchannel reaches stage 2.
    localparam LATE = 22;

    reg [2:0]        early_sym;
    reg [2:0]        early_live;
    reg [11:0]       early_subch;
    reg [LATE-1:0]   late_sym;
    reg [LATE-1:0]   late_send;
    reg [4*LATE-1:0] late_subch;
    reg [6*LATE-1:0] late_leaf;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_sym <= 3'd0;
            early_live <= 3'd0;
            late_sym <= {LATE{1'b0}};
            late_send <= {LATE{1'b0}};
        end else begin
            early_sym <= {early_sym[1:0], port_sym_start};
            early_live <= {early_live[1:0], port_in_symbol};
            late_sym <= {late_sym[LATE-2:0], early_sym[2]};
            late_send <= {late_send[LATE-2:0], early_live[2] & !bc_guard};
        end
    end

    always @(posedge clk) begin
        early_subch <= {early_subch[7:0], port_subch};
        late_subch <= {late_subch[4*LATE-5:0], early_subch[11:8]};
        late_leaf <= {late_leaf[6*LATE-7:0], bc_leaf};
    end

    assign tag_sym_start = late_sym[LATE-1];
    assign tag_send = late_send[LATE-1];
    assign tag_subch = late_subch[4*LATE-1:4*LATE-4];
    assign tag_leaf = late_leaf[6*LATE-1:6*LATE-6];

endmodule
