// Read window testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_read_window;

    logic clk = 0, reset = 1;
    always #5 clk = ~clk;

    logic [15:0] tprog = 16'd100, typical = 16'd1000, tr = 16'd10, slack = 16'd50;
    logic        striper_program = 0, program_done = 0, late_set = 0, late_from_accept = 0, late_clear = 0;
    logic [3:0]  striper_die = 0, program_done_die = 0, late_set_die = 0, late_clear_die = 0;
    wire  [15:0] flush_ok, flush_first_ok, read_ok, first_ok, hold_ok, late, late_expired;
    wire  [2:0]  late_count;
    wire         recording_active;

    read_window #(.CYCLES_PER_US(4)) dut (
        .clk(clk), .reset(reset),
        .assumed_tprog(tprog), .assumed_tprog_typical(typical), .assumed_tr(tr), .read_slack(slack),
        .striper_program(striper_program), .striper_die(striper_die),
        .program_done(program_done), .program_done_die(program_done_die),
        .late_set(late_set), .late_from_accept(late_from_accept), .late_set_die(late_set_die),
        .late_clear(late_clear), .late_clear_die(late_clear_die),
        .flush_ok(flush_ok), .flush_first_ok(flush_first_ok), .read_ok(read_ok), .first_ok(first_ok),
        .hold_ok(hold_ok), .late(late),
        .late_expired(late_expired), .late_count(late_count), .recording_active(recording_active)
    );

    int passed = 0, failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) passed++;
        else begin
            failed++;
            $display("read_window: FAIL %s at %0t", what, $time);
        end
    endtask

    // Wait for whole microseconds of the design's time base, then for a full scan
    task automatic wait_us(input int us);
        repeat (us * 4) @(posedge clk);
    endtask

    task automatic settle;
        repeat (40) @(posedge clk);
    endtask

    task automatic pulse_striper(input [3:0] die);
        @(negedge clk) begin striper_program = 1; striper_die = die; end
        @(negedge clk) striper_program = 0;
    endtask

    task automatic pulse_done(input [3:0] die);
        @(negedge clk) begin program_done = 1; program_done_die = die; end
        @(negedge clk) program_done = 0;
    endtask

    initial begin
        repeat (4) @(posedge clk);
        reset = 0;
        settle();

        // No recording: every window is open
        $display("read_window: no recording");
        check(!recording_active && flush_ok == 16'hffff && read_ok == 16'hffff, "open without a recording");

        // Die 3's program makes die 4 due one unit later, 215 us
        $display("read_window: read window of the next die");
        pulse_striper(4'd3);
        wait_us(180);
        settle();
        check(recording_active && read_ok[4], "read fits 190 us after the program (limit 195)");
        wait_us(15);
        settle();
        check(!read_ok[4], "read does not fit past 195 us");
        check(read_ok[5], "die 5 is due a unit later and still fits");
        check(read_ok[3], "die 3 is due a whole round later");

        // Flush window from the predicted end of the array program
        $display("read_window: flush window");
        pulse_striper(4'd3);
        settle();
        pulse_done(4'd4);
        check(!flush_ok[4] && !flush_first_ok[4], "flush flags dropped in the cycle after a program done");
        repeat (12) @(posedge clk);
        check(!flush_ok[4], "flush flags held low until a scan after the program done");
        settle();
        check(flush_ok[4], "flush fits with the array idle 100 us after the program done");
        wait_us(90);
        pulse_done(4'd4);
        settle();
        check(!flush_ok[4], "flush does not fit with the array idle 190 us after the program");
        wait_us(110);
        settle();
        check(!read_ok[4], "read window of die 4 has closed by now");

        // Early flush at the typical end while the read can still start before the unit is due (145 us)
        $display("read_window: flush at the typical program time");
        tprog = 16'd300;
        typical = 16'd60;
        pulse_striper(4'd3);
        settle();
        pulse_done(4'd4);
        wait_us(40);
        settle();
        check(!flush_ok[4], "flush waits for the typical end 60 us after the program done");
        wait_us(25);
        settle();
        check(flush_ok[4], "flush goes once the typical end has passed");
        wait_us(60);
        settle();
        check(!flush_ok[4], "flush does not go once the read cannot start before the unit is due");

        // A due unit may wait for the FLUSH once the array's end and the read's start are within the slack (320 us)
        check(!hold_ok[4], "no hold while the array's end is more than the slack away");
        wait_us(205);
        settle();
        check(hold_ok[4], "hold once the array's end and the read's start are within the slack");
        tprog = 16'd100;
        typical = 16'd1000;

        // A read ahead of a queued program, and the late deadline
        $display("read_window: read first and late deadline");
        slack = 16'd200;
        pulse_striper(4'd6);
        settle();
        check(first_ok[6], "read may go ahead of a fresh program");
        wait_us(130);
        settle();
        check(!first_ok[6], "read may not go ahead 135 us after the program (limit 130)");
        @(negedge clk) begin late_set = 1; late_from_accept = 1; late_set_die = 4'd6; end
        @(negedge clk) late_set = 0;
        settle();
        check(late[6] && late_count == 3'd1 && !late_expired[6], "die 6 late, deadline not reached");
        wait_us(70);
        settle();
        check(late_expired[6], "deadline 200 us after the program has passed");
        @(negedge clk) begin late_set = 1; late_from_accept = 0; late_set_die = 4'd9; end
        @(negedge clk) late_set = 0;
        settle();
        check(late_count == 3'd2 && !late_expired[9], "die 9 late from now");
        @(negedge clk) begin late_clear = 1; late_clear_die = 4'd6; end
        @(negedge clk) late_clear = 0;
        settle();
        check(!late[6] && late_count == 3'd1 && !late_expired[6], "die 6 no longer late");

        // The recording ends 17 units after the last program
        $display("read_window: recording ends");
        wait_us(17 * 215);
        settle();
        check(!recording_active && read_ok == 16'hffff, "windows open again after the recording");

        if (failed == 0) $display("read_window: %0d passed, 0 failed", passed);
        else $display("read_window: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
