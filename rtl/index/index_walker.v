// Block pair walker
`default_nettype none

module index_walker (
    input  wire        clk,
    input  wire        reset,

    input  wire        start,
    input  wire        find_good,
    input  wire        check_gaps,
    input  wire [3:0]  die,
    input  wire [19:0] local_unit,
    input  wire [10:0] first_pair,
    input  wire [23:0] unit,
    input  wire [7:0]  defect_count,
    input  wire [8:0]  gap_count,
    output wire        busy,

    output reg         done,
    output reg  [10:0] block_pair,
    output reg  [8:0]  page,
    output reg  [19:0] pair_start,
    output reg  [9:0]  capacity,
    output reg         beyond,
    output reg         gap,

    output reg  [9:0]  table_address,
    input  wire [31:0] bad_word,
    output reg  [8:0]  list_address,
    input  wire [31:0] list_word
);

    localparam STATE_IDLE         = 4'd0;
    localparam STATE_FETCH        = 4'd1;
    localparam STATE_FETCH_WAIT   = 4'd2;
    localparam STATE_LOAD         = 4'd3;
    localparam STATE_SCAN         = 4'd4;
    localparam STATE_DEFECT_WAIT  = 4'd5;
    localparam STATE_DEFECT_CHECK = 4'd6;
    localparam STATE_FIRST_WAIT   = 4'd7;
    localparam STATE_FIRST_CHECK  = 4'd8;
    localparam STATE_DEFECT_READ  = 4'd13;
    localparam STATE_SETTLE       = 4'd14;
    localparam STATE_GAP_START    = 4'd9;
    localparam STATE_GAP_WAIT     = 4'd10;
    localparam STATE_GAP_CHECK    = 4'd11;
    localparam STATE_FINISH       = 4'd12;

    reg  [3:0]  state;
    reg  [3:0]  settle_next;
    reg         mode_good;
    reg         mode_gaps;
    reg  [3:0]  walk_die;
    reg  [19:0] walk_local;
    reg  [23:0] walk_unit;
    reg  [11:0] pair;
    reg  [19:0] accumulated;
    reg  [31:0] bad_bits;
    reg  [7:0]  defect_index;
    reg         have_defect;
    reg  [10:0] defect_pair;
    reg  [19:0] defect_first;
    reg  [8:0]  gap_index;

    assign busy = state != STATE_IDLE;

    // The table word is held shifted so that the current pair's bit is always bit 31, with no bit select on the
    // scan's path: the load shifts by the pair's place in the word, and every step to the next pair by one.
    wire        pair_bad   = bad_bits[31];
    wire        pair_grown = have_defect && defect_pair == pair[10:0];
    reg  [19:0] room;
    wire [19:0] truncated  = defect_first - accumulated;
    wire        last_bit   = pair[4:0] == 5'd31;

    always @(posedge clk) begin
        done <= 1'b0;
        if (reset) begin
            state         <= STATE_IDLE;
            table_address <= 10'd0;
            list_address  <= 9'd0;
            block_pair    <= 11'd0;
            page          <= 9'd0;
            pair_start    <= 20'd0;
            capacity      <= 10'd0;
            beyond        <= 1'b0;
            gap           <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: if (start) begin
                    mode_good   <= find_good;
                    mode_gaps   <= check_gaps;
                    walk_die    <= die;
                    walk_local  <= local_unit;
                    walk_unit   <= unit;
                    pair        <= {1'b0, first_pair};
                    accumulated <= 20'd0;
                    room        <= local_unit;
                    beyond      <= 1'b0;
                    gap         <= 1'b0;
                    have_defect <= 1'b0;
                    defect_index <= 8'd0;
                    state       <= find_good ? STATE_FETCH : STATE_DEFECT_READ;
                end

                // Read the 32 table bits around the pair
                STATE_FETCH: begin
                    table_address <= {walk_die, pair[10:5]};
                    if (pair[11]) begin
                        beyond     <= 1'b1;
                        block_pair <= 11'd0;
                        page       <= 9'd0;
                        state      <= STATE_GAP_START;
                    end else begin
                        state <= STATE_FETCH_WAIT;
                    end
                end

                STATE_FETCH_WAIT: begin
                    settle_next <= STATE_LOAD;
                    state       <= STATE_SETTLE;
                end

                STATE_SETTLE: state <= settle_next;

                STATE_LOAD: begin
                    bad_bits <= bad_word << pair[4:0];
                    state    <= STATE_SCAN;
                end

                // Take one pair per cycle
                STATE_SCAN: begin
                    bad_bits <= {bad_bits[30:0], 1'b0};
                    if (pair_bad) begin
                        pair <= pair + 12'd1;
                        if (last_bit)
                            state <= STATE_FETCH;
                    end else if (mode_good) begin
                        block_pair <= pair[10:0];
                        state      <= STATE_FINISH;
                    end else if (pair_grown) begin
                        // The unit lies before the first skipping unit exactly when room < first - accumulated
                        if (walk_local < defect_first) begin
                            block_pair <= pair[10:0];
                            page       <= room[8:0];
                            pair_start <= accumulated;
                            capacity   <= truncated[9:0];
                            state      <= STATE_GAP_START;
                        end else begin
                            accumulated  <= accumulated + truncated;
                            room         <= walk_local - defect_first;
                            pair         <= pair + 12'd1;
                            defect_index <= defect_index + 8'd1;
                            state        <= STATE_DEFECT_READ;
                        end
                    end else if (room[19:9] == 11'd0) begin
                        block_pair <= pair[10:0];
                        page       <= room[8:0];
                        pair_start <= accumulated;
                        capacity   <= 10'd512;
                        state      <= STATE_GAP_START;
                    end else begin
                        accumulated <= accumulated + 20'd512;
                        room        <= room - 20'd512;
                        pair        <= pair + 12'd1;
                        if (last_bit)
                            state <= STATE_FETCH;
                    end
                end

                // Find the die's next grown defect, listed in block pair order
                STATE_DEFECT_READ: begin
                    list_address <= {defect_index, 1'b0};
                    have_defect  <= 1'b0;
                    state        <= defect_index == defect_count ? STATE_FETCH : STATE_DEFECT_WAIT;
                end

                STATE_DEFECT_WAIT: begin
                    settle_next <= STATE_DEFECT_CHECK;
                    state       <= STATE_SETTLE;
                end

                STATE_DEFECT_CHECK: begin
                    if (list_word[31:24] == {4'd0, walk_die}) begin
                        defect_pair  <= list_word[10:0];
                        list_address <= {defect_index, 1'b1};
                        state        <= STATE_FIRST_WAIT;
                    end else begin
                        defect_index <= defect_index + 8'd1;
                        state        <= STATE_DEFECT_READ;
                    end
                end

                STATE_FIRST_WAIT: begin
                    settle_next <= STATE_FIRST_CHECK;
                    state       <= STATE_SETTLE;
                end

                STATE_FIRST_CHECK: begin
                    have_defect  <= 1'b1;
                    defect_first <= list_word[19:0];
                    state        <= STATE_FETCH;
                end

                // Look the unit up in the gap list
                STATE_GAP_START: begin
                    gap_index    <= 9'd0;
                    list_address <= 9'd256;
                    state        <= (mode_gaps && gap_count != 9'd0) ? STATE_GAP_WAIT : STATE_FINISH;
                end

                STATE_GAP_WAIT: begin
                    settle_next <= STATE_GAP_CHECK;
                    state       <= STATE_SETTLE;
                end

                STATE_GAP_CHECK: begin
                    if (list_word == {8'd0, walk_unit})
                        gap <= 1'b1;
                    gap_index    <= gap_index + 9'd1;
                    list_address <= list_address + 9'd1;
                    state        <= (gap_index + 9'd1 == gap_count) ? STATE_FINISH : STATE_GAP_WAIT;
                end

                default: begin
                    done  <= 1'b1;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
