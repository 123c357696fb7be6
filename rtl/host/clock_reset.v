// Clock and reset controller
`default_nettype none

module clock_reset #(
    parameter LOCK_CYCLES     = 256,
    parameter WINDOW_CYCLES   = 64,
    parameter WORD_MINIMUM    = 93,
    parameter STOP_CYCLES     = 100,
    parameter RESTART_CYCLES  = 16,
    parameter GOOD_WINDOWS    = 4,
    parameter RXC_STOP_CYCLES = 50,
    parameter RXC_GOOD_CYCLES = 255
) (
    input  wire        clk_mgmt,
    input  wire        board_reset_n,
    input  wire        pll_a_locked,
    input  wire        pll_b_locked,

    input  wire        clk_word,
    input  wire        clk_core,
    input  wire        clk_flash,
    input  wire        clk_eth_rx,
    input  wire        clk_eth_tx,

    output wire        rst_mgmt,
    output wire        rst_word,
    output wire        rst_core,
    output wire        rst_flash,
    output wire        rst_eth_rx,
    output wire        rst_eth_tx,
    output wire [4:0]  domain_reset,

    output reg         eclk_stop,
    output reg         clkdiv_reset,
    output wire        forwarded_clock_present,
    output wire        rxc_present,

    input  wire        mgmt_reg_valid,
    input  wire        mgmt_reg_write,
    input  wire [11:0] mgmt_reg_addr,
    input  wire [31:0] mgmt_reg_wdata,
    output reg  [31:0] mgmt_reg_rdata
);

    localparam MONITOR_STOP    = 2'd0;
    localparam MONITOR_RELEASE = 2'd1;
    localparam MONITOR_CHECK   = 2'd2;
    localparam MONITOR_UP      = 2'd3;

    // Board reset
    sync_reset mgmt_reset_sync (.clk(clk_mgmt), .reset_in(!board_reset_n), .reset_out(rst_mgmt));

    // PLL lock
    wire pll_a_sync;
    wire pll_b_sync;
    reg  [8:0] pll_a_count;
    reg  [8:0] pll_b_count;
    reg  pll_a_good;
    reg  pll_b_good;

    sync_bit pll_a_sync_bit (.clk(clk_mgmt), .d(pll_a_locked), .q(pll_a_sync));
    sync_bit pll_b_sync_bit (.clk(clk_mgmt), .d(pll_b_locked), .q(pll_b_sync));

    always @(posedge clk_mgmt) begin
        if (rst_mgmt || !pll_a_sync) begin
            pll_a_count <= 9'd0;
            pll_a_good  <= 1'b0;
        end else if (pll_a_count == LOCK_CYCLES - 1) begin
            pll_a_good  <= 1'b1;
        end else begin
            pll_a_count <= pll_a_count + 9'd1;
        end

        if (rst_mgmt || !pll_b_sync) begin
            pll_b_count <= 9'd0;
            pll_b_good  <= 1'b0;
        end else if (pll_b_count == LOCK_CYCLES - 1) begin
            pll_b_good  <= 1'b1;
        end else begin
            pll_b_count <= pll_b_count + 9'd1;
        end
    end

    // Count word and RXC cycles in their own clocks
    // These counters have no reset because the monitor itself resets their domains.
    reg [3:0] word_count = 4'd0;
    reg [3:0] word_gray  = 4'd0;
    reg [3:0] rxc_count  = 4'd0;
    reg [3:0] rxc_gray   = 4'd0;

    always @(posedge clk_word) begin
        word_count <= word_count + 4'd1;
        word_gray  <= (word_count + 4'd1) ^ ((word_count + 4'd1) >> 1);
    end

    always @(posedge clk_eth_rx) begin
        rxc_count <= rxc_count + 4'd1;
        rxc_gray  <= (rxc_count + 4'd1) ^ ((rxc_count + 4'd1) >> 1);
    end

    wire [3:0] word_gray_sync;
    wire [3:0] rxc_gray_sync;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gray
            sync_bit word_bit (.clk(clk_mgmt), .d(word_gray[i]), .q(word_gray_sync[i]));
            sync_bit rxc_bit  (.clk(clk_mgmt), .d(rxc_gray[i]),  .q(rxc_gray_sync[i]));
        end
    endgenerate

    // Convert to binary
    reg [3:0] word_binary;
    reg [3:0] word_previous;
    reg [3:0] rxc_previous_gray;
    integer   b;

    always @* begin
        word_binary[3] = word_gray_sync[3];
        for (b = 2; b >= 0; b = b - 1)
            word_binary[b] = word_binary[b + 1] ^ word_gray_sync[b];
    end

    wire [3:0] word_step = word_binary - word_previous;

    // Word-clock monitor
    reg  [1:0]  monitor_state;
    reg  [6:0]  window_timer;
    reg  [7:0]  window_count;
    reg  [6:0]  stop_timer;
    reg  [4:0]  restart_timer;
    reg  [2:0]  good_windows;
    reg         window_started;
    reg  [7:0]  loss_count;
    wire        window_end   = window_timer == WINDOW_CYCLES - 1;
    wire [7:0]  window_total = window_count + {4'd0, word_step};
    wire        window_short = window_total < WORD_MINIMUM;

    assign forwarded_clock_present = monitor_state == MONITOR_UP;

    always @(posedge clk_mgmt) begin
        if (rst_mgmt) begin
            monitor_state <= MONITOR_STOP;
            window_timer  <= 7'd0;
            window_count  <= 8'd0;
            stop_timer    <= 7'd0;
            restart_timer <= 5'd0;
            good_windows  <= 3'd0;
            window_started <= 1'b0;
            loss_count    <= 8'd0;
            word_previous <= 4'd0;
            eclk_stop     <= 1'b1;
            clkdiv_reset  <= 1'b1;
        end else begin
            word_previous <= word_binary;

            // Time windows and stops
            if (window_end) begin
                window_timer <= 7'd0;
                window_count <= 8'd0;
            end else begin
                window_timer <= window_timer + 7'd1;
                window_count <= window_total;
            end

            if (word_step != 4'd0)
                stop_timer <= 7'd0;
            else if (stop_timer != STOP_CYCLES)
                stop_timer <= stop_timer + 7'd1;

            case (monitor_state)
                MONITOR_STOP: begin
                    eclk_stop     <= 1'b1;
                    clkdiv_reset  <= 1'b1;
                    restart_timer <= restart_timer + 5'd1;
                    if (restart_timer == RESTART_CYCLES - 1) begin
                        restart_timer <= 5'd0;
                        monitor_state <= MONITOR_RELEASE;
                    end
                end

                // Release CLKDIVF while ECLKSYNCB still holds the edge clock, so the divider starts in phase
                MONITOR_RELEASE: begin
                    clkdiv_reset  <= 1'b0;
                    restart_timer <= restart_timer + 5'd1;
                    if (restart_timer == RESTART_CYCLES - 1) begin
                        restart_timer <= 5'd0;
                        eclk_stop      <= 1'b0;
                        good_windows   <= 3'd0;
                        window_started <= 1'b0;
                        stop_timer     <= 7'd0;
                        monitor_state  <= MONITOR_CHECK;
                    end
                end

                // Start the first window in the cycle after the first word step
                // The restart of ECLKSYNCB and CLKDIVF and the Gray synchronizer
                // would otherwise cost the first window several counts.
                MONITOR_CHECK: if (!window_started) begin
                    window_timer <= 7'd0;
                    window_count <= 8'd0;
                    if (word_step != 4'd0)
                        window_started <= 1'b1;
                    else if (stop_timer == STOP_CYCLES)
                        monitor_state <= MONITOR_STOP;
                end else if (window_end) begin
                    if (window_short) begin
                        monitor_state <= MONITOR_STOP;
                    end else if (good_windows == GOOD_WINDOWS - 1) begin
                        monitor_state <= MONITOR_UP;
                    end else begin
                        good_windows <= good_windows + 3'd1;
                    end
                end

                default: if ((window_end && window_short) || stop_timer == STOP_CYCLES) begin
                    monitor_state <= MONITOR_STOP;
                    if (loss_count != 8'hFF)
                        loss_count <= loss_count + 8'd1;
                end
            endcase
        end
    end

    // RXC monitor
    reg [5:0] rxc_idle;
    reg [7:0] rxc_active;

    assign rxc_present = rxc_active == RXC_GOOD_CYCLES;

    always @(posedge clk_mgmt) begin
        if (rst_mgmt) begin
            rxc_previous_gray <= 4'd0;
            rxc_idle          <= 6'd0;
            rxc_active        <= 8'd0;
        end else begin
            rxc_previous_gray <= rxc_gray_sync;
            if (rxc_gray_sync != rxc_previous_gray)
                rxc_idle <= 6'd0;
            else if (rxc_idle != RXC_STOP_CYCLES)
                rxc_idle <= rxc_idle + 6'd1;

            if (rxc_idle == RXC_STOP_CYCLES)
                rxc_active <= 8'd0;
            else if (rxc_active != RXC_GOOD_CYCLES)
                rxc_active <= rxc_active + 8'd1;
        end
    end

    // Registers
    reg [4:0] reset_hold;

    always @(posedge clk_mgmt) begin
        if (rst_mgmt) begin
            reset_hold     <= 5'd0;
            mgmt_reg_rdata <= 32'd0;
        end else begin
            if (mgmt_reg_valid && mgmt_reg_write && mgmt_reg_addr == 12'h000)
                reset_hold <= mgmt_reg_wdata[4:0];
            case (mgmt_reg_addr)
                12'h000: mgmt_reg_rdata <= {27'd0, reset_hold};
                12'h004: mgmt_reg_rdata <= {16'd0, loss_count, 4'd0, rxc_present,
                                            forwarded_clock_present, pll_b_sync, pll_a_sync};
                default: mgmt_reg_rdata <= 32'd0;
            endcase
        end
    end

    // Reset requests, registered so no glitch reaches an asynchronous reset input
    reg [4:0] request;

    always @(posedge clk_mgmt) begin
        if (rst_mgmt) begin
            request <= 5'b11111;
        end else begin
            request[0] <= reset_hold[0] || !forwarded_clock_present;
            request[1] <= reset_hold[1] || !pll_a_good;
            request[2] <= reset_hold[2] || !pll_a_good;
            request[3] <= reset_hold[3] || !rxc_present;
            request[4] <= reset_hold[4] || !pll_b_good;
        end
    end

    // Per-domain reset release
    wire [4:0] request_all = request | {5{rst_mgmt}};

    sync_reset word_reset_sync   (.clk(clk_word),   .reset_in(request_all[0]), .reset_out(rst_word));
    sync_reset core_reset_sync   (.clk(clk_core),   .reset_in(request_all[1]), .reset_out(rst_core));
    sync_reset flash_reset_sync  (.clk(clk_flash),  .reset_in(request_all[2]), .reset_out(rst_flash));
    sync_reset eth_rx_reset_sync (.clk(clk_eth_rx), .reset_in(request_all[3]), .reset_out(rst_eth_rx));
    sync_reset eth_tx_reset_sync (.clk(clk_eth_tx), .reset_in(request_all[4]), .reset_out(rst_eth_tx));

    // Reset view for the host port
    // Use three stages, one more than the bridge hold, so the view never clears before the bridge is ready.
    wire [4:0] reset_seen;

    sync_bit #(.STAGES(3)) word_reset_seen   (.clk(clk_mgmt), .d(rst_word),   .q(reset_seen[0]));
    sync_bit #(.STAGES(3)) core_reset_seen   (.clk(clk_mgmt), .d(rst_core),   .q(reset_seen[1]));
    sync_bit #(.STAGES(3)) flash_reset_seen  (.clk(clk_mgmt), .d(rst_flash),  .q(reset_seen[2]));
    sync_bit #(.STAGES(3)) eth_rx_reset_seen (.clk(clk_mgmt), .d(rst_eth_rx), .q(reset_seen[3]));
    sync_bit #(.STAGES(3)) eth_tx_reset_seen (.clk(clk_mgmt), .d(rst_eth_tx), .q(reset_seen[4]));

    assign domain_reset = request_all | reset_seen;

endmodule

`default_nettype wire
