// Index table memory
`default_nettype none

module index_ram #(
    parameter WIDTH        = 32,
    parameter ADDRESS_BITS = 9
) (
    input  wire                    clk,

    input  wire                    a_write,
    input  wire [ADDRESS_BITS-1:0] a_address,
    input  wire [WIDTH-1:0]        a_wdata,
    output reg  [WIDTH-1:0]        a_rdata,

    input  wire [ADDRESS_BITS-1:0] b_address,
    output reg  [WIDTH-1:0]        b_rdata
);

    // Leave read and write collisions undefined, because yosys otherwise emulates read-before-write across
    // the ports with a delayed write and a second copy of the bad-block table. The index never uses a word
    // read in the cycle it is written, except in a read that races a table update, whose answer is stale anyway.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_BITS) - 1];
    reg [WIDTH-1:0] a_read;
    reg [WIDTH-1:0] b_read;

    // Register both outputs, because the block RAM clock-to-output alone is half a core cycle
    always @(posedge clk) begin
        if (a_write)
            memory[a_address] <= a_wdata;
        a_read  <= memory[a_address];
        a_rdata <= a_read;
    end

    always @(posedge clk) begin
        b_read  <= memory[b_address];
        b_rdata <= b_read;
    end

endmodule

`default_nettype wire
