// Form before the rewrite, for the equivalence proof: rtl/stripe/striper.v, release pick
module release_old(input [15:0] release_next, input [15:0] writing_slot, output reg [3:0] release_pick, output [15:0] queue);
    reg [15:0] release_ready;
    always @* begin : releases
        integer i;
        release_ready = release_next & ~writing_slot;
        release_pick  = 4'd0;
        for (i = 16 - 1; i >= 0; i = i - 1)
            if (release_ready[i])
                release_pick = i[3:0];
    end
    assign queue = release_ready != 16'h0000 ? release_next & ~(16'h0001 << release_pick) : release_next;
endmodule
