// Dual-clock RAM testbench

`timescale 1ns/1ps
`default_nettype none

module tb_dual_clock_ram;

    localparam WIDTH = 34;
    localparam DEPTH_LOG2 = 11;
    localparam DEPTH = 1 << DEPTH_LOG2;

    logic                  write_clk = 0;
    logic                  read_clk = 0;
    logic                  write = 0;
    logic [DEPTH_LOG2-1:0] write_address = '0;
    logic [WIDTH-1:0]      write_data = '0;
    logic [DEPTH_LOG2-1:0] read_address = '0;
    wire  [WIDTH-1:0]      read_data;

    dual_clock_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) ram (
        .write_clk(write_clk), .write(write), .write_address(write_address), .write_data(write_data),
        .read_clk(read_clk), .read_address(read_address), .read_data(read_data)
    );

    // Run the two sides on unrelated clocks, as the word and core clocks
    always #6.667 write_clk = ~write_clk;
    always #5.556 read_clk = ~read_clk;

    logic [WIDTH-1:0] expected [0:DEPTH-1];
    int checks_failed[string];

    task automatic fail(input string name, input string message);
        if (checks_failed[name] < 5) $display("FAIL %s: %s at %0t", name, message, $time);
        checks_failed[name]++;
    endtask

    function automatic logic [WIDTH-1:0] pattern(input int address, input int pass);
        return {address[1:0], 32'(address * 32'h9E3779B1 + pass * 32'h7F4A7C15)};
    endfunction

    // Write every address once, then again with the strobe low every third cycle
    task automatic write_pass(input int pass, input bit gaps);
        for (int address = 0; address < DEPTH; address++) begin
            @(posedge write_clk);
            #0.5;
            write_address = address[DEPTH_LOG2-1:0];
            write_data    = pattern(address, pass);
            write         = !(gaps && address % 3 == 0);
            if (write)
                expected[address] = write_data;
        end
        @(posedge write_clk);
        #0.5 write = 0;
    endtask

    // Read every address and check the word one read edge later
    task automatic read_pass(input string name);
        for (int address = 0; address < DEPTH; address++) begin
            @(posedge read_clk);
            #0.5 read_address = address[DEPTH_LOG2-1:0];
            @(posedge read_clk);
            #0.1;
            if (read_data !== expected[address])
                fail(name, $sformatf("address %0d reads %h, %h written", address, read_data, expected[address]));
        end
    endtask

    initial begin
        string names[$];

        $display("dual_clock_ram: write on one clock, read on the other");
        write_pass(0, 0);
        repeat (4) @(posedge read_clk);
        read_pass("every_address");

        $display("dual_clock_ram: a low write strobe keeps the word");
        write_pass(1, 1);
        repeat (4) @(posedge read_clk);
        read_pass("write_strobe");

        $display("dual_clock_ram: read data registered on the read clock");
        @(posedge read_clk);
        #0.5 read_address = 11'd5;
        @(posedge read_clk);
        #0.5 read_address = 11'd6;
        #1;
        if (read_data !== expected[5])
            fail("registered_read", $sformatf("read data %h follows the new address before the read edge", read_data));
        @(posedge read_clk);
        #0.1;
        if (read_data !== expected[6])
            fail("registered_read", $sformatf("read data %h after the read edge, %h expected", read_data, expected[6]));

        names = '{"every_address", "write_strobe", "registered_read"};
        foreach (names[i]) begin
            if (checks_failed.exists(names[i]))
                $display("CHECK FAIL dual_clock_ram.%s (%0d errors)", names[i], checks_failed[names[i]]);
            else
                $display("CHECK PASS dual_clock_ram.%s", names[i]);
        end
        $finish;
    end

endmodule

`default_nettype wire
