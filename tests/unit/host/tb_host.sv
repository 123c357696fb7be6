// Host port testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_host;

    // Clocks
    logic clk_mgmt = 0, clk_core = 0, clk_flash = 0, clk_eth_tx = 0, clk_eth_rx = 0;
    logic clk_bit = 0;
    wire  clk_edge, clk_word;
    logic rxc_run = 1, bit_run = 1, flash_run = 1;
    realtime rxc_half = 4.0, bit_half = 3.335;

    always #10.0   clk_mgmt   = ~clk_mgmt;
    always #5.5555 clk_core   = ~clk_core;
    always #6.25   clk_flash  = flash_run ? ~clk_flash : clk_flash;
    always #4.0    clk_eth_tx = ~clk_eth_tx;
    always #(rxc_half) clk_eth_rx = rxc_run ? ~clk_eth_rx : clk_eth_rx;
    always #(bit_half) clk_bit    = bit_run ? ~clk_bit : clk_bit;

    // Edge clock and divider
    // The primitive models restart at once, so a restart latency of the
    // device is added here on the release of STOP.
    wire eclk_stop, clkdiv_reset;
    logic eclk_stop_late = 1;
    realtime restart_latency = 0;

    always @(eclk_stop)
        if (eclk_stop || restart_latency == 0) begin
            eclk_stop_late = eclk_stop;
        end else begin
            #(restart_latency);
            eclk_stop_late = eclk_stop;
        end

    ECLKSYNCB edge_sync (.ECLKI(clk_bit), .STOP(eclk_stop_late), .ECLKO(clk_edge));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(clk_edge), .RST(clkdiv_reset), .ALIGNWD(1'b0), .CDIVX(clk_word));

    logic board_reset_n = 0, pll_a_locked = 0, pll_b_locked = 0;

    // Design under test
    wire rst_mgmt, rst_word, rst_core, rst_flash, rst_eth_rx, rst_eth_tx;
    wire [4:0] domain_reset;
    wire forwarded_clock_present, rxc_present;
    wire mgmt_reg_valid, mgmt_reg_write;
    wire [11:0] mgmt_reg_addr;
    wire [31:0] mgmt_reg_wdata, mgmt_reg_rdata;

    clock_reset clocks (
        .clk_mgmt(clk_mgmt), .board_reset_n(board_reset_n),
        .pll_a_locked(pll_a_locked), .pll_b_locked(pll_b_locked),
        .clk_word(clk_word), .clk_core(clk_core), .clk_flash(clk_flash),
        .clk_eth_rx(clk_eth_rx), .clk_eth_tx(clk_eth_tx),
        .rst_mgmt(rst_mgmt), .rst_word(rst_word), .rst_core(rst_core), .rst_flash(rst_flash),
        .rst_eth_rx(rst_eth_rx), .rst_eth_tx(rst_eth_tx), .domain_reset(domain_reset),
        .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset),
        .forwarded_clock_present(forwarded_clock_present), .rxc_present(rxc_present),
        .mgmt_reg_valid(mgmt_reg_valid), .mgmt_reg_write(mgmt_reg_write),
        .mgmt_reg_addr(mgmt_reg_addr), .mgmt_reg_wdata(mgmt_reg_wdata), .mgmt_reg_rdata(mgmt_reg_rdata));

    logic qspi_sck = 0, qspi_cs_n = 1;
    logic [3:0] host_io = 0;
    logic host_oe = 0;
    wire [3:0] port_io_out;
    wire port_io_oe, host_irq_n;
    wire [3:0] qspi_io = host_oe ? host_io : (port_io_oe ? port_io_out : 4'hF);

    wire bus_valid, bus_ready, bus_write, bus_rsp_valid, bus_rsp_dropped, bus_rsp_in_reset;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rsp_rdata;
    wire interrupt_pending;

    host_port port (
        .clk_mgmt(clk_mgmt), .rst_mgmt(rst_mgmt),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io),
        .qspi_io_out(port_io_out), .qspi_io_oe(port_io_oe), .host_irq_n(host_irq_n),
        .domain_reset(domain_reset),
        .mgmt_reg_valid(mgmt_reg_valid), .mgmt_reg_write(mgmt_reg_write),
        .mgmt_reg_addr(mgmt_reg_addr), .mgmt_reg_wdata(mgmt_reg_wdata), .mgmt_reg_rdata(mgmt_reg_rdata),
        .clk_core(clk_core), .rst_core(rst_core),
        .bus_valid(bus_valid), .bus_ready(bus_ready), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rsp_valid(bus_rsp_valid), .bus_rsp_dropped(bus_rsp_dropped),
        .bus_rsp_in_reset(bus_rsp_in_reset), .bus_rsp_rdata(bus_rsp_rdata), .interrupt_pending(interrupt_pending));

    wire reg_valid, reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire core_ack;
    wire [31:0] core_rdata;
    wire flash_reg_valid, flash_reg_write, flash_reg_ack;
    wire [15:0] flash_reg_addr;
    wire [31:0] flash_reg_wdata, flash_reg_rdata;
    wire eth_tx_reg_valid, eth_tx_reg_write, eth_tx_reg_ack;
    wire [15:0] eth_tx_reg_addr;
    wire [31:0] eth_tx_reg_wdata, eth_tx_reg_rdata;
    wire eth_rx_reg_valid, eth_rx_reg_write, eth_rx_reg_ack;
    wire [15:0] eth_rx_reg_addr;
    wire [31:0] eth_rx_reg_wdata, eth_rx_reg_rdata;
    wire record_enable, monitor_enable, playback_enable, command_valid, time_load;
    wire [7:0] command_code;
    wire [47:0] time_load_value;
    logic command_finish = 0, command_failed = 0;
    logic [7:0] interrupt_sources = 0;
    logic [47:0] time_now = 48'h1234_0000_0000;
    logic [7:0] eth_rx_delay = 0;
    logic [7:0] flash_delay = 0;

    always @(posedge clk_core) time_now <= time_now + 1;

    register_bus bus (
        .clk_core(clk_core), .rst_core(rst_core),
        .bus_valid(bus_valid), .bus_ready(bus_ready), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rsp_valid(bus_rsp_valid), .bus_rsp_dropped(bus_rsp_dropped),
        .bus_rsp_in_reset(bus_rsp_in_reset), .bus_rsp_rdata(bus_rsp_rdata),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .unit_ack({6'd0, core_ack, 1'b0}), .unit_rdata({192'd0, core_rdata, 32'd0}),
        .clk_flash(clk_flash), .rst_flash(rst_flash),
        .flash_reg_valid(flash_reg_valid), .flash_reg_write(flash_reg_write), .flash_reg_addr(flash_reg_addr),
        .flash_reg_wdata(flash_reg_wdata), .flash_reg_ack(flash_reg_ack), .flash_reg_rdata(flash_reg_rdata),
        .clk_eth_tx(clk_eth_tx), .rst_eth_tx(rst_eth_tx),
        .eth_tx_reg_valid(eth_tx_reg_valid), .eth_tx_reg_write(eth_tx_reg_write), .eth_tx_reg_addr(eth_tx_reg_addr),
        .eth_tx_reg_wdata(eth_tx_reg_wdata), .eth_tx_reg_ack(eth_tx_reg_ack), .eth_tx_reg_rdata(eth_tx_reg_rdata),
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx),
        .eth_rx_reg_valid(eth_rx_reg_valid), .eth_rx_reg_write(eth_rx_reg_write), .eth_rx_reg_addr(eth_rx_reg_addr),
        .eth_rx_reg_wdata(eth_rx_reg_wdata), .eth_rx_reg_ack(eth_rx_reg_ack), .eth_rx_reg_rdata(eth_rx_reg_rdata),
        .record_enable(record_enable), .monitor_enable(monitor_enable), .playback_enable(playback_enable),
        .recording(1'b1), .link_locked(1'b0), .media_full(1'b1), .power_fail_active(1'b0),
        .command_valid(command_valid), .command_code(command_code),
        .command_finish(command_finish), .command_failed(command_failed),
        .time_load(time_load), .time_load_value(time_load_value), .time_now(time_now),
        .interrupt_sources(interrupt_sources), .interrupt_pending(interrupt_pending));

    // Register units in each domain
    fake_register_unit #(.BASE(16'h0100), .DELAY(2)) core_unit (
        .clk(clk_core), .reset(rst_core), .reg_valid(reg_valid && reg_addr[11:8] == 4'h1),
        .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(core_ack), .reg_rdata(core_rdata), .extra_delay(8'd0));
    fake_register_unit #(.BASE(16'h1000), .DELAY(1)) flash_unit (
        .clk(clk_flash), .reset(rst_flash), .reg_valid(flash_reg_valid),
        .reg_write(flash_reg_write), .reg_addr(flash_reg_addr), .reg_wdata(flash_reg_wdata),
        .reg_ack(flash_reg_ack), .reg_rdata(flash_reg_rdata), .extra_delay(flash_delay));
    fake_register_unit #(.BASE(16'h2000), .DELAY(1)) eth_tx_unit (
        .clk(clk_eth_tx), .reset(rst_eth_tx), .reg_valid(eth_tx_reg_valid),
        .reg_write(eth_tx_reg_write), .reg_addr(eth_tx_reg_addr), .reg_wdata(eth_tx_reg_wdata),
        .reg_ack(eth_tx_reg_ack), .reg_rdata(eth_tx_reg_rdata), .extra_delay(8'd0));
    fake_register_unit #(.BASE(16'h3000), .DELAY(1)) eth_rx_unit (
        .clk(clk_eth_rx), .reset(rst_eth_rx), .reg_valid(eth_rx_reg_valid),
        .reg_write(eth_rx_reg_write), .reg_addr(eth_rx_reg_addr), .reg_wdata(eth_rx_reg_wdata),
        .reg_ack(eth_rx_reg_ack), .reg_rdata(eth_rx_reg_rdata), .extra_delay(eth_rx_delay));

    // Smallest window that the monitor judges
    integer smallest_window = 1000;

    always @(posedge clk_mgmt)
        if (clocks.window_end && clocks.monitor_state >= 2 && clocks.window_total < smallest_window)
            smallest_window = clocks.window_total;

    // Forwarded clock rates and restart latencies
    realtime restart_half  [5] = '{3.335, 3.335, 3.3636, 3.3670, 3.3670};
    realtime restart_delay [5] = '{0.0, 100.0, 0.0, 0.0, 100.0};

    // Results
    integer passed = 0, failed = 0;

    task automatic check(input string name, input bit ok);
        if (ok) begin
            passed++;
            $display("  pass  %s", name);
        end else begin
            failed++;
            $display("  FAIL  %s", name);
        end
    endtask

    // Bus contention watch
    always @(posedge clk_mgmt)
        if (host_oe && port_io_oe) begin
            failed++;
            $display("  FAIL  both ends drive qspi_io at %0t", $time);
        end

    // Drive after CS_N rises
    // Watch the port's enable at every change from the rise of CS_N to the next frame's sixth dummy clock,
    // and add up how long it drives inside that window.
    logic    release_window = 0;
    realtime drive_start = 0, drive_time = 0;

    always @(release_window or port_io_oe) begin
        if (release_window && port_io_oe && drive_start == 0)
            drive_start = $realtime;
        if ((!release_window || !port_io_oe) && drive_start != 0) begin
            drive_time  += $realtime - drive_start;
            drive_start  = 0;
        end
    end

    // QSPI host model, mode 0, 10 MHz
    real half_period = 50.0;

    task automatic send_nibble(input [3:0] value);
        host_io = value;
        #(half_period) qspi_sck = 1;
        #(half_period) qspi_sck = 0;
    endtask

    task automatic receive_nibble(output [3:0] value);
        #(half_period) qspi_sck = 1;
        value = qspi_io;
        #(half_period) qspi_sck = 0;
    endtask

    task automatic send_bits(input [31:0] value, input integer nibbles);
        for (int n = nibbles - 1; n >= 0; n--)
            send_nibble(value[4*n +: 4]);
    endtask

    task automatic select;
        qspi_cs_n = 0;
        host_oe   = 1;
        #30;
    endtask

    realtime deselect_gap = 120;

    task automatic deselect;
        host_oe = 0;
        #30 qspi_cs_n = 1;
        #(deselect_gap);
    endtask

    task automatic write_begin(input [15:0] address, input [31:0] data);
        select();
        send_bits(32'h02, 2);
        send_bits({16'd0, address}, 4);
        send_bits(data >> 4, 7);
    endtask

    task automatic write_end(input [31:0] data);
        send_nibble(data[3:0]);
        deselect();
    endtask

    task automatic qspi_write(input [15:0] address, input [31:0] data);
        write_begin(address, data);
        write_end(data);
    endtask

    task automatic read_begin(input [15:0] address);
        select();
        send_bits(32'h0B, 2);
        send_bits({16'd0, address >> 4}, 3);
    endtask

    task automatic read_end(input [15:0] address, output [7:0] status, output [31:0] data);
        logic [3:0] nibble;
        send_nibble(address[3:0]);
        host_oe = 0;
        for (int n = 0; n < 6; n++)
            send_nibble(4'h0);
        receive_nibble(nibble); status[7:4] = nibble;
        receive_nibble(nibble); status[3:0] = nibble;
        for (int n = 7; n >= 0; n--) begin
            receive_nibble(nibble);
            data[4*n +: 4] = nibble;
        end
        deselect();
    endtask

    task automatic qspi_read(input [15:0] address, output [7:0] status, output [31:0] data);
        read_begin(address);
        read_end(address, status, data);
    endtask

    task automatic qspi_status(output [7:0] status);
        logic [3:0] nibble;
        select();
        send_bits(32'h05, 2);
        host_oe = 0;
        for (int n = 0; n < 6; n++)
            send_nibble(4'h0);
        receive_nibble(nibble); status[7:4] = nibble;
        receive_nibble(nibble); status[3:0] = nibble;
        deselect();
    endtask

    // Read a register and expect valid data
    task automatic expect_read(input string name, input [15:0] address, input [31:0] expected);
        logic [7:0] status;
        logic [31:0] data;
        qspi_read(address, status, data);
        check($sformatf("%s: read %04h = %08h, expected %08h, status %02h", name, address, data, expected, status),
              status[7:4] == 4'hA && status[0] && data == expected);
    endtask

    // Domain table
    localparam int DOMAIN_COUNT = 4;
    string       domain_name    [DOMAIN_COUNT] = '{"core", "flash", "eth_tx", "eth_rx"};
    logic [15:0] domain_address [DOMAIN_COUNT] = '{16'h0108, 16'h100C, 16'h2010, 16'h3014};
    logic [4:0]  domain_hold    [DOMAIN_COUNT] = '{5'b00010, 5'b00100, 5'b10000, 5'b01000};

    wire [3:0] domain_lines = {rst_eth_rx, rst_eth_tx, rst_flash, rst_core};

    // Take a domain into reset and back through its clock source
    task automatic drop_clock_source(input int d);
        case (d)
            0, 1: pll_a_locked = 0;
            2: pll_b_locked = 0;
            default: rxc_run = 0;
        endcase
    endtask

    task automatic restore_clock_source(input int d);
        case (d)
            0, 1: pll_a_locked = 1;
            2: pll_b_locked = 1;
            default: rxc_run = 1;
        endcase
    endtask

    task automatic wait_domain_released(input int d);
        wait (domain_lines[d] == 1'b0);
    endtask

    // Round trip of each access through the bridges
    realtime issue_time;
    realtime round_trip [4];
    logic [3:0] issue_space;
    initial for (int i = 0; i < 4; i++) round_trip[i] = 0;
    always @(posedge clk_mgmt) begin
        if (port.bridge_valid) begin
            issue_time  = $realtime;
            issue_space = port.bridge_address[15:12];
        end
        if (port.bridge_rsp_valid && !port.bridge_rsp_data[32] && issue_space < 4 &&
            $realtime - issue_time > round_trip[issue_space])
            round_trip[issue_space] = $realtime - issue_time;
    end

    logic [7:0]  status;
    logic [7:0]  write_status;
    logic [31:0] data;
    logic [31:0] previous_value;
    logic [31:0] untouched_value;
    integer      executed_count, dropped_count;
    integer      word_resets = 0;
    logic [15:0] late_follower [3] = '{16'h0000, 16'h4000, 16'h8000};
    logic [31:0] late_expected [3] = '{32'h52535352, 32'h0, 32'h0};
    always @(posedge rst_word) word_resets++;

    initial begin
        $display("host port testbench");

        // Power up
        #200 board_reset_n = 1;
        #2000 pll_a_locked = 1;
        #500  pll_b_locked = 1;
        wait (domain_reset == 5'd0);
        #1000;
        $display("resets released at %0.1f us", $realtime / 1000.0);
        check("every domain out of reset after power-up", {rst_word, rst_core, rst_flash, rst_eth_rx, rst_eth_tx} == 5'd0);
        word_resets = 0;

        // Plain accesses
        $display("plain accesses");
        expect_read("ID", 16'h0000, 32'h52535352);
        qspi_write(16'h0008, 32'h5);
        expect_read("CONTROL", 16'h0008, 32'h5);
        check("record and playback enables", record_enable && !monitor_enable && playback_enable);
        expect_read("STATUS", 16'h000C, 32'h5);
        for (int d = 0; d < DOMAIN_COUNT; d++) begin
            qspi_write(domain_address[d], 32'hA5000000 | d);
            qspi_status(status);
            check($sformatf("%s write not dropped (status %02h)", domain_name[d], status), status == 8'hA0);
            expect_read(domain_name[d], domain_address[d], 32'hA5000000 | d);
        end
        expect_read("RESET_HOLD", 16'h4000, 32'h0);
        expect_read("CLOCK_STATUS", 16'h4004, 32'h0000000F);
        expect_read("unmapped space", 16'h8000, 32'h0);

        $display("  longest round trip: core %0.0f ns, flash %0.0f ns, eth_tx %0.0f ns, eth_rx %0.0f ns",
                 round_trip[0], round_trip[1], round_trip[2], round_trip[3]);

        // Global block
        $display("global block");
        fork
            qspi_write(16'h0010, 32'h3);
            begin
                @(posedge command_valid);
                check("COMMAND pulse carries code 3", command_code == 8'h3);
            end
        join
        expect_read("STATUS shows command busy", 16'h000C, 32'h15);
        @(posedge clk_core) command_finish = 1;
        @(posedge clk_core) command_finish = 0;
        expect_read("COMMAND_RESULT", 16'h0014, 32'h0301);
        expect_read("command end sets no interrupt bit beside its source", 16'h0028, 32'h0);
        fork
            begin
                qspi_write(16'h0018, 32'h0000BEEF);
                qspi_write(16'h001C, 32'h01234567);
            end
            begin
                @(posedge time_load);
                check("TIME_LOAD value", time_load_value == 48'hBEEF01234567);
            end
        join
        qspi_read(16'h0020, status, data);
        previous_value = data;
        qspi_read(16'h0024, status, data);
        check("TIME_NOW low word latched by the high word read", data != 0 && previous_value == 32'h1234);
        @(posedge clk_core) interrupt_sources = 8'h04;
        @(posedge clk_core) interrupt_sources = 8'h00;
        #200 check("no interrupt while disabled", host_irq_n);
        qspi_write(16'h002C, 32'h04);
        #500;
        check("interrupt raised once enabled", !host_irq_n);
        qspi_status(status);
        check($sformatf("status shows interrupt (%02h)", status), status[3]);
        qspi_write(16'h0028, 32'h04);
        #500;
        check("interrupt cleared", host_irq_n);

        // Accesses while held in reset
        $display("domains held in reset");
        for (int d = 0; d < DOMAIN_COUNT; d++) begin
            qspi_read(domain_address[d], status, previous_value);
            qspi_write(16'h4000, domain_hold[d]);
            #1000;
            check($sformatf("%s held in reset", domain_name[d]), domain_lines[d]);
            qspi_write(domain_address[d], 32'hDEAD0000 | d);
            qspi_status(status);
            check($sformatf("%s write dropped, target in reset (status %02h)", domain_name[d], status),
                  status == 8'hA6);
            qspi_read(domain_address[d], status, data);
            check($sformatf("%s read not valid, target in reset (status %02h)", domain_name[d], status),
                  status == 8'hA6);
            qspi_write(16'h4000, 32'h0);
            wait_domain_released(d);
            #3000;
            expect_read($sformatf("%s dropped write never executed", domain_name[d]), domain_address[d], previous_value);
        end

        // Access in the first cycles after a reset ends
        $display("first access after reset release");
        for (int d = 0; d < DOMAIN_COUNT; d++) begin
            realtime release_delay, start;

            // Measure the release time of this clock source
            drop_clock_source(d);
            #2000;
            start = $realtime;
            restore_clock_source(d);
            wait (domain_lines[d] == 1'b0);
            release_delay = $realtime - start;
            #2000;

            // Sweep the last write nibble across the release
            executed_count = 0;
            dropped_count  = 0;
            for (int offset = 0; offset <= 240; offset += 10) begin
                logic [31:0] value;
                value = {8'hC0 + d[7:0], 8'd0, offset[15:0]};
                qspi_read(domain_address[d], status, previous_value);
                drop_clock_source(d);
                #2000;
                write_begin(domain_address[d], value);
                restore_clock_source(d);
                #(release_delay - 150 + offset);
                write_end(value);
                qspi_status(write_status);
                #3000;
                qspi_read(domain_address[d], status, data);
                if (write_status[1]) begin
                    dropped_count++;
                    check($sformatf("%s %0d ns: dropped write never executed, status %02h", domain_name[d],
                                    offset - 50, write_status),
                          data == previous_value && status[0] && write_status[2]);
                end else begin
                    executed_count++;
                    check($sformatf("%s %0d ns: write executed once, status %02h", domain_name[d],
                                    offset - 50, write_status),
                          data == value && status[0] && !write_status[2]);
                end
            end
            $display("  %s: %0d executed, %0d dropped", domain_name[d], executed_count, dropped_count);
            check($sformatf("%s sweep saw both outcomes", domain_name[d]), executed_count > 0 && dropped_count > 0);

            // Sweep the last read address nibble across the release
            for (int offset = 0; offset <= 240; offset += 20) begin
                qspi_read(domain_address[d], status, previous_value);
                drop_clock_source(d);
                #2000;
                read_begin(domain_address[d]);
                restore_clock_source(d);
                #(release_delay - 150 + offset);
                read_end(domain_address[d], status, data);
                check($sformatf("%s %0d ns: read consistent, status %02h", domain_name[d], offset - 50, status),
                      status[7:4] == 4'hA && (status[0] ? data == previous_value && !status[2]
                                                        : data == 0 && status[2]));
            end
        end

        // Reset in mid-access
        $display("flash reset during a write in flight");
        qspi_read(16'h1010, status, previous_value);
        flash_delay = 8'd40;
        write_begin(16'h1010, 32'h0BAD0BAD);
        fork
            write_end(32'h0BAD0BAD);
            begin
                #150 pll_a_locked = 0;
            end
        join
        qspi_status(status);
        check($sformatf("write hit by reset reported dropped, status %02h", status), status[1] && status[2]);
        flash_delay = 8'd0;
        #2000 pll_a_locked = 1;
        wait (domain_reset == 5'd0);
        #3000;
        expect_read("write hit by reset never executed", 16'h1010, previous_value);

        // RXC stopped during a read
        $display("RXC stopped during an eth_rx read");
        eth_rx_delay = 8'd40;
        read_begin(16'h3014);
        fork
            read_end(16'h3014, status, data);
            begin
                #20 rxc_run = 0;
            end
        join
        check($sformatf("eth_rx read not valid (status %02h)", status), status[0] == 0);
        #2000;
        expect_read("port answers after the stop", 16'h0000, 32'h52535352);
        expect_read("CLOCK_STATUS shows RXC absent", 16'h4004, 32'h00000007);
        qspi_read(16'h3014, status, data);
        check($sformatf("eth_rx read while RXC stopped dropped (status %02h)", status), status == 8'hA4);
        eth_rx_delay = 8'd0;
        rxc_run = 1;
        #10000;
        expect_read("eth_rx after RXC returns", 16'h3018, 32'h30000006);

        // Unit that never acknowledges
        $display("bus timeout");
        qspi_read(16'h0700, status, data);
        check($sformatf("core read without ack not valid (status %02h)", status), status[0] == 0);
        qspi_status(status);
        check($sformatf("timed-out read reported dropped (status %02h)", status), status == 8'hA2);
        expect_read("bus free after core timeout", 16'h0000, 32'h52535352);
        qspi_write(16'h0700, 32'h1);
        #2000;
        qspi_status(status);
        check($sformatf("core write without ack dropped (status %02h)", status), status == 8'hA2);
        qspi_read(16'h1F00, status, data);
        check($sformatf("flash read without ack not valid (status %02h)", status), status[0] == 0);
        #2000;
        expect_read("flash port free after timeout", 16'h1008, 32'h10000002);

        // Reads that miss their deadline on a 10 Mb/s link
        $display("eth_rx reads past their deadline with RXC at 2.5 MHz");
        rxc_half = 200.0;
        #20000;
        expect_read("CLOCK_STATUS shows RXC present at 2.5 MHz", 16'h4004, 32'h0000000F);
        foreach (late_follower[i]) begin
            integer wrong_count, answered_count;
            wrong_count    = 0;
            answered_count = 0;
            for (int gap = 120; gap <= 3120; gap += 250) begin
                deselect_gap = gap;
                qspi_read(16'h3000, status, data);
                deselect_gap = 120;
                check($sformatf("eth_rx read past its deadline not valid (status %02h)", status), !status[0] && data == 0);
                qspi_read(late_follower[i], status, data);
                if (status[0])
                    answered_count++;
                if (status[7:4] != 4'hA || (status[0] ? data != late_expected[i] : data != 0)) begin
                    wrong_count++;
                    $display("  read of %04h %0d ns after it: status %02h, data %08h", late_follower[i], gap, status, data);
                end
                #10000;
            end
            check($sformatf("read of %04h right after a late read dropped or answered with its own data (%0d answered, %0d wrong)",
                            late_follower[i], answered_count, wrong_count), wrong_count == 0);
        end
        begin
            integer wrong_count;
            wrong_count = 0;
            for (int gap = 120; gap <= 3120; gap += 500) begin
                rxc_half = 4.0;
                #2000;
                qspi_read(16'h301C, status, previous_value);
                rxc_half = 200.0;
                #2000;
                qspi_write(16'h3018, 32'h30000006);
                #(gap);
                qspi_write(16'h301C, previous_value + 1);
                qspi_status(write_status);
                #10000;
                rxc_half = 4.0;
                #2000;
                qspi_read(16'h301C, status, data);
                if (write_status[1] ? data != previous_value : data != previous_value + 1) begin
                    wrong_count++;
                    $display("  write %0d ns after a slow write: status %02h, register %08h, before %08h",
                             gap, write_status, data, previous_value);
                end
            end
            check($sformatf("write right after a slow eth_rx write reported as it was done (%0d wrong)", wrong_count),
                  wrong_count == 0);
        end
        rxc_half = 4.0;
        #10000;
        expect_read("eth_rx after RXC returns to 125 MHz", 16'h3018, 32'h30000006);

        // Flash clock stopped without its reset
        $display("flash clock stopped without its reset");
        qspi_read(16'h1014, status, previous_value);
        qspi_read(16'h1018, status, untouched_value);
        flash_run = 0;
        qspi_write(16'h1014, 32'h57A11ED0);
        #6000;
        qspi_status(status);
        check($sformatf("write to the stopped domain dropped by the host port timeout (status %02h)", status),
              status == 8'hA2);
        qspi_read(16'h0000, status, data);
        check($sformatf("global read while the register bus waits on the stalled bridge not valid (status %02h)", status),
              status[7:4] == 4'hA && !status[0] && data == 0);
        #7000;
        expect_read("port answers after the bridge timeout", 16'h0000, 32'h52535352);
        qspi_read(16'h1008, status, data);
        check($sformatf("read while the timed-out bridge drains not valid (status %02h)", status),
              status[7:4] == 4'hA && !status[0] && !status[2]);
        qspi_write(16'h1018, 32'hD0D0D0D0);
        qspi_status(status);
        check($sformatf("write while the timed-out bridge drains dropped (status %02h)", status), status == 8'hA2);
        flash_run = 1;
        #3000;
        expect_read("stalled write executes when the clock returns", 16'h1014, 32'h57A11ED0);
        expect_read("write dropped while draining never executed", 16'h1018, untouched_value);
        expect_read("flash port free after the drain", 16'h1008, 32'h10000002);

        // Unmapped mgmt and global addresses
        $display("unmapped mgmt and global addresses");
        expect_read("unmapped mgmt register", 16'h4008, 32'h0);
        qspi_read(16'h0008, status, previous_value);
        qspi_write(16'h0008, 32'h7);
        qspi_write(16'h0000, 32'h0);
        qspi_write(16'h0030, 32'h0);
        qspi_status(status);
        check($sformatf("write to an unmapped global address taken (status %02h)", status), status == 8'hA0);
        expect_read("ID unchanged by a write", 16'h0000, 32'h52535352);
        expect_read("CONTROL unchanged by writes elsewhere", 16'h0008, 32'h7);
        expect_read("unmapped global address", 16'h0030, 32'h0);
        qspi_write(16'h0008, previous_value);

        // Pad released with CS_N
        // End a read after the status byte, after a data nibble and after its last nibble, hold CS_N high for
        // 50 ns and drive the next frame's first nibble from CS_N falling, at eight offsets over the mgmt clock.
        $display("pad released with CS_N");
        for (int cut = 0; cut < 3; cut++) begin
            for (int offset = 0; offset < 8; offset++) begin
                logic [3:0] nibble;
                integer     nibbles_read;

                nibbles_read = cut == 0 ? 2 : (cut == 1 ? 5 : 10);
                @(posedge clk_mgmt);
                #(offset * 2.5);
                host_io = 4'h0;
                select();
                send_bits(32'h0B, 2);
                send_bits(32'h0000, 4);
                host_oe = 0;
                for (int n = 0; n < 6; n++)
                    send_nibble(4'h0);
                for (int n = 0; n < nibbles_read; n++)
                    receive_nibble(nibble);

                // Raise CS_N 15 ns after the last falling SCK edge and start the next frame 50 ns later
                #15 qspi_cs_n = 1;
                release_window = 1;
                drive_time     = 0;
                #50 qspi_cs_n = 0;
                host_oe = 1;
                host_io = 4'h0;
                #30;
                send_bits(32'h0B, 2);
                send_bits(32'h0000, 4);
                host_oe = 0;
                for (int n = 0; n < 5; n++)
                    send_nibble(4'h0);
                release_window = 0;
                send_nibble(4'h0);
                receive_nibble(nibble); status[7:4] = nibble;
                receive_nibble(nibble); status[3:0] = nibble;
                for (int n = 7; n >= 0; n--) begin
                    receive_nibble(nibble);
                    data[4*n +: 4] = nibble;
                end
                deselect();
                check($sformatf("read cut after %0d nibbles, CS_N edge %0.1f ns into the mgmt cycle: no drive after CS_N rose (%0.1f ns seen)",
                                nibbles_read, offset * 2.5 + 15.0, drive_time),
                      drive_time == 0);
                check($sformatf("read cut after %0d nibbles, offset %0d: next frame reads ID (%08h, status %02h)",
                                nibbles_read, offset, data, status),
                      status[7:4] == 4'hA && status[0] && data == 32'h52535352);
            end
        end

        // Forwarded clock stopped for 3 us
        $display("forwarded clock stopped for 3 us");
        check("forwarded clock present before the stop", forwarded_clock_present);
        bit_run = 0;
        #2600;
        check("word domain in reset within 2.6 us of the stop", rst_word);
        #400 bit_run = 1;
        wait (forwarded_clock_present);
        #100;
        $display("  word clock back at %0.1f us", $realtime / 1000.0);
        check("word domain released when the clock is back", !rst_word);
        expect_read("loss count 1", 16'h4004, 32'h0000010F);

        // Forwarded clock interrupted for 149 bit-clock cycles
        $display("forwarded clock interrupted for 149 cycles");
        #3000;
        @(posedge clk_bit) bit_run = 0;
        #(149 * 6.67);
        bit_run = 1;
        #1500;
        check("word domain reset after a 1 us interruption", rst_word || !forwarded_clock_present);
        wait (forwarded_clock_present);
        #100;
        expect_read("loss count 2", 16'h4004, 32'h0000020F);
        check($sformatf("word reset asserted exactly twice (%0d)", word_resets), word_resets == 2);

        // Restarts at the nominal rate and at 0.9 and 1 % slow
        $display("forwarded clock restarts at nominal and slow rates");
        foreach (restart_half[i]) begin
            integer wait_count;
            bit_run = 0;
            #3000;
            bit_half        = restart_half[i];
            restart_latency = restart_delay[i];
            smallest_window = 1000;
            bit_run         = 1;
            wait_count      = 0;
            while (!forwarded_clock_present && wait_count < 400) begin
                #100;
                wait_count++;
            end
            check($sformatf("%0.2f MHz with a restart latency of %0.0f ns: present after %0.1f us",
                            500.0 / restart_half[i], restart_delay[i], wait_count / 10.0),
                  forwarded_clock_present);
            #20000;
            check($sformatf("%0.2f MHz: stays present, smallest window %0d against the limit of %0d",
                            500.0 / restart_half[i], smallest_window, clocks.WORD_MINIMUM),
                  forwarded_clock_present && smallest_window >= clocks.WORD_MINIMUM + 2);
        end
        bit_half        = 3.335;
        restart_latency = 0;

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
