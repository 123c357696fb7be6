// Four-state reset check

`timescale 1ns / 1ps

module tb_top_x;

    reg         clk_50m = 1'b0;
    reg         board_reset_n = 1'b0;
    reg         lvds_clk = 1'b0;
    reg         rgmii_rxc = 1'b0;
    wire [3:0]  qspi_io;
    wire        host_irq_n, power_fail_done, rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n, phy_mdio;
    wire [3:0]  led, rgmii_txd;
    wire [63:0] nand_dq;
    wire [7:0]  nand_cle, nand_ale, nand_we_n, nand_re_n, nand_wp_n, nand_rb_n;
    wire [15:0] nand_ce_n;
    int         failures = 0;
    int         samples = 0;
    int         dq_unknown = 0;

    // Pull the bidirectional pins up, so an X on them means an unknown enable or driven value
    pullup (phy_mdio);
    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : dq_pull
            pullup (nand_dq[i]);
        end
        for (i = 0; i < 8; i = i + 1) begin : rb_pull
            pullup (nand_rb_n[i]);
        end
        for (i = 0; i < 4; i = i + 1) begin : io_pull
            pullup (qspi_io[i]);
        end
    endgenerate

    robin_top dut (
        .clk_50m(clk_50m), .board_reset_n(board_reset_n),
        .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io(qspi_io), .host_irq_n(host_irq_n),
        .power_fail_n(1'b1), .power_fail_done(power_fail_done), .led(led),
        .lvds_clk(lvds_clk), .lvds_data(4'h0),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
        .nand_dq(nand_dq), .nand_cle(nand_cle), .nand_ale(nand_ale), .nand_we_n(nand_we_n),
        .nand_re_n(nand_re_n), .nand_wp_n(nand_wp_n), .nand_ce_n(nand_ce_n), .nand_rb_n(nand_rb_n)
    );

    // Take the DQ output enables from the tristate registers, since an X on nand_dq alone may be data
    wire [63:0] dq_tristate;
    genvar j;
    generate
        for (i = 0; i < 8; i = i + 1) begin : dq_channel
            for (j = 0; j < 8; j = j + 1) begin : dq_bit
                assign dq_tristate[8 * i + j] = dut.onfi[i].channel_unit.pads.dq_pin[j].tristate;
            end
        end
    endgenerate

    // Controls and status words of the AES engine and the decryptor, which reach no pin before a key load
    wire [12:0] engine_controls = {dut.xts_engine.in_ready, dut.xts_engine.out_valid, dut.xts_engine.out_first,
                                   dut.xts_engine.out_last, dut.xts_engine.encrypt_on, dut.xts_engine.key_valid,
                                   dut.xts_engine.key_busy, dut.xts_engine.key_unused,
                                   dut.xts_engine.media_register_written,
                                   dut.xts_engine.tweak_ready, dut.xts_engine.tweak_done,
                                   dut.xts_engine.round_key_write, dut.xts_engine.reg_ack};
    wire [34:0] decryptor_controls = {dut.xts_decryptor.tweak_valid, dut.xts_decryptor.buffer_read,
                                      dut.xts_decryptor.buffer_write, dut.xts_decryptor.queued_slots,
                                      dut.xts_decryptor.dropped_slots};

    always #10.0 clk_50m = ~clk_50m;
    always #3.333 lvds_clk = ~lvds_clk;
    always #4.0 rgmii_rxc = ~rgmii_rxc;

    // Report one output group that holds an X or Z
    task automatic check_output(string name, logic [63:0] value, int width);
        logic [63:0] mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
        if (^(value & mask) === 1'bx) begin
            failures++;
            if (failures <= 20)
                $display("tb_top_x: unknown %s = %h at %0.3f us", name, value & mask, $realtime / 1000.0);
        end
    endtask

    // Every output and bidirectional pin of robin_top
    task automatic check_controls();
        samples++;
        check_output("host_irq_n", host_irq_n, 1);
        check_output("power_fail_done", power_fail_done, 1);
        check_output("led", led, 4);
        check_output("qspi_io", qspi_io, 4);
        check_output("rgmii_txc", rgmii_txc, 1);
        check_output("rgmii_tx_ctl", rgmii_tx_ctl, 1);
        check_output("rgmii_txd", rgmii_txd, 4);
        check_output("phy_mdc", phy_mdc, 1);
        check_output("phy_mdio", phy_mdio, 1);
        check_output("phy_reset_n", phy_reset_n, 1);
        check_output("nand_cle", nand_cle, 8);
        check_output("nand_ale", nand_ale, 8);
        check_output("nand_we_n", nand_we_n, 8);
        check_output("nand_re_n", nand_re_n, 8);
        check_output("nand_wp_n", nand_wp_n, 8);
        check_output("nand_ce_n", nand_ce_n, 16);
        check_output("nand_dq output enables", dq_tristate, 64);
        check_output("xts_engine controls", engine_controls, 13);
        check_output("xts_engine check_value", dut.xts_engine.check_value, 32);
        check_output("xts_engine media_register", dut.xts_engine.media_register, 32);
        check_output("xts_decryptor controls", decryptor_controls, 35);
        check_output("xts_decryptor frames_decrypted", dut.xts_decryptor.frames_decrypted, 32);
        check_output("xts_decryptor frames_dropped", dut.xts_decryptor.frames_dropped, 32);
        if (^nand_dq === 1'bx) dq_unknown++;
    endtask

    initial begin
        $display("tb_top_x: board reset");
        #(1000.0);
        board_reset_n = 1'b1;
        wait (dut.pll_a_locked === 1'b1 && dut.pll_b_locked === 1'b1);
        $display("tb_top_x: PLLs locked at %0.1f us", $realtime / 1000.0);

        // Wait for every domain to leave reset
        wait (dut.rst_mgmt === 1'b0 && dut.rst_core === 1'b0 && dut.rst_flash === 1'b0 && dut.rst_eth_tx === 1'b0
              && dut.rst_eth_rx === 1'b0 && dut.rst_word === 1'b0);
        $display("tb_top_x: every domain out of reset at %0.1f us", $realtime / 1000.0);

        // Sample on both edges of the 50 MHz clock for 80 us
        repeat (4000) begin
            @(posedge clk_50m);
            check_controls();
            @(negedge clk_50m);
            check_controls();
        end
        $display("tb_top_x: %0d samples of 23 output groups, %0d unknown", samples, failures);

        // Check the playback request registers, which a start before any register write would use
        check_output("PLAYBACK_FIRST_FRAME", dut.playback.request_first_frame, 32);
        check_output("PLAYBACK_FRAME_COUNT", dut.playback.request_frame_count, 32);
        check_output("PLAYBACK_REQUEST", dut.playback.request_number, 16);
        $display("tb_top_x: playback request registers %h %h %h after reset", dut.playback.request_first_frame,
                 dut.playback.request_frame_count, dut.playback.request_number);
        $display("tb_top_x: nand_dq data unknown in %0d samples while driven (data, not counted as a failure)", dq_unknown);
        if (failures == 0) $display("tb_top_x: PASS");
        else $display("tb_top_x: FAIL");
        $finish;
    end

endmodule
