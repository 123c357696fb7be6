// Clock loss through ingest and framer

`timescale 1ns/1ps
`default_nettype none

module tb_ingest_loss;

    wire       src_clk;
    wire [3:0] lanes;

    lane_source source (.clk_out(src_clk), .lanes(lanes));

    // Clock tree as the top level builds it
    wire  clk_bit, clk_word;
    logic clkdiv_reset = 1;

    ECLKSYNCB eclk_sync (.ECLKI(src_clk), .STOP(1'b0), .ECLKO(clk_bit));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(clk_bit), .RST(clkdiv_reset), .ALIGNWD(1'b0), .CDIVX(clk_word));

    logic clk_core = 0;
    always #(1000.0 / 90.0 / 2.0) clk_core = ~clk_core;

    logic rst_word = 1, rst_core = 1;
    wire  stream_valid, stream_ready, stream_start, stream_gap, link_locked, lock_lost;
    wire  [31:0] stream_data, status;
    wire  [27:0] delay_taps;

    lvds_ingest dut (
        .lvds_data(lanes), .clk_bit(clk_bit), .clk_word(clk_word), .rst_word(rst_word),
        .clk_core(clk_core), .rst_core(rst_core),
        .stream_valid(stream_valid), .stream_ready(stream_ready), .stream_data(stream_data),
        .stream_start(stream_start), .stream_gap(stream_gap),
        .link_locked(link_locked), .lock_lost(lock_lost),
        .status(status), .delay_taps(delay_taps)
    );

    wire        frame_valid, frame_first, frame_last;
    logic       frame_ready = 1;
    wire [31:0] frame_data;
    wire        open_valid, close_valid, recording;
    logic       open_ready = 0, close_ready = 0;
    logic [15:0] open_number = 16'd1;
    wire [47:0] open_time, close_time, time_now;
    wire [1:0]  close_reason;
    wire [31:0] close_frames, reg_rdata;
    wire        reg_ack;

    framer framer (
        .clk_core(clk_core), .rst_core(rst_core),
        .stream_valid(stream_valid), .stream_ready(stream_ready), .stream_data(stream_data),
        .stream_start(stream_start), .stream_gap(stream_gap),
        .link_locked(link_locked), .lock_lost(lock_lost),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_first(frame_first), .frame_last(frame_last),
        .time_load(1'b0), .time_load_value(48'd0), .time_now(time_now),
        .record_enable(1'b1), .stop_request(1'b0),
        .open_valid(open_valid), .open_ready(open_ready), .open_time(open_time),
        .open_number(open_number), .open_media_full(1'b0),
        .close_valid(close_valid), .close_ready(close_ready), .close_reason(close_reason),
        .close_time(close_time), .close_frames(close_frames), .recording(recording),
        .ingest_status(status), .ingest_delay_taps(delay_taps),
        .reg_valid(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    int checks_failed[string];
    string check_names[$];

    task automatic fail(input string name, input string message);
        if (checks_failed[name] < 5) $display("FAIL %s: %s at %0t ns", name, message, $time / 1000);
        checks_failed[name]++;
    endtask

    // Track the last link word written into the block hold
    longint last_written = -1;

    always @(posedge clk_word)
        if (dut.block_write && source.word_home.exists(dut.block_data[31:0]))
            last_written = source.word_home[dut.block_data[31:0]];

    // Index model
    int opens = 0, closes = 0;
    logic [1:0] reasons [$];

    always @(posedge clk_core) begin
        open_ready  <= open_valid && !open_ready;
        close_ready <= close_valid && !close_ready;
        if (open_valid && open_ready) begin
            opens++;
            open_number <= open_number + 16'd1;
        end
        if (close_valid && close_ready) begin
            closes++;
            reasons.push_back(close_reason);
        end
    end

    // Collect the payload of every recording by its number
    logic [31:0] frame_words [$];
    logic [31:0] payload [int][$];

    always @(posedge clk_core)
        if (frame_valid && frame_ready) begin
            frame_words.push_back(frame_data);
            if (frame_last) begin
                int number, length;
                number = frame_words[1][31:16];
                length = frame_words[4][31:16] / 4;
                if (frame_words.size() != 512) fail("frames", $sformatf("frame of %0d words", frame_words.size()));
                for (int i = 0; i < length; i++)
                    payload[number].push_back(frame_words[8 + i]);
                frame_words.delete();
            end
        end

    // Check that a recording holds the link words in order up to the given one
    task automatic check_recording(input string name, input int number, input longint last_expected);
        longint here, previous;
        int unknown;
        previous = -1;
        unknown = 0;
        if (!payload.exists(number) || payload[number].size() == 0) begin
            fail(name, $sformatf("recording %0d has no payload", number));
            return;
        end
        foreach (payload[number][i]) begin
            if (!source.word_home.exists(payload[number][i])) begin
                unknown++;
                continue;
            end
            here = source.word_home[payload[number][i]];
            if (previous >= 0) begin
                longint next;
                next = previous + 1;
                if (next % 1024 == 0) next++;
                if (here != next)
                    fail(name, $sformatf("recording %0d: word %0d follows %0d", number, here, previous));
            end
            previous = here;
        end
        if (unknown != 0)
            fail(name, $sformatf("recording %0d holds %0d misaligned words", number, unknown));
        $display("ingest loss: recording %0d holds %0d words, last %0d, last before the fault %0d",
                 number, payload[number].size(), previous, last_expected);
        if (previous != last_expected)
            fail(name, $sformatf("recording %0d ends at word %0d, %0d words short of word %0d",
                                 number, previous, last_expected - previous - (last_expected / 1024 - previous / 1024),
                                 last_expected));
    endtask

    task automatic wait_closes(input string name, input int count, input int microseconds);
        int waited;
        waited = 0;
        while (closes < count && waited < microseconds) begin
            #1000;
            waited++;
        end
        if (closes < count) fail(name, $sformatf("recording not closed within %0d us", microseconds));
        else $display("ingest loss: recording closed at %0t ns, reason %0d", $time / 1000, reasons[$]);
        if (closes >= count && reasons[count - 1] != 2'd2)
            fail(name, $sformatf("close reason %0d", reasons[count - 1]));
    endtask

    task automatic wait_recording(input string name, input int count);
        int waited;
        waited = 0;
        while (opens < count && waited < 2500) begin
            #1000;
            waited++;
        end
        if (opens < count) fail(name, "no recording opened");
        waited = 0;
        while ((!payload.exists(count) || payload[count].size() < 4000) && waited < 2500) begin
            #1000;
            waited++;
        end
        if (!payload.exists(count) || payload[count].size() < 4000) fail(name, "no data recorded");
        else $display("ingest loss: recording %0d running at %0t ns", count, $time / 1000);
    endtask

    // Hold the word domain in reset and restart the source with training, as the clock monitor does
    task automatic restart_link();
        source.restart_training(37);
        source.stopped = 0;
        #200;
        clkdiv_reset = 0;
        #5us;
        @(posedge clk_word);
        rst_word <= 0;
    endtask

    initial begin
        longint last_before;
        check_names = '{"first_recording", "stop_words", "stop_close", "stop_relock",
                        "dropout_words", "dropout_close", "dropout_relock", "frames"};

        $display("ingest loss: training and a first recording");
        source.ppm = 80.0;
        #200;
        clkdiv_reset = 0;
        #100;
        rst_word = 0;
        rst_core = 0;
        wait_recording("first_recording", 1);
        #200us;

        $display("ingest loss: forwarded clock stops with a block held");
        wait (dut.aligner.state == 4'd10 && dut.aligner.word_count == 10'd600);
        source.stopped = 1;
        #1;
        last_before = last_written;
        #3us;
        rst_word = 1;
        clkdiv_reset = 1;
        wait_closes("stop_close", 1, 200);
        if (last_written != last_before) fail("stop_words", "words written after the stop");
        #10us;
        check_recording("stop_words", 1, last_before);
        restart_link();
        wait_recording("stop_relock", 2);
        #200us;

        $display("ingest loss: 1 us dropout that moves the word boundary, then the word reset");
        wait (dut.aligner.state == 4'd10 && dut.aligner.word_count == 10'd300);
        last_before = last_written;
        source.dropout(1000.0, 298);
        #1500;
        rst_word = 1;
        clkdiv_reset = 1;
        wait_closes("dropout_close", 2, 200);
        #10us;
        check_recording("dropout_words", 2, last_before);
        source.stopped = 1;
        #1us;
        restart_link();
        wait_recording("dropout_relock", 3);

        $display("ingest loss: %0d recordings opened, %0d closed", opens, closes);
        foreach (check_names[i]) begin
            if (checks_failed.exists(check_names[i]))
                $display("CHECK FAIL ingest_loss.%s (%0d errors)", check_names[i], checks_failed[check_names[i]]);
            else
                $display("CHECK PASS ingest_loss.%s", check_names[i]);
        end
        $finish;
    end

    initial begin
        #12ms;
        $display("CHECK FAIL ingest_loss.timeout");
        $finish;
    end

endmodule

`default_nettype wire
