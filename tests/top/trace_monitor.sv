// Unit, buffer, die and bus trace

`timescale 1ns / 1ps

`include "robin_defs.vh"

module trace_monitor;

    // Die steps and bus scripts of the ONFI channel
    localparam int ST_IDLE = 0, ST_P_OPEN = 1, ST_P_CW = 2, ST_P_TAIL = 3, ST_P_CLOSE = 4, ST_WAIT = 5,
                   ST_R_PAGE = 6, ST_R_MARK = 7, ST_R_CW = 8, ST_R_DRAIN = 9, ST_E_0 = 10, ST_E_1 = 11,
                   ST_RESET = 12, ST_T_START = 13, ST_T_SIG = 14, ST_T_PICK = 15, ST_C_BYTE = 16, ST_FINAL = 17;
    localparam int SC_CW = 2, SC_TAIL = 3, SC_POLL = 6, SC_RDCW = 8;
    localparam int EX_IDLE = 0;
    localparam int ALIGNER_LOCKED = 10;

    // Die classes, the wait classes followed by one entry per kind of bus holder
    localparam int C_IDLE = 0, C_EVENT = 1, C_P_CMD = 2, C_P_DATA = 3, C_P_FILL = 4, C_P_DBSY = 5,
                   C_P_RDY = 6, C_R_CMD = 7, C_R_DATA = 8, C_R_TR = 9, C_R_BUF = 10, C_R_DRAIN = 11,
                   C_FLUSH = 12, C_ERASE = 13, C_RESET = 14, C_TRAIN = 15, C_P_TAIL = 16, C_P_WAIT = 20,
                   C_R_WAIT = 24;

    int    file = 0;
    string path;

    initial begin
        if ($value$plusargs("trace=%s", path)) begin
            file = $fopen(path, "w");
            if (file == 0) $display("trace_monitor: cannot write %s", path);
            else $display("trace_monitor: writing %s", path);
        end
    end

    // Flush now and then, so a trace can be read while the run goes on
    initial forever begin
        #(100000.0);
        if (file != 0) $fflush(file);
    end

    final if (file != 0) $fclose(file);

    task automatic emit(string text);
        $fwrite(file, "%0.1f %s\n", $realtime, text);
    endtask

    function automatic string op_name(int op);
        case (op)
            1: return "program";
            2: return "flush";
            3: return "read";
            4: return "erase";
            5: return "reset";
            6: return "train";
            7: return "check";
            default: return $sformatf("op%0d", op);
        endcase
    endfunction

    function automatic string kind_name(int kind);
        case (kind)
            1: return "data_done";
            2: return "op_done";
            3: return "preempted";
            4: return "aborted";
            default: return $sformatf("kind%0d", kind);
        endcase
    endfunction

    function automatic string class_name(int value);
        string holders [4] = '{"prog", "read", "poll", "cmd"};
        case (value)
            C_IDLE: return "idle";
            C_EVENT: return "event";
            C_P_CMD: return "p_cmd";
            C_P_DATA: return "p_data";
            C_P_TAIL: return "p_tail";
            C_P_FILL: return "p_fill";
            C_P_DBSY: return "p_dbsy";
            C_P_RDY: return "p_rdy";
            C_R_CMD: return "r_cmd";
            C_R_DATA: return "r_data";
            C_R_TR: return "r_tr";
            C_R_BUF: return "r_buf";
            C_R_DRAIN: return "r_drain";
            C_FLUSH: return "flush";
            C_ERASE: return "erase";
            C_RESET: return "reset";
            C_TRAIN: return "train";
            default: return value >= C_R_WAIT ? {"r_wait_", holders[value - C_R_WAIT]}
                                              : {"p_wait_", holders[value - C_P_WAIT]};
        endcase
    endfunction

    function automatic int holder(int script);
        case (script)
            SC_CW, SC_TAIL: return 0;
            SC_RDCW: return 1;
            SC_POLL: return 2;
            default: return 3;
        endcase
    endfunction

    // Classify what a die is doing in this cycle
    // A segment boundary leaves the bus idle for a few cycles. The class is kept through them,
    // so that a run of codewords shows as one window instead of one line per codeword.
    function automatic int classify(int step, int op, int after, bit own, bit other, int script,
                                    bit want, int previous);
        bit reading = op == `OP_READ || op == `OP_CHECK_MARKER;
        case (step)
            ST_IDLE: return C_IDLE;
            ST_FINAL: return C_EVENT;
            ST_R_DRAIN: return C_R_DRAIN;
            ST_T_START, ST_T_SIG, ST_T_PICK: return C_TRAIN;
            ST_RESET: return C_RESET;
            ST_E_0, ST_E_1: return C_ERASE;
            ST_WAIT: begin
                if (after == ST_RESET) return C_RESET;
                case (op)
                    `OP_PROGRAM: return after == ST_P_OPEN ? C_P_DBSY : C_P_RDY;
                    `OP_READ, `OP_CHECK_MARKER: return C_R_TR;
                    `OP_FLUSH: return C_FLUSH;
                    `OP_ERASE: return C_ERASE;
                    default: return C_RESET;
                endcase
            end
            default: ;
        endcase
        if (own) begin
            if (reading) return script == SC_RDCW ? C_R_DATA : C_R_CMD;
            return script == SC_CW ? C_P_DATA : script == SC_TAIL ? C_P_TAIL : C_P_CMD;
        end
        if (want) return other ? (reading ? C_R_WAIT : C_P_WAIT) + holder(script) : previous;
        if (step == ST_P_CW) return C_P_FILL;
        if (step == ST_R_CW) return C_R_BUF;
        return previous;
    endfunction

    // Buffers held by each slot, as slot:count pairs
    function automatic string held_list();
        string text = "";
        for (int s = 0; s < 16; s++) begin
            int held = (tb_top.dut.slot_pool.allocated_live[s] ? int'(tb_top.dut.slot_pool.allocated[s]) : 0) -
                       (tb_top.dut.slot_pool.returned_live[s] ? int'(tb_top.dut.slot_pool.returned[s]) : 0);
            if (held != 0)
                text = {text, text == "" ? "" : ",", $sformatf("%0d:%0d", s, held)};
        end
        return text == "" ? "none" : text;
    endfunction

    // Channels, dies and events
    int die_class [16];
    initial foreach (die_class[d]) die_class[d] = -1;

    genvar c;
    generate
        for (c = 0; c < 8; c++) begin : channel
            always @(posedge tb_top.dut.clk_flash) begin
                if (file != 0 && !tb_top.dut.rst_flash) begin
                    bit [63:0] desc;
                    bit [31:0] event_word;

                    // Descriptor taken by the channel
                    if (tb_top.dut.onfi[c].channel_unit.accept_desc) begin
                        desc = tb_top.dut.onfi[c].channel_unit.desc_data;
                        emit($sformatf("take die=%0d op=%s tag=%0d epoch=%0d", 8 * desc[`DESC_CE] + c,
                                       op_name(desc[`DESC_OP]), desc[`DESC_TAG], desc[`DESC_EPOCH]));
                    end

                    // Event sent to the engine
                    if (tb_top.dut.onfi[c].channel_unit.evt_valid && tb_top.dut.onfi[c].channel_unit.evt_ready) begin
                        event_word = tb_top.dut.onfi[c].channel_unit.evt_data;
                        emit($sformatf("evt die=%0d kind=%s tag=%0d status=%02x next=%0d", 8 * event_word[`EVT_CE] + c,
                                       kind_name(event_word[`EVT_KIND]), event_word[`EVT_TAG],
                                       event_word[`EVT_STATUS], event_word[`EVT_NEXT_CW]));
                    end

                    // Class of each die at every change
                    for (int e = 0; e < 2; e++) begin
                        int value;
                        bit busy, mine;
                        busy = tb_top.dut.onfi[c].channel_unit.executor != EX_IDLE;
                        mine = tb_top.dut.onfi[c].channel_unit.segment_die == e[0];
                        value = classify(tb_top.dut.onfi[c].channel_unit.step[e], tb_top.dut.onfi[c].channel_unit.op[e],
                                         tb_top.dut.onfi[c].channel_unit.after[e], busy && mine, busy && !mine,
                                         tb_top.dut.onfi[c].channel_unit.segment_script,
                                         tb_top.dut.onfi[c].channel_unit.want[e], die_class[8 * e + c]);
                        if (value != die_class[8 * e + c]) begin
                            die_class[8 * e + c] = value;
                            emit($sformatf("state die=%0d class=%s", 8 * e + c, class_name(value)));
                        end
                    end
                end
            end
        end
    endgenerate

    // Striper, engine and owners
    bit        recording = 0;
    bit        record_enable = 0;
    int        free_logged = -1;
    int        buffers_logged = -1;
    int        buffers_lowest = 1 << 30;
    real       buffer_wait_start = -1;
    bit [15:0] preempt_logged = '0;
    bit [15:0] late_logged = '0;
    bit [15:0] expired_logged = '0;
    bit [15:0] flush_ok_logged = '0;
    bit [15:0] flush_first_logged = '0;
    bit [15:0] read_ok_logged = '0;
    bit [15:0] first_ok_logged = '0;

    int        hold_logged [16];
    bit [7:0]  slots_logged = '0;
    bit        owner_stall_logged = 0;
    int        link_logged = -1;
    initial foreach (hold_logged[d]) hold_logged[d] = -1;

    // Reasons in the order the engine's issue logic applies them
    localparam int H_NONE = 0, H_READING = 1, H_BUSY = 2, H_QUIESCE = 3, H_ORDER = 4, H_WAITING = 5,
                   H_LIMIT = 6, H_DUE = 7, H_CHAIN_WINDOW = 8, H_CHAIN = 9, H_WINDOW = 10, H_READY = 11,
                   H_FLUSH_DUE = 12;

    function automatic string hold_name(int value);
        string names [13] = '{"none", "reading", "busy", "quiesce", "order", "waiting", "limit", "due",
                              "chain_window", "chain", "window", "ready", "flush_due"};
        return names[value];
    endfunction

    function automatic int read_hold_reason(int die);
        if (!(tb_top.dut.tag_engine.other_pending[die] && tb_top.dut.tag_engine.other_head_read[die])) return H_NONE;
        if (tb_top.dut.tag_engine.die_reading[die]) return H_READING;
        if (tb_top.dut.tag_engine.die_busy[die]) return H_BUSY;
        if (tb_top.dut.tag_engine.pf_quiesce) return H_QUIESCE;
        if (tb_top.dut.tag_engine.read_waiting[die]) return H_WAITING;
        if (tb_top.dut.tag_engine.reads_full) return H_LIMIT;
        if (tb_top.dut.tag_engine.die_chain[die]) begin
            if (tb_top.dut.tag_engine.flush_first_now[die]) return H_FLUSH_DUE;
            if (tb_top.dut.tag_engine.program_due[die]) return H_DUE;
            if (!tb_top.dut.tag_engine.flush_wanted_now[die]) return H_CHAIN_WINDOW;
            return H_CHAIN;
        end
        if (!tb_top.dut.tag_engine.other_gate[die]) return H_ORDER;
        if (tb_top.dut.tag_engine.program_due[die] && !tb_top.dut.tag_engine.read_first_now[die]) return H_DUE;
        if (!tb_top.dut.tag_engine.read_allowed[die]) return H_WINDOW;
        return H_READY;
    endfunction

    // Link of the playback: sending, waiting for credit, or idle with no frame ready below or at the credit cap
    function automatic int link_state();
        if (tb_top.dut.playback.state == 3'd0) return 0;
        if (tb_top.dut.playback.send_state) return 1;
        if (tb_top.dut.playback.choice_found) return 2;
        if (tb_top.dut.playback.credit >= tb_top.dut.playback.CREDIT_CAP && !tb_top.dut.playback.credit[35]) return 4;
        return 3;
    endfunction

    function automatic string link_name(int value);
        string names [5] = '{"off", "send", "credit", "starved", "starved_cap"};
        return names[value];
    endfunction

    always @(posedge tb_top.dut.clk_core) begin
        if (file != 0 && !tb_top.dut.rst_core) begin
            bit [63:0] word;
            bit [31:0] completion;

            // Recording requests, opens and closes
            if (tb_top.dut.recording != recording || tb_top.dut.record_enable != record_enable) begin
                recording = tb_top.dut.recording;
                record_enable = tb_top.dut.record_enable;
                emit($sformatf("record state=%0d enable=%0d", recording, record_enable));
            end

            // Unit slot claims, waits and allocation
            if (tb_top.dut.striper.claiming) begin
                if (tb_top.dut.striper.claim)
                    emit($sformatf("claim slot=%0d", tb_top.dut.striper.free_pick));
                else if (!tb_top.dut.striper.free_any && !tb_top.dut.striper.waiting_for_slot)
                    emit("slot_wait");
            end
            if (tb_top.dut.striper.unit_state == 3'd1 && tb_top.dut.striper.alloc_ready)
                emit($sformatf("alloc unit=%0d die=%0d slot=%0d pair=%0d page=%0d full=%0d",
                               tb_top.dut.striper.alloc_unit, tb_top.dut.striper.alloc_die, tb_top.dut.striper.slot,
                               tb_top.dut.striper.alloc_block_pair, tb_top.dut.striper.alloc_page,
                               tb_top.dut.striper.alloc_media_full || tb_top.dut.striper.stop_request));
            if (tb_top.dut.striper.write && tb_top.dut.striper.codeword_done && !tb_top.dut.striper.submitted)
                emit($sformatf("first_cw unit=%0d slot=%0d", tb_top.dut.striper.unit, tb_top.dut.striper.slot));
            if (tb_top.dut.striper.unit_done)
                emit($sformatf("fill_end unit=%0d slot=%0d", tb_top.dut.striper.unit, tb_top.dut.striper.slot));

            // Striper held for a buffer at the start of a codeword
            if (tb_top.dut.striper.wr_en && !tb_top.dut.pool_wr_ready && tb_top.dut.striper.word_address[6:0] == 7'd0
                && !tb_top.dut.rst_core) begin
                if (buffer_wait_start < 0) begin
                    buffer_wait_start = $realtime;
                    emit($sformatf("buffer_wait unit=%0d slot=%0d codeword=%0d free=%0d", tb_top.dut.striper.unit,
                                   tb_top.dut.striper.slot, tb_top.dut.striper.word_address[12:7],
                                   tb_top.dut.slot_pool.free_buffers));
                end
            end else if (buffer_wait_start >= 0) begin
                emit($sformatf("buffer_wait_end time=%0.1f", $realtime - buffer_wait_start));
                buffer_wait_start = -1;
            end

            // Submissions of every owner
            for (int owner = 0; owner < 4; owner++)
                if (tb_top.dut.sub_valid[owner] && tb_top.dut.sub_ready[owner]) begin
                    word = tb_top.dut.sub_data[64 * owner +: 64];
                    emit($sformatf("submit owner=%0d op=%s die=%0d tag=%0d slot=%0d pair=%0d page=%0d first=%0d count=%0d unit=%0d",
                                   owner, op_name(word[`SUB_OP]), word[`SUB_DIE], word[`SUB_TAG], word[`SUB_SLOT],
                                   word[`SUB_BLOCK_PAIR], word[`SUB_PAGE], word[`SUB_CW_FIRST], word[`SUB_CW_COUNT],
                                   owner == 0 ? int'(tb_top.dut.striper.unit) : -1));
                end

            // Descriptors pushed by the engine, with whether each was issued ahead of a due unit
            if (tb_top.dut.tag_engine.commit && tb_top.dut.tag_engine.act_push) begin
                word = tb_top.dut.tag_engine.act_desc;
                emit($sformatf("desc die=%0d op=%s tag=%0d epoch=%0d slot=%0d first=%0d count=%0d ahead=%0d",
                               tb_top.dut.tag_engine.job_die, op_name(word[`DESC_OP]), word[`DESC_TAG],
                               word[`DESC_EPOCH], word[`DESC_SLOT], word[`DESC_CW_FIRST], word[`DESC_CW_COUNT],
                               tb_top.dut.tag_engine.act_late_set));
            end

            // Read window flags of each die at every change
            if (tb_top.dut.tag_engine.window_flush_ok != flush_ok_logged
                || tb_top.dut.tag_engine.window_flush_first_ok != flush_first_logged
                || tb_top.dut.tag_engine.window_read_ok != read_ok_logged
                || tb_top.dut.tag_engine.window_first_ok != first_ok_logged) begin
                for (int die = 0; die < 16; die++)
                    if (tb_top.dut.tag_engine.window_flush_ok[die] != flush_ok_logged[die]
                        || tb_top.dut.tag_engine.window_flush_first_ok[die] != flush_first_logged[die]
                        || tb_top.dut.tag_engine.window_read_ok[die] != read_ok_logged[die]
                        || tb_top.dut.tag_engine.window_first_ok[die] != first_ok_logged[die])
                        emit($sformatf("window die=%0d flush=%0d flush_first=%0d read=%0d first=%0d", die,
                                       tb_top.dut.tag_engine.window_flush_ok[die],
                                       tb_top.dut.tag_engine.window_flush_first_ok[die],
                                       tb_top.dut.tag_engine.window_read_ok[die],
                                       tb_top.dut.tag_engine.window_first_ok[die]));
                flush_ok_logged = tb_top.dut.tag_engine.window_flush_ok;
                flush_first_logged = tb_top.dut.tag_engine.window_flush_first_ok;
                read_ok_logged = tb_top.dut.tag_engine.window_read_ok;
                first_ok_logged = tb_top.dut.tag_engine.window_first_ok;
            end

            // Late units, with the time left to each deadline
            if (tb_top.dut.tag_engine.late != late_logged || tb_top.dut.tag_engine.late_expired != expired_logged) begin
                for (int die = 0; die < 16; die++) begin
                    if (tb_top.dut.tag_engine.late[die] != late_logged[die])
                        emit($sformatf("late die=%0d level=%0d left=%0d count=%0d", die, tb_top.dut.tag_engine.late[die],
                                       int'(tb_top.dut.tag_engine.read_window.deadline[die])
                                       - int'(tb_top.dut.tag_engine.read_window.now),
                                       tb_top.dut.tag_engine.late_count));
                    if (tb_top.dut.tag_engine.late_expired[die] && !expired_logged[die])
                        emit($sformatf("late_expired die=%0d", die));
                end
                late_logged = tb_top.dut.tag_engine.late;
                expired_logged = tb_top.dut.tag_engine.late_expired;
            end

            // Preempt levels
            if (tb_top.dut.tag_engine.preempt_level != preempt_logged) begin
                for (int die = 0; die < 16; die++)
                    if (tb_top.dut.tag_engine.preempt_level[die] != preempt_logged[die])
                        emit($sformatf("preempt die=%0d level=%0d", die, tb_top.dut.tag_engine.preempt_level[die]));
                preempt_logged = tb_top.dut.tag_engine.preempt_level;
            end

            // Slot frees by the engine, releases to the pool and their ends
            if (tb_top.dut.slot_free_valid)
                emit($sformatf("slot_free slot=%0d", tb_top.dut.slot_free_id));
            if (tb_top.dut.pool_release_valid)
                emit($sformatf("release slot=%0d", tb_top.dut.pool_release_slot));
            if (tb_top.dut.pool_release_done)
                emit($sformatf("release_done slot=%0d", tb_top.dut.pool_release_done_slot));
            for (int owner = 0; owner < 4; owner++)
                if (tb_top.dut.cpl_valid[owner] && tb_top.dut.cpl_ready[owner]) begin
                    completion = tb_top.dut.cpl_data[32 * owner +: 32];
                    emit($sformatf("cpl owner=%0d die=%0d tag=%0d status=%0d", owner, completion[`CPL_DIE],
                                   completion[`CPL_TAG], completion[`CPL_STATUS]));
                end

            // Journal slot lends
            if (tb_top.dut.striper.slot_grant)
                emit($sformatf("lend slot=%0d", tb_top.dut.striper.slot_grant_id));
            if (tb_top.dut.striper.slot_release)
                emit($sformatf("lend_return map=%04x", tb_top.dut.striper.slot_lent_map));

            // Free unit slots at every change
            if (int'(tb_top.dut.striper.free_count) != free_logged) begin
                free_logged = tb_top.dut.striper.free_count;
                emit($sformatf("free count=%0d map=%04x", free_logged, tb_top.dut.striper.slot_free_map));
            end

            // Free codeword buffers at every change, with each new minimum
            if (int'(tb_top.dut.slot_pool.free_buffers) != buffers_logged) begin
                buffers_logged = tb_top.dut.slot_pool.free_buffers;
                emit($sformatf("buffers count=%0d", buffers_logged));
                if (buffers_logged < buffers_lowest) begin
                    buffers_lowest = buffers_logged;
                    emit($sformatf("buffers_low count=%0d", buffers_lowest));
                    emit($sformatf("buffers_held slots=%s", held_list()));
                end
            end

            // Why the READ at the head of each die's other queue is not on the bus
            for (int die = 0; die < 16; die++) begin
                int why;
                why = read_hold_reason(die);
                if (why != hold_logged[die]) begin
                    hold_logged[die] = why;
                    emit($sformatf("hold die=%0d why=%s", die, hold_name(why)));
                end
            end

            // Playback slots, owner back-pressure on the read path, and the link starved of frames
            if (tb_top.dut.playback.slot_active != slots_logged) begin
                slots_logged = tb_top.dut.playback.slot_active;
                emit($sformatf("pb_slots count=%0d", $countones(slots_logged)));
            end
            if ((tb_top.dut.tag_engine.rd_valid[1] && !tb_top.dut.tag_engine.rd_ready[1]) != owner_stall_logged) begin
                owner_stall_logged = tb_top.dut.tag_engine.rd_valid[1] && !tb_top.dut.tag_engine.rd_ready[1];
                emit($sformatf("owner_stall level=%0d", owner_stall_logged));
            end
            if (link_state() != link_logged) begin
                link_logged = link_state();
                emit($sformatf("link mode=%s", link_name(link_logged)));
            end

            // Words taken with the gap flag while recording
            if (tb_top.dut.stream_valid && tb_top.dut.stream_ready && tb_top.dut.stream_gap && tb_top.dut.recording)
                emit("framer_gap");
        end
    end

    // Ingest FIFO level and lost words
    int lost_words = 0;
    int level_step = -1;
    int level_peak = 0;

    always @(posedge tb_top.dut.clk_word) begin
        if (file != 0 && !tb_top.dut.lvds_ingest.hold.word_stopped) begin
            int level;
            bit data_word, lost;

            // Assign after the declarations, because an initializer of a block variable runs only once
            level = tb_top.dut.lvds_ingest.hold.queued;
            data_word = tb_top.dut.lvds_ingest.aligner.state == ALIGNER_LOCKED
                        && tb_top.dut.lvds_ingest.aligner.line_valid
                        && tb_top.dut.lvds_ingest.aligner.word_count != 0
                        && tb_top.dut.lvds_ingest.aligner.data_block;
            lost = tb_top.dut.lvds_ingest.hold.word_write && !tb_top.dut.lvds_ingest.hold.take;

            // Log the level in steps of 64 words, and the peak of each rise once it falls back under 64
            if (level / 64 != level_step) begin
                level_step = level / 64;
                emit($sformatf("fifo level=%0d", level));
                if (level_step == 0 && level_peak != 0) begin
                    emit($sformatf("fifo_peak level=%0d", level_peak));
                    level_peak = 0;
                end
            end
            if (level >= 64 && level > level_peak)
                level_peak = level;

            if (lost) begin
                if (lost_words == 0) emit("lost_begin");
                lost_words++;
            end else if (data_word && lost_words != 0) begin
                emit($sformatf("lost_end words=%0d", lost_words));
                lost_words = 0;
            end
        end
    end

endmodule
