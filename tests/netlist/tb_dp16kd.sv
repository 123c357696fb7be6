// Block RAM model check

`timescale 1ns / 1ps

module tb_dp16kd;

    localparam int CYCLES = 4000;

    bit clock = 0;
    always #5 clock = ~clock;

    int failures = 0;

    // One RAM per width, written on port A and read on port B, checked against an array
    for (genvar index = 0; index < 6; index++) begin : ram
        localparam int WIDTH = index == 0 ? 1 : index == 1 ? 2 : index == 2 ? 4 :
                               index == 3 ? 9 : index == 4 ? 18 : 36;
        localparam int DEPTH = WIDTH >= 9 ? 18432 / WIDTH : 16384 / WIDTH;
        localparam int SHIFT = $clog2(16384 / DEPTH);
        localparam int BYTES = WIDTH >= 18 ? WIDTH / 9 : 1;

        logic [35:0] write_data = 0;
        logic [13:0] write_address = 0;
        logic [13:0] read_address = 0;
        logic [3:0]  enables = 0;
        logic        write = 0;
        logic        read = 0;
        logic [17:0] out_a;
        logic [17:0] out_b;
        logic [35:0] words [DEPTH];
        logic [35:0] expected;
        logic        pending = 0;

        // Put the byte enables in the low address bits at widths 18 and 36
        wire [13:0] port_a = WIDTH >= 18 ? {write_address[13:4], enables} : write_address;
        wire [35:0] read_value = WIDTH == 36 ? {out_b, out_a} : {18'd0, WIDTH == 18 ? out_b : out_b & ((18'd1 << WIDTH) - 1)};

        DP16KD #(
            .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH),
            .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC")
        ) dut (
            .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
            .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
            .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
            .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
            .DIA1(write_data[1]), .DIA0(write_data[0]),
            .ADA13(port_a[13]), .ADA12(port_a[12]), .ADA11(port_a[11]), .ADA10(port_a[10]), .ADA9(port_a[9]),
            .ADA8(port_a[8]), .ADA7(port_a[7]), .ADA6(port_a[6]), .ADA5(port_a[5]), .ADA4(port_a[4]),
            .ADA3(port_a[3]), .ADA2(port_a[2]), .ADA1(port_a[1]), .ADA0(port_a[0]),
            .CEA(write), .OCEA(1'b1), .CLKA(clock), .WEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
            .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
            .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]),
            .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]),
            .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
            .DIB17(write_data[35]), .DIB16(write_data[34]), .DIB15(write_data[33]), .DIB14(write_data[32]),
            .DIB13(write_data[31]), .DIB12(write_data[30]), .DIB11(write_data[29]), .DIB10(write_data[28]),
            .DIB9(write_data[27]), .DIB8(write_data[26]), .DIB7(write_data[25]), .DIB6(write_data[24]),
            .DIB5(write_data[23]), .DIB4(write_data[22]), .DIB3(write_data[21]), .DIB2(write_data[20]),
            .DIB1(write_data[19]), .DIB0(write_data[18]),
            .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
            .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
            .ADB5(read_address[5]), .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
            .ADB1(read_address[1]), .ADB0(read_address[0]),
            .CEB(read), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
            .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
            .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]),
            .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]),
            .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
        );

        // Merge one write into the reference, byte by byte at widths 18 and 36
        function automatic logic [35:0] merged(logic [35:0] old, logic [35:0] value, logic [3:0] mask);
            merged = old;
            for (int b = 0; b < BYTES; b++)
                if (BYTES == 1 || mask[b]) merged[9*b +: (BYTES == 1 ? WIDTH : 9)] = value[9*b +: (BYTES == 1 ? WIDTH : 9)];
            return merged;
        endfunction

        initial begin
            for (int i = 0; i < DEPTH; i++) words[i] = 0;
            repeat (2) @(negedge clock);
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                // Check the read of the last edge, which returns the word as it was before that edge's write
                if (pending && read_value !== expected) begin
                    $display("tb_dp16kd: FAIL width %0d read %h, expected %h at cycle %0d", WIDTH, read_value, expected, cycle);
                    failures++;
                end

                // Drive the next edge, with some reads of the address being written
                write = $urandom_range(0, 3) != 0;
                read = $urandom_range(0, 3) != 0;
                write_address = 14'($urandom_range(0, DEPTH - 1) << SHIFT);
                read_address = $urandom_range(0, 7) == 0 ? write_address : 14'($urandom_range(0, DEPTH - 1) << SHIFT);
                write_data = {$urandom, $urandom};
                enables = 4'($urandom);
                pending = read;
                if (read) expected = words[read_address >> SHIFT];
                @(posedge clock);
                if (write) words[write_address >> SHIFT] = merged(words[write_address >> SHIFT], write_data, enables) &
                                                            ((36'd1 << WIDTH) - 1);
                @(negedge clock);
            end
        end
    end

    initial begin
        #(10.0 * (CYCLES + 4));
        $display("tb_dp16kd: %0d failures in %0d cycles at each of widths 1, 2, 4, 9, 18 and 36", failures, CYCLES);
        if (failures == 0) $display("tb_dp16kd: PASS");
        $finish;
    end

endmodule
