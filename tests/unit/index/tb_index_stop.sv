// Recording index stop request and empty recordings
`timescale 1ns / 1ps
`default_nettype none
`include "robin_defs.vh"

module tb_index_stop #(
    parameter JOURNAL_PAGES = 512
);

    `include "index_bench.svh"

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

    // Flash stand-in behind owner port 2, which keeps every programmed page and completes every operation OK
    logic [31:0] store [longint];
    bit          programmed [int];
    logic [63:0] pending [$];
    int          programs = 0, last_program_die0 = -1, last_program_die13 = -1;

    function automatic int page_key(input int die, input int pair, input int page);
        return (die << 20) | (pair << 9) | page;
    endfunction

    // Key of one word of a page, wide enough to keep the die
    function automatic longint word_key(input int key, input int word);
        return (longint'(key) << 13) | longint'(word);
    endfunction

    always @(posedge clk)
        if (sub_valid && sub_ready) begin
            pending.push_back(sub_data);

            // Copy a journal page out of its slot when its PROGRAM is submitted
            if (sub_data[`SUB_OP] == 3'd1) begin
                int key;
                key = page_key(sub_data[`SUB_DIE], sub_data[`SUB_BLOCK_PAIR], sub_data[`SUB_PAGE]);
                for (int w = 0; w < 8192; w++)
                    store[word_key(key, w)] = slot_memory[sub_data[`SUB_SLOT]][w];
                programmed[key] = 1;
                programs++;
                if (sub_data[`SUB_DIE] == 4'd0)
                    last_program_die0 = key;
                if (sub_data[`SUB_DIE] == 4'd13)
                    last_program_die13 = key;
            end

            // Erase the pages of a pair
            if (sub_data[`SUB_OP] == 3'd4)
                for (int p = 0; p < 512; p++)
                    programmed.delete(page_key(sub_data[`SUB_DIE], sub_data[`SUB_BLOCK_PAIR], p));
        end

    initial forever begin
        @(posedge clk);
        if (pending.size() != 0) begin
            logic [63:0] sub;
            int          key;
            sub = pending.pop_front();
            key = page_key(sub[`SUB_DIE], sub[`SUB_BLOCK_PAIR], sub[`SUB_PAGE]);
            repeat (10) @(posedge clk);

            // Return the codewords of a read
            if (sub[`SUB_OP] == 3'd3)
                for (int c = sub[`SUB_CW_FIRST]; c < sub[`SUB_CW_FIRST] + sub[`SUB_CW_COUNT]; c++) begin
                    @(posedge clk);
                    rd_valid  <= 1;
                    rd_header <= 1;
                    rd_data   <= {2'd2, sub[`SUB_DIE], sub[`SUB_TAG], c[5:0], 1'b0, !programmed.exists(key), 13'd0};
                    for (int w = 0; w < 128; w++) begin
                        @(posedge clk);
                        rd_header <= 0;
                        rd_last   <= w == 127;
                        rd_data   <= programmed.exists(key) ? store[word_key(key, c * 128 + w)] : 32'hFFFFFFFF;
                    end
                    @(posedge clk);
                    rd_valid <= 0;
                    rd_last  <= 0;
                end
            @(posedge clk);
            cpl_valid <= 1;
            cpl_data  <= {sub[`SUB_DIE], sub[`SUB_TAG], `CPL_OK, 8'hE0, 12'd0};
            @(posedge clk);
            while (!cpl_ready) @(posedge clk);
            cpl_valid <= 0;
        end
    end

    // Journal page fields
    function automatic logic [31:0] journal_word(input int key, input int word);
        return store.exists(word_key(key, word)) ? store[word_key(key, word)] : 32'hx;
    endfunction

    function automatic int journal_count(input int key);
        logic [31:0] counts;
        counts = journal_word(key, 3);
        return counts[15:8];
    endfunction

    function automatic int journal_next_recording(input int key);
        logic [31:0] counts;
        counts = journal_word(key, 3);
        return counts[31:16];
    endfunction

    function automatic bit journal_lists(input int key, input int number);
        logic [31:0] entry_word;
        for (int entry = 0; entry < 64 && entry < journal_count(key); entry++) begin
            entry_word = journal_word(key, 8 + 8 * entry);
            if (entry_word[31:16] == number)
                return 1;
        end
        return 0;
    endfunction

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
    endtask

    task automatic open_within(input int limit, output bit answered, output bit opened, output int number);
        int waited = 0;
        @(posedge clk);
        open_valid <= 1;
        open_time  <= 48'h000100000000;
        @(posedge clk);
        while (!open_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        open_valid <= 0;
        answered = open_ready;
        opened   = open_ready && !open_media_full;
        number   = open_number;
    endtask

    task automatic close_within(input [1:0] reason, input int frames, input int limit, output bit answered);
        int waited = 0;
        @(posedge clk);
        close_valid  <= 1;
        close_reason <= reason;
        close_time   <= 48'h000200000000;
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
        @(posedge clk);
        alloc_valid <= 1;
        @(posedge clk);
        while (!alloc_ready) @(posedge clk);
        alloc_valid <= 0;
        unit = alloc_unit;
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

    task automatic write_register(input [15:0] address, input [31:0] value);
        @(posedge clk);
        reg_valid <= 1;
        reg_write <= 1;
        reg_addr  <= address;
        reg_wdata <= value;
        @(posedge clk);
        reg_valid <= 0;
        reg_write <= 0;
        while (!reg_ack) @(posedge clk);
    endtask

    task automatic lookup(input [15:0] number, output bit found, output int first, output int last);
        @(posedge clk);
        rec_query_valid  <= 1;
        rec_query_number <= number;
        @(posedge clk);
        while (!rec_answer_valid) @(posedge clk);
        rec_query_valid <= 0;
        found = rec_found;
        first = rec_first_unit;
        last  = rec_last_unit;
    endtask

    // Register view that a stored recording changes, with the entry at a given index or after the last stored one
    typedef struct packed {
        logic [31:0]       next_unit;
        logic [31:0]       next_recording;
        logic [31:0]       counts;
        logic [31:0]       flags;
        logic [3:0][31:0]  entry;
    } view_t;

    task automatic read_view(input int select, output view_t view);
        read_register(16'h0400, view.next_unit);
        read_register(16'h0404, view.next_recording);
        read_register(16'h0420, view.counts);
        read_register(16'h042C, view.flags);
        write_register(16'h0408, select < 0 ? 32'(view.counts[6:0]) : select);
        for (int w = 0; w < 4; w++)
            read_register(16'h0410 + 16'(4 * w), view.entry[w]);
    endtask

    task automatic wait_sequence(input logic [31:0] sequence_number, input int limit);
        logic [31:0] value;
        int waited = 0;
        do begin
            repeat (100) @(posedge clk);
            waited += 100;
            read_register(16'h0424, value);
        end while (value < sequence_number && waited < limit);
    endtask

    task automatic reload(output bit finished, output bit failed_flag);
        rst = 1;
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (400) @(posedge clk);
        command_within(8'd3, 2000000, finished, failed_flag);
    endtask

    // Empty close with its checks, for a host stop or a clock loss
    task automatic empty_close(input [1:0] reason, input string cause);
        view_t       earlier, later;
        logic [31:0] sequence_before, sequence_after;
        bit          answered, opened, found;
        int          number, first, last, waited;

        read_view(-1, earlier);
        read_register(16'h0424, sequence_before);
        open_within(5000, answered, opened, number);
        check($sformatf("open before the %s close answered as recording %0d (NEXT_RECORDING was %0d)", cause, number,
                        earlier.next_recording),
              answered && opened && number == earlier.next_recording);
        repeat (50) @(posedge clk);
        close_within(reason, 0, 5000, answered);
        wait_sequence(sequence_before + 1, 200000);
        read_register(16'h0424, sequence_after);
        repeat (50) @(posedge clk);
        read_view(earlier.counts[6:0], later);
        check($sformatf("%s close with zero frames still writes its close journal (sequence %0d after %0d)", cause,
                        sequence_after, sequence_before),
              answered && sequence_after == sequence_before + 1);
        check($sformatf("%s close with zero frames stores no entry (COUNTS %08h, was %08h)", cause, later.counts,
                        earlier.counts),
              later.counts == earlier.counts);
        check($sformatf("%s close with zero frames leaves entry %0d as before the open (%08h %08h %08h %08h, was %08h %08h %08h %08h)",
                        cause, earlier.counts[6:0], later.entry[0], later.entry[1], later.entry[2], later.entry[3],
                        earlier.entry[0], earlier.entry[1], earlier.entry[2], earlier.entry[3]),
              later.entry == earlier.entry);
        check($sformatf("%s close with zero frames leaves NEXT_UNIT and the flags as before (%0d and %08h, were %0d and %08h)",
                        cause, later.next_unit, later.flags, earlier.next_unit, earlier.flags),
              later.next_unit == earlier.next_unit && later.flags == earlier.flags);
        check($sformatf("%s close with zero frames gives recording %0d to the next open (NEXT_RECORDING %0d)", cause,
                        number, later.next_recording),
              later.next_recording == number);
        lookup(number, found, first, last);
        check($sformatf("lookup of the empty recording %0d finds nothing (found %0d, units %0d to %0d)", number, found,
                        first, last),
              !found);
        check($sformatf("close journal after the %s close lists %0d recordings and next recording %0d (expected %0d and %0d)",
                        cause, journal_count(last_program_die0), journal_next_recording(last_program_die0),
                        earlier.counts[6:0], number),
              journal_count(last_program_die0) == earlier.counts[6:0] &&
              journal_next_recording(last_program_die0) == number && !journal_lists(last_program_die0, number));
    endtask

    // Scenario
    view_t       earlier, later;
    bit          finished, failed_flag, answered, opened, found;
    int          number, stored_number, unit, first_unit, last_unit, first, last, waited, programs_before;
    logic [31:0] value, sequence_before;

    initial begin
        $display("recording index stop request and empty recordings");
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (400) @(posedge clk);

        // Format under a new media number, without which a format of blank media is refused
        $display("format");
        write_media_number(32'h00000A03);
        command_within(8'd1, 4000000, finished, failed_flag);
        check("format completes", finished && !failed_flag);

        // Store one recording of three units, so the table is not empty
        $display("recording of three units");
        read_register(16'h0424, sequence_before);
        open_within(5000, answered, opened, stored_number);
        for (int i = 0; i < 3; i++)
            allocate(unit);
        close_within(2'd0, 48, 5000, answered);
        wait_sequence(sequence_before + 1, 200000);
        read_register(16'h0420, value);
        check($sformatf("recording %0d stored (COUNTS %08h)", stored_number, value),
              opened && answered && value[6:0] == 1);

        $display("host close with zero frames");
        empty_close(2'd0, "host");

        $display("clock-loss close with zero frames");
        empty_close(2'd2, "clock-loss");

        // A recording after the two empty ones is stored in the next entry and found by its own number
        $display("recording after the empty ones");
        read_view(-1, earlier);
        read_register(16'h0424, sequence_before);
        open_within(5000, answered, opened, number);
        allocate(first_unit);
        allocate(last_unit);
        close_within(2'd0, 32, 5000, answered);
        wait_sequence(sequence_before + 1, 200000);
        read_view(-1, later);
        check($sformatf("next open after the empty recordings gets number %0d (NEXT_RECORDING was %0d)", number,
                        earlier.next_recording),
              opened && number == earlier.next_recording && number == stored_number + 1);
        write_register(16'h0408, earlier.counts[6:0]);
        read_register(16'h0410, value);
        check($sformatf("recording %0d stored in entry %0d (COUNTS %08h, entry word 0 %08h)", number, earlier.counts[6:0],
                        later.counts, value),
              later.counts[6:0] == earlier.counts[6:0] + 1 && value == {16'(number), 16'h0001});
        lookup(number, found, first, last);
        check($sformatf("lookup of recording %0d finds units %0d to %0d (found %0d, %0d to %0d)", number, first_unit,
                        last_unit, found, first, last),
              found && first == first_unit && last == last_unit);
        lookup(stored_number, found, first, last);
        check($sformatf("lookup of recording %0d still finds units 0 to 2 (found %0d, %0d to %0d)", stored_number, found,
                        first, last),
              found && first == 0 && last == 2);

        // Raise a close in the cycle in which the striper asks for a unit, as a power fail can when the slot
        // already holds the recording's last frames, and expect the close after the grant
        $display("close while an allocation waits");
        begin
            bit early;
            int waited_here, held_number, held_first, held_last;
            read_register(16'h0424, sequence_before);
            open_within(5000, answered, opened, held_number);
            allocate(held_first);
            early = 0;
            waited_here = 0;
            @(posedge clk);
            alloc_valid  <= 1;
            close_valid  <= 1;
            close_reason <= 2'd0;
            close_time   <= 48'h000300000000;
            close_frames <= 32;
            @(posedge clk);
            while (!alloc_ready && waited_here < 5000) begin
                if (close_ready) early = 1;
                @(posedge clk);
                waited_here++;
            end
            if (close_ready) early = 1;
            held_last = alloc_unit;
            alloc_valid <= 0;
            while (!close_ready && waited_here < 10000) begin
                @(posedge clk);
                waited_here++;
            end
            close_valid <= 0;
            check($sformatf("close answered after the grant of unit %0d (answered %0d, before the grant %0d)",
                            held_last, close_ready, early),
                  opened && close_ready && !early);
            wait_sequence(sequence_before + 1, 200000);
            lookup(held_number, found, first, last);
            check($sformatf("lookup of recording %0d finds units %0d to %0d with the unit granted at the close (found %0d, %0d to %0d)",
                            held_number, held_first, held_last, found, first, last),
                  found && first == held_first && last == held_last);
        end

        // Ask for a recording during a power fail, and expect no answer while the stop is held
        $display("open request during a power fail");
        read_view(-1, earlier);
        stop_request <= 1;
        open_valid  <= 1;
        open_time   <= 48'h000300000000;
        waited = 0;
        answered = 0;
        repeat (5000) begin
            @(posedge clk);
            answered |= open_ready;
        end

        // Withdraw the request before the stop ends, as the framer does
        open_valid <= 0;
        @(posedge clk);
        answered |= open_ready;
        repeat (20) @(posedge clk);
        stop_request <= 0;
        repeat (50) @(posedge clk);
        read_view(-1, later);
        check($sformatf("open request not answered in 5000 cycles of stop_request (answered %0d)", answered), !answered);
        check($sformatf("withdrawn request takes no number and opens nothing (NEXT_RECORDING %0d, was %0d, flags %08h)",
                        later.next_recording, earlier.next_recording, later.flags),
              later == earlier);

        // Close a recording that a wrong answer opened, so the next case starts with none open
        if (later.flags[6]) begin
            close_within(2'd0, 0, 5000, answered);
            repeat (20000) @(posedge clk);
        end

        // Open, then fail power before the first frame: the power-fail journal must not list the recording
        $display("power-fail close with zero frames");
        read_view(-1, earlier);
        read_register(16'h0424, sequence_before);
        open_within(5000, answered, opened, number);
        repeat (50) @(posedge clk);
        stop_request <= 1;
        repeat (3) @(posedge clk);
        close_within(2'd1, 0, 5000, answered);
        repeat (32) @(posedge clk);
        programs_before = programs;
        journal_request <= 1;
        waited = 0;
        while (!journal_done && waited < 200000) begin
            @(posedge clk);
            waited++;
        end
        found = journal_done;
        journal_request <= 0;
        repeat (200) @(posedge clk);
        read_view(earlier.counts[6:0], later);
        check($sformatf("power-fail journal written on both copies (done %0d after %0d cycles, %0d programs)", found,
                        waited, programs - programs_before),
              opened && answered && found && programs - programs_before == 2);
        check($sformatf("power-fail journal lists %0d recordings, not recording %0d (die 0: %0d, die 13: %0d)",
                        earlier.counts[6:0], number, journal_count(last_program_die0), journal_count(last_program_die13)),
              journal_count(last_program_die0) == earlier.counts[6:0] &&
              journal_count(last_program_die13) == earlier.counts[6:0] && !journal_lists(last_program_die0, number) &&
              !journal_lists(last_program_die13, number));
        check($sformatf("power-fail journal gives next recording %0d (die 0: %0d)", number,
                        journal_next_recording(last_program_die0)),
              journal_next_recording(last_program_die0) == number);
        check($sformatf("power-fail close with zero frames stores no entry (COUNTS %08h, was %08h, NEXT_UNIT %0d, was %0d)",
                        later.counts, earlier.counts, later.next_unit, earlier.next_unit),
              later.counts == earlier.counts && later.entry == earlier.entry && later.next_unit == earlier.next_unit);
        stop_request <= 0;

        // Reload the power-fail journal
        $display("reload after the power fail");
        read_register(16'h0424, sequence_before);
        reload(finished, failed_flag);
        read_view(earlier.counts[6:0], later);
        read_register(16'h0424, value);
        check($sformatf("reload finds the power-fail journal and writes the next page (sequence %0d, newest %0d)", value,
                        sequence_before),
              finished && !failed_flag && value == sequence_before + 1);
        check($sformatf("reload lists the recordings made before (COUNTS %08h, was %08h, NEXT_RECORDING %0d)",
                        later.counts, earlier.counts, later.next_recording),
              later.counts == earlier.counts && later.next_recording == number);
        lookup(number, found, first, last);
        check($sformatf("reloaded lookup of recording %0d finds nothing (found %0d)", number, found), !found);
        lookup(stored_number + 1, found, first, last);
        check($sformatf("reloaded lookup of recording %0d finds units %0d to %0d (found %0d, %0d to %0d)",
                        stored_number + 1, first_unit, last_unit, found, first, last),
              found && first == first_unit && last == last_unit);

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
