// LVDS ingest testbench

`timescale 1ns/1ps
`default_nettype none

// Four-lane link source with skew, jitter, drift and dropouts
module lane_source (
    output logic       clk_out,
    output logic [3:0] lanes
);

    real     half_ns = 10.0 / 3.0;
    real     ppm = 0.0;
    real     lane_offset [4] = '{0.45, 1.15, 0.75, 2.05};
    int      lane_skew [4] = '{0, 3, 8, 11};
    real     jitter = 0.25;
    bit      stopped = 0;
    longint  edges = 0;
    longint  training_from = 0;
    longint  training_until = 37 * 1024;
    longint  bad_sync_block = -1;
    int      sync_like_period = 0;
    event    edge_event;

    // Data word of block b, word i, and the reverse map for the checker
    longint  word_home [int unsigned];
    int unsigned word_cache [longint];

    initial begin
        clk_out = 0;
        lanes = 0;
    end

    function automatic int unsigned data_word(longint block, int index);
        int unsigned x;
        // Mix bijectively so that no byte repeats with the block period
        x = int'(block) * 1024 + index;
        x = x ^ (x >> 16);
        x = x * 32'h85EBCA6B;
        x = x ^ (x >> 13);
        x = x * 32'hC2B2AE35;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic int unsigned link_word(longint w);
        longint block;
        int index;
        int unsigned value;
        if (word_cache.exists(w)) return word_cache[w];
        block = w / 1024;
        index = int'(w % 1024);
        if (w >= training_from && w < training_until)
            value = index == 0 ? 32'hB8B8B8B8 : 32'h0F0F0F0F;
        else if (index == 0)
            value = block == bad_sync_block ? 32'h47474707 : 32'h47474747;
        else begin
            value = data_word(block, index);
            // Replace some stream words with the data sync word
            if (sync_like_period != 0 && value % sync_like_period == 0)
                value = 32'h47474747;
            else
                word_home[value] = w;
        end
        word_cache[w] = value;
        return value;
    endfunction

    function automatic logic lane_bit(int lane, longint n);
        int unsigned word;
        if (n < 0) return 1'b0;
        word = link_word(n / 8);
        return word[31 - 8 * lane - int'(n % 8)];
    endfunction

    // Forwarded clock, DDR bit edges
    always begin
        #(half_ns * (1.0 + ppm * 1.0e-6));
        if (!stopped) begin
            clk_out = ~clk_out;
            edges++;
            ->edge_event;
        end
    end

    // Each lane launches its bit after its own offset and jitter
    for (genvar lane = 0; lane < 4; lane++) begin : launch
        always begin
            longint n;
            real    wander;
            @(edge_event);
            n = edges - lane_skew[lane];
            wander = ($urandom_range(0, 2000) / 1000.0 - 1.0) * jitter;
            #(lane_offset[lane] + wander);
            lanes[lane] = lane_bit(lane, n);
        end
    end

    // Lose bits in a short dropout
    task automatic dropout(input real duration_ns, input int lost_bits);
        stopped = 1;
        #(duration_ns);
        edges += lost_bits;
        stopped = 0;
    endtask

    // Send training again from the next block on, for the given number of blocks
    task automatic restart_training(input int blocks);
        longint w;
        w = edges / 8;
        training_from  = (w / 1024 + 1) * 1024;
        training_until = training_from + blocks * 1024;
    endtask

endmodule

module tb_lvds_ingest;

    wire       src_clk;
    wire [3:0] lanes;

    lane_source source (.clk_out(src_clk), .lanes(lanes));

    // Clock tree as the top level builds it
    wire clk_bit, clk_word;
    logic clkdiv_reset = 1;

    ECLKSYNCB eclk_sync (.ECLKI(src_clk), .STOP(1'b0), .ECLKO(clk_bit));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(clk_bit), .RST(clkdiv_reset), .ALIGNWD(1'b0), .CDIVX(clk_word));

    logic clk_core = 0;
    real  core_half = 1000.0 / 90.0 / 2.0;
    always #(core_half) clk_core = ~clk_core;

    logic rst_word = 1, rst_core = 1;
    logic stream_ready = 1;
    wire  stream_valid, stream_start, stream_gap, link_locked, lock_lost;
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

    int checks_failed[string];
    string check_names[$];

    task automatic fail(input string name, input string message);
        if (checks_failed[name] < 5) $display("FAIL %s: %s at %0t ns", name, message, $time / 1000);
        checks_failed[name]++;
    endtask

    // Stream checker
    longint previous = -1;
    bit     tolerate_garbage = 0;
    bit     strict_dropout = 0;
    int     words = 0, starts = 0, gaps = 0, garbage = 0, lock_losses = 0;
    bit     expect_start = 1;
    int     stall_percent = 10;

    always @(posedge clk_core) begin
        if (lock_lost) lock_losses++;
        if (stream_valid && stream_ready) begin
            words++;
            if (stream_start) begin
                starts++;
                tolerate_garbage = 0;
            end
            if (!source.word_home.exists(stream_data)) begin
                if (strict_dropout)
                    fail("dropout_aligned", $sformatf("misaligned word %08h reached the core", stream_data));
                else if (!tolerate_garbage)
                    fail("stream_words", $sformatf("unknown word %08h", stream_data));
                garbage++;
            end else begin
                longint here;
                here = source.word_home[stream_data];
                if (stream_start) begin
                    if (here % 1024 != 1) fail("stream_start", "start not on the first word of a block");
                    if (previous >= 0 && here <= previous) fail("stream_order", "stream went backwards");
                end else if (expect_start && !tolerate_garbage)
                    fail("stream_start", "first word after lock has no start flag");
                else if (previous >= 0 && !tolerate_garbage) begin
                    longint next;
                    next = previous + 1;
                    if (next % 1024 == 0) next++;
                    if (stream_gap) begin
                        gaps++;
                        if (here <= previous) fail("stream_order", "gap word went backwards");
                    end else if (here != next)
                        fail("stream_order", $sformatf("word %0d follows %0d without a gap flag", here, previous));
                end
                previous = here;
                expect_start = 0;
            end
        end
        stream_ready <= $urandom_range(0, 99) >= stall_percent;
    end

    // Most words taken in any 10 us, at the link's pace about 374
    int  pace_words = 0, pace_most = 0;
    bit  pace_watch = 0;

    always @(posedge clk_core)
        if (pace_watch && stream_valid && stream_ready) pace_words++;

    always begin
        #10us;
        if (pace_watch && pace_words > pace_most) pace_most = pace_words;
        pace_words = 0;
    end

    task automatic wait_lock(input string name, input int microseconds);
        int waited;
        waited = 0;
        while (!link_locked && waited < microseconds) begin
            #1000;
            waited++;
        end
        if (!link_locked) fail(name, $sformatf("no lock after %0d us", microseconds));
        else $display("ingest: locked at %0t ns, status %08h, taps %07h", $time / 1000, status, delay_taps);
    endtask

    initial begin
        int losses_before, starts_before, gaps_before, garbage_before, sync_errors_before, words_at_down;
        time reset_at;
        logic [27:0] trained;
        check_names = '{"training_lock", "stream_words", "stream_order", "stream_start", "overflow_gap",
                        "dropout_relock", "byte_shift_relock", "dropout_aligned", "missed_sync_start", "stream_pace", "clock_stop", "core_reset",
                        "data_only_relock", "status"};

        $display("ingest: reset, training blocks with lane skew and drift");
        source.ppm = 80.0;
        #200;
        clkdiv_reset = 0;
        #100;
        rst_word = 0;
        rst_core = 0;
        wait_lock("training_lock", 1000);

        $display("ingest: data blocks after 1 ms of training");
        fork
            wait (words > 0);
            #1ms;
        join_any
        disable fork;
        if (words == 0) fail("stream_words", "no data words within 1 ms of lock");
        #100us;
        pace_watch = 1;
        #400us;
        pace_watch = 0;
        if (pace_most > 400) fail("stream_pace", $sformatf("%0d words taken in 10 us", pace_most));
        $display("ingest: at most %0d words taken in 10 us", pace_most);
        #100us;
        if (words < 20000) fail("stream_words", $sformatf("only %0d words in 600 us of data", words));
        if (status[31:24] != 0) fail("status", $sformatf("%0d sync errors before any fault", status[31:24]));
        if (status[3:0] != 4'd10) fail("status", "status does not show the locked state");
        for (int lane = 0; lane < 4; lane++)
            if (delay_taps[7*lane +: 7] == 0 && delay_taps == 0) fail("status", "no delay taps reported");

        $display("ingest: ingest FIFO overflow");
        gaps_before = gaps;
        stall_percent = 100;
        #80us;
        stall_percent = 10;
        #100us;
        if (gaps != gaps_before + 1) fail("overflow_gap", $sformatf("%0d gap words after one overflow", gaps - gaps_before));
        if (lock_losses != 0) fail("overflow_gap", "overflow ended the lock");

        $display("ingest: 40 ns clock dropout that loses 5 bits");
        losses_before = lock_losses;
        starts_before = starts;
        source.ppm = -60.0;
        tolerate_garbage = 1;
        source.dropout(40.0, 5);
        #300us;
        if (lock_losses != losses_before + 1) fail("dropout_relock", $sformatf("%0d lock_lost pulses", lock_losses - losses_before));
        if (!link_locked) fail("dropout_relock", "lock not regained");
        if (starts != starts_before + 1) fail("dropout_relock", "stream did not restart with a start flag");
        $display("ingest: relocked, status %08h, taps %07h, %0d words tolerated", status, delay_taps, garbage);

        $display("ingest: 30 ns clock dropout that loses a whole byte");
        losses_before = lock_losses;
        starts_before = starts;
        tolerate_garbage = 1;
        source.dropout(30.0, 8);
        #300us;
        if (lock_losses != losses_before + 1) fail("byte_shift_relock", $sformatf("%0d lock_lost pulses", lock_losses - losses_before));
        if (!link_locked) fail("byte_shift_relock", "lock not regained");
        if (starts != starts_before + 1) fail("byte_shift_relock", "stream did not restart with a start flag");

        $display("ingest: 40 ns clock dropout in mid block, no misaligned word reaches the core");
        #100us;
        losses_before = lock_losses;
        starts_before = starts;
        garbage_before = garbage;
        strict_dropout = 1;
        wait (dut.aligner.state == 4'd10 && dut.aligner.word_count == 10'd512);
        source.dropout(40.0, 5);
        #300us;
        strict_dropout = 0;
        if (lock_losses != losses_before + 1) fail("dropout_aligned", $sformatf("%0d lock_lost pulses", lock_losses - losses_before));
        if (!link_locked) fail("dropout_aligned", "lock not regained");
        if (starts != starts_before + 1) fail("dropout_aligned", "stream did not restart with a start flag");
        $display("ingest: %0d misaligned words reached the core", garbage - garbage_before);

        $display("ingest: damaged sync word after the first block of a relock");
        losses_before = lock_losses;
        starts_before = starts;
        tolerate_garbage = 1;
        wait (dut.aligner.state == 4'd10 && dut.aligner.word_count == 10'd512);
        source.dropout(40.0, 5);
        wait (lock_losses == losses_before + 1);
        wait (dut.aligner.state == 4'd10);
        source.bad_sync_block = source.edges / 8 / 1024 + 1;
        sync_errors_before = dut.aligner.sync_errors;
        #300us;
        if (dut.aligner.sync_errors != sync_errors_before + 1)
            fail("missed_sync_start", $sformatf("%0d sync errors", dut.aligner.sync_errors - sync_errors_before));
        if (lock_losses != losses_before + 1) fail("missed_sync_start", "one damaged sync word ended the lock");
        if (starts != starts_before + 1)
            fail("missed_sync_start", $sformatf("%0d start flags after the relock", starts - starts_before));

        $display("ingest: core reset alone in mid traffic");
        gaps_before = gaps;
        @(posedge clk_core);
        rst_core <= 1;
        repeat (5) @(posedge clk_core);
        rst_core <= 0;
        #100us;
        if (!link_locked) fail("core_reset", "link not locked after a core reset");
        if (gaps != gaps_before + 1) fail("core_reset", $sformatf("%0d gap words after a core reset", gaps - gaps_before));

        $display("ingest: clock stop, word reset, retraining");
        losses_before = lock_losses;
        starts_before = starts;
        source.stopped = 1;
        #3us;
        rst_word = 1;
        clkdiv_reset = 1;
        reset_at = $time;
        fork
            wait (!link_locked);
            #60us;
        join_any
        disable fork;
        if (link_locked) fail("clock_stop", "link_locked still high 60 us after the word reset");
        else $display("ingest: held words drained, link down at %0d ns, word reset at %0d ns", $time / 1000, reset_at / 1000);
        words_at_down = words;
        #20us;
        if (words != words_at_down) fail("clock_stop", $sformatf("%0d words after the link went down", words - words_at_down));
        tolerate_garbage = 1;
        expect_start = 1;
        source.restart_training(37);
        source.stopped = 0;
        #200;
        clkdiv_reset = 0;
        #300;
        @(posedge clk_word);
        rst_word <= 0;
        wait_lock("clock_stop", 1200);
        #1400us;
        if (lock_losses != losses_before) fail("clock_stop", "lock_lost pulsed for a clock stop");
        if (starts != starts_before + 1) fail("clock_stop", "stream did not restart with a start flag");
        if (!link_locked) fail("clock_stop", "lock lost after retraining");
        trained = delay_taps;

        $display("ingest: word reset alone with data blocks only, no eye found, relock at the trained taps");
        losses_before = lock_losses;
        starts_before = starts;
        @(posedge clk_word);
        rst_word <= 1;
        repeat (4) @(posedge clk_word);
        tolerate_garbage = 1;
        expect_start = 1;
        rst_word <= 0;
        #300us;
        if (dut.aligner.state != 4'd11 && !link_locked)
            fail("data_only_relock", $sformatf("aligner in state %0d after the sweep", dut.aligner.state));
        wait_lock("data_only_relock", 600);
        #200us;
        if (lock_losses != losses_before) fail("data_only_relock", "lock_lost pulsed for a word reset");
        if (starts != starts_before + 1) fail("data_only_relock", "stream did not restart with a start flag");
        if (dut.delay_taps != trained) fail("data_only_relock", $sformatf("taps %07h, trained %07h", dut.delay_taps, trained));

        $display("ingest: %0d words, %0d starts, %0d gaps, %0d lock losses, %0d words tolerated after faults",
                 words, starts, gaps, lock_losses, garbage);
        foreach (check_names[i]) begin
            if (checks_failed.exists(check_names[i]))
                $display("CHECK FAIL ingest.%s (%0d errors)", check_names[i], checks_failed[check_names[i]]);
            else
                $display("CHECK PASS ingest.%s", check_names[i]);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("CHECK FAIL ingest.timeout");
        $finish;
    end

endmodule

`default_nettype wire
