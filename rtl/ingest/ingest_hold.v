// Block hold and ingest FIFO

`default_nettype none

module ingest_hold (
    input  wire        clk_word,
    input  wire        rst_word,
    input  wire        word_write,
    input  wire [33:0] word_data,
    input  wire        block_commit,
    input  wire        block_discard,
    output wire        word_stopped,

    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        core_locked,
    output wire        stream_valid,
    input  wire        stream_ready,
    output wire [33:0] stream_data,
    output wire        link_up
);

    localparam [1:0] C_RUN    = 2'd0;
    localparam [1:0] C_SETTLE = 2'd1;
    localparam [1:0] C_DRAIN  = 2'd2;
    localparam [1:0] C_CLEAR  = 2'd3;

    function [11:0] to_gray;
        input [11:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // Each binary bit is the parity of the Gray bits from it up, taken as its own reduction rather than from the
    // bit above, so that no bit waits on a chain of the others
    function [11:0] from_gray;
        input [11:0] gray;
        integer i;
        begin
            for (i = 0; i < 12; i = i + 1)
                from_gray[i] = ^(gray >> i);
        end
    endfunction

    // Clear the word side on the core's request
    // The clear is asynchronous so that a stopped word clock still gets its
    // pointers cleared before the core reads them again. A core reset raises
    // the request a cycle later.
    reg  clear_request;
    wire word_clear;

    sync_reset word_clear_sync (.clk(clk_word), .reset_in(clear_request), .reset_out(word_clear));

    // Word side
    reg [11:0] write_pointer;
    reg [11:0] commit_pointer;
    reg [11:0] release_pointer;
    reg [11:0] write_gray;
    reg [11:0] release_gray;
    reg        word_beat;
    reg        frozen;
    reg        fifo_room;
    reg        pace;
    reg        crowded;
    reg        refusing;
    reg        gap_next;
    reg        start_next;
    reg        start_open;

    wire [11:0] read_gray_at_word;
    wire [11:0] held = write_pointer - release_pointer;
    wire [11:0] queued = release_pointer - from_gray(read_gray_at_word);

    // Stop at a word reset and stay stopped until the core has taken what it can
    assign word_stopped = rst_word || frozen || word_clear;

    // Take words while not full
    // After a drop, words are refused until 16 entries are free, so that one
    // overrun is not split into several gaps by the bursts of the drain.
    wire take = word_write && !word_stopped && !refusing && held != 12'd1024;

    // Release committed words to the core
    // Room is taken from a registered level, and the margin of eight covers the
    // words in flight. Words leave at the link's pace, one every second cycle,
    // because the framer stamps them as they arrive. A nearly full hold drains
    // at one a cycle, which happens for a few words at each block boundary and
    // after a stall.
    wire release_word = !word_stopped && fifo_room && release_pointer != commit_pointer && (pace || crowded);

    wire [11:0] write_next   = block_discard ? commit_pointer : write_pointer + {11'd0, take};
    wire [11:0] release_next = release_pointer + {11'd0, release_word};

    always @(posedge clk_word or posedge word_clear) begin
        if (word_clear) begin
            write_pointer   <= 12'd0;
            commit_pointer  <= 12'd0;
            release_pointer <= 12'd0;
            write_gray      <= 12'd0;
            release_gray    <= 12'd0;
            word_beat       <= 1'b0;
            frozen          <= 1'b0;
            fifo_room       <= 1'b0;
            pace            <= 1'b0;
            crowded         <= 1'b0;
            refusing        <= 1'b0;
            gap_next        <= 1'b0;
            start_next      <= 1'b0;
            start_open      <= 1'b0;
        end else begin
            word_beat <= !word_beat;
            if (rst_word)
                frozen <= 1'b1;

            // Take a word, or drop the block since the last commit
            write_pointer <= write_next;
            write_gray    <= to_gray(write_next);
            if (block_commit)
                commit_pointer <= write_pointer;

            // Note an overrun
            if (word_write && !word_stopped && !take) begin
                refusing   <= 1'b1;
                gap_next   <= 1'b1;
                start_next <= start_next | word_data[32];
            end else begin
                if (held < 12'd1008)
                    refusing <= 1'b0;
                if (take) begin
                    gap_next   <= 1'b0;
                    start_next <= 1'b0;
                end
            end

            // Give a discarded start flag to the next word taken
            if (take && (word_data[32] || start_next))
                start_open <= 1'b1;
            if (block_commit)
                start_open <= 1'b0;
            if (block_discard && start_open) begin
                start_open <= 1'b0;
                start_next <= 1'b1;
            end

            // Move committed words on
            release_pointer <= release_next;
            release_gray    <= to_gray(release_next);
            fifo_room       <= queued < 12'd1016;
            pace            <= !pace;
            crowded         <= held >= 12'd1018;
        end
    end

    // Cross the pointers and the word clock's beat
    // The write pointer steps back at a discarded block, so its Gray code can
    // change in many bits at once. The core samples it only after the beat has
    // been still for three cycles, when every bit has settled.
    wire [11:0] release_gray_at_core;
    wire [11:0] write_gray_at_core;
    wire        beat_at_core;
    reg  [11:0] read_gray;

    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : pointer_sync
            sync_bit release_to_core (.clk(clk_core), .d(release_gray[b]), .q(release_gray_at_core[b]));
            sync_bit write_to_core   (.clk(clk_core), .d(write_gray[b]),   .q(write_gray_at_core[b]));
            sync_bit read_to_word    (.clk(clk_word), .d(read_gray[b]),    .q(read_gray_at_word[b]));
        end
    endgenerate

    sync_bit beat_sync (.clk(clk_core), .d(word_beat), .q(beat_at_core));

    wire word_gone;

    sync_reset word_gone_sync (.clk(clk_core), .reset_in(rst_word), .reset_out(word_gone));

    // Core side
    reg  [1:0]  state;
    reg  [11:0] read_pointer;
    reg  [11:0] limit;
    reg  [11:0] stop_pointer;
    reg         stop_armed;
    reg         beat_seen;
    reg  [1:0]  still;
    reg  [2:0]  settle;
    reg  [3:0]  pace_sum;
    reg         pace_credit;
    reg         run_link;
    reg         drain_link;

    wire [11:0] released = from_gray(release_gray_at_core);
    wire [11:0] written  = from_gray(write_gray_at_core);

    // A pointer at or behind another, both within one buffer of the read pointer
    wire [11:0] stop_to_written  = written - stop_pointer;
    wire [11:0] stop_to_released = released - stop_pointer;
    wire        stop_first = stop_armed && !stop_to_written[11];
    wire        stop_passed = stop_to_released != 12'd0 && !stop_to_released[11];

    wire beat_still = beat_at_core == beat_seen;
    wire stall      = beat_still && still == 2'd2;

    // Compare the read pointer with the limit before the pop is known
    // Pick the drain's end from both compares by the pop, because comparing
    // read_next puts the increment behind the pop on the path into the enables.
    wire at_limit   = read_pointer == limit;
    wire last_word  = read_pointer + 12'd1 == limit;

    // Compare the pointers in Gray code to keep the binary conversion out of the read address
    assign stream_valid = !rst_core && (state == C_RUN   ? release_gray_at_core != read_gray :
                                        state == C_DRAIN ? !at_limit && pace_credit : 1'b0);

    assign link_up = state == C_RUN ? run_link : drain_link;

    wire        pop        = stream_valid && stream_ready;
    wire [11:0] read_next  = read_pointer + {11'd0, pop};
    wire        drain_done = pop ? last_word : at_limit;

    // Read ahead so the head word is on stream_data
    dual_clock_ram #(.WIDTH(34), .DEPTH_LOG2(11)) buffer (
        .write_clk(clk_word),
        .write(take),
        .write_address(write_pointer[10:0]),
        .write_data({word_data[33] | gap_next, word_data[32] | start_next, word_data[31:0]}),
        .read_clk(clk_core),
        .read_address(read_next[10:0]),
        .read_data(stream_data)
    );

    always @(posedge clk_core) begin
        if (rst_core) begin
            state         <= C_CLEAR;
            clear_request <= 1'b1;
            read_pointer  <= 12'd0;
            read_gray     <= 12'd0;
            stop_armed    <= 1'b0;
            beat_seen     <= 1'b0;
            still         <= 2'd0;
            settle        <= 3'd0;
            pace_sum      <= 4'd0;
            pace_credit   <= 1'b0;
            run_link      <= 1'b0;
            drain_link    <= 1'b0;
        end else begin
            read_pointer <= read_next;
            read_gray    <= to_gray(read_next);

            // Watch the word clock
            beat_seen <= beat_at_core;
            if (!beat_still)
                still <= 2'd0;
            else if (still != 2'd3)
                still <= still + 2'd1;

            // Pace the drain at the link's word rate, 5 words in 12 cycles
            if (pop)
                pace_credit <= 1'b0;
            if (pace_sum >= 4'd7) begin
                pace_sum    <= pace_sum - 4'd7;
                pace_credit <= 1'b1;
            end else
                pace_sum <= pace_sum + 4'd5;

            case (state)
                C_RUN: begin
                    run_link <= core_locked && !word_gone;

                    // Mark the first stall since the block before it was released
                    if (stall) begin
                        stop_armed <= 1'b1;
                        if (!stop_first)
                            stop_pointer <= written;
                    end else if (stop_passed)
                        stop_armed <= 1'b0;

                    if (word_gone) begin
                        drain_link <= run_link;
                        settle     <= 3'd0;
                        state      <= C_SETTLE;
                    end
                end

                // Let the word side stop and its pointers settle
                C_SETTLE: begin
                    settle <= settle + 3'd1;
                    if (settle == 3'd7) begin
                        limit       <= stop_first ? stop_pointer : written;
                        pace_credit <= 1'b0;
                        state       <= C_DRAIN;
                    end
                end

                C_DRAIN:
                    if (drain_done) begin
                        drain_link    <= 1'b0;
                        settle        <= 3'd0;
                        clear_request <= 1'b1;
                        state         <= C_CLEAR;
                    end

                // Restart both sides from empty once the word side is cleared and out of reset
                default: begin
                    read_pointer <= 12'd0;
                    read_gray    <= 12'd0;
                    stop_armed   <= 1'b0;
                    run_link     <= 1'b0;
                    if (settle != 3'd7)
                        settle <= settle + 3'd1;
                    else if (!word_gone && released == 12'd0 && written == 12'd0) begin
                        clear_request <= 1'b0;
                        state         <= C_RUN;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
