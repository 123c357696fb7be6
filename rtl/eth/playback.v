// Playback and monitor

`default_nettype none

`include "robin_defs.vh"

module playback (
    input  wire         clk_core,
    input  wire         rst_core,

    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    input  wire         playback_enable,
    input  wire         monitor_enable,

    output reg          rec_query_valid,
    output reg  [15:0]  rec_query_number,
    input  wire         rec_answer_valid,
    input  wire [23:0]  rec_first_unit,
    input  wire [23:0]  rec_last_unit,
    input  wire         rec_found,
    input  wire         rec_encrypted,
    input  wire [31:0]  rec_check_value,
    input  wire [31:0]  media_number,

    input  wire         key_valid,
    input  wire         key_busy,
    input  wire [31:0]  key_check,
    output reg          refusal_valid,
    output reg  [3:0]   refusal_cause,
    output wire         playback_busy,

    output reg          map_valid,
    input  wire         map_ready,
    output reg  [23:0]  map_unit,
    input  wire         map_done,
    input  wire [3:0]   map_die,
    input  wire [10:0]  map_block_pair,
    input  wire [8:0]   map_page,
    input  wire         map_gap,
    input  wire         map_beyond,

    output reg          sub_valid,
    input  wire         sub_ready,
    output reg  [63:0]  sub_data,
    input  wire         cpl_valid,
    output wire         cpl_ready,
    input  wire [31:0]  cpl_data,
    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [31:0]  rd_data,
    input  wire         rd_header,
    input  wire         rd_last,
    output reg  [15:0]  read_room,

    input  wire         frame_valid,
    input  wire         frame_ready,
    input  wire [31:0]  frame_data,
    input  wire         frame_first,
    input  wire         frame_last,

    input  wire         command_valid,
    output wire         command_ready,
    input  wire [7:0]   command_code,
    input  wire [15:0]  command_recording,
    input  wire [31:0]  command_first_frame,
    input  wire [31:0]  command_frame_count,
    input  wire [15:0]  command_request,

    output wire         datagram_valid,
    input  wire         datagram_ready,
    output wire [31:0]  datagram_data,
    output wire         datagram_first,
    output wire         datagram_last,

    input  wire         tx_paused,

    output wire         decrypt_flush,
    output wire [15:0]  decrypt_recording,
    output wire [31:0]  decrypt_media_number,
    output reg          decrypt_frame_valid,
    output reg  [3:0]   decrypt_frame_slot,
    output reg  [31:0]  decrypt_frame_sequence,
    output reg          decrypt_frame_damaged,
    input  wire         decrypt_read,
    input  wire [3:0]   decrypt_read_slot,
    input  wire [8:0]   decrypt_read_address,
    output wire [31:0]  decrypt_read_data,
    output wire         decrypt_write_ready,
    input  wire         decrypt_write,
    input  wire [3:0]   decrypt_write_slot,
    input  wire [8:0]   decrypt_write_address,
    input  wire [31:0]  decrypt_write_data,
    input  wire [15:0]  decrypt_queued,
    input  wire [15:0]  decrypt_dropped
);

    localparam SLOTS = 16;
    localparam [4:0] MONITOR = 5'd16;
    localparam [3:0] READ_OP = `OP_READ;

    // Refusal causes of a start, as KEY_STATUS reports them
    localparam [3:0] NO_VALID_KEY  = 4'd7;
    localparam [3:0] CHECK_DIFFERS = 4'd9;

    // Wire bytes of one frame: two datagrams with preamble, headers, FCS and gap
    localparam [35:0] FRAME_COST = 36'd2204 << 16;
    // Credit for two units of sixteen frames, so that a unit read that
    // arrives up to 1.6 ms late can still go out at the average rate asked for
    localparam [35:0] CREDIT_CAP = 36'd70528 << 16;

    // Count frames from first to last
    // The sum is written out bit by bit so that yosys builds it from LUTs,
    // because nextpnr adds two feed cells to every carry chain and a short
    // chain costs more than the logic. Without wrap the difference stays
    // four bits wide.
    function [4:0] frame_span;
        input [3:0] last;
        input [3:0] first;
        input       add_one;
        input       wrap;
        reg   [4:0] difference;
        reg         borrow;
        reg         carry;
        integer     i;
        begin
            borrow = 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                difference[i] = last[i] ^ first[i] ^ borrow;
                borrow        = (!last[i] && first[i]) || (!(last[i] ^ first[i]) && borrow);
            end
            difference[4] = wrap && borrow;

            carry = add_one;
            for (i = 0; i < 5; i = i + 1) begin
                frame_span[i] = difference[i] ^ carry;
                carry         = difference[i] && carry;
            end
        end
    endfunction

    // Request registers
    reg [15:0] request_recording;
    reg [31:0] request_first_frame;
    reg [31:0] request_frame_count;
    reg [15:0] request_number;
    reg [15:0] monitor_divider;
    reg [19:0] link_rate;
    reg        register_start;
    reg        register_stop;
    reg        datagram_start;
    reg        datagram_stop;

    reg        not_found;
    reg        media_end;
    reg [23:0] frames_sent;
    reg [31:0] uncorrectable_count;
    reg [31:0] lost_frames;
    reg [31:0] skipped_frames;
    reg [31:0] read_failures;
    reg [15:0] monitor_sent;
    reg [15:0] monitor_dropped;

    // Key state of the request
    reg        request_encrypted;
    reg [31:0] request_check_value;
    reg [31:0] request_media_number;
    reg        key_refused;

    // Slot state
    reg  [SLOTS-1:0] slot_active;
    reg  [16*SLOTS-1:0] slot_dies;  // die one-hot, zero while free
    reg  [SLOTS-1:0] slot_completed;
    reg  [SLOTS-1:0] slot_discard;
    reg  [SLOTS-1:0] slot_data_done;
    reg  [23:0]      slot_unit      [0:SLOTS-1];
    reg  [3:0]       slot_die       [0:SLOTS-1];
    reg  [3:0]       slot_frame     [0:SLOTS-1];
    reg  [3:0]       slot_last      [0:SLOTS-1];
    reg  [3:0]       slot_received  [0:SLOTS-1];
    reg  [1:0]       slot_bad       [0:SLOTS-1];
    reg  [1:0]       slot_erased    [0:SLOTS-1];
    reg  [SLOTS-1:0] slot_full;
    reg  [SLOTS-1:0] slot_damaged;
    reg  [SLOTS-1:0] slot_decrypted;

    integer s;

    always @(*)
        for (s = 0; s < SLOTS; s = s + 1)
            slot_full[s] = slot_received[s] == 4'hF;

    // Reader states
    localparam IDLE      = 4'd0;
    localparam QUERY     = 4'd1;
    localparam PLAN      = 4'd2;
    localparam MAP       = 4'd3;
    localparam MAP_WAIT  = 4'd4;
    localparam SUBMIT    = 4'd5;
    localparam DRAIN     = 4'd6;
    localparam ISSUE     = 4'd7;
    localparam KEY_CHECK = 4'd8;

    reg [3:0]  state;
    reg [1:0]  plan_step;
    reg [3:0]  next_slot;
    reg [23:0] first_unit;
    reg [23:0] next_unit;
    reg [23:0] end_unit;
    reg [23:0] start_unit;
    reg [3:0]  start_index;
    reg [3:0]  end_index;
    reg [31:0] total_frames;
    reg [31:0] end_frame;
    reg [31:0] frames_left;
    reg [31:0] request_last;
    reg        beyond_end;
    reg        stop_pending;
    reg [3:0]  mapped_die;
    reg [10:0] mapped_block_pair;
    reg [8:0]  mapped_page;
    reg        die_busy;

    // Act on a control datagram a cycle after taking it, like a register command, so that the bridge's
    // eth_rx hold register reaches only these flags and the request registers.
    wire start_command = command_valid && command_code == 8'd1;
    wire start_request = playback_enable && (register_start || datagram_start);
    wire stop_request  = register_stop || datagram_stop || !playback_enable;

    // Count a start as busy from its own cycle, so that no key command meets its check
    assign playback_busy = state != IDLE || start_request;

    wire [3:0] first_in_unit = (next_unit == start_unit) ? start_index : 4'd0;
    wire [3:0] last_in_unit  = (next_unit == end_unit) ? end_index : 4'd15;
    reg  [3:0] unit_first_frame;
    reg  [3:0] unit_last_frame;
    reg  [4:0] unit_frames;

    // Register the frame range of the next unit
    // The range is used at least two cycles after next_unit changes.
    always @(posedge clk_core) begin
        unit_first_frame <= first_in_unit;
        unit_last_frame  <= last_in_unit;
        unit_frames      <= frame_span(last_in_unit, first_in_unit, 1'b1, 1'b1);
    end
    wire       map_answer       = (state == MAP && map_ready && map_done) || (state == MAP_WAIT && map_done);
    wire       activate         = state == SUBMIT && sub_valid && sub_ready;

    // Check the mapped die against the slots in flight
    // The dies in use are registered before the check, so the check sees
    // the slots two cycles late. A map answer comes at least two cycles
    // after the last activation, so the lag never lets two reads onto one
    // die.
    wire [3:0]  check_die  = map_answer ? map_die : mapped_die;
    wire [15:0] submit_die = 16'd1 << sub_data[`SUB_DIE];
    reg [15:0] dies_reading;
    reg [15:0] dies_taken;
    integer    d;

    always @(*) begin
        dies_reading = 16'd0;
        for (d = 0; d < SLOTS; d = d + 1)
            dies_reading = dies_reading | slot_dies[16*d +: 16];
    end

    always @(posedge clk_core) begin
        dies_taken <= dies_reading;
        die_busy   <= dies_taken[check_die];
    end

    // Keep the unit of each slot in LUT RAM
    always @(posedge clk_core)
        if (activate)
            slot_unit[next_slot] <= next_unit;

    assign command_ready = !rst_core;

    always @(posedge clk_core) begin
        if (rst_core) begin
            state           <= IDLE;
            rec_query_valid <= 1'b0;
            map_valid       <= 1'b0;
            sub_valid       <= 1'b0;
            next_slot       <= 4'd0;
            stop_pending    <= 1'b0;
            not_found       <= 1'b0;
            media_end       <= 1'b0;
            skipped_frames  <= 32'd0;
            key_refused     <= 1'b0;
            refusal_valid   <= 1'b0;
            refusal_cause   <= 4'd0;
            request_encrypted <= 1'b0;
        end else begin
            refusal_valid <= 1'b0;
            case (state)
                IDLE: begin
                    stop_pending <= 1'b0;
                    if (start_request) begin
                        rec_query_number <= request_recording;
                        rec_query_valid  <= 1'b1;
                        not_found       <= 1'b0;
                        media_end       <= 1'b0;
                        skipped_frames  <= 32'd0;
                        key_refused     <= 1'b0;
                        state           <= QUERY;
                    end
                end

                // Look the recording up
                QUERY:
                    if (rec_answer_valid) begin
                        rec_query_valid <= 1'b0;
                        first_unit      <= rec_first_unit;
                        total_frames    <= {4'd0, rec_last_unit - rec_first_unit + 24'd1, 4'd0};
                        plan_step       <= 2'd0;
                        request_encrypted    <= rec_found && rec_encrypted;
                        request_check_value  <= rec_check_value;
                        request_media_number <= media_number;
                        if (rec_found)
                            state <= rec_encrypted ? KEY_CHECK : PLAN;
                        else begin
                            not_found <= 1'b1;
                            state     <= IDLE;
                        end
                    end

                // Check the loaded keys against an encrypted recording once no key command runs
                KEY_CHECK:
                    if (stop_pending)
                        state <= IDLE;
                    else if (!key_busy) begin
                        if (!key_valid || request_check_value != key_check) begin
                            key_refused   <= 1'b1;
                            refusal_valid <= 1'b1;
                            refusal_cause <= key_valid ? CHECK_DIFFERS : NO_VALID_KEY;
                            state         <= IDLE;
                        end else
                            state <= PLAN;
                    end

                // Clip the request to the recording
                PLAN: begin
                    plan_step <= plan_step + 1'b1;
                    case (plan_step)
                        2'd0: begin
                            frames_left  <= total_frames - request_first_frame;
                            beyond_end   <= request_first_frame >= total_frames;
                            request_last <= request_first_frame + request_frame_count - 32'd1;
                        end
                        2'd1:
                            if (beyond_end)
                                state <= IDLE;
                            else if (request_frame_count == 32'd0 || request_frame_count > frames_left)
                                end_frame <= total_frames - 32'd1;
                            else
                                end_frame <= request_last;
                        2'd2: begin
                            start_unit  <= first_unit + request_first_frame[27:4];
                            next_unit   <= first_unit + request_first_frame[27:4];
                            end_unit    <= first_unit + end_frame[27:4];
                            start_index <= request_first_frame[3:0];
                            end_index   <= end_frame[3:0];
                        end
                        default:
                            state <= MAP;
                    endcase
                end

                // Map the next unit once its slot is free
                MAP:
                    if (!map_valid && (stop_pending || next_unit > end_unit))
                        state <= DRAIN;
                    else if (!map_valid && !slot_active[next_slot]) begin
                        map_valid <= 1'b1;
                        map_unit  <= next_unit;
                    end else if (map_valid && map_ready) begin
                        map_valid <= 1'b0;
                        if (!map_done)
                            state <= MAP_WAIT;
                    end

                // Keep one read per die
                ISSUE:
                    if (stop_pending)
                        state <= DRAIN;
                    else if (!die_busy) begin
                        sub_valid <= 1'b1;
                        sub_data                  <= 64'd0;
                        sub_data[`SUB_OP]         <= READ_OP[2:0];
                        sub_data[`SUB_DIE]        <= mapped_die;
                        sub_data[`SUB_TAG]        <= {2'b01, next_slot[2:0]};
                        sub_data[`SUB_BLOCK_PAIR] <= mapped_block_pair;
                        sub_data[`SUB_PAGE]       <= mapped_page;
                        sub_data[`SUB_CW_FIRST]   <= {unit_first_frame, 2'b00};
                        sub_data[`SUB_CW_COUNT]   <= {unit_frames, 2'b00};
                        state                     <= SUBMIT;
                    end

                // Take the slots in turn, wrapping after slot 15
                SUBMIT:
                    if (sub_ready) begin
                        sub_valid <= 1'b0;
                        next_slot <= next_slot + 1'b1;
                        next_unit <= next_unit + 24'd1;
                        state     <= MAP;
                    end

                DRAIN:
                    if (slot_active == 0)
                        state <= IDLE;

                default: ;
            endcase

            // Act on the unit map
            if (map_answer) begin
                if (map_beyond) begin
                    media_end <= 1'b1;
                    state     <= DRAIN;
                end else if (map_gap) begin
                    skipped_frames <= skipped_frames + {27'd0, unit_frames};
                    next_unit      <= next_unit + 24'd1;
                    state          <= MAP;
                end else begin
                    mapped_die        <= map_die;
                    mapped_block_pair <= map_block_pair;
                    mapped_page       <= map_page;
                    state             <= ISSUE;
                end
            end

            if (state != IDLE && stop_request)
                stop_pending <= 1'b1;
        end
    end

    // Read data into the assembly buffers
    reg        in_codeword;
    reg        codeword_keep;
    reg [3:0]  codeword_slot;
    reg [1:0]  codeword_quarter;
    reg [6:0]  codeword_word;

    wire [3:0] header_die     = rd_data[`RDH_DIE];
    wire [4:0] header_tag     = rd_data[`RDH_TAG];
    wire [5:0] header_cw      = rd_data[`RDH_CW];
    wire [3:0] header_frame   = header_cw[5:2];
    wire [1:0] header_quarter = header_cw[1:0];

    // Find the slot of a codeword by its die and tag
    // Slots s and s + 8 share tag 8 + s mod 8, which is safe because every
    // slot in flight reads a die of its own.
    reg [SLOTS-1:0] header_match;
    reg [SLOTS-1:0] header_wait_slot;
    reg [SLOTS-1:0] header_store_slot;
    reg [3:0]       header_slot;
    integer         h;

    always @(*) begin
        header_slot = 4'd0;
        for (h = 0; h < SLOTS; h = h + 1) begin
            header_match[h] = header_tag == {2'b01, h[2:0]} && slot_active[h] && slot_die[h] == header_die;
            header_wait_slot[h] = header_match[h] && !slot_discard[h] &&
                                  (header_frame > slot_frame[h] || (header_frame == slot_frame[h] && slot_full[h]));
            header_store_slot[h] = header_match[h] && !slot_discard[h] && header_frame == slot_frame[h] &&
                                   !slot_full[h] && !slot_received[h][header_quarter];
            header_slot = header_slot | ({4{header_match[h]}} & h[3:0]);
        end
    end

    // Check a header in the cycle it arrives and take it in a later one
    // The match over sixteen slots is too long a path into rd_ready, so the
    // decision is registered and a header waits one cycle. The check is made
    // again in every cycle that the header waits. Nothing that it rests on
    // can change in between, because a completion is taken only while no
    // read data is offered and a slot is sent only once its frame is full.
    reg             header_checked;
    reg             header_wait_held;
    reg [SLOTS-1:0] header_store_held;
    reg [3:0]       header_slot_held;

    wire header_offered = !in_codeword && rd_valid && rd_header;
    wire header_take    = header_offered && header_checked && !header_wait_held;

    always @(posedge clk_core) begin
        header_checked    <= !rst_core && header_offered && !header_take;
        header_wait_held  <= header_wait_slot != 0;
        header_store_held <= header_store_slot;
        header_slot_held  <= header_slot;
    end

    // Hold a codeword of the next frame until the current one has gone out
    assign rd_ready = !rst_core && (in_codeword || !rd_header || (header_checked && !header_wait_held));

    // Mark no quarter received from a codeword that a flash reset cut
    // Its last word comes with rd_header, and its READ ends ABORTED after it, so the frame counts as lost.
    wire codeword_done = in_codeword && rd_valid && rd_last && !rd_header;

    reg [8:0]  send_word;
    reg        half;
    reg [7:0]  data_word;
    reg [4:0]  send_source;

    // One frame buffer per slot
    // Two slots share a 1,024-word memory, with the low bit of the slot as
    // the top address bit, so every pair maps onto two block RAMs. The
    // output is registered once more, and that register is cleared unless
    // one of its slots is being sent or read by the decryptor, so the eight
    // pairs are merged by an OR instead of a mux.
    // A slot is never written while its frame is read out, and the first
    // write after the last read comes two cycles later. The decryptor reads
    // and writes only the slot it decrypts, never one word in the same cycle.
    // The other slot of a pair lies at another address. The collision
    // bypass that yosys would add is therefore left out (no_rw_check).
    wire [32*SLOTS/2-1:0] slot_read_data;
    reg                   fetch_from_buffer;
    reg  [4:0]            fetch_source;
    reg                   decrypt_fetch;
    reg  [3:0]            decrypt_fetch_slot;

    // Share the read address with the decryptor, which takes the cycles it asks for
    wire [9:0] buffer_read_address = decrypt_read ? {decrypt_read_slot[0], decrypt_read_address} :
                                                    {send_source[0], half, data_word};

    always @(posedge clk_core) begin
        decrypt_fetch      <= !rst_core && decrypt_read;
        decrypt_fetch_slot <= decrypt_read_slot;
    end

    // Give the write port to the decryptor in every cycle without a codeword word
    wire        codeword_word_now    = in_codeword && rd_valid;
    wire        codeword_write       = codeword_word_now && codeword_keep;
    wire [9:0]  buffer_write_address = codeword_word_now ? {codeword_slot[0], codeword_quarter, codeword_word} :
                                                           {decrypt_write_slot[0], decrypt_write_address};
    wire [31:0] buffer_write_data    = codeword_word_now ? rd_data : decrypt_write_data;

    assign decrypt_write_ready = !rst_core && !codeword_word_now;

    genvar b;
    generate
        for (b = 0; b < SLOTS / 2; b = b + 1) begin : assembly
            (* no_rw_check *)
            reg [31:0] memory [0:1023];
            reg [31:0] read_data;
            reg [31:0] read_hold;

            always @(posedge clk_core) begin
                if ((codeword_write && codeword_slot[3:1] == b) || (decrypt_write && decrypt_write_slot[3:1] == b))
                    memory[buffer_write_address] <= buffer_write_data;
                read_data <= memory[buffer_read_address];
                if ((fetch_from_buffer && fetch_source[4:1] == b) || (decrypt_fetch && decrypt_fetch_slot[3:1] == b))
                    read_hold <= read_data;
                else
                    read_hold <= 32'd0;
            end

            assign slot_read_data[32*b +: 32] = read_hold;
        end
    endgenerate

    // Count an uncorrectable codeword a cycle after its header
    reg uncorrectable_now;

    always @(posedge clk_core) begin
        uncorrectable_now <= 1'b0;
        if (rst_core) begin
            in_codeword         <= 1'b0;
            uncorrectable_count <= 32'd0;
        end else begin
            if (in_codeword) begin
                if (rd_valid) begin
                    codeword_word <= codeword_word + 1'b1;
                    if (rd_last)
                        in_codeword <= 1'b0;
                end
            end else if (header_take) begin
                in_codeword       <= 1'b1;
                codeword_keep     <= header_store_held != 0;
                codeword_slot     <= header_slot_held;
                codeword_quarter  <= header_quarter;
                codeword_word     <= 7'd0;
                uncorrectable_now <= header_store_held != 0 && rd_data[`RDH_UNCORRECTABLE];
            end
            if (state == IDLE && start_request)
                uncorrectable_count <= 32'd0;
            else if (uncorrectable_now)
                uncorrectable_count <= uncorrectable_count + 1'b1;
        end
    end

    // Hand each assembled frame of an encrypted recording to the decryptor
    // Its expected sequence number counts 16 frames a unit from the
    // recording's first unit, so slot_unit is read here a second time.
    wire [3:0]       codeword_mask = 4'd1 << codeword_quarter;
    reg  [SLOTS-1:0] frame_assembled;
    reg  [3:0]       assembled_frame;
    reg              assembled_damaged;
    integer          a;

    always @(*) begin
        assembled_frame   = 4'd0;
        assembled_damaged = 1'b0;
        for (a = 0; a < SLOTS; a = a + 1) begin
            frame_assembled[a] = codeword_done && codeword_keep && codeword_slot == a[3:0] &&
                                 (slot_received[a] | codeword_mask) == 4'hF;
            assembled_frame    = assembled_frame | ({4{frame_assembled[a]}} & slot_frame[a]);
            assembled_damaged  = assembled_damaged | (frame_assembled[a] && slot_damaged[a]);
        end
    end

    wire [23:0] assembled_unit = slot_unit[codeword_slot] - first_unit;

    always @(posedge clk_core) begin
        decrypt_frame_valid    <= !rst_core && request_encrypted && !stop_pending && frame_assembled != 0;
        decrypt_frame_slot     <= codeword_slot;
        decrypt_frame_sequence <= {4'd0, assembled_unit, assembled_frame};
        decrypt_frame_damaged  <= assembled_damaged;
    end

    assign decrypt_flush        = stop_pending;
    assign decrypt_recording    = rec_query_number;
    assign decrypt_media_number = request_media_number;

    // Sender
    localparam SEND_IDLE = 1'b0;
    localparam SEND_BUSY = 1'b1;

    reg        send_state;
    reg [35:0] credit;
    wire       send_finish;

    // Monitor capture
    // Capture starts only once the buffer has been sent, so reads and
    // writes never meet either.
    (* no_rw_check *)
    reg [31:0] monitor_buffer [0:511];
    reg        monitor_capturing;
    reg        monitor_full;
    reg [8:0]  monitor_word;
    reg [15:0] monitor_phase;

    wire [SLOTS:0] candidates;
    reg  [SLOTS:0] candidate_ready;
    genvar g;
    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : candidate
            assign candidates[g] = slot_active[g] && slot_full[g] && !slot_discard[g] &&
                                   (slot_decrypted[g] || !request_encrypted) &&
                                   !(send_state == SEND_BUSY && send_source == g);
        end
    endgenerate
    assign candidates[MONITOR] = monitor_full && !(send_state == SEND_BUSY && send_source == MONITOR);

    // Per-slot bookkeeping
    wire [3:0] completion_die = cpl_data[`CPL_DIE];
    wire [4:0] completion_tag = cpl_data[`CPL_TAG];
    reg  [SLOTS-1:0] completion_match;
    integer          p;

    // Find the slot of a completion as for a codeword
    always @(*)
        for (p = 0; p < SLOTS; p = p + 1)
            completion_match[p] = completion_tag == {2'b01, p[2:0]} && slot_active[p] &&
                                  slot_die[p] == completion_die;

    wire completion = cpl_valid && cpl_ready && completion_match != 0;

    // Take a completion only between codewords
    // It waits while any read data is offered, not only while a header is
    // held, so that rd_ready and its slot match stay off this path. The
    // engine leaves at least two cycles between codewords.
    assign cpl_ready = !rst_core && !in_codeword && !rd_valid && !send_finish;

    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : slot
            wire sent      = send_finish && send_source == g;
            wire completes = cpl_valid && cpl_ready && completion_match[g];
            wire sending   = send_state == SEND_BUSY && send_source == g;

            // Keep a discarded frame that the sender can still pick or is sending
            // The pick comes from candidate_ready, a cycle behind the discard, so
            // such a frame goes out whole, with its own index, and is freed as sent.
            wire drop      = (slot_discard[g] && slot_full[g] && !candidate_ready[g] && !sending) ||
                             decrypt_dropped[g];
            wire taken     = activate && next_slot == g;

            // Track the die of the slot
            // The clear repeats the retirement below as a plain reset, so the
            // sixteen flip-flops need no logic of their own.
            always @(posedge clk_core)
                if (rst_core || (slot_completed[g] && slot_data_done[g] && !taken))
                    slot_dies[16*g +: 16] <= 16'd0;
                else if (taken)
                    slot_dies[16*g +: 16] <= submit_die;

            always @(posedge clk_core) begin
                if (rst_core) begin
                    slot_active[g]    <= 1'b0;
                    slot_completed[g] <= 1'b0;
                    slot_discard[g]   <= 1'b0;
                    slot_data_done[g] <= 1'b0;
                    slot_received[g]  <= 4'd0;
                    slot_bad[g]       <= 2'd0;
                    slot_erased[g]    <= 2'd0;
                    slot_die[g]       <= 4'd0;
                    slot_frame[g]     <= 4'd0;
                    slot_damaged[g]   <= 1'b0;
                    slot_decrypted[g] <= 1'b0;
                end else if (activate && next_slot == g) begin
                    slot_active[g]    <= 1'b1;
                    slot_completed[g] <= 1'b0;
                    slot_discard[g]   <= stop_pending;
                    slot_data_done[g] <= 1'b0;
                    slot_die[g]       <= sub_data[`SUB_DIE];
                    slot_frame[g]     <= unit_first_frame;
                    slot_last[g]      <= unit_last_frame;
                    slot_received[g]  <= 4'd0;
                    slot_bad[g]       <= 2'd0;
                    slot_erased[g]    <= 2'd0;
                    slot_damaged[g]   <= 1'b0;
                    slot_decrypted[g] <= 1'b0;
                end else if (slot_active[g]) begin
                    if (stop_pending)
                        slot_discard[g] <= 1'b1;

                    // Note the codeword and its flags
                    if (header_take && header_store_held[g]) begin
                        slot_bad[g][header_quarter[1]]    <= slot_bad[g][header_quarter[1]] | rd_data[`RDH_UNCORRECTABLE];
                        slot_erased[g][header_quarter[1]] <= slot_erased[g][header_quarter[1]] | rd_data[`RDH_ERASED];
                        if (header_quarter == 2'd0 && rd_data[`RDH_UNCORRECTABLE])
                            slot_damaged[g] <= 1'b1;
                    end
                    if (decrypt_queued[g])
                        slot_decrypted[g] <= 1'b1;
                    if (codeword_done && codeword_keep && codeword_slot == g)
                        slot_received[g][codeword_quarter] <= 1'b1;

                    // Free the frame once it has gone out
                    if (sent || drop) begin
                        slot_received[g]  <= 4'd0;
                        slot_bad[g]       <= 2'd0;
                        slot_erased[g]    <= 2'd0;
                        slot_damaged[g]   <= 1'b0;
                        slot_decrypted[g] <= 1'b0;
                        if (slot_frame[g] == slot_last[g])
                            slot_data_done[g] <= 1'b1;
                        else
                            slot_frame[g] <= slot_frame[g] + 1'b1;
                    end

                    // Give up on frames the read did not deliver
                    if (completes) begin
                        slot_completed[g] <= 1'b1;
                        if (slot_full[g])
                            slot_last[g] <= slot_frame[g];
                        else
                            slot_data_done[g] <= 1'b1;
                    end

                    if (slot_completed[g] && slot_data_done[g])
                        slot_active[g] <= 1'b0;
                end
            end
        end
    endgenerate

    // Show the engine which reads would hold the port
    // A die's bit is low while its slot holds a whole frame that has not gone
    // out, or the link is paused, because the next codeword of that read
    // would then hold rd_ready low and stall every owner behind it. A die
    // without a read of this port keeps its bit high.
    reg [15:0] room_now;
    integer    r;

    always @(*) begin
        room_now = 16'hFFFF;
        for (r = 0; r < SLOTS; r = r + 1)
            if (!slot_discard[r] && (slot_full[r] || tx_paused))
                room_now = room_now & ~slot_dies[16*r +: 16];
    end

    always @(posedge clk_core)
        read_room <= rst_core ? 16'd0 : room_now;

    // Count failed reads and lost frames
    // The completion's match picks its slot's frame range by an AND-OR, and
    // the difference is taken from the registered pick in the next cycle,
    // because a slot mux after the die compare was the longest path.
    reg [3:0] completion_last;
    reg [3:0] completion_frame;
    reg       completion_full;
    reg       completion_done;
    integer   c;

    always @(*) begin
        completion_last  = 4'd0;
        completion_frame = 4'd0;
        completion_full  = 1'b0;
        completion_done  = 1'b0;
        for (c = 0; c < SLOTS; c = c + 1) begin
            completion_last  = completion_last  | ({4{completion_match[c]}} & slot_last[c]);
            completion_frame = completion_frame | ({4{completion_match[c]}} & slot_frame[c]);
            completion_full  = completion_full  | (completion_match[c] && slot_full[c]);
            completion_done  = completion_done  | (completion_match[c] && slot_data_done[c]);
        end
    end

    // Add them up a cycle later
    reg [3:0] lost_last;
    reg [3:0] lost_frame;
    reg       lost_full;
    reg       lost_owed;
    reg       failed_now;

    wire [4:0] lost_now = lost_owed ? frame_span(lost_last, lost_frame, !lost_full, 1'b0) : 5'd0;

    always @(posedge clk_core) begin
        lost_last  <= completion_last;
        lost_frame <= completion_frame;
        lost_full  <= completion_full;
        lost_owed  <= completion && !completion_done;
        failed_now <= completion && cpl_data[`CPL_STATUS] != `CPL_OK;
        if (rst_core || (state == IDLE && start_request)) begin
            lost_frames   <= 32'd0;
            read_failures <= 32'd0;
        end else begin
            lost_frames <= lost_frames + {27'd0, lost_now};
            if (failed_now)
                read_failures <= read_failures + 1'b1;
        end
    end

    // Capture every Nth live frame without stalling the framer
    wire       frame_taken   = frame_valid && frame_ready;
    wire       monitor_due   = monitor_enable && monitor_divider != 16'd0 && monitor_phase == 16'd0;
    wire       capture_start = frame_taken && frame_first && monitor_due && !monitor_full;
    wire       capture_write = capture_start || (frame_taken && !frame_first && monitor_capturing);
    wire [8:0] capture_word  = capture_start ? 9'd0 : monitor_word;

    always @(posedge clk_core) begin
        if (capture_write)
            monitor_buffer[capture_word] <= frame_data;
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            monitor_capturing <= 1'b0;
            monitor_full      <= 1'b0;
            monitor_phase     <= 16'd0;
            monitor_dropped   <= 16'd0;
        end else begin
            if (frame_taken && frame_first) begin
                monitor_capturing <= capture_start;
                if (monitor_phase + 16'd1 >= monitor_divider)
                    monitor_phase <= 16'd0;
                else
                    monitor_phase <= monitor_phase + 16'd1;
                if (monitor_due && monitor_full)
                    monitor_dropped <= monitor_dropped + 1'b1;
            end

            if (capture_write) begin
                monitor_word <= capture_word + 9'd1;
                if (frame_last) begin
                    monitor_capturing <= 1'b0;
                    monitor_full      <= capture_word == 9'd511;
                end
            end

            if (send_finish && send_source == MONITOR)
                monitor_full <= 1'b0;
        end
    end

    // Pick a frame and pace the link
    // The candidates are registered. A source that has just been sent is
    // still excluded in that cycle by the busy term, so it is never picked
    // twice.
    // The rotation keeps a mask of the sources after the last one sent
    // instead of a pointer, so the choice needs no modulo-17 adder. An empty
    // mask starts the rotation again at slot 0.
    reg [SLOTS:0] later_sources;
    reg [SLOTS:0] eligible;
    reg [SLOTS:0] eligible_below;
    reg [4:0]     choice;
    reg           charge;
    integer       k;

    wire [SLOTS:0] later_ready  = candidate_ready & later_sources;
    wire           choice_found = candidate_ready != 0;

    always @(posedge clk_core)
        candidate_ready <= rst_core ? {(SLOTS + 1){1'b0}} : candidates;

    // Take the lowest ready source after the last one, else the lowest
    always @(*) begin
        eligible          = (later_ready != 0) ? later_ready : candidate_ready;
        eligible_below[0] = 1'b0;
        for (k = 1; k <= SLOTS; k = k + 1)
            eligible_below[k] = eligible_below[k - 1] | eligible[k - 1];
        choice = 5'd0;
        for (k = SLOTS; k >= 0; k = k - 1)
            if (eligible[k])
                choice = k[4:0];
    end

    wire credit_ok = link_rate == 20'd0 || !credit[35];

    // Read the buffers through a short output queue
    reg [33:0] queue [0:3];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;
    reg        fetch_valid;
    reg        late_valid;
    reg [33:0] late_word;
    reg [31:0] monitor_hold;
    reg        held_valid;
    reg [33:0] held_entry;
    reg [33:0] fetch_word;
    reg [31:0] monitor_out;

    wire [8:0] word_in_half = send_word;
    wire       issue        = send_state == SEND_BUSY && !decrypt_read &&
                              (queue_count + fetch_valid + late_valid + held_valid) < 3'd4;
    wire       from_monitor = send_source == MONITOR;
    wire [3:0] send_slot    = send_source[3:0];
    wire [7:0] header_flags = from_monitor ? 8'd0 :
                              {slot_frame[send_slot], 2'b00, slot_erased[send_slot][half], slot_bad[send_slot][half]};

    assign send_finish = issue && half && send_word == 9'd258;

    always @(posedge clk_core) begin
        monitor_out <= monitor_buffer[{half, data_word}];
        if (fetch_from_buffer && fetch_source == MONITOR)
            monitor_hold <= monitor_out;
        else
            monitor_hold <= 32'd0;
        late_word <= fetch_word;
    end

    // Merge the sources
    // Only the source of the late word holds data, and a buffer word has
    // zero in its own data field.
    reg [31:0] fetch_data;
    integer    m;

    always @(*) begin
        fetch_data = late_word[31:0] | monitor_hold;
        for (m = 0; m < SLOTS / 2; m = m + 1)
            fetch_data = fetch_data | slot_read_data[32*m +: 32];
    end

    assign decrypt_read_data = fetch_data;

    wire pop = datagram_valid && datagram_ready;

    assign datagram_valid = queue_count != 0;
    assign datagram_data  = queue[queue_head][31:0];
    assign datagram_first = queue[queue_head][33];
    assign datagram_last  = queue[queue_head][32];

    always @(posedge clk_core) begin
        if (rst_core) begin
            send_state    <= SEND_IDLE;
            later_sources <= {(SLOTS + 1){1'b0}};
            credit        <= 36'd0;
            charge        <= 1'b0;
            fetch_valid   <= 1'b0;
            late_valid    <= 1'b0;
            held_valid    <= 1'b0;
            queue_head    <= 2'd0;
            queue_tail    <= 2'd0;
            queue_count   <= 3'd0;
            frames_sent   <= 24'd0;
            monitor_sent  <= 16'd0;
        end else begin
            // Earn credit up to thirty-two frames, and pay for a frame the cycle after it starts
            charge <= 1'b0;
            if (link_rate == 20'd0)
                credit <= 36'd0;
            else if (charge)
                credit <= credit + {16'd0, link_rate} - FRAME_COST;
            else if (!credit[35] && credit >= CREDIT_CAP)
                credit <= CREDIT_CAP;
            else
                credit <= credit + {16'd0, link_rate};

            if (send_state == SEND_IDLE) begin
                send_word <= 9'd0;
                half      <= 1'b0;
                data_word <= 8'd0;
                if (choice_found && credit_ok && !charge) begin
                    send_state    <= SEND_BUSY;
                    send_source   <= choice;
                    later_sources <= eligible_below;
                    charge        <= 1'b1;
                end
            end

            // Issue one word a cycle
            // The fetch flag and word are cleared in a cycle without an issue,
            // so a word that the decryptor reads merges with nothing.
            fetch_valid       <= issue;
            fetch_from_buffer <= issue && word_in_half >= 9'd3;
            fetch_word        <= 34'd0;
            if (issue) begin
                send_word <= (send_word == 9'd258) ? 9'd0 : send_word + 1'b1;
                if (send_word == 9'd258)
                    half <= 1'b1;
                if (send_word >= 9'd3)
                    data_word <= data_word + 1'b1;
                fetch_source      <= send_source;
                case (word_in_half)
                    9'd0:    fetch_word <= {2'b10, 8'h52, 8'h50, from_monitor ? 8'd2 : 8'd1, 7'd0, half};
                    9'd1:    fetch_word <= {2'b00, 8'd0, from_monitor ? 24'd0 : slot_unit[send_slot]};
                    9'd2:    fetch_word <= {2'b00, from_monitor ? 16'd0 : request_number, header_flags, 8'd0};
                    9'd258:  fetch_word <= {2'b01, 32'd0};
                    default: fetch_word <= 34'd0;
                endcase
                if (send_finish) begin
                    send_state <= SEND_IDLE;
                    if (from_monitor)
                        monitor_sent <= monitor_sent + 1'b1;
                    else
                        frames_sent <= frames_sent + 1'b1;
                end
            end

            // Queue the fetched word a cycle later
            late_valid <= fetch_valid;
            held_valid <= late_valid;
            held_entry <= {late_word[33:32], fetch_data};
            if (held_valid) begin
                queue[queue_tail] <= held_entry;
                queue_tail        <= queue_tail + 1'b1;
            end
            if (pop)
                queue_head <= queue_head + 1'b1;
            queue_count <= queue_count + held_valid - pop;

            if (state == IDLE && start_request)
                frames_sent <= 24'd0;
        end
    end

    // Registers
    always @(posedge clk_core) begin
        if (rst_core) begin
            reg_ack             <= 1'b0;
            reg_rdata           <= 32'd0;
            register_start      <= 1'b0;
            register_stop       <= 1'b0;
            datagram_start      <= 1'b0;
            datagram_stop       <= 1'b0;
            request_recording   <= 16'd0;
            request_first_frame <= 32'd0;
            request_frame_count <= 32'd0;
            request_number      <= 16'd0;
            monitor_divider     <= 16'd0;
            link_rate           <= 20'd0;
        end else begin
            reg_ack        <= reg_valid && reg_addr[15:8] == 8'h05;
            register_start <= 1'b0;
            register_stop  <= 1'b0;
            datagram_start <= 1'b0;
            datagram_stop  <= command_valid && command_code == 8'd2;

            // Load the registers from a control datagram
            if (start_command && playback_enable && state == IDLE && !register_start && !datagram_start) begin
                request_recording   <= command_recording;
                request_first_frame <= command_first_frame;
                request_frame_count <= command_frame_count;
                request_number      <= command_request;
                datagram_start      <= 1'b1;
            end else if (reg_valid && reg_write && reg_addr[15:8] == 8'h05) begin
                case (reg_addr[7:0])
                    8'h00: request_recording <= reg_wdata[15:0];
                    8'h04: request_first_frame <= reg_wdata;
                    8'h08: request_frame_count <= reg_wdata;
                    8'h0C: begin
                        register_start <= reg_wdata[1:0] == 2'd1;
                        register_stop  <= reg_wdata[1:0] == 2'd2;
                    end
                    8'h14: monitor_divider <= reg_wdata[15:0];
                    8'h18: request_number <= reg_wdata[15:0];
                    8'h1C: link_rate <= reg_wdata[19:0];
                    default: ;
                endcase
            end
            // Decode the word offset alone, because every register sits in the first 64 bytes
            if (reg_addr[7:6] != 2'd0 || reg_addr[1:0] != 2'd0)
                reg_rdata <= 32'd0;
            else
                case (reg_addr[5:2])
                    4'h0:    reg_rdata <= {16'd0, request_recording};
                    4'h1:    reg_rdata <= request_first_frame;
                    4'h2:    reg_rdata <= request_frame_count;
                    4'h4:    reg_rdata <= {frames_sent, 3'd0, key_refused, tx_paused, media_end, not_found, state != IDLE};
                    4'h5:    reg_rdata <= {16'd0, monitor_divider};
                    4'h6:    reg_rdata <= {16'd0, request_number};
                    4'h7:    reg_rdata <= {12'd0, link_rate};
                    4'h8:    reg_rdata <= uncorrectable_count;
                    4'h9:    reg_rdata <= lost_frames;
                    4'hA:    reg_rdata <= skipped_frames;
                    4'hB:    reg_rdata <= {monitor_dropped, monitor_sent};
                    4'hC:    reg_rdata <= read_failures;
                    default: reg_rdata <= 32'd0;
                endcase
        end
    end

endmodule

`default_nettype wire
