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

    // Initial contents at width 9, laid out as the S-box tables are, read back on both ports
    function automatic logic [8:0] pattern(int address);
        return 9'((address * 167 + 89) % 512);
    endfunction

    // Put 16 words of 18 bits in every INITVAL, one in every 20 bits, each two 9-bit words with the even one low
    function automatic logic [319:0] initial_value(int row);
        logic [319:0] value = '0;
        for (int i = 0; i < 16; i++)
            value[20 * i +: 18] = {pattern(2 * (16 * row + i) + 1), pattern(2 * (16 * row + i))};
        return value;
    endfunction

    logic [10:0] table_address = 0;
    logic [17:0] table_a, table_b;
    int          table_wrong = 0;
    wire  [13:0] table_port = {table_address, 3'b000};
    wire  [13:0] table_port_b = {~table_address, 3'b000};

    DP16KD #(
        .DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"),
        .RESETMODE("ASYNC"),
        .INITVAL_00(initial_value(0)), .INITVAL_01(initial_value(1)), .INITVAL_02(initial_value(2)), .INITVAL_03(initial_value(3)),
        .INITVAL_04(initial_value(4)), .INITVAL_05(initial_value(5)), .INITVAL_06(initial_value(6)), .INITVAL_07(initial_value(7)),
        .INITVAL_08(initial_value(8)), .INITVAL_09(initial_value(9)), .INITVAL_0A(initial_value(10)), .INITVAL_0B(initial_value(11)),
        .INITVAL_0C(initial_value(12)), .INITVAL_0D(initial_value(13)), .INITVAL_0E(initial_value(14)), .INITVAL_0F(initial_value(15)),
        .INITVAL_10(initial_value(16)), .INITVAL_11(initial_value(17)), .INITVAL_12(initial_value(18)), .INITVAL_13(initial_value(19)),
        .INITVAL_14(initial_value(20)), .INITVAL_15(initial_value(21)), .INITVAL_16(initial_value(22)), .INITVAL_17(initial_value(23)),
        .INITVAL_18(initial_value(24)), .INITVAL_19(initial_value(25)), .INITVAL_1A(initial_value(26)), .INITVAL_1B(initial_value(27)),
        .INITVAL_1C(initial_value(28)), .INITVAL_1D(initial_value(29)), .INITVAL_1E(initial_value(30)), .INITVAL_1F(initial_value(31)),
        .INITVAL_20(initial_value(32)), .INITVAL_21(initial_value(33)), .INITVAL_22(initial_value(34)), .INITVAL_23(initial_value(35)),
        .INITVAL_24(initial_value(36)), .INITVAL_25(initial_value(37)), .INITVAL_26(initial_value(38)), .INITVAL_27(initial_value(39)),
        .INITVAL_28(initial_value(40)), .INITVAL_29(initial_value(41)), .INITVAL_2A(initial_value(42)), .INITVAL_2B(initial_value(43)),
        .INITVAL_2C(initial_value(44)), .INITVAL_2D(initial_value(45)), .INITVAL_2E(initial_value(46)), .INITVAL_2F(initial_value(47)),
        .INITVAL_30(initial_value(48)), .INITVAL_31(initial_value(49)), .INITVAL_32(initial_value(50)), .INITVAL_33(initial_value(51)),
        .INITVAL_34(initial_value(52)), .INITVAL_35(initial_value(53)), .INITVAL_36(initial_value(54)), .INITVAL_37(initial_value(55)),
        .INITVAL_38(initial_value(56)), .INITVAL_39(initial_value(57)), .INITVAL_3A(initial_value(58)), .INITVAL_3B(initial_value(59)),
        .INITVAL_3C(initial_value(60)), .INITVAL_3D(initial_value(61)), .INITVAL_3E(initial_value(62)), .INITVAL_3F(initial_value(63))
    ) table_ram (
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
        .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0),
        .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
        .ADA13(table_port[13]), .ADA12(table_port[12]), .ADA11(table_port[11]), .ADA10(table_port[10]),
        .ADA9(table_port[9]), .ADA8(table_port[8]), .ADA7(table_port[7]), .ADA6(table_port[6]),
        .ADA5(table_port[5]), .ADA4(table_port[4]), .ADA3(table_port[3]), .ADA2(table_port[2]),
        .ADA1(table_port[1]), .ADA0(table_port[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(1'b0), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(table_a[17]), .DOA16(table_a[16]), .DOA15(table_a[15]), .DOA14(table_a[14]), .DOA13(table_a[13]),
        .DOA12(table_a[12]), .DOA11(table_a[11]), .DOA10(table_a[10]), .DOA9(table_a[9]), .DOA8(table_a[8]),
        .DOA7(table_a[7]), .DOA6(table_a[6]), .DOA5(table_a[5]), .DOA4(table_a[4]), .DOA3(table_a[3]),
        .DOA2(table_a[2]), .DOA1(table_a[1]), .DOA0(table_a[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
        .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
        .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(table_port_b[13]), .ADB12(table_port_b[12]), .ADB11(table_port_b[11]), .ADB10(table_port_b[10]),
        .ADB9(table_port_b[9]), .ADB8(table_port_b[8]), .ADB7(table_port_b[7]), .ADB6(table_port_b[6]),
        .ADB5(table_port_b[5]), .ADB4(table_port_b[4]), .ADB3(table_port_b[3]), .ADB2(table_port_b[2]),
        .ADB1(table_port_b[1]), .ADB0(table_port_b[0]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(table_b[17]), .DOB16(table_b[16]), .DOB15(table_b[15]), .DOB14(table_b[14]), .DOB13(table_b[13]),
        .DOB12(table_b[12]), .DOB11(table_b[11]), .DOB10(table_b[10]), .DOB9(table_b[9]), .DOB8(table_b[8]),
        .DOB7(table_b[7]), .DOB6(table_b[6]), .DOB5(table_b[5]), .DOB4(table_b[4]), .DOB3(table_b[3]),
        .DOB2(table_b[2]), .DOB1(table_b[1]), .DOB0(table_b[0])
    );

    // Step through every address, port B from the top down, and check each read after its edge
    initial begin
        @(negedge clock);
        for (int address = 0; address < 2048; address++) begin
            table_address = 11'(address);
            @(posedge clock);
            @(negedge clock);
            if (table_a !== {9'd0, pattern(address)} || table_b !== {9'd0, pattern(2047 - address)}) begin
                table_wrong++;
                if (table_wrong <= 5)
                    $display("tb_dp16kd: FAIL initial word %0d reads %h and word %0d reads %h, expected %h and %h",
                             address, table_a, 2047 - address, table_b, pattern(address), pattern(2047 - address));
            end
        end
        $display("tb_dp16kd: %0d of 2048 initial words wrong at width 9", table_wrong);
        failures += table_wrong;
    end

    initial begin
        #(10.0 * (CYCLES + 4));
        $display("tb_dp16kd: %0d failures in %0d cycles at each of widths 1, 2, 4, 9, 18 and 36 and in the initial words", failures, CYCLES);
        if (failures == 0) $display("tb_dp16kd: PASS");
        $finish;
    end

endmodule
