// AES-256-XTS recording engine testbench
`timescale 1ns / 1ps
`default_nettype none

`define BENCH_EMPTY 1'b1
`include "engine_ports.svh"

module tb_xts_engine;

    string bench = "engine";

    localparam logic [15:0] K1_STAGE           = 16'h0600;
    localparam logic [15:0] K2_STAGE           = 16'h0620;
    localparam logic [15:0] KEY_COMMAND        = 16'h0640;
    localparam logic [15:0] ENCRYPTION_MODE    = 16'h0644;
    localparam logic [15:0] KEY_STATUS         = 16'h0648;
    localparam logic [15:0] KEY_CHECK          = 16'h064C;
    localparam logic [15:0] MEDIA_GENERATION   = 16'h0650;
    localparam logic [15:0] ENCRYPTED_FRAMES   = 16'h0654;
    localparam logic [15:0] DECRYPTED_FRAMES   = 16'h0658;
    localparam logic [15:0] DECRYPTION_DROPPED = 16'h065C;
    localparam logic [15:0] KEY_REFUSALS       = 16'h0660;
`ifdef ADDRESS_MEDIA_NUMBER
    localparam logic [15:0] MEDIA_NUMBER       = `ADDRESS_MEDIA_NUMBER;
`else
    localparam logic [15:0] MEDIA_NUMBER       = 16'h0664;
`endif
    localparam int ZEROIZE_LIMIT = 64;

    // Clock and ports
    logic clk = 1'b0;
    always #5.555 clk = ~clk;

    logic         rst = 1'b1;
    logic         clear = 1'b0;
    logic         in_valid = 1'b0;
    wire          in_ready;
    logic [31:0]  in_data = '0;
    logic         in_first = 1'b0;
    logic         in_last = 1'b0;
    wire          out_valid;
    logic         out_ready = 1'b0;
    wire  [31:0]  out_data;
    wire          out_first;
    wire          out_last;
    logic         required = 1'b0;
    wire          encrypt_on;
    wire          key_valid;
    wire  [31:0]  check_value;
    wire  [31:0]  media_register;
    wire          media_register_written;
    logic [15:0]  generation = '0;
    logic         generation_held = 1'b0;
    logic [31:0]  media_number = '0;
    logic         media_marked = 1'b0;
    logic         recording_busy = 1'b0;
    logic         playback_busy = 1'b0;
    logic         refusal_valid = 1'b0;
    logic [3:0]   refusal_cause = '0;
    logic         playback_refusal_valid = 1'b0;
    logic [3:0]   playback_refusal_cause = '0;
    logic         tweak_valid = 1'b0;
    wire          tweak_ready;
    logic [127:0] tweak_number = '0;
    wire          tweak_done;
    wire  [127:0] tweak_value;
    wire          round_key_write;
    wire  [4:0]   round_key_address;
    wire  [127:0] round_key_data;
    logic         pf_stop = 1'b0;
    logic         framer_closed = 1'b0;
    logic         frame_decrypted = 1'b0;
    logic         frame_dropped = 1'b0;
    logic [31:0]  frames_decrypted = '0;
    logic [31:0]  frames_dropped = '0;
    logic         reg_valid = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    xts_engine dut (
`ifdef XTS_ENGINE_PORT_clk_core
        .clk_core               (clk),
        .rst_core               (rst),
`else
        .clk                    (clk),
        .rst                    (rst),
`endif
        .in_valid               (in_valid),
        .in_ready               (in_ready),
        .in_data                (in_data),
        .in_first               (in_first),
        .in_last                (in_last),
        .out_valid              (out_valid),
        .out_ready              (out_ready),
        .out_data               (out_data),
        .out_first              (out_first),
        .out_last               (out_last),
        .required               (required),
        .encrypt_on             (encrypt_on),
        .key_valid              (key_valid),
        .check_value            (check_value),
        .media_register         (media_register),
        .media_register_written (media_register_written),
        .generation             (generation),
        .generation_held        (generation_held),
        .media_number           (media_number),
        .media_marked           (media_marked),
        .recording_busy         (recording_busy),
        .playback_busy          (playback_busy),
`ifdef XTS_ENGINE_PORT_index_refusal_valid
        .index_refusal_valid    (refusal_valid),
        .index_refusal_cause    (refusal_cause),
        .playback_refusal_valid (playback_refusal_valid),
        .playback_refusal_cause (playback_refusal_cause),
`else
        .refusal_valid          (refusal_valid),
        .refusal_cause          (refusal_cause),
`endif
`ifdef XTS_ENGINE_PORT_frame_decrypted
        .frame_decrypted        (frame_decrypted),
        .frame_dropped          (frame_dropped),
`endif
`ifdef XTS_ENGINE_PORT_frames_decrypted
        .frames_decrypted       (frames_decrypted),
        .frames_dropped         (frames_dropped),
`endif
        .tweak_valid            (tweak_valid),
        .tweak_ready            (tweak_ready),
        .tweak_number           (tweak_number),
        .tweak_done             (tweak_done),
        .tweak_value            (tweak_value),
        .round_key_write        (round_key_write),
        .round_key_address      (round_key_address),
        .round_key_data         (round_key_data),
        .pf_stop                (pf_stop),
        .framer_closed          (framer_closed),
        .reg_valid              (reg_valid),
        .reg_write              (reg_write),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_ack                (reg_ack),
        .reg_rdata              (reg_rdata)
    );

    `include "frame_bench.svh"
    `include "engine_key_memories.svh"

    bit  mode_on = 1'b0;

    // Register bus, one access at a time, answered one cycle after reg_valid
    int late_acks = 0;
    int last_write_cycle = 0;

    task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] data,
                       output logic [31:0] read_data, output bit acked);
        reg_valid = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        #1;
        if (reg_ack) fail($sformatf("ack in the cycle of reg_valid at %04h", address));
        @(negedge clk);
        if (write) last_write_cycle = cycle;
        acked = reg_ack;
        read_data = reg_rdata;
        reg_valid = 1'b0;
        reg_write = 1'b0;
        @(negedge clk);
        if (reg_ack) fail($sformatf("ack longer than one cycle at %04h", address));
        if (!acked) begin
            for (int wait_cycle = 0; wait_cycle < 2; wait_cycle++) begin
                if (reg_ack) begin
                    late_acks++;
                    fail($sformatf("ack %0d cycles late at %04h", wait_cycle + 1, address));
                end
                @(negedge clk);
            end
        end
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bit acked;
        bus(1'b1, address, data, ignored, acked);
        if (!acked) fail($sformatf("write of %04h not acknowledged", address));
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        bit acked;
        bus(1'b0, address, '0, data, acked);
        if (!acked) fail($sformatf("read of %04h not acknowledged", address));
    endtask

    function automatic logic [31:0] key_word(input logic [255:0] key, input int i);
        return key[255 - 32*i -: 32];
    endfunction

    task automatic stage_pair(input logic [255:0] first_key, input logic [255:0] second_key, input int skip = -1);
        for (int i = 0; i < 8; i++) begin
            if (i != skip) write_register(K1_STAGE + 4*i, key_word(first_key, i));
            if (8 + i != skip) write_register(K2_STAGE + 4*i, key_word(second_key, i));
        end
    endtask

    task automatic status(output logic [31:0] value);
        read_register(KEY_STATUS, value);
    endtask

    // Read the cause a little after the write, as a host can at the earliest
    task automatic expect_cause(input int cause, input string what);
        logic [31:0] value;
        cycles(16);
        status(value);
        if (value[11:8] != cause[3:0])
            fail($sformatf("%s: KEY_STATUS bits 11:8 read %0d, expected %0d", what, value[11:8], cause));
    endtask

    // Poll KEY_STATUS in every cycle until bit 1 clears, and give the cycles since the last write
    task automatic wait_idle(output int took, input int limit = 100000);
        logic [31:0] value;
        int start = cycle;
        reg_addr = KEY_STATUS;
        reg_write = 1'b0;
        do begin
            reg_valid = 1'b1;
            @(negedge clk);
            if (!reg_ack && cycle - start > 1) fail("KEY_STATUS read not acknowledged");
            value = reg_rdata;
        end while (!(reg_ack && !value[1]) && cycle - start < limit);
        took = cycle - last_write_cycle - 1;
        reg_valid = 1'b0;
        @(negedge clk);
        if (value[1]) fail($sformatf("KEY_STATUS bit 1 still set after %0d cycles", cycle - start));
    endtask

    task automatic expect_keys(input int s, input string what);
        logic [31:0] value;
        read_register(KEY_CHECK, value);
        if (value !== key_lines[s*KEY_LINES+2][31:0])
            fail($sformatf("%s: KEY_CHECK %08h, expected %08h of key set %0d", what, value,
                           key_lines[s*KEY_LINES+2][31:0], s));
        status(value);
        if (!value[0]) fail($sformatf("%s: KEY_STATUS bit 0 clear", what));
        if (!key_valid || check_value !== key_lines[s*KEY_LINES+2][31:0])
            fail($sformatf("%s: key_valid %b check_value %08h", what, key_valid, check_value));
    endtask

    // Load a key set through the registers and check all it gives
    task automatic load_engine(input int s);
        logic [31:0] value;
        int took;
        stage_pair(key_lines[s*KEY_LINES], key_lines[s*KEY_LINES+1]);
        written_mask = '0;
        write_register(KEY_COMMAND, 32'd1);
        wait_idle(took);
        if (took > LOAD_LIMIT) fail($sformatf("load of key set %0d took %0d cycles, limit %0d", s, took, LOAD_LIMIT));
        status(value);
        if (value[0] !== 1'b1 || value[4] !== 1'b1 || value[11:8] !== 4'd0)
            fail($sformatf("KEY_STATUS %08h after the load of key set %0d", value, s));
        expect_keys(s, $sformatf("load of key set %0d", s));
        for (int r = 0; r < 15; r++)
            if (!written_mask[r] || written_key[r] !== key_lines[s*KEY_LINES+3+r][127:0])
                fail($sformatf("key set %0d: decryptor round key %0d written %b as %032h", s, r, written_mask[r],
                               written_key[r]));
        for (int i = 0; i < 16; i++) begin
            read_register(K1_STAGE + 4*i, value);
            if (value !== 32'd0) fail($sformatf("stage word %0d reads %08h after a load", i, value));
        end
        loaded_set = s;
    endtask

    // Mode change through ENCRYPTION_MODE, waiting until it is applied
    task automatic set_mode(input bit on);
        int took;
        logic [31:0] value;
        write_register(ENCRYPTION_MODE, {31'd0, on});
        wait_idle(took);
        read_register(ENCRYPTION_MODE, value);
        if (value[0] !== on || encrypt_on !== on)
            fail($sformatf("ENCRYPTION_MODE %08h, encrypt_on %b after setting bit 0 to %b", value, encrypt_on, on));
        mode_on = on;
    endtask

    // Close the recording, change keys, mode or numbers with the engine empty, and open the next
    task automatic prepare_frame(input int f, input bit want_encrypt);
        bit need_load, need_mode, need_numbers;
        need_load = want_encrypt && loaded_set != meta_set(f);
        need_mode = mode_on != want_encrypt;
        need_numbers = want_encrypt && (generation !== meta_generation(f) || media_number !== meta_media(f));
        if (!(need_load || need_mode || need_numbers) && recording_busy) return;
        wait_for_empty();
        recording_busy = 1'b0;
        @(negedge clk);
        if (need_load) load_engine(meta_set(f));
        if (need_mode) set_mode(want_encrypt);
        generation = meta_generation(f);
        generation_held = 1'b1;
        media_number = meta_media(f);
        recording_busy = 1'b1;
        @(negedge clk);
    endtask

    // Core reset with the scoreboard emptied
    task automatic reset_engine(input int length);
        rst = 1'b1;
        @(negedge clk);
        expect_frame.delete();
        expect_clear.delete();
        out_word = 0;
        words_in = 0;
        words_out = 0;
        encrypted_out = 0;
        frames_out = 0;
        recording_busy = 1'b0;
        playback_busy = 1'b0;
        generation_held = 1'b0;
        media_marked = 1'b0;
        pf_stop = 1'b0;
        framer_closed = 1'b0;
        repeat (length) @(negedge clk);
        rst = 1'b0;
        loaded_set = -1;
        mode_on = 1'b0;
    endtask

    // Registers after reset, ack timing, unlisted addresses and the media number
    task automatic test_registers();
        logic [31:0] value;
        note("every address of the block after reset");
        for (int a = 0; a < 256; a += 4) begin
            read_register(16'h0600 + a, value);
            if (value !== 32'd0) fail($sformatf("%04h reads %08h after reset", 16'h0600 + a, value));
        end

        note("unlisted addresses ignore writes, stage words read zero");
        for (int a = 8'h68; a < 256; a += 4) begin
            if (16'h0600 + a == MEDIA_NUMBER) continue;
            write_register(16'h0600 + a, 32'hFFFF_FFFF);
        end
        for (int a = 0; a < 64; a += 4) write_register(16'h0600 + a, 32'h0123_4567 + a);
        for (int a = 0; a < 256; a += 4) begin
            if (16'h0600 + a == MEDIA_NUMBER || 16'h0600 + a == KEY_STATUS) continue;
            read_register(16'h0600 + a, value);
            if (value !== 32'd0) fail($sformatf("%04h reads %08h after writes", 16'h0600 + a, value));
        end
        status(value);
        if (value !== 32'd0) fail($sformatf("KEY_STATUS %08h after stage and unlisted writes", value));

        note("generation, mark and required inputs");
        generation = 16'hBEEF;
        media_marked = 1'b1;
        required = 1'b1;
        cycles(4);
        read_register(MEDIA_GENERATION, value);
        if (value !== 32'd0) fail($sformatf("MEDIA_GENERATION %08h with no generation held", value));
        generation_held = 1'b1;
        cycles(4);
        read_register(MEDIA_GENERATION, value);
        if (value !== 32'h0000_BEEF) fail($sformatf("MEDIA_GENERATION %08h, expected 0000BEEF", value));
        status(value);
        if (value[3:2] !== 2'b11) fail($sformatf("KEY_STATUS %08h with a generation held and the media marked", value));
        read_register(ENCRYPTION_MODE, value);
        if (value[1] !== 1'b1) fail($sformatf("ENCRYPTION_MODE %08h with required set", value));
        required = 1'b0;
        media_marked = 1'b0;
        generation_held = 1'b0;

        note("MEDIA_NUMBER written, read back and passed to the index");
        begin
            int pulses = 0;
            fork
                begin
                    write_register(MEDIA_NUMBER, 32'h1234_5678);
                    cycles(3);
                    write_register(MEDIA_NUMBER, 32'h8765_4321);
                    cycles(3);
                end
                repeat (20) begin
                    @(negedge clk);
                    if (media_register_written) pulses++;
                end
            join
            read_register(MEDIA_NUMBER, value);
            if (value !== 32'h8765_4321 || media_register !== 32'h8765_4321)
                fail($sformatf("MEDIA_NUMBER reads %08h, media_register %08h", value, media_register));
            if (pulses != 2) fail($sformatf("%0d cycles of media_register_written for two writes", pulses));
        end
    endtask

    // Frames of every key set through the registers
    task automatic test_frames();
        note($sformatf("%0d frames of %0d key sets through the engine", FRAME_COUNT, KEY_SETS));
        for (int s = 0; s < KEY_SETS; s++) begin
            int first = set_first_frame(s);
            int last = (s + 1 < KEY_SETS) ? set_first_frame(s + 1) : FRAME_COUNT;
            valid_percent = (s % 3 == 0) ? 100 : 60;
            ready_percent = (s % 4 == 1) ? 40 : 100;
            send_range(first, last - first);
        end
        drain();
        recording_busy = 1'b0;
        begin
            logic [31:0] value;
            read_register(ENCRYPTED_FRAMES, value);
            if (value !== encrypted_out) fail($sformatf("ENCRYPTED_FRAMES %0d, %0d frames encrypted", value,
                                                        encrypted_out));
        end
        if (frames_out != FRAME_COUNT) fail($sformatf("%0d frames out of %0d", frames_out, FRAME_COUNT));
    endtask

    // Load, check value, stage reads and the time taken
    task automatic test_key_load();
        logic [31:0] value;
        note("stage addresses read zero, loads of five key sets with frames");
        for (int i = 0; i < 16; i++) begin
            read_register(K1_STAGE + 4*i, value);
            if (value !== 32'd0) fail($sformatf("stage word %0d reads %08h before a load", i, value));
        end
        for (int s = 3; s < 8; s++) begin
            load_engine(s);
            send_range(set_first_frame(s), 6);
            drain();
            recording_busy = 1'b0;
        end
        note("stage words read zero during a load");
        stage_pair(key_lines[8*KEY_LINES], key_lines[8*KEY_LINES+1]);
        write_register(KEY_COMMAND, 32'd1);
        for (int i = 0; i < 16; i++) begin
            read_register(K1_STAGE + 4*i, value);
            if (value !== 32'd0) fail($sformatf("stage word %0d reads %08h during a load", i, value));
        end
        read_register(KEY_COMMAND, value);
        if (value !== 32'd0) fail($sformatf("KEY_COMMAND reads %08h", value));
        begin
            int took;
            wait_idle(took);
        end
        expect_keys(8, "load with stage reads");
    endtask

    // Keys loaded before a refused load stay, and the frames stay encrypted under them
    task automatic check_old_keys(input int s, input string what);
        logic [31:0] value;
        expect_keys(s, what);
        status(value);
        if (value[1]) fail($sformatf("%s: KEY_STATUS bit 1 set after a refusal", what));
        send_range(set_first_frame(s), 2);
        drain();
        recording_busy = 1'b0;
        @(negedge clk);
    endtask

    task automatic count_refusals(input int expected, input string what);
        logic [31:0] value;
        read_register(KEY_REFUSALS, value);
        if (value !== expected) fail($sformatf("%s: KEY_REFUSALS %0d, expected %0d", what, value, expected));
    endtask

    task automatic test_refuse_equal();
        load_engine(5);
        note("a load with K1 equal to K2");
        stage_pair(key_lines[6*KEY_LINES], key_lines[6*KEY_LINES]);
        write_register(KEY_COMMAND, 32'd1);
        cycles(20);
        expect_cause(3, "K1 equal to K2");
        count_refusals(1, "K1 equal to K2");
        check_old_keys(5, "after K1 equal to K2");
        note("the refused load cleared the stages");
        write_register(KEY_COMMAND, 32'd1);
        cycles(20);
        expect_cause(4, "load after a refused load");
        check_old_keys(5, "after the load of cleared stages");
        note("K1 and K2 equal but for the last bit are taken");
        begin
            logic [255:0] near;
            int took;
            near = key_lines[6*KEY_LINES] ^ 256'd1;
            stage_pair(key_lines[6*KEY_LINES], near);
            write_register(KEY_COMMAND, 32'd1);
            wait_idle(took);
            expect_cause(0, "pair differing in one bit");
        end
    endtask

    task automatic test_refuse_unwritten();
        load_engine(5);
        for (int skip = 0; skip < 16; skip++) begin
            stage_pair(key_lines[7*KEY_LINES], key_lines[7*KEY_LINES+1], skip);
            write_register(KEY_COMMAND, 32'd1);
            cycles(20);
            expect_cause(4, $sformatf("stage word %0d unwritten", skip));
        end
        count_refusals(16, "unwritten words");
        check_old_keys(5, "after unwritten words");
        note("a word written twice and a word written with zero count as written");
        begin
            logic [255:0] zeroed;
            int took;
            zeroed = key_lines[7*KEY_LINES];
            zeroed[255 -: 32] = 32'd0;
            write_register(K1_STAGE, 32'hFFFF_FFFF);
            stage_pair(zeroed, key_lines[7*KEY_LINES+1]);
            write_register(KEY_COMMAND, 32'd1);
            wait_idle(took);
            expect_cause(0, "word written with zero");
        end
    endtask

    // A second load while the first waits behind a stalled output or runs its expansion
    task automatic test_refuse_busy();
        int delays [3] = '{20, 200, 2000};
        logic [31:0] value;
        load_engine(3);
        for (int trial = 0; trial < 4; trial++) begin
            int took;
            int refusals_before;
            read_register(KEY_REFUSALS, value);
            refusals_before = value;
            note(trial < 3 ? $sformatf("second KEY_COMMAND 1 %0d cycles into a load held by a stalled output",
                                      delays[trial])
                           : "second KEY_COMMAND 1 inside the expansion");
            if (trial < 3) begin
                ready_percent = 100;
                send_range(set_first_frame(3), 1);
                ready_percent = 0;
                recording_busy = 1'b0;
                cycles(10);
                if (expect_frame.size() == 0) fail("frame left the engine before the load");
            end
            stage_pair(key_lines[(10 + trial)*KEY_LINES], key_lines[(10 + trial)*KEY_LINES+1]);
            write_register(KEY_COMMAND, 32'd1);
            loaded_set = 10 + trial;
            status(value);
            if (!value[1]) fail("KEY_STATUS bit 1 clear after a load was taken");
            if (trial < 3) cycles(delays[trial]); else cycles(4);
            write_register(KEY_COMMAND, 32'd1);
            expect_cause(5, "second load");
            write_register(K1_STAGE + 8, 32'h5555_AAAA);
            expect_cause(5, "stage write during a load");
            write_register(KEY_COMMAND, 32'd2);
            expect_cause(5, "zeroize during a load");
            write_register(ENCRYPTION_MODE, {31'd0, !mode_on});
            expect_cause(5, "mode change during a load");
            ready_percent = 100;
            wait_idle(took);
            drain();
            expect_keys(10 + trial, "load with a second command");
            expect_cause(5, "after the load");
            count_refusals(refusals_before + 4, "busy refusals");
            read_register(ENCRYPTION_MODE, value);
            if (value[0] !== mode_on) fail("mode changed by a refused write");
        end
    endtask

    task automatic test_refuse_command();
        load_engine(4);
        for (int v = 0; v < 4; v++) begin
            logic [31:0] values [4] = '{32'd0, 32'd3, 32'hFFFF_FFFF, 32'h0000_0100};
            write_register(KEY_COMMAND, values[v]);
            cycles(10);
            expect_cause(11, $sformatf("KEY_COMMAND %08h", values[v]));
        end
        count_refusals(4, "command values");
        check_old_keys(4, "after command values");
    endtask

    // Each key write against the recording input, held and in the cycle in which it rises
    task automatic set_busy(input int which, input bit value);
        if (which == 1) recording_busy = value;
        else playback_busy = value;
    endtask

    task automatic refuse_against(input int which, input string what);
        int cause = which;
        logic [31:0] value;
        int refusals_before;
        read_register(KEY_REFUSALS, value);
        refusals_before = value;
        set_busy(which, 1'b1);
        cycles(3);
        stage_pair(key_lines[12*KEY_LINES], key_lines[12*KEY_LINES+1]);
        write_register(KEY_COMMAND, 32'd1);
        expect_cause(cause, {"load against ", what});
        write_register(KEY_COMMAND, 32'd2);
        expect_cause(cause, {"zeroize against ", what});
        write_register(ENCRYPTION_MODE, {31'd0, !mode_on});
        expect_cause(cause, {"mode change against ", what});
        set_busy(which, 1'b0);
        cycles(3);
        write_register(KEY_COMMAND, 32'd1);
        expect_cause(4, {"load after a load refused against ", what});
        check_old_keys(9, {"after refusals against ", what});
        count_refusals(refusals_before + 4, what);

        note({"key writes in the cycle in which ", what, " rises"});
        for (int kind = 0; kind < 3; kind++) begin
            if (kind == 0) stage_pair(key_lines[12*KEY_LINES], key_lines[12*KEY_LINES+1]);
            set_busy(which, 1'b1);
            reg_valid = 1'b1;
            reg_write = 1'b1;
            reg_addr = kind == 2 ? ENCRYPTION_MODE : KEY_COMMAND;
            reg_wdata = kind == 0 ? 32'd1 : kind == 1 ? 32'd2 : {31'd0, !mode_on};
            @(negedge clk);
            reg_valid = 1'b0;
            reg_write = 1'b0;
            cycles(3);
            expect_cause(cause, $sformatf("%s in the cycle in which %s rises", kind == 0 ? "load" : kind == 1
                                          ? "zeroize" : "mode change", what));
            set_busy(which, 1'b0);
            cycles(3);
            check_old_keys(9, {"after writes in the cycle of ", what});
        end
    endtask

    task automatic test_refuse_recording();
        load_engine(9);
        set_mode(1'b1);
        note("key writes while a recording is open or its open is outstanding");
        refuse_against(1, "recording_busy");
    endtask

    task automatic test_refuse_playback();
        load_engine(9);
        set_mode(1'b1);
        note("key writes while playback is busy");
        refuse_against(2, "playback_busy");

        note("KEY_COMMAND 1 swept from 5 cycles before to 20 after a playback start");
        for (int offset = -5; offset <= 20; offset++) begin
            int took;
            logic [31:0] value;
            int pair = (offset & 1) ? 14 : 9;
            stage_pair(key_lines[pair*KEY_LINES], key_lines[pair*KEY_LINES+1]);
            wait_idle(took);
            fork
                begin
                    cycles(5 + offset);
                    write_register(KEY_COMMAND, 32'd1);
                end
                begin
                    cycles(5);
                    playback_busy = 1'b1;
                end
            join
            cycles(2);
            wait_idle(took);
            status(value);
            // A command whose reg_valid came before the start is taken, any later one is refused
            if (offset < 0 && value[11:8] != 0) fail($sformatf("load %0d cycles before the start: cause %0d",
                                                              -offset, value[11:8]));
            if (offset >= 0 && value[11:8] != 2) fail($sformatf("load %0d cycles after the start: cause %0d",
                                                                offset, value[11:8]));
            playback_busy = 1'b0;
            cycles(3);
            stage_pair(key_lines[9*KEY_LINES], key_lines[9*KEY_LINES+1]);
            write_register(KEY_COMMAND, 32'd1);
            wait_idle(took);
        end
        check_old_keys(9, "after the sweep");
    endtask

    task automatic test_refuse_power_fail();
        logic [31:0] value;
        int took;
        load_engine(9);
        set_mode(1'b1);
        note("every key write after the power-fail input fell");
        pf_stop = 1'b1;
        cycles(2);
        write_register(K1_STAGE, 32'h1111_2222);
        expect_cause(6, "stage write after a power fail");
        stage_pair(key_lines[12*KEY_LINES], key_lines[12*KEY_LINES+1]);
        write_register(KEY_COMMAND, 32'd1);
        expect_cause(6, "load after a power fail");
        write_register(KEY_COMMAND, 32'd2);
        expect_cause(6, "zeroize after a power fail");
        write_register(ENCRYPTION_MODE, 32'd0);
        expect_cause(6, "mode change after a power fail");
        count_refusals(20, "power-fail refusals");
        framer_closed = 1'b1;
        cycles(200);
        write_register(K2_STAGE, 32'h1111_2222);
        expect_cause(6, "stage write after the power-fail clear");
        pf_stop = 1'b0;
        cycles(20);
        write_register(K2_STAGE, 32'h1111_2222);
        expect_cause(6, "stage write after pf_stop fell, before a core reset");
        note("key writes taken again after a core reset");
        reset_engine(50);
        wait_idle(took);
        load_engine(9);
    endtask

    // Mode bit 0: no key, required, and the wait for an empty engine
    task automatic test_mode();
        logic [31:0] value;
        note("bit 0 with no valid key, then with one");
        write_register(ENCRYPTION_MODE, 32'd1);
        expect_cause(7, "bit 0 set with no key");
        if (encrypt_on) fail("encrypt_on with no key");
        load_engine(15);
        set_mode(1'b1);
        note("bit 0 cleared while bit 1 is set");
        required = 1'b1;
        cycles(4);
        write_register(ENCRYPTION_MODE, 32'd2);
        expect_cause(8, "bit 0 cleared while required");
        read_register(ENCRYPTION_MODE, value);
        if (value[1:0] !== 2'b11) fail($sformatf("ENCRYPTION_MODE %08h while required", value));
        required = 1'b0;
        cycles(4);
        set_mode(1'b0);
        set_mode(1'b1);
        count_refusals(2, "mode refusals");
    endtask

    // A change of bit 0 written from the close to 200 cycles after it, in both directions
    task automatic test_mode_after_close();
        int first;
        load_engine(16);
        first = set_first_frame(16);
        while (!meta_encrypt(first)) first++;
        generation = meta_generation(first);
        media_number = meta_media(first);
        generation_held = 1'b1;
        for (int trial = 0; trial < 402; trial++) begin
            int delay = trial / 2;
            bit from = trial % 2 == 0;
            int took;
            logic [31:0] value;
            int waiting = 0;
            if (mode_on != from) set_mode(from);
            recording_busy = 1'b1;
            ready_percent = 40;
            @(negedge clk);
            send_frame(first, !from);
            send_frame(first, !from);
            recording_busy = 1'b0;
            cycles(delay);
            write_register(ENCRYPTION_MODE, {31'd0, !from});
            while (expect_frame.size() != 0) begin
                status(value);
                if (expect_frame.size() != 0 && !value[1] && waiting == 0) begin
                    fail($sformatf("KEY_STATUS bit 1 clear while a change waits, %0d cycles after the close", delay));
                    waiting++;
                end
                if (encrypt_on == !from && expect_frame.size() != 0 && waiting < 2) begin
                    fail($sformatf("mode applied with frames inside, %0d cycles after the close", delay));
                    waiting += 2;
                end
            end
            wait_idle(took);
            if (encrypt_on !== !from) fail($sformatf("encrypt_on %b after the change, %0d cycles after the close",
                                                     encrypt_on, delay));
            mode_on = !from;
        end
        ready_percent = 100;
    endtask

    task automatic test_zeroize();
        logic [31:0] value;
        int nonzero, memories, took;
        load_engine(17);
        set_mode(1'b1);
        set_mode(1'b0);
        written_mask = '0;
        note("zeroize");
        write_register(KEY_COMMAND, 32'd2);
        wait_idle(took);
        if (took > ZEROIZE_LIMIT) fail($sformatf("zeroize took %0d cycles, limit %0d", took, ZEROIZE_LIMIT));
        status(value);
        if (value[0] || value[4] || value[11:8] != 0) fail($sformatf("KEY_STATUS %08h after a zeroize", value));
        read_register(KEY_CHECK, value);
        if (value !== 0 || key_valid || check_value !== 0)
            fail($sformatf("KEY_CHECK %08h, key_valid %b after a zeroize", value, key_valid));
        check_key_memories(nonzero, memories);
        if (memories <= 0) fail("no round-key memory found in the engine");
        if (nonzero != 0) fail($sformatf("%0d round-key entries or key registers not zero after a zeroize", nonzero));
        for (int r = 0; r < 15; r++)
            if (!written_mask[r] || written_key[r] != '0) fail($sformatf("decryptor round key %0d not zeroed", r));
        write_register(KEY_COMMAND, 32'd1);
        cycles(10);
        expect_cause(4, "load after a zeroize");
        write_register(ENCRYPTION_MODE, 32'd1);
        expect_cause(7, "bit 0 set after a zeroize");
    endtask

    // Power fail: keys held until the framer's close with the engine empty, then cleared
    task automatic test_power_fail_order();
        logic [31:0] value;
        int nonzero, memories, took;
        load_engine(18);
        set_mode(1'b1);
        note("power fail with a recording open and frames held in the engine");
        generation_held = 1'b1;
        fork
            send_range(set_first_frame(18), 6);
            begin
                while (frames_out < 1) @(negedge clk);
                pf_stop = 1'b1;
                ready_percent = 0;
                cycles(3000);
                status(value);
                if (!value[0] || !key_valid) fail("keys cleared before the framer's close");
                ready_percent = 100;
            end
        join
        drain();
        status(value);
        if (!value[0]) fail("keys cleared before the framer's close, engine empty");
        written_mask = '0;
        framer_closed = 1'b1;
        recording_busy = 1'b0;
        cycles(CLEAR_LIMIT + 40);
        status(value);
        if (value[0] || key_valid) fail("keys not cleared after the framer's close with the engine empty");
        read_register(KEY_CHECK, value);
        if (value !== 0) fail($sformatf("KEY_CHECK %08h after the power-fail clear", value));
        check_key_memories(nonzero, memories);
        if (nonzero != 0)
            fail($sformatf("%0d round-key entries or key registers not zero after a power fail", nonzero));
        for (int r = 0; r < 15; r++)
            if (!written_mask[r] || written_key[r] != '0) fail($sformatf("decryptor round key %0d not zeroed", r));

        note("power fail with a mode change waiting and no recording open");
        reset_engine(50);
        wait_idle(took);
        load_engine(19);
        set_mode(1'b1);
        recording_busy = 1'b1;
        send_range(set_first_frame(19), 1);
        ready_percent = 0;
        recording_busy = 1'b0;
        cycles(10);
        write_register(ENCRYPTION_MODE, 32'd0);
        status(value);
        if (!value[1]) fail("KEY_STATUS bit 1 clear while a mode change waits");
        pf_stop = 1'b1;
        framer_closed = 1'b1;
        cycles(20);
        ready_percent = 100;
        drain();
        cycles(CLEAR_LIMIT + 40);
        status(value);
        if (value[1] || value[0]) fail($sformatf("KEY_STATUS %08h after the clear", value));
        read_register(ENCRYPTION_MODE, value);
        if (value[0] !== 1'b1 || encrypt_on !== 1'b1) fail("waiting mode change applied after a power fail");
    endtask

    // Core reset in mid-load and mid-frame, KEY_COMMAND swept after the release
    task automatic test_core_reset();
        logic [31:0] value;
        int nonzero, memories;
        load_engine(20);
        set_mode(1'b1);
        write_register(MEDIA_NUMBER, 32'hCAFE_0001);
        note("core reset in mid-load");
        stage_pair(key_lines[21*KEY_LINES], key_lines[21*KEY_LINES+1]);
        write_register(KEY_COMMAND, 32'd1);
        cycles(30);
        reset_engine(200);
        for (int offset = 0; offset <= 40; offset++) begin
            if (offset > 0) begin
                reset_engine(60);
                repeat (offset) @(negedge clk);
            end
            write_register(KEY_COMMAND, 32'd1);
            cycles(16);
            status(value);
            if (value[1] || value[11:8] != 4)
                fail($sformatf("KEY_COMMAND 1 %0d cycles after the release: KEY_STATUS %08h", offset, value));
        end
        for (int a = 16'h0640; a < 16'h0668; a += 4) begin
            if (a == KEY_STATUS || a == KEY_REFUSALS) continue;
            read_register(a, value);
            if (value !== 0) fail($sformatf("%04h reads %08h after a core reset", a, value));
        end
        if (media_register !== 0) fail("media_register kept across a core reset");

        note("core reset in mid-frame, then a frame offered in the first cycle after the release");
        begin
            int took;
            wait_idle(took);
        end
        load_engine(22);
        set_mode(1'b1);
        recording_busy = 1'b1;
        abort_send = 1'b0;
        fork
            send_range(set_first_frame(22), 4);
            begin
                while (words_in < 700) @(negedge clk);
                abort_send = 1'b1;
            end
        join
        in_valid = 1'b1;
        in_first = 1'b1;
        reset_engine(80);
        abort_send = 1'b0;
        expect_frame.push_back(30);
        expect_clear.push_back(1'b1);
        present(30, 0, 1'b1);
        begin
            int w = 0;
            while (w < 512) begin
                @(negedge clk);
                if (in_taken) begin
                    w++;
                    if (w < 512) present(30, w, 1'b1);
                end
            end
            in_valid = 1'b0;
        end
        drain();
        if (frames_out != 1) fail($sformatf("%0d frames out after the reset, expected the clear frame", frames_out));

        note("a register read in the first cycle after the release");
        reset_engine(80);
        read_register(KEY_STATUS, value);
        if (value !== 0) fail($sformatf("KEY_STATUS %08h in the first cycle after the release", value));
        check_key_memories(nonzero, memories);
        if (nonzero != 0) fail($sformatf("%0d key entries or registers not zero after a reset", nonzero));
    endtask

    // Reset held for 10,000 cycles: every copy and stage word zero from 32 cycles in
    task automatic test_reset_hold();
        int nonzero, memories;
        load_engine(23);
        stage_pair(key_lines[24*KEY_LINES], key_lines[24*KEY_LINES+1]);
        check_key_memories(nonzero, memories);
        if (memories <= 0) fail("no round-key memory found in the engine");
        if (nonzero == 0) fail("every key entry zero after a load, before the reset");
        written_mask = '0;
        dirty_clear_writes = 0;
        note("core reset held for 10,000 cycles after a load and a staged pair");
        rst = 1'b1;
        repeat (CLEAR_LIMIT + 1) @(negedge clk);
        for (int held = 0; held < 10000; held += 50) begin
            check_key_memories(nonzero, memories);
            if (nonzero != 0) begin
                fail($sformatf("%0d key entries or registers not zero %0d cycles into the reset", nonzero,
                               CLEAR_LIMIT + 1 + held));
                break;
            end
            repeat (50) @(negedge clk);
        end
        for (int r = 0; r < 15; r++)
            if (!written_mask[r] || written_key[r] != '0)
                fail($sformatf("decryptor round key %0d not zeroed in reset", r));
        if (dirty_clear_writes != 0) fail("non-zero round-key write in reset");
        rst = 1'b0;
        loaded_set = -1;
        mode_on = 1'b0;
        begin
            int took;
            wait_idle(took);
        end
        load_engine(25);
    endtask

    // Counters and refusals reported by the index and playback
    task automatic test_counters();
        logic [31:0] value;
        note("refusals of the index and playback");
        for (int c = 7; c <= 10; c++) begin
            refusal_valid = 1'b1;
            refusal_cause = c[3:0];
            @(negedge clk);
            refusal_valid = 1'b0;
            cycles(3);
            expect_cause(c, $sformatf("index or playback refusal %0d", c));
        end
`ifdef XTS_ENGINE_PORT_playback_refusal_valid
        for (int c = 7; c <= 9; c += 2) begin
            playback_refusal_valid = 1'b1;
            playback_refusal_cause = c[3:0];
            @(negedge clk);
            playback_refusal_valid = 1'b0;
            cycles(3);
            expect_cause(c, $sformatf("playback refusal %0d", c));
        end
        count_refusals(6, "outside refusals");
`else
        count_refusals(4, "outside refusals");
`endif
        note("encrypted frame count");
        load_engine(26);
        send_range(set_first_frame(26), 20);
        drain();
        recording_busy = 1'b0;
        read_register(ENCRYPTED_FRAMES, value);
        if (value !== encrypted_out) fail($sformatf("ENCRYPTED_FRAMES %0d, %0d encrypted", value, encrypted_out));
        status(value);
        if (encrypted_out > 0 && value[4]) fail("KEY_STATUS bit 4 set after frames were encrypted");
`ifdef XTS_ENGINE_PORT_frame_decrypted
        note("decrypted and dropped frame counts");
        repeat (5) begin
            frame_decrypted = 1'b1;
            @(negedge clk);
            frame_decrypted = 1'b0;
            @(negedge clk);
        end
        repeat (3) begin
            frame_dropped = 1'b1;
            @(negedge clk);
            frame_dropped = 1'b0;
            @(negedge clk);
        end
        read_register(DECRYPTED_FRAMES, value);
        if (value !== 5) fail($sformatf("DECRYPTED_FRAMES %0d, expected 5", value));
        read_register(DECRYPTION_DROPPED, value);
        if (value !== 3) fail($sformatf("DECRYPTION_DROPPED %0d, expected 3", value));
`endif
`ifdef XTS_ENGINE_PORT_frames_decrypted
        note("decrypted and dropped frame counts read from the decryptor's counters");
        repeat (5) begin
            frames_decrypted = frames_decrypted + 1;
            @(negedge clk);
        end
        repeat (3) begin
            frames_dropped = frames_dropped + 1;
            @(negedge clk);
        end
        read_register(DECRYPTED_FRAMES, value);
        if (value !== 5) fail($sformatf("DECRYPTED_FRAMES %0d, expected 5", value));
        read_register(DECRYPTION_DROPPED, value);
        if (value !== 3) fail($sformatf("DECRYPTION_DROPPED %0d, expected 3", value));
        frames_decrypted = 32'hA5C3_9E17;
        frames_dropped = 32'h5A3C_61E8;
        read_register(DECRYPTED_FRAMES, value);
        if (value !== 32'hA5C3_9E17) fail($sformatf("DECRYPTED_FRAMES %08h, expected A5C39E17", value));
        read_register(DECRYPTION_DROPPED, value);
        if (value !== 32'h5A3C_61E8) fail($sformatf("DECRYPTION_DROPPED %08h, expected 5A3C61E8", value));
`endif
`ifndef XTS_ENGINE_PORT_frame_decrypted
`ifndef XTS_ENGINE_PORT_frames_decrypted
        fail("the engine has no port for the decryptor's frame counts");
`endif
`endif
    endtask

    // Tweak requests of the decryptor, the engine adding the media number
    task automatic test_tweaks();
        int served = 0;
        note("tweak requests with the media number from the index");
        for (int s = 0; s < KEY_SETS; s++) begin
            bit loaded = 0;
            for (int t = 0; t < TWEAKS; t++) begin
                logic [127:0] number, result;
                int waited = 0;
                int done_before;
                if (int'(tweak_lines[3*t]) != s || tweak_lines[3*t+1][127:96] != 0) continue;
                if (!loaded) begin
                    recording_busy = 1'b0;
                    load_engine(s);
                    loaded = 1;
                end
                number = tweak_lines[3*t+1][127:0];
                media_number = number[95:64];
                @(negedge clk);
                done_before = tweak_results.size();
                tweak_valid = 1'b1;
                tweak_number = {32'd0, number[95:64], number[63:0]};
                do begin
                    @(negedge clk);
                    waited++;
                end while (!tweak_taken && waited < 1000);
                tweak_valid = 1'b0;
                while (tweak_results.size() == done_before && waited < 1000) begin
                    @(negedge clk);
                    waited++;
                end
                if (tweak_results.size() == done_before) begin
                    fail($sformatf("no tweak_done for request %0d", t));
                    continue;
                end
                result = tweak_results.pop_back();
                if (result !== tweak_lines[3*t+2][127:0])
                    fail($sformatf("tweak %0d: %032h, expected %032h", t, result, tweak_lines[3*t+2][127:0]));
                served++;
            end
        end
        note($sformatf("%0d tweak requests served", served));
        if (served < 100) fail("fewer than 100 tweak requests below 2^96");
    endtask

    // No key word, stage word or round key readable anywhere the engine answers
    int answered = 0;
    int leaks = 0;

    task automatic search_reads(input string when);
        logic [31:0] value;
        bit acked;
        for (int a = 0; a < 65536; a += 4) begin
            bus(1'b0, a[15:0], '0, value, acked);
            if (acked) begin
                answered++;
                if (a[15:8] != 8'h06) fail($sformatf("%s: read of %04h answered outside the block", when, a));
                for (int w = 0; w < 120; w++)
                    if (value == secret_words[1 + w] || {value[7:0], value[15:8], value[23:16], value[31:24]}
                                                        == secret_words[1 + w]) begin
                        leaks++;
                        fail($sformatf("%s: %04h reads %08h, a word of the loaded keys", when, a, value));
                    end
            end
        end
    endtask

    task automatic test_secrecy();
        int secret = -1;
        int took;
        for (int s = 0; s < KEY_SETS; s++) if (key_lines[s*KEY_LINES+18][0]) secret = s;
        if (secret < 0) begin
            fail("no patterned key set in the vectors");
            return;
        end
        note("patterned keys staged, loaded and used; every address read after each step");
        stage_pair(key_lines[secret*KEY_LINES], key_lines[secret*KEY_LINES+1]);
        search_reads("staged");
        write_register(KEY_COMMAND, 32'd1);
        for (int a = 16'h0600; a < 16'h0700; a += 4) begin
            logic [31:0] value;
            bit acked;
            bus(1'b0, a[15:0], '0, value, acked);
            for (int w = 0; w < 120; w++)
                if (value == secret_words[1 + w]) fail($sformatf("during the load: %04h reads %08h", a, value));
        end
        wait_idle(took);
        expect_keys(secret, "patterned keys");
        search_reads("loaded");
        set_mode(1'b1);
        recording_busy = 1'b1;
        send_range(set_first_frame(secret), 3);
        drain();
        recording_busy = 1'b0;
        search_reads("after frames");
        note($sformatf("%0d answered reads searched, %0d key words found", answered, leaks));
        if (answered != 3 * 64) fail($sformatf("%0d answered reads, expected %0d", answered, 3 * 64));
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
        read_vectors();
        repeat (CLEAR_LIMIT + 2) @(negedge clk);
        rst = 1'b0;
        cycles(CLEAR_LIMIT + 8);
        begin
            int took;
            wait_idle(took);
        end

        case (test_name)
            "registers":         test_registers();
            "frames":            test_frames();
            "key_load":          test_key_load();
            "refuse_equal":      test_refuse_equal();
            "refuse_unwritten":  test_refuse_unwritten();
            "refuse_busy":       test_refuse_busy();
            "refuse_command":    test_refuse_command();
            "refuse_recording":  test_refuse_recording();
            "refuse_playback":   test_refuse_playback();
            "refuse_power_fail": test_refuse_power_fail();
            "mode":              test_mode();
            "mode_after_close":  test_mode_after_close();
            "zeroize":           test_zeroize();
            "power_fail_order":  test_power_fail_order();
            "core_reset":        test_core_reset();
            "reset_hold":        test_reset_hold();
            "counters":          test_counters();
            "tweaks":            test_tweaks();
            "secrecy":           test_secrecy();
            default:             fail({"unknown test ", test_name});
        endcase
        cycles(20);
        if (stray_words != 0 && test_name != "core_reset")
            fail($sformatf("%0d words with no frame expected", stray_words));
        $display("crypt: engine: %s: %0d frames out, %0d errors", test_name, frames_out, errors);
        if (errors == 0) $display("PASS engine.%s", test_name);
        else $display("FAILED engine.%s", test_name);
        $finish;
    end

    // Watchdog
    initial begin
        #500ms;
        fail("watchdog");
        $display("FAILED engine.%s", test_name);
        $finish;
    end

endmodule
