// Form before the rewrite, for the equivalence proof: rtl/bch/bch_berlekamp.v, syndrome read port
module syndrome_old(input [48*13-1:0] syndrome, input [7:0] pointer, output [12:0] y);
    function [12:0] select_syndrome;
        input [48*13-1:0] vector;
        input [7:0]       number;
        integer i;
        begin
            select_syndrome = 13'd0;
            for (i = 1; i < 48; i = i + 1)
                if (number == i[7:0])
                    select_syndrome = vector[13*i +: 13];
        end
    endfunction
    assign y = select_syndrome(syndrome, pointer);
endmodule
