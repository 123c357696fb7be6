// LVDS ingest

`default_nettype none

module lvds_ingest #(
    parameter TRAIN_DWELL = 64
) (
    input  wire [3:0]  lvds_data,
    input  wire        clk_bit,
    input  wire        clk_word,
    input  wire        rst_word,

    input  wire        clk_core,
    input  wire        rst_core,
    output wire        stream_valid,
    input  wire        stream_ready,
    output wire [31:0] stream_data,
    output wire        stream_start,
    output wire        stream_gap,
    output wire        link_locked,
    output reg         lock_lost,
    output reg  [31:0] status,
    output reg  [27:0] delay_taps
);

    // Lane pads
    wire [3:0]  tap_load;
    wire [3:0]  tap_move;
    wire [3:0]  delayed;
    wire [15:0] nibbles;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : pad
            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) delay (
                .A(lvds_data[lane]),
                .LOADN(~tap_load[lane]),
                .MOVE(tap_move[lane]),
                .DIRECTION(1'b0),
                .Z(delayed[lane]),
                .CFLAG()
            );

            IDDRX2F gearing (
                .D(delayed[lane]),
                .SCLK(clk_word),
                .ECLK(clk_bit),
                .RST(rst_word),
                .ALIGNWD(1'b0),
                .Q0(nibbles[4*lane + 3]),
                .Q1(nibbles[4*lane + 2]),
                .Q2(nibbles[4*lane + 1]),
                .Q3(nibbles[4*lane])
            );
        end
    endgenerate

    // Word side of the hold stopped or cleared
    wire hold_stopped;

    // Word-domain training and alignment
    wire        block_write;
    wire [33:0] block_data;
    wire        block_commit;
    wire        block_discard;
    wire        word_locked;
    wire        lost_toggle;
    wire [31:0] status_word;
    wire [27:0] taps_word;

    ingest_aligner #(
        .TRAIN_DWELL(TRAIN_DWELL)
    ) aligner (
        .clk_word(clk_word),
        .rst_word(rst_word),
        .nibbles(nibbles),
        .tap_load(tap_load),
        .tap_move(tap_move),
        .block_write(block_write),
        .block_data(block_data),
        .block_commit(block_commit),
        .block_discard(block_discard),
        .fifo_flush(hold_stopped),
        .locked(word_locked),
        .lost_toggle(lost_toggle),
        .status_word(status_word),
        .delay_taps(taps_word)
    );

    // Hold each block until the next sync word has checked, and cross it to the core
    wire [33:0] stream_word;
    wire        core_locked;

    ingest_hold hold (
        .clk_word(clk_word),
        .rst_word(rst_word),
        .word_write(block_write),
        .word_data(block_data),
        .block_commit(block_commit),
        .block_discard(block_discard),
        .word_stopped(hold_stopped),
        .clk_core(clk_core),
        .rst_core(rst_core),
        .core_locked(core_locked),
        .stream_valid(stream_valid),
        .stream_ready(stream_ready),
        .stream_data(stream_word),
        .link_up(link_locked)
    );

    assign stream_data  = stream_word[31:0];
    assign stream_start = stream_word[32];
    assign stream_gap   = stream_word[33];

    // Hold the core view while either domain is in reset
    wire word_hold;
    wire core_reset_hold;

    sync_reset word_hold_sync (.clk(clk_core), .reset_in(rst_word), .reset_out(word_hold));
    sync_reset core_hold_sync (.clk(clk_core), .reset_in(rst_core), .reset_out(core_reset_hold));

    wire core_hold = word_hold | core_reset_hold;

    // Lock state into the core
    wire locked_at_core;
    wire lost_at_core;
    reg  lost_seen;

    sync_bit locked_sync (.clk(clk_core), .d(word_locked), .q(locked_at_core));
    sync_bit lost_sync   (.clk(clk_core), .d(lost_toggle), .q(lost_at_core));

    assign core_locked = locked_at_core && !core_hold;

    // Track the toggle through resets so a cleared toggle never reads as a loss
    always @(posedge clk_core) begin
        lost_seen <= lost_at_core;
        lock_lost <= !core_hold && lost_at_core != lost_seen;
    end

    // Snapshot status into the core
    wire        status_request;
    wire        status_answer_valid;
    wire [59:0] status_answer;
    reg         status_respond;

    handshake_bridge #(
        .REQ_WIDTH(1),
        .RSP_WIDTH(60)
    ) status_bridge (
        .src_clk(clk_core),
        .src_reset(rst_core),
        .src_valid(1'b1),
        .src_ready(),
        .src_data(1'b0),
        .src_rsp_valid(status_answer_valid),
        .src_rsp_data(status_answer),
        .src_dropped(),
        .dst_clk(clk_word),
        .dst_reset(rst_word),
        .dst_valid(status_request),
        .dst_ready(1'b1),
        .dst_data(),
        .dst_rsp_valid(status_respond),
        .dst_rsp_data({taps_word, status_word})
    );

    always @(posedge clk_word)
        status_respond <= status_request && !rst_word;

    always @(posedge clk_core) begin
        if (core_hold) begin
            status     <= 32'd0;
            delay_taps <= 28'd0;
        end else if (status_answer_valid) begin
            status     <= status_answer[31:0];
            delay_taps <= status_answer[59:32];
        end
    end

endmodule

`default_nettype wire
