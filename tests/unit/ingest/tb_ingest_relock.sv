// Relock on data blocks

`timescale 1ns/1ps
`default_nettype none

module tb_ingest_relock;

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
    wire  stream_valid, stream_start, stream_gap, link_locked, lock_lost;
    wire  [31:0] stream_data, status;
    wire  [27:0] delay_taps;

    lvds_ingest dut (
        .lvds_data(lanes), .clk_bit(clk_bit), .clk_word(clk_word), .rst_word(rst_word),
        .clk_core(clk_core), .rst_core(rst_core),
        .stream_valid(stream_valid), .stream_ready(1'b1), .stream_data(stream_data),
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

    // Stream checker, where a stream word equal to the sync word stands for the next link word
    longint previous = -1;
    bit     tolerate_garbage = 0;
    int     words = 0, starts = 0, lock_losses = 0;

    always @(posedge clk_core) begin
        if (lock_lost) lock_losses++;
        if (stream_valid) begin
            words++;
            if (stream_start) begin
                starts++;
                tolerate_garbage = 0;
            end
            if (stream_data == 32'h47474747) begin
                if (previous >= 0) begin
                    previous++;
                    if (previous % 1024 == 0) previous++;
                end
            end else if (!source.word_home.exists(stream_data)) begin
                if (!tolerate_garbage) fail("stream_words", $sformatf("unknown word %08h", stream_data));
            end else begin
                longint here, next;
                here = source.word_home[stream_data];
                next = previous + 1;
                if (next % 1024 == 0) next++;
                if (stream_start) begin
                    if (here % 1024 != 1) fail("stream_start", "start not on the first word of a block");
                end else if (previous >= 0 && !tolerate_garbage && !stream_gap && here != next)
                    fail("stream_order", $sformatf("word %0d follows %0d without a gap flag", here, previous));
                previous = here;
            end
        end
    end

    task automatic wait_lock(input string name, input int microseconds);
        int waited;
        waited = 0;
        while (!link_locked && waited < microseconds) begin
            #1000;
            waited++;
        end
        if (!link_locked) fail(name, $sformatf("no lock after %0d us, status %08h, taps %07h", microseconds, status, delay_taps));
        else $display("ingest relock: locked at %0t ns, status %08h, taps %07h", $time / 1000, status, delay_taps);
    endtask

    initial begin
        int losses_before, starts_before;
        logic [27:0] trained;
        check_names = '{"training_lock", "sync_like_hold", "sync_like_relock", "stream_words", "stream_order",
                        "stream_start", "dropout_data_relock"};

        // Place every lane's data edge where tap 64 samples on it
        $display("ingest relock: training, every lane changing 1.65 to 1.85 ns after the clock edge");
        source.lane_offset = '{1.65, 1.85, 1.72, 1.78};
        #200;
        clkdiv_reset = 0;
        #100;
        rst_word = 0;
        rst_core = 0;
        wait_lock("training_lock", 1000);
        fork
            wait (words > 0);
            #1ms;
        join_any
        disable fork;
        if (words == 0) fail("training_lock", "no data words within 1 ms of lock");
        trained = delay_taps;

        $display("ingest relock: one stream word in 192 equal to the data sync word");
        source.sync_like_period = 192;
        #300us;
        if (lock_losses != 0) fail("sync_like_hold", $sformatf("%0d lock_lost pulses", lock_losses));
        if (!link_locked) fail("sync_like_hold", "lock lost");

        $display("ingest relock: 40 ns clock dropout that loses 5 bits");
        losses_before = lock_losses;
        starts_before = starts;
        tolerate_garbage = 1;
        source.dropout(40.0, 5);
        #400us;
        if (lock_losses != losses_before + 1)
            fail("sync_like_relock", $sformatf("%0d lock_lost pulses", lock_losses - losses_before));
        if (!link_locked) fail("sync_like_relock", "lock not regained");
        if (starts != starts_before + 1)
            fail("sync_like_relock", $sformatf("%0d start flags after the relock", starts - starts_before));
        $display("ingest relock: status %08h, %0d lock losses", status, lock_losses - losses_before);
        source.sync_like_period = 0;
        #100us;

        $display("ingest relock: 0.99 us forwarded-clock dropout with data blocks going on, then the word reset");
        losses_before = lock_losses;
        starts_before = starts;
        fork
            source.dropout(990.0, 298);
        join_none
        #500;
        rst_word = 1;
        clkdiv_reset = 1;
        tolerate_garbage = 1;
        #2us;
        clkdiv_reset = 0;
        #5us;
        @(posedge clk_word);
        rst_word <= 0;
        fork
            wait (!link_locked);
            #60us;
        join_any
        disable fork;
        if (link_locked) fail("dropout_data_relock", "link_locked still high 60 us after the word reset");
        wait_lock("dropout_data_relock", 1500);
        #200us;
        if (lock_losses != losses_before) fail("dropout_data_relock", "lock_lost pulsed for a word reset");
        if (starts != starts_before + 1)
            fail("dropout_data_relock", $sformatf("%0d start flags after the relock", starts - starts_before));
        if (delay_taps != trained)
            fail("dropout_data_relock", $sformatf("taps %07h, trained %07h", delay_taps, trained));

        $display("ingest relock: %0d words, %0d starts, %0d lock losses", words, starts, lock_losses);
        foreach (check_names[i]) begin
            if (checks_failed.exists(check_names[i]))
                $display("CHECK FAIL ingest_relock.%s (%0d errors)", check_names[i], checks_failed[check_names[i]]);
            else
                $display("CHECK PASS ingest_relock.%s", check_names[i]);
        end
        $finish;
    end

    initial begin
        #8ms;
        $display("CHECK FAIL ingest_relock.timeout");
        $finish;
    end

endmodule

`default_nettype wire
