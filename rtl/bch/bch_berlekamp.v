// BCH error locator stage

`default_nettype none

module bch_berlekamp (
    input  wire         clk,
    input  wire         reset,

    input  wire         load,
    input  wire [311:0] odd_syndromes,
    output wire         idle,

    output reg          result_valid,
    input  wire         result_take,
    output wire [324:0] result_locator,
    output wire [5:0]   result_degree
);

    localparam PHASE_IDLE    = 2'd0;
    localparam PHASE_EXPAND  = 2'd1;
    localparam PHASE_ITERATE = 2'd2;
    localparam PHASE_SCALE   = 2'd3;

    localparam LAST_ITERATION = 23;
    localparam ITERATION_TICKS = 30;

    // Field arithmetic
    function [24:0] multiply_raw;
        input [12:0] a;
        input [12:0] b;
        integer i;
        begin
            multiply_raw = 25'd0;
            for (i = 0; i < 13; i = i + 1)
                if (b[i])
                    multiply_raw = multiply_raw ^ ({12'd0, a} << i);
        end
    endfunction

    function [24:0] square_raw;
        input [12:0] a;
        integer i;
        begin
            square_raw = 25'd0;
            for (i = 0; i < 13; i = i + 1)
                square_raw[2*i] = a[i];
        end
    endfunction

    function [12:0] reduce;
        input [24:0] raw;
        integer k;
        reg [24:0] value;
        begin
            value = raw;
            for (k = 24; k >= 13; k = k - 1)
                if (value[k])
                    value = value ^ (25'h000201B << (k - 13));
            reduce = value[12:0];
        end
    endfunction

    // Syndromes S1 to S47, place 0 unused
    reg  [48*13-1:0] syndrome;

    // Lambda and the auxiliary polynomial B circulate through rings of 27
    // places, with lambda(0) and B(-1) at the head when an iteration starts.
    // Both rings turn once per read cycle and are back in place after 27 turns,
    // so no selector is needed to read them.
    reg  [27*13-1:0] lambda;
    reg  [27*13-1:0] auxiliary;

    reg  [1:0]  phase;
    reg  [4:0]  tick;
    reg  [4:0]  iteration;
    reg  [7:0]  pointer;
    reg         expand_valid;
    reg  [5:0]  expand_target;
    reg  [12:0] delta;
    reg  [12:0] gamma;
    reg  [5:0]  length;
    reg  [12:0] power;

    wire        change = (delta != 13'd0) && (length <= {1'b0, iteration});
    wire [12:0] power_next;

    bch_gf_constant_multiplier #(.POWER(-4407)) power_step (
        .value(power), .product(power_next));

    // Syndrome read port
    // Syndromes 1 to 47 by number, and zero for number 0 and from 48 on. The table of 64 entries is read by one
    // indexed select, which maps to a balanced multiplexer tree rather than a chain of 47 compares.
    wire [64*13-1:0] syndrome_table = {{16*13{1'b0}}, syndrome[48*13-1:13], 13'd0};
    wire [12:0]      syndrome_entry = syndrome_table[13*pointer[5:0] +: 13];

    wire        turn = (phase == PHASE_ITERATE || phase == PHASE_SCALE) && tick <= 5'd26;
    wire [12:0] syndrome_read = pointer[7:6] == 2'd0 ? syndrome_entry : 13'd0;

    // Pipeline registers
    reg         read_valid, product_valid, update_valid, term_valid;
    reg  [4:0]  read_index, product_index, update_index, term_index;
    reg  [12:0] read_lambda, read_auxiliary, read_syndrome;
    reg  [12:0] previous_lambda, previous_auxiliary;
    reg  [24:0] product_raw;
    reg  [12:0] product_syndrome;
    reg  [12:0] update_coefficient, update_syndrome;
    reg  [24:0] term_raw;
    reg  [24:0] accumulator;

    wire        scaling = (phase == PHASE_SCALE);
    wire [12:0] gamma_operand = scaling ? power : gamma;
    wire [12:0] delta_operand = scaling ? 13'd0 : delta;
    wire [12:0] new_coefficient = reduce(product_raw);

    assign idle           = (phase == PHASE_IDLE) && !result_valid;
    assign result_locator = lambda[25*13-1:0];
    assign result_degree  = length;

    integer n;

    always @(posedge clk) begin
        if (reset) begin
            phase        <= PHASE_IDLE;
            result_valid <= 1'b0;
            read_valid      <= 1'b0;
            product_valid      <= 1'b0;
            update_valid      <= 1'b0;
            term_valid      <= 1'b0;
        end else begin
            read_valid <= 1'b0;
            product_valid <= read_valid;
            update_valid <= product_valid;
            term_valid <= update_valid;

            if (result_take)
                result_valid <= 1'b0;

            case (phase)
                PHASE_IDLE: begin
                    // Start from lambda = 1, B = 1, delta = S1
                    if (load) begin
                        for (n = 0; n < 24; n = n + 1)
                            syndrome[13*(2*n+1) +: 13] <= odd_syndromes[13*n +: 13];
                        syndrome[26 +: 13] <= reduce(square_raw(odd_syndromes[12:0]));
                        lambda       <= {{26{13'd0}}, 13'd1};
                        auxiliary    <= {{25{13'd0}}, 13'd1, 13'd0};
                        delta        <= odd_syndromes[12:0];
                        gamma        <= 13'd1;
                        length       <= 6'd0;
                        iteration    <= 5'd0;
                        pointer      <= 8'd2;
                        expand_valid <= 1'b0;
                        tick         <= 5'd0;
                        phase        <= PHASE_EXPAND;
                    end
                end

                PHASE_EXPAND: begin
                    // Fill S4 to S46 from the registered read, S(2k) = S(k) squared
                    expand_valid  <= (pointer <= 8'd23);
                    expand_target <= {pointer[4:0], 1'b0};
                    if (pointer <= 8'd23)
                        pointer <= pointer + 8'd1;
                    if (expand_valid)
                        for (n = 2; n < 24; n = n + 1)
                            if (expand_target == {n[4:0], 1'b0})
                                syndrome[13*(2*n) +: 13] <= reduce(square_raw(read_syndrome));
                    if (pointer == 8'd24 && expand_valid) begin
                        pointer <= 8'd3;
                        phase   <= PHASE_ITERATE;
                    end
                end

                PHASE_ITERATE, PHASE_SCALE: begin
                    tick    <= tick + 5'd1;
                    pointer <= pointer - 8'd1;
                    if (tick <= 5'd24)
                        read_valid <= 1'b1;
                    if (tick == 5'd0) begin
                        previous_lambda    <= 13'd0;
                        previous_auxiliary <= 13'd0;
                    end

                    // Close the iteration once the next discrepancy is summed
                    if (!scaling && tick == ITERATION_TICKS - 1) begin
                        tick      <= 5'd0;
                        pointer   <= {2'd0, iteration, 1'b1} + 8'd4;
                        delta     <= reduce(accumulator);
                        iteration <= iteration + 5'd1;
                        if (change) begin
                            length <= {iteration, 1'b1} - length;
                            gamma  <= delta;
                        end
                        if (iteration == LAST_ITERATION) begin
                            phase <= PHASE_SCALE;
                            power <= 13'd1;
                        end
                    end

                    if (scaling && tick == 5'd27) begin
                        phase        <= PHASE_IDLE;
                        result_valid <= 1'b1;
                    end
                end
            endcase

            // Read lambda(j), B(j-1) and the syndrome for the next discrepancy
            read_index     <= tick;
            read_lambda    <= lambda[12:0];
            read_auxiliary <= auxiliary[12:0];
            read_syndrome  <= syndrome_read;

            // Multiply by gamma and delta
            if (read_valid) begin
                product_raw      <= multiply_raw(gamma_operand, read_lambda)
                                  ^ multiply_raw(delta_operand, read_auxiliary);
                product_syndrome <= read_syndrome;
                product_index    <= read_index;
                if (scaling) begin
                    power <= power_next;
                end else begin
                    previous_lambda    <= read_lambda;
                    previous_auxiliary <= read_auxiliary;
                end
            end

            // Turn the rings, writing B(j) at the tail and lambda(j) two places ahead
            if (turn) begin
                auxiliary[26*13-1:0]   <= auxiliary[27*13-1:13];
                auxiliary[26*13 +: 13] <= (read_valid && !scaling)
                                        ? (change ? previous_lambda : previous_auxiliary)
                                        : auxiliary[12:0];
                lambda[24*13-1:0]      <= lambda[25*13-1:13];
                lambda[24*13 +: 13]    <= product_valid ? new_coefficient : lambda[25*13 +: 13];
                lambda[25*13 +: 13]    <= lambda[26*13 +: 13];
                lambda[26*13 +: 13]    <= lambda[12:0];
            end

            // Keep the new coefficient for the discrepancy
            if (product_valid) begin
                update_coefficient <= new_coefficient;
                update_syndrome    <= product_syndrome;
                update_index       <= product_index;
            end

            // Multiply by the syndrome
            if (update_valid) begin
                term_raw   <= multiply_raw(update_coefficient, update_syndrome);
                term_index <= update_index;
            end

            // Sum the next discrepancy
            if (term_valid)
                accumulator <= (term_index == 5'd0) ? term_raw : accumulator ^ term_raw;
        end
    end

endmodule

`default_nettype wire
