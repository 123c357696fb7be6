// Recorder top level
`default_nettype none
`include "robin_defs.vh"

module robin_top (
    input  wire        clk_50m,
    input  wire        board_reset_n,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        host_irq_n,
    input  wire        power_fail_n,
    output wire        power_fail_done,
    output wire [3:0]  led,

    input  wire        lvds_clk,
    input  wire [3:0]  lvds_data,

    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    inout  wire [63:0] nand_dq,
    output wire [7:0]  nand_cle,
    output wire [7:0]  nand_ale,
    output wire [7:0]  nand_we_n,
    output wire [7:0]  nand_re_n,
    output wire [7:0]  nand_wp_n,
    output wire [15:0] nand_ce_n,
    input  wire [7:0]  nand_rb_n
);

    // Clocks
    wire clk_mgmt = clk_50m;
    wire clk_core, clk_flash, clk_eth_tx, clk_eth_rx, clk_bit, clk_word;
    wire pll_a_locked, pll_b_locked;
    wire eclk_stop, clkdiv_reset;

    // Derive core and flash from a 720 MHz VCO
    (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "90", FREQUENCY_PIN_CLKOS = "80" *)
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(9), .CLKOP_DIV(8), .CLKOS_DIV(9),
        .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
        .CLKOP_CPHASE(7), .CLKOS_CPHASE(8), .FEEDBK_PATH("CLKOP")
    ) pll_a (
        .CLKI(clk_mgmt), .CLKFB(clk_core), .CLKOP(clk_core), .CLKOS(clk_flash),
        .CLKOS2(), .CLKOS3(), .LOCK(pll_a_locked), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // Derive Ethernet transmit from a 625 MHz VCO
    (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "125" *)
    EHXPLLL #(
        .CLKI_DIV(2), .CLKFB_DIV(5), .CLKOP_DIV(5),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(4), .FEEDBK_PATH("CLKOP")
    ) pll_b (
        .CLKI(clk_mgmt), .CLKFB(clk_eth_tx), .CLKOP(clk_eth_tx), .CLKOS(),
        .CLKOS2(), .CLKOS3(), .LOCK(pll_b_locked), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // Gear the forwarded clock
    ECLKSYNCB bit_clock_sync (.ECLKI(lvds_clk), .STOP(eclk_stop), .ECLKO(clk_bit));
    CLKDIVF #(.DIV("2.0")) word_clock_divider (
        .CLKI(clk_bit), .RST(clkdiv_reset), .ALIGNWD(1'b0), .CDIVX(clk_word)
    );

    assign clk_eth_rx = rgmii_rxc;

    // Resets and clock monitors
    wire rst_mgmt, rst_word, rst_core, rst_flash, rst_eth_rx, rst_eth_tx;
    wire [4:0] domain_reset;
    wire forwarded_clock_present, rxc_present;
    wire        mgmt_reg_valid, mgmt_reg_write;
    wire [11:0] mgmt_reg_addr;
    wire [31:0] mgmt_reg_wdata, mgmt_reg_rdata;

    clock_reset clock_reset (
        .clk_mgmt(clk_mgmt), .board_reset_n(board_reset_n),
        .pll_a_locked(pll_a_locked), .pll_b_locked(pll_b_locked),
        .clk_word(clk_word), .clk_core(clk_core), .clk_flash(clk_flash),
        .clk_eth_rx(clk_eth_rx), .clk_eth_tx(clk_eth_tx),
        .rst_mgmt(rst_mgmt), .rst_word(rst_word), .rst_core(rst_core), .rst_flash(rst_flash),
        .rst_eth_rx(rst_eth_rx), .rst_eth_tx(rst_eth_tx), .domain_reset(domain_reset),
        .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset),
        .forwarded_clock_present(forwarded_clock_present), .rxc_present(rxc_present),
        .mgmt_reg_valid(mgmt_reg_valid), .mgmt_reg_write(mgmt_reg_write),
        .mgmt_reg_addr(mgmt_reg_addr), .mgmt_reg_wdata(mgmt_reg_wdata),
        .mgmt_reg_rdata(mgmt_reg_rdata)
    );

    // Give every unit its own copy of its domain's reset
    // The tag engine takes six core copies (9 and 18 to 22), one for each group of its registers, because the
    // sinks of a single copy spread over the device.
    wire [25:0] core_reset;
    wire [12:0] flash_reset;
    wire [1:0]  eth_tx_reset, eth_rx_reset;

    reset_copies #(.COPIES(26)) core_reset_tree (.clk(clk_core), .reset_in(rst_core), .reset_out(core_reset));
    reset_copies #(.COPIES(13)) flash_reset_tree (.clk(clk_flash), .reset_in(rst_flash), .reset_out(flash_reset));
    reset_copies #(.COPIES(2)) eth_tx_reset_tree (.clk(clk_eth_tx), .reset_in(rst_eth_tx), .reset_out(eth_tx_reset));
    reset_copies #(.COPIES(2)) eth_rx_reset_tree (.clk(clk_eth_rx), .reset_in(rst_eth_rx), .reset_out(eth_rx_reset));

    // Host port
    wire [3:0]  qspi_io_out;
    wire        qspi_io_oe;
    wire        bus_valid, bus_ready, bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rsp_rdata;
    wire        bus_rsp_valid, bus_rsp_dropped, bus_rsp_in_reset;
    wire        interrupt_pending;
    wire        encryption_required;

    assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

    host_port host_port (
        .clk_mgmt(clk_mgmt), .rst_mgmt(rst_mgmt),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io),
        .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe), .host_irq_n(host_irq_n),
        .domain_reset(domain_reset),
        .mgmt_reg_valid(mgmt_reg_valid), .mgmt_reg_write(mgmt_reg_write),
        .mgmt_reg_addr(mgmt_reg_addr), .mgmt_reg_wdata(mgmt_reg_wdata),
        .mgmt_reg_rdata(mgmt_reg_rdata),
        .clk_core(clk_core), .rst_core(core_reset[0]),
        .bus_valid(bus_valid), .bus_ready(bus_ready), .bus_write(bus_write),
        .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_rsp_valid(bus_rsp_valid), .bus_rsp_dropped(bus_rsp_dropped),
        .bus_rsp_rdata(bus_rsp_rdata), .bus_rsp_in_reset(bus_rsp_in_reset),
        .interrupt_pending(interrupt_pending),
        .encryption_required(encryption_required)
    );

    // Core register bus
    wire        reg_valid, reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [7:0]  unit_ack;
    wire [255:0] unit_rdata;

    wire        flash_reg_valid, flash_reg_write, flash_reg_ack;
    wire [15:0] flash_reg_addr;
    wire [31:0] flash_reg_wdata, flash_reg_rdata;
    wire        eth_tx_reg_valid, eth_tx_reg_write, eth_tx_reg_ack;
    wire [15:0] eth_tx_reg_addr;
    wire [31:0] eth_tx_reg_wdata, eth_tx_reg_rdata;
    wire        eth_rx_reg_valid, eth_rx_reg_write, eth_rx_reg_ack;
    wire [15:0] eth_rx_reg_addr;
    wire [31:0] eth_rx_reg_wdata, eth_rx_reg_rdata;

    wire        record_enable, monitor_enable, playback_enable;
    wire        recording, link_locked, media_full, power_fail_active;
    wire        command_valid, command_finish, command_failed;
    wire [7:0]  command_code;
    wire        time_load;
    wire [47:0] time_load_value, time_now;
    wire [7:0]  interrupt_sources;

    register_bus register_bus (
        .clk_core(clk_core), .rst_core(core_reset[1]),
        .bus_valid(bus_valid), .bus_ready(bus_ready), .bus_write(bus_write),
        .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_rsp_valid(bus_rsp_valid), .bus_rsp_dropped(bus_rsp_dropped),
        .bus_rsp_rdata(bus_rsp_rdata), .bus_rsp_in_reset(bus_rsp_in_reset),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .unit_ack(unit_ack), .unit_rdata(unit_rdata),
        .clk_flash(clk_flash), .rst_flash(flash_reset[0]),
        .flash_reg_valid(flash_reg_valid), .flash_reg_write(flash_reg_write),
        .flash_reg_addr(flash_reg_addr), .flash_reg_wdata(flash_reg_wdata),
        .flash_reg_ack(flash_reg_ack), .flash_reg_rdata(flash_reg_rdata),
        .clk_eth_tx(clk_eth_tx), .rst_eth_tx(eth_tx_reset[0]),
        .eth_tx_reg_valid(eth_tx_reg_valid), .eth_tx_reg_write(eth_tx_reg_write),
        .eth_tx_reg_addr(eth_tx_reg_addr), .eth_tx_reg_wdata(eth_tx_reg_wdata),
        .eth_tx_reg_ack(eth_tx_reg_ack), .eth_tx_reg_rdata(eth_tx_reg_rdata),
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(eth_rx_reset[0]),
        .eth_rx_reg_valid(eth_rx_reg_valid), .eth_rx_reg_write(eth_rx_reg_write),
        .eth_rx_reg_addr(eth_rx_reg_addr), .eth_rx_reg_wdata(eth_rx_reg_wdata),
        .eth_rx_reg_ack(eth_rx_reg_ack), .eth_rx_reg_rdata(eth_rx_reg_rdata),
        .record_enable(record_enable), .monitor_enable(monitor_enable),
        .playback_enable(playback_enable),
        .recording(recording), .link_locked(link_locked), .media_full(media_full),
        .power_fail_active(power_fail_active),
        .command_valid(command_valid), .command_code(command_code),
        .command_finish(command_finish), .command_failed(command_failed),
        .time_load(time_load), .time_load_value(time_load_value), .time_now(time_now),
        .interrupt_sources(interrupt_sources), .interrupt_pending(interrupt_pending)
    );

    // LVDS ingest
    wire        stream_valid, stream_ready, stream_start, stream_gap, lock_lost;
    wire [31:0] stream_data, ingest_status;
    wire [27:0] ingest_delay_taps;

    lvds_ingest lvds_ingest (
        .lvds_data(lvds_data), .clk_bit(clk_bit), .clk_word(clk_word), .rst_word(rst_word),
        .clk_core(clk_core), .rst_core(core_reset[2]),
        .stream_valid(stream_valid), .stream_ready(stream_ready), .stream_data(stream_data),
        .stream_start(stream_start), .stream_gap(stream_gap),
        .link_locked(link_locked), .lock_lost(lock_lost),
        .status(ingest_status), .delay_taps(ingest_delay_taps)
    );

    // Framer
    wire        frame_valid, frame_ready, frame_first, frame_last;
    wire [31:0] frame_data;
    wire        open_valid, open_ready, open_media_full;
    wire [47:0] open_time;
    wire [15:0] open_number;
    wire        close_valid, close_ready;
    wire [1:0]  close_reason;
    wire [47:0] close_time;
    wire [31:0] close_frames;
    wire        pf_stop, pf_quiesce, journal_request, journal_done, write_protect;

    wire        framer_valid, framer_ready, framer_first, framer_last;
    wire [31:0] framer_data;

    framer framer (
        .clk_core(clk_core), .rst_core(core_reset[3]),
        .stream_valid(stream_valid), .stream_ready(stream_ready), .stream_data(stream_data),
        .stream_start(stream_start), .stream_gap(stream_gap),
        .link_locked(link_locked), .lock_lost(lock_lost),
        .frame_valid(framer_valid), .frame_ready(framer_ready), .frame_data(framer_data),
        .frame_first(framer_first), .frame_last(framer_last),
        .time_load(time_load), .time_load_value(time_load_value), .time_now(time_now),
        .record_enable(record_enable), .stop_request(pf_stop),
        .open_valid(open_valid), .open_ready(open_ready), .open_time(open_time),
        .open_number(open_number), .open_media_full(open_media_full),
        .close_valid(close_valid), .close_ready(close_ready), .close_reason(close_reason),
        .close_time(close_time), .close_frames(close_frames),
        .recording(recording),
        .ingest_status(ingest_status), .ingest_delay_taps(ingest_delay_taps),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(unit_ack[1]), .reg_rdata(unit_rdata[63:32])
    );

    // Register the frame stream between the framer and the engine
    // The framer's ready drives its buffer's read address, and the engine's ready
    // follows its input FIFO, so the slice keeps that loop inside the framer.
    wire        clear_valid, clear_ready, clear_first, clear_last;
    wire [31:0] clear_data;

    skid_buffer #(.WIDTH(34)) frame_slice (
        .clk(clk_core), .reset(core_reset[4]),
        .in_valid(framer_valid), .in_ready(framer_ready),
        .in_data({framer_first, framer_last, framer_data}),
        .out_valid(clear_valid), .out_ready(clear_ready),
        .out_data({clear_first, clear_last, clear_data})
    );

    // Encrypt the frame stream on its way to the striper
    wire        encrypt_on, key_valid, key_busy;
    wire        cipher_valid, cipher_ready, cipher_first, cipher_last;
    wire [31:0] cipher_data;
    wire [31:0] key_check_value, media_register;
    wire        media_register_written;
    wire        crypt_tweak_ready, crypt_tweak_done, round_key_write;
    wire [127:0] crypt_tweak_value, round_key_data;
    wire [3:0]  round_key_address;
    wire        index_refusal_valid, generation_held, media_marked, recording_busy, framer_closed;
    wire [3:0]  index_refusal_cause;
    wire [15:0] media_generation;
    wire [31:0] media_number;
    wire        rec_encrypted;
    wire [31:0] rec_check_value;
    wire        playback_refusal_valid, playback_busy, decrypt_flush;
    wire [3:0]  playback_refusal_cause;
    wire [15:0] decrypt_recording, decrypt_queued, decrypt_dropped;
    wire [31:0] decrypt_media_number, decrypt_read_data, decrypt_write_data, decrypted_frames, dropped_frames;
    wire        decrypt_frame_valid, decrypt_frame_damaged, decrypt_read, decrypt_write_ready, decrypt_write;
    wire [3:0]  decrypt_frame_slot, decrypt_read_slot, decrypt_write_slot;
    wire [31:0] decrypt_frame_sequence;
    wire [8:0]  decrypt_read_address, decrypt_write_address;
    wire        decrypt_tweak_valid;
    wire [127:0] decrypt_tweak_number;

    xts_engine xts_engine (
        .clk_core(clk_core), .rst_core(core_reset[24]),
        .in_valid(clear_valid), .in_ready(clear_ready), .in_data(clear_data),
        .in_first(clear_first), .in_last(clear_last),
        .out_valid(cipher_valid), .out_ready(cipher_ready), .out_data(cipher_data),
        .out_first(cipher_first), .out_last(cipher_last),
        .required(encryption_required),
        .encrypt_on(encrypt_on), .key_valid(key_valid), .key_busy(key_busy),
        .check_value(key_check_value),
        .generation(media_generation), .generation_held(generation_held), .media_number(media_number),
        .media_marked(media_marked),
        .media_register(media_register), .media_register_written(media_register_written),
        .recording_busy(recording_busy), .playback_busy(playback_busy),
        .index_refusal_valid(index_refusal_valid), .index_refusal_cause(index_refusal_cause),
        .playback_refusal_valid(playback_refusal_valid), .playback_refusal_cause(playback_refusal_cause),
        .tweak_valid(decrypt_tweak_valid), .tweak_ready(crypt_tweak_ready), .tweak_number(decrypt_tweak_number),
        .tweak_done(crypt_tweak_done), .tweak_value(crypt_tweak_value),
        .round_key_write(round_key_write), .round_key_address(round_key_address), .round_key_data(round_key_data),
        .frames_decrypted(decrypted_frames), .frames_dropped(dropped_frames),
        .pf_stop(pf_stop), .framer_closed(framer_closed),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(unit_ack[6]), .reg_rdata(unit_rdata[223:192])
    );

    // Tag-engine owner ports
    wire [3:0]   sub_valid, sub_ready, cpl_valid, cpl_ready, rd_valid, rd_ready, rd_header, rd_last;
    wire [255:0] sub_data;
    wire [127:0] cpl_data, rd_data;

    // Striper and slot pool
    wire        alloc_valid, alloc_ready, alloc_media_full;
    wire [23:0] alloc_unit;
    wire [3:0]  alloc_die;
    wire [10:0] alloc_block_pair;
    wire [8:0]  alloc_page;
    wire        unit_done_valid;
    wire [23:0] unit_done_unit;
    wire [2:0]  unit_done_status;
    wire        slot_free_valid;
    wire [3:0]  slot_free_id;
    wire        pool_wr_en;
    wire [3:0]  pool_wr_slot;
    wire [12:0] pool_wr_addr;
    wire [31:0] pool_wr_data;
    wire        striper_wr_en, striper_fill_set;
    wire [3:0]  striper_wr_slot, striper_fill_slot;
    wire [12:0] striper_wr_addr;
    wire [31:0] striper_wr_data;
    wire [6:0]  striper_fill_count;
    wire        journal_slot_request, journal_slot_grant, journal_slot_release;
    wire [3:0]  journal_slot_grant_id;
    wire        journal_wr_ready, journal_wr_en, journal_fill_set;
    wire [3:0]  journal_wr_slot, journal_fill_slot;
    wire [12:0] journal_wr_addr;
    wire [31:0] journal_wr_data;
    wire [6:0]  journal_fill_count;
    wire        pool_wr_ready, pool_release_valid, pool_release_done;
    wire [3:0]  pool_release_slot, pool_release_done_slot;
    wire [8:0]  pool_free_buffers;
    wire        pool_buffer_wait, pool_return_stale;
    wire [1:0]  lent_units;
    wire [15:0] read_room;
    wire        lend_ready;

    // Register the completions of the striper and the index
    // The engine's retire takes the owner's ready straight into the lane RAM address and write, so each
    // slice gives it a ready from a flip-flop. That ready stays high in reset, which is harmless because the
    // engine and the slices reset on the same edge and both drop a completion taken in the first reset cycle.
    wire        striper_cpl_valid, striper_cpl_ready;
    wire [31:0] striper_cpl_data;
    wire        index_cpl_valid, index_cpl_ready;
    wire [31:0] index_cpl_data;

    wire        striper_cpl_far_valid, striper_cpl_far_ready;
    wire [31:0] striper_cpl_far_data;

    skid_buffer #(.WIDTH(32), .GATE_READY(0)) striper_completion_slice (
        .clk(clk_core), .reset(core_reset[16]),
        .in_valid(cpl_valid[0]), .in_ready(cpl_ready[0]), .in_data(cpl_data[31:0]),
        .out_valid(striper_cpl_far_valid), .out_ready(striper_cpl_far_ready), .out_data(striper_cpl_far_data)
    );

    // Register the striper's completions a second time beside the striper
    // Its release pick is deep, and a single slice placed beside the engine left the route across the device in front of it.
    skid_buffer #(.WIDTH(32)) striper_completion_near_slice (
        .clk(clk_core), .reset(core_reset[23]),
        .in_valid(striper_cpl_far_valid), .in_ready(striper_cpl_far_ready), .in_data(striper_cpl_far_data),
        .out_valid(striper_cpl_valid), .out_ready(striper_cpl_ready), .out_data(striper_cpl_data)
    );

    skid_buffer #(.WIDTH(32), .GATE_READY(0)) index_completion_slice (
        .clk(clk_core), .reset(core_reset[17]),
        .in_valid(cpl_valid[2]), .in_ready(cpl_ready[2]), .in_data(cpl_data[95:64]),
        .out_valid(index_cpl_valid), .out_ready(index_cpl_ready), .out_data(index_cpl_data)
    );

    // Register the frame stream between the engine and the striper
    // The striper's claim and lend decisions follow the offered frame in the same cycle, and the engine sits
    // far from the striper and the index, so the slice keeps that cone inside the striper.
    skid_buffer #(.WIDTH(34)) cipher_slice (
        .clk(clk_core), .reset(core_reset[25]),
        .in_valid(cipher_valid), .in_ready(cipher_ready),
        .in_data({cipher_first, cipher_last, cipher_data}),
        .out_valid(frame_valid), .out_ready(frame_ready),
        .out_data({frame_first, frame_last, frame_data})
    );

    striper striper (
        .clk_core(clk_core), .rst_core(core_reset[5]),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_first(frame_first), .frame_last(frame_last),
        .stop_request(pf_stop),
        .alloc_valid(alloc_valid), .alloc_ready(alloc_ready), .alloc_unit(alloc_unit),
        .alloc_die(alloc_die), .alloc_block_pair(alloc_block_pair), .alloc_page(alloc_page),
        .alloc_media_full(alloc_media_full),
        .wr_en(striper_wr_en), .wr_ready(pool_wr_ready), .wr_slot(striper_wr_slot), .wr_addr(striper_wr_addr),
        .wr_data(striper_wr_data),
        .fill_set(striper_fill_set), .fill_slot(striper_fill_slot), .fill_count(striper_fill_count),
        .sub_valid(sub_valid[0]), .sub_ready(sub_ready[0]), .sub_data(sub_data[63:0]),
        .cpl_valid(striper_cpl_valid), .cpl_ready(striper_cpl_ready), .cpl_data(striper_cpl_data),
        .slot_free_valid(slot_free_valid), .slot_free_id(slot_free_id),
        .slot_request(journal_slot_request), .lend_ready(lend_ready), .slot_grant(journal_slot_grant),
        .slot_grant_id(journal_slot_grant_id), .slot_release(journal_slot_release),
        .release_valid(pool_release_valid), .release_slot(pool_release_slot),
        .release_done(pool_release_done), .release_done_slot(pool_release_done_slot),
        .free_buffers(pool_free_buffers), .buffer_wait(pool_buffer_wait), .return_stale(pool_return_stale),
        .unit_done_valid(unit_done_valid), .unit_done_unit(unit_done_unit),
        .unit_done_status(unit_done_status),
        .lent_units(lent_units), .free_slots(), .lowest_free_slots(),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(unit_ack[2]), .reg_rdata(unit_rdata[95:64])
    );
    assign rd_ready[0] = 1'b1;

    // Share the pool's write port, the striper first, the index's journal page in the gaps
    assign journal_wr_ready = pool_wr_ready && !striper_wr_en;
    assign pool_wr_en       = striper_wr_en | journal_wr_en;
    assign pool_wr_slot     = striper_wr_en ? striper_wr_slot : journal_wr_slot;
    assign pool_wr_addr     = striper_wr_en ? striper_wr_addr : journal_wr_addr;
    assign pool_wr_data     = striper_wr_en ? striper_wr_data : journal_wr_data;

    wire [111:0] slot_fill_flash;
    wire [7:0]   ch_rd_turn;
    wire [7:0]   ch_rd_en;
    wire [31:0]  ch_rd_slot;
    wire [103:0] ch_rd_addr;
    wire [255:0] ch_rd_data;

    slot_pool slot_pool (
        .clk_core(clk_core), .rst_core(core_reset[6]),
        .wr_en(pool_wr_en), .wr_ready(pool_wr_ready), .wr_slot(pool_wr_slot), .wr_addr(pool_wr_addr),
        .wr_data(pool_wr_data),
        .fill_set(striper_fill_set), .fill_slot(striper_fill_slot), .fill_count(striper_fill_count),
        .lent_fill_set(journal_fill_set), .lent_fill_slot(journal_fill_slot), .lent_fill_count(journal_fill_count),
        .release_valid(pool_release_valid), .release_slot(pool_release_slot),
        .release_done(pool_release_done), .release_done_slot(pool_release_done_slot),
        .free_buffers(pool_free_buffers), .buffer_wait(pool_buffer_wait), .return_stale(pool_return_stale),
        .clk_flash(clk_flash), .rst_flash(flash_reset[1]),
        .slot_fill_flash(slot_fill_flash),
        .ch_rd_turn(ch_rd_turn), .ch_rd_en(ch_rd_en), .ch_rd_slot(ch_rd_slot), .ch_rd_addr(ch_rd_addr),
        .ch_rd_data(ch_rd_data), .turn_faults()
    );

    // Register the playback's submissions, read data and completions
    // The playback decodes each header before it takes a word and holds its
    // completions behind the read data, so both of its readies depend on the
    // engine's outputs, and the engine's submission ready reaches deep into the
    // playback's slot logic. The slices keep those paths away from the engine.
    wire        playback_rd_valid, playback_rd_ready, playback_rd_header, playback_rd_last;
    wire [31:0] playback_rd_data;
    wire        playback_cpl_valid, playback_cpl_ready;
    wire [31:0] playback_cpl_data;
    wire        playback_sub_valid, playback_sub_ready;
    wire [63:0] playback_sub_data;

    skid_buffer #(.WIDTH(34)) playback_read_slice (
        .clk(clk_core), .reset(core_reset[7]),
        .in_valid(rd_valid[1]), .in_ready(rd_ready[1]),
        .in_data({rd_header[1], rd_last[1], rd_data[63:32]}),
        .out_valid(playback_rd_valid), .out_ready(playback_rd_ready),
        .out_data({playback_rd_header, playback_rd_last, playback_rd_data})
    );

    // Give the engine an ungated ready here too, as for the striper and the index
    skid_buffer #(.WIDTH(32), .GATE_READY(0)) playback_completion_slice (
        .clk(clk_core), .reset(core_reset[8]),
        .in_valid(cpl_valid[1]), .in_ready(cpl_ready[1]), .in_data(cpl_data[63:32]),
        .out_valid(playback_cpl_valid), .out_ready(playback_cpl_ready),
        .out_data(playback_cpl_data)
    );

    skid_buffer #(.WIDTH(64)) playback_submission_slice (
        .clk(clk_core), .reset(core_reset[15]),
        .in_valid(playback_sub_valid), .in_ready(playback_sub_ready), .in_data(playback_sub_data),
        .out_valid(sub_valid[1]), .out_ready(sub_ready[1]), .out_data(sub_data[127:64])
    );

    // Tag engine
    wire [7:0]   desc_valid, desc_ready, evt_valid, evt_ready;
    wire [511:0] desc_data;
    wire [255:0] evt_data;
    wire [15:0]  preempt;
    wire [7:0]   peer_reset;
    wire         dec_valid, dec_ready, dec_header, dec_last;
    wire [31:0]  dec_data;

    tag_engine tag_engine (
        .clk_core(clk_core), .rst_core_copies({core_reset[22:18], core_reset[9]}),
        .clk_flash(clk_flash), .rst_flash(flash_reset[2]),
        .sub_valid(sub_valid), .sub_ready(sub_ready), .sub_data(sub_data),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_data(cpl_data),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
        .rd_header(rd_header), .rd_last(rd_last),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_data(evt_data),
        .preempt(preempt), .peer_reset(peer_reset),
        .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_data(dec_data),
        .dec_header(dec_header), .dec_last(dec_last),
        .slot_free_valid(slot_free_valid), .slot_free_id(slot_free_id),
        .lent_units(lent_units), .lend_wanted(journal_slot_request), .lend_ready(lend_ready),
        .read_room(read_room),
        .pf_quiesce(pf_quiesce),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(unit_ack[3]), .reg_rdata(unit_rdata[127:96])
    );

    // Host diagnostics owner stays idle
    assign sub_valid[3] = 1'b0;
    assign sub_data[255:192] = 64'd0;
    assign cpl_ready[3] = 1'b1;
    assign rd_ready[3] = 1'b1;

    // Flash registers
    wire [7:0]   channel_reg_valid, channel_reg_ack;
    wire         channel_reg_write;
    wire [7:0]   channel_reg_addr;
    wire [31:0]  channel_reg_wdata;
    wire [255:0] channel_reg_rdata;
    wire [15:0]  cfg_poll_interval;
    wire [7:0]   cfg_wait_adl, cfg_wait_whr, cfg_wait_ccs, cfg_wait_wb, cfg_wait_rhw, cfg_train_min;

    flash_registers flash_registers (
        .clk_flash(clk_flash), .rst_flash(flash_reset[3]),
        .reg_valid(flash_reg_valid), .reg_write(flash_reg_write), .reg_addr(flash_reg_addr),
        .reg_wdata(flash_reg_wdata), .reg_ack(flash_reg_ack), .reg_rdata(flash_reg_rdata),
        .channel_reg_valid(channel_reg_valid), .channel_reg_write(channel_reg_write),
        .channel_reg_addr(channel_reg_addr), .channel_reg_wdata(channel_reg_wdata),
        .channel_reg_ack(channel_reg_ack), .channel_reg_rdata(channel_reg_rdata),
        .cfg_poll_interval(cfg_poll_interval), .cfg_wait_adl(cfg_wait_adl),
        .cfg_wait_whr(cfg_wait_whr), .cfg_wait_ccs(cfg_wait_ccs), .cfg_wait_wb(cfg_wait_wb),
        .cfg_wait_rhw(cfg_wait_rhw), .cfg_train_min(cfg_train_min)
    );

    // Write protect in the flash domain
    wire write_protect_flash;
    sync_bit write_protect_sync (.clk(clk_flash), .d(write_protect), .q(write_protect_flash));

    // ONFI channels
    wire [7:0]   cw_valid, cw_ready, cw_first, cw_last;
    wire [63:0]  cw_data;
    wire [191:0] cw_info;

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : onfi
            onfi_channel #(.CHANNEL(channel)) channel_unit (
                .clk_flash(clk_flash), .rst_flash(flash_reset[4 + channel]),
                .desc_valid(desc_valid[channel]), .desc_ready(desc_ready[channel]),
                .desc_data(desc_data[64 * channel +: 64]),
                .evt_valid(evt_valid[channel]), .evt_ready(evt_ready[channel]),
                .evt_data(evt_data[32 * channel +: 32]),
                .preempt(preempt[2 * channel +: 2]), .peer_reset(peer_reset[channel]),
                .slot_fill_flash(slot_fill_flash),
                .ch_rd_turn(ch_rd_turn[channel]), .ch_rd_en(ch_rd_en[channel]),
                .ch_rd_slot(ch_rd_slot[4 * channel +: 4]),
                .ch_rd_addr(ch_rd_addr[13 * channel +: 13]), .ch_rd_data(ch_rd_data[32 * channel +: 32]),
                .cw_valid(cw_valid[channel]), .cw_ready(cw_ready[channel]),
                .cw_data(cw_data[8 * channel +: 8]), .cw_first(cw_first[channel]),
                .cw_last(cw_last[channel]), .cw_info(cw_info[24 * channel +: 24]),
                .write_protect(write_protect_flash),
                .cfg_poll_interval(cfg_poll_interval), .cfg_wait_adl(cfg_wait_adl),
                .cfg_wait_whr(cfg_wait_whr), .cfg_wait_ccs(cfg_wait_ccs), .cfg_wait_wb(cfg_wait_wb),
                .cfg_wait_rhw(cfg_wait_rhw), .cfg_train_min(cfg_train_min),
                .reg_valid(channel_reg_valid[channel]), .reg_write(channel_reg_write),
                .reg_addr(channel_reg_addr), .reg_wdata(channel_reg_wdata),
                .reg_ack(channel_reg_ack[channel]), .reg_rdata(channel_reg_rdata[32 * channel +: 32]),
                .status(),
                .nand_dq(nand_dq[8 * channel +: 8]), .nand_cle(nand_cle[channel]),
                .nand_ale(nand_ale[channel]), .nand_we_n(nand_we_n[channel]),
                .nand_re_n(nand_re_n[channel]), .nand_wp_n(nand_wp_n[channel]),
                .nand_ce_n(nand_ce_n[2 * channel +: 2]), .nand_rb_n(nand_rb_n[channel])
            );
        end
    endgenerate

    // BCH decoders
    bch_decoder_pool bch_decoder_pool (
        .clk_flash(clk_flash), .rst_flash(flash_reset[12]),
        .cw_valid(cw_valid), .cw_ready(cw_ready), .cw_data(cw_data),
        .cw_first(cw_first), .cw_last(cw_last), .cw_info(cw_info),
        .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_data(dec_data),
        .dec_header(dec_header), .dec_last(dec_last)
    );

    // Recording index
    wire        map_valid, map_ready, map_done, map_gap, map_beyond;
    wire [23:0] map_unit;
    wire [3:0]  map_die;
    wire [10:0] map_block_pair;
    wire [8:0]  map_page;
    wire        rec_query_valid, rec_answer_valid, rec_found;
    wire [15:0] rec_query_number;
    wire [23:0] rec_first_unit, rec_last_unit;

    // Register the playback's unit map requests
    wire        playback_map_valid, playback_map_ready;
    wire [23:0] playback_map_unit;

    skid_buffer #(.WIDTH(24)) map_slice (
        .clk(clk_core), .reset(core_reset[10]),
        .in_valid(playback_map_valid), .in_ready(playback_map_ready), .in_data(playback_map_unit),
        .out_valid(map_valid), .out_ready(map_ready), .out_data(map_unit)
    );

    reg index_playback_enable;
    always @(posedge clk_core) index_playback_enable <= playback_enable;

    recording_index recording_index (
        .clk_core(clk_core), .rst_core(core_reset[11]),
        .stop_request(pf_stop),
        .alloc_valid(alloc_valid), .alloc_ready(alloc_ready), .alloc_unit(alloc_unit),
        .alloc_die(alloc_die), .alloc_block_pair(alloc_block_pair), .alloc_page(alloc_page),
        .alloc_media_full(alloc_media_full),
        .unit_done_valid(unit_done_valid), .unit_done_unit(unit_done_unit),
        .unit_done_status(unit_done_status),
        .open_valid(open_valid), .open_ready(open_ready), .open_time(open_time),
        .open_number(open_number), .open_media_full(open_media_full),
        .close_valid(close_valid), .close_ready(close_ready), .close_reason(close_reason),
        .close_time(close_time), .close_frames(close_frames),
        .map_valid(map_valid), .map_ready(map_ready), .map_unit(map_unit),
        .map_done(map_done), .map_die(map_die), .map_block_pair(map_block_pair),
        .map_page(map_page), .map_gap(map_gap), .map_beyond(map_beyond),
        .rec_query_valid(rec_query_valid), .rec_query_number(rec_query_number),
        .rec_answer_valid(rec_answer_valid), .rec_first_unit(rec_first_unit),
        .rec_last_unit(rec_last_unit), .rec_found(rec_found),
        .rec_encrypted(rec_encrypted), .rec_check_value(rec_check_value),
        .slot_request(journal_slot_request), .slot_grant(journal_slot_grant),
        .slot_grant_id(journal_slot_grant_id), .slot_release(journal_slot_release),
        .slot_wr_ready(journal_wr_ready), .slot_wr_en(journal_wr_en), .slot_wr_slot(journal_wr_slot),
        .slot_wr_addr(journal_wr_addr), .slot_wr_data(journal_wr_data),
        .slot_fill_set(journal_fill_set), .slot_fill_slot(journal_fill_slot),
        .slot_fill_count(journal_fill_count),
        .sub_valid(sub_valid[2]), .sub_ready(sub_ready[2]), .sub_data(sub_data[191:128]),
        .cpl_valid(index_cpl_valid), .cpl_ready(index_cpl_ready), .cpl_data(index_cpl_data),
        .rd_valid(rd_valid[2]), .rd_ready(rd_ready[2]), .rd_data(rd_data[95:64]),
        .rd_header(rd_header[2]), .rd_last(rd_last[2]),
        .command_valid(command_valid), .command_code(command_code),
        .command_finish(command_finish), .command_failed(command_failed),
        .media_full(media_full),
        .journal_request(journal_request), .journal_done(journal_done), .playback_enable(index_playback_enable),
        .encrypt_on(encrypt_on), .key_valid(key_valid), .key_busy(key_busy), .required(encryption_required),
        .check_value(key_check_value), .media_register(media_register),
        .media_register_written(media_register_written),
        .index_refusal_valid(index_refusal_valid), .index_refusal_cause(index_refusal_cause),
        .generation(media_generation), .generation_held(generation_held), .media_number(media_number),
        .media_marked(media_marked), .recording_busy(recording_busy), .framer_closed(framer_closed),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(unit_ack[4]), .reg_rdata(unit_rdata[159:128])
    );

    // Copy the taken frame words for the monitor
    // The playback's monitor only watches words the engine takes, so it sees the plaintext a cycle
    // late and the engine's ready no longer reaches its capture logic.
    reg         monitor_taken, monitor_first, monitor_last;
    reg  [31:0] monitor_data;

    always @(posedge clk_core) begin
        monitor_taken <= clear_valid && clear_ready && !core_reset[12];
        monitor_first <= clear_first;
        monitor_last  <= clear_last;
        monitor_data  <= clear_data;
    end

    // Playback and Ethernet
    wire        datagram_valid, datagram_ready, datagram_first, datagram_last;
    wire [31:0] datagram_data;
    wire        eth_command_valid, eth_command_ready;
    wire [7:0]  eth_command_code;
    wire [15:0] eth_command_recording, eth_command_request;
    wire [31:0] eth_command_first_frame, eth_command_frame_count;
    wire        tx_paused;
    wire        phy_mdio_out, phy_mdio_oe;

    playback playback (
        .clk_core(clk_core), .rst_core(core_reset[12]),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(unit_ack[5]), .reg_rdata(unit_rdata[191:160]),
        .playback_enable(playback_enable), .monitor_enable(monitor_enable),
        .rec_query_valid(rec_query_valid), .rec_query_number(rec_query_number),
        .rec_answer_valid(rec_answer_valid), .rec_first_unit(rec_first_unit),
        .rec_last_unit(rec_last_unit), .rec_found(rec_found),
        .map_valid(playback_map_valid), .map_ready(playback_map_ready), .map_unit(playback_map_unit),
        .map_done(map_done), .map_die(map_die), .map_block_pair(map_block_pair),
        .map_page(map_page), .map_gap(map_gap), .map_beyond(map_beyond),
        .sub_valid(playback_sub_valid), .sub_ready(playback_sub_ready), .sub_data(playback_sub_data),
        .cpl_valid(playback_cpl_valid), .cpl_ready(playback_cpl_ready), .cpl_data(playback_cpl_data),
        .rd_valid(playback_rd_valid), .rd_ready(playback_rd_ready), .rd_data(playback_rd_data),
        .rd_header(playback_rd_header), .rd_last(playback_rd_last),
        .frame_valid(monitor_taken), .frame_ready(1'b1), .frame_data(monitor_data),
        .frame_first(monitor_first), .frame_last(monitor_last),
        .command_valid(eth_command_valid), .command_ready(eth_command_ready),
        .command_code(eth_command_code), .command_recording(eth_command_recording),
        .command_first_frame(eth_command_first_frame), .command_frame_count(eth_command_frame_count),
        .command_request(eth_command_request),
        .datagram_valid(datagram_valid), .datagram_ready(datagram_ready),
        .datagram_data(datagram_data), .datagram_first(datagram_first),
        .datagram_last(datagram_last), .tx_paused(tx_paused), .read_room(read_room),
        .rec_encrypted(rec_encrypted), .rec_check_value(rec_check_value), .media_number(media_number),
        .key_valid(key_valid), .key_busy(key_busy), .key_check(key_check_value),
        .refusal_valid(playback_refusal_valid), .refusal_cause(playback_refusal_cause),
        .playback_busy(playback_busy),
        .decrypt_flush(decrypt_flush), .decrypt_recording(decrypt_recording),
        .decrypt_media_number(decrypt_media_number),
        .decrypt_frame_valid(decrypt_frame_valid), .decrypt_frame_slot(decrypt_frame_slot),
        .decrypt_frame_sequence(decrypt_frame_sequence), .decrypt_frame_damaged(decrypt_frame_damaged),
        .decrypt_read(decrypt_read), .decrypt_read_slot(decrypt_read_slot),
        .decrypt_read_address(decrypt_read_address), .decrypt_read_data(decrypt_read_data),
        .decrypt_write_ready(decrypt_write_ready), .decrypt_write(decrypt_write),
        .decrypt_write_slot(decrypt_write_slot), .decrypt_write_address(decrypt_write_address),
        .decrypt_write_data(decrypt_write_data),
        .decrypt_queued(decrypt_queued), .decrypt_dropped(decrypt_dropped)
    );

    // Decrypt the played frames of an encrypted recording before they are sent
    xts_decryptor xts_decryptor (
        .clk_core(clk_core), .rst_core(core_reset[12]),
        .round_key_write(round_key_write), .round_key_address(round_key_address), .round_key_data(round_key_data),
        .tweak_valid(decrypt_tweak_valid), .tweak_ready(crypt_tweak_ready), .tweak_number(decrypt_tweak_number),
        .tweak_done(crypt_tweak_done), .tweak_value(crypt_tweak_value),
        .media_number(decrypt_media_number), .key_valid(key_valid), .pf_stop(pf_stop),
        .flush(decrypt_flush), .recording(decrypt_recording),
        .frame_valid(decrypt_frame_valid), .frame_slot(decrypt_frame_slot),
        .frame_sequence(decrypt_frame_sequence), .frame_damaged(decrypt_frame_damaged),
        .buffer_read(decrypt_read), .buffer_read_slot(decrypt_read_slot),
        .buffer_read_address(decrypt_read_address), .buffer_read_data(decrypt_read_data),
        .buffer_write_ready(decrypt_write_ready), .buffer_write(decrypt_write),
        .buffer_write_slot(decrypt_write_slot), .buffer_write_address(decrypt_write_address),
        .buffer_write_data(decrypt_write_data),
        .queued_slots(decrypt_queued), .dropped_slots(decrypt_dropped),
        .frames_decrypted(decrypted_frames), .frames_dropped(dropped_frames)
    );

    assign phy_mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

    eth_mac eth_mac (
        .clk_core(clk_core), .rst_core(core_reset[13]),
        .clk_eth_tx(clk_eth_tx), .rst_eth_tx(eth_tx_reset[1]),
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(eth_rx_reset[1]),
        .tx_reg_valid(eth_tx_reg_valid), .tx_reg_write(eth_tx_reg_write),
        .tx_reg_addr(eth_tx_reg_addr), .tx_reg_wdata(eth_tx_reg_wdata),
        .tx_reg_ack(eth_tx_reg_ack), .tx_reg_rdata(eth_tx_reg_rdata),
        .rx_reg_valid(eth_rx_reg_valid), .rx_reg_write(eth_rx_reg_write),
        .rx_reg_addr(eth_rx_reg_addr), .rx_reg_wdata(eth_rx_reg_wdata),
        .rx_reg_ack(eth_rx_reg_ack), .rx_reg_rdata(eth_rx_reg_rdata),
        .datagram_valid(datagram_valid), .datagram_ready(datagram_ready),
        .datagram_data(datagram_data), .datagram_first(datagram_first),
        .datagram_last(datagram_last),
        .command_valid(eth_command_valid), .command_ready(eth_command_ready),
        .command_code(eth_command_code), .command_recording(eth_command_recording),
        .command_first_frame(eth_command_first_frame), .command_frame_count(eth_command_frame_count),
        .command_request(eth_command_request),
        .tx_paused(tx_paused),
        .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .phy_mdc(phy_mdc), .phy_mdio_out(phy_mdio_out), .phy_mdio_oe(phy_mdio_oe),
        .phy_mdio_in(phy_mdio), .phy_reset_n(phy_reset_n)
    );

    // Power fail
    wire power_fail_n_core;
    wire power_fail_core = ~power_fail_n_core;
    sync_bit power_fail_sync (.clk(clk_core), .d(power_fail_n), .q(power_fail_n_core));

    power_fail power_fail (
        .clk_core(clk_core), .rst_core(core_reset[14]),
        .power_fail_core(power_fail_core),
        .pf_stop(pf_stop), .pf_quiesce(pf_quiesce),
        .journal_request(journal_request), .journal_done(journal_done), .recording(recording),
        .write_protect(write_protect), .pf_done(power_fail_done),
        .pf_active(power_fail_active), .pf_state()
    );

    // Interrupt sources and LEDs
    assign interrupt_sources = {4'd0, lock_lost, power_fail_active, command_finish, close_valid & close_ready};
    assign led = {power_fail_active, media_full, link_locked, recording};

    // Unused register slots
    assign unit_ack[0] = 1'b0;
    assign unit_ack[7] = 1'b0;
    assign unit_rdata[31:0] = 32'd0;
    assign unit_rdata[255:224] = 32'd0;

endmodule

`default_nettype wire
