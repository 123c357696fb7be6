// Frame builder and time base

`default_nettype none

module framer (
    input  wire        clk_core,
    input  wire        rst_core,

    input  wire        stream_valid,
    output wire        stream_ready,
    input  wire [31:0] stream_data,
    input  wire        stream_start,
    input  wire        stream_gap,
    input  wire        link_locked,
    input  wire        lock_lost,

    output wire        frame_valid,
    input  wire        frame_ready,
    output reg  [31:0] frame_data,
    output reg         frame_first,
    output reg         frame_last,

    input  wire        time_load,
    input  wire [47:0] time_load_value,
    output reg  [47:0] time_now,

    input  wire        record_enable,
    input  wire        stop_request,
    output wire        open_valid,
    input  wire        open_ready,
    output reg  [47:0] open_time,
    input  wire [15:0] open_number,
    input  wire        open_media_full,
    output wire        close_valid,
    input  wire        close_ready,
    output reg  [1:0]  close_reason,
    output reg  [47:0] close_time,
    output reg  [31:0] close_frames,
    output reg         recording,

    input  wire [31:0] ingest_status,
    input  wire [27:0] ingest_delay_taps,
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg  [31:0] reg_rdata
);

    localparam [31:0] FRAME_SYNC      = 32'h52535346;
    localparam [8:0]  PAYLOAD_WORDS   = 9'd504;
    localparam [8:0]  HEADER_WORDS    = 9'd8;

    localparam [1:0]  REASON_HOST     = 2'd0;
    localparam [1:0]  REASON_POWER    = 2'd1;
    localparam [1:0]  REASON_LINK     = 2'd2;

    localparam [6:0]  OPEN_HOLD_CYCLES = 7'd64;

    localparam [2:0]  W_IDLE    = 3'd0;
    localparam [2:0]  W_OPEN    = 3'd1;
    localparam [2:0]  W_FILL    = 3'd2;
    localparam [2:0]  W_PAD     = 3'd3;
    localparam [2:0]  W_DRAIN   = 3'd4;
    localparam [2:0]  W_CLOSE   = 3'd5;
    localparam [2:0]  W_REFUSED = 3'd6;
    localparam [2:0]  W_STOPPED = 3'd7;

    // Hold handshakes low in reset
    reg frame_offer;
    reg open_offer;
    reg close_offer;

    assign frame_valid = frame_offer && !rst_core;
    assign open_valid  = open_offer && !rst_core;
    assign close_valid = close_offer && !rst_core;

    // Time base, one tick every nine cycles
    reg [3:0] prescale;

    always @(posedge clk_core) begin
        if (rst_core) begin
            prescale <= 4'd0;
            time_now <= 48'd0;
        end else if (time_load) begin
            prescale <= 4'd0;
            time_now <= time_load_value;
        end else if (prescale == 4'd8) begin
            prescale <= 4'd0;
            time_now <= time_now + 48'd1;
        end else
            prescale <= prescale + 4'd1;
    end

    // Frame buffer, two halves
    reg [31:0] buffer [0:1023];
    reg [31:0] buffer_read;

    // Metadata of each half
    reg [1:0]  half_full;
    reg [8:0]  half_words   [0:1];
    reg [47:0] half_time    [0:1];
    reg [31:0] half_sequence [0:1];
    reg [15:0] half_number  [0:1];
    reg [2:0]  half_flags   [0:1];

    // Writer state
    reg [2:0]  write_state;
    reg        fill_half;
    reg [8:0]  fill_words;
    reg        fill_gap;
    reg [47:0] fill_time;
    reg [31:0] frame_sequence;
    reg [15:0] number;
    reg [4:0]  pad_count;
    reg        lost_latched;
    reg        stale;
    reg        refused;
    reg [6:0]  open_wait;

    // Register the ingest stream
    // The ingest FIFO's block RAM output feeds the start-of-block test, so a
    // ready computed from it straight into the FIFO's read address misses 90 MHz.
    wire        word_valid;
    wire        word_ready;
    wire [31:0] word_data;
    wire        word_start;
    wire        word_gap;
    wire        slice_ready;

    // Take no new word into a recording once the link is down
    // The words already in the slice arrived before link_locked fell, so the
    // recording takes them before it closes.
    wire intake_open = link_locked || write_state != W_FILL;

    assign stream_ready = slice_ready && intake_open;

    skid_buffer #(
        .WIDTH(34)
    ) stream_slice (
        .clk(clk_core),
        .reset(rst_core),
        .in_valid(stream_valid && intake_open),
        .in_ready(slice_ready),
        .in_data({stream_gap, stream_start, stream_data}),
        .out_valid(word_valid),
        .out_ready(word_ready),
        .out_data({word_gap, word_start, word_data})
    );

    // Completed frame for the emitter
    reg        complete;
    reg [8:0]  complete_words;
    reg [2:0]  complete_flags;
    reg [47:0] complete_time;

    wire closing_trigger = !record_enable || (!link_locked && !word_valid) || lost_latched || stop_request;
    wire want_open       = record_enable && link_locked && !stop_request;

    // Take stream words while filling, and drop them in every other state
    // An open held by the index can wait for up to tBERS, a refused open for the record enable to fall
    // and a close for up to 18 frames to leave, each longer than the ingest FIFO lasts, so a stall would
    // only hand the next recording a stale backlog and a gap. The word an open is raised on stays at the
    // head for the first 64 cycles of its wait, longer than an open that the index does not hold waits.
    wire open_hold    = (write_state == W_IDLE && want_open && !(stale && !word_start)) ||
                        (write_state == W_OPEN && open_wait != OPEN_HOLD_CYCLES);
    wire idle_discard = write_state != W_FILL && !open_hold;
    wire fill_accept  = write_state == W_FILL && !closing_trigger && !half_full[fill_half] && !complete;

    assign word_ready = idle_discard || fill_accept;

    wire take_word = word_valid && fill_accept;

    always @(posedge clk_core)
        if (take_word)
            buffer[{fill_half, fill_words + HEADER_WORDS}] <= word_data;

    // Emitter state
    reg        emit_half;
    reg [8:0]  emit_index;
    wire       emit_ready   = half_full[emit_half];
    wire       emit_advance = emit_ready && (!frame_offer || frame_ready);
    wire [8:0] read_index   = emit_advance ? emit_index + 9'd1 : emit_index;
    wire       emit_done    = emit_advance && emit_index == 9'd511;

    always @(posedge clk_core)
        buffer_read <= buffer[{emit_half, read_index}];

    // Pad count after the frame that completes now
    wire [4:0] pad_after_partial = {1'b0, 4'd0 - (frame_sequence[3:0] + 4'd1)};
    wire [4:0] pad_without_partial = 5'd16 - {1'b0, frame_sequence[3:0]};

    // Counters for the registers
    reg [31:0] frames_emitted;
    reg [31:0] fill_frames;
    reg [31:0] gap_events;
    reg [31:0] lock_losses;
    reg [31:0] recordings_opened;

    always @(posedge clk_core) begin
        complete <= 1'b0;

        if (rst_core) begin
            write_state  <= W_IDLE;
            fill_half    <= 1'b0;
            fill_words   <= 9'd0;
            fill_gap     <= 1'b0;
            frame_sequence     <= 32'd0;
            number       <= 16'd0;
            pad_count    <= 5'd0;
            lost_latched <= 1'b0;
            stale        <= 1'b0;
            refused      <= 1'b0;
            open_wait    <= 7'd0;
            open_offer   <= 1'b0;
            close_offer  <= 1'b0;
            recording    <= 1'b0;
            gap_events   <= 32'd0;
            lock_losses  <= 32'd0;
            recordings_opened <= 32'd0;
        end else begin
            if (lock_lost) begin
                lost_latched <= 1'b1;
                lock_losses  <= lock_losses + 32'd1;
            end

            // Clear the stale mark at the first start word, also when it is dropped during a close
            if (write_state != W_FILL && word_valid && word_start)
                stale <= 1'b0;

            case (write_state)
                W_IDLE: begin
                    lost_latched <= 1'b0;
                    if (want_open && !(stale && !(word_valid && word_start))) begin
                        open_offer  <= 1'b1;
                        open_time   <= time_now;
                        open_wait   <= 7'd0;
                        write_state <= W_OPEN;
                    end
                end

                W_OPEN: begin
                    if (open_wait != OPEN_HOLD_CYCLES)
                        open_wait <= open_wait + 7'd1;

                    if (open_ready) begin
                        open_offer <= 1'b0;
                        if (open_media_full) begin
                            refused     <= 1'b1;
                            write_state <= W_REFUSED;
                        end else begin
                            refused     <= 1'b0;
                            number      <= open_number;
                            frame_sequence    <= 32'd0;
                            fill_words  <= 9'd0;
                            fill_gap    <= 1'b0;
                            recording   <= 1'b1;

                            // Close at once an open answered after its stop, so it leaves no fill unit
                            // Test the link whatever words are held, because they belong to the lock that ended.
                            if (closing_trigger || !link_locked) begin
                                close_reason <= stop_request ? REASON_POWER : record_enable ? REASON_LINK : REASON_HOST;
                                stale        <= !link_locked || lost_latched;
                                write_state  <= W_DRAIN;
                            end else begin
                                recordings_opened <= recordings_opened + 32'd1;
                                write_state       <= W_FILL;
                            end
                        end
                    end else if (stop_request) begin
                        // Withdraw the request, because the index answers no open during a power fail
                        open_offer  <= 1'b0;
                        write_state <= W_STOPPED;
                    end
                end

                W_FILL:
                    if (!complete && stop_request) begin
                        // Power fail drops the partial frame, because the open unit is never programmed
                        close_reason <= REASON_POWER;
                        fill_words   <= 9'd0;
                        write_state  <= W_DRAIN;
                    end else if (!complete && closing_trigger) begin
                        close_reason <= record_enable ? REASON_LINK : REASON_HOST;
                        stale        <= !link_locked || lost_latched;
                        if (fill_words != 9'd0) begin
                            complete       <= 1'b1;
                            complete_words <= fill_words;
                            complete_flags <= {pad_after_partial == 5'd0, fill_gap, 1'b0};
                            complete_time  <= fill_time;
                            pad_count      <= pad_after_partial;
                            write_state    <= W_PAD;
                        end else if (frame_sequence == 32'd0) begin
                            // Close with no frame a recording that took no stream word
                            write_state <= W_DRAIN;
                        end else begin
                            pad_count   <= pad_without_partial;
                            write_state <= W_PAD;
                        end
                    end else if (take_word) begin
                        if (fill_words == 9'd0)
                            fill_time <= time_now;
                        if (word_gap) begin
                            fill_gap   <= 1'b1;
                            gap_events <= gap_events + 32'd1;
                        end
                        fill_words <= fill_words + 9'd1;
                        if (fill_words == PAYLOAD_WORDS - 9'd1) begin
                            complete       <= 1'b1;
                            complete_words <= PAYLOAD_WORDS;
                            complete_flags <= {1'b0, fill_gap || word_gap, 1'b0};
                            complete_time  <= fill_time;
                        end
                    end

                W_PAD:
                    if (stop_request) begin
                        close_reason <= REASON_POWER;
                        write_state  <= W_DRAIN;
                    end else if (pad_count == 5'd0)
                        write_state <= W_DRAIN;
                    else if (!complete && !half_full[fill_half]) begin
                        complete       <= 1'b1;
                        complete_words <= 9'd0;
                        complete_flags <= {pad_count == 5'd1, 1'b0, 1'b1};
                        complete_time  <= time_now;
                        pad_count      <= pad_count - 5'd1;
                    end

                W_DRAIN:
                    if (!complete && half_full == 2'b00) begin
                        close_offer  <= 1'b1;
                        close_time   <= time_now;
                        close_frames <= frame_sequence;
                        write_state  <= W_CLOSE;
                    end

                W_CLOSE:
                    if (close_ready) begin
                        close_offer <= 1'b0;
                        recording   <= 1'b0;
                        write_state <= close_reason == REASON_POWER ? W_STOPPED : W_IDLE;
                    end

                W_REFUSED:
                    if (!record_enable)
                        write_state <= W_IDLE;

                default:
                    if (!stop_request)
                        write_state <= W_IDLE;
            endcase

            // Hand a completed frame to the emitter
            if (complete) begin
                half_words[fill_half]    <= complete_words;
                half_flags[fill_half]    <= complete_flags;
                half_time[fill_half]     <= complete_time;
                half_sequence[fill_half] <= frame_sequence;
                half_number[fill_half]   <= number;
                fill_half  <= ~fill_half;
                fill_words <= 9'd0;
                fill_gap   <= 1'b0;
                frame_sequence   <= frame_sequence + 32'd1;
            end
        end
    end

    // Emit header and payload words
    reg [31:0] header_word;
    reg [31:0] payload_word;

    always @* begin
        case (emit_index[2:0])
            3'd0:    header_word = FRAME_SYNC;
            3'd1:    header_word = {half_number[emit_half], half_sequence[emit_half][31:16]};
            3'd2:    header_word = {half_sequence[emit_half][15:0], half_time[emit_half][47:32]};
            3'd3:    header_word = half_time[emit_half][31:0];
            3'd4:    header_word = {5'd0, half_words[emit_half], 2'b00, 5'd0, half_flags[emit_half], 8'd0};
            default: header_word = 32'd0;
        endcase
        payload_word = emit_index - HEADER_WORDS < half_words[emit_half] ? buffer_read : 32'd0;
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            frame_offer    <= 1'b0;
            frame_first    <= 1'b0;
            frame_last     <= 1'b0;
            emit_half      <= 1'b0;
            emit_index     <= 9'd0;
            half_full      <= 2'b00;
            frames_emitted <= 32'd0;
            fill_frames    <= 32'd0;
        end else begin
            if (frame_offer && frame_ready)
                frame_offer <= 1'b0;

            if (emit_advance) begin
                frame_offer <= 1'b1;
                frame_data  <= emit_index < HEADER_WORDS ? header_word : payload_word;
                frame_first <= emit_index == 9'd0;
                frame_last  <= emit_index == 9'd511;
                emit_index  <= emit_index + 9'd1;
            end

            if (emit_done) begin
                half_full[emit_half] <= 1'b0;
                emit_half      <= ~emit_half;
                frames_emitted <= frames_emitted + 32'd1;
                if (half_flags[emit_half][0])
                    fill_frames <= fill_frames + 32'd1;
            end

            if (complete)
                half_full[fill_half] <= 1'b1;
        end
    end

    // Register block at 0100h
    localparam [7:0] ADDRESS_INGEST_STATUS = 8'h00;
    localparam [7:0] ADDRESS_DELAY_TAPS    = 8'h04;
    localparam [7:0] ADDRESS_FRAMER_STATUS = 8'h08;
    localparam [7:0] ADDRESS_FRAMES        = 8'h0C;
    localparam [7:0] ADDRESS_FILL_FRAMES   = 8'h10;
    localparam [7:0] ADDRESS_GAPS          = 8'h14;
    localparam [7:0] ADDRESS_LOCK_LOSSES   = 8'h18;
    localparam [7:0] ADDRESS_RECORDINGS    = 8'h1C;
    localparam [7:0] ADDRESS_SEQUENCE      = 8'h20;

    always @(posedge clk_core) begin
        reg_ack   <= 1'b0;
        reg_rdata <= 32'd0;
        if (!rst_core && reg_valid && reg_addr[15:8] == 8'h01) begin
            reg_ack <= 1'b1;
            if (!reg_write)
                case (reg_addr[7:0])
                    ADDRESS_INGEST_STATUS: reg_rdata <= ingest_status;
                    ADDRESS_DELAY_TAPS:    reg_rdata <= {4'd0, ingest_delay_taps};
                    ADDRESS_FRAMER_STATUS: reg_rdata <= {number, 9'd0, write_state, refused, stale,
                                                         link_locked, recording};
                    ADDRESS_FRAMES:        reg_rdata <= frames_emitted;
                    ADDRESS_FILL_FRAMES:   reg_rdata <= fill_frames;
                    ADDRESS_GAPS:          reg_rdata <= gap_events;
                    ADDRESS_LOCK_LOSSES:   reg_rdata <= lock_losses;
                    ADDRESS_RECORDINGS:    reg_rdata <= recordings_opened;
                    ADDRESS_SEQUENCE:      reg_rdata <= frame_sequence;
                    default:               reg_rdata <= 32'd0;
                endcase
        end
    end

endmodule

`default_nettype wire
