// Striper and buffer pool testbench

`timescale 1ns/1ps
`default_nettype none
`include "robin_defs.vh"

module tb_stripe;

    localparam LATENCY = 6;

    logic clk_core = 0, clk_flash = 0;
    real  core_half = 5.555, flash_half = 6.25;
    always #(core_half) clk_core = ~clk_core;
    always #(flash_half) clk_flash = ~clk_flash;

    // Wander both clocks by up to 0.5 %
    always begin
        int core_ppm, flash_ppm;
        #1999;
        core_ppm = $urandom_range(0, 10000);
        flash_ppm = $urandom_range(0, 10000);
        core_half = 5.555 * (1.0 + (core_ppm - 5000) * 1.0e-6);
        flash_half = 6.25 * (1.0 + (flash_ppm - 5000) * 1.0e-6);
    end

    logic rst_core = 1, rst_flash = 1;

    // Frame source
    logic        frame_valid = 0;
    wire         frame_ready;
    logic [31:0] frame_data = 0;
    logic        frame_first = 0, frame_last = 0;
    logic        stop_request = 0;

    // Index
    wire         alloc_valid;
    logic        alloc_ready = 0;
    logic [23:0] alloc_unit = 0;
    logic [3:0]  alloc_die = 0;
    logic [10:0] alloc_block_pair = 0;
    logic [8:0]  alloc_page = 0;
    logic        alloc_media_full = 0;

    // Striper's pool port
    wire         striper_wr_en, striper_fill_set;
    wire  [3:0]  striper_wr_slot, striper_fill_slot;
    wire  [12:0] striper_wr_addr;
    wire  [31:0] striper_wr_data;
    wire  [6:0]  striper_fill_count;

    // Tag engine, owner 0
    wire         sub_valid;
    logic        sub_ready = 0;
    wire  [63:0] sub_data;
    logic        cpl_valid = 0;
    wire         cpl_ready;
    logic [31:0] cpl_data = 0;
    logic        slot_free_valid = 0;
    logic [3:0]  slot_free_id = 0;
    wire         unit_done_valid;
    wire  [23:0] unit_done_unit;
    wire  [2:0]  unit_done_status;
    wire  [4:0]  free_slots, lowest_free_slots;
    logic        slot_request = 0, slot_release = 0;
    wire         slot_grant;
    wire  [3:0]  slot_grant_id;

    // Pool core side
    logic        journal_fill_set = 0;
    logic [3:0]  journal_fill_slot = 0;
    logic [6:0]  journal_fill_count = 0;
    wire         pool_wr_en, pool_wr_ready;
    wire  [3:0]  pool_wr_slot;
    wire  [12:0] pool_wr_addr;
    wire  [31:0] pool_wr_data;
    wire         release_valid, release_done, buffer_wait, return_stale;
    wire  [3:0]  release_slot, release_done_slot;
    wire  [8:0]  free_buffers;

    logic        reg_valid = 0, reg_write = 0;
    logic [15:0] reg_addr = 0;
    logic [31:0] reg_wdata = 0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    // Flash side
    wire  [111:0] slot_fill_flash;
    wire  [7:0]   ch_rd_turn;
    logic [7:0]   ch_rd_en = 0;
    logic [31:0]  ch_rd_slot = 0;
    logic [103:0] ch_rd_addr = 0;
    wire  [255:0] ch_rd_data;
    wire  [15:0]  turn_faults;

    striper dut (
        .clk_core(clk_core), .rst_core(rst_core),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_first(frame_first), .frame_last(frame_last), .stop_request(stop_request),
        .alloc_valid(alloc_valid), .alloc_ready(alloc_ready), .alloc_unit(alloc_unit),
        .alloc_die(alloc_die), .alloc_block_pair(alloc_block_pair), .alloc_page(alloc_page),
        .alloc_media_full(alloc_media_full),
        .wr_en(striper_wr_en), .wr_ready(pool_wr_ready), .wr_slot(striper_wr_slot),
        .wr_addr(striper_wr_addr), .wr_data(striper_wr_data),
        .fill_set(striper_fill_set), .fill_slot(striper_fill_slot), .fill_count(striper_fill_count),
        .sub_valid(sub_valid), .sub_ready(sub_ready), .sub_data(sub_data),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
        .slot_free_valid(slot_free_valid), .slot_free_id(slot_free_id),
        .slot_request(slot_request), .lend_ready(1'b1), .slot_grant(slot_grant), .slot_grant_id(slot_grant_id),
        .slot_release(slot_release),
        .release_valid(release_valid), .release_slot(release_slot),
        .release_done(release_done), .release_done_slot(release_done_slot),
        .free_buffers(free_buffers), .buffer_wait(buffer_wait), .return_stale(return_stale),
        .unit_done_valid(unit_done_valid), .unit_done_unit(unit_done_unit),
        .unit_done_status(unit_done_status),
        .free_slots(free_slots), .lowest_free_slots(lowest_free_slots),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    slot_pool pool (
        .clk_core(clk_core), .rst_core(rst_core),
        .wr_en(pool_wr_en), .wr_ready(pool_wr_ready), .wr_slot(pool_wr_slot), .wr_addr(pool_wr_addr),
        .wr_data(pool_wr_data),
        .fill_set(striper_fill_set), .fill_slot(striper_fill_slot), .fill_count(striper_fill_count),
        .lent_fill_set(journal_fill_set), .lent_fill_slot(journal_fill_slot), .lent_fill_count(journal_fill_count),
        .release_valid(release_valid), .release_slot(release_slot),
        .release_done(release_done), .release_done_slot(release_done_slot),
        .free_buffers(free_buffers), .buffer_wait(buffer_wait), .return_stale(return_stale),
        .clk_flash(clk_flash), .rst_flash(rst_flash),
        .slot_fill_flash(slot_fill_flash), .ch_rd_turn(ch_rd_turn),
        .ch_rd_en(ch_rd_en), .ch_rd_slot(ch_rd_slot), .ch_rd_addr(ch_rd_addr), .ch_rd_data(ch_rd_data),
        .turn_faults(turn_faults)
    );

    int checks_failed[string];
    string check_names[$];

    task automatic fail(input string name, input string message);
        if (checks_failed[name] < 5) $display("FAIL %s: %s at %0t ns", name, message, $time / 1000);
        checks_failed[name]++;
    endtask

    // Read a slot's codeword counts as the pool sees them, zero until the slot counts again
    function automatic int pool_allocated(input int slot);
        return pool.allocated_live[slot] ? int'(pool.allocated[slot]) : 0;
    endfunction

    function automatic int pool_returned(input int slot);
        return pool.returned_live[slot] ? int'(pool.returned[slot]) : 0;
    endfunction

    function automatic logic [31:0] stream_word(longint index);
        logic [31:0] x;
        x = index[31:0];
        x = x ^ (x >> 16);
        x = x * 32'h7FEB352D;
        x = x ^ (x >> 15);
        return x;
    endfunction

    function automatic logic [31:0] journal_word(int copy, int address);
        return stream_word(64'h4000_0000 + copy * 8192 + address) ^ 32'h5A5A_0000;
    endfunction

    // Journal writer, sharing the write port as the top level does
    logic        journal_offer = 0;
    logic [3:0]  journal_slot [2];
    int          journal_words = 0, journal_index = 0, journal_copy = 0;

    wire journal_take = journal_offer && !striper_wr_en && pool_wr_ready;

    assign pool_wr_en   = striper_wr_en | journal_offer;
    assign pool_wr_slot = striper_wr_en ? striper_wr_slot : journal_slot[journal_copy];
    assign pool_wr_addr = striper_wr_en ? striper_wr_addr : 13'(journal_index);
    assign pool_wr_data = striper_wr_en ? striper_wr_data : journal_word(journal_copy, journal_index);

    always @(posedge clk_core) begin
        if (journal_take) begin
            journal_copy <= 1 - journal_copy;
            if (journal_copy == 1) begin
                journal_index <= journal_index + 1;
                if (journal_index + 1 == journal_words) journal_offer <= 0;
            end
        end
    end

    // Frames: 512 words each, word n of the run is stream_word(n)
    longint words_sent = 0;
    int     frame_rate = 60;
    longint frame_limit = 0;
    int     stopped_frames = 0;
    longint fill_base = 0;
    int     held_words = 0, held_stalls = 0;

    always @(posedge clk_core) begin
        // Note where each unit starts, since its first words can go in before the grant
        if (frame_valid && frame_ready && dut.word_address == 0 && (dut.unit_state == 1 || dut.unit_state == 2))
            fill_base = words_sent;

        // Count the words taken and refused while an allocation waits
        if (frame_valid && alloc_valid) begin
            if (frame_ready) held_words++;
            else held_stalls++;
        end

        if (frame_valid && frame_ready) begin
            words_sent++;
            frame_valid <= 0;
            if (frame_last && (dut.unit_state == 3 || dut.unit_state == 5))
                stopped_frames++;
        end
        if ((!frame_valid || frame_ready) && words_sent < frame_limit * 512 &&
            $urandom_range(0, 99) < frame_rate) begin
            longint n;
            n = words_sent;
            frame_valid <= 1;
            frame_data  <= stream_word(n);
            frame_first <= n % 512 == 0;
            frame_last  <= n % 512 == 511;
        end
    end

    // Index model
    int  next_unit = 1000;
    int  allocations = 0;
    int  alloc_hold = 0, alloc_waited = 0;
    longint unit_base [int];

    always @(posedge clk_core) begin
        alloc_ready <= 0;
        alloc_waited <= alloc_valid && !alloc_ready ? alloc_waited + 1 : 0;
        if (alloc_valid && !alloc_ready && alloc_waited >= alloc_hold && $urandom_range(0, 2) == 0) begin
            alloc_ready      <= 1;
            alloc_unit       <= next_unit;
            alloc_die        <= next_unit % 16;
            alloc_block_pair <= 4 + (next_unit / 16) / 512;
            alloc_page       <= (next_unit / 16) % 512;
        end
        if (alloc_valid && alloc_ready) begin
            if (!alloc_media_full) begin
                allocations++;
                next_unit++;
            end
        end
    end

    // Submissions and tag checks
    typedef struct { int unit; int slot; longint base; int copy; int abort_at; } program_t;
    int       zero_from [int];
    program_t channel_queue [8][$];
    bit       tag_busy [16][32];
    int       submissions = 0;
    int       tag_of_unit [int];
    int       abort_next = -1;
    bit       engine_hold = 0;

    always @(posedge clk_core) begin
        sub_ready <= !engine_hold && $urandom_range(0, 3) != 0;
        if (sub_valid && sub_ready) begin
            int unit, die, tag, slot;
            die  = sub_data[`SUB_DIE];
            tag  = sub_data[`SUB_TAG];
            slot = sub_data[`SUB_SLOT];
            unit = next_unit - 1;
            submissions++;
            if (die != unit % 16) fail("submission", $sformatf("die %0d for unit %0d", die, unit));
            if (sub_data[`SUB_OP] != 3'd1) fail("submission", "op is not PROGRAM");
            if (tag > 7) fail("submission", $sformatf("tag %0d outside owner 0's range", tag));
            if (tag_busy[die][tag]) fail("submission", $sformatf("tag %0d still busy on die %0d", tag, die));
            if (completion_hold) begin
                int busy;
                busy = 0;
                for (int t = 0; t < 8; t++) busy += tag_busy[die][t];
                if (tag != busy)
                    fail("tags", $sformatf("tag %0d on die %0d, expected %0d while completions are held",
                                           tag, die, busy));
            end
            if (sub_data[`SUB_BLOCK_PAIR] != 4 + (unit / 16) / 512 || sub_data[`SUB_PAGE] != (unit / 16) % 512)
                fail("submission", "block pair or page does not match the allocation");
            if (sub_data[`SUB_CW_FIRST] != 0 || sub_data[`SUB_CW_COUNT] != 64 || sub_data[14:0] != 0)
                fail("submission", "codeword range or zero field wrong");
            if (slot != dut.slot) fail("submission", $sformatf("slot %0d, filling %0d", slot, dut.slot));
            tag_busy[die][tag] = 1;
            tag_of_unit[unit] = tag;
            unit_base[unit] = fill_base;
            channel_queue[die % 8].push_back('{unit, slot, fill_base, -1, abort_next});
            abort_next = -1;
        end
    end

    // Channels read in their turn and check every word
    typedef struct { int unit; int slot; longint ready; bit aborted; bit silent; } done_t;
    int       channel_rate = 70;
    int       data_done_gap = 32;
    int       units_read = 0, reads = 0, codewords_read = 0;
    longint   flash_cycle = 0;
    program_t active [8];
    bit       active_valid [8];
    bit       directed [8];
    int       word_of [8];
    longint   due [8][$];
    logic [31:0] due_value [8][$];
    done_t    done_queue[$];
    bit       unit_read_whole [int];
    int       max_fill [16];

    always @(posedge clk_flash) flash_cycle++;

    function automatic logic [31:0] expected_word(program_t p, int address);
        if (p.copy >= 0) return journal_word(p.copy, address);
        if (zero_from.exists(p.unit) && address >= zero_from[p.unit]) return 32'd0;
        return stream_word(p.base + address);
    endfunction

    for (genvar c = 0; c < 8; c++) begin : channel
        always @(negedge clk_flash) begin
            while (due[c].size() != 0 && due[c][0] <= flash_cycle) begin
                if (due[c][0] != flash_cycle)
                    fail("read_data", $sformatf("channel %0d missed a return", c));
                else if (ch_rd_data[32*c +: 32] !== due_value[c][0])
                    fail("read_data", $sformatf("channel %0d read %08h, expected %08h", c,
                                                ch_rd_data[32*c +: 32], due_value[c][0]));
                void'(due[c].pop_front());
                void'(due_value[c].pop_front());
            end

            if (!directed[c]) begin
                ch_rd_en[c] = 0;
                if (!rst_flash) begin
                    if (!active_valid[c] && channel_queue[c].size() != 0) begin
                        active[c] = channel_queue[c].pop_front();
                        active_valid[c] = 1;
                        word_of[c] = 0;
                    end
                    if (active_valid[c] && ch_rd_turn[c] && $urandom_range(0, 99) < channel_rate &&
                        slot_fill_flash[7 * active[c].slot +: 7] > word_of[c] / 128) begin
                        ch_rd_en[c] = 1;
                        ch_rd_slot[4*c +: 4] = active[c].slot;
                        ch_rd_addr[13*c +: 13] = word_of[c];
                        due[c].push_back(flash_cycle + LATENCY);
                        due_value[c].push_back(expected_word(active[c], word_of[c]));
                        reads++;
                        word_of[c]++;
                        if (word_of[c] % 128 == 0) codewords_read++;
                        if (word_of[c] == 8192 || word_of[c] == active[c].abort_at) begin
                            active_valid[c] = 0;
                            if (word_of[c] == 8192) begin
                                units_read++;
                                unit_read_whole[active[c].unit] = 1;
                            end
                            done_queue.push_back('{active[c].unit, active[c].slot, flash_cycle + data_done_gap,
                                                   word_of[c] != 8192, 0});
                        end
                    end
                end
            end
        end
    end

    // Fill counts seen on the flash side
    logic [111:0] previous_fill = 0;

    always @(posedge clk_flash) begin
        for (int s = 0; s < 16; s++) begin
            int now, earlier;
            now = slot_fill_flash[7*s +: 7];
            earlier = previous_fill[7*s +: 7];
            if (now > 64) fail("fill_counts", $sformatf("slot %0d fill %0d", s, now));
            // A synchronized count only rises, and never passes the core's own count
            if (now < earlier && now != 0)
                fail("fill_counts", $sformatf("slot %0d fill fell from %0d to %0d", s, earlier, now));
            if (now > pool.fill_now[7*s +: 7] && pool.fill_now[7*s +: 7] != 0)
                fail("fill_counts", $sformatf("slot %0d shows %0d ahead of the core", s, now));
            if (now > max_fill[s]) max_fill[s] = now;
        end
        previous_fill <= slot_fill_flash;
    end

    // Buffer ownership, from the pool's own allocation and return
    bit  owned [448];
    int  owned_count = 0;
    int  lowest_seen = 448;
    int  early_returns = 0, walk_returns = 0, full_walks = 0;

    always @(posedge clk_core) begin
        if (rst_core) begin
            foreach (owned[b]) owned[b] = 0;
            owned_count = 0;
        end else begin
            if (pool.take_buffer) begin
                if (!pool.spare_valid || pool.spare >= 448)
                    fail("buffer_ownership", $sformatf("buffer %0d given without a valid spare", pool.spare));
                else if (owned[pool.spare])
                    fail("buffer_ownership", $sformatf("buffer %0d given twice", pool.spare));
                else begin
                    owned[pool.spare] = 1;
                    owned_count++;
                end
            end
            if (pool.list_push) begin
                if (pool.list_push_buffer >= 448 || !owned[pool.list_push_buffer])
                    fail("buffer_ownership", $sformatf("buffer %0d returned while free", pool.list_push_buffer));
                else begin
                    owned[pool.list_push_buffer] = 0;
                    owned_count--;
                end
            end
            if (pool.message_act && pool.message_expected) early_returns++;
            if (pool.walk_return) walk_returns++;
            if (!pool.walk_active && pool.release_pending != 0 &&
                pool.pick_returned == 64 && pool.pick_allocated == 64)
                full_walks++;
        end
        if (free_buffers < lowest_seen) lowest_seen = free_buffers;
        if (free_buffers > 448) fail("buffer_ownership", $sformatf("free buffers %0d", free_buffers));
    end

    // Slots in use, from the claims, grants and finished releases seen here
    bit  slot_busy [16];

    always @(posedge clk_core) begin
        if (rst_core) begin
            foreach (slot_busy[s]) slot_busy[s] = 0;
        end else begin
            if (release_done) slot_busy[release_done_slot] = 0;
            if (striper_fill_set && striper_fill_count == 0) begin
                if (slot_busy[striper_fill_slot])
                    fail("slot_claims", $sformatf("slot %0d claimed while in use", striper_fill_slot));
                slot_busy[striper_fill_slot] = 1;
            end
            if (slot_grant) begin
                if (slot_busy[slot_grant_id])
                    fail("slot_claims", $sformatf("slot %0d lent while in use", slot_grant_id));
                slot_busy[slot_grant_id] = 1;
            end
        end
    end

    // Engine model: free each slot after DATA_DONE has crossed and its job has run
    int  pending_complete[$];
    bit  completion_hold = 0;
    int  expected_status [int];
    int  completions = 0, failures_sent = 0, unit_dones = 0, unit_fails = 0;
    int  engine_slack = 20;
    int  free_countdown = -1;
    int  lent_free_id = -1;

    always @(posedge clk_core) begin
        slot_free_valid <= 0;
        cpl_valid <= cpl_valid && !cpl_ready;
        if (lent_free_id >= 0) begin
            slot_free_valid <= 1;
            slot_free_id <= lent_free_id;
            lent_free_id = -1;
        end else if (done_queue.size() != 0 && flash_cycle >= done_queue[0].ready) begin
            if (free_countdown < 0)
                free_countdown = 10 + $urandom_range(0, engine_slack);
            else if (free_countdown == 0) begin
                done_t d;
                d = done_queue.pop_front();
                free_countdown = -1;
                // A program aborted by a flash reset gets no slot_free, only its ABORTED completion
                if (!d.silent) begin
                    slot_free_valid <= 1;
                    slot_free_id <= d.slot;
                end
                if (d.unit >= 0) begin
                    pending_complete.push_back(d.unit);
                    if (d.aborted) expected_status[d.unit] = `CPL_ABORTED;
                end
            end else
                free_countdown--;
        end
        if (!cpl_valid || cpl_ready) begin
            if (pending_complete.size() != 0 && !completion_hold && $urandom_range(0, 30) == 0) begin
                int unit;
                bit bad;
                int status;
                int pick;
                // Complete in random order, as dies do
                pick = $urandom_range(0, pending_complete.size() - 1);
                unit = pending_complete[pick];
                pending_complete.delete(pick);
                bad = $urandom_range(0, 9) == 0;
                status = expected_status.exists(unit) && expected_status[unit] == `CPL_ABORTED ? `CPL_ABORTED :
                         bad ? `CPL_FAIL : `CPL_OK;
                cpl_valid <= 1;
                cpl_data <= {4'(unit % 16), 5'(tag_of_unit[unit]), 3'(status), 8'h00, 12'd0};
                expected_status[unit] = status;
                tag_busy[unit % 16][tag_of_unit[unit]] = 0;
                completions++;
                if (status != 0) failures_sent++;
            end
        end
        if (unit_done_valid) begin
            unit_dones++;
            if (!expected_status.exists(unit_done_unit))
                fail("unit_done", $sformatf("unit %0d reported without a completion", unit_done_unit));
            else if (expected_status[unit_done_unit] != unit_done_status)
                fail("unit_done", $sformatf("unit %0d status %0d", unit_done_unit, unit_done_status));
            if (unit_done_status != 0) unit_fails++;
        end
        if (free_slots > 16 || lowest_free_slots > free_slots)
            fail("slot_counts", $sformatf("free %0d, lowest %0d", free_slots, lowest_free_slots));
    end

    // Drive on falling edges so that the sampling edge is never raced
    task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit acked);
        @(negedge clk_core);
        reg_valid = 1;
        reg_write = 0;
        reg_addr  = address;
        @(negedge clk_core);
        reg_valid = 0;
        acked = reg_ack;
        value = reg_rdata;
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        @(negedge clk_core);
        reg_valid = 1;
        reg_write = 1;
        reg_addr  = address;
        reg_wdata = value;
        @(negedge clk_core);
        reg_valid = 0;
        reg_write = 0;
    endtask

    function automatic bit channels_busy();
        foreach (active_valid[c]) if (active_valid[c] || channel_queue[c].size() != 0) return 1;
        return 0;
    endfunction

    task automatic run_until_idle(input int limit_us);
        int waited;
        waited = 0;
        while ((words_sent < frame_limit * 512 || channels_busy() || pending_complete.size() != 0 ||
                done_queue.size() != 0 || cpl_valid || dut.unit_state != 0 || journal_offer) &&
               waited < limit_us) begin
            #1us;
            waited++;
        end
        #3us;
        if (waited >= limit_us) fail("throughput", $sformatf("not idle after %0d us", limit_us));
    endtask

    // Every buffer is back and accounted once when the pool is idle
    task automatic check_idle_pool(input string name);
        bit seen [448];
        int count;
        if (free_buffers != 448) fail(name, $sformatf("%0d free buffers when idle", free_buffers));
        if (owned_count != 0) fail(name, $sformatf("%0d buffers still owned when idle", owned_count));
        if (free_slots != 16) fail(name, $sformatf("%0d free slots when idle", free_slots));
        count = 0;
        for (int b = pool.fresh; b < 448; b++) begin seen[b] = 1; count++; end
        if (pool.spare_valid) begin
            if (seen[pool.spare]) fail(name, $sformatf("spare %0d also fresh", pool.spare));
            seen[pool.spare] = 1;
            count++;
        end
        for (int p = pool.list_read_pointer; p != pool.list_write_pointer; p = (p + 1) % 512) begin
            int b;
            b = pool.free_list[p];
            if (b >= 448 || seen[b]) fail(name, $sformatf("buffer %0d listed twice", b));
            else seen[b] = 1;
            count++;
        end
        if (count != 448) fail(name, $sformatf("%0d buffers accounted", count));
    endtask

    // A unit cut short by a stop is reported aborted within four cycles
    task automatic expect_cut(input int unit);
        bit seen;
        seen = 0;
        repeat (4) begin
            @(negedge clk_core);
            if (unit_done_valid && unit_done_unit == unit && unit_done_status == `CPL_ABORTED) seen = 1;
        end
        if (!seen) fail("cut_report", $sformatf("unit %0d not reported aborted after the stop", unit));
    endtask

    // Borrow two slots for a journal page
    task automatic borrow_journal_slots();
        for (int k = 0; k < 2; k++) begin
            @(negedge clk_core);
            slot_request = 1;
            do @(negedge clk_core); while (!slot_grant);
            journal_slot[k] = slot_grant_id;
        end
        slot_request = 0;
    endtask

    // Write a journal page of a given length to both slots
    task automatic write_journal(input int words);
        @(negedge clk_core);
        journal_words = words;
        journal_index = 0;
        journal_copy = 0;
        journal_offer = 1;
        wait (!journal_offer);
    endtask

    task automatic set_journal_fill(input int copy, input int count);
        @(negedge clk_core);
        journal_fill_set = 1;
        journal_fill_slot = journal_slot[copy];
        journal_fill_count = count;
        @(negedge clk_core);
        journal_fill_set = 0;
    endtask

    // Read one word outside the models, in a chosen cycle
    task automatic directed_read(input int c, input int slot, input int address, input bit check,
                                 input logic [31:0] value);
        directed[c] = 1;
        do @(negedge clk_flash); while (!ch_rd_turn[c]);
        ch_rd_en[c] = 1;
        ch_rd_slot[4*c +: 4] = slot;
        ch_rd_addr[13*c +: 13] = address;
        if (check) begin
            due[c].push_back(flash_cycle + LATENCY);
            due_value[c].push_back(value);
        end
        @(negedge clk_flash);
        ch_rd_en[c] = 0;
        directed[c] = 0;
    endtask

    task automatic wait_idle_channel(input int c);
        while (active_valid[c] || channel_queue[c].size() != 0) @(negedge clk_flash);
    endtask

    initial begin
        logic [31:0] value;
        logic [31:0] dropped_before, dropped_after;
        int          stopped_before;
        bit acked;
        int units_before, walks_before, early_before;
        check_names = '{"submission", "read_data", "fill_counts", "buffer_ownership", "early_return", "pool_dry",
                        "lowest_buffers", "release_partial", "ordering", "stale", "read_turn", "unit_done",
                        "slot_counts", "throughput", "media_full", "lent_slots", "power_fail", "cut_report",
                        "flash_reset", "flash_reset_fill", "lend_while_filling", "slot_claims",
                        "core_reset", "current_unit", "registers", "tags", "held_allocation", "address_last"};

        repeat (4) @(negedge clk_core);
        rst_core = 0;
        @(negedge clk_flash);
        rst_flash = 0;

        $display("stripe: 32 units with fast channels");
        frame_limit = 32 * 16;
        run_until_idle(10000);
        if (units_read != 32) fail("throughput", $sformatf("%0d units read back", units_read));
        if (early_returns != codewords_read)
            fail("early_return", $sformatf("%0d codewords returned early, %0d read", early_returns, codewords_read));
        if (walk_returns != 0) fail("early_return", $sformatf("%0d buffers left for the release", walk_returns));
        if (full_walks != 32) fail("early_return", $sformatf("%0d of 32 releases found every codeword back", full_walks));
        check_idle_pool("buffer_ownership");

        // Hold the completions of 40 units, so every die takes two or three tags in order, then return them
        // in random order and check that each die starts again at tag 0
        $display("stripe: tags held by waiting completions, then freed in random order");
        begin
            int submitted_before;
            submitted_before = submissions;
            completion_hold = 1;
            frame_limit += 40 * 16;
            for (int waited = 0; waited < 10000 && submissions < submitted_before + 40; waited++) #1us;
            if (submissions != submitted_before + 40)
                fail("tags", $sformatf("%0d of 40 units submitted with completions held", submissions - submitted_before));
            wait (pending_complete.size() == 40 || submissions != submitted_before + 40);
            completion_hold = 0;
            run_until_idle(10000);
            submitted_before = submissions;
            completion_hold = 1;
            frame_limit += 16 * 16;
            for (int waited = 0; waited < 10000 && submissions < submitted_before + 16; waited++) #1us;
            wait (pending_complete.size() == 16 || submissions != submitted_before + 16);
            completion_hold = 0;
            run_until_idle(10000);
        end
        check_idle_pool("tags");

        $display("stripe: DATA_DONE at the earliest, 32 flash cycles after the last word");
        engine_slack = 0;
        channel_rate = 100;
        frame_limit += 16 * 16;
        run_until_idle(10000);
        if (dut.pool_stale != 0)
            fail("ordering", $sformatf("%0d stale returns with the earliest DATA_DONE", dut.pool_stale));
        if (early_returns != codewords_read) fail("ordering", "a codeword was not returned early");
        engine_slack = 20;

        $display("stripe: slow channels run the pool dry");
        write_register(16'h0224, 0);
        lowest_seen = free_buffers;
        channel_rate = 25;
        frame_rate = 100;
        units_before = units_read;
        frame_limit += 24 * 16;
        run_until_idle(40000);
        if (units_read != units_before + 24) fail("pool_dry", $sformatf("%0d of 24 units read", units_read - units_before));
        if (lowest_seen != 0) fail("pool_dry", $sformatf("pool never ran dry, lowest %0d", lowest_seen));
        read_register(16'h0228, value, acked);
        if (!acked || value == 0) fail("pool_dry", "no buffer waits counted");
        read_register(16'h0224, value, acked);
        if (!acked || value != lowest_seen)
            fail("lowest_buffers", $sformatf("register %0d, lowest seen %0d", value, lowest_seen));
        check_idle_pool("pool_dry");
        for (int s = 0; s < 15; s++)
            if (max_fill[s] != 64) fail("fill_counts", $sformatf("slot %0d never reached 64", s));
        channel_rate = 70;
        frame_rate = 60;

        $display("stripe: lowest free buffers caught at a short dip");
        write_register(16'h0224, 0);
        read_register(16'h0224, value, acked);
        if (value != 448) fail("lowest_buffers", $sformatf("restart gave %0d", value));
        lowest_seen = 448;
        frame_limit += 2 * 16;
        run_until_idle(4000);
        read_register(16'h0224, value, acked);
        if (value != lowest_seen || value == 448)
            fail("lowest_buffers", $sformatf("register %0d, lowest seen %0d", value, lowest_seen));

        $display("stripe: registers");
        read_register(16'h0200, value, acked);
        if (!acked || value != 16) fail("registers", $sformatf("free slots %0d", value));
        read_register(16'h0208, value, acked);
        if (!acked || value != unit_dones - unit_fails)
            fail("registers", $sformatf("units written %0d, counted %0d", value, unit_dones - unit_fails));
        read_register(16'h020C, value, acked);
        if (!acked || value != unit_fails) fail("registers", $sformatf("units failed %0d", value));
        read_register(16'h0220, value, acked);
        if (!acked || value != 448) fail("registers", $sformatf("free buffers %0d", value));
        read_register(16'h022C, value, acked);
        if (!acked || value != 0) fail("registers", $sformatf("pool stale %0d", value));
        read_register(16'h0100, value, acked);
        if (acked) fail("registers", "answered an address outside 0200h to 02FFh");
        write_register(16'h0204, 0);
        read_register(16'h0204, value, acked);
        if (value != 16) fail("registers", "lowest free slots not reset by a write");

        $display("stripe: media full drops one unit of frames");
        alloc_media_full = 1;
        units_before = allocations;
        frame_limit += 16;
        #500us;
        if (allocations != units_before) fail("media_full", "unit allocated while media full");
        if (words_sent != frame_limit * 512) fail("media_full", "frames not drained while media full");
        if (free_slots != 16) fail("media_full", "slot kept after a media-full refusal");
        read_register(16'h0214, value, acked);
        if (value != 16) fail("media_full", $sformatf("%0d frames dropped", value));
        alloc_media_full = 0;
        units_before = units_read;
        frame_limit += 16;
        run_until_idle(4000);
        if (units_read != units_before + 1) fail("media_full", "no unit written once space returned");

        $display("stripe: journal page in two lent slots, programmed and freed by the engine");
        borrow_journal_slots();
        repeat (2) @(negedge clk_core);
        if (free_slots != 14) fail("lent_slots", $sformatf("%0d free slots with two lent", free_slots));
        frame_limit += 16;
        write_journal(8192);
        set_journal_fill(0, 64);
        set_journal_fill(1, 64);
        channel_queue[2].push_back('{-1, journal_slot[0], 0, 0, -1});
        channel_queue[5].push_back('{-1, journal_slot[1], 0, 1, -1});
        run_until_idle(4000);
        if (dut.slot_lent_map != 0) fail("lent_slots", "lent slots still marked after the engine freed them");
        check_idle_pool("lent_slots");

        $display("stripe: journal page lent while the striper fills units, counts set in the striper's cycle");
        frame_rate = 40;
        frame_limit += 4 * 16;
        wait (dut.unit_state == 2 && dut.word_address > 1000);
        borrow_journal_slots();
        write_journal(8192);
        if (dut.unit_state != 2) fail("lend_while_filling", "striper no longer filling when the page was written");
        // Set both copies in the cycle of a striper count and the one after, as the index does
        do @(negedge clk_core); while (!striper_fill_set);
        journal_fill_set = 1;
        journal_fill_slot = journal_slot[0];
        journal_fill_count = 64;
        @(negedge clk_core);
        journal_fill_slot = journal_slot[1];
        @(negedge clk_core);
        journal_fill_set = 0;
        repeat (70) @(negedge clk_core);
        for (int k = 0; k < 2; k++)
            if (pool.fill_now[7 * journal_slot[k] +: 7] != 64)
                fail("lend_while_filling", $sformatf("copy %0d in slot %0d has fill %0d", k, journal_slot[k],
                                                     pool.fill_now[7 * journal_slot[k] +: 7]));
        channel_queue[2].push_back('{-1, journal_slot[0], 0, 0, -1});
        channel_queue[5].push_back('{-1, journal_slot[1], 0, 1, -1});
        run_until_idle(6000);
        if (dut.slot_lent_map != 0) fail("lend_while_filling", "lent slots still marked after the engine freed them");
        check_idle_pool("lend_while_filling");
        frame_rate = 60;

        $display("stripe: half-written journal slots taken back by slot_release");
        borrow_journal_slots();
        write_journal(300);
        @(negedge clk_core);
        if (pool_allocated(journal_slot[0]) != 3 || pool_allocated(journal_slot[1]) != 3)
            fail("release_partial", "three buffers not allocated to each lent slot");
        walks_before = walk_returns;
        slot_release = 1;
        @(negedge clk_core);
        slot_release = 0;
        repeat (40) @(negedge clk_core);
        if (walk_returns - walks_before != 6) fail("release_partial", $sformatf("%0d buffers walked back", walk_returns - walks_before));
        if (free_slots != 16 || dut.slot_lent_map != 0) fail("lent_slots", $sformatf("%0d free slots after the release", free_slots));
        check_idle_pool("release_partial");

        $display("stripe: program aborted part way through its reads");
        walks_before = walk_returns;
        early_before = early_returns;
        abort_next = 20 * 128 + 77;
        frame_limit += 16;
        run_until_idle(4000);
        if (early_returns - early_before != 20) fail("release_partial", $sformatf("%0d early returns before the abort", early_returns - early_before));
        if (walk_returns - walks_before != 44) fail("release_partial", $sformatf("%0d buffers walked back after the abort", walk_returns - walks_before));
        check_idle_pool("release_partial");

        $display("stripe: stale return messages are dropped and counted");
        borrow_journal_slots();
        write_journal(600);
        wait_idle_channel(3);
        directed_read(3, journal_slot[0], 2 * 128 + 127, 0, 0);
        begin
            int closed;
            closed = 0;
            while (closed == journal_slot[0] || closed == journal_slot[1]) closed++;
            directed_read(3, closed, 127, 0, 0);
        end
        repeat (20) @(negedge clk_core);
        read_register(16'h022C, value, acked);
        if (value != 2) fail("stale", $sformatf("%0d stale messages counted, 2 sent", value));
        if (pool_returned(journal_slot[0]) != 0) fail("stale", "a stale message moved the returned count");
        slot_release = 1;
        @(negedge clk_core);
        slot_release = 0;
        repeat (40) @(negedge clk_core);
        check_idle_pool("stale");

        $display("stripe: a request outside the turn is ignored and counted");
        begin
            int faults_before;
            faults_before = turn_faults;
            do @(negedge clk_flash); while (ch_rd_turn[4] || active_valid[4]);
            directed[4] = 1;
            value = ch_rd_data[32*4 +: 32];
            ch_rd_en[4] = 1;
            ch_rd_slot[16 +: 4] = 0;
            ch_rd_addr[52 +: 13] = 127;
            @(negedge clk_flash);
            ch_rd_en[4] = 0;
            directed[4] = 0;
            repeat (LATENCY + 12) @(negedge clk_core);
            if (turn_faults != faults_before + 1) fail("read_turn", $sformatf("%0d turn faults counted", turn_faults - faults_before));
            if (ch_rd_data[32*4 +: 32] !== value) fail("read_turn", "a request outside the turn returned data");
            if (dut.pool_stale != 2) fail("read_turn", "a request outside the turn sent a return");
        end

        $display("stripe: flash reset alone in mid unit, channel read in the first cycle after");
        frame_rate = 30;
        frame_limit += 16;
        wait (dut.unit_state == 2 && dut.word_address > 300);
        @(negedge clk_flash);
        rst_flash = 1;
        // The engine aborts every program in flight, and the striper frees each slot on its completion
        foreach (active_valid[c]) begin
            if (active_valid[c])
                done_queue.push_back('{active[c].unit, active[c].slot, flash_cycle + data_done_gap, 1, 1});
            active_valid[c] = 0;
            while (channel_queue[c].size() != 0) begin
                program_t p;
                p = channel_queue[c].pop_front();
                done_queue.push_back('{p.unit, p.slot, flash_cycle + data_done_gap, 1, 1});
            end
        end
        repeat (3) @(negedge clk_flash);
        if (slot_fill_flash != 0) fail("flash_reset", "fill counts shown in a flash reset");
        // Allow the one cycle in which the pool refills its spare
        if (!pool_wr_ready && dut.word_address[6:0] != 0) begin
            @(negedge clk_core);
            if (!pool_wr_ready && dut.word_address[6:0] != 0) fail("flash_reset", "write port held in a flash reset");
        end
        begin
            int unit;
            longint base;
            unit = dut.unit;
            base = unit_base[unit];
            @(negedge clk_flash);
            rst_flash = 0;
            directed[0] = 1;
            ch_rd_en[0] = 1;
            ch_rd_slot[3:0] = dut.slot;
            ch_rd_addr[12:0] = 13'd5;
            due[0].push_back(flash_cycle + LATENCY);
            due_value[0].push_back(stream_word(base + 5));
            @(negedge clk_flash);
            ch_rd_en[0] = 0;
            directed[0] = 0;
            if (!ch_rd_turn[1]) fail("flash_reset", "turn not restarted at channel 0");
            if (checks_failed.exists("read_data")) fail("flash_reset", "a read went wrong around the reset");
        end
        repeat (LATENCY + 4) @(negedge clk_flash);
        for (int s = 0; s < 16; s++)
            if (slot_fill_flash[7*s +: 7] != pool.fill_now[7*s +: 7])
                fail("flash_reset", $sformatf("slot %0d shows %0d, core holds %0d", s, slot_fill_flash[7*s +: 7],
                                              pool.fill_now[7*s +: 7]));
        frame_rate = 60;
        frame_limit += 16;
        run_until_idle(6000);
        check_idle_pool("flash_reset");

        $display("stripe: flash reset held across the end of a unit's fill while its submission waits");
        begin
            int unit, slot;
            engine_hold = 1;
            frame_limit += 16;
            wait (dut.unit_state == 2);
            @(negedge clk_flash);
            rst_flash = 1;
            unit = dut.unit;
            slot = dut.slot;
            if (dut.word_address >= 128) fail("flash_reset_fill", "reset came after the first codeword");
            wait (dut.unit_state == 0);
            repeat (200) @(negedge clk_core);
            if (!dut.submit_pending) fail("flash_reset_fill", "no submission waiting at the end of the fill");
            if (pool.fill_now[7*slot +: 7] != 64)
                fail("flash_reset_fill", $sformatf("core holds fill %0d for the filled slot", pool.fill_now[7*slot +: 7]));
            @(negedge clk_flash);
            rst_flash = 0;
            repeat (10) @(negedge clk_flash);
            if (slot_fill_flash[7*slot +: 7] != 64)
                fail("flash_reset_fill", $sformatf("flash side shows fill %0d after the reset", slot_fill_flash[7*slot +: 7]));
            engine_hold = 0;
            wait (!dut.submit_pending);
            @(negedge clk_core);
            run_until_idle(4000);
            if (!unit_read_whole.exists(unit)) fail("flash_reset_fill", $sformatf("unit %0d not read whole", unit));
            check_idle_pool("flash_reset_fill");
        end

        $display("stripe: power fail pads the open unit with zeros");
        read_register(16'h0214, dropped_before, acked);
        stopped_before = stopped_frames;
        units_before = units_read;
        frame_limit += 32;
        #50us;
        @(negedge clk_core);
        stop_request = 1;
        frame_rate = 0;
        expected_status[next_unit - 1] = `CPL_ABORTED;
        // The striper registers the stop, so padding starts in the second cycle
        repeat (2) @(negedge clk_core);
        if (dut.unit_state != 3) fail("power_fail", "open unit not padded on stop");
        zero_from[next_unit - 1] = dut.word_address;
        expect_cut(next_unit - 1);
        begin
            int padded, waited;
            padded = next_unit - 1;
            waited = 0;
            while (!unit_read_whole.exists(padded) && waited < 3000) begin
                #1us;
                waited++;
            end
            if (!unit_read_whole.exists(padded)) fail("power_fail", "padded unit not read back in full");
        end
        if (dut.unit_state != 5) fail("power_fail", "striper not stopped after padding");
        units_before = allocations;
        frame_rate = 60;
        #100us;
        if (allocations != units_before) fail("power_fail", "unit allocated during power fail");
        read_register(16'h0214, dropped_after, acked);
        if (stopped_frames == stopped_before)
            fail("power_fail", "no frame offered while stopped");
        if (dropped_after - dropped_before != stopped_frames - stopped_before)
            fail("power_fail", $sformatf("%0d frames dropped while stopped, register counted %0d",
                                         stopped_frames - stopped_before, dropped_after - dropped_before));
        stop_request = 0;
        frame_limit = (words_sent + 511) / 512 + 16;
        run_until_idle(4000);

        $display("stripe: power fail while a unit is being allocated");
        units_before = units_read;
        frame_limit += 16;
        wait (dut.unit_state == 1);
        @(negedge clk_core);
        stop_request = 1;
        frame_rate = 0;
        wait (alloc_valid && alloc_ready);
        expected_status[next_unit] = `CPL_ABORTED;
        expect_cut(next_unit);
        #100us;
        if (units_read != units_before) fail("cut_report", "unit granted after the stop was programmed");
        if (free_slots != 16) fail("cut_report", "slot of the unit granted after the stop kept");
        stop_request = 0;
        frame_rate = 60;
        frame_limit = (words_sent + 511) / 512 + 16;
        run_until_idle(4000);
        check_idle_pool("power_fail");

        // Hold every grant 3,600 cycles after the request with the stream at its full rate of 5 words in 12 cycles.
        // The striper must take the stream meanwhile and submit at the grant, and every word must read back.
        $display("stripe: allocations held 3,600 cycles under a full-rate stream");
        begin
            int units_held, stalls_before, words_before, submitted_before;
            frame_rate = 42;
            alloc_hold = 3600;
            units_held = units_read;
            frame_limit += 4 * 16;
            for (int k = 0; k < 4; k++) begin
                wait (alloc_valid);
                stalls_before = held_stalls;
                words_before = held_words;
                submitted_before = submissions;
                wait (alloc_valid && alloc_ready);
                @(negedge clk_core);
                if (held_words - words_before < 1400)
                    fail("held_allocation", $sformatf("%0d words taken in a wait of %0d cycles",
                                                      held_words - words_before, alloc_hold));
                if (held_stalls - stalls_before > 40)
                    fail("held_allocation", $sformatf("stream refused in %0d cycles of the wait",
                                                      held_stalls - stalls_before));
                repeat (12) @(negedge clk_core);
                if (submissions != submitted_before + 1)
                    fail("held_allocation", "no submission within 12 cycles of the grant");
            end
            run_until_idle(8000);
            if (units_read != units_held + 4) fail("held_allocation", $sformatf("%0d of 4 held units read back",
                                                                               units_read - units_held));
            check_idle_pool("held_allocation");

            // Refuse a held allocation for media full, which drops the words already taken with the rest
            $display("stripe: media full at the end of a held allocation");
            read_register(16'h0214, dropped_before, acked);
            alloc_media_full = 1;
            units_before = allocations;
            frame_limit += 16;
            #500us;
            read_register(16'h0214, dropped_after, acked);
            if (allocations != units_before) fail("held_allocation", "unit allocated while media full");
            if (words_sent != frame_limit * 512) fail("held_allocation", "frames not drained while media full");
            if (dropped_after - dropped_before != 16)
                fail("held_allocation", $sformatf("%0d frames dropped for one refused unit", dropped_after - dropped_before));
            alloc_media_full = 0;
            check_idle_pool("held_allocation");

            // Stop during a held allocation after a few frames went in
            $display("stripe: power fail during a held allocation");
            read_register(16'h0214, dropped_before, acked);
            stopped_before = stopped_frames;
            units_before = units_read;
            frame_limit += 16;
            wait (alloc_valid && dut.word_address > 1100);
            @(negedge clk_core);
            stop_request = 1;
            frame_rate = 0;
            begin
                int held;
                repeat (2) @(negedge clk_core);
                held = dut.word_address / 512;
                wait (alloc_valid && alloc_ready);
                expected_status[next_unit] = `CPL_ABORTED;
                expect_cut(next_unit);
                #200us;
                if (units_read != units_before) fail("held_allocation", "unit granted after the stop was programmed");
                if (free_slots != 16) fail("held_allocation", "slot of the cut unit kept");
                read_register(16'h0214, dropped_after, acked);
                if (dropped_after - dropped_before != held + stopped_frames - stopped_before)
                    fail("held_allocation", $sformatf("%0d frames dropped, %0d held and %0d offered while stopped",
                                                      dropped_after - dropped_before, held,
                                                      stopped_frames - stopped_before));
            end
            stop_request = 0;
            alloc_hold = 0;
            frame_rate = 60;
            frame_limit = (words_sent + 511) / 512 + 16;
            run_until_idle(6000);
            check_idle_pool("held_allocation");
        end

        $display("stripe: core reset alone in mid unit, register read and write port in the first cycle after");
        frame_limit += 16;
        #60us;
        read_register(16'h0218, value, acked);
        if (!acked || value == 0) fail("current_unit", $sformatf("no unit in fill before the core reset (%08h)", value));
        @(negedge clk_core);
        rst_core = 1;
        frame_limit = (words_sent + 511) / 512;
        foreach (active_valid[c]) active_valid[c] = 0;
        foreach (channel_queue[c]) channel_queue[c].delete();
        done_queue.delete();
        pending_complete.delete();
        foreach (tag_busy[d, t]) tag_busy[d][t] = 0;
        repeat (2) @(negedge clk_core);
        if (sub_valid || alloc_valid || unit_done_valid || frame_ready || pool_wr_ready || release_valid)
            fail("core_reset", "handshake high in reset");
        rst_core = 0;
        reg_valid = 1;
        reg_addr = 16'h0220;
        reg_write = 0;
        #1;
        if (!pool_wr_ready) fail("core_reset", "write port not ready in the first cycle after reset");
        @(negedge clk_core);
        reg_valid = 0;
        if (!reg_ack || reg_rdata != 448) fail("core_reset", "free buffers not 448 in the first cycle after reset");
        if (free_slots != 16) fail("core_reset", "slots not free after reset");
        read_register(16'h0218, value, acked);
        if (!acked || value != 0) fail("current_unit", $sformatf("CURRENT_UNIT %08h after a core reset", value));
        repeat (6) @(negedge clk_flash);
        if (slot_fill_flash != 0) fail("core_reset", "fill counts survive a core reset");
        units_before = units_read;
        submissions = units_read;
        frame_limit += 32;
        run_until_idle(6000);
        if (units_read < units_before + 2) fail("core_reset", "units not written after a core reset");
        check_idle_pool("core_reset");
        if (dut.pool_stale != 0) fail("core_reset", "stale returns after a core reset");

        $display("stripe: %0d units allocated, %0d submitted, %0d read, %0d reads, %0d early returns, %0d walked back",
                 allocations, submissions, units_read, reads, early_returns, walk_returns);
        report();
        $finish;
    end

    // The striper keeps address_last beside word_address in place of comparing the address; it must equal
    // that compare in every cycle
    always @(negedge clk_core)
        if (!rst_core && dut.address_last !== (dut.word_address == 13'd8191))
            fail("address_last", $sformatf("address_last %b with word_address %0d", dut.address_last, dut.word_address));

    task automatic report();
        foreach (check_names[i]) begin
            if (checks_failed.exists(check_names[i]))
                $display("CHECK FAIL stripe.%s (%0d errors)", check_names[i], checks_failed[check_names[i]]);
            else
                $display("CHECK PASS stripe.%s", check_names[i]);
        end
    endtask

    initial begin
        #120ms;
        report();
        $display("CHECK FAIL stripe.timeout");
        $finish;
    end

endmodule

`default_nettype wire
