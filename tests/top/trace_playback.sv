// Playback and read admission trace

`timescale 1ns / 1ps

`include "robin_defs.vh"

module trace_playback;

    int    file = 0;
    string path;

    initial begin
        if ($value$plusargs("trace_playback=%s", path)) begin
            file = $fopen(path, "w");
            if (file == 0) $display("trace_playback: cannot write %s", path);
            else $display("trace_playback: writing %s", path);
        end
    end

    // Flush now and then, so a trace can be read while the run goes on
    initial forever begin
        #(100000.0);
        if (file != 0) $fflush(file);
    end

    final if (file != 0) $fclose(file);

    task automatic emit(string text);
        $fwrite(file, "%0.1f %s\n", $realtime, text);
    endtask

    // Owner port 1 and the playback reader
    int        reader_logged = -1;
    bit        hold_logged = 0;
    bit        decoder_logged = 0;
    bit [15:0] active_logged = '0;
    int        reading_logged = -1;
    bit [15:0] limit_logged = '0;
    bit [15:0] held_logged = '0;
    bit        budget_logged = 0;

    always @(posedge tb_top.dut.clk_core) begin
        if (file != 0 && !tb_top.dut.rst_core) begin
            int reader;
            bit hold, decoder;
            bit [15:0] limit, held;
            bit [31:0] word;

            // Reader waits: 1 for its next slot, 2 for its die, 0 otherwise
            reader = 0;
            if (tb_top.dut.playback.state == 3'd3 && !tb_top.dut.playback.map_valid
                && tb_top.dut.playback.slot_active[tb_top.dut.playback.next_slot])
                reader = 1;
            else if (tb_top.dut.playback.state == 3'd7 && tb_top.dut.playback.die_busy)
                reader = 2;
            if (reader != reader_logged) begin
                reader_logged = reader;
                emit($sformatf("pb_reader wait=%0d slot=%0d die=%0d unit=%0d", reader, tb_top.dut.playback.next_slot,
                               tb_top.dut.playback.mapped_die, tb_top.dut.playback.next_unit));
            end

            // Codewords taken by playback
            if (tb_top.dut.rd_valid[1] && tb_top.dut.rd_ready[1] && tb_top.dut.rd_header[1]) begin
                word = tb_top.dut.rd_data[63:32];
                emit($sformatf("pb_cw die=%0d tag=%0d cw=%0d", word[`RDH_DIE], word[`RDH_TAG], word[`RDH_CW]));
            end

            // Owner port held low with a codeword waiting
            hold = tb_top.dut.rd_valid[1] && !tb_top.dut.rd_ready[1];
            if (hold != hold_logged) begin
                hold_logged = hold;
                word = tb_top.dut.rd_data[63:32];
                emit($sformatf("pb_hold level=%0d die=%0d tag=%0d cw=%0d", hold, word[`RDH_DIE], word[`RDH_TAG],
                               word[`RDH_CW]));
            end

            // Frames sent and slots retired
            if (tb_top.dut.playback.send_finish)
                emit($sformatf("pb_sent source=%0d", tb_top.dut.playback.send_source));
            if (16'(tb_top.dut.playback.slot_active) != active_logged) begin
                for (int s = 0; s < $bits(tb_top.dut.playback.slot_active); s++)
                    if (tb_top.dut.playback.slot_active[s] != active_logged[s])
                        emit($sformatf("pb_slot slot=%0d active=%0d die=%0d", s, tb_top.dut.playback.slot_active[s],
                                       tb_top.dut.playback.slot_die[s]));
                active_logged = tb_top.dut.playback.slot_active;
            end

            // Decoded codewords held back by an owner
            decoder = tb_top.dut.tag_engine.decoded_valid && !tb_top.dut.tag_engine.decoded_pop;
            if (decoder != decoder_logged) begin
                decoder_logged = decoder;
                emit($sformatf("dec_hold level=%0d", decoder));
            end

            // Dies reading, and READs held by READ_LIMIT or by a closed window
            if (int'(tb_top.dut.tag_engine.reading_count) != reading_logged) begin
                reading_logged = tb_top.dut.tag_engine.reading_count;
                emit($sformatf("reading count=%0d", reading_logged));
            end
            for (int d = 0; d < 16; d++) begin
                limit[d] = tb_top.dut.tag_engine.other_pending[d] && tb_top.dut.tag_engine.other_head_read[d]
                           && tb_top.dut.tag_engine.reads_full && !tb_top.dut.tag_engine.die_busy[d];
                held[d] = tb_top.dut.tag_engine.read_held[d];
            end
            if (limit != limit_logged || held != held_logged) begin
                for (int d = 0; d < 16; d++) begin
                    if (limit[d] != limit_logged[d])
                        emit($sformatf("read_limit die=%0d level=%0d", d, limit[d]));
                    if (held[d] != held_logged[d])
                        emit($sformatf("read_held die=%0d level=%0d", d, held[d]));
                end
                limit_logged = limit;
                held_logged = held;
            end
            if (tb_top.dut.tag_engine.late_budget != budget_logged) begin
                budget_logged = tb_top.dut.tag_engine.late_budget;
                emit($sformatf("late_budget level=%0d used=%0d", budget_logged, tb_top.dut.tag_engine.late_used));
            end
        end
    end

endmodule

// Bind into the testbench, so that the file is built in by its name alone
bind tb_top trace_playback trace_playback_unit ();
