// ONFI channel testbench

`timescale 1ns / 1ps

`include "robin_defs.vh"

module tb_onfi_channel;

    parameter real   REA_NS = 20.0;
    parameter real   BOARD_NS = 0.0;
    parameter real   TRIM_NS = 0.0;
    parameter string CORNER = "nominal";
    parameter bit    FULL = 1;
    parameter string CASES = "cases";

    localparam int  CHANNEL = 3;
    localparam real SCALE = 0.01;
    localparam int  BAD_BLOCK = 21;

    // Clock and reset
    logic clk = 1'b0;
    always #6.25 clk = ~clk;

    logic rst = 1'b1;
    logic peer_reset = 1'b0;
    logic write_protect = 1'b0;
    logic [7:0] wait_rhw = 8'd8;
    logic [1:0] preempt = 2'b00;

    // Descriptor and event ports
    logic        desc_valid = 1'b0;
    wire         desc_ready;
    logic [63:0] desc_data = '0;
    wire         evt_valid;
    logic        evt_ready = 1'b1;
    wire  [31:0] evt_data;

    // Slot pool
    logic [31:0]  slot_memory [0:15][0:8191];
    logic [6:0]   fill [0:15];
    logic [111:0] slot_fill_flash;
    wire          ch_rd_en;
    wire  [3:0]   ch_rd_slot;
    wire  [12:0]  ch_rd_addr;
    logic [31:0]  read_stage [0:5];
    logic [2:0]   turn_count = 3'd0;
    wire          ch_rd_turn = turn_count == 3'd0;
    int           turn_faults = 0;

    always @(*)
        for (int s = 0; s < 16; s++) slot_fill_flash[7 * s +: 7] = fill[s];

    // Pool model: one turn in eight cycles and six cycles of latency, as the buffer pool has
    always @(posedge clk) begin
        turn_count    <= turn_count + 3'd1;
        read_stage[0] <= ch_rd_en ? slot_memory[ch_rd_slot][ch_rd_addr] : 32'hDEADBEEF;
        for (int i = 1; i < 6; i++) read_stage[i] <= read_stage[i - 1];
        if (ch_rd_en && !ch_rd_turn) turn_faults <= turn_faults + 1;
    end

    // Codeword stream
    wire        cw_valid;
    logic       cw_ready = 1'b1;
    wire  [7:0] cw_data;
    wire        cw_first;
    wire        cw_last;
    wire [23:0] cw_info;

    // Register port
    logic        reg_valid = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [31:0] status;

    // NAND bus
    wire [7:0] nand_dq;
    wire       nand_cle, nand_ale, nand_we_n, nand_re_n, nand_wp_n;
    wire [1:0] nand_ce_n;
    wire       rb_die0, rb_die1;
    wire       nand_rb_n;

    // Board traces, the same flight time each way
    wire [7:0] die_dq;
    wire       die_cle, die_ale, die_we_n, die_re_n, die_wp_n;
    wire [1:0] die_ce_n;
    wire       fpga_drives_late;
    wire [7:0] fpga_value_late;
    wire       die_drives_late;
    wire [7:0] die_value_late;
    wire       die_valid = die0.dq_drive ? die0.byte_valid : die1.byte_valid;
    logic      trimmed_valid = 1'b0;
    int        valid_generation = 0;
    wire       trimmed = TRIM_NS > 0.0 && die_valid && !trimmed_valid;
    wire [7:0] die_value = (die0.dq_drive ? die0.dq_out : die1.dq_out) ^ {8{trimmed}};

    // Narrow the data window by making each byte valid TRIM_NS late
    always @(die_valid) begin
        valid_generation++;
        if (!die_valid) begin
            trimmed_valid = 1'b0;
        end else begin
            automatic int generation = valid_generation;
            fork
                begin
                    #(TRIM_NS);
                    if (generation == valid_generation) trimmed_valid = 1'b1;
                end
            join_none
        end
    end

    // Delay the resolved driver on each side, since Verilator has no delayed tristate
    // Wire a zero flight time straight through. Verilator can leave the pad net one event
    // behind a zero-delay assignment, so the die's byte would reach the IDDR at the next clock edge.
    generate
        if (BOARD_NS > 0.0) begin : flight
            assign #(BOARD_NS) fpga_drives_late = !dut.pads.dq_pin[0].tristate;
            assign #(BOARD_NS) fpga_value_late  = dut.pads.dq_register;
            assign #(BOARD_NS) die_drives_late  = die0.dq_drive || die1.dq_drive;
            assign #(BOARD_NS) die_value_late   = die_value;

            assign #(BOARD_NS) die_cle  = nand_cle;
            assign #(BOARD_NS) die_ale  = nand_ale;
            assign #(BOARD_NS) die_we_n = nand_we_n;
            assign #(BOARD_NS) die_re_n = nand_re_n;
            assign #(BOARD_NS) die_wp_n = nand_wp_n;
            assign #(BOARD_NS) die_ce_n = nand_ce_n;
        end else begin : direct
            assign fpga_drives_late = !dut.pads.dq_pin[0].tristate;
            assign fpga_value_late  = dut.pads.dq_register;
            assign die_drives_late  = die0.dq_drive || die1.dq_drive;
            assign die_value_late   = die_value;

            assign die_cle  = nand_cle;
            assign die_ale  = nand_ale;
            assign die_we_n = nand_we_n;
            assign die_re_n = nand_re_n;
            assign die_wp_n = nand_wp_n;
            assign die_ce_n = nand_ce_n;
        end
    endgenerate
    assign die_dq  = fpga_drives_late ? fpga_value_late : 8'bz;
    assign nand_dq = die_drives_late ? die_value_late : 8'bz;

    // Count pad net changes that trail their driver, since the die would then be sampled late
    // A change is suspect when no driver changed in its time step, and the step may still bring one.
    wire     fpga_drives_now = !dut.pads.dq_pin[0].tristate;
    wire     die_drives_now = die0.dq_drive || die1.dq_drive;
    realtime die_side_changed = 0;
    realtime fpga_side_changed = 0;
    realtime suspect_nand = -1;
    realtime suspect_die = -1;
    int      late_pad_changes = 0;

    initial forever begin
        @(die_drives_late or die_value_late or fpga_drives_now);
        die_side_changed = $realtime;
        if (suspect_nand == $realtime) suspect_nand = -1;
    end
    initial forever begin
        @(fpga_drives_late or fpga_value_late or die_drives_now);
        fpga_side_changed = $realtime;
        if (suspect_die == $realtime) suspect_die = -1;
    end
    always @(nand_dq) begin
        if (suspect_nand >= 0 && suspect_nand < $realtime) late_pad_changes++;
        suspect_nand = die_drives_late && !fpga_drives_now && $realtime != die_side_changed ? $realtime : -1;
    end
    always @(die_dq) begin
        if (suspect_die >= 0 && suspect_die < $realtime) late_pad_changes++;
        suspect_die = fpga_drives_late && !die_drives_now && $realtime != fpga_side_changed ? $realtime : -1;
    end

    onfi_channel #(.CHANNEL(CHANNEL)) dut (
        .clk_flash(clk), .rst_flash(rst),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_data(evt_data),
        .preempt(preempt), .peer_reset(peer_reset),
        .slot_fill_flash(slot_fill_flash),
        .ch_rd_turn(ch_rd_turn), .ch_rd_en(ch_rd_en), .ch_rd_slot(ch_rd_slot), .ch_rd_addr(ch_rd_addr),
        .ch_rd_data(read_stage[5]),
        .cw_valid(cw_valid), .cw_ready(cw_ready), .cw_data(cw_data),
        .cw_first(cw_first), .cw_last(cw_last), .cw_info(cw_info),
        .write_protect(write_protect),
        .cfg_poll_interval(16'd64), .cfg_wait_adl(8'd6), .cfg_wait_whr(8'd7),
        .cfg_wait_ccs(8'd16), .cfg_wait_wb(8'd8), .cfg_wait_rhw(wait_rhw), .cfg_train_min(8'd16),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .status(status),
        .nand_dq(nand_dq), .nand_cle(nand_cle), .nand_ale(nand_ale), .nand_we_n(nand_we_n),
        .nand_re_n(nand_re_n), .nand_wp_n(nand_wp_n), .nand_ce_n(nand_ce_n), .nand_rb_n(nand_rb_n)
    );

    nand_die #(.DIE(0), .TIME_SCALE(SCALE), .T_REA_NS(REA_NS),
               .BAD_BLOCK_COUNT(1), .BAD_BLOCKS(256'(BAD_BLOCK))) die0 (
        .dq(die_dq), .cle(die_cle), .ale(die_ale), .ce_n(die_ce_n[0]),
        .we_n(die_we_n), .re_n(die_re_n), .wp_n(die_wp_n), .rb_n(rb_die0)
    );

    nand_die #(.DIE(1), .TIME_SCALE(SCALE), .T_REA_NS(REA_NS)) die1 (
        .dq(die_dq), .cle(die_cle), .ale(die_ale), .ce_n(die_ce_n[1]),
        .we_n(die_we_n), .re_n(die_re_n), .wp_n(die_wp_n), .rb_n(rb_die1)
    );

    // Wired-OR ready/busy with its pull-up
    assign nand_rb_n = (die0.rdy && !die0.stuck_busy) && (die1.rdy && !die1.stuck_busy);

    // Results
    int passed = 0;
    int failed = 0;

    task automatic check(bit condition, string name);
        if (condition) begin
            passed++;
            $display("  pass: %s", name);
        end else begin
            failed++;
            $display("  FAIL: %s", name);
        end
    endtask

    // Event log
    typedef struct {
        int kind;
        int ce;
        int tag;
        int epoch;
        int status;
        int next;
        int channel;
        realtime at;
        int codewords_seen;
    } event_t;

    event_t events [$];

    always @(posedge clk)
        if (desc_valid && desc_ready)
            $display("  %0.2f us: descriptor op %0d ce %0d tag %0d", $realtime / 1000.0,
                     desc_data[`DESC_OP], desc_data[`DESC_CE], desc_data[`DESC_TAG]);

    always @(posedge clk)
        if (evt_valid && evt_ready) begin
            automatic event_t item;
            item.kind    = evt_data[`EVT_KIND];
            item.channel = evt_data[`EVT_CHANNEL];
            item.ce      = evt_data[`EVT_CE];
            item.tag     = evt_data[`EVT_TAG];
            item.epoch   = evt_data[`EVT_EPOCH];
            item.status  = evt_data[`EVT_STATUS];
            item.next    = evt_data[`EVT_NEXT_CW];
            item.at      = $realtime;
            item.codewords_seen = codewords_seen;
            events.push_back(item);
            $display("  %0.2f us: event kind %0d ce %0d tag %0d status %02xh next %0d",
                     $realtime / 1000.0, item.kind, item.ce, item.tag, item.status, item.next);
        end

    // Codewords from the read buffer
    typedef struct {
        logic [7:0] bytes [0:550];
        logic [23:0] info;
        int length;
        bit framed;
    } codeword_t;

    codeword_t codewords [$];
    int codewords_seen = 0;
    codeword_t building;
    int building_length = 0;
    bit stall_stream = 1'b0;
    bit hold_stream = 1'b0;

    // Stall the stream from a fixed LFSR, so that every build sees the same pattern
    logic [15:0] stall_lfsr = 16'hACE1;

    always @(negedge clk) begin
        stall_lfsr <= {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
        cw_ready   <= hold_stream ? 1'b0 : stall_stream ? stall_lfsr[1:0] != 2'b00 : 1'b1;
    end

    always @(posedge clk)
        if (cw_valid && cw_ready) begin
            if (cw_first) begin
                building_length = 0;
                building.info = cw_info;
                building.framed = 1'b1;
            end else if (building_length == 0) begin
                building.framed = 1'b0;
            end
            if (building_length < 551) building.bytes[building_length] = cw_data;
            building_length++;
            if (cw_last) begin
                building.length = building_length;
                codewords.push_back(building);
                codewords_seen++;
                building_length = 0;
            end
        end

    // Expected data
    logic [7:0] expected_page [0:3][0:1][0:18591];
    logic [7:0] expected_stream [0:3][0:64*551-1];

    task automatic load_cases();
        logic [31:0] words [0:8191];
        logic [7:0]  page_bytes [0:18591];
        logic [7:0]  stream_bytes [0:64*551-1];
        for (int unit = 0; unit < 4; unit++) begin
            $readmemh($sformatf("%s/unit%0d.hex", CASES, unit), words);
            for (int i = 0; i < 8192; i++) slot_memory[unit][i] = words[i];
            for (int plane = 0; plane < 2; plane++) begin
                $readmemh($sformatf("%s/page%0d_%0d.hex", CASES, unit, plane), page_bytes);
                for (int i = 0; i < 18592; i++) expected_page[unit][plane][i] = page_bytes[i];
            end
            $readmemh($sformatf("%s/codewords%0d.hex", CASES, unit), stream_bytes);
            for (int i = 0; i < 64 * 551; i++) expected_stream[unit][i] = stream_bytes[i];
        end
        for (int s = 4; s < 7; s++)
            for (int i = 0; i < 8192; i++) slot_memory[s][i] = 32'hFFFFFFFF;
    endtask

    // Bus helpers
    logic [63:0] desc_queue [$];
    int          desc_sent = 0;

    // Offer queued descriptors with the stream handshake
    always @(posedge clk) begin
        if (desc_valid && desc_ready)
            desc_sent <= desc_sent + 1;
        if (!desc_valid || desc_ready) begin
            if (desc_queue.size() != 0) begin
                desc_data  <= desc_queue.pop_front();
                desc_valid <= 1'b1;
            end else begin
                desc_valid <= 1'b0;
            end
        end
    end

    task automatic send(input [3:0] op, input bit ce, input [4:0] tag, input [10:0] pair,
                        input [8:0] page_index, input [3:0] slot_index, input [5:0] first, input [6:0] count);
        logic [63:0] word = '0;
        int target;
        word[`DESC_OP] = op;
        word[`DESC_CE] = ce;
        word[`DESC_TAG] = tag;
        word[`DESC_EPOCH] = 4'(tag + 3);
        word[`DESC_OWNER] = 2'(tag / 8);
        word[`DESC_BLOCK_PAIR] = pair;
        word[`DESC_PAGE] = page_index;
        word[`DESC_SLOT] = slot_index;
        word[`DESC_CW_FIRST] = first;
        word[`DESC_CW_COUNT] = count;
        target = desc_sent + desc_queue.size() + (desc_valid ? 1 : 0) + 1;
        desc_queue.push_back(word);
        wait (desc_sent >= target);
    endtask

    realtime event_time;
    realtime preempt_time;

    int      event_codewords;

    task automatic wait_event(input int kind, input bit ce, input int tag, input real timeout_us,
                              output int status, output int next, output bit found);
        realtime limit = $realtime + timeout_us * 1000.0;
        found = 1'b0;
        event_time = 0;
        status = -1;
        next = -1;
        while (!found && $realtime < limit) begin
            foreach (events[i]) begin
                if (!found && events[i].ce == ce && events[i].tag == tag) begin
                    if (events[i].kind == kind) begin
                        status = events[i].status;
                        next = events[i].next;
                        event_time = events[i].at;
                        event_codewords = events[i].codewords_seen;
                        found = 1'b1;
                    end
                    events.delete(i);
                    break;
                end
            end
            if (!found) @(posedge clk);
        end
    endtask

    task automatic register_read(input [7:0] address, output [31:0] value);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr = address;
        @(negedge clk);
        reg_valid = 1'b0;
        while (!reg_ack) @(negedge clk);
        value = reg_rdata;
    endtask

    function automatic int page_mismatches(int die_index, int block, int page_index, int unit, int plane);
        int count = 0;
        for (int col = 0; col < 18592; col++) begin
            logic [7:0] got = die_index == 0 ? die0.peek(block, page_index, col) : die1.peek(block, page_index, col);
            if (got !== expected_page[unit][plane][col]) begin
                if (count < 4)
                    $display("    block %0d page %0d column %0d: got %02xh expected %02xh",
                             block, page_index, col, got, expected_page[unit][plane][col]);
                count++;
            end
        end
        return count;
    endfunction

    // Compare streamed codewords with the unit's encoded stream
    function automatic int stream_mismatches(int unit, bit ce, int tag, int first, int count);
        int bad = 0;
        if (codewords.size() < count) begin
            $display("    only %0d of %0d codewords arrived", codewords.size(), count);
            return count;
        end
        for (int n = 0; n < count; n++) begin
            codeword_t got = codewords.pop_front();
            int index = first + n;
            logic [23:0] info = {2'(tag / 8), ce, 3'(CHANNEL), 5'(tag), 6'(index), 7'd0};
            if (got.length != 551 || !got.framed || got.info !== info) begin
                $display("    codeword %0d: length %0d info %06h expected %06h", index, got.length, got.info, info);
                bad++;
                continue;
            end
            for (int i = 0; i < 551; i++)
                if (got.bytes[i] !== expected_stream[unit][index * 551 + i]) begin
                    $display("    codeword %0d byte %0d: got %02xh expected %02xh",
                             index, i, got.bytes[i], expected_stream[unit][index * 551 + i]);
                    bad++;
                    break;
                end
        end
        return bad;
    endfunction

    // Take one die's codewords out of a mixed stream and compare them
    function automatic int die_stream_mismatches(int unit, bit ce, int tag, int first, int count);
        codeword_t mine [$];
        codeword_t others [$];
        int bad;
        foreach (codewords[i])
            if (codewords[i].info[21] == ce) mine.push_back(codewords[i]);
            else others.push_back(codewords[i]);
        codewords = mine;
        bad = stream_mismatches(unit, ce, tag, first, count) + codewords.size();
        codewords = others;
        return bad;
    endfunction

    // After a data segment the other die gets the bus if it is waiting
    int  alternation_errors = 0;
    int  data_grants = 0;
    bit  previous_valid = 1'b0;
    bit  previous_data = 1'b0;
    bit  previous_die = 1'b0;

    always @(posedge clk)
        if (!rst && dut.grant) begin
            automatic bit data = dut.grant_script == 4'd2 || dut.grant_script == 4'd8;
            if (data)
                data_grants++;
            if (previous_valid && previous_data && previous_die == dut.grant_die && dut.wanted[!dut.grant_die])
                alternation_errors++;
            previous_valid = 1'b1;
            previous_data = data;
            previous_die = dut.grant_die;
        end

    // Watch for the bus during write protect
    int writes_while_protected = 0;
    always @(posedge nand_we_n)
        if (write_protect && dut.bus.wp_n == 1'b0 && nand_cle && (nand_dq == 8'h80 || nand_dq == 8'h60))
            writes_while_protected++;

    // Watch the strobes at the pins once the first reset has ended
    // tRHW must be at least (WAIT_RHW + 1) x 12.5 ns, CE_N must rise with both strobes high and at
    // least tCH after the last one, and WP_N must change only between bus cycles.
    localparam real T_CH = 5.0;
    bit      watch_bus = 1'b0;
    realtime we_rise_at = 0;
    realtime re_rise_at = 0;
    realtime rhw_shortest = 1.0e9;
    real     rhw_worst_margin = 1.0e9;
    int      rhw_short_turns = 0;
    realtime ce_hold_shortest = 1.0e9;
    int      ce_hold_errors = 0;
    int      wp_errors = 0;
    int      wp_changes = 0;

    always @(posedge nand_we_n) we_rise_at = $realtime;
    int      rhw_setting_at_read = 8;

    // Judge each turn by the setting in force at its read, since a test can change it between operations
    always @(posedge nand_re_n) begin
        re_rise_at = $realtime;
        rhw_setting_at_read = wait_rhw;
    end

    always @(negedge nand_we_n)
        if (watch_bus && nand_ce_n != 2'b11 && re_rise_at > we_rise_at) begin
            automatic realtime gap = $realtime - re_rise_at;
            automatic real bound = (real'(rhw_setting_at_read) + 1.0) * 12.5;
            if (gap < rhw_shortest && rhw_setting_at_read == wait_rhw) rhw_shortest = gap;
            if (gap - bound < rhw_worst_margin) rhw_worst_margin = gap - bound;
            if (gap < bound) begin
                if (rhw_short_turns < 4)
                    $display("    %0.3f us: tRHW %0.1f ns at WAIT_RHW %0d, bound %0.1f ns",
                             $realtime / 1000.0, gap, rhw_setting_at_read, bound);
                rhw_short_turns++;
            end
        end

    always @(posedge nand_ce_n[0] or posedge nand_ce_n[1])
        if (watch_bus) begin
            automatic realtime strobe_rise = we_rise_at > re_rise_at ? we_rise_at : re_rise_at;
            automatic realtime hold = $realtime - strobe_rise;
            if (hold < ce_hold_shortest) ce_hold_shortest = hold;
            if (!nand_we_n || !nand_re_n || hold < T_CH) begin
                if (ce_hold_errors < 4)
                    $display("    %0.3f us: CE_N %02b rose %0.1f ns after the last strobe, WE_N %b RE_N %b",
                             $realtime / 1000.0, nand_ce_n, hold, nand_we_n, nand_re_n);
                ce_hold_errors++;
            end
        end

    always @(nand_wp_n)
        if (watch_bus) begin
            wp_changes++;
            if (!nand_we_n || !nand_re_n || $realtime == we_rise_at || $realtime == re_rise_at) begin
                if (wp_errors < 4)
                    $display("    %0.3f us: WP_N changed to %b inside a bus cycle", $realtime / 1000.0, nand_wp_n);
                wp_errors++;
            end
        end

    // Scenarios
    int status_byte, next_cw;
    bit found;
    logic [31:0] value;

    task automatic program_unit(bit ce, int tag, int pair, int page_index, int slot_index, int unit, string name,
                                output int sr);
        $display("%s: PROGRAM die %0d block pair %0d page %0d from slot %0d", name, ce, pair, page_index, slot_index);
        fill[slot_index] = 7'd0;
        fork
            send(`OP_PROGRAM, ce, 5'(tag), 11'(pair), 9'(page_index), 3'(slot_index), 6'd0, 7'd64);
            begin
                // Release codewords slowly so that the channel waits on the fill count
                for (int c = 1; c <= 64; c++) begin
                    repeat (c < 8 ? 2000 : 200) @(posedge clk);
                    fill[slot_index] = 7'(c);
                end
            end
        join
        wait_event(`EVT_DATA_DONE, ce, tag, 3000.0, status_byte, next_cw, found);
        check(found, {name, ": DATA_DONE after the last byte"});
        wait_event(`EVT_OP_DONE, ce, tag, 3000.0, sr, next_cw, found);
        check(found && sr[`SR_RDY], {name, ": OP_DONE with RDY set"});
    endtask

    task automatic check_pages(bit ce, int pair, int page_index, int unit, string name);
        int bad0 = page_mismatches(ce, 2 * pair, page_index, unit, 0);
        int bad1 = page_mismatches(ce, 2 * pair + 1, page_index, unit, 1);
        check(bad0 == 0, {name, ": plane 0 page image matches the format, marker swap included"});
        check(bad1 == 0, {name, ": plane 1 page image matches the format, marker swap included"});
    endtask

    task automatic flush(bit ce, int tag, string name, output int sr);
        send(`OP_FLUSH, ce, 5'(tag), 11'd0, 9'd0, 3'd0, 6'd0, 7'd0);
        wait_event(`EVT_OP_DONE, ce, tag, 3000.0, sr, next_cw, found);
        check(found && sr[`SR_ARDY], {name, ": FLUSH completes with ARDY"});
    endtask

    task automatic train(bit ce, int tag);
        $display("train: die %0d, tREA %0.1f ns, board %0.1f ns, window trimmed by %0.1f ns", ce, REA_NS, BOARD_NS, TRIM_NS);
        send(`OP_TRAIN, ce, 5'(tag), 11'd0, 9'd0, 3'd0, 6'd0, 7'd0);
        wait_event(`EVT_OP_DONE, ce, tag, 2000.0, status_byte, next_cw, found);
        check(found && !status_byte[7], $sformatf("train die %0d: a working tap is found (status %02xh)", ce, status_byte));
        register_read(ce ? 8'h08 : 8'h04, value);
        $display("  die %0d: tap %0d phase %0d", ce, value[6:0], value[10:8]);
        register_read(8'h0C, value);
        $display("  window: %0d taps wide, phases with a pass %08b", value[10:0], value[23:16]);
    endtask

    task automatic read_unit(bit ce, int tag, int pair, int page_index, int unit, int first, int count, string name);
        codewords.delete();
        send(`OP_READ, ce, 5'(tag), 11'(pair), 9'(page_index), 3'd0, 6'(first), 7'(count));
        wait_event(`EVT_OP_DONE, ce, tag, 3000.0, status_byte, next_cw, found);
        check(found, {name, ": OP_DONE after the last codeword"});
        check(stream_mismatches(unit, ce, tag, first, count) == 0 && codewords.size() == 0,
              $sformatf("%s: %0d codewords match the encoded unit, marker restored", name, count));
    endtask

    int rhw_settings [] = '{249, 250, 253, 254, 255};

    initial begin
        int sr;
        int resets0, resets1, programs1, delivered, erases0;
        int programmed_before;
        int hold_errors_before;
        int sent_before;
        int sr1;
        for (int s = 0; s < 16; s++) fill[s] = 7'd0;
        load_cases();
        $display("tb_onfi_channel: corner %s", CORNER);

        // Reset both dies after the channel reset
        $display("reset: channel reset, FFh to both dies");
        repeat (20) @(posedge clk);
        rst = 1'b0;
        @(negedge clk);
        check(!desc_ready, "reset: no descriptor accepted while the dies are reset");
        wait (desc_ready);
        check(die0.resets == 1 && die1.resets == 1, "reset: FFh reached both dies");
        check(nand_wp_n == 1'b1, "reset: WP_N high without write protect");
        watch_bus = 1'b1;

        train(1'b0, 1);
        train(1'b1, 2);

        program_unit(1'b0, 3, 4, 0, 0, 0, "program", sr);
        flush(1'b0, 4, "program", sr);
        check(!sr[`SR_FAIL], "program: FLUSH shows the program passed");
        check_pages(1'b0, 4, 0, 0, "program");
        read_unit(1'b0, 5, 4, 0, 0, 0, 64, "read");

        if (FULL) begin
            // Cache program with a failing first page
            $display("failc: die 1 fails the program of block 12 page 1");
            die1.fail_program(12, 1);
            program_unit(1'b1, 6, 6, 1, 1, 1, "failc first", sr);
            check(!sr[`SR_FAILC], "failc first: no earlier program to report");
            program_unit(1'b1, 7, 6, 2, 2, 2, "failc second", sr);
            check(sr[`SR_FAILC], $sformatf("failc second: RDY status %02xh carries FAILC of the first", sr));
            flush(1'b1, 8, "failc", sr);
            check(!sr[`SR_FAIL], "failc: FLUSH shows the second program passed");
            check_pages(1'b1, 6, 2, 2, "failc second");

            // Preempt a read after a few codewords
            $display("preempt: die 0 read of 64 codewords, preempt after three");
            codewords.delete();
            stall_stream = 1'b1;
            send(`OP_READ, 1'b0, 5'd11, 11'd4, 9'd0, 3'd0, 6'd0, 7'd64);
            wait (codewords.size() >= 3);
            @(negedge clk) preempt[0] = 1'b1;
            wait_event(`EVT_READ_PREEMPTED, 1'b0, 11, 3000.0, status_byte, next_cw, found);
            @(negedge clk) preempt[0] = 1'b0;
            check(found && next_cw > 3 && next_cw < 64, $sformatf("preempt: READ_PREEMPTED at codeword %0d", next_cw));
            wait (dut.held_ce0 == 2'd0 && !cw_valid);
            repeat (4) @(posedge clk);
            delivered = codewords.size();
            check(delivered == next_cw, $sformatf("preempt: %0d codewords delivered once the buffer drained", delivered));
            check(stream_mismatches(0, 1'b0, 11, 0, delivered) == 0, "preempt: delivered codewords match");
            read_unit(1'b0, 12, 4, 0, 0, next_cw, 64 - next_cw, "preempt rest");
            stall_stream = 1'b0;

            // Preempt a read whose codewords fill the buffer, then program the die before they drain
            $display("preempt full: die 0 read with the consumer stopped, preempt, then a program of die 0");
            codewords.delete();
            hold_stream = 1'b1;
            send(`OP_READ, 1'b0, 5'd9, 11'd4, 9'd0, 3'd0, 6'd28, 7'd20);
            wait (dut.held_ce0 == 2'd3);
            repeat (2000) @(posedge clk);
            check(dut.step[0] == 5'd8 && codewords.size() == 0,
                  "preempt full: the read waits for buffer space with three codewords held");
            @(negedge clk) preempt[0] = 1'b1;
            preempt_time = $realtime;
            wait_event(`EVT_READ_PREEMPTED, 1'b0, 9, 100.0, status_byte, next_cw, found);
            check(found && next_cw == 31, $sformatf("preempt full: READ_PREEMPTED with next codeword %0d", next_cw));
            check(found && event_time - preempt_time <= 6 * 12.5,
                  $sformatf("preempt full: event %0.1f ns after preempt, bound 75 ns", event_time - preempt_time));
            program_unit(1'b0, 10, 7, 0, 1, 1, "preempt full", sr);
            @(negedge clk) preempt[0] = 1'b0;
            flush(1'b0, 11, "preempt full", sr);
            check(!sr[`SR_FAIL], "preempt full: FLUSH shows the program passed");
            check_pages(1'b0, 7, 0, 1, "preempt full");
            check(codewords.size() == 0 && dut.held_ce0 == 2'd3, "preempt full: the three codewords still held after the program");

            // Resume from codeword 31 while the buffer is still full, and preempt before any capture
            send(`OP_READ, 1'b0, 5'd13, 11'd4, 9'd0, 3'd0, 6'd31, 7'd5);
            repeat (2000) @(posedge clk);
            check(dut.step[0] == 5'd8, "preempt resumed: the resumed read waits for buffer space");
            @(negedge clk) preempt[0] = 1'b1;
            wait_event(`EVT_READ_PREEMPTED, 1'b0, 13, 100.0, status_byte, next_cw, found);
            @(negedge clk) preempt[0] = 1'b0;
            check(found && next_cw == 31, $sformatf("preempt resumed: READ_PREEMPTED names codeword %0d, its first", next_cw));
            hold_stream = 1'b0;
            wait (dut.held_ce0 == 2'd0 && !cw_valid);
            repeat (4) @(posedge clk);
            check(stream_mismatches(0, 1'b0, 9, 28, 3) == 0 && codewords.size() == 0,
                  "preempt full: codewords 28 to 30 arrive intact with their info, marker restored");

            // Preempt a read that has captured its last codeword and waits for it to drain
            $display("preempt drain: die 0 reads two codewords with the consumer stopped, then preempt");
            codewords.delete();
            hold_stream = 1'b1;
            send(`OP_READ, 1'b0, 5'd12, 11'd4, 9'd0, 3'd0, 6'd0, 7'd2);
            wait (dut.held_ce0 == 2'd2);
            repeat (2000) @(posedge clk);
            check(events.size() == 0, "preempt drain: no OP_DONE while the codewords are held");
            @(negedge clk) preempt[0] = 1'b1;
            preempt_time = $realtime;
            wait_event(`EVT_OP_DONE, 1'b0, 12, 100.0, status_byte, next_cw, found);
            @(negedge clk) preempt[0] = 1'b0;
            check(found && event_time - preempt_time <= 6 * 12.5,
                  $sformatf("preempt drain: OP_DONE %0.1f ns after preempt, bound 75 ns", event_time - preempt_time));
            hold_stream = 1'b0;
            wait (dut.held_ce0 == 2'd0 && !cw_valid);
            repeat (4) @(posedge clk);
            check(stream_mismatches(0, 1'b0, 12, 0, 2) == 0 && codewords.size() == 0,
                  "preempt drain: both codewords arrive intact with their info");

            // A read on die 0 waits while the program on die 1 has data to send
            $display("program priority: die 0 read during a die 1 program");
            alternation_errors = 0;
            data_grants = 0;
            codewords.delete();
            fill[3] = 7'd64;
            fork
                send(`OP_PROGRAM, 1'b1, 5'd13, 11'd8, 9'd0, 4'd3, 6'd0, 7'd64);
                begin
                    repeat (4000) @(posedge clk);
                    send(`OP_READ, 1'b0, 5'd14, 11'd4, 9'd0, 4'd0, 6'd0, 7'd64);
                end
            join
            delivered = codewords_seen;
            wait_event(`EVT_DATA_DONE, 1'b1, 13, 3000.0, status_byte, next_cw, found);
            check(found && event_codewords - delivered <= 1,
                  $sformatf("program priority: %0d read codewords arrived during the program transfer", event_codewords - delivered));
            wait_event(`EVT_OP_DONE, 1'b1, 13, 3000.0, status_byte, next_cw, found);
            check(found, "program priority: program OP_DONE");
            wait_event(`EVT_OP_DONE, 1'b0, 14, 3000.0, status_byte, next_cw, found);
            check(found, "program priority: read completes after the transfer");
            check(data_grants >= 128, $sformatf("program priority: %0d data segments", data_grants));
            check(stream_mismatches(0, 1'b0, 14, 0, 64) == 0, "program priority: read data matches");
            flush(1'b1, 15, "program priority", sr);
            check_pages(1'b1, 8, 0, 3, "program priority");

            // Marker check on a good and a factory-bad block pair
            $display("marker: CHECK_MARKER on block pairs 4 and 10 of die 0");
            send(`OP_CHECK_MARKER, 1'b0, 5'd16, 11'd4, 9'd0, 3'd0, 6'd0, 7'd0);
            wait_event(`EVT_OP_DONE, 1'b0, 16, 3000.0, status_byte, next_cw, found);
            check(found && status_byte[0] == 1'b0, "marker: programmed pair with swapped marker reads good");
            send(`OP_CHECK_MARKER, 1'b0, 5'd17, 11'(BAD_BLOCK / 2), 9'd0, 3'd0, 6'd0, 7'd0);
            wait_event(`EVT_OP_DONE, 1'b0, 17, 3000.0, status_byte, next_cw, found);
            check(found && status_byte[0] == 1'b1, "marker: factory-marked pair reads bad");

            // Erase
            $display("erase: die 0 block pair 4");
            send(`OP_ERASE, 1'b0, 5'd18, 11'd4, 9'd0, 3'd0, 6'd0, 7'd0);
            wait_event(`EVT_OP_DONE, 1'b0, 18, 3000.0, status_byte, next_cw, found);
            check(found && status_byte[`SR_ARDY] && !status_byte[`SR_FAIL], "erase: OP_DONE with ARDY and no FAIL");
            check(!die0.page_programmed(8, 0) && !die0.page_programmed(9, 0), "erase: both blocks erased");

            // Abort an erase with preempt
            $display("erase abort: die 0 block pair 7, preempt while the array erases");
            resets0 = die0.resets;
            erases0 = die0.erases;
            send(`OP_ERASE, 1'b0, 5'd13, 11'd7, 9'd0, 3'd0, 6'd0, 7'd0);
            wait (die0.erases > erases0 && !die0.ardy);
            repeat (400) @(posedge clk);
            @(negedge clk) preempt[0] = 1'b1;
            preempt_time = $realtime;
            wait (die0.resets != resets0 || $realtime - preempt_time > 2000.0);
            check(die0.resets == resets0 + 1 && $realtime - preempt_time <= 1000.0,
                  $sformatf("erase abort: FFh sent %0.1f ns after preempt, bound 1000 ns", $realtime - preempt_time));
            wait_event(`EVT_ABORTED, 1'b0, 13, 200.0, status_byte, next_cw, found);
            @(negedge clk) preempt[0] = 1'b0;
            check(found && status_byte[`SR_RDY], $sformatf("erase abort: ABORTED with status %02xh", status_byte));
            check(die0.page_programmed(14, 0) && die0.page_programmed(15, 0), "erase abort: the erase did not complete");
            flush(1'b0, 14, "erase abort", sr);

            // Stop a FLUSH with preempt while the array still programs, then continue the cache chain
            $display("flush preempt: die 1 FLUSH stopped during the array program, then a second cache program");
            resets1 = die1.resets;
            program_unit(1'b1, 25, 10, 0, 1, 1, "flush preempt first", sr);
            send(`OP_FLUSH, 1'b1, 5'd26, 11'd0, 9'd0, 3'd0, 6'd0, 7'd0);
            repeat (240) @(posedge clk);
            check(!die1.ardy && dut.step[1] == 5'd5, "flush preempt: the FLUSH polls while the array programs");
            @(negedge clk) preempt[1] = 1'b1;
            preempt_time = $realtime;
            wait_event(`EVT_ABORTED, 1'b1, 26, 20.0, status_byte, next_cw, found);
            @(negedge clk) preempt[1] = 1'b0;
            check(found && event_time - preempt_time <= 1000.0,
                  found ? $sformatf("flush preempt: ABORTED %0.1f ns after preempt, bound 1000 ns", event_time - preempt_time)
                        : "flush preempt: ABORTED within 20 us of preempt");
            check(found && !die1.ardy, "flush preempt: the FLUSH ended before ARDY");
            check(die1.resets == resets1, "flush preempt: no FFh sent to the die");

            program_unit(1'b1, 27, 10, 1, 2, 2, "flush preempt second", sr);
            check(!sr[`SR_FAILC], $sformatf("flush preempt: RDY status %02xh shows the first program passed", sr));
            flush(1'b1, 28, "flush preempt", sr);
            check(!sr[`SR_FAIL], "flush preempt: FLUSH shows the second program passed");
            check_pages(1'b1, 10, 0, 1, "flush preempt first");
            check_pages(1'b1, 10, 1, 2, "flush preempt second");

            // Stop FLUSHes at every cycle of the poll interval while a full-length program runs
            begin
                int stopped = 0;
                resets1 = die1.resets;
                die1.time_scale = 1.0;
                program_unit(1'b1, 29, 11, 0, 1, 3, "flush preempt sweep", sr);
                die1.time_scale = SCALE;
                for (int offset = 0; offset < 80 && !die1.ardy; offset++) begin
                    send(`OP_FLUSH, 1'b1, 5'd26, 11'd0, 9'd0, 3'd0, 6'd0, 7'd0);
                    repeat (20 + offset) @(posedge clk);
                    @(negedge clk) preempt[1] = 1'b1;
                    wait_event(`EVT_ABORTED, 1'b1, 26, 20.0, status_byte, next_cw, found);
                    @(negedge clk) preempt[1] = 1'b0;
                    if (found) stopped++;
                    else break;
                end
                check(stopped == 80 && die1.resets == resets1,
                      $sformatf("flush preempt sweep: %0d of 80 FLUSHes stopped across the poll interval, %0d FFh sent",
                                stopped, die1.resets - resets1));
                flush(1'b1, 30, "flush preempt sweep", sr);
                check(!sr[`SR_FAIL], "flush preempt sweep: FLUSH shows the program passed");
            end

            // Write protect
            $display("protect: PROGRAM and ERASE under write protect");
            programs1 = die1.programs;
            write_protect = 1'b1;
            repeat (20) @(posedge clk);
            check(nand_wp_n == 1'b0, "protect: WP_N driven low");
            send(`OP_PROGRAM, 1'b1, 5'd19, 11'd9, 9'd0, 3'd3, 6'd0, 7'd64);
            wait_event(`EVT_ABORTED, 1'b1, 19, 100.0, status_byte, next_cw, found);
            check(found && status_byte == 8'h60, "protect: PROGRAM answered ABORTED with WP_N clear");
            send(`OP_ERASE, 1'b1, 5'd20, 11'd9, 9'd0, 3'd0, 6'd0, 7'd0);
            wait_event(`EVT_ABORTED, 1'b1, 20, 100.0, status_byte, next_cw, found);
            check(found && status_byte == 8'h60, "protect: ERASE answered ABORTED with WP_N clear");
            check(die1.programs == programs1 && writes_while_protected == 0, "protect: no program or erase reached the bus");
            write_protect = 1'b0;
            repeat (20) @(posedge clk);

            // Peer reset in mid-program
            $display("peer reset: die 1 program interrupted");
            resets0 = die0.resets;
            resets1 = die1.resets;
            events.delete();
            fill[3] = 7'd64;
            send(`OP_PROGRAM, 1'b1, 5'd21, 11'd9, 9'd0, 3'd3, 6'd0, 7'd64);
            programmed_before = dut.program_codewords;
            wait (dut.program_codewords > 32'(programmed_before + 10));
            @(negedge clk) peer_reset = 1'b1;
            repeat (3) @(negedge clk);
            check(!desc_ready, "peer reset: descriptors refused while peer_reset is high");
            repeat (400) @(negedge clk);
            check(die0.resets == resets0 + 1 && die1.resets == resets1 + 1, "peer reset: FFh issued to both dies");
            check(!desc_ready, "peer reset: still refused before it falls");
            peer_reset = 1'b0;
            wait (desc_ready);
            check(events.size() == 0, "peer reset: no event for the aborted program");
            send(`OP_FLUSH, 1'b1, 5'd22, 11'd0, 9'd0, 3'd0, 6'd0, 7'd0);
            wait_event(`EVT_OP_DONE, 1'b1, 22, 100.0, status_byte, next_cw, found);
            check(found && status_byte[`SR_ARDY], "peer reset: first descriptor afterwards completes");
            check(!die1.page_programmed(18, 0), "peer reset: interrupted page not programmed");

            // Flash reset in the middle of a read, with the next descriptors already offered
            $display("flash reset: channel reset during a die 0 read");
            resets0 = die0.resets;
            resets1 = die1.resets;
            program_unit(1'b0, 23, 5, 0, 0, 0, "flash reset setup", sr);
            flush(1'b0, 24, "flash reset setup", sr);
            codewords.delete();
            events.delete();
            send(`OP_READ, 1'b0, 5'd25, 11'd5, 9'd0, 3'd0, 6'd0, 7'd64);
            wait (codewords.size() >= 2);
            @(negedge clk) rst = 1'b1;
            repeat (2) @(negedge clk);
            check(!desc_ready && !evt_valid && !cw_valid && !reg_ack && !ch_rd_en,
                  "flash reset: every port idle while the reset is held");
            repeat (8) @(negedge clk);
            sent_before = desc_sent;
            desc_queue.push_back('0);
            desc_queue[0][`DESC_OP] = `OP_TRAIN;
            desc_queue[0][`DESC_TAG] = 5'd26;
            rst = 1'b0;
            building_length = 0;
            codewords.delete();
            wait (desc_sent > sent_before);
            check(die0.resets == resets0 + 1 && die1.resets == resets1 + 1, "flash reset: FFh issued to both dies");
            wait_event(`EVT_OP_DONE, 1'b0, 26, 2000.0, status_byte, next_cw, found);
            check(found && !status_byte[7], "flash reset: descriptor offered through the reset runs first afterwards");
            check(events.size() == 0, "flash reset: no event for the interrupted read");
            check(!status[5] && status[27:25] == 3'd4 && status[24:18] == 7'd0,
                  "flash reset: die 1 back to phase 4 and tap 0, untrained");
            read_unit(1'b0, 27, 5, 0, 0, 28, 8, "flash reset");

            // Train die 1 again before it reads, because the reset dropped its setting
            train(1'b1, 31);

            // A read that starts in the odd block, as a resumed read does
            read_unit(1'b0, 30, 5, 0, 0, 40, 6, "odd block start");

            // Both dies reading at once through the shared buffer
            $display("two reads: die 0 codewords 20 to 40 and die 1 codewords 28 to 35 together");
            codewords.delete();
            stall_stream = 1'b1;
            fork
                send(`OP_READ, 1'b0, 5'd28, 11'd5, 9'd0, 3'd0, 6'd20, 7'd21);
                send(`OP_READ, 1'b1, 5'd29, 11'd8, 9'd0, 3'd0, 6'd28, 7'd8);
            join
            wait_event(`EVT_OP_DONE, 1'b0, 28, 3000.0, status_byte, next_cw, found);
            check(found, "two reads: die 0 done");
            wait_event(`EVT_OP_DONE, 1'b1, 29, 3000.0, status_byte, next_cw, found);
            check(found, "two reads: die 1 done");
            stall_stream = 1'b0;
            check(die_stream_mismatches(0, 1'b0, 28, 20, 21) == 0, "two reads: die 0 codewords match, marker restored");
            check(die_stream_mismatches(3, 1'b1, 29, 28, 8) == 0 && codewords.size() == 0,
                  "two reads: die 1 codewords match from codeword 28, marker restored");

            // Programs on both dies at once share the encoder codeword by codeword
            $display("two programs: die 0 and die 1 programs together");
            fork
                program_unit(1'b0, 30, 10, 3, 1, 1, "two programs die 0", sr);
                program_unit(1'b1, 31, 10, 3, 2, 2, "two programs die 1", sr1);
            join
            flush(1'b0, 0, "two programs die 0", sr);
            flush(1'b1, 1, "two programs die 1", sr1);
            check_pages(1'b0, 10, 3, 1, "two programs die 0");
            check_pages(1'b1, 10, 3, 2, "two programs die 1");

            // Long read-to-write waits, including the settings whose count passes 255
            foreach (rhw_settings[i]) begin
                automatic int setting = rhw_settings[i];
                automatic int short_before = rhw_short_turns;
                $display("read to write: WAIT_RHW %0d", setting);
                wait_rhw = 8'(setting);
                rhw_shortest = 1.0e9;
                read_unit(1'b0, 20, 5, 0, 0, 0, 2, $sformatf("read to write %0d", setting));
                send(`OP_ERASE, 1'b1, 5'd21, 11'd13, 9'd0, 3'd0, 6'd0, 7'd0);
                wait_event(`EVT_OP_DONE, 1'b1, 21, 3000.0, status_byte, next_cw, found);
                check(found && rhw_short_turns == short_before && rhw_shortest >= (setting + 1) * 12.5,
                      $sformatf("read to write %0d: shortest RE_N high to WE_N low %0.1f ns, bound %0.1f ns",
                                setting, rhw_shortest, (setting + 1) * 12.5));
            end
            wait_rhw = 8'd8;

            // Register write of a training setting
            $display("registers: override the die 1 setting");
            @(negedge clk);
            reg_valid = 1'b1;
            reg_write = 1'b1;
            reg_addr = 8'h08;
            reg_wdata = 32'h0000_0345;
            @(negedge clk);
            reg_valid = 1'b0;
            reg_write = 1'b0;
            register_read(8'h08, value);
            check(value[6:0] == 7'h45 && value[10:8] == 3'd3 && value[16], "registers: die 1 tap and phase written");
            check(status[24:18] == 7'h45 && status[27:25] == 3'd3, "registers: STATUS shows the written setting");

            // Flash reset while the array still programs after a cache program's RDY
            $display("reset after RDY: channel reset while die 0 programs its array");
            resets0 = die0.resets;
            program_unit(1'b0, 3, 12, 0, 0, 0, "reset after RDY", sr);
            @(negedge clk) rst = 1'b1;
            check(!die0.ardy, "reset after RDY: the array is still busy when the reset starts");
            repeat (10) @(negedge clk);
            rst = 1'b0;
            wait (desc_ready);
            check(die0.resets == resets0 + 1, "reset after RDY: FFh issued to die 0 once the array is idle");
            check(die0.page_programmed(24, 0) && die0.page_programmed(25, 0), "reset after RDY: both pages programmed");
            check_pages(1'b0, 12, 0, 0, "reset after RDY");

            // Flash reset with die 0's array busy and die 1 idle, RESETs offered die 0 first as the engine does
            $display("reset per die: channel reset while die 0 programs its array and die 1 is idle");
            resets0 = die0.resets;
            resets1 = die1.resets;
            program_unit(1'b0, 13, 14, 0, 0, 0, "reset per die", sr);
            @(negedge clk) rst = 1'b1;
            check(!die0.ardy && die1.ardy, "reset per die: die 0's array busy and die 1 idle as the reset starts");
            repeat (10) @(negedge clk);
            rst = 1'b0;
            fork
                begin
                    send(`OP_RESET, 1'b0, 5'd14, 11'd0, 9'd0, 3'd0, 6'd0, 7'd0);
                    send(`OP_RESET, 1'b1, 5'd15, 11'd0, 9'd0, 3'd0, 6'd0, 7'd0);
                end
            join_none
            wait_event(`EVT_OP_DONE, 1'b1, 15, 200.0, status_byte, next_cw, found);
            check(found && !die0.ardy, "reset per die: die 1's RESET completes while die 0's array still programs");
            wait_event(`EVT_OP_DONE, 1'b0, 14, 200.0, status_byte, next_cw, found);
            check(found && die0.ardy && status_byte[`SR_RDY], "reset per die: die 0's RESET completes once its array is idle");
            check(die0.resets == resets0 + 1 && die1.resets == resets1 + 1,
                  $sformatf("reset per die: one FFh to each die, the RESETs taken into the recovery (%0d and %0d)",
                            die0.resets - resets0, die1.resets - resets1));
            check_pages(1'b0, 14, 0, 0, "reset per die");

            // Flash reset on the edge that ends a data input cycle of a program
            $display("reset in a write: channel reset as WE_N rises at the end of a data byte");
            resets0 = die0.resets;
            fill[3] = 7'd64;
            send(`OP_PROGRAM, 1'b0, 5'd16, 11'd16, 9'd0, 3'd3, 6'd0, 7'd64);
            programmed_before = dut.program_codewords;
            wait (dut.program_codewords > 32'(programmed_before + 2));
            do @(negedge clk); while (!(dut.bus.we_n == 1'b0 && dut.bus.remaining == 8'd1 && dut.bus.kind == 3'd2));
            hold_errors_before = ce_hold_errors;
            wp_changes = 0;
            ce_hold_shortest = 1.0e9;
            rst = 1'b1;
            repeat (10) @(negedge clk);
            check(nand_ce_n == 2'b11, "reset in a write: both dies deselected during the reset");
            rst = 1'b0;
            wait (desc_ready);
            check(ce_hold_errors == hold_errors_before && ce_hold_shortest >= T_CH,
                  $sformatf("reset in a write: CE_N held %0.1f ns after WE_N rose, tCH %0.1f ns", ce_hold_shortest, T_CH));
            check(wp_changes == 0 && nand_wp_n == 1'b1,
                  $sformatf("reset in a write: WP_N steady high through the reset (%0d changes)", wp_changes));
            check(die0.resets == resets0 + 1 && !die0.page_programmed(32, 0),
                  "reset in a write: FFh to die 0 and the cut page not programmed");

            // Flash reset while RE_N is low in a status poll
            $display("reset in a poll: channel reset in the middle of a status read");
            resets1 = die1.resets;
            send(`OP_ERASE, 1'b1, 5'd17, 11'd14, 9'd0, 3'd0, 6'd0, 7'd0);
            do @(negedge clk); while (!(dut.bus.re_n == 1'b0 && dut.bus.remaining == 8'd3 && dut.bus.kind == 3'd4));
            hold_errors_before = ce_hold_errors;
            wp_changes = 0;
            ce_hold_shortest = 1.0e9;
            rst = 1'b1;
            repeat (10) @(negedge clk);
            rst = 1'b0;
            wait (desc_ready);
            check(ce_hold_errors == hold_errors_before && ce_hold_shortest >= T_CH,
                  $sformatf("reset in a poll: CE_N held %0.1f ns after RE_N rose, tCH %0.1f ns", ce_hold_shortest, T_CH));
            check(wp_changes == 0 && nand_wp_n == 1'b1,
                  $sformatf("reset in a poll: WP_N steady high through the reset (%0d changes)", wp_changes));
            check(die1.resets == resets1 + 1, "reset in a poll: FFh to die 1 after the erase");
        end

        // Pool turns, board nets and protocol checks of both die models
        check(turn_faults == 0, $sformatf("pool: %0d reads outside the channel's turn", turn_faults));
        if (suspect_nand >= 0 && suspect_nand < $realtime) late_pad_changes++;
        if (suspect_die >= 0 && suspect_die < $realtime) late_pad_changes++;
        check(late_pad_changes == 0,
              $sformatf("board: %0d pad net changes trailed their driver", late_pad_changes));
        check(rhw_short_turns == 0,
              $sformatf("bus: %0d read-to-write turns shorter than (WAIT_RHW + 1) x 12.5 ns, worst margin %0.1f ns",
                        rhw_short_turns, rhw_worst_margin));
        check(ce_hold_errors == 0 && wp_errors == 0,
              $sformatf("bus: %0d CE_N rises inside or within tCH of a cycle, %0d WP_N changes inside one",
                        ce_hold_errors, wp_errors));
        check(die0.protocol_errors == 0 && die1.protocol_errors == 0,
              $sformatf("bus: die models saw %0d and %0d protocol errors", die0.protocol_errors, die1.protocol_errors));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Hard stop
    initial begin
        #(60ms);
        $display("  FAIL: time-out");
        failed++;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
