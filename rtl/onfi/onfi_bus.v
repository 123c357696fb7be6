// ONFI bus cycle engine

`default_nettype none

module onfi_bus (
    input  wire        clk,
    input  wire        reset,
    input  wire        flush,

    input  wire        op_valid,
    output wire        op_ready,
    input  wire [2:0]  op_kind,
    input  wire [7:0]  op_byte,
    input  wire        op_ce,
    input  wire [7:0]  op_wait,

    input  wire [2:0]  read_phase,
    input  wire [7:0]  rhw_cycles,
    input  wire        write_protect,

    output reg  [7:0]  dq_out,
    output reg         dq_enable,
    output reg         cle,
    output reg         ale,
    output reg         we_n,
    output reg         re_n,
    output reg         wp_n,
    output reg  [1:0]  ce_n,
    input  wire [7:0]  dq_rise,
    input  wire [7:0]  dq_fall,

    output reg         capture_valid,
    output reg  [7:0]  capture_byte,
    output reg  [63:0] capture_phases,
    output wire        idle
);

    localparam KIND_COMMAND = 3'd0;
    localparam KIND_ADDRESS = 3'd1;
    localparam KIND_WRITE   = 3'd2;
    localparam KIND_READ    = 3'd3;
    localparam KIND_STATUS  = 3'd4;
    localparam KIND_WAIT    = 3'd5;

    // Cycles from launch until every sample phase of a read sits in history
    localparam CAPTURE_DELAY = 7;

    // Fixed phase for status reads, 37.5 ns into a 50 ns RE_N pulse
    localparam STATUS_PHASE = 3'd6;

    // WP_N to first WE_N edge, at least 100 ns
    localparam WW_CYCLES = 8'd9;

    reg  [7:0] remaining;
    reg  [2:0] kind;
    reg  [8:0] rhw_left;
    reg  [7:0] ww_left;

    // Keep the counter tests in flags so that op_ready is shallow logic
    reg        free;
    reg        rhw_busy;
    reg        ww_busy;

    wire is_write = (op_kind == KIND_COMMAND) || (op_kind == KIND_ADDRESS) || (op_kind == KIND_WRITE);
    wire ce_change = ce_n[op_ce] || ce_n[!op_ce] == 1'b0;
    wire write_blocked = is_write && (rhw_busy || ww_busy);
    wire protect_change = wp_n != !write_protect;

    assign op_ready = !reset && free && !ce_change && !write_blocked && !protect_change;

    // Widen the tRHW counts so that a setting near 255 does not wrap
    wire [8:0] rhw_read   = {1'b0, rhw_cycles} + 9'd2;
    wire [8:0] rhw_status = {1'b0, rhw_cycles} + 9'd6;

    // Drive the strobes
    always @(posedge clk) begin
        if (rhw_left != 9'd0)
            rhw_left <= rhw_left - 9'd1;
        if (ww_left != 8'd0)
            ww_left <= ww_left - 8'd1;
        rhw_busy <= rhw_left > 9'd1;
        ww_busy  <= ww_left > 8'd1;

        if (remaining != 8'd0) begin
            remaining <= remaining - 8'd1;
            free      <= remaining == 8'd1;

            // End the strobe of the current cycle
            if (remaining == 8'd1 && kind != KIND_STATUS && kind != KIND_WAIT) begin
                we_n <= 1'b1;
                re_n <= 1'b1;
            end
            if (kind == KIND_STATUS && remaining == 8'd2)
                re_n <= 1'b1;
        end else if (reset) begin
            // Let a reset end the cycle in flight first, then deselect both dies, which holds CE_N for tCH
            remaining <= 8'd0;
            free      <= 1'b1;
            kind      <= KIND_WAIT;
            dq_out    <= 8'h00;
            dq_enable <= 1'b0;
            cle       <= 1'b0;
            ale       <= 1'b0;
            we_n      <= 1'b1;
            re_n      <= 1'b1;
            ce_n      <= 2'b11;

            // Follow write_protect and hold off writes for tWW and tRHW after the reset
            // Both are loaded in every reset cycle because the counts are unknown at power-up.
            wp_n     <= !write_protect;
            ww_left  <= WW_CYCLES;
            ww_busy  <= 1'b1;
            rhw_left <= rhw_read;
            rhw_busy <= 1'b1;
        end else begin
            if (protect_change) begin
                // Change WP_N only between cycles and hold writes off for tWW
                wp_n    <= !write_protect;
                ww_left <= WW_CYCLES;
                ww_busy <= 1'b1;
            end else if (op_valid && ce_change) begin
                // Select the die one idle cycle ahead so that tCS is met
                ce_n        <= op_ce ? 2'b01 : 2'b10;
                remaining   <= 8'd1;
                free        <= 1'b0;
                kind        <= KIND_WAIT;
            end else if (op_valid && !write_blocked) begin
                kind <= op_kind;
                cle  <= op_kind == KIND_COMMAND;
                ale  <= op_kind == KIND_ADDRESS;
                case (op_kind)
                    KIND_COMMAND, KIND_ADDRESS, KIND_WRITE: begin
                        dq_out    <= op_byte;
                        dq_enable <= 1'b1;
                        we_n      <= 1'b0;
                        remaining <= 8'd1;
                        free      <= 1'b0;
                    end
                    KIND_READ: begin
                        dq_enable <= 1'b0;
                        re_n      <= 1'b0;
                        remaining <= 8'd1;
                        free      <= 1'b0;
                        rhw_left  <= rhw_read;
                        rhw_busy  <= 1'b1;
                    end
                    KIND_STATUS: begin
                        dq_enable <= 1'b0;
                        re_n      <= 1'b0;
                        remaining <= 8'd5;
                        free      <= 1'b0;
                        rhw_left  <= rhw_status;
                        rhw_busy  <= 1'b1;
                    end
                    default: begin
                        dq_enable <= 1'b0;
                        remaining <= (op_wait == 8'd0) ? 8'd0 : op_wait - 8'd1;
                        free      <= op_wait <= 8'd1;
                    end
                endcase
            end
        end
    end

    // Sample history, oldest pair last
    reg [15:0] history [0:3];
    reg [CAPTURE_DELAY-1:0] launch_pipe;
    reg [CAPTURE_DELAY-1:0] status_pipe;
    reg [2:0] phase_pipe [0:CAPTURE_DELAY-1];
    integer i;

    wire launch_read = op_valid && op_ready && op_kind == KIND_READ;
    wire launch_status = op_valid && op_ready && op_kind == KIND_STATUS;

    always @(posedge clk) begin
        history[0] <= {dq_rise, dq_fall};
        for (i = 1; i < 4; i = i + 1)
            history[i] <= history[i - 1];
        phase_pipe[0] <= read_phase;
        for (i = 1; i < CAPTURE_DELAY; i = i + 1)
            phase_pipe[i] <= phase_pipe[i - 1];
        if (reset || flush) begin
            launch_pipe <= {CAPTURE_DELAY{1'b0}};
            status_pipe <= {CAPTURE_DELAY{1'b0}};
        end else begin
            launch_pipe <= {launch_pipe[CAPTURE_DELAY-2:0], launch_read || launch_status};
            status_pipe <= {status_pipe[CAPTURE_DELAY-2:0], launch_status};
        end
    end

    // Phase p is the sample p half cycles after RE_N falls at the pin
    wire [63:0] phases = {history[0][7:0], history[0][15:8],
                          history[1][7:0], history[1][15:8],
                          history[2][7:0], history[2][15:8],
                          history[3][7:0], history[3][15:8]};

    wire [2:0] chosen_phase = status_pipe[CAPTURE_DELAY-1] ? STATUS_PHASE : phase_pipe[CAPTURE_DELAY-1];

    // Capture the byte
    always @(posedge clk) begin
        capture_valid  <= launch_pipe[CAPTURE_DELAY-1] && !reset && !flush;
        capture_phases <= phases;
        capture_byte   <= phases[chosen_phase * 8 +: 8];
    end

    assign idle = free && launch_pipe == {CAPTURE_DELAY{1'b0}} && !capture_valid;

endmodule

`default_nettype wire
