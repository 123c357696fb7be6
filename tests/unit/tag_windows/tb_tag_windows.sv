// Tag engine read window testbench

`timescale 1ns / 1ps

`include "robin_defs.vh"

module tb_tag_windows;

    // An engine without the time base runs at its own 90 cycles per microsecond
`ifdef ENGINE_WITHOUT_WINDOWS
    localparam int CYCLES_PER_US = 90;
    localparam int IDLE_LOG2 = 21;
`else
    localparam int CYCLES_PER_US = 8;
    localparam int IDLE_LOG2 = 17;
`endif
    localparam int UNIT_US = 215;
    localparam int ACTIVE_US = 17 * UNIT_US;

    // Register addresses
    localparam logic [15:0] REG_STALE = 16'h0304, REG_READ_LIMIT = 16'h0314, REG_LATE_LIMIT = 16'h031C,
                            REG_TPROG = 16'h0320, REG_TR = 16'h0324, REG_SLACK = 16'h0328,
                            REG_LATE_UNITS = 16'h032C, REG_DEFERRED = 16'h0330, REG_TYPICAL = 16'h0334,
                            REG_DIE_STATE = 16'h0340;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic clk_flash = 1'b0;
    logic rst_core = 1'b1;
    logic rst_flash = 1'b1;

    always #5.555 clk_core = ~clk_core;
    always #6.25 clk_flash = ~clk_flash;

    // Ports
    logic [3:0]   sub_valid = 4'd0;
    wire  [3:0]   sub_ready;
    logic [255:0] sub_data = 256'd0;
    wire  [3:0]   cpl_valid;
    logic [3:0]   cpl_ready = 4'hF;
    wire  [127:0] cpl_data;
    wire  [3:0]   rd_valid;
    logic [3:0]   rd_ready = 4'hF;
    wire  [127:0] rd_data;
    wire  [3:0]   rd_header, rd_last;
    wire  [7:0]   desc_valid;
    logic [7:0]   desc_ready;
    wire  [511:0] desc_data;
    logic [7:0]   evt_valid = 8'd0;
    wire  [7:0]   evt_ready;
    logic [255:0] evt_data = 256'd0;
    wire  [15:0]  preempt;
    wire  [7:0]   peer_reset;
    logic         dec_valid = 1'b0;
    wire          dec_ready;
    logic [31:0]  dec_data = 32'd0;
    logic         dec_header = 1'b0, dec_last = 1'b0;
    wire          slot_free_valid;
    wire  [3:0]   slot_free_id;
    logic         pf_quiesce = 1'b0;
    logic [1:0]   lent_units = 2'd0;
    logic [15:0]  read_room = 16'hFFFF;
    logic         lend_wanted = 1'b0;
    wire          lend_ready;
    logic         reg_valid = 1'b0, reg_write = 1'b0;
    logic [15:0]  reg_addr = 16'd0;
    logic [31:0]  reg_wdata = 32'd0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    tag_engine #(
        .IDLE_TICK_LOG2(IDLE_LOG2), .DRAIN_LOG2(6)
`ifndef ENGINE_WITHOUT_WINDOWS
        , .CYCLES_PER_US(CYCLES_PER_US)
`endif
    ) dut (
        .clk_core(clk_core), .rst_core_copies({6{rst_core}}), .clk_flash(clk_flash), .rst_flash(rst_flash),
        .sub_valid(sub_valid), .sub_ready(sub_ready), .sub_data(sub_data),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
        .rd_header(rd_header), .rd_last(rd_last),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_data(evt_data),
        .preempt(preempt), .peer_reset(peer_reset),
        .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_data(dec_data),
        .dec_header(dec_header), .dec_last(dec_last),
        .slot_free_valid(slot_free_valid), .slot_free_id(slot_free_id),
        .pf_quiesce(pf_quiesce),
`ifndef ENGINE_WITHOUT_WINDOWS
        .lent_units(lent_units),
`endif
`ifndef ENGINE_WITHOUT_LEND
        .lend_wanted(lend_wanted), .lend_ready(lend_ready),
`endif
`ifndef ENGINE_WITHOUT_ROOM
        .read_room(read_room),
`endif
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

`ifdef ENGINE_WITHOUT_LEND
    assign lend_ready = 1'b0;
`endif

    // ------------------------------------------------------------------
    // Checks and time

    int     errors = 0;
    string  test_name;
    longint now = 0;

    // Count core cycles through every reset, since only differences are compared
    always @(posedge clk_core) now <= now + 1;

    function automatic longint cyc(input real us);
        return longint'(us * CYCLES_PER_US);
    endfunction

    function automatic real us_of(input longint cycles);
        return real'(cycles) / CYCLES_PER_US;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) $display("FAIL %0.1f us: %s", us_of(now), message);
    endtask

    task automatic check(input bit condition, input string message);
        if (!condition) fail(message);
    endtask

    task automatic note(input string message);
        $display("tag_windows: %s: %0.1f us: %s", test_name, us_of(now), message);
    endtask

    task automatic cycles(input int n);
        repeat (n) @(posedge clk_core);
    endtask

    task automatic wait_us(input real us);
        cycles(int'(cyc(us)));
    endtask

    task automatic wait_until(input longint t);
        while (now < t) @(posedge clk_core);
    endtask

    function automatic int preempt_bit(input int die);
        return 2 * (die % 8) + die / 8;
    endfunction

    // ------------------------------------------------------------------
    // Logs

    typedef struct { longint t; int die; int op; int tag; int owner; int slot; int first; int count; } desc_t;
    typedef struct { longint t; int die; int kind; int tag; int next; } evt_t;
    typedef struct { longint t; int owner; int die; int tag; int status; } cpl_t;
    typedef struct { longint t; int die; bit level; } edge_t;
    typedef struct { longint t; int id; } free_t;

    desc_t desc_log[$];
    evt_t  evt_log[$];
    cpl_t  cpl_log[$];
    edge_t preempt_log[$];
    free_t free_log[$];

    // Outstanding submissions and the codewords each read has returned
    bit outstanding[16][32];
    int read_count[16][32];
    int read_first[16][32];
    int cw_seen[16][32][64];
    int cw_total[16][32];
    bit expect_reject = 1'b0;

    function automatic int find_desc(input int die, input int op, input int tag, input int from);
        for (int i = from; i < desc_log.size(); i++)
            if (desc_log[i].die == die && (op < 0 || desc_log[i].op == op) && (tag < 0 || desc_log[i].tag == tag))
                return i;
        return -1;
    endfunction

    function automatic int count_desc(input int die, input int op, input int from);
        int n = 0;
        for (int i = from; i < desc_log.size(); i++)
            if (desc_log[i].die == die && desc_log[i].op == op) n++;
        return n;
    endfunction

    task automatic await_desc(input int die, input int op, input int tag, input int from, input real limit_us,
                              output int index);
        longint give_up = now + cyc(limit_us);
        index = find_desc(die, op, tag, from);
        while (index < 0 && now < give_up) begin
            @(posedge clk_core);
            index = find_desc(die, op, tag, from);
        end
    endtask

    function automatic int find_evt(input int die, input int kind, input int from);
        for (int i = from; i < evt_log.size(); i++)
            if (evt_log[i].die == die && evt_log[i].kind == kind) return i;
        return -1;
    endfunction

    task automatic await_evt(input int die, input int kind, input int from, input real limit_us, output int index);
        longint give_up = now + cyc(limit_us);
        index = find_evt(die, kind, from);
        while (index < 0 && now < give_up) begin
            @(posedge clk_core);
            index = find_evt(die, kind, from);
        end
    endtask

    function automatic int find_cpl(input int die, input int tag, input int from);
        for (int i = from; i < cpl_log.size(); i++)
            if (cpl_log[i].die == die && cpl_log[i].tag == tag) return i;
        return -1;
    endfunction

    task automatic await_cpl(input int die, input int tag, input int from, input real limit_us, output int status);
        longint give_up = now + cyc(limit_us);
        int index = find_cpl(die, tag, from);
        while (index < 0 && now < give_up) begin
            @(posedge clk_core);
            index = find_cpl(die, tag, from);
        end
        status = index < 0 ? -1 : cpl_log[index].status;
    endtask

    task automatic expect_cpl(input int die, input int tag, input int from, input int status, input real limit_us);
        int got;
        await_cpl(die, tag, from, limit_us, got);
        if (got < 0) fail($sformatf("die %0d tag %0d has no completion", die, tag));
        else if (got != status)
            fail($sformatf("die %0d tag %0d completed with status %0d, expected %0d", die, tag, got, status));
    endtask

    function automatic longint preempt_rise(input int die, input longint after);
        for (int i = 0; i < preempt_log.size(); i++)
            if (preempt_log[i].die == die && preempt_log[i].level && preempt_log[i].t >= after) return preempt_log[i].t;
        return -1;
    endfunction

    function automatic longint preempt_fall(input int die, input longint after);
        for (int i = 0; i < preempt_log.size(); i++)
            if (preempt_log[i].die == die && !preempt_log[i].level && preempt_log[i].t >= after) return preempt_log[i].t;
        return -1;
    endfunction

    task automatic await_preempt(input int die, input bit level, input real limit_us, output longint t);
        longint give_up = now + cyc(limit_us);
        while (preempt[preempt_bit(die)] != level && now < give_up) @(posedge clk_core);
        t = preempt[preempt_bit(die)] == level ? now : -1;
    endtask

    function automatic int frees_of(input int id, input longint after);
        int n = 0;
        foreach (free_log[i]) if (free_log[i].id == id && free_log[i].t >= after) n++;
        return n;
    endfunction

    // ------------------------------------------------------------------
    // Owners

    always @(posedge clk_core) begin
        for (int o = 0; o < 4; o++) begin
            if (cpl_valid[o] && cpl_ready[o] && !rst_core) begin
                automatic logic [31:0] c = cpl_data[32 * o +: 32];
                automatic int die = c[`CPL_DIE];
                automatic int tag = c[`CPL_TAG];
                automatic int status = c[`CPL_STATUS];
                cpl_log.push_back('{now, o, die, tag, status});
                if (status == `CPL_REJECTED) begin
                    if (!expect_reject) fail($sformatf("owner %0d: die %0d tag %0d rejected", o, die, tag));
                end else begin
                    if (!outstanding[die][tag])
                        fail($sformatf("owner %0d: completion for die %0d tag %0d, which is not outstanding", o, die, tag));
                    if (read_count[die][tag] > 0 && status == `CPL_OK) begin
                        automatic int distinct = 0;
                        for (int cw = read_first[die][tag]; cw < read_first[die][tag] + read_count[die][tag]; cw++)
                            if (cw_seen[die][tag][cw] != 0) distinct++;
                        if (distinct != read_count[die][tag] || cw_total[die][tag] != read_count[die][tag])
                            fail($sformatf("read die %0d tag %0d completed after %0d codewords, %0d of its %0d",
                                           die, tag, cw_total[die][tag], distinct, read_count[die][tag]));
                    end
                    outstanding[die][tag] = 1'b0;
                end
            end
        end
    end

    logic [31:0] header_word[4];

    always @(posedge clk_core) begin
        for (int o = 0; o < 4; o++) begin
            if (rd_valid[o] && rd_ready[o] && !rst_core) begin
                // Count no codeword that ends with rd_header and rd_last, which a flash reset cut
                if (rd_header[o] && !rd_last[o]) begin
                    header_word[o] = rd_data[32 * o +: 32];
                    if (header_word[o][`RDH_OWNER] != o)
                        fail($sformatf("owner %0d got a codeword of owner %0d", o, header_word[o][`RDH_OWNER]));
                end else if (rd_last[o] && !rd_header[o]) begin
                    automatic int die = header_word[o][`RDH_DIE];
                    automatic int tag = header_word[o][`RDH_TAG];
                    automatic int cw = header_word[o][`RDH_CW];
                    cw_seen[die][tag][cw]++;
                    cw_total[die][tag]++;
                    if (cw_seen[die][tag][cw] > 1)
                        fail($sformatf("codeword %0d of die %0d tag %0d delivered twice", cw, die, tag));
                    if (cw < read_first[die][tag] || cw >= read_first[die][tag] + read_count[die][tag])
                        fail($sformatf("codeword %0d of die %0d tag %0d is outside its read", cw, die, tag));
                end
            end
        end
    end

    // Slot releases and preempt edges
    logic [15:0] preempt_seen = 16'd0;

    always @(posedge clk_core) begin
        if (slot_free_valid) free_log.push_back('{now, slot_free_id});
        for (int d = 0; d < 16; d++)
            if (preempt[preempt_bit(d)] != preempt_seen[d]) preempt_log.push_back('{now, d, preempt[preempt_bit(d)]});
        for (int d = 0; d < 16; d++) preempt_seen[d] <= preempt[preempt_bit(d)];
    end

    // Take a lend as the striper does, in a cycle where lend_ready answers lend_wanted
    // The request falls after that edge and lent_units counts the slot a cycle later, the latest the striper allows.
    bit     auto_lend = 1'b0;
    int     lends_taken = 0;
    longint lend_taken_at[$];

    always @(negedge clk_core) begin
        #2;
        if (auto_lend && lend_wanted && lend_ready) begin
            @(posedge clk_core);
            lend_taken_at.push_back(now);
            #1 lend_wanted = 1'b0;
            lends_taken++;
            @(posedge clk_core);
            #1 lent_units = lent_units + 2'd1;
        end
    end

    function automatic logic [63:0] sub_word(input int op, input int die, input int tag, input int pair,
                                               input int page, input int slot, input int first, input int count);
        logic [63:0] w = 64'd0;
        w[`SUB_OP] = op;
        w[`SUB_DIE] = die;
        w[`SUB_TAG] = tag;
        w[`SUB_BLOCK_PAIR] = pair;
        w[`SUB_PAGE] = page;
        w[`SUB_SLOT] = slot;
        w[`SUB_CW_FIRST] = first;
        w[`SUB_CW_COUNT] = count;
        return w;
    endfunction

    // Submit on an owner port and return the cycle of acceptance
    task automatic submit(input int owner, input int op, input int die, input int tag, input int slot,
                          input int first, input int count, output longint accepted);
        int waited = 0;
        @(negedge clk_core);
        sub_data[64 * owner +: 64] = sub_word(op, die, tag, `FIRST_DATA_BLOCK_PAIR + tag, die, slot, first, count);
        sub_valid[owner] = 1'b1;
        #1;
        while (!sub_ready[owner] && waited < 20000) begin
            @(negedge clk_core);
            #1;
            waited++;
        end
        @(posedge clk_core);
        accepted = now;
        #1;
        sub_valid[owner] = 1'b0;
        if (waited >= 20000) begin
            fail($sformatf("owner %0d: submission to die %0d never taken", owner, die));
            accepted = -1;
            return;
        end
        outstanding[die][tag] = 1'b1;
        read_count[die][tag] = op == `OP_READ ? count : 0;
        read_first[die][tag] = first;
        cw_total[die][tag] = 0;
        for (int i = 0; i < 64; i++) cw_seen[die][tag][i] = 0;
    endtask

    task automatic submit_program(input int owner, input int die, input int tag, input int slot, output longint accepted);
        submit(owner, `OP_PROGRAM, die, tag, slot, 0, 64, accepted);
    endtask

    task automatic submit_read(input int die, input int tag, input int first, input int count, output longint accepted);
        submit(1, `OP_READ, die, tag, 0, first, count, accepted);
    endtask

    // ------------------------------------------------------------------
    // Registers

    task automatic reg_read(input logic [15:0] address, output logic [31:0] value, output bit acked);
        @(posedge clk_core);
        #1;
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr = address;
        @(posedge clk_core);
        #1;
        reg_valid = 1'b0;
        acked = 1'b0;
        value = 32'hDEAD_BEEF;
        for (int i = 0; i < 3 && !acked; i++) begin
            if (reg_ack) begin
                acked = 1'b1;
                value = reg_rdata;
            end
            @(posedge clk_core);
            #1;
        end
    endtask

    task automatic reg_store(input logic [15:0] address, input logic [31:0] value);
        @(posedge clk_core);
        #1;
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = value;
        @(posedge clk_core);
        #1;
        reg_valid = 1'b0;
        reg_write = 1'b0;
        cycles(2);
    endtask

    function automatic string reg_name(input logic [15:0] address);
        case (address)
            REG_STALE:      return "STALE_EVENTS";
            REG_LATE_LIMIT: return "LATE_LIMIT";
            REG_TPROG:      return "ASSUMED_TPROG";
            REG_TR:         return "ASSUMED_TR";
            REG_SLACK:      return "READ_SLACK";
            REG_LATE_UNITS: return "LATE_UNITS";
            REG_DEFERRED:   return "READS_DEFERRED";
            default:        return address >= REG_DIE_STATE ? $sformatf("DIE_STATE %0d", (address - REG_DIE_STATE) / 4)
                                                             : $sformatf("%04h", address);
        endcase
    endfunction

    // Read a register field and compare it
    task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] got;
        bit acked;
        reg_read(address, got, acked);
        if (!acked) fail($sformatf("%s did not answer", reg_name(address)));
        else if ((got & mask) != value)
            fail($sformatf("%s reads %08h under mask %08h, expected %08h", reg_name(address), got & mask, mask, value));
    endtask

    task automatic expect_deferred(input bit some);
        logic [31:0] got;
        bit acked;
        reg_read(REG_DEFERRED, got, acked);
        if (!acked) fail("READS_DEFERRED did not answer");
        else if (some && got == 0) fail("READS_DEFERRED is 0 after a held read");
        else if (!some && got != 0) fail($sformatf("READS_DEFERRED is %0d with no read held", got));
        else note($sformatf("READS_DEFERRED %0d", got));
    endtask

    task automatic expect_late(input int die, input bit late);
        expect_reg(REG_DIE_STATE + 16'(4 * die), 32'h2000_0000, late ? 32'h2000_0000 : 32'd0);
    endtask

    task automatic expect_late_units(input int late, input int lent);
        expect_reg(REG_LATE_UNITS, 32'h77, 32'((lent << 4) | late));
    endtask

    // The typical program time is set to the longest, which leaves rule 1 to the predicted end of the array program
    task automatic setup(input int tprog, input int tr, input int slack);
        reg_store(REG_TPROG, tprog);
        reg_store(REG_TYPICAL, tprog);
        reg_store(REG_TR, tr);
        reg_store(REG_SLACK, slack);
        reg_store(REG_READ_LIMIT, 8);
        reg_store(REG_DEFERRED, 0);
        reg_store(REG_STALE, 0);
        note($sformatf("ASSUMED_TPROG %0d, ASSUMED_TR %0d, READ_SLACK %0d us", tprog, tr, slack));
    endtask

    // ------------------------------------------------------------------
    // Channel model

    typedef struct {
        bit          busy;
        logic [63:0] desc;
        int          phase;
        longint      ends_at;
        int          cw;
        int          last;
        int          captured;
    } die_t;

    die_t dies[16];
    bit   hold_data[16];
    bit   hold_done[16];
    bit   early_preempt[16];
    int   flush_stops[16];
    logic [31:0] event_queue[8][$];
    logic [33:0] decoded_queue[$];
    logic [15:0] die_busy_flag = 16'd0;
    // A codeword every 20 us keeps up with the decoded stream at 8 cycles per microsecond
    real  transfer_us = 10.0, done_us = 4.0, tr_us = 10.0, cw_us = 20.0, erase_us = 300.0, short_us = 2.0;
    logic peer_seen = 1'b0;

    function automatic logic [31:0] event_word(input int kind, input int die, input logic [63:0] desc,
                                               input int status, input int next);
        logic [31:0] e = 32'd0;
        e[`EVT_KIND] = kind;
        e[`EVT_CHANNEL] = die % 8;
        e[`EVT_CE] = die / 8;
        e[`EVT_TAG] = desc[`DESC_TAG];
        e[`EVT_EPOCH] = desc[`DESC_EPOCH];
        e[`EVT_STATUS] = status;
        e[`EVT_NEXT_CW] = next;
        return e;
    endfunction

    task automatic send(input int kind, input int die, input int status, input int next);
        event_queue[die % 8].push_back(event_word(kind, die, dies[die].desc, status, next));
    endtask

    task automatic deliver(input int die);
        logic [31:0] h = 32'd0;
        h[`RDH_OWNER] = dies[die].desc[`DESC_OWNER];
        h[`RDH_DIE] = die;
        h[`RDH_TAG] = dies[die].desc[`DESC_TAG];
        h[`RDH_CW] = dies[die].cw;
        decoded_queue.push_back({2'b10, h});
        for (int i = 0; i < 128; i++) decoded_queue.push_back({1'b0, i == 127, 32'h5A00_0000 | (die << 16) | i});
    endtask

    always @(*)
        for (int c = 0; c < 8; c++)
            desc_ready[c] = !rst_flash && !peer_reset[c] && !die_busy_flag[8 * desc_data[64 * c + 59] + c];

    always @(posedge clk_flash) begin
        peer_seen <= peer_reset[0];
        if (rst_flash || (peer_reset[0] && !peer_seen)) begin
            // Drop every descriptor without an event
            for (int d = 0; d < 16; d++) dies[d].busy = 1'b0;
            for (int c = 0; c < 8; c++) event_queue[c].delete();
            decoded_queue.delete();
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (evt_valid[c] && evt_ready[c]) begin
                    automatic logic [31:0] e = event_queue[c].pop_front();
                    evt_log.push_back('{now, 8 * e[`EVT_CE] + c, e[`EVT_KIND], e[`EVT_TAG], e[`EVT_NEXT_CW]});
                end
                if (desc_valid[c] && desc_ready[c]) begin
                    automatic logic [63:0] dsc = desc_data[64 * c +: 64];
                    automatic int die = 8 * dsc[`DESC_CE] + c;
                    desc_log.push_back('{now, die, dsc[`DESC_OP], dsc[`DESC_TAG], dsc[`DESC_OWNER], dsc[`DESC_SLOT],
                                         dsc[`DESC_CW_FIRST], dsc[`DESC_CW_COUNT]});
                    dies[die].busy = 1'b1;
                    dies[die].desc = dsc;
                    dies[die].phase = 0;
                    dies[die].cw = dsc[`DESC_CW_FIRST];
                    dies[die].last = dsc[`DESC_CW_FIRST] + dsc[`DESC_CW_COUNT] - 1;
                    dies[die].captured = 0;
                    case (dsc[`DESC_OP])
                        `OP_PROGRAM: dies[die].ends_at = now + cyc(transfer_us);
                        `OP_READ:    dies[die].ends_at = now + cyc(tr_us);
                        `OP_ERASE:   dies[die].ends_at = now + cyc(erase_us);
                        default:     dies[die].ends_at = now + cyc(short_us);
                    endcase
                end
            end
            if (dec_valid && dec_ready) void'(decoded_queue.pop_front());

            for (int d = 0; d < 16; d++) begin
                if (dies[d].busy) begin
                    automatic bit stop = preempt[preempt_bit(d)];
                    automatic bit due = now >= dies[d].ends_at;
                    case (dies[d].desc[`DESC_OP])
                        `OP_PROGRAM:
                            if (dies[d].phase == 0 && due && !hold_data[d]) begin
                                send(`EVT_DATA_DONE, d, 0, 0);
                                dies[d].phase = 1;
                                dies[d].ends_at = now + cyc(done_us);
                            end else if (dies[d].phase == 1 && due && !hold_done[d]) begin
                                send(`EVT_OP_DONE, d, 8'h40, 0);
                                dies[d].busy = 1'b0;
                            end
                        `OP_READ:
                            // Page read, then one codeword per step and a stop at each boundary
                            if (dies[d].phase == 0 && stop && early_preempt[d]) begin
                                send(`EVT_READ_PREEMPTED, d, 8'h60, dies[d].cw);
                                dies[d].busy = 1'b0;
                            end else if (dies[d].phase == 0 && due) begin
                                dies[d].phase = 1;
                                dies[d].ends_at = now + cyc(cw_us);
                            end else if (dies[d].phase == 1 && due) begin
                                deliver(d);
                                dies[d].captured++;
                                if (dies[d].cw == dies[d].last) begin
                                    send(`EVT_OP_DONE, d, 8'h60, 0);
                                    dies[d].busy = 1'b0;
                                end else if (stop) begin
                                    send(`EVT_READ_PREEMPTED, d, 8'h60, dies[d].cw + 1);
                                    dies[d].busy = 1'b0;
                                end else begin
                                    dies[d].cw++;
                                    dies[d].ends_at = now + cyc(cw_us);
                                end
                            end
                        `OP_ERASE:
                            if (stop) begin
                                send(`EVT_ABORTED, d, 8'h60, 0);
                                dies[d].busy = 1'b0;
                            end else if (due) begin
                                send(`EVT_OP_DONE, d, 8'h60, 0);
                                dies[d].busy = 1'b0;
                            end
                        // A FLUSH ends with ABORTED on preempt, before or after its array time
                        `OP_FLUSH:
                            if (stop) begin
                                send(`EVT_ABORTED, d, 8'h40, 0);
                                flush_stops[d]++;
                                dies[d].busy = 1'b0;
                            end else if (due) begin
                                send(`EVT_OP_DONE, d, 8'h60, 0);
                                dies[d].busy = 1'b0;
                            end
                        `OP_CHECK_MARKER:
                            if (due && !hold_done[d]) begin
                                send(`EVT_OP_DONE, d, 8'h60, 0);
                                dies[d].busy = 1'b0;
                            end
                        default:
                            if (due) begin
                                send(`EVT_OP_DONE, d, dies[d].desc[`DESC_OP] == `OP_TRAIN ? 8'h05 : 8'h60, 0);
                                dies[d].busy = 1'b0;
                            end
                    endcase
                end
            end
        end

        for (int c = 0; c < 8; c++) begin
            evt_valid[c] <= event_queue[c].size() != 0;
            evt_data[32 * c +: 32] <= event_queue[c].size() != 0 ? event_queue[c][0] : 32'd0;
        end
        dec_valid  <= decoded_queue.size() != 0;
        dec_data   <= decoded_queue.size() != 0 ? decoded_queue[0][31:0] : 32'd0;
        dec_last   <= decoded_queue.size() != 0 ? decoded_queue[0][32] : 1'b0;
        dec_header <= decoded_queue.size() != 0 ? decoded_queue[0][33] : 1'b0;
        for (int d = 0; d < 16; d++) die_busy_flag[d] <= dies[d].busy;
    end

    // ------------------------------------------------------------------
    // Scenario helpers

    // Wait for RESET and TRAIN on every die from a log position
    task automatic await_training(input int from, input real limit_us);
        longint give_up = now + cyc(limit_us);
        int trained;
        do begin
            cycles(8);
            trained = 0;
            for (int d = 0; d < 16; d++) if (find_desc(d, `OP_TRAIN, -1, from) >= 0) trained++;
        end while (trained < 16 && now < give_up);
        check(trained == 16, $sformatf("%0d of 16 dies trained", trained));
        for (int d = 0; d < 16; d++) begin
            automatic int first = find_desc(d, -1, -1, from);
            automatic int second = first < 0 ? -1 : find_desc(d, -1, -1, first + 1);
            if (first < 0 || desc_log[first].op != `OP_RESET)
                fail($sformatf("die %0d: first descriptor after the reset is not RESET", d));
            else if (second < 0 || desc_log[second].op != `OP_TRAIN)
                fail($sformatf("die %0d: second descriptor after the reset is not TRAIN", d));
        end
        wait_us(4);
    endtask

    // Check that a READ was issued, after a FLUSH when one is needed
    task automatic expect_read_issued(input int die, input int tag, input int from, input real limit_us,
                                      input bit flush_first, output longint issued);
        int r;
        await_desc(die, `OP_READ, tag, from, limit_us, r);
        issued = r < 0 ? -1 : desc_log[r].t;
        if (r < 0) fail($sformatf("die %0d: read tag %0d not issued within %0.0f us", die, tag, limit_us));
        else begin
            automatic int f = find_desc(die, `OP_FLUSH, -1, from);
            if (flush_first && (f < 0 || f > r)) fail($sformatf("die %0d: read issued without a FLUSH before it", die));
            if (flush_first) note($sformatf("die %0d read tag %0d issued after its FLUSH", die, tag));
            else note($sformatf("die %0d read tag %0d issued", die, tag));
        end
    endtask

    task automatic expect_read_held(input int die, input int from, input string why);
        int r = find_desc(die, `OP_READ, -1, from);
        int f = find_desc(die, `OP_FLUSH, -1, from);
        if (r >= 0) fail($sformatf("die %0d: read issued at %0.1f us although %s", die, us_of(desc_log[r].t), why));
        if (f >= 0) fail($sformatf("die %0d: FLUSH issued at %0.1f us although %s", die, us_of(desc_log[f].t), why));
        if (r < 0 && f < 0) note($sformatf("die %0d read held back (%s)", die, why));
    endtask

    // Striper units die by die in stripe order
    longint accept_time[16];
    longint done_time[16];

    task automatic record_units(input int first_die, input int units, input real spacing_us, input int tag);
        longint start = now;
        for (int u = 0; u < units; u++) begin
            automatic int die = (first_die + u) % 16;
            automatic int from = evt_log.size();
            automatic int e;
            wait_until(start + cyc(u * spacing_us));
            submit_program(0, die, tag, die, accept_time[die]);
            await_evt(die, `EVT_OP_DONE, from, 60, e);
            done_time[die] = e < 0 ? -1 : evt_log[e].t;
            check(e >= 0, $sformatf("die %0d: unit program has no OP_DONE", die));
        end
        note($sformatf("%0d units recorded from die %0d, %0.0f us apart", units, first_die, spacing_us));
    endtask

    // A die kept busy by a held CHECK_MARKER, with a READ and a striper PROGRAM queued behind it
    task automatic blocked_die(input int die, input bit program_first, input int count, output longint program_at);
        longint t;
        int m = desc_log.size();
        int index;
        hold_done[die] = 1'b1;
        submit(3, `OP_CHECK_MARKER, die, 24, 0, 0, 1, t);
        await_desc(die, `OP_CHECK_MARKER, 24, m, 10, index);
        check(index >= 0, $sformatf("die %0d: CHECK_MARKER not issued", die));
        if (program_first) submit_program(0, die, 0, die, program_at);
        submit_read(die, 8, 0, count, t);
        if (!program_first) begin
            wait_us(2);
            submit_program(0, die, 0, die, program_at);
        end
    endtask

    // Release the die and report which descriptor came first
    task automatic release_die(input int die, output int first_op);
        int m = desc_log.size();
        int index;
        hold_done[die] = 1'b0;
        first_op = -1;
        index = -1;
        for (int n = 0; n < 30 && index < 0; n++) begin
            await_desc(die, -1, -1, m, 1, index);
            if (index >= 0 && desc_log[index].op == `OP_CHECK_MARKER) begin
                m = index + 1;
                index = -1;
            end
        end
        if (index >= 0) first_op = desc_log[index].op;
    endtask

    // Wait ends_at a reading die has delivered a number of codewords
    task automatic await_captured(input int die, input int codewords, input real limit_us);
        longint give_up = now + cyc(limit_us);
        while (dies[die].captured < codewords && now < give_up) @(posedge clk_core);
    endtask

    function automatic string op_name(input int op);
        case (op)
            `OP_PROGRAM: return "PROGRAM";
            `OP_FLUSH:   return "FLUSH";
            `OP_READ:    return "READ";
            `OP_ERASE:   return "ERASE";
            `OP_RESET:   return "RESET";
            `OP_TRAIN:   return "TRAIN";
            `OP_CHECK_MARKER: return "CHECK_MARKER";
            -1:          return "nothing";
            default:     return $sformatf("op %0d", op);
        endcase
    endfunction

    task automatic expect_first(input int die, input int first_op, input int wanted);
        if (first_op != wanted)
            fail($sformatf("die %0d: %s issued first, expected %s", die, op_name(first_op), op_name(wanted)));
        else note($sformatf("die %0d: %s issued first", die, op_name(first_op)));
    endtask

    // Check when preempt rose for a die against a window of microseconds
    task automatic expect_preempt_between(input int die, input longint after, input real low_us, input real high_us);
        longint t;
        longint give_up = after + cyc(high_us);
        t = preempt_rise(die, after);
        while (t < 0 && now < give_up) begin
            @(posedge clk_core);
            t = preempt_rise(die, after);
        end
        if (t < 0) fail($sformatf("die %0d: preempt did not rise within %0.0f us", die, high_us));
        else if (t < after + cyc(low_us) || t > give_up)
            fail($sformatf("die %0d: preempt rose %0.1f us after its reference, expected %0.0f to %0.0f us",
                           die, us_of(t - after), low_us, high_us));
        else note($sformatf("die %0d: preempt rose %0.1f us after its reference", die, us_of(t - after)));
    endtask

    // Wait for a READ to complete with all of its codewords
    task automatic expect_read_done(input int die, input int tag, input real limit_us);
        int status;
        await_cpl(die, tag, 0, limit_us, status);
        if (status != `CPL_OK)
            fail($sformatf("read die %0d tag %0d ended with %0d after %0d of %0d codewords", die, tag, status,
                           cw_total[die][tag], read_count[die][tag]));
        else note($sformatf("read die %0d tag %0d completed with %0d codewords", die, tag, cw_total[die][tag]));
    endtask

    // ------------------------------------------------------------------
    // Cases

    // Rules 1 and 2 at the edges of their windows while units arrive
    task automatic test_window_arithmetic();
        localparam int TR = 20, SLACK = 100, NEED = TR + 60;
        int m;
        longint t, last, issued;
        real limit[16];
        int k[16];
        int early_dies[2] = '{2, 8};
        int late_dies[2] = '{3, 9};
        setup(300, TR, SLACK);

        // Record units on dies 10 to 1, slower than the link rate
        record_units(10, 8, 230.0, 0);
        last = accept_time[1];
        for (int d = 0; d < 16; d++) k[d] = ((d - 1 - 1 + 32) % 16) + 1;
        expect_reg(REG_DIE_STATE + 16'(4 * 12), 32'h2000, 32'h2000);

        // Rule 1, a window that fits
        wait_until(last + cyc(10));
        m = desc_log.size();
        submit_read(0, 8, 0, 2, t);
        expect_read_issued(0, 8, m, 20, 1'b1, issued);

        // Rule 1 at its limit on two dies whose limits differ by the spacing
        // The limit leaves out READ_SLACK, so 5 us past it is still well inside the slack.
        for (int d = 0; d < 16; d++)
            limit[d] = us_of(last) + k[d] * UNIT_US - NEED - us_of(done_time[d]);
        note($sformatf("ASSUMED_TPROG limits: die 12 %0.1f, die 15 %0.1f us", limit[12], limit[15]));
        reg_store(REG_TPROG, int'(limit[15]) + 5);
        reg_store(REG_TYPICAL, int'(limit[15]) + 5);
        reg_store(REG_DEFERRED, 0);
        m = desc_log.size();
        submit_read(15, 8, 0, 2, t);
        submit_read(12, 8, 0, 2, t);
        expect_read_issued(12, 8, m, 20, 1'b1, issued);
        wait_us(100);
        expect_read_held(15, m, "its FLUSH and read start would end after the unit is due");
        expect_reg(REG_DIE_STATE + 16'(4 * 15), 32'h2000, 32'h2000);
        expect_deferred(1'b1);
        reg_store(REG_TPROG, int'(limit[15]) - 5);
        reg_store(REG_TYPICAL, int'(limit[15]) - 5);
        expect_read_issued(15, 8, m, 10, 1'b1, issued);

        // Rule 2 a few microseconds each side of the limit
        for (int i = 0; i < 2; i++) begin
            automatic int early = early_dies[i];
            automatic int late = late_dies[i];
            automatic longint edge_early = last + cyc(k[early] * UNIT_US + SLACK - NEED);
            automatic longint edge_late = last + cyc(k[late] * UNIT_US + SLACK - NEED);
            wait_until(edge_early - cyc(5));
            m = desc_log.size();
            submit_read(early, 8, 0, 2, t);
            expect_read_issued(early, 8, m, 10, 1'b0, issued);
            wait_until(edge_late + cyc(5));
            reg_store(REG_DEFERRED, 0);
            m = desc_log.size();
            submit_read(late, 8, 0, 2, t);
            wait_us(20);
            expect_read_held(late, m, "its window has closed");
            expect_deferred(1'b1);
        end

        // Held reads go when the recording is no longer active
        wait_until(last + cyc(ACTIVE_US - 6));
        foreach (late_dies[i]) expect_read_held(late_dies[i], 0, "the recording is still active");
        m = desc_log.size();
        wait_until(last + cyc(ACTIVE_US));
        foreach (late_dies[i]) begin
            expect_read_issued(late_dies[i], 8, m, 8, 1'b0, issued);
            if (issued > 0)
                note($sformatf("die %0d read issued %0.1f us after the recording's last unit", late_dies[i],
                               us_of(issued - last)));
        end
        foreach (early_dies[i]) expect_read_done(early_dies[i], 8, 2000);
        foreach (late_dies[i]) expect_read_done(late_dies[i], 8, 2000);
        expect_read_done(0, 8, 2000);
        expect_read_done(12, 8, 2000);
        expect_read_done(15, 8, 2000);
    endtask

    // No recording: even a window that never fits is open
    task automatic test_no_recording();
        int m, e;
        longint t, issued, unit_at;
        setup(65535, 20, 0);

        // Dies with and without a program result pending
        m = evt_log.size();
        submit_program(3, 3, 24, 1, t);
        await_evt(3, `EVT_OP_DONE, m, 40, e);
        m = desc_log.size();
        submit_read(3, 8, 0, 2, t);
        submit_read(4, 8, 0, 2, t);
        submit_read(5, 8, 0, 2, t);
        expect_read_issued(3, 8, m, 10, 1'b1, issued);
        expect_read_issued(4, 8, m, 10, 1'b0, issued);
        expect_read_issued(5, 8, m, 10, 1'b0, issued);
        expect_deferred(1'b0);

        // A striper unit long ago no longer closes a window
        m = evt_log.size();
        submit_program(0, 6, 0, 6, unit_at);
        await_evt(6, `EVT_OP_DONE, m, 40, e);
        wait_until(unit_at + cyc(100));
        m = desc_log.size();
        submit_read(6, 9, 0, 2, t);
        wait_until(unit_at + cyc(ACTIVE_US - 6));
        expect_read_held(6, m, "a recording is active and ASSUMED_TPROG is 65535 us");
        reg_store(REG_DEFERRED, 0);
        wait_until(unit_at + cyc(ACTIVE_US));
        expect_read_issued(6, 9, m, 8, 1'b1, issued);
        m = desc_log.size();
        submit_read(7, 9, 0, 2, t);
        submit_read(3, 9, 0, 2, t);
        expect_read_issued(7, 9, m, 10, 1'b0, issued);
        expect_read_issued(3, 9, m, 10, 1'b0, issued);
        wait_us(20);
        expect_deferred(1'b0);
        expect_read_done(3, 8, 2000);
        expect_read_done(6, 9, 2000);
        expect_read_done(7, 9, 2000);
    endtask

    // A playback READ, and the FLUSH for it, wait while the playback has no room for the die's codewords
    task automatic test_read_room();
        int m, e;
        longint t, issued;
        setup(65535, 20, 0);
        read_room = 16'h0000;

        // Die 3 with a program result pending, die 4 idle, and a host READ on die 5
        m = evt_log.size();
        submit_program(3, 3, 24, 1, t);
        await_evt(3, `EVT_OP_DONE, m, 40, e);
        m = desc_log.size();
        submit_read(3, 8, 0, 2, t);
        submit_read(4, 8, 0, 2, t);
        submit(3, `OP_READ, 5, 25, 0, 0, 2, t);
        expect_read_issued(5, 25, m, 10, 1'b0, issued);
        wait_us(50);
        expect_read_held(3, m, "the playback has no room for die 3");
        expect_read_held(4, m, "the playback has no room for die 4");

        // Room for die 4, then for die 3
        read_room[4] = 1'b1;
        expect_read_issued(4, 8, m, 10, 1'b0, issued);
        wait_us(20);
        expect_read_held(3, m, "the playback still has no room for die 3");
        read_room[3] = 1'b1;
        expect_read_issued(3, 8, m, 10, 1'b1, issued);
        expect_read_done(3, 8, 2000);
        expect_read_done(4, 8, 2000);
        expect_read_done(5, 25, 2000);
        read_room = 16'hFFFF;
    endtask

    // Rule 3: a READ older than the striper PROGRAM goes first and makes the unit late
    task automatic test_read_first();
        localparam int SLACK = 200, NEED = 80;
        longint program_at, issued, t;
        int first_op, m, m_desc, e, p;
        setup(300, 20, SLACK);
        expect_reg(REG_LATE_LIMIT, 32'h7, 32'd4);
        blocked_die(4, 1'b0, 24, program_at);
        wait_until(program_at + cyc(SLACK - NEED - 5));
        m = evt_log.size();
        m_desc = desc_log.size();
        release_die(4, first_op);
        expect_first(4, first_op, `OP_READ);
        wait_us(2);
        expect_late(4, 1'b1);
        expect_late_units(1, 0);
        expect_preempt_between(4, program_at, SLACK - 5, SLACK + 5);
        await_evt(4, `EVT_READ_PREEMPTED, m, 30, e);
        check(e >= 0, "die 4: read not preempted");
        if (e >= 0) begin
            note($sformatf("read preempted at codeword %0d", evt_log[e].next));
            // The event reaches the engine through its FIFO and a job, about twenty core cycles, so wait for the fall
            await_preempt(4, 1'b0, 4, t);
            check(t >= 0 && t <= evt_log[e].t + cyc(4), "die 4: preempt did not fall after READ_PREEMPTED");
            await_desc(4, `OP_PROGRAM, 0, m_desc, 10, p);
            check(p >= 0, "die 4: PROGRAM not issued after READ_PREEMPTED");
            if (p >= 0) begin
                automatic int r0 = find_desc(4, `OP_READ, 8, m_desc);
                automatic int r1 = find_desc(4, `OP_READ, 8, r0 + 1);
                check(desc_log[p].t >= evt_log[e].t && (r1 < 0 || r1 > p),
                      "die 4: PROGRAM not the next transfer after READ_PREEMPTED");
            end
        end
        // The unit stays late until its last codeword has left the pool, at its DATA_DONE
        wait_us(3);
        expect_late(4, 1'b1);
        begin
            int data_done;
            await_evt(4, `EVT_DATA_DONE, e < 0 ? 0 : e, 1000, data_done);
            check(data_done >= 0, "die 4: no DATA_DONE for the late unit");
        end
        wait_us(3);
        expect_late(4, 1'b0);
        expect_late_units(0, 0);
        expect_read_done(4, 8, 2000);
    endtask

    task automatic test_read_first_program_older();
        longint program_at;
        int first_op;
        setup(300, 20, 200);
        blocked_die(5, 1'b1, 8, program_at);
        wait_until(program_at + cyc(40));
        release_die(5, first_op);
        expect_first(5, first_op, `OP_PROGRAM);
        expect_late(5, 1'b0);
        expect_late_units(0, 0);
        expect_read_done(5, 8, 2000);
    endtask

    task automatic test_read_first_slack_short();
        localparam int SLACK = 200, NEED = 80;
        longint program_at;
        int first_op;
        setup(300, 20, SLACK);
        blocked_die(6, 1'b0, 8, program_at);
        wait_until(program_at + cyc(SLACK - NEED + 5));
        release_die(6, first_op);
        expect_first(6, first_op, `OP_PROGRAM);
        expect_late(6, 1'b0);
        expect_late_units(0, 0);
        expect_read_done(6, 8, 2000);
    endtask

    // LATE_LIMIT 1 with one unit late already
    task automatic test_read_first_late_limit();
        localparam int SLACK = 200;
        longint at7, at9;
        int first_op;
        setup(300, 20, SLACK);
        reg_store(REG_LATE_LIMIT, 1);
        blocked_die(7, 1'b0, 24, at7);
        blocked_die(9, 1'b0, 24, at9);
        wait_until(at7 + cyc(60));
        release_die(7, first_op);
        expect_first(7, first_op, `OP_READ);
        wait_until(at9 + cyc(60));
        expect_late_units(1, 0);
        release_die(9, first_op);
        expect_first(9, first_op, `OP_PROGRAM);
        expect_late(9, 1'b0);
        expect_preempt_between(7, at7, SLACK - 5, SLACK + 5);
        expect_read_done(7, 8, 2000);
        expect_read_done(9, 8, 2000);
        expect_late_units(0, 0);
    endtask

    // Lent journal slots count against the budget
    // LATE_LIMIT is set to 3, because lent_units alone cannot reach the default of 4.
    task automatic test_read_first_lent_units();
        localparam int SLACK = 200;
        longint at10, at11;
        int first_op, p, data_done;
        setup(300, 20, SLACK);
        reg_store(REG_LATE_LIMIT, 3);
        lent_units = 2'd3;
        cycles(4);
        expect_late_units(0, 3);
        blocked_die(10, 1'b0, 8, at10);
        wait_until(at10 + cyc(60));
        release_die(10, first_op);
        expect_first(10, first_op, `OP_PROGRAM);
        expect_late(10, 1'b0);
        lent_units = 2'd2;
        blocked_die(11, 1'b0, 24, at11);
        wait_until(at11 + cyc(60));
        release_die(11, first_op);
        expect_first(11, first_op, `OP_READ);
        wait_us(2);
        expect_late_units(1, 2);
        expect_preempt_between(11, at11, SLACK - 5, SLACK + 5);
        await_desc(11, `OP_PROGRAM, 0, 0, 40, p);
        check(p >= 0, "die 11: PROGRAM not issued after the deadline");

        // Check the unit still counts until its DATA_DONE
        wait_us(3);
        expect_late_units(1, 2);
        await_evt(11, `EVT_DATA_DONE, 0, 100, data_done);
        check(data_done >= 0, "die 11: no DATA_DONE for the late unit");
        wait_us(3);
        expect_late_units(0, 2);
        expect_read_done(10, 8, 2000);
        expect_read_done(11, 8, 2000);
        lent_units = 2'd0;
    endtask

    // Rule 4: a striper PROGRAM for a reading die within the budget
    task automatic test_late_preempt();
        localparam int SLACK = 200;
        longint t, issued, program_at;
        int m, e, p, q;
        setup(300, 20, SLACK);
        m = desc_log.size();
        submit_read(4, 8, 0, 40, t);
        expect_read_issued(4, 8, m, 10, 1'b0, issued);
        wait_us(50);
        submit_program(0, 4, 0, 4, program_at);
        wait_us(10);
        expect_late(4, 1'b1);
        expect_late_units(1, 0);
        check(preempt_rise(4, issued) < 0, "die 4: preempt rose before the deadline");
        m = evt_log.size();
        expect_preempt_between(4, program_at, SLACK - 5, SLACK + 5);
        await_evt(4, `EVT_READ_PREEMPTED, m, 30, e);
        check(e >= 0, "die 4: read not preempted");
        await_desc(4, `OP_PROGRAM, 0, 0, 20, p);
        check(p >= 0, "die 4: PROGRAM not issued after the preemption");
        if (p >= 0 && e >= 0) check(desc_log[p].t >= evt_log[e].t, "die 4: PROGRAM issued before READ_PREEMPTED");
        // The unit stays late until its DATA_DONE
        begin
            int data_done;
            await_evt(4, `EVT_DATA_DONE, e < 0 ? 0 : e, 1000, data_done);
            check(data_done >= 0, "die 4: no DATA_DONE for the late unit");
        end
        wait_us(3);
        expect_late(4, 1'b0);
        expect_late_units(0, 0);
        expect_read_done(4, 8, 2000);
        q = p < 0 ? -1 : find_desc(4, `OP_READ, 8, p);
        if (q >= 0 && e >= 0)
            check(desc_log[q].first == evt_log[e].next && desc_log[q].count == 40 - evt_log[e].next,
                  $sformatf("die 4: read reissued from codeword %0d count %0d after preemption at %0d",
                            desc_log[q].first, desc_log[q].count, evt_log[e].next));
    endtask

    // Index and host PROGRAMs preempt at once
    task automatic test_preempt_at_once();
        longint t, issued, program_at;
        int m;
        int owners[2] = '{2, 3};
        int dies_used[2] = '{5, 6};
        setup(300, 20, 500);
        foreach (owners[i]) begin
            automatic int die = dies_used[i];
            m = desc_log.size();
            submit_read(die, 8, 0, 30, t);
            expect_read_issued(die, 8, m, 10, 1'b0, issued);
            wait_us(40);
            submit_program(owners[i], die, 8 * owners[i], 3, program_at);
            expect_preempt_between(die, program_at, 0, 6);
            expect_late(die, 1'b0);
            expect_late_units(0, 0);
            expect_read_done(die, 8, 2000);
        end
    endtask

    // A striper PROGRAM without budget preempts at once
    task automatic test_preempt_no_budget();
        localparam int SLACK = 300;
        longint t, issued, program_at, at8;
        int m;
        setup(300, 20, SLACK);

        // Budget taken by lent slots, with LATE_LIMIT 3 since at most three slots are lent
        reg_store(REG_LATE_LIMIT, 3);
        lent_units = 2'd3;
        m = desc_log.size();
        submit_read(7, 8, 0, 30, t);
        expect_read_issued(7, 8, m, 10, 1'b0, issued);
        wait_us(40);
        submit_program(0, 7, 0, 7, program_at);
        expect_preempt_between(7, program_at, 0, 6);
        expect_late(7, 1'b0);
        expect_late_units(0, 3);
        expect_read_done(7, 8, 2000);
        lent_units = 2'd0;

        // Let the recording that die 7's unit opened end, so no window holds the reads below
        wait_us(17 * 215 + 20);

        // Budget taken by a late unit with LATE_LIMIT 1
        reg_store(REG_LATE_LIMIT, 1);
        m = desc_log.size();
        submit_read(8, 8, 0, 50, t);
        submit_read(9, 8, 0, 30, t);
        expect_read_issued(8, 8, m, 10, 1'b0, issued);
        expect_read_issued(9, 8, m, 10, 1'b0, issued);
        wait_us(30);
        submit_program(0, 8, 0, 8, at8);
        wait_us(5);
        expect_late(8, 1'b1);
        submit_program(0, 9, 0, 9, program_at);
        expect_preempt_between(9, program_at, 0, 6);
        expect_late(9, 1'b0);
        expect_late_units(1, 0);
        expect_preempt_between(8, at8, SLACK - 5, SLACK + 5);
        expect_read_done(8, 8, 2000);
        expect_read_done(9, 8, 2000);
        expect_late_units(0, 0);
    endtask

    // Rule 6: READ_PREEMPTED that names the READ's own first codeword
    task automatic test_resume();
        longint t, issued, program_at;
        logic [31:0] stale;
        bit acked;
        int m, e, r;
        setup(300, 20, 500);
        tr_us = 30.0;
        early_preempt[3] = 1'b1;

        // Preempted before it captures a codeword
        m = desc_log.size();
        submit_read(3, 8, 2, 10, t);
        expect_read_issued(3, 8, m, 10, 1'b0, issued);
        m = evt_log.size();
        submit_program(2, 3, 16, 1, program_at);
        await_evt(3, `EVT_READ_PREEMPTED, m, 20, e);
        check(e >= 0 && evt_log[e].next == 2, "die 3: first preemption did not name codeword 2");
        r = desc_log.size();
        await_desc(3, `OP_READ, 8, r, 200, r);
        check(r >= 0, "die 3: read not reissued after a preemption that named its first codeword");
        if (r >= 0) begin
            check(desc_log[r].first == 2 && desc_log[r].count == 10,
                  $sformatf("die 3: read reissued from %0d count %0d, expected 2 count 10",
                            desc_log[r].first, desc_log[r].count));
            note("read reissued unchanged");
        end

        // Preempted again after three codewords
        early_preempt[3] = 1'b0;
        await_captured(3, 3, 200);
        m = evt_log.size();
        submit_program(2, 3, 17, 2, program_at);
        await_evt(3, `EVT_READ_PREEMPTED, m, 30, e);
        check(e >= 0, "die 3: second preemption not seen");
        if (e >= 0) note($sformatf("second preemption at codeword %0d", evt_log[e].next));

        // A partial reissue stopped before its first codeword
        early_preempt[3] = 1'b1;
        r = desc_log.size();
        await_desc(3, `OP_READ, 8, r, 200, r);
        check(r >= 0, "die 3: read not reissued after the second preemption");
        if (r >= 0 && e >= 0)
            check(desc_log[r].first == evt_log[e].next && desc_log[r].count == 12 - evt_log[e].next,
                  "die 3: partial reissue does not start at the first codeword not delivered");
        m = evt_log.size();
        submit_program(2, 3, 18, 3, program_at);
        await_evt(3, `EVT_READ_PREEMPTED, m, 30, e);
        early_preempt[3] = 1'b0;
        expect_read_done(3, 8, 2000);
        for (int cw = 2; cw < 12; cw++)
            check(cw_seen[3][8][cw] == 1, $sformatf("die 3: codeword %0d delivered %0d times", cw, cw_seen[3][8][cw]));
        reg_read(REG_STALE, stale, acked);
        check(acked && stale == 0, $sformatf("STALE_EVENTS reads %0d", stale));
        tr_us = 10.0;
    endtask

    // Rule 7: pf_quiesce stops reads and erases
    task automatic test_quiesce();
        longint t, issued, quiesce_at;
        int m, e, index;
        setup(300, 20, 500);
        erase_us = 2000.0;
        m = desc_log.size();
        submit_read(2, 8, 0, 30, t);
        submit(3, `OP_ERASE, 3, 24, 0, 0, 1, t);
        expect_read_issued(2, 8, m, 10, 1'b0, issued);
        await_desc(3, `OP_ERASE, 24, m, 5, index);
        check(index >= 0, "die 3: ERASE not issued");

        // An ERASE queued behind a held CHECK_MARKER
        hold_done[7] = 1'b1;
        submit(3, `OP_CHECK_MARKER, 7, 25, 0, 0, 1, t);
        submit(2, `OP_ERASE, 7, 16, 0, 0, 1, t);
        wait_us(30);

        m = evt_log.size();
        pf_quiesce = 1'b1;
        quiesce_at = now;
        note("pf_quiesce raised");
        expect_preempt_between(2, quiesce_at, 0, 6);
        expect_preempt_between(3, quiesce_at, 0, 6);
        await_evt(2, `EVT_READ_PREEMPTED, m, 20, e);
        check(e >= 0, "die 2: read not preempted");
        expect_cpl(3, 24, 0, `CPL_ABORTED, 20);
        wait_us(4);
        check(!preempt[preempt_bit(2)] && !preempt[preempt_bit(3)], "preempt still high after the read and erase ended");
        m = desc_log.size();
        submit_read(6, 8, 0, 2, t);
        hold_done[7] = 1'b0;
        wait_us(200);
        for (int d = 0; d < 16; d++)
            if (find_desc(d, `OP_READ, -1, m) >= 0 || find_desc(d, `OP_ERASE, -1, m) >= 0)
                fail($sformatf("die %0d: READ or ERASE issued under pf_quiesce", d));
        note("no READ or ERASE issued under pf_quiesce");

        // A queued ERASE ends ABORTED unissued under pf_quiesce, so programs behind it are not held for ever
        expect_cpl(7, 16, 0, `CPL_ABORTED, 10);
        pf_quiesce = 1'b0;
        erase_us = 300.0;
        expect_read_issued(6, 8, m, 10, 1'b0, issued);
        expect_read_done(2, 8, 2000);
        expect_read_done(6, 8, 2000);
        expect_cpl(7, 25, 0, `CPL_OK, 10);
    endtask

    // A late die, a preempted read and programs at every stage, for both resets
    longint late_program_at;

    task automatic reset_scene();
        longint t, issued;
        int m, e, index;
        setup(300, 20, 1000);

        // Die 9: a unit in its cache chain
        m = evt_log.size();
        submit_program(0, 9, 0, 10, t);
        await_evt(9, `EVT_OP_DONE, m, 40, e);

        // Die 4: late with its READ running
        m = desc_log.size();
        submit_read(4, 8, 0, 60, t);
        expect_read_issued(4, 8, m, 10, 1'b0, issued);
        wait_us(20);
        submit_program(0, 4, 0, 11, late_program_at);

        // Die 5: READ preempted by an index PROGRAM that stays before DATA_DONE
        m = desc_log.size();
        submit_read(5, 8, 0, 30, t);
        expect_read_issued(5, 8, m, 10, 1'b0, issued);
        wait_us(30);
        hold_data[5] = 1'b1;
        m = evt_log.size();
        submit_program(2, 5, 16, 12, t);
        await_evt(5, `EVT_READ_PREEMPTED, m, 30, e);
        check(e >= 0, "die 5: read not preempted");

        // Die 6: one PROGRAM on the bus before DATA_DONE and one queued
        hold_data[6] = 1'b1;
        submit_program(0, 6, 0, 6, t);
        submit_program(0, 6, 1, 9, t);

        // Die 7: a PROGRAM after DATA_DONE
        hold_done[7] = 1'b1;
        m = evt_log.size();
        submit_program(0, 7, 0, 7, t);
        await_evt(7, `EVT_DATA_DONE, m, 30, e);
        wait_us(10);

        expect_late(4, 1'b1);
        expect_late_units(1, 0);
        check(frees_of(7, 0) == 1 && frees_of(10, 0) == 1, "slots 7 and 10 not released at DATA_DONE");
        note("die 4 late, die 5 read preempted, dies 6 and 7 holding programs");
    endtask

    task automatic test_flash_reset();
        longint reset_at;
        int m, c;
        int released[6] = '{6, 9, 11, 12, 7, 10};
        reset_scene();

        // Reset the flash domain alone
        m = desc_log.size();
        c = cpl_log.size();
        reset_at = now;
        rst_flash = 1'b1;
        cycles(8);
        rst_flash = 1'b0;
        for (int d = 0; d < 16; d++) begin
            hold_data[d] = 1'b0;
            hold_done[d] = 1'b0;
        end
        note("flash reset");
        await_training(m, 200);
        wait_us(20);
        expect_late(4, 1'b0);
        expect_late_units(0, 0);
        expect_cpl(4, 8, c, `CPL_ABORTED, 10);
        expect_cpl(4, 0, c, `CPL_ABORTED, 10);
        expect_cpl(5, 8, c, `CPL_ABORTED, 10);
        expect_cpl(5, 16, c, `CPL_ABORTED, 10);
        expect_cpl(6, 0, c, `CPL_ABORTED, 10);
        expect_cpl(6, 1, c, `CPL_ABORTED, 10);
        expect_cpl(7, 0, c, `CPL_ABORTED, 10);

        // The engine releases no slot for the aborted programs, whose owner does so on their ABORTED completion
        // (the striper's flash reset case in the stripe suite), and none a second time for those already read
        foreach (released[i]) begin
            automatic int after = frees_of(released[i], reset_at);
            automatic int total = frees_of(released[i], 0);
            automatic int wanted = i < 4 ? 0 : 1;
            check(after == 0 && total == wanted,
                  $sformatf("slot %0d released %0d times after the flash reset and %0d in all, expected 0 and %0d",
                            released[i], after, total, wanted));
        end
        note($sformatf("slot releases after the reset: %0d", free_log.size()));

        // The old deadline raises no preempt
        wait_until(late_program_at + cyc(1050));
        check(preempt_rise(4, reset_at) < 0, "die 4: preempt rose after the flash reset");
        begin
            longint t, issued;
            m = desc_log.size();
            submit_read(4, 9, 0, 4, t);
            submit_read(9, 8, 0, 4, t);
            expect_read_issued(4, 9, m, 10, 1'b0, issued);
            expect_read_issued(9, 8, m, 10, 1'b1, issued);
            expect_cpl(9, 0, c, `CPL_OK, 10);
            expect_read_done(4, 9, 2000);
            expect_read_done(9, 8, 2000);
        end
    endtask

    task automatic test_core_reset();
        longint reset_at;
        logic [31:0] value;
        bit acked;
        int m, c;
        reset_scene();

        // Check LATE_LIMIT keeps bits 2:0 only, so the reset below must bring back 4
        reg_store(REG_LATE_LIMIT, 32'hF);
        expect_reg(REG_LATE_LIMIT, 32'hFFFF_FFFF, 32'd7);

        // Reset the core domain alone
        m = desc_log.size();
        reset_at = now;
        rst_core = 1'b1;
        cycles(8);
        for (int d = 0; d < 16; d++) begin
            hold_data[d] = 1'b0;
            hold_done[d] = 1'b0;
            for (int t = 0; t < 32; t++) outstanding[d][t] = 1'b0;
        end
        c = cpl_log.size();
        #3 rst_core = 1'b0;

        // Access in the first cycle after the reset
        reg_read(REG_LATE_UNITS, value, acked);
        check(acked && value[2:0] == 0, $sformatf("LATE_UNITS right after the core reset: ack %0d value %08h", acked, value));
        note("core reset");
        expect_reg(REG_LATE_LIMIT, 32'h7, 32'd4);
        expect_reg(REG_TPROG, 32'hFFFF, 32'd2600);
        expect_reg(REG_TR, 32'hFFFF, 32'd75);
        expect_reg(REG_SLACK, 32'hFFFF, 32'd700);
        expect_reg(REG_DEFERRED, 32'hFFFF_FFFF, 32'd0);
        await_training(m, 300);
        expect_late(4, 1'b0);
        expect_late_units(0, 0);
        check(preempt == 16'd0, $sformatf("preempt %04h after the core reset", preempt));
        wait_until(now + cyc(1100));
        check(preempt_rise(4, reset_at + cyc(2)) < 0, "die 4: preempt rose after the core reset");
        check(cpl_log.size() == c, $sformatf("%0d completions reported for work from before the core reset",
                                             cpl_log.size() - c));

        // New work on the dies that were late and preempted
        setup(300, 20, 1000);
        begin
            longint t, issued;
            m = desc_log.size();
            submit_read(4, 8, 0, 4, t);
            submit_read(5, 8, 0, 4, t);
            expect_read_issued(4, 8, m, 10, 1'b0, issued);
            expect_read_issued(5, 8, m, 10, 1'b0, issued);
            expect_read_done(4, 8, 2000);
            expect_read_done(5, 8, 2000);
        end
    endtask

    // ------------------------------------------------------------------
    // Cases from the protocol models' counterexamples

    // An ERASE aborted under pf_quiesce leaves the PROGRAM behind it to run
    task automatic test_pf_erase_abort_program();
        longint t, quiesce_at, program_at;
        int m, me, c, index, p, a, f;
        setup(300, 20, 500);
        erase_us = 2000.0;
        m = desc_log.size();
        c = cpl_log.size();
        submit(3, `OP_ERASE, 3, 24, 0, 0, 1, t);
        submit_program(0, 3, 0, 5, program_at);
        await_desc(3, `OP_ERASE, 24, m, 10, index);
        check(index >= 0, "die 3: ERASE not issued");
        wait_us(20);
        check(find_desc(3, `OP_PROGRAM, -1, m) < 0, "die 3: PROGRAM issued while its ERASE runs");

        // Abort the ERASE on the bus
        me = evt_log.size();
        pf_quiesce = 1'b1;
        quiesce_at = now;
        note("pf_quiesce raised with the ERASE on the bus");
        expect_preempt_between(3, quiesce_at, 0, 3);
        expect_cpl(3, 24, c, `CPL_ABORTED, 20);
        a = find_evt(3, `EVT_ABORTED, me);
        check(a >= 0, "die 3: the channel sent no ABORTED");

        // The PROGRAM runs and is flushed under pf_quiesce
        await_desc(3, `OP_PROGRAM, 0, m, 50, p);
        check(p >= 0, "die 3: PROGRAM behind the aborted ERASE not issued");
        if (p >= 0 && a >= 0) begin
            check(desc_log[p].t > evt_log[a].t, "die 3: PROGRAM issued before the ERASE ended");
            note($sformatf("PROGRAM issued %0.1f us after the ERASE's ABORTED", us_of(desc_log[p].t - evt_log[a].t)));
        end
        expect_cpl(3, 0, c, `CPL_OK, 100);
        f = p < 0 ? -1 : find_desc(3, `OP_FLUSH, -1, p);
        check(f >= 0, "die 3: no FLUSH for the PROGRAM under pf_quiesce");
        check(frees_of(5, 0) == 1, $sformatf("slot 5 released %0d times, expected once", frees_of(5, 0)));
        note("PROGRAM behind the aborted ERASE completed OK");
        pf_quiesce = 1'b0;
        erase_us = 300.0;
    endtask

    // A lend waits while the late budget is spent and goes when the late unit's DATA_DONE arrives
    task automatic test_late_then_lend();
        localparam int SLACK = 200;
        longint at2, at3, t, issued, granted_at;
        int first_op, m, me, p, data_done;
`ifdef ENGINE_WITHOUT_LEND
        fail("the engine has no lend_wanted and lend_ready ports");
`endif
        setup(300, 20, SLACK);
        reg_store(REG_LATE_LIMIT, 1);
        blocked_die(2, 1'b0, 24, at2);
        wait_until(at2 + cyc(60));
        m = desc_log.size();
        release_die(2, first_op);
        expect_first(2, first_op, `OP_READ);
        submit_read(3, 8, 0, 60, t);
        expect_read_issued(3, 8, m, 10, 1'b0, issued);
        expect_late(2, 1'b1);
        expect_late_units(1, 0);

        // Ask for a lend with the budget spent
        auto_lend = 1'b1;
        @(negedge clk_core);
        lend_wanted = 1'b1;
        note("lend wanted with one unit late and LATE_LIMIT 1");
        me = evt_log.size();
        await_desc(2, `OP_PROGRAM, 0, m, SLACK + 40, p);
        check(p >= 0, "die 2: late PROGRAM not issued");
        await_evt(2, `EVT_DATA_DONE, me, 100, data_done);
        check(data_done >= 0, "die 2: no DATA_DONE for the late PROGRAM");
        if (data_done >= 0) begin
            wait_until(evt_log[data_done].t + cyc(4));
            granted_at = lend_taken_at.size() == 0 ? -1 : lend_taken_at[0];
            if (granted_at < 0) fail("lend not taken within 4 us of the late unit's DATA_DONE");
            else if (granted_at <= evt_log[data_done].t)
                fail($sformatf("lend taken %0.1f us before the late unit's DATA_DONE",
                               us_of(evt_log[data_done].t - granted_at)));
            else note($sformatf("lend taken %0d core cycles after the late unit's DATA_DONE",
                                int'(granted_at - evt_log[data_done].t)));
        end
        check(preempt_rise(2, at2) >= at2 + cyc(SLACK - 5), "die 2: preempt rose before its deadline");
        wait_us(2);
        check(lends_taken == 1 && lent_units == 2'd1, $sformatf("%0d lends taken, lent_units %0d", lends_taken, lent_units));
        expect_late(2, 1'b0);
        expect_late_units(0, 1);
        check(lend_ready, "lend not ready for the second slot of a journal page with LATE_LIMIT 1");

        // With the budget lent, a striper PROGRAM for a reading die preempts at once
        submit_program(0, 3, 0, 3, at3);
        expect_preempt_between(3, at3, 0, 3);
        expect_late(3, 1'b0);
        expect_late_units(0, 1);
        expect_read_done(2, 8, 2000);
        expect_read_done(3, 8, 2000);
        auto_lend = 1'b0;
        lent_units = 2'd0;
    endtask

    // A wanted lend holds back a new late unit by either rule
    task automatic test_lend_holds_late();
        localparam int SLACK = 400;
        longint t, issued, at4, at5, at6, at7;
        int m, first_op;
`ifdef ENGINE_WITHOUT_LEND
        fail("the engine has no lend_wanted and lend_ready ports");
`endif
        setup(300, 20, SLACK);
        expect_reg(REG_LATE_LIMIT, 32'h7, 32'd4);
        lent_units = 2'd2;
        m = desc_log.size();
        submit_read(4, 8, 0, 60, t);
        submit_read(5, 8, 0, 60, t);
        submit_read(7, 8, 0, 60, t);
        expect_read_issued(4, 8, m, 10, 1'b0, issued);
        expect_read_issued(5, 8, m, 10, 1'b0, issued);
        expect_read_issued(7, 8, m, 10, 1'b0, issued);
        wait_us(20);
        submit_program(0, 4, 0, 4, at4);
        wait_us(3);
        expect_late(4, 1'b1);
        expect_late_units(1, 2);

        // A lend wanted but not yet taken
        @(negedge clk_core);
        lend_wanted = 1'b1;
        cycles(2);
        check(lend_ready, "lend not ready with one unit late, two lent and LATE_LIMIT 4");
        note("lend wanted and not taken, one unit late and two lent");

        // Rule 4 held back
        submit_program(0, 5, 0, 5, at5);
        expect_preempt_between(5, at5, 0, 3);
        expect_late(5, 1'b0);

        // Rule 3 held back
        blocked_die(6, 1'b0, 8, at6);
        wait_until(at6 + cyc(60));
        release_die(6, first_op);
        expect_first(6, first_op, `OP_PROGRAM);
        expect_late(6, 1'b0);
        expect_late_units(1, 2);

        // Without the lend a new unit becomes late again
        @(negedge clk_core);
        lend_wanted = 1'b0;
        submit_program(0, 7, 0, 7, at7);
        wait_us(3);
        expect_late(7, 1'b1);
        expect_late_units(2, 2);
        check(preempt_rise(7, at7) < 0, "die 7: preempt rose at once with budget left");
        expect_preempt_between(4, at4, SLACK - 5, SLACK + 5);
        expect_preempt_between(7, at7, SLACK - 5, SLACK + 5);
        expect_read_done(4, 8, 3000);
        expect_read_done(5, 8, 3000);
        expect_read_done(6, 8, 3000);
        expect_read_done(7, 8, 3000);
        expect_late_units(0, 2);
        lent_units = 2'd0;
    endtask

    // A lend asked for in every cycle of a late decision's job never joins the late unit beyond the budget
    task automatic test_lend_race();
        localparam int SLACK = 100;
        longint t, issued, accepted;
        int m, p, data_done, lent_seen, late_seen;
        logic [31:0] units;
        bit acked;
`ifdef ENGINE_WITHOUT_LEND
        fail("the engine has no lend_wanted and lend_ready ports");
`endif
        setup(300, 20, SLACK);
        reg_store(REG_LATE_LIMIT, 1);
        auto_lend = 1'b1;
        lent_seen = 0;
        late_seen = 0;

        // Dies in falling stripe order, so every READ's window stays open
        for (int offset = 0; offset < 7; offset++) begin
            automatic int die = 14 - offset;
            m = desc_log.size();
            submit_read(die, 8, 0, 10, t);
            expect_read_issued(die, 8, m, 10, 1'b0, issued);
            wait_us(10);

            // Raise the request a number of cycles into the submission's job
            fork
                submit_program(0, die, 0, die, accepted);
                begin
                    @(negedge clk_core);
                    #1;
                    while (!sub_ready[0]) begin
                        @(negedge clk_core);
                        #1;
                    end
                    repeat (offset) @(negedge clk_core);
                    #1 lend_wanted = 1'b1;
                end
            join
            wait_us(5);
            reg_read(REG_LATE_UNITS, units, acked);
            check(acked && units[2:0] + units[5:4] <= 1,
                  $sformatf("offset %0d: %0d late and %0d lent with LATE_LIMIT 1", offset, units[2:0], units[5:4]));
            if (units[5:4] != 0) lent_seen++;
            if (units[2:0] != 0) late_seen++;
            note($sformatf("lend asked %0d cycles into the job: %0d late, %0d lent", offset, units[2:0], units[5:4]));

            // Return the lend once the unit is no longer late, after its DATA_DONE
            await_desc(die, `OP_PROGRAM, 0, m, SLACK + 40, p);
            check(p >= 0, $sformatf("die %0d: PROGRAM not issued", die));
            await_evt(die, `EVT_DATA_DONE, 0, 100, data_done);
            check(data_done >= 0, $sformatf("die %0d: no DATA_DONE for the PROGRAM", die));
            wait_us(3);
            if (lend_wanted) begin
                check(lend_ready, "lend not ready once the late PROGRAM issued");
                wait_us(1);
            end
            lend_wanted = 1'b0;
            lent_units = 2'd0;
            wait_us(2);
        end
        check(lent_seen > 0 && late_seen > 0, $sformatf("the sweep saw %0d lends first and %0d late units first",
                                                        lent_seen, late_seen));
        for (int offset = 0; offset < 7; offset++) expect_read_done(14 - offset, 8, 3000);
        auto_lend = 1'b0;
    endtask

    // A journal page gets its two lent slots at LATE_LIMIT 0 and 1, and reads keep the limit
    task automatic test_lend_low_limit();
        localparam int SLACK = 200;
        longint t, issued, program_at;
        int m;
`ifdef ENGINE_WITHOUT_LEND
        fail("the engine has no lend_wanted and lend_ready ports");
`endif
        setup(300, 20, SLACK);
        for (int limit = 0; limit < 2; limit++) begin
            automatic int die = 7 - limit;
            reg_store(REG_LATE_LIMIT, limit);
            lends_taken = 0;
            auto_lend = 1'b1;

            // Ask for both slots of a journal page, one after the other
            for (int slot = 1; slot <= 2; slot++) begin
                @(negedge clk_core);
                lend_wanted = 1'b1;
                wait_us(3);
                check(lends_taken == slot, $sformatf("LATE_LIMIT %0d: %0d of %0d journal slots lent after 3 us",
                                                     limit, lends_taken, slot));
                note($sformatf("LATE_LIMIT %0d: journal slot %0d asked, %0d lent", limit, slot, lends_taken));
            end
            @(negedge clk_core);
            lend_wanted = 1'b0;
            expect_late_units(0, lends_taken);

            // Check that a third slot waits beyond the two of a page
            @(negedge clk_core);
            lend_wanted = 1'b1;
            wait_us(3);
            check(lends_taken <= 2, $sformatf("LATE_LIMIT %0d: a third slot lent", limit));
            @(negedge clk_core);
            lend_wanted = 1'b0;
            auto_lend = 1'b0;

            // Check that a striper PROGRAM for a reading die still preempts at once
            m = desc_log.size();
            submit_read(die, 8, 0, 30, t);
            expect_read_issued(die, 8, m, 10, 1'b0, issued);
            wait_us(40);
            submit_program(0, die, 0, die, program_at);
            expect_preempt_between(die, program_at, 0, 6);
            expect_late(die, 1'b0);
            expect_late_units(0, lends_taken);
            expect_read_done(die, 8, 2000);
            lent_units = 2'd0;
            wait_us(2);
        end
    endtask

    // A PROGRAM behind an ERASE does not make its reading die late
    task automatic test_late_behind_erase();
        localparam int SLACK = 200;
        longint t, issued, program_at;
        int m, c, r, e, p;
        setup(300, 20, SLACK);
        m = desc_log.size();
        c = cpl_log.size();
        submit_read(5, 8, 0, 20, t);
        expect_read_issued(5, 8, m, 10, 1'b0, issued);
        submit(3, `OP_ERASE, 5, 24, 0, 0, 1, t);
        submit_program(0, 5, 0, 5, program_at);
        wait_us(3);
        expect_late(5, 1'b0);
        expect_late_units(0, 0);
        note("READ on the bus, ERASE and PROGRAM queued");
        expect_read_done(5, 8, 1000);
        check(preempt_rise(5, issued) < 0, "die 5: preempt rose during its READ");
        expect_cpl(5, 24, c, `CPL_OK, 400);
        r = find_desc(5, `OP_READ, 8, m);
        e = find_desc(5, `OP_ERASE, 24, m);
        await_desc(5, `OP_PROGRAM, 0, m, 40, p);
        check(r >= 0 && e > r && p > e, $sformatf("die 5: descriptors READ %0d, ERASE %0d, PROGRAM %0d out of order",
                                                  r, e, p));
        wait_us(20);
        check(frees_of(5, 0) == 1, "slot 5 not released at the PROGRAM's DATA_DONE");
        note("READ, ERASE and PROGRAM ran in order");
    endtask

    // A flash reset with a PROGRAM on the bus behind a chained one
    task automatic test_flash_reset_chain_busy();
        longint t, reset_at, issued;
        int m, me, e, c, f;
        setup(300, 20, 500);
        me = evt_log.size();
        submit_program(0, 1, 0, 3, t);
        await_evt(1, `EVT_OP_DONE, me, 40, e);
        check(e >= 0, "die 1: PROGRAM A has no OP_DONE");

        // PROGRAM B past its DATA_DONE, its OP_DONE held
        hold_done[1] = 1'b1;
        me = evt_log.size();
        submit_program(0, 1, 1, 4, t);
        await_evt(1, `EVT_DATA_DONE, me, 40, e);
        check(e >= 0, "die 1: PROGRAM B has no DATA_DONE");
        wait_us(5);
        check(frees_of(4, 0) == 1, "slot 4 not released at B's DATA_DONE");

        m = desc_log.size();
        c = cpl_log.size();
        reset_at = now;
        rst_flash = 1'b1;
        cycles(8);
        rst_flash = 1'b0;
        hold_done[1] = 1'b0;
        note("flash reset with A chained and B on the bus");
        await_training(m, 200);

        // A READ behind the chain would bring a FLUSH for A
        submit_read(1, 8, 0, 2, t);
        wait_us(100);
        expect_cpl(1, 0, c, `CPL_ABORTED, 10);
        expect_cpl(1, 1, c, `CPL_ABORTED, 10);
        check(frees_of(4, reset_at) == 0, "slot 4 released again after the flash reset");
        f = find_desc(1, `OP_FLUSH, -1, m);
        if (f >= 0) fail($sformatf("die 1: FLUSH at %0.1f us resolved A from B's status", us_of(desc_log[f].t)));
        expect_read_done(1, 8, 2000);
    endtask

    // Under pf_quiesce a queued ERASE ends unissued and both PROGRAMs behind it run
    task automatic test_pf_queued_erase();
        longint t, striper_at, index_at;
        int m, c, index, p0, p1, f;
        setup(300, 20, 500);
        m = desc_log.size();
        c = cpl_log.size();
        hold_done[0] = 1'b1;
        submit(3, `OP_CHECK_MARKER, 0, 24, 0, 0, 1, t);
        await_desc(0, `OP_CHECK_MARKER, 24, m, 10, index);
        check(index >= 0, "die 0: CHECK_MARKER not issued");
        submit(3, `OP_ERASE, 0, 25, 0, 0, 1, t);
        submit_program(0, 0, 0, 5, striper_at);
        submit_program(2, 0, 16, 6, index_at);

        // Quiesce while the die is still busy
        pf_quiesce = 1'b1;
        note("pf_quiesce raised with ERASE, striper and index PROGRAMs queued");
        wait_us(10);
        hold_done[0] = 1'b0;
        expect_cpl(0, 24, c, `CPL_OK, 20);
        expect_cpl(0, 25, c, `CPL_ABORTED, 20);
        await_desc(0, `OP_PROGRAM, 0, m, 40, p0);
        await_desc(0, `OP_PROGRAM, 16, m, 60, p1);
        check(p0 >= 0 && p1 > p0, "die 0: striper and index PROGRAMs not issued in order");
        expect_cpl(0, 0, c, `CPL_OK, 100);
        expect_cpl(0, 16, c, `CPL_OK, 100);
        f = p1 < 0 ? -1 : find_desc(0, `OP_FLUSH, -1, p1);
        check(f >= 0, "die 0: index PROGRAM not flushed");
        check(find_desc(0, `OP_ERASE, -1, m) < 0, "die 0: ERASE issued under pf_quiesce");
        check(frees_of(5, 0) == 1 && frees_of(6, 0) == 1,
              $sformatf("slots 5 and 6 released %0d and %0d times", frees_of(5, 0), frees_of(6, 0)));
        note("ERASE aborted unissued, both PROGRAMs completed");
        pf_quiesce = 1'b0;
    endtask

    // A late die whose READ stops before its first codeword issues its PROGRAM next
    task automatic test_late_no_second_read();
        localparam int SLACK = 200;
        longint program_at;
        int first_op, m, me, r, e, n;
        setup(300, 20, SLACK);
        expect_reg(REG_LATE_LIMIT, 32'h7, 32'd4);
        tr_us = 1000.0;
        early_preempt[4] = 1'b1;
        blocked_die(4, 1'b0, 8, program_at);
        wait_until(program_at + cyc(60));
        m = desc_log.size();
        me = evt_log.size();
        release_die(4, first_op);
        expect_first(4, first_op, `OP_READ);
        r = find_desc(4, `OP_READ, 8, m);
        wait_us(2);
        expect_late(4, 1'b1);
        expect_late_units(1, 0);

        // Widen the slack after the die became late, so the window still fits when the READ stops and only the
        // late flag holds the READ back
        reg_store(REG_SLACK, 2000);
        expect_late_units(1, 0);
        expect_preempt_between(4, program_at, SLACK - 5, SLACK + 5);
        await_evt(4, `EVT_READ_PREEMPTED, me, 30, e);
        check(e >= 0 && evt_log[e].next == 0, "die 4: READ not stopped before its first codeword");
        await_desc(4, -1, -1, r + 1, 20, n);
        if (n < 0) fail("die 4: nothing issued after the READ stopped");
        else if (desc_log[n].op != `OP_PROGRAM)
            fail($sformatf("die 4: %s issued after the READ stopped, expected the PROGRAM", op_name(desc_log[n].op)));
        else note("PROGRAM issued next");
        early_preempt[4] = 1'b0;
        tr_us = 10.0;

        // Check the unit stays late until its DATA_DONE
        wait_us(3);
        expect_late(4, 1'b1);
        await_evt(4, `EVT_DATA_DONE, me, 100, e);
        check(e >= 0, "die 4: no DATA_DONE for the late unit");
        wait_us(3);
        expect_late(4, 1'b0);
        expect_late_units(0, 0);
        expect_read_done(4, 8, 2000);
    endtask

    // A second striper PROGRAM for a late reading die leaves the first deadline
    task automatic test_late_keeps_deadline();
        localparam int SLACK = 300;
        longint t, issued, first_at, second_at;
        int m, p;
        setup(300, 20, SLACK);
        m = desc_log.size();
        submit_read(4, 8, 0, 40, t);
        expect_read_issued(4, 8, m, 10, 1'b0, issued);
        wait_us(20);
        submit_program(0, 4, 0, 4, first_at);
        wait_us(100);
        submit_program(0, 4, 1, 5, second_at);
        wait_us(3);
        expect_late(4, 1'b1);
        expect_late_units(1, 0);
        expect_preempt_between(4, first_at, SLACK - 5, SLACK + 5);
        await_desc(4, `OP_PROGRAM, 1, m, 60, p);
        check(p >= 0, "die 4: second PROGRAM not issued");
        wait_us(3);
        expect_late_units(0, 0);
        expect_read_done(4, 8, 2000);
    endtask

    // A READ going ahead of a PROGRAM raises no preempt before the deadline
    task automatic test_read_first_no_pulse();
        localparam int SLACK = 200;
        int read_dies[4] = '{7, 15, 6, 14};
        longint program_at, released;
        int first_op, p, m;
        setup(300, 20, SLACK);
        foreach (read_dies[i]) begin
            automatic int die = read_dies[i];
            blocked_die(die, 1'b0, 24, program_at);
            wait_until(program_at + cyc(60));
            released = now;
            m = desc_log.size();
            release_die(die, first_op);
            expect_first(die, first_op, `OP_READ);
            wait_until(program_at + cyc(SLACK - 5));
            check(preempt_rise(die, released) < 0,
                  $sformatf("die %0d: preempt rose %0.3f us after the READ went first", die,
                            us_of(preempt_rise(die, released) - released)));
            expect_preempt_between(die, program_at, SLACK - 5, SLACK + 5);
            await_desc(die, `OP_PROGRAM, 0, m, 40, p);
            check(p >= 0, $sformatf("die %0d: PROGRAM not issued", die));
        end
        foreach (read_dies[i]) expect_read_done(read_dies[i], 8, 2000);
    endtask

    // An expiry from the die's earlier late period raises no preempt in the next one
    task automatic test_late_again();
        localparam int SLACK = 200;
        longint t, issued, first_at, second_at;
        int m, me, e, p, f, r;
        setup(300, 20, SLACK);
        m = desc_log.size();
        submit_read(4, 8, 0, 40, t);
        expect_read_issued(4, 8, m, 10, 1'b0, issued);
        wait_us(20);
        submit_program(0, 4, 0, 4, first_at);
        wait_us(3);
        expect_late(4, 1'b1);
        me = evt_log.size();
        expect_preempt_between(4, first_at, SLACK - 5, SLACK + 5);

        // Answer every step at once from here on
        transfer_us = 0.0;
        done_us = 0.0;
        short_us = 0.0;
        await_evt(4, `EVT_READ_PREEMPTED, me, 30, e);
        check(e >= 0, "die 4: READ not preempted");
        await_desc(4, `OP_PROGRAM, 0, m, 20, p);
        check(p >= 0, "die 4: PROGRAM not issued");
        await_desc(4, `OP_FLUSH, -1, p < 0 ? m : p, 20, f);
        check(f >= 0, "die 4: no FLUSH before the READ");
        await_desc(4, `OP_READ, 8, f < 0 ? m : f, 20, r);
        check(r >= 0, "die 4: READ not reissued");
        submit_program(0, 4, 1, 5, second_at);
        if (p >= 0)
            note($sformatf("second PROGRAM accepted %0d core cycles after the first PROGRAM's descriptor",
                           int'(second_at - desc_log[p].t)));
        transfer_us = 10.0;
        done_us = 4.0;
        short_us = 2.0;
        wait_us(3);
        expect_late(4, 1'b1);
        expect_late_units(1, 0);
        if (f >= 0) begin
            automatic longint rise;
            wait_until(second_at + cyc(SLACK - 5));
            rise = preempt_rise(4, desc_log[f].t);
            if (rise >= 0 && rise < second_at + cyc(SLACK - 5))
                fail($sformatf("die 4: preempt rose %0.1f us after the second PROGRAM, before its deadline",
                               us_of(rise - second_at)));
        end
        expect_preempt_between(4, second_at, SLACK - 5, SLACK + 5);
        expect_read_done(4, 8, 2000);
        expect_late_units(0, 0);
    endtask

    // An index PROGRAM then a striper PROGRAM for one reading die
    task automatic test_index_then_striper();
        localparam int SLACK = 400;
        longint t, issued, index_at, striper_at, fall;
        int m, me, e, p;
        setup(300, 20, SLACK);
        cw_us = 40.0;
        m = desc_log.size();
        submit_read(6, 8, 0, 20, t);
        expect_read_issued(6, 8, m, 10, 1'b0, issued);
        wait_us(25);
        me = evt_log.size();
        submit_program(2, 6, 16, 6, index_at);
        expect_preempt_between(6, index_at, 0, 3);
        submit_program(0, 6, 0, 7, striper_at);
        note("index PROGRAM, then a striper PROGRAM, for the reading die");
        await_evt(6, `EVT_READ_PREEMPTED, me, 100, e);
        fall = preempt_fall(6, index_at);
        if (fall >= 0 && (e < 0 || fall < evt_log[e].t))
            fail($sformatf("die 6: preempt fell %0.1f us after the index PROGRAM while the READ still ran",
                           us_of(fall - index_at)));
        if (e < 0) fail("die 6: READ not preempted within 100 us of the index PROGRAM");
        await_desc(6, `OP_PROGRAM, 16, m, SLACK + 100, p);
        if (p >= 0) note($sformatf("index PROGRAM issued %0.1f us after its acceptance", us_of(desc_log[p].t - index_at)));
        cw_us = 20.0;
        expect_read_done(6, 8, 3000);
        expect_late_units(0, 0);
    endtask

    // ------------------------------------------------------------------
    // Cases for the FLUSH of a READ held behind a cache chain

    // Queue a READ behind the die's cache chain, with the die's unit due one unit time after the previous die's
    // ASSUMED_TPROG is set so that the predicted end of the die's array program falls array_us after that due time.
    task automatic chained_read_scene(input int die, input real array_us, input int count,
                                      output longint due, output int from_desc);
        int previous = (die + 15) % 16;
        longint t, pdone;
        int m, e;
        m = evt_log.size();
        submit_program(0, die, 0, die, t);
        await_evt(die, `EVT_OP_DONE, m, 60, e);
        check(e >= 0, $sformatf("die %0d: first unit has no OP_DONE", die));
        pdone = e < 0 ? now : evt_log[e].t;
        wait_us(10);
        submit_program(0, previous, 0, previous, t);
        due = t + cyc(UNIT_US);
        reg_store(REG_TPROG, int'(us_of(due - pdone) + array_us));
        reg_store(REG_DEFERRED, 0);
        from_desc = desc_log.size();
        submit_read(die, 8, 0, count, t);
        note($sformatf("die %0d: READ queued with ASSUMED_TPROG %0d, array end at %0.0f us from the due time", die,
                       int'(us_of(due - pdone) + array_us), array_us));
    endtask

    // Let a held READ go after the case and wait for all of its codewords
    task automatic finish_read(input int die);
        short_us = 2.0;
        reg_store(REG_TPROG, 300);
        expect_read_done(die, 8, 3000);
        wait_us(60);
        expect_late_units(0, 0);
    endtask

    // Rule 1 against the due time without the slack, 5 us each side
    task automatic test_early_flush_due();
        localparam int NEED = 75 + 60;
        longint due, accepted, t;
        int from_desc, f, r;
        setup(2600, 75, 700);

        // Array end 5 us inside the limit, so the FLUSH goes at once and the READ starts before the unit is due
        short_us = 60.0;
        chained_read_scene(4, -(NEED + 5), 8, due, from_desc);
        await_desc(4, `OP_FLUSH, -1, from_desc, 10, f);
        check(f >= 0, "die 4: no FLUSH for a READ whose window ends before the unit is due");
        await_desc(4, `OP_READ, 8, from_desc, 150, r);
        check(r >= 0 && r > f, "die 4: READ not issued after its early FLUSH");
        if (r >= 0) begin
            check(desc_log[r].t < due, $sformatf("die 4: READ issued %0.1f us after its unit was due",
                                                 us_of(desc_log[r].t - due)));
            note($sformatf("die 4: READ issued %0.1f us before the unit is due", us_of(due - desc_log[r].t)));
        end
        expect_deferred(1'b0);
        wait_until(due);
        submit_program(0, 4, 1, 5, accepted);
        finish_read(4);

        // Array end 5 us past the limit, which is still inside READ_SLACK
        short_us = 2.0;
        chained_read_scene(7, 5 - NEED, 8, due, from_desc);
        wait_until(due - cyc(10));
        expect_read_held(7, from_desc, "its FLUSH and read start would end 5 us after the unit is due");
        expect_deferred(1'b1);
        wait_until(due);
        submit_program(0, 7, 1, 8, accepted);
        await_desc(7, -1, -1, from_desc, 10, f);
        if (f < 0) fail("die 7: nothing issued when its unit arrived");
        else if (desc_log[f].op != `OP_FLUSH)
            fail($sformatf("die 7: %s issued when its unit arrived, expected the FLUSH", op_name(desc_log[f].op)));
        else note($sformatf("die 7: FLUSH issued %0.1f us after the unit's acceptance", us_of(desc_log[f].t - accepted)));
        finish_read(7);
    endtask

    // One unit arriving at its due time for a die whose READ waits behind the cache chain
    task automatic due_flush_run(input int die, input real array_us, input real flush_us, input bit flush_wanted,
                                 input bit read_wanted, input real second_us = -1);
        localparam int SLACK = 700;
        longint due, accepted, second_at, rise;
        int from_desc, me, f, n, p, e, data_done;
        chained_read_scene(die, array_us, 40, due, from_desc);
        wait_until(due - cyc(10));
        expect_read_held(die, from_desc, "its window closes before the array program ends");
        expect_deferred(1'b1);
        expect_late(die, 1'b0);

        // Unit at its due time, with the FLUSH lasting until the array program ends
        short_us = flush_us;
        me = evt_log.size();
        wait_until(due);
        submit_program(0, die, 1, die + 1, accepted);
        await_desc(die, -1, -1, from_desc, 10, f);
        if (f < 0) begin
            fail($sformatf("die %0d: nothing issued when its unit arrived", die));
            finish_read(die);
            return;
        end
        if (!flush_wanted) begin
            if (desc_log[f].op != `OP_PROGRAM || desc_log[f].tag != 1)
                fail($sformatf("die %0d: %s issued when its unit arrived, expected the PROGRAM", die,
                               op_name(desc_log[f].op)));
            else note($sformatf("die %0d: PROGRAM issued first", die));
            wait_us(2);
            expect_late(die, 1'b0);
            expect_late_units(0, 0);
            finish_read(die);
            return;
        end
        if (desc_log[f].op != `OP_FLUSH) begin
            fail($sformatf("die %0d: %s issued when its unit arrived, expected the FLUSH", die, op_name(desc_log[f].op)));
            finish_read(die);
            return;
        end
        note($sformatf("die %0d: FLUSH issued %0.1f us after the unit's acceptance", die, us_of(desc_log[f].t - accepted)));

        // Late from the FLUSH's issue
        wait_us(2);
        expect_late(die, 1'b1);
        expect_late_units(1, 0);

        // Accept the die's next unit while the FLUSH runs, which must not move the deadline
        if (second_us >= 0) begin
            wait_until(accepted + cyc(second_us));
            submit_program(0, die, 2, die + 2, second_at);
        end

        // The READ goes next if the FLUSH ends before the deadline, and the PROGRAM goes next if it does not
        await_desc(die, -1, -1, f + 1, flush_us + 20, n);
        if (n < 0) fail($sformatf("die %0d: nothing issued after the FLUSH", die));
        else if (read_wanted) begin
            if (desc_log[n].op != `OP_READ)
                fail($sformatf("die %0d: %s issued after the FLUSH, expected the READ", die, op_name(desc_log[n].op)));
            else note($sformatf("die %0d: READ issued %0.1f us after the unit's acceptance", die,
                                us_of(desc_log[n].t - accepted)));
            wait_until(accepted + cyc(SLACK - 5));
            rise = preempt_rise(die, accepted);
            check(rise < 0, $sformatf("die %0d: preempt rose %0.1f us after the unit's acceptance", die,
                                      us_of(rise - accepted)));
            expect_preempt_between(die, accepted, SLACK - 5, SLACK + 5);
            await_evt(die, `EVT_READ_PREEMPTED, me, 40, e);
            check(e >= 0, $sformatf("die %0d: READ not preempted at the deadline", die));
            await_desc(die, -1, -1, n + 1, 20, p);
            check(p >= 0 && desc_log[p].op == `OP_PROGRAM && desc_log[p].tag == 1,
                  $sformatf("die %0d: PROGRAM not the next descriptor after READ_PREEMPTED", die));
        end else begin
            // The deadline stops the FLUSH, so the unit waits no longer than READ_SLACK
            p = n;
            expect_preempt_between(die, accepted, SLACK - 5, SLACK + 5);
            check(flush_stops[die] == 1, $sformatf("die %0d: FLUSH not ended by preempt at the deadline", die));
            if (desc_log[n].op != `OP_PROGRAM)
                fail($sformatf("die %0d: %s issued after a FLUSH stopped at the deadline, expected the PROGRAM",
                               die, op_name(desc_log[n].op)));
            else if (desc_log[n].t > accepted + cyc(SLACK + 10))
                fail($sformatf("die %0d: PROGRAM issued %0.1f us after the deadline", die,
                               us_of(desc_log[n].t - accepted) - SLACK));
            else note($sformatf("die %0d: PROGRAM issued %0.1f us after the deadline", die,
                                us_of(desc_log[n].t - accepted) - SLACK));
        end

        // Late until the unit's DATA_DONE
        wait_us(3);
        expect_late(die, 1'b1);
        await_evt(die, `EVT_DATA_DONE, me, 100, data_done);
        check(data_done >= 0, $sformatf("die %0d: no DATA_DONE for the late unit", die));
        wait_us(3);
        expect_late(die, 1'b0);
        finish_read(die);
    endtask

    // FLUSH at the due time: a maximum-tPROG window, the READ_SLACK limit either side and a FLUSH ending late
    task automatic test_flush_at_due();
        localparam int SLACK = 700, NEED = 75 + 60;
        setup(2600, 75, SLACK);
        note("array program ending 100 us after the unit is due");
        due_flush_run(4, 100, 100, 1'b1, 1'b1);
        note("read start 5 us past READ_SLACK");
        due_flush_run(7, SLACK - NEED + 5, 2, 1'b0, 1'b0);
        note("read start 5 us inside READ_SLACK");
        due_flush_run(10, SLACK - NEED - 5, SLACK - NEED - 5, 1'b1, 1'b1);
        note("FLUSH ending 40 us past the deadline");
        due_flush_run(13, 100, SLACK + 40, 1'b1, 1'b0);
        note("next unit accepted 50 us into the FLUSH");
        due_flush_run(1, 100, 100, 1'b1, 1'b1, 50);
    endtask

    // A READ behind the cache chain, with ASSUMED_TPROG_TYPICAL putting the typical end of the array program lead_us
    // plus the read's start before the die's unit is due, and ASSUMED_TPROG its predicted end array_us after it
    longint typical_end;

    task automatic typical_read_scene(input int die, input real lead_us, input real array_us, input int count,
                                      output longint due, output int from_desc);
        localparam int NEED = 75 + 60;
        int previous = (die + 15) % 16;
        longint t, pdone;
        int m, e, typical;
        m = evt_log.size();
        submit_program(0, die, 0, die, t);
        await_evt(die, `EVT_OP_DONE, m, 60, e);
        check(e >= 0, $sformatf("die %0d: first unit has no OP_DONE", die));
        pdone = e < 0 ? now : evt_log[e].t;
        wait_us(10);
        submit_program(0, previous, 0, previous, t);
        due = t + cyc(UNIT_US);
        typical = int'(us_of(due - pdone) - NEED - lead_us);
        typical_end = pdone + cyc(typical);
        reg_store(REG_TPROG, int'(us_of(due - pdone) + array_us));
        reg_store(REG_TYPICAL, typical);
        from_desc = desc_log.size();
        submit_read(die, 8, 0, count, t);
        note($sformatf("die %0d: READ queued with ASSUMED_TPROG_TYPICAL %0d, typical end %0.0f us before the due time",
                       die, typical, us_of(due - typical_end)));
    endtask

    // Wait for the scene's FLUSH and check that it went at the typical end
    task automatic expect_typical_flush(input int die, input longint due, input int from_desc, output int f);
        await_desc(die, `OP_FLUSH, -1, from_desc, us_of(due - now) + 20, f);
        if (f < 0) fail($sformatf("die %0d: no FLUSH for the waiting READ", die));
        else if (desc_log[f].t < typical_end - cyc(1) || desc_log[f].t > typical_end + cyc(6))
            fail($sformatf("die %0d: FLUSH issued %0.1f us after the typical end, expected 0 to 6 us", die,
                           us_of(desc_log[f].t - typical_end)));
        else note($sformatf("die %0d: FLUSH issued %0.1f us after the typical end, %0.1f us before the due time", die,
                            us_of(desc_log[f].t - typical_end), us_of(due - desc_log[f].t)));
    endtask

    task automatic finish_typical(input int die);
        reg_store(REG_TYPICAL, 1300);
        finish_read(die);
    endtask

    // The FLUSH ends at ARDY in the typical gap and the READ starts before the unit is due
    task automatic test_early_flush_typical();
        longint due, accepted;
        int from_desc, f, r;
        setup(2600, 75, 700);
        short_us = 2.0;
        typical_read_scene(4, 40, 2000, 8, due, from_desc);
        expect_typical_flush(4, due, from_desc, f);
        await_desc(4, `OP_READ, 8, from_desc, us_of(due - now) + 20, r);
        check(r >= 0 && r > f, "die 4: READ not issued after its FLUSH");
        if (r >= 0)
            check(desc_log[r].t < due, $sformatf("die 4: READ issued %0.1f us after its unit was due",
                                                 us_of(desc_log[r].t - due)));
        check(flush_stops[4] == 0, "die 4: FLUSH stopped although no unit was due");
        wait_until(due);
        submit_program(0, 4, 1, 5, accepted);
        finish_typical(4);
    endtask

    // At maximum tPROG the early FLUSH runs past the due time, the unit is late and the READ still goes first
    task automatic test_early_flush_late();
        localparam int SLACK = 700;
        longint due, accepted, rise;
        int from_desc, f, n, e, p, me, data_done;
        setup(2600, 75, SLACK);
        typical_read_scene(7, 40, 100, 40, due, from_desc);
        short_us = 40 + 135 + 100;
        expect_typical_flush(7, due, from_desc, f);
        me = evt_log.size();
        wait_until(due);
        submit_program(0, 7, 1, 8, accepted);
        wait_us(3);
        expect_late(7, 1'b1);
        expect_late_units(1, 0);
        await_desc(7, -1, -1, f + 1, 150, n);
        if (n < 0) fail("die 7: nothing issued after the FLUSH");
        else if (desc_log[n].op != `OP_READ)
            fail($sformatf("die 7: %s issued after the FLUSH, expected the READ", op_name(desc_log[n].op)));
        else note($sformatf("die 7: READ issued %0.1f us after the unit's acceptance", us_of(desc_log[n].t - accepted)));
        check(flush_stops[7] == 0, "die 7: FLUSH stopped within the read slack");
        check(find_cpl(7, 0, 0) >= 0, "die 7: FLUSH did not complete the chained unit");
        wait_until(accepted + cyc(SLACK - 5));
        rise = preempt_rise(7, accepted);
        check(rise < 0, $sformatf("die 7: preempt rose %0.1f us after the unit's acceptance", us_of(rise - accepted)));
        expect_preempt_between(7, accepted, SLACK - 5, SLACK + 5);
        await_evt(7, `EVT_READ_PREEMPTED, me, 40, e);
        check(e >= 0, "die 7: READ not preempted at the deadline");
        await_desc(7, -1, -1, n + 1, 20, p);
        check(p >= 0 && desc_log[p].op == `OP_PROGRAM && desc_log[p].tag == 1,
              "die 7: PROGRAM not the next descriptor after READ_PREEMPTED");
        await_evt(7, `EVT_DATA_DONE, me, 100, data_done);
        check(data_done >= 0, "die 7: no DATA_DONE for the late unit");
        wait_us(3);
        expect_late(7, 1'b0);
        finish_typical(7);
    endtask

    // With the late budget spent, the unit stops the early FLUSH at once and the chain goes on with the unit
    task automatic test_early_flush_preempt();
        longint due, accepted, rise, t;
        int from_desc, f, n, me, c, e, k;
        logic [31:0] stale;
        bit acked;
        setup(2600, 75, 700);
        reg_store(REG_LATE_LIMIT, 1);
        lent_units = 2'd1;
        typical_read_scene(10, 40, 2000, 8, due, from_desc);
        short_us = 500;
        expect_typical_flush(10, due, from_desc, f);
        me = evt_log.size();
        c = cpl_log.size();
        wait_until(due);
        submit_program(0, 10, 1, 11, accepted);
        expect_preempt_between(10, accepted, 0, 6);
        await_evt(10, `EVT_ABORTED, me, 20, e);
        check(e >= 0 && flush_stops[10] == 1, "die 10: FLUSH not ended by preempt");
        await_desc(10, -1, -1, f + 1, 20, n);
        if (n < 0 || desc_log[n].op != `OP_PROGRAM || desc_log[n].tag != 1)
            fail("die 10: the unit's PROGRAM is not the next descriptor after the stopped FLUSH");
        else note($sformatf("die 10: PROGRAM issued %0.1f us after the unit's acceptance", us_of(desc_log[n].t - accepted)));
        expect_late(10, 1'b0);
        expect_late_units(0, 1);

        // The chained unit stays pending until the next PROGRAM's OP_DONE carries its result
        await_evt(10, `EVT_OP_DONE, e + 1, 60, k);
        check(k >= 0, "die 10: the unit's PROGRAM has no OP_DONE");
        if (k >= 0) begin
            automatic int early = find_cpl(10, 0, c);
            check(early < 0 || cpl_log[early].t > evt_log[k].t, "die 10: chained unit completed by the stopped FLUSH");
        end
        expect_cpl(10, 0, c, `CPL_OK, 20);
        reg_read(REG_STALE, stale, acked);
        check(acked && stale == 0, $sformatf("die 10: %0d stale events", stale));
        lent_units = 2'd0;
        reg_store(REG_LATE_LIMIT, 4);
        finish_typical(10);
    endtask

    // Under pf_quiesce an early FLUSH runs to its end and gives the chained unit its result before the index page
    task automatic test_early_flush_quiesce();
        longint due, accepted, rise;
        int from_desc, f, n, me, c, k;
        setup(2600, 75, 700);
        typical_read_scene(13, 40, 2000, 8, due, from_desc);
        short_us = 300;
        expect_typical_flush(13, due, from_desc, f);
        wait_us(10);
        c = cpl_log.size();
        pf_quiesce = 1'b1;
        submit_program(2, 13, 16, 14, accepted);
        await_desc(13, -1, -1, f + 1, 400, n);
        rise = preempt_rise(13, accepted);
        check(rise < 0, $sformatf("die 13: preempt rose %0.1f us after the index PROGRAM under pf_quiesce",
                                  us_of(rise - accepted)));
        check(flush_stops[13] == 0, "die 13: FLUSH stopped under pf_quiesce");
        k = find_cpl(13, 0, c);
        check(k >= 0, "die 13: FLUSH did not complete the chained unit");
        if (n < 0 || desc_log[n].op != `OP_PROGRAM || desc_log[n].tag != 16)
            fail("die 13: the index PROGRAM is not the next descriptor after the FLUSH");
        else if (k >= 0) check(cpl_log[k].t <= desc_log[n].t, "die 13: index PROGRAM issued before the chained result");
        expect_cpl(13, 16, c, `CPL_OK, 400);
        pf_quiesce = 1'b0;
        finish_typical(13);
    endtask

    // A flash reset during an early FLUSH keeps the chained unit, whose FLUSH after the RESET gives its result
    task automatic test_early_flush_reset();
        longint due, t, issued;
        int from_desc, f, m, c;
        setup(2600, 75, 700);
        typical_read_scene(2, 40, 2000, 8, due, from_desc);
        short_us = 400;
        expect_typical_flush(2, due, from_desc, f);
        wait_us(10);
        m = desc_log.size();
        c = cpl_log.size();
        rst_flash = 1'b1;
        cycles(8);
        rst_flash = 1'b0;
        short_us = 2.0;
        note("flash reset during the FLUSH");
        await_training(m, 200);
        expect_cpl(2, 8, c, `CPL_ABORTED, 10);
        check(find_cpl(2, 0, c) < 0, "die 2: chained unit completed by the flash reset");
        reg_store(REG_TYPICAL, 1300);
        reg_store(REG_TPROG, 300);
        m = desc_log.size();
        submit_read(2, 9, 0, 4, t);
        expect_read_issued(2, 9, m, 4000, 1'b1, issued);
        expect_cpl(2, 0, c, `CPL_OK, 10);
        expect_read_done(2, 9, 2000);
    endtask

    // A unit that becomes due during an early FLUSH waits for it only if the array's predicted end and the read's
    // start come within READ_SLACK, 5 us each side
    task automatic test_early_flush_hold();
        localparam int SLACK = 700, NEED = 75 + 60;
        longint due, accepted, rise;
        int from_desc, f, n, me, e;
        setup(2600, 75, SLACK);

        // Past the slack: the FLUSH stops at once and the unit is not late
        typical_read_scene(5, 40, SLACK - NEED + 5, 8, due, from_desc);
        short_us = 2000;
        expect_typical_flush(5, due, from_desc, f);
        me = evt_log.size();
        wait_until(due);
        submit_program(0, 5, 1, 6, accepted);
        expect_preempt_between(5, accepted, 0, 6);
        await_evt(5, `EVT_ABORTED, me, 20, e);
        check(e >= 0 && flush_stops[5] == 1, "die 5: FLUSH not ended at once by the unit");
        await_desc(5, -1, -1, f + 1, 20, n);
        check(n >= 0 && desc_log[n].op == `OP_PROGRAM && desc_log[n].tag == 1,
              "die 5: the unit's PROGRAM is not the next descriptor after the stopped FLUSH");
        expect_late(5, 1'b0);
        expect_late_units(0, 0);
        finish_typical(5);

        // Within the slack: the unit is late and waits for the FLUSH
        typical_read_scene(11, 40, SLACK - NEED - 5, 8, due, from_desc);
        short_us = 40 + NEED + SLACK - NEED - 5;
        expect_typical_flush(11, due, from_desc, f);
        wait_until(due);
        submit_program(0, 11, 1, 12, accepted);
        wait_us(3);
        expect_late(11, 1'b1);
        await_desc(11, -1, -1, f + 1, SLACK + 20, n);
        rise = preempt_rise(11, accepted);
        check(rise < 0 || rise >= accepted + cyc(SLACK - 5),
              $sformatf("die 11: preempt rose %0.1f us after the unit's acceptance", us_of(rise - accepted)));
        check(n >= 0 && desc_log[n].op == `OP_READ, "die 11: the READ did not follow its FLUSH ahead of the late unit");
        check(flush_stops[11] == 0, "die 11: FLUSH stopped within the read slack");
        finish_typical(11);
    endtask

    // ------------------------------------------------------------------
    // Run one case

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "window_arithmetic";
        for (int d = 0; d < 16; d++) begin
            hold_data[d] = 1'b0;
            hold_done[d] = 1'b0;
            early_preempt[d] = 1'b0;
            flush_stops[d] = 0;
        end
        cycles(10);
        rst_flash = 1'b0;
        #3 rst_core = 1'b0;
        await_training(0, 200);
        note($sformatf("%0d core cycles per microsecond", CYCLES_PER_US));
        case (test_name)
            "window_arithmetic":         test_window_arithmetic();
            "no_recording":              test_no_recording();
            "read_first":                test_read_first();
            "read_first_program_older":  test_read_first_program_older();
            "read_first_slack_short":    test_read_first_slack_short();
            "read_first_late_limit":     test_read_first_late_limit();
            "read_first_lent_units":     test_read_first_lent_units();
            "late_preempt":              test_late_preempt();
            "preempt_at_once":           test_preempt_at_once();
            "preempt_no_budget":         test_preempt_no_budget();
            "resume":                    test_resume();
            "quiesce":                   test_quiesce();
            "flash_reset":               test_flash_reset();
            "core_reset":                test_core_reset();
            "pf_erase_abort_program":    test_pf_erase_abort_program();
            "late_then_lend":            test_late_then_lend();
            "lend_holds_late":           test_lend_holds_late();
            "lend_race":                 test_lend_race();
            "lend_low_limit":            test_lend_low_limit();
            "late_behind_erase":         test_late_behind_erase();
            "flash_reset_chain_busy":    test_flash_reset_chain_busy();
            "pf_queued_erase":           test_pf_queued_erase();
            "late_no_second_read":       test_late_no_second_read();
            "late_keeps_deadline":       test_late_keeps_deadline();
            "read_first_no_pulse":       test_read_first_no_pulse();
            "late_again":                test_late_again();
            "index_then_striper":        test_index_then_striper();
            "early_flush_due":           test_early_flush_due();
            "flush_at_due":              test_flush_at_due();
            "early_flush_typical":       test_early_flush_typical();
            "early_flush_late":          test_early_flush_late();
            "early_flush_preempt":       test_early_flush_preempt();
            "early_flush_quiesce":       test_early_flush_quiesce();
            "early_flush_reset":         test_early_flush_reset();
            "early_flush_hold":          test_early_flush_hold();
            "read_room":                 test_read_room();
            default: fail({"unknown case ", test_name});
        endcase
        cycles(20);
        note($sformatf("%0d errors", errors));
        if (errors == 0) $display("PASS %s", test_name);
        else $display("FAILED %s", test_name);
        $finish;
    end

    // Stop a case that hangs
    initial begin
        #(20ms * CYCLES_PER_US / 90);
        fail("watchdog");
        $display("FAILED %s", test_name);
        $finish;
    end

endmodule
