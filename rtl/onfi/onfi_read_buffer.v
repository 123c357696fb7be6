// ONFI read buffer

`default_nettype none

module onfi_read_buffer (
    input  wire        clk,
    input  wire        reset,

    output wire        write_free,
    input  wire        write_start,
    input  wire [13:0] write_info,
    input  wire        write_ce,
    input  wire        write_valid,
    input  wire [7:0]  write_byte,
    input  wire        write_commit,
    input  wire        write_abort,

    output reg         cw_valid,
    input  wire        cw_ready,
    output wire [7:0]  cw_data,
    output reg         cw_first,
    output reg         cw_last,
    output wire [13:0] cw_info,

    output wire [1:0]  held_ce0,
    output wire [1:0]  held_ce1
);

    localparam LAST_BYTE = 10'd550;

    reg [7:0]  memory [0:2047];
    reg [7:0]  read_data;
    reg [13:0] info [0:2];
    reg        owner_ce [0:2];

    reg [1:0]  write_slot;
    reg [1:0]  read_slot;
    reg [1:0]  committed;
    reg        writing;
    reg [9:0]  write_index;
    reg [9:0]  read_index;
    reg [1:0]  held [0:1];

    function [10:0] slot_base;
        input [1:0] slot;
        case (slot)
            2'd0:    slot_base = 11'd0;
            2'd1:    slot_base = 11'd551;
            default: slot_base = 11'd1102;
        endcase
    endfunction

    function [1:0] next_slot;
        input [1:0] slot;
        next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    assign write_free = !writing && committed != 2'd3;

    // Fill a slot
    always @(posedge clk)
        if (write_valid && writing)
            memory[slot_base(write_slot) + {1'b0, write_index}] <= write_byte;

    always @(posedge clk) begin
        if (reset) begin
            writing     <= 1'b0;
            write_slot  <= 2'd0;
            write_index <= 10'd0;
        end else if (write_abort) begin
            writing     <= 1'b0;
        end else if (write_start) begin
            writing          <= 1'b1;
            write_index      <= 10'd0;
            info[write_slot] <= write_info;
            owner_ce[write_slot] <= write_ce;
        end else if (write_commit) begin
            writing    <= 1'b0;
            write_slot <= next_slot(write_slot);
        end else if (write_valid && writing) begin
            write_index <= write_index + 10'd1;
        end
    end

    // Stream committed codewords
    wire streaming = committed != 2'd0;
    wire advance = streaming && (!cw_valid || cw_ready);
    wire finished = cw_valid && cw_ready && cw_last;

    always @(posedge clk)
        if (advance)
            read_data <= memory[slot_base(read_slot) + {1'b0, read_index}];

    assign cw_data = read_data;
    assign cw_info = info[read_slot];

    always @(posedge clk) begin
        if (reset) begin
            cw_valid   <= 1'b0;
            cw_first   <= 1'b0;
            cw_last    <= 1'b0;
            read_index <= 10'd0;
        end else if (finished) begin
            cw_valid   <= 1'b0;
            cw_first   <= 1'b0;
            cw_last    <= 1'b0;
            read_index <= 10'd0;
        end else if (advance && !(cw_valid && cw_last)) begin
            cw_valid   <= 1'b1;
            cw_first   <= read_index == 10'd0;
            cw_last    <= read_index == LAST_BYTE;
            read_index <= read_index + 10'd1;
        end
    end

    // Count codewords held for each die
    wire commit_now = write_commit && writing && !write_abort;

    always @(posedge clk) begin
        if (reset) begin
            committed <= 2'd0;
            read_slot <= 2'd0;
            held[0]   <= 2'd0;
            held[1]   <= 2'd0;
        end else begin
            committed <= committed + {1'b0, commit_now} - {1'b0, finished};
            if (finished)
                read_slot <= next_slot(read_slot);
            if (commit_now && !(finished && owner_ce[read_slot] == write_ce))
                held[write_ce] <= held[write_ce] + 2'd1;
            if (finished && !(commit_now && owner_ce[read_slot] == write_ce))
                held[owner_ce[read_slot]] <= held[owner_ce[read_slot]] - 2'd1;
        end
    end

    assign held_ce0 = held[0];
    assign held_ce1 = held[1];

endmodule

`default_nettype wire
