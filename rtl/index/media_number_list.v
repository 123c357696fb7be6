// Media number list

module media_number_list (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        insert,
    input  wire [31:0] value,
    output reg         busy,
    output reg         found,
    output reg         overflow
);

    reg  [31:0] memory [0:511];
    reg  [31:0] read_word;
    reg  [31:0] held_word;
    reg  [31:0] key;
    reg  [9:0]  count;
    reg  [9:0]  address;
    reg         adding;
    reg         issuing;
    reg         read_valid;
    reg         held_valid;
    reg         hit;
    reg         write_enable;

    // Storage
    always @(posedge clk) begin
        if (write_enable)
            memory[count[8:0]] <= key;
        read_word <= memory[address[8:0]];
    end

    // Compare each stored number a cycle after it is read, so the RAM output sees only a register
    always @(posedge clk) begin
        write_enable <= 1'b0;
        held_word    <= read_word;
        held_valid   <= read_valid;
        read_valid   <= issuing;
        hit          <= held_valid && held_word == key;

        if (rst) begin
            busy       <= 1'b0;
            found      <= 1'b0;
            overflow   <= 1'b0;
            count      <= 10'd0;
            address    <= 10'd0;
            adding     <= 1'b0;
            issuing    <= 1'b0;
            read_valid <= 1'b0;
            held_valid <= 1'b0;
            hit        <= 1'b0;
        end else if (start && !busy) begin
            busy    <= 1'b1;
            found   <= 1'b0;
            key     <= value;
            adding  <= insert;
            address <= 10'd0;
            issuing <= count != 10'd0;
        end else if (busy) begin
            if (hit)
                found <= 1'b1;

            // Read every stored number once
            if (issuing) begin
                address <= address + 10'd1;
                if (address + 10'd1 == count)
                    issuing <= 1'b0;
            end

            // Append a number that is not stored yet once the last comparison is in, and stay busy for the write
            if (!issuing && !read_valid && !held_valid && !hit) begin
                if (adding && !found && count != 10'd512) begin
                    write_enable <= 1'b1;
                    adding       <= 1'b0;
                end else begin
                    busy <= 1'b0;
                    if (adding && !found)
                        overflow <= 1'b1;
                end
            end
        end

        if (write_enable && !rst)
            count <= count + 10'd1;
    end

endmodule
