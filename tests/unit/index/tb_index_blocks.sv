// Recording index on per-block flash state
`timescale 1ns / 1ps
`default_nettype none
`include "robin_defs.vh"

module tb_index_blocks #(
    parameter JOURNAL_PAGES = 4,
    parameter JOURNAL_SEARCH = 0
);

    `include "index_bench.svh"

    // Values shared with make_vectors.py
    localparam [31:0] MEDIA = 32'h0B10C500;
    localparam int RECORDED_UNITS = 32;

    // Factory-marked pairs of new media, on pairs 4 to 6
    localparam int FACTORY_COUNT = 6;
    localparam int FACTORY_DIE  [FACTORY_COUNT] = '{0, 6, 6, 10, 13, 15};
    localparam int FACTORY_PAIR [FACTORY_COUNT] = '{4, 5, 6, 4, 6, 5};

    // Cut recording in die-local units 16 to 21, whose first unit in the failed die's next pair was aborted
    localparam int CUT_FIRST = 16, CUT_LAST = 21, CUT_FAILED = 17, CUT_ABORTED = 19;
    localparam int RECORD_UNITS = 80;

    // Factory marks on the first data pair of dies 0 to 3, in the even block (1), the odd block (2) or both (3)
    localparam int MARKED_DIES = 4;
    localparam int MARKED_BLOCKS [MARKED_DIES] = '{1, 2, 3, 1};

    // One unit every 215 us of core clock, the full stream rate
    localparam int UNIT_CYCLES = 19350;
    localparam int FULL_RATE_UNITS = 20;

    // Journal search pages placed from make_vectors.py, of which the newest lists at most three recordings
    localparam int SEARCH_RECORDINGS = 3;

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
    // It keeps every page of each block of a pair, so an ERASE can fail with one block left as it was, and a read
    // answers each codeword from the block that holds it (codewords 32 to 63 from the odd block). A PROGRAM of a
    // page that is not erased completes OK, as the die reports it, but leaves that block's page unreadable. A
    // factory-marked pair answers CHECK_MARKER with status bit 0. It fails every PROGRAM, as a pair with a grown
    // defect does.
    localparam int WRITTEN = 1, UNREADABLE = 2;

    int          page_state [int];
    int          page_cycle [int];
    int          block_pages [int][$];
    logic [31:0] store [longint];
    bit          factory [int];
    bit          failing [int];
    bit          erase_failed [int];
    int          erase_count [int];

    // ERASE of one pair failing with only the even block erased
    int          fail_erase_die = -1, fail_erase_pair = -1, fail_erase_left = 0;

    // One search READ of a journal page cut by a flash reset, ended ABORTED with no codeword, or rejected
    // The header of a cut codeword can be marked uncorrectable, because the owner must discard the whole codeword
    // whatever its header says.
    localparam int FAULT_NONE = 0, FAULT_CUT = 1, FAULT_ABORTED = 2, FAULT_REJECTED = 3;
    int          fault_kind = FAULT_NONE, fault_die = -1, fault_page = -1, fault_codeword = -1, faults_served = 0;
    bit          fault_uncorrectable = 0;

    // Submissions, PROGRAMs and ERASEs of factory-marked pairs, and PROGRAMs below a programmed page of their block
    int          submissions = 0, erase_submissions = 0, marked_touches = 0, below_programs = 0;
    string       first_marked_touch = "", first_below_program = "";

    typedef struct {
        int    cycle;
        int    die;
        int    pair;
        int    page;
        bit    erased;
        int    highest;
        bit    after_failed_erase;
    } program_t;

    program_t program_log [$];

    function automatic int pair_key(input int die, input int pair);
        return die * 2048 + pair;
    endfunction

    function automatic int block_key(input int die, input int pair, input int block);
        return pair_key(die, pair) * 2 + block;
    endfunction

    function automatic int page_key(input int die, input int pair, input int block, input int page);
        return block_key(die, pair, block) * 512 + page;
    endfunction

    function automatic longint word_key(input int die, input int pair, input int page, input int word);
        return longint'(page_key(die, pair, 0, page)) * 8192 + longint'(word);
    endfunction

    function automatic bit page_erased(input int die, input int pair, input int page);
        return !page_state.exists(page_key(die, pair, 0, page)) && !page_state.exists(page_key(die, pair, 1, page));
    endfunction

    // Highest page of a pair on a die, either block, that left the erased state before a cycle, -1 for none
    function automatic int highest_page(input int die, input int pair, input int cutoff);
        int highest = -1;
        int pages [$];
        for (int block = 0; block < 2; block++)
            if (block_pages.exists(block_key(die, pair, block))) begin
                pages = block_pages[block_key(die, pair, block)];
                foreach (pages[i])
                    if (pages[i] > highest && page_cycle[page_key(die, pair, block, pages[i])] < cutoff)
                        highest = pages[i];
            end
        return highest;
    endfunction

    // Set the state of one block's page, keeping the cycle at which it left the erased state
    function automatic void set_page(input int die, input int pair, input int block, input int page, input int state);
        int key = page_key(die, pair, block, page);
        if (!page_state.exists(key)) begin
            block_pages[block_key(die, pair, block)].push_back(page);
            page_cycle[key] = cycle;
        end
        page_state[key] = state;
    endfunction

    function automatic void erase_block(input int die, input int pair, input int block);
        int key = block_key(die, pair, block);
        int pages [$];
        if (block_pages.exists(key)) begin
            pages = block_pages[key];
            foreach (pages[i]) begin
                page_state.delete(page_key(die, pair, block, pages[i]));
                page_cycle.delete(page_key(die, pair, block, pages[i]));
            end
            block_pages.delete(key);
        end
    endfunction

    // Program a page pair, and give 1 when the die reports the program failed
    // A copy of a journal page is judged against both journal dies, with its twin copy on the other die left out,
    // because the index submits the two copies of one page back to back.
    int journal_write_start = 0, journal_write_pair = -1, journal_write_page = -1;

    function automatic bit program_page(input int die, input int pair, input int page, input bit journal,
                                        input int slot);
        program_t entry;
        bit       fails;
        int       highest;
        int       pages [$];

        // Note a PROGRAM of a factory-marked pair, or below a page that its block already holds
        if (factory.exists(pair_key(die, pair))) begin
            if (marked_touches == 0)
                first_marked_touch = $sformatf(", first PROGRAM of die %0d pair %0d page %0d at cycle %0d", die, pair,
                                               page, cycle);
            marked_touches++;
        end
        highest = -1;
        for (int block = 0; block < 2; block++)
            if (block_pages.exists(block_key(die, pair, block))) begin
                pages = block_pages[block_key(die, pair, block)];
                foreach (pages[i])
                    if (pages[i] > highest)
                        highest = pages[i];
            end
        if (highest > page) begin
            if (below_programs == 0)
                first_below_program = $sformatf(", first die %0d pair %0d page %0d with page %0d programmed", die, pair,
                                                page, highest);
            below_programs++;
        end

        entry.cycle = cycle;
        entry.die   = die;
        entry.pair  = pair;
        entry.page  = page;
        entry.erased = page_erased(die, pair, page);
        entry.after_failed_erase = erase_failed.exists(pair_key(die, pair));
        if (journal) begin
            if (pair != journal_write_pair || page != journal_write_page || cycle > journal_write_start + 100)
                journal_write_start = cycle;
            journal_write_pair = pair;
            journal_write_page = page;
            entry.highest = highest_page(0, pair, journal_write_start);
            if (highest_page(13, pair, journal_write_start) > entry.highest)
                entry.highest = highest_page(13, pair, journal_write_start);
        end else begin
            entry.highest = highest_page(die, pair, cycle + 1);
        end
        program_log.push_back(entry);
        fails = factory.exists(pair_key(die, pair)) || failing.exists(pair_key(die, pair));
        for (int block = 0; block < 2; block++) begin
            if (fails || page_state.exists(page_key(die, pair, block, page))) begin
                set_page(die, pair, block, page, UNREADABLE);
            end else begin
                set_page(die, pair, block, page, WRITTEN);
                if (slot >= 0)
                    for (int w = 4096 * block; w < 4096 * block + 4096; w++)
                        store[word_key(die, pair, page, w)] = slot_memory[slot][w];
            end
        end
        return fails;
    endfunction

    typedef struct {
        logic [63:0] sub;
        logic [2:0]  status;
        logic [7:0]  status_register;
    } operation_t;

    operation_t pending [$];

    // Apply each operation to the media when it is submitted, and complete it in order
    always @(posedge clk)
        if (sub_valid && sub_ready) begin
            operation_t operation;
            int         die, pair, page;
            bit         journal;
            die  = sub_data[`SUB_DIE];
            pair = sub_data[`SUB_BLOCK_PAIR];
            page = sub_data[`SUB_PAGE];
            submissions++;
            operation.sub             = sub_data;
            operation.status          = `CPL_OK;
            operation.status_register = 8'hE0;
            case (sub_data[`SUB_OP])
                3'd7: if (factory.exists(pair_key(die, pair)))
                    operation.status_register = 8'hE1;
                3'd4: begin
                    erase_submissions++;
                    if (factory.exists(pair_key(die, pair))) begin
                        if (marked_touches == 0)
                            first_marked_touch = $sformatf(", first ERASE of die %0d pair %0d at cycle %0d", die, pair,
                                                           cycle);
                        marked_touches++;
                    end
                    erase_count[pair_key(die, pair)] = erase_count.exists(pair_key(die, pair)) ?
                                                       erase_count[pair_key(die, pair)] + 1 : 1;
                    erase_block(die, pair, 0);
                    if (fail_erase_left != 0 && die == fail_erase_die && pair == fail_erase_pair) begin
                        fail_erase_left--;
                        operation.status          = `CPL_FAIL;
                        operation.status_register = 8'hE1;
                        erase_failed[pair_key(die, pair)] = 1;
                    end else begin
                        erase_block(die, pair, 1);
                        erase_failed.delete(pair_key(die, pair));
                    end
                end
                3'd1: begin
                    journal = (die == 0 || die == 13) && pair < 2;
                    if (program_page(die, pair, page, journal, sub_data[`SUB_SLOT])) begin
                        operation.status          = `CPL_FAIL;
                        operation.status_register = 8'hE1;
                    end
                end
                default: ;
            endcase
            pending.push_back(operation);
        end

    // Word of one codeword as a read returns it
    function automatic logic [31:0] read_word(input int die, input int pair, input int page, input int word);
        int          key = page_key(die, pair, word >= 4096, page);
        logic [31:0] filler = {8'hD0, die[3:0], pair[11:0], page[7:0]} + word;
        if (!page_state.exists(key))
            return 32'hFFFFFFFF;
        if (store.exists(word_key(die, pair, page, word)))
            filler = store[word_key(die, pair, page, word)];
        return filler ^ (page_state[key] == UNREADABLE ? 32'h00010001 : 32'd0);
    endfunction

    initial forever begin
        @(posedge clk);
        if (pending.size() != 0) begin
            operation_t  operation;
            logic [63:0] sub;
            logic [2:0]  status;
            int          die, pair, page, state, fault;
            operation = pending.pop_front();
            sub  = operation.sub;
            die  = sub[`SUB_DIE];
            pair = sub[`SUB_BLOCK_PAIR];
            page = sub[`SUB_PAGE];
            status = operation.status;
            repeat (2) @(posedge clk);

            // Take the armed fault on its journal READ
            fault = FAULT_NONE;
            if (sub[`SUB_OP] == 3'd3 && fault_kind != FAULT_NONE && die == fault_die && pair == 0 &&
                    page == fault_page && sub[`SUB_CW_FIRST] == fault_codeword) begin
                fault = fault_kind;
                fault_kind = FAULT_NONE;
                faults_served++;
                status = fault == FAULT_REJECTED ? `CPL_REJECTED : `CPL_ABORTED;
            end

            // Return each codeword from its block
            if (sub[`SUB_OP] == 3'd3 && (fault == FAULT_NONE || fault == FAULT_CUT))
                for (int c = sub[`SUB_CW_FIRST]; c < sub[`SUB_CW_FIRST] + sub[`SUB_CW_COUNT]; c++) begin
                    state = page_state.exists(page_key(die, pair, c >= 32, page)) ?
                            page_state[page_key(die, pair, c >= 32, page)] : 0;
                    @(posedge clk);
                    rd_valid  <= 1;
                    rd_header <= 1;
                    if (fault == FAULT_CUT && fault_uncorrectable)
                        rd_data <= {2'd2, sub[`SUB_DIE], sub[`SUB_TAG], c[5:0], 1'b1, 1'b0, 13'd0};
                    else
                        rd_data <= {2'd2, sub[`SUB_DIE], sub[`SUB_TAG], c[5:0], state == UNREADABLE, state == 0, 13'd0};

                    // Pad a cut codeword with zeros after 30 words and mark its final word, as the router does
                    for (int w = 0; w < 128; w++) begin
                        @(posedge clk);
                        rd_header <= fault == FAULT_CUT && w == 127;
                        rd_last   <= w == 127;
                        rd_data   <= fault == FAULT_CUT && w >= 30 ? 32'd0 : read_word(die, pair, page, c * 128 + w);
                    end
                    @(posedge clk);
                    rd_valid  <= 0;
                    rd_header <= 0;
                    rd_last   <= 0;
                    if (fault == FAULT_CUT)
                        break;
                end

            @(posedge clk);
            cpl_valid <= 1;
            cpl_data  <= {sub[`SUB_DIE], sub[`SUB_TAG], status, operation.status_register, 12'd0};
            @(posedge clk);
            while (!cpl_ready) @(posedge clk);
            cpl_valid <= 0;
        end
    end

    // Media
    string       vectors;
    logic [31:0] page_words [0:8191];

    task automatic fit_blank_media;
        page_state.delete();
        page_cycle.delete();
        block_pages.delete();
        store.delete();
        factory.delete();
        failing.delete();
        erase_failed.delete();
        erase_count.delete();
        program_log.delete();
        fail_erase_left = 0;
        fault_kind = FAULT_NONE;
        faults_served = 0;
        marked_touches = 0;
        below_programs = 0;
        first_marked_touch = "";
        first_below_program = "";
    endtask

    // Mark a pair as the manufacturer does, with 00h in the marker byte of page 0 of its even block, its odd
    // block (blocks 2) or both (blocks 3)
    task automatic mark_factory(input int die, input int pair, input int blocks = 1);
        factory[pair_key(die, pair)] = 1;
        for (int block = 0; block < 2; block++)
            if (blocks[block])
                set_page(die, pair, block, 0, UNREADABLE);
    endtask

    // Place a journal page from the reference model on both copies
    task automatic place_page(input string name, input int page);
        foreach (page_words[w])
            page_words[w] = 32'hx;
        $readmemh({vectors, "/blocks_", name, ".hex"}, page_words);
        foreach (page_words[w])
            if (page_words[w] === 32'hx) begin
                check($sformatf("journal page blocks_%s.hex read from %s", name, vectors), 0);
                return;
            end
        for (int die = 0; die <= 13; die += 13)
            for (int block = 0; block < 2; block++) begin
                set_page(die, 0, block, page, WRITTEN);
                for (int w = 4096 * block; w < 4096 * block + 4096; w++)
                    store[word_key(die, 0, page, w)] = page_words[w];
            end
    endtask

    task automatic place_unit(input int die, input int pair, input int page, input int state);
        for (int block = 0; block < 2; block++)
            set_page(die, pair, block, page, state);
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

    bit open_answered;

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
        open_answered = open_ready;
        opened = open_ready && !open_media_full;
        repeat (5) @(posedge clk);
    endtask

    task automatic close_within(input int frames, input int limit);
        int waited = 0;
        @(posedge clk);
        close_valid  <= 1;
        close_reason <= 2'd0;
        close_time   <= 48'h000000020000;
        close_frames <= frames;
        @(posedge clk);
        while (!close_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        close_valid <= 0;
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
        repeat (40) @(posedge clk);
    endtask

    task automatic core_reset;
        rst = 1;
        repeat (10) @(posedge clk);
        rst = 0;
        pending.delete();
        repeat (1200) @(posedge clk);
    endtask

    // Bulk erase of new media after a failed load, with factory-marked pairs that no table holds
    task automatic bulk_erase_after_failed_load(input string what);
        bit          finished, failed_flag;
        int          programs_before;
        logic [31:0] flags;

        fit_blank_media;
        for (int i = 0; i < FACTORY_COUNT; i++)
            mark_factory(FACTORY_DIE[i], FACTORY_PAIR[i]);
        core_reset;

        // Load new media, which fails and leaves the index not loaded
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h042C, flags);
        check($sformatf("%s: load of new media fails with INDEX_FLAGS bit 7 clear (finished %0d, failed %0d, flags %08h)",
                        what, finished, failed_flag, flags),
              finished && failed_flag && !flags[7]);
        programs_before = program_log.size();
        command_within(8'd4, 400000, finished, failed_flag);
        check($sformatf("%s: COMMAND 4 is refused and writes no page (finished %0d, failed %0d, %0d programs)", what,
                        finished, failed_flag, program_log.size() - programs_before),
              finished && failed_flag && program_log.size() == programs_before);

        // Bulk erase, whose search finds no page
        erase_count.delete();
        command_within(8'd2, 6000000, finished, failed_flag);
        check($sformatf("%s: COMMAND 2 fails with no ERASE (finished %0d, failed %0d, %0d erases)", what, finished,
                        failed_flag, erase_count.size()),
              finished && failed_flag && erase_count.size() == 0);
    endtask

    // Bulk erase of media whose only page comes from the first release and holds no factory mark
    task automatic bulk_erase_from_first_release(input string what);
        bit          finished, failed_flag;
        int          marked_erased, unerased;
        string       first_marked, first_unerased;

        fit_blank_media;
        for (int i = 0; i < FACTORY_COUNT; i++)
            mark_factory(FACTORY_DIE[i], FACTORY_PAIR[i]);
        place_page("first_release", 0);
        core_reset;

        // Bulk erase with the tables of the page
        erase_count.delete();
        command_within(8'd2, 6000000, finished, failed_flag);
        check($sformatf("%s: COMMAND 2 ends done (finished %0d, failed %0d, %0d erases)", what, finished, failed_flag,
                        erase_count.size()),
              finished && !failed_flag);
        marked_erased = 0;
        first_marked = "";
        for (int i = 0; i < FACTORY_COUNT; i++)
            if (erase_count.exists(pair_key(FACTORY_DIE[i], FACTORY_PAIR[i]))) begin
                if (marked_erased == 0)
                    first_marked = $sformatf(", first die %0d pair %0d", FACTORY_DIE[i], FACTORY_PAIR[i]);
                marked_erased++;
            end
        check($sformatf("%s: no ERASE of a factory-marked pair (%0d of %0d erased%s)", what, marked_erased,
                        FACTORY_COUNT, first_marked),
              marked_erased == 0);
        unerased = 0;
        first_unerased = "";
        for (int die = 0; die < 16; die++)
            for (int pair = `FIRST_DATA_BLOCK_PAIR; pair < 2048; pair++)
                if (!factory.exists(pair_key(die, pair)) && !erase_count.exists(pair_key(die, pair))) begin
                    if (unerased == 0)
                        first_unerased = $sformatf(", first die %0d pair %0d", die, pair);
                    unerased++;
                end
        check($sformatf("%s: every data pair that is not factory-marked is erased (%0d left%s)", what, unerased,
                        first_unerased),
              unerased == 0);
    endtask

    // Load of a recording cut after a failed program on one die, and a recording after it
    task automatic recording_after_cut(input int failed_die);
        string       what, first_unerased, first_below;
        bit          finished, failed_flag, opened;
        int          unit, allocated, failures, unerased, below, on_die;
        logic [31:0] next_loaded;
        what = $sformatf("cut recording with pair 4 of die %0d failed", failed_die);

        // Journal page with next unit 256 and one recording in die-local units 0 and 1
        fit_blank_media;
        place_page("used_0", 0);
        place_page("used_1", 1);
        for (int die = 0; die < 16; die++)
            for (int local_unit = 0; local_unit < RECORDED_UNITS / 16; local_unit++)
                place_unit(die, `FIRST_DATA_BLOCK_PAIR, local_unit, WRITTEN);

        // Units of the cut recording, none of them in the journal
        // On the failed die the program of unit 17 failed and unit 18 was already allocated in the pair, unit 19
        // went to page 0 of the next pair and was aborted by a flash reset, and units 20 and 21 follow it there.
        for (int die = 0; die < 16; die++)
            for (int local_unit = CUT_FIRST; local_unit <= CUT_LAST; local_unit++)
                if (die != failed_die || local_unit < CUT_FAILED)
                    place_unit(die, `FIRST_DATA_BLOCK_PAIR, local_unit, WRITTEN);
                else if (local_unit < CUT_ABORTED)
                    place_unit(die, `FIRST_DATA_BLOCK_PAIR, local_unit, UNREADABLE);
                else if (local_unit > CUT_ABORTED)
                    place_unit(die, `FIRST_DATA_BLOCK_PAIR + 1, local_unit - CUT_ABORTED, WRITTEN);
        failing[pair_key(failed_die, `FIRST_DATA_BLOCK_PAIR)] = 1;

        core_reset;
        command_within(8'd3, 4000000, finished, failed_flag);
        read_register(16'h0400, next_loaded);
        check($sformatf("%s: load finishes with NEXT_UNIT past the cut units (finished %0d, failed %0d, NEXT_UNIT %0d, at least %0d)",
                        what, finished, failed_flag, next_loaded, 16 * (CUT_LAST + 1)),
              finished && !failed_flag && next_loaded >= 16 * (CUT_LAST + 1));

        // Record as the striper does, judging each page before it is programmed
        open_within(5000, opened);
        allocated = 0;
        failures = 0;
        unerased = 0;
        below = 0;
        on_die = 0;
        first_unerased = "";
        first_below = "";
        for (int i = 0; i < RECORD_UNITS && opened; i++) begin
            allocate(unit);
            if (unit < 0)
                break;
            allocated++;
            on_die += alloc_die == failed_die;
            if (!page_erased(alloc_die, alloc_block_pair, alloc_page)) begin
                if (unerased == 0)
                    first_unerased = $sformatf(", first unit %0d at die %0d pair %0d page %0d", unit, alloc_die,
                                               alloc_block_pair, alloc_page);
                unerased++;
            end
            if (highest_page(alloc_die, alloc_block_pair, cycle + 1) > int'(alloc_page)) begin
                if (below == 0)
                    first_below = $sformatf(", first unit %0d at die %0d pair %0d page %0d below page %0d", unit,
                                            alloc_die, alloc_block_pair, alloc_page,
                                            highest_page(alloc_die, alloc_block_pair, cycle + 1));
                below++;
            end
            if (program_page(alloc_die, alloc_block_pair, alloc_page, 0, -1)) begin
                failures++;
                report_outcome(unit, `CPL_FAIL);
            end else begin
                report_outcome(unit, `CPL_OK);
            end
        end
        if (opened)
            close_within(16 * allocated, 5000);
        $display("  NEXT_UNIT %0d after the load, %0d units allocated, %0d on die %0d, %0d failed", next_loaded,
                 allocated, on_die, failed_die, failures);
        check($sformatf("%s: next recording allocates only erased pages (opened %0d, %0d of %0d units allocated, %0d not erased%s)",
                        what, opened, allocated, RECORD_UNITS, unerased, first_unerased),
              opened && allocated == RECORD_UNITS && unerased == 0);
        check($sformatf("%s: next recording allocates no page below a programmed page of its pair (%0d%s)", what,
                        below, first_below),
              opened && below == 0);
    endtask

    // Command that submitted a logged PROGRAM
    function automatic string writer(input int entry, input int load_mark);
        string name = "load";
        if (entry < load_mark)
            name = "format or COMMAND 4";
        return name;
    endfunction

    // Journal on a die whose ERASE of pair 0 failed in a format and left the odd block's old pages
    task automatic load_after_failed_journal_erase(input int failed_die, input int used_pages);
        string       what, first_unerased, first_copy, first_order;
        bit          finished, failed_flag;
        int          good_die, program_mark, load_mark, unerased, copies, load_pages, misplaced;
        logic [31:0] flags;
        good_die = failed_die == 0 ? 13 : 0;
        what = $sformatf("pages 0 to %0d, erase of pair 0 failed on die %0d", used_pages - 1, failed_die);

        fit_blank_media;
        for (int page = 0; page < used_pages; page++)
            place_page($sformatf("used_%0d", page), page);
        core_reset;
        write_media_number(MEDIA);

        // Format with the ERASE of pair 0 failing once, which erases the even block only
        fail_erase_die  = failed_die;
        fail_erase_pair = 0;
        fail_erase_left = 1;
        program_mark = program_log.size();
        command_within(8'd1, 4000000, finished, failed_flag);
        check($sformatf("%s: format ends with the failed bit (finished %0d, failed %0d, erase failures left %0d)",
                        what, finished, failed_flag, fail_erase_left),
              finished && failed_flag && fail_erase_left == 0);
        command_within(8'd4, 400000, finished, failed_flag);
        read_register(16'h042C, flags);
        $display("  COMMAND 4: finished %0d, failed %0d, INDEX_FLAGS %08h", finished, failed_flag, flags);

        // Load after a core reset
        core_reset;
        load_mark = program_log.size();
        command_within(8'd3, 2000000, finished, failed_flag);
        $display("  load: finished %0d, failed %0d", finished, failed_flag);

        unerased = 0;
        copies = 0;
        first_unerased = "";
        first_copy = "";
        for (int i = program_mark; i < program_log.size(); i++) begin
            if (!program_log[i].erased) begin
                if (unerased == 0)
                    first_unerased = $sformatf(", first die %0d pair %0d page %0d by the %s", program_log[i].die,
                                               program_log[i].pair, program_log[i].page, writer(i, load_mark));
                unerased++;
            end
            if (program_log[i].after_failed_erase) begin
                if (copies == 0)
                    first_copy = $sformatf(", first die %0d pair %0d page %0d by the %s", program_log[i].die,
                                           program_log[i].pair, program_log[i].page, writer(i, load_mark));
                copies++;
            end
        end
        check($sformatf("%s: no PROGRAM of a page that is not erased in either block (%0d%s)", what, unerased,
                        first_unerased),
              unerased == 0);
        check($sformatf("%s: no journal copy on die %0d while its erase of the pair has failed (%0d%s)", what,
                        failed_die, copies, first_copy),
              copies == 0);

        load_pages = 0;
        misplaced = 0;
        first_order = "";
        for (int i = load_mark; i < program_log.size(); i++)
            if (program_log[i].die == good_die && program_log[i].pair < 2) begin
                load_pages++;
                if (program_log[i].page <= program_log[i].highest) begin
                    if (misplaced == 0)
                        first_order = $sformatf(", pair %0d page %0d with page %0d programmed", program_log[i].pair,
                                                program_log[i].page, program_log[i].highest);
                    misplaced++;
                end
            end
        check($sformatf("%s: the load's page on die %0d follows every programmed page of its pair on both dies and blocks (%0d pages, %0d misplaced%s)",
                        what, good_die, load_pages, misplaced, first_order),
              load_pages != 0 && misplaced == 0);
    endtask

    // Count the journal PROGRAMs logged since a mark
    function automatic int journal_programs(input int mark);
        int count = 0;
        for (int i = mark; i < program_log.size(); i++)
            count += (program_log[i].die == 0 || program_log[i].die == 13) && program_log[i].pair < 2;
        return count;
    endfunction

    // Check that the journal PROGRAMs since a mark are one page, given, on both dies
    function automatic bit journal_page_at(input int mark, input int pair, input int page);
        bit copies [2];
        int count = 0;
        for (int i = mark; i < program_log.size(); i++)
            if ((program_log[i].die == 0 || program_log[i].die == 13) && program_log[i].pair < 2) begin
                count++;
                if (program_log[i].pair == pair && program_log[i].page == page)
                    copies[program_log[i].die == 13] = 1;
            end
        return count == 2 && copies[0] && copies[1];
    endfunction

    // List the journal PROGRAMs since a mark as die:pair.page
    function automatic string journal_pages_from(input int mark);
        string text = "";
        for (int i = mark; i < program_log.size(); i++)
            if ((program_log[i].die == 0 || program_log[i].die == 13) && program_log[i].pair < 2)
                text = {text, $sformatf(" %0d:%0d.%0d", program_log[i].die, program_log[i].pair, program_log[i].page)};
        return text == "" ? " none" : text;
    endfunction

    // Raise the power-fail stop and the journal request as the sequencer does, and wait for journal_done
    task automatic power_journal_within(input int limit, output bit done);
        int waited = 0;
        @(posedge clk);
        stop_request <= 1;
        repeat (1800) @(posedge clk);
        journal_request <= 1;
        while (!journal_done && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        done = journal_done;
        journal_request <= 0;
        repeat (20) @(posedge clk);
        stop_request <= 0;
        repeat (20) @(posedge clk);
    endtask

    // Record units at the full rate, programming each one as the striper does and reporting its outcome
    task automatic record_at_full_rate(input int units, output bit opened, output int allocated, output int marked,
                                       output int unerased, output string first_unit);
        int unit, start;
        open_within(5000, opened);
        allocated = 0;
        marked = 0;
        unerased = 0;
        first_unit = "";
        start = cycle;
        for (int i = 0; i < units && opened; i++) begin
            while (cycle < start + i * UNIT_CYCLES)
                @(posedge clk);
            allocate(unit);
            if (unit < 0)
                break;
            allocated++;
            if (first_unit == "")
                first_unit = $sformatf(", unit %0d at die %0d pair %0d page %0d", unit, alloc_die, alloc_block_pair,
                                       alloc_page);
            marked += factory.exists(pair_key(alloc_die, alloc_block_pair));
            unerased += !page_erased(alloc_die, alloc_block_pair, alloc_page);
            if (program_page(alloc_die, alloc_block_pair, alloc_page, 0, -1))
                report_outcome(unit, `CPL_FAIL);
            else
                report_outcome(unit, `CPL_OK);
        end
        if (opened)
            close_within(16 * allocated, 5000);
    endtask

    // Fit new media with a factory mark on the first data pair of dies 0 to 3
    task automatic fit_marked_media;
        fit_blank_media;
        for (int die = 0; die < MARKED_DIES; die++)
            mark_factory(die, `FIRST_DATA_BLOCK_PAIR, MARKED_BLOCKS[die]);
    endtask

    // Failed loads of new media, every request that must then be refused, and a format
    task automatic marked_media_after_failed_load;
        string       what = "new media with factory marks";
        string       first_unit;
        bit          finished, failed_flag, done, opened;
        int          mark, submitted, erases_before, allocated, marked, unerased;
        logic [31:0] flags, bad_pairs;

        // Load new media straight after the power-up clear
        mark = program_log.size();
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h042C, flags);
        check($sformatf("%s: load fails with INDEX_FLAGS bit 7 clear (finished %0d, failed %0d, flags %08h)", what,
                        finished, failed_flag, flags),
              finished && failed_flag && !flags[7]);

        // Write the journal, which must be refused with no flash operation
        submitted = submissions;
        command_within(8'd4, 400000, finished, failed_flag);
        check($sformatf("%s: COMMAND 4 after the failed load is refused with no submission (finished %0d, failed %0d, %0d submissions)",
                        what, finished, failed_flag, submissions - submitted),
              finished && failed_flag && submissions == submitted);

        // Request the power-fail journal
        submitted = submissions;
        power_journal_within(400000, done);
        check($sformatf("%s: power-fail journal request after the failed load gets journal_done with no submission (done %0d, %0d submissions)",
                        what, done, submissions - submitted),
              done && submissions == submitted);

        // Load again after a core reset
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h042C, flags);
        check($sformatf("%s: second load after a core reset fails with INDEX_FLAGS bit 7 clear (finished %0d, failed %0d, flags %08h)",
                        what, finished, failed_flag, flags),
              finished && failed_flag && !flags[7]);

        // Record at the full rate
        record_at_full_rate(FULL_RATE_UNITS, opened, allocated, marked, unerased, first_unit);
        check($sformatf("%s: open after the failed loads answered with open_media_full (answered %0d, opened %0d, %0d units allocated, %0d on a marked pair%s)",
                        what, open_answered, opened, allocated, marked, first_unit),
              open_answered && !opened && allocated == 0);

        // Erase in bulk with no index loaded
        erases_before = erase_submissions;
        command_within(8'd2, 6000000, finished, failed_flag);
        read_register(16'h042C, flags);
        check($sformatf("%s: COMMAND 2 after the failed loads fails with no ERASE (finished %0d, failed %0d, %0d erases, flags %08h)",
                        what, finished, failed_flag, erase_submissions - erases_before, flags),
              finished && failed_flag && erase_submissions == erases_before && !flags[7]);
        check($sformatf("%s: no journal page written before the format (%0d PROGRAMs of the journal pairs, pages%s)", what,
                        journal_programs(mark), journal_pages_from(mark)),
              journal_programs(mark) == 0);

        // Format and record again
        command_within(8'd1, 4000000, finished, failed_flag);
        read_register(16'h0430, bad_pairs);
        check($sformatf("%s: format ends done and marks the %0d factory-marked pairs bad (finished %0d, failed %0d, BAD_PAIRS %0d)",
                        what, MARKED_DIES, finished, failed_flag, bad_pairs),
              finished && !failed_flag && bad_pairs == MARKED_DIES);
        record_at_full_rate(FULL_RATE_UNITS, opened, allocated, marked, unerased, first_unit);
        check($sformatf("%s: recording of %0d units after the format avoids the marked pairs (opened %0d, %0d allocated, %0d on a marked pair, %0d on a page not erased%s)",
                        what, FULL_RATE_UNITS, opened, allocated, marked, unerased, first_unit),
              opened && allocated == FULL_RATE_UNITS && marked == 0 && unerased == 0);

        check($sformatf("%s: no PROGRAM or ERASE of a factory-marked pair in the whole sequence (%0d%s)", what,
                        marked_touches, first_marked_touch),
              marked_touches == 0);
    endtask

    // Read JOURNAL_SEQUENCE until it passes a value, bounded
    task automatic wait_sequence(input logic [31:0] after, input int limit, output logic [31:0] value);
        int waited = 0;
        do begin
            repeat (100) @(posedge clk);
            waited += 100;
            read_register(16'h0424, value);
        end while (value <= after && waited < limit);
        repeat (100) @(posedge clk);
    endtask

    // Name a fault for the check lines
    function automatic string fault_name(input int kind, input bit uncorrectable);
        case (kind)
            FAULT_CUT: return uncorrectable ? "cut codeword with an uncorrectable header" : "cut codeword";
            FAULT_ABORTED: return "READ ended ABORTED with no codeword";
            FAULT_REJECTED: return "READ rejected";
            default: return "no fault";
        endcase
    endfunction

    // Load whose search read of the first erased page fails once, then a recording, a core reset and a load
    task automatic search_read_fault(input int newest, input int die, input int codeword, input int kind,
                                     input bit uncorrectable);
        string       what, first_unit;
        bit          finished, failed_flag, opened;
        int          recordings, mark, allocated, marked, unerased;
        logic [31:0] flags, sequence_loaded, sequence_closed, next_closed, counts_closed;
        logic [31:0] sequence_reloaded, next_reloaded, counts_reloaded;
        what = $sformatf("pages 0 to %0d, %s on codeword %0d of page %0d of die %0d", newest,
                         fault_name(kind, uncorrectable), codeword, newest + 1, die);
        recordings = newest + 1 < SEARCH_RECORDINGS ? newest + 1 : SEARCH_RECORDINGS;
        $display("load of %s", what);

        // Place the pages and the units of the recordings that the newest page lists
        fit_blank_media;
        for (int page = 0; page <= newest; page++)
            place_page($sformatf("search_%0d", page), page);
        for (int number = 0; number < recordings; number++)
            for (int unit_die = 0; unit_die < 16; unit_die++)
                place_unit(unit_die, `FIRST_DATA_BLOCK_PAIR, number, WRITTEN);
        core_reset;

        // Load with the fault armed
        fault_kind          = kind;
        fault_die           = die;
        fault_page          = newest + 1;
        fault_codeword      = codeword;
        fault_uncorrectable = uncorrectable;
        mark = program_log.size();
        command_within(8'd3, 4000000, finished, failed_flag);
        read_register(16'h042C, flags);
        read_register(16'h0424, sequence_loaded);
        check($sformatf("%s: load ends done with INDEX_FLAGS bit 4 clear (faults served %0d, finished %0d, failed %0d, flags %08h)",
                        what, faults_served, finished, failed_flag, flags),
              faults_served == 1 && finished && !failed_flag && !flags[4]);
        check($sformatf("%s: load writes its page at page %0d on both dies (journal pages%s, JOURNAL_SEQUENCE %0d)",
                        what, newest + 1, journal_pages_from(mark), sequence_loaded),
              journal_page_at(mark, 0, newest + 1));

        // Record and close by host
        record_at_full_rate(3, opened, allocated, marked, unerased, first_unit);
        wait_sequence(sequence_loaded, 400000, sequence_closed);
        read_register(16'h0404, next_closed);
        read_register(16'h0420, counts_closed);
        check($sformatf("%s: recording of 3 units and its close journal (opened %0d, %0d allocated, JOURNAL_SEQUENCE %0d after %0d, %0d recordings, NEXT_RECORDING %0d)",
                        what, opened, allocated, sequence_closed, sequence_loaded, counts_closed[6:0], next_closed),
              opened && allocated == 3 && sequence_closed > sequence_loaded && counts_closed[6:0] == recordings + 1);

        // Load after a core reset
        core_reset;
        mark = program_log.size();
        command_within(8'd3, 4000000, finished, failed_flag);
        read_register(16'h0424, sequence_reloaded);
        read_register(16'h0404, next_reloaded);
        read_register(16'h0420, counts_reloaded);
        check($sformatf("%s: load after a core reset finds the close journal (finished %0d, failed %0d, JOURNAL_SEQUENCE %0d after %0d, %0d recordings for %0d, NEXT_RECORDING %0d for %0d, journal pages%s)",
                        what, finished, failed_flag, sequence_reloaded, sequence_closed, counts_reloaded[6:0],
                        counts_closed[6:0], next_reloaded, next_closed, journal_pages_from(mark)),
              finished && !failed_flag && sequence_reloaded >= sequence_closed &&
              counts_reloaded[6:0] == counts_closed[6:0] && next_reloaded == next_closed);
        check($sformatf("%s: no PROGRAM below a programmed page of its block (%0d%s)", what, below_programs,
                        first_below_program),
              below_programs == 0);
    endtask

    initial begin
        $display("recording index on per-block flash state");
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("no +vectors= directory given");
            $display("0 passed, 1 failed");
            $finish;
        end
        // Fit the marked media while the index is still in its power-up reset
        if (!JOURNAL_SEARCH)
            fit_marked_media;
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (1200) @(posedge clk);

        // Run the journal search cases alone, because they need more than four pages to a journal pair
        if (JOURNAL_SEARCH) begin
            $display("search read faults on the first erased journal page");
            search_read_fault(0, 0, 0, FAULT_CUT, 1);
            search_read_fault(0, 13, 32, FAULT_CUT, 1);
            search_read_fault(4, 13, 0, FAULT_CUT, 0);
            search_read_fault(4, 0, 32, FAULT_CUT, 1);
            search_read_fault(0, 0, 32, FAULT_CUT, 0);
            search_read_fault(2, 0, 0, FAULT_ABORTED, 0);
            search_read_fault(5, 13, 32, FAULT_REJECTED, 0);
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end

        $display("failed loads of new media with factory marks");
        marked_media_after_failed_load;

        $display("bulk erase after a failed load of new media");
        bulk_erase_after_failed_load("bulk erase after a failed load");
        $display("bulk erase from a first-release page without factory marks");
        bulk_erase_from_first_release("bulk erase from a first-release page");

        for (int variant = 0; variant < 2; variant++) begin
            $display("recording after a cut one with an aborted unit in the next pair of die %0d",
                     variant == 0 ? 2 : 13);
            recording_after_cut(variant == 0 ? 2 : 13);
        end

        for (int variant = 0; variant < 4; variant++) begin
            $display("load after a format whose erase of journal pair 0 failed on die %0d, with pages 0 to %0d",
                     variant[0] ? 13 : 0, variant[1] ? 3 : 2);
            load_after_failed_journal_erase(variant[0] ? 13 : 0, variant[1] ? 4 : 3);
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
