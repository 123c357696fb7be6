// Lane training and alignment

`default_nettype none

module ingest_aligner #(
    parameter TRAIN_DWELL    = 64,
    parameter SETTLE_WORDS   = 8,
    parameter MIN_EYE        = 16,
    parameter RELOCK_BLOCKS  = 32
) (
    input  wire        clk_word,
    input  wire        rst_word,

    input  wire [15:0] nibbles,
    output reg  [3:0]  tap_load,
    output reg  [3:0]  tap_move,

    output reg         block_write,
    output reg  [33:0] block_data,
    output reg         block_commit,
    output reg         block_discard,
    input  wire        fifo_flush,

    output reg         locked,
    output reg         lost_toggle,
    output wire [31:0] status_word,
    output wire [27:0] delay_taps
);

    localparam [7:0] TRAINING_BYTE = 8'h0F;
    localparam [7:0] TRAINING_SYNC = 8'hB8;
    localparam [7:0] DATA_SYNC     = 8'h47;

    localparam [3:0] S_SWEEP_LOAD   = 4'd0;
    localparam [3:0] S_SWEEP_SETTLE = 4'd1;
    localparam [3:0] S_SWEEP_DWELL  = 4'd2;
    localparam [3:0] S_SWEEP_MOVE   = 4'd3;
    localparam [3:0] S_CENTRE_LOAD  = 4'd4;
    localparam [3:0] S_CENTRE_MOVE  = 4'd5;
    localparam [3:0] S_SLIP         = 4'd6;
    localparam [3:0] S_ALIGN        = 4'd7;
    localparam [3:0] S_DESKEW       = 4'd8;
    localparam [3:0] S_VERIFY       = 4'd9;
    localparam [3:0] S_LOCKED       = 4'd10;
    localparam [3:0] S_RELOCK       = 4'd11;

    reg [3:0] state;

    // Gather bits, oldest at the top
    reg [63:0] history;
    reg        strobe;

    always @(posedge clk_word) begin : gather
        integer l;

        for (l = 0; l < 4; l = l + 1)
            history[16*l +: 16] <= {history[16*l +: 12], nibbles[4*l +: 4]};
        strobe <= rst_word ? 1'b0 : ~strobe;
    end

    // Take one byte time of history per word
    reg [63:0] snapshot;
    reg        snapshot_valid;
    reg [9:0]  position;
    reg [9:0]  snapshot_position;

    always @(posedge clk_word) begin
        snapshot_valid <= strobe && !rst_word;
        if (strobe) begin
            snapshot          <= history;
            snapshot_position <= position;
        end
        if (rst_word)
            position <= 10'd0;
        else if (strobe)
            position <= position + 10'd1;
    end

    // Select rotations and compare every candidate
    reg  [11:0] rotation;
    reg  [7:0]  lane_delay;
    reg  [31:0] training_match;
    reg  [31:0] sync_match;
    reg  [3:0]  selected_training_sync;
    reg  [127:0] delay_line;
    reg         line_valid;
    reg  [9:0]  line_position;
    reg  [9:0]  sync_position;
    reg         line_boundary;
    reg  [31:0] rotated;

    always @* begin : rotate
        integer l;

        for (l = 0; l < 4; l = l + 1)
            rotated[8*l +: 8] = snapshot[16*l + {29'd0, rotation[3*l +: 3]} +: 8];
    end

    always @(posedge clk_word) begin : compare
        integer l;
        integer r;

        line_valid <= snapshot_valid;
        if (snapshot_valid) begin
            line_position <= snapshot_position;
            line_boundary <= snapshot_position == sync_position;
            for (l = 0; l < 4; l = l + 1) begin
                selected_training_sync[l] <= rotated[8*l +: 8] == TRAINING_SYNC;
                delay_line[32*l +: 32] <= {delay_line[32*l +: 24], rotated[8*l +: 8]};
                for (r = 0; r < 8; r = r + 1) begin
                    training_match[8*l + r] <= snapshot[16*l + r +: 8] == TRAINING_BYTE;
                    sync_match[8*l + r]     <= snapshot[16*l + r +: 8] == DATA_SYNC ||
                                               snapshot[16*l + r +: 8] == TRAINING_SYNC;
                end
            end
        end
    end

    // Deskew lanes, lane 0 in the top byte
    reg [31:0] aligned;

    always @* begin : deskew
        integer l;

        for (l = 0; l < 4; l = l + 1)
            aligned[31 - 8*l -: 8] = delay_line[32*l + 8*lane_delay[2*l +: 2] +: 8];
    end

    wire aligned_data_sync     = aligned == {4{DATA_SYNC}};
    wire aligned_training_sync = aligned == {4{TRAINING_SYNC}};

    // Sequencer counters
    reg [9:0]  word_count;
    reg [15:0] long_count;
    reg [6:0]  sweep_tap;
    reg [1:0]  move_phase;

    // Per-lane training state
    reg  [3:0]  dwell_first;
    reg  [3:0]  dwell_bad;
    reg  [11:0] dwell_rotation;
    reg  [7:0]  dwell_misses;
    reg  [31:0] run_length;
    reg  [27:0] run_start;
    reg  [11:0] run_rotation;
    reg  [31:0] best_length;
    reg  [27:0] best_start;
    reg  [27:0] tap_now;
    // Last trained taps
    // No reset touches them, so a relock on data after a word reset uses the taps of the last
    // training. They power up at 64 on every lane.
    /* verilator lint_off PROCASSINIT */
    reg  [27:0] tap_goal = {4{7'd64}};
    /* verilator lint_on PROCASSINIT */

    reg  [3:0]  lane_found;
    reg  [39:0] lane_position;
    reg  [11:0] hit_age;
    reg  [11:0] candidate_rotation;

    // Relock search tables
    reg  [3:0]  table_first_pass;
    wire [3:0]  table_hit;
    wire [11:0] table_hit_rotation;
    reg  [15:0] table_writes;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : search
            reg  [15:0] counts [0:1023];
            reg  [15:0] counts_read;
            reg  [15:0] counts_next;
            reg  [7:0]  hit;
            reg  [2:0]  hit_rotation;
            integer     k;

            // Age each rotation's repeat count
            always @* begin
                hit = 8'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    if (table_first_pass[lane])
                        counts_next[2*k +: 2] = {1'b0, sync_match[8*lane + k]};
                    else if (!sync_match[8*lane + k])
                        counts_next[2*k +: 2] = 2'd0;
                    else if (counts_read[2*k +: 2] != 2'd3)
                        counts_next[2*k +: 2] = counts_read[2*k +: 2] + 2'd1;
                    else
                        counts_next[2*k +: 2] = 2'd3;
                    hit[k] = !table_first_pass[lane] && sync_match[8*lane + k] &&
                             counts_read[2*k + 1];
                end
                hit_rotation = 3'd0;
                for (k = 7; k >= 0; k = k - 1)
                    if (hit[k])
                        hit_rotation = k[2:0];
            end

            always @(posedge clk_word) begin
                if (snapshot_valid)
                    counts_read <= counts[snapshot_position];
                if (line_valid)
                    counts[line_position] <= counts_next;
            end

            assign table_hit[lane]                = |hit;
            assign table_hit_rotation[3*lane +: 3] = hit_rotation;
        end
    endgenerate

    // Register the hits, because the table read already takes half the cycle
    reg        hit_valid;
    reg [3:0]  hit_now;
    reg [11:0] hit_rotation_now;
    reg [9:0]  hit_position;

    always @(posedge clk_word) begin
        hit_valid        <= line_valid;
        hit_now          <= line_valid ? table_hit : 4'h0;
        hit_rotation_now <= table_hit_rotation;
        hit_position     <= line_position;
    end

    // Accept a relock when every lane has hit within the last three words
    reg        all_recent;
    reg [11:0] merged_rotation;

    always @* begin : recent
        integer l;

        all_recent = 1'b1;
        for (l = 0; l < 4; l = l + 1) begin
            if (!hit_now[l] && hit_age[3*l +: 3] > 3'd2)
                all_recent = 1'b0;
            merged_rotation[3*l +: 3] = hit_now[l] ? hit_rotation_now[3*l +: 3]
                                                   : candidate_rotation[3*l +: 3];
        end
    end

    // Lane offsets from the first sync seen on each lane
    // The offsets, the latest lane and the lags are registered in turn, and
    // the deskew step waits for them to settle, to keep this out of one cycle.
    reg  [9:0] offset [0:3];
    reg  [9:0] pair_latest [0:1];
    reg  [9:0] latest;
    reg  [9:0] lag [0:3];
    reg        offset_ok;

    // Return the later of two signed offsets
    function [9:0] later;
        input [9:0] first;
        input [9:0] second;
        begin
            later = $signed(first) > $signed(second) ? first : second;
        end
    endfunction

    always @(posedge clk_word) begin : lane_offsets
        integer m;

        for (m = 0; m < 4; m = m + 1) begin
            offset[m] <= lane_position[10*m +: 10] - lane_position[9:0];
            lag[m]    <= latest - offset[m];
        end
        pair_latest[0] <= later(offset[0], offset[1]);
        pair_latest[1] <= later(offset[2], offset[3]);
        latest         <= later(pair_latest[0], pair_latest[1]);
        offset_ok      <= lag[0] <= 10'd3 && lag[1] <= 10'd3 && lag[2] <= 10'd3 && lag[3] <= 10'd3;
    end

    // Locked-state bookkeeping
    reg        data_block;
    reg        missed_once;
    reg        start_pending;
    reg        gap_pending;
    reg [7:0]  sync_errors;

    assign delay_taps  = tap_now;
    assign status_word = {sync_errors, lane_delay, rotation, state};

    // Register the lock flag, because it crosses to the core
    always @(posedge clk_word)
        locked <= !rst_word && state == S_LOCKED;

    // Score one tap on the training pattern
    task score_word;
        integer lane_index;
        integer bit_index;
        reg [2:0] found_rotation;
        begin
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
                found_rotation = 3'd0;
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    if (training_match[8*lane_index + bit_index])
                        found_rotation = bit_index[2:0];
                if (training_match[8*lane_index +: 8] == 8'd0) begin
                    if (dwell_misses[2*lane_index +: 2] != 2'd3)
                        dwell_misses[2*lane_index +: 2] <= dwell_misses[2*lane_index +: 2] + 2'd1;
                end else if (dwell_first[lane_index]) begin
                    dwell_first[lane_index] <= 1'b0;
                    dwell_rotation[3*lane_index +: 3] <= found_rotation;
                end else if (dwell_rotation[3*lane_index +: 3] != found_rotation)
                    dwell_bad[lane_index] <= 1'b1;
            end
        end
    endtask

    function lane_good;
        input integer lane_index;
        begin
            lane_good = !dwell_first[lane_index] && !dwell_bad[lane_index] &&
                        dwell_misses[2*lane_index +: 2] <= 2'd1;
        end
    endfunction

    // Extend the eye run of each lane at the end of a dwell
    task score_tap;
        integer lane_index;
        reg [7:0] length;
        reg [6:0] start;
        begin
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
                if (lane_good(lane_index)) begin
                    if (run_length[8*lane_index +: 8] != 8'd0 &&
                        run_rotation[3*lane_index +: 3] == dwell_rotation[3*lane_index +: 3]) begin
                        length = run_length[8*lane_index +: 8] + 8'd1;
                        start  = run_start[7*lane_index +: 7];
                    end else begin
                        length = 8'd1;
                        start  = sweep_tap;
                    end
                    run_length[8*lane_index +: 8]   <= length;
                    run_start[7*lane_index +: 7]    <= start;
                    run_rotation[3*lane_index +: 3] <= dwell_rotation[3*lane_index +: 3];
                    if (length > best_length[8*lane_index +: 8]) begin
                        best_length[8*lane_index +: 8] <= length;
                        best_start[7*lane_index +: 7]  <= start;
                    end
                end else
                    run_length[8*lane_index +: 8] <= 8'd0;
            end
        end
    endtask

    // Find the eye, the bit slip and the lane offsets
    reg     eye_ok;

    always @* begin : eye
        integer i;

        eye_ok = 1'b1;
        for (i = 0; i < 4; i = i + 1)
            if (best_length[8*i +: 8] < MIN_EYE)
                eye_ok = 1'b0;
    end

    always @(posedge clk_word) begin : sequencer
        integer i;

        tap_load      <= 4'd0;
        tap_move      <= 4'd0;
        block_write   <= 1'b0;
        block_commit  <= 1'b0;
        block_discard <= 1'b0;

        if (rst_word) begin
            state          <= S_SWEEP_LOAD;
            word_count     <= 10'd0;
            long_count     <= 16'd0;
            rotation       <= 12'd0;
            lane_delay     <= 8'd0;
            tap_now        <= 28'd0;
            lost_toggle    <= 1'b0;
            sync_errors    <= 8'd0;
            move_phase     <= 2'd0;
            start_pending  <= 1'b0;
            gap_pending    <= 1'b0;
            table_first_pass <= 4'hF;
            table_writes     <= 16'd0;
        end else begin
            // Keep the repeat table current in every state
            if (line_valid) begin
                table_writes <= table_writes + 16'd1;
                if (table_writes[9:0] == 10'd1023)
                    table_first_pass <= 4'h0;
            end

            case (state)
                S_SWEEP_LOAD: begin
                    tap_load    <= 4'hF;
                    tap_now     <= 28'd0;
                    sweep_tap   <= 7'd0;
                    run_length  <= 32'd0;
                    best_length <= 32'd0;
                    best_start  <= 28'd0;
                    word_count  <= 10'd0;
                    move_phase  <= 2'd0;
                    state       <= S_SWEEP_SETTLE;
                end

                S_SWEEP_SETTLE:
                    if (line_valid) begin
                        word_count <= word_count + 10'd1;
                        if (word_count == SETTLE_WORDS - 1) begin
                            word_count     <= 10'd0;
                            dwell_first    <= 4'hF;
                            dwell_bad      <= 4'h0;
                            dwell_misses   <= 8'd0;
                            state          <= S_SWEEP_DWELL;
                        end
                    end

                S_SWEEP_DWELL:
                    if (line_valid) begin
                        score_word;
                        word_count <= word_count + 10'd1;
                        if (word_count == TRAIN_DWELL - 1) begin
                            word_count <= 10'd0;
                            state      <= S_SWEEP_MOVE;
                        end
                    end

                S_SWEEP_MOVE: begin
                    // Score on entry, then pulse MOVE high and low once
                    move_phase <= move_phase + 2'd1;
                    if (move_phase == 2'd0)
                        score_tap;
                    if (move_phase == 2'd1 && sweep_tap == 7'd127) begin
                        move_phase <= 2'd0;
                        state      <= S_CENTRE_LOAD;
                    end else if (move_phase == 2'd1 || move_phase == 2'd2)
                        tap_move <= 4'hF;
                    else if (move_phase == 2'd3) begin
                        sweep_tap <= sweep_tap + 7'd1;
                        for (i = 0; i < 4; i = i + 1)
                            tap_now[7*i +: 7] <= tap_now[7*i +: 7] + 7'd1;
                        state <= S_SWEEP_SETTLE;
                    end
                end

                S_CENTRE_LOAD: begin
                    // Without an eye the link may already carry data, so try a relock at the last trained taps
                    tap_load <= 4'hF;
                    tap_now  <= 28'd0;
                    if (eye_ok)
                        for (i = 0; i < 4; i = i + 1)
                            tap_goal[7*i +: 7] <= best_start[7*i +: 7] + best_length[8*i + 1 +: 7];
                    move_phase <= 2'd0;
                    state      <= S_CENTRE_MOVE;
                end

                S_CENTRE_MOVE: begin
                    move_phase <= move_phase + 2'd1;
                    for (i = 0; i < 4; i = i + 1)
                        if (tap_now[7*i +: 7] != tap_goal[7*i +: 7]) begin
                            if (move_phase == 2'd1 || move_phase == 2'd2)
                                tap_move[i] <= 1'b1;
                            if (move_phase == 2'd3)
                                tap_now[7*i +: 7] <= tap_now[7*i +: 7] + 7'd1;
                        end
                    if (move_phase == 2'd0 && tap_now == tap_goal) begin
                        word_count   <= 10'd0;
                        dwell_first  <= 4'hF;
                        dwell_bad    <= 4'h0;
                        dwell_misses <= 8'd0;
                        if (eye_ok)
                            state <= S_SLIP;
                        else begin
                            table_first_pass <= 4'hF;
                            table_writes     <= 16'd0;
                            hit_age          <= 12'hFFF;
                            state            <= S_RELOCK;
                        end
                    end
                end

                S_SLIP:
                    if (line_valid) begin
                        if (word_count >= SETTLE_WORDS)
                            score_word;
                        word_count <= word_count + 10'd1;
                        if (word_count == SETTLE_WORDS + TRAIN_DWELL - 1) begin
                            word_count <= 10'd0;
                            long_count <= 16'd0;
                            lane_found <= 4'h0;
                            if (lane_good(0) && lane_good(1) && lane_good(2) && lane_good(3)) begin
                                rotation <= dwell_rotation;
                                state    <= S_ALIGN;
                            end else
                                state <= S_SWEEP_LOAD;
                        end
                    end

                S_ALIGN:
                    // Trust the selected bytes two words after the rotation changes
                    if (line_valid) begin
                        long_count <= long_count + 16'd1;
                        for (i = 0; i < 4; i = i + 1)
                            if (long_count >= 16'd2 && selected_training_sync[i] && !lane_found[i]) begin
                                lane_found[i] <= 1'b1;
                                lane_position[10*i +: 10] <= line_position;
                            end
                        if (lane_found == 4'hF) begin
                            long_count <= 16'd0;
                            state      <= S_DESKEW;
                        end
                        else if (long_count == 16'd2100)
                            state <= S_SWEEP_LOAD;
                    end

                S_DESKEW: begin
                    long_count <= long_count + 16'd1;
                    if (long_count == 16'd6) begin
                        for (i = 0; i < 4; i = i + 1)
                            lane_delay[2*i +: 2] <= lag[i][1:0];
                        sync_position <= lane_position[9:0] + latest;
                        long_count <= 16'd0;
                        hit_age    <= 12'hFFF;
                        state      <= offset_ok ? S_VERIFY : S_RELOCK;
                    end
                end

                S_VERIFY:
                    // Check only the word at the next block boundary, because a stream word can equal a sync word
                    if (line_valid) begin
                        long_count <= long_count + 16'd1;
                        if (long_count >= 16'd6 && line_boundary) begin
                            if (aligned_data_sync || aligned_training_sync) begin
                                word_count    <= 10'd1;
                                data_block    <= aligned_data_sync;
                                missed_once   <= 1'b0;
                                start_pending <= 1'b1;
                                gap_pending   <= 1'b0;
                                state         <= S_LOCKED;
                            end else begin
                                hit_age <= 12'hFFF;
                                state   <= S_RELOCK;
                            end
                        end
                    end

                S_LOCKED:
                    if (line_valid) begin
                        word_count <= word_count + 10'd1;
                        if (word_count == 10'd0) begin
                            if (aligned_data_sync || aligned_training_sync) begin
                                // Release the block before this sync word, now that its boundary has held
                                block_commit <= 1'b1;
                                data_block   <= aligned_data_sync;
                                missed_once  <= 1'b0;
                            end else begin
                                // Drop this block and the held one, because the boundary may have moved in either
                                block_discard <= 1'b1;
                                data_block    <= 1'b0;
                                gap_pending   <= 1'b1;
                                if (sync_errors != 8'hFF)
                                    sync_errors <= sync_errors + 8'd1;
                                if (missed_once) begin
                                    lost_toggle      <= ~lost_toggle;
                                    table_first_pass <= 4'hF;
                                    table_writes     <= 16'd0;
                                    hit_age          <= 12'hFFF;
                                    state            <= S_RELOCK;
                                end
                                missed_once <= 1'b1;
                            end
                        end else if (data_block) begin
                            block_write   <= 1'b1;
                            block_data    <= {gap_pending, start_pending, aligned};
                            start_pending <= 1'b0;
                            gap_pending   <= 1'b0;
                        end
                    end

                S_RELOCK:
                    if (hit_valid) begin
                        for (i = 0; i < 4; i = i + 1)
                            if (hit_now[i]) begin
                                lane_position[10*i +: 10]     <= hit_position;
                                candidate_rotation[3*i +: 3] <= hit_rotation_now[3*i +: 3];
                                hit_age[3*i +: 3]            <= 3'd0;
                            end else if (hit_age[3*i +: 3] != 3'd7)
                                hit_age[3*i +: 3] <= hit_age[3*i +: 3] + 3'd1;
                        if (|hit_now && all_recent) begin
                            rotation   <= merged_rotation;
                            long_count <= 16'd0;
                            state      <= S_DESKEW;
                        end else if (table_writes >= RELOCK_BLOCKS * 1024)
                            state <= S_SWEEP_LOAD;
                    end

                default:
                    state <= S_SWEEP_LOAD;
            endcase

            // Drop words while the FIFO is flushed, and flag the next one
            if (fifo_flush) begin
                block_write <= 1'b0;
                if (state == S_LOCKED)
                    gap_pending <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
