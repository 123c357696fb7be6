// Planted wrong form, which the equivalence proof must reject: rtl/stripe/striper.v, frames dropped at a media-full grant
module dropped_new(input [31:0] frames_dropped, input [4:0] held_frames, input write, input frame_last, output [31:0] y);
    wire [31:0] dropped_with_held      = frames_dropped + {27'd0, held_frames};
    wire [31:0] dropped_with_held_next = frames_dropped + {27'd0, held_frames} + 32'd1;
    assign y = write ? dropped_with_held_next : dropped_with_held;
endmodule
