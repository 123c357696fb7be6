// DP16KD behavioural model

`default_nettype none

module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'd0,
    parameter [319:0] INITVAL_01 = 320'd0,
    parameter [319:0] INITVAL_02 = 320'd0,
    parameter [319:0] INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0,
    parameter [319:0] INITVAL_05 = 320'd0,
    parameter [319:0] INITVAL_06 = 320'd0,
    parameter [319:0] INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0,
    parameter [319:0] INITVAL_09 = 320'd0,
    parameter [319:0] INITVAL_0A = 320'd0,
    parameter [319:0] INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0,
    parameter [319:0] INITVAL_0D = 320'd0,
    parameter [319:0] INITVAL_0E = 320'd0,
    parameter [319:0] INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0,
    parameter [319:0] INITVAL_11 = 320'd0,
    parameter [319:0] INITVAL_12 = 320'd0,
    parameter [319:0] INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0,
    parameter [319:0] INITVAL_15 = 320'd0,
    parameter [319:0] INITVAL_16 = 320'd0,
    parameter [319:0] INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0,
    parameter [319:0] INITVAL_19 = 320'd0,
    parameter [319:0] INITVAL_1A = 320'd0,
    parameter [319:0] INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0,
    parameter [319:0] INITVAL_1D = 320'd0,
    parameter [319:0] INITVAL_1E = 320'd0,
    parameter [319:0] INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0,
    parameter [319:0] INITVAL_21 = 320'd0,
    parameter [319:0] INITVAL_22 = 320'd0,
    parameter [319:0] INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0,
    parameter [319:0] INITVAL_25 = 320'd0,
    parameter [319:0] INITVAL_26 = 320'd0,
    parameter [319:0] INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0,
    parameter [319:0] INITVAL_29 = 320'd0,
    parameter [319:0] INITVAL_2A = 320'd0,
    parameter [319:0] INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0,
    parameter [319:0] INITVAL_2D = 320'd0,
    parameter [319:0] INITVAL_2E = 320'd0,
    parameter [319:0] INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0,
    parameter [319:0] INITVAL_31 = 320'd0,
    parameter [319:0] INITVAL_32 = 320'd0,
    parameter [319:0] INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0,
    parameter [319:0] INITVAL_35 = 320'd0,
    parameter [319:0] INITVAL_36 = 320'd0,
    parameter [319:0] INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0,
    parameter [319:0] INITVAL_39 = 320'd0,
    parameter [319:0] INITVAL_3A = 320'd0,
    parameter [319:0] INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0,
    parameter [319:0] INITVAL_3D = 320'd0,
    parameter [319:0] INITVAL_3E = 320'd0,
    parameter [319:0] INITVAL_3F = 320'd0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // Storage as 1,024 words of 18 bits, with the ninth bits at 8 and 17
    reg [17:0] memory [0:1023];

    // Load the initial contents, 16 words of 18 bits in every 20 bits of an INITVAL
    localparam [20479:0] INIT_ALL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    integer word;
    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INIT_ALL[20*word +: 18];

    // Take the low bit of each digit of a "0bXYZ" chip-select code
    function [2:0] chip_select;
        input [39:0] code;
        chip_select = {code[16], code[8], code[0]};
    endfunction

    // Pick one access out of its word
    // Widths 1, 2 and 4 see only the 16 data bits of a word, widths 9 and 18 see all 18.
    function [17:0] read_word;
        input integer    width;
        input     [17:0] stored;
        input     [13:0] address;
        reg       [15:0] data;
        begin
            data = {stored[16:9], stored[7:0]};
            case (width)
                18:      read_word = stored;
                9:       read_word = address[3] ? {9'd0, stored[17:9]} : {9'd0, stored[8:0]};
                4:       read_word = {14'd0, data[4*address[3:2] +: 4]};
                2:       read_word = {16'd0, data[2*address[3:1] +: 2]};
                default: read_word = {17'd0, data[address[3:0]]};
            endcase
        end
    endfunction

    // Merge one write into its word, with address bits 1 and 0 as byte enables at width 18
    function [17:0] write_word;
        input integer    width;
        input     [17:0] stored;
        input     [13:0] address;
        input     [17:0] value;
        reg       [15:0] data;
        begin
            data = {stored[16:9], stored[7:0]};
            write_word = stored;
            case (width)
                18: begin
                    if (address[0]) write_word[8:0]  = value[8:0];
                    if (address[1]) write_word[17:9] = value[17:9];
                end
                9: begin
                    if (address[3]) write_word[17:9] = value[8:0];
                    else            write_word[8:0]  = value[8:0];
                end
                default: begin
                    case (width)
                        4:       data[4*address[3:2] +: 4] = value[3:0];
                        2:       data[2*address[3:1] +: 2] = value[1:0];
                        default: data[address[3:0]]        = value[0];
                    endcase
                    write_word = {stored[17], data[15:8], stored[8], data[7:0]};
                end
            endcase
        end
    endfunction

    // Port A
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire        clock_a   = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire        enable_a  = CEA && {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
    wire        clear_a   = RESETMODE == "ASYNC" && RSTA;
    wire [17:0] stored_a  = memory[address_a[13:4]];
    reg  [17:0] out_a     = 18'd0;

    // Port B
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        clock_b   = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire        enable_b  = CEB && {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);
    wire        clear_b   = RESETMODE == "ASYNC" && RSTB;
    wire [17:0] stored_b  = memory[address_b[13:4]];
    reg  [17:0] out_b     = 18'd0;

    // Read word pair of the 36-bit mode, whose low word leaves on DOA
    wire [8:0]  pair_b    = address_b[13:5];
    reg  [17:0] out_low   = 18'd0;

    // Write or read on port A
    // The memory is written with nonblocking assignments, so a read on the other port at the
    // same edge returns the old word, as the RTL does. The device leaves that collision undefined.
    always @(posedge clock_a or posedge clear_a)
        if (clear_a || (RESETMODE == "SYNC" && RSTA))
            out_a <= 18'd0;
        else if (enable_a && DATA_WIDTH_A == 36) begin
            if (WEA) begin
                memory[{address_a[13:5], 1'b0}] <= write_word(18, memory[{address_a[13:5], 1'b0}],
                                                               {12'd0, address_a[1:0]}, data_a);
                memory[{address_a[13:5], 1'b1}] <= write_word(18, memory[{address_a[13:5], 1'b1}],
                                                               {12'd0, address_a[3:2]}, data_b);
            end
        end else if (enable_a) begin
            if (WEA) begin
                memory[address_a[13:4]] <= write_word(DATA_WIDTH_A, stored_a, address_a, data_a);
                if (WRITEMODE_A == "WRITETHROUGH")
                    out_a <= read_word(DATA_WIDTH_A, write_word(DATA_WIDTH_A, stored_a, address_a, data_a), address_a);
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    out_a <= read_word(DATA_WIDTH_A, stored_a, address_a);
            end else
                out_a <= read_word(DATA_WIDTH_A, stored_a, address_a);
        end

    // Write or read on port B, which only reads in the 36-bit mode
    always @(posedge clock_b or posedge clear_b)
        if (clear_b || (RESETMODE == "SYNC" && RSTB)) begin
            out_b   <= 18'd0;
            out_low <= 18'd0;
        end else if (enable_b && DATA_WIDTH_B == 36) begin
            out_low <= memory[{pair_b, 1'b0}];
            out_b   <= memory[{pair_b, 1'b1}];
        end else if (enable_b) begin
            if (WEB) begin
                memory[address_b[13:4]] <= write_word(DATA_WIDTH_B, stored_b, address_b, data_b);
                if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= read_word(DATA_WIDTH_B, write_word(DATA_WIDTH_B, stored_b, address_b, data_b), address_b);
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    out_b <= read_word(DATA_WIDTH_B, stored_b, address_b);
            end else
                out_b <= read_word(DATA_WIDTH_B, stored_b, address_b);
        end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_low : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule

`default_nettype wire
