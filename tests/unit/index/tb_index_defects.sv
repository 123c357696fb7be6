// Recording index bad pairs without a loaded index
`timescale 1ns / 1ps
`default_nettype none
`include "robin_defs.vh"

module tb_index_defects #(
    parameter JOURNAL_PAGES = 512
);

    `include "index_bench.svh"

    localparam [31:0] MEDIA = 32'h00D1E5E5;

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
    // It keeps the journal pages and the programmed marks of data pages, answers CHECK_MARKER with status bit 0
    // on a factory-marked pair, and fails every PROGRAM on a failing pair, which leaves the page erased. A
    // PROGRAM of a page that is already programmed fails too and is counted.
    logic [31:0] store [longint];
    bit          programmed [int];
    bit          factory [int];
    bit          failing [int];
    int          erased [int];
    int          erases = 0, factory_erases = 0, data_reads = 0, overwrites = 0;

    function automatic int page_key(input int die, input int pair, input int page);
        return (die << 20) | (pair << 9) | page;
    endfunction

    function automatic int pair_key(input int die, input int pair);
        return (die << 12) | pair;
    endfunction

    function automatic longint word_key(input int key, input int word);
        return (longint'(key) << 13) | longint'(word);
    endfunction

    logic [63:0] pending [$];
    bit          pending_failing [$];

    always @(posedge clk)
        if (sub_valid && sub_ready) begin
            int die, pair, key;
            bit fails = 0;
            die  = sub_data[`SUB_DIE];
            pair = sub_data[`SUB_BLOCK_PAIR];
            key  = page_key(die, pair, sub_data[`SUB_PAGE]);
            case (sub_data[`SUB_OP])
                3'd1: begin
                    fails = programmed.exists(key) || failing.exists(pair_key(die, pair));
                    if (programmed.exists(key))
                        overwrites++;
                    if (!fails) begin
                        for (int w = 0; w < 8192; w++)
                            store[word_key(key, w)] = slot_memory[sub_data[`SUB_SLOT]][w];
                        programmed[key] = 1;
                    end
                end
                3'd4: begin
                    erases++;
                    erased[pair_key(die, pair)] = erased.exists(pair_key(die, pair)) ? erased[pair_key(die, pair)] + 1 : 1;
                    if (factory.exists(pair_key(die, pair)))
                        factory_erases++;
                    for (int p = 0; p < 512; p++)
                        programmed.delete(page_key(die, pair, p));
                end
                3'd3: if (pair >= `FIRST_DATA_BLOCK_PAIR) data_reads++;
                default: ;
            endcase
            pending.push_back(sub_data);
            pending_failing.push_back(fails);
        end

    initial forever begin
        @(posedge clk);
        if (pending.size() != 0) begin
            logic [63:0] sub;
            bit          fails, written;
            int          key;
            sub   = pending.pop_front();
            fails = pending_failing.pop_front();
            key = page_key(sub[`SUB_DIE], sub[`SUB_BLOCK_PAIR], sub[`SUB_PAGE]);
            written = programmed.exists(key);
            repeat (2) @(posedge clk);
            if (sub[`SUB_OP] == 3'd3)
                for (int c = sub[`SUB_CW_FIRST]; c < sub[`SUB_CW_FIRST] + sub[`SUB_CW_COUNT]; c++) begin
                    @(posedge clk);
                    rd_valid  <= 1;
                    rd_header <= 1;
                    rd_data   <= {2'd2, sub[`SUB_DIE], sub[`SUB_TAG], c[5:0], 1'b0, !written, 13'd0};
                    for (int w = 0; w < 128; w++) begin
                        @(posedge clk);
                        rd_header <= 0;
                        rd_last   <= w == 127;
                        rd_data   <= written && store.exists(word_key(key, c * 128 + w)) ?
                                     store[word_key(key, c * 128 + w)] : written ? 32'h0 : 32'hFFFFFFFF;
                    end
                    @(posedge clk);
                    rd_valid <= 0;
                    rd_last  <= 0;
                end
            @(posedge clk);
            cpl_valid <= 1;
            cpl_data  <= {sub[`SUB_DIE], sub[`SUB_TAG], fails ? `CPL_FAIL : `CPL_OK,
                          sub[`SUB_OP] == 3'd7 && factory.exists(pair_key(sub[`SUB_DIE], sub[`SUB_BLOCK_PAIR])) ?
                          8'hE1 : 8'hE0, 12'd0};
            @(posedge clk);
            while (!cpl_ready) @(posedge clk);
            cpl_valid <= 0;
        end
    end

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

    task automatic open_recording(output bit opened);
        int waited = 0;
        @(posedge clk);
        open_valid <= 1;
        open_time  <= 48'h000000010000;
        @(posedge clk);
        while (!open_ready && waited < 5000) begin
            @(posedge clk);
            waited++;
        end
        open_valid <= 0;
        opened = open_ready && !open_media_full;
        repeat (5) @(posedge clk);
    endtask

    task automatic close_recording(input int frames);
        int waited = 0;
        @(posedge clk);
        close_valid  <= 1;
        close_reason <= 2'd0;
        close_time   <= 48'h000000020000;
        close_frames <= frames;
        @(posedge clk);
        while (!close_ready && waited < 5000) begin
            @(posedge clk);
            waited++;
        end
        close_valid <= 0;
    endtask

    typedef struct {
        int unit;
        int die;
        int pair;
        int page;
    } placed_t;

    task automatic allocate(output placed_t placed);
        int waited = 0;
        @(posedge clk);
        alloc_valid <= 1;
        @(posedge clk);
        while (!alloc_ready && waited < 100000) begin
            @(posedge clk);
            waited++;
        end
        alloc_valid <= 0;
        placed.unit = alloc_ready && !alloc_media_full ? alloc_unit : -1;
        placed.die  = alloc_die;
        placed.pair = alloc_block_pair;
        placed.page = alloc_page;
    endtask

    task automatic report(input int unit, input [2:0] status);
        @(posedge clk);
        unit_done_valid  <= 1;
        unit_done_unit   <= unit;
        unit_done_status <= status;
        @(posedge clk);
        unit_done_valid <= 0;
        repeat (40) @(posedge clk);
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

    task automatic core_reset;
        rst = 1;
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (1200) @(posedge clk);
    endtask

    task automatic fit_blank_media;
        store.delete();
        programmed.delete();
        failing.delete();
    endtask

    // Newest journal page on die 0 of pair 0
    function automatic int newest_page;
        int newest = -1;
        for (int p = 0; p < JOURNAL_PAGES; p++)
            if (programmed.exists(page_key(0, 0, p)))
                newest = p;
        return newest;
    endfunction

    // Bad-block table bit of a pair in a journal page, codeword 8 on
    function automatic bit page_marks(input int page, input int die, input int pair);
        logic [31:0] word = store[word_key(page_key(0, 0, page), 1032 + die * 64 + pair / 32)];
        return word[31 - pair % 32];
    endfunction

    // Erase of every good data pair but the named ones, each exactly once
    function automatic int erase_errors(input int skipped_die, input int skipped_pair);
        int errors = 0;
        for (int die = 0; die < 16; die++)
            for (int pair = `FIRST_DATA_BLOCK_PAIR; pair < 2048; pair++) begin
                bit skip = factory.exists(pair_key(die, pair)) || die == skipped_die && pair == skipped_pair;
                int count = erased.exists(pair_key(die, pair)) ? erased[pair_key(die, pair)] : 0;
                if (skip ? count != 0 : count != 1)
                    errors++;
            end
        return errors;
    endfunction

    placed_t     placed;
    placed_t     cut_units [$];
    bit          finished, failed_flag, opened;
    logic [31:0] value;
    int          page, grown_die, grown_pair, erases_before, reads_before, hits, failures;
    logic [31:0] generation_word;

    initial begin
        factory[pair_key(11, 4)] = 1;
        factory[pair_key(8, 5)]  = 1;
        factory[pair_key(7, 6)]  = 1;
        factory[pair_key(14, 4)] = 1;
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (1200) @(posedge clk);

        // Format with four factory-marked pairs, then a recording with a failed unit and its close journal
        $display("format and a recording with a grown defect");
        write_media_number(MEDIA);
        command_within(8'd1, 2000000, finished, failed_flag);
        read_register(16'h0430, value);
        check($sformatf("format finds the four factory-marked pairs (finished %0d, failed %0d, BAD_PAIRS %0d)",
                        finished, failed_flag, value),
              finished && !failed_flag && value == 4);
        open_recording(opened);
        for (int i = 0; i < 32; i++) begin
            allocate(placed);
            if (placed.unit == 2) begin
                grown_die  = placed.die;
                grown_pair = placed.pair;
            end
            if (placed.unit >= 0)
                programmed[page_key(placed.die, placed.pair, placed.page)] = 1;
        end
        report(2, `CPL_FAIL);
        close_recording(512);
        repeat (200000) @(posedge clk);
        page = newest_page();
        read_register(16'h0420, value);
        check($sformatf("close journal page %0d holds the grown defect of die %0d pair %0d (COUNTS %08h, word 1 %08h)",
                        page, grown_die, grown_pair, value, store[word_key(page_key(0, 0, page), 1)]),
              page == 1 && value[15:8] == 1 && grown_die == 2 && grown_pair == `FIRST_DATA_BLOCK_PAIR);

        // Bulk erase straight after a core reset
        $display("bulk erase after a core reset");
        core_reset;
        erased.delete();
        factory_erases = 0;
        command_within(8'd2, 4000000, finished, failed_flag);
        check($sformatf("bulk erase after a reset finishes (finished %0d, failed %0d)", finished, failed_flag),
              finished && !failed_flag);
        check($sformatf("bulk erase after a reset erases no factory-marked pair (%0d erased)", factory_erases),
              factory_erases == 0);
        check($sformatf("bulk erase after a reset keeps the grown defect's pair unerased (%0d erases)",
                        erased.exists(pair_key(2, 4)) ? erased[pair_key(2, 4)] : 0),
              !erased.exists(pair_key(2, 4)));
        check($sformatf("bulk erase after a reset erases every other good data pair once (%0d pairs wrong)",
                        erase_errors(2, 4)),
              erase_errors(2, 4) == 0);
        page = newest_page();
        check($sformatf("bulk erase page %0d marks the factory pairs and the folded grown defect bad", page),
              page == 2 && page_marks(page, 11, 4) && page_marks(page, 8, 5) && page_marks(page, 7, 6) &&
              page_marks(page, 14, 4) && page_marks(page, 2, 4) && !page_marks(page, 3, 4));

        // Bulk erase after a load refused for cause 10, on a page whose generation is raised to FFFFh
        $display("bulk erase after a load refused for its generation");
        for (int die = 0; die <= 13; die += 13) begin
            generation_word = store[word_key(page_key(die, 0, page), 4)];
            store[word_key(page_key(die, 0, page), 4)] = {generation_word[31:16], 16'hFFFF};
        end
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("load of generation FFFFh fails (finished %0d, failed %0d)", finished, failed_flag),
              finished && failed_flag);
        erased.delete();
        factory_erases = 0;
        command_within(8'd2, 4000000, finished, failed_flag);
        check($sformatf("bulk erase after the refused load finishes (finished %0d, failed %0d)", finished, failed_flag),
              finished && !failed_flag);
        check($sformatf("bulk erase after the refused load erases no factory-marked or grown pair (%0d factory, %0d pairs wrong)",
                        factory_erases, erase_errors(2, 4)),
              factory_erases == 0 && erase_errors(2, 4) == 0);

        // Bulk erase of media without a journal page, after a core reset
        $display("bulk erase with no journal page");
        fit_blank_media;
        core_reset;
        erases_before = erases;
        command_within(8'd2, 4000000, finished, failed_flag);
        read_register(16'h042C, value);
        check($sformatf("bulk erase with no index and no journal page fails with no erase (finished %0d, failed %0d, %0d erases, flags %08h)",
                        finished, failed_flag, erases - erases_before, value),
              finished && failed_flag && erases == erases_before && !value[7] && !value[5]);

        // Recording cut by a core reset after a program failed on die 5, which moved to its next pair
        $display("load after a cut recording with a failed program");
        fit_blank_media;
        core_reset;
        write_media_number(MEDIA);
        command_within(8'd1, 2000000, finished, failed_flag);
        failing[pair_key(5, 4)] = 1;
        open_recording(opened);
        cut_units.delete();
        for (int i = 0; i < 48; i++) begin
            allocate(placed);
            cut_units.push_back(placed);
        end
        report(37, `CPL_FAIL);
        for (int i = 0; i < 48; i++) begin
            allocate(placed);
            cut_units.push_back(placed);
        end
        hits = 0;
        foreach (cut_units[i])
            if (cut_units[i].unit >= 0 && cut_units[i].unit != 37) begin
                programmed[page_key(cut_units[i].die, cut_units[i].pair, cut_units[i].page)] = 1;
                hits += cut_units[i].die == 5 && cut_units[i].pair == 5;
            end
        check($sformatf("die 5 moved to pair 5 after the failure (%0d units there)", hits), hits == 3);
        core_reset;
        reads_before = data_reads;
        command_within(8'd3, 4000000, finished, failed_flag);
        read_register(16'h0400, value);
        $display("  load after the cut: NEXT_UNIT %0d, %0d data reads", value, data_reads - reads_before);
        check($sformatf("load after the cut succeeds (finished %0d, failed %0d)", finished, failed_flag),
              finished && !failed_flag);

        // Record with the stand-in's outcomes, failing every unit of the failing pair
        open_recording(opened);
        hits = 0;
        failures = 0;
        for (int i = 0; i < 160; i++) begin
            allocate(placed);
            if (placed.unit < 0)
                continue;
            if (programmed.exists(page_key(placed.die, placed.pair, placed.page))) begin
                hits++;
                $display("  unit %0d placed on programmed page: die %0d pair %0d page %0d", placed.unit, placed.die,
                         placed.pair, placed.page);
            end
            if (failing.exists(pair_key(placed.die, placed.pair))) begin
                failures++;
                report(placed.unit, `CPL_FAIL);
            end else begin
                programmed[page_key(placed.die, placed.pair, placed.page)] = 1;
            end
        end
        check($sformatf("next recording places no unit on a programmed page (%0d placed there, %0d on the failing pair)",
                        hits, failures),
              opened && hits == 0);
        close_recording(160 * 16);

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
