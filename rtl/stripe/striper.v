// Unit striper

`default_nettype none
`include "robin_defs.vh"

module striper (
    input  wire        clk_core,
    input  wire        rst_core,

    input  wire        frame_valid,
    output wire        frame_ready,
    input  wire [31:0] frame_data,
    input  wire        frame_first,
    input  wire        frame_last,
    input  wire        stop_request,

    output wire        alloc_valid,
    input  wire        alloc_ready,
    input  wire [23:0] alloc_unit,
    input  wire [3:0]  alloc_die,
    input  wire [10:0] alloc_block_pair,
    input  wire [8:0]  alloc_page,
    input  wire        alloc_media_full,

    output wire        wr_en,
    input  wire        wr_ready,
    output wire [3:0]  wr_slot,
    output wire [12:0] wr_addr,
    output wire [31:0] wr_data,
    output reg         fill_set,
    output reg  [3:0]  fill_slot,
    output reg  [6:0]  fill_count,

    output wire        sub_valid,
    input  wire        sub_ready,
    output reg  [63:0] sub_data,
    input  wire        cpl_valid,
    output wire        cpl_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cpl_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire        slot_free_valid,
    input  wire [3:0]  slot_free_id,

    input  wire        slot_request,
    input  wire        lend_ready,
    output reg         slot_grant,
    output reg  [3:0]  slot_grant_id,
    input  wire        slot_release,

    output reg         release_valid,
    output reg  [3:0]  release_slot,
    input  wire        release_done,
    input  wire [3:0]  release_done_slot,
    input  wire [8:0]  free_buffers,
    input  wire        buffer_wait,
    input  wire        return_stale,

    output wire        unit_done_valid,
    output reg  [23:0] unit_done_unit,
    output reg  [2:0]  unit_done_status,

    output reg  [1:0]  lent_units,
    output reg  [4:0]  free_slots,
    output reg  [4:0]  lowest_free_slots,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg  [31:0] reg_rdata
);

    localparam [2:0] U_IDLE    = 3'd0;
    localparam [2:0] U_ALLOC   = 3'd1;
    localparam [2:0] U_FILL    = 3'd2;
    localparam [2:0] U_PAD     = 3'd3;
    localparam [2:0] U_DISCARD = 3'd4;
    localparam [2:0] U_STOPPED = 3'd5;

    localparam [3:0] PROGRAM   = `OP_PROGRAM;

    // Register the power-fail stop beside the striper
    // pf_stop comes from the sequencer beside the host port, on the far side of
    // the device. The stop is asynchronous to the stream, so a cycle later is safe.
    reg stop_held;

    always @(posedge clk_core)
        stop_held <= stop_request;

    // Hold handshakes low in reset
    reg alloc_offer;
    reg sub_offer;
    reg done_offer;

    assign alloc_valid     = alloc_offer && !rst_core;
    assign sub_valid       = sub_offer && !rst_core;
    assign unit_done_valid = done_offer && !rst_core;

    localparam SLOTS = 16;

    reg [2:0]  unit_state;
    reg [15:0] slot_free_map;
    reg [15:0] slot_lent_map;
    reg [15:0] release_queue;
    reg [3:0]  slot;
    reg [12:0] word_address;
    // Set while word_address is 8191, the unit's last word, kept beside the address so that the compare
    // stays off the write handshake. Every write of word_address writes it too, from the same next value.
    reg        address_last;
    reg [23:0] unit;
    reg [3:0]  die;
    reg [10:0] block_pair;
    reg [8:0]  page;
    reg        submit_pending;
    reg        submitted;
    reg        media_full;
    reg        cut_pending;
    reg [23:0] cut_unit;
    reg [4:0]  held_frames;
    reg [1:0]  die_age;

    // Lowest free slot, registered
    // The pick is a cycle behind the map, so a claim or a grant marks it stale for one cycle.
    reg [3:0] free_pick_next;
    reg       free_any_next;
    reg [3:0] free_pick;
    reg       free_any;
    reg       pick_fresh;
    wire      slot_ready = free_any && pick_fresh;

    always @* begin : lowest_slot
        integer i;

        free_pick_next = 4'd0;
        free_any_next  = 1'b0;
        for (i = SLOTS - 1; i >= 0; i = i - 1)
            if (slot_free_map[i]) begin
                free_pick_next = i[3:0];
                free_any_next  = 1'b1;
            end
    end


    // Tag bookkeeping, eight striper tags per die
    // A die's busy tags are the XOR of two LUT RAM words, one toggled by submissions and one by
    // completions, because the two can change different dies in one cycle. A word reads as zero
    // until its die is written after a reset, which its live bit records.
    reg  [7:0]  tag_claimed [0:15];
    reg  [7:0]  tag_freed [0:15];
    reg  [15:0] claimed_live;
    reg  [15:0] freed_live;
    reg  [2:0]  tag_pick;
    reg         tag_any;
    reg  [7:0]  die_tags;

    wire [7:0]  die_claimed = claimed_live[die] ? tag_claimed[die] : 8'd0;
    wire [7:0]  die_freed   = freed_live[die] ? tag_freed[die] : 8'd0;
    wire [7:0]  die_busy    = die_claimed ^ die_freed;

    // Look up the die's tags a cycle early
    // A unit whose first codeword is in before its grant submits as soon as the lookup has seen its die,
    // which die_age counts, so the tag is never picked from the die before.
    always @(posedge clk_core)
        die_tags <= die_busy;

    wire die_settled = die_age[1];

    // Register the lowest free tag too, because the next submission is at least a codeword away
    reg [2:0] tag_pick_next;
    reg       tag_any_next;

    always @* begin : lowest_tag
        integer i;

        tag_pick_next = 3'd0;
        tag_any_next  = 1'b0;
        for (i = 7; i >= 0; i = i - 1)
            if (!die_tags[i]) begin
                tag_pick_next = i[2:0];
                tag_any_next  = 1'b1;
            end
    end

    always @(posedge clk_core) begin
        tag_pick <= tag_pick_next;
        tag_any  <= tag_any_next;
    end

    // Frame words into the slot as the pool takes them
    // Words are taken while the allocation waits too, up to the unit's last word, because a stall there
    // holds the framer mid-frame. The unit's die is needed only at its submission.
    wire filling  = unit_state == U_FILL ||
                    (unit_state == U_ALLOC && !stop_held && !address_last);
    wire padding  = unit_state == U_PAD;
    wire offer    = (filling && frame_valid) || padding;
    wire write    = offer && wr_ready;

    // Drop stray words so a unit always starts on a frame
    wire stray = unit_state == U_IDLE && !frame_first;

    assign frame_ready = !rst_core && ((filling && wr_ready) || unit_state == U_DISCARD ||
                                       unit_state == U_STOPPED || stray);
    assign wr_en   = offer;
    assign wr_slot = slot;
    assign wr_addr = word_address;
    assign wr_data = padding ? 32'd0 : frame_data;

    wire codeword_done = write && word_address[6:0] == 7'd127;
    wire claiming      = unit_state == U_IDLE && !stop_held && frame_valid && frame_first && !submit_pending;

    // Claim or lend a slot
    wire claim = claiming && slot_ready;
    // A lend also waits for the tag engine's late budget, because a lent slot counts as a late unit
    wire grant = slot_request && lend_ready && !slot_grant && !slot_release && slot_ready && !claiming;

    always @(posedge clk_core) begin
        free_pick  <= free_pick_next;
        free_any   <= free_any_next;
        pick_fresh <= !rst_core && !claim && !grant;
    end
    wire unit_done     = write && address_last;

    // Tag to unit map
    reg  [23:0] tag_unit [0:127];
    reg  [23:0] done_unit_read;
    reg         done_pending;
    reg  [2:0]  done_status;
    wire        take_completion = cpl_valid && cpl_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  completion_tag   = cpl_data[`CPL_TAG];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  completion_index = {cpl_data[`CPL_DIE], completion_tag[2:0]};

    // Hold completions while a cut is reported, so the cut reaches the index within three cycles
    assign cpl_ready = !rst_core && !cut_pending;

    // Mark a submitted tag busy and a completed one free
    // A completion of the tag being claimed in the same cycle leaves it free.
    wire [3:0]  completion_die = cpl_data[`CPL_DIE];
    wire [7:0]  done_claimed   = claimed_live[completion_die] ? tag_claimed[completion_die] : 8'd0;
    wire [7:0]  done_freed     = freed_live[completion_die] ? tag_freed[completion_die] : 8'd0;
    wire [7:0]  done_busy      = done_claimed ^ done_freed;
    wire        submit_now     = submit_pending && !sub_offer && tag_any && die_settled;
    wire        tag_claim      = submit_now && !rst_core;
    wire        claim_toggle   = tag_claim && !die_busy[tag_pick];
    wire        free_toggle    = take_completion &&
                                 (done_busy[completion_tag[2:0]] || (tag_claim && {die, tag_pick} == completion_index));

    always @(posedge clk_core) begin
        if (claim_toggle)
            tag_claimed[die] <= die_claimed ^ (8'h01 << tag_pick);
        if (free_toggle)
            tag_freed[completion_die] <= done_freed ^ (8'h01 << completion_tag[2:0]);
    end

    always @(posedge clk_core)
        if (rst_core) begin
            claimed_live <= 16'd0;
            freed_live   <= 16'd0;
        end else begin
            if (claim_toggle)
                claimed_live[die] <= 1'b1;
            if (free_toggle)
                freed_live[completion_die] <= 1'b1;
        end

    // Counters for the registers
    reg [31:0] units_written;
    reg [31:0] units_failed;
    reg [31:0] slot_waits;
    reg [31:0] frames_dropped;

    // Dropped frames with the held ones, and with the frame whose last word is taken in this cycle as well
    // Both sums come from registers, so the stream's handshake only picks one.
    wire [31:0] dropped_with_held      = frames_dropped + {27'd0, held_frames};
    wire [31:0] dropped_with_held_next = frames_dropped + {27'd0, held_frames} + 32'd1;
    reg [31:0] buffer_waits;
    reg [31:0] pool_stale;
    reg        waiting_for_slot;

    // Collect releases: the engine's freed slots, lent slots taken back and slots of dropped units
    // A slot freed while its unit is still being written, as after an aborted program, is held back
    // until the unit ends, because the pool must not be written after a release.
    wire       discard = unit_state == U_ALLOC && alloc_ready && (alloc_media_full || stop_held);
    wire [15:0] writing_slot = (unit_state == U_ALLOC || unit_state == U_FILL || unit_state == U_PAD) ?
                               (16'h0001 << slot) : 16'h0000;
    reg [15:0] release_next;
    reg [15:0] release_ready;
    reg [15:0] release_lowest;
    reg [3:0]  release_pick;

    // Slots whose program has not yet been read, with the program's die and tag
    // A flash reset aborts such a program without a slot_free, so its ABORTED completion releases the slot.
    reg [15:0] slot_programmed;
    reg [6:0]  slot_program_tag [0:15];
    reg [15:0] slot_aborted;

    // An aborted slot joins the releases a cycle after its completion, from a register, so that the
    // completion's tag compare stays off the release pick. The slot is neither free nor programmed meanwhile.
    reg [15:0] aborted_held;

    always @* begin : aborted_slots
        integer i;

        for (i = 0; i < SLOTS; i = i + 1)
            slot_aborted[i] = take_completion && cpl_data[`CPL_STATUS] == `CPL_ABORTED && slot_programmed[i]
                              && slot_program_tag[i] == completion_index;
    end

    always @* begin : releases
        integer i;

        release_next = release_queue | aborted_held | (slot_release ? slot_lent_map : 16'h0000);
        if (slot_free_valid)
            release_next[slot_free_id] = 1'b1;
        if (discard)
            release_next[slot] = 1'b1;

        release_ready = release_next & ~writing_slot;

        // Pick the lowest ready slot, isolated by the carry of an add, then encode it with an OR per bit
        release_lowest = release_ready & (~release_ready + 16'h0001);
        release_pick   = 4'd0;
        for (i = 0; i < SLOTS; i = i + 1)
            if (release_lowest[i])
                release_pick = release_pick | i[3:0];
    end

    always @(posedge clk_core) begin
        fill_set        <= 1'b0;
        done_offer <= 1'b0;

        if (rst_core) begin
            unit_state       <= U_IDLE;
            slot_free_map    <= 16'hFFFF;
            slot_lent_map    <= 16'h0000;
            release_queue    <= 16'h0000;
            aborted_held     <= 16'h0000;
            release_valid    <= 1'b0;
            slot_grant       <= 1'b0;
            slot_grant_id    <= 4'd0;
            word_address     <= 13'd0;
            address_last     <= 1'b0;
            unit             <= 24'd0;
            alloc_offer      <= 1'b0;
            sub_offer        <= 1'b0;
            submit_pending   <= 1'b0;
            submitted        <= 1'b0;
            media_full       <= 1'b0;
            cut_pending      <= 1'b0;
            held_frames      <= 5'd0;
            die_age          <= 2'd3;
            slot_programmed  <= 16'h0000;
            done_pending     <= 1'b0;
            units_written    <= 32'd0;
            units_failed     <= 32'd0;
            slot_waits       <= 32'd0;
            frames_dropped   <= 32'd0;
            buffer_waits     <= 32'd0;
            pool_stale       <= 32'd0;
            waiting_for_slot <= 1'b0;
        end else begin
            if (die_age != 2'd3)
                die_age <= die_age + 2'd1;

            case (unit_state)
                U_IDLE:
                    if (stop_held)
                        unit_state <= U_STOPPED;
                    else if (frame_valid && frame_first && !submit_pending) begin
                        if (!slot_ready) begin
                            if (!free_any && !waiting_for_slot)
                                slot_waits <= slot_waits + 32'd1;
                            if (!free_any)
                                waiting_for_slot <= 1'b1;
                        end else begin
                            // Claim a slot and ask the index for a unit
                            waiting_for_slot     <= 1'b0;
                            slot                 <= free_pick;
                            slot_free_map[free_pick] <= 1'b0;
                            fill_set             <= 1'b1;
                            fill_slot            <= free_pick;
                            fill_count           <= 7'd0;
                            word_address         <= 13'd0;
                            address_last         <= 1'b0;
                            submitted            <= 1'b0;
                            held_frames          <= 5'd0;
                            alloc_offer          <= 1'b1;
                            unit_state           <= U_ALLOC;
                        end
                    end

                U_ALLOC: begin
                    if (write && frame_last)
                        held_frames <= held_frames + 5'd1;

                    if (alloc_ready) begin
                        alloc_offer <= 1'b0;
                        if (alloc_media_full) begin
                            // Drop the words already in the slot as the start of the discarded unit
                            media_full     <= 1'b1;
                            frames_dropped <= write && frame_last ? dropped_with_held_next : dropped_with_held;
                            unit_state     <= U_DISCARD;
                        end else if (stop_held) begin
                            // Leave a unit granted after the stop unprogrammed and report it cut
                            media_full          <= 1'b0;
                            unit                <= alloc_unit;
                            cut_pending         <= 1'b1;
                            cut_unit            <= alloc_unit;
                            frames_dropped      <= dropped_with_held;
                            unit_state          <= U_STOPPED;
                        end else begin
                            media_full   <= 1'b0;
                            unit         <= alloc_unit;
                            die          <= alloc_die;
                            block_pair   <= alloc_block_pair;
                            page         <= alloc_page;
                            die_age      <= 2'd0;
                            unit_state   <= U_FILL;

                            // Submit at once when the first codeword went in during the wait
                            if (word_address[12:7] != 6'd0 || codeword_done) begin
                                submit_pending <= 1'b1;
                                submitted      <= 1'b1;
                            end
                        end
                    end
                end

                U_FILL:
                    // Fill the rest of the unit with zeros on stop, so its submitted program can finish
                    if (stop_held && !unit_done) begin
                        unit_state  <= U_PAD;
                        cut_pending <= 1'b1;
                        cut_unit    <= unit;
                    end

                U_DISCARD:
                    // Drop a whole unit of frames, then ask the index again
                    if (frame_valid) begin
                        word_address <= word_address + 13'd1;
                        address_last <= word_address == 13'd8190;
                        if (frame_last)
                            frames_dropped <= frames_dropped + 32'd1;
                        if (word_address == 13'd8191)
                            unit_state <= stop_held ? U_STOPPED : U_IDLE;
                    end

                U_STOPPED: begin
                    if (frame_valid && frame_last)
                        frames_dropped <= frames_dropped + 32'd1;
                    if (!stop_held)
                        unit_state <= U_IDLE;
                end

                default:
                    if (frame_valid && frame_last)
                        frames_dropped <= frames_dropped + 32'd1;
            endcase

            // Advance through the slot
            if (write) begin
                word_address <= word_address + 13'd1;
                address_last <= word_address == 13'd8190;
                if (codeword_done) begin
                    fill_set   <= 1'b1;
                    fill_slot  <= slot;
                    fill_count <= {1'b0, word_address[12:7]} + 7'd1;
                end
                if (codeword_done && !submitted && unit_state != U_ALLOC) begin
                    submit_pending <= 1'b1;
                    submitted      <= 1'b1;
                end
                if (unit_done)
                    unit_state <= stop_held ? U_STOPPED : U_IDLE;
            end

            // Submit the program once a tag is free on the die
            if (submit_now) begin
                sub_offer                   <= 1'b1;
                sub_data                    <= 64'd0;
                sub_data[`SUB_OP]           <= PROGRAM[2:0];
                sub_data[`SUB_DIE]          <= die;
                sub_data[`SUB_TAG]          <= {2'b00, tag_pick};
                sub_data[`SUB_BLOCK_PAIR]   <= block_pair;
                sub_data[`SUB_PAGE]         <= page;
                sub_data[`SUB_SLOT]         <= slot;
                sub_data[`SUB_CW_FIRST]     <= 6'd0;
                sub_data[`SUB_CW_COUNT]     <= 7'd64;
                tag_unit[{die, tag_pick}]   <= unit;
                slot_program_tag[slot]      <= {die, tag_pick};
            end
            if (sub_offer && sub_ready) begin
                sub_offer      <= 1'b0;
                submit_pending <= 1'b0;
            end

            // Lend a free slot to the index when no unit claims one this cycle
            slot_grant <= 1'b0;
            if (grant) begin
                slot_grant               <= 1'b1;
                slot_grant_id            <= free_pick;
                slot_free_map[free_pick] <= 1'b0;
                slot_lent_map[free_pick] <= 1'b1;
            end

            // Release a freed slot to the pool, a lent one too
            // A journal page holds its two slots only until the engine has read them, because its
            // completion can wait for the die's idle flush and the pool cannot lose two slots that long.
            if (slot_release)
                slot_lent_map <= 16'h0000;
            else if (slot_free_valid)
                slot_lent_map[slot_free_id] <= 1'b0;
            slot_programmed <= (slot_programmed & ~slot_aborted
                                & ~(slot_free_valid ? 16'h0001 << slot_free_id : 16'h0000))
                               | (submit_now ? 16'h0001 << slot : 16'h0000);

            // Send one release a cycle, and free the slot once the pool has taken its buffers back
            release_valid <= release_ready != 16'h0000;
            release_slot  <= release_pick;
            release_queue <= release_next & ~release_lowest;
            aborted_held  <= slot_aborted;
            if (release_done)
                slot_free_map[release_done_slot] <= 1'b1;

            // Count pool events
            if (buffer_wait)
                buffer_waits <= buffer_waits + 32'd1;
            if (return_stale)
                pool_stale <= pool_stale + 32'd1;

            // Report each unit's outcome
            done_pending <= take_completion;
            done_status  <= cpl_data[`CPL_STATUS];
            if (done_pending) begin
                done_offer  <= 1'b1;
                unit_done_unit   <= done_unit_read;
                unit_done_status <= done_status;
                if (done_status == `CPL_OK)
                    units_written <= units_written + 32'd1;
                else
                    units_failed <= units_failed + 32'd1;
            end else if (cut_pending) begin
                // Report a unit cut short by the stop as aborted, ahead of its own completion
                done_offer       <= 1'b1;
                unit_done_unit   <= cut_unit;
                unit_done_status <= `CPL_ABORTED;
                cut_pending      <= 1'b0;
            end
        end
    end

    always @(posedge clk_core)
        done_unit_read <= tag_unit[completion_index];

    // Free slot counts
    reg [4:0] free_count;
    reg [4:0] lent_count;

    always @* begin : count_free
        integer i;

        free_count = 5'd0;
        lent_count = 5'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            free_count = free_count + {4'd0, slot_free_map[i]};
            lent_count = lent_count + {4'd0, slot_lent_map[i]};
        end
    end

    // Tell the engine how many slots are lent, each of which counts as a late unit
    always @(posedge clk_core)
        lent_units <= rst_core ? 2'd0 : lent_count > 5'd3 ? 2'd3 : lent_count[1:0];

    wire lowest_reset = reg_valid && reg_write && reg_addr == 16'h0204;

    always @(posedge clk_core) begin
        if (rst_core) begin
            free_slots        <= 5'd16;
            lowest_free_slots <= 5'd16;
        end else begin
            free_slots <= free_count;
            if (lowest_reset)
                lowest_free_slots <= free_count;
            else if (free_count < lowest_free_slots)
                lowest_free_slots <= free_count;
        end
    end

    // Lowest free buffer count
    // The pool's count moves at most once a cycle and is compared in every cycle, so every low is caught.
    reg  [8:0] lowest_free_buffers;
    wire       lowest_buffers_reset = reg_valid && reg_write && reg_addr == 16'h0224;

    always @(posedge clk_core)
        if (rst_core)
            lowest_free_buffers <= 9'd448;
        else if (lowest_buffers_reset || free_buffers < lowest_free_buffers)
            lowest_free_buffers <= free_buffers;

    // Register block at 0200h
    always @(posedge clk_core) begin
        reg_ack   <= 1'b0;
        reg_rdata <= 32'd0;
        if (!rst_core && reg_valid && reg_addr[15:8] == 8'h02) begin
            reg_ack <= 1'b1;
            if (!reg_write)
                case (reg_addr[7:0])
                    8'h00:   reg_rdata <= {27'd0, free_slots};
                    8'h04:   reg_rdata <= {27'd0, lowest_free_slots};
                    8'h08:   reg_rdata <= units_written;
                    8'h0C:   reg_rdata <= units_failed;
                    8'h10:   reg_rdata <= slot_waits;
                    8'h14:   reg_rdata <= frames_dropped;
                    8'h18:   reg_rdata <= {8'd0, unit};
                    8'h1C:   reg_rdata <= {slot_free_map, 7'd0, slot, submit_pending, media_full, unit_state};
                    8'h20:   reg_rdata <= {23'd0, free_buffers};
                    8'h24:   reg_rdata <= {23'd0, lowest_free_buffers};
                    8'h28:   reg_rdata <= buffer_waits;
                    8'h2C:   reg_rdata <= pool_stale;
                    default: reg_rdata <= 32'd0;
                endcase
        end
    end

endmodule

`default_nettype wire
