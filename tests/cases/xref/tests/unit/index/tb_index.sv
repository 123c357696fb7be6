// Index cases of the cross-reference case
module tb_index;
    initial $display("journal pair switch");
endmodule
