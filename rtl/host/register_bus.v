// Core register bus
`default_nettype none

module register_bus #(
    parameter UNIT_TIMEOUT   = 64,
    parameter BRIDGE_TIMEOUT = 1023
) (
    input  wire         clk_core,
    input  wire         rst_core,

    input  wire         bus_valid,
    output wire         bus_ready,
    input  wire         bus_write,
    input  wire [15:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_rsp_valid,
    output reg          bus_rsp_dropped,
    output reg          bus_rsp_in_reset,
    output reg  [31:0]  bus_rsp_rdata,

    output reg          reg_valid,
    output reg          reg_write,
    output reg  [15:0]  reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire [7:0]   unit_ack,
    input  wire [255:0] unit_rdata,

    input  wire         clk_flash,
    input  wire         rst_flash,
    output wire         flash_reg_valid,
    output wire         flash_reg_write,
    output wire [15:0]  flash_reg_addr,
    output wire [31:0]  flash_reg_wdata,
    input  wire         flash_reg_ack,
    input  wire [31:0]  flash_reg_rdata,

    input  wire         clk_eth_tx,
    input  wire         rst_eth_tx,
    output wire         eth_tx_reg_valid,
    output wire         eth_tx_reg_write,
    output wire [15:0]  eth_tx_reg_addr,
    output wire [31:0]  eth_tx_reg_wdata,
    input  wire         eth_tx_reg_ack,
    input  wire [31:0]  eth_tx_reg_rdata,

    input  wire         clk_eth_rx,
    input  wire         rst_eth_rx,
    output wire         eth_rx_reg_valid,
    output wire         eth_rx_reg_write,
    output wire [15:0]  eth_rx_reg_addr,
    output wire [31:0]  eth_rx_reg_wdata,
    input  wire         eth_rx_reg_ack,
    input  wire [31:0]  eth_rx_reg_rdata,

    output reg          record_enable,
    output reg          monitor_enable,
    output reg          playback_enable,
    input  wire         recording,
    input  wire         link_locked,
    input  wire         media_full,
    input  wire         power_fail_active,
    output reg          command_valid,
    output reg  [7:0]   command_code,
    input  wire         command_finish,
    input  wire         command_failed,
    output reg          time_load,
    output reg  [47:0]  time_load_value,
    input  wire [47:0]  time_now,
    input  wire [7:0]   interrupt_sources,
    output reg          interrupt_pending
);

    localparam ADDRESS_ID               = 8'h00;
    localparam ADDRESS_CONTROL          = 8'h08;
    localparam ADDRESS_STATUS           = 8'h0C;
    localparam ADDRESS_COMMAND          = 8'h10;
    localparam ADDRESS_COMMAND_RESULT   = 8'h14;
    localparam ADDRESS_TIME_LOAD_HIGH   = 8'h18;
    localparam ADDRESS_TIME_LOAD_LOW    = 8'h1C;
    localparam ADDRESS_TIME_NOW_HIGH    = 8'h20;
    localparam ADDRESS_TIME_NOW_LOW     = 8'h24;
    localparam ADDRESS_INTERRUPT_STATUS = 8'h28;
    localparam ADDRESS_INTERRUPT_ENABLE = 8'h2C;

    localparam STATE_IDLE   = 2'd0;
    localparam STATE_UNIT   = 2'd1;
    localparam STATE_BRIDGE = 2'd2;

    // Remote domain resets seen from the core
    wire flash_in_reset;
    wire eth_tx_in_reset;
    wire eth_rx_in_reset;

    sync_reset flash_reset_view  (.clk(clk_core), .reset_in(rst_flash),  .reset_out(flash_in_reset));
    sync_reset eth_tx_reset_view (.clk(clk_core), .reset_in(rst_eth_tx), .reset_out(eth_tx_in_reset));
    sync_reset eth_rx_reset_view (.clk(clk_core), .reset_in(rst_eth_rx), .reset_out(eth_rx_in_reset));

    // Domain bridges
    reg  [2:0]  bridge_valid;
    wire [2:0]  bridge_ready;
    wire [2:0]  bridge_rsp_valid;
    wire [2:0]  bridge_dropped;
    wire [98:0] bridge_rsp_data;
    wire [146:0] remote_request_data;
    wire [2:0]  remote_request_valid;
    wire [2:0]  remote_request_ready;
    wire [2:0]  remote_response_valid;
    wire [98:0] remote_response_data;
    reg  [48:0] request;

    wire [2:0] remote_clock = {clk_eth_rx, clk_eth_tx, clk_flash};
    wire [2:0] remote_reset = {rst_eth_rx, rst_eth_tx, rst_flash};

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : remote_bridge
            handshake_bridge #(
                .REQ_WIDTH(49),
                .RSP_WIDTH(33)
            ) bridge (
                .src_clk       (clk_core),
                .src_reset     (rst_core),
                .src_valid     (bridge_valid[i]),
                .src_ready     (bridge_ready[i]),
                .src_data      (request),
                .src_rsp_valid (bridge_rsp_valid[i]),
                .src_rsp_data  (bridge_rsp_data[33*i +: 33]),
                .src_dropped   (bridge_dropped[i]),
                .dst_clk       (remote_clock[i]),
                .dst_reset     (remote_reset[i]),
                .dst_valid     (remote_request_valid[i]),
                .dst_ready     (remote_request_ready[i]),
                .dst_data      (remote_request_data[49*i +: 49]),
                .dst_rsp_valid (remote_response_valid[i]),
                .dst_rsp_data  (remote_response_data[33*i +: 33])
            );
        end
    endgenerate

    register_domain_port #(.TIMEOUT_CYCLES(UNIT_TIMEOUT)) flash_port (
        .clk            (clk_flash),
        .reset          (rst_flash),
        .request_valid  (remote_request_valid[0]),
        .request_ready  (remote_request_ready[0]),
        .request_data   (remote_request_data[48:0]),
        .response_valid (remote_response_valid[0]),
        .response_data  (remote_response_data[32:0]),
        .reg_valid      (flash_reg_valid),
        .reg_write      (flash_reg_write),
        .reg_addr       (flash_reg_addr),
        .reg_wdata      (flash_reg_wdata),
        .reg_ack        (flash_reg_ack),
        .reg_rdata      (flash_reg_rdata)
    );

    register_domain_port #(.TIMEOUT_CYCLES(UNIT_TIMEOUT)) eth_tx_port (
        .clk            (clk_eth_tx),
        .reset          (rst_eth_tx),
        .request_valid  (remote_request_valid[1]),
        .request_ready  (remote_request_ready[1]),
        .request_data   (remote_request_data[97:49]),
        .response_valid (remote_response_valid[1]),
        .response_data  (remote_response_data[65:33]),
        .reg_valid      (eth_tx_reg_valid),
        .reg_write      (eth_tx_reg_write),
        .reg_addr       (eth_tx_reg_addr),
        .reg_wdata      (eth_tx_reg_wdata),
        .reg_ack        (eth_tx_reg_ack),
        .reg_rdata      (eth_tx_reg_rdata)
    );

    register_domain_port #(.TIMEOUT_CYCLES(UNIT_TIMEOUT)) eth_rx_port (
        .clk            (clk_eth_rx),
        .reset          (rst_eth_rx),
        .request_valid  (remote_request_valid[2]),
        .request_ready  (remote_request_ready[2]),
        .request_data   (remote_request_data[146:98]),
        .response_valid (remote_response_valid[2]),
        .response_data  (remote_response_data[98:66]),
        .reg_valid      (eth_rx_reg_valid),
        .reg_write      (eth_rx_reg_write),
        .reg_addr       (eth_rx_reg_addr),
        .reg_wdata      (eth_rx_reg_wdata),
        .reg_ack        (eth_rx_reg_ack),
        .reg_rdata      (eth_rx_reg_rdata)
    );

    // Decode the incoming access
    wire [3:0] space = bus_addr[15:12];
    wire [3:0] unit  = bus_addr[11:8];
    reg  [1:0] remote;
    reg        remote_in_reset;

    always @* begin
        case (space)
            4'h1:    begin remote = 2'd0; remote_in_reset = flash_in_reset;  end
            4'h2:    begin remote = 2'd1; remote_in_reset = eth_tx_in_reset; end
            default: begin remote = 2'd2; remote_in_reset = eth_rx_in_reset; end
        endcase
    end

    reg  [1:0]  state;
    reg  [9:0]  timer;
    reg  [32:0] active_response;
    reg  [2:0]  active_unit;
    reg  [1:0]  active_remote;
    reg         command_busy;
    reg         command_done;
    reg         command_fail;
    reg  [7:0]  interrupt_status;
    reg  [7:0]  interrupt_enable;
    reg  [31:0] time_now_low_latch;

    assign bus_ready = state == STATE_IDLE && !rst_core;

    // Response of the active bridge
    always @* begin
        case (active_remote)
            2'd0:    active_response = bridge_rsp_data[32:0];
            2'd1:    active_response = bridge_rsp_data[65:33];
            default: active_response = bridge_rsp_data[98:66];
        endcase
    end

    // Global block read data
    reg [31:0] global_rdata;
    always @* begin
        case (bus_addr[7:0])
            ADDRESS_ID:               global_rdata = 32'h52535352;
            ADDRESS_CONTROL:          global_rdata = {29'd0, playback_enable, monitor_enable, record_enable};
            ADDRESS_STATUS:           global_rdata = {27'd0, command_busy, power_fail_active, media_full,
                                                      link_locked, recording};
            ADDRESS_COMMAND_RESULT:   global_rdata = {16'd0, command_code, 6'd0, command_fail, command_done};
            ADDRESS_TIME_NOW_HIGH:    global_rdata = {16'd0, time_now[47:32]};
            ADDRESS_TIME_NOW_LOW:     global_rdata = time_now_low_latch;
            ADDRESS_INTERRUPT_STATUS: global_rdata = {24'd0, interrupt_status};
            ADDRESS_INTERRUPT_ENABLE: global_rdata = {24'd0, interrupt_enable};
            default:                  global_rdata = 32'd0;
        endcase
    end

    wire global_write = bus_valid && bus_ready && bus_write && space == 4'h0 && unit == 4'h0;
    wire global_read  = bus_valid && bus_ready && !bus_write && space == 4'h0 && unit == 4'h0;

    always @(posedge clk_core) begin
        if (rst_core) begin
            state              <= STATE_IDLE;
            timer              <= 10'd0;
            active_unit        <= 3'd0;
            active_remote      <= 2'd0;
            request            <= 49'd0;
            bridge_valid       <= 3'd0;
            bus_rsp_valid      <= 1'b0;
            bus_rsp_dropped    <= 1'b0;
            bus_rsp_in_reset   <= 1'b0;
            bus_rsp_rdata      <= 32'd0;
            reg_valid          <= 1'b0;
            reg_write          <= 1'b0;
            reg_addr           <= 16'd0;
            reg_wdata          <= 32'd0;
            record_enable      <= 1'b0;
            monitor_enable     <= 1'b0;
            playback_enable    <= 1'b0;
            command_valid      <= 1'b0;
            command_code       <= 8'd0;
            command_busy       <= 1'b0;
            command_done       <= 1'b0;
            command_fail       <= 1'b0;
            time_load          <= 1'b0;
            time_load_value    <= 48'd0;
            interrupt_status   <= 8'd0;
            interrupt_enable   <= 8'd0;
            interrupt_pending  <= 1'b0;
            time_now_low_latch <= 32'd0;
        end else begin
            bus_rsp_valid    <= 1'b0;
            bus_rsp_in_reset <= 1'b0;
            reg_valid        <= 1'b0;
            bridge_valid  <= 3'd0;
            command_valid <= 1'b0;
            time_load     <= 1'b0;

            // Collect interrupt sources
            interrupt_status  <= interrupt_status | interrupt_sources;
            interrupt_pending <= |(interrupt_status & interrupt_enable);

            // Track the running command
            if (command_busy && command_finish) begin
                command_busy <= 1'b0;
                command_done <= 1'b1;
                command_fail <= command_failed;
            end

            case (state)
                STATE_IDLE: if (bus_valid) begin
                    request <= {bus_write, bus_addr, bus_wdata};
                    timer   <= 10'd0;
                    if (space == 4'h0 && unit == 4'h0) begin
                        bus_rsp_valid   <= 1'b1;
                        bus_rsp_dropped <= 1'b0;
                        bus_rsp_rdata   <= bus_write ? 32'd0 : global_rdata;
                    end else if (space == 4'h0) begin
                        state       <= STATE_UNIT;
                        active_unit <= unit[2:0];
                        reg_valid   <= 1'b1;
                        reg_write   <= bus_write;
                        reg_addr    <= bus_addr;
                        reg_wdata   <= bus_wdata;
                    end else if (space <= 4'h3 && !remote_in_reset && bridge_ready[remote]) begin
                        state                <= STATE_BRIDGE;
                        active_remote        <= remote;
                        bridge_valid[remote] <= 1'b1;
                    end else begin
                        bus_rsp_valid    <= 1'b1;
                        bus_rsp_dropped  <= 1'b1;
                        bus_rsp_in_reset <= space <= 4'h3 && remote_in_reset;
                        bus_rsp_rdata    <= 32'd0;
                    end
                end

                STATE_UNIT: begin
                    timer <= timer + 10'd1;
                    if (unit_ack[active_unit]) begin
                        state           <= STATE_IDLE;
                        bus_rsp_valid   <= 1'b1;
                        bus_rsp_dropped <= 1'b0;
                        bus_rsp_rdata   <= unit_rdata[32*active_unit +: 32];
                    end else if (timer == UNIT_TIMEOUT) begin
                        state           <= STATE_IDLE;
                        bus_rsp_valid   <= 1'b1;
                        bus_rsp_dropped <= 1'b1;
                        bus_rsp_rdata   <= 32'd0;
                    end
                end

                default: begin
                    timer <= timer + 10'd1;
                    if (bridge_rsp_valid[active_remote]) begin
                        state           <= STATE_IDLE;
                        bus_rsp_valid   <= 1'b1;
                        bus_rsp_dropped <= active_response[32];
                        bus_rsp_rdata   <= active_response[31:0];
                    end else if (bridge_dropped[active_remote] || timer == BRIDGE_TIMEOUT) begin
                        // A bridge still busy after the timeout refuses further accesses until it drains
                        state            <= STATE_IDLE;
                        bus_rsp_valid    <= 1'b1;
                        bus_rsp_dropped  <= 1'b1;
                        bus_rsp_in_reset <= bridge_dropped[active_remote];
                        bus_rsp_rdata    <= 32'd0;
                    end
                end
            endcase

            // Global block writes
            if (global_write) begin
                case (bus_addr[7:0])
                    ADDRESS_CONTROL: begin
                        record_enable   <= bus_wdata[0];
                        monitor_enable  <= bus_wdata[1];
                        playback_enable <= bus_wdata[2];
                    end
                    ADDRESS_COMMAND: if (!command_busy) begin
                        command_valid <= 1'b1;
                        command_code  <= bus_wdata[7:0];
                        command_busy  <= 1'b1;
                        command_done  <= 1'b0;
                        command_fail  <= 1'b0;
                    end
                    ADDRESS_TIME_LOAD_HIGH: time_load_value[47:32] <= bus_wdata[15:0];
                    ADDRESS_TIME_LOAD_LOW: begin
                        time_load_value[31:0] <= bus_wdata;
                        time_load             <= 1'b1;
                    end
                    ADDRESS_INTERRUPT_STATUS: interrupt_status <= (interrupt_status & ~bus_wdata[7:0]) | interrupt_sources;
                    ADDRESS_INTERRUPT_ENABLE: interrupt_enable <= bus_wdata[7:0];
                    default: ;
                endcase
            end

            // Latch the low time word
            if (global_read && bus_addr[7:0] == ADDRESS_TIME_NOW_HIGH)
                time_now_low_latch <= time_now[31:0];
        end
    end

endmodule

`default_nettype wire
