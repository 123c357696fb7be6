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
    wire [19:0] need = {4'd0, assumed_tr} + 4 * CODEWORD_TIME_US;

    // Offset of the die's next due time from the last striper program, built from shifts of the unit time
    function [19:0] due_offset;
        input [3:0] ahead_minus_one;
        reg   [4:0] units;
        begin
            units      = {1'b0, ahead_minus_one} + 5'd1;
            due_offset = 20'd0;
            if (units[0]) due_offset = due_offset + UNIT_TIME_US;
            if (units[1]) due_offset = due_offset + (UNIT_TIME_US << 1);
            if (units[2]) due_offset = due_offset + (UNIT_TIME_US << 2);
            if (units[3]) due_offset = due_offset + (UNIT_TIME_US << 3);
            if (units[4]) due_offset = due_offset + (UNIT_TIME_US << 4);
        end
    endfunction

    // Times relative to the last striper program or to now, as signed values
    wire [19:0] idle_since_last = done_time[scan] + {4'd0, assumed_tprog} - last_time;
    wire [19:0] since_accept = now - accept_time[scan];
    wire [19:0] since_done = now - done_time[scan];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] past_deadline = now - deadline[scan];
    wire signed [21:0] limit = $signed({2'b00, due_offset(distance)}) + $signed({6'd0, read_slack})
                               - $signed({2'b00, need});
    wire signed [21:0] now_relative = $signed({{2{since_last[19]}}, since_last});
    wire signed [21:0] idle_relative = $signed({{2{idle_since_last[19]}}, idle_since_last});
    wire        done_pending = done_valid[scan] && idle_relative > now_relative;
    wire signed [21:0] first_limit = $signed({6'd0, read_slack}) - $signed({2'b00, need})
                                     - $signed({{2{since_accept[19]}}, since_accept});
    // An early FLUSH must end, and its read start, before the next unit is due, so it never holds that unit
    wire signed [21:0] flush_margin = $signed({2'b00, due_offset(distance)}) - $signed({2'b00, need})
                                      - (done_pending ? idle_relative : now_relative);
    // It also goes once the typical program time has passed, if the read can still start before the unit is due.
    // It can then run on at a longer tPROG, which is why the channel ends it on preempt.
    wire [19:0] typical_since_last = done_time[scan] + {4'd0, assumed_tprog_typical} - last_time;
    wire signed [21:0] typical_relative = $signed({{2{typical_since_last[19]}}, typical_since_last});
    wire        typical_pending = done_valid[scan] && typical_relative > now_relative;
    wire signed [21:0] start_margin = $signed({2'b00, due_offset(distance)}) - $signed({2'b00, need}) - now_relative;
    // A FLUSH for a read ahead of a due unit must end, and its read start, within the slack after that unit's acceptance
    wire [19:0] idle_since_accept = done_time[scan] + {4'd0, assumed_tprog} - accept_time[scan];
    wire signed [21:0] flush_first_limit = $signed({6'd0, read_slack}) - $signed({2'b00, need})
                                           - (done_pending ? $signed({{2{idle_since_accept[19]}}, idle_since_accept})
                                                           : $signed({{2{since_accept[19]}}, since_accept}));
    wire signed [21:0] read_margin = limit - now_relative;
    /* verilator lint_on UNUSEDSIGNAL */

    // Stage 1: whether each read fits, from margins that are negative when it does not
    reg  [3:0]  check_die;
    reg         check_active;
    reg         flush_fits;
    reg         flush_first_fits;
    reg         read_fits;
    reg         first_fits;
    reg         check_expired;
    reg         check_done_stale;

    always @(posedge clk) begin
        if (reset) begin
            scan             <= 4'd0;
            check_die        <= 4'd0;
            check_active     <= 1'b0;
            flush_fits       <= 1'b0;
            flush_first_fits <= 1'b0;
            read_fits        <= 1'b0;
            first_fits       <= 1'b0;
            check_expired    <= 1'b0;
            check_done_stale <= 1'b0;
        end else begin
            scan             <= scan + 4'd1;
            check_die        <= scan;
            check_active     <= recording_active;
            flush_fits       <= !flush_margin[21] || (!start_margin[21] && !typical_pending);
            flush_first_fits <= !flush_first_limit[21];
            read_fits        <= !read_margin[21];
            first_fits       <= !first_limit[21];
            check_expired    <= late[scan] && !past_deadline[19];
            // Keep a done time for the longest ASSUMED_TPROG that can be set, so a change of it still finds the time
            check_done_stale <= done_valid[scan] && since_done[19:16] != 4'd0;
        end
    end

    // Stage 2: the flags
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
            late_expired <= 16'd0;
        end else begin
            flush_ok[check_die]     <= (!check_active || flush_fits) && !check_stale;
            flush_first_ok[check_die] <= flush_first_fits && !check_stale;
            read_ok[check_die]      <= !check_active || read_fits;
            first_ok[check_die]     <= first_fits && !check_stale;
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
            if (check_done_stale)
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
