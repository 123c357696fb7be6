// Form before the rewrite, for the equivalence proof: rtl/stripe/striper.v, frames dropped at a media-full grant
module dropped_old(input [31:0] frames_dropped, input [4:0] held_frames, input write, input frame_last, output [31:0] y);
    assign y = frames_dropped + {27'd0, held_frames} + {31'd0, write && frame_last};
endmodule
