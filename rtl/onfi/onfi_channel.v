// ONFI channel

`default_nettype none

`include "robin_defs.vh"

module onfi_channel #(
    parameter CHANNEL = 0
) (
    input  wire        clk_flash,
    input  wire        rst_flash,

    input  wire        desc_valid,
    output wire        desc_ready,
    input  wire [63:0] desc_data,
    output reg         evt_valid,
    input  wire        evt_ready,
    output reg  [31:0] evt_data,
    input  wire [1:0]  preempt,
    input  wire        peer_reset,

    input  wire [111:0] slot_fill_flash,
    input  wire        ch_rd_turn,
    output wire        ch_rd_en,
    output wire [3:0]  ch_rd_slot,
    output wire [12:0] ch_rd_addr,
    input  wire [31:0] ch_rd_data,

    output wire        cw_valid,
    input  wire        cw_ready,
    output wire [7:0]  cw_data,
    output wire        cw_first,
    output wire        cw_last,
    output wire [23:0] cw_info,

    input  wire        write_protect,
    input  wire [15:0] cfg_poll_interval,
    input  wire [7:0]  cfg_wait_adl,
    input  wire [7:0]  cfg_wait_whr,
    input  wire [7:0]  cfg_wait_ccs,
    input  wire [7:0]  cfg_wait_wb,
    input  wire [7:0]  cfg_wait_rhw,
    input  wire [7:0]  cfg_train_min,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output wire [31:0] status,

    inout  wire [7:0]  nand_dq,
    output wire        nand_cle,
    output wire        nand_ale,
    output wire        nand_we_n,
    output wire        nand_re_n,
    output wire        nand_wp_n,
    output wire [1:0]  nand_ce_n,
    input  wire        nand_rb_n
);

    // Die steps
    localparam ST_IDLE    = 5'd0;
    localparam ST_P_OPEN  = 5'd1;
    localparam ST_P_CW    = 5'd2;
    localparam ST_P_TAIL  = 5'd3;
    localparam ST_P_CLOSE = 5'd4;
    localparam ST_WAIT    = 5'd5;
    localparam ST_R_PAGE  = 5'd6;
    localparam ST_R_MARK  = 5'd7;
    localparam ST_R_CW    = 5'd8;
    localparam ST_R_DRAIN = 5'd9;
    localparam ST_E_0     = 5'd10;
    localparam ST_E_1     = 5'd11;
    localparam ST_RESET   = 5'd12;
    localparam ST_T_START = 5'd13;
    localparam ST_T_SIG   = 5'd14;
    localparam ST_T_PICK  = 5'd15;
    localparam ST_C_BYTE  = 5'd16;
    localparam ST_FINAL   = 5'd17;

    // Bus scripts
    localparam SC_OPEN0  = 4'd0;
    localparam SC_OPEN1  = 4'd1;
    localparam SC_CW     = 4'd2;
    localparam SC_TAIL   = 4'd3;
    localparam SC_CLOSE0 = 4'd4;
    localparam SC_CLOSE1 = 4'd5;
    localparam SC_POLL   = 4'd6;
    localparam SC_PAGE   = 4'd7;
    localparam SC_RDCW   = 4'd8;
    localparam SC_RDBYTE = 4'd9;
    localparam SC_ERASE0 = 4'd10;
    localparam SC_ERASE1 = 4'd11;
    localparam SC_RESET  = 4'd12;
    localparam SC_TRAIN  = 4'd13;

    // Script items
    localparam IT_CMD    = 4'd0;
    localparam IT_ADDR   = 4'd1;
    localparam IT_WAIT   = 4'd2;
    localparam IT_PROG   = 4'd3;
    localparam IT_TAIL   = 4'd4;
    localparam IT_READ   = 4'd5;
    localparam IT_STATUS = 4'd6;
    localparam IT_SIG    = 4'd7;
    localparam IT_END    = 4'd8;

    // Address selectors
    localparam A_COL0 = 8'd0;
    localparam A_COL1 = 8'd1;
    localparam A_ROW0 = 8'd2;
    localparam A_ROW1 = 8'd3;
    localparam A_ROW2 = 8'd4;
    localparam A_SIG  = 8'd5;

    // Wait selectors
    localparam W_ADL = 8'd0;
    localparam W_WB  = 8'd1;
    localparam W_WHR = 8'd2;
    localparam W_CCS = 8'd3;

    // Bus op kinds
    localparam KIND_COMMAND = 3'd0;
    localparam KIND_ADDRESS = 3'd1;
    localparam KIND_WRITE   = 3'd2;
    localparam KIND_READ    = 3'd3;
    localparam KIND_STATUS  = 3'd4;
    localparam KIND_WAIT    = 3'd5;

    localparam EX_IDLE   = 2'd0;
    localparam EX_RUN    = 2'd1;
    localparam EX_DRAIN  = 2'd2;
    localparam EX_SETTLE = 2'd3;

    localparam [10:0] CODEWORD_LAST = 11'd550;
    localparam [10:0] DATA_LAST     = 11'd511;
    localparam [10:0] TAIL_LAST     = 11'd959;
    localparam [10:0] MARKER_OFFSET = 11'd405;
    localparam [4:0]  MARKER_CODEWORD = 5'd29;
    localparam [14:0] MARKER_COLUMN = 15'd16384;
    localparam [14:0] SWAP_COLUMN   = 15'd17632;
    localparam [7:0]  WP_REFUSED    = 8'h60;
    localparam [15:0] RECOVERY_WAIT = 16'd16;

    wire reset = rst_flash;

    function [11:0] script_item;
        input [3:0] script;
        input [3:0] item_index;
        begin
            script_item = {IT_END, 8'h00};
            case (script)
                SC_OPEN0, SC_OPEN1:
                    case (item_index)
                        4'd0: script_item = {IT_CMD, script == SC_OPEN0 ? 8'h80 : 8'h81};
                        4'd1: script_item = {IT_ADDR, A_COL0};
                        4'd2: script_item = {IT_ADDR, A_COL1};
                        4'd3: script_item = {IT_ADDR, A_ROW0};
                        4'd4: script_item = {IT_ADDR, A_ROW1};
                        4'd5: script_item = {IT_ADDR, A_ROW2};
                        4'd6: script_item = {IT_WAIT, W_ADL};
                        default: ;
                    endcase
                SC_CW:
                    if (item_index == 4'd0) script_item = {IT_PROG, 8'h00};
                SC_TAIL:
                    if (item_index == 4'd0) script_item = {IT_TAIL, 8'h00};
                SC_CLOSE0, SC_CLOSE1:
                    case (item_index)
                        4'd0: script_item = {IT_CMD, script == SC_CLOSE0 ? 8'h11 : 8'h15};
                        4'd1: script_item = {IT_WAIT, W_WB};
                        default: ;
                    endcase
                SC_POLL:
                    case (item_index)
                        4'd0: script_item = {IT_CMD, 8'h78};
                        4'd1: script_item = {IT_ADDR, A_ROW0};
                        4'd2: script_item = {IT_ADDR, A_ROW1};
                        4'd3: script_item = {IT_ADDR, A_ROW2};
                        4'd4: script_item = {IT_WAIT, W_WHR};
                        4'd5: script_item = {IT_STATUS, 8'h00};
                        default: ;
                    endcase
                SC_PAGE:
                    case (item_index)
                        4'd0: script_item = {IT_CMD, 8'h00};
                        4'd1: script_item = {IT_ADDR, A_COL0};
                        4'd2: script_item = {IT_ADDR, A_COL1};
                        4'd3: script_item = {IT_ADDR, A_ROW0};
                        4'd4: script_item = {IT_ADDR, A_ROW1};
                        4'd5: script_item = {IT_ADDR, A_ROW2};
                        4'd6: script_item = {IT_CMD, 8'h30};
                        4'd7: script_item = {IT_WAIT, W_WB};
                        default: ;
                    endcase
                SC_RDCW, SC_RDBYTE:
                    case (item_index)
                        4'd0: script_item = {IT_CMD, 8'h05};
                        4'd1: script_item = {IT_ADDR, A_COL0};
                        4'd2: script_item = {IT_ADDR, A_COL1};
                        4'd3: script_item = {IT_CMD, 8'hE0};
                        4'd4: script_item = {IT_WAIT, W_CCS};
                        4'd5: script_item = script == SC_RDCW ? {IT_READ, 8'h00} : {IT_STATUS, 8'h00};
                        default: ;
                    endcase
                SC_ERASE0, SC_ERASE1:
                    case (item_index)
                        4'd0: script_item = {IT_CMD, 8'h60};
                        4'd1: script_item = {IT_ADDR, A_ROW0};
                        4'd2: script_item = {IT_ADDR, A_ROW1};
                        4'd3: script_item = {IT_ADDR, A_ROW2};
                        4'd4: script_item = {IT_CMD, script == SC_ERASE0 ? 8'hD1 : 8'hD0};
                        4'd5: script_item = {IT_WAIT, W_WB};
                        default: ;
                    endcase
                SC_RESET:
                    case (item_index)
                        4'd0: script_item = {IT_CMD, 8'hFF};
                        4'd1: script_item = {IT_WAIT, W_WB};
                        default: ;
                    endcase
                SC_TRAIN:
                    case (item_index)
                        4'd0: script_item = {IT_CMD, 8'h90};
                        4'd1: script_item = {IT_ADDR, A_SIG};
                        4'd2: script_item = {IT_WAIT, W_WHR};
                        4'd3: script_item = {IT_SIG, 8'h00};
                        default: ;
                    endcase
                default: ;
            endcase
        end
    endfunction

    // Codeword column without a multiplier
    function [14:0] codeword_column;
        input [4:0] index;
        codeword_column = {1'b0, index, 9'd0} + {5'd0, index, 5'd0} + {8'd0, index, 2'd0} +
                          {9'd0, index, 1'd0} + {10'd0, index};
    endfunction

    function [7:0] signature_byte;
        input [1:0] index;
        case (index)
            2'd0:    signature_byte = 8'h4F;
            2'd1:    signature_byte = 8'h4E;
            2'd2:    signature_byte = 8'h46;
            default: signature_byte = 8'h49;
        endcase
    endfunction

    // Synchronize ready/busy
    reg rb_meta, rb_sync;

    wire rb_pad;

    always @(posedge clk_flash) begin
        rb_meta <= rb_pad;
        rb_sync <= rb_meta;
    end

    // Die contexts
    reg [4:0]  step      [0:1];
    reg [4:0]  after     [0:1];
    reg [3:0]  op        [0:1];
    reg [4:0]  tag       [0:1];
    // Keep the epochs and slots in flip-flops, since a LUT RAM costs more for two entries
    (* ram_style = "logic" *)
    reg [3:0]  epoch     [0:1];
    reg [1:0]  owner     [0:1];
    reg [10:0] block_pair[0:1];
    reg [8:0]  page      [0:1];
    (* ram_style = "logic" *)
    reg [3:0]  slot      [0:1];
    reg [15:0] slot_select [0:1];
    wire [5:0] desc_first = desc_data[`DESC_CW_FIRST];
    reg [5:0]  codeword  [0:1];
    reg [6:0]  left      [0:1];
    reg        plane     [0:1];
    reg        need_ardy [0:1];
    reg        rb_polled [0:1];
    reg [15:0] poll_timer[0:1];
    reg [7:0]  die_status[0:1];
    reg [7:0]  marker    [0:1];
    reg        bad       [0:1];
    reg        silent    [0:1];
    reg        data_done [0:1];
    reg [3:0]  final_kind[0:1];
    reg [5:0]  next_cw   [0:1];
    reg [6:0]  die_tap   [0:1];
    reg [2:0]  die_phase [0:1];
    reg        trained   [0:1];
    reg        train_failed[0:1];

    // Executor
    reg [1:0]  executor;
    reg        segment_die;
    reg [3:0]  segment_script;
    reg [3:0]  item_index;
    reg [10:0] count;
    reg [10:0] received;
    reg [3:0]  reads_pending;
    reg [20:0] segment_row;
    reg [14:0] segment_col;
    reg [4:0]  segment_page_cw;
    reg [7:0]  segment_byte;
    reg [7:0]  pass_mask;
    reg        last_was_data;
    reg        last_die;

    // Training
    reg        train_lock;
    reg        train_die;
    reg [6:0]  sweep_tap;
    reg        phase_passed [0:7];
    reg        any_pass;
    reg [2:0]  low_phase;
    reg [6:0]  low_tap;
    reg [2:0]  high_phase;
    reg [6:0]  high_tap;
    reg [4:0]  pick_index;
    reg [2:0]  best_phase;
    reg [6:0]  best_tap;
    reg [10:0] window_taps;
    reg [7:0]  passed_mask;

    // Recovery
    reg        peer_seen;
    wire       abort_now = peer_reset && !peer_seen;
    wire       recovering = silent[0] || silent[1];

    // Counters
    reg [31:0] program_codewords;
    reg [31:0] read_codewords;
    reg [31:0] preemptions;
    reg [31:0] status_polls;

    // Bus engine
    wire       op_ready;
    reg        op_valid;
    reg  [2:0] op_kind;
    reg  [7:0] op_byte;
    reg  [7:0] op_wait;
    wire       capture_valid;
    wire [7:0] capture_byte;
    wire [63:0] capture_phases;
    wire       bus_idle;
    wire [7:0] pad_dq_out;
    wire       pad_dq_enable, pad_cle, pad_ale, pad_we_n, pad_re_n, pad_wp_n;
    wire [1:0] pad_ce_n;
    wire [7:0] dq_rise, dq_fall;
    reg        delay_move;
    reg        delay_direction;
    reg        delay_load_n;

    // Encoder
    reg        encoder_clear;
    wire       encoder_busy;
    wire [7:0] parity_byte;

    // Slot prefetch
    reg [31:0] prefetch [0:3];
    reg [1:0]  prefetch_head;
    reg [1:0]  prefetch_tail;
    reg [2:0]  prefetch_count;
    reg [2:0]  words_queued;
    reg [5:0]  return_pipe;
    reg [7:0]  words_requested;
    reg [1:0]  byte_select;

    // Read buffer
    wire       buffer_free;
    wire [1:0] held_ce0, held_ce1;
    reg        buffer_start;
    reg        buffer_commit;
    reg        buffer_abort;

    // Current item, looked up one cycle ahead of its bus op
    reg  [11:0] item;
    reg         in_data;
    wire [3:0]  item_kind = item[11:8];
    wire [7:0]  item_arg = item[7:0];

    // Tap mover
    reg  [6:0] tap_now;
    reg  [1:0] tap_settle;
    wire [6:0] tap_target = (train_lock && segment_script == SC_TRAIN) ? sweep_tap : die_tap[segment_die];
    reg        tap_ready;

    always @(posedge clk_flash) begin
        tap_ready <= tap_now == tap_target && !delay_move && tap_settle == 2'd0 && delay_load_n;
        if (reset) begin
            tap_now         <= 7'd0;
            tap_settle      <= 2'd0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            delay_load_n    <= 1'b0;
        end else begin
            delay_load_n <= 1'b1;
            if (delay_move) begin
                // DELAYF steps on the falling edge of MOVE
                delay_move <= 1'b0;
                tap_now    <= delay_direction ? tap_now - 7'd1 : tap_now + 7'd1;
                tap_settle <= 2'd3;
            end else if (tap_settle != 2'd0) begin
                tap_settle <= tap_settle - 2'd1;
            end else if (delay_load_n && tap_now != tap_target) begin
                delay_direction <= tap_target < tap_now;
                delay_move      <= 1'b1;
            end
        end
    end

    // Program byte source
    wire [31:0] head_word = prefetch[prefetch_head];
    wire [7:0]  data_byte = head_word[31 - 8 * byte_select -: 8];
    wire        data_ready = prefetch_count != 3'd0;
    wire        is_data_byte = in_data;
    wire        marker_byte = segment_page_cw == MARKER_CODEWORD && count == MARKER_OFFSET;

    // Present the next bus op
    reg        item_ready;
    always @(*) begin
        op_valid   = 1'b0;
        op_kind    = KIND_WAIT;
        op_byte    = 8'h00;
        op_wait    = 8'd0;
        item_ready = 1'b0;
        if (executor == EX_RUN) begin
            case (item_kind)
                IT_CMD: begin
                    op_valid = 1'b1;
                    op_kind  = KIND_COMMAND;
                    op_byte  = item_arg;
                end
                IT_ADDR: begin
                    op_valid = 1'b1;
                    op_kind  = KIND_ADDRESS;
                    case (item_arg)
                        A_COL0:  op_byte = segment_col[7:0];
                        A_COL1:  op_byte = {1'b0, segment_col[14:8]};
                        A_ROW0:  op_byte = segment_row[7:0];
                        A_ROW1:  op_byte = segment_row[15:8];
                        A_ROW2:  op_byte = {3'b000, segment_row[20:16]};
                        default: op_byte = 8'h20;
                    endcase
                end
                IT_WAIT: begin
                    op_valid = 1'b1;
                    case (item_arg)
                        W_ADL:   op_wait = cfg_wait_adl;
                        W_WB:    op_wait = cfg_wait_wb;
                        W_WHR:   op_wait = cfg_wait_whr;
                        default: op_wait = cfg_wait_ccs;
                    endcase
                end
                IT_PROG: begin
                    op_kind = KIND_WRITE;
                    if (is_data_byte) begin
                        op_valid = data_ready && !encoder_busy;
                        op_byte  = marker_byte ? 8'hFF : data_byte;
                    end else begin
                        op_valid = !encoder_busy;
                        op_byte  = parity_byte;
                    end
                end
                IT_TAIL: begin
                    op_valid = 1'b1;
                    op_kind  = KIND_WRITE;
                    op_byte  = count == 11'd0 ? marker[segment_die] : 8'hFF;
                end
                IT_READ, IT_SIG: begin
                    op_valid = tap_ready;
                    op_kind  = KIND_READ;
                end
                IT_STATUS: begin
                    op_valid = 1'b1;
                    op_kind  = KIND_STATUS;
                end
                default:
                    item_ready = 1'b1;
            endcase
        end
    end

    wire op_accept = op_valid && op_ready && !abort_now;
    wire [10:0] item_last = item_kind == IT_PROG ? CODEWORD_LAST :
                            item_kind == IT_TAIL ? TAIL_LAST :
                            item_kind == IT_READ ? CODEWORD_LAST :
                            item_kind == IT_SIG  ? 11'd3 : 11'd0;

    // Select each die's slot fill through its one-hot slot
    reg [6:0] slot_fill [0:1];
    integer f, s;
    always @(*)
        for (f = 0; f < 2; f = f + 1) begin
            slot_fill[f] = 7'd0;
            for (s = 0; s < 16; s = s + 1)
                slot_fill[f] = slot_fill[f] | (slot_fill_flash[7 * s +: 7] & {7{slot_select[f][s]}});
        end

    // Arbitrate between the dies at segment boundaries
    reg [1:0] want;
    reg [1:0] program_data;
    reg [1:0] program_step;
    reg [1:0] read_step;
    integer d;

    always @(*) begin
        for (d = 0; d < 2; d = d + 1) begin
            program_data[d] = step[d] == ST_P_CW;
            program_step[d] = step[d] == ST_P_OPEN || step[d] == ST_P_CW || step[d] == ST_P_TAIL
                              || step[d] == ST_P_CLOSE;
            read_step[d]    = step[d] == ST_R_PAGE || step[d] == ST_R_MARK || step[d] == ST_R_CW;
            case (step[d])
                ST_P_OPEN, ST_P_TAIL, ST_P_CLOSE, ST_R_PAGE, ST_R_MARK,
                ST_E_0, ST_E_1, ST_RESET, ST_T_SIG, ST_C_BYTE:
                    want[d] = 1'b1;
                ST_P_CW:
                    want[d] = slot_fill[d] > {1'b0, codeword[d]};
                ST_R_CW:
                    want[d] = buffer_free;
                ST_WAIT:
                    want[d] = poll_timer[d] == 16'd0 || (rb_sync && !rb_polled[d]);
                default:
                    want[d] = 1'b0;
            endcase
        end
    end

    // Register the requests, and let a finished segment settle for one
    // cycle so that no request is granted from a step that just changed.
    reg [1:0] wanted;
    reg [1:0] program_wanted;
    reg [1:0] program_over_read;

    always @(posedge clk_flash) begin
        wanted            <= want;
        program_wanted    <= program_data;
        program_over_read <= program_step & {read_step[0], read_step[1]};
    end

    // A program's segments go ahead of the other die's read, so a read never slows a transfer
    reg grant_die;
    always @(*) begin
        if (wanted[0] && wanted[1]) begin
            if (program_over_read != 2'b00)
                grant_die = program_over_read[1];
            else if (last_was_data)
                grant_die = !last_die;
            else if (program_wanted[0] != program_wanted[1])
                grant_die = program_wanted[1];
            else
                grant_die = !last_die;
        end else begin
            grant_die = wanted[1];
        end
    end

    wire       grant = executor == EX_IDLE && (wanted[0] || wanted[1]) && !abort_now && !reset;
    wire [4:0] grant_step = step[grant_die];

    reg [3:0] grant_script;
    always @(*) begin
        case (grant_step)
            ST_P_OPEN:  grant_script = plane[grant_die] ? SC_OPEN1 : SC_OPEN0;
            ST_P_CW:    grant_script = SC_CW;
            ST_P_TAIL:  grant_script = SC_TAIL;
            ST_P_CLOSE: grant_script = plane[grant_die] ? SC_CLOSE1 : SC_CLOSE0;
            ST_WAIT:    grant_script = SC_POLL;
            ST_R_PAGE:  grant_script = SC_PAGE;
            ST_R_MARK, ST_C_BYTE: grant_script = SC_RDBYTE;
            ST_R_CW:    grant_script = SC_RDCW;
            ST_E_0:     grant_script = SC_ERASE0;
            ST_E_1:     grant_script = SC_ERASE1;
            ST_T_SIG:   grant_script = SC_TRAIN;
            default:    grant_script = SC_RESET;
        endcase
    end

    wire        grant_check = op[grant_die] == `OP_CHECK_MARKER;
    wire [8:0]  grant_page = grant_check ? 9'd0 : page[grant_die];
    wire [20:0] grant_row = {block_pair[grant_die], plane[grant_die], grant_page};
    wire [4:0]  grant_page_cw = codeword[grant_die][4:0];

    reg [14:0] grant_col;
    always @(*) begin
        case (grant_step)
            ST_R_PAGE:  grant_col = grant_check ? MARKER_COLUMN : 15'd0;
            ST_R_MARK:  grant_col = SWAP_COLUMN;
            ST_C_BYTE:  grant_col = MARKER_COLUMN;
            ST_R_CW:    grant_col = codeword_column(grant_page_cw);
            default:    grant_col = 15'd0;
        endcase
    end

    // Read data into the buffer, with the swapped marker byte put back
    wire       reading_codeword = executor != EX_IDLE && segment_script == SC_RDCW;
    wire       substitute = segment_page_cw == MARKER_CODEWORD && received == MARKER_OFFSET;
    wire [7:0] buffer_byte = substitute ? marker[segment_die] : capture_byte;
    // Keep only the fields that vary in the buffer, and add the channel and zero status on the way out
    wire [13:0] buffer_info = {owner[segment_die], segment_die, tag[segment_die], codeword[segment_die]};
    wire [13:0] held_info;

    assign cw_info = {held_info[13:11], CHANNEL[2:0], held_info[10:0], 7'd0};

    // Compare every sample phase against the signature
    reg [7:0] phase_pass;
    integer p;
    always @(*)
        for (p = 0; p < 8; p = p + 1)
            phase_pass[p] = capture_phases[8 * p +: 8] == signature_byte(received[1:0]);

    wire [7:0] pass_now = pass_mask & phase_pass;

    // Sequencer
    wire [1:0] held_for_die [0:1];
    assign held_for_die[0] = held_ce0;
    assign held_for_die[1] = held_ce1;

    wire       accept_desc = desc_valid && desc_ready;
    wire       desc_ce = desc_data[`DESC_CE];
    wire [3:0] desc_op = desc_data[`DESC_OP];

    assign desc_ready = !reset && !peer_reset && !recovering && step[desc_ce] == ST_IDLE;

    wire [5:0] commit_cw = codeword[segment_die] + 6'd1;
    wire [6:0] commit_left = left[segment_die] - 7'd1;
    wire       commit_ready = need_ardy[segment_die] ? segment_byte[`SR_ARDY] : segment_byte[`SR_RDY];
    wire [7:0] commit_bad = {7'd0, bad[segment_die] || segment_byte != 8'hFF};
    // A read waiting for buffer space stops on preempt, even before it has captured a codeword
    wire       segment_busy = executor != EX_IDLE;
    wire [1:0] stop_waiting;
    assign stop_waiting[0] = step[0] == ST_R_CW && preempt[0] && !buffer_free &&
                             !(segment_busy && !segment_die) && !(grant && !grant_die);
    assign stop_waiting[1] = step[1] == ST_R_CW && preempt[1] && !buffer_free &&
                             !(segment_busy && segment_die) && !(grant && grant_die);
    wire [1:0] abort_erase;
    assign abort_erase[0] = op[0] == `OP_ERASE && preempt[0] && !silent[0] &&
                            (step[0] == ST_E_0 || step[0] == ST_E_1 || step[0] == ST_WAIT) &&
                            !(segment_busy && !segment_die) && !(grant && !grant_die);
    assign abort_erase[1] = op[1] == `OP_ERASE && preempt[1] && !silent[1] &&
                            (step[1] == ST_E_0 || step[1] == ST_E_1 || step[1] == ST_WAIT) &&
                            !(segment_busy && segment_die) && !(grant && grant_die);
    // A FLUSH only polls 78h, so preempt can end it between polls and the die is left as it was.
    // It stops only in a cycle without a poll request, because the registered request would
    // otherwise be granted a cycle later from the final step, whose script is FFh.
    wire [1:0] stop_flush;
    assign stop_flush[0] = op[0] == `OP_FLUSH && preempt[0] && !silent[0] && step[0] == ST_WAIT
                           && after[0] == ST_FINAL && !want[0] && !(segment_busy && !segment_die)
                           && !(grant && !grant_die);
    assign stop_flush[1] = op[1] == `OP_FLUSH && preempt[1] && !silent[1] && step[1] == ST_WAIT
                           && after[1] == ST_FINAL && !want[1] && !(segment_busy && segment_die)
                           && !(grant && grant_die);
    wire       stop_at_commit = executor == EX_DRAIN && reads_pending == 4'd0 && bus_idle &&
                                segment_script == SC_RDCW && left[segment_die] != 7'd1 && preempt[segment_die];
    wire       train_start_die = step[0] == ST_T_START ? 1'b0 : 1'b1;
    wire       train_start = !train_lock && (step[0] == ST_T_START || step[1] == ST_T_START);
    // Lowest and highest phase passing at this tap
    reg [2:0] pass_low;
    reg [2:0] pass_high;
    integer   q;
    always @(*) begin
        pass_low  = 3'd0;
        pass_high = 3'd0;
        for (q = 7; q >= 0; q = q - 1)
            if (pass_mask[q])
                pass_low = q[2:0];
        for (q = 0; q < 8; q = q + 1)
            if (pass_mask[q])
                pass_high = q[2:0];
    end

    // Place the window and its centre on the time axis
    // Phase p at tap t samples at 1 + 250 p + (127 - t) taps. The phases' ranges do not overlap,
    // so the earliest pass is the lowest phase at its last tap and the latest pass the highest
    // phase at its first tap. These registers run freely and settle in the first cycles of the
    // pick, while the sweep results stay still.
    function [10:0] phase_span;
        input [2:0] phases;
        phase_span = {phases, 7'd0} + {1'b0, phases, 6'd0} + {2'b00, phases, 5'd0} + {3'd0, phases, 4'd0} +
                     {4'd0, phases, 3'd0} + {6'd0, phases, 1'b0};
    endfunction

    reg  [7:0]  tap_sum;
    reg  [3:0]  phase_sum;
    reg  [7:0]  tap_spread;
    reg  [2:0]  phase_spread;
    reg  [7:0]  centre_rest;
    reg  [2:0]  centre_phase;
    reg  [10:0] window;

    always @(posedge clk_flash) begin
        tap_sum      <= {1'b0, ~low_tap} + {1'b0, ~high_tap};
        phase_sum    <= {1'b0, low_phase} + {1'b0, high_phase};
        tap_spread   <= {1'b0, low_tap} - {1'b0, high_tap};
        phase_spread <= high_phase - low_phase;

        // Split the centre into a phase and the taps past that phase's earliest time
        centre_rest  <= {1'b0, tap_sum[7:1]} + (phase_sum[0] ? 8'd125 : 8'd0);
        centre_phase <= phase_sum[3:1];
        window       <= phase_span(phase_spread) + {{3{tap_spread[7]}}, tap_spread};

        // Take the nearest reachable point, the nearer band edge when the centre is in a gap
        if (!centre_rest[7]) begin
            best_phase <= centre_phase;
            best_tap   <= ~centre_rest[6:0];
        end else if (centre_rest <= 8'd188) begin
            best_phase <= centre_phase;
            best_tap   <= 7'd0;
        end else begin
            best_phase <= centre_phase + 3'd1;
            best_tap   <= centre_rest < 8'd250 ? 7'd127 : 7'd127 - centre_rest[6:0] + 7'd122;
        end
    end

    // Pick the next event, DATA_DONE first
    wire       event_done = data_done[0] || data_done[1];
    wire       event_pending = event_done || step[0] == ST_FINAL || step[1] == ST_FINAL;
    wire       event_die = event_done ? !data_done[0] : step[0] != ST_FINAL;
    wire [3:0] event_kind = event_done ? `EVT_DATA_DONE : final_kind[event_die];

    wire       read_issue = executor == EX_RUN && !item_ready && op_accept &&
                            (op_kind == KIND_READ || op_kind == KIND_STATUS);
    wire       read_arrival = capture_valid && executor != EX_IDLE;

    integer    e;
    integer    k;

    always @(posedge clk_flash) begin
        encoder_clear <= 1'b0;
        buffer_start  <= 1'b0;
        buffer_commit <= 1'b0;
        buffer_abort  <= 1'b0;

        if (reset || abort_now) begin
            executor       <= EX_IDLE;
            item           <= {IT_END, 8'h00};
            segment_script <= SC_RESET;
            segment_die    <= 1'b0;
            item_index     <= 4'd0;
            last_was_data  <= 1'b0;
            last_die       <= 1'b0;
            train_lock     <= 1'b0;
            evt_valid      <= 1'b0;
            buffer_abort   <= 1'b1;
            // Poll each die until its array is idle, then reset it
            // FFh would abort a cache program that has already returned its OP_DONE, so its page would be lost.
            for (e = 0; e < 2; e = e + 1) begin
                step[e]       <= ST_WAIT;
                need_ardy[e]  <= 1'b1;
                after[e]      <= ST_RESET;
                silent[e]     <= 1'b1;
                data_done[e]  <= 1'b0;
                rb_polled[e]  <= 1'b1;
                poll_timer[e] <= RECOVERY_WAIT;
            end
            if (reset) begin
                program_codewords <= 32'd0;
                read_codewords    <= 32'd0;
                status_polls      <= 32'd0;
                for (e = 0; e < 2; e = e + 1) begin
                    die_tap[e]      <= 7'd0;
                    die_phase[e]    <= 3'd4;
                    trained[e]      <= 1'b0;
                    train_failed[e] <= 1'b0;
                    marker[e]       <= 8'hFF;
                    op[e]           <= 4'd0;
                    block_pair[e]   <= 11'd0;
                    page[e]         <= 9'd0;
                    plane[e]        <= 1'b0;
                end
            end
        end else begin
            // Count down poll intervals
            for (e = 0; e < 2; e = e + 1)
                if (step[e] == ST_WAIT && poll_timer[e] != 16'd0)
                    poll_timer[e] <= poll_timer[e] - 16'd1;

            // Take a descriptor
            if (accept_desc) begin
                op[desc_ce]         <= desc_op;
                tag[desc_ce]        <= desc_data[`DESC_TAG];
                epoch[desc_ce]      <= desc_data[`DESC_EPOCH];
                owner[desc_ce]      <= desc_data[`DESC_OWNER];
                block_pair[desc_ce] <= desc_data[`DESC_BLOCK_PAIR];
                page[desc_ce]       <= desc_data[`DESC_PAGE];
                slot[desc_ce]       <= desc_data[`DESC_SLOT];
                slot_select[desc_ce] <= 16'd1 << desc_data[`DESC_SLOT];
                bad[desc_ce]        <= 1'b0;
                data_done[desc_ce]  <= 1'b0;
                rb_polled[desc_ce]  <= 1'b0;
                poll_timer[desc_ce] <= 16'd0;
                final_kind[desc_ce] <= `EVT_OP_DONE;
                // Start a READ's next codeword at its first, so a preemption before any capture names it
                next_cw[desc_ce]    <= desc_op == `OP_READ ? desc_first : 6'd0;
                case (desc_op)
                    `OP_PROGRAM, `OP_ERASE: begin
                        codeword[desc_ce] <= 6'd0;
                        plane[desc_ce]    <= 1'b0;
                        if (write_protect) begin
                            final_kind[desc_ce] <= `EVT_ABORTED;
                            die_status[desc_ce] <= WP_REFUSED;
                            step[desc_ce]       <= ST_FINAL;
                        end else begin
                            step[desc_ce] <= desc_op == `OP_PROGRAM ? ST_P_OPEN : ST_E_0;
                        end
                    end
                    `OP_FLUSH: begin
                        need_ardy[desc_ce] <= 1'b1;
                        after[desc_ce]     <= ST_FINAL;
                        step[desc_ce]      <= ST_WAIT;
                    end
                    `OP_READ: begin
                        codeword[desc_ce] <= desc_data[`DESC_CW_FIRST];
                        left[desc_ce]     <= desc_data[`DESC_CW_COUNT];
                        plane[desc_ce]    <= desc_first[5];
                        step[desc_ce]     <= ST_R_PAGE;
                    end
                    `OP_RESET:
                        step[desc_ce] <= ST_RESET;
                    `OP_TRAIN:
                        step[desc_ce] <= ST_T_START;
                    `OP_CHECK_MARKER: begin
                        codeword[desc_ce] <= 6'd0;
                        plane[desc_ce]    <= 1'b0;
                        step[desc_ce]     <= ST_R_PAGE;
                    end
                    default: begin
                        final_kind[desc_ce] <= `EVT_ABORTED;
                        die_status[desc_ce] <= 8'h00;
                        step[desc_ce]       <= ST_FINAL;
                    end
                endcase
            end

            // Start a segment
            if (grant) begin
                executor        <= EX_RUN;
                segment_die     <= grant_die;
                segment_script  <= grant_script;
                segment_row     <= grant_row;
                segment_col     <= grant_col;
                segment_page_cw <= grant_page_cw;
                item_index      <= 4'd0;
                item            <= script_item(grant_script, 4'd0);
                in_data         <= 1'b1;
                count           <= 11'd0;
                received        <= 11'd0;
                reads_pending   <= 4'd0;
                pass_mask       <= 8'hFF;
                last_die        <= grant_die;
                last_was_data   <= grant_script == SC_CW || grant_script == SC_RDCW;
                if (grant_script == SC_CW)
                    encoder_clear <= 1'b1;
                if (grant_script == SC_RDCW)
                    buffer_start <= 1'b1;
                if (grant_script == SC_POLL) begin
                    rb_polled[grant_die] <= 1'b1;
                    status_polls         <= status_polls + 32'd1;
                end
            end

            // Keep the byte under the marker
            // It is taken while it waits at the head, since it cannot change before the bus takes it.
            if (executor == EX_RUN && item_kind == IT_PROG && marker_byte && data_ready)
                marker[segment_die] <= data_byte;

            // Step through the script
            if (executor == EX_RUN) begin
                if (item_ready) begin
                    executor <= EX_DRAIN;
                end else if (op_accept) begin
                    if (count == DATA_LAST)
                        in_data <= 1'b0;
                    if (count == item_last) begin
                        count      <= 11'd0;
                        in_data    <= 1'b1;
                        item_index <= item_index + 4'd1;
                        item       <= script_item(segment_script, item_index + 4'd1);
                    end else begin
                        count <= count + 11'd1;
                    end
                end
            end

            // Count reads in flight
            // At most five are in flight, because a read takes two cycles and its byte arrives eight cycles after it.
            if (read_issue != read_arrival)
                reads_pending <= read_issue ? reads_pending + 4'd1 : reads_pending - 4'd1;

            // Collect read bytes
            if (read_arrival) begin
                received <= received + 11'd1;
                if (segment_script == SC_TRAIN)
                    pass_mask <= pass_now;
                else
                    segment_byte <= capture_byte;
            end

            // Finish a segment and move its die on
            if (executor == EX_SETTLE)
                executor <= EX_IDLE;

            if (executor == EX_DRAIN && reads_pending == 4'd0 && bus_idle) begin
                executor <= EX_SETTLE;
                case (segment_script)
                    SC_OPEN0, SC_OPEN1:
                        step[segment_die] <= ST_P_CW;
                    SC_CW: begin
                        codeword[segment_die] <= commit_cw;
                        program_codewords     <= program_codewords + 32'd1;
                        step[segment_die]     <= segment_page_cw == 5'd31 ? ST_P_TAIL : ST_P_CW;
                    end
                    SC_TAIL: begin
                        step[segment_die] <= ST_P_CLOSE;
                        if (plane[segment_die])
                            data_done[segment_die] <= 1'b1;
                    end
                    SC_CLOSE0, SC_CLOSE1: begin
                        need_ardy[segment_die]  <= 1'b0;
                        after[segment_die]      <= plane[segment_die] ? ST_FINAL : ST_P_OPEN;
                        plane[segment_die]      <= 1'b1;
                        rb_polled[segment_die]  <= 1'b0;
                        poll_timer[segment_die] <= cfg_poll_interval;
                        step[segment_die]       <= ST_WAIT;
                    end
                    SC_POLL: begin
                        die_status[segment_die] <= segment_byte;
                        if (commit_ready) begin
                            if (after[segment_die] == ST_FINAL && silent[segment_die]) begin
                                silent[segment_die] <= 1'b0;
                                step[segment_die]   <= ST_IDLE;
                            end else begin
                                step[segment_die] <= after[segment_die];
                            end
                        end else begin
                            poll_timer[segment_die] <= cfg_poll_interval;
                        end
                    end
                    SC_PAGE: begin
                        need_ardy[segment_die] <= 1'b0;
                        after[segment_die]     <= op[segment_die] == `OP_CHECK_MARKER ? ST_C_BYTE :
                                               segment_page_cw == MARKER_CODEWORD ? ST_R_MARK : ST_R_CW;
                        rb_polled[segment_die]  <= 1'b0;
                        poll_timer[segment_die] <= cfg_poll_interval;
                        step[segment_die]       <= ST_WAIT;
                    end
                    SC_RDBYTE: begin
                        if (step[segment_die] == ST_R_MARK) begin
                            marker[segment_die] <= segment_byte;
                            step[segment_die]   <= ST_R_CW;
                        end else begin
                            bad[segment_die] <= commit_bad[0];
                            if (!plane[segment_die]) begin
                                plane[segment_die] <= 1'b1;
                                step[segment_die]  <= ST_R_PAGE;
                            end else begin
                                die_status[segment_die] <= commit_bad;
                                step[segment_die]       <= ST_FINAL;
                            end
                        end
                    end
                    SC_RDCW: begin
                        buffer_commit         <= 1'b1;
                        read_codewords        <= read_codewords + 32'd1;
                        codeword[segment_die] <= commit_cw;
                        left[segment_die]     <= commit_left;
                        next_cw[segment_die]  <= commit_cw;
                        if (left[segment_die] == 7'd1) begin
                            step[segment_die] <= ST_R_DRAIN;
                        end else if (preempt[segment_die]) begin
                            final_kind[segment_die] <= `EVT_READ_PREEMPTED;
                            step[segment_die]       <= ST_FINAL;
                        end else if (segment_page_cw == 5'd31) begin
                            plane[segment_die] <= 1'b1;
                            step[segment_die]  <= ST_R_PAGE;
                        end else begin
                            step[segment_die] <= segment_page_cw == MARKER_CODEWORD - 5'd1 ? ST_R_MARK : ST_R_CW;
                        end
                    end
                    SC_ERASE0, SC_ERASE1: begin
                        plane[segment_die]      <= 1'b1;
                        need_ardy[segment_die]  <= segment_script == SC_ERASE1;
                        after[segment_die]      <= segment_script == SC_ERASE1 ? ST_FINAL : ST_E_1;
                        rb_polled[segment_die]  <= 1'b0;
                        poll_timer[segment_die] <= cfg_poll_interval;
                        step[segment_die]       <= ST_WAIT;
                    end
                    SC_TRAIN: begin
                        for (k = 0; k < 8; k = k + 1)
                            if (pass_mask[k])
                                phase_passed[k] <= 1'b1;

                        // Keep the lowest passing phase at its last tap and the highest at its first
                        if (pass_mask != 8'd0) begin
                            any_pass <= 1'b1;
                            if (!any_pass || pass_low <= low_phase) begin
                                low_phase <= pass_low;
                                low_tap   <= sweep_tap;
                            end
                            if (!any_pass || pass_high > high_phase) begin
                                high_phase <= pass_high;
                                high_tap   <= sweep_tap;
                            end
                        end

                        if (sweep_tap == 7'd127) begin
                            pick_index        <= 5'd0;
                            step[segment_die] <= ST_T_PICK;
                        end else begin
                            sweep_tap         <= sweep_tap + 7'd1;
                            step[segment_die] <= ST_T_SIG;
                        end
                    end
                    default: begin
                        need_ardy[segment_die]  <= 1'b0;
                        after[segment_die]      <= ST_FINAL;
                        rb_polled[segment_die]  <= 1'b0;
                        poll_timer[segment_die] <= cfg_poll_interval;
                        step[segment_die]       <= ST_WAIT;
                    end
                endcase
            end

            // Steps that need no bus
            for (e = 0; e < 2; e = e + 1)
                if (step[e] == ST_R_DRAIN && (preempt[e] || held_for_die[e] == 2'd0 && !(buffer_commit && segment_die == e[0])))
                    step[e] <= ST_FINAL;

            // End a preempted read that waits for buffer space
            // Its captured codewords stay in the buffer with their own info, so the die is free at once.
            for (e = 0; e < 2; e = e + 1)
                if (stop_waiting[e]) begin
                    final_kind[e] <= `EVT_READ_PREEMPTED;
                    step[e]       <= ST_FINAL;
                end

            // End a FLUSH on preempt without a result
            for (e = 0; e < 2; e = e + 1)
                if (stop_flush[e]) begin
                    final_kind[e] <= `EVT_ABORTED;
                    step[e]       <= ST_FINAL;
                end

            // Abort an erase on preempt with FFh
            // The port list has no abort input, so preempt doubles as the abort request while an ERASE runs.
            for (e = 0; e < 2; e = e + 1)
                if (abort_erase[e]) begin
                    op[e]         <= `OP_RESET;
                    final_kind[e] <= `EVT_ABORTED;
                    step[e]       <= ST_RESET;
                end

            // Take the training lock
            if (train_start) begin
                train_lock <= 1'b1;
                train_die  <= train_start_die;
                sweep_tap  <= 7'd0;
                any_pass   <= 1'b0;
                for (k = 0; k < 8; k = k + 1)
                    phase_passed[k] <= 1'b0;
                step[train_start_die] <= ST_T_SIG;
            end

            // Publish the passed phases one a cycle, then wait out the pick
            if (step[train_die] == ST_T_PICK && train_lock) begin
                if (pick_index != 5'd19) begin
                    pick_index <= pick_index + 5'd1;
                    if (pick_index < 5'd8)
                        passed_mask[pick_index[2:0]] <= phase_passed[pick_index[2:0]];
                end else begin
                    train_lock      <= 1'b0;
                    step[train_die] <= ST_FINAL;
                    window_taps     <= any_pass ? window : 11'd0;
                    if (any_pass && window >= {3'd0, cfg_train_min}) begin
                        die_phase[train_die]    <= best_phase;
                        die_tap[train_die]      <= best_tap;
                        trained[train_die]      <= 1'b1;
                        train_failed[train_die] <= 1'b0;
                        die_status[train_die]   <= {1'b0, best_tap};
                    end else begin
                        train_failed[train_die] <= 1'b1;
                        die_status[train_die]   <= {1'b1, die_tap[train_die]};
                    end
                end
            end

            // Send events, DATA_DONE ahead of the final event of its die
            if (!evt_valid || evt_ready) begin
                evt_valid <= event_pending;
                if (event_pending)
                    evt_data <= event_word(event_die, event_kind);
                if (event_done)
                    data_done[event_die] <= 1'b0;
                else if (event_pending)
                    step[event_die] <= ST_IDLE;
            end

            // Register writes to the trained settings
            if (reg_valid && reg_write && (reg_addr == 8'h04 || reg_addr == 8'h08)) begin
                die_tap[reg_addr[3]]      <= reg_wdata[6:0];
                die_phase[reg_addr[3]]    <= reg_wdata[10:8];
                trained[reg_addr[3]]      <= 1'b1;
                train_failed[reg_addr[3]] <= 1'b0;
            end
        end
    end

    function [31:0] event_word;
        input       die;
        input [3:0] kind;
        begin
            event_word = 32'd0;
            event_word[`EVT_KIND]    = kind;
            event_word[`EVT_CHANNEL] = CHANNEL[2:0];
            event_word[`EVT_CE]      = die;
            event_word[`EVT_TAG]     = tag[die];
            event_word[`EVT_EPOCH]   = epoch[die];
            event_word[`EVT_STATUS]  = kind == `EVT_DATA_DONE ? 8'h00 : die_status[die];
            event_word[`EVT_NEXT_CW] = kind == `EVT_READ_PREEMPTED ? next_cw[die] : 6'd0;
        end
    endfunction

    // Count stopped reads
    // The stops are added one cycle late to keep the arbiter out of the 32-bit adder.
    reg [1:0] stops;

    always @(posedge clk_flash) begin
        if (reset) begin
            stops       <= 2'd0;
            preemptions <= 32'd0;
        end else begin
            stops       <= abort_now ? 2'd0 :
                           {1'b0, stop_waiting[0]} + {1'b0, stop_waiting[1]} + {1'b0, stop_at_commit};
            preemptions <= preemptions + {30'd0, stops};
        end
    end

    // Track peer reset
    always @(posedge clk_flash)
        if (reset)
            peer_seen <= 1'b0;
        else
            peer_seen <= peer_reset;

    // Prefetch program words from the slot
    wire pop_byte = op_accept && item_kind == IT_PROG && is_data_byte;
    wire pop_word = pop_byte && byte_select == 2'd3;
    // Request only in the channel's turn at the pool, one word in eight cycles, which is the bus's peak rate
    wire request = executor == EX_RUN && segment_script == SC_CW && !words_requested[7] && !words_queued[2]
                   && ch_rd_turn;

    assign ch_rd_en   = request;
    assign ch_rd_slot = slot[segment_die];
    assign ch_rd_addr = {codeword[segment_die], words_requested[6:0]};

    always @(posedge clk_flash) begin
        if (reset || grant) begin
            prefetch_head   <= 2'd0;
            prefetch_tail   <= 2'd0;
            prefetch_count  <= 3'd0;
            words_queued    <= 3'd0;
            return_pipe     <= 6'd0;
            words_requested <= 8'd0;
            byte_select     <= 2'd0;
        end else begin
            return_pipe <= {return_pipe[4:0], request};
            if (request)
                words_requested <= words_requested + 8'd1;
            if (return_pipe[5]) begin
                prefetch[prefetch_tail] <= ch_rd_data;
                prefetch_tail           <= prefetch_tail + 2'd1;
            end
            if (pop_byte)
                byte_select <= byte_select + 2'd1;
            if (pop_word)
                prefetch_head <= prefetch_head + 2'd1;
            prefetch_count <= prefetch_count + {2'b00, return_pipe[5]} - {2'b00, pop_word};
            words_queued   <= words_queued + {2'b00, request} - {2'b00, pop_word};
        end
    end

    bch_encoder encoder (
        .clk(clk_flash),
        .reset(reset),
        .clear(encoder_clear),
        .data_valid(pop_byte),
        .data_byte(data_byte),
        .busy(encoder_busy),
        .parity_shift(op_accept && item_kind == IT_PROG && !is_data_byte),
        .parity_byte(parity_byte)
    );

    onfi_read_buffer read_buffer (
        .clk(clk_flash),
        .reset(reset),
        .write_free(buffer_free),
        .write_start(buffer_start),
        .write_info(buffer_info),
        .write_ce(segment_die),
        .write_valid(capture_valid && reading_codeword),
        .write_byte(buffer_byte),
        .write_commit(buffer_commit),
        .write_abort(buffer_abort),
        .cw_valid(cw_valid),
        .cw_ready(cw_ready),
        .cw_data(cw_data),
        .cw_first(cw_first),
        .cw_last(cw_last),
        .cw_info(held_info),
        .held_ce0(held_ce0),
        .held_ce1(held_ce1)
    );

    onfi_bus bus (
        .clk(clk_flash),
        .reset(reset),
        .flush(abort_now),
        .op_valid(op_valid && !abort_now),
        .op_ready(op_ready),
        .op_kind(op_kind),
        .op_byte(op_byte),
        .op_ce(segment_die),
        .op_wait(op_wait),
        .read_phase(die_phase[segment_die]),
        .rhw_cycles(cfg_wait_rhw),
        .write_protect(write_protect),
        .dq_out(pad_dq_out),
        .dq_enable(pad_dq_enable),
        .cle(pad_cle),
        .ale(pad_ale),
        .we_n(pad_we_n),
        .re_n(pad_re_n),
        .wp_n(pad_wp_n),
        .ce_n(pad_ce_n),
        .dq_rise(dq_rise),
        .dq_fall(dq_fall),
        .capture_valid(capture_valid),
        .capture_byte(capture_byte),
        .capture_phases(capture_phases),
        .idle(bus_idle)
    );

    onfi_pads pads (
        .clk(clk_flash),
        .nand_dq(nand_dq),
        .nand_cle(nand_cle),
        .nand_ale(nand_ale),
        .nand_we_n(nand_we_n),
        .nand_re_n(nand_re_n),
        .nand_wp_n(nand_wp_n),
        .nand_ce_n(nand_ce_n),
        .nand_rb_n(nand_rb_n),
        .dq_out(pad_dq_out),
        .dq_enable(pad_dq_enable),
        .cle(pad_cle),
        .ale(pad_ale),
        .we_n(pad_we_n),
        .re_n(pad_re_n),
        .wp_n(pad_wp_n),
        .ce_n(pad_ce_n),
        .delay_load_n(delay_load_n),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .dq_rise(dq_rise),
        .dq_fall(dq_fall),
        .rb_n(rb_pad)
    );

    // Registers
    wire [31:0] training_word [0:1];
    assign training_word[0] = {14'd0, train_failed[0], trained[0], 5'd0, die_phase[0], 1'b0, die_tap[0]};
    assign training_word[1] = {14'd0, train_failed[1], trained[1], 5'd0, die_phase[1], 1'b0, die_tap[1]};

    assign status = {3'd0, bus_idle, die_phase[1], die_tap[1], die_phase[0], die_tap[0],
                     train_failed[1], train_failed[0], trained[1], trained[0],
                     recovering, write_protect, step[1] != ST_IDLE, step[0] != ST_IDLE};

    always @(posedge clk_flash) begin
        reg_ack <= reg_valid && !reset;
        case (reg_addr)
            8'h00:   reg_rdata <= status;
            8'h04:   reg_rdata <= training_word[0];
            8'h08:   reg_rdata <= training_word[1];
            8'h0C:   reg_rdata <= {8'd0, passed_mask, 5'd0, window_taps};
            8'h10:   reg_rdata <= program_codewords;
            8'h14:   reg_rdata <= read_codewords;
            8'h18:   reg_rdata <= preemptions;
            8'h1C:   reg_rdata <= status_polls;
            default: reg_rdata <= 32'd0;
        endcase
    end

endmodule

`default_nettype wire
