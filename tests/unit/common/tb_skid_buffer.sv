// Skid buffer testbench

`timescale 1ns/1ps
`default_nettype none

module tb_skid_buffer;

    logic        clk = 0;
    logic        reset = 1;
    logic        in_valid = 0;
    logic [15:0] in_data = 0;
    logic        out_ready = 0;
    wire         in_ready, out_valid;
    wire  [15:0] out_data;

    skid_buffer #(.WIDTH(16)) dut (
        .clk(clk), .reset(reset),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data)
    );

    // Slice with an ungated ready, held full by a sink that never takes
    logic        ungated_valid = 0;
    logic [15:0] ungated_data = 16'h0000;
    wire         ungated_in_ready, ungated_out_valid;
    wire  [15:0] ungated_out_data;

    skid_buffer #(.WIDTH(16), .GATE_READY(0)) ungated (
        .clk(clk), .reset(reset),
        .in_valid(ungated_valid), .in_ready(ungated_in_ready), .in_data(ungated_data),
        .out_valid(ungated_out_valid), .out_ready(1'b0), .out_data(ungated_out_data)
    );

    always #5 clk = ~clk;

    int checks_failed[string];

    task automatic fail(input string name, input string message);
        if (checks_failed[name] < 5) $display("FAIL %s: %s at %0t", name, message, $time);
        checks_failed[name]++;
    endtask

    // Source and sink with their own stall patterns
    int   source_stall = 0;
    int   sink_stall = 0;
    bit   source_on = 0;
    int   sent = 0;
    int   received = 0;
    int   held_cycles = 0;
    logic [15:0] held_word;
    logic        held = 0;

    always @(posedge clk) begin
        if (in_valid && in_ready) begin
            sent <= sent + 1;
            in_data <= in_data + 16'd1;
        end
        in_valid <= source_on && ($urandom_range(99) >= source_stall);
        if (in_valid && !in_ready)
            in_valid <= 1'b1;
    end

    always @(posedge clk) begin
        out_ready <= $urandom_range(99) >= sink_stall;
        if (out_valid && out_ready) begin
            if (out_data != received[15:0]) fail("order", $sformatf("word %0h, expected %0h", out_data, received[15:0]));
            received <= received + 1;
        end
        if (out_valid && !out_ready) begin
            if (held && out_data != held_word) fail("stable", "output word changed while not taken");
            held <= 1'b1;
            held_word <= out_data;
        end else
            held <= 1'b0;
    end

    // Check that a stall of the source holds its word
    always @(posedge clk)
        if (in_valid && !in_ready)
            held_cycles <= held_cycles + 1;

    initial begin
        string names[$];
        int start_count;

        $display("skid: reset");
        repeat (3) @(posedge clk);
        if (in_ready || out_valid) fail("reset", "handshake high in reset");
        reset = 0;
        @(posedge clk);
        #1;
        if (!in_ready) fail("reset", "not ready in the first cycle after reset");

        $display("skid: one word per cycle with no stall");
        source_stall = 0;
        sink_stall = 0;
        source_on = 1;
        repeat (20) @(posedge clk);
        start_count = received;
        repeat (200) @(posedge clk);
        if (received - start_count != 200) fail("rate", $sformatf("%0d words in 200 cycles", received - start_count));

        $display("skid: random stalls on both sides");
        source_stall = 30;
        sink_stall = 40;
        repeat (5000) @(posedge clk);
        sink_stall = 90;
        repeat (2000) @(posedge clk);
        source_stall = 90;
        sink_stall = 0;
        repeat (2000) @(posedge clk);

        $display("skid: drain");
        source_on = 0;
        sink_stall = 0;
        repeat (10) @(posedge clk);
        if (sent != received) fail("count", $sformatf("%0d sent, %0d received", sent, received));
        if (sent < 2000) fail("count", $sformatf("only %0d words sent", sent));

        $display("skid: reset in mid-traffic");
        source_on = 1;
        sink_stall = 50;
        repeat (50) @(posedge clk);
        reset = 1;
        #1;
        if (in_ready || out_valid) fail("reset", "handshake high in the cycle reset rises");
        @(posedge clk);
        source_on = 0;
        @(posedge clk);
        #1;
        if (in_ready || out_valid) fail("reset", "handshake high during reset");
        @(posedge clk);
        reset = 0;
        @(posedge clk);
        #1;
        if (out_valid) fail("reset", "word kept across reset");

        $display("skid: word taken by the ungated slice in the first reset cycle");
        repeat (3) @(posedge clk);
        @(negedge clk);
        ungated_valid = 1;
        ungated_data = 16'h1111;
        @(negedge clk);
        ungated_data = 16'h2222;
        reset = 1;
        #1;
        if (!ungated_in_ready) fail("first_cycle", "ungated ready low in the first reset cycle");
        @(negedge clk);
        ungated_valid = 0;
        if (!ungated_in_ready) fail("first_cycle", "ungated ready low during reset");
        if (ungated_out_valid) fail("first_cycle", "output valid during reset");
        @(negedge clk);
        reset = 0;
        repeat (4) begin
            @(negedge clk);
            if (ungated_out_valid) fail("first_cycle", $sformatf("word %0h kept across reset", ungated_out_data));
            if (!ungated_in_ready) fail("first_cycle", "ungated ready low after reset");
        end

        names = '{"reset", "rate", "order", "stable", "count", "first_cycle"};
        foreach (names[i])
            if (checks_failed.exists(names[i])) $display("CHECK FAIL %s", names[i]);
            else $display("CHECK PASS %s", names[i]);
        $display("skid: %0d words passed, source held %0d cycles", received, held_cycles);
        $finish;
    end

endmodule

`default_nettype wire
