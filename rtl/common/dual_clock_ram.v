// Dual-clock RAM

`default_nettype none

module dual_clock_ram #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 11
) (
    input  wire                  write_clk,
    input  wire                  write,
    input  wire [DEPTH_LOG2-1:0] write_address,
    input  wire [WIDTH-1:0]      write_data,

    input  wire                  read_clk,
    input  wire [DEPTH_LOG2-1:0] read_address,
    output reg  [WIDTH-1:0]      read_data
);

    reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2)-1];

    always @(posedge write_clk)
        if (write)
            memory[write_address] <= write_data;

    always @(posedge read_clk)
        read_data <= memory[read_address];

endmodule

`default_nettype wire
