// Recording index testbench set-up

    logic clk = 0, rst = 1;
    always #5 clk = ~clk;

    // Design under test
    logic        alloc_valid = 0;
    wire         alloc_ready, alloc_media_full;
    wire [23:0]  alloc_unit;
    wire [3:0]   alloc_die;
    wire [10:0]  alloc_block_pair;
    wire [8:0]   alloc_page;
    logic        unit_done_valid = 0;
    logic [23:0] unit_done_unit = 0;
    logic [2:0]  unit_done_status = 0;
    logic        open_valid = 0, close_valid = 0;
    logic [47:0] open_time = 0, close_time = 0;
    logic [1:0]  close_reason = 0;
    logic [31:0] close_frames = 0;
    wire         open_ready, open_media_full, close_ready;
    wire [15:0]  open_number;
    logic        map_valid = 0;
    logic [23:0] map_unit = 0;
    wire         map_ready, map_done, map_gap, map_beyond;
    wire [3:0]   map_die;
    wire [10:0]  map_block_pair;
    wire [8:0]   map_page;
    logic        rec_query_valid = 0;
    logic [15:0] rec_query_number = 0;
    wire         rec_answer_valid, rec_found;
    wire [23:0]  rec_first_unit, rec_last_unit;
    wire         sub_valid;
    logic        sub_ready = 1;
    wire [63:0]  sub_data;
    logic        cpl_valid = 0;
    wire         cpl_ready;
    logic [31:0] cpl_data = 0;
    logic        rd_valid = 0, rd_header = 0, rd_last = 0;
    logic [31:0] rd_data = 0;
    wire         rd_ready;
    wire         slot_request, slot_release, slot_wr_en, slot_fill_set;
    logic        slot_wr_ready = 1;
    logic        slot_grant = 0;
    logic [2:0]  slot_grant_id = 3'd5;
    wire [2:0]   slot_wr_slot;
    wire [12:0]  slot_wr_addr;
    wire [31:0]  slot_wr_data;
    wire [6:0]   slot_fill_count;
    wire [2:0]   slot_fill_slot;
    logic        command_valid = 0;
    logic [7:0]  command_code = 0;
    wire         command_finish, command_failed, media_full;
    logic        journal_request = 0;
    wire         journal_done;
    logic        stop_request = 0;
    logic        playback_enable = 0;
    logic        reg_valid = 0, reg_write = 0;
    logic [15:0] reg_addr = 0;
    logic [31:0] reg_wdata = 0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    // Key state of xts_engine, driven by the testbench
    logic        encrypt_on = 0, key_valid = 0, key_busy = 0, required = 0;
    logic [31:0] check_value = 0;

    // MEDIA_NUMBER of xts_engine, with a one-cycle pulse for each write
    logic [31:0] media_register = 0, media_write_value = 0;
    logic        media_register_written = 0, media_write_request = 0;

    always @(posedge clk) begin
        media_register_written <= !rst && media_write_request;
        if (rst)
            media_register <= 0;
        else if (media_write_request)
            media_register <= media_write_value;
    end

    // Index outputs of the second release
    wire         index_refusal_valid, generation_held, media_marked, recording_busy, framer_closed, rec_encrypted;
    wire [3:0]   index_refusal_cause;
    wire [15:0]  generation;
    wire [31:0]  media_number, rec_check_value;

    recording_index #(.JOURNAL_PAGES(JOURNAL_PAGES)) index (
        .clk_core(clk), .rst_core(rst),
        .alloc_valid(alloc_valid), .alloc_ready(alloc_ready), .alloc_unit(alloc_unit), .alloc_die(alloc_die),
        .alloc_block_pair(alloc_block_pair), .alloc_page(alloc_page), .alloc_media_full(alloc_media_full),
        .unit_done_valid(unit_done_valid), .unit_done_unit(unit_done_unit), .unit_done_status(unit_done_status),
        .open_valid(open_valid), .open_ready(open_ready), .open_time(open_time), .open_number(open_number),
        .open_media_full(open_media_full), .close_valid(close_valid), .close_ready(close_ready),
        .close_reason(close_reason), .close_time(close_time), .close_frames(close_frames),
        .map_valid(map_valid), .map_ready(map_ready), .map_unit(map_unit), .map_done(map_done),
        .map_die(map_die), .map_block_pair(map_block_pair), .map_page(map_page), .map_gap(map_gap),
        .map_beyond(map_beyond),
        .rec_query_valid(rec_query_valid), .rec_query_number(rec_query_number),
        .rec_answer_valid(rec_answer_valid), .rec_first_unit(rec_first_unit), .rec_last_unit(rec_last_unit),
        .rec_found(rec_found),
        .sub_valid(sub_valid), .sub_ready(sub_ready), .sub_data(sub_data),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data), .rd_header(rd_header), .rd_last(rd_last),
        .slot_request(slot_request), .slot_grant(slot_grant), .slot_grant_id(slot_grant_id),
        .slot_release(slot_release), .slot_wr_ready(slot_wr_ready), .slot_wr_en(slot_wr_en),
        .slot_wr_slot(slot_wr_slot), .slot_wr_addr(slot_wr_addr), .slot_wr_data(slot_wr_data),
        .slot_fill_set(slot_fill_set), .slot_fill_slot(slot_fill_slot), .slot_fill_count(slot_fill_count),
        .command_valid(command_valid), .command_code(command_code), .command_finish(command_finish),
        .command_failed(command_failed), .media_full(media_full),
        .journal_request(journal_request), .journal_done(journal_done), .playback_enable(playback_enable),
        .stop_request(stop_request),
`ifdef INDEX_SECOND_RELEASE
        .encrypt_on(encrypt_on), .key_valid(key_valid), .key_busy(key_busy), .check_value(check_value),
        .required(required), .media_register(media_register), .media_register_written(media_register_written),
        .index_refusal_valid(index_refusal_valid),
        .index_refusal_cause(index_refusal_cause), .generation(generation), .generation_held(generation_held),
        .media_number(media_number), .media_marked(media_marked), .recording_busy(recording_busy),
        .framer_closed(framer_closed), .rec_encrypted(rec_encrypted), .rec_check_value(rec_check_value),
`endif
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata));

    // Write MEDIA_NUMBER, which the index takes from xts_engine
    task automatic write_media_number(input [31:0] value);
        @(posedge clk);
        media_write_value   <= value;
        media_write_request <= 1;
        @(posedge clk);
        media_write_request <= 0;
        @(posedge clk);
    endtask

    // Results
    integer passed = 0, failed = 0;

    // The index keeps next_recording + 1 in a register of its own, written wherever next_recording is, and an
    // open takes it in place of an adder; fail the run in the first cycle where the two disagree
    bit plus_reported = 0;
    always @(posedge clk) begin
        if (!rst && !plus_reported && index.next_recording_plus !== index.next_recording + 16'd1) begin
            plus_reported = 1;
            failed++;
            $display("  FAIL  next_recording_plus %04h against next_recording %04h at %0t", index.next_recording_plus,
                     index.next_recording, $time);
        end
    end

    task automatic check(input string name, input bit ok);
        if (ok) begin
            passed++;
            $display("  pass  %s", name);
        end else begin
            failed++;
            $display("  FAIL  %s", name);
        end
    endtask
