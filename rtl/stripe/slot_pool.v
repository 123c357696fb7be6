// Codeword buffer pool

`default_nettype none

module slot_pool (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         wr_en,
    output wire         wr_ready,
    input  wire [3:0]   wr_slot,
    input  wire [12:0]  wr_addr,
    input  wire [31:0]  wr_data,
    input  wire         fill_set,
    input  wire [3:0]   fill_slot,
    input  wire [6:0]   fill_count,
    input  wire         lent_fill_set,
    input  wire [3:0]   lent_fill_slot,
    input  wire [6:0]   lent_fill_count,
    input  wire         release_valid,
    input  wire [3:0]   release_slot,
    output reg          release_done,
    output reg  [3:0]   release_done_slot,
    output reg  [8:0]   free_buffers,
    output reg          buffer_wait,
    output reg          return_stale,

    input  wire         clk_flash,
    input  wire         rst_flash,
    output reg  [111:0] slot_fill_flash,
    output wire [7:0]   ch_rd_turn,
    input  wire [7:0]   ch_rd_en,
    input  wire [31:0]  ch_rd_slot,
    input  wire [103:0] ch_rd_addr,
    output reg  [255:0] ch_rd_data,
    output reg  [15:0]  turn_faults
);

    localparam SLOTS    = 16;
    localparam CHANNELS = 8;
    localparam BANKS    = 7;
    localparam BUFFERS  = 448;

    // Request to data: request register, map read, buffer register, bank read, bank merge, channel register
    /* verilator lint_off UNUSEDPARAM */
    localparam POOL_READ_LATENCY = 6;
    /* verilator lint_on UNUSEDPARAM */

    // Hold the fill counts while either domain is in reset
    // The return FIFO holds both of its sides in the same way. Reads go on
    // through either reset, because the memories keep their contents.
    wire either_reset = rst_core | rst_flash;
    wire flash_hold;

    sync_reset flash_hold_sync (.clk(clk_flash), .reset_in(either_reset), .reset_out(flash_hold));

    // Codeword memories, written on the core side
    // The allocation state below is cleared by rst_core alone. A flash reset
    // leaves it, and the write port, untouched, because the striper cannot see
    // that reset and a program submitted after it must still find its data.
    reg  [6:0]  bank_write;
    reg  [12:0] bank_write_address;
    reg  [31:0] bank_write_data;
    reg  [12:0] bank_read_address;
    reg  [2:0]  bank_select;
    wire [31:0] bank_word [0:BANKS-1];

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : memory
            reg [31:0] words [0:8191];
            reg [31:0] read_word;

            always @(posedge clk_core)
                if (bank_write[bank])
                    words[bank_write_address] <= bank_write_data;

            // Clear the read register of every bank but the selected one, so the banks merge in an OR
            always @(posedge clk_flash)
                if (bank_select != bank)
                    read_word <= 32'd0;
                else
                    read_word <= words[bank_read_address];

            assign bank_word[bank] = read_word;
        end
    endgenerate

    // Codeword map, written and looked up on the core side, read on the flash side
    reg  [8:0]  codeword_map [0:1023];
    reg         map_write;
    reg  [9:0]  map_write_address;
    reg  [8:0]  map_write_buffer;
    wire [9:0]  lookup_address;
    wire [9:0]  map_core_address = map_write ? map_write_address : lookup_address;
    reg  [8:0]  map_core_word;
    reg  [9:0]  map_flash_address;
    reg  [8:0]  map_flash_word;

    always @(posedge clk_core) begin
        if (map_write)
            codeword_map[map_core_address] <= map_write_buffer;
        map_core_word <= codeword_map[map_core_address];
    end

    always @(posedge clk_flash)
        map_flash_word <= codeword_map[map_flash_address];

    // Free list of returned buffers
    // Its head is read one pointer ahead every cycle. A pushed entry counts
    // only from the second cycle after its write, so the head read has seen it.
    reg  [8:0]  free_list [0:511];
    reg  [8:0]  list_write_pointer;
    reg  [8:0]  list_write_seen;
    reg  [8:0]  list_read_pointer;
    reg  [8:0]  list_head;
    reg         list_push;
    reg  [8:0]  list_push_buffer;
    wire        list_ready = list_write_seen != list_read_pointer;

    // Spare buffer for the next codeword
    reg  [8:0]  fresh;
    reg  [8:0]  spare;
    reg         spare_valid;

    wire        word_first  = wr_addr[6:0] == 7'd0;
    wire        take_word   = wr_en && wr_ready;
    wire        take_buffer = take_word && word_first;
    wire        fresh_left  = fresh != BUFFERS[8:0];
    wire        buffer_free = fresh_left || list_ready;
    wire        buffer_short = wr_en && !spare_valid && !buffer_free;
    wire        need_spare  = !spare_valid;
    wire        from_list   = need_spare && !fresh_left && list_ready;
    wire [8:0]  list_read_next = list_read_pointer + {8'd0, from_list};

    // Take ready from the spare register alone, so the writer's address never reaches it.
    // A codeword can then wait in its middle too, but only while no buffer is free.
    assign wr_ready = !rst_core && spare_valid;

    always @(posedge clk_core) begin
        if (list_push)
            free_list[list_write_pointer] <= list_push_buffer;
        list_head <= free_list[list_read_next];
    end

    // Per-slot state
    // The codeword counts sit in LUT RAM, which a reset or a release cannot clear, so a
    // count reads as zero until its live bit shows that the slot has counted since.
    reg  [8:0]  current_buffer [0:SLOTS-1];
    reg  [6:0]  allocated [0:SLOTS-1];
    reg  [6:0]  returned [0:SLOTS-1];
    reg  [15:0] allocated_live;
    reg  [15:0] returned_live;
    reg  [15:0] slot_open;
    reg  [15:0] release_pending;

    wire [8:0]  write_buffer = word_first ? spare : current_buffer[wr_slot];
    reg         waiting;

    // Count a new codeword a cycle after its first word
    // The writer's slot arrives late from the striper, so only the buffer register
    // is written in the cycle of the word. Nothing reads the count that soon after.
    reg         buffer_taken;
    reg  [3:0]  taken_slot;

    // Early-return messages from the flash side
    wire        message_valid;
    wire [9:0]  message;
    wire [3:0]  message_slot     = message[9:6];
    wire [5:0]  message_codeword = message[5:0];
    reg         message_push;
    reg  [9:0]  message_push_data;
    wire        message_pop;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        message_room;
    wire [4:0]  message_level;
    wire [4:0]  message_waiting;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) return_fifo (
        .wr_clk(clk_flash), .wr_reset(rst_flash),
        .wr_valid(message_push), .wr_ready(message_room), .wr_data(message_push_data), .wr_level(message_level),
        .rd_clk(clk_core), .rd_reset(rst_core),
        .rd_valid(message_valid), .rd_ready(message_pop), .rd_data(message), .rd_level(message_waiting)
    );

    // Map port arbitration: codeword writes, then messages, then the release walk
    reg         walk_active;
    reg  [3:0]  walk_slot;
    reg  [6:0]  walk_codeword;
    reg  [6:0]  walk_end;
    reg  [3:0]  pending_pick;

    // Hold the popped message with its slot decoded
    reg         message_held;
    reg  [3:0]  held_slot;
    reg  [5:0]  held_codeword;
    wire        message_act = message_held && !map_write;

    assign message_pop = message_valid && (!message_held || message_act);

    always @(posedge clk_core) begin
        if (rst_core)
            message_held <= 1'b0;
        else if (message_pop || message_act)
            message_held <= message_pop;
        if (message_pop) begin
            held_slot       <= message_slot;
            held_codeword   <= message_codeword;
        end
    end

    // Drop a message whose slot is not open or whose codeword is not the next to return.
    // A channel reads word 127 of a unit's last codeword at least 32 flash cycles before it
    // sends DATA_DONE, and the engine frees the slot only after that event has crossed its
    // FIFO and run a seven-cycle job, so every good message is taken before the release.
    wire [6:0]  held_allocated   = allocated_live[held_slot] ? allocated[held_slot] : 7'd0;
    wire [6:0]  held_returned    = returned_live[held_slot] ? returned[held_slot] : 7'd0;
    wire        message_expected = slot_open[held_slot] && held_returned == {1'b0, held_codeword} &&
                                   held_returned != held_allocated;
    wire        walk_turn        = walk_active && !map_write && !message_held;
    wire        walk_return      = walk_turn && walk_codeword != walk_end;
    wire        walk_finish      = walk_turn && walk_codeword == walk_end;
    wire        lookup_issue     = (message_act && message_expected) || walk_return;

    assign lookup_address = message_held ? {held_slot, held_codeword} : {walk_slot, walk_codeword[5:0]};

    always @* begin : lowest_pending
        integer s;

        pending_pick = 4'd0;
        for (s = SLOTS - 1; s >= 0; s = s - 1)
            if (release_pending[s])
                pending_pick = s[3:0];
    end

    // Read the counts where they change and where a walk starts
    wire [6:0]  taken_allocated = allocated_live[taken_slot] ? allocated[taken_slot] : 7'd0;
    wire [6:0]  pick_allocated  = allocated_live[pending_pick] ? allocated[pending_pick] : 7'd0;
    wire [6:0]  pick_returned   = returned_live[pending_pick] ? returned[pending_pick] : 7'd0;

    // Count a taken buffer and a returned one
    always @(posedge clk_core) begin
        if (buffer_taken && !rst_core)
            allocated[taken_slot] <= taken_allocated + 7'd1;
        if (message_act && message_expected && !rst_core)
            returned[held_slot] <= held_returned + 7'd1;
    end

    // Look up the returned buffer, then push it
    reg         lookup_done;

    always @(posedge clk_core) begin
        lookup_done      <= lookup_issue && !rst_core;
        list_push        <= lookup_done && !rst_core;
        list_push_buffer <= map_core_word;
    end

    // Core-side bookkeeping
    always @(posedge clk_core) begin
        map_write    <= 1'b0;
        bank_write   <= 7'd0;
        buffer_taken <= take_buffer;
        taken_slot   <= wr_slot;
        release_done <= 1'b0;
        buffer_wait  <= 1'b0;
        return_stale <= 1'b0;

        if (rst_core) begin
            fresh              <= 9'd1;
            spare              <= 9'd0;
            spare_valid        <= 1'b1;
            list_write_pointer <= 9'd0;
            list_write_seen    <= 9'd0;
            list_read_pointer  <= 9'd0;
            slot_open          <= 16'd0;
            release_pending    <= 16'd0;
            walk_active        <= 1'b0;
            free_buffers       <= BUFFERS[8:0];
            allocated_live     <= 16'd0;
            returned_live      <= 16'd0;
        end else begin
            // Write the word
            if (take_word) begin
                bank_write         <= 7'd1 << write_buffer[8:6];
                bank_write_address <= {write_buffer[5:0], wr_addr[6:0]};
                bank_write_data    <= wr_data;
            end

            // Give the spare to a new codeword and map it
            if (take_buffer) begin
                map_write                  <= 1'b1;
                map_write_address          <= {wr_slot, wr_addr[12:7]};
                map_write_buffer           <= spare;
                current_buffer[wr_slot]    <= spare;
            end
            if (buffer_taken) begin
                allocated_live[taken_slot] <= 1'b1;
                slot_open[taken_slot]      <= 1'b1;
            end

            // Count a write held up for a buffer once, but not the refill cycle
            buffer_wait <= buffer_short && !waiting;

            // Refill the spare in the cycle after it is taken, fresh buffers first
            // The refill waits a cycle, so the free list's read address never depends on
            // the writer, and wr_ready is low for that one cycle per codeword.
            if (take_buffer)
                spare_valid <= 1'b0;
            else if (need_spare) begin
                spare_valid <= buffer_free;
                spare       <= fresh_left ? fresh : list_head;
            end
            if (need_spare && fresh_left)
                fresh <= fresh + 9'd1;
            list_read_pointer  <= list_read_next;
            list_write_seen    <= list_write_pointer;
            if (list_push)
                list_write_pointer <= list_write_pointer + 9'd1;
            // Count a taken buffer a cycle late, so the writer's strobe never reaches the counter
            free_buffers <= free_buffers + {8'd0, list_push} - {8'd0, buffer_taken};

            // Return an early codeword
            if (message_act && message_expected)
                returned_live[held_slot] <= 1'b1;
            if (message_act && !message_expected)
                return_stale <= 1'b1;

            // Queue releases and close the slot to messages
            if (release_valid) begin
                release_pending[release_slot] <= 1'b1;
                slot_open[release_slot]       <= 1'b0;
            end

            // Walk a released slot from its returned count to its allocated count
            if (!walk_active && release_pending != 16'd0) begin
                walk_active   <= 1'b1;
                walk_slot     <= pending_pick;
                walk_codeword <= pick_returned;
                walk_end      <= pick_allocated;
            end
            if (walk_return)
                walk_codeword <= walk_codeword + 7'd1;
            if (walk_finish) begin
                walk_active                 <= 1'b0;
                release_pending[walk_slot]  <= 1'b0;
                allocated_live[walk_slot]   <= 1'b0;
                returned_live[walk_slot]    <= 1'b0;
                release_done                <= 1'b1;
                release_done_slot           <= walk_slot;
            end
        end
    end

    // Note a codeword already counted as waiting
    always @(posedge clk_core)
        waiting <= !rst_core && buffer_short;

    // Fill counts in Gray code
    // Each count walks towards its target one step per cycle, so the Gray
    // value crossing to the flash side never changes more than one bit. A
    // count goes to zero at once only for a slot that no channel reads, that
    // is on a fill_set of zero at a claim and at the end of a release.
    // Lent slots have their own port, because the index sets both copies in
    // consecutive cycles and a shared port lost one when the striper's set met the first.
    reg  [111:0] fill_target;
    reg  [111:0] fill_now;
    reg  [111:0] fill_gray;
    wire [111:0] fill_gray_at_flash;
    reg  [111:0] fill_step;

    always @* begin : step
        integer s;

        for (s = 0; s < SLOTS; s = s + 1)
            fill_step[7*s +: 7] = fill_now[7*s +: 7] + 7'd1;
    end

    always @(posedge clk_core) begin : count
        integer s;

        if (rst_core) begin
            fill_target <= 112'd0;
            fill_now    <= 112'd0;
            fill_gray   <= 112'd0;
        end else begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                if ((fill_set && fill_slot == s[3:0] && fill_count == 7'd0) ||
                    (lent_fill_set && lent_fill_slot == s[3:0] && lent_fill_count == 7'd0) ||
                    (walk_finish && walk_slot == s[3:0])) begin
                    fill_target[7*s +: 7] <= 7'd0;
                    fill_now[7*s +: 7]    <= 7'd0;
                    fill_gray[7*s +: 7]   <= 7'd0;
                end else begin
                    if (fill_set && fill_slot == s[3:0])
                        fill_target[7*s +: 7] <= fill_count;
                    else if (lent_fill_set && lent_fill_slot == s[3:0])
                        fill_target[7*s +: 7] <= lent_fill_count;
                    if (fill_now[7*s +: 7] < fill_target[7*s +: 7]) begin
                        fill_now[7*s +: 7]  <= fill_step[7*s +: 7];
                        fill_gray[7*s +: 7] <= fill_step[7*s +: 7] ^ (fill_step[7*s +: 7] >> 1);
                    end
                end
            end
        end
    end

    genvar b;
    generate
        for (b = 0; b < 7 * SLOTS; b = b + 1) begin : fill_sync
            sync_bit gray_bit (.clk(clk_flash), .d(fill_gray[b]), .q(fill_gray_at_flash[b]));
        end
    endgenerate

    // Convert to binary on the flash side
    reg [111:0] fill_binary;

    always @* begin : convert
        integer s;
        integer i;

        for (s = 0; s < SLOTS; s = s + 1) begin
            fill_binary[7*s + 6] = fill_gray_at_flash[7*s + 6];
            for (i = 5; i >= 0; i = i - 1)
                fill_binary[7*s + i] = fill_binary[7*s + i + 1] ^ fill_gray_at_flash[7*s + i];
        end
    end

    always @(posedge clk_flash)
        slot_fill_flash <= flash_hold ? 112'd0 : fill_binary;

    // Read turns, one channel in every eighth flash cycle
    reg [7:0] turn;

    always @(posedge clk_flash)
        if (rst_flash)
            turn <= 8'd1;
        else
            turn <= {turn[6:0], turn[7]};

    assign ch_rd_turn = turn;

    // Take the request of the channel in its turn
    reg [3:0]  pick_slot;
    reg [12:0] pick_address;

    always @* begin : pick
        integer c;

        pick_slot    = 4'd0;
        pick_address = 13'd0;
        for (c = 0; c < CHANNELS; c = c + 1)
            if (turn[c]) begin
                pick_slot    = pick_slot | ch_rd_slot[4*c +: 4];
                pick_address = pick_address | ch_rd_addr[13*c +: 13];
            end
    end

    // Read pipeline
    reg        request_valid;
    reg [7:0]  request_turn;
    reg [9:0]  request_slot_codeword;
    reg [6:0]  request_word;
    reg        lookup_valid;
    reg [7:0]  lookup_turn;
    reg [9:0]  lookup_slot_codeword;
    reg [6:0]  lookup_word;
    reg        bank_valid;
    reg [7:0]  bank_turn;
    reg [9:0]  bank_slot_codeword;
    reg        bank_last;
    reg        select_valid;
    reg [7:0]  select_turn;
    reg        mux_valid;
    reg [7:0]  mux_turn;
    reg [31:0] mux_word;

    // Merge the banks, of which only the selected one reads out
    reg [31:0] merged_word;

    always @* begin : merge
        integer m;

        merged_word = 32'd0;
        for (m = 0; m < BANKS; m = m + 1)
            merged_word = merged_word | bank_word[m];
    end

    always @(posedge clk_flash) begin
        request_valid         <= (ch_rd_en & turn) != 8'd0;
        request_turn          <= turn;
        request_slot_codeword <= {pick_slot, pick_address[12:7]};
        request_word          <= pick_address[6:0];
        map_flash_address     <= {pick_slot, pick_address[12:7]};

        lookup_valid          <= request_valid;
        lookup_turn           <= request_turn;
        lookup_slot_codeword  <= request_slot_codeword;
        lookup_word           <= request_word;

        bank_read_address     <= {map_flash_word[5:0], lookup_word};
        bank_valid            <= lookup_valid;
        bank_turn             <= lookup_turn;
        bank_slot_codeword    <= lookup_slot_codeword;
        bank_last             <= lookup_word == 7'd127;
        bank_select           <= map_flash_word[8:6];

        select_valid          <= bank_valid;
        select_turn           <= bank_turn;

        mux_valid             <= select_valid;
        mux_turn              <= select_turn;
        mux_word              <= merged_word;

        // Return a codeword once its last word has been read
        message_push          <= bank_valid && bank_last;
        message_push_data     <= bank_slot_codeword;
    end

    // Hand each word to its channel
    always @(posedge clk_flash) begin : deliver
        integer c;

        for (c = 0; c < CHANNELS; c = c + 1)
            if (mux_valid && mux_turn[c])
                ch_rd_data[32*c +: 32] <= mux_word;
    end

    // Count requests outside the turn
    always @(posedge clk_flash)
        if (rst_flash)
            turn_faults <= 16'd0;
        else if ((ch_rd_en & ~turn) != 8'd0 && turn_faults != 16'hFFFF)
            turn_faults <= turn_faults + 16'd1;

endmodule

`default_nettype wire
