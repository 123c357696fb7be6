// Form after the rewrite, as in the RTL, for the equivalence proof: rtl/bch/bch_berlekamp.v, syndrome read port
module syndrome_new(input [48*13-1:0] syndrome, input [7:0] pointer, output [12:0] y);
    wire [64*13-1:0] syndrome_table = {{16*13{1'b0}}, syndrome[48*13-1:13], 13'd0};
    wire [12:0]      syndrome_entry = syndrome_table[13*pointer[5:0] +: 13];
    assign y = pointer[7:6] == 2'd0 ? syndrome_entry : 13'd0;
endmodule
