// MDIO master

`default_nettype none

module eth_mdio (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output wire        busy,
    output reg  [15:0] read_data,
    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    // MDC runs at clk / 64 (1.95 MHz from 125 MHz)
    localparam PHASE_SAMPLE = 6'd24;

    reg        active;
    reg        reading;
    reg [5:0]  phase;
    reg [5:0]  bit_index;
    reg [31:0] shift;
    wire       mdio_sampled;

    sync_bit mdio_sync (.clk(clk), .d(mdio_in), .q(mdio_sampled));

    assign busy = active;

    always @(posedge clk) begin
        if (reset) begin
            active    <= 1'b0;
            reading   <= 1'b0;
            phase     <= 6'd0;
            bit_index <= 6'd0;
            mdc       <= 1'b0;
            mdio_out  <= 1'b1;
            mdio_oe   <= 1'b0;
            read_data <= 16'd0;
        end else if (!active) begin
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;

            // Start the frame
            if (start) begin
                active    <= 1'b1;
                reading   <= read;
                phase     <= 6'd0;
                bit_index <= 6'd0;
            end
        end else begin
            phase <= phase + 1'b1;
            mdc   <= (phase >= 6'd31) && (phase != 6'd63);

            // Launch each bit after the falling edge
            // The 32 preamble ones come from the bit count, not the shift register.
            if (phase == 6'd0) begin
                mdio_out <= !bit_index[5] || shift[31];
                mdio_oe  <= !(reading && bit_index >= 6'd46);
            end

            // Sample read data ahead of the rising edge
            if (phase == PHASE_SAMPLE && reading && bit_index >= 6'd48)
                read_data <= {read_data[14:0], mdio_sampled};

            if (phase == 6'd63) begin
                bit_index <= bit_index + 1'b1;
                if (bit_index == 6'd63)
                    active <= 1'b0;
            end
        end
    end

    // Load and shift the frame bits
    // The shift register sits beside the register port that feeds it, far from
    // the MDIO pins, so its enable comes from registers only and not from the reset.
    // Its content matters only while active.
    reg shift_due;

    always @(posedge clk) begin
        shift_due <= active && phase == 6'd63;

        if (!active && start)
            shift <= {2'b01, read ? 2'b10 : 2'b01, phy_address,
                      register_address, read ? 2'b11 : 2'b10, write_data};
        else if (shift_due && bit_index[5])
            shift <= {shift[30:0], 1'b0};
    end

endmodule

`default_nettype wire
