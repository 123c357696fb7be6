// Ethernet and playback testbench

`timescale 1ps/1ps

`include "robin_defs.vh"

module tb_eth;

    // Clocks, with the receive clock a little off the transmit clock
    logic clk_core = 0;
    logic clk_eth_tx = 0;
    logic clk_eth_rx = 0;
    always #5556 clk_core = !clk_core;
    always #4000 clk_eth_tx = !clk_eth_tx;
    always #4001 clk_eth_rx = !clk_eth_rx;

    logic rst_core = 1;
    logic rst_eth_tx = 1;
    logic rst_eth_rx = 1;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("  pass: %s", what);
        end else begin
            failed++;
            $display("  FAIL: %s", what);
        end
    endtask

    // The transmit MAC starts its checksum with a step bit of its own beside stage_start, both taken from
    // LOAD; count the cycles where they differ
    int checksum_step_cycles = 0;
    int checksum_step_errors = 0;

    always @(posedge clk_eth_tx)
        if (!rst_eth_tx) begin
            if (mac.transmit.stage_start) checksum_step_cycles++;
            if (mac.transmit.checksum_at[0] !== mac.transmit.stage_start) begin
                if (checksum_step_errors == 0)
                    check(1'b0, $sformatf("the checksum's first step equals stage_start, first difference at %0t", $time));
                checksum_step_errors++;
            end
        end

    // Device under test
    logic        tx_reg_valid = 0, tx_reg_write = 0;
    logic [15:0] tx_reg_addr = 0;
    logic [31:0] tx_reg_wdata = 0;
    wire         tx_reg_ack;
    wire  [31:0] tx_reg_rdata;
    logic        rx_reg_valid = 0, rx_reg_write = 0;
    logic [15:0] rx_reg_addr = 0;
    logic [31:0] rx_reg_wdata = 0;
    wire         rx_reg_ack;
    wire  [31:0] rx_reg_rdata;
    logic        core_reg_valid = 0, core_reg_write = 0;
    logic [15:0] core_reg_addr = 0;
    logic [31:0] core_reg_wdata = 0;
    wire         core_reg_ack;
    wire  [31:0] core_reg_rdata;

    wire        datagram_valid, datagram_ready, datagram_first, datagram_last;
    wire [31:0] datagram_data;
    wire        command_valid, command_ready;
    wire [7:0]  command_code;
    wire [15:0] command_recording, command_request;
    wire [31:0] command_first_frame, command_frame_count;
    wire        tx_paused;

    logic [3:0] rgmii_rxd = 0;
    logic       rgmii_rx_ctl = 0;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire  [3:0] rgmii_txd;
    wire        phy_mdc, phy_mdio_out, phy_mdio_oe, phy_reset_n;
    logic       phy_mdio_in = 1;

    logic        playback_enable = 1;
    logic        monitor_enable = 0;
    wire         rec_query_valid;
    wire  [15:0] rec_query_number;
    logic        rec_answer_valid = 0;
    logic [23:0] rec_first_unit = 0, rec_last_unit = 0;
    logic        rec_found = 0;
    wire         map_valid;
    logic        map_ready = 0;
    wire  [23:0] map_unit;
    logic        map_done = 0;
    logic [3:0]  map_die = 0;
    logic [10:0] map_block_pair = 0;
    logic [8:0]  map_page = 0;
    logic        map_gap = 0, map_beyond = 0;
    wire         sub_valid;
    logic        sub_ready = 0;
    wire  [63:0] sub_data;
    logic        cpl_valid = 0;
    wire         cpl_ready;
    logic [31:0] cpl_data = 0;
    logic        rd_valid = 0;
    wire         rd_ready;
    logic [31:0] rd_data = 0;
    logic        rd_header = 0, rd_last = 0;
    wire  [15:0] read_room;
    logic        frame_valid = 0, frame_ready = 0, frame_first = 0, frame_last = 0;
    logic [31:0] frame_data = 0;

    eth_mac mac (
        .clk_core(clk_core), .rst_core(rst_core),
        .clk_eth_tx(clk_eth_tx), .rst_eth_tx(rst_eth_tx),
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx),
        .tx_reg_valid(tx_reg_valid), .tx_reg_write(tx_reg_write), .tx_reg_addr(tx_reg_addr),
        .tx_reg_wdata(tx_reg_wdata), .tx_reg_ack(tx_reg_ack), .tx_reg_rdata(tx_reg_rdata),
        .rx_reg_valid(rx_reg_valid), .rx_reg_write(rx_reg_write), .rx_reg_addr(rx_reg_addr),
        .rx_reg_wdata(rx_reg_wdata), .rx_reg_ack(rx_reg_ack), .rx_reg_rdata(rx_reg_rdata),
        .datagram_valid(datagram_valid), .datagram_ready(datagram_ready), .datagram_data(datagram_data),
        .datagram_first(datagram_first), .datagram_last(datagram_last),
        .command_valid(command_valid), .command_ready(command_ready), .command_code(command_code),
        .command_recording(command_recording), .command_first_frame(command_first_frame),
        .command_frame_count(command_frame_count), .command_request(command_request),
        .tx_paused(tx_paused),
        .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .phy_mdc(phy_mdc), .phy_mdio_out(phy_mdio_out), .phy_mdio_oe(phy_mdio_oe),
        .phy_mdio_in(phy_mdio_in), .phy_reset_n(phy_reset_n)
    );

    playback player (
        .clk_core(clk_core), .rst_core(rst_core),
        .reg_valid(core_reg_valid), .reg_write(core_reg_write), .reg_addr(core_reg_addr),
        .reg_wdata(core_reg_wdata), .reg_ack(core_reg_ack), .reg_rdata(core_reg_rdata),
        .playback_enable(playback_enable), .monitor_enable(monitor_enable),
        .rec_query_valid(rec_query_valid), .rec_query_number(rec_query_number),
        .rec_answer_valid(rec_answer_valid), .rec_first_unit(rec_first_unit),
        .rec_last_unit(rec_last_unit), .rec_found(rec_found),
        .map_valid(map_valid), .map_ready(map_ready), .map_unit(map_unit), .map_done(map_done),
        .map_die(map_die), .map_block_pair(map_block_pair), .map_page(map_page),
        .map_gap(map_gap), .map_beyond(map_beyond),
        .sub_valid(sub_valid), .sub_ready(sub_ready), .sub_data(sub_data),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
        .rd_header(rd_header), .rd_last(rd_last), .read_room(read_room),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_first(frame_first), .frame_last(frame_last),
        .command_valid(command_valid), .command_ready(command_ready), .command_code(command_code),
        .command_recording(command_recording), .command_first_frame(command_first_frame),
        .command_frame_count(command_frame_count), .command_request(command_request),
        .datagram_valid(datagram_valid), .datagram_ready(datagram_ready), .datagram_data(datagram_data),
        .datagram_first(datagram_first), .datagram_last(datagram_last),
        .tx_paused(tx_paused)
    );

`include "tb_eth_peer.svh"
`include "tb_eth_owner.svh"
`include "tb_eth_cases.svh"

endmodule
