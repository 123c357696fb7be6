// Dual-clock FIFO bank

`default_nettype none

module fifo_bank #(
    parameter WIDTH = 32
) (
    input  wire               wr_clk,
    input  wire               wr_reset,
    input  wire               wr_valid,
    input  wire [2:0]         wr_channel,
    output wire [7:0]         wr_ready,
    input  wire [WIDTH-1:0]   wr_data,

    input  wire               rd_clk,
    input  wire               rd_reset,
    output wire [7:0]         rd_valid,
    input  wire [7:0]         rd_ready,
    output wire [8*WIDTH-1:0] rd_data
);

    // Hold both sides while either is in reset, as async_fifo does
    wire either_reset = wr_reset | rd_reset;
    wire wr_hold;
    wire rd_hold;

    sync_reset wr_hold_sync (.clk(wr_clk), .reset_in(either_reset), .reset_out(wr_hold));
    sync_reset rd_hold_sync (.clk(rd_clk), .reset_in(either_reset), .reset_out(rd_hold));

    // Two entries for each channel, at twice the channel plus the entry
    reg [WIDTH-1:0] memory [0:15];

    wire [7:0] wr_entry;
    wire [7:0] rd_entry;
    wire [7:0] refill_wanted;

    // Write the one entry of this cycle
    always @(posedge wr_clk)
        if (wr_valid && wr_ready[wr_channel])
            memory[{wr_channel, wr_entry[wr_channel]}] <= wr_data;

    // Load the head of the lowest channel whose next entry waits
    reg [2:0] refill_channel;
    reg       refill_any;
    integer   i;

    always @(*) begin
        refill_channel = 3'd0;
        refill_any = 1'b0;
        for (i = 7; i >= 0; i = i - 1)
            if (refill_wanted[i]) begin
                refill_channel = i[2:0];
                refill_any = 1'b1;
            end
    end

    wire [WIDTH-1:0] refill_data = memory[{refill_channel, rd_entry[refill_channel]}];

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : channel
            reg  [1:0] wr_binary;
            reg  [1:0] wr_gray;
            reg  [1:0] rd_binary;
            reg  [1:0] rd_gray;
            wire [1:0] rd_gray_at_wr;
            wire [1:0] wr_gray_at_rd;

            sync_bit rd_to_wr_0 (.clk(wr_clk), .d(rd_gray[0]), .q(rd_gray_at_wr[0]));
            sync_bit rd_to_wr_1 (.clk(wr_clk), .d(rd_gray[1]), .q(rd_gray_at_wr[1]));
            sync_bit wr_to_rd_0 (.clk(rd_clk), .d(wr_gray[0]), .q(wr_gray_at_rd[0]));
            sync_bit wr_to_rd_1 (.clk(rd_clk), .d(wr_gray[1]), .q(wr_gray_at_rd[1]));

            // Write side
            // A channel is full when its pointers are two apart, which in a 2-bit Gray code is every bit flipped
            wire [1:0] wr_binary_next = wr_binary + 2'd1;
            wire       full = wr_gray == ~rd_gray_at_wr;
            wire       push = wr_valid && wr_channel == c && wr_ready[c];

            assign wr_ready[c] = !wr_hold && !full;
            assign wr_entry[c] = wr_binary[0];

            always @(posedge wr_clk or posedge wr_hold) begin
                if (wr_hold) begin
                    wr_binary <= 2'd0;
                    wr_gray   <= 2'd0;
                end else if (push) begin
                    wr_binary <= wr_binary_next;
                    wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
                end
            end

            // Read side
            // The head register is loaded once the entry's pointer has crossed, and emptied by the pop.
            reg  [WIDTH-1:0] head;
            reg              loaded;
            wire [1:0]       rd_binary_next = rd_binary + 2'd1;
            wire             pop = loaded && rd_ready[c];

            assign refill_wanted[c] = wr_gray_at_rd != rd_gray && !loaded;
            assign rd_entry[c] = rd_binary[0];
            assign rd_valid[c] = loaded;
            assign rd_data[WIDTH * c +: WIDTH] = head;

            always @(posedge rd_clk or posedge rd_hold) begin
                if (rd_hold) begin
                    rd_binary <= 2'd0;
                    rd_gray   <= 2'd0;
                    loaded    <= 1'b0;
                end else if (pop) begin
                    rd_binary <= rd_binary_next;
                    rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
                    loaded    <= 1'b0;
                end else if (refill_any && refill_channel == c) begin
                    loaded    <= 1'b1;
                end
            end

            always @(posedge rd_clk)
                if (refill_any && refill_channel == c)
                    head <= refill_data;
        end
    endgenerate

endmodule

`default_nettype wire
