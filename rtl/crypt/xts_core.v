// AES-256-XTS datapath

`default_nettype none

module xts_core (
    input  wire         clk,
    input  wire         rst,

    input  wire         clear,
    input  wire         load,
    input  wire [255:0] key1,
    input  wire [255:0] key2,
    output wire         busy,
    output wire         key_valid,
    output reg  [31:0]  check_value,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [31:0]  in_data,
    input  wire         in_first,
    input  wire         in_last,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [31:0]  out_data,
    output wire         out_first,
    output wire         out_last,

    input  wire         encrypt,
    input  wire [15:0]  generation,
    input  wire [31:0]  media_number,
    output wire         engine_empty,

    input  wire         tweak_valid,
    output wire         tweak_ready,
    input  wire [127:0] tweak_number,
    output wire         tweak_done,
    output reg  [127:0] tweak_value,

    output wire         round_key_write,
    output wire [3:0]   round_key_address,
    output wire [127:0] round_key_data,

    output reg  [31:0]  frames_encrypted
);

    localparam [2:0] KIND_DATA        = 3'd0;
    localparam [2:0] KIND_FRAME_TWEAK = 3'd1;
    localparam [2:0] KIND_REQUEST     = 3'd2;
    localparam [2:0] KIND_CHECK_TWEAK = 3'd3;
    localparam [2:0] KIND_CHECK_BLOCK = 3'd4;

    localparam [8:0] PAYLOAD_WORD = 9'd8;
    localparam [8:0] LAST_BLOCK   = 9'd508;

    // Reverse the byte order of a 128-bit value
    function [127:0] byte_reverse;
        input [127:0] value;
        integer index;
        for (index = 0; index < 16; index = index + 1)
            byte_reverse[8 * index +: 8] = value[127 - 8 * index -: 8];
    endfunction

    // Multiply a tweak by alpha, shifting its bytes left as a little-endian integer
    function [127:0] times_alpha;
        input [127:0] tweak;
        integer index;
        begin
            times_alpha[127:120] = {tweak[126:120], 1'b0} ^ (tweak[7] ? 8'h87 : 8'h00);
            for (index = 1; index < 16; index = index + 1)
                times_alpha[127 - 8 * index -: 8] = {tweak[126 - 8 * index -: 7], tweak[127 - 8 * (index - 1)]};
        end
    endfunction

    // Round-key clear
    // The clear address runs free and no reset touches it, so the sweep covers every entry while rst is held.
    /* verilator lint_off PROCASSINIT */
    reg [4:0] clear_address = 5'd0;
    /* verilator lint_on PROCASSINIT */
    reg [5:0] clear_remaining;
    reg       sweeping;

    wire clear_now = clear || rst;
    wire clearing  = clear_now || sweeping;

    // Sweep 32 entries after a clear, but none after rst, which clears for as long as it is held
    always @(posedge clk) begin
        clear_address <= clear_address + 5'd1;
        if (rst) begin
            sweeping <= 1'b0;
        end else if (clear) begin
            clear_remaining <= 6'd32;
            sweeping        <= 1'b1;
        end else if (sweeping) begin
            clear_remaining <= clear_remaining - 6'd1;
            sweeping        <= clear_remaining != 6'd1;
        end
    end

    // Key expander
    wire         expander_running;
    wire         expander_done;
    wire [31:0]  lookup_word;
    wire [31:0]  lookup_data;
    wire         expander_write;
    wire [4:0]   expander_address;
    wire [127:0] expander_data;
    wire         queue_empty;
    reg          checking;
    reg          keys_busy;

    // Hold busy from a load until its check value is in
    // The expander sees the load without the clear, because its own reset already overrides it.
    assign busy = clearing || keys_busy;

    wire load_accept = load && !busy;

    aes_key_expander expander (
        .clk(clk), .rst(clearing),
        .load(load && !keys_busy), .key1(key1), .key2(key2), .start(queue_empty),
        .running(expander_running), .done(expander_done),
        .lookup_word(lookup_word), .lookup_data(lookup_data),
        .write(expander_write), .write_address(expander_address), .write_data(expander_data)
    );

    // Round-key writes, zeros while clearing
    wire         key_write   = clearing || expander_write;
    wire [4:0]   key_address = clearing ? clear_address : expander_address;
    wire [127:0] key_data    = clearing ? 128'd0 : expander_data;

    assign round_key_write   = clearing || (expander_write && !expander_address[4]);
    assign round_key_address = key_address[3:0];
    assign round_key_data    = key_data;

    // Keep round key 0 of each key for the first AddRoundKey
    reg [127:0] first_key1;
    reg [127:0] first_key2;

    always @(posedge clk)
        if (clearing) begin
            first_key1 <= 128'd0;
            first_key2 <= 128'd0;
        end else if (expander_write && expander_address == 5'd0)
            first_key1 <= expander_data;
        else if (expander_write && expander_address == 5'd16)
            first_key2 <= expander_data;

    // Input FIFO, four banks of eight words so a block reads as one row
    reg  [5:0]   input_write;
    reg  [5:0]   input_read;
    reg  [5:0]   input_level;
    reg  [8:0]   input_index;
    reg          input_encrypt;
    reg  [31:0]  input_header;
    reg          frame_tweak_pending;
    reg  [127:0] frame_tweak_block;
    wire [139:0] input_row;

    wire input_hold = frame_tweak_pending && input_index == 9'd2;

    // Take no frame word from a load until its check value is in, because the check uses the frame tweak path
    assign in_ready = !rst && input_level != 6'd32 && !input_hold && !keys_busy;

    wire       input_push       = in_valid && in_ready;
    wire [8:0] input_word       = in_first ? 9'd0 : input_index;
    wire       input_encrypt_at = input_word == 9'd0 ? encrypt : input_encrypt;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : input_bank
            reg [34:0] memory [0:7];

            always @(posedge clk)
                if (input_push && input_write[1:0] == bank)
                    memory[input_write[4:2]] <= {input_encrypt_at, in_first, in_last, in_data};

            assign input_row[35 * bank +: 35] = memory[input_read[4:2]];
        end
    endgenerate

    // Take the data unit number from header words 1 and 2 as they arrive
    wire [95:0] unit_number = {media_number, generation, input_header, in_data[31:16]};

    always @(posedge clk) begin
        if (input_push) begin
            if (input_word == 9'd0)
                input_encrypt <= encrypt;
            if (input_word == 9'd1)
                input_header <= in_data;
        end

        // Give the key check its data unit number, 2^128 - 1
        if (expander_done)
            frame_tweak_block <= {128{1'b1}};
        else if (input_push && input_word == 9'd2)
            frame_tweak_block <= byte_reverse({32'd0, unit_number});
    end

    // Frame sequencer
    reg  [8:0]   pop_index;
    reg          frame_encrypt;
    reg          word_mode;
    reg  [127:0] tweak_current;
    reg          tweak_current_valid;
    reg          stepped_final;
    reg  [127:0] tweak_next;
    reg          tweak_next_valid;
    reg          frame_tweak_flight;
    reg  [127:0] decrypt_block;
    reg          decrypt_pending;
    reg  [5:0]   output_reserve;
    reg  [5:0]   output_read;
    reg  [5:0]   output_level;
    reg  [2:0]   check_step;
    reg          data_result;
    wire         stage_free;
    wire         result_valid;
    wire [2:0]   result_kind;

    wire [34:0] input_head   = input_row[35 * input_read[1:0] +: 35];
    wire        head_encrypt = input_head[34];
    wire        head_first   = input_head[33];
    wire        head_last    = input_head[32];
    wire [31:0] head_data    = input_head[31:0];
    wire        head_patch   = pop_index == 9'd0 ? head_encrypt : frame_encrypt;

    // Set flag bit 3 and write the generation into header bytes 19 and 20
    wire [31:0] patched_word =
        head_patch && pop_index == 9'd4 ? {head_data[31:16], head_data[15:8] | 8'h08, generation[15:8]} :
        head_patch && pop_index == 9'd5 ? {generation[7:0], head_data[23:0]} :
        head_data;

    // Pass header and clear words one a cycle, except in a cycle that writes a block
    wire word_pop = word_mode && input_level != 6'd0 && output_level != 6'd32 && !data_result;

    // Issue choice: decryptor tweak, then the next frame's tweak, then a data block
    // The staging register loads in every free cycle from the source that would be chosen, and only take
    // decides whether it holds a block. That keeps the long take decision off its 128 enables.
    reg  stepped;
    wire normal            = !busy;
    wire frame_tweak_ready = frame_tweak_pending && !tweak_next_valid && !frame_tweak_flight;
    wire block_ready       = !word_mode && input_level >= 6'd4 && output_level <= 6'd28 && tweak_current_valid && !stepped;

    wire choose_check_tweak = checking && check_step == 3'd0;
    wire check_move         = checking && check_step == 3'd2;
    wire choose_check_block = checking && check_step == 3'd3;
    wire choose_request     = !checking && decrypt_pending;
    wire choose_frame_tweak = !checking && !decrypt_pending && frame_tweak_ready;

    wire take_check_tweak = stage_free && choose_check_tweak;
    wire take_check_block = stage_free && choose_check_block;
    wire take_request     = stage_free && normal && choose_request;
    wire take_frame_tweak = stage_free && normal && choose_frame_tweak;
    wire take_data        = stage_free && normal && !decrypt_pending && !frame_tweak_ready && block_ready;
    wire take             = take_request || take_frame_tweak || take_data || take_check_tweak || take_check_block;

    wire [127:0] input_block = {input_row[31:0], input_row[66:35], input_row[101:70], input_row[136:105]};
    wire         block_final = pop_index == LAST_BLOCK;

    wire start_payload = !word_mode && pop_index == PAYLOAD_WORD && !tweak_current_valid && tweak_next_valid;

    wire [8:0] pop_next     = word_pop ? pop_index + 9'd1 : take_data ? pop_index + 9'd4 : pop_index;
    wire       encrypt_next = word_pop && pop_index == 9'd0 ? head_encrypt : frame_encrypt;
    wire [2:0] pop_count    = word_pop ? 3'd1 : take_data ? 3'd4 : 3'd0;

    // Decide the next header phase from the present index, keeping the adder out of the path
    wire header_now         = pop_index < PAYLOAD_WORD;
    wire header_after_word  = pop_index < PAYLOAD_WORD - 9'd1 || pop_index == 9'd511;
    wire header_after_block = block_final;
    wire header_next        = word_pop ? header_after_word : take_data ? header_after_block : header_now;

    always @(posedge clk) begin
        if (rst) begin
            input_write         <= 6'd0;
            input_read          <= 6'd0;
            input_level         <= 6'd0;
            input_index         <= 9'd0;
            frame_tweak_pending <= 1'b0;
            pop_index           <= 9'd0;
            frame_encrypt       <= 1'b0;
            word_mode           <= 1'b1;
            stepped             <= 1'b0;
            tweak_current_valid <= 1'b0;
            tweak_next_valid    <= 1'b0;
            frame_tweak_flight  <= 1'b0;
        end else begin
            if (input_push) begin
                input_write <= input_write + 6'd1;
                input_index <= input_word + 9'd1;
                if (input_word == 9'd2 && input_encrypt)
                    frame_tweak_pending <= 1'b1;
            end
            if (take_frame_tweak) begin
                frame_tweak_pending <= 1'b0;
                frame_tweak_flight  <= 1'b1;
            end

            // Pop a word, or a block of four
            input_read    <= input_read + {3'd0, pop_count};
            input_level   <= input_level + {5'd0, input_push} - {3'd0, pop_count};
            pop_index     <= pop_next;
            frame_encrypt <= encrypt_next;
            word_mode     <= header_next || !encrypt_next;

            // Step the tweak by alpha a cycle after each block is taken, and take the next frame's at its first block
            stepped       <= take_data;
            stepped_final <= take_data && block_final;
            if (start_payload || check_move)
                tweak_current <= tweak_next;
            else if (stepped)
                tweak_current <= times_alpha(tweak_current);

            if (start_payload) begin
                tweak_current_valid <= 1'b1;
                tweak_next_valid    <= 1'b0;
            end else if (stepped_final)
                tweak_current_valid <= 1'b0;

            if (result_valid && result_kind == KIND_FRAME_TWEAK) begin
                tweak_next_valid   <= 1'b1;
                frame_tweak_flight <= 1'b0;
            end
        end
    end

    // Decryptor tweak requests
    assign tweak_ready = !rst && !decrypt_pending;

    always @(posedge clk) begin
        if (rst)
            decrypt_pending <= 1'b0;
        else if (tweak_valid && tweak_ready) begin
            decrypt_pending <= 1'b1;
            decrypt_block   <= byte_reverse(tweak_number);
        end else if (take_request)
            decrypt_pending <= 1'b0;
    end

    // Staging register, issued to the two units in turn
    reg          staged_valid;
    reg          staged_unit;
    reg          staged_key;
    reg  [7:0]   staged_tag;
    reg  [127:0] staged_state;
    wire [1:0]   unit_free;
    wire         staged_issue = staged_valid && unit_free[staged_unit];

    assign stage_free = !staged_valid || staged_issue;

    wire [2:0] take_kind =
        choose_check_tweak ? KIND_CHECK_TWEAK :
        choose_check_block ? KIND_CHECK_BLOCK :
        choose_request     ? KIND_REQUEST :
        choose_frame_tweak ? KIND_FRAME_TWEAK :
        KIND_DATA;

    always @(posedge clk) begin
        if (rst) begin
            staged_valid <= 1'b0;
            staged_unit  <= 1'b0;
        end else if (take) begin
            staged_valid <= 1'b1;
            staged_unit  <= !staged_unit;
        end else if (staged_issue)
            staged_valid <= 1'b0;

        // Place the expander's word where ShiftRows brings it to the first column's tables
        if (expander_running)
            staged_state <= {lookup_word[31:24], 32'd0, lookup_word[23:16], 32'd0,
                             lookup_word[15:8], 32'd0, lookup_word[7:0]};
        else if (stage_free) begin
            // The key check takes the frame tweak path, then the data path with a zero block
            if (choose_request)
                staged_state <= decrypt_block ^ first_key2;
            else if (choose_frame_tweak || choose_check_tweak)
                staged_state <= frame_tweak_block ^ first_key2;
            else
                staged_state <= (input_block & {128{!checking}}) ^ tweak_current ^ first_key1;
        end

        // Tag each block with its kind, frame end and output row
        if (stage_free) begin
            staged_key <= choose_check_tweak || choose_request || choose_frame_tweak;
            staged_tag <= {take_kind, block_final, input_row[137], output_reserve[4:2]};
        end
    end

    // Tweaks of the blocks in flight, in order of issue
    reg  [3:0]   queue_write;
    reg  [3:0]   queue_read;
    reg  [127:0] queue_memory [0:7];
    wire [127:0] head_tweak = queue_memory[queue_read[2:0]];

    assign queue_empty = queue_write == queue_read;

    always @(posedge clk) begin
        if (stage_free)
            queue_memory[queue_write[2:0]] <= tweak_current;
        if (rst) begin
            queue_write <= 4'd0;
            queue_read  <= 4'd0;
        end else begin
            if (take)
                queue_write <= queue_write + 4'd1;
            if (result_valid)
                queue_read <= queue_read + 4'd1;
        end
    end

    // Round units
    wire [1:0]   unit_valid;
    wire [1:0]   unit_next;
    wire [7:0]   unit_next_tag0;
    wire [7:0]   unit_next_tag1;
    wire [127:0] unit_block0;
    wire [127:0] unit_block1;
    wire [7:0]   unit_tag0;
    wire [7:0]   unit_tag1;

    aes_round unit0 (
        .clk(clk), .rst(rst),
        .key_write(key_write), .key_address(key_address), .key_data(key_data),
        .issue_state(staged_state), .issue_valid(staged_issue && !staged_unit), .issue_key(staged_key),
        .issue_tag(staged_tag), .issue_free(unit_free[0]),
        .out_valid(unit_valid[0]), .out_block(unit_block0), .out_tag(unit_tag0),
        .next_valid(unit_next[0]), .next_tag(unit_next_tag0),
        .lookup_data(lookup_data)
    );

    aes_round unit1 (
        .clk(clk), .rst(rst),
        .key_write(key_write), .key_address(key_address), .key_data(key_data),
        .issue_state(staged_state), .issue_valid(staged_issue && staged_unit), .issue_key(staged_key),
        .issue_tag(staged_tag), .issue_free(unit_free[1]),
        .out_valid(unit_valid[1]), .out_block(unit_block1), .out_tag(unit_tag1),
        .next_valid(unit_next[1]), .next_tag(unit_next_tag1),
        .lookup_data()
    );

    // Results leave the units in order of issue, never two in one cycle
    wire [127:0] result_block = unit_valid[1] ? unit_block1 : unit_block0;
    wire [7:0]   result_tag   = unit_valid[1] ? unit_tag1 : unit_tag0;
    wire         result_final = result_tag[4];
    wire         result_end   = result_tag[3];
    wire [2:0]   result_row   = result_tag[2:0];

    assign result_valid = unit_valid[0] || unit_valid[1];
    assign result_kind  = result_tag[7:5];

    // Register the data result flag from the units' announcements, because it stops the header words and
    // feeds the FIFO levels. It equals result_valid with result_kind KIND_DATA.
    always @(posedge clk)
        data_result <= !rst && ((unit_next[0] && unit_next_tag0[7:5] == KIND_DATA) ||
                                (unit_next[1] && unit_next_tag1[7:5] == KIND_DATA));

    wire [127:0] sealed = result_block ^ head_tweak;

    always @(posedge clk)
        if (result_valid && (result_kind == KIND_FRAME_TWEAK || (result_kind == KIND_CHECK_TWEAK && checking)))
            tweak_next <= result_block;

    // Output FIFO, written a word at a time or a block row at once
    reg  [31:0]  output_written;
    reg          output_full;
    reg  [33:0]  output_word;
    wire [135:0] output_row;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : output_bank
            reg [33:0] memory [0:7];

            wire        bank_write   = data_result || (word_pop && output_reserve[1:0] == bank);
            wire [2:0]  bank_address = data_result ? result_row : output_reserve[4:2];
            wire [33:0] bank_data    = data_result ? {1'b0, bank == 3 ? result_end : 1'b0, sealed[127 - 32 * bank -: 32]}
                                                   : {head_first, head_last, patched_word};

            always @(posedge clk)
                if (bank_write)
                    memory[bank_address] <= bank_data;

            assign output_row[34 * bank +: 34] = memory[output_read[4:2]];
        end
    endgenerate

    wire output_take = output_written[output_read[4:0]] && (!output_full || out_ready);

    always @(posedge clk) begin
        if (rst) begin
            output_reserve <= 6'd0;
            output_read    <= 6'd0;
            output_level   <= 6'd0;
            output_written <= 32'd0;
            output_full    <= 1'b0;
        end else begin
            output_reserve <= output_reserve + {3'd0, pop_count};
            output_level   <= output_level + {3'd0, pop_count} - {5'd0, output_take};
            if (word_pop)
                output_written[output_reserve[4:0]] <= 1'b1;
            if (data_result)
                output_written[{result_row, 2'd0} +: 4] <= 4'b1111;

            if (output_take) begin
                output_read                      <= output_read + 6'd1;
                output_written[output_read[4:0]] <= 1'b0;
                output_full                      <= 1'b1;
            end else if (out_ready)
                output_full <= 1'b0;
        end

        // Clear the frame marks in reset so they are never unknown
        if (rst)
            output_word[33:32] <= 2'b00;
        else if (output_take)
            output_word <= output_row[34 * output_read[1:0] +: 34];
    end

    assign out_valid    = !rst && output_full;
    assign out_first    = output_word[33];
    assign out_last     = output_word[32];
    assign out_data     = output_word[31:0];
    assign engine_empty = input_level == 6'd0 && output_level == 6'd0 && !output_full;

    // Tweak results, key check value and frame count
    reg tweak_answered;

    assign tweak_done = tweak_answered && !rst;

    always @(posedge clk) begin
        tweak_answered <= 1'b0;
        if (rst) begin
            frames_encrypted <= 32'd0;
        end else if (result_valid) begin
            if (result_kind == KIND_REQUEST) begin
                tweak_answered <= 1'b1;
                tweak_value    <= result_block;
            end
            if (result_kind == KIND_DATA && result_final)
                frames_encrypted <= frames_encrypted + 32'd1;
        end
    end

    // Drop key_valid in the cycle a clear or reset starts
    reg keys_loaded;

    assign key_valid = keys_loaded && !clear_now;

    always @(posedge clk) begin
        if (clearing) begin
            keys_busy   <= 1'b0;
            checking    <= 1'b0;
            keys_loaded <= 1'b0;
            check_value <= 32'd0;
        end else begin
            if (load_accept) begin
                keys_busy   <= 1'b1;
                keys_loaded <= 1'b0;
            end
            if (expander_done) begin
                checking   <= 1'b1;
                check_step <= 3'd0;
            end
            if (take_check_tweak)
                check_step <= 3'd1;
            if (result_valid && checking && result_kind == KIND_CHECK_TWEAK)
                check_step <= 3'd2;
            if (check_move)
                check_step <= 3'd3;
            if (take_check_block)
                check_step <= 3'd4;

            // Check value: ciphertext bytes 0 to 3, byte 0 in bits 7:0
            if (result_valid && checking && result_kind == KIND_CHECK_BLOCK) begin
                check_value <= {sealed[103:96], sealed[111:104], sealed[119:112], sealed[127:120]};
                keys_busy   <= 1'b0;
                keys_loaded <= 1'b1;
                checking    <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
