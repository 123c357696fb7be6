// Read windows and late units

`default_nettype none

module read_window #(
    parameter CYCLES_PER_US    = 90,
    parameter UNIT_TIME_US     = 215,
    parameter CODEWORD_TIME_US = 15
) (
    input  wire        clk,
    input  wire        reset,

    input  wire [15:0] assumed_tprog,
    input  wire [15:0] assumed_tprog_typical,
    input  wire [15:0] assumed_tr,
    input  wire [15:0] read_slack,

    input  wire        striper_program,
    input  wire [3:0]  striper_die,
    input  wire        program_done,
    input  wire [3:0]  program_done_die,

    input  wire        late_set,
    input  wire        late_from_accept,
    input  wire [3:0]  late_set_die,
    input  wire        late_clear,
    input  wire [3:0]  late_clear_die,

    output reg  [15:0] flush_ok,
    output reg  [15:0] flush_first_ok,
    output reg  [15:0] read_ok,
    output reg  [15:0] first_ok,
    output reg  [15:0] hold_ok,
    output reg  [15:0] late,
    output reg  [15:0] late_expired,
    output reg  [15:0] pending,
    output reg  [2:0]  late_count,
    output reg         recording_active
);

    localparam [19:0] ACTIVE_US = 17 * UNIT_TIME_US;

    // Microsecond time base
    reg [6:0]  prescale;
    reg [19:0] now;

    always @(posedge clk) begin
        if (reset) begin
            prescale <= 7'd0;
            now      <= 20'd0;
        end else if (prescale == CYCLES_PER_US - 1) begin
            prescale <= 7'd0;
            now      <= now + 20'd1;
        end else begin
            prescale <= prescale + 7'd1;
        end
    end

    // Last striper program, which sets the due time of every die
    reg [19:0] last_time;
    reg [3:0]  last_die;
    wire [19:0] since_last = now - last_time;

    always @(posedge clk) begin
        if (reset) begin
            recording_active <= 1'b0;
            last_time        <= 20'd0;
            last_die         <= 4'd0;
        end else if (striper_program) begin
            recording_active <= 1'b1;
            last_time        <= now;
            last_die         <= striper_die;
        end else if (since_last >= ACTIVE_US) begin
            recording_active <= 1'b0;
        end
    end

    // Per-die times, each valid only while it can still matter
    reg [19:0] accept_time [0:15];
    reg [19:0] done_time   [0:15];
    reg [19:0] deadline    [0:15];
    reg [15:0] done_valid;

    // Scan one die per cycle
    reg  [3:0]  scan;
    wire [3:0]  distance = scan - last_die - 4'd1;

    // Offset of the die's next due time from the last striper program, one to sixteen unit times, as a table
    function [19:0] due_offset;
        input [3:0] ahead_minus_one;
        begin
            case (ahead_minus_one)
                4'd0:    due_offset = UNIT_TIME_US;
                4'd1:    due_offset = 2 * UNIT_TIME_US;
                4'd2:    due_offset = 3 * UNIT_TIME_US;
                4'd3:    due_offset = 4 * UNIT_TIME_US;
                4'd4:    due_offset = 5 * UNIT_TIME_US;
                4'd5:    due_offset = 6 * UNIT_TIME_US;
                4'd6:    due_offset = 7 * UNIT_TIME_US;
                4'd7:    due_offset = 8 * UNIT_TIME_US;
                4'd8:    due_offset = 9 * UNIT_TIME_US;
                4'd9:    due_offset = 10 * UNIT_TIME_US;
                4'd10:   due_offset = 11 * UNIT_TIME_US;
                4'd11:   due_offset = 12 * UNIT_TIME_US;
                4'd12:   due_offset = 13 * UNIT_TIME_US;
                4'd13:   due_offset = 14 * UNIT_TIME_US;
                4'd14:   due_offset = 15 * UNIT_TIME_US;
                default: due_offset = 16 * UNIT_TIME_US;
            endcase
        end
    endfunction

    function signed [21:0] widen;
        input [19:0] value;
        begin
            widen = $signed({{2{value[19]}}, value});
        end
    endfunction

    // Time a read needs to start, and the slack left after it, from the registers
    reg  [19:0] need;
    reg  signed [21:0] slack_need;

    always @(posedge clk) begin
        need       <= {4'd0, assumed_tr} + 4 * CODEWORD_TIME_US;
        slack_need <= $signed({6'd0, read_slack}) - $signed({6'd0, assumed_tr}) - 4 * CODEWORD_TIME_US;
    end

    // Stage 1: the scanned die's times, relative to the last striper program or to now
    wire [19:0] due_need = due_offset(distance) - need;
    wire [19:0] idle_since_last = done_time[scan] + {4'd0, assumed_tprog} - last_time;
    wire [19:0] typical_since_last = done_time[scan] + {4'd0, assumed_tprog_typical} - last_time;
    wire [19:0] idle_since_accept = done_time[scan] + {4'd0, assumed_tprog} - accept_time[scan];
    wire [19:0] idle_from_now = done_time[scan] + {4'd0, assumed_tprog} - now;

    reg  [3:0]  sample_die;
    reg         sample_active;
    reg         sample_done_valid;
    reg         sample_late;
    reg  signed [21:0] sample_due_need;
    reg  signed [21:0] sample_limit;
    reg  signed [21:0] sample_now;
    reg  signed [21:0] sample_idle;
    reg  signed [21:0] sample_typical;
    reg  signed [21:0] sample_accept;
    reg  signed [21:0] sample_idle_accept;
    reg  signed [21:0] sample_idle_now;
    reg  [19:0] sample_since_done;
    reg  [19:0] sample_past_deadline;

    always @(posedge clk) begin
        if (reset) begin
            scan          <= 4'd0;
            sample_die    <= 4'd0;
            sample_active <= 1'b0;
            sample_late   <= 1'b0;
        end else begin
            scan                 <= scan + 4'd1;
            sample_die           <= scan;
            sample_active        <= recording_active;
            sample_done_valid    <= done_valid[scan];
            sample_late          <= late[scan];
            sample_due_need      <= widen(due_need);
            sample_limit         <= widen(due_need) + $signed({6'd0, read_slack});
            sample_now           <= widen(since_last);
            sample_idle          <= widen(idle_since_last);
            sample_typical       <= widen(typical_since_last);
            sample_accept        <= widen(now - accept_time[scan]);
            sample_idle_accept   <= widen(idle_since_accept);
            sample_idle_now      <= widen(idle_from_now);
            sample_since_done    <= now - done_time[scan];
            sample_past_deadline <= now - deadline[scan];
        end
    end

    // Stage 2: whether each read fits, from margins that are negative when it does not
    /* verilator lint_off UNUSEDSIGNAL */
    wire        done_pending = sample_done_valid && sample_idle > sample_now;
    wire        typical_pending = sample_done_valid && sample_typical > sample_now;
    wire signed [21:0] read_margin = sample_limit - sample_now;
    wire signed [21:0] first_limit = slack_need - sample_accept;
    // An early FLUSH must end, and its read start, before the next unit is due, so it never holds that unit
    // Both margins are formed before the choice, which keeps the compare and the subtraction side by side.
    wire signed [21:0] flush_margin_idle = sample_due_need - sample_idle;
    // It also goes once the typical program time has passed, if the read can still start before the unit is due.
    // It can then run on at a longer tPROG, which is why the channel ends it on preempt.
    wire signed [21:0] start_margin = sample_due_need - sample_now;
    wire        flush_late = done_pending ? flush_margin_idle[21] : start_margin[21];
    // A FLUSH for a read ahead of a due unit must end, and its read start, within the slack after that unit's acceptance
    wire signed [21:0] flush_first_idle = slack_need - sample_idle_accept;
    wire        flush_first_late = done_pending ? flush_first_idle[21] : first_limit[21];
    // A unit due now may wait for the die's FLUSH only if the array program's predicted end and the read's start
    // come within READ_SLACK, since the FLUSH cannot end before the array does
    wire signed [21:0] hold_limit = slack_need - sample_idle_now;
    wire        hold_fits = !sample_done_valid || sample_idle_now[21] || !hold_limit[21];
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [3:0]  check_die;
    reg         check_active;
    reg         flush_fits;
    reg         flush_first_fits;
    reg         read_fits;
    reg         first_fits;
    reg         hold_fit;
    reg         check_expired;
    reg         check_done_stale;

    always @(posedge clk) begin
        if (reset) begin
            check_die        <= 4'd0;
            check_active     <= 1'b0;
            flush_fits       <= 1'b0;
            flush_first_fits <= 1'b0;
            read_fits        <= 1'b0;
            first_fits       <= 1'b0;
            hold_fit         <= 1'b0;
            check_expired    <= 1'b0;
            check_done_stale <= 1'b0;
        end else begin
            check_die        <= sample_die;
            check_active     <= sample_active;
            flush_fits       <= !flush_late || (!start_margin[21] && !typical_pending);
            flush_first_fits <= !flush_first_late;
            read_fits        <= !read_margin[21];
            first_fits       <= !first_limit[21];
            hold_fit         <= hold_fits;
            // Drop an expiry read before the die's late flag changed
            check_expired    <= sample_late && !sample_past_deadline[19]
                                && !(late_set && late_set_die == sample_die)
                                && !(late_clear && late_clear_die == sample_die);
            // Keep a done time for the longest ASSUMED_TPROG that can be set, so a change of it still finds the time
            check_done_stale <= sample_done_valid && sample_since_done[19:16] != 4'd0;
        end
    end

    // Stage 3: the flags
    // A die's flags are held low from its program's OP_DONE or acceptance until a scan that began after the new
    // time has written them, because a job decides within a few cycles and a scan takes sixteen.
    // The first write after the new times can still come from a scan that began before them, so it is dropped too
    reg [1:0] stale [0:15];
    wire      check_stale = stale[check_die] == 2'd2;

    always @(posedge clk) begin : staleness
        integer i;

        for (i = 0; i < 16; i = i + 1)
            if (reset)
                stale[i] <= 2'd0;
            else if ((program_done && program_done_die == i[3:0]) || (striper_program && striper_die == i[3:0]))
                stale[i] <= 2'd2;
            else if (check_die == i[3:0] && stale[i] != 2'd0)
                stale[i] <= stale[i] - 2'd1;
    end

    always @(*) begin : pending_flags
        integer i;

        for (i = 0; i < 16; i = i + 1)
            pending[i] = stale[i] != 2'd0;
    end

    always @(posedge clk) begin
        if (reset) begin
            flush_ok     <= 16'hffff;
            flush_first_ok <= 16'd0;
            read_ok      <= 16'hffff;
            first_ok     <= 16'd0;
            hold_ok      <= 16'd0;
            late_expired <= 16'd0;
        end else begin
            flush_ok[check_die]     <= (!check_active || flush_fits) && !check_stale;
            flush_first_ok[check_die] <= flush_first_fits && !check_stale;
            read_ok[check_die]      <= !check_active || read_fits;
            first_ok[check_die]     <= first_fits && !check_stale;
            hold_ok[check_die]      <= hold_fit && !check_stale;
            late_expired[check_die] <= check_expired;
            // Drop an expiry found before the die's late flag changed, so it never carries into a new late period
            if (late_set)
                late_expired[late_set_die] <= 1'b0;
            if (late_clear)
                late_expired[late_clear_die] <= 1'b0;
            // Drop the flags of a die whose times have just changed
            if (program_done) begin
                flush_ok[program_done_die]       <= 1'b0;
                flush_first_ok[program_done_die] <= 1'b0;
                hold_ok[program_done_die]        <= 1'b0;
            end
            if (striper_program) begin
                flush_ok[striper_die]       <= 1'b0;
                flush_first_ok[striper_die] <= 1'b0;
                first_ok[striper_die]       <= 1'b0;
            end
        end
    end

    // Record the events
    always @(posedge clk) begin
        if (striper_program)
            accept_time[striper_die] <= now;
        if (program_done)
            done_time[program_done_die] <= now;
        // A die that is late already keeps its first deadline
        if (late_set && !late[late_set_die])
            deadline[late_set_die] <= (late_from_accept ? accept_time[late_set_die] : now) + {4'd0, read_slack};
    end

    always @(posedge clk) begin
        if (reset) begin
            done_valid <= 16'd0;
        end else begin
            // A program done since the sample keeps its new time
            if (check_done_stale && !check_stale)
                done_valid[check_die] <= 1'b0;
            if (program_done)
                done_valid[program_done_die] <= 1'b1;
        end
    end

    // Late units
    always @(posedge clk) begin
        if (reset) begin
            late       <= 16'd0;
            late_count <= 3'd0;
        end else begin
            if (late_set && !late[late_set_die])
                late[late_set_die] <= 1'b1;
            if (late_clear && late[late_clear_die])
                late[late_clear_die] <= 1'b0;
            late_count <= late_count + {2'd0, late_set && !late[late_set_die]}
                                     - {2'd0, late_clear && late[late_clear_die]};
        end
    end

endmodule

`default_nettype wire
