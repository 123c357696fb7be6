// AES forward round unit

`default_nettype none

module aes_round #(
    parameter TABLE_FILE = "rtl/crypt/aes_sbox.hex",
    parameter TAG_WIDTH  = 8
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 key_write,
    input  wire [4:0]           key_address,
    input  wire [127:0]         key_data,

    input  wire [127:0]         issue_state,
    input  wire                 issue_valid,
    input  wire                 issue_key,
    input  wire [TAG_WIDTH-1:0] issue_tag,
    output wire                 issue_free,

    output reg                  out_valid,
    output reg  [127:0]         out_block,
    output reg  [TAG_WIDTH-1:0] out_tag,
    output wire                 next_valid,
    output wire [TAG_WIDTH-1:0] next_tag,

    output wire [31:0]          lookup_data
);

    localparam [3:0] LAST_ROUND = 4'd14;

    // Multiply by x in GF(2^8)
    function [7:0] xtime;
        input [7:0] value;
        xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
    endfunction

    // Mix the four columns, byte 0 in bits 127:120
    function [127:0] mix_columns;
        input [127:0] state;
        integer column;
        reg [7:0] a0, a1, a2, a3;
        begin
            for (column = 0; column < 4; column = column + 1) begin
                a0 = state[127 - 32 * column -: 8];
                a1 = state[119 - 32 * column -: 8];
                a2 = state[111 - 32 * column -: 8];
                a3 = state[103 - 32 * column -: 8];
                mix_columns[127 - 32 * column -: 8] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
                mix_columns[119 - 32 * column -: 8] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
                mix_columns[111 - 32 * column -: 8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
                mix_columns[103 - 32 * column -: 8] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
            end
        end
    endfunction

    // Track the block at the table address (a) and the one at the table output (b)
    // The two blocks swap places every cycle, so each takes the tables on alternate cycles.
    reg                 a_valid;
    reg [3:0]           a_round;
    reg                 a_key;
    reg [TAG_WIDTH-1:0] a_tag;
    reg [3:0]           b_round;
    reg                 b_key;
    reg [TAG_WIDTH-1:0] b_tag;
    reg                 continuing;
    reg                 finishing;
    reg [127:0]         round_key;

    assign issue_free = !continuing;

    // Announce the block that leaves next cycle, for decisions that must not wait for out_valid
    assign next_valid = finishing;
    assign next_tag   = b_tag;

    // Round keys in block RAM, K1 at entries 0 to 14 and K2 at 16 to 30
    // Reads pause while a write is taken, which happens only while no block needs a key, so the block RAM
    // needs no logic for a read and a write of one entry in the same cycle.
    (* ram_style = "block" *)
    reg [127:0] key_memory [0:31];
    reg [127:0] key_read;

    always @(posedge clk)
        if (key_write)
            key_memory[key_address] <= key_data;

    // Read the key of the block entering the table address register, which is in round_key when it reaches the output
    wire [4:0] read_address = continuing ? {b_key, b_round + 4'd1} : {issue_key, 4'd1};

    always @(posedge clk)
        if (!key_write)
            key_read <= key_memory[read_address];

    wire [127:0] substituted;
    wire [127:0] next_state = continuing ? (mix_columns(substituted) ^ round_key) : issue_state;

    always @(posedge clk) begin
        if (rst) begin
            a_valid    <= 1'b0;
            continuing <= 1'b0;
            finishing  <= 1'b0;
            out_valid  <= 1'b0;
        end else begin
            continuing <= a_valid && a_round != LAST_ROUND;
            finishing  <= a_valid && a_round == LAST_ROUND;
            out_valid  <= finishing;

            // Take the next round of the block at the output, or a new block into a free slot
            if (continuing) begin
                a_valid <= 1'b1;
                a_round <= b_round + 4'd1;
                a_key   <= b_key;
                a_tag   <= b_tag;
            end else if (issue_valid) begin
                a_valid <= 1'b1;
                a_round <= 4'd1;
                a_key   <= issue_key;
                a_tag   <= issue_tag;
            end else
                a_valid <= 1'b0;
        end

        b_round <= a_round;
        b_key   <= a_key;
        b_tag   <= a_tag;

        // Hold the key of the round that reaches the table output next cycle
        round_key <= key_read;

        // Leave MixColumns out of the last round
        if (finishing) begin
            out_block <= substituted ^ round_key;
            out_tag   <= b_tag;
        end
    end

    // ShiftRows as wiring, two lookups a table
    genvar position;
    generate
        for (position = 0; position < 16; position = position + 2) begin : table_pair
            localparam integer SOURCE_A = (position + 4 * (position % 4)) % 16;
            localparam integer SOURCE_B = (position + 1 + 4 * ((position + 1) % 4)) % 16;

            aes_table #(.TABLE_FILE(TABLE_FILE)) sbox (
                .clk(clk),
                .address_a(next_state[127 - 8 * SOURCE_A -: 8]),
                .address_b(next_state[127 - 8 * SOURCE_B -: 8]),
                .data_a(substituted[127 - 8 * position -: 8]),
                .data_b(substituted[119 - 8 * position -: 8])
            );
        end
    endgenerate

    // Give the expander the first column's lookups
    assign lookup_data = substituted[127:96];

endmodule

`default_nettype wire
