// Recording index
`default_nettype none
`include "robin_defs.vh"

module recording_index #(
    parameter JOURNAL_PAGES = 512
) (
    input  wire         clk_core,
    input  wire         rst_core,

    input  wire         alloc_valid,
    output reg          alloc_ready,
    output reg  [23:0]  alloc_unit,
    output reg  [3:0]   alloc_die,
    output reg  [10:0]  alloc_block_pair,
    output reg  [8:0]   alloc_page,
    output reg          alloc_media_full,

    input  wire         unit_done_valid,
    input  wire [23:0]  unit_done_unit,
    input  wire [2:0]   unit_done_status,

    input  wire         stop_request,
    input  wire         open_valid,
    output reg          open_ready,
    input  wire [47:0]  open_time,
    output reg  [15:0]  open_number,
    output reg          open_media_full,
    input  wire         close_valid,
    output reg          close_ready,
    input  wire [1:0]   close_reason,
    input  wire [47:0]  close_time,
    input  wire [31:0]  close_frames,

    input  wire         map_valid,
    output wire         map_ready,
    input  wire [23:0]  map_unit,
    output reg          map_done,
    output reg  [3:0]   map_die,
    output reg  [10:0]  map_block_pair,
    output reg  [8:0]   map_page,
    output reg          map_gap,
    output reg          map_beyond,

    input  wire         rec_query_valid,
    input  wire [15:0]  rec_query_number,
    output reg          rec_answer_valid,
    output reg  [23:0]  rec_first_unit,
    output reg  [23:0]  rec_last_unit,
    output reg          rec_found,
    output reg          rec_encrypted,
    output reg  [31:0]  rec_check_value,

    output reg          sub_valid,
    input  wire         sub_ready,
    output reg  [63:0]  sub_data,
    input  wire         cpl_valid,
    output reg          cpl_ready,
    input  wire [31:0]  cpl_data,
    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [31:0]  rd_data,
    input  wire         rd_header,
    input  wire         rd_last,

    output reg          slot_request,
    input  wire         slot_grant,
    input  wire [3:0]   slot_grant_id,
    output reg          slot_release,
    input  wire         slot_wr_ready,
    output wire         slot_wr_en,
    output wire [3:0]   slot_wr_slot,
    output wire [12:0]  slot_wr_addr,
    output wire [31:0]  slot_wr_data,
    output reg          slot_fill_set,
    output reg  [3:0]   slot_fill_slot,
    output reg  [6:0]   slot_fill_count,

    input  wire         command_valid,
    input  wire [7:0]   command_code,
    output reg          command_finish,
    output reg          command_failed,
    output reg          media_full,

    input  wire         journal_request,
    output reg          journal_done,

    input  wire         playback_enable,

    input  wire         encrypt_on,
    input  wire         key_valid,
    input  wire         key_busy,
    input  wire         required,
    input  wire [31:0]  check_value,
    input  wire [31:0]  media_register,
    input  wire         media_register_written,
    output reg          index_refusal_valid,
    output reg  [3:0]   index_refusal_cause,

    output reg  [15:0]  generation,
    output reg          generation_held,
    output reg  [31:0]  media_number,
    output reg          media_marked,
    output wire         recording_busy,
    output wire         framer_closed,

    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata
);

    localparam [31:0] JOURNAL_MAGIC_FIRST  = 32'h52534A4E;
    localparam [31:0] JOURNAL_MAGIC_SECOND = 32'h52534A32;
    localparam [3:0]  JOURNAL_DIE_A = 4'd0;
    localparam [3:0]  JOURNAL_DIE_B = 4'd13;
    localparam [4:0]  TAG_BASE      = 5'd16;
    localparam [8:0]  LAST_JOURNAL_PAGE = JOURNAL_PAGES[8:0] - 9'd1;

    localparam [2:0] SUB_PROGRAM      = 3'd1;
    localparam [2:0] SUB_READ         = 3'd3;
    localparam [2:0] SUB_ERASE        = 3'd4;
    localparam [2:0] SUB_CHECK_MARKER = 3'd7;

    localparam [3:0] CAUSE_NO_KEY     = 4'd7;
    localparam [3:0] CAUSE_REQUIRED   = 4'd8;
    localparam [3:0] CAUSE_GENERATION = 4'd10;

    localparam [1:0] REASON_POWER = 2'd1;
    localparam [1:0] REASON_LINK  = 2'd2;

    localparam [15:0] FLAG_CLOSED       = 16'h0001;
    localparam [15:0] FLAG_POWER_FAIL   = 16'h0002;
    localparam [15:0] FLAG_CLOCK_LOSS   = 16'h0004;
    localparam [15:0] FLAG_ENCRYPTED    = 16'h0008;

    // Loop kinds
    localparam [1:0] LOOP_MARKER  = 2'd0;
    localparam [1:0] LOOP_ERASE   = 2'd1;
    localparam [1:0] LOOP_JOURNAL = 2'd2;

    // Main states
    localparam [5:0]
        M_IDLE          = 6'd0,
        M_APPEND        = 6'd1,
        M_CLOSE_WRITE   = 6'd2,
        M_CLEAR         = 6'd3,
        M_LOOP_TOP      = 6'd4,
        M_LOOP_READ     = 6'd5,
        M_LOOP_CHECK    = 6'd6,
        M_CPL_WAIT      = 6'd7,
        M_CPL_WRITE     = 6'd8,
        M_LOOP_END      = 6'd9,
        M_RESET_STATE   = 6'd10,
        M_REBUILD       = 6'd11,
        M_REBUILD_WAIT  = 6'd12,
        M_SLOT_WAIT     = 6'd13,
        M_BUILD         = 6'd14,
        M_BUILD_DRAIN   = 6'd15,
        M_PROGRAM       = 6'd16,
        M_PROGRAM_WAIT  = 6'd17,
        M_JOURNAL_NEXT  = 6'd18,
        M_FINISH        = 6'd19,
        M_SCAN_ISSUE    = 6'd20,
        M_SCAN_WAIT     = 6'd21,
        M_SCAN_NEXT     = 6'd22,
        M_LOAD_ISSUE    = 6'd23,
        M_LOAD_CHECK    = 6'd24,
        M_GROWN_READ    = 6'd26,
        M_GROWN_WAIT    = 6'd27,
        M_GROWN_WRITE   = 6'd28,
        M_DRAIN         = 6'd29,
        M_LOOP_SETTLE   = 6'd30,
        M_CPL_SETTLE    = 6'd31,
        M_GROWN_SETTLE  = 6'd32,
        M_JOURNAL_START = 6'd33,
        M_GENERATION_WAIT = 6'd34,
        M_GENERATION    = 6'd35,
        M_NUMBER_WAIT   = 6'd42,
        M_SCAN_END      = 6'd36,
        M_PROBE         = 6'd25,
        M_PROBE_WALK    = 6'd37,
        M_PROBE_READ    = 6'd38,
        M_TAG_WAIT      = 6'd39,
        M_TAG_SETTLE    = 6'd40,
        M_TAG_READ      = 6'd41,
        M_PAIR_WALK     = 6'd48,
        M_PAIR_NEXT     = 6'd49,
        M_PAIR_READ     = 6'd50,
        M_PAIR_DONE     = 6'd52;

    // Erased units after the last programmed one that end the load's probe
    localparam [7:0] PROBE_RUN = 8'd128;

    // Tables
    reg         bad_write;
    reg  [9:0]  bad_address_a;
    reg  [31:0] bad_wdata;
    wire [31:0] bad_rdata_a;
    wire [9:0]  walk_table_address;
    wire [31:0] bad_rdata_b;

    reg         list_write;
    reg  [8:0]  list_address_a;
    reg  [31:0] list_wdata;
    wire [31:0] list_rdata_a;
    wire [8:0]  walk_list_address;
    wire [31:0] list_rdata_b;

    reg         record_write;
    reg  [9:0]  record_address_a;
    reg  [31:0] record_wdata;
    wire [31:0] record_rdata_a;
    reg  [8:0]  record_address_b;
    wire [31:0] record_rdata_b;

    index_ram #(.WIDTH(32), .ADDRESS_BITS(10)) bad_table (
        .clk(clk_core), .a_write(bad_write), .a_address(bad_address_a), .a_wdata(bad_wdata),
        .a_rdata(bad_rdata_a), .b_address(walk_table_address), .b_rdata(bad_rdata_b));

    index_ram #(.WIDTH(32), .ADDRESS_BITS(9)) lists (
        .clk(clk_core), .a_write(list_write), .a_address(list_address_a), .a_wdata(list_wdata),
        .a_rdata(list_rdata_a), .b_address(walk_list_address), .b_rdata(list_rdata_b));

    // Keep the block pairs of the operation loop's busy tags above the recording table, in words 512 to 639
    index_ram #(.WIDTH(32), .ADDRESS_BITS(10)) records (
        .clk(clk_core), .a_write(record_write), .a_address(record_address_a), .a_wdata(record_wdata),
        .a_rdata(record_rdata_a), .b_address({1'b0, record_address_b}), .b_rdata(record_rdata_b));

    // Index state
    reg  [23:0] next_unit;
    reg  [15:0] next_recording;
    reg  [15:0] next_recording_plus;   // next_recording + 1, written wherever next_recording is, so an open needs no adder
    reg  [15:0] base_number;
    reg  [6:0]  record_count;
    reg  [7:0]  defect_count;
    reg  [8:0]  gap_count;
    reg  [31:0] journal_sequence;
    reg         journal_pair;
    reg  [8:0]  journal_page;
    reg         spare_dirty;
    reg         active_full;
    reg         journal_held;
    reg         erase_pair;
    reg         erase_failed;
    reg         format_spare_failed;
    reg  [3:0]  journal_unerased;
    reg         page_stored;
    reg         spare_erasing;
    reg  [3:0]  journal_erased;
    reg         current_empty;
    reg  [1:0]  pair_used;
    reg  [15:0] bad_pairs;
    reg         gap_overflow;
    reg         defect_overflow;
    reg         table_full;
    reg         journal_failed;
    reg         load_failed;
    reg         index_loaded;
    reg         clear_only;
    reg  [7:0]  probe_run;
    reg  [10:0] probe_pair;
    reg  [8:0]  probe_page;
    reg         probe_stop;
    reg  [15:0] probe_busy;
    reg  [23:0] probe_end;
    reg         pair_second;
    reg  [63:0] pair_pages;
    reg  [15:0] pair_left;
    reg  [15:0] pair_none;
    reg  [15:0] pair_found;

    // Current recording
    reg         current_valid;
    reg         current_open;
    reg  [15:0] current_number;
    reg  [15:0] current_flags;
    reg  [23:0] current_first;
    reg  [23:0] current_last;
    reg  [47:0] current_start;
    reg  [47:0] current_end;
    reg  [31:0] current_frames;
    reg  [31:0] current_check;

    wire [23:0] last_allocated = next_unit - 24'd1;
    wire        journal_kept   = active_full || (spare_dirty && journal_page == LAST_JOURNAL_PAGE);

    // Last unit reported aborted while it was the last allocated unit
    reg         cut_valid;
    reg  [23:0] cut_unit;

    // Name only whole units after a power-fail close
    wire        power_closed = (current_flags & FLAG_POWER_FAIL) != 16'd0;
    reg         current_cut;
    reg  [23:0] current_last_kept;
    reg  [31:0] kept_frames;
    reg  [31:0] current_frames_now;
    reg  [4:0]  close_settle;
    wire [23:0] current_last_now = current_open ? last_allocated : current_last_kept;

    always @(posedge clk_core) begin
        current_cut        <= power_closed && cut_valid && cut_unit == current_last;
        current_last_kept  <= current_last - {23'd0, current_cut};
        kept_frames        <= {4'd0, current_last_kept - current_first + 24'd1, 4'd0};
        current_frames_now <= power_closed && current_frames > kept_frames ? kept_frames : current_frames;
    end

    function [31:0] current_word;
        input [2:0] index;
        case (index)
            3'd0:    current_word = {current_number, current_flags};
            3'd1:    current_word = {8'd0, current_first};
            3'd2:    current_word = {8'd0, current_last_now};
            3'd3:    current_word = current_start[47:16];
            3'd4:    current_word = {current_start[15:0], current_end[47:32]};
            3'd5:    current_word = current_end[31:0];
            3'd6:    current_word = current_frames_now;
            default: current_word = current_check;
        endcase
    endfunction

    // Write cursors per die
    // The cursors are LUT RAM, which has no reset and one write port. A die's walked entries count once its
    // walked bit is set, a capacity cut by a failure is kept apart until the next walk, and an exhausted bit
    // stands for pair 800h, so every writer keeps its own port.
    reg  [11:0] cursor_pair_memory     [0:15];
    reg  [19:0] cursor_start_memory    [0:15];
    reg  [9:0]  cursor_capacity_memory [0:15];
    reg  [9:0]  failed_capacity_memory [0:15];
    reg  [15:0] cursor_walked;
    reg  [15:0] cursor_failed;
    reg  [15:0] cursor_exhausted;
    reg  [15:0] cursor_truncated;

    wire [3:0]  next_die    = next_unit[3:0];
    wire [19:0] next_local  = next_unit[23:4];

    // Count of units die d has already received
    function [19:0] allocated_on_die;
        input [23:0] unit_counter;
        input [3:0]  die_number;
        allocated_on_die = unit_counter[23:4] + ((unit_counter[3:0] > die_number) ? 20'd1 : 20'd0);
    endfunction

    // Cursor of the die that gets the next unit, valid two cycles after any change
    reg  [11:0] selected_pair;
    reg  [19:0] selected_start;
    reg  [9:0]  selected_capacity;
    reg  [19:0] selected_room;
    reg         selected_used_up;
    reg  [1:0]  selected_age;

    // Unit outcome, one cycle behind its report
    reg         done_valid;
    reg  [23:0] done_unit;
    reg  [2:0]  done_status;
    reg  [11:0] done_pair;
    reg  [19:0] done_start;
    reg  [19:0] failed_die_allocated;
    reg         done_after_start;
    reg         done_truncated;
    reg         done_pair_moved;
    wire [3:0]  done_die             = done_unit[3:0];
    wire [19:0] failed_pair_capacity = failed_die_allocated - done_start;
    wire        failed_in_pair       = done_status == `CPL_FAIL && done_after_start && !done_truncated &&
                                       !done_pair_moved;

    // Walker and its users
    reg         walk_start;
    reg         walk_find_good;
    reg         walk_check_gaps;
    reg  [3:0]  walk_die;
    reg  [19:0] walk_local;
    reg  [10:0] walk_first_pair;
    reg  [23:0] walk_unit;
    wire        walk_busy;
    wire        walk_done;
    wire [10:0] walk_block_pair;
    wire [8:0]  walk_page;
    wire [19:0] walk_pair_start;
    wire [9:0]  walk_capacity;
    wire        walk_beyond;
    wire        walk_gap;
    reg  [1:0]  walk_owner;

    localparam [1:0] OWNER_NONE     = 2'd0;
    localparam [1:0] OWNER_ALLOC    = 2'd1;
    localparam [1:0] OWNER_MAIN     = 2'd2;
    localparam [1:0] OWNER_PLAYBACK = 2'd3;

    index_walker walker (
        .clk(clk_core), .reset(rst_core),
        .start(walk_start), .find_good(walk_find_good), .check_gaps(walk_check_gaps),
        .die(walk_die), .local_unit(walk_local), .first_pair(walk_first_pair), .unit(walk_unit),
        .defect_count(defect_count), .gap_count(gap_count), .busy(walk_busy),
        .done(walk_done), .block_pair(walk_block_pair), .page(walk_page), .pair_start(walk_pair_start),
        .capacity(walk_capacity), .beyond(walk_beyond), .gap(walk_gap),
        .table_address(walk_table_address), .bad_word(bad_rdata_b),
        .list_address(walk_list_address), .list_word(list_rdata_b));

    // Read the cursors of the next die, the reported die and the walked die
    wire [3:0]  report_die = unit_done_unit[3:0];

    wire [11:0] next_pair = cursor_exhausted[next_die] ? 12'h800 :
                            cursor_walked[next_die]    ? cursor_pair_memory[next_die] : 12'hFFF;
    wire [19:0] next_start = cursor_walked[next_die] ? cursor_start_memory[next_die] : 20'd0;
    wire [9:0]  next_capacity = cursor_failed[next_die] ? failed_capacity_memory[next_die] :
                                cursor_walked[next_die] ? cursor_capacity_memory[next_die] : 10'd0;

    wire [11:0] report_pair = cursor_exhausted[report_die] ? 12'h800 :
                              cursor_walked[report_die]    ? cursor_pair_memory[report_die] : 12'hFFF;
    wire [19:0] report_start = cursor_walked[report_die] ? cursor_start_memory[report_die] : 20'd0;

    wire [19:0] walked_start = cursor_walked[walk_die] ? cursor_start_memory[walk_die] : 20'd0;
    wire [9:0]  walked_capacity = cursor_failed[walk_die] ? failed_capacity_memory[walk_die] :
                                  cursor_walked[walk_die] ? cursor_capacity_memory[walk_die] : 10'd0;

    // Cut the capacity of a die whose current pair failed
    wire        cursor_cut = !rst_core && done_valid && failed_in_pair;

    always @(posedge clk_core) begin
        if (cursor_cut)
            failed_capacity_memory[done_die] <= failed_pair_capacity[9:0];
    end

    // Sum the walked die's next start a cycle ahead, forwarding a cut of that die in the same cycle
    // The walked die is set when a walk starts and holds for more than a cycle before the walk is done.
    reg  [19:0] walked_next_start;

    always @(posedge clk_core)
        walked_next_start <= walked_start + {10'd0, cursor_cut && done_die == walk_die ? failed_pair_capacity[9:0]
                                                                                       : walked_capacity};

    // Move a cursor at the end of an allocation or rebuild walk
    wire        cursor_move          = !rst_core && walk_done && walk_owner != OWNER_PLAYBACK;
    wire [11:0] cursor_move_pair     = walk_beyond ? 12'h800 : {1'b0, walk_block_pair};
    wire [19:0] cursor_move_start    = walk_owner == OWNER_ALLOC ? walked_next_start : walk_pair_start;
    wire [9:0]  cursor_move_capacity = walk_owner == OWNER_ALLOC ? 10'd512 : walk_capacity;

    always @(posedge clk_core) begin
        if (cursor_move) begin
            cursor_pair_memory[walk_die]     <= cursor_move_pair;
            cursor_start_memory[walk_die]    <= cursor_move_start;
            cursor_capacity_memory[walk_die] <= cursor_move_capacity;
        end
    end

    // Main state
    reg  [5:0]  state;
    reg  [5:0]  return_state;
    reg         close_resume;
    reg  [7:0]  command;
    reg         command_pending;
    reg         journal_pending;
    reg         journal_for_power;
    reg         journal_for_command;
    reg         journal_serving_power;
    reg         journal_request_previous;
    reg         command_running;
    reg         command_error;
    reg  [1:0]  loop_kind;
    reg  [15:0] loop_index;
    reg  [15:0] loop_end;
    reg         loop_loaded;
    reg  [3:0]  element_die;
    reg  [10:0] element_pair;
    reg  [7:0]  tag_rows [0:15];
    reg  [15:0] tag_row_used;
    reg  [31:0] completion;
    reg  [10:0] completion_pair;
    reg  [12:0] step;
    reg  [3:0]  slot_id;
    reg  [3:0]  slot_id_copy;
    reg         slot_granted;
    reg         fill_copy_pending;
    reg  [6:0]  fill_copy_count;
    reg         write_copy;
    reg  [12:0] build_address;
    reg  [12:0] build_stage1;
    reg  [12:0] build_stage2;
    reg  [12:0] build_stage3;
    reg  [3:0]  build_valid;
    reg  [1:0]  program_pending;
    reg  [3:0]  rebuild_die;

    // Load scan
    reg  [3:0]  load_die;
    reg         load_full;
    reg         scan_pair;
    reg  [8:0]  scan_page;
    reg         scan_half;
    reg         best_found;
    reg         best_pair;
    reg  [8:0]  best_page;
    reg  [31:0] best_sequence;
    reg  [15:0] best_generation;
    reg  [31:0] best_number;
    reg         best_mark;
    reg         read_erased;
    reg         read_bad;
    reg         read_aborted;
    reg         read_magic;
    reg  [31:0] read_sequence;
    reg  [15:0] read_generation;
    reg  [31:0] read_number;
    reg         read_mark;
    reg  [5:0]  read_codeword;
    reg  [6:0]  read_word;
    reg         read_completed;
    reg  [23:0] loaded_next_unit;
    reg  [15:0] loaded_next_recording;
    reg  [7:0]  loaded_records;
    reg  [7:0]  loaded_defects;
    reg  [15:0] loaded_gaps;

    assign rd_ready = 1'b1;

    // Read port, registered before any logic
    // The engine's read router drives rd_valid from its decoder FIFO pointers, so the port's registers keep that
    // cone out of the journal read and the load's probe. Read data still comes before its READ's completion,
    // which passes a slice of one cycle as well.
    reg         port_rd_valid;
    reg  [31:0] port_rd_data;
    reg         port_rd_header;
    reg         port_rd_last;

    always @(posedge clk_core) begin
        port_rd_valid  <= !rst_core && rd_valid;
        port_rd_data   <= rd_data;
        port_rd_header <= rd_header;
        port_rd_last   <= rd_last;
    end

    // Generation and media number
    // A restart at generation 0 keeps its media number only if it was written since the reset and no journal
    // page read since then holds it. The index keeps the newest page's number and the last number it wrote, and
    // compares every page that the command's own search reads.
    reg         generation_pending;
    reg         scan_for_generation;
    reg  [9:0]  newer_count;
    reg  [16:0] raised_generation;
    reg         media_written;
    reg  [31:0] command_number;
    reg         command_number_written;
    reg         copy_failed;

    // Media numbers of every journal page read or written since the reset
    // A restart keeps a new MEDIA_NUMBER only if no such page holds it, so the list must outlive the pages read.
    reg         number_pending;
    reg  [31:0] number_pending_value;
    reg         list_start;
    reg         list_insert;
    reg  [31:0] list_value;
    wire        list_busy;
    wire        list_found;
    wire        list_overflow;

    media_number_list numbers (
        .clk      (clk_core),
        .rst      (rst_core),
        .start    (list_start),
        .insert   (list_insert),
        .value    (list_value),
        .busy     (list_busy),
        .found    (list_found),
        .overflow (list_overflow)
    );

    wire        restart_allowed   = command_number_written && !list_found && !list_overflow;
    wire        generation_raised = (generation_held || (scan_for_generation && best_found)) && !raised_generation[16];

    always @(posedge clk_core) begin
        raised_generation <= {1'b0, generation_held ? generation : best_generation} + 17'd1 + {7'd0, newer_count};
    end

    // Extent of each journal pair over both dies, for the pages past the newest valid one
    // Every programmed page after the newest valid page counts as newer, whether neither die could read it or it is
    // an old page on a die whose erase of the pair failed.
    reg  [9:0]  first_extent;
    reg  [9:0]  second_extent;
    reg  [1:0]  pair_valid;
    reg  [9:0]  best_extent;
    reg  [9:0]  other_extent;
    reg         other_valid;
    reg         other_used;
    reg  [9:0]  past_best;
    reg  [31:0] sequence_past;
    reg         load_pair;
    reg  [8:0]  load_page;
    reg         load_spare_dirty;
    reg         load_erase;
    wire [9:0]  scan_extent = {1'b0, scan_page} + 10'd1;
    wire [9:0]  journal_pages = JOURNAL_PAGES;

    // Judge each scanned page a cycle ahead of its use, because its status and fields hold from the
    // completion on and the scan takes one page at a time
    reg         read_valid;
    reg         read_current;
    reg         read_newest;
    reg         first_grows;
    reg         second_grows;

    // Sequence less page of each copy's newest valid page, by pair and die
    // The journal writes a page's two copies with one sequence, so the pages of a copy that every erase of its pair
    // reached all give the best page's value. A copy whose newest page gives another holds pages of an earlier use of
    // the pair, which only a failed erase leaves, so the load writes no page to it until an erase of the pair succeeds.
    reg  [31:0] read_base;
    reg  [31:0] best_base;
    reg  [31:0] copy_base [0:3];
    reg  [3:0]  copy_seen;
    reg  [1:0]  copy_stale;

    // Copies by pair and die that hold a page programmed in the second block only
    // A journal page programs both blocks at once, so only a failed erase of the first block's pages leaves one.
    reg  [3:0]  copy_half;
    reg  [1:0]  load_stale;

    always @(posedge clk_core) begin
        read_base     <= read_sequence - {23'd0, scan_page};
        copy_stale[0] <= (copy_seen[{best_pair, 1'b0}] && copy_base[{best_pair, 1'b0}] != best_base) ||
                         copy_half[{best_pair, 1'b0}];
        copy_stale[1] <= (copy_seen[{best_pair, 1'b1}] && copy_base[{best_pair, 1'b1}] != best_base) ||
                         copy_half[{best_pair, 1'b1}];
        load_stale[0] <= load_pair == best_pair ? copy_stale[0] : copy_half[{load_pair, 1'b0}];
        load_stale[1] <= load_pair == best_pair ? copy_stale[1] : copy_half[{load_pair, 1'b1}];
        read_valid    <= !read_erased && !read_bad && read_magic;
        read_current  <= !read_erased && !read_bad && read_magic && read_sequence == best_sequence;
        read_newest   <= !read_erased && !read_bad && read_magic && (!best_found || read_sequence >= best_sequence);
        first_grows   <= !read_erased && !scan_pair && scan_extent > first_extent;
        second_grows  <= !read_erased && scan_pair && scan_extent > second_extent;
        best_extent   <= best_pair ? second_extent : first_extent;
        other_extent  <= best_pair ? first_extent : second_extent;
        other_valid   <= pair_valid[!best_pair];
        other_used    <= pair_used[!best_pair];
        past_best     <= (best_pair ? second_extent : first_extent) - {1'b0, best_page} - 10'd1;
        sequence_past <= best_sequence + {22'd0, newer_count};
    end

    // Pending list appends
    reg  [55:0] append_queue [0:15];
    reg  [3:0]  append_write;
    reg  [3:0]  append_read;
    reg  [4:0]  append_level;
    reg  [55:0] append_entry;
    wire        append_empty = append_level == 5'd0;

    // Free tag of a die
    function [3:0] free_tag;
        input [7:0] busy;
        integer k;
        begin
            free_tag = 4'd8;
            for (k = 7; k >= 0; k = k - 1)
                if (!busy[k])
                    free_tag = k[3:0];
        end
    endfunction

    // Free tag of the loaded element's die, one cycle old
    // An issue happens at most every fourth cycle, so the tag it takes is never offered twice.
    reg  [3:0] element_tag;

    // Table bit of a block pair
    wire [4:0]  element_bit      = 5'd31 - element_pair[4:0];
    wire [31:0] element_bit_mask = 32'h1 << element_bit;
    wire [4:0]  completion_bit   = 5'd31 - completion_pair[4:0];
    wire [31:0] completion_mask  = 32'h1 << completion_bit;
    wire [15:0] completion_index = {1'b0, completion_pair, completion[`CPL_DIE]};

    // Journal erases still to run, by pair and die
    wire [1:0]  journal_element = {loop_end == 16'd4 && completion_pair[0], completion[`CPL_DIE] == JOURNAL_DIE_B};
    wire [1:0]  journal_block   = {loop_end == 16'd4 ? completion_pair[0] : erase_pair, completion[`CPL_DIE] == JOURNAL_DIE_B};
    wire [3:0]  journal_undone  = ~journal_erased & (loop_end == 16'd4 ? 4'b1111 : 4'b0011);
    wire        completion_marked = (bad_rdata_a & completion_mask) != 32'd0;

    // Completion fields
    wire [3:0]  cpl_die    = cpl_data[`CPL_DIE];
    wire [2:0]  cpl_tag    = cpl_data[25:23];
    wire [2:0]  cpl_status = cpl_data[`CPL_STATUS];

    // Load probe
    // Take each probe header a cycle after the port's registers, from registers beside the probe
    // A die's read is still in flight when its header is taken, because its completion follows the codeword,
    // so the offset from the next unit is the same count of later units one cycle on.
    reg         probe_header_valid;
    reg  [3:0]  probe_header_die;

    always @(posedge clk_core) begin
        probe_header_valid <= !rst_core && port_rd_valid && port_rd_header && !port_rd_last &&
                              (!port_rd_data[`RDH_ERASED] || port_rd_data[`RDH_UNCORRECTABLE]);
        probe_header_die   <= port_rd_data[`RDH_DIE];
    end

    wire [3:0]  header_die     = probe_header_die;
    wire [3:0]  header_offset  = next_unit[3:0] - header_die - 4'd1;
    wire [3:0]  cpl_offset     = next_unit[3:0] - cpl_die - 4'd1;
    wire        probing        = state == M_PROBE || state == M_PROBE_WALK || state == M_PROBE_READ;
    wire        probe_done     = probe_stop || probe_run == PROBE_RUN || next_unit == 24'hFFFFFF;
    wire        header_hit     = probing && probe_header_valid && {4'd0, header_offset} < probe_run;
    wire        cpl_hit        = probing && cpl_valid && !cpl_ready && cpl_status != `CPL_OK && {4'd0, cpl_offset} < probe_run;
    wire [7:0]  probe_run_cut  = header_hit && (!cpl_hit || header_offset < cpl_offset) ? {4'd0, header_offset} :
                                 cpl_hit ? {4'd0, cpl_offset} : probe_run;
    wire        probe_issue    = state == M_PROBE_READ && !sub_valid;

    // Next pair of each die after the pair of its next unit, as block pair and first die-local unit
    reg  [10:0] pair_block_memory [0:15];
    reg  [19:0] pair_first_memory [0:15];
    wire        pair_reading = state == M_PAIR_READ;
    wire [3:0]  pair_pages_read = pair_pages[{rebuild_die, 2'b00} +: 4];

    // The next-pair read visits each die in two cycles: the first registers the die's count, block pair and busy
    // bit, the second acts on them, so no die select reaches the submission. A die's count and busy bit change
    // only in its own second cycle, and a completion that clears the busy bit between the two only defers the
    // die's next read to its next visit.
    reg         pair_phase;
    reg         pair_view_skip;
    reg         pair_view_busy;
    reg  [3:0]  pair_view_pages;
    reg  [10:0] pair_view_block;
    wire        pair_store   = state == M_PAIR_NEXT && walk_done && walk_owner == OWNER_MAIN && pair_second;

    always @(posedge clk_core) begin
        if (pair_store) begin
            pair_block_memory[rebuild_die] <= walk_block_pair;
            pair_first_memory[rebuild_die] <= walk_pair_start;
        end
    end

    function [3:0] lowest_die;
        input [15:0] dies;
        integer k;
        begin
            lowest_die = 4'd0;
            for (k = 15; k >= 0; k = k - 1)
                if (dies[k])
                    lowest_die = k[3:0];
        end
    endfunction

    // Busy tags of the operation loop, one LUT RAM row per die
    // A row counts only while its used bit is set, so clearing the used bits clears every row at once.
    wire [7:0]  element_row     = tag_row_used[element_die] ? tag_rows[element_die] : 8'd0;
    wire [7:0]  completion_row  = tag_row_used[cpl_die] ? tag_rows[cpl_die] : 8'd0;
    wire        loop_completion = (state == M_LOOP_TOP || state == M_DRAIN) && cpl_valid && !cpl_ready;
    // The operation loop, the journal search and the probe judge the stop from a copy registered beside them,
    // because the sequencer's stop register lies far away. A submission issued in the cycle in which the stop
    // rises reaches the tag engine under pf_quiesce, as one issued in the cycle before it already can.
    reg         stop_seen;
    always @(posedge clk_core)
        stop_seen <= stop_request && !rst_core;
    wire        power_stop      = journal_for_power || stop_seen;
    wire        loop_issue      = state == M_LOOP_TOP && !loop_completion && !power_stop &&
                                  loop_loaded && !sub_valid && element_tag != 4'd8;
    wire        tag_write       = !rst_core && (loop_completion || loop_issue);
    wire [3:0]  tag_write_die   = loop_completion ? cpl_die : element_die;
    wire [7:0]  tag_write_row   = loop_completion ? completion_row & ~(8'd1 << cpl_tag)
                                                  : element_row | (8'd1 << element_tag[2:0]);

    always @(posedge clk_core) begin
        if (tag_write)
            tag_rows[tag_write_die] <= tag_write_row;
    end

    // Journal words waiting for the slot write port, which the striper's own words take first
    reg  [31:0] write_queue [0:7];
    reg  [12:0] write_address;
    reg  [2:0]  write_head;
    reg  [2:0]  write_tail;
    reg  [3:0]  write_level;
    wire [3:0]  build_in_flight = {3'd0, build_valid[0]} + {3'd0, build_valid[1]} + {3'd0, build_valid[2]} +
                                  {3'd0, build_valid[3]};
    wire        build_credit    = write_level + build_in_flight < 4'd8;
    wire [31:0] write_entry     = write_queue[write_head];

    // Write each journal word to both slots, one per copy, so the two programs never share a slot
    assign slot_wr_en   = write_level != 4'd0 && slot_wr_ready;
    assign slot_wr_slot = write_copy ? slot_id_copy : slot_id;
    wire   write_pop    = slot_wr_en && write_copy;
    // Count the page address at the queue output, because the build queues its words in address order
    assign slot_wr_addr = write_address;
    assign slot_wr_data = write_entry;

    // Decode the page region a stage ahead of the table outputs
    // The counts and the sequence number hold still while a page is built, so the early decode sees the
    // values that the word select used to see, and only the open recording's word is taken late.
    // Take the regions from the bits of the address less 8, where the header wraps to the top and the records,
    // lists and bad-block table start at 0, 512 and 1,024, so no region needs a compare of its own
    wire [12:0] region_record = build_stage2 - 13'd8;
    reg         select_header;
    reg         select_record;
    reg         select_open;
    reg         select_list;
    reg         select_bad;
    reg  [31:0] sequence_next;

    always @(posedge clk_core) begin
        sequence_next  <= journal_sequence + 32'd1;
        select_header  <= &region_record[12:3];
        select_record  <= region_record[12:9] == 4'd0 && region_record[11:3] < {2'd0, record_count};
        select_open    <= region_record[12:9] == 4'd0 && region_record[11:3] == {2'd0, record_count};
        select_list    <= (region_record[12:8] == 5'b00010 && region_record[8:1] < defect_count) ||
                          (region_record[12:8] == 5'b00011 && (region_record[7:0] < gap_count[7:0] || gap_count[8]));
        select_bad     <= region_record[12:10] == 3'b001;
    end

    // Share one word select between the journal build and the close store, which never run together
    // The build stages are empty outside the build, so the select needs no state decode.
    wire [2:0]  stored_index = build_valid[2] ? build_stage3[2:0] : step[2:0];
    wire [31:0] stored_word  = current_word(stored_index);

    // Journal word for the build address three cycles back
    reg  [31:0] header_word;
    reg  [31:0] build_word;

    wire        page_generation = generation_held || generation_pending;

    always @* begin
        case (build_stage3[2:0])
            3'd0:    header_word = page_generation ? JOURNAL_MAGIC_SECOND : JOURNAL_MAGIC_FIRST;
            3'd1:    header_word = sequence_next;
            3'd2:    header_word = {8'd0, next_unit};
            3'd3:    header_word = {next_recording, {1'b0, record_count} + {7'd0, current_valid}, defect_count};
            3'd4:    header_word = {7'd0, gap_count, page_generation ? generation : 16'd0};
            3'd5:    header_word = page_generation ? {7'd0, media_marked, media_number[31:8]} : 32'd0;
            3'd6:    header_word = {page_generation ? media_number[7:0] : 8'd0, 24'd0};
            default: header_word = 32'd0;
        endcase
        build_word = (select_header ? header_word : 32'd0) |
                     (select_record ? record_rdata_a : 32'd0) |
                     (select_open && current_valid ? stored_word : 32'd0) |
                     (select_list ? list_rdata_a : 32'd0) |
                     (select_bad ? bad_rdata_a : 32'd0);
    end

    // Register the word before the queue, because the LUT RAM write data is a long route from the select
    reg  [31:0] built_entry;

    always @(posedge clk_core)
        built_entry <= build_word;

    // Load word placement
    wire [12:0] load_address = {read_codeword, read_word};
    wire [12:0] load_record  = load_address - 13'd8;

    // Page region of a load word by codeword and word, bad-block table above lists
    // The lists start at word 8 of codeword 4 and the bad-block table at word 8 of codeword 8.
    function [1:0] page_region;
        input [5:0] codeword;
        input [6:0] word;
        reg         past_header;
        begin
            past_header = word[6:3] != 4'd0;
            page_region = {(codeword == 6'd8 && past_header) || (codeword[5:3] == 3'b001 && codeword[2:0] != 3'd0) ||
                           (codeword == 6'd16 && !past_header),
                           (codeword == 6'd4 && past_header) || (codeword[5:2] == 4'b0001 && codeword[1:0] != 2'd0) ||
                           (codeword == 6'd8 && !past_header)};
        end
    endfunction

    // Write the bad-block table and the lists from flags set a cycle ahead
    // The flags stand for the main state and its conditions, so the write enables need no state decode. The
    // write data count only in a write cycle, so they load in every cycle and take no enable.
    reg         clear_pass;
    reg  [2:0]  append_phase;
    reg         append_gap;
    reg         mark_pending;
    reg         fold_pending;
    reg         load_pass;
    reg  [1:0]  load_region;
    wire        load_word        = load_pass && port_rd_valid && !port_rd_header;
    wire        completion_cut   = completion[22:20] == `CPL_ABORTED || completion[22:20] == `CPL_REJECTED;
    wire        completion_marks = !completion_cut &&
                                   (loop_kind == LOOP_MARKER ? completion[22:20] != `CPL_OK || completion[12]
                                                             : loop_kind == LOOP_ERASE && completion[22:20] != `CPL_OK);

    always @(posedge clk_core) begin
        bad_write  <= !rst_core && (clear_pass || mark_pending || fold_pending || (load_word && load_region[1]));
        bad_wdata  <= load_pass ? port_rd_data : clear_pass ? 32'd0 : bad_rdata_a | completion_mask;
        list_write <= !rst_core && ((append_phase[0] && append_gap) || append_phase[1] || append_phase[2] ||
                                    (load_word && load_region[0]));
        list_wdata <= load_pass       ? port_rd_data :
                      append_phase[0] ? {8'd0, append_entry[23:0]} :
                      append_phase[1] ? {4'd0, append_entry[3:0], 8'd0, 5'd0, append_entry[54:44]} :
                                        {12'd0, append_entry[43:24]};
    end

    // Submission record
    function [63:0] submission;
        input [2:0]  op;
        input [3:0]  die_number;
        input [2:0]  tag;
        input [10:0] block_pair;
        input [8:0]  page;
        input [3:0]  slot;
        input [6:0]  count;
        begin
            submission                  = 64'd0;
            submission[`SUB_OP]         = op;
            submission[`SUB_DIE]        = die_number;
            submission[`SUB_TAG]        = TAG_BASE + {2'd0, tag};
            submission[`SUB_BLOCK_PAIR] = block_pair;
            submission[`SUB_PAGE]       = page;
            submission[`SUB_SLOT]       = slot;
            submission[`SUB_CW_FIRST]   = 6'd0;
            submission[`SUB_CW_COUNT]   = count;
        end
    endfunction

    // Allocation requests
    reg         alloc_walk_request;
    reg         alloc_waiting;
    reg         main_walk_request;
    wire        rebuilding    = state == M_RESET_STATE || state == M_REBUILD || state == M_REBUILD_WAIT;
    wire        alloc_blocked = command_running || rebuilding || clear_only;

    // Hold an open while the spare journal pair is erased, and in the cycle that decides on that erase
    // The ERASE keeps dies 0 and 13 busy for up to tBERS, longer than the buffer pool lasts, so the
    // recording starts late rather than losing its first units.
    wire        open_held = spare_erasing || state == M_JOURNAL_START || state == M_JOURNAL_NEXT;

    // Judge an open a cycle ahead
    // The engine changes its mode and keys only under key_busy, a command changes the generation and the
    // tables only while it runs, and a close changes the count only while its entry is stored, so an open
    // waits a cycle after any of them ends and the judgement is never stale.
    reg  [3:0]  open_cause;
    reg         open_refused;
    reg         open_settle;
    wire [3:0]  open_cause_next = encrypt_on ? (!key_valid ? CAUSE_NO_KEY :
                                                !generation_held || media_number == 32'd0 ? CAUSE_GENERATION : 4'd0) :
                                               (required || media_marked ? CAUSE_REQUIRED : 4'd0);

    always @(posedge clk_core) begin
        open_settle  <= key_busy || command_running || current_valid;
        open_cause   <= open_cause_next;
        open_refused <= media_full || record_count == 7'd64 || !index_loaded || open_cause_next != 4'd0;
    end

    // Tell the engine when a key or mode change must wait, and when no recording is left open
    assign recording_busy = open_valid || current_valid;
    assign framer_closed  = !open_valid && !current_open;

    assign map_ready = map_valid && !walk_busy && !walk_start && !alloc_walk_request && !main_walk_request;

    always @(posedge clk_core) begin
        alloc_ready      <= 1'b0;
        open_ready       <= 1'b0;
        close_ready      <= 1'b0;
        map_done         <= 1'b0;
        cpl_ready        <= 1'b0;
        slot_release     <= 1'b0;
        slot_fill_set    <= 1'b0;
        command_finish   <= 1'b0;
        journal_done     <= 1'b0;
        record_write     <= 1'b0;
        walk_start       <= 1'b0;
        index_refusal_valid <= 1'b0;
        list_start       <= 1'b0;

        if (rst_core) begin
            state               <= M_CLEAR;
            return_state        <= M_IDLE;
            clear_pass          <= 1'b1;
            clear_only          <= 1'b1;
            append_phase        <= 3'd0;
            mark_pending        <= 1'b0;
            fold_pending        <= 1'b0;
            load_pass           <= 1'b0;
            close_resume        <= 1'b0;
            step                <= 13'd0;
            next_unit           <= 24'd0;
            next_recording      <= 16'd0;
            next_recording_plus <= 16'd1;
            base_number         <= 16'd0;
            record_count        <= 7'd0;
            defect_count        <= 8'd0;
            gap_count           <= 9'd0;
            journal_sequence    <= 32'd0;
            journal_pair        <= 1'b0;
            journal_page        <= 9'd0;
            spare_dirty         <= 1'b0;
            active_full         <= 1'b0;
            journal_held        <= 1'b0;
            erase_pair          <= 1'b0;
            erase_failed        <= 1'b0;
            format_spare_failed <= 1'b0;
            journal_unerased    <= 4'd0;
            page_stored         <= 1'b0;
            spare_erasing       <= 1'b0;
            journal_erased      <= 4'd0;
            current_empty       <= 1'b0;
            pair_used           <= 2'b00;
            bad_pairs           <= 16'd0;
            gap_overflow        <= 1'b0;
            defect_overflow     <= 1'b0;
            table_full          <= 1'b0;
            journal_failed      <= 1'b0;
            load_failed         <= 1'b0;
            index_loaded        <= 1'b0;
            generation          <= 16'd0;
            generation_held     <= 1'b0;
            media_number        <= 32'd0;
            media_marked        <= 1'b0;
            generation_pending  <= 1'b0;
            scan_for_generation <= 1'b0;
            newer_count         <= 10'd0;
            media_written       <= 1'b0;
            command_number      <= 32'd0;
            command_number_written <= 1'b0;
            number_pending      <= 1'b0;
            list_start          <= 1'b0;
            copy_failed         <= 1'b0;
            index_refusal_cause <= 4'd0;
            media_full          <= 1'b0;
            current_valid       <= 1'b0;
            current_open        <= 1'b0;
            cut_valid           <= 1'b0;
            cut_unit            <= 24'd0;
            close_settle        <= 5'd0;
            command             <= 8'd0;
            command_pending     <= 1'b0;
            command_running     <= 1'b0;
            command_error       <= 1'b0;
            command_failed      <= 1'b0;
            journal_pending     <= 1'b0;
            journal_for_power   <= 1'b0;
            journal_for_command <= 1'b0;
            journal_serving_power    <= 1'b0;
            journal_request_previous <= 1'b0;
            tag_row_used        <= 16'd0;
            sub_valid           <= 1'b0;
            sub_data            <= 64'd0;
            slot_request        <= 1'b0;
            slot_id             <= 4'd0;
            slot_id_copy        <= 4'd0;
            slot_granted        <= 1'b0;
            fill_copy_pending   <= 1'b0;
            fill_copy_count     <= 7'd0;
            write_copy          <= 1'b0;
            slot_fill_slot      <= 4'd0;
            build_valid         <= 4'd0;
            write_head          <= 3'd0;
            write_tail          <= 3'd0;
            write_level         <= 4'd0;
            append_write        <= 4'd0;
            append_read         <= 4'd0;
            append_level        <= 5'd0;
            alloc_walk_request  <= 1'b0;
            alloc_waiting       <= 1'b0;
            main_walk_request   <= 1'b0;
            walk_owner          <= OWNER_NONE;
            cursor_truncated    <= 16'd0;
            cursor_walked       <= 16'd0;
            cursor_failed       <= 16'd0;
            cursor_exhausted    <= 16'd0;
            selected_age        <= 2'd0;
            done_valid          <= 1'b0;
            alloc_unit          <= 24'd0;
            alloc_die           <= 4'd0;
            alloc_block_pair    <= 11'd0;
            alloc_page          <= 9'd0;
            alloc_media_full    <= 1'b0;
            open_number         <= 16'd0;
            open_media_full     <= 1'b0;
            map_die             <= 4'd0;
            map_block_pair      <= 11'd0;
            map_page            <= 9'd0;
            map_gap             <= 1'b0;
            map_beyond          <= 1'b0;
        end else begin

            // Decode the merged table writes of the next cycle
            mark_pending <= state == M_CPL_SETTLE && completion_marks;
            fold_pending <= state == M_GROWN_WRITE && step[12:10] == 3'b110;

            // Note a write of MEDIA_NUMBER since the reset
            if (media_register_written)
                media_written <= 1'b1;

            // Hand a page's media number to the list
            if (number_pending && !list_busy && !list_start) begin
                list_start     <= 1'b1;
                list_insert    <= 1'b1;
                list_value     <= number_pending_value;
                number_pending <= 1'b0;
            end

            // Mark the media once encryption is required
            if (required)
                media_marked <= 1'b1;

            // Latch commands and journal requests
            if (command_valid) begin
                command_pending <= 1'b1;
                command         <= command_code;
            end

            // Refuse a command that would start under the power fail, because the engine takes no ERASE and issues
            // no READ from then on
            if (stop_request && (command_valid || command_pending)) begin
                command_pending <= 1'b0;
                command_finish  <= 1'b1;
                command_failed  <= 1'b1;
            end
            journal_request_previous <= journal_request;
            if (journal_request && !journal_request_previous)
                journal_for_power <= 1'b1;

            // Pick a free tag
            element_tag <= free_tag(element_row);
            if (tag_write)
                tag_row_used[tag_write_die] <= tag_write_row != 8'd0;

            // Select the cursors
            selected_pair     <= next_pair;
            selected_start    <= next_start;
            selected_capacity <= next_capacity;
            selected_room     <= next_local - selected_start;
            selected_used_up  <= next_local - selected_start >= {10'd0, selected_capacity};
            if (selected_age != 2'd3)
                selected_age <= selected_age + 2'd1;
            if (unit_done_valid || walk_done || alloc_blocked || alloc_ready)
                selected_age <= 2'd0;

            // Unit outcomes
            done_valid  <= unit_done_valid && unit_done_status != `CPL_OK;
            done_unit   <= unit_done_unit;
            done_status <= unit_done_status;
            done_pair   <= report_pair;
            done_start  <= report_start;
            failed_die_allocated <= allocated_on_die(next_unit, report_die);
            done_after_start     <= unit_done_unit[23:4] >= report_start;

            // Note a cursor change that lands while the outcome waits
            done_truncated  <= cursor_truncated[unit_done_unit[3:0]] ||
                               (done_valid && failed_in_pair && done_die == unit_done_unit[3:0]);
            done_pair_moved <= walk_done && walk_owner != OWNER_PLAYBACK && walk_die == unit_done_unit[3:0];
            if (done_valid) begin
                append_queue[append_write] <= {failed_in_pair, done_pair[10:0], failed_die_allocated,
                                               done_unit};
                if (failed_in_pair) begin
                    cursor_truncated[done_die] <= 1'b1;
                    cursor_failed[done_die]    <= 1'b1;
                end
                if (append_level != 5'd16) begin
                    append_write <= append_write + 4'd1;
                    append_level <= append_level + 5'd1;
                end else begin
                    gap_overflow <= 1'b1;
                end
            end

            // Hold the store of a closed recording for 16 cycles, because a cut can be reported three cycles
            // after a power-fail close and the whole-unit view above follows it four cycles later
            if (close_settle != 5'd0)
                close_settle <= close_settle - 5'd1;

            // Note a cut of the last allocated unit
            if (unit_done_valid && unit_done_status == `CPL_ABORTED && unit_done_unit == last_allocated) begin
                cut_valid <= 1'b1;
                cut_unit  <= unit_done_unit;
            end

            // Recording open
            // Refuse it until the tables are known, because after a reset the next unit is 0 and its pages may hold data
            // Answer no open during a power fail, because its journal may already be under way
            // Hold it while the engine changes its keys or mode, and refuse it for the key state
            if (open_valid && !open_ready && !current_valid && !alloc_blocked && !open_held && !stop_request &&
                !key_busy && !open_settle) begin
                open_ready <= 1'b1;
                if (open_cause != 4'd0) begin
                    index_refusal_valid <= 1'b1;
                    index_refusal_cause <= open_cause;
                end
                if (open_refused) begin
                    open_media_full <= 1'b1;
                    table_full      <= record_count == 7'd64;
                end else begin
                    open_media_full <= 1'b0;
                    open_number     <= next_recording;
                    next_recording      <= next_recording_plus;
                    next_recording_plus <= next_recording_plus + 16'd1;
                    current_valid   <= 1'b1;
                    current_open    <= 1'b1;
                    cut_valid       <= 1'b0;
                    if (encrypt_on)
                        media_marked <= 1'b1;
                end
            end

            // Follow the fields of the next recording while none is current, so that the open's own cycle loads
            // them without its judgement reaching every field. Every read of a field is gated by current_valid.
            if (!current_valid) begin
                current_number <= next_recording;
                current_flags  <= encrypt_on ? FLAG_ENCRYPTED : 16'd0;
                current_check  <= encrypt_on ? check_value : 32'd0;
                current_first  <= next_unit;
                current_start  <= open_time;
                current_end    <= 48'd0;
                current_frames <= 32'd0;
            end

            // Recording close
            // Hold it while the striper waits for a unit, because the slot can already hold the recording's last
            // frames and the unit must be allocated, and cut after a stop, before the close takes the last unit.
            if (close_valid && !close_ready && current_open && !alloc_valid) begin
                close_ready    <= 1'b1;
                current_open   <= 1'b0;
                close_settle   <= 5'd16;
                current_last   <= last_allocated;
                current_end    <= close_time;
                current_frames <= close_frames;
                current_empty  <= close_frames == 32'd0 && next_unit == current_first;
                current_flags  <= (current_flags & FLAG_ENCRYPTED) | FLAG_CLOSED |
                                  (close_reason == REASON_POWER ? FLAG_POWER_FAIL : 16'd0) |
                                  (close_reason == REASON_LINK  ? FLAG_CLOCK_LOSS : 16'd0);
                if (close_reason != REASON_POWER)
                    journal_pending <= 1'b1;
            end else if (close_valid && !close_ready && !current_open) begin
                close_ready <= 1'b1;
            end

            // Allocate the next unit
            // Hold allocation while an outcome is applied, so its count of the die's units stays exact
            if (alloc_valid && !alloc_ready && !alloc_waiting && !alloc_blocked && selected_age[1] &&
                !done_valid && !unit_done_valid) begin
                if (media_full || next_unit == 24'hFFFFFF || selected_pair[11]) begin
                    alloc_ready      <= 1'b1;
                    alloc_media_full <= 1'b1;
                    media_full       <= 1'b1;
                end else if (selected_used_up) begin
                    alloc_walk_request <= 1'b1;
                    alloc_waiting      <= 1'b1;
                end else begin
                    alloc_ready      <= 1'b1;
                    alloc_media_full <= 1'b0;
                    alloc_unit       <= next_unit;
                    alloc_die        <= next_die;
                    alloc_block_pair <= selected_pair[10:0];
                    alloc_page       <= selected_room[8:0];
                    next_unit        <= next_unit + 24'd1;
                end
            end

            // Apply a finished walk ahead of the next start, because a walk can start in the cycle
            // its predecessor reports done and must keep the owner it is given there
            if (walk_done) begin
                walk_owner <= OWNER_NONE;
                case (walk_owner)
                    OWNER_ALLOC: begin
                        alloc_waiting              <= 1'b0;
                        cursor_truncated[walk_die] <= 1'b0;
                        cursor_walked[walk_die]    <= 1'b1;
                        cursor_failed[walk_die]    <= 1'b0;
                        cursor_exhausted[walk_die] <= 1'b0;
                    end
                    OWNER_PLAYBACK: begin
                        map_done       <= 1'b1;
                        map_die        <= walk_die;
                        map_block_pair <= walk_block_pair;
                        map_page       <= walk_page;
                        map_gap        <= walk_gap;
                        map_beyond     <= walk_beyond;
                    end
                    default: begin
                        cursor_truncated[walk_die] <= walk_capacity != 10'd512;
                        cursor_walked[walk_die]    <= 1'b1;
                        cursor_failed[walk_die]    <= 1'b0;
                        cursor_exhausted[walk_die] <= 1'b0;
                    end
                endcase
            end

            // Share the walker
            if (!walk_busy && !walk_start) begin
                if (alloc_walk_request) begin
                    alloc_walk_request <= 1'b0;
                    walk_owner         <= OWNER_ALLOC;
                    walk_start         <= 1'b1;
                    walk_find_good     <= 1'b1;
                    walk_check_gaps    <= 1'b0;
                    walk_die           <= next_die;
                    walk_first_pair    <= selected_pair[10:0] + 11'd1;
                    if (selected_pair[10:0] == 11'd2047) begin
                        walk_start <= 1'b0;
                        alloc_waiting <= 1'b0;
                        cursor_exhausted[next_die] <= 1'b1;
                    end
                end else if (main_walk_request) begin
                    main_walk_request <= 1'b0;
                    walk_owner        <= OWNER_MAIN;
                    walk_start        <= 1'b1;
                    walk_find_good    <= 1'b0;
                    walk_check_gaps   <= 1'b0;
                    walk_die          <= rebuild_die;
                    walk_local        <= allocated_on_die(next_unit, rebuild_die);
                    walk_first_pair   <= `FIRST_DATA_BLOCK_PAIR;
                end else if (map_valid) begin
                    walk_owner      <= OWNER_PLAYBACK;
                    walk_start      <= 1'b1;
                    walk_find_good  <= 1'b0;
                    walk_check_gaps <= 1'b1;
                    walk_die        <= map_unit[3:0];
                    walk_local      <= map_unit[23:4];
                    walk_unit       <= map_unit;
                    walk_first_pair <= `FIRST_DATA_BLOCK_PAIR;
                end
            end

            // Queue built words and hand them to the slot pool
            if (build_valid[3])
                write_queue[write_tail] <= built_entry;
            write_tail  <= write_tail + {2'd0, build_valid[3]};
            write_head  <= write_head + {2'd0, write_pop};
            write_level <= write_level + {3'd0, build_valid[3]} - {3'd0, write_pop};
            if (slot_wr_en)
                write_copy <= !write_copy;
            if (write_pop)
                write_address <= write_address + 13'd1;

            // Set the second copy's fill count a cycle after the first
            if (fill_copy_pending) begin
                fill_copy_pending <= 1'b0;
                slot_fill_set     <= 1'b1;
                slot_fill_slot    <= slot_id_copy;
                slot_fill_count   <= fill_copy_count;
            end

            // Take completions wherever the main state allows
            if (sub_valid && sub_ready)
                sub_valid <= 1'b0;

            // Take the probe's reads in any order, one per die
            // Count an unreadable page or a failed read as programmed, because a program cut by the reset can leave
            // one. Only a die's latest probed unit is in flight, so the die gives how many units were probed after it,
            // and the run of units since the last programmed one drops to that count.
            if (probing && cpl_valid && !cpl_ready) begin
                cpl_ready           <= 1'b1;
                probe_busy[cpl_die] <= 1'b0;
            end
            if (probing)
                probe_run <= probe_run_cut + {7'd0, probe_issue};

            if (!pair_reading)
                pair_phase <= 1'b0;

            // Take the next-pair reads in any order, counting a page as the probe does
            if (pair_reading && cpl_valid && !cpl_ready) begin
                cpl_ready           <= 1'b1;
                probe_busy[cpl_die] <= 1'b0;
                if (cpl_status != `CPL_OK)
                    pair_found[cpl_die] <= 1'b1;
            end
            if (pair_reading && probe_header_valid)
                pair_found[probe_header_die] <= 1'b1;

            case (state)
                M_IDLE: begin
                    step <= 13'd0;
                    if (!append_empty) begin
                        append_entry <= append_queue[append_read];
                        append_read  <= append_read + 4'd1;
                        append_level <= append_level - 5'd1 + ((done_valid && append_level != 5'd16) ? 5'd1 : 5'd0);
                        // Note the room in the gap list here, because only the append itself moves the count
                        append_phase <= 3'b001;
                        append_gap   <= gap_count != 9'd256;
                        state        <= M_APPEND;
                    end else if (current_valid && !current_open) begin
                        if (close_settle == 5'd0)
                            state <= M_CLOSE_WRITE;
                    end else if (journal_for_power && !index_loaded) begin
                        // Write no journal from empty tables, which would hide the newest page on flash
                        journal_for_power <= 1'b0;
                        journal_done      <= 1'b1;
                    end else if (journal_for_power || journal_pending) begin
                        journal_pending       <= 1'b0;
                        journal_for_command   <= 1'b0;
                        journal_serving_power <= journal_for_power;
                        journal_for_power     <= 1'b0;
                        state                 <= M_JOURNAL_START;
                    end else if (command_pending && !stop_request) begin
                        command_pending <= 1'b0;
                        command_error   <= 1'b0;
                        page_stored     <= 1'b0;
                        case (command)
                            8'd1, 8'd2, 8'd3: begin
                                tag_row_used <= 16'd0;
                                loop_loaded <= 1'b0;
                                // Refuse a bulk erase while playback is enabled, because its reads would return erased pages
                                if (current_valid || (command == 8'd2 && playback_enable)) begin
                                    command_finish <= 1'b1;
                                    command_failed <= 1'b1;
                                end else begin
                                    command_running     <= 1'b1;
                                    load_die            <= JOURNAL_DIE_A;
                                    best_found          <= 1'b0;
                                    scan_pair           <= 1'b0;
                                    scan_page           <= 9'd0;
                                    scan_half           <= 1'b0;
                                    load_full           <= 1'b0;
                                    pair_used           <= 2'b00;
                                    pair_valid          <= 2'b00;
                                    copy_seen           <= 4'd0;
                                    copy_half           <= 4'd0;
                                    first_extent        <= 10'd0;
                                    second_extent       <= 10'd0;
                                    newer_count         <= 10'd0;
                                    scan_for_generation <= command != 8'd3;
                                    state               <= M_SCAN_ISSUE;

                                    // Take the media number for a format or bulk erase in the cycle it starts
                                    command_number         <= media_register;
                                    command_number_written <= media_written || media_register_written;

                                    // A load holds no generation until its page is written
                                    if (command == 8'd3) begin
                                        index_loaded       <= 1'b0;
                                        generation_held    <= 1'b0;
                                        generation_pending <= 1'b0;
                                    end else if (generation_held) begin
                                        state <= M_GENERATION_WAIT;
                                    end
                                end
                            end
                            8'd4: if (!index_loaded) begin
                                command_finish <= 1'b1;
                                command_failed <= 1'b1;
                            end else begin
                                journal_for_command   <= 1'b1;
                                journal_serving_power <= journal_for_power;
                                journal_for_power     <= 1'b0;
                                state                 <= M_JOURNAL_START;
                            end
                            default: begin
                                command_finish <= 1'b1;
                                command_failed <= 1'b1;
                            end
                        endcase
                    end
                end

                // Append a gap and a grown defect
                M_APPEND: begin
                    step         <= step + 13'd1;
                    append_phase <= {append_phase[1:0], 1'b0};
                    case (step[2:0])
                        3'd0: begin
                            if (gap_count != 9'd256) begin
                                list_address_a <= 9'd256 + gap_count;
                                gap_count      <= gap_count + 9'd1;
                            end else begin
                                gap_overflow <= 1'b1;
                            end
                            if (!append_entry[55]) begin
                                append_phase <= 3'b000;
                                state        <= M_IDLE;
                            end else if (defect_count == 8'd128) begin
                                defect_overflow <= 1'b1;
                                append_phase    <= 3'b000;
                                state           <= M_IDLE;
                            end
                        end
                        3'd1:
                            list_address_a <= {defect_count, 1'b0};
                        default: begin
                            list_address_a <= {defect_count, 1'b1};
                            defect_count   <= defect_count + 8'd1;
                            state          <= M_IDLE;
                        end
                    endcase
                end

                // Store a closed recording, or drop one that closed with no frame and no unit
                // The drop waits for this state, because a journal build in progress may have counted the entry.
                M_CLOSE_WRITE: begin
                    record_write     <= !current_empty;
                    record_address_a <= {1'b0, record_count[5:0], step[2:0]};
                    record_wdata     <= stored_word;
                    step             <= step + 13'd1;
                    if (step[2:0] == 3'd7) begin
                        record_count  <= record_count + {6'd0, !current_empty};
                        current_valid <= 1'b0;

                        // Give a dropped recording's number to the next open, so the table's numbers stay consecutive
                        if (current_empty) begin
                            next_recording      <= next_recording - 16'd1;
                            next_recording_plus <= next_recording;
                        end
                        close_resume  <= 1'b0;
                        state         <= close_resume ? M_PROGRAM_WAIT : M_IDLE;
                    end
                end

                // Clear the bad-block table before the marker scan
                M_CLEAR: begin
                    step          <= step + 13'd1;
                    bad_address_a <= step[9:0];
                    if (step == 13'd1023) begin
                        clear_pass  <= 1'b0;
                        step        <= 13'd0;
                        loop_loaded <= 1'b0;
                        bad_pairs   <= 16'd0;
                        loop_kind   <= LOOP_MARKER;
                        loop_index  <= 16'd0;
                        loop_end    <= 16'd32768;
                        state       <= clear_only ? M_RESET_STATE : M_LOOP_TOP;
                    end
                end

                // Operation loop over dies and block pairs
                M_LOOP_TOP: begin
                    if (loop_completion) begin
                        cpl_ready       <= 1'b1;
                        completion      <= cpl_data;
                        record_address_a <= {3'b100, cpl_die, cpl_tag};
                        state            <= M_TAG_WAIT;
                    end else if (power_stop && !sub_valid) begin
                        // Fail a command unless its page is written and only the spare erase after it is cut
                        if ((command_running || journal_for_command) && return_state != M_FINISH)
                            command_error <= 1'b1;
                        loop_loaded   <= 1'b0;
                        state         <= M_DRAIN;
                    end else if (loop_loaded) begin
                        if (loop_issue) begin
                            sub_valid <= 1'b1;
                            sub_data  <= submission(loop_kind == LOOP_MARKER ? SUB_CHECK_MARKER : SUB_ERASE,
                                                    element_die, element_tag[2:0], element_pair, 9'd0, 4'd0, 7'd0);
                            record_write     <= 1'b1;
                            record_address_a <= {3'b100, element_die, element_tag[2:0]};
                            record_wdata     <= {21'd0, element_pair};
                            loop_loaded <= 1'b0;
                            loop_index  <= loop_index + 16'd1;
                        end
                    end else if (loop_index == loop_end) begin
                        if (tag_row_used == 16'd0 && !sub_valid) begin
                            if (loop_kind == LOOP_JOURNAL && journal_undone != 4'd0)
                                loop_index <= 16'd0;
                            else
                                state <= M_LOOP_END;
                        end
                    end else if (loop_kind == LOOP_JOURNAL && !journal_undone[loop_index[1:0]]) begin
                        // Skip a journal erase that has completed, so an abort repeats only its own die
                        loop_index <= loop_index + 16'd1;
                    end else begin
                        if (loop_kind == LOOP_JOURNAL) begin
                            element_die  <= loop_index[0] ? JOURNAL_DIE_B : JOURNAL_DIE_A;
                            element_pair <= {10'd0, loop_end == 16'd4 ? loop_index[1] : erase_pair};
                        end else begin
                            element_die  <= loop_index[3:0];
                            element_pair <= loop_index[14:4];
                        end
                        bad_address_a <= {loop_index[3:0], loop_index[14:9]};
                        state         <= M_LOOP_READ;
                    end
                end

                M_LOOP_READ: state <= M_LOOP_SETTLE;

                M_LOOP_SETTLE: state <= M_LOOP_CHECK;

                // Skip bad pairs in a bulk erase
                M_LOOP_CHECK: begin
                    state <= M_LOOP_TOP;
                    if (loop_kind == LOOP_ERASE && (bad_rdata_a & element_bit_mask) != 32'd0) begin
                        loop_index <= loop_index + 16'd1;
                    end else begin
                        loop_loaded <= 1'b1;
                    end
                end

                // Read the completed tag's block pair, then its word of the bad-block table
                M_TAG_WAIT: state <= M_TAG_SETTLE;

                M_TAG_SETTLE: state <= M_TAG_READ;

                M_TAG_READ: begin
                    completion_pair <= record_rdata_a[10:0];
                    bad_address_a   <= {completion[`CPL_DIE], record_rdata_a[10:5]};
                    state           <= M_CPL_WAIT;
                end

                M_CPL_WAIT: state <= M_CPL_SETTLE;

                M_CPL_SETTLE: state <= M_CPL_WRITE;

                // Mark a pair bad from its completion
                // A flash reset aborts good pairs too, so an aborted operation moves the loop back to it, and the
                // operations issued after it are repeated. A repeat counts a pair once. A journal loop instead
                // repeats only its aborted erases, in a further pass once every erase of the pass has completed.
                M_CPL_WRITE: begin
                    state <= M_LOOP_TOP;
                    if (completion_cut) begin
                        if (loop_kind != LOOP_JOURNAL) begin
                            loop_loaded <= 1'b0;
                            if (completion_index < loop_index)
                                loop_index <= completion_index;
                        end
                    end else if (loop_kind == LOOP_MARKER) begin
                        if (completion[22:20] != `CPL_OK || completion[12])
                            bad_pairs <= bad_pairs + {15'd0, !completion_marked};
                    end else begin
                        if (loop_kind == LOOP_JOURNAL) begin
                            journal_erased[journal_element] <= 1'b1;
                            journal_unerased[journal_block] <= completion[22:20] != `CPL_OK;
                        end
                        if (completion[22:20] != `CPL_OK && loop_kind == LOOP_ERASE) begin
                            bad_pairs <= bad_pairs + {15'd0, !completion_marked};
                        end else if (completion[22:20] != `CPL_OK) begin
                            command_error <= command_running || journal_for_command;
                            erase_failed  <= 1'b1;
                            if (journal_element[1])
                                format_spare_failed <= 1'b1;
                        end
                    end
                end

                // Drain outstanding operations before giving up
                M_DRAIN: begin
                    if (loop_completion) begin
                        cpl_ready <= 1'b1;
                    end else if (tag_row_used == 16'd0 && !sub_valid) begin
                        spare_erasing <= 1'b0;
                        // End the command and leave the power-fail journal to the idle state, which writes it only
                        // from complete tables
                        return_state  <= M_IDLE;
                        state         <= command_running || journal_for_command ? M_FINISH : M_IDLE;
                    end
                end

                M_LOOP_END: begin
                    loop_loaded <= 1'b0;
                    if (loop_kind == LOOP_MARKER && command == 8'd2) begin
                        step  <= 13'd0;
                        state <= M_GROWN_READ;
                    end else if (loop_kind == LOOP_MARKER) begin
                        erase_failed <= 1'b0;
                        format_spare_failed <= 1'b0;
                        loop_kind    <= LOOP_JOURNAL;
                        journal_erased <= 4'd0;
                        loop_index   <= 16'd0;
                        loop_end     <= 16'd4;
                        return_state <= M_RESET_STATE;
                        state        <= M_LOOP_TOP;
                    end else if (loop_kind == LOOP_ERASE) begin
                        state <= M_RESET_STATE;
                    end else begin
                        spare_erasing <= 1'b0;
                        if (loop_end == 16'd2 && !erase_failed && erase_pair != journal_pair) begin
                            spare_dirty <= active_full;
                            if (active_full) begin
                                journal_pair <= erase_pair;
                                journal_page <= 9'd0;
                                active_full  <= 1'b0;
                            end
                        end
                        state <= return_state;
                    end
                end

                // Start from empty tables
                M_RESET_STATE: begin
                    if (command_running && !clear_only)
                        index_loaded <= 1'b1;
                    begin
                        next_unit       <= 24'd0;
                        record_count    <= 7'd0;
                        defect_count    <= 8'd0;
                        gap_count       <= 9'd0;
                        gap_overflow    <= 1'b0;
                        defect_overflow <= 1'b0;
                        table_full      <= 1'b0;
                        media_full      <= 1'b0;
                        base_number     <= next_recording;
                        if (clear_only) begin
                            generation   <= 16'd0;
                            media_number <= 32'd0;
                            media_marked <= required;
                        end
                        if (command == 8'd1 || clear_only) begin
                            next_recording      <= 16'd0;
                            next_recording_plus <= 16'd1;
                            base_number      <= 16'd0;
                            journal_sequence <= 32'd0;

                            // Continue the sequence past every page found when a journal erase failed, because the
                            // die that failed still holds its old pages
                            if (erase_failed && !clear_only)
                                journal_sequence <= best_found ? sequence_past : journal_sequence;
                            journal_pair     <= 1'b0;
                            journal_page     <= 9'd0;
                            active_full      <= 1'b0;

                            // Keep a spare whose format erase failed marked, so a command erases it again
                            spare_dirty      <= format_spare_failed && !clear_only;
                        end
                    end
                    rebuild_die <= 4'd0;
                    state       <= M_REBUILD;
                end

                // Place every die's cursor at its next unit
                M_REBUILD: begin
                    main_walk_request <= 1'b1;
                    state             <= M_REBUILD_WAIT;
                end

                M_REBUILD_WAIT: if (walk_done && walk_owner == OWNER_MAIN) begin
                    rebuild_die <= rebuild_die + 4'd1;
                    if (rebuild_die == 4'd15) begin
                        clear_only <= 1'b0;
                        if (command_running && !clear_only) begin
                            journal_for_command <= 1'b1;
                            state               <= M_JOURNAL_START;
                        end else begin
                            state <= command_running ? M_FINISH : M_IDLE;
                        end
                    end else begin
                        state <= M_REBUILD;
                    end
                end

                // Keep the last page of the active pair for the power-fail journal while the spare holds pages
                // A power-fail journal cannot wait for an ERASE, so any other write erases the spare first when no
                // recording is open, and is refused while one is open. The page's media number goes to the list
                // before the slot request, because a slot grant is a pulse that the slot wait must not miss.
                M_JOURNAL_START: if (!number_pending) begin
                    if (!journal_kept || (journal_serving_power && !active_full)) begin
                        slot_request         <= 1'b1;
                        number_pending       <= 1'b1;
                        number_pending_value <= media_number;
                        state                <= M_SLOT_WAIT;
                    end else if (!journal_serving_power && !stop_request && !current_open &&
                                 (!erase_failed || journal_for_command)) begin
                        erase_pair    <= !journal_pair;
                        erase_failed  <= 1'b0;
                        spare_erasing <= 1'b1;
                        loop_kind     <= LOOP_JOURNAL;
                        journal_erased <= 4'd0;
                        loop_index    <= 16'd0;
                        loop_end      <= 16'd2;
                        loop_loaded   <= 1'b0;
                        return_state  <= M_JOURNAL_START;
                        state         <= M_LOOP_TOP;
                    end else begin
                        journal_held  <= 1'b1;
                        command_error <= 1'b1;
                        state         <= M_FINISH;
                    end
                end

                // Build the journal page in a slot
                M_SLOT_WAIT: if (slot_grant && !slot_granted) begin
                    slot_granted    <= 1'b1;
                    slot_id         <= slot_grant_id;
                end else if (slot_grant) begin
                    slot_granted      <= 1'b0;
                    slot_request      <= 1'b0;
                    slot_id_copy      <= slot_grant_id;
                    slot_fill_set     <= 1'b1;
                    slot_fill_slot    <= slot_id;
                    slot_fill_count   <= 7'd0;
                    fill_copy_pending <= 1'b1;
                    fill_copy_count   <= 7'd0;
                    write_copy        <= 1'b0;
                    build_address     <= 13'd0;
                    write_address     <= 13'd0;
                    build_valid       <= 4'd0;
                    state             <= M_BUILD;
                end

                M_BUILD, M_BUILD_DRAIN: begin
                    record_address_a <= {1'b0, build_address[8:0] - 9'd8};
                    list_address_a   <= build_address[8:0] - 9'd8;
                    bad_address_a    <= build_address[9:0] - 10'd8;
                    build_stage1     <= build_address;
                    build_stage2     <= build_stage1;
                    build_stage3     <= build_stage2;
                    build_valid      <= {build_valid[2:0], state == M_BUILD && build_credit};
                    if (state == M_BUILD && build_credit) begin
                        build_address <= build_address + 13'd1;
                        if (build_address == 13'd8191)
                            state <= M_BUILD_DRAIN;
                    end else if (state == M_BUILD_DRAIN && build_valid == 4'b0000 && write_level == 4'd0) begin
                        slot_fill_set     <= 1'b1;
                        slot_fill_slot    <= slot_id;
                        slot_fill_count   <= 7'd64;
                        fill_copy_pending <= 1'b1;
                        fill_copy_count   <= 7'd64;
                        program_pending   <= 2'b11;
                        copy_failed       <= 1'b0;
                        step             <= 13'd0;
                        state            <= M_PROGRAM;
                    end
                end

                // Program both copies at once
                // Leave out the copy of a die whose erase of this pair failed, because its pages are not erased
                M_PROGRAM: begin
                    if (!sub_valid) begin
                        step <= step + 13'd1;
                        if (step[0])
                            state <= M_PROGRAM_WAIT;
                        if (journal_unerased[{journal_pair, step[0]}]) begin
                            program_pending[step[0]] <= 1'b0;
                            journal_failed <= 1'b1;
                            copy_failed    <= 1'b1;
                            if (!command_running || copy_failed)
                                command_error <= 1'b1;
                        end else begin
                            sub_valid <= 1'b1;
                            sub_data  <= submission(SUB_PROGRAM, step[0] ? JOURNAL_DIE_B : JOURNAL_DIE_A, 3'd0,
                                                    {10'd0, journal_pair}, journal_page,
                                                    step[0] ? slot_id_copy : slot_id, 7'd64);
                        end
                    end
                end

                M_PROGRAM_WAIT: begin
                    if (cpl_valid && !cpl_ready) begin
                        cpl_ready <= 1'b1;

                        // Drop the late completion of a search read that a power fail cut
                        if (cpl_tag == 3'd0 && cpl_die == JOURNAL_DIE_A)
                            program_pending[0] <= 1'b0;
                        else if (cpl_tag == 3'd0)
                            program_pending[1] <= 1'b0;

                        if (cpl_tag == 3'd0 && cpl_status == `CPL_OK)
                            page_stored <= 1'b1;

                        // Fail a format, bulk erase or load only when neither copy was written
                        if (cpl_tag == 3'd0 && cpl_status != `CPL_OK) begin
                            journal_failed <= 1'b1;
                            copy_failed    <= 1'b1;
                            if (!command_running || copy_failed)
                                command_error <= 1'b1;
                        end
                    end else if (program_pending == 2'b00 && !sub_valid) begin
                        slot_release     <= 1'b1;
                        journal_sequence <= journal_sequence + 32'd1;
                        state            <= M_JOURNAL_NEXT;
                    end else if (current_valid && !current_open && close_settle == 5'd0) begin
                        // Store a recording closed meanwhile, so the next one can open
                        // The journal's results wait for the engine's idle flush, which can take 12 ms.
                        step         <= 13'd0;
                        close_resume <= 1'b1;
                        state        <= M_CLOSE_WRITE;
                    end
                end

                // Move to the spare pair when the active one is full, then erase the old one
                // Keep the full pair until a page is written in the new one, then erase it as the spare.
                // Erase only with no recording open, because the units of dies 0 and 13 would wait up to tBERS behind it,
                // and never during a power fail, because the engine refuses every ERASE until power returns.
                // A pair filled while the spare still holds pages stays active until the spare is erased.
                // A format leaves the spare erase that failed in its own loop to the next command.
                M_JOURNAL_NEXT: begin
                    journal_page <= journal_page + 9'd1;
                    journal_held <= 1'b0;
                    state        <= M_FINISH;
                    if (journal_page == LAST_JOURNAL_PAGE && spare_dirty) begin
                        journal_page <= journal_page;
                        active_full  <= 1'b1;
                    end else if (journal_page == LAST_JOURNAL_PAGE) begin
                        journal_pair <= !journal_pair;
                        journal_page <= 9'd0;
                        spare_dirty  <= 1'b1;
                    end else if (spare_dirty && !current_open && !journal_serving_power && !stop_request &&
                                 (!erase_failed || (journal_for_command && !format_spare_failed))) begin
                        erase_pair    <= !journal_pair;
                        erase_failed  <= 1'b0;
                        spare_erasing <= 1'b1;
                        loop_kind     <= LOOP_JOURNAL;
                        journal_erased <= 4'd0;
                        loop_index    <= 16'd0;
                        loop_end      <= 16'd2;
                        loop_loaded   <= 1'b0;
                        return_state  <= M_FINISH;
                        state         <= M_LOOP_TOP;
                    end
                end

                M_FINISH: begin
                    state           <= M_IDLE;
                    format_spare_failed <= 1'b0;
                    step            <= 13'd0;
                    command_running <= 1'b0;
                    // Hold the generation once a page carries it, and keep a lost one for the pages that follow
                    if (command_running && generation_pending) begin
                        generation_held    <= page_stored;
                        generation_pending <= !page_stored;
                    end
                    return_state    <= M_IDLE;
                    if (journal_serving_power) begin
                        journal_done          <= 1'b1;
                        journal_serving_power <= 1'b0;
                    end
                    if (journal_for_command || command_running) begin
                        command_finish      <= 1'b1;
                        command_failed      <= command_error;
                        journal_for_command <= 1'b0;
                    end
                end

                // Find the newest journal page of both copies
                // End a format or bulk erase that is still searching at a power fail, and leave its journal to
                // the idle state, because the search has not touched the tables
                M_SCAN_ISSUE: if (power_stop) begin
                    command_error <= 1'b1;
                    state         <= M_FINISH;
                    if (!scan_for_generation) begin
                        journal_serving_power <= journal_for_power;
                        journal_for_power     <= 1'b0;
                    end
                end else if (!sub_valid && !number_pending) begin
                    // Read on tag 1, so a read left in the engine by a power fail never holds the journal's tag
                    sub_valid      <= 1'b1;
                    sub_data       <= submission(SUB_READ, load_die, 3'd1, {10'd0, scan_pair}, scan_page, 4'd0,
                                                 load_full ? 7'd64 : 7'd1);
                    sub_data[`SUB_CW_FIRST] <= {scan_half, 5'd0};
                    read_erased    <= 1'b0;
                    read_bad       <= 1'b0;
                    read_aborted   <= 1'b0;
                    read_magic     <= 1'b0;
                    read_completed <= 1'b0;
                    load_pass      <= load_full;
                    state          <= M_SCAN_WAIT;
                end

                // Abandon the search at a power fail, because the engine issues no READ under pf_quiesce
                M_SCAN_WAIT: if (power_stop) begin
                    command_error <= 1'b1;
                    load_pass     <= 1'b0;
                    state         <= M_FINISH;
                    if (!scan_for_generation) begin
                        journal_serving_power <= journal_for_power;
                        journal_for_power     <= 1'b0;
                    end
                end else begin
                    // Drop a codeword that a flash reset cut, whose last word comes with rd_header
                    if (port_rd_valid && port_rd_header && port_rd_last) begin
                        read_bad     <= 1'b1;
                        read_aborted <= 1'b1;
                    end else if (port_rd_valid && port_rd_header) begin
                        read_codeword <= port_rd_data[`RDH_CW];
                        read_word     <= 7'd0;
                        load_region   <= page_region(port_rd_data[`RDH_CW], 7'd0);
                        if (port_rd_data[`RDH_ERASED])
                            read_erased <= 1'b1;
                        if (port_rd_data[`RDH_UNCORRECTABLE])
                            read_bad <= 1'b1;
                    end else if (port_rd_valid) begin
                        read_word   <= read_word + 7'd1;
                        load_region <= page_region(read_codeword, read_word + 7'd1);
                        if (load_address == 13'd0)
                            read_magic <= port_rd_data == JOURNAL_MAGIC_FIRST || port_rd_data == JOURNAL_MAGIC_SECOND;
                        if (load_address == 13'd1)
                            read_sequence <= port_rd_data;
                        if (load_address == 13'd4)
                            read_generation <= port_rd_data[15:0];
                        if (load_address == 13'd5) begin
                            read_mark          <= port_rd_data[24];
                            read_number[31:8]  <= port_rd_data[23:0];
                        end
                        if (load_address == 13'd6)
                            read_number[7:0] <= port_rd_data[31:24];
                        if (load_full) begin
                            if (load_address == 13'd2)
                                loaded_next_unit <= port_rd_data[23:0];
                            if (load_address == 13'd3) begin
                                loaded_next_recording <= port_rd_data[31:16];
                                loaded_records        <= port_rd_data[15:8];
                                loaded_defects        <= port_rd_data[7:0];
                            end
                            if (load_address == 13'd4)
                                loaded_gaps <= port_rd_data[31:16];
                            if (load_record[12:9] == 4'd0) begin
                                record_write     <= 1'b1;
                                record_address_a <= {1'b0, load_record[8:0]};
                                record_wdata     <= port_rd_data;
                            end
                            if (load_record[12:9] == 4'b0001)
                                list_address_a <= load_record[8:0];
                            if (load_record[12:10] == 3'b001)
                                bad_address_a <= load_record[9:0];
                        end
                    end
                    if (cpl_valid && !cpl_ready) begin
                        cpl_ready      <= 1'b1;
                        read_completed <= 1'b1;
                        if (cpl_status != `CPL_OK)
                            read_bad <= 1'b1;
                        if (cpl_status == `CPL_ABORTED || cpl_status == `CPL_REJECTED)
                            read_aborted <= 1'b1;
                    end

                    // Repeat a read that a flash reset cut or the engine rejected, because it says nothing about
                    // the page, and an erased page counted as programmed would leave a hole in the journal
                    if (read_completed) begin
                        load_pass <= 1'b0;
                        state     <= read_aborted ? M_SCAN_ISSUE : load_full ? M_LOAD_CHECK : M_SCAN_NEXT;
                    end
                end

                M_SCAN_NEXT: begin
                    state <= M_SCAN_ISSUE;
                    if (scan_page == 9'd0 && !read_erased)
                        pair_used[scan_pair] <= 1'b1;
                    if (first_grows)
                        first_extent <= scan_extent;
                    if (second_grows)
                        second_extent <= scan_extent;
                    if (read_valid) begin
                        pair_valid[scan_pair] <= 1'b1;
                        copy_seen[{scan_pair, load_die == JOURNAL_DIE_B}] <= 1'b1;
                        copy_base[{scan_pair, load_die == JOURNAL_DIE_B}] <= read_base;
                    end
                    if (read_valid) begin
                        number_pending       <= 1'b1;
                        number_pending_value <= read_number;
                    end
                    if (read_newest) begin
                        best_found    <= 1'b1;
                        best_pair     <= scan_pair;
                        best_page     <= scan_page;
                        best_sequence <= read_sequence;
                        best_base     <= read_base;
                        best_generation <= read_generation;
                        best_number   <= read_number;
                        best_mark     <= read_mark;
                    end
                    if (scan_half && !read_erased)
                        copy_half[{scan_pair, load_die == JOURNAL_DIE_B}] <= 1'b1;

                    // Read codeword 32 of a page whose codeword 0 reads erased, because a failed erase can leave the
                    // second block's half of an old page
                    // Scan both pairs of die 0, then of die 13
                    scan_half <= 1'b0;
                    if (read_erased && !read_bad && !scan_half) begin
                        scan_half <= 1'b1;
                    end else if (read_erased || scan_page == LAST_JOURNAL_PAGE) begin
                        scan_page <= 9'd0;
                        scan_pair <= !scan_pair;
                        if (scan_pair && load_die == JOURNAL_DIE_A)
                            load_die <= JOURNAL_DIE_B;
                        else if (scan_pair)
                            state <= M_SCAN_END;
                    end else begin
                        scan_page <= scan_page + 9'd1;
                    end
                end

                M_SCAN_END: state <= M_LOAD_ISSUE;

                // Probe the units past the loaded page's next unit and place the next unit after the last one programmed
                // Units reach flash out of order, so the probe ends only after PROBE_RUN erased units in a row or at
                // the media end. It keeps one read in flight on each die, and a power fail ends it at once, because
                // the engine issues no READ under pf_quiesce.
                M_PROBE: if (power_stop) begin
                    command_error         <= 1'b1;
                    journal_serving_power <= journal_for_power;
                    journal_for_power     <= 1'b0;
                    state                 <= M_FINISH;
                end else if (probe_busy == 16'd0 && probe_done) begin
                    next_unit   <= next_unit - {16'd0, probe_run};
                    probe_end   <= next_unit - {16'd0, probe_run};
                    rebuild_die <= 4'd0;
                    pair_second <= 1'b0;
                    state       <= M_PAIR_WALK;
                end else if (!probe_done && !journal_for_power && !probe_busy[next_unit[3:0]]) begin
                    rebuild_die       <= next_unit[3:0];
                    main_walk_request <= 1'b1;
                    state             <= M_PROBE_WALK;
                end

                M_PROBE_WALK: if (walk_done && walk_owner == OWNER_MAIN) begin
                    probe_pair <= walk_block_pair;
                    probe_page <= walk_page;
                    probe_stop <= walk_beyond;
                    state      <= walk_beyond ? M_PROBE : M_PROBE_READ;
                end

                // Read codeword 0 of the unit's page, whose erased flag tells whether it was programmed
                M_PROBE_READ: if (!sub_valid) begin
                    sub_valid <= 1'b1;
                    sub_data  <= submission(SUB_READ, next_unit[3:0], 3'd0, probe_pair, probe_page, 4'd0, 7'd1);
                    probe_busy[next_unit[3:0]] <= 1'b1;
                    next_unit <= next_unit + 24'd1;
                    state     <= M_PROBE;
                end

                // Find every die's next pair after the pair of its next unit, then read its first pages
                // A program that failed in the cut recording moved its die to the next good pair, which the probe never
                // reads, because the grown defect was lost with the index. A programmed page there moves the next unit
                // to the die's first unit of that pair, and the probe goes on from it.
                M_PAIR_WALK: if (journal_for_power) begin
                    command_error         <= 1'b1;
                    journal_serving_power <= 1'b1;
                    journal_for_power     <= 1'b0;
                    state                 <= M_FINISH;
                end else begin
                    main_walk_request <= 1'b1;
                    state             <= M_PAIR_NEXT;
                end

                // Walk to the die's next unit, then to the first unit of the following pair
                M_PAIR_NEXT: if (journal_for_power) begin
                    command_error         <= 1'b1;
                    journal_serving_power <= 1'b1;
                    journal_for_power     <= 1'b0;
                    state                 <= M_FINISH;
                end else if (walk_done && walk_owner == OWNER_MAIN) begin
                    if (!walk_beyond && !pair_second) begin
                        pair_second <= 1'b1;
                        next_unit   <= {walk_pair_start + {10'd0, walk_capacity}, rebuild_die};
                        state       <= M_PAIR_WALK;
                    end else begin
                        pair_none[rebuild_die] <= walk_beyond;
                        next_unit   <= probe_end;
                        pair_second <= 1'b0;
                        rebuild_die <= rebuild_die + 4'd1;
                        pair_pages  <= 64'd0;
                        pair_left   <= 16'hFFFF;
                        pair_found  <= 16'd0;
                        state       <= rebuild_die == 4'd15 ? M_PAIR_READ : M_PAIR_WALK;
                    end
                end

                // Read pages 0 to 7 of every die's next pair, with one read in flight on each die
                // The dies take turns at the submission port, and a die reads its next page as soon as its last read
                // has completed, so the decoders rather than tR set the pace. Once a page counts as programmed no
                // further read is issued, and the load moves to the lowest such die when the reads in flight are done.
                M_PAIR_READ: if (journal_for_power) begin
                    command_error         <= 1'b1;
                    journal_serving_power <= 1'b1;
                    journal_for_power     <= 1'b0;
                    state                 <= M_FINISH;
                end else begin
                    pair_phase <= !pair_phase;
                    if (!pair_phase) begin
                        pair_view_skip  <= pair_none[rebuild_die] || pair_pages_read == 4'd8;
                        pair_view_busy  <= probe_busy[rebuild_die];
                        pair_view_pages <= pair_pages_read;
                        pair_view_block <= pair_block_memory[rebuild_die];
                    end else begin
                        rebuild_die <= rebuild_die + 4'd1;
                        if (pair_view_skip) begin
                            pair_left[rebuild_die] <= 1'b0;
                        end else if (!sub_valid && !pair_view_busy && pair_found == 16'd0) begin
                            sub_valid <= 1'b1;
                            sub_data  <= submission(SUB_READ, rebuild_die, 3'd0, pair_view_block,
                                                    {5'd0, pair_view_pages}, 4'd0, 7'd1);
                            probe_busy[rebuild_die] <= 1'b1;
                            pair_pages[{rebuild_die, 2'b00} +: 4] <= pair_view_pages + 4'd1;
                        end
                    end
                    if (probe_busy == 16'd0 && !sub_valid && (pair_found != 16'd0 || pair_left == 16'd0)) begin
                        if (pair_found != 16'd0) begin
                            rebuild_die <= lowest_die(pair_found);
                            state       <= M_PAIR_DONE;
                        end else begin
                            index_loaded <= 1'b1;
                            rebuild_die  <= 4'd0;
                            state        <= M_REBUILD;
                        end
                    end
                end

                // Probe on from the die's first unit of its next pair, then check every die again
                M_PAIR_DONE: begin
                    next_unit  <= {pair_first_memory[rebuild_die], rebuild_die};
                    probe_run  <= 8'd0;
                    probe_stop <= 1'b0;
                    probe_busy <= 16'd0;
                    state      <= M_PROBE;
                end

                // Place the load's own page after every programmed page of either die
                // A full pair continues in the other pair where that one holds only unreadable pages, and
                // otherwise at page 0 of the other pair, which is erased first if it holds pages.
                M_LOAD_ISSUE: begin
                    if (best_extent != journal_pages) begin
                        newer_count      <= past_best;
                        load_pair        <= best_pair;
                        load_page        <= best_extent[8:0];
                        load_spare_dirty <= other_used;
                        load_erase       <= 1'b0;
                    end else if (!other_valid && other_extent != 10'd0 && other_extent != journal_pages) begin
                        newer_count      <= past_best + other_extent;
                        load_pair        <= !best_pair;
                        load_page        <= other_extent[8:0];
                        load_spare_dirty <= 1'b1;
                        load_erase       <= 1'b0;
                    end else begin
                        newer_count      <= past_best + (other_valid ? 10'd0 : other_extent);
                        load_pair        <= !best_pair;
                        load_page        <= 9'd0;
                        load_spare_dirty <= 1'b1;
                        load_erase       <= other_used;
                    end

                    // Read the newest page whole, from die 0 first
                    // Take the tables of a bulk erase with no index loaded from the newest page, so that it erases
                    // no pair that the page marks bad
                    if (scan_for_generation && (index_loaded || command != 8'd2)) begin
                        state     <= M_GENERATION_WAIT;
                    end else if (best_found) begin
                        load_full <= 1'b1;
                        load_die  <= JOURNAL_DIE_A;
                        scan_pair <= best_pair;
                        scan_page <= best_page;
                        state     <= M_SCAN_ISSUE;
                    end else if (scan_for_generation) begin
                        // Fail a bulk erase that finds no tables, because it would erase factory-marked blocks
                        command_error <= 1'b1;
                        state         <= M_FINISH;
                    end else begin
                        // Both copies read erased on every page tried, so the media were never formatted
                        load_failed   <= 1'b1;
                        command_error <= 1'b1;
                        clear_pass    <= 1'b1;
                        clear_only    <= 1'b1;
                        step          <= 13'd0;
                        state         <= M_CLEAR;
                    end
                end

                M_LOAD_CHECK: begin
                    if (!read_current) begin
                        if (load_die == JOURNAL_DIE_A) begin
                            load_die <= JOURNAL_DIE_B;
                            state    <= M_SCAN_ISSUE;
                        end else begin
                            if (!scan_for_generation)
                                load_failed <= 1'b1;
                            command_error <= 1'b1;
                            clear_pass    <= 1'b1;
                            clear_only    <= 1'b1;
                            step          <= 13'd0;
                            state         <= M_CLEAR;
                        end
                    end else if (scan_for_generation) begin
                        defect_count <= loaded_defects;
                        state        <= M_GENERATION_WAIT;
                    end else if (raised_generation[16]) begin
                        // Fail a load past generation FFFFh, because only a format or bulk erase can change the number
                        load_failed         <= 1'b1;
                        command_error       <= 1'b1;
                        index_refusal_valid <= 1'b1;
                        index_refusal_cause <= CAUSE_GENERATION;
                        clear_pass          <= 1'b1;
                        clear_only          <= 1'b1;
                        step                <= 13'd0;
                        state               <= M_CLEAR;
                    end else begin
                        generation_pending <= 1'b1;
                        load_failed      <= 1'b0;
                        next_unit        <= loaded_next_unit;
                        probe_run        <= 8'd0;
                        probe_stop       <= 1'b0;
                        probe_busy       <= 16'd0;
                        next_recording      <= loaded_next_recording;
                        next_recording_plus <= loaded_next_recording + 16'd1;
                        base_number      <= loaded_next_recording - {8'd0, loaded_records};
                        record_count     <= loaded_records[6:0];
                        defect_count     <= loaded_defects;
                        gap_count        <= loaded_gaps[8:0];
                        journal_sequence <= sequence_past;
                        generation       <= raised_generation[15:0];
                        media_number     <= best_number;
                        media_marked     <= best_mark || required;
                        active_full      <= 1'b0;
                        media_full       <= 1'b0;
                        state            <= M_PROBE;
                        journal_pair     <= load_pair;
                        journal_page     <= load_page;
                        spare_dirty      <= load_spare_dirty;
                        if (!load_erase) begin
                            if (load_stale[0])
                                journal_unerased[{load_pair, 1'b0}] <= 1'b1;
                            if (load_stale[1])
                                journal_unerased[{load_pair, 1'b1}] <= 1'b1;
                        end
                        if (load_erase) begin
                            erase_pair     <= load_pair;
                            erase_failed   <= 1'b0;
                            loop_kind      <= LOOP_JOURNAL;
                            journal_erased <= 4'd0;
                            loop_index     <= 16'd0;
                            loop_end       <= 16'd2;
                            loop_loaded    <= 1'b0;
                            return_state   <= M_PROBE;
                            state          <= M_LOOP_TOP;
                        end
                    end
                end

                // Raise the generation of a format or bulk erase, or restart it at 0
                // A restart without a new media number stores media number 0, on which every encrypted open is
                // refused, so a host that records in clear formats as in the first release.
                M_GENERATION_WAIT: if (!number_pending && !list_busy && !list_start) begin
                    list_start  <= 1'b1;
                    list_insert <= 1'b0;
                    list_value  <= command_number;
                    state       <= M_NUMBER_WAIT;
                end

                M_NUMBER_WAIT: if (!list_start && !list_busy)
                    state <= M_GENERATION;

                M_GENERATION: begin
                    generation         <= generation_raised ? raised_generation[15:0] : 16'd0;
                    generation_held    <= 1'b0;
                    generation_pending <= 1'b1;
                    media_number       <= generation_raised || restart_allowed ? command_number : 32'd0;
                    index_loaded       <= 1'b0;
                    if (!encrypt_on && !required)
                        media_marked <= 1'b0;
                    step               <= 13'd0;
                    clear_pass         <= command == 8'd1;
                    state              <= M_CLEAR;

                    // Learn the factory marks of the data pairs before a bulk erase, because its tables may come from a
                    // failed load of new media or from a page written after one, and an erase destroys the mark
                    if (command != 8'd1) begin
                        loop_kind   <= LOOP_MARKER;
                        loop_index  <= 16'd64;
                        loop_end    <= 16'd32768;
                        loop_loaded <= 1'b0;
                        state       <= M_LOOP_TOP;
                    end

                    // Continue the journal after the page that a bulk erase's own search found
                    if (command == 8'd2 && !generation_held && best_found) begin
                        journal_pair     <= load_pair;
                        journal_page     <= load_page;
                        spare_dirty      <= load_spare_dirty;
                        journal_sequence <= sequence_past;
                        if (!load_erase) begin
                            if (load_stale[0])
                                journal_unerased[{load_pair, 1'b0}] <= 1'b1;
                            if (load_stale[1])
                                journal_unerased[{load_pair, 1'b1}] <= 1'b1;
                        end
                    end
                end

                // Fold every grown defect into the bad-block table before a bulk erase
                M_GROWN_READ: begin
                    if (step[7:0] == defect_count) begin
                        loop_kind   <= LOOP_ERASE;
                        loop_index  <= 16'd64;
                        loop_end    <= 16'd32768;
                        loop_loaded <= 1'b0;
                        state       <= M_LOOP_TOP;
                    end else begin
                        list_address_a <= {step[7:0], 1'b0};
                        state          <= M_GROWN_WAIT;
                    end
                end

                M_GROWN_WAIT: state <= M_GROWN_SETTLE;

                M_GROWN_SETTLE: state <= M_GROWN_WRITE;

                default: begin
                    if (step[12] == 1'b0) begin
                        bad_address_a   <= {list_rdata_a[27:24], list_rdata_a[10:5]};
                        completion_pair <= list_rdata_a[10:0];
                        step[12]        <= 1'b1;
                    end else if (step[11] == 1'b0) begin
                        step[11] <= 1'b1;
                    end else if (step[10] == 1'b0) begin
                        step[10] <= 1'b1;
                    end else begin
                        step      <= {5'd0, step[7:0] + 8'd1};
                        state     <= M_GROWN_READ;
                    end
                end
            endcase
        end
    end

    // Register and lookup reads of the recording table
    reg  [5:0]  record_select;
    reg  [2:0]  read_phase;
    reg  [15:0] pending_address;
    reg         query_active;
    reg  [2:0]  query_phase;
    reg  [15:0] query_index;
    reg         register_pending;

    wire        select_stored = {1'b0, record_select} < record_count;
    wire        select_current = {1'b0, record_select} == record_count && current_valid;

    always @(posedge clk_core) begin
        reg_ack          <= 1'b0;
        rec_answer_valid <= 1'b0;
        if (rst_core) begin
            reg_rdata        <= 32'd0;
            record_select    <= 6'd0;
            read_phase       <= 3'd0;
            register_pending <= 1'b0;
            query_active     <= 1'b0;
            query_phase      <= 3'd0;
            record_address_b <= 9'd0;
            rec_first_unit   <= 24'd0;
            rec_last_unit    <= 24'd0;
            rec_found        <= 1'b0;
            rec_encrypted    <= 1'b0;
            rec_check_value  <= 32'd0;
        end else begin

            // Registers
            if (reg_valid && reg_addr[15:8] == 8'h04) begin
                if (reg_write) begin
                    if (reg_addr[7:0] == 8'h08)
                        record_select <= reg_wdata[5:0];
                    reg_ack   <= 1'b1;
                    reg_rdata <= 32'd0;
                end else if (reg_addr[7:4] == 4'h1) begin
                    register_pending <= 1'b1;
                    pending_address  <= reg_addr;
                    read_phase       <= 3'd0;
                end else begin
                    reg_ack <= 1'b1;
                    case (reg_addr[7:0])
                        8'h00: reg_rdata <= {8'd0, next_unit};
                        8'h04: reg_rdata <= {16'd0, next_recording};
                        8'h08: reg_rdata <= {26'd0, record_select};
                        8'h20: reg_rdata <= {7'd0, gap_count, defect_count, 1'b0, record_count};
                        8'h24: reg_rdata <= journal_sequence;
                        8'h28: reg_rdata <= {15'd0, journal_pair, 7'd0, journal_page};
                        8'h2C: reg_rdata <= {22'd0, erase_failed, journal_held, index_loaded, current_open, load_failed, journal_failed, table_full,
                                             defect_overflow, gap_overflow, media_full};
                        8'h30: reg_rdata <= {16'd0, bad_pairs};
                        default: reg_rdata <= 32'd0;
                    endcase
                end
            end

            // Entry reads wait for a lookup in progress, then take four cycles for the address, both table
            // registers and the read data
            if (register_pending && (read_phase != 3'd0 || !query_active)) begin
                read_phase <= read_phase + 3'd1;
                if (read_phase == 3'd0)
                    record_address_b <= {record_select, pending_address[3:2] == 2'd3 ? 3'd6
                                                                                 : {1'b0, pending_address[3:2]}};
                if (read_phase == 3'd3) begin
                    register_pending <= 1'b0;
                    reg_ack          <= 1'b1;
                    if (select_stored)
                        reg_rdata <= record_rdata_b;
                    else if (select_current)
                        reg_rdata <= current_word(pending_address[3:2] == 2'd3 ? 3'd6 : {1'b0, pending_address[3:2]});
                    else
                        reg_rdata <= 32'd0;
                end
            end else if (rec_query_valid && !query_active && !rec_answer_valid && !register_pending) begin
                query_active     <= 1'b1;
                query_phase      <= 3'd0;
                query_index      <= rec_query_number - base_number;
                record_address_b <= {rec_query_number[5:0] - base_number[5:0], 3'd1};
            end else if (query_active) begin
                query_phase <= query_phase + 3'd1;

                // Read words 1, 2, 0 and 7 of the entry, two cycles behind their addresses
                case (query_phase)
                    3'd0: record_address_b <= {record_address_b[8:3], 3'd2};
                    3'd1: record_address_b <= {record_address_b[8:3], 3'd0};
                    3'd2: begin
                        record_address_b <= {record_address_b[8:3], 3'd7};
                        rec_first_unit   <= record_rdata_b[23:0];
                    end
                    3'd3: rec_last_unit    <= record_rdata_b[23:0];
                    3'd4: rec_encrypted    <= (record_rdata_b[15:0] & FLAG_ENCRYPTED) != 16'd0;
                    default: begin
                        query_active     <= 1'b0;
                        rec_answer_valid <= 1'b1;
                        rec_check_value  <= record_rdata_b;
                        rec_found        <= query_index < {9'd0, record_count} && !command_running;
                        if (query_index == {9'd0, record_count} && current_valid) begin
                            rec_found       <= 1'b1;
                            rec_first_unit  <= current_first;
                            rec_last_unit   <= current_last_now;
                            rec_encrypted   <= (current_flags & FLAG_ENCRYPTED) != 16'd0;
                            rec_check_value <= current_check;
                        end
                    end
                endcase
            end
        end
    end

endmodule

`default_nettype wire
