// Gigabit Ethernet MAC

`default_nettype none

module eth_mac (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         clk_eth_tx,
    input  wire         rst_eth_tx,
    input  wire         clk_eth_rx,
    input  wire         rst_eth_rx,

    input  wire         tx_reg_valid,
    input  wire         tx_reg_write,
    input  wire [15:0]  tx_reg_addr,
    input  wire [31:0]  tx_reg_wdata,
    output wire         tx_reg_ack,
    output wire [31:0]  tx_reg_rdata,

    input  wire         rx_reg_valid,
    input  wire         rx_reg_write,
    input  wire [15:0]  rx_reg_addr,
    input  wire [31:0]  rx_reg_wdata,
    output wire         rx_reg_ack,
    output wire [31:0]  rx_reg_rdata,

    input  wire         datagram_valid,
    output wire         datagram_ready,
    input  wire [31:0]  datagram_data,
    input  wire         datagram_first,
    input  wire         datagram_last,

    output wire         command_valid,
    input  wire         command_ready,
    output wire [7:0]   command_code,
    output wire [15:0]  command_recording,
    output wire [31:0]  command_first_frame,
    output wire [31:0]  command_frame_count,
    output wire [15:0]  command_request,

    output wire         tx_paused,

    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    output wire         rgmii_txc,
    output wire [3:0]   rgmii_txd,
    output wire         rgmii_tx_ctl,

    output wire         phy_mdc,
    output wire         phy_mdio_out,
    output wire         phy_mdio_oe,
    input  wire         phy_mdio_in,
    output wire         phy_reset_n
);

    // Register both register ports next to their MACs
    // The ports sit with the register bus across the device, and their address
    // decode is several levels deep, so each access arrives a cycle later.
    reg         tx_port_valid, tx_port_write;
    reg  [15:0] tx_port_addr;
    reg  [31:0] tx_port_wdata;
    reg         rx_port_valid, rx_port_write;
    reg  [15:0] rx_port_addr;
    reg  [31:0] rx_port_wdata;

    always @(posedge clk_eth_tx) begin
        tx_port_valid <= tx_reg_valid && !rst_eth_tx;
        tx_port_write <= tx_reg_write;
        tx_port_addr  <= tx_reg_addr;
        tx_port_wdata <= tx_reg_wdata;
    end

    always @(posedge clk_eth_rx) begin
        rx_port_valid <= rx_reg_valid && !rst_eth_rx;
        rx_port_write <= rx_reg_write;
        rx_port_addr  <= rx_reg_addr;
        rx_port_wdata <= rx_reg_wdata;
    end

    // Datagram words from the core
    wire        tx_word_valid;
    wire        tx_word_ready;
    wire [33:0] tx_word;

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) datagram_fifo (
        .wr_clk(clk_core), .wr_reset(rst_core),
        .wr_valid(datagram_valid), .wr_ready(datagram_ready),
        .wr_data({datagram_first, datagram_last, datagram_data}), .wr_level(),
        .rd_clk(clk_eth_tx), .rd_reset(rst_eth_tx),
        .rd_valid(tx_word_valid), .rd_ready(tx_word_ready), .rd_data(tx_word), .rd_level()
    );

    // ARP requests from receive to transmit
    wire        rx_message_valid;
    wire        rx_message_ready;
    wire [79:0] rx_message;
    wire        tx_message_valid;
    wire        tx_message_ready;
    wire [79:0] tx_message;

    async_fifo #(.WIDTH(80), .DEPTH_LOG2(2)) message_fifo (
        .wr_clk(clk_eth_rx), .wr_reset(rst_eth_rx),
        .wr_valid(rx_message_valid), .wr_ready(rx_message_ready), .wr_data(rx_message), .wr_level(),
        .rd_clk(clk_eth_tx), .rd_reset(rst_eth_tx),
        .rd_valid(tx_message_valid), .rd_ready(tx_message_ready), .rd_data(tx_message), .rd_level()
    );

    // Pause times from receive to transmit
    // These have their own FIFO because an ARP reply held by a pause must
    // not block the PAUSE frame that ends it.
    wire        rx_pause_valid;
    wire        rx_pause_ready;
    wire [15:0] rx_pause_quanta;
    wire        tx_pause_valid;
    wire        tx_pause_ready;
    wire [15:0] tx_pause_quanta;

    async_fifo #(.WIDTH(16), .DEPTH_LOG2(2)) pause_fifo (
        .wr_clk(clk_eth_rx), .wr_reset(rst_eth_rx),
        .wr_valid(rx_pause_valid), .wr_ready(rx_pause_ready), .wr_data(rx_pause_quanta), .wr_level(),
        .rd_clk(clk_eth_tx), .rd_reset(rst_eth_tx),
        .rd_valid(tx_pause_valid), .rd_ready(tx_pause_ready), .rd_data(tx_pause_quanta), .rd_level()
    );

    // Control datagrams from receive to core
    // A bridge holds one datagram, which is enough because playback takes a
    // command in every cycle outside its reset and the round trip of about
    // fifteen eth_rx cycles is shorter than the shortest frame.
    wire         rx_command_valid;
    wire         rx_command_ready;
    wire [103:0] rx_command;
    wire [103:0] core_command;

    handshake_bridge #(.REQ_WIDTH(104), .RSP_WIDTH(1)) command_bridge (
        .src_clk(clk_eth_rx), .src_reset(rst_eth_rx),
        .src_valid(rx_command_valid), .src_ready(rx_command_ready), .src_data(rx_command),
        .src_rsp_valid(), .src_rsp_data(), .src_dropped(),
        .dst_clk(clk_core), .dst_reset(rst_core),
        .dst_valid(command_valid), .dst_ready(command_ready), .dst_data(core_command),
        .dst_rsp_valid(1'b1), .dst_rsp_data(1'b0)
    );

    assign {command_code, command_recording, command_first_frame,
            command_frame_count, command_request} = core_command;

    // Addresses and control port from transmit to receive
    wire        config_request;
    wire        config_answer;
    wire [95:0] config_answer_data;
    wire        config_offer;
    wire        config_taken;
    wire        config_reply;
    wire [95:0] config_reply_data;

    handshake_bridge #(.REQ_WIDTH(1), .RSP_WIDTH(96)) config_bridge (
        .src_clk(clk_eth_rx), .src_reset(rst_eth_rx),
        .src_valid(config_request), .src_ready(), .src_data(1'b0),
        .src_rsp_valid(config_answer), .src_rsp_data(config_answer_data), .src_dropped(),
        .dst_clk(clk_eth_tx), .dst_reset(rst_eth_tx),
        .dst_valid(config_offer), .dst_ready(config_taken), .dst_data(),
        .dst_rsp_valid(config_reply), .dst_rsp_data(config_reply_data)
    );

    // Pause state for the core
    wire paused;

    sync_bit paused_sync (.clk(clk_core), .d(paused), .q(tx_paused));

    // Transmit side
    wire [7:0] tx_byte;
    wire       tx_en;

    eth_tx_mac transmit (
        .clk(clk_eth_tx), .reset(rst_eth_tx),
        .reg_valid(tx_port_valid), .reg_write(tx_port_write), .reg_addr(tx_port_addr),
        .reg_wdata(tx_port_wdata), .reg_ack(tx_reg_ack), .reg_rdata(tx_reg_rdata),
        .dgram_valid(tx_word_valid), .dgram_ready(tx_word_ready), .dgram_data(tx_word[31:0]),
        .dgram_first(tx_word[33]), .dgram_last(tx_word[32]),
        .message_valid(tx_message_valid), .message_ready(tx_message_ready), .message_data(tx_message),
        .pause_valid(tx_pause_valid), .pause_ready(tx_pause_ready), .pause_quanta(tx_pause_quanta),
        .config_valid(config_offer), .config_ready(config_taken),
        .config_answer(config_reply), .config_data(config_reply_data),
        .paused(paused),
        .tx_byte(tx_byte), .tx_en(tx_en),
        .phy_mdc(phy_mdc), .phy_mdio_out(phy_mdio_out), .phy_mdio_oe(phy_mdio_oe),
        .phy_mdio_in(phy_mdio_in), .phy_reset_n(phy_reset_n)
    );

    eth_rgmii_tx transmit_pins (
        .clk(clk_eth_tx), .tx_byte(tx_byte), .tx_en(tx_en), .tx_er(1'b0),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl)
    );

    // Receive side
    wire [7:0] rx_byte;
    wire       rx_dv;
    wire       rx_er;

    eth_rgmii_rx receive_pins (
        .clk(clk_eth_rx), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er)
    );

    eth_rx_mac receive (
        .clk(clk_eth_rx), .reset(rst_eth_rx),
        .reg_valid(rx_port_valid), .reg_write(rx_port_write), .reg_addr(rx_port_addr),
        .reg_wdata(rx_port_wdata), .reg_ack(rx_reg_ack), .reg_rdata(rx_reg_rdata),
        .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er),
        .config_request(config_request), .config_answer(config_answer),
        .config_data(config_answer_data),
        .message_valid(rx_message_valid), .message_ready(rx_message_ready), .message_data(rx_message),
        .pause_valid(rx_pause_valid), .pause_ready(rx_pause_ready), .pause_quanta(rx_pause_quanta),
        .control_valid(rx_command_valid), .control_ready(rx_command_ready), .control_data(rx_command)
    );

endmodule

`default_nettype wire
