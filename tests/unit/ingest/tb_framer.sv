// Framer testbench

`timescale 1ns/1ps
`default_nettype none

module tb_framer;

    logic clk_core = 0;
    always #5.55 clk_core = ~clk_core;

    logic rst_core = 1;

    // Stream source
    logic        stream_valid = 0;
    wire         stream_ready;
    logic [31:0] stream_data = 0;
    logic        stream_start = 0;
    logic        stream_gap = 0;
    logic        link_locked = 0;
    logic        lock_lost = 0;

    // Frame sink
    wire         frame_valid, frame_first, frame_last;
    logic        frame_ready = 0;
    wire  [31:0] frame_data;

    // Time base and recording control
    logic        time_load = 0;
    logic [47:0] time_load_value = 0;
    wire  [47:0] time_now;
    logic        record_enable = 0;
    logic        stop_request = 0;
    wire         open_valid;
    logic        open_ready = 0;
    wire  [47:0] open_time;
    logic [15:0] open_number = 16'h0100;
    logic        open_media_full = 0;
    wire         close_valid;
    logic        close_ready = 0;
    wire  [1:0]  close_reason;
    wire  [47:0] close_time;
    wire  [31:0] close_frames;
    wire         recording;

    // Register bus
    logic        reg_valid = 0, reg_write = 0;
    logic [15:0] reg_addr = 0;
    logic [31:0] reg_wdata = 0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    framer dut (
        .clk_core(clk_core), .rst_core(rst_core),
        .stream_valid(stream_valid), .stream_ready(stream_ready), .stream_data(stream_data),
        .stream_start(stream_start), .stream_gap(stream_gap),
        .link_locked(link_locked), .lock_lost(lock_lost),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_first(frame_first), .frame_last(frame_last),
        .time_load(time_load), .time_load_value(time_load_value), .time_now(time_now),
        .record_enable(record_enable), .stop_request(stop_request),
        .open_valid(open_valid), .open_ready(open_ready), .open_time(open_time),
        .open_number(open_number), .open_media_full(open_media_full),
        .close_valid(close_valid), .close_ready(close_ready), .close_reason(close_reason),
        .close_time(close_time), .close_frames(close_frames), .recording(recording),
        .ingest_status(32'h1234_5678), .ingest_delay_taps(28'h0ABCDEF),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    int checks_failed[string];
    string check_names[$];

    task automatic fail(input string name, input string message);
        if (checks_failed[name] < 5) $display("FAIL %s: %s at %0t ns", name, message, $time / 1000);
        checks_failed[name]++;
    endtask

    // Stream words: a counter, with start and gap flags set by the test
    int  source_rate = 60;
    int  source_limit = -1;
    bit  next_start = 0;
    bit  next_gap = 0;
    int  skip_words = 0;

    typedef struct { logic [31:0] word; bit gap; logic [47:0] stamp; } taken_t;
    taken_t taken[$];
    int words_taken = 0;
    int held_words = 0;
    int refused_words = 0;
    bit count_refused = 0;

    // Paced source: words arrive at the link's pace, 5 in 12 core cycles, into a FIFO as deep as the
    // ingest FIFO. A word that finds it full is lost, and the next word that gets in carries the gap flag.
    localparam int PACED_DEPTH = 1020;
    typedef struct { logic [31:0] word; bit start; bit gap; } arrival_t;
    bit          paced = 0;
    bit          paced_halt = 0;
    arrival_t    paced_fifo[$];
    int          paced_phase = 0;
    int          paced_lost = 0;
    bit          paced_gap = 0;
    logic [31:0] paced_count = 32'h8000_0000;
    realtime     arrival_time[logic [31:0]];
    logic [31:0] start_word = 0;

    always @(posedge clk_core) begin
        if (rst_core && stream_ready) fail("reset", "stream_ready high in reset");
        if (stream_valid && stream_ready) begin
            if (recording)
                words_taken++;
            if (open_valid)
                held_words++;
            if (count_refused)
                refused_words++;
            if (paced && paced_fifo.size() != 0)
                void'(paced_fifo.pop_front());
            else begin
                if (stream_start) next_start = 0;
                if (stream_gap) next_gap = 0;
                stream_valid <= 0;
                stream_data <= stream_data + 1 + skip_words;
                skip_words = 0;
            end
        end
        if (paced) begin
            // No word arrives while the link is down
            if (!paced_halt) paced_phase += 5;
            if (paced_phase >= 12) begin
                paced_phase -= 12;
                if (next_start) start_word = paced_count;
                if (paced_fifo.size() < PACED_DEPTH) begin
                    paced_fifo.push_back('{paced_count, next_start, paced_gap});
                    arrival_time[paced_count] = $realtime;
                    next_start = 0;
                    paced_gap = 0;
                end else begin
                    paced_lost++;
                    paced_gap = 1;
                end
                paced_count++;
            end
            stream_valid <= paced_fifo.size() != 0;
            if (paced_fifo.size() != 0) begin
                stream_data  <= paced_fifo[0].word;
                stream_start <= paced_fifo[0].start;
                stream_gap   <= paced_fifo[0].gap;
            end
        end else if ((!stream_valid || stream_ready) && $urandom_range(0, 99) < source_rate &&
                     (source_limit < 0 || words_taken < source_limit || !recording)) begin
            stream_valid <= 1;
            stream_start <= next_start;
            stream_gap   <= next_gap;
        end
    end

    // Record the words the framer writes into a frame
    // Note the first word of each recording, its age at the open for the paced source, and every
    // word after it that does not follow the one before
    realtime     opened_at = 0;
    realtime     first_word_age = 0;
    bit          first_word_due = 0;
    logic [31:0] first_word = 0;
    logic [31:0] last_taken = 0;
    int          order_breaks = 0;

    always @(posedge clk_core)
        if (dut.word_valid && dut.fill_accept) begin
            taken.push_back('{dut.word_data, dut.word_gap, time_now});
            if (first_word_due) begin
                first_word = dut.word_data;
                if (arrival_time.exists(dut.word_data))
                    first_word_age = opened_at - arrival_time[dut.word_data];
            end else if (dut.word_data != last_taken + 32'd1)
                order_breaks++;
            last_taken = dut.word_data;
            first_word_due = 0;
        end

    // Count the words dropped while an open waits, and note the start word and each recording's first word
    // An open answered within 64 cycles must drop none, so its recording starts on the word it was raised on.
    int          wait_cycles = 0;
    int          wait_dropped = 0;

    always @(posedge clk_core) begin
        if (stream_valid && stream_ready && stream_start)
            start_word = stream_data;
        if (!open_valid) begin
            wait_cycles = 0;
            wait_dropped = 0;
        end else begin
            wait_cycles++;
            if (dut.word_valid && dut.word_ready)
                wait_dropped++;
            if (open_ready && wait_cycles <= 64 && wait_dropped != 0)
                fail("open_words", $sformatf("%0d words dropped in the %0d cycles before the answer",
                                             wait_dropped, wait_cycles));
        end
    end

    // Index model
    int opens = 0, closes = 0;
    bit hold_open = 0;
    logic [1:0] last_reason;
    int last_close_frames;

    always @(posedge clk_core) begin
        open_ready  <= open_valid && !open_ready && !hold_open && $urandom_range(0, 3) == 0;
        close_ready <= close_valid && !close_ready && $urandom_range(0, 3) == 0;
        if (open_valid && open_ready) begin
            opens++;
            if (open_time > time_now) fail("open_close", "open time in the future");
        end
        if (open_valid && open_ready && !open_media_full) begin
            open_number <= open_number + 1;
            opened_at = $realtime;
            first_word_due = 1;
        end
        if (close_valid && close_ready) begin
            closes++;
            last_reason = close_reason;
            last_close_frames = close_frames;
        end
    end

    // Frame checker
    int frame_ready_rate = 80;
    logic [31:0] frame_words[$];
    int  frames = 0, fill_frames = 0, gap_frames = 0, last_frames = 0;
    int  expected_sequence = 0;
    bit  closing_part = 0;
    logic [15:0] current_number;
    bit  expect_new_recording = 1;

    task automatic check_frame();
        logic [15:0] number;
        logic [31:0] sequence_number;
        logic [47:0] stamp;
        logic [15:0] length;
        logic [7:0]  flags;
        int          payload;
        number          = frame_words[1][31:16];
        sequence_number = {frame_words[1][15:0], frame_words[2][31:16]};
        stamp           = {frame_words[2][15:0], frame_words[3]};
        length          = frame_words[4][31:16];
        flags           = frame_words[4][15:8];
        payload         = length / 4;
        frames++;

        if (frame_words[0] != 32'h52535346) fail("header", "bad frame sync");
        if (frame_words[4][7:0] != 0 || frame_words[5] != 0 || frame_words[6] != 0 || frame_words[7] != 0)
            fail("header", "reserved header bytes not zero");
        if (expect_new_recording) begin
            current_number = number;
            expected_sequence = 0;
            expect_new_recording = 0;
            closing_part = 0;
        end
        if (number != current_number) fail("header", "recording number changed inside a recording");
        if (sequence_number != expected_sequence)
            fail("header", $sformatf("sequence %0d, expected %0d", sequence_number, expected_sequence));
        expected_sequence++;
        if (length > 2016 || length % 4 != 0) fail("header", $sformatf("bad length %0d", length));

        if (flags[0]) begin
            fill_frames++;
            closing_part = 1;
            if (length != 0) fail("fill_padding", "fill frame with a payload length");
            if (flags[1]) fail("gap_flag", "gap flag on a fill frame");
            for (int i = 8; i < 512; i++)
                if (frame_words[i] != 0) begin
                    fail("fill_padding", "fill frame payload not zero");
                    break;
                end
        end else begin
            bit any_gap;
            if (closing_part) fail("fill_padding", "data frame after the short or fill frames");
            if (payload < 504) closing_part = 1;
            any_gap = 0;
            for (int i = 0; i < payload; i++) begin
                taken_t entry;
                if (taken.size() == 0) begin
                    fail("payload", "frame carries more words than were taken");
                    break;
                end
                entry = taken.pop_front();
                if (i == 0 && entry.stamp != stamp)
                    fail("time_stamp", $sformatf("stamp %0d, first word taken at %0d", stamp, entry.stamp));
                if (entry.word != frame_words[8 + i]) begin
                    fail("payload", $sformatf("payload word %0d is %08h, expected %08h", i, frame_words[8 + i], entry.word));
                    break;
                end
                any_gap |= entry.gap;
            end
            for (int i = 8 + payload; i < 512; i++)
                if (frame_words[i] != 0) begin
                    fail("payload", "payload past the length not zero");
                    break;
                end
            if (flags[1] != any_gap) fail("gap_flag", $sformatf("gap flag %0d, words say %0d", flags[1], any_gap));
            if (flags[1]) gap_frames++;
        end

        if (flags[2]) begin
            last_frames++;
            if (expected_sequence % 16 != 0)
                fail("fill_padding", $sformatf("recording ends after %0d frames, not a whole unit", expected_sequence));
            expect_new_recording = 1;
        end
    endtask

    always @(posedge clk_core) begin
        if (rst_core && frame_valid) fail("reset", "frame_valid high in reset");
        if (frame_valid && frame_ready) begin
            if (frame_first != (frame_words.size() == 0)) fail("header", "frame_first misplaced");
            frame_words.push_back(frame_data);
            if (frame_last != (frame_words.size() == 512)) fail("header", "frame_last misplaced");
            if (frame_words.size() == 512) begin
                check_frame();
                frame_words.delete();
            end
        end
        frame_ready <= $urandom_range(0, 99) < frame_ready_rate;
    end

    // Register access
    // Drive on falling edges so that the sampling edge is never raced
    task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit acked);
        @(negedge clk_core);
        reg_valid = 1;
        reg_write = 0;
        reg_addr  = address;
        @(negedge clk_core);
        reg_valid = 0;
        acked = 0;
        value = 0;
        if (reg_ack) begin
            acked = 1;
            value = reg_rdata;
        end
    endtask

    task automatic wait_close(input string name, input int limit_us);
        int count_before;
        int waited;
        count_before = closes;
        waited = 0;
        while (closes == count_before && waited < limit_us * 10) begin
            #100;
            waited++;
        end
        if (closes == count_before) fail(name, "recording not closed");
    endtask

    task automatic wait_open(input string name);
        wait_open_after(name, opens);
    endtask

    task automatic wait_open_after(input string name, input int count_before);
        int waited;
        waited = 0;
        while (opens == count_before && waited < 1000) begin
            #100;
            waited++;
        end
        if (opens == count_before) fail(name, "recording not opened");
    endtask

    // Check a recording of the paced source: no word lost at the FIFO, no gap frame, and a first word
    // that arrived at most 1 us before the open was answered
    task automatic check_paced_recording(input string name, input int gap_before);
        if (paced_lost != 0) fail(name, $sformatf("%0d stream words lost at the full ingest FIFO", paced_lost));
        if (gap_frames != gap_before) fail(name, $sformatf("%0d frames with the gap flag", gap_frames - gap_before));
        if (first_word_age < -1.0e8)
            fail(name, "recording took no word");
        else if (first_word_age > 1000.0)
            fail(name, $sformatf("first word of the recording arrived %0.1f us before its open", first_word_age / 1000.0));
        $display("- %s: %0d words lost, first word %0.2f us before the open", name, paced_lost, first_word_age / 1000.0);
    endtask

    // Lose the link in mid recording with the record enable kept, relock after the close has ended,
    // and hold the answer to the next open for held_us
    task automatic link_reopen(input string name, input bit missed_sync, input int held_us);
        int opens_before, gap_before;
        paced_lost = 0;
        gap_before = gap_frames;
        record_enable = 1;
        wait_open(name);
        #30us;

        // Drop the link, with lock_lost for missed sync words and without it for a stopped clock
        @(negedge clk_core);
        lock_lost = missed_sync;
        link_locked = 0;
        paced_halt = 1;
        @(negedge clk_core);
        lock_lost = 0;
        opens_before = opens;
        wait_close(name, 1000);
        if (last_reason != 2) fail(name, $sformatf("close reason %0d after the link went down", last_reason));

        // Relock, and send the new lock's first word a block time later, as the block hold does
        #20us;
        link_locked = 1;
        #27us;
        if (recording || open_valid) fail(name, "open before the stream start of the new lock");
        first_word_age = -1.0e9;
        order_breaks = 0;
        hold_open = held_us > 0;
        next_start = 1;
        paced_halt = 0;

        // Answer the open at once or after the hold
        if (held_us > 0) begin
            wait (open_valid);
            #(held_us * 1us);
            if (recording) fail(name, "recording before the held open was answered");
            hold_open = 0;
        end
        wait_open_after(name, opens_before);
        #40us;
        record_enable = 0;
        wait_close(name, 1000);

        // Check the words of the new recording
        if (order_breaks != 0) fail(name, $sformatf("%0d breaks in the stream words of the recording", order_breaks));
        if (held_us == 0 && first_word != start_word)
            fail(name, $sformatf("first payload word %08h, the stream start was %08h (%0d words of the new lock lost)",
                                 first_word, start_word, first_word - start_word));
        check_paced_recording(name, gap_before);
        $display("framer: %s: start word %08h, first payload word %08h, %0d words lost at the FIFO",
                 name, start_word, first_word, paced_lost);
    endtask

    initial begin
        logic [31:0] value;
        bit acked;
        int frames_before, frames_at_reset, fill_at_reset, fill_before, closes_before, gap_before, opens_before;
        check_names = '{"time_base", "header", "payload", "time_stamp", "gap_flag", "fill_padding",
                        "open_close", "stale_words", "start_word", "open_words", "power_fail", "held_open", "empty_close", "withdrawn_open",
                        "media_full", "refused_stream", "closing_stream", "link_reopen", "held_reopen", "reset",
                        "registers"};

        repeat (4) @(posedge clk_core);
        rst_core <= 0;

        $display("framer: time base");
        repeat (3) @(posedge clk_core);
        begin
            logic [47:0] start;
            start = time_now;
            repeat (900) @(posedge clk_core);
            if (time_now - start != 100) fail("time_base", $sformatf("%0d ticks in 900 cycles", time_now - start));
        end
        @(negedge clk_core);
        time_load = 1;
        time_load_value = 48'h0000_ABCD_0000;
        @(negedge clk_core);
        time_load = 0;
        if (time_now != 48'h0000_ABCD_0000) fail("time_base", "time load ignored");

        $display("framer: recording closed by the host with a short frame");
        link_locked = 1;
        source_limit = 20 * 504 + 100;
        record_enable = 1;
        wait_open("open_close");
        wait (words_taken >= source_limit);
        #2us;
        record_enable = 0;
        wait_close("open_close", 500);
        if (last_reason != 0) fail("open_close", $sformatf("close reason %0d after the host stop", last_reason));
        if (last_close_frames != 32) fail("fill_padding", $sformatf("%0d frames in a 21-frame recording", last_close_frames));
        if (taken.size() != 0) fail("payload", $sformatf("%0d taken words never framed", taken.size()));

        $display("framer: recording ending on a unit boundary");
        source_limit = words_taken + 16 * 504;
        record_enable = 1;
        wait_open("open_close");
        wait (words_taken >= source_limit);
        #2us;
        record_enable = 0;
        wait_close("open_close", 500);
        if (last_close_frames != 32) fail("fill_padding", $sformatf("%0d frames after 16 full frames", last_close_frames));

        $display("framer: gap, stalls, then lock loss with stale words");
        source_limit = -1;
        frame_ready_rate = 30;
        record_enable = 1;
        wait_open("open_close");
        #30us;
        skip_words = 7;
        next_gap = 1;
        #40us;
        @(negedge clk_core);
        lock_lost = 1;
        @(negedge clk_core);
        lock_lost = 0;
        wait_close("open_close", 1000);
        if (last_reason != 2) fail("open_close", $sformatf("close reason %0d after lock loss", last_reason));
        if (gap_frames != 1) fail("gap_flag", $sformatf("%0d frames with the gap flag", gap_frames));
        frame_ready_rate = 80;

        $display("framer: new recording opens on the next stream start");
        taken.delete();
        #20us;
        if (recording) fail("stale_words", "recording opened on stale words");
        next_start = 1;
        wait_open("stale_words");
        #50us;
        if (first_word != start_word)
            fail("start_word", $sformatf("recording starts on %08h, start word %08h", first_word, start_word));
        record_enable = 0;
        wait_close("open_close", 1000);

        $display("framer: power fail stops at once");
        record_enable = 1;
        wait_open("power_fail");
        #30us;
        frames_before = frames;
        stop_request = 1;
        wait_close("power_fail", 200);
        if (last_reason != 1) fail("power_fail", $sformatf("close reason %0d on power fail", last_reason));
        if (expected_sequence != last_close_frames) fail("power_fail", "close_frames does not match frames sent");
        if (last_close_frames >= 16) fail("power_fail", "padding after a power fail");
        #20us;
        if (recording || open_valid) fail("power_fail", "recording restarted during power fail");
        stop_request = 0;
        record_enable = 0;
        taken.delete();
        expect_new_recording = 1;
        frame_words.delete();
        #5us;

        $display("framer: power fail while padding");
        record_enable = 1;
        wait_open("power_fail");
        #30us;
        frame_ready_rate = 0;
        record_enable = 0;
        begin
            int polls = 0;
            do begin
                read_register(16'h0108, value, acked);
                polls++;
            end while (value[6:4] != 3'd3 && polls < 2000);
            if (value[6:4] != 3'd3) fail("power_fail", $sformatf("framer never padding, status %08h", value));
        end
        stop_request = 1;
        frame_ready_rate = 80;
        wait_close("power_fail", 200);
        if (last_reason != 1) fail("power_fail", $sformatf("close reason %0d on power fail while padding", last_reason));
        if (expected_sequence != last_close_frames) fail("power_fail", "close_frames does not match frames sent");
        read_register(16'h0108, value, acked);
        if (!acked || value[6:4] != 3'd7 || value[0])
            fail("power_fail", $sformatf("status %08h while the stop is held", value));
        stop_request = 0;
        #1us;
        read_register(16'h0108, value, acked);
        if (!acked || value[6:4] != 3'd0) fail("power_fail", $sformatf("status %08h after the stop ends", value));
        taken.delete();
        expect_new_recording = 1;
        frame_words.delete();
        #5us;

        // Hold the open far longer than a FIFO of stream words lasts, as the index does during a journal erase
        $display("framer: open held by the index, stream words read and discarded meanwhile");
        hold_open = 1;
        held_words = 0;
        record_enable = 1;
        #30us;
        if (recording) fail("held_open", "recording before the open was answered");
        if (held_words < 500) fail("held_open", $sformatf("%0d stream words read in 30 us of a held open", held_words));
        hold_open = 0;
        wait_open("held_open");
        #40us;
        record_enable = 0;
        wait_close("held_open", 1000);

        // Clear the record enable while the open is held, then answer it: the recording closes with no frame
        $display("framer: open answered after the record enable fell");
        frames_before = frames;
        fill_before = fill_frames;
        hold_open = 1;
        record_enable = 1;
        #20us;
        if (!open_valid) fail("empty_close", "no open request while the record enable is set");
        record_enable = 0;
        #5us;
        hold_open = 0;
        wait_close("empty_close", 200);
        #20us;
        if (last_close_frames != 0 || last_reason != 0)
            fail("empty_close", $sformatf("close after a late answer has %0d frames and reason %0d, expected 0 and 0",
                                          last_close_frames, last_reason));
        if (frames != frames_before || fill_frames != fill_before)
            fail("empty_close", $sformatf("%0d frames (%0d fill) emitted for an open answered after the record enable fell",
                                          frames - frames_before, fill_frames - fill_before));
        read_register(16'h0108, value, acked);
        if (!acked || value[6:4] != 3'd0 || value[0]) fail("empty_close", $sformatf("status %08h after the empty close", value));

        // Lose the lock while the open is held, then answer it
        $display("framer: open answered after the link lost lock");
        frames_before = frames;
        fill_before = fill_frames;
        hold_open = 1;
        record_enable = 1;
        #20us;
        if (!open_valid) fail("empty_close", "no open request while the link is locked");
        link_locked = 0;
        #5us;
        hold_open = 0;
        wait_close("empty_close", 200);
        #20us;
        if (last_close_frames != 0 || last_reason != 2)
            fail("empty_close", $sformatf("close after a lock loss in the wait has %0d frames and reason %0d, expected 0 and 2",
                                          last_close_frames, last_reason));
        if (frames != frames_before || fill_frames != fill_before)
            fail("empty_close", $sformatf("%0d frames (%0d fill) emitted for an open answered after the lock was lost",
                                          frames - frames_before, fill_frames - fill_before));
        record_enable = 0;
        link_locked = 1;
        next_start = 1;
        #5us;

        // Lose the lock a few cycles into the wait and answer soon after, while stream words are held
        $display("framer: open answered a few cycles after the link lost lock");
        frames_before = frames;
        fill_before = fill_frames;
        hold_open = 1;
        record_enable = 1;
        wait (open_valid);
        repeat (8) @(negedge clk_core);
        link_locked = 0;
        repeat (2) @(negedge clk_core);
        hold_open = 0;
        wait_close("empty_close", 200);
        #20us;
        if (last_close_frames != 0 || last_reason != 2 || frames != frames_before || fill_frames != fill_before)
            fail("empty_close", $sformatf("close after an early lock loss has %0d frames and reason %0d, %0d frames emitted",
                                          last_close_frames, last_reason, frames - frames_before));
        record_enable = 0;
        link_locked = 1;
        next_start = 1;
        #5us;

        // Fail power while the open is held: the request is withdrawn and nothing opens or closes
        $display("framer: power fail while the open waits");
        closes_before = closes;
        frames_before = frames;
        hold_open = 1;
        record_enable = 1;
        #20us;
        if (!open_valid) fail("withdrawn_open", "no open request before the power fail");
        @(negedge clk_core);
        stop_request = 1;
        repeat (4) @(negedge clk_core);
        if (open_valid) fail("withdrawn_open", "open_valid still high four cycles after stop_request");
        hold_open = 0;
        #20us;
        if (open_valid || recording || closes != closes_before || frames != frames_before)
            fail("withdrawn_open", $sformatf("after the stop: open_valid %0d, recording %0d, %0d closes, %0d frames",
                                             open_valid, recording, closes - closes_before, frames - frames_before));
        record_enable = 0;
        #1us;
        stop_request = 0;
        #5us;
        if (recording || open_valid || closes != closes_before)
            fail("withdrawn_open", "recording opened or closed after the stop ended");

        // Close a recording before its first stream word
        $display("framer: recording closed before its first word");
        source_rate = 0;
        #5us;
        frames_before = frames;
        fill_before = fill_frames;
        record_enable = 1;
        wait_open("empty_close");
        #10us;
        record_enable = 0;
        wait_close("empty_close", 200);
        #20us;
        if (last_close_frames != 0 || last_reason != 0)
            fail("empty_close", $sformatf("close before the first word has %0d frames and reason %0d, expected 0 and 0",
                                          last_close_frames, last_reason));
        if (frames != frames_before || fill_frames != fill_before)
            fail("empty_close", $sformatf("%0d frames (%0d fill) emitted for a recording with no word",
                                          frames - frames_before, fill_frames - fill_before));
        source_rate = 60;
        taken.delete();
        frame_words.delete();
        expect_new_recording = 1;
        #5us;

        $display("framer: media full refuses the open");
        open_media_full = 1;
        record_enable = 1;
        #30us;
        if (recording) fail("media_full", "recording after a media-full refusal");
        record_enable = 0;
        open_media_full = 0;
        #5us;

        // Hold a refused open for longer than the ingest FIFO lasts (1,020 words at 5 in 12 cycles, 27.2 us),
        // then open again 2 us after the record enable falls, well before an idle framer would have
        // emptied a full FIFO
        $display("framer: refused open, stream read and discarded until the record enable falls");
        paced = 1;
        #5us;
        paced_lost = 0;
        refused_words = 0;
        gap_before = gap_frames;
        first_word_age = -1.0e9;
        open_media_full = 1;
        record_enable = 1;
        wait_open("refused_stream");
        count_refused = 1;
        #40us;
        count_refused = 0;
        if (recording) fail("refused_stream", "recording after a refused open");
        if (refused_words < 1000)
            fail("refused_stream", $sformatf("%0d stream words read in 40 us of a refused open", refused_words));
        record_enable = 0;
        open_media_full = 0;
        #2us;
        record_enable = 1;
        wait_open("refused_stream");
        #40us;
        record_enable = 0;
        wait_close("refused_stream", 1000);
        check_paced_recording("refused_stream", gap_before);

        // Close with a partial frame and 13 fill frames at a slow sink, which holds the close for
        // about 100 us, and set the record enable again 2 us into it
        $display("framer: host close padded at a slow sink, next recording opened during the close");
        paced_lost = 0;
        gap_before = gap_frames;
        record_enable = 1;
        wait_open("closing_stream");
        #30us;
        frame_ready_rate = 60;
        record_enable = 0;
        opens_before = opens;
        first_word_age = -1.0e9;
        #2us;
        if (dut.write_state != 3'd3) fail("closing_stream", "framer not padding 2 us after the record enable fell");
        record_enable = 1;
        wait_close("closing_stream", 1000);
        frame_ready_rate = 80;
        wait_open_after("closing_stream", opens_before);
        #40us;
        record_enable = 0;
        wait_close("closing_stream", 1000);
        check_paced_recording("closing_stream", gap_before);

        // Lose the lock, and relock 20 us into the padding of the close, so the start word arrives
        // while the framer pads
        $display("framer: lock loss padded at a slow sink, relock during the close");
        paced_lost = 0;
        gap_before = gap_frames;
        record_enable = 1;
        wait_open("closing_stream");
        #30us;
        frame_ready_rate = 60;
        @(negedge clk_core);
        lock_lost = 1;
        @(negedge clk_core);
        lock_lost = 0;
        opens_before = opens;
        first_word_age = -1.0e9;
        #20us;
        if (dut.write_state != 3'd3) fail("closing_stream", "framer not padding 20 us after the lock loss");
        next_start = 1;
        wait_close("closing_stream", 1000);
        if (last_reason != 2) fail("closing_stream", $sformatf("close reason %0d after lock loss", last_reason));
        frame_ready_rate = 80;
        wait_open_after("closing_stream", opens_before);
        #40us;
        record_enable = 0;
        wait_close("closing_stream", 1000);
        check_paced_recording("closing_stream", gap_before);

        // Hold an open for 40 us, longer than the paced FIFO lasts, and check where its recording starts
        $display("framer: open held by the index with the paced source");
        paced_lost = 0;
        gap_before = gap_frames;
        first_word_age = -1.0e9;
        hold_open = 1;
        record_enable = 1;
        #40us;
        if (recording) fail("held_open", "recording before the open was answered");
        hold_open = 0;
        wait_open("held_open");
        #40us;
        record_enable = 0;
        wait_close("held_open", 1000);
        check_paced_recording("held_open", gap_before);

        // Open again on the new lock after a close caused by missed sync words, then by a stopped clock
        $display("framer: recording after a lock loss opened on the new lock's stream start");
        link_reopen("link_reopen", 1, 0);
        $display("framer: recording after a clock stop opened on the new lock's stream start");
        link_reopen("link_reopen", 0, 0);

        // Hold that open as a spare journal erase does, and expect the words before the answer discarded
        $display("framer: open on the new lock held for 30 us, stream discarded until the answer");
        link_reopen("held_reopen", 1, 30);
        paced = 0;
        paced_fifo.delete();
        #5us;

        $display("framer: core reset in mid recording, register read in the first cycle after");
        record_enable = 1;
        wait_open("reset");
        #20us;
        @(negedge clk_core);
        rst_core = 1;
        repeat (3) @(negedge clk_core);
        if (recording || close_valid || open_valid) fail("reset", "control outputs high in reset");
        rst_core = 0;
        reg_valid = 1;
        reg_write = 0;
        reg_addr  = 16'h0100;
        @(negedge clk_core);
        reg_valid = 0;
        if (!reg_ack || reg_rdata != 32'h1234_5678) fail("reset", "register read in the first cycle after reset");
        taken.delete();
        frame_words.delete();
        expect_new_recording = 1;
        frames_at_reset = frames;
        fill_at_reset = fill_frames;
        wait_open("reset");
        #60us;
        record_enable = 0;
        wait_close("reset", 1000);

        $display("framer: registers");
        read_register(16'h010C, value, acked);
        if (!acked || value != frames - frames_at_reset)
            fail("registers", $sformatf("frames %0d, counted %0d", value, frames - frames_at_reset));
        read_register(16'h0110, value, acked);
        if (!acked || value != fill_frames - fill_at_reset)
            fail("registers", $sformatf("fill frames %0d, counted %0d", value, fill_frames - fill_at_reset));
        read_register(16'h0118, value, acked);
        if (!acked || value != 0) fail("registers", $sformatf("lock losses %0d after reset", value));
        read_register(16'h011C, value, acked);
        if (!acked || value != 1) fail("registers", $sformatf("recordings %0d since reset", value));
        read_register(16'h0104, value, acked);
        if (!acked || value != 32'h0ABCDEF) fail("registers", "delay taps");
        read_register(16'h0108, value, acked);
        if (!acked || value != {open_number - 16'd1, 9'd0, 3'd0, 1'b0, 1'b0, 1'b1, 1'b0})
            fail("registers", $sformatf("framer status %08h after the last close", value));
        read_register(16'h0114, value, acked);
        if (!acked || value != 0) fail("registers", $sformatf("gaps %0d since reset", value));
        read_register(16'h0120, value, acked);
        if (!acked || value != last_close_frames)
            fail("registers", $sformatf("sequence %0d, last recording closed after %0d frames", value, last_close_frames));
        read_register(16'h0124, value, acked);
        if (!acked || value != 0) fail("registers", $sformatf("unmapped address in the block read %08h", value));
        read_register(16'h0200, value, acked);
        if (acked) fail("registers", "answered an address outside 0100h to 01FFh");

        $display("framer: %0d frames, %0d fill, %0d with gap, %0d last, %0d opens, %0d closes",
                 frames, fill_frames, gap_frames, last_frames, opens, closes);
        foreach (check_names[i]) begin
            if (checks_failed.exists(check_names[i]))
                $display("CHECK FAIL framer.%s (%0d errors)", check_names[i], checks_failed[check_names[i]]);
            else
                $display("CHECK PASS framer.%s", check_names[i]);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("CHECK FAIL framer.timeout");
        $finish;
    end

endmodule

`default_nettype wire
