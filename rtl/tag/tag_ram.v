// Tag engine RAM

`default_nettype none

module tag_ram #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 4,
    parameter READ_PORTS = 1,
    parameter REGISTERED = 0
) (
    input  wire                             clk,
    input  wire                             write,
    input  wire [DEPTH_LOG2-1:0]            write_address,
    input  wire [WIDTH-1:0]                 write_data,
    input  wire [READ_PORTS*DEPTH_LOG2-1:0] read_address,
    output wire [READ_PORTS*WIDTH-1:0]      read_data
);

    // Give every read port its own copy, so each maps to one RAM read port
    genvar p;
    generate
        for (p = 0; p < READ_PORTS; p = p + 1) begin : copy
            // Leave a read and a write of one word in one cycle undefined, which saves the bypass yosys builds
            // around a block RAM. The engine never uses a word read in the cycle it is written.
            (* no_rw_check *)
            reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2)-1];

            always @(posedge clk)
                if (write)
                    memory[write_address] <= write_data;

            if (REGISTERED) begin : block
                reg [WIDTH-1:0] data;
                always @(posedge clk)
                    data <= memory[read_address[p * DEPTH_LOG2 +: DEPTH_LOG2]];
                assign read_data[p * WIDTH +: WIDTH] = data;
            end else begin : distributed
                assign read_data[p * WIDTH +: WIDTH] = memory[read_address[p * DEPTH_LOG2 +: DEPTH_LOG2]];
            end
        end
    endgenerate

endmodule

`default_nettype wire
