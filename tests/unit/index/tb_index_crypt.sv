// Recording index under encryption
`timescale 1ns / 1ps
`default_nettype none
`include "robin_defs.vh"

module tb_index_crypt #(
    parameter JOURNAL_PAGES = 512
);

    `include "index_bench.svh"

    // Values shared with make_vectors.py
    localparam [31:0] MEDIA_FIRST = 32'h12345678;
    localparam [31:0] MEDIA_LATER = 32'h00009009;
    localparam [31:0] MEDIA_OLD   = 32'h0A0A0A0A;
    localparam [31:0] MEDIA_NEW   = 32'h0B0B0B0B;
    localparam [31:0] MEDIA_MID   = 32'h00007777;
    localparam [31:0] CHECK_FIRST = 32'h89ABCDEF;
    localparam [31:0] CHECK_LATE  = 32'h76543210;
    localparam [31:0] CHECK_HELD  = 32'h0C0FFEE0;
    localparam [31:0] CHECK_OTHER = 32'h5A5A5A5A;
    localparam [47:0] OPEN_A = 48'h000000010000, CLOSE_A = 48'h000000020000;
    localparam [47:0] OPEN_B = 48'h000000030000, CLOSE_B = 48'h000000040000;
    localparam [47:0] OPEN_C = 48'h000000050000, CLOSE_C = 48'h000000060000;

    // Media numbers of two of the five pages placed for a restart, and one that no page holds
    localparam [31:0] MEDIA_OLDER  = 32'h927A5E6F;
    localparam [31:0] MEDIA_NEWEST = 32'h0BE48D23;
    localparam [31:0] MEDIA_UNSEEN = 32'h13572468;
    localparam int    NUMBERED_PAGES = 5;

    localparam [3:0] CAUSE_NO_KEY     = 4'd7;
    localparam [3:0] CAUSE_CLEAR      = 4'd8;
    localparam [3:0] CAUSE_GENERATION = 4'd10;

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
    // It keeps every programmed page, reads a page marked unreadable as uncorrectable in every codeword, and
    // fails every PROGRAM of a journal pair on a die marked failing, which then leaves the page erased. A
    // PROGRAM of a page that is already programmed fails too.
    logic [31:0] store [longint];
    bit          programmed [int];
    bit          unreadable [int];
    bit          fail_die0 = 0, fail_die13 = 0;
    bit          reads_held = 0;
    int          programs = 0, erases = 0, markers = 0, data_reads = 0, journal_reads = 0;
    int          program_done [int];

    typedef struct {
        logic [63:0] sub;
        bit          failing;
    } operation_t;

    operation_t pending [$];

    function automatic int page_key(input int die, input int pair, input int page);
        return (die << 20) | (pair << 9) | page;
    endfunction

    function automatic longint word_key(input int key, input int word);
        return (longint'(key) << 13) | longint'(word);
    endfunction

    always @(posedge clk)
        if (sub_valid && sub_ready) begin
            operation_t operation;
            int         key;
            operation.sub     = sub_data;
            operation.failing = 0;
            key = page_key(sub_data[`SUB_DIE], sub_data[`SUB_BLOCK_PAIR], sub_data[`SUB_PAGE]);
            case (sub_data[`SUB_OP])
                3'd1: begin
                    programs++;
                    operation.failing = programmed.exists(key) || sub_data[`SUB_BLOCK_PAIR] < 2 &&
                                        (sub_data[`SUB_DIE] == 4'd0 && fail_die0 || sub_data[`SUB_DIE] == 4'd13 && fail_die13);

                    // Copy the page out of its slot when its PROGRAM is submitted
                    if (!operation.failing) begin
                        for (int w = 0; w < 8192; w++)
                            store[word_key(key, w)] = slot_memory[sub_data[`SUB_SLOT]][w];
                        programmed[key] = 1;
                        unreadable.delete(key);
                    end
                end
                3'd4: begin
                    erases++;
                    for (int p = 0; p < 512; p++) begin
                        programmed.delete(page_key(sub_data[`SUB_DIE], sub_data[`SUB_BLOCK_PAIR], p));
                        unreadable.delete(page_key(sub_data[`SUB_DIE], sub_data[`SUB_BLOCK_PAIR], p));
                    end
                end
                3'd3: if (sub_data[`SUB_BLOCK_PAIR] >= `FIRST_DATA_BLOCK_PAIR) data_reads++; else journal_reads++;
                3'd7: markers++;
                default: ;
            endcase
            pending.push_back(operation);
        end

    initial forever begin
        @(posedge clk);
        if (pending.size() != 0) begin
            operation_t operation;
            logic [63:0] sub;
            int          key;
            bit          written, bad;
            operation = pending.pop_front();
            sub = operation.sub;

            // Drop a READ while reads are held, as the tag engine issues none under pf_quiesce
            if (reads_held && sub[`SUB_OP] == 3'd3)
                continue;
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
                        rd_data   <= written ? store[word_key(key, c * 128 + w)] ^ (bad ? 32'h00010001 : 32'd0)
                                             : 32'hFFFFFFFF;
                    end
                    @(posedge clk);
                    rd_valid <= 0;
                    rd_last  <= 0;
                end
            @(posedge clk);
            cpl_valid <= 1;
            cpl_data  <= {sub[`SUB_DIE], sub[`SUB_TAG], operation.failing ? `CPL_FAIL : `CPL_OK, 8'hE0, 12'd0};
            @(posedge clk);
            while (!cpl_ready) @(posedge clk);
            cpl_valid <= 0;
            if (sub[`SUB_OP] == 3'd1 && !operation.failing)
                program_done[key] = cycle;
        end
    end

    // Refusals reported to xts_engine
    typedef struct {
        int       cycle;
        bit [3:0] cause;
    } refusal_t;

    refusal_t refusals [$];

    always @(posedge clk)
        if (!rst && index_refusal_valid)
            refusals.push_back('{cycle, index_refusal_cause});

    function automatic string causes_since(input int mark);
        string text = "";
        for (int i = mark; i < refusals.size(); i++)
            text = {text, $sformatf(" %0d", refusals[i].cause)};
        return refusals.size() == mark ? " none" : text;
    endfunction

    function automatic bit one_refusal(input int mark, input bit [3:0] cause);
        return refusals.size() == mark + 1 && refusals[mark].cause == cause;
    endfunction

    // Media the stand-in holds
    string       vectors;
    logic [31:0] page_words [0:8191];
    logic [31:0] expected_page [0:8191];

    task automatic fit_blank_media;
        store.delete();
        programmed.delete();
        unreadable.delete();
        program_done.delete();
    endtask

    task automatic place_page(input string name, input int page);
        foreach (page_words[w])
            page_words[w] = 32'hx;
        $readmemh({vectors, "/crypt_", name, ".hex"}, page_words);
        foreach (page_words[w])
            if (page_words[w] === 32'hx) begin
                $display("  cannot read crypt_%s.hex", name);
                failed++;
                return;
            end
        for (int die = 0; die <= 13; die += 13) begin
            for (int w = 0; w < 8192; w++)
                store[word_key(page_key(die, 0, page), w)] = page_words[w];
            programmed[page_key(die, 0, page)] = 1;
        end
    endtask

    // Compare a copy with the model's page, word for word
    function automatic int page_mismatches(input int die, input int page, output int first_word);
        int key = page_key(die, 0, page);
        int count = 0;
        first_word = -1;
        for (int w = 0; w < 8192; w++)
            if (!programmed.exists(key) || expected_page[w] === 32'hx || store[word_key(key, w)] !== expected_page[w]) begin
                if (first_word < 0)
                    first_word = w;
                count++;
            end
        return count;
    endfunction

    task automatic check_page(input string what, input string name, input int page);
        int mismatches [2];
        int first [2];
        foreach (expected_page[w])
            expected_page[w] = 32'hx;
        $readmemh({vectors, "/crypt_", name, ".hex"}, expected_page);
        mismatches[0] = page_mismatches(0, page, first[0]);
        mismatches[1] = page_mismatches(13, page, first[1]);
        check($sformatf("%s: page %0d equals the model's page on both copies (%0d and %0d words differ, first at %0d and %0d, die 0 word %0d %08h, expected %08h)",
                        what, page, mismatches[0], mismatches[1], first[0], first[1], first[0] < 0 ? 0 : first[0],
                        page_word(0, page, first[0] < 0 ? 0 : first[0]), expected_page[first[0] < 0 ? 0 : first[0]]),
              mismatches[0] == 0 && mismatches[1] == 0);
    endtask

    // Header fields of a copy
    function automatic logic [31:0] page_word(input int die, input int page, input int word);
        int key = page_key(die, 0, page);
        return programmed.exists(key) ? store[word_key(key, word)] : 32'hx;
    endfunction

    function automatic logic [15:0] page_generation(input int die, input int page);
        logic [31:0] word = page_word(die, page, 4);
        return word[15:0];
    endfunction

    function automatic bit page_marked(input int die, input int page);
        logic [31:0] word = page_word(die, page, 5);
        return word[24];
    endfunction

    function automatic logic [31:0] page_media(input int die, input int page);
        logic [31:0] high = page_word(die, page, 5);
        logic [31:0] low  = page_word(die, page, 6);
        return {high[23:0], low[31:24]};
    endfunction

    function automatic string header(input int die, input int page);
        return $sformatf("die %0d page %0d: magic %08h sequence %0d generation %04h mark %0d media %08h", die, page,
                         page_word(die, page, 0), page_word(die, page, 1), page_generation(die, page),
                         page_marked(die, page), page_media(die, page));
    endfunction

    function automatic bit header_is(input int die, input int page, input logic [15:0] generation_value,
                                     input bit marked, input logic [31:0] media);
        logic [31:0] reserved_high = page_word(die, page, 6);
        return page_word(die, page, 0) === 32'h52534A32 && page_generation(die, page) === generation_value &&
               page_marked(die, page) === marked && page_media(die, page) === media &&
               reserved_high[23:0] === 24'd0 && page_word(die, page, 7) === 32'd0;
    endfunction

    // Newest page that the stand-in holds on a die, -1 for none
    function automatic int newest_page(input int die);
        int newest = -1;
        for (int p = 0; p < JOURNAL_PAGES; p++)
            if (programmed.exists(page_key(die, 0, p)))
                newest = p;
        return newest;
    endfunction

    // Host side tasks, bounded so that a hung index fails a check instead of the run
    int finish_cycle;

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
        finish_cycle = cycle;
        finished     = command_finish;
        failed_flag  = command_finish && command_failed;
        repeat (20) @(posedge clk);
    endtask

    // Ask for an open, and note whether recording_busy rose in the cycle of the request
    task automatic open_within(input [47:0] time_value, input int limit, output bit answered, output bit opened,
                               output int number, output bit busy_at_request);
        int waited = 0;
        @(posedge clk);
        open_valid <= 1;
        open_time  <= time_value;
        @(negedge clk);
        busy_at_request = recording_busy;
        @(posedge clk);
        while (!open_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        open_valid <= 0;
        answered = open_ready;
        opened   = open_ready && !open_media_full;
        number   = open_number;
        repeat (5) @(posedge clk);
    endtask

    task automatic close_within(input [1:0] reason, input [47:0] time_value, input int frames, input int limit,
                                output bit answered);
        int waited = 0;
        @(posedge clk);
        close_valid  <= 1;
        close_reason <= reason;
        close_time   <= time_value;
        close_frames <= frames;
        @(posedge clk);
        while (!close_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        close_valid <= 0;
        answered = close_ready;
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

    task automatic write_register(input [15:0] address, input [31:0] value);
        int waited = 0;
        @(posedge clk);
        reg_valid <= 1;
        reg_write <= 1;
        reg_addr  <= address;
        reg_wdata <= value;
        @(posedge clk);
        reg_valid <= 0;
        reg_write <= 0;
        while (!reg_ack && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
    endtask

    typedef struct {
        bit          found;
        int          first;
        int          last;
        bit          encrypted;
        logic [31:0] check_value;
    } answer_t;

    task automatic lookup(input [15:0] number, output answer_t answer);
        int waited = 0;
        @(posedge clk);
        rec_query_valid  <= 1;
        rec_query_number <= number;
        @(posedge clk);
        while (!rec_answer_valid && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        rec_query_valid    <= 0;
        answer.found       = rec_answer_valid && rec_found;
        answer.first       = rec_first_unit;
        answer.last        = rec_last_unit;
        answer.encrypted   = rec_encrypted;
        answer.check_value = rec_check_value;
    endtask

    // Raise journal_request and wait for journal_done, giving the cycles waited or -1
    task automatic power_journal_within(input int limit, output int waited);
        waited = 0;
        @(posedge clk);
        journal_request <= 1;
        while (!journal_done && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!journal_done)
            waited = -1;
    endtask

    // Reset the core domain, which also clears the key state of xts_engine but not the required bit
    task automatic core_reset;
        rst = 1;
        encrypt_on  = 0;
        key_valid   = 0;
        check_value = 0;
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (400) @(posedge clk);
    endtask

    task automatic set_keys(input bit on, input bit valid, input [31:0] value);
        @(posedge clk);
        encrypt_on  <= on;
        key_valid   <= valid;
        check_value <= value;
        @(posedge clk);
    endtask

    task automatic wait_sequence(input logic [31:0] sequence_number, input int limit);
        logic [31:0] value;
        int waited = 0;
        do begin
            repeat (100) @(posedge clk);
            waited += 100;
            read_register(16'h0424, value);
        end while (value < sequence_number && waited < limit);
        repeat (100) @(posedge clk);
    endtask

    // Ask for an open that must be refused, and check the cause, the answer and that no number is taken
    task automatic refused_open(input string what, input [3:0] cause);
        logic [31:0] next_before, next_after, flags;
        bit          answered, opened, busy;
        int          number, mark;
        read_register(16'h0404, next_before);
        mark = refusals.size();
        open_within(OPEN_C, 5000, answered, opened, number, busy);
        read_register(16'h0404, next_after);
        read_register(16'h042C, flags);
        check($sformatf("%s: open refused with cause %0d on index_refusal (answered %0d, taken %0d, causes%s)", what,
                        cause, answered, opened, causes_since(mark)),
              answered && !opened && one_refusal(mark, cause));
        check($sformatf("%s: refused open takes no number and opens nothing (NEXT_RECORDING %0d, was %0d, flags %08h)",
                        what, next_after, next_before, flags),
              next_after == next_before && !flags[6]);
    endtask

    // Run a command that must be refused with cause 10 after its journal reads
    task automatic refused_command(input string what, input [7:0] code);
        bit finished, failed_flag;
        int mark, programs_before, erases_before, markers_before;
        mark = refusals.size();
        programs_before = programs;
        erases_before = erases;
        markers_before = markers;
        command_within(code, 4000000, finished, failed_flag);
        check($sformatf("%s: COMMAND %0d finishes with the failed bit (finished %0d, failed %0d)", what, code,
                        finished, failed_flag),
              finished && failed_flag);
        check($sformatf("%s: cause 10 on index_refusal (causes%s)", what, causes_since(mark)),
              one_refusal(mark, CAUSE_GENERATION));
        check($sformatf("%s: no erase or program submitted (%0d erases, %0d programs, %0d CHECK_MARKER)", what,
                        erases - erases_before, programs - programs_before, markers - markers_before),
              erases == erases_before && programs == programs_before);
    endtask

    // Run a format or bulk erase that must restart at generation 0, and compare its page with the model's if named
    // A restart that stores media number 0 must leave every encrypted open refused with cause 10, so ask for one
    // with a valid key and leave the key state off again.
    task automatic restart_command(input string what, input [7:0] code, input [31:0] media, input string name);
        bit          finished, failed_flag;
        int          mark, programs_before, expected;
        logic [31:0] sequence_before;
        mark = refusals.size();
        programs_before = programs;
        expected = code == 8'd1 ? 0 : newest_page(0) + 1;
        sequence_before = code == 8'd1 ? 32'd0 : page_word(0, newest_page(0), 1);
        command_within(code, 4000000, finished, failed_flag);
        check($sformatf("%s: COMMAND %0d finishes without the failed bit (finished %0d, failed %0d)", what, code,
                        finished, failed_flag),
              finished && !failed_flag);
        check($sformatf("%s: no cause on index_refusal (causes%s)", what, causes_since(mark)), refusals.size() == mark);
        check($sformatf("%s: index holds generation 0 and media number %08h (held %0d, generation %04h, media %08h)",
                        what, media, generation_held, generation, media_number),
              generation_held === 1'b1 && generation === 16'd0 && media_number === media);
        check($sformatf("%s: page %0d on both copies carries magic RSJ2, generation 0 and media number %08h, with a sequence number above %0d (newest pages %0d and %0d, %0d programs, %s, %s)",
                        what, expected, media, sequence_before, newest_page(0), newest_page(13),
                        programs - programs_before, header(0, expected), header(13, expected)),
              newest_page(0) == expected && newest_page(13) == expected && programs - programs_before == 2 &&
              header_is(0, expected, 16'd0, 0, media) && header_is(13, expected, 16'd0, 0, media) &&
              page_word(0, expected, 1) > sequence_before && page_word(13, expected, 1) > sequence_before);
        if (name != "")
            check_page(what, name, expected);
        if (media == 32'd0) begin
            set_keys(1, 1, CHECK_OTHER);
            refused_open({what, ", then encryption on with media number 0"}, CAUSE_GENERATION);
            set_keys(0, 0, 32'd0);
        end
    endtask

    // Place pages 0 to 4, each under a media number of its own, and load them to hold generation FFFFh
    task automatic load_numbered_pages(input string what);
        bit finished, failed_flag;
        fit_blank_media;
        for (int page = 0; page < NUMBERED_PAGES; page++)
            place_page($sformatf("numbers_%0d", page), page);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("%s: load of page %0d holds generation FFFFh under media number %08h and writes page %0d (finished %0d, failed %0d, held %0d, generation %04h, media %08h, %s, %s)",
                        what, NUMBERED_PAGES - 1, MEDIA_NEWEST, NUMBERED_PAGES, finished, failed_flag,
                        generation_held, generation, media_number, header(0, NUMBERED_PAGES),
                        header(13, NUMBERED_PAGES)),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'hFFFF &&
              media_number === MEDIA_NEWEST && header_is(0, NUMBERED_PAGES, 16'hFFFF, 0, MEDIA_NEWEST) &&
              header_is(13, NUMBERED_PAGES, 16'hFFFF, 0, MEDIA_NEWEST));
    endtask

    // Scenario
    bit          finished, failed_flag, answered, opened, busy, answered_early;
    int          number, unit, mark, programs_before, held_cycles;
    int          done_die0, done_die13, page, first_unit, last_unit;
    logic [31:0] value, sequence_before;
    answer_t     answer;
    int          reads_before, cut_first, hole_first;
    bit          erased_next, done_seen, command_seen;
    int          done_after;

    initial begin
        $display("recording index under encryption");
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("no +vectors= directory given");
            $display("0 passed, 1 failed");
            $finish;
        end
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (400) @(posedge clk);
        check($sformatf("no generation held after the reset (held %0d)", generation_held), generation_held === 1'b0);

        // Format blank media without a media number
        $display("restart at generation 0 on blank media");
        restart_command("format of blank media with no media number written", 8'd1, 32'd0, "restart");

        // Format blank media again under a new media number
        fit_blank_media;
        core_reset;
        write_media_number(MEDIA_FIRST);
        mark = refusals.size();
        command_within(8'd1, 4000000, finished, failed_flag);
        check($sformatf("format under media number %08h restarts at generation 0 (finished %0d, failed %0d, held %0d, generation %0d, media %08h, causes%s)",
                        MEDIA_FIRST, finished, failed_flag, generation_held, generation, media_number,
                        causes_since(mark)),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd0 &&
              media_number === MEDIA_FIRST && refusals.size() == mark);
        check($sformatf("format's page 0 carries magic RSJ2, generation 0 and the media number (%s)", header(0, 0)),
              header_is(0, 0, 16'd0, 0, MEDIA_FIRST) && header_is(13, 0, 16'd0, 0, MEDIA_FIRST));
        check_page("format", "format", 0);
        check($sformatf("media not marked after a format in clear (marked %0d)", media_marked), media_marked === 1'b0);

        // Record with encryption on
        $display("encrypted recording");
        set_keys(1, 1, CHECK_FIRST);
        check($sformatf("recording_busy low and framer_closed high with no recording (%0d, %0d)", recording_busy,
                        framer_closed),
              recording_busy === 1'b0 && framer_closed === 1'b1);
        mark = refusals.size();
        read_register(16'h0424, sequence_before);
        open_within(OPEN_A, 5000, answered, opened, number, busy);
        check($sformatf("encrypted open answered as recording %0d with no refusal (causes%s)", number,
                        causes_since(mark)),
              opened && number == 0 && refusals.size() == mark);
        check($sformatf("recording_busy high in the cycle of the open request (%0d)", busy), busy === 1'b1);
        check($sformatf("recording_busy high and framer_closed low while the recording is open (%0d, %0d)",
                        recording_busy, framer_closed),
              recording_busy === 1'b1 && framer_closed === 1'b0);
        check($sformatf("media marked once an encrypted recording opened (marked %0d)", media_marked),
              media_marked === 1'b1);

        // Change the key state's check value after the open, which the entry must not take
        set_keys(1, 1, CHECK_LATE);
        first_unit = -2;
        for (int i = 0; i < 3; i++) begin
            allocate(unit);
            if (i == 0)
                first_unit = unit;
        end
        last_unit = unit;
        lookup(16'd0, answer);
        check($sformatf("lookup of the open recording answers encrypted with check value %08h (found %0d, encrypted %0d, %08h)",
                        CHECK_FIRST, answer.found, answer.encrypted, answer.check_value),
              answer.found && answer.encrypted === 1'b1 && answer.check_value === CHECK_FIRST);
        close_within(2'd0, CLOSE_A, 48, 5000, answered);
        wait_sequence(sequence_before + 1, 400000);
        check($sformatf("recording_busy low and framer_closed high once the close is stored (%0d, %0d)",
                        recording_busy, framer_closed),
              recording_busy === 1'b0 && framer_closed === 1'b1);
        write_register(16'h0408, 0);
        read_register(16'h0410, value);
        check($sformatf("entry 0 has flags bit 3 set (word 0 %08h, units %0d to %0d)", value, first_unit, last_unit),
              value === 32'h00000009 && first_unit == 0 && last_unit == 2);
        lookup(16'd0, answer);
        check($sformatf("lookup of the stored recording answers units 0 to 2, encrypted, check value %08h (found %0d, %0d to %0d, encrypted %0d, %08h)",
                        CHECK_FIRST, answer.found, answer.first, answer.last, answer.encrypted, answer.check_value),
              answer.found && answer.first == 0 && answer.last == 2 && answer.encrypted === 1'b1 &&
              answer.check_value === CHECK_FIRST);
        check($sformatf("close journal marks the media and keeps the check value of the open (%s)", header(0, 1)),
              header_is(0, 1, 16'd0, 1, MEDIA_FIRST) && header_is(13, 1, 16'd0, 1, MEDIA_FIRST) &&
              page_word(0, 1, 15) === CHECK_FIRST);
        check_page("close journal of the encrypted recording", "close_a", 1);

        // Refusals of an open, each with its cause
        $display("open refusals");
        set_keys(1, 0, 32'd0);
        refused_open("encryption on with no valid key", CAUSE_NO_KEY);
        set_keys(0, 0, 32'd0);
        refused_open("encryption off on marked media", CAUSE_CLEAR);

        // Hold an open while the key state is busy, then answer it under the new key state
        $display("open held under key_busy");
        key_busy = 1;
        mark = refusals.size();
        read_register(16'h0424, sequence_before);
        fork
            open_within(OPEN_B, 20000, answered, opened, number, busy);
            begin
                held_cycles = 0;
                answered_early = 0;
                repeat (3000) begin
                    @(posedge clk);
                    answered_early |= open_ready;
                end
                check($sformatf("recording_busy high while the open waits (%0d)", recording_busy),
                      recording_busy === 1'b1);
                encrypt_on  <= 1;
                key_valid   <= 1;
                check_value <= CHECK_HELD;
                @(posedge clk);
                key_busy <= 0;
                while (!open_ready && held_cycles < 10000) begin
                    @(posedge clk);
                    held_cycles++;
                end
            end
        join
        check($sformatf("open not answered in 3000 cycles of key_busy (answered early %0d)", answered_early),
              !answered_early);
        check($sformatf("held open answered %0d cycles after key_busy fell, under the new key state (taken %0d, number %0d, causes%s)",
                        held_cycles, opened, number, causes_since(mark)),
              answered && opened && number == 1 && held_cycles < 20 && refusals.size() == mark);
        lookup(16'd1, answer);
        check($sformatf("held open is encrypted with check value %08h (found %0d, encrypted %0d, %08h)", CHECK_HELD,
                        answer.found, answer.encrypted, answer.check_value),
              answer.found && answer.encrypted === 1'b1 && answer.check_value === CHECK_HELD);
        allocate(unit);
        close_within(2'd0, CLOSE_B, 16, 5000, answered);
        wait_sequence(sequence_before + 1, 400000);
        check_page("close journal of the held recording", "close_b", 2);

        // Load after a core reset, with a different media number written since the reset
        $display("load after a core reset");
        core_reset;
        check($sformatf("core reset leaves no generation held (held %0d)", generation_held), generation_held === 1'b0);
        write_media_number(MEDIA_LATER);
        programs_before = programs;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0404, value);
        check($sformatf("load raises generation 0 of the loaded page to 1 (finished %0d, failed %0d, held %0d, generation %0d)",
                        finished, failed_flag, generation_held, generation),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd1);
        check($sformatf("load keeps the page's recording number and media number (NEXT_RECORDING %0d, media %08h)",
                        value, media_number),
              value == 2 && media_number === MEDIA_FIRST);
        check($sformatf("load takes the media mark from the page (marked %0d)", media_marked), media_marked === 1'b1);
        done_die0  = program_done.exists(page_key(0, 0, 3)) ? program_done[page_key(0, 0, 3)] : 0;
        done_die13 = program_done.exists(page_key(13, 0, 3)) ? program_done[page_key(13, 0, 3)] : 0;
        check($sformatf("load writes page 3 on both copies before it finishes (programs at %0d and %0d, finish at %0d, %0d programs)",
                        done_die0, done_die13, finish_cycle, programs - programs_before),
              done_die0 != 0 && done_die13 != 0 && done_die0 < finish_cycle && done_die13 < finish_cycle &&
              programs - programs_before == 2);
        check_page("load's own page", "load", 3);

        // Bulk erase with encryption on, which keeps the mark
        $display("bulk erase and format raise the generation");
        set_keys(1, 1, CHECK_FIRST);
        command_within(8'd2, 4000000, finished, failed_flag);
        check($sformatf("bulk erase raises the generation to 2 and stores MEDIA_NUMBER (finished %0d, failed %0d, generation %0d, media %08h, marked %0d)",
                        finished, failed_flag, generation, media_number, media_marked),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd2 &&
              media_number === MEDIA_LATER && media_marked === 1'b1);
        check_page("bulk erase with encryption on", "bulk", 4);

        // Format with encryption off and not required, which clears the mark
        set_keys(0, 0, 32'd0);
        command_within(8'd1, 4000000, finished, failed_flag);
        check($sformatf("format raises the generation to 3 and clears the mark (finished %0d, failed %0d, generation %0d, media %08h, marked %0d)",
                        finished, failed_flag, generation, media_number, media_marked),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd3 &&
              media_number === MEDIA_LATER && media_marked === 1'b0);
        check_page("format in clear", "format_clear", 0);

        // The required bit marks the media, and the mark outlives it
        $display("media mark from the required bit");
        required <= 1;
        repeat (10) @(posedge clk);
        check($sformatf("required bit marks the media (marked %0d)", media_marked), media_marked === 1'b1);
        refused_open("encryption off while required", CAUSE_CLEAR);
        required <= 0;
        repeat (10) @(posedge clk);
        check($sformatf("mark stays once the required bit is gone (marked %0d)", media_marked), media_marked === 1'b1);
        refused_open("encryption off on media marked by the required bit", CAUSE_CLEAR);
        command_within(8'd4, 400000, finished, failed_flag);
        check($sformatf("write journal carries the mark (finished %0d, failed %0d, %s)", finished, failed_flag,
                        header(0, 1)),
              finished && !failed_flag && header_is(0, 1, 16'd3, 1, MEDIA_LATER) &&
              header_is(13, 1, 16'd3, 1, MEDIA_LATER));
        check_page("write journal on marked media", "marked", 1);

        // Format after a core reset with no load, and write MEDIA_NUMBER while it runs
        $display("format with no generation held");
        core_reset;
        fork
            command_within(8'd1, 4000000, finished, failed_flag);
            begin
                repeat (2000) @(posedge clk);
                write_media_number(MEDIA_MID);
            end
        join
        check($sformatf("format after a reset raises the newest page's generation 3 to 4 (finished %0d, failed %0d, held %0d, generation %0d)",
                        finished, failed_flag, generation_held, generation),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd4);
        check($sformatf("format stores the unwritten MEDIA_NUMBER it took at its start, not the value written during it (media %08h, %s)",
                        media_number, header(0, 0)),
              media_number === 32'd0 && header_is(0, 0, 16'd4, 0, 32'd0) && header_is(13, 0, 16'd4, 0, 32'd0));

        // Bulk erase after a core reset with no load, whose page must follow the newest page in place and sequence
        core_reset;
        sequence_before = page_word(0, newest_page(0), 1);
        command_within(8'd2, 4000000, finished, failed_flag);
        page = newest_page(0);
        check($sformatf("bulk erase after a reset raises the newest page's generation 4 to 5 and writes after it (finished %0d, failed %0d, held %0d, generation %0d, %s)",
                        finished, failed_flag, generation_held, generation, header(0, page)),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd5 && page == 1 &&
              header_is(0, 1, 16'd5, 0, 32'd0) && header_is(13, 1, 16'd5, 0, 32'd0));
        check($sformatf("bulk erase after a reset writes a sequence number above the newest page's %0d (%0d)",
                        sequence_before, page_word(0, page, 1)),
              page_word(0, page, 1) > sequence_before && page_word(13, page, 1) > sequence_before);

        // Load a first-release page
        $display("first-release page");
        fit_blank_media;
        place_page("first_older", 0);
        place_page("first_newer", 1);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0404, value);
        check($sformatf("load of a first-release page gives generation 1 and media number 0 (finished %0d, failed %0d, held %0d, generation %0d, media %08h, marked %0d)",
                        finished, failed_flag, generation_held, generation, media_number, media_marked),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd1 &&
              media_number === 32'd0 && media_marked === 1'b0);
        check($sformatf("load keeps the page's next recording number 12 (NEXT_RECORDING %0d)", value), value == 12);
        check($sformatf("load writes its page with magic RSJ2 (%s)", header(0, 2)),
              header_is(0, 2, 16'd1, 0, 32'd0) && header_is(13, 2, 16'd1, 0, 32'd0));
        check_page("load of a first-release page", "first_loaded", 2);
        set_keys(1, 1, CHECK_OTHER);
        refused_open("encryption on with media number 0", CAUSE_GENERATION);

        // Load blank media, which holds no generation and leaves the index not loaded
        $display("blank media without a generation");
        fit_blank_media;
        core_reset;
        programs_before = programs;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h042C, value);
        check($sformatf("load of blank media fails, holds no generation, leaves INDEX_FLAGS bit 7 clear and writes no page (failed %0d, held %0d, flags %08h, %0d programs)",
                        failed_flag, generation_held, value, programs - programs_before),
              finished && failed_flag && generation_held === 1'b0 && !value[7] && programs == programs_before);
        set_keys(1, 1, CHECK_OTHER);
        refused_open("encryption on with no generation held", CAUSE_GENERATION);

        // Refuse an open in clear and a journal write until a format
        set_keys(0, 0, 32'd0);
        open_within(OPEN_C, 5000, answered, opened, number, busy);
        check($sformatf("open in clear after the failed load is refused (answered %0d, taken %0d)", answered, opened),
              answered && !opened);
        command_within(8'd4, 400000, finished, failed_flag);
        repeat (200) @(posedge clk);
        check($sformatf("COMMAND 4 after the failed load is refused and writes no page (finished %0d, failed %0d, %0d programs)",
                        finished, failed_flag, programs - programs_before),
              finished && failed_flag && programs == programs_before);

        // Wrap of a held generation at a format
        $display("generation FFFFh held");
        fit_blank_media;
        place_page("wrap_held", 0);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("load of generation FFFEh holds FFFFh (finished %0d, failed %0d, generation %04h, media %08h, %s)",
                        finished, failed_flag, generation, media_number, header(0, 1)),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'hFFFF &&
              media_number === MEDIA_OLD && header_is(0, 1, 16'hFFFF, 0, MEDIA_OLD));
        write_media_number(MEDIA_OLD);
        restart_command("format past FFFFh under the media number of the loaded page", 8'd1, 32'd0, "restart");

        // Load generation FFFEh again for a format under a new media number
        fit_blank_media;
        place_page("wrap_held", 0);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        write_media_number(MEDIA_NEW);
        mark = refusals.size();
        command_within(8'd1, 4000000, finished, failed_flag);
        check($sformatf("format past FFFFh under a new media number restarts at 0 (failed %0d, generation %04h, media %08h, causes%s, %s)",
                        failed_flag, generation, media_number, causes_since(mark), header(0, 0)),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd0 &&
              media_number === MEDIA_NEW && refusals.size() == mark && header_is(0, 0, 16'd0, 0, MEDIA_NEW) &&
              header_is(13, 0, 16'd0, 0, MEDIA_NEW));

        // Wrap of a page's generation at a load and at a bulk erase
        $display("page at generation FFFFh");
        fit_blank_media;
        place_page("wrap", 0);
        core_reset;
        refused_command("load past FFFFh", 8'd3);
        check($sformatf("load past FFFFh holds no generation (held %0d)", generation_held), generation_held === 1'b0);
        core_reset;
        restart_command("bulk erase past FFFFh with no media number written", 8'd2, 32'd0, "");

        // Place the page at generation FFFFh again before each later bulk erase
        fit_blank_media;
        place_page("wrap", 0);
        core_reset;
        write_media_number(MEDIA_OLD);
        restart_command("bulk erase past FFFFh under the page's media number", 8'd2, 32'd0, "");
        fit_blank_media;
        place_page("wrap", 0);
        core_reset;
        write_media_number(MEDIA_NEW);
        mark = refusals.size();
        sequence_before = page_word(0, newest_page(0), 1);
        command_within(8'd2, 4000000, finished, failed_flag);
        page = newest_page(0);
        check($sformatf("bulk erase past FFFFh under a new media number restarts at 0 (failed %0d, generation %04h, media %08h, causes%s, %s)",
                        failed_flag, generation, media_number, causes_since(mark), header(0, page)),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd0 &&
              media_number === MEDIA_NEW && refusals.size() == mark && header_is(0, page, 16'd0, 0, MEDIA_NEW) &&
              header_is(13, page, 16'd0, 0, MEDIA_NEW));
        check($sformatf("bulk erase past FFFFh writes a sequence number above the newest page's %0d (%0d)",
                        sequence_before, page_word(0, page, 1)),
              page_word(0, page, 1) > sequence_before && page_word(13, page, 1) > sequence_before);

        // Restart past FFFFh under the media number of a page older than the loaded one
        // The load reads codeword 0 of every page, so MEDIA_OLDER has been read since the reset although no table
        // or header of the loaded page holds it.
        $display("restart under the media number of an older journal page");
        load_numbered_pages("bulk erase under an older page's media number");
        write_media_number(MEDIA_OLDER);
        restart_command("bulk erase past FFFFh under an older page's media number", 8'd2, 32'd0, "");
        load_numbered_pages("format under an older page's media number");
        write_media_number(MEDIA_OLDER);
        restart_command("format past FFFFh under an older page's media number", 8'd1, 32'd0, "restart");

        // Keep a media number that no page read since the reset holds
        $display("restart under a media number that no journal page holds");
        load_numbered_pages("bulk erase under an unseen media number");
        write_media_number(MEDIA_UNSEEN);
        restart_command("bulk erase past FFFFh under a media number that no page holds", 8'd2, MEDIA_UNSEEN, "");

        // Fail every journal PROGRAM on die 13, on media whose newest page holds generation 0
        $display("load whose page reaches one copy");
        fit_blank_media;
        place_page("format", 0);
        fail_die13 = 1;
        page = newest_page(0);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h042C, value);
        check($sformatf("load with its page on die 0 only succeeds with INDEX_FLAGS bit 4 (failed %0d, flags %08h, newest pages %0d and %0d, were %0d)",
                        failed_flag, value, newest_page(0), newest_page(13), page),
              finished && !failed_flag && value[4] && newest_page(0) == page + 1 && newest_page(13) == page &&
              header_is(0, page + 1, 16'd1, 0, MEDIA_FIRST));
        check($sformatf("load with one copy keeps generation 1 (held %0d, generation %0d)", generation_held, generation),
              generation_held === 1'b1 && generation === 16'd1);
        set_keys(1, 1, CHECK_OTHER);
        mark = refusals.size();
        read_register(16'h0424, sequence_before);
        open_within(OPEN_C, 5000, answered, opened, number, busy);
        check($sformatf("encrypted open answered after the one-copy load (taken %0d, causes%s)", opened,
                        causes_since(mark)),
              opened && refusals.size() == mark);
        allocate(unit);
        close_within(2'd0, CLOSE_C, 16, 5000, answered);
        wait_sequence(sequence_before + 1, 400000);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("next load raises the generation past the page that only die 0 holds (failed %0d, generation %0d, newest pages %0d and %0d)",
                        failed_flag, generation, newest_page(0), newest_page(13)),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd2 &&
              header_is(0, newest_page(0), 16'd2, 1, MEDIA_FIRST));
        fail_die0 = 1;
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("load whose page reaches neither copy fails and holds no generation (failed %0d, held %0d)",
                        failed_flag, generation_held),
              finished && failed_flag && generation_held === 1'b0);
        fail_die0 = 0;
        fail_die13 = 0;

        // Two-copy scan, on media whose newest page holds generation 1 on both dies
        $display("two-copy scan");
        fit_blank_media;
        place_page("load", 0);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("load writes generation 2 on page 1 of both dies (failed %0d, generation %0d, %s)",
                        failed_flag, generation, header(13, 1)),
              finished && !failed_flag && generation === 16'd2 && header_is(0, 1, 16'd2, 1, MEDIA_FIRST) &&
              header_is(13, 1, 16'd2, 1, MEDIA_FIRST));
        unreadable[page_key(0, 0, 1)] = 1;
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("with die 0's page 1 unreadable the load takes die 13's copy and gives generation 3 on page 2 (failed %0d, generation %0d, newest pages %0d and %0d)",
                        failed_flag, generation, newest_page(0), newest_page(13)),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd3 &&
              header_is(0, 2, 16'd3, 1, MEDIA_FIRST) && header_is(13, 2, 16'd3, 1, MEDIA_FIRST));
        unreadable[page_key(0, 0, 2)] = 1;
        unreadable[page_key(13, 0, 2)] = 1;
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("with page 2 unreadable on both dies the load counts it as newer and gives generation 4 on page 3 (failed %0d, generation %0d, newest pages %0d and %0d)",
                        failed_flag, generation, newest_page(0), newest_page(13)),
              finished && !failed_flag && generation_held === 1'b1 && generation === 16'd4 &&
              header_is(0, 3, 16'd4, 1, MEDIA_FIRST) && header_is(13, 3, 16'd4, 1, MEDIA_FIRST));

        // Failed load of blank media straight after a load, with no core reset between them
        $display("failed load after a load");
        fit_blank_media;
        place_page("first_newer", 0);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        check($sformatf("load of the page with bad pairs (2, 10) and (5, 700) succeeds (finished %0d, failed %0d)",
                        finished, failed_flag),
              finished && !failed_flag);
        fit_blank_media;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0400, value);
        check($sformatf("failed load of blank media clears the tables (failed %0d, NEXT_UNIT %0d)", failed_flag, value),
              finished && failed_flag && value == 0);
        read_register(16'h0430, value);
        check($sformatf("failed load of blank media clears BAD_PAIRS (%0d)", value), value == 0);
        read_register(16'h042C, value);
        check($sformatf("failed load of blank media leaves INDEX_FLAGS bit 7 clear (flags %08h)", value), !value[7]);
        programs_before = programs;
        command_within(8'd4, 2000000, finished, failed_flag);
        repeat (200) @(posedge clk);
        check($sformatf("COMMAND 4 after the failed load is refused and writes no page (finished %0d, failed %0d, %0d programs)",
                        finished, failed_flag, programs - programs_before),
              finished && failed_flag && programs == programs_before);

        // Units that a core reset cut off after the last journal page, with four still in flight
        $display("units past the journal after a core reset");
        fit_blank_media;
        place_page("format", 0);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        set_keys(0, 0, 32'd0);
        open_within(OPEN_C, 5000, answered, opened, number, busy);
        check($sformatf("recording opened after the load (answered %0d, taken %0d)", answered, opened),
              answered && opened);
        hole_first = 30;
        cut_first = -1;
        for (int i = 0; i < 40; i++) begin
            allocate(unit);
            if (i == 0)
                cut_first = unit;
            if (unit >= 0 && (i < hole_first || i >= hole_first + 4))
                programmed[page_key(alloc_die, alloc_block_pair, alloc_page)] = 1;
        end
        core_reset;
        reads_before = data_reads;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0400, value);
        check($sformatf("load after the cut places NEXT_UNIT past every programmed unit (failed %0d, NEXT_UNIT %0d, expected %0d)",
                        failed_flag, value, cut_first + 40),
              finished && !failed_flag && cut_first >= 0 && value == cut_first + 40);
        check($sformatf("probe reads the 40 units, the 128 erased units after them and pages 0 to 7 of every die's next pair (%0d reads)",
                        data_reads - reads_before),
              data_reads - reads_before == 296);
        page = newest_page(0);
        check($sformatf("load's page gives next unit %0d (page %0d, word 2 %0d)", cut_first + 40, page,
                        page_word(0, page, 2)),
              page_word(0, page, 2) === cut_first + 40 && page_word(13, page, 2) === cut_first + 40);
        open_within(OPEN_C, 5000, answered, opened, number, busy);
        allocate(unit);
        erased_next = !programmed.exists(page_key(alloc_die, alloc_block_pair, alloc_page));
        check($sformatf("next recording starts on an erased page at unit %0d (erased %0d)", unit, erased_next),
              opened && unit == cut_first + 40 && erased_next);
        close_within(2'd0, CLOSE_C, 16, 5000, answered);

        // Power fail while the load probes the units past its page, with the probe's reads left unissued
        $display("power fail during the load probe");
        fit_blank_media;
        place_page("format", 0);
        core_reset;
        command_within(8'd3, 2000000, finished, failed_flag);
        open_within(OPEN_C, 5000, answered, opened, number, busy);
        for (int i = 0; i < 40; i++) begin
            allocate(unit);
            if (unit >= 0)
                programmed[page_key(alloc_die, alloc_block_pair, alloc_page)] = 1;
        end
        core_reset;
        reads_before   = data_reads;
        programs_before = programs;
        fork
            command_within(8'd3, 200000, command_seen, failed_flag);
            begin
                while (data_reads - reads_before < 20) @(posedge clk);
                reads_held = 1;
                power_journal_within(20000, done_after);
            end
        join
        check($sformatf("power fail during the probe gives journal_done with no program (after %0d cycles, %0d probe reads, %0d programs)",
                        done_after, data_reads - reads_before, programs - programs_before),
              done_after >= 0 && programs == programs_before);
        check($sformatf("load cut by the power fail ends failed (finished %0d, failed %0d)", command_seen, failed_flag),
              command_seen && failed_flag);
        journal_request <= 0;
        reads_held = 0;
        pending.delete();

        // Power fail while the load reads the journal pages
        $display("power fail during the journal page reads of a load");
        fit_blank_media;
        place_page("format", 0);
        core_reset;
        programs_before = programs;
        reads_before    = journal_reads;
        reads_held = 1;
        fork
            command_within(8'd3, 200000, command_seen, failed_flag);
            begin
                while (journal_reads == reads_before) @(posedge clk);
                repeat (200) @(posedge clk);
                power_journal_within(20000, done_after);
            end
        join
        check($sformatf("power fail during the page reads gives journal_done with no program (after %0d cycles, %0d programs)",
                        done_after, programs - programs_before),
              done_after >= 0 && programs == programs_before);
        check($sformatf("load cut in its page reads ends failed (finished %0d, failed %0d)", command_seen, failed_flag),
              command_seen && failed_flag);
        journal_request <= 0;
        reads_held = 0;
        pending.delete();

        // Journal of blank media loaded with encryption required
        $display("journal write after a failed load under the required bit");
        fit_blank_media;
        core_reset;
        required <= 1;
        command_within(8'd3, 2000000, finished, failed_flag);
        programs_before = programs;
        command_within(8'd4, 2000000, finished, failed_flag);
        repeat (200) @(posedge clk);
        required <= 0;
        check($sformatf("COMMAND 4 after a failed load of blank media with the required bit is refused and writes no page (finished %0d, failed %0d, %0d programs)",
                        finished, failed_flag, programs - programs_before),
              finished && failed_flag && programs == programs_before);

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
