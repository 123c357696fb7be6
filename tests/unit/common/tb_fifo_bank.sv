// FIFO bank testbench

`timescale 1ns/1ps
`default_nettype none

module tb_fifo_bank;

    localparam WIDTH = 20;

    logic wr_clk = 0, rd_clk = 0;
    logic wr_reset = 1, rd_reset = 1;
    logic wr_valid = 0;
    logic [2:0] wr_channel = 0;
    logic [WIDTH-1:0] wr_data = 0;
    logic [7:0] rd_ready = 0;
    wire  [7:0] wr_ready, rd_valid;
    wire  [8*WIDTH-1:0] rd_data;

    fifo_bank #(.WIDTH(WIDTH)) dut (.*);

    // Clocks that wander within 1 % of their base
    real wr_half = 5.6, rd_half = 6.3;
    real wr_base = 5.6, rd_base = 6.3;

    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    always begin
        int wr_ppm, rd_ppm;
        #991;
        wr_ppm = $urandom_range(0, 20000);
        rd_ppm = $urandom_range(0, 20000);
        wr_half = wr_base * (1.0 + (wr_ppm - 10000) * 1.0e-6);
        rd_half = rd_base * (1.0 + (rd_ppm - 10000) * 1.0e-6);
    end

    // Scoreboard of each channel
    logic [WIDTH-1:0] expected[8][$];
    int  checks_failed[string];
    int  writes = 0, reads = 0, resets = 0, full_seen = 0, first_reads = 0;
    int  wr_rate = 60, rd_rate = 60;
    bit  first_after_reset = 0;

    task automatic fail(input string name, input string message);
        if (checks_failed[name] < 5) $display("FAIL %s: %s at %0t", name, message, $time);
        checks_failed[name]++;
    endtask

    // Write one channel at a time, with a value that names its channel
    always @(posedge wr_clk) begin
        if ((wr_reset || rd_reset) && wr_ready != 8'd0)
            fail("reset_holds_ports", "wr_ready high during a reset");
        if (wr_valid && wr_ready[wr_channel]) begin
            expected[wr_channel].push_back(wr_data);
            writes++;
            if (expected[wr_channel].size() > 2)
                fail("depth", $sformatf("channel %0d took a third entry", wr_channel));
        end
        if (wr_valid && !wr_ready[wr_channel] && !wr_reset && !rd_reset)
            full_seen++;
        wr_valid   <= $urandom_range(0, 99) < wr_rate;
        wr_channel <= $urandom_range(0, 7);
        wr_data    <= {$urandom_range(0, 7), 17'($urandom)};
    end

    // Read every channel on its own, checking order within the channel
    always @(posedge rd_clk) begin
        if ((wr_reset || rd_reset) && rd_valid != 8'd0)
            fail("reset_holds_ports", "rd_valid high during a reset");
        for (int c = 0; c < 8; c++)
            if (rd_valid[c] && rd_ready[c]) begin
                automatic logic [WIDTH-1:0] word = rd_data[WIDTH * c +: WIDTH];
                if (expected[c].size() == 0)
                    fail("no_stale_entries", $sformatf("channel %0d read %05h with nothing written", c, word));
                else if (expected[c][0] != word)
                    fail("data_integrity", $sformatf("channel %0d read %05h, expected %05h", c, word, expected[c][0]));
                if (expected[c].size() != 0)
                    void'(expected[c].pop_front());
                if (first_after_reset) begin
                    first_reads++;
                    first_after_reset = 0;
                end
                reads++;
            end
        for (int c = 0; c < 8; c++)
            rd_ready[c] <= $urandom_range(0, 99) < rd_rate;
    end

    task automatic drain;
        wr_rate = 0;
        rd_rate = 100;
        repeat (60) @(posedge rd_clk);
        for (int c = 0; c < 8; c++)
            if (expected[c].size() != 0)
                fail("no_lost_entries", $sformatf("channel %0d kept %0d entries", c, expected[c].size()));
    endtask

    // Reset one side alone in mid traffic and release it on its own clock
    // Queued entries are lost by design, so the scoreboard forgets them at the assertion.
    task automatic reset_side(input bit write_side, input int cycles);
        wr_rate = 90;
        rd_rate = 20;
        repeat (30) @(posedge wr_clk);
        #($urandom_range(1, 9000) * 0.001);
        for (int c = 0; c < 8; c++) expected[c].delete();
        if (write_side) wr_reset = 1; else rd_reset = 1;
        repeat (cycles) if (write_side) @(posedge wr_clk); else @(posedge rd_clk);
        wr_rate = 100;
        rd_rate = 100;
        first_after_reset = 1;
        if (write_side) begin
            @(posedge wr_clk);
            wr_reset <= 0;
        end else begin
            @(posedge rd_clk);
            rd_reset <= 0;
        end
        resets++;
        repeat (100) @(posedge rd_clk);
        drain();
    endtask

    initial begin
        string names[$];

        $display("fifo_bank: reset both sides");
        repeat (5) @(posedge wr_clk);
        wr_reset <= 0;
        @(posedge rd_clk);
        rd_reset <= 0;

        $display("fifo_bank: random traffic on eight channels, write clock faster");
        repeat (20000) @(posedge rd_clk);
        drain();

        $display("fifo_bank: random traffic, read clock faster");
        wr_base = 7.7;
        rd_base = 4.1;
        wr_rate = 90;
        rd_rate = 40;
        repeat (20000) @(posedge rd_clk);
        drain();

        $display("fifo_bank: each side reset alone in mid traffic");
        for (int i = 0; i < 12; i++) begin
            wr_base = (i % 3 == 0) ? 3.1 : 5.3;
            rd_base = (i % 3 == 1) ? 3.4 : 6.7;
            reset_side(i % 2 == 0, 1 + i % 4);
        end

        $display("fifo_bank: %0d writes, %0d reads, %0d refusals when full, %0d resets, %0d first reads after a reset",
                 writes, reads, full_seen, resets, first_reads);
        if (first_reads < resets)
            fail("first_access_after_reset", $sformatf("only %0d first reads after %0d resets", first_reads, resets));
        if (full_seen == 0)
            fail("depth", "no channel was ever full");

        names = '{"reset_holds_ports", "data_integrity", "no_stale_entries", "no_lost_entries", "depth",
                  "first_access_after_reset"};
        foreach (names[i])
            if (checks_failed.exists(names[i]))
                $display("CHECK FAIL fifo_bank.%s (%0d errors)", names[i], checks_failed[names[i]]);
            else
                $display("CHECK PASS fifo_bank.%s", names[i]);
        $finish;
    end

    initial begin
        #50ms;
        $display("CHECK FAIL fifo_bank.timeout");
        $finish;
    end

endmodule

`default_nettype wire
