// Power-fail sequencer testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_power_fail;

    logic clk_core = 0, rst_core = 1, power_fail_core = 0, journal_done = 0, recording = 0;
    always #5.5555 clk_core = ~clk_core;

    wire pf_stop, pf_quiesce, journal_request, write_protect, pf_done;
    wire [7:0] pf_state;

    power_fail sequencer (
        .clk_core(clk_core), .rst_core(rst_core), .power_fail_core(power_fail_core),
        .journal_done(journal_done), .recording(recording), .pf_stop(pf_stop), .pf_quiesce(pf_quiesce),
        .journal_request(journal_request), .write_protect(write_protect), .pf_done(pf_done),
        .pf_state(pf_state));

    integer passed = 0, failed = 0;

    task automatic check(input string name, input bit ok);
        if (ok) begin
            passed++;
            $display("  pass  %s", name);
        end else begin
            failed++;
            $display("  FAIL  %s", name);
        end
    endtask

    // Journal answer time and the framer's close in microseconds, negative for never
    task automatic run_case(input real journal_us, input real close_us = 0.0);
        real request_low, request_high;
        realtime start, stop_time, request_time, protect_time, done_time;
        rst_core = 1;
        repeat (4) @(posedge clk_core);
        rst_core = 0;
        repeat (10) @(posedge clk_core);
        check("idle before power fail", !pf_stop && !write_protect && !pf_done && pf_state == 8'd0);

        // Drop the supply with a recording open
        recording = 1;
        @(negedge clk_core);
        start = $realtime;
        power_fail_core = 1;
        fork
            begin
                if (close_us >= 0) begin
                    #(close_us * 1000.0);
                    recording = 0;
                end
            end
            begin
                wait (pf_stop && pf_quiesce);
                stop_time = $realtime - start;
            end
            begin
                wait (journal_request);
                request_time = $realtime - start;
                if (journal_us >= 0) begin
                    #(journal_us * 1000.0 - request_time);
                    @(posedge clk_core) journal_done = 1;
                    @(posedge clk_core) journal_done = 0;
                end
            end
            begin
                wait (write_protect);
                protect_time = $realtime - start;
            end
            begin
                wait (pf_done);
                done_time = $realtime - start;
            end
        join
        power_fail_core = 0;

        $display("  journal at %0.0f us: stop %0.3f us, request %0.1f us, protect %0.1f us, done %0.1f us",
                 journal_us, stop_time / 1000.0, request_time / 1000.0, protect_time / 1000.0,
                 done_time / 1000.0);
        check("stop and quiesce within 3 core cycles", stop_time < 34.0);
        // Expect the request at 20 us, 32 cycles after the close, or at the 500 us close limit
        request_low = close_us < 0 ? 500000.0 : (close_us * 1000.0 + 32 * 11.111 > 20000.0 ? close_us * 1000.0 + 32 * 11.111 : 20000.0);
        request_high = request_low + 100.0;
        check($sformatf("journal requested at %0.1f us", request_low / 1000.0),
              request_time > request_low - 100.0 && request_time < request_high);
        check("write protect not before programs in flight end", protect_time >= 5400000.0);
        check("write protect not before the journal is written",
              journal_us < 0 || protect_time >= journal_us * 1000.0);
        check("done within 10 ms", done_time < 10000000.0 && done_time > protect_time);
        check("journal state reported", pf_state[6] == (journal_us >= 0) && pf_state[7] == (journal_us < 0));
    endtask

    initial begin
        $display("power-fail testbench");
        $display("journal written early");
        run_case(3000.0);
        $display("journal written at the worst case");
        run_case(8700.0);
        $display("journal never written");
        run_case(-1.0);
        $display("recording closed after the striper's padding, 150 us");
        run_case(3000.0, 150.0);
        $display("recording never closed");
        run_case(3000.0, -1.0);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
