// Form after the rewrite, as in the RTL, for the equivalence proof: rtl/stripe/striper.v, release pick
module release_new(input [15:0] release_next, input [15:0] writing_slot, output reg [3:0] release_pick, output [15:0] queue);
    reg [15:0] release_ready;
    reg [15:0] release_lowest;
    always @* begin : releases
        integer i;
        release_ready = release_next & ~writing_slot;
        release_lowest = release_ready & (~release_ready + 16'h0001);
        release_pick   = 4'd0;
        for (i = 0; i < 16; i = i + 1)
            if (release_lowest[i])
                release_pick = release_pick | i[3:0];
    end
    assign queue = release_next & ~release_lowest;
endmodule
