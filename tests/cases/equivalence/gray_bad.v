// Planted wrong form, which the equivalence proof must reject: rtl/ingest/ingest_hold.v, Gray to binary
module gray_new(input [11:0] g, output [11:0] b);
    function [11:0] from_gray;
        input [11:0] gray;
        integer i;
        begin
            for (i = 0; i < 12; i = i + 1)
                from_gray[i] = ^(gray >> (i+1));
        end
    endfunction
    assign b = from_gray(g);
endmodule
