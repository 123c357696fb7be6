// Recording index commands under a power fail and failed journal erases
`timescale 1ns / 1ps
`default_nettype none
`include "robin_defs.vh"

module tb_index_power_journal #(
    parameter JOURNAL_PAGES = 4
);

    `include "index_bench.svh"

    localparam [31:0] MEDIA = 32'h00C0FFEE;
    localparam [31:0] CHECK = 32'h13572468;
    localparam [31:0] MAGIC_SECOND = 32'h52534A32;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Grant two slots for every journal page
    initial forever begin
        @(posedge clk);
        if (slot_request && !slot_grant) begin
            repeat (3) @(posedge clk);
            slot_grant    <= 1;
            slot_grant_id <= 3'd5;
            @(posedge clk);
            slot_grant_id <= 3'd6;
            @(posedge clk);
            slot_grant <= 0;
            while (slot_request) @(posedge clk);
        end
    end

    logic [31:0] slot_memory [0:7][0:8191];

    always @(posedge clk)
        if (slot_wr_en)
            slot_memory[slot_wr_slot][slot_wr_addr] <= slot_wr_data;

    // Flash stand-in behind owner port 2
    // Under the power fail (stop_request) it rejects every ERASE, issues no READ and ends a held ERASE
    // ABORTED, as the tag engine does under pf_quiesce. A failing journal ERASE leaves its pages, and a
    // PROGRAM of a page that is not erased fails, leaves the page as it was and counts as an overwrite. It can also
    // fail every journal PROGRAM, which then leaves the page erased.
    logic [31:0] store [longint];
    bit          programmed [int];
    int          programs = 0, erases = 0, rejected = 0, overwrites = 0, reads = 0;
    int          programs_under_stop = 0;
    int          fail_erase_die = -1, fail_erase_pair = -1, fail_erase_left = 0;
    int          hold_erase_cycles = 0;
    bit          fail_journal_programs = 0;
    bit          erase_held = 0;

    typedef struct {
        logic [63:0] sub;
        bit          rejected;
    } operation_t;

    operation_t pending [$];

    function automatic int page_key(input int die, input int pair, input int page);
        return (die << 20) | (pair << 9) | page;
    endfunction

    function automatic longint word_key(input int key, input int word);
        return (longint'(key) << 13) | longint'(word);
    endfunction

    function automatic logic [31:0] page_word(input int die, input int pair, input int page, input int word);
        int key = page_key(die, pair, page);
        return programmed.exists(key) ? store[word_key(key, word)] : 32'hFFFFFFFF;
    endfunction

    always @(posedge clk)
        if (sub_valid && sub_ready) begin
            operation_t operation;
            operation.sub      = sub_data;
            operation.rejected = stop_request && sub_data[`SUB_OP] == 3'd4;
            rejected += operation.rejected;
            if (sub_data[`SUB_OP] == 3'd1 && stop_request)
                programs_under_stop++;
            pending.push_back(operation);
        end

    initial forever begin
        @(posedge clk);
        if (pending.size() != 0) begin
            operation_t operation;
            logic [63:0] sub;
            logic [2:0]  status;
            int          die, pair, key, waited;
            bit          written;
            operation = pending.pop_front();
            sub    = operation.sub;
            die    = sub[`SUB_DIE];
            pair   = sub[`SUB_BLOCK_PAIR];
            key    = page_key(die, pair, sub[`SUB_PAGE]);
            status = `CPL_OK;

            // Leave a READ in the queue of a power fail for ever
            if (stop_request && sub[`SUB_OP] == 3'd3)
                continue;
            repeat (2) @(posedge clk);
            if (operation.rejected) begin
                status = `CPL_REJECTED;
            end else begin
                case (sub[`SUB_OP])
                    3'd1: begin
                        programs++;
                        if (programmed.exists(key)) begin
                            overwrites++;
                            status = `CPL_FAIL;
                        end else if (fail_journal_programs && pair < 2) begin
                            status = `CPL_FAIL;
                        end else begin
                            for (int w = 0; w < 8192; w++)
                                store[word_key(key, w)] = slot_memory[sub[`SUB_SLOT]][w];
                            programmed[key] = 1;
                        end
                    end
                    3'd4: begin
                        erases++;

                        // Hold a journal ERASE, and abort it once the power fails
                        if (pair < 2 && hold_erase_cycles != 0) begin
                            erase_held = 1;
                            waited = 0;
                            while (waited < hold_erase_cycles && !stop_request) begin
                                @(posedge clk);
                                waited++;
                            end
                            // Take longer than the journal request to abort, as the die's erase reset does
                            if (stop_request) begin
                                repeat (5000) @(posedge clk);
                                status = `CPL_ABORTED;
                            end
                            erase_held = 0;
                        end
                        if (status == `CPL_OK && pair < 2 && fail_erase_left != 0 && die == fail_erase_die &&
                            pair == fail_erase_pair) begin
                            fail_erase_left--;
                            status = `CPL_FAIL;
                        end
                        if (status == `CPL_OK)
                            for (int p = 0; p < 512; p++)
                                programmed.delete(page_key(die, pair, p));
                    end
                    3'd3: begin
                        reads++;
                        written = programmed.exists(key);
                        for (int c = sub[`SUB_CW_FIRST]; c < sub[`SUB_CW_FIRST] + sub[`SUB_CW_COUNT]; c++) begin
                            @(posedge clk);
                            rd_valid  <= 1;
                            rd_header <= 1;
                            rd_data   <= {2'd2, sub[`SUB_DIE], sub[`SUB_TAG], c[5:0], 1'b0, !written, 13'd0};
                            for (int w = 0; w < 128; w++) begin
                                @(posedge clk);
                                rd_header <= 0;
                                rd_last   <= w == 127;
                                rd_data   <= written ? store[word_key(key, c * 128 + w)] : 32'hFFFFFFFF;
                            end
                            @(posedge clk);
                            rd_valid <= 0;
                            rd_last  <= 0;
                        end
                    end
                    default: ;
                endcase
            end
            @(posedge clk);
            cpl_valid <= 1;
            cpl_data  <= {sub[`SUB_DIE], sub[`SUB_TAG], status, 8'hE0, 12'd0};
            @(posedge clk);
            while (!cpl_ready) @(posedge clk);
            cpl_valid <= 0;
        end
    end

    // Host side
    task automatic start_command(input [7:0] code);
        @(posedge clk);
        command_valid <= 1;
        command_code  <= code;
        @(posedge clk);
        command_valid <= 0;
    endtask

    task automatic wait_command(input int limit, output bit finished, output bit failed_flag, output int waited);
        waited = 0;
        while (!command_finish && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        finished    = command_finish;
        failed_flag = command_failed;
        @(posedge clk);
    endtask

    task automatic run_command(input [7:0] code, output bit finished, output bit failed_flag);
        int waited;
        start_command(code);
        wait_command(3000000, finished, failed_flag, waited);
    endtask

    task automatic read_register(input [15:0] address, output [31:0] value);
        @(posedge clk);
        reg_valid <= 1;
        reg_write <= 0;
        reg_addr  <= address;
        @(posedge clk);
        reg_valid <= 0;
        while (!reg_ack) @(posedge clk);
        value = reg_rdata;
    endtask

    task automatic reset_core;
        rst = 1;
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (1200) @(posedge clk);
    endtask

    // Raise the power fail, then the journal request after 1,800 cycles as the sequencer does
    task automatic power_fail_journal(output bit done_seen, output int waited);
        stop_request <= 1;
        repeat (1800) @(posedge clk);
        journal_request <= 1;
        waited = 0;
        while (!journal_done && waited < 400000) begin
            @(posedge clk);
            waited++;
        end
        done_seen = journal_done;
        journal_request <= 0;
        repeat (20) @(posedge clk);
    endtask

    task automatic end_power_fail;
        stop_request <= 0;
        reset_core;
    endtask

    // Open a recording, allocate one unit and close it by host
    task automatic open_and_close(output bit opened);
        @(posedge clk);
        open_valid <= 1;
        open_time  <= 48'h000100000000;
        @(posedge clk);
        while (!open_ready) @(posedge clk);
        open_valid <= 0;
        opened = !open_media_full;
        repeat (20) @(posedge clk);
        alloc_valid <= 1;
        @(posedge clk);
        while (!alloc_ready) @(posedge clk);
        alloc_valid <= 0;
        repeat (20) @(posedge clk);
        close_valid  <= 1;
        close_reason <= 2'd0;
        close_time   <= 48'h000200000000;
        close_frames <= 16;
        @(posedge clk);
        while (!close_ready) @(posedge clk);
        close_valid <= 0;
    endtask

    // Note the last command end and the last journal_done
    int finishes = 0, last_finish = 0, last_done = 0;
    bit last_failed = 0;

    always @(posedge clk) begin
        if (command_finish) begin
            finishes    <= finishes + 1;
            last_finish <= cycle;
            last_failed <= command_failed;
        end
        if (journal_done)
            last_done <= cycle;
    end

    // Raise the power fail during a command and serve its journal request
    task automatic cut_command(output bit ended, output bit ended_failed, output bit done_seen, output int ended_at,
                               output int done_at);
        int ended_before, waited;
        ended_before = finishes;
        stop_request <= 1;
        repeat (1800) @(posedge clk);
        journal_request <= 1;
        waited = 0;
        while (!journal_done && waited < 400000) begin
            @(posedge clk);
            waited++;
        end
        done_seen = journal_done;
        journal_request <= 0;
        repeat (20) @(posedge clk);
        ended        = finishes > ended_before;
        ended_failed = last_failed;
        ended_at     = last_finish;
        done_at      = last_done;
    endtask

    initial begin
        bit          finished, failed_flag, done_seen, ended, ended_failed, opened;
        int          waited, mark_programs, mark_erases, mark_rejected, mark_reads, ended_at, done_at;
        logic [31:0] value, flags, sequence_before;

        $display("recording index commands under a power fail and failed journal erases");
        reset_core;

        // Format clean media
        $display("format");
        run_command(8'd1, finished, failed_flag);
        check("format completes", finished && !failed_flag);

        // Commands written after the power-fail journal are refused at once
        $display("commands under a power fail");
        power_fail_journal(done_seen, waited);
        check($sformatf("power-fail journal written (done %0d after %0d cycles)", done_seen, waited), done_seen);
        mark_programs = programs;
        mark_erases   = erases + rejected;
        mark_reads    = reads;
        read_register(16'h0430, value);
        for (int code = 1; code <= 4; code++) begin
            start_command(code[7:0]);
            wait_command(20, finished, failed_flag, waited);
            check($sformatf("COMMAND %0d under the power fail refused at once (finished %0d, failed %0d, %0d cycles)",
                            code, finished, failed_flag, waited),
                  finished && failed_flag);
            repeat (3000) @(posedge clk);
        end
        read_register(16'h0430, flags);
        check($sformatf("refused commands submit nothing and mark no pair (%0d programs, %0d erases, %0d reads, BAD_PAIRS %0d, was %0d)",
                        programs - mark_programs, erases + rejected - mark_erases, reads - mark_reads, flags, value),
              programs == mark_programs && erases + rejected == mark_erases && flags == value);
        end_power_fail;

        // A bulk erase that the power fail cuts stops, fails and marks no pair
        $display("bulk erase cut by a power fail");
        run_command(8'd3, finished, failed_flag);
        check("load before the bulk erase", finished && !failed_flag);
        read_register(16'h0430, value);
        mark_programs = programs_under_stop;
        start_command(8'd2);
        repeat (40000) @(posedge clk);
        mark_rejected = rejected;
        cut_command(ended, ended_failed, done_seen, ended_at, done_at);
        read_register(16'h0430, flags);
        check($sformatf("bulk erase ends failed no later than journal_done (ended %0d at %0d, failed %0d, done %0d at %0d)",
                        ended, ended_at, ended_failed, done_seen, done_at),
              ended && ended_failed && done_seen && ended_at <= done_at);
        check($sformatf("bulk erase marks no pair for the power fail (BAD_PAIRS %0d, was %0d, %0d ERASEs rejected)",
                        flags, value, rejected - mark_rejected),
              flags == value);
        check($sformatf("no journal page written for the cut bulk erase (%0d programs under the stop)",
                        programs_under_stop - mark_programs),
              programs_under_stop == mark_programs);
        end_power_fail;

        // A write journal whose spare erase the power fail cuts ends before journal_done
        $display("write journal cut in its spare erase");
        run_command(8'd1, finished, failed_flag);
        check("format before the pair switch", finished && !failed_flag);
        for (int i = 0; i < 3; i++)
            run_command(8'd4, finished, failed_flag);
        read_register(16'h0428, value);
        check($sformatf("pages 0 to 3 fill pair 0 (position %08h)", value), value == 32'h00010000);
        hold_erase_cycles = 200000;
        start_command(8'd4);
        while (!erase_held) @(posedge clk);
        repeat (1000) @(posedge clk);
        cut_command(ended, ended_failed, done_seen, ended_at, done_at);
        hold_erase_cycles = 0;
        read_register(16'h0428, value);
        check($sformatf("write journal with its page written ends done no later than journal_done (ended %0d at %0d, failed %0d, done %0d at %0d)",
                        ended, ended_at, ended_failed, done_seen, done_at),
              ended && !ended_failed && done_seen && ended_at <= done_at);
        check($sformatf("power-fail journal on page 1 of pair 1 (position %08h)", value),
              value == 32'h00010002 && programmed.exists(page_key(0, 1, 1)) && programmed.exists(page_key(13, 1, 1)));
        end_power_fail;

        // A format whose erase of pair 0 fails on die 13 programs nothing over the old pages
        $display("format with a failed erase of pair 0");
        run_command(8'd1, finished, failed_flag);
        open_and_close(opened);
        repeat (20000) @(posedge clk);
        run_command(8'd4, finished, failed_flag);
        read_register(16'h0428, value);
        check($sformatf("a recording and pages 0 to 2 held in pair 0 (opened %0d, position %08h)", opened, value),
              opened && value == 32'h00000003);
        reset_core;
        fail_erase_die  = 13;
        fail_erase_pair = 0;
        fail_erase_left = 1;
        mark_programs   = overwrites;
        run_command(8'd1, finished, failed_flag);
        read_register(16'h042C, flags);
        check($sformatf("format fails with INDEX_FLAGS bits 4 and 9 (finished %0d, failed %0d, flags %08h)",
                        finished, failed_flag, flags),
              finished && failed_flag && flags[9] && flags[4] && flags[7]);
        run_command(8'd4, finished, failed_flag);
        read_register(16'h0424, sequence_before);
        check($sformatf("no program over a page that is not erased (%0d overwrites)", overwrites - mark_programs),
              overwrites == mark_programs);
        reset_core;
        run_command(8'd3, finished, failed_flag);
        read_register(16'h0424, value);
        read_register(16'h0420, flags);
        check($sformatf("load takes the newest page of die 0, which lists no recording (finished %0d, failed %0d, sequence %0d after %0d, COUNTS %08h)",
                        finished, failed_flag, value, sequence_before, flags),
              finished && !failed_flag && value > sequence_before && flags[6:0] == 0);

        // A load whose spare erase fails keeps the media number, the mark and the encrypted entry
        $display("load with a failed spare erase under encryption");
        write_media_number(MEDIA);
        run_command(8'd1, finished, failed_flag);
        check("format under a media number", finished && !failed_flag && generation_held && media_number == MEDIA);
        encrypt_on  = 1;
        key_valid   = 1;
        check_value = CHECK;
        open_and_close(opened);
        encrypt_on = 0;
        repeat (20000) @(posedge clk);
        run_command(8'd4, finished, failed_flag);
        run_command(8'd4, finished, failed_flag);
        read_register(16'h0428, value);
        check($sformatf("an encrypted recording and pages 0 to 3 in pair 0 (opened %0d, position %08h, marked %0d)",
                        opened, value, media_marked),
              opened && value == 32'h00010000 && media_marked);
        power_fail_journal(done_seen, waited);
        check($sformatf("power-fail journal on page 0 of pair 1 leaves pair 0 whole (done %0d)", done_seen),
              done_seen && programmed.exists(page_key(0, 1, 0)) && programmed.exists(page_key(0, 0, 3)));
        end_power_fail;
        fail_erase_die  = 0;
        fail_erase_pair = 0;
        fail_erase_left = 1;
        run_command(8'd3, finished, failed_flag);
        read_register(16'h042C, flags);
        check($sformatf("load fails on its spare erase and holds the generation (failed %0d, flags %08h, held %0d)",
                        failed_flag, flags, generation_held),
              finished && failed_flag && flags[9] && generation_held && media_number == MEDIA);
        run_command(8'd4, finished, failed_flag);
        read_register(16'h0428, value);
        check($sformatf("next page carries RSJ2 and the media number (magic %08h, words 5 and 6 %08h %08h)",
                        page_word(0, 1, 2, 0), page_word(0, 1, 2, 5), page_word(0, 1, 2, 6)),
              value == 32'h00010003 && page_word(0, 1, 2, 0) == MAGIC_SECOND &&
              page_word(0, 1, 2, 5) == {7'd0, 1'b1, MEDIA[31:8]} && page_word(0, 1, 2, 6) == {MEDIA[7:0], 24'd0});
        reset_core;
        run_command(8'd3, finished, failed_flag);
        check($sformatf("reload finds the media number, the mark and the encrypted entry (failed %0d, media %08h, marked %0d, held %0d, entry flags %04h)",
                        failed_flag, media_number, media_marked, generation_held, page_word(0, 1, 2, 8) & 32'hFFFF),
              finished && !failed_flag && media_number == MEDIA && media_marked && generation_held &&
              (page_word(0, 1, 2, 8) & 32'h8) != 0);

        // A load whose page reaches neither copy holds no generation, and the next page still names the media
        $display("load whose page reaches neither copy");
        reset_core;
        fail_journal_programs = 1;
        run_command(8'd3, finished, failed_flag);
        fail_journal_programs = 0;
        check($sformatf("load fails and holds no generation (finished %0d, failed %0d, held %0d)", finished, failed_flag,
                        generation_held),
              finished && failed_flag && !generation_held);
        run_command(8'd4, finished, failed_flag);
        read_register(16'h0428, value);
        check($sformatf("next page carries RSJ2, the media number and the encrypted entry (position %08h, magic %08h, words 5 and 6 %08h %08h, entry %08h)",
                        value, page_word(0, 0, 1, 0), page_word(0, 0, 1, 5), page_word(0, 0, 1, 6), page_word(0, 0, 1, 8)),
              finished && !failed_flag && value == 32'h00000002 && page_word(0, 0, 1, 0) == MAGIC_SECOND &&
              page_word(0, 0, 1, 5) == {7'd0, 1'b1, MEDIA[31:8]} && page_word(0, 0, 1, 6) == {MEDIA[7:0], 24'd0} &&
              (page_word(0, 0, 1, 8) & 32'h8) != 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #400ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
