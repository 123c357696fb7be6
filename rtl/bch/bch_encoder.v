// BCH parity encoder

`default_nettype none

module bch_encoder (
    input  wire       clk,
    input  wire       reset,
    input  wire       clear,
    input  wire       data_valid,
    input  wire [7:0] data_byte,
    output wire       busy,
    input  wire       parity_shift,
    output wire [7:0] parity_byte
);

    // g(x) without its x^312 term, x^311 in the top bit
    localparam [311:0] GENERATOR_LOW =
        312'h30af2c15bfbf4f4d98695423aa5472a890fd92eb275b446535314720e6069c2e2f24776764d40b;

    reg [311:0] remainder;
    reg         high_valid;
    reg         low_valid;
    reg  [3:0]  nibble;
    reg  [3:0]  low_nibble;
    reg         feedback;
    reg  [7:0]  parity_ahead;

    // Register every input ahead of the division, so the remainder sees
    // only flip-flops. A byte takes two cycles, and the next one can be
    // taken in the second.
    wire        take = !high_valid && (data_valid || parity_shift);

    // Divide four bits at a time, or shift without feedback for parity output
    function [311:0] divide_nibble;
        input [311:0] value;
        input [3:0]   bits;
        input         enable;
        integer k;
        reg fold;
        begin
            divide_nibble = value;
            for (k = 3; k >= 0; k = k - 1) begin
                fold = enable & (divide_nibble[311] ^ bits[k]);
                divide_nibble = {divide_nibble[310:0], 1'b0} ^ (fold ? GENERATOR_LOW : 312'd0);
            end
        end
    endfunction

    wire [311:0] after_high = divide_nibble(remainder, nibble, feedback);
    wire [311:0] after_byte = divide_nibble(after_high, low_nibble, feedback);

    always @(posedge clk) begin
        if (reset || clear) begin
            remainder    <= 312'd0;
            high_valid   <= 1'b0;
            low_valid    <= 1'b0;
            parity_ahead <= 8'd0;
        end else begin
            if (high_valid || low_valid)
                remainder <= divide_nibble(remainder, nibble, feedback);

            // Work out the top byte one cycle early for the bus
            if (high_valid)
                parity_ahead <= after_byte[311:304];

            // Queue the high nibble, then the low one
            high_valid <= take;
            low_valid  <= high_valid;
            if (take) begin
                nibble     <= data_byte[7:4];
                low_nibble <= data_byte[3:0];
                feedback   <= data_valid;
            end else if (high_valid) begin
                nibble <= low_nibble;
            end
        end
    end

    assign busy        = high_valid;
    assign parity_byte = parity_ahead;

endmodule

`default_nettype wire
