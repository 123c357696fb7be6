// Power-fail sequencer
`default_nettype none

module power_fail #(
    parameter JOURNAL_DELAY_CYCLES = 1800,
    parameter CLOSE_LIMIT_CYCLES   = 45000,
    parameter CLOSE_SETTLE_CYCLES  = 32,
    parameter QUIESCE_CYCLES       = 486000,
    parameter DEADLINE_CYCLES      = 855000,
    parameter PROTECT_CYCLES       = 90
) (
    input  wire       clk_core,
    input  wire       rst_core,
    input  wire       power_fail_core,
    input  wire       journal_done,
    input  wire       recording,

    output reg        pf_stop,
    output reg        pf_quiesce,
    output reg        journal_request,
    output reg        write_protect,
    output reg        pf_done,
    output wire       pf_active,
    output wire [7:0] pf_state
);

    localparam STATE_IDLE    = 3'd0;
    localparam STATE_STOP    = 3'd1;
    localparam STATE_JOURNAL = 3'd2;
    localparam STATE_PROTECT = 3'd3;
    localparam STATE_DONE    = 3'd4;

    reg [2:0]  state;
    reg [19:0] elapsed;
    reg        journal_written;
    reg        journal_late;
    reg [5:0]  closed_cycles;
    wire       closed = closed_cycles == CLOSE_SETTLE_CYCLES;

    // Count the cycles since the framer's close, so the index has stored the closed entry
    always @(posedge clk_core) begin
        if (rst_core || recording)
            closed_cycles <= 6'd0;
        else if (!closed)
            closed_cycles <= closed_cycles + 6'd1;
    end

    assign pf_state  = {journal_late, journal_written, 3'd0, state};
    assign pf_active = state != STATE_IDLE;

    always @(posedge clk_core) begin
        if (rst_core) begin
            state           <= STATE_IDLE;
            elapsed         <= 20'd0;
            journal_written <= 1'b0;
            journal_late    <= 1'b0;
            pf_stop         <= 1'b0;
            pf_quiesce      <= 1'b0;
            journal_request <= 1'b0;
            write_protect   <= 1'b0;
            pf_done         <= 1'b0;
        end else begin
            if (state != STATE_IDLE && elapsed != DEADLINE_CYCLES)
                elapsed <= elapsed + 20'd1;

            if (journal_request && journal_done) begin
                journal_request <= 1'b0;
                journal_written <= 1'b1;
            end

            case (state)
                // Stop the data path at once
                STATE_IDLE: if (power_fail_core) begin
                    state      <= STATE_STOP;
                    pf_stop    <= 1'b1;
                    pf_quiesce <= 1'b1;
                end

                // Build the journal once the framer has closed the recording, which waits for the striper's
                // zero padding of its open unit, or at the close limit if the close never comes
                STATE_STOP: if ((elapsed >= JOURNAL_DELAY_CYCLES && closed) || elapsed == CLOSE_LIMIT_CYCLES) begin
                    state           <= STATE_JOURNAL;
                    journal_request <= 1'b1;
                end

                // Protect once the journal is written and every program in flight has had its maximum time
                STATE_JOURNAL: begin
                    if ((journal_written && elapsed >= QUIESCE_CYCLES) || elapsed == DEADLINE_CYCLES) begin
                        state         <= STATE_PROTECT;
                        write_protect <= 1'b1;
                        journal_late  <= !journal_written && !(journal_request && journal_done);
                        elapsed       <= DEADLINE_CYCLES - PROTECT_CYCLES;
                    end
                end

                // Let WP_N reach every channel before reporting done
                STATE_PROTECT: if (elapsed == DEADLINE_CYCLES) begin
                    state   <= STATE_DONE;
                    pf_done <= 1'b1;
                end

                default: ;
            endcase
        end
    end

endmodule

`default_nettype wire
