// Tag engine testbench

`timescale 1ns / 1ps

`include "robin_defs.vh"

module tb_tag_engine;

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
    logic [7:0]   evt_valid;
    wire  [7:0]   evt_ready;
    logic [255:0] evt_data;
    wire  [15:0]  preempt;
    wire  [7:0]   peer_reset;
    logic         dec_valid;
    wire          dec_ready;
    logic [31:0]  dec_data;
    logic         dec_header, dec_last;
    wire          slot_free_valid;
    wire  [2:0]   slot_free_id;
    logic         pf_quiesce = 1'b0;
    logic         reg_valid = 1'b0, reg_write = 1'b0;
    logic [15:0]  reg_addr = 16'd0;
    logic [31:0]  reg_wdata = 32'd0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    tag_engine #(.IDLE_TICK_LOG2(8), .DRAIN_LOG2(6)) dut (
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
        .pf_quiesce(pf_quiesce), .read_room(16'hFFFF),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    // ------------------------------------------------------------------
    // Checks

    int errors = 0;
    string test_name;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %0t: %s", $time, message);
    endtask

    // ------------------------------------------------------------------
    // Reference of submitted operations

    typedef struct {
        bit        busy;
        bit        rejected_expected;
        int        owner;
        int        op;
        int        pair;
        int        page;
        int        slot;
        int        first;
        int        count;
        longint    order;
        bit        issued;
        bit        done;
        bit        completed;
        int        status;
        int        sr;
        int        expected_stamp;
        bit        expect_gap;
        int        codewords_seen;
        bit        seen[64];
        bit        gap_seen;
    } operation_t;

    operation_t ops[16][32];
    longint     order_count = 0;
    int         completions[4];
    int         rejections[4];
    int         aborted_seen;
    int         fail_seen;
    int         slot_frees;
    int         preemptions = 0;
    bit         quiet_completion_checks = 1'b0;

    // Stamp of the last PROGRAM submitted to each unit, 0 for none
    int last_program_stamp[16][8][8];
    int last_program_tag[16][8][8];

    function automatic int unit_stamp(input int die, input int pair, input int page, input longint order);
        return 32'h1000_0000 ^ (die << 20) ^ (pair << 12) ^ (page << 4) ^ int'(order << 24);
    endfunction

    function automatic logic [63:0] sub_word(input int op, input int die, input int tag, input int pair,
                                               input int page, input int slot, input int first, input int count);
        logic [63:0] w;
        w = 64'd0;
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

    // Submit one op on an owner port and record it once accepted
    task automatic submit(input int owner, input int op, input int die, input int tag, input int pair,
                          input int page, input int slot = 0, input int first = 0, input int count = 4,
                          input bit expect_reject = 1'b0);
        if (expect_reject) ops[die][tag].rejected_expected = 1'b1;
        // Drive and sample the handshake between edges
        @(negedge clk_core);
        sub_data[64 * owner +: 64] = sub_word(op, die, tag, pair, page, slot, first, count);
        sub_valid[owner] = 1'b1;
        #1;
        while (!sub_ready[owner]) begin
            @(negedge clk_core);
            #1;
        end
        @(posedge clk_core);
        #1;
        sub_valid[owner] = 1'b0;
        if (ops[die][tag].busy || expect_reject) begin
            ops[die][tag].rejected_expected = 1'b1;
            return;
        end
        ops[die][tag] = '{default: 0};
        ops[die][tag].busy = 1'b1;
        ops[die][tag].owner = owner;
        ops[die][tag].op = op;
        ops[die][tag].pair = pair;
        ops[die][tag].page = page;
        ops[die][tag].slot = slot;
        ops[die][tag].first = first;
        ops[die][tag].count = count;
        ops[die][tag].order = order_count++;
        if (op == `OP_PROGRAM) begin
            last_program_stamp[die][pair][page] = unit_stamp(die, pair, page, ops[die][tag].order);
            last_program_tag[die][pair][page] = tag;
        end
        if (op == `OP_READ) begin
            ops[die][tag].expected_stamp = last_program_stamp[die][pair][page];
        end
    endtask

    // ------------------------------------------------------------------
    // Owners: completions and read data

    always @(posedge clk_core) begin
        for (int o = 0; o < 4; o++) begin
            if (cpl_valid[o] && cpl_ready[o] && !rst_core) begin
                automatic logic [31:0] c = cpl_data[32 * o +: 32];
                automatic int die = c[`CPL_DIE];
                automatic int tag = c[`CPL_TAG];
                automatic int status = c[`CPL_STATUS];
                if (status == `CPL_REJECTED) begin
                    rejections[o]++;
                    if (!ops[die][tag].rejected_expected)
                        fail($sformatf("owner %0d: unexpected rejection of die %0d tag %0d", o, die, tag));
                    ops[die][tag].rejected_expected = 1'b0;
                end else if (!ops[die][tag].busy || ops[die][tag].completed) begin
                    fail($sformatf("owner %0d: completion for die %0d tag %0d that is not outstanding", o, die, tag));
                end else if (ops[die][tag].owner != o) begin
                    fail($sformatf("owner %0d: completion for die %0d tag %0d of owner %0d", o, die, tag, ops[die][tag].owner));
                end else begin
                    completions[o]++;
                    ops[die][tag].completed = 1'b1;
                    ops[die][tag].busy = 1'b0;
                    ops[die][tag].status = status;
                    ops[die][tag].sr = c[`CPL_SR];
                    if (status == `CPL_ABORTED) aborted_seen++;
                    if (status == `CPL_FAIL) fail_seen++;
                    if (ops[die][tag].op == `OP_PROGRAM && status != `CPL_OK)
                        last_program_stamp[die][ops[die][tag].pair][ops[die][tag].page] = -1;
                    if (ops[die][tag].op == `OP_READ && status == `CPL_OK) begin
                        if (ops[die][tag].codewords_seen != ops[die][tag].count)
                            fail($sformatf("read die %0d tag %0d completed with %0d of %0d codewords",
                                           die, tag, ops[die][tag].codewords_seen, ops[die][tag].count));
                        if (ops[die][tag].gap_seen
                            && last_program_stamp[die][ops[die][tag].pair][ops[die][tag].page] != -1)
                            fail($sformatf("read die %0d tag %0d returned a gap nobody reported", die, tag));
                    end
                end
            end
        end
    end

    // Read data: header, then 128 words
    // A codeword that a flash reset meets is still owed its 128 words and rd_last, but its data is not checked.
    // A padded codeword must end with rd_header and rd_last together, and no other codeword may.
    int         word_index[4];
    logic [31:0] header_word[4];
    bit         in_codeword[4];
    bit         codeword_cut[4];
    int         codewords_cut = 0;
    int         codewords_marked = 0;

    always @(posedge clk_core) begin
        for (int o = 0; o < 4; o++) begin
            if (rst_core) in_codeword[o] = 1'b0;
            if (in_codeword[o] && (rst_flash || dut.flash_reset_router)) codeword_cut[o] = 1'b1;
            if (rd_valid[o] && rd_ready[o] && !rst_core) begin
                automatic logic [31:0] w = rd_data[32 * o +: 32];
                automatic bit marked = rd_header[o] && rd_last[o] && in_codeword[o];
                if (rd_header[o] && !marked) begin
                    if (in_codeword[o])
                        fail($sformatf("owner %0d: header after %0d words of a codeword that had no rd_last",
                                       o, word_index[o]));
                    header_word[o] = w;
                    word_index[o] = 0;
                    in_codeword[o] = 1'b1;
                    codeword_cut[o] = 1'b0;
                    if (w[`RDH_OWNER] != o)
                        fail($sformatf("owner %0d got a codeword for owner %0d", o, w[`RDH_OWNER]));
                end else if (!in_codeword[o]) begin
                    fail($sformatf("owner %0d: data word %08h outside a codeword", o, w));
                end else begin
                    automatic int die = header_word[o][`RDH_DIE];
                    automatic int tag = header_word[o][`RDH_TAG];
                    automatic int cw = header_word[o][`RDH_CW];
                    automatic int stamp = ops[die][tag].expected_stamp;
                    if (!header_word[o][`RDH_UNCORRECTABLE] && !header_word[o][`RDH_ERASED] && !codeword_cut[o]
                        && stamp != 0 && stamp != -1 && w != (stamp ^ (cw << 8) ^ word_index[o]))
                        fail($sformatf("read die %0d tag %0d codeword %0d word %0d: data %08h is not its program's",
                                       die, tag, cw, word_index[o], w));
                    if (rd_last[o] && dut.route_padding && !marked)
                        fail($sformatf("owner %0d: codeword of die %0d tag %0d cut by the flash reset ends unmarked",
                                       o, die, tag));
                    if (marked && !codeword_cut[o])
                        fail($sformatf("owner %0d: codeword of die %0d tag %0d marked cut without a flash reset",
                                       o, die, tag));
                    if (marked) begin
                        codewords_marked++;
                    end else if (rd_last[o]) begin
                        if (!ops[die][tag].busy || ops[die][tag].op != `OP_READ)
                            fail($sformatf("codeword for die %0d tag %0d, which has no read", die, tag));
                        else if (ops[die][tag].seen[cw])
                            fail($sformatf("codeword %0d of die %0d tag %0d delivered twice", cw, die, tag));
                        else begin
                            ops[die][tag].seen[cw] = 1'b1;
                            ops[die][tag].codewords_seen++;
                            if (header_word[o][`RDH_UNCORRECTABLE]) ops[die][tag].gap_seen = 1'b1;
                            if (header_word[o][`RDH_ERASED] && stamp != 0)
                                fail($sformatf("read die %0d tag %0d returned erased data after a program", die, tag));
                        end
                    end
                    if (rd_last[o] != (word_index[o] == 127))
                        fail($sformatf("owner %0d: rd_last %0d on data word %0d", o, rd_last[o], word_index[o]));
                    if (rd_last[o]) begin
                        in_codeword[o] = 1'b0;
                        if (codeword_cut[o]) codewords_cut++;
                    end
                    word_index[o]++;
                end
            end
        end
    end

    always @(posedge clk_core)
        if (slot_free_valid) slot_frees++;

    // A RESET must take only OP_DONE
    logic [31:0] fake_event = 32'd0;
    int          fake_taken = 0;

    always @(posedge clk_core)
        if (fake_event != 32'd0 && dut.commit && dut.job == 2'd1 && dut.job_word[31:0] == fake_event) begin
            fake_taken++;
            if (!dut.act_stale) fail("a RESET took the late DATA_DONE of an older op");
        end

    // Check that no block RAM word is written in the cycle its read is used
    // The RAMs leave such a collision undefined, so a read that meets its own write would return either word.
    always @(posedge clk_core) begin
        bit collide;
        collide = 1'b0;
        if (dut.stage == 3'd1 && dut.context_write && dut.context_write_address == dut.context_read_address)
            collide = 1'b1;
        if ((dut.stage == 3'd5 || dut.stage == 3'd2) && dut.queue_write
            && dut.queue_write_address == dut.queue_read_address)
            collide = 1'b1;
        if (dut.status_pending && dut.status_write && dut.status_write_address == dut.status_read_address)
            collide = 1'b1;
        if (collide && !rst_core)
            fail("a block RAM word was read in the cycle it was written");
    end

    // Report each rejection as the engine decides it
    always @(posedge clk_core)
        if (dut.commit && dut.act_reject)
            $display("tag: %0t rejected owner %0d die %0d tag %0d op %0d (busy %0d)", $time, dut.job_owner,
                     dut.job_die, dut.job_tag, dut.job_word[63:61], dut.snap_busy_tag);

    // ------------------------------------------------------------------
    // Channel responder

    typedef struct {
        bit          busy;
        logic [63:0] desc;
        int          phase;
        int          timer;
        int          cw;
        bit          must_reset;
        bit          must_train;
        bit          array_busy;
        int          array_timer;
        int          array_pair;
        int          array_page;
        int          array_stamp;
        bit          array_fail;
        bit          array_erase;
        bit          last_fail;
    } die_t;

    die_t dies[16];
    int   content[16][8][8];
    bit   program_fails[16][8][8];
    logic [31:0] event_queue[8][$];
    logic [33:0] decoded_queue[$];
    bit   train_fails[16];
    int   trains_seen = 0;
    int   reading_now = 0;
    int   reading_most = 0;
    int   program_delay = 30;
    int   array_delay = 60;
    int   codeword_delay = 12;
    int   decoder_stall = 0;
    bit   hold_events = 1'b0;
    bit   check_order = 1'b1;

    localparam PH_TRANSFER = 1, PH_WAIT_ARRAY = 2, PH_FLUSH = 3, PH_READ = 4, PH_ERASE = 5, PH_SIMPLE = 6;

    function automatic logic [31:0] event_word(input int kind, input int die, input logic [63:0] desc,
                                               input int status, input int next);
        logic [31:0] e;
        e = 32'd0;
        e[`EVT_KIND] = kind;
        e[`EVT_CHANNEL] = die % 8;
        e[`EVT_CE] = die / 8;
        e[`EVT_TAG] = desc[`DESC_TAG];
        e[`EVT_EPOCH] = desc[`DESC_EPOCH];
        e[`EVT_STATUS] = status;
        e[`EVT_NEXT_CW] = next;
        return e;
    endfunction

    // Order rules checked when a descriptor is taken
    task automatic check_descriptor(input int die, input logic [63:0] desc);
        automatic int op = desc[`DESC_OP];
        automatic int tag = desc[`DESC_TAG];
        if (dies[die].must_reset && op != `OP_RESET)
            fail($sformatf("die %0d: first descriptor after a reset is op %0d, not RESET", die, op));
        if (!dies[die].must_reset && dies[die].must_train && op != `OP_TRAIN)
            fail($sformatf("die %0d: first descriptor after the RESET is op %0d, not TRAIN", die, op));
        if (op == `OP_TRAIN && dies[die].must_train) return;
        if (op == `OP_RESET || op == `OP_FLUSH || !check_order) return;
        if (!ops[die][tag].busy || ops[die][tag].op != op) begin
            fail($sformatf("die %0d: descriptor op %0d tag %0d matches no submission", die, op, tag));
            return;
        end
        for (int t = 0; t < 32; t++) begin
            if (!ops[die][t].busy || ops[die][t].order >= ops[die][tag].order) continue;
            if (op == `OP_PROGRAM && ops[die][t].op == `OP_PROGRAM && !ops[die][t].issued)
                fail($sformatf("die %0d: program tag %0d issued ahead of older program tag %0d", die, tag, t));
            if (op == `OP_PROGRAM && ops[die][t].op == `OP_ERASE && !ops[die][t].done)
                fail($sformatf("die %0d: program tag %0d issued before older erase tag %0d ended", die, tag, t));
            if (op == `OP_READ && ops[die][t].op == `OP_PROGRAM && !ops[die][t].issued)
                fail($sformatf("die %0d: read tag %0d issued before older program tag %0d", die, tag, t));
            if (op == `OP_ERASE && ops[die][t].op == `OP_READ && !ops[die][t].done)
                fail($sformatf("die %0d: erase tag %0d issued before older read tag %0d ended", die, tag, t));
        end
        if ((op == `OP_READ || op == `OP_ERASE) && dies[die].array_busy)
            fail($sformatf("die %0d: op %0d issued while a program holds the array", die, op));
        ops[die][tag].issued = 1'b1;
    endtask

    // Descriptor ready follows the real channel: one descriptor per die
    logic [15:0] die_busy_flag = 16'd0;

    always @(*) begin
        for (int c = 0; c < 8; c++)
            desc_ready[c] = !rst_flash && !peer_reset[c] && !die_busy_flag[8 * desc_data[64 * c + 59] + c];
    end

    initial begin
        evt_valid = 8'd0;
        evt_data = 256'd0;
        dec_valid = 1'b0;
        dec_data = 32'd0;
        dec_last = 1'b0;
        dec_header = 1'b0;
    end

    logic peer_seen = 1'b0;

    always @(posedge clk_flash) begin
        peer_seen <= peer_reset[0];
        if (rst_flash) begin
            for (int d = 0; d < 16; d++) begin
                dies[d].busy = 1'b0;
                dies[d].must_reset = 1'b1;
            end
            for (int c = 0; c < 8; c++) event_queue[c].delete();
            decoded_queue.delete();
            reading_now = 0;
        end else begin
            // Core reset seen by the channel drops both descriptors without events
            if (peer_reset[0] && !peer_seen) reading_now = 0;
            if (peer_reset[0] && !peer_seen)
                for (int d = 0; d < 16; d++) begin
                    dies[d].busy = 1'b0;
                    dies[d].must_reset = 1'b1;
                end

            for (int c = 0; c < 8; c++) begin
                if (evt_valid[c] && evt_ready[c]) void'(event_queue[c].pop_front());
                if (desc_valid[c] && desc_ready[c]) begin
                    automatic logic [63:0] dsc = desc_data[64 * c +: 64];
                    automatic int die = 8 * dsc[`DESC_CE] + c;
                    check_descriptor(die, dsc);
                    if (dsc[`DESC_OP] == `OP_RESET) dies[die].must_train = 1'b1;
                    if (dsc[`DESC_OP] == `OP_TRAIN) begin
                        dies[die].must_train = 1'b0;
                        trains_seen++;
                    end
                    if (dsc[`DESC_OP] == `OP_READ) begin
                        reading_now++;
                        if (reading_now > reading_most) reading_most = reading_now;
                    end
                    dies[die].must_reset = 1'b0;
                    dies[die].busy = 1'b1;
                    dies[die].desc = dsc;
                    dies[die].cw = dsc[`DESC_CW_FIRST];
                    case (dsc[`DESC_OP])
                        `OP_PROGRAM: begin dies[die].phase = PH_TRANSFER; dies[die].timer = program_delay; end
                        `OP_FLUSH:   begin dies[die].phase = PH_FLUSH;    dies[die].timer = 2; end
                        `OP_READ:    begin dies[die].phase = PH_READ;     dies[die].timer = codeword_delay; end
                        `OP_ERASE:   begin dies[die].phase = PH_ERASE;    dies[die].timer = array_delay; end
                        default:     begin dies[die].phase = PH_SIMPLE;   dies[die].timer = 8; end
                    endcase
                end
            end
            if (decoder_stall > 0) decoder_stall--;
            if (dec_valid && dec_ready) void'(decoded_queue.pop_front());

            for (int d = 0; d < 16; d++) begin
                // Array
                if (dies[d].array_busy) begin
                    if (dies[d].array_timer > 0) dies[d].array_timer--;
                    else begin
                        dies[d].array_busy = 1'b0;
                        if (dies[d].array_erase) begin
                            for (int p = 0; p < 8; p++) content[d][dies[d].array_pair][p] = 0;
                            dies[d].last_fail = 1'b0;
                        end else begin
                            content[d][dies[d].array_pair][dies[d].array_page] =
                                dies[d].array_fail ? 32'hBAD0_0000 : dies[d].array_stamp;
                            dies[d].last_fail = dies[d].array_fail;
                        end
                    end
                end

                if (dies[d].busy) begin
                    if (dies[d].timer > 0) dies[d].timer--;
                    else begin
                        automatic logic [63:0] dsc = dies[d].desc;
                        automatic int c = d % 8;
                        case (dies[d].phase)
                            PH_TRANSFER: begin
                                event_queue[c].push_back(event_word(`EVT_DATA_DONE, d, dsc, 0, 0));
                                dies[d].phase = PH_WAIT_ARRAY;
                            end
                            PH_WAIT_ARRAY: if (!dies[d].array_busy) begin
                                automatic int pair = dsc[`DESC_BLOCK_PAIR];
                                automatic int page = dsc[`DESC_PAGE];
                                automatic int tag = dsc[`DESC_TAG];
                                if (content[d][pair][page] != 0)
                                    fail($sformatf("die %0d: program of pair %0d page %0d that is not erased", d, pair, page));
                                dies[d].array_busy = 1'b1;
                                dies[d].array_erase = 1'b0;
                                dies[d].array_timer = array_delay;
                                dies[d].array_pair = pair;
                                dies[d].array_page = page;
                                dies[d].array_stamp = unit_stamp(d, pair, page, ops[d][tag].order);
                                dies[d].array_fail = program_fails[d][pair][page];
                                // FAILC is the program that left the array before this one
                                event_queue[c].push_back(event_word(`EVT_OP_DONE, d, dsc,
                                    8'h40 | (dies[d].last_fail ? 8'h02 : 8'h00), 0));
                                dies[d].busy = 1'b0;
                            end
                            PH_FLUSH: if (!dies[d].array_busy) begin
                                event_queue[c].push_back(event_word(`EVT_OP_DONE, d, dsc,
                                    8'h60 | (dies[d].last_fail ? 8'h01 : 8'h00), 0));
                                dies[d].busy = 1'b0;
                            end
                            PH_READ: begin
                                automatic int pair = dsc[`DESC_BLOCK_PAIR];
                                automatic int page = dsc[`DESC_PAGE];
                                automatic int stamp = content[d][pair][page];
                                automatic int last = dsc[`DESC_CW_FIRST] + dsc[`DESC_CW_COUNT] - 1;
                                automatic logic [31:0] h = 32'd0;
                                h[`RDH_OWNER] = dsc[`DESC_OWNER];
                                h[`RDH_DIE] = d;
                                h[`RDH_TAG] = dsc[`DESC_TAG];
                                h[`RDH_CW] = dies[d].cw;
                                h[`RDH_ERASED] = stamp == 0;
                                h[`RDH_UNCORRECTABLE] = stamp == 32'hBAD0_0000;
                                decoded_queue.push_back({2'b10, h});
                                for (int i = 0; i < 128; i++)
                                    decoded_queue.push_back({1'b0, i == 127, stamp == 0 ? 32'hFFFF_FFFF
                                                             : (stamp ^ (dies[d].cw << 8) ^ i)});
                                if (dies[d].cw == last) begin
                                    event_queue[c].push_back(event_word(`EVT_OP_DONE, d, dsc, 8'h60, 0));
                                    dies[d].busy = 1'b0;
                                    reading_now--;
                                end else if (preempt[2 * c + d / 8]) begin
                                    event_queue[c].push_back(event_word(`EVT_READ_PREEMPTED, d, dsc, 8'h60,
                                                                       dies[d].cw + 1));
                                    preemptions++;
                                    dies[d].busy = 1'b0;
                                    reading_now--;
                                end else begin
                                    dies[d].cw++;
                                    dies[d].timer = codeword_delay;
                                end
                            end
                            PH_ERASE: begin
                                dies[d].array_busy = 1'b1;
                                dies[d].array_erase = 1'b1;
                                dies[d].array_pair = dsc[`DESC_BLOCK_PAIR];
                                dies[d].array_timer = array_delay;
                                dies[d].phase = PH_FLUSH;
                                dies[d].timer = 1;
                            end
                            // The channel polls until the array is idle before it sends FFh
                            default: if (dsc[`DESC_OP] != `OP_RESET || !dies[d].array_busy) begin
                                event_queue[c].push_back(event_word(`EVT_OP_DONE, d, dsc,
                                    dsc[`DESC_OP] == `OP_TRAIN && train_fails[d] ? 8'hC0 : 8'h60, 0));
                                dies[d].busy = 1'b0;
                            end
                        endcase
                        // Mark the submission as ended on its last event
                        if (!dies[d].busy && dsc[`DESC_OP] != `OP_FLUSH && dsc[`DESC_OP] != `OP_RESET
                            && dsc[`DESC_OP] != `OP_PROGRAM)
                            ops[d][dsc[`DESC_TAG]].done = dies[d].phase != PH_READ || dies[d].cw == last_cw(dsc);
                    end
                end
            end
        end

        // Present the heads for the next edge
        for (int c = 0; c < 8; c++) begin
            evt_valid[c] <= event_queue[c].size() != 0 && !hold_events;
            evt_data[32 * c +: 32] <= event_queue[c].size() != 0 ? event_queue[c][0] : 32'd0;
        end
        dec_valid  <= decoded_queue.size() != 0 && decoder_stall == 0;
        dec_data   <= decoded_queue.size() != 0 ? decoded_queue[0][31:0] : 32'd0;
        dec_last   <= decoded_queue.size() != 0 ? decoded_queue[0][32] : 1'b0;
        dec_header <= decoded_queue.size() != 0 ? decoded_queue[0][33] : 1'b0;
        for (int d = 0; d < 16; d++) die_busy_flag[d] <= dies[d].busy;
    end

    function automatic int last_cw(input logic [63:0] dsc);
        return dsc[`DESC_CW_FIRST] + dsc[`DESC_CW_COUNT] - 1;
    endfunction

    // ------------------------------------------------------------------
    // Helpers

    task automatic cycles(input int n);
        repeat (n) @(posedge clk_core);
    endtask

    task automatic reset_all();
        rst_core = 1'b1;
        rst_flash = 1'b1;
        cycles(10);
        rst_flash = 1'b0;
        #3 rst_core = 1'b0;
        for (int d = 0; d < 16; d++) for (int t = 0; t < 32; t++) ops[d][t] = '{default: 0};
    endtask

    task automatic wait_idle(input int limit = 200000);
        int n = 0;
        bit busy;
        do begin
            cycles(16);
            n += 16;
            busy = 1'b0;
            for (int d = 0; d < 16; d++) for (int t = 0; t < 32; t++) if (ops[d][t].busy) busy = 1'b1;
        end while (busy && n < limit);
        if (busy) begin
            for (int d = 0; d < 16; d++) for (int t = 0; t < 32; t++)
                if (ops[d][t].busy && errors < 20)
                    fail($sformatf("die %0d tag %0d op %0d never completed", d, t, ops[d][t].op));
        end
    endtask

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
        for (int i = 0; i < 3; i++) begin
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

    function automatic int status_of(input int die, input int tag);
        return ops[die][tag].status;
    endfunction

    task automatic expect_status(input int die, input int tag, input int status);
        if (!ops[die][tag].completed)
            fail($sformatf("die %0d tag %0d has no completion", die, tag));
        else if (ops[die][tag].status != status)
            fail($sformatf("die %0d tag %0d completed with status %0d, expected %0d",
                           die, tag, ops[die][tag].status, status));
    endtask

    task automatic erase_all_used();
        for (int d = 0; d < 16; d++) for (int b = 0; b < 8; b++) for (int p = 0; p < 8; p++) begin
            content[d][b][p] = 0;
            program_fails[d][b][p] = 1'b0;
            last_program_stamp[d][b][p] = 0;
        end
    endtask

    // ------------------------------------------------------------------
    // Tests

    task automatic test_basic();
        $display("tag: basic programs, reads and erases on four dies");
        for (int d = 0; d < 4; d++) begin
            submit(0, `OP_PROGRAM, d, 0, 1, 0, d);
            submit(0, `OP_PROGRAM, d, 1, 1, 1, d);
        end
        wait_idle();
        for (int d = 0; d < 4; d++) begin
            submit(1, `OP_READ, d, 8, 1, 0, 0, 0, 4);
            submit(1, `OP_READ, d, 9, 1, 1, 0, 2, 3);
        end
        wait_idle();
        for (int d = 0; d < 4; d++) begin
            expect_status(d, 0, `CPL_OK);
            expect_status(d, 1, `CPL_OK);
            expect_status(d, 8, `CPL_OK);
            expect_status(d, 9, `CPL_OK);
            submit(2, `OP_ERASE, d, 16, 1, 0);
        end
        wait_idle();
        for (int d = 0; d < 4; d++) expect_status(d, 16, `CPL_OK);
        if (slot_frees != 8) fail($sformatf("%0d slot frees for 8 programs", slot_frees));
    endtask

    task automatic test_failc();
        logic [31:0] value;
        bit acked;
        $display("tag: FAILC of a cache program is charged to the previous program");
        program_fails[2][1][0] = 1'b1;
        submit(0, `OP_PROGRAM, 2, 0, 1, 0, 1);
        submit(0, `OP_PROGRAM, 2, 1, 1, 1, 2);
        wait_idle();
        expect_status(2, 0, `CPL_FAIL);
        expect_status(2, 1, `CPL_OK);
        reg_read(16'h030C, value, acked);
        if (!acked || value != 32'd1) fail($sformatf("FAILC counter reads %0d", value));
    endtask

    task automatic test_flush_fail();
        logic [31:0] value;
        bit acked;
        $display("tag: the last program's failure comes from the FLUSH");
        program_fails[3][1][0] = 1'b1;
        submit(0, `OP_PROGRAM, 3, 0, 1, 0, 1);
        wait_idle();
        expect_status(3, 0, `CPL_FAIL);
        reg_read(16'h0308, value, acked);
        if (!acked || value != 32'd1) fail($sformatf("FAIL counter reads %0d", value));
    endtask

    task automatic test_read_in_flight();
        $display("tag: read of a unit whose program is in flight");
        fork
            submit(0, `OP_PROGRAM, 5, 0, 2, 0, 1);
            begin cycles(1); submit(1, `OP_READ, 5, 8, 2, 0, 0, 0, 4); end
        join
        wait_idle();
        expect_status(5, 0, `CPL_OK);
        expect_status(5, 8, `CPL_OK);
    endtask

    task automatic test_read_after_later_program();
        $display("tag: read whose program is freed by the next program's FAILC still waits for a FLUSH");
        submit(0, `OP_PROGRAM, 6, 0, 2, 0, 1);
        submit(1, `OP_READ, 6, 8, 2, 0, 0, 0, 2);
        submit(0, `OP_PROGRAM, 6, 1, 2, 1, 2);
        wait_idle();
        expect_status(6, 0, `CPL_OK);
        expect_status(6, 1, `CPL_OK);
        expect_status(6, 8, `CPL_OK);
    endtask

    task automatic test_two_owners_one_die();
        $display("tag: four owners on one die");
        fork
            begin submit(0, `OP_PROGRAM, 7, 0, 3, 0, 1); submit(0, `OP_PROGRAM, 7, 1, 3, 1, 2); end
            begin cycles(2); submit(1, `OP_READ, 7, 8, 3, 0, 0, 0, 3); end
            begin cycles(3); submit(2, `OP_PROGRAM, 7, 16, 4, 0, 3); end
            begin cycles(1); submit(3, `OP_CHECK_MARKER, 7, 24, 5, 0); end
        join
        wait_idle();
        expect_status(7, 0, `CPL_OK);
        expect_status(7, 1, `CPL_OK);
        expect_status(7, 8, `CPL_OK);
        expect_status(7, 16, `CPL_OK);
        expect_status(7, 24, `CPL_OK);
    endtask

    task automatic test_preempt();
        logic [31:0] value;
        bit acked;
        $display("tag: a due program preempts a read, which resumes at its codeword");
        // With LATE_LIMIT 0 no unit may wait for the read, so the program preempts it at once
        reg_store(16'h031C, 32'd0);
        submit(0, `OP_PROGRAM, 9, 0, 1, 0, 1);
        wait_idle();
        codeword_delay = 40;
        submit(1, `OP_READ, 9, 8, 1, 0, 0, 0, 16);
        cycles(200);
        submit(0, `OP_PROGRAM, 9, 1, 1, 1, 2);
        wait_idle();
        codeword_delay = 12;
        expect_status(9, 8, `CPL_OK);
        expect_status(9, 1, `CPL_OK);
        if (ops[9][8].codewords_seen != 16) fail("preempted read lost codewords");
        if (preemptions == 0) fail("the read was never preempted");
        reg_store(16'h031C, 32'd2);
    endtask

    task automatic test_erase_after_reads();
        $display("tag: erase of a block pair holding unread data waits for its reads");
        submit(0, `OP_PROGRAM, 10, 0, 2, 0, 1);
        wait_idle();
        codeword_delay = 30;
        fork
            submit(1, `OP_READ, 10, 8, 2, 0, 0, 0, 8);
            begin cycles(1); submit(2, `OP_ERASE, 10, 16, 2, 0); end
        join
        wait_idle();
        codeword_delay = 12;
        expect_status(10, 8, `CPL_OK);
        expect_status(10, 16, `CPL_OK);
    endtask

    task automatic test_stale_event();
        logic [31:0] value;
        bit acked;
        logic [63:0] fake;
        $display("tag: stale events are dropped and counted");
        reg_read(16'h0304, value, acked);
        submit(0, `OP_PROGRAM, 11, 0, 2, 0, 1);
        // An OP_DONE of an older epoch, sent while the program is on the bus
        cycles(20);
        // Take the die's epoch from DIE_STATE
        reg_read(16'h0340 + 16'd4 * 16'd11, value, acked);
        if (!acked) fail("no DIE_STATE of die 11");
        fake = 64'd0;
        fake[`DESC_TAG] = 0;
        fake[`DESC_EPOCH] = value[12:9] - 4'd1;
        @(posedge clk_flash);
        event_queue[3].push_back(event_word(`EVT_OP_DONE, 11, fake, 8'h60, 0));
        fake[`DESC_TAG] = 5;
        fake[`DESC_EPOCH] = value[12:9];
        event_queue[3].push_back(event_word(`EVT_DATA_DONE, 11, fake, 8'h00, 0));
        wait_idle();
        expect_status(11, 0, `CPL_OK);
        reg_read(16'h0304, value, acked);
        if (!acked || value < 32'd2) fail($sformatf("stale counter reads %0d after two stale events", value));
    endtask

    // The event of an op arrives while the engine is issuing the next op of the die
    task automatic test_event_race();
        $display("tag: status events racing operation starts");
        program_delay = 1;
        for (int i = 0; i < 4; i++)
            submit(0, `OP_PROGRAM, 12, i, 3, i, i);
        wait_idle();
        program_delay = 30;
        for (int i = 0; i < 4; i++) expect_status(12, i, `CPL_OK);
    endtask

    // Owner retire and engine set on one bitmap word in one cycle
    task automatic test_bitmap_word();
        int hits = 0;
        $display("tag: owner retire and engine completion in one bitmap word and cycle");
        cpl_ready[0] = 1'b0;
        submit(0, `OP_PROGRAM, 13, 0, 1, 0, 1);
        submit(0, `OP_PROGRAM, 13, 1, 1, 1, 2);
        // Hold the first completion until the engine sets the second
        fork
            begin
                for (int n = 0; n < 20000 && hits == 0; n++) begin
                    @(negedge clk_core);
                    if (cpl_valid[0] && dut.commit && dut.act_complete && dut.job_die == 13) begin
                        cpl_ready[0] = 1'b1;
                        hits++;
                    end
                end
            end
        join
        @(negedge clk_core);
        cpl_ready[0] = 1'b1;
        if (hits == 0) fail("retire and completion never met in one cycle");
        wait_idle();
        expect_status(13, 0, `CPL_OK);
        expect_status(13, 1, `CPL_OK);
    endtask

    // Owner retire and the engine's set on one owner lane in the same cycle, on one die and on two,
    // and a retire while the flash-reset sweep writes another die
    int lane_merges = 0;
    int lane_holds = 0;
    int sweep_holds = 0;

    always @(posedge clk_core) begin
        if (dut.retire[0] && dut.lane_set[0]) lane_merges++;
        if (dut.retire[0] && dut.pending_valid && dut.pending_tag[4:3] == 2'd0 && !dut.lane_set[0]
            && !dut.sweep_active) lane_holds++;
        if (dut.sweep_active && dut.sweep_phase && dut.lane_conflict != 4'd0) sweep_holds++;
    end

    // Retire the presented completion in the settle cycle of the next completion set on die
    task automatic retire_at_set(input int die);
        bit seen = 1'b0;
        for (int n = 0; n < 20000 && !seen; n++) begin
            @(negedge clk_core);
            if (cpl_valid[0] && dut.commit && dut.act_complete && dut.job_die == die) seen = 1'b1;
        end
        if (!seen) fail($sformatf("no completion set on die %0d while a completion waited", die));
        @(negedge clk_core);
        cpl_ready[0] = 1'b1;
        @(negedge clk_core);
    endtask

    task automatic test_lane_meet();
        $display("tag: owner retire and engine set on one lane in one cycle, and a retire during the sweep");
        cpl_ready[0] = 1'b0;
        submit(0, `OP_PROGRAM, 13, 0, 1, 0, 1);
        submit(0, `OP_PROGRAM, 13, 1, 1, 1, 2);
        retire_at_set(13);
        wait_idle();
        expect_status(13, 0, `CPL_OK);
        expect_status(13, 1, `CPL_OK);
        if (lane_merges == 0) fail("retire and set never met on one die word");

        cpl_ready[0] = 1'b0;
        submit(0, `OP_PROGRAM, 12, 2, 1, 0, 1);
        while (!cpl_valid[0]) cycles(1);
        submit(0, `OP_PROGRAM, 11, 3, 1, 0, 2);
        retire_at_set(11);
        wait_idle();
        expect_status(12, 2, `CPL_OK);
        expect_status(11, 3, `CPL_OK);
        if (lane_holds == 0) fail("a retire on another die never held the set");

        cpl_ready[0] = 1'b0;
        array_delay = 300;
        submit(0, `OP_PROGRAM, 12, 4, 2, 0, 1);
        while (!cpl_valid[0]) cycles(1);
        submit(0, `OP_PROGRAM, 3, 5, 2, 0, 2);
        cycles(40);
        rst_flash = 1'b1;
        while (!(dut.sweep_active && dut.sweep_phase && dut.table_die == 4'd2)) @(negedge clk_core);
        cpl_ready[0] = 1'b1;
        cycles(6);
        rst_flash = 1'b0;
        wait_idle();
        array_delay = 60;
        expect_status(12, 4, `CPL_OK);
        if (ops[3][5].status != `CPL_OK && ops[3][5].status != `CPL_ABORTED)
            fail($sformatf("die 3 program ended with status %0d after the flash reset", ops[3][5].status));
        if (sweep_holds == 0) fail("a retire during the sweep never held it");
        $display("tag: lane_meet: %0d merged, %0d held sets, %0d sweep holds", lane_merges, lane_holds, sweep_holds);
    endtask

    task automatic test_reject();
        logic [31:0] value;
        bit acked;
        $display("tag: a busy tag, another owner's tag and a FLUSH are rejected");
        array_delay = 400;
        submit(0, `OP_PROGRAM, 14, 0, 1, 0, 1);
        submit(0, `OP_PROGRAM, 14, 0, 1, 1, 2);
        submit(0, `OP_READ, 14, 9, 1, 0, 0, 0, 1, 1'b1);
        submit(0, `OP_FLUSH, 14, 3, 1, 0, 0, 0, 1, 1'b1);
        wait_idle();
        array_delay = 60;
        cycles(20);
        if (rejections[0] != 3) fail($sformatf("%0d rejections for 3", rejections[0]));
        reg_read(16'h0300, value, acked);
        if (!acked || value != 32'd3) fail($sformatf("rejected counter reads %0d", value));
    endtask

    task automatic test_registers();
        logic [31:0] value;
        bit acked;
        $display("tag: registers answer only in their block");
        reg_read(16'h0400, value, acked);
        if (acked) fail("engine answered 0400h");
        reg_read(16'h0200, value, acked);
        if (acked) fail("engine answered 0200h");
        reg_read(16'h0310, value, acked);
        if (!acked) fail("engine did not answer 0310h");
        reg_read(16'h0340, value, acked);
        if (!acked || value[0]) fail($sformatf("die 0 state %08h", value));
    endtask

    // Flash reset alone in mid-traffic, then work in the first cycle after it
    task automatic test_flash_reset();
        int aborted_before = aborted_seen;
        $display("tag: flash reset alone in mid-traffic");
        array_delay = 300;
        for (int d = 0; d < 8; d++) submit(0, `OP_PROGRAM, d, 2, 5, 0, d % 7);
        submit(1, `OP_READ, 0, 10, 1, 0, 0, 0, 4);
        submit(2, `OP_ERASE, 1, 18, 6, 0);
        cycles(150);
        $display("tag: resetting the flash with dies %b in their chains", dut.die_chain);
        rst_flash = 1'b1;
        cycles(6);
        rst_flash = 1'b0;
        wait_idle();
        array_delay = 60;
        expect_status(0, 10, `CPL_ABORTED);
        expect_status(1, 18, `CPL_ABORTED);
        // A program either ends ABORTED or was already in its die and ends OK with its data
        for (int d = 0; d < 8; d++) begin
            if (ops[d][2].status == `CPL_OK && content[d][5][0] != unit_stamp(d, 5, 0, ops[d][2].order))
                fail($sformatf("die %0d: program reported OK after the flash reset but its data is lost", d));
            else if (ops[d][2].status != `CPL_OK && ops[d][2].status != `CPL_ABORTED)
                fail($sformatf("die %0d: program ended with status %0d", d, ops[d][2].status));
        end
        $display("tag: flash_reset: %0d ops aborted", aborted_seen - aborted_before);
        // Submissions wait while the engine sees the reset and go on afterwards
        erase_all_used();
        submit(0, `OP_PROGRAM, 4, 3, 7, 0, 1);
        submit(1, `OP_READ, 4, 11, 7, 0, 0, 0, 2);
        wait_idle();
        expect_status(4, 3, `CPL_OK);
        expect_status(4, 11, `CPL_OK);
    endtask

    // Flash reset after a program's OP_DONE, while its result waits in the cache chain
    task automatic test_flash_reset_chain();
        $display("tag: a flash reset keeps a program whose data is already in the die");
        array_delay = 300;
        submit(0, `OP_PROGRAM, 3, 0, 1, 0, 1);
        while (ops[3][0].busy && !dut.die_chain[3]) cycles(1);
        $display("tag: program on die 3 is in its chain at %0t, resetting the flash", $time);
        cycles(10);
        rst_flash = 1'b1;
        cycles(6);
        rst_flash = 1'b0;
        wait_idle();
        array_delay = 60;
        expect_status(3, 0, `CPL_OK);
        submit(1, `OP_READ, 3, 8, 1, 0, 0, 0, 4);
        wait_idle();
        expect_status(3, 8, `CPL_OK);
    endtask

    // Flash reset while a codeword passes to its owner, with the owner stalling
    task automatic test_flash_reset_codeword();
        int cut_before = codewords_cut;
        int marked_before = codewords_marked;
        $display("tag: flash reset while codewords pass to playback and index");
        for (int round = 0; round < 4; round++) begin
            automatic int owner = 1 + round % 2;
            automatic int die = 2 + round;
            automatic int tag = 8 * owner + round;
            submit(owner, `OP_READ, die, tag, 1, 0, 0, 0, 8);
            while (!(in_codeword[owner] && word_index[owner] >= 20 + 25 * round)) cycles(1);
            $display("tag: resetting the flash at word %0d of a codeword for owner %0d", word_index[owner], owner);
            rst_flash = 1'b1;
            // Stall the owner in odd rounds while the codeword ends
            fork
                begin
                    cycles(6);
                    rst_flash = 1'b0;
                end
                if (round % 2 == 1)
                    for (int i = 0; i < 200; i++) begin
                        rd_ready[owner] = $urandom % 3 != 0;
                        cycles(1);
                    end
            join
            rd_ready[owner] = 1'b1;
            wait_idle(20000);
            expect_status(die, tag, `CPL_ABORTED);
            if (in_codeword[owner])
                fail($sformatf("owner %0d left in a codeword after %0d words", owner, word_index[owner]));
        end
        if (codewords_cut - cut_before != 4)
            fail($sformatf("%0d of 4 codewords cut by the flash reset ended with rd_last", codewords_cut - cut_before));
        if (codewords_marked - marked_before != 4)
            fail($sformatf("%0d of 4 codewords cut by the flash reset ended with rd_header and rd_last",
                           codewords_marked - marked_before));

        // Check that reads after the reset deliver whole codewords with their data
        submit(0, `OP_PROGRAM, 6, 0, 3, 0, 1);
        wait_idle(20000);
        submit(1, `OP_READ, 6, 9, 3, 0, 0, 0, 4);
        submit(2, `OP_READ, 6, 17, 3, 0, 0, 4, 4);
        wait_idle(20000);
        expect_status(6, 9, `CPL_OK);
        expect_status(6, 17, `CPL_OK);
        for (int o = 0; o < 4; o++)
            if (in_codeword[o]) fail($sformatf("owner %0d left in a codeword at the end", o));
        $display("tag: flash_reset_codeword: %0d cut codewords ended with rd_last, %0d marked", codewords_cut - cut_before,
                 codewords_marked - marked_before);
    endtask

    // A submission taken in each cycle around a flash reset ends, run or aborted
    // The synchronizer and its copy put the reset three core cycles after rst_flash, and a job takes seven.
    task automatic test_flash_reset_submit();
        int owners[3] = '{2, 0, 1};
        int kinds[3] = '{`OP_CHECK_MARKER, `OP_PROGRAM, `OP_READ};
        int outcomes[4];
        $display("tag: submissions taken in the cycles before a flash reset");
        array_delay = 100;
        for (int i = 0; i < 4; i++) outcomes[i] = 0;
        foreach (owners[k]) begin
            for (int offset = 0; offset < 12; offset++) begin
                automatic int die = (5 * offset + k) % 16;
                automatic int tag = 8 * owners[k] + offset % 8;
                if (kinds[k] == `OP_PROGRAM) begin
                    content[die][4][offset % 8] = 0;
                    last_program_stamp[die][4][offset % 8] = 0;
                end
                fork
                    submit(owners[k], kinds[k], die, tag, 4, offset % 8, offset % 7, 0, 2);
                    begin
                        repeat (offset) @(posedge clk_core);
                        #2 rst_flash = 1'b1;
                        cycles(6);
                        rst_flash = 1'b0;
                    end
                join
                wait_idle(20000);
                if (!ops[die][tag].completed)
                    fail($sformatf("op %0d of owner %0d on die %0d tag %0d, reset %0d cycles into its submission, has no completion",
                                   kinds[k], owners[k], die, tag, offset));
                else begin
                    outcomes[ops[die][tag].status]++;
                    $display("tag: op %0d of owner %0d, reset %0d cycles in: status %0d", kinds[k], owners[k], offset,
                             ops[die][tag].status);
                end
            end
        end
        array_delay = 60;
        $display("tag: flash_reset_submit: %0d ok, %0d aborted", outcomes[`CPL_OK], outcomes[`CPL_ABORTED]);
        if (outcomes[`CPL_ABORTED] == 0) fail("no submission met the reset");
    endtask

    // An index program is flushed at its OP_DONE instead of at the idle flush
    task automatic test_index_flush();
        int waited = 0;
        $display("tag: an index program completes without waiting for the idle flush");
        submit(2, `OP_PROGRAM, 4, 16, 2, 0, 1);
        while (!dut.die_chain[4]) cycles(1);
        while (ops[4][16].busy && waited < 200) begin
            cycles(1);
            waited++;
        end
        $display("tag: index program completed %0d cycles after its OP_DONE", waited);
        if (ops[4][16].busy) fail("index program still waits for its result 200 cycles after its OP_DONE");
        expect_status(4, 16, `CPL_OK);
        // A striper program keeps its chain for the next unit
        submit(0, `OP_PROGRAM, 4, 0, 2, 1, 1);
        while (!dut.die_chain[4]) cycles(1);
        cycles(200);
        if (!ops[4][0].busy) fail("striper program was flushed at once");
        wait_idle();
        expect_status(4, 0, `CPL_OK);
    endtask

    // At most READ_LIMIT dies read at once
    task automatic test_read_limit();
        logic [31:0] value;
        bit acked;
        $display("tag: reads on six dies, at most READ_LIMIT of them reading at once");
        reg_read(16'h0314, value, acked);
        if (!acked || value != 32'd4) fail($sformatf("READ_LIMIT reads %0d after reset, expected 4", value));
        for (int d = 0; d < 6; d++) submit(0, `OP_PROGRAM, d, 0, 1, 0, 1);
        wait_idle();
        codeword_delay = 40;
        reading_most = 0;
        for (int d = 0; d < 6; d++) submit(1, `OP_READ, d, 8, 1, 0, 0, 0, 8);
        wait_idle();
        $display("tag: at most %0d dies were reading with READ_LIMIT 4", reading_most);
        if (reading_most != 4) fail($sformatf("%0d dies were reading at once with READ_LIMIT 4", reading_most));
        reg_store(16'h0314, 32'd3);
        reading_most = 0;
        for (int d = 0; d < 6; d++) submit(1, `OP_READ, d, 9, 1, 0, 0, 0, 8);
        wait_idle();
        codeword_delay = 12;
        $display("tag: at most %0d dies were reading with READ_LIMIT 3", reading_most);
        if (reading_most != 3) fail($sformatf("%0d dies were reading at once with READ_LIMIT 3", reading_most));
        for (int d = 0; d < 6; d++) begin
            expect_status(d, 8, `CPL_OK);
            expect_status(d, 9, `CPL_OK);
        end
    endtask

    // Every die is trained after the engine's RESET, and failures are counted
    task automatic test_train();
        logic [31:0] value;
        bit acked;
        int trains_before;
        $display("tag: TRAIN after every RESET, failures counted in TRAIN_FAILED");
        reg_read(16'h0318, value, acked);
        if (!acked || value != 32'd0) fail($sformatf("TRAIN_FAILED reads %0d after a clean start", value));
        for (int n = 0; n < 4000 && trains_seen < 16; n++) cycles(1);
        if (trains_seen != 16) fail($sformatf("%0d dies trained after the core reset", trains_seen));
        train_fails[5] = 1'b1;
        train_fails[9] = 1'b1;
        trains_before = trains_seen;
        rst_flash = 1'b1;
        cycles(6);
        rst_flash = 1'b0;
        cycles(2000);
        submit(0, `OP_PROGRAM, 5, 0, 1, 0, 1);
        wait_idle();
        expect_status(5, 0, `CPL_OK);
        $display("tag: %0d dies trained after the flash reset", trains_seen - trains_before);
        if (trains_seen - trains_before != 16)
            fail($sformatf("%0d dies trained after the flash reset", trains_seen - trains_before));
        reg_read(16'h0318, value, acked);
        if (!acked || value != 32'd2) fail($sformatf("TRAIN_FAILED reads %0d, expected 2", value));
        train_fails[5] = 1'b0;
        train_fails[9] = 1'b0;
    endtask

    // Core reset alone in mid-traffic, with a submission held through it
    task automatic test_core_reset();
        logic [63:0] old;
        $display("tag: core reset alone in mid-traffic");
        array_delay = 300;
        for (int d = 0; d < 6; d++) submit(0, `OP_PROGRAM, d, 4, 6, 0, d % 7);
        submit(1, `OP_READ, 8, 12, 1, 0, 0, 0, 6);
        cycles(120);
        // A late event of the old program, with the tag and epoch the RESET will use
        old = 64'd0;
        old[`DESC_TAG] = 0;
        old[`DESC_EPOCH] = 1;
        rst_core = 1'b1;
        sub_data[63:0] = sub_word(`OP_PROGRAM, 2, 5, 6, 1, 1, 0, 64);
        sub_valid[0] = 1'b1;
        cycles(8);
        for (int d = 0; d < 16; d++) for (int t = 0; t < 32; t++) ops[d][t] = '{default: 0};
        erase_all_used();
        hold_events = 1'b1;
        @(posedge clk_flash);
        fake_event = event_word(`EVT_DATA_DONE, 2, old, 8'h00, 0);
        event_queue[2].push_back(fake_event);
        #3 rst_core = 1'b0;
        if (sub_ready[0]) fail("owner port ready during core reset");
        // Held submission is taken in the first cycle the engine is out of reset
        do begin @(negedge clk_core); #1; end while (!sub_ready[0]);
        @(posedge clk_core);
        #1 sub_valid[0] = 1'b0;
        ops[2][5] = '{default: 0};
        ops[2][5].busy = 1'b1;
        ops[2][5].owner = 0;
        ops[2][5].op = `OP_PROGRAM;
        ops[2][5].pair = 6;
        ops[2][5].page = 1;
        ops[2][5].order = order_count++;
        last_program_stamp[2][6][1] = unit_stamp(2, 6, 1, ops[2][5].order);
        cycles(30);
        hold_events = 1'b0;
        wait_idle();
        array_delay = 60;
        expect_status(2, 5, `CPL_OK);
        if (fake_taken != 1) fail($sformatf("late event taken %0d times", fake_taken));
        submit(1, `OP_READ, 2, 13, 6, 1, 0, 0, 2);
        wait_idle();
        expect_status(2, 13, `CPL_OK);
    endtask

    // Check that every lane word of every die is zero in both read copies
    task automatic expect_lanes_clear(input string when);
        for (int d = 0; d < 16; d++) begin
            if (dut.lane[0].busy_ram.copy[0].memory[d] != 0 || dut.lane[0].done_ram.copy[0].memory[d] != 0
                || dut.lane[0].abort_ram.copy[0].memory[d] != 0 || dut.lane[0].done_ram.copy[1].memory[d] != 0
                || dut.lane[1].busy_ram.copy[0].memory[d] != 0 || dut.lane[1].done_ram.copy[0].memory[d] != 0
                || dut.lane[1].abort_ram.copy[0].memory[d] != 0 || dut.lane[1].done_ram.copy[1].memory[d] != 0
                || dut.lane[2].busy_ram.copy[0].memory[d] != 0 || dut.lane[2].done_ram.copy[0].memory[d] != 0
                || dut.lane[2].abort_ram.copy[0].memory[d] != 0 || dut.lane[2].done_ram.copy[1].memory[d] != 0
                || dut.lane[3].busy_ram.copy[0].memory[d] != 0 || dut.lane[3].done_ram.copy[0].memory[d] != 0
                || dut.lane[3].abort_ram.copy[0].memory[d] != 0 || dut.lane[3].done_ram.copy[1].memory[d] != 0
                || dut.read_table_ram.copy[0].memory[d] != 0)
                fail($sformatf("die %0d has lane or read table bits %s", d, when));
        end
    endtask

    // A completion taken in the first cycle of a core reset, with a second one waiting behind it
    task automatic test_first_cycle_retire();
        int delivered;
        $display("tag: completion taken in the first cycle of a core reset");

        // Hold owner 0's completions until both programs of die 3 are done
        cpl_ready[0] = 1'b0;
        submit(0, `OP_PROGRAM, 3, 0, 1, 0, 1);
        submit(0, `OP_PROGRAM, 3, 1, 1, 1, 2);
        do cycles(1); while (!cpl_valid[0]);
        cycles(3000);
        if (dut.lane[0].done_ram.copy[0].memory[3] != 8'h03)
            fail($sformatf("die 3 done bits %02h before the reset, expected 03",
                           dut.lane[0].done_ram.copy[0].memory[3]));

        // Raise the reset and the owner's ready together, so the engine hands over tag 0 at the reset's first edge
        @(negedge clk_core);
        rst_core = 1'b1;
        cpl_ready[0] = 1'b1;
        #1;
        if (!(cpl_valid[0] && cpl_ready[0] && dut.retire[0]))
            fail("no completion handed over in the first reset cycle");
        cycles(8);
        for (int d = 0; d < 16; d++) for (int t = 0; t < 32; t++) ops[d][t] = '{default: 0};
        erase_all_used();
        delivered = completions[0];
        #3 rst_core = 1'b0;

        // Expect no completion after the reset and clear lanes once the sweep has run
        cycles(200);
        if (cpl_valid != 4'd0) fail("completion offered after the reset");
        if (completions[0] != delivered) fail("completion delivered after the reset");
        expect_lanes_clear("after the reset's sweep");

        // Take both tags again on the same die
        submit(0, `OP_PROGRAM, 3, 0, 1, 0, 1);
        submit(0, `OP_PROGRAM, 3, 1, 1, 1, 2);
        wait_idle();
        expect_status(3, 0, `CPL_OK);
        expect_status(3, 1, `CPL_OK);
        if (completions[0] != delivered + 2)
            fail($sformatf("%0d completions after the reset, expected 2", completions[0] - delivered));
    endtask

    task automatic test_quiesce();
        $display("tag: power-fail quiesce flushes dies and takes only index programs");
        array_delay = 200;
        submit(0, `OP_PROGRAM, 15, 0, 1, 0, 1);
        cycles(100);
        pf_quiesce = 1'b1;
        submit(0, `OP_PROGRAM, 15, 1, 1, 1, 2, 0, 4, 1'b1);
        submit(2, `OP_ERASE, 15, 17, 2, 0, 0, 0, 4, 1'b1);
        submit(2, `OP_PROGRAM, 15, 16, 3, 0, 3);
        wait_idle();
        pf_quiesce = 1'b0;
        array_delay = 60;
        expect_status(15, 0, `CPL_OK);
        expect_status(15, 16, `CPL_OK);
    endtask

    // Random traffic from four owners with the order checks on
    task automatic test_random();
        int seed = 7;
        $display("tag: random traffic from four owners");
        for (int round = 0; round < 6; round++) begin
            fork
                begin
                    for (int i = 0; i < 16; i++) begin
                        automatic int d = $urandom(seed + i) % 16;
                        if (!ops[d][i % 8].busy && last_program_stamp[d][round][i % 8] == 0)
                            submit(0, `OP_PROGRAM, d, i % 8, round, i % 8, i % 7);
                        cycles($urandom % 20);
                    end
                end
                begin
                    for (int i = 0; i < 12; i++) begin
                        automatic int d = $urandom % 16;
                        automatic int p = $urandom % 8;
                        automatic int t = 8 + i % 8;
                        if (!ops[d][t].busy && last_program_stamp[d][round][p] != 0)
                            submit(1, `OP_READ, d, t, round, p, 0, $urandom % 8, 1 + $urandom % 8);
                        cycles($urandom % 30);
                    end
                end
                begin
                    for (int i = 0; i < 6; i++) begin
                        automatic int d = $urandom % 16;
                        if (!ops[d][24 + i].busy)
                            submit(3, `OP_CHECK_MARKER, d, 24 + i, 0, 0);
                        cycles($urandom % 50);
                    end
                end
            join
        end
        wait_idle();
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
        for (int o = 0; o < 4; o++) begin completions[o] = 0; rejections[o] = 0; end
        erase_all_used();
        reset_all();
        cycles(150);
        case (test_name)
            "basic":                 test_basic();
            "failc":                 test_failc();
            "flush_fail":            test_flush_fail();
            "read_in_flight":        test_read_in_flight();
            "read_after_later_program": test_read_after_later_program();
            "two_owners_one_die":    test_two_owners_one_die();
            "preempt":               test_preempt();
            "erase_after_reads":     test_erase_after_reads();
            "stale_event":           test_stale_event();
            "event_race":            test_event_race();
            "bitmap_word":           test_bitmap_word();
            "lane_meet":             test_lane_meet();
            "reject":                test_reject();
            "registers":             test_registers();
            "flash_reset":           test_flash_reset();
            "flash_reset_chain":     test_flash_reset_chain();
            "flash_reset_codeword":  test_flash_reset_codeword();
            "flash_reset_submit":    test_flash_reset_submit();
            "index_flush":           test_index_flush();
            "read_limit":            test_read_limit();
            "train":                 test_train();
            "core_reset":            test_core_reset();
            "first_cycle_retire":    test_first_cycle_retire();
            "quiesce":               test_quiesce();
            "random":                test_random();
            default: fail({"unknown test ", test_name});
        endcase
        cycles(50);
        $display("tag: %s: %0d completions, %0d errors", test_name,
                 completions[0] + completions[1] + completions[2] + completions[3], errors);
        if (errors == 0) $display("PASS %s", test_name);
        else $display("FAILED %s", test_name);
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        fail("watchdog");
        $display("FAILED %s", test_name);
        $finish;
    end

endmodule
