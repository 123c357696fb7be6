// Recording index tables across a reset
`timescale 1ns / 1ps
`default_nettype none
`include "robin_defs.vh"

module tb_index_tables #(
    parameter JOURNAL_PAGES = 512
);

    `include "index_bench.svh"

    // Values shared with make_vectors.py
    localparam int FACTORY_COUNT = 6;
    localparam int FACTORY_DIE  [FACTORY_COUNT] = '{11, 8, 7, 14, 2, 9};
    localparam int FACTORY_PAIR [FACTORY_COUNT] = '{4, 4, 4, 4, 5, 6};
    localparam int DEFECT_DIE = 3, DEFECT_PAIR = 4, DEFECT_FIRST = 12;
    localparam int RECORDED_UNITS = 200, RECORDED_GAP = 9 * 16 + 3;

    // Cut recording: die 5 failed a program at its unit 18, and its units 19 and 20 went to the next pair
    localparam int CUT_UNITS = 336, CUT_DIE = 5, CUT_PAIR = 4, CUT_FIRST = 19, CUT_FAILED = 18 * 16 + 5;

    localparam [3:0] CAUSE_GENERATION = 4'd10;
    localparam [47:0] OPEN_TIME = 48'h000000090000, CLOSE_TIME = 48'h0000000A0000;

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
    // It keeps the erase state of every page and the words of journal pages. A pair with a factory-marked
    // block answers CHECK_MARKER with status bit 0, and its ERASE is logged, because an erase loses the mark.
    // Every PROGRAM, by the index or by the testbench in place of the striper, is logged when its page is not
    // erased.
    logic [31:0] store [longint];
    bit          programmed [int];
    bit          unreadable [int];
    bit          pair_used [int];
    bit          factory [int];
    int          erase_count [int];
    int          erase_cycle [int];
    int          failing_key = -1;
    int          erases = 0, programs = 0;
    string       program_faults [$];
    logic [63:0] pending [$];

    function automatic int pair_key(input int die, input int pair);
        return (die << 11) | pair;
    endfunction

    function automatic int page_key(input int die, input int pair, input int page);
        return (die << 20) | (pair << 9) | page;
    endfunction

    function automatic longint word_key(input int key, input int word);
        return (longint'(key) << 13) | longint'(word);
    endfunction

    // Note a PROGRAM of a page, and give 1 when the page was not erased
    function automatic bit program_page(input string who, input int die, input int pair, input int page);
        int key = page_key(die, pair, page);
        programs++;
        if (programmed.exists(key)) begin
            program_faults.push_back($sformatf("%s die %0d pair %0d page %0d", who, die, pair, page));
            return 1;
        end
        programmed[key] = 1;
        pair_used[pair_key(die, pair)] = 1;
        return 0;
    endfunction

    always @(posedge clk)
        if (sub_valid && sub_ready) begin
            logic [63:0] sub;
            int          die, pair, page, key;
            sub  = sub_data;
            die  = sub[`SUB_DIE];
            pair = sub[`SUB_BLOCK_PAIR];
            page = sub[`SUB_PAGE];
            key  = page_key(die, pair, page);
            pending.push_back(sub);
            case (sub[`SUB_OP])
                3'd1: begin
                    // Copy the page out of its slot when its PROGRAM is submitted
                    if (!program_page("index", die, pair, page) && pair_key(die, pair) != failing_key)
                        for (int w = 0; w < 8192; w++)
                            store[word_key(key, w)] = slot_memory[sub[`SUB_SLOT]][w];
                end
                3'd4: begin
                    erases++;
                    if (!erase_count.exists(pair_key(die, pair))) begin
                        erase_count[pair_key(die, pair)] = 0;
                        erase_cycle[pair_key(die, pair)] = cycle;
                    end
                    erase_count[pair_key(die, pair)]++;
                    if (pair_used.exists(pair_key(die, pair))) begin
                        for (int p = 0; p < 512; p++) begin
                            programmed.delete(page_key(die, pair, p));
                            unreadable.delete(page_key(die, pair, p));
                        end
                        pair_used.delete(pair_key(die, pair));
                    end
                end
                default: ;
            endcase
        end

    // Word of a page as a read returns it
    function automatic logic [31:0] read_word(input int key, input int word);
        if (!programmed.exists(key))
            return 32'hFFFFFFFF;
        return store.exists(word_key(key, word)) ? store[word_key(key, word)] : 32'd0;
    endfunction

    initial forever begin
        @(posedge clk);
        if (pending.size() != 0) begin
            logic [63:0] sub;
            logic [2:0]  status;
            logic [7:0]  status_register;
            int          key;
            bit          written, bad;
            sub = pending.pop_front();
            key = page_key(sub[`SUB_DIE], sub[`SUB_BLOCK_PAIR], sub[`SUB_PAGE]);
            written = programmed.exists(key);
            bad = unreadable.exists(key);
            repeat (2) @(posedge clk);

            // Return the codewords of a read
            if (sub[`SUB_OP] == 3'd3)
                for (int c = sub[`SUB_CW_FIRST]; c < sub[`SUB_CW_FIRST] + sub[`SUB_CW_COUNT]; c++) begin
                    @(posedge clk);
                    rd_valid  <= 1;
                    rd_header <= 1;
                    rd_data   <= {2'd2, sub[`SUB_DIE], sub[`SUB_TAG], c[5:0], written && bad, !written, 13'd0};
                    for (int w = 0; w < 128; w++) begin
                        @(posedge clk);
                        rd_header <= 0;
                        rd_last   <= w == 127;
                        rd_data   <= read_word(key, c * 128 + w) ^ (written && bad ? 32'h00010001 : 32'd0);
                    end
                    @(posedge clk);
                    rd_valid <= 0;
                    rd_last  <= 0;
                end

            // Complete the operation
            status = `CPL_OK;
            status_register = 8'hE0;
            if (sub[`SUB_OP] == 3'd7 && factory.exists(pair_key(sub[`SUB_DIE], sub[`SUB_BLOCK_PAIR])))
                status_register = 8'hE1;
            if (sub[`SUB_OP] == 3'd1 && pair_key(sub[`SUB_DIE], sub[`SUB_BLOCK_PAIR]) == failing_key) begin
                status = `CPL_FAIL;
                status_register = 8'hE1;
            end
            @(posedge clk);
            cpl_valid <= 1;
            cpl_data  <= {sub[`SUB_DIE], sub[`SUB_TAG], status, status_register, 12'd0};
            @(posedge clk);
            while (!cpl_ready) @(posedge clk);
            cpl_valid <= 0;
        end
    end

    // Refusals reported to xts_engine
    int refusal_causes [$];

    always @(posedge clk)
        if (!rst && index_refusal_valid)
            refusal_causes.push_back(index_refusal_cause);

    // Media the stand-in holds
    string       vectors;
    logic [31:0] page_words [0:8191];

    task automatic fit_blank_media;
        store.delete();
        programmed.delete();
        unreadable.delete();
        pair_used.delete();
        factory.delete();
        erase_count.delete();
        erase_cycle.delete();
        program_faults.delete();
        failing_key = -1;
    endtask

    task automatic place_page(input string name, input int page);
        foreach (page_words[w])
            page_words[w] = 32'hx;
        $readmemh({vectors, "/tables_", name, ".hex"}, page_words);
        foreach (page_words[w])
            if (page_words[w] === 32'hx) begin
                $display("  cannot read tables_%s.hex", name);
                failed++;
                return;
            end
        for (int die = 0; die <= 13; die += 13) begin
            for (int w = 0; w < 8192; w++)
                store[word_key(page_key(die, 0, page), w)] = page_words[w];
            programmed[page_key(die, 0, page)] = 1;
            pair_used[pair_key(die, 0)] = 1;
        end
    endtask

    task automatic mark_factory_pairs;
        for (int i = 0; i < FACTORY_COUNT; i++)
            factory[pair_key(FACTORY_DIE[i], FACTORY_PAIR[i])] = 1;
    endtask

    // Place a die-local unit by the stripe map, over the marked pairs and one grown defect
    function automatic void unit_address(input int die, input int local_unit, input int defect_die,
                                         input int defect_pair, input int defect_first, output int pair,
                                         output int page);
        int start = 0, capacity;
        pair = `FIRST_DATA_BLOCK_PAIR;
        forever begin
            if (factory.exists(pair_key(die, pair))) begin
                pair++;
                continue;
            end
            capacity = die == defect_die && pair == defect_pair ? defect_first - start : 512;
            if (local_unit < start + capacity)
                break;
            start += capacity;
            pair++;
        end
        page = local_unit - start;
    endfunction

    // Program units 0 to count - 1 as a recording leaves them, the failed unit left unreadable
    task automatic place_units(input int count, input int defect_die, input int defect_pair, input int defect_first,
                               input int failed_unit);
        int pair, page, key;
        for (int unit = 0; unit < count; unit++) begin
            unit_address(unit % 16, unit / 16, defect_die, defect_pair, defect_first, pair, page);
            key = page_key(unit % 16, pair, page);
            programmed[key] = 1;
            pair_used[pair_key(unit % 16, pair)] = 1;
            for (int w = 0; w < 128; w++)
                store[word_key(key, w)] = {8'hD0, unit[23:0]} + w;
            if (unit == failed_unit)
                unreadable[key] = 1;
        end
    endtask

    // Host side tasks, bounded so that a hung index fails a check instead of the run
    task automatic command_within(input [7:0] code, input int limit, output bit finished, output bit failed_flag);
        int waited = 0;
        @(posedge clk);
        command_valid <= 1;
        command_code  <= code;
        @(posedge clk);
        command_valid <= 0;
        while (!command_finish && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        finished    = command_finish;
        failed_flag = command_finish && command_failed;
        repeat (20) @(posedge clk);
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
        open_time  <= OPEN_TIME;
        @(posedge clk);
        while (!open_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        open_valid <= 0;
        opened = open_ready && !open_media_full;
        repeat (5) @(posedge clk);
    endtask

    task automatic close_within(input int frames, input int limit);
        int waited = 0;
        @(posedge clk);
        close_valid  <= 1;
        close_reason <= 2'd0;
        close_time   <= CLOSE_TIME;
        close_frames <= frames;
        @(posedge clk);
        while (!close_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        close_valid <= 0;

        // Let the close journal land
        repeat (20000) @(posedge clk);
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

    task automatic report_outcome(input int unit, input [2:0] status);
        @(posedge clk);
        unit_done_valid  <= 1;
        unit_done_unit   <= unit;
        unit_done_status <= status;
        @(posedge clk);
        unit_done_valid <= 0;
    endtask

    task automatic core_reset;
        rst = 1;
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (400) @(posedge clk);
    endtask

    // Newest page that the stand-in holds in journal pair 0 of a die, -1 for none
    function automatic int newest_page(input int die);
        int newest = -1;
        for (int p = 0; p < JOURNAL_PAGES; p++)
            if (programmed.exists(page_key(die, 0, p)))
                newest = p;
        return newest;
    endfunction

    // Bad-block bit of a pair in a journal page copy, big-endian words from byte 4,128
    function automatic logic page_bad_bit(input int die, input int page, input int bad_die, input int bad_pair);
        int          position = 2048 * bad_die + bad_pair;
        logic [31:0] word;
        if (!programmed.exists(page_key(die, 0, page)))
            return 1'bx;
        word = read_word(page_key(die, 0, page), 1032 + position / 32);
        return word[31 - position % 32];
    endfunction

    function automatic bit marked_bad(input int die, input int pair);
        return factory.exists(pair_key(die, pair)) || die == DEFECT_DIE && pair == DEFECT_PAIR;
    endfunction

    // Run COMMAND 2 on media whose journal holds the marked pairs and the grown defect, and check that none is lost
    task automatic bulk_erase_keeps_tables(input string what);
        bit          finished, failed_flag, opened;
        int          page, unit, pair, expected_pair, expected_page, missed, wrong;
        int          marked_erased, defect_erased, unerased, erases_before, start;
        string       first_marked, first_unerased, first_missing, first_wrong;
        logic [31:0] bad_pairs, counts;
        erases_before = erases;
        start = cycle;
        command_within(8'd2, 4000000, finished, failed_flag);
        check($sformatf("%s: COMMAND 2 finishes without the failed bit (finished %0d, failed %0d, %0d erases)", what,
                        finished, failed_flag, erases - erases_before),
              finished && !failed_flag);

        // Look for an ERASE of a pair that the journal holds as bad, and for a data pair left unerased
        marked_erased = 0;
        first_marked = "";
        for (int i = 0; i < FACTORY_COUNT; i++)
            if (erase_count.exists(pair_key(FACTORY_DIE[i], FACTORY_PAIR[i]))) begin
                if (marked_erased == 0)
                    first_marked = $sformatf(", first die %0d pair %0d %0d cycles after the command",
                                             FACTORY_DIE[i], FACTORY_PAIR[i],
                                             erase_cycle[pair_key(FACTORY_DIE[i], FACTORY_PAIR[i])] - start);
                marked_erased++;
            end
        check($sformatf("%s: no ERASE of a pair with a factory-marked block (%0d of %0d erased%s)", what,
                        marked_erased, FACTORY_COUNT, first_marked),
              marked_erased == 0);
        defect_erased = erase_count.exists(pair_key(DEFECT_DIE, DEFECT_PAIR)) ?
                        erase_count[pair_key(DEFECT_DIE, DEFECT_PAIR)] : 0;
        check($sformatf("%s: grown defect die %0d pair %0d folded in as bad and not erased (%0d erases)", what,
                        DEFECT_DIE, DEFECT_PAIR, defect_erased),
              defect_erased == 0);
        unerased = 0;
        first_unerased = "";
        for (int die = 0; die < 16; die++)
            for (int p = `FIRST_DATA_BLOCK_PAIR; p < 2048; p++)
                if (!marked_bad(die, p) && !erase_count.exists(pair_key(die, p))) begin
                    if (unerased == 0)
                        first_unerased = $sformatf(", first die %0d pair %0d", die, p);
                    unerased++;
                end
        check($sformatf("%s: every data pair not marked bad erased (%0d left%s)", what, unerased, first_unerased),
              unerased == 0);

        // Check the bulk erase's page for every pair the journal held as bad
        page = newest_page(0);
        missed = 0;
        first_missing = "";
        for (int copy = 0; copy <= 13; copy += 13) begin
            for (int i = 0; i < FACTORY_COUNT; i++)
                if (page_bad_bit(copy, page, FACTORY_DIE[i], FACTORY_PAIR[i]) !== 1'b1) begin
                    if (missed == 0)
                        first_missing = $sformatf(", first die %0d pair %0d on die %0d", FACTORY_DIE[i],
                                                  FACTORY_PAIR[i], copy);
                    missed++;
                end
            if (page_bad_bit(copy, page, DEFECT_DIE, DEFECT_PAIR) !== 1'b1) begin
                if (missed == 0)
                    first_missing = $sformatf(", first die %0d pair %0d on die %0d", DEFECT_DIE, DEFECT_PAIR,
                                              copy);
                missed++;
            end
        end
        check($sformatf("%s: page %0d marks the %0d factory pairs and the grown defect bad on both copies (%0d of %0d missing%s)",
                        what, page, FACTORY_COUNT, missed, 2 * (FACTORY_COUNT + 1), first_missing),
              page >= 2 && newest_page(13) == page && missed == 0);

        // Record one stripe round and check that no unit lands on a pair marked bad
        read_register(16'h0430, bad_pairs);
        read_register(16'h0420, counts);
        open_within(5000, opened);
        wrong = 0;
        first_wrong = "";
        for (int i = 0; i < 16; i++) begin
            allocate(unit);
            if (unit < 0) begin
                wrong++;
                if (first_wrong == "")
                    first_wrong = $sformatf(", allocation %0d refused", i);
                continue;
            end
            unit_address(unit % 16, unit / 16, DEFECT_DIE, DEFECT_PAIR, 0, expected_pair, expected_page);
            if (alloc_die != unit % 16 || alloc_block_pair != expected_pair || alloc_page != expected_page ||
                program_page("striper", alloc_die, alloc_block_pair, alloc_page)) begin
                if (first_wrong == "")
                    first_wrong = $sformatf(", first unit %0d at die %0d pair %0d page %0d, expected pair %0d page %0d",
                                            unit, alloc_die, alloc_block_pair, alloc_page, expected_pair,
                                            expected_page);
                wrong++;
            end
            report_outcome(unit, `CPL_OK);
        end
        check($sformatf("%s: recording after it skips every pair marked bad, each unit on an erased page (opened %0d, %0d of 16 units wrong%s, BAD_PAIRS %0d, COUNTS %08h)",
                        what, opened, wrong, first_wrong, bad_pairs, counts),
              opened && wrong == 0);
        if (opened)
            close_within(256, 5000);
    endtask

    // Scenario
    bit          finished, failed_flag, opened;
    int          unit, mark, programs_before;
    logic [31:0] value;
    string       first_fault = "";

    initial begin
        $display("recording index tables across a reset");
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("no +vectors= directory given");
            $display("0 passed, 1 failed");
            $finish;
        end

        // Fit formatted media with factory-marked pairs, then a recording with one grown defect
        fit_blank_media;
        mark_factory_pairs;
        place_page("format", 0);
        place_page("recorded", 1);
        place_units(RECORDED_UNITS, DEFECT_DIE, DEFECT_PAIR, DEFECT_FIRST, RECORDED_GAP);

        // Bulk erase straight after power-up, with no index loaded
        $display("bulk erase straight after power-up");
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (20) @(posedge clk);
        bulk_erase_keeps_tables("bulk erase after power-up");

        // Bulk erase after a load refused for a generation past FFFFh
        $display("bulk erase after a load refused for cause 10");
        fit_blank_media;
        mark_factory_pairs;
        place_page("format", 0);
        place_page("wrap", 1);
        place_units(RECORDED_UNITS, DEFECT_DIE, DEFECT_PAIR, DEFECT_FIRST, RECORDED_GAP);
        core_reset;
        mark = refusal_causes.size();
        programs_before = programs;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("load of the page at generation FFFFh is refused with cause 10 and writes no page (finished %0d, failed %0d, %0d causes, first %0d, %0d programs)",
                        finished, failed_flag, refusal_causes.size() - mark,
                        refusal_causes.size() > mark ? refusal_causes[mark] : -1, programs - programs_before),
              finished && failed_flag && refusal_causes.size() == mark + 1 &&
              refusal_causes[mark] == CAUSE_GENERATION && programs == programs_before);
        bulk_erase_keeps_tables("bulk erase after the refused load");

        // Recording cut by a core reset after a failed program, which no journal page knows
        $display("recording after a load of a cut recording with a failed program");
        fit_blank_media;
        place_page("clean", 0);
        place_units(CUT_UNITS, CUT_DIE, CUT_PAIR, CUT_FIRST, CUT_FAILED);
        failing_key = pair_key(CUT_DIE, CUT_PAIR);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0400, value);
        // Accept any NEXT_UNIT at or past the cut recording's end, which a load may move on to a die's next pair
        check($sformatf("load of the cut recording places NEXT_UNIT past every programmed unit (finished %0d, failed %0d, NEXT_UNIT %0d, at least %0d)",
                        finished, failed_flag, value, CUT_UNITS),
              finished && !failed_flag && value >= CUT_UNITS);

        // Record eight stripe rounds as the striper would, failing every program of the failed pair
        open_within(5000, opened);
        begin
            int allocated = 0, failures = 0;
            for (int i = 0; i < 128; i++) begin
                allocate(unit);
                if (unit < 0)
                    break;
                allocated++;
                if (program_page($sformatf("unit %0d", unit), alloc_die, alloc_block_pair, alloc_page) ||
                    pair_key(alloc_die, alloc_block_pair) == failing_key) begin
                    failures++;
                    report_outcome(unit, `CPL_FAIL);
                end else begin
                    report_outcome(unit, `CPL_OK);
                end
            end
            if (opened)
                close_within(allocated * 16, 5000);
            if (program_faults.size() != 0)
                first_fault = {", first ", program_faults[0]};
            check($sformatf("recording after the cut one programs only erased pages (opened %0d, %0d units, %0d failed, %0d programs of a page not erased%s)",
                            opened, allocated, failures, program_faults.size(), first_fault),
                  opened && allocated == 128 && program_faults.size() == 0);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
