// Block hold ahead of the ingest FIFO

`default_nettype none

module ingest_hold (
    input  wire        clk_word,
    input  wire        flush,

    input  wire        word_write,
    input  wire [33:0] word_data,
    input  wire        block_commit,
    input  wire        block_discard,

    output reg         fifo_valid,
    output reg  [33:0] fifo_data,
    input  wire [10:0] fifo_level
);

    reg [33:0] words [0:1023];
    reg [10:0] write_pointer;
    reg [10:0] commit_pointer;
    reg [10:0] read_pointer;
    reg        fifo_room;
    reg        pace;
    reg        crowded;
    reg        refusing;
    reg        gap_next;
    reg        start_next;
    reg        start_open;

    wire [10:0] held = write_pointer - read_pointer;

    // Take words while not full
    // After a drop, words are refused until 16 entries are free, so that one
    // overrun is not split into several gaps by the bursts of the drain.
    wire take = word_write && !refusing && held != 11'd1024;

    // Release committed words
    // Room is taken from a registered level, so the FIFO's pointer synchronizers stay
    // out of the read enable, and the margin of eight covers the words in flight.
    // Words leave at the link's pace, one every second cycle, because the framer stamps
    // them as they arrive. A nearly full hold drains at one a cycle, which happens for a
    // few words at each block boundary and after a stall.
    wire read_issue = fifo_room && read_pointer != commit_pointer && (pace || crowded);

    always @(posedge clk_word) begin
        if (take)
            words[write_pointer[9:0]] <= {word_data[33] | gap_next, word_data[32] | start_next, word_data[31:0]};
        if (read_issue)
            fifo_data <= words[read_pointer[9:0]];
    end

    always @(posedge clk_word) begin
        if (flush) begin
            write_pointer  <= 11'd0;
            commit_pointer <= 11'd0;
            read_pointer   <= 11'd0;
            fifo_room      <= 1'b0;
            pace           <= 1'b0;
            crowded        <= 1'b0;
            fifo_valid     <= 1'b0;
            refusing       <= 1'b0;
            gap_next       <= 1'b0;
            start_next     <= 1'b0;
            start_open     <= 1'b0;
        end else begin
            // Take a word, or drop the block since the last commit
            if (block_discard)
                write_pointer <= commit_pointer;
            else if (take)
                write_pointer <= write_pointer + 11'd1;
            if (block_commit)
                commit_pointer <= write_pointer;

            // Note an overrun
            if (word_write && !take) begin
                refusing   <= 1'b1;
                gap_next   <= 1'b1;
                start_next <= start_next | word_data[32];
            end else begin
                if (held < 11'd1008)
                    refusing <= 1'b0;
                if (take) begin
                    gap_next   <= 1'b0;
                    start_next <= 1'b0;
                end
            end

            // Give a discarded start flag to the next word taken
            if (take && (word_data[32] || start_next))
                start_open <= 1'b1;
            if (block_commit)
                start_open <= 1'b0;
            if (block_discard && start_open) begin
                start_open <= 1'b0;
                start_next <= 1'b1;
            end

            // Move committed words on
            if (read_issue)
                read_pointer <= read_pointer + 11'd1;
            fifo_valid <= read_issue;
            fifo_room  <= fifo_level < 11'd1016;
            pace       <= !pace;
            crowded    <= held >= 11'd1018;
        end
    end

endmodule

`default_nettype wire
