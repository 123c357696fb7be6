// Recorder top-level testbench

`timescale 1ns / 1ps

module tb_top;

    parameter real DIE_TIME_SCALE = 0.01;
    parameter int  DIE_TIMING_CORNER = 0;
    parameter int  TRAINING_BLOCKS = 4;

    // Wait for a load or journal command to end
    // A load after a recording reads the journal, probes 128 units, reads pages 0 to 7 of the 16 next pairs and
    // writes its page, which takes about 5 ms at typical die timings, so allow twice that.
    localparam real COMMAND_LIMIT_US = 10000.0;

    // Register addresses
    localparam bit [15:0] ID = 16'h0000;
    localparam bit [15:0] CONTROL = 16'h0008;
    localparam bit [15:0] STATUS = 16'h000c;
    localparam bit [15:0] COMMAND = 16'h0010;
    localparam bit [15:0] COMMAND_RESULT = 16'h0014;
    localparam bit [15:0] TIME_LOAD_HIGH = 16'h0018;
    localparam bit [15:0] TIME_LOAD_LOW = 16'h001c;
    localparam bit [15:0] TIME_NOW_HIGH = 16'h0020;
    localparam bit [15:0] INTERRUPT_STATUS = 16'h0028;
    localparam bit [15:0] INTERRUPT_ENABLE = 16'h002c;
    localparam bit [15:0] FRAMER_GAPS = 16'h0114;
    localparam bit [15:0] FREE_SLOTS = 16'h0200;
    localparam bit [15:0] LOWEST_FREE_SLOTS = 16'h0204;
    localparam bit [15:0] SLOT_WAITS = 16'h0210;
    localparam bit [15:0] FRAMES_DROPPED = 16'h0214;
    localparam bit [15:0] FREE_BUFFERS = 16'h0220;
    localparam bit [15:0] LOWEST_FREE_BUFFERS = 16'h0224;
    localparam bit [15:0] BUFFER_WAITS = 16'h0228;
    localparam bit [15:0] POOL_STALE = 16'h022c;
    localparam bit [15:0] NEXT_UNIT = 16'h0400;
    localparam bit [15:0] NEXT_RECORDING = 16'h0404;
    localparam bit [15:0] INDEX_FLAGS = 16'h042c;
    localparam bit [15:0] BAD_PAIRS = 16'h0430;
    localparam bit [15:0] PLAYBACK_RECORDING = 16'h0500;
    localparam bit [15:0] PLAYBACK_FIRST_FRAME = 16'h0504;
    localparam bit [15:0] PLAYBACK_FRAME_COUNT = 16'h0508;
    localparam bit [15:0] PLAYBACK_CONTROL = 16'h050c;
    localparam bit [15:0] PLAYBACK_STATUS = 16'h0510;
    localparam bit [15:0] PLAYBACK_REQUEST = 16'h0518;
    localparam bit [15:0] LINK_RATE = 16'h051c;
    localparam bit [15:0] UNCORRECTABLE = 16'h0520;
    localparam bit [15:0] LOST_FRAMES = 16'h0524;
    localparam bit [15:0] SKIPPED_FRAMES = 16'h0528;
    localparam bit [15:0] K1_STAGE = 16'h0600;
    localparam bit [15:0] K2_STAGE = 16'h0620;
    localparam bit [15:0] KEY_COMMAND = 16'h0640;
    localparam bit [15:0] ENCRYPTION_MODE = 16'h0644;
    localparam bit [15:0] KEY_STATUS = 16'h0648;
    localparam bit [15:0] KEY_CHECK = 16'h064c;
    localparam bit [15:0] MEDIA_GENERATION = 16'h0650;
    localparam bit [15:0] ENCRYPTED_FRAMES = 16'h0654;
    localparam bit [15:0] DECRYPTED_FRAMES = 16'h0658;
    localparam bit [15:0] DECRYPTION_DROPPED = 16'h065c;
    localparam bit [15:0] MEDIA_NUMBER = 16'h0664;
    localparam bit [15:0] LOCAL_MAC_HIGH = 16'h2000;
    localparam bit [15:0] LOCAL_MAC_LOW = 16'h2004;
    localparam bit [15:0] LOCAL_IP = 16'h2008;
    localparam bit [15:0] DEST_MAC_HIGH = 16'h200c;
    localparam bit [15:0] DEST_MAC_LOW = 16'h2010;
    localparam bit [15:0] DEST_IP = 16'h2014;
    localparam bit [15:0] PORTS = 16'h2018;
    localparam bit [15:0] PHY_CONTROL = 16'h201c;
    localparam bit [15:0] TX_DATAGRAMS = 16'h2028;
    localparam bit [15:0] RX_FRAMES = 16'h3000;
    localparam bit [15:0] RX_ARP_REQUESTS = 16'h300c;
    localparam bit [15:0] RX_PAUSE_FRAMES = 16'h3010;
    localparam bit [15:0] RX_STATUS = 16'h3018;
    localparam bit [15:0] RESET_HOLD = 16'h4000;
    localparam bit [15:0] CLOCK_STATUS = 16'h4004;

    localparam real FRAME_NS = 2016.0 / 149.85 * 1000.0;
    localparam real ROUND_NS = 3440000.0;

    // Board nets
    reg         clk_50m = 1'b0;
    reg         board_reset_n = 1'b0;
    wire        qspi_sck, qspi_cs_n;
    wire [3:0]  qspi_io;
    wire        host_irq_n;
    wire        power_fail_n, power_fail_done;
    wire [3:0]  led;
    wire        lvds_clk;
    wire [3:0]  lvds_data;
    wire        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_rxd, rgmii_txd;
    wire        phy_mdc, phy_reset_n;
    tri1        phy_mdio;
    wire [63:0] nand_dq;
    wire [7:0]  nand_cle, nand_ale, nand_we_n, nand_re_n, nand_wp_n;
    wire [15:0] nand_ce_n;
    tri1 [7:0]  nand_rb_n;

    robin_top dut (
        .clk_50m(clk_50m), .board_reset_n(board_reset_n),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io), .host_irq_n(host_irq_n),
        .power_fail_n(power_fail_n), .power_fail_done(power_fail_done), .led(led),
        .lvds_clk(lvds_clk), .lvds_data(lvds_data),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
        .nand_dq(nand_dq), .nand_cle(nand_cle), .nand_ale(nand_ale), .nand_we_n(nand_we_n),
        .nand_re_n(nand_re_n), .nand_wp_n(nand_wp_n), .nand_ce_n(nand_ce_n), .nand_rb_n(nand_rb_n)
    );

    // Sixteen dies, die c + 8e on channel c with chip enable e
    genvar channel;
    generate
        for (channel = 0; channel < 8; channel++) begin : bus
            nand_die #(.DIE(channel), .TIME_SCALE(DIE_TIME_SCALE), .TIMING_CORNER(DIE_TIMING_CORNER),
                       .T_REA_NS(channel == 3 ? 16.0 : 20.0), .T_BOARD_NS(channel == 3 ? 0.2 : (channel == 6 ? 1.5 : 0.8))) die0 (
                .dq(nand_dq[8 * channel +: 8]), .cle(nand_cle[channel]), .ale(nand_ale[channel]),
                .ce_n(nand_ce_n[2 * channel]), .we_n(nand_we_n[channel]), .re_n(nand_re_n[channel]),
                .wp_n(nand_wp_n[channel]), .rb_n(nand_rb_n[channel])
            );
            nand_die #(.DIE(channel + 8), .TIME_SCALE(DIE_TIME_SCALE), .TIMING_CORNER(DIE_TIMING_CORNER),
                       .T_REA_NS(channel == 3 ? 16.0 : 20.0), .T_BOARD_NS(channel == 3 ? 0.2 : (channel == 6 ? 1.5 : 0.8))) die1 (
                .dq(nand_dq[8 * channel +: 8]), .cle(nand_cle[channel]), .ale(nand_ale[channel]),
                .ce_n(nand_ce_n[2 * channel + 1]), .we_n(nand_we_n[channel]), .re_n(nand_re_n[channel]),
                .wp_n(nand_wp_n[channel]), .rb_n(nand_rb_n[channel])
            );
        end
    endgenerate

    // Port models
    qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));
    lvds_source #(.TRAINING_BLOCKS(TRAINING_BLOCKS)) source (.lvds_clk(lvds_clk), .lvds_data(lvds_data));
    rgmii_peer peer (.txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd),
                     .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd));
    power_fail_driver power (.power_fail_n(power_fail_n), .power_fail_done(power_fail_done), .nand_wp_n(nand_wp_n));

`ifdef TOP_TRACE
    // Event trace, written only with +trace=<file>
    trace_monitor trace ();
`endif

    // Oscillator with drift
    real oscillator_ppm = 20.0;
    real oscillator_drift = 0.0;
    always begin
        real half_ns = 10.0 / (1.0 + oscillator_ppm * 1.0e-6);
        #(half_ns);
        clk_50m = ~clk_50m;
        oscillator_ppm += oscillator_drift * half_ns * 1.0e-6;
        if (oscillator_ppm > 100.0 || oscillator_ppm < -100.0) oscillator_drift = -oscillator_drift;
    end

    // Progress every 500 us of simulated time
    initial forever begin
        #(500000.0);
        $display("tb_top: %0.1f ms simulated", $realtime / 1.0e6);
    end

    // Run state
    string scenario = "record_playback";
    string out_dir = "build/top/run";
    int    frames_to_record = 48;
    int    failures = 0;
    int    facts = 0;
    int    request_number = 1;
    bit    encryption_on = 0;

    task automatic fail(string message);
        failures++;
        $display("tb_top: FAIL %s at %0t", message, $realtime);
    endtask

    task automatic note(string message);
        $display("tb_top: %s at %0.1f us", message, $realtime / 1000.0);
    endtask

    task automatic fact(string line);
        $fwrite(facts, "%s\n", line);
        $fflush(facts);
    endtask

    // Register access with retries on dropped accesses
    task automatic reg_read(bit [15:0] address, output bit [31:0] data);
        bit [7:0] status;
        for (int attempt = 0; attempt < 20; attempt++) begin
            host.read(address, status, data);
            if (status[7:4] != 4'ha) fail($sformatf("status byte %02x has no Ah tag", status));
            if (status[0]) return;
            #(2000.0);
        end
        fail($sformatf("read of %04x never valid", address));
    endtask

    task automatic reg_write(bit [15:0] address, bit [31:0] data);
        bit [7:0] status;
        for (int attempt = 0; attempt < 20; attempt++) begin
            host.write(address, data);
            host.status(status);
            if (!status[1]) return;
            #(2000.0);
        end
        fail($sformatf("write of %04x always dropped", address));
    endtask

    task automatic expect_read(bit [15:0] address, bit [31:0] expected, string what);
        bit [31:0] data;
        reg_read(address, data);
        if (data !== expected) fail($sformatf("%s: read %08x, expected %08x", what, data, expected));
    endtask

    task automatic wait_register(bit [15:0] address, bit [31:0] mask, bit [31:0] value, real timeout_us, string what);
        bit [31:0] data;
        realtime start = $realtime;
        forever begin
            reg_read(address, data);
            if ((data & mask) == value) return;
            if ($realtime - start > timeout_us * 1000.0) begin
                fail($sformatf("timeout waiting for %s (%04x reads %08x)", what, address, data));
                return;
            end
            #(5000.0);
        end
    endtask

    // Bring-up
    task automatic bring_up();
        bit [31:0] data;
        note("board reset");
        board_reset_n = 1'b0;
        #(1000.0);
        board_reset_n = 1'b1;
        #(20000.0);
        expect_read(ID, 32'h52535352, "ID register");
        wait_register(CLOCK_STATUS, 32'h3, 32'h3, 200.0, "PLL lock");
        note("configure Ethernet");
        reg_write(LOCAL_MAC_HIGH, {16'h0, peer.recorder_mac[47:32]});
        reg_write(LOCAL_MAC_LOW, peer.recorder_mac[31:0]);
        reg_write(LOCAL_IP, peer.recorder_ip);
        reg_write(DEST_MAC_HIGH, {16'h0, peer.peer_mac[47:32]});
        reg_write(DEST_MAC_LOW, peer.peer_mac[31:0]);
        reg_write(DEST_IP, peer.peer_ip);
        reg_write(PORTS, {peer.peer_port, peer.control_port});
        reg_write(PHY_CONTROL, 32'h0);
        reg_write(LINK_RATE, 32'h0);
        expect_read(DEST_IP, peer.peer_ip, "DEST_IP read back");
        expect_read(PORTS, {peer.peer_port, peer.control_port}, "PORTS read back");
        reg_write(TIME_LOAD_HIGH, 32'h0000_0123);
        reg_write(TIME_LOAD_LOW, 32'h4567_0000);
        reg_read(TIME_NOW_HIGH, data);
        if (data[15:0] != 16'h0123) fail($sformatf("time base high word %08x after load", data));

        // Load the index, and format new dies, whose failed load leaves the index not loaded
        note("load index");
        reg_write(COMMAND, 3);
        #(5000.0);
        wait_register(COMMAND_RESULT, 32'h1, 32'h1, COMMAND_LIMIT_US, "load index done");
        reg_read(COMMAND_RESULT, data);
        if (data == 32'h0000_0303) begin
            reg_read(INDEX_FLAGS, data);
            if (data[7]) fail($sformatf("INDEX_FLAGS %08x after the failed load of blank dies", data));
            format_media(scenario != "encrypted_refused");
        end
        reg_read(INDEX_FLAGS, data);
        if (!data[7]) fail($sformatf("INDEX_FLAGS %08x after bring-up", data));
    endtask

    task automatic start_link();
        bit [31:0] data;
        note("start LVDS source");
        source.start({out_dir, "/source.txt"});
        wait_register(STATUS, 32'h2, 32'h2, 2000.0, "link locked");
    endtask

    // Record for a number of frame times
    task automatic record(int frames, output int number);
        bit [31:0] data;
        reg_read(NEXT_RECORDING, data);
        number = data[15:0];
        note($sformatf("record %0d frames as recording %0d", frames, number));
        reg_write(CONTROL, 32'h5);
        wait_register(STATUS, 32'h1, 32'h1, 500.0, "recording open");
        #(frames * FRAME_NS);
        reg_write(CONTROL, 32'h4);
        wait_register(STATUS, 32'h1, 32'h0, 2000.0, "recording closed");
        fact($sformatf("recording %0d", number));
        if (encryption_on) begin
            reg_read(MEDIA_GENERATION, data);
            fact($sformatf("recording_generation %0d %0d", number, data[15:0]));
        end
    endtask

    // Wait until every die has been idle for a while
    task automatic wait_flash_idle(real idle_us);
        realtime quiet_since = $realtime;
        while ($realtime - quiet_since < idle_us * 1000.0) begin
            #(1000.0);
            if (!all_dies_idle()) quiet_since = $realtime;
        end
    endtask

    // Wait until every allocated unit is on flash, then for the dies to go quiet
    function automatic bit page_on_die(int die, int block, int page);
        case (die)
            0: page_on_die = bus[0].die0.page_programmed(block, page);
            1: page_on_die = bus[1].die0.page_programmed(block, page);
            2: page_on_die = bus[2].die0.page_programmed(block, page);
            3: page_on_die = bus[3].die0.page_programmed(block, page);
            4: page_on_die = bus[4].die0.page_programmed(block, page);
            5: page_on_die = bus[5].die0.page_programmed(block, page);
            6: page_on_die = bus[6].die0.page_programmed(block, page);
            7: page_on_die = bus[7].die0.page_programmed(block, page);
            8: page_on_die = bus[0].die1.page_programmed(block, page);
            9: page_on_die = bus[1].die1.page_programmed(block, page);
            10: page_on_die = bus[2].die1.page_programmed(block, page);
            11: page_on_die = bus[3].die1.page_programmed(block, page);
            12: page_on_die = bus[4].die1.page_programmed(block, page);
            13: page_on_die = bus[5].die1.page_programmed(block, page);
            14: page_on_die = bus[6].die1.page_programmed(block, page);
            default: page_on_die = bus[7].die1.page_programmed(block, page);
        endcase
    endfunction

    // Pair that a scenario has had marked bad, which its die skips
    int skipped_die = -1;
    int skipped_pair = -1;

    // Unit on both planes of its pair, with no pair skipped
    function automatic bit unit_on_flash(int unit);
        int local_unit = unit / 16;
        int block = 2 * (4 + local_unit / 512);
        return page_on_die(unit % 16, block, local_unit % 512) && page_on_die(unit % 16, block + 1, local_unit % 512);
    endfunction

    task automatic wait_units_on_flash(real timeout_us);
        bit [31:0] next_unit;
        int missing;
        realtime start = $realtime;
        reg_read(NEXT_UNIT, next_unit);
        do begin
            missing = 0;
            for (int unit = 0; unit < next_unit && unit < 4096; unit++) begin
                int local_unit = unit / 16;
                int pair = 4 + local_unit / 512;
                int block;
                if (unit % 16 == skipped_die && pair >= skipped_pair) pair++;
                block = 2 * pair;
                if (!page_on_die(unit % 16, block, local_unit % 512) || !page_on_die(unit % 16, block + 1, local_unit % 512))
                    missing++;
            end
            if (missing == 0) break;
            #(10000.0);
        end while ($realtime - start < timeout_us * 1000.0);
        note($sformatf("%0d units allocated, %0d not on flash", next_unit, missing));
        wait_flash_idle(50.0);
    endtask

    function automatic int die_erases(int die);
        case (die)
            0: die_erases = bus[0].die0.erases;
            1: die_erases = bus[1].die0.erases;
            2: die_erases = bus[2].die0.erases;
            3: die_erases = bus[3].die0.erases;
            4: die_erases = bus[4].die0.erases;
            5: die_erases = bus[5].die0.erases;
            6: die_erases = bus[6].die0.erases;
            7: die_erases = bus[7].die0.erases;
            8: die_erases = bus[0].die1.erases;
            9: die_erases = bus[1].die1.erases;
            10: die_erases = bus[2].die1.erases;
            11: die_erases = bus[3].die1.erases;
            12: die_erases = bus[4].die1.erases;
            13: die_erases = bus[5].die1.erases;
            14: die_erases = bus[6].die1.erases;
            default: die_erases = bus[7].die1.erases;
        endcase
    endfunction

    task automatic set_die_time_scale(real scale);
        bus[0].die0.time_scale = scale;
        bus[1].die0.time_scale = scale;
        bus[2].die0.time_scale = scale;
        bus[3].die0.time_scale = scale;
        bus[4].die0.time_scale = scale;
        bus[5].die0.time_scale = scale;
        bus[6].die0.time_scale = scale;
        bus[7].die0.time_scale = scale;
        bus[0].die1.time_scale = scale;
        bus[1].die1.time_scale = scale;
        bus[2].die1.time_scale = scale;
        bus[3].die1.time_scale = scale;
        bus[4].die1.time_scale = scale;
        bus[5].die1.time_scale = scale;
        bus[6].die1.time_scale = scale;
        bus[7].die1.time_scale = scale;
    endtask

    function automatic bit all_dies_idle();
        all_dies_idle = 1;
        if (!(bus[0].die0.ardy && bus[0].die0.rdy && bus[0].die1.ardy && bus[0].die1.rdy)) all_dies_idle = 0;
        if (!(bus[1].die0.ardy && bus[1].die0.rdy && bus[1].die1.ardy && bus[1].die1.rdy)) all_dies_idle = 0;
        if (!(bus[2].die0.ardy && bus[2].die0.rdy && bus[2].die1.ardy && bus[2].die1.rdy)) all_dies_idle = 0;
        if (!(bus[3].die0.ardy && bus[3].die0.rdy && bus[3].die1.ardy && bus[3].die1.rdy)) all_dies_idle = 0;
        if (!(bus[4].die0.ardy && bus[4].die0.rdy && bus[4].die1.ardy && bus[4].die1.rdy)) all_dies_idle = 0;
        if (!(bus[5].die0.ardy && bus[5].die0.rdy && bus[5].die1.ardy && bus[5].die1.rdy)) all_dies_idle = 0;
        if (!(bus[6].die0.ardy && bus[6].die0.rdy && bus[6].die1.ardy && bus[6].die1.rdy)) all_dies_idle = 0;
        if (!(bus[7].die0.ardy && bus[7].die0.rdy && bus[7].die1.ardy && bus[7].die1.rdy)) all_dies_idle = 0;
    endfunction

    // Play a recording back and note its counters
    task automatic play(int number, real timeout_us);
        play_range(number, 0, 0, timeout_us);
    endtask

    // Play count frames from first, or to the end when count is 0
    task automatic play_range(int number, int first, int count, real timeout_us);
        bit [31:0] status, uncorrectable, lost, skipped;
        bit [31:0] decrypted_before, dropped_before, decrypted, dropped;
        int request = request_number++;
        if (encryption_on) begin
            reg_read(DECRYPTED_FRAMES, decrypted_before);
            reg_read(DECRYPTION_DROPPED, dropped_before);
        end
        note($sformatf("play back recording %0d as request %0d", number, request));
        if (first != 0 || count != 0) begin
            note($sformatf("request %0d asks for %0d frames from frame %0d", request, count, first));
            fact($sformatf("played_range %0d first %0d count %0d", request, first, count));
        end
        reg_write(PLAYBACK_RECORDING, number);
        reg_write(PLAYBACK_FIRST_FRAME, first);
        reg_write(PLAYBACK_FRAME_COUNT, count);
        reg_write(PLAYBACK_REQUEST, request);
        reg_write(PLAYBACK_CONTROL, 1);
        #(2000.0);
        wait_register(PLAYBACK_STATUS, 32'h1, 32'h0, timeout_us, "playback done");
        #(20000.0);
        reg_read(PLAYBACK_STATUS, status);
        reg_read(UNCORRECTABLE, uncorrectable);
        reg_read(LOST_FRAMES, lost);
        reg_read(SKIPPED_FRAMES, skipped);
        note($sformatf("request %0d sent %0d frames, %0d uncorrectable, %0d lost, %0d skipped",
                       request, status[31:8], uncorrectable, lost, skipped));
        if (status[2:1] != 0) fail($sformatf("playback status %08x", status));
        fact($sformatf("played %0d request %0d frames %0d uncorrectable %0d lost %0d skipped %0d",
                       number, request, status[31:8], uncorrectable, lost, skipped));

        // Note what the decryptor counted in the request
        if (encryption_on) begin
            reg_read(DECRYPTED_FRAMES, decrypted);
            reg_read(DECRYPTION_DROPPED, dropped);
            note($sformatf("request %0d: %0d frames decrypted, %0d dropped", request, decrypted - decrypted_before,
                           dropped - dropped_before));
            fact($sformatf("decryption request %0d decrypted %0d dropped %0d", request, decrypted - decrypted_before,
                           dropped - dropped_before));
        end
    endtask

    // Dump what the dies hold
    task automatic dump_dies();
        bus[0].die0.dump_pages({out_dir, "/die_00.txt"});
        bus[1].die0.dump_pages({out_dir, "/die_01.txt"});
        bus[2].die0.dump_pages({out_dir, "/die_02.txt"});
        bus[3].die0.dump_pages({out_dir, "/die_03.txt"});
        bus[4].die0.dump_pages({out_dir, "/die_04.txt"});
        bus[5].die0.dump_pages({out_dir, "/die_05.txt"});
        bus[6].die0.dump_pages({out_dir, "/die_06.txt"});
        bus[7].die0.dump_pages({out_dir, "/die_07.txt"});
        bus[0].die1.dump_pages({out_dir, "/die_08.txt"});
        bus[1].die1.dump_pages({out_dir, "/die_09.txt"});
        bus[2].die1.dump_pages({out_dir, "/die_10.txt"});
        bus[3].die1.dump_pages({out_dir, "/die_11.txt"});
        bus[4].die1.dump_pages({out_dir, "/die_12.txt"});
        bus[5].die1.dump_pages({out_dir, "/die_13.txt"});
        bus[6].die1.dump_pages({out_dir, "/die_14.txt"});
        bus[7].die1.dump_pages({out_dir, "/die_15.txt"});
    endtask

    // Domain reset with accesses around its end
    function automatic bit domain_in_reset(int domain);
        case (domain)
            0: domain_in_reset = dut.rst_word;
            1: domain_in_reset = dut.rst_core;
            2: domain_in_reset = dut.rst_flash;
            3: domain_in_reset = dut.rst_eth_rx;
            default: domain_in_reset = dut.rst_eth_tx;
        endcase
    endfunction

    task automatic reset_domain_sweep(int domain, string name);
        bit [15:0] probe_address;
        bit [31:0] probe_value;
        bit [7:0]  status;
        bit [31:0] data;
        int executed = 0, dropped = 0;
        realtime release_time, issue_time;
        real closest_ns = 1.0e9;
        case (domain)
            2: begin probe_address = 16'h1808; probe_value = 32'h0; end
            3: begin probe_address = RX_STATUS; probe_value = 32'h1; end
            4: begin probe_address = DEST_IP; probe_value = peer.peer_ip; end
            default: begin probe_address = ID; probe_value = 32'h52535352; end
        endcase
        if (domain == 2) reg_read(probe_address, probe_value);

        // A reset of eth_tx or core cuts the frame on the wire short
        peer.allow_cut_frames = domain == 1 || domain == 4;
        note($sformatf("reset %s alone, probing %04x", name, probe_address));
        for (int step = 0; step < 8; step++) begin
            fork
                begin
                    wait (domain_in_reset(domain) == 1'b1);
                    wait (domain_in_reset(domain) == 1'b0);
                    release_time = $realtime;
                end
            join_none
            host.write(RESET_HOLD, 32'h1 << domain);
            #(2000.0);

            // Write during reset must never execute
            if (domain == 4) begin
                host.write(DEST_IP, 32'hdead_beef);
                host.status(status);
                if (!status[1]) fail($sformatf("write to %s in reset not reported dropped (status %02x)", name, status));
            end

            // Release, then read after a swept delay
            host.write(RESET_HOLD, 32'h0);
            #(step * 40.0);
            host.read(probe_address, status, data);
            issue_time = $realtime;
            if (status[0]) begin
                executed++;
                if (data !== probe_value) fail($sformatf("%s read after reset end returned %08x, expected %08x", name, data, probe_value));
            end else begin
                dropped++;
            end
            disable fork;
        end
        #(20000.0);
        peer.allow_cut_frames = 0;
        if (peer.cut_frames > 8) fail($sformatf("%0d frames cut short by 8 resets", peer.cut_frames));
        expect_read(probe_address, probe_value, {name, " probe after reset"});
        note($sformatf("%s reset sweep: %0d executed, %0d dropped", name, executed, dropped));
        fact($sformatf("reset %s executed %0d dropped %0d", name, executed, dropped));
    endtask

    // Scenarios
    task automatic run_configure();
        bit [31:0] data;
        bit [7:0] status;
        host.status(status);
        if (status[7:4] != 4'ha) fail($sformatf("status byte %02x", status));
        reg_write(CONTROL, 32'h2);
        expect_read(CONTROL, 32'h2, "CONTROL read back");
        reg_write(CONTROL, 32'h0);
        reg_write(RESET_HOLD, 32'h0);
        expect_read(RESET_HOLD, 32'h0, "RESET_HOLD");
        reg_read(CLOCK_STATUS, data);
        note($sformatf("CLOCK_STATUS %08x", data));
        if (data[1:0] != 2'b11) fail("PLLs not locked");
        if (!data[3]) fail("RXC not seen");
        reg_read(RX_STATUS, data);
        note($sformatf("RX_STATUS %08x", data));
        peer.send_arp_request();
        #(20000.0);
        if (peer.arp_replies != 1) fail($sformatf("%0d ARP replies", peer.arp_replies));
    endtask

    task automatic run_record_playback(int frames);
        int number;
        start_link();
        record(frames, number);
        wait_units_on_flash(2000.0);
        play(number, 20000.0);
    endtask

    task automatic run_format();
        bus[2].die0.mark_factory_bad(2 * 5);
        bus[5].die1.mark_factory_bad(2 * 6 + 1);
        fact("bad 2 5");
        fact("bad 13 6");
        note("format");
        reg_write(COMMAND, 1);
        #(5000.0);
        wait_register(COMMAND_RESULT, 32'h1, 32'h1, 100000.0, "format done");
        expect_read(COMMAND_RESULT, 32'h0000_0101, "format result");
        run_record_playback(frames_to_record);
    endtask

    task automatic run_pause();
        int number;
        start_link();
        record(frames_to_record, number);
        wait_units_on_flash(2000.0);
        fork
            play(number, 20000.0);
            begin
                #(30000.0);
                repeat (4) begin
                    peer.send_pause(16'd200);
                    #(150000.0);
                    peer.send_arp_request();
                    #(20000.0);
                end
                peer.send_pause(16'd1000);
                #(20000.0);
                peer.send_pause(16'd0);
            end
        join
        if (peer.arp_replies != 4) fail($sformatf("%0d ARP replies to 4 requests", peer.arp_replies));
        expect_read(RX_PAUSE_FRAMES, 6, "RX_PAUSE_FRAMES");
        expect_read(RX_ARP_REQUESTS, 4, "RX_ARP_REQUESTS");
    endtask

    task automatic run_bit_errors();
        int number;
        start_link();
        record(frames_to_record, number);
        wait_units_on_flash(2000.0);
        bus[1].die0.set_read_errors(24);
        bus[4].die0.set_read_errors(12);
        bus[6].die1.set_read_errors(30);
        fact("errors 1 24");
        fact("errors 4 12");
        fact("errors 14 30");
        play(number, 20000.0);
    endtask

    task automatic run_program_fail();
        int number;
        bus[2].die0.fail_program(8, 1);
        fact("program_fail 2 4 1");
        start_link();
        record(frames_to_record, number);
        wait_units_on_flash(2000.0);
        play(number, 20000.0);
    endtask

    task automatic run_clock_dropout();
        int first, second;
        bit [31:0] data;
        start_link();
        reg_read(NEXT_RECORDING, data);
        first = data[15:0];
        reg_write(CONTROL, 32'h5);
        wait_register(STATUS, 32'h1, 32'h1, 500.0, "recording open");
        #(8 * FRAME_NS);
        note("forwarded clock dropout of 1 us");
        source.pause_clock(1000.0);
        wait_register(STATUS, 32'h1, 32'h0, 200.0, "recording closed by the dropout");
        wait_register(STATUS, 32'h3, 32'h3, 3000.0, "new recording after dropout");
        #(8 * FRAME_NS);
        note("forwarded clock stop of 3 us");
        source.pause_clock(3000.0);
        wait_register(STATUS, 32'h1, 32'h0, 200.0, "recording closed by the stop");
        wait_register(STATUS, 32'h3, 32'h3, 3000.0, "new recording after stop");
        #(8 * FRAME_NS);
        reg_write(CONTROL, 32'h4);
        wait_register(STATUS, 32'h1, 32'h0, 2000.0, "recording closed");
        reg_read(NEXT_RECORDING, data);
        second = data[15:0];
        reg_read(CLOCK_STATUS, data);
        note($sformatf("%0d recordings, clock losses %0d", second - first, data[15:8]));
        if (second - first != 3) fail($sformatf("expected 3 recordings, got %0d", second - first));
        wait_units_on_flash(2000.0);
        for (int number = first; number < second; number++) begin
            fact($sformatf("recording %0d", number));
            play(number, 20000.0);
        end
    endtask

    task automatic run_record_while_playing();
        int first, second;
        start_link();
        record(32, first);
        wait_units_on_flash(2000.0);
        fork
            play(first, 30000.0);
            record(frames_to_record, second);
        join
        wait_units_on_flash(2000.0);
        play(second, 30000.0);
    endtask

    task automatic run_second_recording();
        int first, second;
        fact("complete_all");
        start_link();
        record(32, first);
        wait_units_on_flash(2000.0);
        record(frames_to_record, second);
        wait_units_on_flash(2000.0);
        play(first, 30000.0);
        play(second, 30000.0);
    endtask

    task automatic run_drift();
        oscillator_ppm = -100.0;
        oscillator_drift = 40.0;
        source.ppm = 100.0;
        source.drift_ppm_per_ms = -40.0;
        peer.ppm = -100.0;
        peer.drift_ppm_per_ms = 60.0;
        run_record_playback(frames_to_record);
    endtask

    task automatic run_command(int code, string name);
        note({"command ", name});
        reg_write(COMMAND, code);
        #(5000.0);
        wait_register(COMMAND_RESULT, 32'h1, 32'h1, COMMAND_LIMIT_US, {name, " done"});
        expect_read(COMMAND_RESULT, (code << 8) | 1, {name, " result"});
    endtask

    task automatic run_reset(int domain, string name);
        int first, second;
        start_link();
        record(32, first);
        wait_units_on_flash(2000.0);
        if (domain == 1) run_command(4, "write journal");
        reg_write(CONTROL, 32'h5);
        fork
            play(first, 30000.0);
            begin
                #(100000.0);
                reset_domain_sweep(domain, name);
            end
        join
        reg_write(CONTROL, 32'h4);
        wait_register(STATUS, 32'h1, 32'h0, 2000.0, "recording closed");
        wait_units_on_flash(2000.0);
        if (domain == 1) run_command(3, "load index");
        note("play the first recording again after the reset");
        play(first, 20000.0);
        fact("complete_last");
    endtask

    task automatic run_rxc_stop();
        bit [7:0] status;
        bit [31:0] data;
        for (int step = 0; step < 6; step++) begin
            fork
                host.read(RX_FRAMES, status, data);
                begin
                    #(300.0 + step * 100.0);
                    peer.stop_rxc(5000.0);
                end
            join
            note($sformatf("read during RXC stop: status %02x data %08x", status, data));
            if (status[7:4] != 4'ha) fail($sformatf("status byte %02x", status));
            #(10000.0);
        end
        expect_read(RX_STATUS, 32'h1, "RX_STATUS after RXC returns");
    endtask

    // Wait for at most 5 ms until die 0 starts a program in its array
    task automatic wait_program_start();
        fork
            begin
                fork
                    begin
                        wait (bus[0].die0.array_kind != 2);
                        wait (bus[0].die0.array_kind == 2);
                    end
                    #(5000000.0);
                join_any
                disable fork;
            end
        join
        if (bus[0].die0.array_kind != 2) fail("die 0 started no program within 5 ms");
    endtask

    task automatic run_power_fail();
        int number;
        bit ok;
        bit [31:0] data;
        start_link();
        reg_read(NEXT_RECORDING, data);
        number = data[15:0];
        fact($sformatf("recording %0d", number));
        reg_write(CONTROL, 32'h1);
        wait_register(STATUS, 32'h1, 32'h1, 500.0, "recording open");
        #(frames_to_record * FRAME_NS);

        // Fail while a program is in flight on a journal die, or with +pf_program_start as die 0 starts one
        if ($test$plusargs("pf_program_start")) begin
            wait_program_start();
        end else begin
            fork
                wait (bus[0].die0.array_kind == 2 || bus[5].die1.array_kind == 2);
                #(500000.0);
            join_any
            disable fork;
        end
        note($sformatf("die 0 array %0d, die 13 array %0d at power fail", bus[0].die0.array_kind, bus[5].die1.array_kind));
        power.power_fail(ok);
        if (!power.done) fail("power_fail_done not raised within 10 ms");
        if (!power.protected_at_done) fail($sformatf("WP_N %02x at power_fail_done", nand_wp_n));
        fact($sformatf("power_fail %0.1f", (power.done_time - power.fail_time) / 1000.0));
        fact("power_fail_recording");
        wait_flash_idle(20.0);
    endtask

    // Bulk erase in which one pair fails to erase, then a recording that must skip it
    task automatic run_erase_fail();
        int number, total;
        real saved_scale = bus[0].die0.time_scale;
        realtime start;
        bus[2].die0.fail_erase(2 * 4);
        skipped_die = 2;
        skipped_pair = 4;
        fact("bad 2 4");

        // Erase every data pair with tBERS cut a hundredfold, because 2,044 erases a die would take 78 ms at the
        // usual scale, and restore the scale before the journal page that follows the erases is programmed
        note("bulk erase with the erase of die 2 pair 4 failing");
        set_die_time_scale(saved_scale / 100.0);
        reg_write(COMMAND, 2);
        start = $realtime;
        do begin
            #(2000.0);
            total = 0;
            for (int die = 0; die < 16; die++) total += die_erases(die);
        end while (total < 16 * 2044 && $realtime - start < 20.0e6);
        set_die_time_scale(saved_scale);
        note($sformatf("%0d erases, die 2 took %0d", total, die_erases(2)));
        if (total != 16 * 2044) fail($sformatf("%0d erases in the bulk erase, expected %0d", total, 16 * 2044));
        wait_register(COMMAND_RESULT, 32'h1, 32'h1, 5000.0, "bulk erase done");
        expect_read(COMMAND_RESULT, 32'h0000_0201, "bulk erase result");
        expect_read(BAD_PAIRS, 1, "BAD_PAIRS after one failed erase");
        expect_read(NEXT_UNIT, 0, "NEXT_UNIT after the bulk erase");

        // Record past die 2's first unit and play it back around the bad pair
        start_link();
        record(frames_to_record, number);
        wait_units_on_flash(2000.0);
        if (bus[2].die0.page_programmed(8, 0) || bus[2].die0.page_programmed(9, 0))
            fail("die 2 programmed in pair 4, whose erase failed");
        if (!bus[2].die0.page_programmed(10, 0)) fail("die 2 has no unit in pair 5");
        play(number, 20000.0);
        fact("complete_all");
    endtask

    // Interrupt bits of a command end and a recording close, and host_irq_n
    task automatic expect_interrupts(bit [1:0] expected, bit irq_low, string what);
        bit [31:0] data;
        bit [7:0] status;
        #(2000.0);
        reg_read(INTERRUPT_STATUS, data);
        if (data[7:0] != {6'd0, expected}) fail($sformatf("%s: INTERRUPT_STATUS %02x, expected %02x", what, data[7:0], expected));
        if (host_irq_n !== !irq_low) fail($sformatf("%s: host_irq_n %b", what, host_irq_n));
        host.status(status);
        if (status[3] !== irq_low) fail($sformatf("%s: status byte %02x", what, status));
        note($sformatf("%s: INTERRUPT_STATUS %02x, host_irq_n %b", what, data[7:0], host_irq_n));
    endtask

    task automatic run_interrupts();
        int number;
        start_link();
        reg_write(INTERRUPT_STATUS, 32'hff);
        reg_write(INTERRUPT_ENABLE, 32'h3);
        expect_interrupts(2'b00, 0, "nothing pending");

        // Command end sets bit 1 only
        run_command(4, "write journal");
        expect_interrupts(2'b10, 1, "after a command");
        reg_write(INTERRUPT_STATUS, 32'h2);
        expect_interrupts(2'b00, 0, "command end cleared");

        // Recording close sets bit 0 only, and its journal ends no command
        record(frames_to_record, number);
        wait_units_on_flash(2000.0);
        expect_interrupts(2'b01, 1, "after a recording close");

        // Masked close leaves host_irq_n high, and a command end then pulls it low
        reg_write(INTERRUPT_ENABLE, 32'h2);
        expect_interrupts(2'b01, 0, "close masked");
        run_command(4, "write journal");
        expect_interrupts(2'b11, 1, "command end beside a masked close");
        reg_write(INTERRUPT_STATUS, 32'h3);
        expect_interrupts(2'b00, 0, "both cleared");
    endtask

    // Read capture at the late end of the bus budget, and power fail during a journal pair erase

    localparam bit [15:0] TRAIN_FAILED = 16'h0318;
    localparam bit [15:0] JOURNAL_POSITION = 16'h0428;

    task automatic set_die_timing_corner(int corner);
        bus[0].die0.timing_corner = corner;
        bus[1].die0.timing_corner = corner;
        bus[2].die0.timing_corner = corner;
        bus[3].die0.timing_corner = corner;
        bus[4].die0.timing_corner = corner;
        bus[5].die0.timing_corner = corner;
        bus[6].die0.timing_corner = corner;
        bus[7].die0.timing_corner = corner;
        bus[0].die1.timing_corner = corner;
        bus[1].die1.timing_corner = corner;
        bus[2].die1.timing_corner = corner;
        bus[3].die1.timing_corner = corner;
        bus[4].die1.timing_corner = corner;
        bus[5].die1.timing_corner = corner;
        bus[6].die1.timing_corner = corner;
        bus[7].die1.timing_corner = corner;
    endtask

    // Check that every die of every channel is trained away from the default sample point
    task automatic expect_trained(string when);
        bit [31:0] status, window;
        for (int channel = 0; channel < 8; channel++) begin
            wait_register(16'h1000 + 16'h0100 * channel, 32'h30, 32'h30, 2000.0, $sformatf("channel %0d trained %s", channel, when));
            reg_read(16'h1000 + 16'h0100 * channel, status);
            reg_read(16'h100c + 16'h0100 * channel, window);
            note($sformatf("channel %0d %s: die 0 phase %0d tap %0d, die 1 phase %0d tap %0d, last window %0d taps, phases %08b",
                           channel, when, status[17:15], status[14:8], status[27:25], status[24:18], window[10:0], window[23:16]));
            if (status[7:6] != 2'b00) fail($sformatf("channel %0d training failed %s (STATUS %08x)", channel, when, status));
            if ({status[17:15], status[14:8]} == {3'd4, 7'd0} || {status[27:25], status[24:18]} == {3'd4, 7'd0})
                fail($sformatf("channel %0d %s still samples at phase 4 tap 0 (STATUS %08x)", channel, when, status));
        end
        expect_read(TRAIN_FAILED, 32'h0, {"TRAIN_FAILED ", when});
    endtask

    task automatic run_read_late();
        int number;
        if (bus[6].die0.t_rea_ns < 20.0 || bus[6].die0.t_board_ns < 9.5)
            fail($sformatf("read_late needs +die_trea_ns=20 +die_board_ns=9.5, dies have %0.1f and %0.1f ns",
                           bus[6].die0.t_rea_ns, bus[6].die0.t_board_ns));
        note($sformatf("dies at tREA %0.1f ns with %0.1f ns of board and pad delay", bus[6].die0.t_rea_ns, bus[6].die0.t_board_ns));
        fact("complete_all");

        // Read after power-up, the index load of bring-up included
        expect_trained("after power-up");
        start_link();
        record(frames_to_record, number);
        wait_units_on_flash(2000.0);
        play(number, 20000.0);

        // Read again after a flash reset, which clears every die's training
        note("flash reset");
        reg_write(RESET_HOLD, 32'h4);
        #(5000.0);
        reg_write(RESET_HOLD, 32'h0);
        #(5000.0);
        expect_trained("after the flash reset");
        run_command(3, "load index");
        play(number, 20000.0);
    endtask

    task automatic run_power_fail_erase();
        int number;
        bit ok;
        bit [31:0] data;
        real delay_us = 0.0;
        realtime erase_start;
        void'($value$plusargs("pf_erase_delay_us=%f", delay_us));
        start_link();

        // Start the journal on the last page of its pair, because 511 journal writes would take most of a second
`ifdef NETLIST
        fail("power_fail_erase sets the index's journal page by name, which the netlist does not keep");
`else
        dut.recording_index.journal_page = 9'd511;
`endif
        expect_read(JOURNAL_POSITION, 32'h0000_01ff, "journal position moved to page 511");

        // Close a recording, whose journal fills the pair and moves the next page to the spare pair
        record(frames_to_record, number);
        wait_units_on_flash(2000.0);
        wait_register(JOURNAL_POSITION, 32'h0001_01ff, 32'h0001_0000, 2000.0, "journal switched to the spare pair");

        // Run the journal write that erases the full pair at maximum die timings, so the ERASE lasts tBERS of 10 ms
        set_die_time_scale(1.0);
        set_die_timing_corner(1);
        note("write journal at maximum die timings");
        reg_write(COMMAND, 32'd4);
        fork
            wait (bus[0].die0.array_kind == 3);
            #(10000000.0);
        join_any
        disable fork;
        if (bus[0].die0.array_kind != 3) fail("die 0 started no erase within 10 ms of the journal write");
        erase_start = $realtime;
        reg_read(JOURNAL_POSITION, data);
        fact($sformatf("power_fail_journal %0d %0d", data[16], data[8:0]));
        if ($realtime < erase_start + delay_us * 1000.0) #(erase_start + delay_us * 1000.0 - $realtime);
        note($sformatf("die 0 array %0d, die 13 array %0d, %0.1f us into the erase at power fail",
                       bus[0].die0.array_kind, bus[5].die1.array_kind, ($realtime - erase_start) / 1000.0));
        power.power_fail(ok);
        if (!power.done) fail("power_fail_done not raised within 10 ms");
        if (!power.protected_at_done) fail($sformatf("WP_N %02x at power_fail_done", nand_wp_n));
        if (power.done_time - power.fail_time >= 9.5e6) fail("power_fail_done only at the sequencer's 9.5 ms deadline");
        fact($sformatf("power_fail %0.1f", (power.done_time - power.fail_time) / 1000.0));
        wait_flash_idle(20.0);
    endtask

    // Open held behind the spare erase, then ended by a host stop or a power fail

    localparam bit [15:0] FRAMER_STATUS = 16'h0108;
    localparam bit [15:0] FRAMER_FRAMES = 16'h010c;
    localparam bit [15:0] FRAMER_FILL_FRAMES = 16'h0110;
    localparam bit [15:0] FRAMER_RECORDINGS = 16'h011c;
    localparam bit [15:0] RECORDING_SELECT = 16'h0408;
    localparam bit [15:0] RECORDING_ENTRY = 16'h0410;
    localparam bit [15:0] COUNTS = 16'h0420;
    localparam bit [15:0] JOURNAL_SEQUENCE = 16'h0424;

    typedef struct packed {
        bit [31:0]      next_unit;
        bit [31:0]      next_recording;
        bit [31:0]      counts;
        bit [31:0]      journal_sequence;
        bit [31:0]      frames;
        bit [31:0]      fill_frames;
        bit [31:0]      recordings;
        bit [3:0][31:0] entry;
    } index_view_t;

    // Read what a stored recording changes, with the table entry at select, or after the last one stored when select is -1
    task automatic read_index_view(int select, output index_view_t view);
        bit [31:0] data;
        reg_read(NEXT_UNIT, view.next_unit);
        reg_read(NEXT_RECORDING, view.next_recording);
        reg_read(COUNTS, view.counts);
        reg_read(JOURNAL_SEQUENCE, view.journal_sequence);
        reg_read(FRAMER_FRAMES, view.frames);
        reg_read(FRAMER_FILL_FRAMES, view.fill_frames);
        reg_read(FRAMER_RECORDINGS, view.recordings);
        reg_write(RECORDING_SELECT, select < 0 ? 32'(view.counts[6:0]) : select);
        for (int word = 0; word < 4; word++) begin
            reg_read(RECORDING_ENTRY + 16'(4 * word), data);
            view.entry[word] = data;
        end
    endtask

    function automatic string entry_text(bit [3:0][31:0] entry);
        return $sformatf("%08x %08x %08x %08x", entry[0], entry[1], entry[2], entry[3]);
    endfunction

    // Bring the journal to the spare erase, start it at maximum die timings and ask for a recording during it
    task automatic hold_open_behind_erase(output int first, output index_view_t earlier, output real saved_scale,
                                          output int saved_corner);
        bit [31:0] data;
        int programs_die0, programs_die13;
        start_link();
`ifdef NETLIST
        fail("the held-open scenarios set the index's journal page by name, which the netlist does not keep");
`else
        dut.recording_index.journal_page = 9'd511;
`endif
        expect_read(JOURNAL_POSITION, 32'h0000_01ff, "journal position moved to page 511");

        // Close a recording, whose journal fills the pair and moves the next page to the spare pair
        record(frames_to_record, first);
        wait_units_on_flash(2000.0);
        wait_register(JOURNAL_POSITION, 32'h0001_01ff, 32'h0001_0000, 2000.0, "journal switched to the spare pair");

        // Write the journal with no recording open, which programs page 0 of the spare pair and then erases the full pair
        saved_scale = bus[0].die0.time_scale;
        saved_corner = bus[0].die0.timing_corner;
        programs_die0 = bus[0].die0.programs;
        programs_die13 = bus[5].die1.programs;
        note("write journal");
        reg_write(COMMAND, 32'd4);

        // Switch to maximum die timings once both programs of the page have started, so only the ERASE lasts tBERS
        // Poll instead of waiting on the counts, because a forked wait on task locals fails in Verilator.
        for (int polls = 0; polls < 4000 && (bus[0].die0.programs == programs_die0 || bus[5].die1.programs == programs_die13); polls++)
            #(500.0);
        if (bus[0].die0.programs == programs_die0 || bus[5].die1.programs == programs_die13)
            fail("journal page not programmed on dies 0 and 13 within 2 ms of the write journal");
        set_die_time_scale(1.0);
        set_die_timing_corner(1);
        note("journal page programs started, maximum die timings from here");
        fork
            wait (bus[0].die0.array_kind == 3 && bus[5].die1.array_kind == 3);
            #(10000000.0);
        join_any
        disable fork;
        if (bus[0].die0.array_kind != 3 || bus[5].die1.array_kind != 3)
            fail("dies 0 and 13 not erasing within 10 ms of the journal write");
        note("spare erase running on dies 0 and 13");
        read_index_view(-1, earlier);
        note($sformatf("before the held open: NEXT_UNIT %0d, NEXT_RECORDING %0d, %0d recordings stored, journal sequence %0d",
                       earlier.next_unit, earlier.next_recording, earlier.counts[6:0], earlier.journal_sequence));

        // Ask for a recording, which the index must hold until the erase has completed on both dies
        note("record enable set during the spare erase");
        reg_write(CONTROL, 32'h5);
        #(200000.0);
        reg_read(STATUS, data);
        if (data[0]) fail($sformatf("STATUS %08x shows a recording open during the spare erase", data));
        reg_read(FRAMER_STATUS, data);
        if (data[6:4] != 3'd1) fail($sformatf("framer state %0d with the open held, expected 1 (open waiting)", data[6:4]));
        if (bus[0].die0.array_kind != 3 || bus[5].die1.array_kind != 3) fail("spare erase ended within 200 us");
        note($sformatf("open held: FRAMER_STATUS %08x", data));
    endtask

    task automatic run_held_open_stop();
        int first, second, saved_corner, local_unit, block;
        real saved_scale;
        index_view_t earlier, later;
        bit [31:0] data;
        hold_open_behind_erase(first, earlier, saved_scale, saved_corner);

        // Clear the record enable while the erase still runs
        note("record enable cleared with the open held");
        reg_write(CONTROL, 32'h4);
        if (bus[0].die0.array_kind != 3 && bus[5].die1.array_kind != 3)
            fail("spare erase ended before the record enable was cleared");
        fork
            wait (bus[0].die0.array_kind != 3 && bus[5].die1.array_kind != 3);
            #(12000000.0);
        join_any
        disable fork;
        if (bus[0].die0.array_kind == 3 || bus[5].die1.array_kind == 3) fail("spare erase still running after 12 ms");
        note("spare erase done on dies 0 and 13");
        set_die_time_scale(saved_scale);
        set_die_timing_corner(saved_corner);

        // Let the index answer the held open, then expect the close journal and nothing stored
        wait_register(STATUS, 32'h10, 32'h0, 3000.0, "write journal done");
        expect_read(COMMAND_RESULT, 32'h0000_0401, "write journal result after the spare erase");
        wait_register(JOURNAL_POSITION, 32'h0001_01ff, 32'h0001_0002, 3000.0, "close journal of the held open on page 1 of pair 1");
        wait_flash_idle(50.0);
        read_index_view(earlier.counts[6:0], later);
        note($sformatf("after the held open: NEXT_UNIT %0d, NEXT_RECORDING %0d, %0d recordings stored, journal sequence %0d, %0d frames and %0d fill frames emitted",
                       later.next_unit, later.next_recording, later.counts[6:0], later.journal_sequence,
                       later.frames - earlier.frames, later.fill_frames - earlier.fill_frames));
        if (later.counts[6:0] != earlier.counts[6:0])
            fail($sformatf("the held open was stored: %0d recordings, %0d before the open", later.counts[6:0], earlier.counts[6:0]));
        if (later.entry != earlier.entry)
            fail($sformatf("entry %0d reads %s, before the open %s", earlier.counts[6:0], entry_text(later.entry),
                           entry_text(earlier.entry)));
        if (later.next_unit != earlier.next_unit)
            fail($sformatf("%0d units allocated to the held open", later.next_unit - earlier.next_unit));
        if (later.frames != earlier.frames || later.fill_frames != earlier.fill_frames)
            fail($sformatf("%0d frames, %0d of them fill frames, emitted for the held open", later.frames - earlier.frames,
                           later.fill_frames - earlier.fill_frames));
        if (later.next_recording != earlier.next_recording)
            fail($sformatf("NEXT_RECORDING %0d after the held open, expected %0d", later.next_recording, earlier.next_recording));
        if (later.journal_sequence != earlier.journal_sequence + 1)
            fail($sformatf("journal sequence %0d after the held open, expected one close journal (%0d)", later.journal_sequence,
                           earlier.journal_sequence + 1));

        // Expect no page of the next unit on flash
        local_unit = earlier.next_unit / 16;
        block = 2 * (4 + local_unit / 512);
        if (page_on_die(earlier.next_unit % 16, block, local_unit % 512) || page_on_die(earlier.next_unit % 16, block + 1, local_unit % 512))
            fail($sformatf("unit %0d programmed for the held open", earlier.next_unit));

        // Expect the index and the framer idle
        reg_read(STATUS, data);
        if (data[0] || data[4]) fail($sformatf("STATUS %08x after the held open", data));
        reg_read(FRAMER_STATUS, data);
        if (data[6:4] != 3'd0 || data[0]) fail($sformatf("FRAMER_STATUS %08x after the held open, expected the framer idle", data));
        reg_read(INDEX_FLAGS, data);
        if (data[6]) fail($sformatf("INDEX_FLAGS %08x shows a recording open after the held open", data));

        // Record and play back a normal recording after it
        record(frames_to_record, second);
        if (second != earlier.next_recording)
            fail($sformatf("recording after the held open numbered %0d, expected %0d", second, earlier.next_recording));
        wait_units_on_flash(2000.0);
        play(second, 20000.0);
        fact("complete_all");
    endtask

    task automatic run_held_open_power_fail();
        int first, saved_corner;
        real saved_scale;
        index_view_t earlier, later;
        bit ok;
        bit [31:0] data;
        hold_open_behind_erase(first, earlier, saved_scale, saved_corner);

        // Fail power while the open still waits
        reg_read(JOURNAL_POSITION, data);
        fact($sformatf("power_fail_journal %0d %0d", data[16], data[8:0]));
        note("power fail with the open held");
        power.power_fail(ok);
        if (!power.done) fail("power_fail_done not raised within 10 ms");
        if (!power.protected_at_done) fail($sformatf("WP_N %02x at power_fail_done", nand_wp_n));
        if (power.done_time - power.fail_time >= 9.5e6) fail("power_fail_done only at the sequencer's 9.5 ms deadline");
        fact($sformatf("power_fail %0.1f", (power.done_time - power.fail_time) / 1000.0));
        reg_read(FRAMER_RECORDINGS, data);
        if (data != earlier.recordings) fail($sformatf("framer opened %0d recordings for the held open", data - earlier.recordings));
        wait_flash_idle(20.0);

        // Restore the supply, reset the board and load the power-fail journal
        set_die_time_scale(saved_scale);
        set_die_timing_corner(saved_corner);
        power.power_fail_n = 1'b1;
        note("board reset and index load after the power fail");
        bring_up();
        fact("index_reloaded");
        expect_read(COMMAND_RESULT, 32'h0000_0301, "index load after the power fail");
        read_index_view(earlier.counts[6:0], later);
        note($sformatf("reloaded: NEXT_UNIT %0d, NEXT_RECORDING %0d, %0d recordings stored, journal sequence %0d",
                       later.next_unit, later.next_recording, later.counts[6:0], later.journal_sequence));
        if (later.counts[6:0] != earlier.counts[6:0])
            fail($sformatf("power-fail journal lists %0d recordings, %0d were made before the power fail", later.counts[6:0],
                           earlier.counts[6:0]));
        if (later.entry != earlier.entry)
            fail($sformatf("reloaded entry %0d reads %s, before the held open %s", earlier.counts[6:0], entry_text(later.entry),
                           entry_text(earlier.entry)));
        if (later.next_recording != earlier.next_recording)
            fail($sformatf("NEXT_RECORDING %0d after the reload, expected %0d", later.next_recording, earlier.next_recording));
        if (later.next_unit != earlier.next_unit)
            fail($sformatf("NEXT_UNIT %0d after the reload, expected %0d", later.next_unit, earlier.next_unit));
        for (int index = 0; index < earlier.counts[6:0]; index++) begin
            reg_write(RECORDING_SELECT, index);
            reg_read(RECORDING_ENTRY, data);
            if (data != {16'(first + index), 16'h0001})
                fail($sformatf("reloaded entry %0d reads %08x, expected recording %0d closed by the host", index, data, first + index));
        end
    endtask

    // Flash-only reset during a full-rate recording at maximum tPROG, measured on the pool and the framer
    task automatic run_rate_reset_flash(int frames);
        int number, die_corner = 0, reset_round = 2;
        real die_scale = 0.0;
        bit [31:0] data, free, lowest, waits, dropped, gaps, buffers_lowest, buffer_waits, stale;
        realtime start, reset_at;
        void'($value$plusargs("die_time_scale=%f", die_scale));
        void'($value$plusargs("die_timing_corner=%d", die_corner));
        void'($value$plusargs("reset_round=%d", reset_round));
        if (die_scale != 1.0 || die_corner != 1) fail("rate_reset_flash needs +die_time_scale=1.0 +die_timing_corner=1");
        prepare_encryption(2'b01);
        start_link();
        reg_read(NEXT_RECORDING, data);
        number = data[15:0];
        note($sformatf("record %0d frames as recording %0d with a flash reset in round %0d", frames, number, reset_round));
        fact("flash_reset_units 16");
        reg_write(CONTROL, 32'h5);
        wait_register(STATUS, 32'h1, 32'h1, 500.0, "recording open");
        start = $realtime;

        // Take the steady state, then reset the flash domain alone
        #(reset_round * ROUND_NS);
        pool_counters(free, lowest, waits, dropped, gaps);
        buffer_counters(buffers_lowest, buffer_waits, stale);
        note($sformatf("before the reset: lowest free buffers %0d, frames dropped %0d, framer gaps %0d", buffers_lowest, dropped, gaps));
        fact($sformatf("reset_flash before lowest %0d dropped %0d gaps %0d", buffers_lowest, dropped, gaps));
        reg_write(LOWEST_FREE_BUFFERS, 0);
        reset_at = $realtime;
        reg_write(RESET_HOLD, 32'h4);
        #(2000.0);
        reg_write(RESET_HOLD, 32'h0);

        // Record on to the end, then read what the reset cost
        #(start + frames * FRAME_NS - $realtime);
        pool_counters(free, lowest, waits, dropped, gaps);
        buffer_counters(buffers_lowest, buffer_waits, stale);
        reg_write(CONTROL, 32'h4);
        wait_register(STATUS, 32'h1, 32'h0, 2000.0, "recording closed");
        note($sformatf("after the reset at %0.1f us: lowest free buffers %0d, buffer waits %0d, frames dropped %0d, framer gaps %0d",
                       reset_at / 1000.0, buffers_lowest, buffer_waits, dropped, gaps));
        fact($sformatf("reset_flash after lowest %0d waits %0d dropped %0d gaps %0d", buffers_lowest, buffer_waits, dropped, gaps));
        if (dropped != 0) fail($sformatf("%0d frames dropped", dropped));
        if (gaps != 0) fail($sformatf("%0d stream gaps at the framer", gaps));

        // Units that the reset aborted never reach flash, so wait only for the dies to go quiet
        wait_flash_idle(50.0);
    endtask

    // Power fail as die 0 starts a program, at maximum die timings in an encrypted full-rate recording, while an
    // earlier recording plays back at 40 MB/s
    task automatic run_rate_power_fail(int frames);
        int first, second, request, die_corner = 0;
        real die_scale = 0.0;
        bit ok;
        bit [31:0] data, status, uncorrectable, lost, skipped, decrypted_before, dropped_before, decrypted, dropped;
        bit [31:0] status_later, decrypted_later, dropped_later;
        void'($value$plusargs("die_time_scale=%f", die_scale));
        void'($value$plusargs("die_timing_corner=%d", die_corner));
        if (die_scale != 1.0 || die_corner != 1) fail("rate_power_fail needs +die_time_scale=1.0 +die_timing_corner=1");
        prepare_encryption(2'b01);
        start_link();
        reg_write(LINK_RATE, 32'd31347);

        // Record the playback source, long enough to outlast the recording and the wait for a program start
        record(frames * 36 / 100 + 48, first);

        // Start the playback and leave it running
        reg_read(DECRYPTED_FRAMES, decrypted_before);
        reg_read(DECRYPTION_DROPPED, dropped_before);
        request = request_number++;
        note($sformatf("play back recording %0d as request %0d at 40 MB/s", first, request));
        reg_write(PLAYBACK_RECORDING, first);
        reg_write(PLAYBACK_FIRST_FRAME, 0);
        reg_write(PLAYBACK_FRAME_COUNT, 0);
        reg_write(PLAYBACK_REQUEST, request);
        reg_write(PLAYBACK_CONTROL, 1);
        fact($sformatf("power_fail_playback %0d start %0t", request, $realtime));

        // Record at the full rate during the playback, then fail as die 0 starts a program
        reg_read(NEXT_RECORDING, data);
        second = data[15:0];
        reg_read(MEDIA_GENERATION, data);
        fact($sformatf("recording %0d", second));
        fact($sformatf("recording_generation %0d %0d", second, data[15:0]));
        note($sformatf("record %0d frames as recording %0d during playback", frames, second));
        reg_write(CONTROL, 32'h5);
        wait_register(STATUS, 32'h1, 32'h1, 500.0, "recording open");
        #(frames * FRAME_NS);
        wait_program_start();
        note($sformatf("die 0 array %0d, die 13 array %0d at power fail", bus[0].die0.array_kind, bus[5].die1.array_kind));
        fact($sformatf("power_fail_at %0t", $realtime));
        power.power_fail(ok);
        if (!power.done) fail("power_fail_done not raised within 10 ms");
        if (!power.protected_at_done) fail($sformatf("WP_N %02x at power_fail_done", nand_wp_n));
        fact($sformatf("power_fail %0.1f", (power.done_time - power.fail_time) / 1000.0));
        fact("power_fail_recording");

        // Read what the playback sent and dropped, and expect no change a millisecond later
        #(100000.0);
        reg_read(PLAYBACK_STATUS, status);
        reg_read(UNCORRECTABLE, uncorrectable);
        reg_read(LOST_FRAMES, lost);
        reg_read(SKIPPED_FRAMES, skipped);
        reg_read(DECRYPTED_FRAMES, decrypted);
        reg_read(DECRYPTION_DROPPED, dropped);
        note($sformatf("request %0d sent %0d frames, %0d uncorrectable, %0d lost, %0d skipped, %0d decrypted, %0d dropped",
                       request, status[31:8], uncorrectable, lost, skipped, decrypted - decrypted_before,
                       dropped - dropped_before));
        fact($sformatf("played %0d request %0d frames %0d uncorrectable %0d lost %0d skipped %0d",
                       first, request, status[31:8], uncorrectable, lost, skipped));
        fact($sformatf("decryption request %0d decrypted %0d dropped %0d", request, decrypted - decrypted_before,
                       dropped - dropped_before));
        #(1000000.0);
        reg_read(PLAYBACK_STATUS, status_later);
        reg_read(DECRYPTED_FRAMES, decrypted_later);
        reg_read(DECRYPTION_DROPPED, dropped_later);
        if (status_later[31:8] != status[31:8] || decrypted_later != decrypted || dropped_later != dropped)
            fail($sformatf("playback moved after the power fail: %0d frames sent, %0d decrypted, %0d dropped, 1 ms before %0d, %0d, %0d",
                           status_later[31:8], decrypted_later, dropped_later, status[31:8], decrypted, dropped));
        wait_flash_idle(20.0);
    endtask

    // Last stream word that the word side wrote into the block hold. A word still on block_data when the word clock
    // stops was never written, so only the edge that writes it counts.
    bit [31:0] last_link_word;
`ifndef NETLIST
    always @(posedge dut.clk_word)
        if (dut.lvds_ingest.block_write) last_link_word = dut.lvds_ingest.block_data[31:0];
`endif

    // Stop the forwarded clock and note the last stream word received before the stop
    task automatic lose_clock(real stop_ns, int number);
`ifdef NETLIST
        fail("the clock loss reads the block hold's write by name, which the netlist does not keep");
`endif
        note($sformatf("forwarded clock stops for %0.1f us in recording %0d", stop_ns / 1000.0, number));
        fork
            source.pause_clock(stop_ns);
        join_none
        #(stop_ns / 2.0);
        note($sformatf("last stream word before the stop %08x", last_link_word));
        fact($sformatf("clock_loss %0d word %08x", number, last_link_word));
        wait_register(STATUS, 32'h1, 32'h0, 200.0, "recording closed by the clock loss");
    endtask

    // Encrypted full-rate recording at maximum tPROG, closed by a forwarded clock stop and then by a dropout
    task automatic run_rate_clock_loss(int frames);
        int first, die_corner = 0;
        real die_scale = 0.0;
        bit [31:0] data, generation, buffers_lowest, buffer_waits, stale, free, lowest, waits, dropped, gaps;
        void'($value$plusargs("die_time_scale=%f", die_scale));
        void'($value$plusargs("die_timing_corner=%d", die_corner));
        if (die_scale != 1.0 || die_corner != 1) fail("rate_clock_loss needs +die_time_scale=1.0 +die_timing_corner=1");
        prepare_encryption(2'b01);
        start_link();
        reg_read(NEXT_RECORDING, data);
        first = data[15:0];
        reg_write(LOWEST_FREE_BUFFERS, 0);

        // Record at the full rate, then stop the clock for 3 us
        note($sformatf("record %0d frames as recording %0d, then lose the forwarded clock", frames, first));
        reg_write(CONTROL, 32'h5);
        wait_register(STATUS, 32'h1, 32'h1, 500.0, "recording open");
        #(frames * FRAME_NS);
        lose_clock(3000.0, first);

        // Record on after the relock, then a 1 us dropout
        wait_register(STATUS, 32'h3, 32'h3, 3000.0, "new recording after the stop");
        #(128 * FRAME_NS);
        lose_clock(1000.0, first + 1);

        // Close the third recording from the host
        wait_register(STATUS, 32'h3, 32'h3, 3000.0, "new recording after the dropout");
        #(128 * FRAME_NS);
        reg_write(CONTROL, 32'h4);
        wait_register(STATUS, 32'h1, 32'h0, 2000.0, "recording closed");
        reg_read(NEXT_RECORDING, data);
        if (data[15:0] - first != 3) fail($sformatf("expected 3 recordings, got %0d", data[15:0] - first));
        reg_read(MEDIA_GENERATION, generation);
        for (int number = first; number < first + 3; number++) begin
            fact($sformatf("recording %0d", number));
            fact($sformatf("recording_generation %0d %0d", number, generation[15:0]));
        end
        pool_counters(free, lowest, waits, dropped, gaps);
        buffer_counters(buffers_lowest, buffer_waits, stale);
        note($sformatf("lowest free buffers %0d, buffer waits %0d, frames dropped %0d, framer gaps %0d",
                       buffers_lowest, buffer_waits, dropped, gaps));
        fact($sformatf("clock_loss_buffers lowest %0d dropped %0d gaps %0d", buffers_lowest, dropped, gaps));
        wait_units_on_flash(20000.0);

        // Play the frames before the stop and the whole recording that the dropout closed
        play_range(first, frames - 64, 0, 100000.0);
        play(first + 1, 100000.0);
    endtask

    // Slot pool and ingest counters
    task automatic pool_counters(output bit [31:0] free, output bit [31:0] lowest, output bit [31:0] waits,
                                 output bit [31:0] dropped, output bit [31:0] gaps);
        reg_read(FREE_SLOTS, free);
        reg_read(LOWEST_FREE_SLOTS, lowest);
        reg_read(SLOT_WAITS, waits);
        reg_read(FRAMES_DROPPED, dropped);
        reg_read(FRAMER_GAPS, gaps);
    endtask

    // Full-rate recording while an earlier recording plays back at 40 MB/s
    task automatic buffer_counters(output bit [31:0] lowest, output bit [31:0] waits, output bit [31:0] stale);
        reg_read(LOWEST_FREE_BUFFERS, lowest);
        reg_read(BUFFER_WAITS, waits);
        reg_read(POOL_STALE, stale);
    endtask

    // Allocations held back from the index, while holding is set
    bit holding = 0;
    int holds_made = 0;

    // Keep the striper's request for every fourth unit from the index until a number of core cycles after the last
    // word of the unit before it, and note the cycles from that word to the grant. Only the index's view of
    // alloc_valid is forced, because the striper waits on alloc_ready alone.
    task automatic hold_allocations(int cycles);
        int units = 0, frames_in_unit, waited;
        bit granted_early;
`ifdef NETLIST
        fail("the allocation hold forces alloc_valid by name, which the netlist does not keep");
`else
        while (holding) begin
            @(posedge dut.clk_core);
            if (!dut.alloc_ready) continue;
            units++;
            if (units % 4 != 0) continue;

            // Count the sixteen frames of the unit just granted, holding the next request back
            force dut.alloc_valid = 1'b0;
            frames_in_unit = 0;
            granted_early = 0;
            while (frames_in_unit < 16) begin
                @(posedge dut.clk_core);
                if (dut.frame_valid && dut.frame_ready && dut.frame_last) frames_in_unit++;
                if (dut.alloc_ready) granted_early = 1;
            end

            // Release the request after the hold, then wait for the grant
            repeat (cycles) begin
                @(posedge dut.clk_core);
                if (dut.alloc_ready) granted_early = 1;
            end
            release dut.alloc_valid;
            if (granted_early) fail("a unit was granted while its request was held back");
            waited = cycles;
            while (holding) begin
                @(posedge dut.clk_core);
                waited++;
                if (dut.alloc_ready) break;
            end
            if (!dut.alloc_ready) break;
            units++;
            holds_made++;
            fact($sformatf("allocation_hold %0d cycles %0d", dut.alloc_unit, waited));
            if (holds_made <= 3 || holds_made % 8 == 0)
                note($sformatf("unit %0d granted %0d core cycles after the last word of the unit before it",
                               dut.alloc_unit, waited));
        end
        release dut.alloc_valid;
`endif
    endtask

    task automatic run_rate(int frames, int corner);
        int first, second, die_corner = 0, pause_round = 0, pause_quanta = 65535, journal_round = 0, late_limit = 4;
        int allocation_hold = 0;
        real die_scale = 0.0;
        bit [31:0] free, lowest, waits, dropped, gaps, status, buffers_lowest, buffer_waits, stale;
        realtime window_start, window_end;
        void'($value$plusargs("die_time_scale=%f", die_scale));
        void'($value$plusargs("die_timing_corner=%d", die_corner));
        void'($value$plusargs("pause_round=%d", pause_round));
        void'($value$plusargs("pause_quanta=%d", pause_quanta));
        void'($value$plusargs("journal_round=%d", journal_round));
        void'($value$plusargs("allocation_hold=%d", allocation_hold));
        if ($value$plusargs("late_limit=%d", late_limit)) begin
            reg_write(16'h031C, late_limit);
            note($sformatf("LATE_LIMIT set to %0d", late_limit));
        end
        if (die_scale != 1.0 || die_corner != corner)
            fail($sformatf("rate run needs +die_time_scale=1.0 +die_timing_corner=%0d", corner));
        fact($sformatf("rate corner %0d frames %0d", corner, frames));
        prepare_encryption(2'b01);
        start_link();

        // Limit the link to 40 MB/s of frames
        reg_write(LINK_RATE, 32'd31347);

        // Record the playback source, long enough to outlast the second recording at 40 MB/s
        record(frames * 28 / 100 + 48, first);
        pool_counters(free, lowest, waits, dropped, gaps);
        note($sformatf("recording alone: lowest free slots %0d, slot waits %0d, frames dropped %0d, framer gaps %0d",
                       lowest, waits, dropped, gaps));
        fact($sformatf("slots alone lowest %0d waits %0d dropped %0d gaps %0d", lowest, waits, dropped, gaps));
        buffer_counters(buffers_lowest, buffer_waits, stale);
        note($sformatf("recording alone: lowest free buffers %0d, buffer waits %0d, stale returns %0d",
                       buffers_lowest, buffer_waits, stale));
        fact($sformatf("buffers alone lowest %0d waits %0d stale %0d", buffers_lowest, buffer_waits, stale));

        // Record again with playback running, sampling the pool every stripe round
        reg_write(LOWEST_FREE_SLOTS, 0);
        reg_write(LOWEST_FREE_BUFFERS, 0);
        fork
            play(first, 300000.0);
            begin
                realtime end_time, next_sample;
                int round = 0;
                reg_read(NEXT_RECORDING, status);
                second = status[15:0];
                note($sformatf("record %0d frames as recording %0d during playback", frames, second));
                reg_write(CONTROL, 32'h5);
                wait_register(STATUS, 32'h1, 32'h1, 500.0, "recording open");
                window_start = $realtime;
                end_time = window_start + frames * FRAME_NS;

                // Start the allocation holds once the first stripe round has passed
                if (allocation_hold > 0) begin
                    fact($sformatf("allocation_hold_asked %0d", allocation_hold));
                    holding = 1;
                    fork
                        begin
                            #(ROUND_NS);
                            if (holding) begin
                                note($sformatf("hold every fourth allocation until %0d core cycles after its unit's last word",
                                               allocation_hold));
                                hold_allocations(allocation_hold);
                            end
                        end
                    join_none
                end
                next_sample = window_start + ROUND_NS;
                // Compare with a 1 ns margin, because a delay rounded to the 1 ps precision can fall short and repeat as #0 forever
                while ($realtime < end_time - 1.0) begin
                    if (next_sample < end_time) #(next_sample - $realtime);
                    else #(end_time - $realtime);
                    if ($realtime < next_sample - 1.0) continue;
                    round++;
                    next_sample += ROUND_NS;
                    pool_counters(free, lowest, waits, dropped, gaps);
                    reg_read(PLAYBACK_STATUS, status);
                    note($sformatf("round %0d: free slots %0d, lowest %0d, slot waits %0d, frames dropped %0d, framer gaps %0d, frames played %0d",
                                   round, free, lowest, waits, dropped, gaps, status[31:8]));
                    fact($sformatf("rate_round %0d %0t free %0d lowest %0d waits %0d dropped %0d gaps %0d played %0d",
                                   round, $realtime, free, lowest, waits, dropped, gaps, status[31:8]));
                    // Hold the playback for a PAUSE, or write a journal page, in the chosen round
                    if (round == pause_round) begin
                        note($sformatf("round %0d: PAUSE of %0d quanta from the peer", round, pause_quanta));
                        fact($sformatf("rate_pause %0d %0t %0d", round, $realtime, pause_quanta));
                        peer.send_pause(pause_quanta[15:0]);
                    end
                    if (round == journal_round) begin
                        note($sformatf("round %0d: write journal command", round));
                        fact($sformatf("rate_journal %0d %0t", round, $realtime));
                        reg_write(COMMAND, 32'd4);
                    end
                end
                window_end = $realtime;
                holding = 0;
                reg_write(CONTROL, 32'h4);
                wait_register(STATUS, 32'h1, 32'h0, 2000.0, "recording closed");
                fact($sformatf("recording %0d", second));
            end
        join
        pool_counters(free, lowest, waits, dropped, gaps);
        note($sformatf("recording with playback: lowest free slots %0d, slot waits %0d, frames dropped %0d, framer gaps %0d",
                       lowest, waits, dropped, gaps));
        fact($sformatf("slots playing lowest %0d waits %0d dropped %0d gaps %0d", lowest, waits, dropped, gaps));
        buffer_counters(buffers_lowest, buffer_waits, stale);
        note($sformatf("recording with playback: lowest free buffers %0d, buffer waits %0d, stale returns %0d",
                       buffers_lowest, buffer_waits, stale));
        fact($sformatf("buffers playing lowest %0d waits %0d stale %0d", buffers_lowest, buffer_waits, stale));
        fact($sformatf("rate_window %0t %0t", window_start, window_end));
        if (allocation_hold > 0) begin
            note($sformatf("%0d allocations held", holds_made));
            if (holds_made == 0) fail("no allocation was held");
        end
        if (dropped != 0) fail($sformatf("%0d frames dropped", dropped));
        if (gaps != 0) fail($sformatf("%0d stream gaps at the framer", gaps));
        wait_units_on_flash(20000.0);
    endtask

    // Flash bus timing registers read back at their reset values after a flash reset
    task automatic run_flash_timing_reset();
        bit [15:0] addresses [7] = '{16'h1800, 16'h1804, 16'h1808, 16'h180c, 16'h1810, 16'h1814, 16'h1818};
        bit [31:0] reset_values [7] = '{80, 6, 7, 16, 8, 8, 16};
        string     names [7] = '{"POLL_INTERVAL", "WAIT_ADL", "WAIT_WHR", "WAIT_CCS", "WAIT_WB", "WAIT_RHW", "TRAIN_MIN"};
        for (int i = 0; i < 7; i++)
            expect_read(addresses[i], reset_values[i], {names[i], " after power-up"});
        reg_write(16'h1818, 32'd5);
        reg_write(16'h1800, 32'd200);
        expect_read(16'h1818, 32'd5, "TRAIN_MIN written");
        note("hold the flash domain in reset");
        reg_write(RESET_HOLD, 32'h4);
        #(2000.0);
        if (dut.rst_flash !== 1'b1) fail("flash domain not in reset under RESET_HOLD");
        reg_write(RESET_HOLD, 32'h0);
        wait (dut.rst_flash === 1'b0);
        note("flash reset released");
        for (int i = 0; i < 7; i++)
            expect_read(addresses[i], reset_values[i], {names[i], " after a flash reset"});
    endtask

    // Bulk erase refused while playback is enabled, and the playback unharmed
    task automatic run_bulk_erase_playing();
        int number, erases_before = 0, erases_after = 0;
        bit [31:0] data;
        fact("complete_all");
        start_link();
        record(frames_to_record, number);
        wait_units_on_flash(2000.0);
        for (int die = 0; die < 16; die++) erases_before += die_erases(die);
        reg_read(CONTROL, data);
        if (!data[2]) fail($sformatf("CONTROL %08x has playback disabled", data));
        fork
            play(number, 20000.0);
            begin
                wait_register(PLAYBACK_STATUS, 32'h1, 32'h1, 200.0, "playback busy");
                note("bulk erase during playback");
                reg_write(COMMAND, 2);
                #(5000.0);
                // Allow for the close journal ahead of the command, whose programs end at the engine's idle flush
                wait_register(COMMAND_RESULT, 32'h1, 32'h1, 20000.0, "bulk erase refused");
                expect_read(COMMAND_RESULT, 32'h0000_0203, "bulk erase result with playback enabled");
            end
        join
        for (int die = 0; die < 16; die++) erases_after += die_erases(die);
        note($sformatf("%0d erases during the case", erases_after - erases_before));
        if (erases_after != erases_before) fail($sformatf("%0d erases while playback was enabled", erases_after - erases_before));
        expect_read(NEXT_RECORDING, number + 1, "NEXT_RECORDING after the refused erase");
    endtask

    // Encrypted recording

    localparam bit [31:0] TEST_MEDIA_NUMBER = 32'h1357_9bdf;

    // Give every key word its own pattern, so a leaked word names its key and place
    function automatic bit [31:0] key_word(int key, int word);
        return key == 1 ? 32'h6b31_a510 + 32'(word) : 32'h6b32_5a20 + 32'(word);
    endfunction

    function automatic string key_text(int key);
        string text = "";
        for (int word = 0; word < 8; word++) text = {text, $sformatf("%08x", key_word(key, word))};
        return text;
    endfunction

    // Write the stages, load the pair and wait for the expander
    task automatic load_keys();
        bit [31:0] data;
        note("load K1 and K2");
        for (int word = 0; word < 8; word++) begin
            reg_write(K1_STAGE + 16'(4 * word), key_word(1, word));
            reg_write(K2_STAGE + 16'(4 * word), key_word(2, word));
        end
        reg_write(KEY_COMMAND, 32'd1);
        wait_register(KEY_STATUS, 32'h3, 32'h1, 100.0, "key load done");
        reg_read(KEY_STATUS, data);
        if (data[11:8] != 4'd0) fail($sformatf("KEY_STATUS %08x after the key load, cause %0d", data, data[11:8]));
        reg_read(KEY_CHECK, data);
        note($sformatf("keys loaded, KEY_CHECK %08x", data));
        fact($sformatf("keys %s %s", key_text(1), key_text(2)));
        fact($sformatf("key_check %08x", data));
    endtask

    // Change ENCRYPTION_MODE and wait until the change is taken
    task automatic set_encryption_mode(bit [1:0] mode);
        reg_write(ENCRYPTION_MODE, {30'd0, mode});
        wait_register(KEY_STATUS, 32'h2, 32'h0, 100.0, "mode change taken");
        expect_read(ENCRYPTION_MODE, {30'd0, mode}, "ENCRYPTION_MODE");
        encryption_on = mode[0];
    endtask

    // Format the media under the test media number, with the dies scaled down for the marker checks
    // New media restart the generation at 0, and media that hold one raise it.
    task automatic format_media(bit write_number = 1);
        real saved_scale = bus[0].die0.time_scale;
        bit [31:0] data, held, generation_before;
        reg_read(KEY_STATUS, held);
        reg_read(MEDIA_GENERATION, generation_before);
        if (write_number) begin
            note($sformatf("format media as media number %08x", TEST_MEDIA_NUMBER));
            reg_write(MEDIA_NUMBER, TEST_MEDIA_NUMBER);
            expect_read(MEDIA_NUMBER, TEST_MEDIA_NUMBER, "MEDIA_NUMBER");
        end else begin
            note("format media without a media number");
        end
        set_die_time_scale(0.001);
        reg_write(COMMAND, 1);
        #(5000.0);
        wait_register(COMMAND_RESULT, 32'h1, 32'h1, 200000.0, "format done");
        set_die_time_scale(saved_scale);
        expect_read(COMMAND_RESULT, 32'h0000_0101, "format result");
        reg_read(KEY_STATUS, data);
        if (!data[3]) fail($sformatf("KEY_STATUS %08x holds no generation after the format", data));
        expect_read(MEDIA_GENERATION, held[3] ? generation_before + 32'd1 : 32'h0, "MEDIA_GENERATION after the format");
        if (write_number)
            fact($sformatf("media_number %08x", TEST_MEDIA_NUMBER));
    endtask

    // Prepare an encrypted recording in the host's order
    task automatic prepare_encryption(bit [1:0] mode);
        fact("encrypted_only");
        load_keys();
        set_encryption_mode(mode);
    endtask

    // Read every address the host port answers, or the range given by +sweep_first and +sweep_last
    task automatic sweep_registers();
        int sweep_file, first = 'h0000, last = 'hfffc, dropped = 0;
        bit [7:0] status;
        bit [31:0] data;
        void'($value$plusargs("sweep_first=%h", first));
        void'($value$plusargs("sweep_last=%h", last));
        sweep_file = $fopen({out_dir, "/registers.txt"}, "w");
        if (sweep_file == 0) begin
            fail({"cannot write ", out_dir, "/registers.txt"});
            return;
        end
        note($sformatf("read every register address from %04x to %04x", first, last));
        for (int address = first; address <= last; address += 4) begin
            host.read(16'(address), status, data);

            // Retry a dropped read once where a unit answers, so a read that met a busy unit hides no word
            if (!status[0] && !(address >= 'h0700 && address < 'h1000)) begin
                #(2000.0);
                host.read(16'(address), status, data);
            end
            if (!status[0]) dropped++;
            $fwrite(sweep_file, "%04x %02x %08x\n", address, status, data);
            if (address % 16384 == 16380) note($sformatf("read up to %04x, %0d dropped", address, dropped));

            // Leave the port free for a moment, so the scenario's own accesses get their turn
            #(100.0);
        end
        $fclose(sweep_file);
        note($sformatf("register sweep done, %0d reads dropped", dropped));
        fact($sformatf("register_sweep %04x %04x dropped %0d", first, last, dropped));
    endtask

    // Recording and playback with encryption on, drifting clocks, bit errors and PAUSE stalls, while every
    // register address is read
    task automatic run_encrypted();
        int number;
        bit [31:0] frames_sent, frames_encrypted;
        oscillator_ppm = -100.0;
        oscillator_drift = 40.0;
        source.ppm = 100.0;
        source.drift_ppm_per_ms = -40.0;
        peer.ppm = -100.0;
        peer.drift_ppm_per_ms = 60.0;

        // Load the keys first, so the sweep runs through the format, the recording and the playback
        fact("encrypted_only");
        load_keys();
        fork
            sweep_registers();
            begin
                format_media();
                set_encryption_mode(2'b01);
                start_link();
                record(frames_to_record, number);
                wait_units_on_flash(2000.0);
                reg_read(FRAMER_FRAMES, frames_sent);
                reg_read(ENCRYPTED_FRAMES, frames_encrypted);
                note($sformatf("%0d frames framed, %0d encrypted", frames_sent, frames_encrypted));
                if (frames_encrypted != frames_sent)
                    fail($sformatf("ENCRYPTED_FRAMES %0d, the framer sent %0d", frames_encrypted, frames_sent));

                // Codeword 0 of every frame on die 3 fails to decode, so the decryptor drops those frames
                bus[1].die0.set_read_errors(24);
                bus[4].die0.set_read_errors(12);
                bus[3].die0.set_read_errors(30);
                fact("errors 1 24");
                fact("errors 4 12");
                fact("errors 3 30");
                fork
                    play(number, 20000.0);
                    begin
                        #(30000.0);
                        repeat (2) begin
                            peer.send_pause(16'd200);
                            #(100000.0);
                        end
                    end
                join
            end
        join
    endtask

    // Ask for a recording and expect the open refused with its cause
    task automatic expect_open_refused(bit [3:0] cause, string when);
        bit [31:0] data;
        reg_write(CONTROL, 32'h5);
        #(20000.0);
        reg_read(FRAMER_STATUS, data);
        if (!data[3] || data[0])
            fail($sformatf("open %s: FRAMER_STATUS %08x, expected bit 3 and no recording", when, data));
        reg_read(STATUS, data);
        if (data[0]) fail($sformatf("open %s: STATUS %08x shows a recording", when, data));
        reg_read(KEY_STATUS, data);
        if (data[11:8] != cause) fail($sformatf("open %s: KEY_STATUS %08x, expected cause %0d", when, data, cause));
        note($sformatf("open %s refused with cause %0d", when, data[11:8]));
        reg_write(CONTROL, 32'h4);
        #(5000.0);
    endtask

    // Recording in clear with keys loaded, opened as soon as the host has cleared the enable of a refused open
    task automatic run_encrypted_refused();
        int number;
        bit [31:0] data, gaps_before, gaps;
        load_keys();
        set_encryption_mode(2'b01);
        start_link();
        #(50000.0);

        // Ask for an encrypted recording on media that hold no generation, and leave the enable set for 40 us
        reg_write(CONTROL, 32'h5);
        #(40000.0);
        reg_read(FRAMER_STATUS, data);
        if (!data[3] || data[0])
            fail($sformatf("encrypted open: FRAMER_STATUS %08x, expected bit 3 and no recording", data));
        reg_read(KEY_STATUS, data);
        if (data[11:8] != 4'd10) fail($sformatf("encrypted open: KEY_STATUS %08x, expected cause 10", data));
        note($sformatf("encrypted open refused with cause %0d", data[11:8]));

        // Switch to recording in clear, drop the enable and set it again at once
        set_encryption_mode(2'b00);
        reg_read(FRAMER_GAPS, gaps_before);
        reg_write(CONTROL, 32'h4);
        record(frames_to_record, number);
        reg_read(FRAMER_GAPS, gaps);
        if (gaps != gaps_before)
            fail($sformatf("GAPS rose by %0d in the recording after the refused open", gaps - gaps_before));
        wait_units_on_flash(2000.0);
        play(number, 20000.0);
        fact("complete_all");
    endtask

    // Core reset in an encrypted recording with encryption required, then opens refused until the keys return
    task automatic run_encrypted_reset();
        int first, cut, third;
        bit [31:0] data, generation, frames_before, cut_unit;
        prepare_encryption(2'b11);
        start_link();
        record(32, first);
        wait_units_on_flash(2000.0);
        run_command(4, "write journal");
        reg_read(MEDIA_GENERATION, generation);

        // Cut a second recording with a core reset once some of its units are on flash
        reg_read(NEXT_RECORDING, data);
        cut = data[15:0];
        reg_read(NEXT_UNIT, cut_unit);
        note($sformatf("record recording %0d from unit %0d and reset the core once two of its units are on flash",
                       cut, cut_unit));
        reg_write(CONTROL, 32'h5);
        wait_register(STATUS, 32'h1, 32'h1, 500.0, "recording open");
        #(frames_to_record * FRAME_NS);
        for (int polls = 0; polls < 200; polls++) begin
            if (unit_on_flash(cut_unit) && unit_on_flash(cut_unit + 1)) break;
            #(10000.0);
        end
        if (!unit_on_flash(cut_unit) || !unit_on_flash(cut_unit + 1))
            fail($sformatf("units %0d and %0d of recording %0d not on flash within 2 ms", cut_unit, cut_unit + 1, cut));
        reg_read(FRAMER_FRAMES, frames_before);
        peer.allow_cut_frames = 1;
        reg_write(RESET_HOLD, 32'h2);
        #(20000.0);
        reg_write(RESET_HOLD, 32'h0);
        #(20000.0);
        peer.allow_cut_frames = 0;
        encryption_on = 0;
        note($sformatf("core reset after %0d frames of recording %0d", frames_before, cut));
        fact($sformatf("cut_recording %0d generation %0d", cut, generation[15:0]));
        reg_read(KEY_STATUS, data);
        if (data[0]) fail($sformatf("KEY_STATUS %08x shows a valid key after the core reset", data));
        expect_read(KEY_CHECK, 32'h0, "KEY_CHECK after the core reset");
        expect_read(ENCRYPTION_MODE, 32'h2, "ENCRYPTION_MODE after the core reset");
        wait_flash_idle(50.0);

        // Load the index, which raises the generation, and try to record without keys
        run_command(3, "load index");
        expect_read(MEDIA_GENERATION, generation + 1, "MEDIA_GENERATION after the load");
        expect_open_refused(4'd8, "after the load with no key");
        reg_write(ENCRYPTION_MODE, 32'h3);
        #(2000.0);
        reg_read(KEY_STATUS, data);
        if (data[11:8] != 4'd7) fail($sformatf("bit 0 set with no key: KEY_STATUS %08x, expected cause 7", data));
        expect_read(ENCRYPTION_MODE, 32'h2, "ENCRYPTION_MODE after bit 0 was refused");
        expect_open_refused(4'd8, "with bit 0 refused");
        load_keys();
        expect_open_refused(4'd8, "with keys loaded and bit 0 clear");
        set_encryption_mode(2'b11);

        // Record again under the raised generation, unless its units would land on pages the cut recording holds
        reg_read(NEXT_UNIT, data);
        if (unit_on_flash(data)) begin
            int last = data;
            while (unit_on_flash(last + 1)) last++;
            fail($sformatf("NEXT_UNIT %0d after the load, but units %0d to %0d of the cut recording are on flash",
                           data, data, last));
            note("no recording after the load, because its first program would hit a page that is not erased");
            play(first, 20000.0);
        end else begin
            record(frames_to_record, third);
            wait_units_on_flash(2000.0);
            play(first, 20000.0);
            play(third, 20000.0);
        end
        fact("complete_all");
    endtask

    // Media that an earlier format left at a generation, with its journal page put on dies 0 and 13 before the
    // reset, so the bring-up load takes the page and an encrypted recording needs no format
    localparam int LOADED_GENERATION = 6;

    task automatic preload_journal(int generation);
        string folder = {out_dir, "/journal"};
        note($sformatf("put a journal page of generation %0d on dies 0 and 13", generation));
        if ($system($sformatf("python3 tests/top/journal_image.py %s --generation %0d --media %08x", folder,
                              generation, TEST_MEDIA_NUMBER)) != 0) begin
            fail("tests/top/journal_image.py wrote no journal page");
            return;
        end
        bus[0].die0.load_page({folder, "/journal_plane0.hex"}, 0, 0);
        bus[0].die0.load_page({folder, "/journal_plane1.hex"}, 1, 0);
        bus[5].die1.load_page({folder, "/journal_plane0.hex"}, 0, 0);
        bus[5].die1.load_page({folder, "/journal_plane1.hex"}, 1, 0);
    endtask

    // Encrypted recording and playback after the load of the preloaded page
    task automatic run_encrypted_load();
        int number;
        bit [31:0] data;
        reg_read(KEY_STATUS, data);
        if (!data[3]) fail($sformatf("KEY_STATUS %08x holds no generation after the load of the preloaded page", data));
        expect_read(MEDIA_GENERATION, LOADED_GENERATION + 1, "MEDIA_GENERATION after the load");
        fact("encrypted_only");
        fact($sformatf("media_number %08x", TEST_MEDIA_NUMBER));
        load_keys();
        set_encryption_mode(2'b01);
        start_link();
        record(frames_to_record, number);
        wait_units_on_flash(2000.0);
        play(number, 20000.0);
    endtask

    // Main
    initial begin
        real timeout_us = 200000.0;
        void'($value$plusargs("scenario=%s", scenario));
        void'($value$plusargs("out=%s", out_dir));
        void'($value$plusargs("frames=%d", frames_to_record));
        void'($value$plusargs("timeout_us=%f", timeout_us));
        facts = $fopen({out_dir, "/facts.txt"}, "w");
        if (facts == 0) begin
            $display("tb_top: cannot write %s/facts.txt", out_dir);
            $finish;
        end
        fact({"scenario ", scenario});
        peer.open_log({out_dir, "/datagrams.txt"});
        source.ppm = 30.0;
        peer.ppm = -20.0;
        note({"scenario ", scenario});
        fork
            begin
                #(timeout_us * 1000.0);
                fail("scenario timed out");
                finish_run();
            end
        join_none

        // Put a format's page on the dies with +formatted, so the bring-up load takes it in place of a format
        if (scenario == "encrypted_load") preload_journal(LOADED_GENERATION);
        else if ($test$plusargs("formatted")) preload_journal(0);
        bring_up();
        case (scenario)
            "configure": run_configure();
            "record_playback": run_record_playback(frames_to_record);
            "format": run_format();
            "pause": run_pause();
            "bit_errors": run_bit_errors();
            "program_fail": run_program_fail();
            "clock_dropout": run_clock_dropout();
            "drift": run_drift();
            "record_while_playing": run_record_while_playing();
            "second_recording": run_second_recording();
            "reset_word": run_reset(0, "word");
            "reset_core": run_reset(1, "core");
            "reset_flash": run_reset(2, "flash");
            "reset_eth_rx": run_reset(3, "eth_rx");
            "reset_eth_tx": run_reset(4, "eth_tx");
            "rxc_stop": run_rxc_stop();
            "power_fail": run_power_fail();
            "erase_fail": run_erase_fail();
            "interrupts": run_interrupts();
            "read_late": run_read_late();
            "power_fail_erase": run_power_fail_erase();
            "held_open_stop": run_held_open_stop();
            "held_open_power_fail": run_held_open_power_fail();
            "rate_reset_flash": run_rate_reset_flash(frames_to_record);
            "rate_power_fail": run_rate_power_fail(frames_to_record);
            "rate_clock_loss": run_rate_clock_loss(frames_to_record);
            "rate_hold_3600": run_rate(frames_to_record, 1);
            "rate_hold_3950": run_rate(frames_to_record, 1);
            "rate_typical": run_rate(frames_to_record, 0);
            "rate_maximum": run_rate(frames_to_record, 1);
            "rate_random": run_rate(frames_to_record, 2);
            "rate_pause": run_rate(frames_to_record, 1);
            "rate_journal": run_rate(frames_to_record, 1);
            "rate_short": run_rate(frames_to_record, 0);
            "flash_timing_reset": run_flash_timing_reset();
            "bulk_erase_playing": run_bulk_erase_playing();
            "encrypted": run_encrypted();
            "encrypted_reset": run_encrypted_reset();
            "encrypted_refused": run_encrypted_refused();
            "encrypted_load": run_encrypted_load();
            "encrypted_leak": begin
                load_keys();
                sweep_registers();
            end
            default: fail({"unknown scenario ", scenario});
        endcase
        finish_run();
    end

    task automatic die_facts();
        fact($sformatf("die 0 programs %0d reads %0d erases %0d resets %0d", bus[0].die0.programs, bus[0].die0.reads, bus[0].die0.erases, bus[0].die0.resets));
        fact($sformatf("die 1 programs %0d reads %0d erases %0d resets %0d", bus[1].die0.programs, bus[1].die0.reads, bus[1].die0.erases, bus[1].die0.resets));
        fact($sformatf("die 2 programs %0d reads %0d erases %0d resets %0d", bus[2].die0.programs, bus[2].die0.reads, bus[2].die0.erases, bus[2].die0.resets));
        fact($sformatf("die 3 programs %0d reads %0d erases %0d resets %0d", bus[3].die0.programs, bus[3].die0.reads, bus[3].die0.erases, bus[3].die0.resets));
        fact($sformatf("die 13 programs %0d reads %0d erases %0d resets %0d", bus[5].die1.programs, bus[5].die1.reads, bus[5].die1.erases, bus[5].die1.resets));
    endtask

    task automatic finish_run();
        die_facts();
        dump_dies();
        fact($sformatf("peer_errors %0d", peer.errors));
        fact($sformatf("cut_frames %0d", peer.cut_frames));
        fact($sformatf("datagrams %0d", peer.datagrams));
        if (peer.errors != 0) fail($sformatf("%0d errors seen by the RGMII peer", peer.errors));
        $fclose(facts);
        if (peer.log_file != 0) $fclose(peer.log_file);
        if (source.log_file != 0) $fclose(source.log_file);
        if (failures == 0) $display("tb_top: PASS %s", scenario);
        else $display("tb_top: FAIL %s with %0d failures", scenario, failures);
        $finish;
    endtask

endmodule
