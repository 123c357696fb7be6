// Recording stream chain testbench

`timescale 1ns/1ps
`default_nettype none
`include "robin_defs.vh"

module tb_stream_chain;

    logic clk_core = 0, clk_flash = 0;
    always #5.555 clk_core = ~clk_core;
    always #6.25 clk_flash = ~clk_flash;

    logic rst_core = 1, rst_flash = 1;

    // Ingest FIFO side
    logic        stream_valid = 0;
    wire         stream_ready;
    logic [31:0] stream_data = 0;
    logic        stream_start = 0;
    logic        stream_gap = 0;
    logic        link_locked = 0;

    // Framer to engine
    wire         framer_valid, framer_ready, framer_first, framer_last;
    wire  [31:0] framer_data;
    wire         clear_valid, clear_ready, clear_first, clear_last;
    wire  [31:0] clear_data;

    // Engine to striper
    wire         cipher_valid, cipher_ready, cipher_first, cipher_last;
    wire  [31:0] cipher_data;
    wire         frame_valid, frame_ready, frame_first, frame_last;
    wire  [31:0] frame_data;

    // Recording control
    logic        record_enable = 0;
    wire         open_valid, close_valid, recording;
    logic        open_ready = 0, close_ready = 0;
    wire  [47:0] open_time, close_time, time_now;
    wire  [1:0]  close_reason;
    wire  [31:0] close_frames;
    wire         encrypt_on, key_valid, key_busy;

    // Register bus, shared by the framer, the engine and the striper
    logic        reg_valid = 0, reg_write = 0;
    logic [15:0] reg_addr = 0;
    logic [31:0] reg_wdata = 0;
    wire         framer_ack, engine_ack, striper_ack;
    wire  [31:0] framer_rdata, engine_rdata, striper_rdata;

    // Index and tag engine side of the striper
    wire         alloc_valid;
    logic        alloc_ready = 0;
    logic [23:0] alloc_unit = 0;
    logic [3:0]  alloc_die = 0;
    logic [10:0] alloc_block_pair = 0;
    logic [8:0]  alloc_page = 0;
    wire         sub_valid;
    wire  [63:0] sub_data;
    logic        cpl_valid = 0;
    wire         cpl_ready;
    logic [31:0] cpl_data = 0;
    logic        slot_free_valid = 0;
    logic [3:0]  slot_free_id = 0;

    // Pool
    wire         wr_en, wr_ready, fill_set, release_valid, release_done, buffer_wait, return_stale;
    wire  [3:0]  wr_slot, fill_slot, release_slot, release_done_slot;
    wire  [12:0] wr_addr;
    wire  [31:0] wr_data;
    wire  [6:0]  fill_count;
    wire  [8:0]  free_buffers;

    framer framer (
        .clk_core(clk_core), .rst_core(rst_core),
        .stream_valid(stream_valid), .stream_ready(stream_ready), .stream_data(stream_data),
        .stream_start(stream_start), .stream_gap(stream_gap),
        .link_locked(link_locked), .lock_lost(1'b0),
        .frame_valid(framer_valid), .frame_ready(framer_ready), .frame_data(framer_data),
        .frame_first(framer_first), .frame_last(framer_last),
        .time_load(1'b0), .time_load_value(48'd0), .time_now(time_now),
        .record_enable(record_enable), .stop_request(1'b0),
        .open_valid(open_valid), .open_ready(open_ready), .open_time(open_time),
        .open_number(16'd1), .open_media_full(1'b0),
        .close_valid(close_valid), .close_ready(close_ready), .close_reason(close_reason),
        .close_time(close_time), .close_frames(close_frames), .recording(recording),
        .ingest_status(32'd0), .ingest_delay_taps(28'd0),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(framer_ack), .reg_rdata(framer_rdata)
    );

    // Slices on both sides of the engine, as the top level places them
    skid_buffer #(.WIDTH(34)) frame_slice (
        .clk(clk_core), .reset(rst_core),
        .in_valid(framer_valid), .in_ready(framer_ready), .in_data({framer_first, framer_last, framer_data}),
        .out_valid(clear_valid), .out_ready(clear_ready), .out_data({clear_first, clear_last, clear_data})
    );

    xts_engine engine (
        .clk_core(clk_core), .rst_core(rst_core),
        .in_valid(clear_valid), .in_ready(clear_ready), .in_data(clear_data),
        .in_first(clear_first), .in_last(clear_last),
        .out_valid(cipher_valid), .out_ready(cipher_ready), .out_data(cipher_data),
        .out_first(cipher_first), .out_last(cipher_last),
        .required(1'b0), .encrypt_on(encrypt_on), .key_valid(key_valid), .key_busy(key_busy), .check_value(),
        .generation(16'd1), .generation_held(1'b1), .media_number(32'h0000_5A17), .media_marked(1'b0),
        .media_register(), .media_register_written(),
        .recording_busy(recording || open_valid), .playback_busy(1'b0),
        .index_refusal_valid(1'b0), .index_refusal_cause(4'd0),
        .playback_refusal_valid(1'b0), .playback_refusal_cause(4'd0),
        .tweak_valid(1'b0), .tweak_ready(), .tweak_number(128'd0), .tweak_done(), .tweak_value(),
        .round_key_write(), .round_key_address(), .round_key_data(),
        .frames_decrypted(32'd0), .frames_dropped(32'd0),
        .pf_stop(1'b0), .framer_closed(!recording),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(engine_ack), .reg_rdata(engine_rdata)
    );

    skid_buffer #(.WIDTH(34)) cipher_slice (
        .clk(clk_core), .reset(rst_core),
        .in_valid(cipher_valid), .in_ready(cipher_ready), .in_data({cipher_first, cipher_last, cipher_data}),
        .out_valid(frame_valid), .out_ready(frame_ready), .out_data({frame_first, frame_last, frame_data})
    );

    striper striper (
        .clk_core(clk_core), .rst_core(rst_core),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_first(frame_first), .frame_last(frame_last), .stop_request(1'b0),
        .alloc_valid(alloc_valid), .alloc_ready(alloc_ready), .alloc_unit(alloc_unit),
        .alloc_die(alloc_die), .alloc_block_pair(alloc_block_pair), .alloc_page(alloc_page),
        .alloc_media_full(1'b0),
        .wr_en(wr_en), .wr_ready(wr_ready), .wr_slot(wr_slot), .wr_addr(wr_addr), .wr_data(wr_data),
        .fill_set(fill_set), .fill_slot(fill_slot), .fill_count(fill_count),
        .sub_valid(sub_valid), .sub_ready(1'b1), .sub_data(sub_data),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
        .slot_free_valid(slot_free_valid), .slot_free_id(slot_free_id),
        .slot_request(1'b0), .lend_ready(1'b1), .slot_grant(), .slot_grant_id(), .slot_release(1'b0),
        .release_valid(release_valid), .release_slot(release_slot),
        .release_done(release_done), .release_done_slot(release_done_slot),
        .free_buffers(free_buffers), .buffer_wait(buffer_wait), .return_stale(return_stale),
        .unit_done_valid(), .unit_done_unit(), .unit_done_status(),
        .lent_units(), .free_slots(), .lowest_free_slots(),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(striper_ack), .reg_rdata(striper_rdata)
    );

    slot_pool pool (
        .clk_core(clk_core), .rst_core(rst_core),
        .wr_en(wr_en), .wr_ready(wr_ready), .wr_slot(wr_slot), .wr_addr(wr_addr), .wr_data(wr_data),
        .fill_set(fill_set), .fill_slot(fill_slot), .fill_count(fill_count),
        .lent_fill_set(1'b0), .lent_fill_slot(4'd0), .lent_fill_count(7'd0),
        .release_valid(release_valid), .release_slot(release_slot),
        .release_done(release_done), .release_done_slot(release_done_slot),
        .free_buffers(free_buffers), .buffer_wait(buffer_wait), .return_stale(return_stale),
        .clk_flash(clk_flash), .rst_flash(rst_flash),
        .slot_fill_flash(), .ch_rd_turn(), .ch_rd_en(8'd0), .ch_rd_slot(32'd0), .ch_rd_addr(104'd0),
        .ch_rd_data(), .turn_faults()
    );

    int checks_failed[string];
    string check_names[$];

    task automatic fail(input string name, input string message);
        if (checks_failed[name] < 5) $display("FAIL %s: %s at %0t ns", name, message, $time / 1000);
        checks_failed[name]++;
    endtask

    // Ingest FIFO model: words arrive at the link's pace, 5 in 12 core cycles, into a FIFO as deep as the
    // ingest FIFO, and a word that finds it full is lost
    localparam int FIFO_DEPTH = 1020;
    typedef struct { logic [31:0] word; bit start; bit gap; } arrival_t;
    arrival_t    fifo[$];
    bit          arriving = 0;
    bit          first_arrival = 0;
    bit          lost_before = 0;
    int          pace = 0;
    int          words_lost = 0;
    int          loss_events = 0;
    int          fifo_peak = 0;
    logic [31:0] next_word = 0;

    always @(posedge clk_core) begin
        if (stream_valid && stream_ready)
            void'(fifo.pop_front());
        if (arriving) begin
            pace += 5;
            if (pace >= 12) begin
                pace -= 12;
                if (fifo.size() < FIFO_DEPTH) begin
                    fifo.push_back('{next_word, first_arrival, lost_before});
                    first_arrival = 0;
                    lost_before = 0;
                end else begin
                    if (!lost_before) loss_events++;
                    words_lost++;
                    lost_before = 1;
                end
                next_word++;
            end
        end
        if (fifo.size() > fifo_peak) fifo_peak = fifo.size();
        stream_valid <= fifo.size() != 0;
        if (fifo.size() != 0) begin
            stream_data  <= fifo[0].word;
            stream_start <= fifo[0].start;
            stream_gap   <= fifo[0].gap;
        end
    end

    // Index: answer opens and closes at once, and allocations two cycles after the request, apart from the
    // held units, which are answered a set number of cycles after the last word of the unit before
    int  hold_cycles = 0;
    int  hold_every = 3;
    int  units_granted = 0;
    int  units_done = 0;
    int  holds_made = 0;
    int  cycle = 0;
    int  last_unit_end = 0;
    int  request_age = 0;
    int  held_waits [$];
    int  fifo_at_grant [$];
    int  emitted_at_grant [$];
    int  framer_word = 0;

    // Count the words of the frame that leaves the framer, and take the pool's last unit word as the unit's end
    wire unit_end = wr_en && wr_ready && wr_addr == 13'd8191;

    always @(posedge clk_core)
        if (framer_valid && framer_ready) framer_word = framer_first ? 1 : framer_word + 1;

    always @(posedge clk_core) cycle++;

    always @(posedge clk_core) begin
        open_ready  <= open_valid && !open_ready;
        close_ready <= close_valid && !close_ready;
        if (unit_end) begin
            last_unit_end = cycle;
            units_done++;
        end

        alloc_ready <= 0;
        request_age = alloc_valid && !alloc_ready ? request_age + 1 : 0;
        if (alloc_valid && !alloc_ready && request_age >= 2) begin
            bit held;
            held = hold_cycles > 0 && units_granted % hold_every == hold_every - 1;
            // A held unit waits for the last word of the unit before it, however early it is asked for
            if (!held || (units_done >= units_granted && cycle - last_unit_end >= hold_cycles)) begin
                alloc_ready      <= 1;
                alloc_unit       <= 24'(units_granted);
                alloc_die        <= 4'(units_granted % 16);
                alloc_block_pair <= 11'(4 + units_granted / 16);
                alloc_page       <= 9'd0;
                units_granted++;
                if (held) begin
                    holds_made++;
                    held_waits.push_back(cycle + 1 - last_unit_end);
                    fifo_at_grant.push_back(fifo.size());
                    emitted_at_grant.push_back(framer_word);
                end
            end
        end
    end

    // Tag engine: take every PROGRAM, and free its slot and tag with an OK completion 20,000 cycles after the
    // unit's last word, long after the pool has taken the unit
    localparam int FREE_DELAY = 20000;
    typedef struct { int slot; int die; int tag; int due; } program_t;
    program_t programs[$];
    program_t done[$];
    int       slot_die [16];
    int       slot_tag [16];

    always @(posedge clk_core) begin
        slot_free_valid <= 0;
        if (cpl_valid && cpl_ready) cpl_valid <= 0;
        if (sub_valid) begin
            slot_die[sub_data[`SUB_SLOT]] = sub_data[`SUB_DIE];
            slot_tag[sub_data[`SUB_SLOT]] = sub_data[`SUB_TAG];
        end
        if (unit_end)
            done.push_back('{int'(wr_slot), slot_die[wr_slot], slot_tag[wr_slot], cycle + FREE_DELAY});
        if (done.size() != 0 && done[0].due <= cycle && !cpl_valid) begin
            program_t p;
            p = done.pop_front();
            slot_free_valid <= 1;
            slot_free_id    <= 4'(p.slot);
            cpl_valid       <= 1;
            cpl_data        <= {4'(p.die), 5'(p.tag), `CPL_OK, 20'd0};
        end
    end

    // Frames at the striper: headers pass in clear, so check the sequence and the gap flag
    int          frames_in = 0;
    int          gap_frames = 0;
    int          sequence_breaks = 0;
    int          word_in_frame = 0;
    logic [31:0] frame_sequence = 0;
    logic [31:0] expected_sequence = 0;

    always @(posedge clk_core)
        if (frame_valid && frame_ready) begin
            if (frame_first) word_in_frame = 0;
            if (word_in_frame == 1) frame_sequence[31:16] = frame_data[15:0];
            if (word_in_frame == 2) begin
                frame_sequence[15:0] = frame_data[31:16];
                if (frame_sequence != expected_sequence) sequence_breaks++;
                expected_sequence = frame_sequence + 1;
            end
            if (word_in_frame == 4 && frame_data[9]) gap_frames++;
            if (frame_last) frames_in++;
            word_in_frame++;
        end

    // Register access on falling edges
    task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
        @(negedge clk_core);
        reg_valid = 1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        @(negedge clk_core);
        reg_valid = 0;
        reg_write = 0;
        value = engine_rdata | striper_rdata | framer_rdata;
    endtask

    task automatic wait_key_idle(input string name);
        logic [31:0] value;
        int polls = 0;
        do begin
            bus(0, 16'h0648, 0, value);
            polls++;
        end while (value[1] && polls < 1000);
        if (value[1]) fail(name, "KEY_STATUS bit 1 never cleared");
    endtask

    // Load a key pair and set ENCRYPTION_MODE bit 0
    task automatic load_keys(input string name);
        logic [31:0] value;
        for (int i = 0; i < 8; i++) begin
            bus(1, 16'h0600 + 16'(4 * i), 32'h1357_9BDF ^ (32'h0101_0101 * i), value);
            bus(1, 16'h0620 + 16'(4 * i), 32'h2468_ACE0 ^ (32'h0303_0303 * i), value);
        end
        bus(1, 16'h0640, 32'd1, value);
        wait_key_idle(name);
        bus(0, 16'h0648, 0, value);
        if (!value[0]) fail(name, $sformatf("KEY_STATUS %08h after the key load", value));
        bus(1, 16'h0644, 32'd1, value);
        wait_key_idle(name);
        if (!encrypt_on) fail(name, "ENCRYPTION_MODE bit 0 not set");
    endtask

    // Record units at the full stream rate, holding every third allocation, and count the lost words
    task automatic run_case(input string name, input bit encrypted, input int hold, input int units);
        int limit;
        logic [31:0] slot_waits, dropped, lowest_buffers, buffer_waits;
        rst_core = 1;
        rst_flash = 1;
        record_enable = 0;
        arriving = 0;
        repeat (8) @(negedge clk_core);
        fifo.delete();
        rst_core = 0;
        rst_flash = 0;
        repeat (8) @(negedge clk_core);
        if (encrypted) load_keys(name);
        if (encrypt_on != encrypted) fail(name, $sformatf("encrypt_on %0d", encrypt_on));

        // Clear the counts
        hold_cycles = hold;
        units_granted = 0;
        units_done = 0;
        holds_made = 0;
        held_waits.delete();
        fifo_at_grant.delete();
        emitted_at_grant.delete();
        done.delete();
        words_lost = 0;
        loss_events = 0;
        fifo_peak = 0;
        frames_in = 0;
        gap_frames = 0;
        sequence_breaks = 0;
        expected_sequence = 0;
        next_word = 0;
        pace = 0;

        // Start the stream and the recording
        link_locked = 1;
        record_enable = 1;
        first_arrival = 1;
        arriving = 1;
        limit = cycle + units * 22000;
        while (units_granted < units && cycle < limit) @(negedge clk_core);
        if (units_granted < units) fail(name, $sformatf("%0d of %0d units granted", units_granted, units));

        // Let the last held unit fill and its backlog drain
        repeat (20000) @(negedge clk_core);
        arriving = 0;
        record_enable = 0;

        if (hold > 0 && holds_made == 0) fail(name, "no allocation was held");
        if (words_lost != 0)
            fail(name, $sformatf("%0d stream words lost at the full ingest FIFO in %0d gaps", words_lost, loss_events));
        if (gap_frames != 0) fail(name, $sformatf("%0d frames with the gap flag at the striper", gap_frames));
        if (sequence_breaks != 0) fail(name, $sformatf("%0d breaks in the frame sequence at the striper", sequence_breaks));
        // Read SLOT_WAITS, FRAMES_DROPPED, LOWEST_FREE_BUFFERS and BUFFER_WAITS
        bus(0, 16'h0210, 0, slot_waits);
        bus(0, 16'h0214, 0, dropped);
        bus(0, 16'h0224, 0, lowest_buffers);
        bus(0, 16'h0228, 0, buffer_waits);
        if (slot_waits != 0 || buffer_waits != 0)
            fail(name, $sformatf("%0d slot waits and %0d buffer waits, which this bench must not cause",
                                 slot_waits, buffer_waits));
        if (dropped != 0) fail(name, $sformatf("%0d frames dropped by the striper", dropped));
        $display("stream: %s: %0d units, %0d frames, %0d held allocations, %0d words lost in %0d gaps, FIFO peak %0d words, lowest free buffers %0d",
                 name, units_granted, frames_in, holds_made, words_lost, loss_events, fifo_peak, lowest_buffers);
        foreach (held_waits[i])
            $display("stream: %s: held unit granted %0d cycles after the last word of the unit before, FIFO %0d words, %0d words of the framer's frame sent",
                     name, held_waits[i], fifo_at_grant[i], emitted_at_grant[i]);
    endtask

    initial begin
        int hold;
        int encrypted;

        // Run one case with a hold of +hold cycles and +encrypted=0 or 1, to probe the margin
        if ($value$plusargs("hold=%d", hold)) begin
            if (!$value$plusargs("encrypted=%d", encrypted)) encrypted = 1;
            check_names = '{"probe"};
            $display("stream: probe, encrypted %0d, every third allocation held until %0d cycles after the unit before",
                     encrypted, hold);
            run_case("probe", encrypted[0], hold, 10);
        end else begin
            check_names = '{"encrypted_hold_3600", "encrypted_hold_3950", "clear_hold_3950"};

        $display("stream: encrypted recording, every third allocation held until 3,600 cycles after the unit before");
        run_case("encrypted_hold_3600", 1, 3600, 10);
        $display("stream: encrypted recording, every third allocation held until 3,950 cycles after the unit before");
        run_case("encrypted_hold_3950", 1, 3950, 10);
        $display("stream: recording in clear, every third allocation held until 3,950 cycles after the unit before");
        run_case("clear_hold_3950", 0, 3950, 10);
        end

        foreach (check_names[i]) begin
            if (checks_failed.exists(check_names[i]))
                $display("CHECK FAIL stream.%s (%0d errors)", check_names[i], checks_failed[check_names[i]]);
            else
                $display("CHECK PASS stream.%s", check_names[i]);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("CHECK FAIL stream.timeout");
        $finish;
    end

endmodule

`default_nettype wire
