// AES-256-XTS recording engine
`default_nettype none

module xts_engine (
    input  wire         clk_core,
    input  wire         rst_core,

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

    input  wire         required,
    output wire         encrypt_on,
    output wire         key_valid,
    output wire         key_busy,
    output wire [31:0]  check_value,

    input  wire [15:0]  generation,
    input  wire         generation_held,
    input  wire [31:0]  media_number,
    input  wire         media_marked,
    output reg  [31:0]  media_register,
    output reg          media_register_written,

    input  wire         recording_busy,
    input  wire         playback_busy,
    input  wire         index_refusal_valid,
    input  wire [3:0]   index_refusal_cause,
    input  wire         playback_refusal_valid,
    input  wire [3:0]   playback_refusal_cause,

    input  wire         tweak_valid,
    output wire         tweak_ready,
    input  wire [127:0] tweak_number,
    output wire         tweak_done,
    output wire [127:0] tweak_value,
    output wire         round_key_write,
    output wire [3:0]   round_key_address,
    output wire [127:0] round_key_data,
    input  wire [31:0]  frames_decrypted,
    input  wire [31:0]  frames_dropped,

    input  wire         pf_stop,
    input  wire         framer_closed,

    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata
);

    localparam [7:0] ADDRESS_KEY_COMMAND        = 8'h40;
    localparam [7:0] ADDRESS_ENCRYPTION_MODE    = 8'h44;
    localparam [7:0] ADDRESS_KEY_STATUS         = 8'h48;
    localparam [7:0] ADDRESS_KEY_CHECK          = 8'h4C;
    localparam [7:0] ADDRESS_MEDIA_GENERATION   = 8'h50;
    localparam [7:0] ADDRESS_ENCRYPTED_FRAMES   = 8'h54;
    localparam [7:0] ADDRESS_DECRYPTED_FRAMES   = 8'h58;
    localparam [7:0] ADDRESS_DECRYPTION_DROPPED = 8'h5C;
    localparam [7:0] ADDRESS_KEY_REFUSALS       = 8'h60;
    localparam [7:0] ADDRESS_MEDIA_NUMBER       = 8'h64;

    localparam [3:0] CAUSE_RECORDING   = 4'd1;
    localparam [3:0] CAUSE_PLAYBACK    = 4'd2;
    localparam [3:0] CAUSE_EQUAL_KEYS  = 4'd3;
    localparam [3:0] CAUSE_UNWRITTEN   = 4'd4;
    localparam [3:0] CAUSE_BUSY        = 4'd5;
    localparam [3:0] CAUSE_POWER_FAIL  = 4'd6;
    localparam [3:0] CAUSE_NO_KEY      = 4'd7;
    localparam [3:0] CAUSE_REQUIRED    = 4'd8;
    localparam [3:0] CAUSE_BAD_COMMAND = 4'd11;

    localparam [3:0] S_IDLE       = 4'd0;
    localparam [3:0] S_LOAD_CHECK = 4'd1;
    localparam [3:0] S_LOAD_JUDGE = 4'd2;
    localparam [3:0] S_LOAD_WAIT  = 4'd3;
    localparam [3:0] S_LOAD_START = 4'd4;
    localparam [3:0] S_LOAD_RUN   = 4'd5;
    localparam [3:0] S_ZERO_WAIT  = 4'd6;
    localparam [3:0] S_MODE_WAIT  = 4'd7;
    localparam [3:0] S_CLEAR      = 4'd8;
    localparam [3:0] S_PF_WAIT    = 4'd9;
    localparam [3:0] S_PF_DONE    = 4'd10;
    localparam [3:0] S_LOAD_COPY  = 4'd11;

    // Datapath
    reg          core_clear;
    reg          core_load;
    reg  [255:0] key1_copy;
    reg  [255:0] key2_copy;
    reg          mode_on;
    wire         core_busy;
    wire         core_key_valid;
    wire [31:0]  core_check_value;
    wire         engine_empty;
    wire [31:0]  frames_encrypted;

    xts_core core (
        .clk               (clk_core),
        .rst               (rst_core),
        .clear             (core_clear),
        .load              (core_load),
        .key1              (key1_copy),
        .key2              (key2_copy),
        .busy              (core_busy),
        .key_valid         (core_key_valid),
        .check_value       (core_check_value),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_first          (in_first),
        .in_last           (in_last),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .out_first         (out_first),
        .out_last          (out_last),
        .encrypt           (mode_on),
        .generation        (generation),
        .media_number      (media_number),
        .engine_empty      (engine_empty),
        .tweak_valid       (tweak_valid),
        .tweak_ready       (tweak_ready),
        .tweak_number      (tweak_number),
        .tweak_done        (tweak_done),
        .tweak_value       (tweak_value),
        .round_key_write   (round_key_write),
        .round_key_address (round_key_address),
        .round_key_data    (round_key_data),
        .frames_encrypted  (frames_encrypted)
    );

    // Control state
    reg  [3:0]   state;
    reg  [4:0]   clear_count;
    reg          clear_for_power;
    reg          power_failed;
    reg          keys_loaded;
    reg          unused;
    reg          copy_complete;
    reg  [7:0]   words_equal;
    reg          mode_next;
    reg  [255:0] key1_stage;
    reg  [255:0] key2_stage;
    reg  [15:0]  stage_written;
    reg  [3:0]   cause;
    reg  [31:0]  refusals;

    wire busy = state != S_IDLE && state != S_PF_WAIT && state != S_PF_DONE;

    assign encrypt_on  = mode_on;
    assign key_valid   = keys_loaded && core_key_valid;
    assign check_value = key_valid ? core_check_value : 32'd0;

    // KEY_STATUS bit 4, the loaded keys have not yet encrypted a frame
    wire key_unused = unused && key_valid;

    // The engine is drained when no word is inside it or offered to it
    // The empty flags are taken a cycle late, which is safe because only an offered word, still seen at once,
    // can fill the engine or start the core again while it waits.
    reg  drained_before;
    wire drained = drained_before && !in_valid;

    always @(posedge clk_core)
        drained_before <= engine_empty && !in_valid && !core_busy;

    // Decode the register access
    wire        block_access = !rst_core && reg_valid && reg_addr[15:8] == 8'h06;

    // Take each write a cycle late from registers, so that the bus decode stays off the judgement and the
    // 512 key copy enables. The held word is cleared in the next cycle, because it can be a key word.
    // A write is judged against the recording and playback state of its own cycle, and a key command or mode
    // write counts as key_busy while it waits, so that no open or key check is taken in between.
    reg         block_write_held;
    reg  [7:0]  offset;
    reg  [31:0] write_data;
    reg         command_waiting;
    reg         recording_at_write;
    reg         playback_at_write;

    always @(posedge clk_core) begin
        block_write_held   <= block_access && reg_write;
        offset             <= reg_addr[7:0];
        write_data         <= block_access && reg_write ? reg_wdata : 32'd0;
        command_waiting    <= block_access && reg_write && (reg_addr[7:0] == ADDRESS_KEY_COMMAND ||
                                                            reg_addr[7:0] == ADDRESS_ENCRYPTION_MODE);
        recording_at_write <= recording_busy;
        playback_at_write  <= playback_busy;
    end

    assign key_busy = busy || command_waiting;

    wire        block_write  = block_write_held && !rst_core;
    wire        stage_write  = block_write && !offset[6] && offset[1:0] == 2'd0;
    wire        command_write = block_write && offset == ADDRESS_KEY_COMMAND;
    wire        mode_write    = block_write && offset == ADDRESS_ENCRYPTION_MODE;
    wire        media_write   = block_write && offset == ADDRESS_MEDIA_NUMBER;

    wire        load_request    = command_write && write_data[1:0] == 2'd1;
    wire        zeroize_request = command_write && write_data[1:0] == 2'd2;
    wire        mode_change     = mode_write && write_data[0] != mode_on;

    // The write that sets bit 1 counts as required already, because the host
    // port sets the bit when it issues the write and its sync may still lag.
    wire        required_now = required || (mode_write && write_data[1]);

    // Judge a key write, the first cause that applies wins
    reg  [3:0]  write_cause;
    always @* begin
        write_cause = 4'd0;
        if (stage_write || command_write || mode_change) begin
            if (power_failed || pf_stop)
                write_cause = CAUSE_POWER_FAIL;
            else if (busy)
                write_cause = CAUSE_BUSY;
            else if (command_write && !load_request && !zeroize_request)
                write_cause = CAUSE_BAD_COMMAND;
            else if (!stage_write && recording_at_write)
                write_cause = CAUSE_RECORDING;
            else if (!stage_write && playback_at_write)
                write_cause = CAUSE_PLAYBACK;
            else if (mode_change && write_data[0] && !key_valid)
                write_cause = CAUSE_NO_KEY;
            else if (mode_change && !write_data[0] && required_now)
                write_cause = CAUSE_REQUIRED;
        end
    end

    wire write_taken = (stage_write || command_write || mode_change) && write_cause == 4'd0;

    // Take a stage write on the two causes that can refuse it, which keeps the full decode off the stage enables.
    // The power fail is judged from the engine's own register, which holds the stop of the write's access
    // cycle, so the stop's wire from the power-fail unit stays off the 512 stage enables. A stage write in the
    // one cycle where the stop has risen but the register not yet is refused with cause 6 and still lands in
    // its stage; no load can follow the stop, and the power fail's clear zeroes every stage.
    wire stage_taken = stage_write && !power_failed && !busy;

    // A load refused for any cause but busy still clears the stages
    wire clear_stages = (load_request && write_cause != CAUSE_BUSY) || (zeroize_request && write_taken);

    // Check the copy of a taken load, a word at a time and then whole
    wire [3:0] load_cause = !copy_complete ? CAUSE_UNWRITTEN :
                            &words_equal   ? CAUSE_EQUAL_KEYS : 4'd0;

    integer i;
    always @(posedge clk_core)
        for (i = 0; i < 8; i = i + 1)
            words_equal[i] <= key1_copy[32 * i +: 32] == key2_copy[32 * i +: 32];

    // Hold the key stages, word 0 in the top bits
    // The clear of all sixteen words is registered to keep its decode off their 528 resets. A write in the
    // cycle after the request still wins, as it would after an immediate clear.
    reg clear_words;

    always @(posedge clk_core)
        clear_words <= rst_core || clear_stages || (state == S_PF_WAIT && drained && framer_closed);

    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : stage
            wire take = stage_taken && offset[5:2] == word;

            always @(posedge clk_core)
                if (take)
                    stage_written[word] <= 1'b1;
                else if (clear_words)
                    stage_written[word] <= 1'b0;

            if (word < 8) begin : first
                always @(posedge clk_core)
                    if (take)
                        key1_stage[255 - 32 * word -: 32] <= write_data;
                    else if (clear_words)
                        key1_stage[255 - 32 * word -: 32] <= 32'd0;
            end else begin : second
                always @(posedge clk_core)
                    if (take)
                        key2_stage[255 - 32 * (word - 8) -: 32] <= write_data;
                    else if (clear_words)
                        key2_stage[255 - 32 * (word - 8) -: 32] <= 32'd0;
            end
        end
    endgenerate

    // Copy the stages for a taken load, and drop the copy once the core has sampled it
    // The copy and the drop are registered like the stage clear. The stages are cleared at the same edge as
    // the copy, which still takes their old words.
    reg  copy_take;
    reg  drop_pair;

    always @(posedge clk_core)
        copy_take <= state == S_IDLE && load_request && write_taken;

    always @(posedge clk_core)
        drop_pair <= rst_core || state == S_LOAD_START || (state == S_LOAD_WAIT && pf_stop) ||
                     ((state == S_LOAD_COPY || state == S_LOAD_CHECK) && pf_stop) ||
                     (state == S_LOAD_JUDGE && (pf_stop || load_cause != 4'd0));

    always @(posedge clk_core)
        if (copy_take) begin
            key1_copy <= key1_stage;
            key2_copy <= key2_stage;
        end else if (drop_pair) begin
            key1_copy <= 256'd0;
            key2_copy <= 256'd0;
        end

    // Sequence the key commands and the clears
    always @(posedge clk_core) begin
        core_load <= 1'b0;

        // The core clears the round keys while rst_core is held, so no clear follows the release
        if (rst_core) begin
            state           <= S_IDLE;
            clear_count     <= 5'd0;
            clear_for_power <= 1'b0;
            core_clear      <= 1'b0;
            power_failed    <= 1'b0;
            keys_loaded     <= 1'b0;
            unused          <= 1'b0;
            copy_complete   <= 1'b0;
            mode_on         <= 1'b0;
            mode_next       <= 1'b0;
        end else begin
            if (pf_stop)
                power_failed <= 1'b1;

            // Mark the key used by the first encrypted frame
            if (in_valid && in_ready && in_first && mode_on)
                unused <= 1'b0;

            case (state)
                S_IDLE: begin
                    if (pf_stop || power_failed) begin
                        state <= S_PF_WAIT;
                    end else if (load_request && write_taken) begin
                        state         <= S_LOAD_COPY;
                        copy_complete <= &stage_written;
                    end else if (zeroize_request && write_taken) begin
                        state <= S_ZERO_WAIT;
                    end else if (mode_change && write_taken) begin
                        state     <= S_MODE_WAIT;
                        mode_next <= write_data[0];
                    end
                end

                S_LOAD_COPY: begin
                    state <= pf_stop ? S_PF_WAIT : S_LOAD_CHECK;
                end

                S_LOAD_CHECK: begin
                    state <= pf_stop ? S_PF_WAIT : S_LOAD_JUDGE;
                end

                S_LOAD_JUDGE: begin
                    if (pf_stop || load_cause != 4'd0) begin
                        state <= pf_stop ? S_PF_WAIT : S_IDLE;
                    end else begin
                        state <= S_LOAD_WAIT;
                    end
                end

                S_LOAD_WAIT: begin
                    if (pf_stop) begin
                        state <= S_PF_WAIT;
                    end else if (drained) begin
                        state       <= S_LOAD_START;
                        core_load   <= 1'b1;
                        keys_loaded <= 1'b0;
                        unused      <= 1'b0;
                    end
                end

                S_LOAD_START: begin
                    if (core_busy)
                        state <= S_LOAD_RUN;
                end

                S_LOAD_RUN: begin
                    if (!core_busy) begin
                        state       <= power_failed || pf_stop ? S_PF_WAIT : S_IDLE;
                        keys_loaded <= !power_failed && !pf_stop;
                        unused      <= !power_failed && !pf_stop;
                    end
                end

                S_ZERO_WAIT: begin
                    if (pf_stop) begin
                        state <= S_PF_WAIT;
                    end else if (drained) begin
                        state       <= S_CLEAR;
                        core_clear  <= 1'b1;
                        clear_count <= 5'd0;
                        keys_loaded <= 1'b0;
                        unused      <= 1'b0;
                    end
                end

                S_MODE_WAIT: begin
                    if (pf_stop) begin
                        state <= S_PF_WAIT;
                    end else if (drained) begin
                        state   <= S_IDLE;
                        mode_on <= mode_next;
                    end
                end

                // Hold the clear for 32 cycles, which covers every entry
                // The core may go on sweeping after the clear falls, so the
                // next load waits for its busy instead of this state.
                S_CLEAR: begin
                    clear_count <= clear_count + 5'd1;
                    if (clear_count == 5'd31) begin
                        core_clear <= 1'b0;
                        state      <= clear_for_power ? S_PF_DONE :
                                      power_failed || pf_stop ? S_PF_WAIT : S_IDLE;
                    end
                end

                S_PF_WAIT: begin
                    if (drained && framer_closed) begin
                        state           <= S_CLEAR;
                        core_clear      <= 1'b1;
                        clear_count     <= 5'd0;
                        clear_for_power <= 1'b1;
                        keys_loaded     <= 1'b0;
                        unused          <= 1'b0;
                    end
                end

                default: ;
            endcase
        end
    end

    // Record the refusal causes
    wire       load_refused  = state == S_LOAD_JUDGE && load_cause != 4'd0 && !pf_stop;
    wire [2:0] refusal_count = {2'd0, write_cause != 4'd0} + {2'd0, load_refused} +
                               {2'd0, index_refusal_valid} + {2'd0, playback_refusal_valid};

    // Count the refusals a cycle late, to keep the adder off the decode
    reg  [2:0] refusals_pending;

    always @(posedge clk_core) begin
        if (rst_core) begin
            cause            <= 4'd0;
            refusals_pending <= 3'd0;
            refusals         <= 32'd0;
        end else begin
            if (write_taken && (load_request || zeroize_request))
                cause <= 4'd0;
            if (write_cause != 4'd0)
                cause <= write_cause;
            if (load_refused)
                cause <= load_cause;
            if (index_refusal_valid)
                cause <= index_refusal_cause;
            if (playback_refusal_valid)
                cause <= playback_refusal_cause;
            refusals_pending <= refusal_count;
            refusals         <= refusals + {29'd0, refusals_pending};
        end
    end

    // Hold the host's media number, with a pulse for each write
    always @(posedge clk_core) begin
        media_register_written <= media_write;
        if (rst_core)
            media_register <= 32'd0;
        else if (media_write)
            media_register <= write_data;
    end

    // Answer reads, never from a stage or a copy
    wire [31:0] key_status = {20'd0, cause, 3'd0, key_unused, generation_held, media_marked, key_busy, key_valid};

    always @(posedge clk_core) begin
        reg_ack   <= block_access;
        reg_rdata <= 32'd0;
        if (block_access && !reg_write)
            case (reg_addr[7:0])
                ADDRESS_ENCRYPTION_MODE:    reg_rdata <= {30'd0, required, mode_on};
                ADDRESS_KEY_STATUS:         reg_rdata <= key_status;
                ADDRESS_KEY_CHECK:          reg_rdata <= check_value;
                ADDRESS_MEDIA_GENERATION:   reg_rdata <= generation_held ? {16'd0, generation} : 32'd0;
                ADDRESS_ENCRYPTED_FRAMES:   reg_rdata <= frames_encrypted;
                ADDRESS_DECRYPTED_FRAMES:   reg_rdata <= frames_decrypted;
                ADDRESS_DECRYPTION_DROPPED: reg_rdata <= frames_dropped;
                ADDRESS_KEY_REFUSALS:       reg_rdata <= refusals;
                ADDRESS_MEDIA_NUMBER:       reg_rdata <= media_register;
                default:                    reg_rdata <= 32'd0;
            endcase
    end

endmodule

`default_nettype wire
