// Planted synchronizer inputs

`default_nettype none

module syncs_good (
    input  wire clk_send,
    input  wire clk_take,
    input  wire a,
    input  wire b,
    input  wire pin,
    output wire q_flop,
    output wire q_pin
);

    reg sent;

    always @(posedge clk_send)
        sent <= a & b;

    sync_bit from_flop (.clk(clk_take), .d(sent), .q(q_flop));
    sync_bit from_pin  (.clk(clk_take), .d(pin),  .q(q_pin));

endmodule

module syncs_bad (
    input  wire clk_send,
    input  wire clk_take,
    input  wire a,
    input  wire b,
    input  wire pin,
    output wire q_decode,
    output wire q_pin
);

    reg [1:0] state;

    always @(posedge clk_send)
        state <= {a, b};

    // Decode a state of two bits ahead of the synchronizer
    sync_bit from_decode (.clk(clk_take), .d(state == 2'b10), .q(q_decode));
    sync_bit from_pin    (.clk(clk_take), .d(~pin),           .q(q_pin));

endmodule

`default_nettype wire
