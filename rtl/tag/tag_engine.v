// Tag engine

`default_nettype none

`include "robin_defs.vh"

module tag_engine #(
    parameter IDLE_TICK_LOG2 = 19,
    parameter DRAIN_LOG2     = 13,
    parameter CYCLES_PER_US  = 90
) (
    input  wire          clk_core,
    input  wire [5:0]    rst_core_copies,
    input  wire          clk_flash,
    input  wire          rst_flash,

    input  wire [3:0]    sub_valid,
    output wire [3:0]    sub_ready,
    input  wire [255:0]  sub_data,
    output wire [3:0]    cpl_valid,
    input  wire [3:0]    cpl_ready,
    output wire [127:0]  cpl_data,
    output wire [3:0]    rd_valid,
    input  wire [3:0]    rd_ready,
    output wire [127:0]  rd_data,
    output wire [3:0]    rd_header,
    output wire [3:0]    rd_last,

    output wire [7:0]    desc_valid,
    input  wire [7:0]    desc_ready,
    output wire [511:0]  desc_data,
    input  wire [7:0]    evt_valid,
    output wire [7:0]    evt_ready,
    input  wire [255:0]  evt_data,
    output wire [15:0]   preempt,
    output wire [7:0]    peer_reset,

    input  wire          dec_valid,
    output wire          dec_ready,
    input  wire [31:0]   dec_data,
    input  wire          dec_header,
    input  wire          dec_last,

    output reg           slot_free_valid,
    output reg  [3:0]    slot_free_id,
    input  wire [1:0]    lent_units,
    input  wire [15:0]   read_room,
    input  wire          lend_wanted,
    output wire          lend_ready,
    input  wire          pf_quiesce,

    input  wire          reg_valid,
    input  wire          reg_write,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output reg           reg_ack,
    output reg  [31:0]   reg_rdata
);

    // Hold op codes in three bits, as the queues and contexts do
    localparam [3:0] PROGRAM_WIDE = `OP_PROGRAM;
    localparam [3:0] FLUSH_WIDE = `OP_FLUSH;
    localparam [3:0] READ_WIDE = `OP_READ;
    localparam [3:0] ERASE_WIDE = `OP_ERASE;
    localparam [3:0] RESET_WIDE = `OP_RESET;
    localparam [3:0] TRAIN_WIDE = `OP_TRAIN;
    localparam [3:0] CHECK_MARKER_WIDE = `OP_CHECK_MARKER;
    localparam [2:0] PROGRAM_OP = PROGRAM_WIDE[2:0];
    localparam [2:0] FLUSH_OP = FLUSH_WIDE[2:0];
    localparam [2:0] READ_OP = READ_WIDE[2:0];
    localparam [2:0] ERASE_OP = ERASE_WIDE[2:0];
    localparam [2:0] RESET_OP = RESET_WIDE[2:0];
    localparam [2:0] TRAIN_OP = TRAIN_WIDE[2:0];
    localparam [2:0] CHECK_MARKER_OP = CHECK_MARKER_WIDE[2:0];

    // Job pipeline stages
    localparam ST_IDLE   = 3'd0;
    localparam ST_LOOKUP = 3'd1;
    localparam ST_DECIDE = 3'd2;
    localparam ST_COMMIT = 3'd3;
    localparam ST_SETTLE = 3'd4;
    localparam ST_FETCH  = 3'd5;
    localparam ST_START  = 3'd6;

    // Job kinds
    localparam JOB_READ_DONE = 2'd0;
    localparam JOB_EVENT     = 2'd1;
    localparam JOB_SUBMIT    = 2'd2;
    localparam JOB_ISSUE     = 2'd3;

    // Queue numbers
    localparam Q_PROGRAM = 1'b0;
    localparam Q_OTHER   = 1'b1;

    // ------------------------------------------------------------------
    // Reset copies

    // Name the core reset copy of each group
    // robin_top takes every copy from its core tree, so all of them leave reset on one edge. The job hold and
    // the commit strobe have a copy of their own, because they gate the request picks combinationally.
    wire rst_core      = rst_core_copies[0];
    wire rst_owners    = rst_core_copies[1];
    wire rst_window    = rst_core_copies[2];
    wire rst_crossings = rst_core_copies[3];
    wire rst_registers = rst_core_copies[4];
    wire rst_dies      = rst_core_copies[5];

    // Copy the synchronized flash reset for the job hold, the window unit, the router and the die flags
    // Each copy registers the synchronizer's output, so every copy changes on one edge, one core cycle after
    // the synchronizer. Keep stops yosys from merging them back into one far register.
    wire       flash_reset_synced;
    wire [3:0] flash_reset_copies;

    sync_bit flash_reset_sync (.clk(clk_core), .d(rst_flash), .q(flash_reset_synced));

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : flash_reset_copy
            reg hold;

            (* keep *)
            always @(posedge clk_core)
                hold <= flash_reset_synced;

            assign flash_reset_copies[g] = hold;
        end
    endgenerate

    wire flash_reset_core   = flash_reset_copies[0];
    wire flash_reset_window = flash_reset_copies[1];
    wire flash_reset_router = flash_reset_copies[2];
    wire flash_reset_dies   = flash_reset_copies[3];

    // ------------------------------------------------------------------
    // Crossings

    wire core_reset_flash;
    sync_bit core_reset_sync (.clk(clk_flash), .d(rst_crossings), .q(core_reset_flash));
    assign peer_reset = {8{core_reset_flash}};

    reg  [15:0] preempt_level;

    generate
        // Bit 2c + e of the port is chip enable e of channel c, which is die 8e + c
        for (g = 0; g < 16; g = g + 1) begin : preempt_cross
            sync_bit preempt_sync (.clk(clk_flash), .d(preempt_level[8 * (g % 2) + g / 2]), .q(preempt[g]));
        end
    endgenerate

    // Descriptor FIFOs, two entries for each channel in one bank
    // A channel holds one descriptor per die, so two entries are enough. The bank keeps the descriptor without
    // its constant bits and the owner, which is always the tag's top two bits.
    wire         desc_push;
    wire [2:0]   desc_channel;
    wire [63:0]  desc_word;
    wire [7:0]   desc_room;
    wire [399:0] desc_stored;

    fifo_bank #(.WIDTH(50)) desc_bank (
        .wr_clk(clk_core), .wr_reset(rst_crossings),
        .wr_valid(desc_push), .wr_channel(desc_channel), .wr_ready(desc_room),
        .wr_data({desc_word[62:50], desc_word[47:11]}),
        .rd_clk(clk_flash), .rd_reset(rst_flash),
        .rd_valid(desc_valid), .rd_ready(desc_ready), .rd_data(desc_stored)
    );

    // Event FIFOs
    // They keep neither the channel field nor bit 0, since each FIFO belongs to one channel.
    wire [7:0]   event_present;
    reg  [7:0]   event_pop;
    wire [255:0] event_word;

    generate
        for (g = 0; g < 8; g = g + 1) begin : channel_fifo
            wire [49:0] stored = desc_stored[50 * g +: 50];
            wire [27:0] event_kept;

            assign desc_data[64 * g +: 64] = {1'b0, stored[49:37], stored[45:44], stored[36:0], 11'd0};

            async_fifo #(.WIDTH(28), .DEPTH_LOG2(2)) event_fifo (
                .wr_clk(clk_flash), .wr_reset(rst_flash),
                .wr_valid(evt_valid[g]), .wr_ready(evt_ready[g]),
                .wr_data({evt_data[32 * g + 28 +: 4], evt_data[32 * g + 1 +: 24]}), .wr_level(),
                .rd_clk(clk_core), .rd_reset(rst_crossings),
                .rd_valid(event_present[g]), .rd_ready(event_pop[g]), .rd_data(event_kept),
                .rd_level()
            );

            assign event_word[32 * g +: 32] = {event_kept[27:24], g[2:0], event_kept[23:0], 1'b0};
        end
    endgenerate

    // Decoder stream
    wire        decoded_valid;
    wire        decoded_pop;
    wire [33:0] decoded_word;

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) decoded_fifo (
        .wr_clk(clk_flash), .wr_reset(rst_flash),
        .wr_valid(dec_valid), .wr_ready(dec_ready), .wr_data({dec_header, dec_last, dec_data}),
        .wr_level(),
        .rd_clk(clk_core), .rd_reset(rst_crossings),
        .rd_valid(decoded_valid), .rd_ready(decoded_pop), .rd_data(decoded_word), .rd_level()
    );

    // ------------------------------------------------------------------
    // Block RAM tables

    // Contexts: op, block pair, page, slot, first codeword, codeword count
    reg  [8:0]  context_read_address;
    wire [39:0] context_read;
    reg  [39:0] context_data;
    reg         context_write;
    reg  [8:0]  context_write_address;
    reg  [39:0] context_write_data;

    tag_ram #(.WIDTH(40), .DEPTH_LOG2(9), .REGISTERED(1)) context_ram (
        .clk(clk_core), .write(context_write), .write_address(context_write_address),
        .write_data(context_write_data), .read_address(context_read_address), .read_data(context_read)
    );

    always @(posedge clk_core)
        context_data <= context_read;

    // Queues: entries of tag, stamp and op, by die and queue
    reg  [9:0]  queue_read_address;
    wire [13:0] queue_read;
    reg         queue_write;
    reg  [9:0]  queue_write_address;
    reg  [13:0] queue_write_data;

    tag_ram #(.WIDTH(14), .DEPTH_LOG2(10), .REGISTERED(1)) queue_ram (
        .clk(clk_core), .write(queue_write), .write_address(queue_write_address),
        .write_data(queue_write_data), .read_address(queue_read_address), .read_data(queue_read)
    );

    // Completion status and status byte
    reg  [8:0]  status_read_address;
    wire [10:0] status_read;
    reg         status_write;
    reg  [8:0]  status_write_address;
    reg  [10:0] status_write_data;

    tag_ram #(.WIDTH(11), .DEPTH_LOG2(9), .REGISTERED(1)) status_ram (
        .clk(clk_core), .write(status_write), .write_address(status_write_address),
        .write_data(status_write_data), .read_address(status_read_address), .read_data(status_read)
    );

    // ------------------------------------------------------------------
    // Per-die flags in flip-flops, read by the request logic for every die in every cycle

    reg [15:0] die_busy;
    reg [15:0] die_reading;
    reg [15:0] die_chain;
    reg [15:0] die_chain_index;
    reg [15:0] die_need_train;
    reg [15:0] die_need_reset;
    reg [15:0] read_open;
    reg [15:0] read_complete;
    reg [15:0] read_waiting;
    reg [31:0] idle_ticks;
    reg [15:0] program_pending;
    reg [15:0] program_gate;
    reg [15:0] other_pending;
    reg [15:0] other_gate;
    reg [15:0] other_head_read;
    reg [15:0] other_head_erase;
    reg [15:0] program_head_striper;
    reg [15:0] program_single;
    reg [15:0] die_erasing;
    reg [15:0] die_programming;
    reg [15:0] chain_drop;
    reg [15:0] die_flush_read;
    reg [15:0] other_head_playback;

    // Delivered codewords of each die's open read, written by the job pipeline and the router
    reg [127:0] read_count;

    // Engine flags
    reg        draining;
    reg [DRAIN_LOG2:0] drain_timer;
    reg        flash_reset_seen;
    wire       flash_abort = flash_reset_core && !flash_reset_seen;
    reg [IDLE_TICK_LOG2-1:0] tick_timer;
    reg        idle_tick;

    // Die sweep after a reset: clears every die word after a core reset and aborts after a flash reset
    reg        sweep_wanted;
    reg        sweep_active;
    reg        sweep_clear;
    reg        sweep_phase;
    wire       sweep_step;
    wire       engine_hold = rst_core || flash_reset_core || sweep_wanted || sweep_active;

    // A submission handed over before the flash reset reached the engine runs to its settle cycle, and the
    // sweep waits for it, so that the submission is queued and then aborted like every other busy op.
    reg        submit_taken;
    wire       job_hold = rst_core || (engine_hold && !submit_taken);

    // Die whose words the tables present: the job's die, or the sweep's
    // The lanes take the sweep's die from their own copy, which keeps them off the wide fanout of table_die.
    reg  [3:0] table_die;
    reg  [3:0] sweep_die;

    // Owner lanes of the busy, completion and abort words
    reg  [35:0] cpl_index;
    reg  [3:0]  cpl_state_present;
    reg  [15:0] owner_die;
    wire [3:0]  retire;
    wire [31:0] busy_word;

    // Router count strobe, and the padding of a codeword cut by a flash reset
    reg        route_counted;
    reg [3:0]  route_die;
    reg        route_padding;

    // Completion port state used by the job pipeline
    reg [3:0]  reject_pending;
    reg [35:0] reject_info;
    reg        status_wait_done;
    reg [1:0]  status_done_owner;

    // Dies with a READ on the bus, and the limit set by READ_LIMIT
    reg [4:0]  reading_count;
    reg [4:0]  read_limit;
    wire       reads_full = reading_count >= read_limit;

    // Read windows and late units
    reg  [2:0]  late_limit;
    reg  [15:0] assumed_tprog;
    reg  [15:0] assumed_tprog_typical;
    reg  [15:0] assumed_tr;
    reg  [15:0] read_slack;
    wire [15:0] window_flush_ok;
    wire [15:0] window_flush_first_ok;
    wire [15:0] window_hold_ok;
    wire [15:0] window_pending;
    reg  [15:0] read_gate_after_flush;
    reg  [15:0] late_read_pending;
    wire [15:0] window_read_ok;
    wire [15:0] window_first_ok;
    wire [15:0] late;
    wire [15:0] late_expired;
    wire [2:0]  late_count;
    // A wanted lend holds back new late units, and a lend is granted only while no job can be deciding on stale counts
    wire [3:0]  late_used = {1'b0, late_count} + {2'b00, lent_units};
    // Registered, since jobs are seven cycles apart and a late decision takes a cycle to reach the count
    reg         late_budget;

    always @(posedge clk_core)
        late_budget <= late_used + {3'b000, lend_wanted} < {1'b0, late_limit};
    // Below a LATE_LIMIT of 2 the two slots of a journal page are still lent, one at a time, while no unit is late
    wire        lend_budget = late_used < {1'b0, late_limit} || (late_count == 3'd0 && !lent_units[1]);
    reg  [31:0] deferred_count;

    // Counters
    reg [31:0] train_fail_count;
    reg [31:0] rejected_count;
    reg [31:0] stale_count;
    reg [31:0] fail_count;
    reg [31:0] failc_count;

    // ------------------------------------------------------------------
    // Per-die words in LUT RAM, read at table_die and written in the settle cycle or by the sweep

    wire [2:0]  state_op;
    wire [4:0]  state_tag;
    wire [3:0]  state_epoch;
    wire        state_data_done;
    wire        state_internal;
    wire [4:0]  state_chain_tag;
    wire [5:0]  state_programs_submitted;
    wire [5:0]  state_programs_resolved;
    wire [5:0]  state_erases_submitted;
    wire [5:0]  state_erases_done;
    wire [4:0]  state_program_write;
    wire [4:0]  state_program_read;
    wire [5:0]  state_program_count;
    wire [4:0]  state_other_write;
    wire [4:0]  state_other_read;
    wire [5:0]  state_other_count;
    wire [13:0] state_program_head;
    wire [13:0] state_other_head;
    wire [102:0] state_word;

    // The fields of DIE_STATE come first
    assign {state_other_head, state_program_head, state_other_read, state_other_write,
            state_program_read, state_program_write, state_erases_done, state_erases_submitted,
            state_programs_resolved, state_programs_submitted, state_chain_tag, state_internal, state_data_done,
            state_other_count, state_program_count, state_epoch, state_tag, state_op} = state_word;

    reg          state_write;
    reg  [102:0] state_write_data;

    // The second port is a copy for DIE_STATE on the register bus
    wire [3:0]   reg_die = reg_addr[5:2];
    wire [102:0] register_word;

    tag_ram #(.WIDTH(103), .DEPTH_LOG2(4), .READ_PORTS(2)) state_ram (
        .clk(clk_core), .write(state_write), .write_address(table_die), .write_data(state_write_data),
        .read_address({reg_die, table_die}), .read_data({register_word, state_word})
    );

    // Tag and codeword count of each die's open read, for the job pipeline and the router
    reg         read_table_write;
    reg  [11:0] read_table_data;
    wire [4:0]  table_read_tag;
    wire [6:0]  table_read_total;
    wire [4:0]  route_read_tag;
    wire [6:0]  route_read_total;

    tag_ram #(.WIDTH(12), .DEPTH_LOG2(4), .READ_PORTS(2)) read_table_ram (
        .clk(clk_core), .write(read_table_write), .write_address(table_die), .write_data(read_table_data),
        .read_address({route_die, table_die}),
        .read_data({route_read_total, route_read_tag, table_read_total, table_read_tag})
    );

    // ------------------------------------------------------------------
    // Readiness of each die

    // Resolved count has reached the stamp, both counted from the submit count
    function passed;
        input [5:0] submitted;
        input [5:0] resolved;
        input [5:0] stamp;
        begin
            passed = (submitted - resolved) <= (submitted - stamp);
        end
    endfunction

    reg [15:0] other_waiting;
    reg [15:0] program_ready_now;
    reg [15:0] other_ready_now;
    reg [15:0] flush_wanted_now;
    reg [15:0] program_ready;
    reg [15:0] other_ready;
    reg [15:0] flush_wanted;
    reg [15:0] issue_wanted;
    reg [15:0] done_wanted;
    integer d;
    integer di;

    // The gates hold the ordering compares of each queue head, written from the die's last word
    reg [15:0] program_due;
    reg [15:0] other_ready_base;
    reg [15:0] read_first_now;
    reg [15:0] read_allowed;
    reg [15:0] read_held;
    reg [15:0] flush_first_now;
    reg [15:0] flush_read_now;

    // Copy pf_quiesce next to the scheduling choices and the submission check
    // The sequencer sits across the device, and a READ chosen in the first cycle of a
    // power fail is preempted a cycle later like one chosen just before it. A submission
    // runs its job at least a cycle after its handshake, so the copy still rejects every
    // submission handed over under pf_quiesce.
    reg quiesce_local;

    always @(posedge clk_core)
        quiesce_local <= pf_quiesce && !rst_core;

    always @(*) begin
        for (d = 0; d < 16; d = d + 1) begin
            program_due[d] = program_pending[d] && program_gate[d];
            // A new READ also waits until the data of the previous one has all arrived
            // A playback READ, and its FLUSH, also wait while the playback has no room for the die's codewords
            other_waiting[d] = other_pending[d] && !(reads_full && other_head_read[d])
                && !(other_head_playback[d] && !read_room[d]);
            other_ready_base[d] = other_waiting[d] && !die_chain[d] && !read_waiting[d] && other_gate[d];
            // A READ accepted before the die's only PROGRAM, a striper's, may go first and make its unit late,
            // and so may the READ whose FLUSH was issued ahead of that PROGRAM, until the unit's deadline
            read_first_now[d] = !die_busy[d] && program_due[d] && other_ready_base[d] && other_head_read[d] && !quiesce_local
                && ((late_read_pending[d] && late[d] && !late_expired[d])
                    || (!late[d] && program_head_striper[d] && program_single[d] && window_first_ok[d] && late_budget));
            // The FLUSH that ends the cache chain for such a READ is issued once the unit is due, within the same budget
            flush_first_now[d] = !die_busy[d] && die_chain[d] && program_due[d] && other_waiting[d] && other_head_read[d]
                && read_gate_after_flush[d] && !late[d] && program_head_striper[d] && program_single[d]
                && window_flush_first_ok[d] && late_budget && !quiesce_local;
            read_allowed[d] = !quiesce_local && (program_due[d] ? read_first_now[d] : window_read_ok[d]);
            // A due PROGRAM waits while its die's window flags are being scanned again, if a READ waits behind it
            program_ready_now[d] = program_due[d] && !read_first_now[d] && !flush_first_now[d]
                && !(window_pending[d] && !die_busy[d] && other_waiting[d] && other_head_read[d]);
            other_ready_now[d] = other_ready_base[d] && (!other_head_read[d] || read_allowed[d]);
            // An index program is flushed as soon as no program follows it, and a read's FLUSH waits for its window
            flush_wanted_now[d] = die_chain[d] && !program_ready_now[d]
                && ((other_waiting[d] && !(other_head_read[d] && !window_flush_ok[d] && !flush_first_now[d]))
                    || idle_ticks[2 * d +: 2] == 2'd2 || quiesce_local
                    || (die_chain_index[d] && !program_pending[d]));
            // A FLUSH that ends a chain for a READ can be stopped by preempt, except under pf_quiesce or for a journal page
            flush_read_now[d] = other_waiting[d] && other_head_read[d] && !quiesce_local && !die_chain_index[d];
            read_held[d] = !die_busy[d] && other_head_read[d] && !quiesce_local && !window_pending[d]
                && ((other_ready_base[d] && !read_allowed[d] && !program_due[d])
                    || (die_chain[d] && other_waiting[d] && !window_flush_ok[d] && !program_due[d]));
        end
    end

    // Register the readiness of each die
    // A job sees it two cycles after its commit, so an issue request can be one job stale and the decide stage checks it again.
    reg [15:0] read_first;
    reg [15:0] flush_first;
    reg [15:0] flush_read;

    always @(posedge clk_core) begin
        flush_read    <= flush_read_now;
        program_ready <= program_ready_now;
        other_ready   <= other_ready_now;
        flush_wanted  <= flush_wanted_now;
        read_first    <= read_first_now;
        flush_first   <= flush_first_now;
        if (rst_dies || flash_reset_dies) begin
            program_ready <= 16'd0;
            other_ready   <= 16'd0;
            flush_wanted  <= 16'd0;
            read_first    <= 16'd0;
            flush_first   <= 16'd0;
        end
    end

    always @(*) begin
        for (d = 0; d < 16; d = d + 1) begin
            issue_wanted[d] = !die_busy[d] && desc_room[d % 8]
                && (die_need_reset[d] || die_need_train[d]
                    || (!draining && (program_ready[d] || other_ready[d] || flush_wanted[d])));
            done_wanted[d] = read_waiting[d] && read_complete[d];
        end
    end

    reg [15:0] issue_request;
    reg [15:0] done_request;

    always @(posedge clk_core) begin
        issue_request <= issue_wanted;
        done_request  <= done_wanted;
        // A FLUSH for a read is stopped like the read itself
        preempt_level <= ((die_reading | (die_flush_read & ~{16{quiesce_local}})) & ((program_ready & ~late) | late_expired))
                         | ({16{quiesce_local}} & (die_reading | die_erasing));
        if (rst_dies || flash_reset_dies) begin
            issue_request <= 16'd0;
            done_request  <= 16'd0;
            preempt_level <= 16'd0;
        end
    end

    // ------------------------------------------------------------------
    // Job pipeline

    reg  [2:0]  stage;
    reg  [1:0]  job;
    reg  [3:0]  job_die;
    reg  [4:0]  job_tag;
    reg  [1:0]  job_owner;
    reg  [63:0] job_word;
    reg  [2:0]  last_channel;
    reg  [3:0]  last_die;
    reg  [1:0]  last_owner;

    // Round-robin picks: the lowest request above the last one, else the lowest
    // Both are written without adders, because a carry chain in the pick set the clock.
    function [3:0] lowest16;
        input [15:0] request;
        integer      i;
        reg          found;
        begin
            lowest16 = 4'd0;
            found = 1'b0;
            for (i = 0; i < 16; i = i + 1)
                if (request[i] && !found) begin
                    lowest16 = i[3:0];
                    found = 1'b1;
                end
        end
    endfunction

    function [15:0] above16;
        input [3:0] last;
        integer     i;
        begin
            for (i = 0; i < 16; i = i + 1)
                above16[i] = i > last;
        end
    endfunction

    function [3:0] pick16;
        input [15:0] request;
        input [15:0] above;
        begin
            pick16 = (request & above) != 16'd0 ? lowest16(request & above) : lowest16(request);
        end
    endfunction

    // Register the masks above the last picks, which change at most once a job
    reg [15:0] channel_above;
    reg [15:0] die_above;
    reg [15:0] owner_above;

    always @(posedge clk_core) begin
        channel_above <= above16({1'b0, last_channel});
        die_above     <= above16(last_die);
        owner_above   <= above16({2'd0, last_owner});
    end

    // Register the event requests like the others
    reg  [7:0] event_request;

    always @(posedge clk_core) begin
        event_request <= event_present & ~event_pop;
        if (rst_dies || flash_reset_dies)
            event_request <= 8'd0;
    end

    wire [3:0] event_pick  = pick16({8'd0, event_request}, channel_above);
    wire [3:0] issue_pick  = pick16(issue_request, die_above);
    wire [3:0] done_pick   = pick16(done_request, 16'hFFFE);

    reg  [3:0] submit_wanted;
    always @(*)
        submit_wanted = sub_valid & {4{!engine_hold}} & ~reject_pending;
    wire [3:0] submit_pick = pick16({12'd0, submit_wanted}, owner_above);

    // Pick a request in the idle stage and take it in the start stage
    wire idle_start  = stage == ST_IDLE && !engine_hold;
    wire pick_done   = idle_start && done_request != 16'd0;
    wire pick_event  = idle_start && !pick_done && event_request != 8'd0;
    wire pick_submit = idle_start && !pick_done && !pick_event && submit_wanted != 4'd0;
    wire pick_issue  = idle_start && !pick_done && !pick_event && !pick_submit && issue_request != 16'd0;

    reg  [2:0] event_channel;
    wire start_live   = stage == ST_START && !engine_hold;
    wire start_event  = start_live && job == JOB_EVENT;
    wire start_submit = start_live && job == JOB_SUBMIT;

    assign sub_ready = start_submit ? (4'd1 << job_owner) : 4'd0;

    always @(posedge clk_core) begin
        if (start_submit)
            submit_taken <= 1'b1;
        if (stage == ST_SETTLE || rst_core)
            submit_taken <= 1'b0;
    end

    always @(*) begin
        event_pop = 8'd0;
        if (start_event && event_present[event_channel])
            event_pop[event_channel] = 1'b1;
    end

    // Snapshot of the job's die, taken in the lookup stage
    reg        snap_busy;
    reg [2:0]  snap_op;
    reg [4:0]  snap_tag;
    reg [3:0]  snap_epoch;
    reg        snap_data_done;
    reg        snap_chain;
    reg [4:0]  snap_chain_tag;
    reg        snap_need_reset;
    reg        snap_need_train;
    reg        snap_internal;
    reg        snap_read_open;
    reg [4:0]  snap_read_tag;
    reg        snap_read_complete;
    reg        snap_program_ready;
    reg        snap_read_first;
    reg        start_program_ready;
    reg        start_other_ready;
    reg        start_flush_wanted;
    reg        start_read_first;
    reg        start_flush_first;
    reg        start_flush_read;
    reg        snap_flush_first;
    reg        snap_flush_read;
    reg        snap_flushing;
    reg        snap_hold_ok;
    reg        snap_reading;
    reg        snap_late;
    reg        snap_other_ready;
    reg        snap_flush_wanted;
    reg [13:0] snap_program_head;
    reg [13:0] snap_other_head;
    reg [5:0]  snap_program_count;
    reg [5:0]  snap_other_count;
    reg [4:0]  snap_program_read;
    reg [4:0]  snap_other_read;
    reg [4:0]  snap_program_write;
    reg [4:0]  snap_other_write;
    reg [5:0]  snap_programs_submitted;
    reg [5:0]  snap_erases_submitted;
    reg [5:0]  snap_programs_resolved;
    reg [5:0]  snap_erases_done;
    reg        snap_busy_tag;

    // Decision, registered at the end of the decide stage
    reg        act_push;
    reg        act_skip;
    reg [63:0] act_desc;
    reg [2:0]  act_new_op;
    reg [4:0]  act_new_tag;
    reg        act_pop_program;
    reg        act_pop_other;
    reg        act_clear_busy;
    reg        act_clear_reset;
    reg        act_clear_train;
    reg        act_train_fail;
    reg        act_data_done;
    reg        act_chain_set;
    reg        act_chain_clear;
    reg        act_resolve_program;
    reg        act_erase_done;
    reg        act_open_read;
    reg        act_late_set;
    reg        act_late_from_accept;
    reg        act_late_clear;
    reg        act_close_read;
    reg        act_wait_read;
    reg        act_complete;
    reg [4:0]  act_complete_tag;
    reg [10:0] act_complete_status;
    reg        act_slot_free;
    reg [3:0]  act_slot;
    reg        act_context_write;
    reg [39:0] act_context;
    reg        act_accept;
    reg        act_queue;
    reg [13:0] act_queue_entry;
    reg        act_reject;
    reg        act_stale;
    reg        act_fail;
    reg        act_failc;

    // Decode of the latched job word
    wire [3:0] event_kind   = job_word[`EVT_KIND];
    wire [4:0] event_tag    = job_word[`EVT_TAG];
    wire [3:0] event_epoch  = job_word[`EVT_EPOCH];
    wire [7:0] event_status = job_word[`EVT_STATUS];
    wire [5:0] event_next   = job_word[`EVT_NEXT_CW];
    wire [2:0] sub_op       = job_word[`SUB_OP];

    wire [2:0]  context_op    = context_data[39:37];
    wire [10:0] context_pair  = context_data[36:26];
    wire [8:0]  context_page  = context_data[25:17];
    wire [3:0]  context_slot  = context_data[16:13];
    wire [5:0]  context_first = context_data[12:7];
    wire [6:0]  context_cws   = context_data[6:0];

    // Event matches the die's descriptor, and a RESET takes only OP_DONE
    wire event_match = snap_busy && event_tag == snap_tag && event_epoch == snap_epoch
                       && !(snap_op == RESET_OP && event_kind != `EVT_OP_DONE);

    // Next epoch of the die
    wire [3:0] next_epoch = snap_epoch + 4'd1;

    // Choice of the next transfer
    wire       issue_internal = snap_need_reset || snap_need_train;
    wire [2:0] issue_op  = snap_need_reset    ? RESET_OP :
                           snap_need_train    ? TRAIN_OP :
                           snap_program_ready ? PROGRAM_OP :
                           snap_other_ready   ? snap_other_head[2:0] : FLUSH_OP;
    wire [4:0] issue_tag = issue_internal     ? 5'd0 :
                           snap_program_ready ? snap_program_head[13:9] :
                           snap_other_ready   ? snap_other_head[13:9] : snap_chain_tag;

    // Status for a finished op other than a program
    function [2:0] finish_status;
        input [2:0] op;
        input [3:0] kind;
        input [7:0] status_byte;
        begin
            if (kind == `EVT_ABORTED)
                finish_status = `CPL_ABORTED;
            else if (op == CHECK_MARKER_OP)
                finish_status = status_byte[0] ? `CPL_MARKED_BAD : `CPL_OK;
            else if (op == TRAIN_OP)
                finish_status = status_byte[7] ? `CPL_FAIL : `CPL_OK;
            else if (op == ERASE_OP || op == RESET_OP)
                finish_status = status_byte[`SR_FAIL] ? `CPL_FAIL : `CPL_OK;
            else
                finish_status = `CPL_OK;
        end
    endfunction

    // Table addresses, registered in the start stage, the program queue in the lookup stage and the other queue in the fetch stage
    // An issue or read-done job has its die from the pick, so its die word is already read in the start stage.
    wire [31:0] start_event_word = event_word[{event_channel, 5'd0} +: 32];
    wire [63:0] start_sub_word   = sub_data[{job_owner, 6'd0} +: 64];
    wire [3:0]  start_die        = job == JOB_EVENT  ? {start_event_word[`EVT_CE], event_channel} :
                                   job == JOB_SUBMIT ? start_sub_word[`SUB_DIE] : job_die;

    always @(posedge clk_core) begin
        if (stage == ST_START) begin
            case (job)
                JOB_EVENT:     context_read_address <= {start_die, start_event_word[`EVT_TAG]};
                JOB_SUBMIT:    context_read_address <= {start_die, start_sub_word[`SUB_TAG]};
                JOB_READ_DONE: context_read_address <= {job_die, table_read_tag};
                default:       context_read_address <= {job_die,
                                   die_need_reset[job_die] || die_need_train[job_die] ? 5'd0 :
                                   program_ready[job_die]  ? state_program_head[13:9] :
                                   other_ready[job_die]    ? state_other_head[13:9] :
                                                             state_chain_tag};
            endcase
        end
        if (stage == ST_LOOKUP)
            queue_read_address <= {job_die, Q_PROGRAM, state_program_read + 5'd1};
        if (stage == ST_FETCH)
            queue_read_address <= {job_die, Q_OTHER, snap_other_read + 5'd1};
    end

    always @(posedge clk_core) begin
        context_write  <= 1'b0;
        queue_write    <= 1'b0;
        status_write   <= 1'b0;

        case (stage)
            ST_IDLE: begin
                if (pick_done) begin
                    job     <= JOB_READ_DONE;
                    job_die <= done_pick;
                    stage   <= ST_START;
                end else if (pick_event) begin
                    job           <= JOB_EVENT;
                    event_channel <= event_pick[2:0];
                    last_channel  <= event_pick[2:0];
                    stage         <= ST_START;
                end else if (pick_submit) begin
                    job        <= JOB_SUBMIT;
                    job_owner  <= submit_pick[1:0];
                    last_owner <= submit_pick[1:0];
                    stage      <= ST_START;
                end else if (pick_issue) begin
                    job      <= JOB_ISSUE;
                    job_die  <= issue_pick;
                    last_die <= issue_pick;
                    stage    <= ST_START;
                end
            end

            // Take the event or submission word
            ST_START: begin
                stage <= ST_LOOKUP;

                // Take an issue job's choice in the cycle its context address is chosen, since the window flags move
                start_program_ready <= program_ready[job_die];
                start_other_ready   <= other_ready[job_die];
                start_flush_wanted  <= flush_wanted[job_die];
                start_read_first    <= read_first[job_die];
                start_flush_first   <= flush_first[job_die];
                start_flush_read    <= flush_read[job_die];

                // Drop the pick if the FIFO was emptied by its reset since
                if (job == JOB_EVENT && !event_present[event_channel])
                    stage <= ST_IDLE;

                job_die <= start_die;
                if (job == JOB_EVENT)
                    job_word <= {32'd0, start_event_word};
                if (job == JOB_SUBMIT) begin
                    job_word <= start_sub_word;
                    job_tag  <= start_sub_word[`SUB_TAG];
                end
            end

            // Take the die's word and flags and start the table reads
            ST_LOOKUP: begin
                snap_busy          <= die_busy[job_die];
                snap_op            <= state_op;
                snap_tag           <= state_tag;
                snap_epoch         <= state_epoch;
                snap_data_done     <= state_data_done;
                snap_chain         <= die_chain[job_die];
                snap_chain_tag     <= state_chain_tag;
                snap_need_reset    <= die_need_reset[job_die];
                snap_need_train    <= die_need_train[job_die];
                snap_internal      <= state_internal;
                snap_read_open     <= read_open[job_die];
                snap_read_tag      <= table_read_tag;
                snap_read_complete <= read_complete[job_die];
                snap_program_ready <= job == JOB_ISSUE ? start_program_ready : program_ready[job_die];
                snap_read_first    <= job == JOB_ISSUE ? start_read_first : read_first[job_die];
                snap_flush_first   <= job == JOB_ISSUE ? start_flush_first : flush_first[job_die];
                snap_flush_read    <= start_flush_read;
                snap_flushing      <= die_flush_read[job_die];
                snap_hold_ok       <= window_hold_ok[job_die];
                snap_reading       <= die_reading[job_die];
                snap_late          <= late[job_die];
                snap_other_ready   <= job == JOB_ISSUE ? start_other_ready : other_ready[job_die];
                snap_flush_wanted  <= job == JOB_ISSUE ? start_flush_wanted : flush_wanted[job_die];
                snap_program_head  <= state_program_head;
                snap_other_head    <= state_other_head;
                snap_program_count <= state_program_count;
                snap_other_count   <= state_other_count;
                snap_program_read  <= state_program_read;
                snap_other_read    <= state_other_read;
                snap_program_write <= state_program_write;
                snap_other_write   <= state_other_write;
                snap_programs_submitted <= state_programs_submitted;
                snap_erases_submitted   <= state_erases_submitted;
                snap_programs_resolved  <= state_programs_resolved;
                snap_erases_done        <= state_erases_done;
                snap_busy_tag      <= busy_word[job_tag];
                stage <= ST_FETCH;
            end

            // The block RAM output is registered before anything uses it
            ST_FETCH: begin
                stage <= ST_DECIDE;
            end

            ST_DECIDE: begin
                // Only this pipeline pushes descriptors, so room seen now is still there at commit
                // Skip an issue request that the previous job has made stale
                act_skip            <= job == JOB_ISSUE && (!desc_room[job_die[2:0]]
                                       || !(issue_internal || snap_program_ready || snap_other_ready || snap_flush_wanted));
                act_push            <= 1'b0;
                act_new_op          <= issue_op;
                act_new_tag         <= issue_tag;
                act_pop_program     <= 1'b0;
                act_pop_other       <= 1'b0;
                act_clear_busy      <= 1'b0;
                act_clear_reset     <= 1'b0;
                act_clear_train     <= 1'b0;
                act_train_fail      <= 1'b0;
                act_data_done       <= 1'b0;
                act_chain_set       <= 1'b0;
                act_chain_clear     <= 1'b0;
                act_resolve_program <= 1'b0;
                act_erase_done      <= 1'b0;
                act_open_read       <= 1'b0;
                act_late_set        <= 1'b0;
                act_late_from_accept <= 1'b0;
                act_late_clear      <= 1'b0;
                act_close_read      <= 1'b0;
                act_wait_read       <= 1'b0;
                act_complete        <= 1'b0;
                act_complete_tag    <= snap_tag;
                act_complete_status <= {`CPL_OK, 8'd0};
                act_slot_free       <= 1'b0;
                act_slot            <= context_slot;
                act_context_write   <= 1'b0;
                act_context         <= context_data;
                act_accept          <= 1'b0;
                act_queue           <= Q_PROGRAM;
                act_queue_entry     <= 14'd0;
                act_reject          <= 1'b0;
                act_stale           <= 1'b0;
                act_fail            <= 1'b0;
                act_failc           <= 1'b0;

                case (job)
                    JOB_READ_DONE: begin
                        act_complete     <= 1'b1;
                        act_complete_tag <= snap_read_tag;
                        act_close_read   <= 1'b1;
                    end

                    JOB_SUBMIT: begin
                        // Reject a busy tag, another owner's tag or an op that is not submitted
                        if (snap_busy_tag || job_tag[4:3] != job_owner
                            || sub_op == 3'd0 || sub_op == FLUSH_OP
                            || (quiesce_local && sub_op == ERASE_OP)
                            || (quiesce_local && sub_op == PROGRAM_OP && job_owner != `OWNER_INDEX)) begin
                            act_reject <= 1'b1;
                        end else begin
                            act_accept        <= 1'b1;
                            act_context_write <= 1'b1;
                            act_context       <= {sub_op, job_word[`SUB_BLOCK_PAIR], job_word[`SUB_PAGE],
                                                  job_word[`SUB_SLOT], job_word[`SUB_CW_FIRST],
                                                  job_word[`SUB_CW_COUNT]};
                            act_queue         <= sub_op == PROGRAM_OP ? Q_PROGRAM : Q_OTHER;
                            // A striper unit due on a reading die waits out the read slack if the budget allows, any other program ends the read
                            if (sub_op == PROGRAM_OP && job_owner == `OWNER_STRIPER
                                && (snap_reading || (snap_flushing && snap_hold_ok))
                                && !snap_late && late_budget
                                && snap_erases_submitted == snap_erases_done && snap_program_count == 6'd0)
                                act_late_set <= 1'b1;
                            if (sub_op == PROGRAM_OP && job_owner != `OWNER_STRIPER && snap_late
                                && (snap_reading || snap_flushing))
                                act_late_clear <= 1'b1;
                            act_queue_entry   <= {job_tag,
                                                  sub_op == PROGRAM_OP ? snap_erases_submitted : snap_programs_submitted,
                                                  sub_op};
                        end
                    end

                    JOB_ISSUE: begin
                        act_push     <= 1'b1;
                        act_desc     <= {1'b0, issue_op, job_die[3], issue_tag, next_epoch, issue_tag[4:3],
                                         context_pair, context_page, context_slot, context_first,
                                         issue_op == PROGRAM_OP ? 7'd64 : context_cws, 11'd0};
                        act_pop_program <= !issue_internal && snap_program_ready;
                        if (!issue_internal && (issue_op == READ_OP && snap_read_first
                                                || issue_op == FLUSH_OP && snap_flush_first)) begin
                            act_late_set         <= 1'b1;
                            act_late_from_accept <= 1'b1;
                        end
                        act_open_read   <= !issue_internal && !snap_program_ready && snap_other_ready
                                           && snap_other_head[2:0] == READ_OP
                                           && !(snap_read_open && snap_read_tag == snap_other_head[13:9]);
                        // Under pf_quiesce a queued ERASE ends ABORTED unissued, so the programs behind it can run
                        if (issue_op == ERASE_OP && pf_quiesce && !issue_internal) begin
                            act_push            <= 1'b0;
                            act_pop_other       <= 1'b1;
                            act_erase_done      <= 1'b1;
                            act_complete        <= 1'b1;
                            act_complete_tag    <= issue_tag;
                            act_complete_status <= {`CPL_ABORTED, 8'd0};
                        end
                    end

                    JOB_EVENT: begin
                        if (!event_match) begin
                            act_stale <= 1'b1;
                        end else begin
                            case (snap_op)
                                RESET_OP: begin
                                    act_clear_busy <= 1'b1;
                                    if (snap_internal) begin
                                        act_clear_reset <= 1'b1;
                                    end else begin
                                        act_pop_other       <= 1'b1;
                                        act_complete        <= 1'b1;
                                        act_complete_status <= {finish_status(RESET_OP, event_kind, event_status), event_status};
                                    end
                                end

                                PROGRAM_OP: begin
                                    // A late unit stays counted until its last codeword has left the pool
                                    if (event_kind == `EVT_DATA_DONE && !snap_data_done) begin
                                        act_data_done  <= 1'b1;
                                        act_slot_free  <= 1'b1;
                                        act_late_clear <= snap_late;
                                    end else if (event_kind == `EVT_OP_DONE && snap_data_done) begin
                                        // FAILC belongs to the program already in the chain
                                        act_clear_busy <= 1'b1;
                                        act_chain_set  <= 1'b1;
                                        if (snap_chain) begin
                                            act_resolve_program <= 1'b1;
                                            act_complete        <= 1'b1;
                                            act_complete_tag    <= snap_chain_tag;
                                            act_complete_status <= {event_status[`SR_FAILC] ? `CPL_FAIL : `CPL_OK, event_status};
                                            act_failc           <= event_status[`SR_FAILC];
                                        end
                                    end else if (event_kind == `EVT_ABORTED && !snap_data_done) begin
                                        // The slot was never read, so it is freed here
                                        act_clear_busy      <= 1'b1;
                                        act_slot_free       <= 1'b1;
                                        act_late_clear      <= snap_late;
                                        act_resolve_program <= 1'b1;
                                        act_complete        <= 1'b1;
                                        act_complete_status <= {`CPL_ABORTED, event_status};
                                    end else begin
                                        act_stale <= 1'b1;
                                    end
                                end

                                FLUSH_OP: begin
                                    // A FLUSH stopped by preempt leaves the chain as it was
                                    if (event_kind == `EVT_ABORTED && snap_chain) begin
                                        act_clear_busy <= 1'b1;
                                    end else if (event_kind == `EVT_OP_DONE && snap_chain) begin
                                        act_clear_busy      <= 1'b1;
                                        act_chain_clear     <= 1'b1;
                                        act_resolve_program <= 1'b1;
                                        act_complete        <= 1'b1;
                                        act_complete_tag    <= snap_chain_tag;
                                        act_complete_status <= {event_status[`SR_FAIL] ? `CPL_FAIL : `CPL_OK, event_status};
                                        act_fail            <= event_status[`SR_FAIL];
                                    end else begin
                                        act_stale <= 1'b1;
                                    end
                                end

                                READ_OP: begin
                                    if (event_kind == `EVT_READ_PREEMPTED && event_next >= context_first
                                        && {1'b0, event_next} < context_first + context_cws) begin
                                        act_clear_busy    <= 1'b1;
                                        act_context_write <= 1'b1;
                                        act_context       <= {context_op, context_pair, context_page, context_slot,
                                                              event_next, context_cws - (event_next - context_first)};
                                    end else if (event_kind == `EVT_OP_DONE) begin
                                        act_clear_busy <= 1'b1;
                                        act_pop_other  <= 1'b1;
                                        // The router's flag as it stood before this job
                                        if (snap_read_complete) begin
                                            act_complete   <= 1'b1;
                                            act_close_read <= 1'b1;
                                        end else begin
                                            act_wait_read <= 1'b1;
                                        end
                                    end else if (event_kind == `EVT_ABORTED) begin
                                        act_clear_busy      <= 1'b1;
                                        act_pop_other       <= 1'b1;
                                        act_close_read      <= 1'b1;
                                        act_complete        <= 1'b1;
                                        act_complete_status <= {`CPL_ABORTED, event_status};
                                    end else begin
                                        act_stale <= 1'b1;
                                    end
                                end

                                default: begin
                                    if (snap_internal && (event_kind == `EVT_OP_DONE || event_kind == `EVT_ABORTED)) begin
                                        // The engine's own TRAIN after a RESET
                                        act_clear_busy <= 1'b1;
                                        act_clear_train <= 1'b1;
                                        act_train_fail <= event_kind == `EVT_OP_DONE && event_status[7];
                                    end else if (event_kind == `EVT_OP_DONE || event_kind == `EVT_ABORTED) begin
                                        act_clear_busy      <= 1'b1;
                                        act_pop_other       <= 1'b1;
                                        act_erase_done      <= snap_op == ERASE_OP;
                                        act_complete        <= 1'b1;
                                        act_complete_status <= {finish_status(snap_op, event_kind, event_status), event_status};
                                        act_fail            <= snap_op == ERASE_OP && event_kind == `EVT_OP_DONE
                                                               && event_status[`SR_FAIL];
                                    end else begin
                                        act_stale <= 1'b1;
                                    end
                                end
                            endcase
                        end
                    end
                endcase
                stage <= ST_COMMIT;
            end

            // Write back, unless the push finds the FIFO full
            ST_COMMIT: begin
                if (!act_skip) begin
                    if (act_context_write) begin
                        context_write         <= 1'b1;
                        context_write_address <= {job_die, job == JOB_SUBMIT ? job_tag : snap_tag};
                        context_write_data    <= act_context;
                    end
                    if (act_accept) begin
                        queue_write         <= 1'b1;
                        queue_write_address <= {job_die, act_queue,
                                                act_queue == Q_PROGRAM ? snap_program_write : snap_other_write};
                        queue_write_data    <= act_queue_entry;
                    end
                    if (act_complete) begin
                        status_write         <= 1'b1;
                        status_write_address <= {job_die, act_complete_tag};
                        status_write_data    <= act_complete_status;
                    end
                end
                stage <= ST_SETTLE;
            end

            default: stage <= ST_IDLE;
        endcase

        if (job_hold) begin
            stage         <= ST_IDLE;
            context_write <= 1'b0;
            queue_write   <= 1'b0;
            status_write  <= 1'b0;
        end
        if (rst_core) begin
            last_channel <= 3'd0;
            last_die     <= 4'd0;
            last_owner   <= 2'd0;
        end
    end

    // Push the descriptor in the commit cycle itself
    assign desc_push    = stage == ST_COMMIT && !act_skip && act_push && !engine_hold;
    assign desc_channel = job_die[2:0];
    assign desc_word    = act_desc;

    // Commit strobes for the shared state
    // The read table takes its strobe without rst_core, since the clearing sweep overwrites a write made in the
    // first reset cycle.
    wire commit_table = stage == ST_COMMIT && !act_skip && (!flash_reset_core || submit_taken);
    wire commit       = commit_table && !rst_core;
    wire [8:0] accept_index   = {job_die, job_tag};

    // ------------------------------------------------------------------
    // Die word at commit
    // Only the job pipeline writes a die's word outside the sweep, so each field starts from the job's snapshot.

    wire [13:0] prefetched = queue_read;
    reg  [13:0] prefetched_program;

    always @(posedge clk_core)
        if (stage == ST_DECIDE)
            prefetched_program <= queue_read;

    wire accept_program = act_accept && act_queue == Q_PROGRAM;
    wire accept_other   = act_accept && act_queue == Q_OTHER;
    wire accept_erase   = accept_other && act_queue_entry[2:0] == ERASE_OP;

    wire [2:0]  commit_op        = act_push ? act_new_op : snap_op;
    wire [4:0]  commit_tag       = act_push ? act_new_tag : snap_tag;
    wire [3:0]  commit_epoch     = act_push ? next_epoch : snap_epoch;
    wire        commit_data_done = !act_push && (snap_data_done || act_data_done);
    wire        commit_internal  = act_push ? issue_internal : snap_internal && !act_clear_reset && !act_clear_train;
    wire [4:0]  commit_chain_tag = act_chain_set ? snap_tag : snap_chain_tag;

    wire [5:0]  commit_programs_submitted = snap_programs_submitted + {5'd0, accept_program};
    wire [5:0]  commit_programs_resolved  = snap_programs_resolved + {5'd0, act_resolve_program};
    wire [5:0]  commit_erases_submitted   = snap_erases_submitted + {5'd0, accept_erase};
    wire [5:0]  commit_erases_done        = snap_erases_done + {5'd0, act_erase_done};

    // Submission joins the tail of its queue, and a pop loads the prefetched entry behind the head
    wire [4:0]  commit_program_write = snap_program_write + {4'd0, accept_program};
    wire [4:0]  commit_program_read  = snap_program_read + {4'd0, act_pop_program};
    wire [5:0]  commit_program_count = accept_program  ? snap_program_count + 6'd1 :
                                       act_pop_program ? snap_program_count - 6'd1 : snap_program_count;
    wire [13:0] commit_program_head  = accept_program && snap_program_count == 6'd0 ? act_queue_entry :
                                       act_pop_program ? prefetched_program : snap_program_head;
    wire [4:0]  commit_other_write   = snap_other_write + {4'd0, accept_other};
    wire [4:0]  commit_other_read    = snap_other_read + {4'd0, act_pop_other};
    wire [5:0]  commit_other_count   = accept_other  ? snap_other_count + 6'd1 :
                                       act_pop_other ? snap_other_count - 6'd1 : snap_other_count;
    wire [13:0] commit_other_head    = accept_other && snap_other_count == 6'd0 ? act_queue_entry :
                                       act_pop_other ? prefetched : snap_other_head;

    wire [102:0] commit_word = {commit_other_head, commit_program_head, commit_other_read, commit_other_write,
                                commit_program_read, commit_program_write, commit_erases_done, commit_erases_submitted,
                                commit_programs_resolved, commit_programs_submitted, commit_chain_tag, commit_internal,
                                commit_data_done, commit_other_count, commit_program_count, commit_epoch, commit_tag,
                                commit_op};

    // Empty both queues at a flash reset, resolve all but the chained program and move the epoch on
    wire [5:0]   abort_resolved = state_programs_submitted - {5'd0, die_chain[table_die]};
    wire [102:0] abort_word = {state_other_head, state_program_head, 5'd0, 5'd0, 5'd0, 5'd0,
                               state_erases_submitted, state_erases_submitted, abort_resolved, state_programs_submitted,
                               state_chain_tag, 1'b0, 1'b0, 6'd0, 6'd0, state_epoch + 4'd1, state_tag, state_op};

    // Write the word in the settle cycle, since the prefetched head comes straight from the queue RAM
    reg          settle_write;
    reg  [102:0] settle_word;

    always @(posedge clk_core) begin
        settle_write <= commit;
        settle_word  <= commit_word;
    end

    // Read a die's word and chain in the sweep's first cycle and write them in its second
    reg  [102:0] sweep_word;
    reg  [31:0]  sweep_chain;

    always @(posedge clk_core) begin
        sweep_word  <= sweep_clear ? 103'd0 : abort_word;
        sweep_chain <= die_chain[table_die] ? 32'd1 << state_chain_tag : 32'd0;
    end

    always @(*) begin
        state_write      = settle_write || sweep_step;
        state_write_data = sweep_active ? sweep_word : settle_word;
        read_table_write = (commit_table && act_open_read) || (sweep_step && sweep_clear);
        read_table_data  = sweep_active ? 12'd0 : {context_cws, act_new_tag};
    end

    // Take the queue flags and the ordering compares of the heads from the written word
    wire [2:0]  settle_op;
    wire [4:0]  settle_tag;
    wire [3:0]  settle_epoch;
    wire        settle_data_done;
    wire        settle_internal;
    wire [4:0]  settle_chain_tag;
    wire [5:0]  settle_programs_submitted;
    wire [5:0]  settle_programs_resolved;
    wire [5:0]  settle_erases_submitted;
    wire [5:0]  settle_erases_done;
    wire [4:0]  settle_program_write;
    wire [4:0]  settle_program_read;
    wire [5:0]  settle_program_count;
    wire [4:0]  settle_other_write;
    wire [4:0]  settle_other_read;
    wire [5:0]  settle_other_count;
    wire [13:0] settle_program_head;
    wire [13:0] settle_other_head;

    assign {settle_other_head, settle_program_head, settle_other_read, settle_other_write,
            settle_program_read, settle_program_write, settle_erases_done, settle_erases_submitted,
            settle_programs_resolved, settle_programs_submitted, settle_chain_tag, settle_internal, settle_data_done,
            settle_other_count, settle_program_count, settle_epoch, settle_tag, settle_op} = settle_word;

    always @(posedge clk_core) begin
        if (settle_write) begin
            program_pending[table_die]  <= settle_program_count != 6'd0;
            program_gate[table_die]     <= passed(settle_erases_submitted, settle_erases_done, settle_program_head[8:3]);
            other_pending[table_die]    <= settle_other_count != 6'd0;
            other_gate[table_die]       <= passed(settle_programs_submitted, settle_programs_resolved, settle_other_head[8:3]);
            other_head_read[table_die]  <= settle_other_head[2:0] == READ_OP;
            other_head_playback[table_die] <= settle_other_head[2:0] == READ_OP && settle_other_head[13:12] == `OWNER_PLAYBACK;
            other_head_erase[table_die] <= settle_other_head[2:0] == ERASE_OP;
            program_head_striper[table_die] <= settle_program_head[13:12] == `OWNER_STRIPER;
            // The READ's ordering compare once the chained program is resolved by a FLUSH
            read_gate_after_flush[table_die] <= passed(settle_programs_submitted, settle_programs_resolved + 6'd1,
                                                       settle_other_head[8:3]);
            program_single[table_die]   <= settle_program_count == 6'd1;
        end
        if (flash_reset_dies) begin
            program_pending <= 16'd0;
            other_pending   <= 16'd0;
        end
        if (rst_dies) begin
            program_pending  <= 16'd0;
            program_gate     <= 16'd0;
            other_pending    <= 16'd0;
            other_gate       <= 16'd0;
            other_head_read  <= 16'd0;
            other_head_erase <= 16'd0;
            program_head_striper <= 16'd0;
            program_single   <= 16'd0;
            read_gate_after_flush <= 16'd0;
        end
    end

    // ------------------------------------------------------------------
    // Per-die flags

    // Take the router's next count a cycle ahead
    // A read opened on the router's die in that cycle makes the count stale, and the codeword belongs to the
    // closed read, so it is not counted.
    reg [6:0] route_count_next;
    reg       route_count_reached;
    reg       route_count_stale;

    always @(posedge clk_core) begin
        route_count_next    <= read_count[{route_die, 3'd0} +: 7] + 7'd1;
        route_count_reached <= read_count[{route_die, 3'd0} +: 7] + 7'd1 >= route_read_total;
        route_count_stale   <= commit && act_open_read && job_die == route_die;
    end

    always @(posedge clk_core) begin
        if (idle_tick) begin
            for (di = 0; di < 16; di = di + 1) begin
                if (die_chain[di] && !die_busy[di] && !program_ready[di] && !other_pending[di]) begin
                    if (idle_ticks[2 * di +: 2] != 2'd2)
                        idle_ticks[2 * di +: 2] <= idle_ticks[2 * di +: 2] + 2'd1;
                end else begin
                    idle_ticks[2 * di +: 2] <= 2'd0;
                end
            end
        end

        // Count delivered codewords of the open read
        if (route_counted && !route_count_stale) begin
            for (di = 0; di < 16; di = di + 1)
                if (route_die == di[3:0])
                    read_count[8 * di +: 7] <= route_count_next;
            if (route_count_reached)
                read_complete[route_die] <= 1'b1;
        end

        if (commit) begin
            if (act_push) begin
                die_busy[job_die]                <= 1'b1;
                die_reading[job_die]             <= act_new_op == READ_OP;
                // A FLUSH issued for a read ahead of a due unit leaves that read to go next
                late_read_pending[job_die]       <= act_new_op == FLUSH_OP && act_late_set;
                die_flush_read[job_die]          <= act_new_op == FLUSH_OP && snap_flush_read;
                die_erasing[job_die]             <= act_new_op == ERASE_OP;
                die_programming[job_die]         <= act_new_op == PROGRAM_OP;
                for (di = 0; di < 16; di = di + 1)
                    if (job_die == di[3:0])
                        idle_ticks[2 * di +: 2] <= 2'd0;
            end
            if (act_clear_busy) begin
                die_busy[job_die]    <= 1'b0;
                die_reading[job_die] <= 1'b0;
                die_erasing[job_die] <= 1'b0;
                die_programming[job_die] <= 1'b0;
                die_flush_read[job_die] <= 1'b0;
            end
            // A unit due while its die flushes for a read lets that read go first when the FLUSH ends in time
            if (job == JOB_SUBMIT && act_late_set && snap_flushing)
                late_read_pending[job_die] <= 1'b1;
            // Train the die after its RESET, before any other descriptor
            if (act_clear_reset) begin
                die_need_reset[job_die] <= 1'b0;
                die_need_train[job_die] <= 1'b1;
            end
            if (act_clear_train)
                die_need_train[job_die] <= 1'b0;
            if (act_chain_set) begin
                die_chain[job_die]       <= 1'b1;
                die_chain_index[job_die] <= snap_tag[4:3] == `OWNER_INDEX;
            end
            if (act_chain_clear)
                die_chain[job_die] <= 1'b0;

            // Open a read on its first issue, and keep its count across preemptions
            if (act_open_read) begin
                read_open[job_die]                           <= 1'b1;
                for (di = 0; di < 16; di = di + 1)
                    if (job_die == di[3:0])
                        read_count[8 * di +: 7] <= 7'd0;
                read_complete[job_die]                       <= 1'b0;
                read_waiting[job_die]                        <= 1'b0;
            end
            if (act_wait_read)
                read_waiting[job_die] <= 1'b1;
            if (act_close_read) begin
                read_open[job_die]     <= 1'b0;
                read_waiting[job_die]  <= 1'b0;
                read_complete[job_die] <= 1'b0;
            end
        end

        // Flash reset clears the flags here and the die words in the sweep
        // Keep each chained program, whose data is already in its die, for the FLUSH after the RESET
        if (flash_reset_dies) begin
            die_busy        <= 16'd0;
            die_reading     <= 16'd0;
            die_erasing     <= 16'd0;
            die_programming <= 16'd0;
            die_flush_read  <= 16'd0;
            late_read_pending <= 16'd0;
            die_need_reset  <= 16'hFFFF;
            die_need_train  <= 16'd0;
            read_open       <= 16'd0;
            read_complete   <= 16'd0;
            read_waiting    <= 16'd0;
            idle_ticks      <= 32'd0;
        end

        // End the chain of a die whose next PROGRAM was on the bus at the reset
        for (di = 0; di < 16; di = di + 1)
            if (chain_drop[di])
                die_chain[di] <= 1'b0;

        if (rst_dies) begin
            die_busy         <= 16'd0;
            die_reading      <= 16'd0;
            die_erasing      <= 16'd0;
            die_programming  <= 16'd0;
            die_flush_read   <= 16'd0;
            late_read_pending <= 16'd0;
            die_chain        <= 16'd0;
            die_chain_index  <= 16'd0;
            die_need_reset   <= 16'hFFFF;
            die_need_train   <= 16'd0;
            read_open        <= 16'd0;
            read_count       <= 128'd0;
            read_complete    <= 16'd0;
            read_waiting     <= 16'd0;
            idle_ticks       <= 32'd0;
        end
    end

    // Take the chains to end in the reset's first cycle and clear them in the next, before the sweep reads them
    // The PROGRAM on the bus carries the chained program's FAILC in an OP_DONE that the event FIFO loses, and the
    // FLUSH after the RESET would read the later program's status, so the sweep aborts the chained program too.
    always @(posedge clk_core)
        chain_drop <= flash_abort ? die_busy & die_programming : 16'd0;

    // Count the dies that are reading
    always @(posedge clk_core) begin
        if (commit && act_push && act_new_op == READ_OP)
            reading_count <= reading_count + 5'd1;
        if (commit && act_clear_busy && snap_op == READ_OP)
            reading_count <= reading_count - 5'd1;
        if (rst_dies || flash_reset_dies)
            reading_count <= 5'd0;
    end

    // Read windows, late units and their deadlines
    read_window #(.CYCLES_PER_US(CYCLES_PER_US)) read_window (
        .clk(clk_core), .reset(rst_window || flash_reset_window),
        .assumed_tprog(assumed_tprog), .assumed_tprog_typical(assumed_tprog_typical), .assumed_tr(assumed_tr),
        .read_slack(read_slack),
        .striper_program(commit && act_accept && job == JOB_SUBMIT && job_owner == `OWNER_STRIPER
                         && act_queue == Q_PROGRAM),
        .striper_die(job_die),
        .program_done(commit && act_chain_set), .program_done_die(job_die),
        .late_set(commit && act_late_set), .late_from_accept(act_late_from_accept), .late_set_die(job_die),
        .late_clear(commit && act_late_clear), .late_clear_die(job_die),
        .flush_ok(window_flush_ok), .flush_first_ok(window_flush_first_ok), .read_ok(window_read_ok), .first_ok(window_first_ok),
        .hold_ok(window_hold_ok), .late(late),
        .late_expired(late_expired), .pending(window_pending), .late_count(late_count), .recording_active()
    );

    assign lend_ready = lend_budget && (stage == ST_IDLE || stage == ST_START || stage == ST_SETTLE);

    // Count each die's new hold of a READ by its window
    reg  [15:0] read_held_before;
    reg  [15:0] read_held_now;
    reg         read_deferred;

    always @(posedge clk_core) begin
        read_held_now    <= (rst_dies || flash_reset_dies) ? 16'd0 : read_held;
        read_held_before <= read_held_now;
        read_deferred    <= |(read_held_now & ~read_held_before);
    end

    // Slot release on DATA_DONE
    always @(posedge clk_core) begin
        slot_free_valid <= commit && act_slot_free;
        slot_free_id    <= act_slot;
        if (rst_dies)
            slot_free_valid <= 1'b0;
    end

    // Flash reset edge, drain and idle tick
    always @(posedge clk_core) begin
        flash_reset_seen <= flash_reset_core;
        tick_timer <= tick_timer + 1'b1;
        idle_tick  <= &tick_timer;

        // Stale codewords can still leave the decoders after a core reset
        if (draining && die_need_reset == 16'd0 && die_busy == 16'd0)
            drain_timer <= drain_timer + 1'b1;
        if (drain_timer[DRAIN_LOG2])
            draining <= 1'b0;

        if (rst_dies) begin
            flash_reset_seen <= 1'b0;
            tick_timer       <= {IDLE_TICK_LOG2{1'b0}};
            idle_tick        <= 1'b0;
            draining         <= 1'b1;
            drain_timer      <= {(DRAIN_LOG2 + 1){1'b0}};
        end
    end

    // ------------------------------------------------------------------
    // Die sweep

    // Hold the sets of the last commit until written, so the sweep sees them
    reg        pending_valid;
    reg        pending_busy;
    reg [3:0]  pending_die;
    reg [4:0]  pending_tag;
    wire [3:0] lane_set;
    wire [3:0] lane_conflict;

    always @(posedge clk_core) begin
        if (lane_set != 4'd0)
            pending_valid <= 1'b0;
        if (commit && (act_complete || act_accept)) begin
            pending_valid <= 1'b1;
            pending_busy  <= act_accept;
            pending_die   <= job_die;
            pending_tag   <= act_accept ? job_tag : act_complete_tag;
        end
        if (rst_owners)
            pending_valid <= 1'b0;
    end

    // Step one die every two cycles, and wait while an owner retires a tag of another die
    // The reset block below overrides a step taken in the first reset cycle, so the reset is left out of this enable
    assign sweep_step = sweep_active && sweep_phase && lane_conflict == 4'd0;

    always @(posedge clk_core) begin
        if (pick_done)
            table_die <= done_pick;
        else if (pick_issue)
            table_die <= issue_pick;
        if (stage == ST_START)
            table_die <= start_die;

        // Start after a padded codeword, so that read data still goes out ahead of its READ's completion
        if (sweep_wanted && !pending_valid && !submit_taken && !route_padding) begin
            sweep_wanted <= 1'b0;
            sweep_active <= 1'b1;
            sweep_clear  <= 1'b0;
            sweep_phase  <= 1'b0;
            table_die    <= 4'd0;
            sweep_die    <= 4'd0;
        end
        if (sweep_active)
            sweep_phase <= 1'b1;
        if (sweep_step) begin
            sweep_phase <= 1'b0;
            table_die   <= table_die + 4'd1;
            sweep_die   <= sweep_die + 4'd1;
            if (table_die == 4'd15)
                sweep_active <= 1'b0;
        end

        // A second flash reset starts the abort sweep again, but a clearing sweep covers it
        if (flash_abort && !(sweep_active && sweep_clear)) begin
            sweep_wanted <= 1'b1;
            sweep_active <= 1'b0;
        end
        if (rst_dies) begin
            sweep_wanted <= 1'b0;
            sweep_active <= 1'b1;
            sweep_clear  <= 1'b1;
            sweep_phase  <= 1'b0;
            table_die    <= 4'd0;
            sweep_die    <= 4'd0;
        end
    end

    // ------------------------------------------------------------------
    // Busy, completion and abort words
    // Each word holds one die's 32 tags as four owner lanes of 8 bits. Each lane is its own RAM with one write a
    // cycle, because the four owners retire on different dies in the same cycle. A retire, the pending set and the
    // sweep's step share a lane's write when they are on one die, and otherwise the retire goes first.
    // A retire is not gated by the reset, which would put a reset copy in front of the lane writes. A retire
    // in the first reset cycle writes a word that the clearing sweep then writes to zero.

    wire [63:0] done_dies;
    wire [31:0] done_search;
    wire [31:0] abort_search;

    generate
        for (g = 0; g < 4; g = g + 1) begin : lane
            wire [3:0] retire_die = cpl_index[9 * g + 5 +: 4];
            wire [7:0] retire_bit = 8'd1 << cpl_index[9 * g +: 3];
            assign retire[g] = cpl_state_present[g] && cpl_ready[g] && !reject_pending[g];
            assign lane_set[g] = pending_valid && pending_tag[4:3] == g && !sweep_active
                                 && (!retire[g] || retire_die == pending_die);
            assign lane_conflict[g] = retire[g] && retire_die != sweep_die;

            wire [3:0] address = retire[g] ? retire_die : sweep_active ? sweep_die : pending_die;
            wire       write   = retire[g] || sweep_step || lane_set[g];

            wire [7:0] busy_old;
            wire [7:0] done_old;
            wire [7:0] abort_old;
            wire [7:0] cleared    = retire[g] ? retire_bit : 8'd0;
            wire [7:0] set_bit    = lane_set[g] ? 8'd1 << pending_tag[2:0] : 8'd0;
            wire [7:0] chain_bit  = sweep_chain[8 * g +: 8];
            wire       wipe       = sweep_step && sweep_clear;

            // The abort set is taken from the busy tags whose bits are not yet set
            wire [7:0] aborted    = sweep_step && !sweep_clear ? busy_old & ~done_old & ~chain_bit : 8'd0;
            wire [7:0] busy_new   = wipe ? 8'd0 : (busy_old & ~cleared) | (pending_busy ? set_bit : 8'd0);
            wire [7:0] done_new   = wipe ? 8'd0 : (done_old & ~cleared) | (pending_busy ? 8'd0 : set_bit) | aborted;
            wire [7:0] abort_new  = wipe ? 8'd0 : (abort_old & ~cleared) | aborted;

            tag_ram #(.WIDTH(8), .DEPTH_LOG2(4), .READ_PORTS(2)) busy_ram (
                .clk(clk_core), .write(write), .write_address(address), .write_data(busy_new),
                .read_address({table_die, address}), .read_data({busy_word[8 * g +: 8], busy_old})
            );
            tag_ram #(.WIDTH(8), .DEPTH_LOG2(4), .READ_PORTS(2)) done_ram (
                .clk(clk_core), .write(write), .write_address(address), .write_data(done_new),
                .read_address({owner_die[4 * g +: 4], address}), .read_data({done_search[8 * g +: 8], done_old})
            );
            tag_ram #(.WIDTH(8), .DEPTH_LOG2(4), .READ_PORTS(2)) abort_ram (
                .clk(clk_core), .write(write), .write_address(address), .write_data(abort_new),
                .read_address({owner_die[4 * g +: 4], address}), .read_data({abort_search[8 * g +: 8], abort_old})
            );

            // Dies with a completion for this owner, a cycle behind the lane
            reg        dies_write;
            reg [3:0]  dies_address;
            reg        dies_value;
            reg [15:0] dies;
            always @(posedge clk_core) begin
                dies_write   <= write;
                dies_address <= address;
                dies_value   <= done_new != 8'd0;
                if (dies_write)
                    dies[dies_address] <= dies_value;
                if (rst_owners) begin
                    dies_write <= 1'b0;
                    dies       <= 16'd0;
                end
            end
            assign done_dies[16 * g +: 16] = dies;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Completion ports

    reg  [3:0]   cpl_state_select;
    reg  [127:0] cpl_word;
    reg  [3:0]   status_wait;
    reg  [6:0]   found_index [0:3];
    reg  [3:0]   found_any;
    reg  [1:0]   status_grant;
    reg          status_granted;
    integer o;
    integer og;
    integer oc;
    integer os;

    // Lowest done tag of each owner, found over three registered steps
    wire        search_hold = rst_owners || sweep_wanted || sweep_active;
    reg  [3:0]  owner_die_valid;
    reg  [15:0] owner_tags_die;
    reg  [3:0]  owner_tags_valid;
    reg  [31:0] owner_tags;
    reg  [31:0] owner_aborts;
    reg  [27:0] candidate;
    reg  [3:0]  candidate_valid;
    reg  [3:0]  candidate_aborted;
    reg  [3:0]  cpl_aborted;

    function [2:0] lowest8;
        input [7:0] request;
        reg   [3:0] index;
        begin
            index   = lowest16({8'd0, request});
            lowest8 = index[2:0];
        end
    endfunction

    // A retire drops the steps that read the lane before its write
    always @(posedge clk_core) begin
        for (os = 0; os < 4; os = os + 1) begin
            owner_die[4 * os +: 4]      <= lowest16(done_dies[16 * os +: 16]);
            owner_die_valid[os]         <= done_dies[16 * os +: 16] != 16'd0 && !search_hold;
            owner_tags[8 * os +: 8]     <= done_search[8 * os +: 8];
            owner_aborts[8 * os +: 8]   <= abort_search[8 * os +: 8];
            owner_tags_die[4 * os +: 4] <= owner_die[4 * os +: 4];
            owner_tags_valid[os]        <= owner_die_valid[os] && !retire[os] && !search_hold;
            candidate_aborted[os]       <= owner_aborts[{os[1:0], lowest8(owner_tags[8 * os +: 8])}];
            candidate[7 * os +: 7]      <= {owner_tags_die[4 * os +: 4], lowest8(owner_tags[8 * os +: 8])};
            candidate_valid[os]         <= owner_tags_valid[os] && owner_tags[8 * os +: 8] != 8'd0
                                           && !retire[os] && !search_hold;
        end
    end

    always @(*) begin
        for (o = 0; o < 4; o = o + 1) begin
            found_index[o] = candidate[7 * o +: 7];
            found_any[o]   = candidate_valid[o] && !(cpl_state_present[o] && cpl_ready[o]);
        end
    end

    // Status RAM grant for one owner a cycle
    always @(*) begin
        status_granted = 1'b0;
        status_grant   = 2'd0;
        for (og = 3; og >= 0; og = og - 1)
            if (status_wait[og]) begin
                status_granted = 1'b1;
                status_grant   = og[1:0];
            end
    end

    assign cpl_valid = cpl_state_present | reject_pending;

    genvar oo;
    generate
        for (oo = 0; oo < 4; oo = oo + 1) begin : completion_out
            assign cpl_data[32 * oo +: 32] = reject_pending[oo]
                ? {reject_info[9 * oo +: 9], `CPL_REJECTED, 8'd0, 12'd0}
                : cpl_word[32 * oo +: 32];
        end
    endgenerate

    always @(posedge clk_core) begin
        if (status_granted)
            status_read_address <= cpl_index[9 * status_grant +: 9];

        for (oc = 0; oc < 4; oc = oc + 1) begin
            // Rejections go out ahead of completions
            if (reject_pending[oc] && cpl_ready[oc])
                reject_pending[oc] <= 1'b0;

            if (cpl_state_present[oc] && cpl_ready[oc] && !reject_pending[oc]) begin
                cpl_state_present[oc] <= 1'b0;
                cpl_state_select[oc]  <= 1'b0;
            end else if (!cpl_state_select[oc] && found_any[oc]) begin
                cpl_state_select[oc] <= 1'b1;
                cpl_index[9 * oc +: 9] <= {found_index[oc][6:3], oc[1:0], found_index[oc][2:0]};
                cpl_aborted[oc] <= candidate_aborted[oc];
                status_wait[oc] <= 1'b1;
            end

            if (status_granted && status_grant == oc[1:0])
                status_wait[oc] <= 1'b0;
        end

        // Take the status data two cycles after the grant
        // Each owner's word is written from its own index, so no part-select moves with the owner number.
        for (oc = 0; oc < 4; oc = oc + 1)
            if (status_wait_done && status_done_owner == oc[1:0]) begin
                cpl_state_present[oc] <= 1'b1;
                cpl_word[32 * oc +: 32] <= cpl_aborted[oc]
                    ? {cpl_index[9 * oc +: 9], `CPL_ABORTED, 8'd0, 12'd0}
                    : {cpl_index[9 * oc +: 9], status_read, 12'd0};
            end

        // Hold a rejection for its owner
        for (oc = 0; oc < 4; oc = oc + 1)
            if (commit && act_reject && job_owner == oc[1:0]) begin
                reject_pending[oc] <= 1'b1;
                reject_info[9 * oc +: 9] <= accept_index;
            end

        if (rst_owners) begin
            reject_pending    <= 4'd0;
            cpl_state_select  <= 4'd0;
            cpl_state_present <= 4'd0;
            status_wait       <= 4'd0;
        end
    end

    reg       status_pending;
    reg [1:0] status_pending_owner;

    always @(posedge clk_core) begin
        status_pending       <= status_granted;
        status_pending_owner <= status_grant;
        status_wait_done     <= status_pending;
        status_done_owner    <= status_pending_owner;
        if (rst_owners) begin
            status_pending   <= 1'b0;
            status_wait_done <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Read router

    localparam RT_HEADER  = 2'd0;
    localparam RT_DECIDE  = 2'd1;
    localparam RT_FORWARD = 2'd2;
    localparam RT_DROP    = 2'd3;

    reg  [1:0] route_state;
    reg  [1:0] route_owner;
    reg  [7:0] route_words;
    reg        route_pad_last;
    wire [31:0] route_word  = decoded_word[31:0];
    wire        route_last  = decoded_word[32];
    wire        route_head  = decoded_word[33];
    wire [3:0]  header_die  = route_word[`RDH_DIE];
    wire [4:0]  header_tag  = route_word[`RDH_TAG];

    wire forwarding = route_state == RT_FORWARD && !route_padding;
    wire route_taken = route_state == RT_FORWARD && rd_ready[route_owner] && (route_padding || decoded_valid);
    wire route_end   = route_padding ? route_pad_last : route_last;
    assign decoded_pop = decoded_valid && (route_state == RT_DROP
                         || (forwarding && rd_ready[route_owner])
                         || (route_state == RT_HEADER && !route_head));

    generate
        for (oo = 0; oo < 4; oo = oo + 1) begin : read_out
            assign rd_valid[oo]             = (route_padding || (forwarding && decoded_valid)) && route_owner == oo;
            assign rd_data[32 * oo +: 32]   = route_padding ? 32'd0 : route_word;
            assign rd_header[oo]            = route_padding ? route_pad_last : route_head;
            assign rd_last[oo]              = route_end;
        end
    endgenerate

    always @(posedge clk_core) begin
        route_counted <= 1'b0;
        case (route_state)
            RT_HEADER:
                if (decoded_valid && route_head) begin
                    route_state <= RT_DECIDE;
                    route_owner <= route_word[`RDH_OWNER];
                    route_die   <= header_die;
                end
            RT_DECIDE: begin
                route_words    <= 8'd0;
                route_pad_last <= 1'b0;
                if (!draining && read_open[route_die] && route_read_tag == header_tag)
                    route_state <= RT_FORWARD;
                else
                    route_state <= RT_DROP;
            end
            RT_FORWARD:
                if (route_taken) begin
                    route_words    <= route_words + 8'd1;
                    route_pad_last <= route_words == 8'd127;
                    if (route_end) begin
                        route_state   <= RT_HEADER;
                        route_padding <= 1'b0;
                        route_counted <= !route_padding;
                    end
                end
            default:
                if (decoded_valid && route_last)
                    route_state <= RT_HEADER;
        endcase

        // Pad a codeword that its owner has begun to take up to its 128th word and rd_last
        // The rest of it is lost with the decoder FIFO, and an owner waits in the codeword for rd_last. The last
        // padding word also carries rd_header, which tells the owner to discard the codeword.
        if (flash_reset_router) begin
            route_counted <= 1'b0;
            if (route_state != RT_FORWARD || route_words == 8'd0)
                route_state <= RT_HEADER;
            else if (!(route_taken && route_end))
                route_padding <= 1'b1;
        end
        if (rst_crossings) begin
            route_state   <= RT_HEADER;
            route_padding <= 1'b0;
            route_counted <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Registers at 0300h to 03FFh

    wire        reg_mine = reg_valid && reg_addr[15:8] == 8'h03;
    reg  [31:0] die_word;
    wire [2:0]  register_op;
    wire [4:0]  register_tag;
    wire [3:0]  register_epoch;
    wire [5:0]  register_program_count;
    wire [5:0]  register_other_count;

    assign {register_other_count, register_program_count, register_epoch, register_tag, register_op} = register_word[23:0];

    always @(*) begin
        die_word = {2'd0, late[reg_die], register_other_count, register_program_count,
                    preempt_level[reg_die], read_open[reg_die], die_need_reset[reg_die],
                    die_chain[reg_die], register_epoch, register_tag, register_op, die_busy[reg_die]};
    end

    always @(posedge clk_core) begin
        reg_ack   <= reg_mine;
        reg_rdata <= 32'd0;
        if (reg_mine && !reg_write) begin
            casez (reg_addr[7:0])
                8'h00:      reg_rdata <= rejected_count;
                8'h04:      reg_rdata <= stale_count;
                8'h08:      reg_rdata <= fail_count;
                8'h0C:      reg_rdata <= failc_count;
                8'h10:      reg_rdata <= {29'd0, pf_quiesce, flash_reset_dies, draining};
                8'h14:      reg_rdata <= {27'd0, read_limit};
                8'h18:      reg_rdata <= train_fail_count;
                8'h1C:      reg_rdata <= {29'd0, late_limit};
                8'h20:      reg_rdata <= {16'd0, assumed_tprog};
                8'h24:      reg_rdata <= {16'd0, assumed_tr};
                8'h28:      reg_rdata <= {16'd0, read_slack};
                8'h2C:      reg_rdata <= {25'd0, 1'b0, lent_units, 1'b0, late_count};
                8'h30:      reg_rdata <= deferred_count;
                8'h34:      reg_rdata <= {16'd0, assumed_tprog_typical};
                8'b01??_??00: reg_rdata <= die_word;
                default:    reg_rdata <= 32'd0;
            endcase
        end

        if (commit && act_reject) rejected_count <= rejected_count + 1'b1;
        if (commit && act_stale)  stale_count    <= stale_count + 1'b1;
        if (commit && act_fail)   fail_count     <= fail_count + 1'b1;
        if (commit && act_failc)  failc_count    <= failc_count + 1'b1;
        if (commit && act_train_fail) train_fail_count <= train_fail_count + 1'b1;
        if (read_deferred) deferred_count <= deferred_count + 1'b1;

        // Writing a counter clears it
        if (reg_mine && reg_write) begin
            case (reg_addr[7:0])
                8'h00: rejected_count <= 32'd0;
                8'h04: stale_count    <= 32'd0;
                8'h08: fail_count     <= 32'd0;
                8'h0C: failc_count    <= 32'd0;
                8'h14: read_limit     <= reg_wdata[4:0];
                8'h18: train_fail_count <= 32'd0;
                8'h1C: late_limit     <= reg_wdata[2:0];
                8'h20: assumed_tprog  <= reg_wdata[15:0];
                8'h24: assumed_tr     <= reg_wdata[15:0];
                8'h28: read_slack     <= reg_wdata[15:0];
                8'h30: deferred_count <= 32'd0;
                8'h34: assumed_tprog_typical <= reg_wdata[15:0];
                default: ;
            endcase
        end

        if (rst_registers) begin
            reg_ack        <= 1'b0;
            rejected_count <= 32'd0;
            stale_count    <= 32'd0;
            fail_count     <= 32'd0;
            failc_count    <= 32'd0;
            train_fail_count <= 32'd0;
            read_limit     <= 5'd4;
            late_limit     <= 3'd4;
            assumed_tprog  <= 16'd2600;
            assumed_tprog_typical <= 16'd1300;
            assumed_tr     <= 16'd75;
            read_slack     <= 16'd700;
            deferred_count <= 32'd0;
        end
    end

endmodule

`default_nettype wire
