// Recording index commands under power fail and failed journal erases
`timescale 1ns / 1ps
`default_nettype none
`include "robin_defs.vh"

module tb_index_power #(
    parameter JOURNAL_PAGES = 4
);

    `include "index_bench.svh"

    // A command must end before the 10 ms hold-up after the input fell runs out (900,000 core cycles at 90 MHz)
    localparam int HOLD_UP_CYCLES = 900000;

    // The power-fail sequencer requests the journal 20 us after the input fell at the earliest
    localparam int JOURNAL_DELAY_CYCLES = 1800;

    localparam [31:0] MAGIC_FIRST = 32'h52534A4E;
    localparam [31:0] MEDIA_USED  = 32'h00C0FFEE;
    localparam [31:0] MEDIA_CRYPT = 32'h13572468;
    localparam [31:0] CHECK_CRYPT = 32'h2468ACE0;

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

    // Slot pool stand-in
    logic [31:0] slot_memory [0:7][0:8191];

    always @(posedge clk)
        if (slot_wr_en)
            slot_memory[slot_wr_slot][slot_wr_addr] <= slot_wr_data;

    // Flash stand-in behind owner port 2
    // A block pair whose last ERASE failed is left as it was and counts as not erased until an ERASE succeeds. A
    // PROGRAM of a page that is not erased completes OK, as the die reports it, but leaves the page unreadable.
    logic [31:0] store [longint];
    logic [31:0] program_data [longint];
    bit          programmed [int];
    bit          unreadable [int];
    bit          erase_failed [int];
    bit          factory_bad [int];

    // Tag engine under pf_quiesce: no READ issued, new ERASEs rejected, queued and running ERASEs aborted
    bit          quiesce = 0;
    int          reads_dropped = 0, erases_rejected = 0, erases_aborted = 0;

    // An ERASE that runs when pf_quiesce rises ends ABORTED after FFh follows preempt (1 us) and the die's reset
    // time while erasing (500 us), so take 45,090 core cycles.
    localparam int ERASE_RESET_CYCLES = 45090;
    int          quiesce_cycle = 0;

    // Journal pair erases failed on one die, or held for a scaled tBERS
    int          fail_erase_die = -1, fail_erase_pair = -1, fail_erase_left = 0;
    int          hold_journal_erase = 0;

    typedef struct {
        int cycle;
        int die;
        int pair;
        int page;
        bit erased;
    } program_t;

    typedef struct {
        int         cycle;
        int         die;
        int         pair;
        logic [2:0] status;
    } erase_t;

    program_t program_log [$];
    erase_t   erase_log [$];
    string    plain_encrypted_log [$];
    int       journal_erase_submissions = 0;

    typedef struct {
        logic [63:0] sub;
        int          id;
        int          ready_at;
        bit          rejected;
    } operation_t;

    operation_t pending [$];
    int         operation_count = 0;

    function automatic int page_key(input int die, input int pair, input int page);
        return (die << 20) | (pair << 9) | page;
    endfunction

    function automatic int block_key(input int die, input int pair);
        return (die << 12) | pair;
    endfunction

    function automatic longint word_key(input int key, input int word);
        return (longint'(key) << 13) | longint'(word);
    endfunction

    function automatic bit journal_block(input logic [63:0] sub);
        return (sub[`SUB_DIE] == 4'd0 || sub[`SUB_DIE] == 4'd13) && sub[`SUB_BLOCK_PAIR] < 11'd2;
    endfunction

    // Take each submission, and copy a page out of its slot when its PROGRAM is submitted
    always @(posedge clk)
        if (sub_valid && sub_ready) begin
            operation_t operation;
            operation.sub      = sub_data;
            operation.id       = operation_count;
            operation.ready_at = cycle + 3;
            operation.rejected = quiesce && sub_data[`SUB_OP] == 3'd4;
            if (sub_data[`SUB_OP] == 3'd4 && journal_block(sub_data)) begin
                journal_erase_submissions++;
                if (hold_journal_erase != 0)
                    operation.ready_at = cycle + hold_journal_erase;
            end
            if (sub_data[`SUB_OP] == 3'd1)
                for (int w = 0; w < 8192; w++)
                    program_data[word_key(operation_count, w)] = slot_memory[sub_data[`SUB_SLOT]][w];
            operation_count++;
            pending.push_back(operation);
        end

    task automatic serve(input operation_t operation);
        logic [63:0] sub;
        logic [2:0]  status;
        logic [7:0]  status_byte;
        int          die, tag, pair, page, key, block;
        bit          erased, written, bad;
        sub    = operation.sub;
        die    = sub[`SUB_DIE];
        tag    = sub[`SUB_TAG];
        pair   = sub[`SUB_BLOCK_PAIR];
        page   = sub[`SUB_PAGE];
        key    = page_key(die, pair, page);
        block  = block_key(die, pair);
        status = `CPL_OK;
        status_byte = 8'hE0;
        repeat (2) @(posedge clk);
        if (rst)
            return;
        case (sub[`SUB_OP])
            // Report a factory mark by status bit 0
            3'd7: if (factory_bad.exists(block))
                status_byte[0] = 1'b1;

            // Erase, fail, reject or abort a block pair
            3'd4: begin
                if (operation.rejected) begin
                    status = `CPL_REJECTED;
                    erases_rejected++;
                end else if (quiesce) begin
                    status = `CPL_ABORTED;
                    erases_aborted++;
                end else if (fail_erase_left != 0 && die == fail_erase_die && pair == fail_erase_pair) begin
                    fail_erase_left--;
                    status = `CPL_FAIL;
                    status_byte[0] = 1'b1;
                    erase_failed[block] = 1;
                end else begin
                    erase_failed.delete(block);
                    for (int p = 0; p < 512; p++) begin
                        programmed.delete(page_key(die, pair, p));
                        unreadable.delete(page_key(die, pair, p));
                    end
                end
                erase_log.push_back('{cycle, die, pair, status});
            end

            // Program a page, and note whether it was erased and whether a journal page with the magic RSJN holds an
            // encrypted entry
            3'd1: begin
                erased = !programmed.exists(key) && !erase_failed.exists(block);
                program_log.push_back('{cycle, die, pair, page, erased});
                if (journal_block(sub) && program_data[word_key(operation.id, 0)] === MAGIC_FIRST)
                    for (int entry = 0; entry < 64; entry++)
                        if (program_data[word_key(operation.id, 8 + 8 * entry)] & 32'h8) begin
                            plain_encrypted_log.push_back($sformatf("die %0d pair %0d page %0d entry %0d word %08h",
                                                                    die, pair, page, entry,
                                                                    program_data[word_key(operation.id, 8 + 8 * entry)]));
                            break;
                        end
                for (int w = 0; w < 8192; w++) begin
                    store[word_key(key, w)] = program_data[word_key(operation.id, w)];
                    program_data.delete(word_key(operation.id, w));
                end
                programmed[key] = 1;
                if (!erased)
                    unreadable[key] = 1;
            end

            // Return the codewords of a read
            3'd3: begin
                written = programmed.exists(key);
                bad     = unreadable.exists(key);
                for (int c = sub[`SUB_CW_FIRST]; c < sub[`SUB_CW_FIRST] + sub[`SUB_CW_COUNT] && !rst; c++) begin
                    @(posedge clk);
                    rd_valid  <= 1;
                    rd_header <= 1;
                    rd_data   <= {2'd2, sub[`SUB_DIE], sub[`SUB_TAG], c[5:0], written && bad, !written, 13'd0};
                    for (int w = 0; w < 128; w++) begin
                        @(posedge clk);
                        rd_header <= 0;
                        rd_last   <= w == 127;
                        rd_data   <= written ? store[word_key(key, c * 128 + w)] ^ (bad ? 32'h00010001 : 32'd0)
                                             : 32'hFFFFFFFF;
                    end
                    @(posedge clk);
                    rd_valid <= 0;
                    rd_last  <= 0;
                end
                rd_valid <= 0;
                rd_last  <= 0;
            end
            default: ;
        endcase
        @(posedge clk);
        if (rst)
            return;
        cpl_valid <= 1;
        cpl_data  <= {sub[`SUB_DIE], sub[`SUB_TAG], status, status_byte, 12'd0};
        @(posedge clk);
        while (!cpl_ready && !rst) @(posedge clk);
        cpl_valid <= 0;
    endtask

    // Serve one operation at a time, in submission order on each die
    // Under pf_quiesce the engine issues no READ, so a READ never completes.
    initial forever begin
        int        chosen;
        bit [15:0] blocked;
        @(posedge clk);
        if (quiesce)
            for (int i = pending.size() - 1; i >= 0; i--)
                if (pending[i].sub[`SUB_OP] == 3'd3) begin
                    pending.delete(i);
                    reads_dropped++;
                end
        chosen  = -1;
        blocked = 16'd0;
        for (int i = 0; i < pending.size(); i++) begin
            int die;
            die = pending[i].sub[`SUB_DIE];
            if (!blocked[die] && (pending[i].ready_at <= cycle || quiesce && pending[i].sub[`SUB_OP] == 3'd4 &&
                                  (pending[i].rejected || cycle >= quiesce_cycle + ERASE_RESET_CYCLES))) begin
                chosen = i;
                break;
            end
            blocked[die] = 1'b1;
        end
        if (chosen >= 0) begin
            operation_t operation;
            operation = pending[chosen];
            pending.delete(chosen);
            serve(operation);
        end
    end

    // Every end of a command, with its failed bit
    typedef struct {
        int cycle;
        bit failed;
    } finish_t;

    finish_t finishes [$];
    int      opens_answered = 0;

    always @(posedge clk)
        if (!rst) begin
            if (command_finish)
                finishes.push_back('{cycle, command_failed});
            if (open_ready)
                opens_answered++;
        end

    // Wipe the stand-in's media
    task automatic fit_blank_media;
        store.delete();
        programmed.delete();
        unreadable.delete();
        erase_failed.delete();
        factory_bad.delete();
        program_log.delete();
        erase_log.delete();
        fail_erase_left    = 0;
        hold_journal_erase = 0;
    endtask

    // Reset the core domain, which ends the power fail and clears the key state of xts_engine
    task automatic core_reset;
        rst = 1;
        stop_request    <= 0;
        journal_request <= 0;
        open_valid      <= 0;
        close_valid     <= 0;
        alloc_valid     <= 0;
        encrypt_on  = 0;
        key_valid   = 0;
        check_value = 0;
        repeat (10) @(posedge clk);
        quiesce = 0;
        pending.delete();
        rst = 0;
        repeat (1200) @(posedge clk);
    endtask

    task automatic set_keys(input bit on, input bit valid, input [31:0] value);
        @(posedge clk);
        encrypt_on  <= on;
        key_valid   <= valid;
        check_value <= value;
        @(posedge clk);
    endtask

    // Write COMMAND, giving the index of its end in finishes
    task automatic write_command(input [7:0] code, output int mark);
        @(posedge clk);
        command_valid <= 1;
        command_code  <= code;
        mark = finishes.size();
        @(posedge clk);
        command_valid <= 0;
    endtask

    // Wait for the end of a command until a cycle, giving the cycle it ended or -1
    task automatic wait_end(input int mark, input int deadline, output int ended, output bit failed_flag);
        while (finishes.size() <= mark && cycle < deadline)
            @(posedge clk);
        ended       = finishes.size() > mark ? finishes[mark].cycle : -1;
        failed_flag = finishes.size() > mark && finishes[mark].failed;
        repeat (20) @(posedge clk);
    endtask

    task automatic run_command(input [7:0] code, input int limit, output bit finished, output bit failed_flag);
        int mark, ended;
        write_command(code, mark);
        wait_end(mark, cycle + limit, ended, failed_flag);
        finished = ended >= 0;
    endtask

    task automatic read_register(input [15:0] address, output [31:0] value);
        int waited = 0;
        @(posedge clk);
        reg_valid <= 1;
        reg_write <= 0;
        reg_addr  <= address;
        @(posedge clk);
        reg_valid <= 0;
        while (!reg_ack && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        value = reg_ack ? reg_rdata : 32'hx;
    endtask

    task automatic open_within(input int limit, output bit opened);
        int waited = 0;
        @(posedge clk);
        open_valid <= 1;
        open_time  <= 48'h000000010000;
        @(posedge clk);
        while (!open_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        open_valid <= 0;
        opened = open_ready && !open_media_full;
        repeat (5) @(posedge clk);
    endtask

    task automatic close_within(input [1:0] reason, input int frames, input int limit);
        int waited = 0;
        @(posedge clk);
        close_valid  <= 1;
        close_reason <= reason;
        close_time   <= 48'h000000020000;
        close_frames <= frames;
        @(posedge clk);
        while (!close_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        close_valid <= 0;
    endtask

    task automatic allocate(output int unit);
        int waited = 0;
        @(posedge clk);
        alloc_valid <= 1;
        @(posedge clk);
        while (!alloc_ready && waited < 100000) begin
            @(posedge clk);
            waited++;
        end
        alloc_valid <= 0;
        unit = alloc_ready && !alloc_media_full ? alloc_unit : -1;
    endtask

    // Open a recording, allocate units and close it, then wait for its close journal
    task automatic record(input int units, output bit stored);
        bit          opened;
        int          unit, programs_before, waited;
        open_within(5000, opened);
        for (int i = 0; i < units; i++)
            allocate(unit);
        programs_before = program_log.size();
        close_within(2'd0, 16 * units, 5000);
        waited = 0;
        while (program_log.size() < programs_before + 2 && waited < 400000) begin
            @(posedge clk);
            waited++;
        end
        repeat (200) @(posedge clk);
        stored = opened && unit >= 0 && program_log.size() >= programs_before + 2;
    endtask

    task automatic lookup(input [15:0] number, output bit found, output bit encrypted, output [31:0] value);
        int waited = 0;
        @(posedge clk);
        rec_query_valid  <= 1;
        rec_query_number <= number;
        @(posedge clk);
        while (!rec_answer_valid && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        rec_query_valid <= 0;
        found     = rec_answer_valid && rec_found;
        encrypted = rec_encrypted;
        value     = rec_check_value;
    endtask

    // Start a power fail as the sequencer does, giving the cycle at which the input fell
    task automatic power_fail(output int start);
        @(posedge clk);
        start = cycle;
        stop_request <= 1;
        quiesce = 1;
        quiesce_cycle = cycle;
    endtask

    // Raise journal_request until journal_done, giving the cycles waited or -1
    task automatic power_journal(input int limit, output int waited);
        waited = 0;
        @(posedge clk);
        journal_request <= 1;
        @(posedge clk);
        while (!journal_done && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!journal_done)
            waited = -1;
        journal_request <= 0;
        repeat (20) @(posedge clk);
    endtask

    // Journal pages the stand-in holds
    function automatic logic [31:0] page_word(input int die, input int pair, input int page, input int word);
        int key = page_key(die, pair, page);
        return programmed.exists(key) ? store[word_key(key, word)] : 32'hx;
    endfunction

    // Bad-block table of a reference page, kept because a later journal write can erase its pair
    logic [31:0] reference_bad [0:1023];

    task automatic take_reference(input int die, input int pair, input int page);
        for (int w = 0; w < 1024; w++)
            reference_bad[w] = page_word(die, pair, page, 1032 + w);
    endtask

    // Bad pairs of a page that the reference page does not mark
    function automatic int extra_bad(input int die, input int pair, input int page);
        int total = 0;
        for (int w = 0; w < 1024; w++)
            total += $countones(page_word(die, pair, page, 1032 + w) & ~reference_bad[w]);
        return total;
    endfunction

    // Journal pages programmed since a mark whose next unit, recording count or bad pairs differ from the reference
    function automatic int pages_claiming_erase(input int mark, input logic [31:0] next_unit, output int pages,
                                                output string first);
        int total = 0;
        pages = 0;
        first = "none";
        for (int i = mark; i < program_log.size(); i++)
            if (program_log[i].pair < 2) begin
                int          die, pair, page, extra;
                logic [31:0] counts_word;
                die  = program_log[i].die;
                pair = program_log[i].pair;
                page = program_log[i].page;
                counts_word = page_word(die, pair, page, 3);
                extra = extra_bad(die, pair, page);
                pages++;
                if (page_word(die, pair, page, 2) !== next_unit || counts_word[15:8] !== 8'd1 || extra != 0) begin
                    if (total == 0)
                        first = $sformatf("die %0d pair %0d page %0d: next unit %0d, %0d recordings, %0d more bad pairs",
                                          die, pair, page, page_word(die, pair, page, 2), counts_word[15:8], extra);
                    total++;
                end
            end
        return total;
    endfunction

    // Programs since a mark of pages that were not erased
    function automatic int unerased_programs(input int mark, output string first);
        int total = 0;
        first = "none";
        for (int i = mark; i < program_log.size(); i++)
            if (!program_log[i].erased) begin
                if (total == 0)
                    first = $sformatf("die %0d pair %0d page %0d at cycle %0d", program_log[i].die,
                                      program_log[i].pair, program_log[i].page, program_log[i].cycle);
                total++;
            end
        return total;
    endfunction

    // Scenario
    bit          finished, failed_flag, stored, opened, found, encrypted;
    int          mark, second_mark, start, ended, waited, unit, program_mark, erase_mark, answered_before, failure_die;
    int          plain_mark, pages, wrong;
    logic [31:0] value, bad_before, counts_before, next_before, check_found;
    logic [31:0] unit_expected, recording_expected, unit_loaded, recording_loaded, counts_loaded;
    string       first;

    initial begin
        $display("recording index commands under power fail");
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (1200) @(posedge clk);

        // Write COMMAND 3 and then COMMAND 4 after the power-fail journal
        $display("commands after the power-fail journal");
        fit_blank_media;
        write_media_number(MEDIA_USED);
        run_command(8'd1, 2000000, finished, failed_flag);
        run_command(8'd4, 400000, finished, failed_flag);
        core_reset;
        run_command(8'd3, 2000000, finished, failed_flag);
        check($sformatf("index loaded from journal page 1 (finished %0d, failed %0d)", finished, failed_flag),
              finished && !failed_flag);
        power_fail(start);
        repeat (JOURNAL_DELAY_CYCLES) @(posedge clk);
        power_journal(200000, waited);
        check($sformatf("power-fail journal written (journal_done after %0d cycles)", waited), waited >= 0);
        write_command(8'd3, mark);
        wait_end(mark, start + HOLD_UP_CYCLES, ended, failed_flag);
        check($sformatf("COMMAND 3 after the power-fail journal ends within %0d cycles of the power fail (ended at %0d cycles, failed %0d, %0d reads left unissued)",
                        HOLD_UP_CYCLES, ended < 0 ? -1 : ended - start, failed_flag, reads_dropped),
              ended >= 0);
        write_command(8'd4, second_mark);
        wait_end(second_mark, start + HOLD_UP_CYCLES, ended, failed_flag);
        check($sformatf("later COMMAND 4 is taken and ends within %0d cycles of the power fail (ended at %0d cycles)",
                        HOLD_UP_CYCLES, ended < 0 ? -1 : ended - start),
              ended >= 0 && finishes.size() == mark + 2);

        // Write a bulk erase after the power-fail journal, on media with one good data pair on each die
        $display("bulk erase after the power-fail journal");
        fit_blank_media;
        for (int die = 0; die < 16; die++)
            for (int pair = `FIRST_DATA_BLOCK_PAIR; pair < 2048; pair++)
                if (pair != `FIRST_DATA_BLOCK_PAIR + die)
                    factory_bad[block_key(die, pair)] = 1;
        core_reset;
        write_media_number(MEDIA_USED);
        run_command(8'd1, 4000000, finished, failed_flag);
        read_register(16'h0430, bad_before);
        check($sformatf("format leaves one good data pair on each die (finished %0d, failed %0d, BAD_PAIRS %0d)",
                        finished, failed_flag, bad_before),
              finished && !failed_flag && bad_before == 16 * (2048 - `FIRST_DATA_BLOCK_PAIR) - 16);
        record(4, stored);
        core_reset;
        run_command(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0430, bad_before);
        read_register(16'h0420, counts_before);
        read_register(16'h0400, next_before);
        check($sformatf("recording stored and loaded (stored %0d, load finished %0d, failed %0d, COUNTS %08h, NEXT_UNIT %0d)",
                        stored, finished, failed_flag, counts_before, next_before),
              stored && finished && !failed_flag && counts_before[6:0] == 7'd1 && next_before == 4);
        power_fail(start);
        repeat (JOURNAL_DELAY_CYCLES) @(posedge clk);
        power_journal(200000, waited);
        check($sformatf("power-fail journal written (journal_done after %0d cycles)", waited), waited >= 0);
        take_reference(0, program_log[program_log.size() - 1].pair, program_log[program_log.size() - 1].page);
        program_mark = program_log.size();
        erase_mark = erase_log.size();
        write_command(8'd2, mark);
        wait_end(mark, start + HOLD_UP_CYCLES, ended, failed_flag);
        check($sformatf("COMMAND 2 after the power-fail journal ends within %0d cycles of the power fail (ended at %0d cycles, failed %0d, %0d erases rejected)",
                        HOLD_UP_CYCLES, ended < 0 ? -1 : ended - start, failed_flag, erases_rejected),
              ended >= 0);
        read_register(16'h0430, value);
        check($sformatf("rejected erases mark no pair bad (BAD_PAIRS %0d, was %0d)", value, bad_before),
              value == bad_before);
        wrong = pages_claiming_erase(program_mark, next_before, pages, first);
        check($sformatf("no journal page after the command claims an erase (%0d pages, %0d wrong, first %s)", pages, wrong,
                        first),
              wrong == 0);
        core_reset;
        program_mark = program_log.size();
        run_command(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0400, value);
        read_register(16'h0420, check_found);
        begin
            int extra = -1;
            for (int i = program_mark; i < program_log.size(); i++)
                if (program_log[i].die == 0 && program_log[i].pair < 2)
                    extra = extra_bad(0, program_log[i].pair, program_log[i].page);
            check($sformatf("load after the core reset finds the recording, its next unit and the good pairs (failed %0d, NEXT_UNIT %0d, was %0d, COUNTS %08h, %0d more bad pairs in the load's page)",
                            failed_flag, value, next_before, check_found, extra),
                  finished && !failed_flag && value == next_before && check_found[6:0] == 7'd1 && extra == 0);
        end

        // Write a format after the power-fail journal, whose journal pair ERASEs are all rejected
        $display("format after the power-fail journal");
        fit_blank_media;
        core_reset;
        write_media_number(MEDIA_USED);
        run_command(8'd1, 4000000, finished, failed_flag);
        record(4, stored);
        core_reset;
        run_command(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0400, next_before);
        check($sformatf("recording stored and loaded (stored %0d, load finished %0d, failed %0d, NEXT_UNIT %0d)", stored,
                        finished, failed_flag, next_before),
              stored && finished && !failed_flag && next_before == 4);
        power_fail(start);
        repeat (JOURNAL_DELAY_CYCLES) @(posedge clk);
        power_journal(200000, waited);
        program_mark = program_log.size();
        write_command(8'd1, mark);
        wait_end(mark, start + HOLD_UP_CYCLES, ended, failed_flag);
        check($sformatf("COMMAND 1 after the power-fail journal ends within %0d cycles of the power fail (ended at %0d cycles, failed %0d, %0d erases rejected)",
                        HOLD_UP_CYCLES, ended < 0 ? -1 : ended - start, failed_flag, erases_rejected),
              ended >= 0);
        check($sformatf("format under the power fail programs only erased pages (%0d not erased, first %s)",
                        unerased_programs(program_mark, first), first),
              unerased_programs(program_mark, first) == 0);

        // Cut the repeated spare erase of COMMAND 4 by a power fail, with an open waiting for the erase
        $display("write journal with its spare erase cut by a power fail");
        fit_blank_media;
        core_reset;
        write_media_number(MEDIA_USED);
        fail_erase_die  = 0;
        fail_erase_pair = 1;
        fail_erase_left = 1;
        run_command(8'd1, 4000000, finished, failed_flag);
        read_register(16'h042C, value);
        check($sformatf("format with a failed erase of pair 1 on die 0 sets INDEX_FLAGS bit 9 (finished %0d, failed %0d, flags %08h)",
                        finished, failed_flag, value),
              finished && value[9]);
        record(1, stored);
        hold_journal_erase = 2000000;
        erase_mark = journal_erase_submissions;
        write_command(8'd4, mark);
        waited = 0;
        while (journal_erase_submissions == erase_mark && waited < 400000) begin
            @(posedge clk);
            waited++;
        end
        check($sformatf("COMMAND 4 starts the repeated erase of pair 1 (%0d journal erases submitted)",
                        journal_erase_submissions - erase_mark),
              journal_erase_submissions > erase_mark);
        @(posedge clk);
        open_valid <= 1;
        open_time  <= 48'h000000030000;
        repeat (90000) @(posedge clk);
        answered_before = opens_answered;
        power_fail(start);
        open_valid <= 0;
        repeat (JOURNAL_DELAY_CYCLES) @(posedge clk);
        power_journal(200000, waited);
        check($sformatf("power-fail journal written after the erase was aborted (journal_done after %0d cycles, %0d erases aborted)",
                        waited, erases_aborted),
              waited >= 0);
        wait_end(mark, start + HOLD_UP_CYCLES, ended, failed_flag);
        check($sformatf("COMMAND 4 ends within %0d cycles of the power fail (ended at %0d cycles after it, failed %0d)",
                        HOLD_UP_CYCLES, ended < 0 ? -1 : ended - start, failed_flag),
              ended >= 0);
        check($sformatf("no open answered from the stop on (%0d answered)", opens_answered - answered_before),
              opens_answered == answered_before);
        hold_journal_erase = 0;

        // Format used media with the erase of journal pair 0 failing once, on die 13 and then on die 0
        for (int variant = 0; variant < 2; variant++) begin
            failure_die = variant == 0 ? 13 : 0;
            $display("format with a failed erase of journal pair 0 on die %0d", failure_die);
            fit_blank_media;
            core_reset;
            write_media_number(MEDIA_USED);
            run_command(8'd1, 4000000, finished, failed_flag);
            record(1, stored);
            run_command(8'd4, 400000, finished, failed_flag);
            check($sformatf("used media hold pages 0 to 2 of pair 0 on both dies (stored %0d, page 2 on die 0 %0d, on die 13 %0d)",
                            stored, programmed.exists(page_key(0, 0, 2)), programmed.exists(page_key(13, 0, 2))),
                  stored && programmed.exists(page_key(0, 0, 2)) && programmed.exists(page_key(13, 0, 2)));
            fail_erase_die  = failure_die;
            fail_erase_pair = 0;
            fail_erase_left = 1;
            program_mark = program_log.size();
            run_command(8'd1, 4000000, finished, failed_flag);
            run_command(8'd4, 400000, finished, failed_flag);
            read_register(16'h0400, unit_expected);
            read_register(16'h0404, recording_expected);

            // Compare the loaded tables with those of COMMAND 4's page, which the used media's pages do not hold
            core_reset;
            run_command(8'd3, 2000000, finished, failed_flag);
            read_register(16'h0400, unit_loaded);
            read_register(16'h0404, recording_loaded);
            read_register(16'h0420, counts_loaded);
            check($sformatf("load takes COMMAND 4's page from the good copy (finished %0d, failed %0d, NEXT_UNIT %0d and NEXT_RECORDING %0d, expected %0d and %0d, COUNTS %08h)",
                            finished, failed_flag, unit_loaded, recording_loaded, unit_expected, recording_expected,
                            counts_loaded),
                  finished && !failed_flag && unit_loaded == unit_expected && recording_loaded == recording_expected &&
                  counts_loaded[6:0] == 7'd0);
            check($sformatf("format, COMMAND 4 and the load after them program only erased pages (%0d not erased, first %s)",
                            unerased_programs(program_mark, first), first),
                  unerased_programs(program_mark, first) == 0);
        end

        // Bulk erase with no index loaded after the same format and a core reset, on media with one good data pair
        // on each die, on die 13 and then on die 0
        for (int variant = 0; variant < 2; variant++) begin
            failure_die = variant == 0 ? 13 : 0;
            $display("bulk erase after a format with a failed erase of journal pair 0 on die %0d", failure_die);
            fit_blank_media;
            for (int die = 0; die < 16; die++)
                for (int pair = `FIRST_DATA_BLOCK_PAIR; pair < 2048; pair++)
                    if (pair != `FIRST_DATA_BLOCK_PAIR + die)
                        factory_bad[block_key(die, pair)] = 1;
            core_reset;
            write_media_number(MEDIA_USED);
            run_command(8'd1, 4000000, finished, failed_flag);
            record(1, stored);
            run_command(8'd4, 400000, finished, failed_flag);
            check($sformatf("used media hold pages 0 to 2 of pair 0 on both dies (stored %0d, page 2 on die 0 %0d, on die 13 %0d)",
                            stored, programmed.exists(page_key(0, 0, 2)), programmed.exists(page_key(13, 0, 2))),
                  stored && programmed.exists(page_key(0, 0, 2)) && programmed.exists(page_key(13, 0, 2)));
            fail_erase_die  = failure_die;
            fail_erase_pair = 0;
            fail_erase_left = 1;
            program_mark = program_log.size();
            run_command(8'd1, 4000000, finished, failed_flag);
            run_command(8'd4, 400000, finished, failed_flag);
            core_reset;
            run_command(8'd2, 4000000, finished, failed_flag);
            check($sformatf("bulk erase with no index loaded after them ends (finished %0d, failed %0d)", finished,
                            failed_flag),
                  finished && !failed_flag);
            check($sformatf("format, COMMAND 4 and the bulk erase after them program only erased pages (%0d not erased, first %s)",
                            unerased_programs(program_mark, first), first),
                  unerased_programs(program_mark, first) == 0);
        end

        // Fail the erase of the old journal pair with an encrypted recording in the table, on die 0 and then on die 13
        for (int variant = 0; variant < 2; variant++) begin
            failure_die = variant == 0 ? 0 : 13;
            $display("failed journal pair erase with an encrypted recording, on die %0d", failure_die);
            fit_blank_media;
            plain_mark = plain_encrypted_log.size();
            core_reset;
            write_media_number(MEDIA_CRYPT);
            set_keys(1, 1, CHECK_CRYPT);
            run_command(8'd1, 4000000, finished, failed_flag);
            record(1, stored);

            // Fill pair 0, switch to pair 1 and fill it, with no recording open
            for (int i = 0; i < 2 + JOURNAL_PAGES; i++)
                run_command(8'd4, 400000, finished, failed_flag);

            // Leave pair 1 full behind a power-fail journal on page 0 of pair 0
            open_within(5000, opened);
            allocate(unit);
            power_fail(start);
            close_within(2'd1, 16, 5000);
            repeat (JOURNAL_DELAY_CYCLES) @(posedge clk);
            power_journal(200000, waited);
            check($sformatf("power-fail journal on page 0 of pair 0 with pair 1 still full (journal_done after %0d cycles, pages of pair 1 on die 0 %0d)",
                            waited, programmed.exists(page_key(0, 1, JOURNAL_PAGES - 1))),
                  stored && opened && waited >= 0 && programmed.exists(page_key(0, 0, 0)) &&
                  programmed.exists(page_key(0, 1, JOURNAL_PAGES - 1)));

            // Load with the erase of pair 1 failing once, then COMMAND 4
            core_reset;
            fail_erase_die  = failure_die;
            fail_erase_pair = 1;
            fail_erase_left = 1;
            run_command(8'd3, 2000000, finished, failed_flag);
            run_command(8'd4, 400000, finished, failed_flag);

            // Load again with the keys loaded
            core_reset;
            set_keys(0, 1, CHECK_CRYPT);
            run_command(8'd3, 2000000, finished, failed_flag);
            check($sformatf("later load holds media number %08h and the media mark (finished %0d, failed %0d, held %0d, media %08h, marked %0d)",
                            MEDIA_CRYPT, finished, failed_flag, generation_held, media_number, media_marked),
                  finished && !failed_flag && generation_held === 1'b1 && media_number === MEDIA_CRYPT &&
                  media_marked === 1'b1);
            for (int number = 0; number < 2; number++) begin
                lookup(number, found, encrypted, check_found);
                check($sformatf("later load finds recording %0d encrypted with check value %08h (found %0d, encrypted %0d, %08h)",
                                number, CHECK_CRYPT, found, encrypted, check_found),
                      found && encrypted === 1'b1 && check_found === CHECK_CRYPT);
            end
            check($sformatf("no journal page programmed with magic RSJN holds an entry with flag bit 3 (%0d pages, first %s)",
                            plain_encrypted_log.size() - plain_mark,
                            plain_encrypted_log.size() > plain_mark ? plain_encrypted_log[plain_mark] : "none"),
                  plain_encrypted_log.size() == plain_mark);
        end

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
