// Stream register slice

`default_nettype none

module skid_buffer #(
    parameter WIDTH      = 32,
    parameter GATE_READY = 1
) (
    input  wire             clk,
    input  wire             reset,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             out_full;
    reg [WIDTH-1:0] out_word;
    reg             skid_full;
    reg [WIDTH-1:0] skid_word;

    // Drive both handshakes from flip-flops, low in reset
    // Without GATE_READY, in_ready is the flip-flop alone and stays high in reset. Use that only where the
    // unit that feeds the slice resets on the same edge, since a word taken in its first reset cycle is dropped.
    generate
        if (GATE_READY) begin : gated
            assign in_ready = !reset && !skid_full;
        end else begin : ungated
            assign in_ready = !skid_full;
        end
    endgenerate
    assign out_valid = !reset && out_full;
    assign out_data  = out_word;

    wire out_free = !out_full || out_ready;

    always @(posedge clk) begin
        if (reset) begin
            out_full  <= 1'b0;
            skid_full <= 1'b0;
        end else if (out_free) begin
            // Refill the output, the held word first
            out_full  <= skid_full || in_valid;
            skid_full <= 1'b0;
        end else if (in_valid && !skid_full)
            skid_full <= 1'b1;

        if (out_free)
            out_word <= skid_full ? skid_word : in_data;
        if (!out_free && !skid_full)
            skid_word <= in_data;
    end

endmodule

`default_nettype wire
