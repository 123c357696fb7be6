// Form before the rewrite, for the equivalence proof: rtl/ingest/ingest_hold.v, Gray to binary
module gray_old(input [11:0] g, output [11:0] b);
    function [11:0] from_gray;
        input [11:0] gray;
        integer i;
        begin
            from_gray[11] = gray[11];
            for (i = 10; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ gray[i];
        end
    endfunction
    assign b = from_gray(g);
endmodule
