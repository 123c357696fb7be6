// Reset copies for far units
`default_nettype none

module reset_copies #(
    parameter COPIES = 2
) (
    input  wire               clk,
    input  wire               reset_in,
    output wire [COPIES-1:0]  reset_out
);

    // Hold one register per copy
    // Each copy is set asynchronously and cleared on the next edge, so every
    // copy leaves reset on the same edge. Keep stops yosys from merging them,
    // because one shared copy lets it share reset-gated logic between far units.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : tree
            reg hold;

            (* keep *)
            always @(posedge clk or posedge reset_in)
                if (reset_in)
                    hold <= 1'b1;
                else
                    hold <= 1'b0;

            assign reset_out[copy] = hold;
        end
    endgenerate

endmodule

`default_nettype wire
