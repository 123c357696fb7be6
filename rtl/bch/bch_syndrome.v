// BCH syndrome stage

`default_nettype none

module bch_syndrome (
    input  wire         clk,
    input  wire         reset,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [7:0]   in_data,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [23:0]  in_info,

    output reg          buffer_write,
    output reg  [8:0]   buffer_address,
    output reg  [31:0]  buffer_data,

    output reg          result_valid,
    input  wire         result_take,
    output wire [311:0] result_syndromes,
    output reg  [4:0]   result_zeros,
    output reg          result_length_error,
    output reg  [23:0]  result_info,
    output reg  [1:0]   result_slot
);

    localparam CODEWORD_BYTES = 551;
    localparam DATA_BYTES     = 512;

    reg  [3:0]  nibble;
    reg  [3:0]  low_nibble;
    reg  [1:0]  pending;
    reg  [9:0]  byte_count;
    reg         last_seen;
    reg  [23:0] word_shift;

    assign in_ready = !reset && !result_valid && !last_seen && (pending != 2'd2);

    wire        accept = in_valid && in_ready;
    wire        step = (pending != 2'd0);

    // Count zero bits of the nibble
    wire [2:0]  nibble_zeros = {2'b00, !nibble[3]} + {2'b00, !nibble[2]}
                             + {2'b00, !nibble[1]} + {2'b00, !nibble[0]};
    wire [5:0]  zeros_sum = {1'b0, result_zeros} + {3'b000, nibble_zeros};

    // Odd syndromes S1, S3 ... S47 by Horner's rule over each nibble
    genvar s;
    generate
        for (s = 0; s < 24; s = s + 1) begin : odd
            localparam J = 2 * s + 1;

            reg  [12:0] syndrome;
            wire [12:0] shifted, term3, term2, term1;

            bch_gf_constant_multiplier #(.POWER(4 * J)) shift_four (
                .value(syndrome), .product(shifted));
            bch_gf_constant_multiplier #(.POWER(3 * J)) weight3 (
                .value({12'd0, nibble[3]}), .product(term3));
            bch_gf_constant_multiplier #(.POWER(2 * J)) weight2 (
                .value({12'd0, nibble[2]}), .product(term2));
            bch_gf_constant_multiplier #(.POWER(J)) weight1 (
                .value({12'd0, nibble[1]}), .product(term1));

            always @(posedge clk) begin
                if (reset || result_take)
                    syndrome <= 13'd0;
                else if (step)
                    syndrome <= shifted ^ term3 ^ term2 ^ term1 ^ {12'd0, nibble[0]};
            end

            assign result_syndromes[13*s +: 13] = syndrome;
        end
    endgenerate

    always @(posedge clk) begin
        buffer_write <= 1'b0;

        if (reset) begin
            pending             <= 2'd0;
            byte_count          <= 10'd0;
            last_seen           <= 1'b0;
            result_valid        <= 1'b0;
            result_zeros        <= 5'd0;
            result_length_error <= 1'b0;
            result_slot         <= 2'd0;
        end else begin
            // Take a byte and split it into two nibbles
            // The nibble in work comes from a register, because it fans out to every syndrome
            if (accept) begin
                nibble     <= in_data[7:4];
                low_nibble <= in_data[3:0];
                pending    <= 2'd2;
                byte_count <= byte_count + 10'd1;
                word_shift <= {word_shift[15:0], in_data};
                if (in_first)
                    result_info <= in_info;
                if (in_last) begin
                    last_seen <= 1'b1;
                    result_length_error <= (byte_count != CODEWORD_BYTES - 1);
                end

                // Write every fourth data byte as one word
                if (byte_count < DATA_BYTES && byte_count[1:0] == 2'd3) begin
                    buffer_write   <= 1'b1;
                    buffer_address <= {result_slot, byte_count[8:2]};
                    buffer_data    <= {word_shift, in_data};
                end
            end else if (step) begin
                nibble  <= low_nibble;
                pending <= pending - 2'd1;
            end

            // Count zeros, saturating above the erased limit
            if (step)
                result_zeros <= (zeros_sum > 6'd25) ? 5'd25 : zeros_sum[4:0];

            // Hold the finished codeword until the locator stage takes it
            if (last_seen && !step && !result_valid)
                result_valid <= 1'b1;

            if (result_take) begin
                result_valid        <= 1'b0;
                last_seen           <= 1'b0;
                byte_count          <= 10'd0;
                result_zeros        <= 5'd0;
                result_length_error <= 1'b0;
                result_slot         <= result_slot + 2'd1;
            end
        end
    end

endmodule

`default_nettype wire
