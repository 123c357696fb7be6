// Reset synchronizer

`default_nettype none

module sync_reset (
    input  wire clk,
    input  wire reset_in,
    output wire reset_out
);

    reg reset_meta;
    reg reset_hold;

    // Keep every synchronizer its own
    // Without keep, yosys merges the synchronizers of FIFOs that share their
    // resets, and one flip-flop then resets FIFOs across the device.
    (* keep *)
    always @(posedge clk or posedge reset_in) begin
        if (reset_in) begin
            reset_meta <= 1'b1;
            reset_hold <= 1'b1;
        end else begin
            reset_meta <= 1'b0;
            reset_hold <= reset_meta;
        end
    end

    assign reset_out = reset_hold;

endmodule

`default_nettype wire
