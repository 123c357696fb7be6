// Unit slot pool, seven-slot form kept until the buffer pool is wired in

`default_nettype none

module slot_pool_v1 (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         wr_en,
    input  wire [2:0]   wr_slot,
    input  wire [12:0]  wr_addr,
    input  wire [31:0]  wr_data,
    input  wire         fill_set,
    input  wire [2:0]   fill_slot,
    input  wire [6:0]   fill_count,

    input  wire         clk_flash,
    input  wire         rst_flash,
    output reg  [48:0]  slot_fill_flash,
    input  wire [7:0]   ch_rd_en,
    input  wire [23:0]  ch_rd_slot,
    input  wire [103:0] ch_rd_addr,
    output reg  [255:0] ch_rd_data
);

    localparam SLOTS    = 7;
    localparam CHANNELS = 8;

    // Hold both sides while either is in reset
    wire either_reset = rst_core | rst_flash;
    wire core_hold;
    wire flash_hold;

    sync_reset core_hold_sync  (.clk(clk_core),  .reset_in(either_reset), .reset_out(core_hold));
    sync_reset flash_hold_sync (.clk(clk_flash), .reset_in(either_reset), .reset_out(flash_hold));

    // Fill counts in Gray code
    // Each count walks towards its target one step per cycle, so the Gray
    // value crossing to the flash side never changes more than one bit, even
    // when the counts restart after a reset. The return to zero on reuse is
    // made while the slot is free and no channel reads its count.
    reg [48:0] fill_target;
    reg [48:0] fill_now;
    reg [48:0] fill_gray;
    wire [48:0] fill_gray_at_flash;
    reg [48:0] fill_step;

    always @* begin : step
        integer s;

        for (s = 0; s < SLOTS; s = s + 1)
            fill_step[7*s +: 7] = fill_now[7*s +: 7] + 7'd1;
    end

    always @(posedge clk_core or posedge core_hold) begin : count
        integer s;

        if (core_hold) begin
            fill_target <= 49'd0;
            fill_now    <= 49'd0;
            fill_gray   <= 49'd0;
        end else begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                if (fill_set && fill_slot == s[2:0] && fill_count == 7'd0) begin
                    fill_target[7*s +: 7] <= 7'd0;
                    fill_now[7*s +: 7]    <= 7'd0;
                    fill_gray[7*s +: 7]   <= 7'd0;
                end else begin
                    if (fill_set && fill_slot == s[2:0])
                        fill_target[7*s +: 7] <= fill_count;
                    if (fill_now[7*s +: 7] < fill_target[7*s +: 7]) begin
                        fill_now[7*s +: 7]  <= fill_step[7*s +: 7];
                        fill_gray[7*s +: 7] <= fill_step[7*s +: 7] ^ (fill_step[7*s +: 7] >> 1);
                    end
                end
            end
        end
    end

    genvar b;
    generate
        for (b = 0; b < 7 * SLOTS; b = b + 1) begin : fill_sync
            sync_bit gray_bit (.clk(clk_flash), .d(fill_gray[b]), .q(fill_gray_at_flash[b]));
        end
    endgenerate

    // Convert to binary on the flash side
    reg [48:0] fill_binary;

    always @* begin : convert
        integer s;
        integer i;

        for (s = 0; s < SLOTS; s = s + 1) begin
            fill_binary[7*s + 6] = fill_gray_at_flash[7*s + 6];
            for (i = 5; i >= 0; i = i - 1)
                fill_binary[7*s + i] = fill_binary[7*s + i + 1] ^ fill_gray_at_flash[7*s + i];
        end
    end

    always @(posedge clk_flash)
        slot_fill_flash <= flash_hold ? 49'd0 : fill_binary;

    // Route each channel's address to its slot
    reg [12:0] slot_address [0:SLOTS-1];
    reg [12:0] address_pick [0:SLOTS-1];
    reg [2:0]  channel_slot [0:CHANNELS-1];

    always @* begin : route
        integer s;
        integer c;

        for (s = 0; s < SLOTS; s = s + 1) begin
            address_pick[s] = 13'd0;
            for (c = 0; c < CHANNELS; c = c + 1)
                if (ch_rd_en[c] && ch_rd_slot[3*c +: 3] == s[2:0])
                    address_pick[s] = address_pick[s] | ch_rd_addr[13*c +: 13];
        end
    end

    always @(posedge clk_flash) begin : pipe
        integer s;
        integer c;

        for (s = 0; s < SLOTS; s = s + 1)
            slot_address[s] <= address_pick[s];
        for (c = 0; c < CHANNELS; c = c + 1)
            channel_slot[c] <= ch_rd_slot[3*c +: 3];
    end

    // Slot memories
    wire [31:0] slot_data [0:SLOTS-1];
    reg  [2:0]  channel_slot_late [0:CHANNELS-1];

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : memory
            reg [31:0] words [0:8191];
            reg [31:0] read_word;

            // Keep writing through a flash reset, because the striper cannot see it
            always @(posedge clk_core)
                if (wr_en && wr_slot == slot)
                    words[wr_addr] <= wr_data;

            always @(posedge clk_flash)
                read_word <= words[slot_address[slot]];

            assign slot_data[slot] = read_word;
        end
    endgenerate

    // Return each slot's word to its channel
    always @(posedge clk_flash) begin : deliver
        integer c;

        for (c = 0; c < CHANNELS; c = c + 1) begin
            channel_slot_late[c] <= channel_slot[c];
            ch_rd_data[32*c +: 32] <= channel_slot_late[c] < SLOTS ? slot_data[channel_slot_late[c]] : 32'd0;
        end
    end

endmodule

`default_nettype wire
