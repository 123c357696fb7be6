// Recording index testbench
`timescale 1ns / 1ps
`default_nettype none
`include "robin_defs.vh"

module tb_index #(
    parameter JOURNAL_PAGES = 512
);

    `include "index_bench.svh"

    // Quiet check for long sweeps, counted once at the end
    integer sweep_errors;
    task automatic sweep(input string name, input bit ok);
        if (!ok) begin
            if (sweep_errors < 10)
                $display("  mismatch  %s", name);
            sweep_errors++;
        end
    endtask

    // Known misses, none listed at present
    integer missed = 0;

    // Slot pool stand-in
    logic [31:0] slot_memory [0:7][0:8191];
    logic [6:0]  slot_fill [0:7];
    integer      grants = 0, releases = 0;
    integer      journal_slot_a = -1, shared_journal_slot = 0;

    always @(posedge clk)
        slot_wr_ready <= $urandom_range(0, 1);

    always @(posedge clk) begin
        if (slot_wr_en)
            slot_memory[slot_wr_slot][slot_wr_addr] <= slot_wr_data;
        if (slot_fill_set)
            slot_fill[slot_fill_slot] <= slot_fill_count;
        if (slot_release)
            releases++;
    end

    initial begin
        forever begin
            @(posedge clk);
            if (slot_request && !slot_grant) begin
                repeat (5) @(posedge clk);
                slot_grant    <= 1;
                slot_grant_id <= (grants % 2 == 0) ? 3'd5 : 3'd6;
                grants++;
                @(posedge clk);
                slot_grant <= 0;
                @(posedge clk);
            end
        end
    end

    // Flash stand-in behind owner port 2
    logic [31:0] store [longint];
    bit          programmed [int];
    bit          factory_bad [int];
    integer      erase_ops = 0, erase_errors = 0, program_ops = 0, marker_ops = 0, die13_reads = 0;
    integer      die13_page_reads = 0;
    integer      die0_page_reads = 0;
    bit          corrupt_die0 = 0, corrupt_die13 = 0;
    bit          cut_die0 = 0;
    bit          cut_ends_ok = 0;
    int          cuts_served = 0;
    bit          erase_counting = 0;

    // Engine under power fail, which rejects every ERASE
    bit          quiesce = 0;
    integer      quiesce_erases = 0;

    // Journal pair erases held for a scaled tBERS, or failed on one die
    integer      journal_erase_hold = 0, journal_erases_submitted = 0;
    integer      fail_erase_die = -1, fail_erase_pair = -1, fail_erase_left = 0;

    function automatic bit journal_pair_erase(input logic [63:0] sub);
        return sub[63:61] == 3'd4 && (sub[60:57] == 4'd0 || sub[60:57] == 4'd13) && sub[51:41] < 11'd2;
    endfunction

    // Journal pair erases ended ABORTED on one die, or held on one die, and every submission of them
    integer      abort_journal_die = -1, abort_journal_pair = -1, abort_journal_left = 0;
    integer      hold_journal_die = -1, hold_journal_cycles = 0;

    typedef struct {
        int cycle;
        int die;
        int pair;
    } submission_t;

    submission_t journal_submissions [$];
    submission_t journal_aborts [$];

    // Flash reset at one data erase, which ends that erase and every operation queued behind it ABORTED
    integer      abort_at_erase = -1, erases_seen = 0, abort_left = 0, aborted_erases = 0;
    bit          erased_pairs [int];

    function automatic int page_key(input int die, input int pair, input int page);
        return (die << 20) | (pair << 9) | page;
    endfunction

    // Key of one word of a page, wide enough to keep the die
    function automatic longint word_key(input int key, input int word);
        return (longint'(key) << 13) | longint'(word);
    endfunction

    typedef struct {
        logic [63:0] sub;
        int          ready_at;
        bit          rejected;
    } operation_t;

    operation_t operations [$];
    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Journal erases and program times
    typedef struct {
        int served;
        int die;
        int pair;
        bit failed;
        int completed;
    } erase_t;

    erase_t journal_erases [$];
    int     program_cycle [int];

    always @(posedge clk) begin
        sub_ready <= ($urandom_range(0, 3) != 0);
        if (sub_valid && sub_ready) begin
            operation_t operation;
            operation.sub      = sub_data;
            // Keep data erases in flight for a while, so a flash reset finds many of them queued
            operation.ready_at = cycle + (erase_counting && sub_data[63:61] == 3'd4 ? 300 : $urandom_range(2, 20));
            if (journal_erase_hold != 0 && journal_pair_erase(sub_data))
                operation.ready_at = cycle + journal_erase_hold;
            if (journal_pair_erase(sub_data) && sub_data[60:57] == hold_journal_die)
                operation.ready_at = cycle + hold_journal_cycles;
            if (journal_pair_erase(sub_data))
                journal_submissions.push_back('{cycle, sub_data[60:57], sub_data[51:41]});
            journal_erases_submitted += journal_pair_erase(sub_data);
            operation.rejected = quiesce && sub_data[63:61] == 3'd4;
            quiesce_erases    += operation.rejected;
            operations.push_back(operation);
        end
    end

    task automatic serve(input logic [63:0] sub, input bit rejected, input bit aborted);
        int op, die, tag, pair, page, first, count, key;
        int erase_entry;
        bit failing;
        logic [7:0] status_byte;
        logic [2:0] status;
        op     = sub[63:61];
        die    = sub[60:57];
        tag    = sub[56:52];
        pair   = sub[51:41];
        page   = sub[40:32];
        first  = sub[`SUB_CW_FIRST];
        count  = sub[`SUB_CW_COUNT];
        status = 3'd0;
        status_byte = 8'hE0;
        key = page_key(die, pair, page);
        erase_entry = -1;
        if (aborted && op == 4 && erase_counting)
            aborted_erases++;

        // End the chosen journal pair erase ABORTED, as a flash reset or a power fail ends it
        if (op == 4 && !rejected && !aborted && (die == 0 || die == 13) && pair < 2 && abort_journal_left != 0 &&
            die == abort_journal_die && (abort_journal_pair < 0 || pair == abort_journal_pair)) begin
            abort_journal_left--;
            aborted = 1;
            journal_aborts.push_back('{cycle, die, pair});
        end
        if (rejected || aborted)
            op = 0;
        case (op)
            7: begin
                marker_ops++;
                if (factory_bad.exists((die << 12) | pair)) begin
                    if (pair % 2 == 0)
                        status_byte[0] = 1'b1;
                    else
                        status = 3'd3;
                end
            end
            4: begin
                if ((die == 0 || die == 13) && pair < 2) begin
                    failing = fail_erase_left != 0 && die == fail_erase_die && pair == fail_erase_pair;
                    erase_entry = journal_erases.size();
                    journal_erases.push_back('{cycle, die, pair, failing, 0});

                    // Leave a failed block as it was, pages and all
                    if (failing) begin
                        fail_erase_left--;
                        status         = 3'd1;
                        status_byte[0] = 1'b1;
                    end else begin
                        for (int p = 0; p < 512; p++)
                            programmed.delete(page_key(die, pair, p));
                    end
                end else if (erase_counting) begin
                    erases_seen++;
                    if (erases_seen == abort_at_erase) begin
                        abort_left = operations.size();
                        aborted    = 1;
                        aborted_erases++;
                    end else begin
                        erase_ops++;
                        erased_pairs[(die << 12) | pair] = 1;
                        if (pair < 4 || factory_bad.exists((die << 12) | pair))
                            erase_errors++;
                    end
                end
            end
            1: begin
                program_ops++;
                if (die == 0)
                    journal_slot_a = sub[`SUB_SLOT];
                if (die == 13 && sub[`SUB_SLOT] == journal_slot_a)
                    shared_journal_slot++;
                if (slot_fill[sub[`SUB_SLOT]] != 7'd64 || programmed.exists(key))
                    status = 3'd1;
                for (int w = 0; w < 8192; w++)
                    store[word_key(key, w)] = slot_memory[sub[`SUB_SLOT]][w];
                programmed[key] = 1;
                program_cycle[key] = cycle;
            end
            3: begin
                if (die == 13)
                    die13_reads++;
                if (die == 13 && count > 1)
                    die13_page_reads++;
                if (die == 0 && count > 1)
                    die0_page_reads++;
                for (int c = first; c < first + count; c++) begin
                    // Cut codeword 5 of a whole die 0 page after 30 words, pad it and mark its end, as a flash reset does
                    automatic bit cut = cut_die0 && die == 0 && count > 1 && c == first + 5;
                    @(posedge clk);
                    rd_valid  <= 1;
                    rd_header <= 1;
                    rd_data   <= {2'd2, die[3:0], tag[4:0], c[5:0],
                                  (corrupt_die0 && die == 0 || corrupt_die13 && die == 13) && count > 1,
                                  !programmed.exists(key), 5'd0, 8'd0};
                    for (int w = 0; w < 128; w++) begin
                        @(posedge clk);
                        rd_header <= cut && w == 127;
                        rd_last   <= (w == 127);
                        rd_data   <= cut && w >= 30 ? 32'd0 :
                                     programmed.exists(key) ? store[word_key(key, c * 128 + w)] : 32'hFFFFFFFF;
                    end
                    @(posedge clk);
                    rd_valid  <= 0;
                    rd_header <= 0;
                    rd_last   <= 0;
                    if (cut) begin
                        cut_die0 = 0;
                        cuts_served++;
                        status = cut_ends_ok ? 3'd0 : 3'd2;
                        break;
                    end
                end
            end
            default: ;
        endcase
        @(posedge clk);
        cpl_valid <= 1;
        cpl_data  <= {die[3:0], tag[4:0], rejected ? 3'd4 : aborted ? 3'd2 : status, status_byte, 12'd0};
        @(posedge clk);
        while (!cpl_ready) @(posedge clk);
        cpl_valid <= 0;
        if (erase_entry >= 0)
            journal_erases[erase_entry].completed = cycle;
    endtask

    initial begin
        forever begin
            @(posedge clk);
            if (operations.size() != 0 && (operations[0].ready_at <= cycle || abort_left != 0)) begin
                operation_t operation;
                bit         aborting;
                operation = operations.pop_front();
                aborting  = abort_left != 0;
                if (aborting)
                    abort_left--;
                serve(operation.sub, operation.rejected, aborting);
            end
        end
    end

    // Host side tasks
    task automatic run_command(input [7:0] code, output bit failed_flag);
        @(posedge clk);
        command_valid <= 1;
        command_code  <= code;
        @(posedge clk);
        command_valid <= 0;
        while (!command_finish) @(posedge clk);
        failed_flag = command_failed;
    endtask

    // Read a register and count the cycles to its acknowledge, waiting at most limit cycles (0 for no limit)
    task automatic register_read(input [15:0] address, input int limit, output [31:0] value, output int cycles);
        @(posedge clk);
        reg_valid <= 1;
        reg_write <= 0;
        reg_addr  <= address;
        @(posedge clk);
        reg_valid <= 0;
        cycles = 1;
        while (!reg_ack && (limit == 0 || cycles < limit)) begin
            @(posedge clk);
            cycles++;
        end
        value = reg_rdata;
    endtask

    task automatic read_register(input [15:0] address, output [31:0] value);
        int cycles;
        register_read(address, 0, value, cycles);
    endtask

    task automatic timed_read(input [15:0] address, output int cycles);
        logic [31:0] value;
        register_read(address, 100, value, cycles);
    endtask

    task automatic write_register(input [15:0] address, input [31:0] value);
        @(posedge clk);
        reg_valid <= 1;
        reg_write <= 1;
        reg_addr  <= address;
        reg_wdata <= value;
        @(posedge clk);
        reg_valid <= 0;
        while (!reg_ack) @(posedge clk);
    endtask

    // Pulse the core reset and let the index settle
    task automatic reset_core;
        rst = 1;
        repeat (10) @(posedge clk);
        rst = 0;
        repeat (200) @(posedge clk);
    endtask

    task automatic map_one(input [23:0] unit, output [3:0] die, output [10:0] pair, output [8:0] page,
                           output bit gap, output bit beyond);
        @(posedge clk);
        map_valid <= 1;
        map_unit  <= unit;
        @(posedge clk);
        while (!map_ready) @(posedge clk);
        map_valid <= 0;
        while (!map_done) @(posedge clk);
        die    = map_die;
        pair   = map_block_pair;
        page   = map_page;
        gap    = map_gap;
        beyond = map_beyond;
    endtask

    task automatic lookup(input [15:0] number, output bit found);
        @(posedge clk);
        rec_query_valid  <= 1;
        rec_query_number <= number;
        @(posedge clk);
        while (!rec_answer_valid) @(posedge clk);
        rec_query_valid <= 0;
        found = rec_found;
    endtask

    task automatic open_recording(output bit opened);
        @(posedge clk);
        open_valid <= 1;
        open_time  <= 48'h000100000000;
        @(posedge clk);
        while (!open_ready) @(posedge clk);
        open_valid <= 0;
        opened = !open_media_full;
    endtask

    // Close with one unit of frames, because a recording that closes with no frame is not stored
    task automatic close_recording(input [1:0] reason);
        @(posedge clk);
        close_valid  <= 1;
        close_reason <= reason;
        close_time   <= 48'h000200000000;
        close_frames <= 16;
        @(posedge clk);
        while (!close_ready) @(posedge clk);
        close_valid <= 0;
    endtask

    // Count the journal erases of one pair since a mark
    function automatic int erases_since(input int mark, input int pair);
        int total = 0;
        for (int i = mark; i < journal_erases.size(); i++)
            total += journal_erases[i].pair == pair;
        return total;
    endfunction

    function automatic int erases_after(input int mark, input int pair, input int die, input int after);
        int total = 0;
        for (int i = mark; i < journal_erases.size(); i++)
            total += journal_erases[i].pair == pair && journal_erases[i].die == die && journal_erases[i].served > after;
        return total;
    endfunction

    function automatic int last_erase(input int mark, input int pair);
        int latest = 0;
        for (int i = mark; i < journal_erases.size(); i++)
            if (journal_erases[i].pair == pair && journal_erases[i].served > latest)
                latest = journal_erases[i].served;
        return latest;
    endfunction

    function automatic int erases_completed(input int mark, input int pair);
        int latest = 0;
        for (int i = mark; i < journal_erases.size(); i++)
            if (journal_erases[i].pair == pair) begin
                if (journal_erases[i].completed == 0)
                    return 0;
                if (journal_erases[i].completed > latest)
                    latest = journal_erases[i].completed;
            end
        return latest;
    endfunction

    function automatic int pages_held(input int pair);
        int total = 0;
        for (int p = 0; p < 4; p++)
            total += programmed.exists(page_key(0, pair, p)) + programmed.exists(page_key(13, pair, p));
        return total;
    endfunction

    // Wait for both erases of a pair, or give up
    task automatic wait_erased(input int mark, input int pair);
        int waited = 0;
        while (erases_since(mark, pair) < 2 && waited < 200000) begin
            @(posedge clk);
            waited++;
        end
        repeat (200) @(posedge clk);
    endtask

    // Wait for a journal page on both dies, or give up
    function automatic bit both_copies(input int pair, input int page);
        return programmed.exists(page_key(0, pair, page)) && programmed.exists(page_key(13, pair, page));
    endfunction

    task automatic wait_both_copies(input int pair, input int page, input int limit);
        int waited = 0;
        while (!both_copies(pair, page) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
    endtask

    task automatic wait_programmed_at(input int pair, input int page);
        wait_both_copies(pair, page, 2000000);
    endtask

    task automatic wait_programmed(input int page);
        wait_both_copies(0, page, 2000000);
    endtask

    // Bounded forms of the host tasks, so a hung index fails a check instead of the run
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

    task automatic open_within(input int limit, output bit answered, output bit opened, output int waited);
        waited = 0;
        @(posedge clk);
        open_valid <= 1;
        open_time  <= 48'h000300000000;
        @(posedge clk);
        while (!open_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        open_valid <= 0;
        answered = open_ready;
        opened   = open_ready && !open_media_full;
    endtask

    task automatic allocate_within(input int limit, output bit answered, output int unit, output int die_out,
                                   output int pair_out, output int page_out);
        int waited = 0;
        @(posedge clk);
        alloc_valid <= 1;
        @(posedge clk);
        while (!alloc_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        alloc_valid <= 0;
        answered = alloc_ready && !alloc_media_full;
        unit     = alloc_unit;
        die_out  = alloc_die;
        pair_out = alloc_block_pair;
        page_out = alloc_page;
    endtask

    task automatic map_within(input [23:0] unit, input int limit, output bit answered, output [3:0] die_out,
                              output [10:0] pair_out, output [8:0] page_out, output bit gap_out, output bit beyond_out);
        int waited = 0;
        @(posedge clk);
        map_valid <= 1;
        map_unit  <= unit;
        @(posedge clk);
        while (!map_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        map_valid <= 0;
        while (!map_done && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        answered   = map_done;
        die_out    = map_die;
        pair_out   = map_block_pair;
        page_out   = map_page;
        gap_out    = map_gap;
        beyond_out = map_beyond;
    endtask

    task automatic close_within(input [1:0] reason, input int limit);
        int waited = 0;
        @(posedge clk);
        close_valid  <= 1;
        close_reason <= reason;
        close_time   <= 48'h000400000000;
        close_frames <= 16;
        @(posedge clk);
        while (!close_ready && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        close_valid <= 0;
    endtask

    function automatic int failed_erases(input int mark);
        int total = 0;
        for (int i = mark; i < journal_erases.size(); i++)
            total += journal_erases[i].failed;
        return total;
    endfunction

    // Journal pair erase submissions of one die and pair since a mark, and the cycle of the last one
    function automatic int submissions_since(input int mark, input int pair, input int die);
        int total = 0;
        for (int i = mark; i < journal_submissions.size(); i++)
            total += journal_submissions[i].pair == pair && journal_submissions[i].die == die;
        return total;
    endfunction

    function automatic int last_submission(input int mark, input int pair, input int die);
        int latest = 0;
        for (int i = mark; i < journal_submissions.size(); i++)
            if (journal_submissions[i].pair == pair && journal_submissions[i].die == die)
                latest = journal_submissions[i].cycle;
        return latest;
    endfunction

    // Latest completion of the erases served since a mark on every die and pair but one, or -1 while one is open
    function automatic int others_completed(input int mark, input int pair, input int die);
        int latest = 0;
        for (int i = mark; i < journal_erases.size(); i++)
            if (journal_erases[i].pair != pair || journal_erases[i].die != die) begin
                if (journal_erases[i].completed == 0)
                    return -1;
                if (journal_erases[i].completed > latest)
                    latest = journal_erases[i].completed;
            end
        return latest;
    endfunction

    function automatic int aborts_since(input int mark);
        return journal_aborts.size() - mark;
    endfunction

    // Scenario
    int          file, code, count;
    string       kind;
    int          a, b, c, e, f, g;
    logic [3:0]  die;
    logic [10:0] pair;
    logic [8:0]  page;
    bit          gap, beyond, failed_flag;
    logic [31:0] value;
    logic [31:0] expected_journal [0:8191];
    logic [31:0] format_media [0:0];
    int          map_units [$];
    int          map_expected [$];
    string       vectors;
    bit          opened, done_seen;
    int          mark, command_errors, written, erased_at;
    logic [31:0] expected_sequence, bad_before, unit_before;
    bit          found_before, found_during;
    bit          answered, finished, filled, mapped, found_reloaded;
    int          submitted, waited, number, first_unit, last_unit, opened_at, early;
    int          plain_cycles, entry_cycles;
    logic [31:0] next_number, position, bad_pairs;
    int          submission_mark, abort_mark, repeated_at, others_done;

    initial begin
        $display("recording index testbench");
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("no +vectors= directory given");
            $display("0 passed, 1 failed");
            $finish;
        end
        file = $fopen({vectors, "/scenario.txt"}, "r");
        if (file == 0) begin
            $display("cannot open the scenario");
            $display("0 passed, 1 failed");
            $finish;
        end
        $readmemh({vectors, "/journal.hex"}, expected_journal);
        $readmemh({vectors, "/media.hex"}, format_media);

        repeat (10) @(posedge clk);
        rst = 0;
        repeat (200) @(posedge clk);

        // Factory-marked pairs
        code = $fscanf(file, "%s", kind);
        while (kind == "B") begin
            code = $fscanf(file, "%d %d", a, b);
            factory_bad[(a << 12) | b] = 1;
            code = $fscanf(file, "%s", kind);
        end

        // Open, write a journal and fail power before the tables are known
        $display("opening a recording straight after reset");
        open_recording(opened);
        read_register(16'h042C, value);
        check($sformatf("open refused before any format, bulk erase or load (flags %08h)", value),
              !opened && !value[7] && !value[3] && !value[6]);
        run_command(8'd4, failed_flag);
        check("write journal fails before the tables are known", failed_flag);
        journal_request <= 1;
        count = 0;
        while (!journal_done && count < 10000) begin
            @(posedge clk);
            count++;
        end
        done_seen = journal_done;
        journal_request <= 0;
        repeat (200) @(posedge clk);
        check($sformatf("power-fail request answered without a journal (%0d cycles, %0d programs)", count,
                        program_ops),
              done_seen && program_ops == 0);

        // Load blank media, which has no journal on either copy
        run_command(8'd3, failed_flag);
        read_register(16'h042C, value);
        check($sformatf("load of blank media fails and leaves the index not loaded (flags %08h)", value),
              failed_flag && value[5] && !value[7]);
        die13_reads = 0;

        // Format under a new media number, without which a format of blank media is refused
        $display("format");
        write_media_number(format_media[0]);
        run_command(8'd1, failed_flag);
        check("format completes", !failed_flag);
        check($sformatf("one CHECK_MARKER per block pair (%0d)", marker_ops), marker_ops == 32768);
        read_register(16'h0430, value);
        check($sformatf("bad pairs found (%0d)", value), value == 10);
        check("first journal written on dies 0 and 13",
              programmed.exists(page_key(0, 0, 0)) && programmed.exists(page_key(13, 0, 0)));
        read_register(16'h0424, value);
        check($sformatf("journal sequence after format (%0d)", value), value == 1);

        // Open a recording
        $display("recording with failures");
        @(posedge clk);
        open_valid <= 1;
        open_time  <= 48'h000012345678;
        @(posedge clk);
        while (!open_ready) @(posedge clk);
        open_valid <= 0;
        check($sformatf("recording 0 opened (number %0d)", open_number), open_number == 0 && !open_media_full);

        // Allocate and report outcomes
        sweep_errors = 0;
        count = 0;
        while (kind == "A" || kind == "F" || kind == "X") begin
            if (kind == "A") begin
                code = $fscanf(file, "%d %d %d %d", a, b, c, e);
                @(posedge clk);
                unit_done_valid <= 0;
                alloc_valid     <= 1;
                @(posedge clk);
                while (!alloc_ready) @(posedge clk);
                alloc_valid <= 0;
                sweep($sformatf("unit %0d at die %0d pair %0d page %0d, expected %0d %0d %0d %0d", alloc_unit,
                                alloc_die, alloc_block_pair, alloc_page, a, b, c, e),
                      !alloc_media_full && alloc_unit == a && alloc_die == b && alloc_block_pair == c &&
                      alloc_page == e);
                count++;
            end else begin
                // Outcomes that follow each other arrive in consecutive cycles
                code = $fscanf(file, "%d", a);
                @(posedge clk);
                unit_done_valid  <= 1;
                unit_done_unit   <= a;
                unit_done_status <= kind == "F" ? 3'd1 : 3'd2;
            end
            code = $fscanf(file, "%s", kind);
        end
        @(posedge clk);
        unit_done_valid <= 0;
        check($sformatf("%0d allocations across bad pairs and grown defects match the model", count),
              sweep_errors == 0);

        // Close on clock loss
        code = $fscanf(file, "%s", kind);
        @(posedge clk);
        close_valid  <= 1;
        close_reason <= 2'd2;
        close_time   <= 48'h0000ABCDEF01;
        close_frames <= 271744;
        @(posedge clk);
        while (!close_ready) @(posedge clk);
        close_valid <= 0;
        wait_programmed(1);
        sweep_errors = 0;
        for (int w = 0; w < 8192; w++) begin
            sweep($sformatf("journal word %0d die 0 %08h, expected %08h", w, store[word_key(page_key(0, 0, 1), w)],
                            expected_journal[w]), store[word_key(page_key(0, 0, 1), w)] === expected_journal[w]);
            sweep($sformatf("journal word %0d die 13", w),
                  store[word_key(page_key(13, 0, 1), w)] === expected_journal[w]);
        end
        check("journal after the close matches the model on both copies", sweep_errors == 0);
        check("journal copies programmed from two slots", shared_journal_slot == 0);
        write_register(16'h0408, 0);
        read_register(16'h0410, value);
        check($sformatf("RECORDING_ENTRY number and flags (%08h)", value), value == 32'h00000005);
        read_register(16'h0418, value);
        check($sformatf("RECORDING_ENTRY last unit (%0d)", value), value == 16983);
        read_register(16'h0420, value);
        check($sformatf("COUNTS (%08h)", value), value == {7'd0, 9'd6, 8'd3, 8'd1});

        // Map every unit
        $display("unit map");
        sweep_errors = 0;
        count = 0;
        while (kind == "M") begin
            code = $fscanf(file, "%d %d %d %d %d %d", a, b, c, e, f, g);
            map_one(a, die, pair, page, gap, beyond);
            sweep($sformatf("map %0d: %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", a, die, pair, page, gap,
                            beyond, b, c, e, f, g),
                  die == b && (beyond ? 1'b1 : (pair == c && page == e)) && gap == f && beyond == g);
            if (count % 7 == 0) begin
                map_units.push_back(a);
                map_expected.push_back((c << 16) | (e << 2) | (f << 1) | g);
            end
            count++;
            code = $fscanf(file, "%s", kind);
        end
        check($sformatf("%0d units mapped as the model maps them", count), sweep_errors == 0);

        // Recording lookup
        @(posedge clk);
        rec_query_valid  <= 1;
        rec_query_number <= 0;
        @(posedge clk);
        while (!rec_answer_valid) @(posedge clk);
        rec_query_valid <= 0;
        check($sformatf("lookup of recording 0 (%0d to %0d)", rec_first_unit, rec_last_unit),
              rec_found && rec_first_unit == 0 && rec_last_unit == 16983);

        // Reload from the journal
        $display("load index");
        reset_core;
        run_command(8'd3, failed_flag);
        check("load completes", !failed_flag);
        read_register(16'h0400, value);
        check($sformatf("NEXT_UNIT after load (%0d)", value), value == 16984);
        read_register(16'h0404, value);
        check($sformatf("NEXT_RECORDING after load (%0d)", value), value == 1);
        read_register(16'h0428, value);
        check($sformatf("journal position after the load's own page 2 (%08h)", value), value == 3);
        sweep_errors = 0;
        for (int i = 0; i < map_units.size(); i++) begin
            map_one(map_units[i], die, pair, page, gap, beyond);
            sweep($sformatf("reloaded map %0d", map_units[i]),
                  (beyond ? {map_expected[i][0]} == 1'b1 :
                   ((pair << 16) | (page << 2) | (gap << 1) | beyond) == map_expected[i]));
        end
        check($sformatf("%0d units map the same after the reload", map_units.size()), sweep_errors == 0);

        // Reload with the die 0 copy uncorrectable
        // Count whole-page reads of die 13, because the load now reads codeword 0 of both dies in any case.
        corrupt_die0 = 1;
        die13_page_reads = 0;
        reset_core;
        run_command(8'd3, failed_flag);
        read_register(16'h0400, value);
        check($sformatf("load falls back to the die 13 copy (%0d whole-page reads)", die13_page_reads),
              !failed_flag && value == 16984 && die13_page_reads > 0);

        // Fail the load on both copies, and expect recordings refused until a load succeeds
        corrupt_die13 = 1;
        reset_core;
        open_recording(opened);
        check("open refused straight after a reset", !opened);
        run_command(8'd3, failed_flag);
        read_register(16'h042C, value);
        open_recording(opened);
        check($sformatf("failed load keeps the open refused (flags %08h)", value),
              failed_flag && value[5] && !value[7] && !opened);
        corrupt_die0 = 0;
        corrupt_die13 = 0;
        reset_core;
        run_command(8'd3, failed_flag);
        read_register(16'h042C, value);
        check($sformatf("load after the copies read clean (flags %08h)", value), !failed_flag && value[7] && !value[5]);

        // Bring the journal back to page 2 of pair 0 with pair 1 erased, where the cases below start
        // The loads above wrote pages 2 and 3 of pair 0 and page 0 of pair 1, and the last one erased pair 0.
        command_errors = 0;
        for (int i = 0; i < 5; i++) begin
            run_command(8'd4, failed_flag);
            command_errors += failed_flag;
        end
        read_register(16'h0428, value);
        check($sformatf("five write journals bring the journal to page 2 of pair 0 (%08h, %0d errors, %0d pages of pair 1 held)",
                        value, command_errors, pages_held(1)),
              command_errors == 0 && value == 32'h00000002 && pages_held(1) == 0);

        // Power-fail journal
        $display("power-fail journal");
        journal_request <= 1;
        while (!journal_done) @(posedge clk);
        @(posedge clk);
        journal_request <= 0;
        check("journal written on both copies on request",
              programmed.exists(page_key(0, 0, 2)) && programmed.exists(page_key(13, 0, 2)) &&
              store[word_key(page_key(0, 0, 2), 1)] == 11);

        // Bulk erase refused while playback is enabled
        $display("bulk erase with playback enabled");
        code = $fscanf(file, "%s", kind);
        code = $fscanf(file, "%d", a);
        read_register(16'h0400, unit_before);
        erase_counting  = 1;
        playback_enable <= 1;
        run_command(8'd2, failed_flag);
        repeat (2000) @(posedge clk);
        read_register(16'h0400, value);
        check($sformatf("COMMAND 2 fails at once with playback enabled (%0d erases, NEXT_UNIT %0d)", erases_seen, value),
              failed_flag && erases_seen == 0 && value == unit_before);
        playback_enable <= 0;

        // Bulk erase with a flash reset in the middle, and a lookup while it runs
        $display("bulk erase with a flash reset at erase 3000");
        read_register(16'h0430, bad_before);
        lookup(0, found_before);
        abort_at_erase = 3000;
        fork
            run_command(8'd2, failed_flag);
            begin
                while (erases_seen < 1000) @(posedge clk);
                lookup(0, found_during);
            end
        join
        erase_counting = 0;
        check($sformatf("lookup answers not found while the bulk erase runs (found before %0d, during %0d)",
                        found_before, found_during), found_before && !found_during);
        check("bulk erase completes", !failed_flag);
        read_register(16'h0430, value);
        check($sformatf("every good data pair erased (%0d pairs, expected %0d, %0d erases, %0d aborted and repeated)",
                        erased_pairs.size(), a, erase_ops, aborted_erases),
              erased_pairs.size() == a && erase_errors == 0 && aborted_erases > 1);
        check($sformatf("no pair marked bad by the aborted erases (BAD_PAIRS %0d, %0d before)", value, bad_before),
              value == bad_before);
        read_register(16'h0400, value);
        check($sformatf("NEXT_UNIT cleared (%0d)", value), value == 0);
        read_register(16'h0420, value);
        check($sformatf("COUNTS cleared (%08h)", value), value == 0);
        code = $fscanf(file, "%s", kind);
        sweep_errors = 0;
        count = 0;
        while (kind == "N") begin
            code = $fscanf(file, "%d %d %d %d %d %d", a, b, c, e, f, g);
            map_one(a, die, pair, page, gap, beyond);
            sweep($sformatf("erased map %0d: %0d %0d %0d", a, die, pair, page),
                  die == b && pair == c && page == e && gap == f && beyond == g);
            count++;
            code = $fscanf(file, "%s", kind);
        end
        check($sformatf("%0d units map with grown defects folded into the table", count), sweep_errors == 0);
        // Journal pair switch
        $display("journal pair switch after %0d pages", JOURNAL_PAGES);
        read_register(16'h0428, value);
        check($sformatf("bulk erase journal filled pair 0, next write goes to pair 1 (%08h)", value),
              JOURNAL_PAGES != 4 || value == 32'h00010000);
        check("full pair kept until the new pair holds a page",
              programmed.exists(page_key(0, 0, 3)) && programmed.exists(page_key(13, 0, 3)));
        reset_core;
        run_command(8'd3, failed_flag);
        read_register(16'h0428, value);
        check($sformatf("load of a full pair writes its page on page 0 of pair 1 (%08h)", value),
              !failed_flag && (JOURNAL_PAGES != 4 || value == 32'h00010001));
        run_command(8'd4, failed_flag);
        read_register(16'h0428, value);
        check($sformatf("write journal goes to pair 1 page 1 (%08h)", value),
              !failed_flag && (JOURNAL_PAGES != 4 || value == 32'h00010002));
        count = 0;
        for (int p = 0; p < 4; p++)
            count += programmed.exists(page_key(0, 0, p)) + programmed.exists(page_key(13, 0, p));
        check($sformatf("old pair erased on both dies once the new pair holds a page (%0d pages left)", count),
              JOURNAL_PAGES != 4 || (count == 0 && programmed.exists(page_key(0, 1, 0)) &&
                                     programmed.exists(page_key(13, 1, 0))));
        reset_core;
        run_command(8'd3, failed_flag);
        read_register(16'h0424, value);
        check($sformatf("reload finds the newest page in pair 1 and writes the next (sequence %0d)", value),
              !failed_flag && value == 15);

        // Switch pairs, then write the first pages of the new pair while a recording is open
        $display("spare erase held while a recording is open");
        check("case needs four pages to a pair", JOURNAL_PAGES == 4);
        command_errors = 0;
        for (int i = 0; i < 1; i++) begin
            run_command(8'd4, failed_flag);
            command_errors += failed_flag;
        end
        read_register(16'h0428, value);
        check($sformatf("page 3 fills pair 1 after the two loads' pages, next write goes to pair 0 (%08h)", value),
              command_errors == 0 && value == 32'h00000000);
        open_recording(opened);
        check("recording opened after the switch", opened);
        mark = journal_erases.size();
        run_command(8'd4, failed_flag);
        command_errors += failed_flag;
        run_command(8'd4, failed_flag);
        command_errors += failed_flag;
        repeat (20000) @(posedge clk);
        read_register(16'h042C, value);
        check($sformatf("pages 0 and 1 of pair 0 written with the recording open (flags %08h)", value),
              command_errors == 0 && value[6] && programmed.exists(page_key(0, 0, 1)) &&
              programmed.exists(page_key(13, 0, 1)));
        check($sformatf("no erase of pair 1 while the recording is open (%0d erases, %0d pages held)",
                        erases_since(mark, 1), pages_held(1)),
              erases_since(mark, 1) == 0 && pages_held(1) == 8);

        // Close, and expect the erase after the close journal
        close_recording(2'd0);
        wait_programmed(2);
        wait_erased(mark, 1);
        written = program_cycle[page_key(0, 0, 2)] > program_cycle[page_key(13, 0, 2)] ?
                  program_cycle[page_key(0, 0, 2)] : program_cycle[page_key(13, 0, 2)];
        check($sformatf("close journal on page 2, then pair 1 erased on dies 0 and 13 (%0d and %0d of %0d erases)",
                        erases_after(mark, 1, 0, written), erases_after(mark, 1, 13, written),
                        journal_erases.size() - mark),
              journal_erases.size() - mark == 2 && erases_after(mark, 1, 0, written) == 1 &&
              erases_after(mark, 1, 13, written) == 1 && pages_held(1) == 0);

        // Switch again, and hold the erase through a power-fail close
        mark = journal_erases.size();
        run_command(8'd4, failed_flag);
        command_errors = failed_flag;
        read_register(16'h0428, value);
        check($sformatf("page 3 fills pair 0, next write goes to pair 1 (%08h)", value),
              command_errors == 0 && value == 32'h00010000);
        open_recording(opened);
        run_command(8'd4, failed_flag);
        command_errors += failed_flag;
        repeat (20000) @(posedge clk);
        check($sformatf("page 0 of the erased pair 1 written with a recording open (%0d erases of pair 0)",
                        erases_since(mark, 0)),
              opened && command_errors == 0 && programmed.exists(page_key(0, 1, 0)) &&
              programmed.exists(page_key(13, 1, 0)) && erases_since(mark, 0) == 0 && pages_held(0) == 8);
        close_recording(2'd1);
        repeat (20000) @(posedge clk);
        check($sformatf("power-fail close writes no journal and erases nothing (%0d erases)",
                        journal_erases.size() - mark),
              journal_erases.size() == mark && !programmed.exists(page_key(0, 1, 1)));
        run_command(8'd4, failed_flag);
        wait_erased(mark, 0);
        written = program_cycle[page_key(0, 1, 1)] > program_cycle[page_key(13, 1, 1)] ?
                  program_cycle[page_key(0, 1, 1)] : program_cycle[page_key(13, 1, 1)];
        check($sformatf("write journal with no recording open, then pair 0 erased on dies 0 and 13 (%0d and %0d of %0d)",
                        erases_after(mark, 0, 0, written), erases_after(mark, 0, 13, written),
                        journal_erases.size() - mark),
              !failed_flag && journal_erases.size() - mark == 2 && erases_after(mark, 0, 0, written) == 1 &&
              erases_after(mark, 0, 13, written) == 1 && pages_held(0) == 0);

        // Reload and find the newest page
        read_register(16'h0424, expected_sequence);
        reset_core;
        run_command(8'd3, failed_flag);
        read_register(16'h0424, value);
        check($sformatf("reload finds the newest page and writes the next (sequence %0d, newest %0d)", value,
                        expected_sequence),
              !failed_flag && value == expected_sequence + 1 && value == 23);
        read_register(16'h0428, value);
        check($sformatf("journal position after the reload's page 2 of pair 1 (%08h)", value), value == 32'h00010003);

        // Fill pair 1, then serve a power fail whose journal is the first page of pair 0
        $display("power-fail journal as the first page of a pair");
        command_errors = 0;
        for (int i = 0; i < 1; i++) begin
            run_command(8'd4, failed_flag);
            command_errors += failed_flag;
        end
        read_register(16'h0428, value);
        check($sformatf("page 3 fills pair 1 after the reload's page 2, next write goes to pair 0 (%08h)", value),
              command_errors == 0 && value == 32'h00000000);
        open_recording(opened);
        close_recording(2'd1);
        repeat (2000) @(posedge clk);
        mark = journal_erases.size();
        quiesce = 1;
        journal_request <= 1;
        count = 0;
        while (!journal_done && count < 200000) begin
            @(posedge clk);
            count++;
        end
        done_seen = journal_done;
        journal_request <= 0;
        repeat (200) @(posedge clk);
        quiesce = 0;
        check($sformatf("journal_done after the power-fail journal (%0d cycles)", count),
              opened && done_seen && programmed.exists(page_key(0, 0, 0)) && programmed.exists(page_key(13, 0, 0)));
        check($sformatf("no ERASE submitted while serving the power fail (%0d rejected, %0d pages of pair 1 held)",
                        quiesce_erases, pages_held(1)),
              quiesce_erases == 0 && journal_erases.size() == mark && pages_held(1) == 8);

        // Erase the full pair after the next journal with no recording open
        run_command(8'd4, failed_flag);
        wait_erased(mark, 1);
        written = program_cycle[page_key(0, 0, 1)] > program_cycle[page_key(13, 0, 1)] ?
                  program_cycle[page_key(0, 0, 1)] : program_cycle[page_key(13, 0, 1)];
        check($sformatf("next write journal, then pair 1 erased on dies 0 and 13 (%0d and %0d of %0d)",
                        erases_after(mark, 1, 0, written), erases_after(mark, 1, 13, written),
                        journal_erases.size() - mark),
              !failed_flag && journal_erases.size() - mark == 2 && erases_after(mark, 1, 0, written) == 1 &&
              erases_after(mark, 1, 13, written) == 1 && pages_held(1) == 0);
        read_register(16'h0424, expected_sequence);
        reset_core;
        run_command(8'd3, failed_flag);
        read_register(16'h0424, value);
        check($sformatf("reload finds the page after the power-fail journal and writes the next (sequence %0d, newest %0d)",
                        value, expected_sequence),
              !failed_flag && value == expected_sequence + 1 && value == 27);

        // Fill a pair while recordings stay open, so the spare is never erased before the switch
        $display("journal pair filled with a recording open");
        read_register(16'h0428, value);
        check($sformatf("journal position before the case, after the reload's page 2 (%08h)", value),
              value == 32'h00000003);
        open_recording(opened);
        mark = journal_erases.size();
        command_errors = 0;
        for (int i = 0; i < 4; i++) begin
            run_command(8'd4, failed_flag);
            command_errors += failed_flag;
        end
        read_register(16'h0428, value);
        check($sformatf("page 3 of pair 0 and 0 to 2 of pair 1 written with the recording open (%08h, %0d pages of pair 0 held)",
                        value, pages_held(0)),
              opened && command_errors == 0 && value == 32'h00010003 && pages_held(0) == 8 &&
              journal_erases.size() == mark);
        run_command(8'd4, failed_flag);
        repeat (2000) @(posedge clk);
        read_register(16'h042C, value);
        check($sformatf("write journal refused at the last page while the spare holds pages (flags %08h)", value),
              failed_flag && value[8] && !value[4] && !programmed.exists(page_key(0, 1, 3)) &&
              journal_erases.size() == mark);

        // Power fail takes the kept page
        close_recording(2'd1);
        repeat (2000) @(posedge clk);
        quiesce = 1;
        journal_request <= 1;
        count = 0;
        while (!journal_done && count < 200000) begin
            @(posedge clk);
            count++;
        end
        done_seen = journal_done;
        journal_request <= 0;
        repeat (200) @(posedge clk);
        quiesce = 0;
        read_register(16'h042C, value);
        check($sformatf("power-fail journal on the kept page 3 of pair 1, no ERASE (flags %08h, %0d rejected)", value,
                        quiesce_erases),
              done_seen && programmed.exists(page_key(0, 1, 3)) && programmed.exists(page_key(13, 1, 3)) &&
              !value[4] && !value[8] && quiesce_erases == 0 && journal_erases.size() == mark);

        // The next write with no recording open erases the spare first and moves to it, then erases the full pair
        run_command(8'd4, failed_flag);
        erased_at = last_erase(mark, 0);
        written = programmed.exists(page_key(0, 0, 0)) && programmed.exists(page_key(13, 0, 0)) ?
                  program_cycle[page_key(0, 0, 0)] : 0;
        read_register(16'h0428, value);
        check($sformatf("write journal erases pair 0 on both dies, writes its page 0, then erases pair 1 (%0d and %0d erases, position %08h)",
                        erases_since(mark, 0), erases_since(mark, 1), value),
              !failed_flag && erases_since(mark, 0) == 2 && erases_since(mark, 1) == 2 &&
              journal_erases.size() - mark == 4 && written > erased_at && erases_after(mark, 1, 0, written) == 1 &&
              erases_after(mark, 1, 13, written) == 1 && value == 32'h00000001 && pages_held(1) == 0);
        read_register(16'h0424, expected_sequence);
        reset_core;
        run_command(8'd3, failed_flag);
        read_register(16'h0424, value);
        check($sformatf("reload finds the page written after the pair filled and writes the next (sequence %0d, newest %0d)",
                        value, expected_sequence), !failed_flag && value == expected_sequence + 1);

        // Reach the last page again with a recording open, then close it: the close journal erases the spare first
        command_errors = 0;
        open_recording(opened);
        mark = journal_erases.size();
        for (int i = 0; i < 5; i++) begin
            run_command(8'd4, failed_flag);
            command_errors += failed_flag;
        end
        read_register(16'h0428, value);
        check($sformatf("pair 0 filled and pair 1 up to its last page with a recording open (%08h)", value),
              opened && command_errors == 0 && value == 32'h00010003 && journal_erases.size() == mark);
        close_recording(2'd0);
        wait_programmed_at(1, 3);
        repeat (2000) @(posedge clk);
        erased_at = last_erase(mark, 0);
        written = programmed.exists(page_key(0, 1, 3)) && programmed.exists(page_key(13, 1, 3)) ?
                  program_cycle[page_key(0, 1, 3)] : 0;
        read_register(16'h0428, value);
        check($sformatf("close journal erases pair 0, then takes the last page of pair 1 (%0d erases, position %08h)",
                        erases_since(mark, 0), value),
              erases_since(mark, 0) == 2 && journal_erases.size() - mark == 2 && written > erased_at &&
              value == 32'h00000000 && pages_held(0) == 0);

        // Hold the spare erase that follows a close journal, and ask for the next recording while it runs
        // The hold of 50,000 cycles is far below tBERS but far above the few cycles of an open.
        $display("recording opened during the spare erase");
        journal_erase_hold = 50000;
        open_within(5000, answered, opened, waited);
        close_within(2'd0, 5000);
        mark = journal_erases.size();
        submitted = journal_erases_submitted;
        waited = 0;
        while (journal_erases_submitted == submitted && waited < 200000) begin
            @(posedge clk);
            waited++;
        end
        check($sformatf("close journal on page 0 of pair 0, then the erase of pair 1 submitted (%0d cycles)", waited),
              opened && both_copies(0, 0) && journal_erases_submitted > submitted && journal_erases.size() == mark &&
              pages_held(1) == 8);

        // Expect the answer only once both erases have completed
        read_register(16'h0404, next_number);
        open_within(200000, answered, opened, waited);
        opened_at = cycle;
        number = open_number;
        erased_at = erases_completed(mark, 1);
        read_register(16'h042C, value);
        check($sformatf("open of recording %0d answered %0d cycles after both erases of pair 1 completed, not before (waited %0d, %0d erases, flags %08h)",
                        number, opened_at - erased_at, waited, journal_erases.size() - mark, value),
              answered && opened && number == next_number && value[6] && erases_since(mark, 1) == 2 &&
              erased_at != 0 && opened_at > erased_at && opened_at - erased_at < 100);

        // Allocate as the striper would after the answer, and expect no unit on dies 0 and 13 before the erases ended
        sweep_errors = 0;
        early = 0;
        for (int i = 0; i < 16; i++) begin
            allocate_within(5000, answered, a, b, c, e);
            sweep($sformatf("allocation %0d after the open", i), answered);
            if ((b == 0 || b == 13) && (erased_at == 0 || cycle <= erased_at))
                early++;
            map_within(a, 5000, mapped, die, pair, page, gap, beyond);
            sweep($sformatf("map of unit %0d after the open: %0d %0d %0d %0d %0d, allocated %0d %0d %0d", a, die,
                            pair, page, gap, beyond, b, c, e),
                  mapped && die == b && pair == c && page == e && !gap && !beyond);
            if (i == 0)
                first_unit = a;
            last_unit = a;
        end
        check($sformatf("16 units allocated and mapped, none on die 0 or 13 before the erases completed (units %0d to %0d, %0d early)",
                        first_unit, last_unit, early),
              sweep_errors == 0 && last_unit == first_unit + 15 && early == 0);

        // Check the erase itself
        wait_erased(mark, 1);
        journal_erase_hold = 0;
        check($sformatf("spare erase completes once on dies 0 and 13 (%0d and %0d of %0d erases, %0d failed)",
                        erases_after(mark, 1, 0, 0), erases_after(mark, 1, 13, 0), journal_erases.size() - mark,
                        failed_erases(mark)),
              journal_erases.size() - mark == 2 && erases_after(mark, 1, 0, 0) == 1 &&
              erases_after(mark, 1, 13, 0) == 1 && pages_held(1) == 0);

        // Write journals after the erase, with the recording open and at its close
        command_within(8'd4, 200000, finished, failed_flag);
        read_register(16'h0428, position);
        read_register(16'h042C, value);
        check($sformatf("write journal with the recording open lands on page 1 of pair 0 (position %08h, flags %08h)",
                        position, value),
              finished && !failed_flag && both_copies(0, 1) && position == 32'h00000002 && !value[4] && !value[8]);
        close_within(2'd0, 5000);
        wait_both_copies(0, 2, 200000);
        repeat (2000) @(posedge clk);
        read_register(16'h0428, position);
        read_register(16'h042C, value);
        check($sformatf("close journal lands on page 2 of pair 0 with no further erase (position %08h, flags %08h, %0d erases)",
                        position, value, journal_erases.size() - mark),
              both_copies(0, 2) && position == 32'h00000003 && !value[4] && !value[8] && journal_erases.size() - mark == 2);

        // Reload, and find the recording that opened during the erase
        read_register(16'h0424, expected_sequence);
        reset_core;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0424, value);
        lookup(number, found_reloaded);
        check($sformatf("reload finds the newest page and writes the next (sequence %0d, newest %0d) and recording %0d with units %0d to %0d",
                        value, expected_sequence, number, rec_first_unit, rec_last_unit),
              finished && !failed_flag && value == expected_sequence + 1 && found_reloaded && rec_first_unit == first_unit &&
              rec_last_unit == last_unit);

        // The reload's page filled pair 0, so fail the erase of pair 0 on die 0 when the journal moves to pair 1
        $display("failed erase of the spare pair");
        filled = finished && !failed_flag && both_copies(0, 3);
        read_register(16'h0430, bad_before);
        mark = journal_erases.size();
        fail_erase_die  = 0;
        fail_erase_pair = 0;
        // Keep the die 0 erase failing until the command below, so that the kept page is checked
        // whether or not the close journal tries the erase again.
        fail_erase_left = 1000;
        command_within(8'd4, 200000, finished, failed_flag);
        repeat (20000) @(posedge clk);
        read_register(16'h0428, position);
        read_register(16'h042C, value);
        check($sformatf("page 3 fills pair 0, and the next write journal lands on page 0 of pair 1 (position %08h)", position),
              filled && finished && both_copies(1, 0) && position == 32'h00010001);
        check($sformatf("erase of pair 0 tried once on each die, fails on die 0 and is not repeated (%0d and %0d of %0d erases, %0d failed, %0d pages left)",
                        erases_after(mark, 0, 0, 0), erases_after(mark, 0, 13, 0), journal_erases.size() - mark,
                        failed_erases(mark), pages_held(0)),
              journal_erases.size() - mark == 2 && erases_after(mark, 0, 0, 0) == 1 && erases_after(mark, 0, 13, 0) == 1 &&
              failed_erases(mark) == 1 && pages_held(0) == 4);
        read_register(16'h0430, bad_pairs);
        check($sformatf("failed spare erase shown to the host (COMMAND 4 failed %0d, flags %08h, BAD_PAIRS %0d, %0d before)",
                        failed_flag, value, bad_pairs, bad_before),
              failed_flag || value[4]);
        check($sformatf("INDEX_FLAGS bit 9 set by the failed erase (flags %08h)", value), value[9]);

        // Close a recording, which writes its journal but leaves the erase to a command
        open_within(5000, answered, opened, waited);
        close_within(2'd0, 5000);
        wait_both_copies(1, 1, 200000);
        repeat (20000) @(posedge clk);
        read_register(16'h0428, position);
        check($sformatf("close journal lands on page 1 of pair 1 (position %08h)", position),
              opened && both_copies(1, 1) && position == 32'h00010002);
        check($sformatf("close journal leaves the failed erase to a command (%0d erases, last at cycle %0d, page written at %0d)",
                        journal_erases.size() - mark, last_erase(mark, 0),
                        both_copies(1, 1) ? program_cycle[page_key(0, 1, 1)] : 0),
              journal_erases.size() - mark == 2);

        // The spare still holds pages, so the last page must stay kept
        mark = journal_erases.size();
        open_within(5000, answered, opened, waited);
        command_within(8'd4, 200000, finished, failed_flag);
        check("write journal with a recording open lands on page 2 of pair 1",
              opened && finished && !failed_flag && both_copies(1, 2));
        command_within(8'd4, 200000, finished, failed_flag);
        repeat (2000) @(posedge clk);
        read_register(16'h042C, value);
        check($sformatf("write journal refused at the kept page 3 of pair 1 (flags %08h, %0d erases)", value,
                        journal_erases.size() - mark),
              finished && failed_flag && value[8] && !programmed.exists(page_key(0, 1, 3)) &&
              !programmed.exists(page_key(13, 1, 3)) && journal_erases.size() == mark);
        close_within(2'd1, 5000);
        repeat (2000) @(posedge clk);

        // A command with no recording open tries the erase again before it takes the kept page
        fail_erase_left = 0;
        command_within(8'd4, 200000, finished, failed_flag);
        repeat (2000) @(posedge clk);
        erased_at = last_erase(mark, 0);
        written = both_copies(1, 3) ? (program_cycle[page_key(0, 1, 3)] < program_cycle[page_key(13, 1, 3)] ?
                                       program_cycle[page_key(0, 1, 3)] : program_cycle[page_key(13, 1, 3)]) : 0;
        read_register(16'h0428, position);
        read_register(16'h042C, value);
        check($sformatf("write journal erases pair 0 again, then takes page 3 of pair 1 (%0d erases of die 0, %0d pages left, position %08h, flags %08h)",
                        erases_after(mark, 0, 0, 0), pages_held(0), position, value),
              finished && !failed_flag && erases_after(mark, 0, 0, 0) >= 1 && pages_held(0) == 0 &&
              written > erased_at && position == 32'h00000000 && !value[8]);
        check($sformatf("INDEX_FLAGS bit 9 cleared by the retried erase (flags %08h)", value), !value[9]);

        // Reload after the retried erase, and end the spare erase of pair 1 that follows the load's page ABORTED
        // on die 13 only
        $display("aborted erase of the spare pair");
        read_register(16'h0424, expected_sequence);
        mark            = journal_erases.size();
        submission_mark = journal_submissions.size();
        abort_mark      = journal_aborts.size();
        abort_journal_die  = 13;
        abort_journal_pair = 1;
        abort_journal_left = 1;
        reset_core;
        command_within(8'd3, 2000000, finished, failed_flag);
        repeat (5000) @(posedge clk);
        abort_journal_left = 0;
        read_register(16'h0424, value);
        read_register(16'h0428, position);
        check($sformatf("reload finds the newest page after the retried erase and writes the next (sequence %0d, newest %0d, position %08h)",
                        value, expected_sequence, position),
              finished && !failed_flag && value == expected_sequence + 1 && position == 32'h00000001);
        check($sformatf("reload lands its page on page 0 of pair 0 and then erases pair 1 (position %08h, failed %0d)",
                        position, failed_flag),
              finished && !failed_flag && both_copies(0, 0) && position == 32'h00000001);
        repeated_at = last_submission(submission_mark, 1, 13);
        others_done = others_completed(mark, 1, 13);
        check($sformatf("only the ERASE that ended ABORTED is repeated (die 0 submitted %0d times, die 13 %0d times, %0d aborted)",
                        submissions_since(submission_mark, 1, 0), submissions_since(submission_mark, 1, 13),
                        aborts_since(abort_mark)),
              aborts_since(abort_mark) == 1 && submissions_since(submission_mark, 1, 0) == 1 &&
              submissions_since(submission_mark, 1, 13) == 2);
        check($sformatf("repeat on die 13 submitted once the die 0 ERASE had completed (cycle %0d, die 0 done at %0d)",
                        repeated_at, others_done),
              others_done > 0 && repeated_at > others_done);
        check($sformatf("pair 1 erased on both dies (%0d and %0d erases served, %0d pages left)",
                        erases_after(mark, 1, 0, 0), erases_after(mark, 1, 13, 0), pages_held(1)),
              erases_after(mark, 1, 0, 0) == 1 && erases_after(mark, 1, 13, 0) == 1 && pages_held(1) == 0);

        // Time an entry read against a plain register read, with no lookup in progress
        timed_read(16'h0400, plain_cycles);
        timed_read(16'h0410, entry_cycles);
        check($sformatf("entry read answered four cycles after a plain read (%0d and %0d cycles)", entry_cycles,
                        plain_cycles), entry_cycles == plain_cycles + 4);

        // Fill pair 0, so the next page lands on the pair whose erase was repeated
        command_errors = 0;
        for (int i = 0; i < 3; i++) begin
            command_within(8'd4, 200000, finished, failed_flag);
            command_errors += !finished || failed_flag;
        end
        read_register(16'h0428, position);
        check($sformatf("pages 1 to 3 fill pair 0, next write goes to pair 1 (position %08h, %0d errors)", position,
                        command_errors),
              command_errors == 0 && position == 32'h00010000);

        // Land page 0 on pair 1, then end the erase of pair 0 ABORTED on die 0 while die 13 is still erasing
        mark            = journal_erases.size();
        submission_mark = journal_submissions.size();
        abort_mark      = journal_aborts.size();
        abort_journal_die   = 0;
        abort_journal_pair  = 0;
        abort_journal_left  = 1;
        hold_journal_die    = 13;
        hold_journal_cycles = 3000;
        command_within(8'd4, 200000, finished, failed_flag);
        repeat (8000) @(posedge clk);
        abort_journal_left = 0;
        hold_journal_die   = -1;
        read_register(16'h0428, position);
        check($sformatf("journal page lands on page 0 of pair 1 on both dies after the repeated erase (position %08h, failed %0d)",
                        position, failed_flag),
              finished && !failed_flag && both_copies(1, 0) && position == 32'h00010001);
        repeated_at = last_submission(submission_mark, 0, 0);
        others_done = others_completed(mark, 0, 0);
        check($sformatf("only the die 0 ERASE that ended ABORTED is repeated (die 0 submitted %0d times, die 13 %0d times, %0d aborted)",
                        submissions_since(submission_mark, 0, 0), submissions_since(submission_mark, 0, 13),
                        aborts_since(abort_mark)),
              aborts_since(abort_mark) == 1 && submissions_since(submission_mark, 0, 0) == 2 &&
              submissions_since(submission_mark, 0, 13) == 1);
        check($sformatf("repeat on die 0 waits for the held die 13 ERASE to complete (cycle %0d, die 13 done at %0d)",
                        repeated_at, others_done),
              others_done > 0 && repeated_at > others_done);
        check($sformatf("pair 0 erased on both dies (%0d and %0d erases served, %0d pages left)",
                        erases_after(mark, 0, 0, 0), erases_after(mark, 0, 13, 0), pages_held(0)),
              erases_after(mark, 0, 0, 0) == 1 && erases_after(mark, 0, 13, 0) == 1 && pages_held(0) == 0);

        // Reload, and find the page written around the aborted erases
        read_register(16'h0424, expected_sequence);
        reset_core;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0424, value);
        read_register(16'h0428, position);
        check($sformatf("reload after the aborted erases finds the newest page and writes the next (sequence %0d, newest %0d, position %08h)",
                        value, expected_sequence, position),
              finished && !failed_flag && value == expected_sequence + 1 && position == 32'h00010002);

        // Format again, with the erase of pair 0 on die 13 ended ABORTED while the other journal erases run
        $display("aborted journal erase in a format");
        mark            = journal_erases.size();
        submission_mark = journal_submissions.size();
        abort_mark      = journal_aborts.size();
        abort_journal_die  = 13;
        abort_journal_pair = 0;
        abort_journal_left = 1;
        command_within(8'd1, 4000000, finished, failed_flag);
        repeat (5000) @(posedge clk);
        abort_journal_left = 0;
        repeated_at = last_submission(submission_mark, 0, 13);
        others_done = others_completed(mark, 0, 13);
        check($sformatf("format completes around the aborted erase (finished %0d, failed %0d)", finished, failed_flag),
              finished && !failed_flag);
        check($sformatf("format repeats only the aborted ERASE (pair 0: %0d and %0d, pair 1: %0d and %0d submissions on dies 0 and 13, %0d aborted)",
                        submissions_since(submission_mark, 0, 0), submissions_since(submission_mark, 0, 13),
                        submissions_since(submission_mark, 1, 0), submissions_since(submission_mark, 1, 13),
                        aborts_since(abort_mark)),
              aborts_since(abort_mark) == 1 && submissions_since(submission_mark, 0, 0) == 1 &&
              submissions_since(submission_mark, 0, 13) == 2 && submissions_since(submission_mark, 1, 0) == 1 &&
              submissions_since(submission_mark, 1, 13) == 1);
        check($sformatf("format's repeat submitted once the other three ERASEs had completed (cycle %0d, last done at %0d)",
                        repeated_at, others_done),
              others_done > 0 && repeated_at > others_done);
        check($sformatf("format's journal page 0 on both dies and nothing else in either pair (%0d and %0d pages held in pairs 0 and 1)",
                        pages_held(0), pages_held(1)),
              both_copies(0, 0) && pages_held(0) == 2 && pages_held(1) == 0);
        read_register(16'h0424, expected_sequence);
        reset_core;
        command_within(8'd3, 2000000, finished, failed_flag);
        read_register(16'h0424, value);
        read_register(16'h0428, position);
        check($sformatf("reload after the format finds its page 0 and writes page 1 (sequence %0d, newest %0d, position %08h)",
                        value, expected_sequence, position),
              finished && !failed_flag && value == expected_sequence + 1 && value == 2 && position == 32'h00000002);

        // Format once more with the ERASE of pair 1 failing on die 0, then retry it by command
        $display("failed spare erase in a format");
        mark            = journal_erases.size();
        fail_erase_die  = 0;
        fail_erase_pair = 1;
        fail_erase_left = 1000;
        command_within(8'd1, 4000000, finished, failed_flag);
        repeat (5000) @(posedge clk);
        fail_erase_left = 0;
        read_register(16'h042C, value);
        read_register(16'h0428, position);
        check($sformatf("format with a failed spare erase writes page 0 and fails with INDEX_FLAGS bit 9 (finished %0d, failed %0d, flags %08h, position %08h, %0d failed erases)",
                        finished, failed_flag, value, position, failed_erases(mark)),
              finished && failed_flag && value[9] && both_copies(0, 0) && position == 32'h00000001 &&
              failed_erases(mark) == 1);
        mark = journal_erases.size();
        command_within(8'd4, 200000, finished, failed_flag);
        repeat (5000) @(posedge clk);
        read_register(16'h042C, value);
        check($sformatf("next COMMAND 4 writes page 1 and erases pair 1 again on both dies (finished %0d, failed %0d, %0d and %0d erases of pair 1, %0d pages left)",
                        finished, failed_flag, erases_after(mark, 1, 0, 0), erases_after(mark, 1, 13, 0), pages_held(1)),
              finished && both_copies(0, 1) && erases_after(mark, 1, 0, 0) == 1 &&
              erases_after(mark, 1, 13, 0) == 1 && pages_held(1) == 0);
        check($sformatf("INDEX_FLAGS bit 9 cleared by the retried format erase (flags %08h)", value), !value[9]);

        // Reload with a codeword of the die 0 copy cut by a flash reset, and expect the read of die 0 repeated
        // The second round completes the cut read OK, so that only the mark on the codeword can start the repeat.
        for (int round = 0; round < 2; round++) begin
            automatic logic [31:0] next_before, recording_before, sequence_before;
            $display("load with a codeword cut by a flash reset, read completed %0s", round == 0 ? "ABORTED" : "OK");
            read_register(16'h0400, next_before);
            read_register(16'h0404, recording_before);
            read_register(16'h0424, sequence_before);
            cut_die0 = 1;
            cut_ends_ok = round == 1;
            cuts_served = 0;
            die13_page_reads = 0;
            die0_page_reads = 0;
            reset_core;
            run_command(8'd3, failed_flag);
            read_register(16'h0400, value);
            read_register(16'h0404, position);
            read_register(16'h0424, expected_sequence);
            check($sformatf("cut codeword of die 0 repeats the read and leaves the load unchanged (%0d cut, %0d and %0d whole-page reads of dies 0 and 13, NEXT_UNIT %0d for %0d, NEXT_RECORDING %0d for %0d, sequence %0d after %0d)",
                            cuts_served, die0_page_reads, die13_page_reads, value, next_before, position,
                            recording_before, expected_sequence, sequence_before),
                  !failed_flag && cuts_served == 1 && die0_page_reads == 2 && die13_page_reads == 0 &&
                  value == next_before &&
                  position == recording_before && expected_sequence == sequence_before + 1);
        end
        cut_ends_ok = 0;

        check($sformatf("every slot granted was released (%0d, %0d)", grants, releases), grants == 2 * releases);

        $display("%0d passed, %0d failed, %0d known misses", passed, failed, missed);
        $finish;
    end

    initial begin
        #400ms;
        $display("timeout");
        $display("%0d passed, %0d failed, %0d known misses", passed, failed + 1, missed);
        $finish;
    end

endmodule

`default_nettype wire
