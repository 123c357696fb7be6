// Training pick testbench

`timescale 1ns / 1ps

module tb_training_pick;

    logic clk = 1'b0;
    always #6.25 clk = ~clk;

    wire [7:0] nand_dq;
    wire       nand_cle, nand_ale, nand_we_n, nand_re_n, nand_wp_n;
    wire [1:0] nand_ce_n;

    // Only the pick's registers are driven, so every other input stays idle
    onfi_channel #(.CHANNEL(0)) channel (
        .clk_flash(clk), .rst_flash(1'b0), .desc_valid(1'b0), .desc_ready(), .desc_data(64'd0),
        .evt_valid(), .evt_ready(1'b1), .evt_data(), .preempt(2'd0), .peer_reset(1'b0), .slot_fill_flash(112'd0),
        .ch_rd_turn(1'b0), .ch_rd_en(), .ch_rd_slot(), .ch_rd_addr(), .ch_rd_data(32'd0), .cw_valid(),
        .cw_ready(1'b1), .cw_data(), .cw_first(), .cw_last(), .cw_info(), .write_protect(1'b0),
        .cfg_poll_interval(16'd0), .cfg_wait_adl(8'd0), .cfg_wait_whr(8'd0), .cfg_wait_ccs(8'd0),
        .cfg_wait_wb(8'd0), .cfg_wait_rhw(8'd0), .cfg_train_min(8'd0), .reg_valid(1'b0), .reg_write(1'b0),
        .reg_addr(8'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata(), .status(), .nand_dq(nand_dq),
        .nand_cle(nand_cle), .nand_ale(nand_ale), .nand_we_n(nand_we_n), .nand_re_n(nand_re_n),
        .nand_wp_n(nand_wp_n), .nand_ce_n(nand_ce_n), .nand_rb_n(1'b1)
    );

    // Put every pass on one time axis and take the reachable point nearest the window's centre
    task automatic expected_pick(input int low, low_tap, high, high_tap, output int window, phase, tap);
        int earliest, latest, centre, offset, distance, best;
        earliest = 128 + 250 * low - low_tap;
        latest = 128 + 250 * high - high_tap;
        window = latest - earliest;
        centre = (earliest + latest) / 2;
        best = 1 << 30;
        for (int p = 0; p < 8; p++) begin
            offset = 128 + 250 * p - centre;
            distance = offset < 0 ? -offset : offset > 127 ? offset - 127 : 0;
            if (distance < best) begin
                best = distance;
                phase = p;
                tap = offset < 0 ? 0 : offset > 127 ? 127 : offset;
            end
        end
    endtask

    int cases = 0;
    int failed = 0;
    int window, phase, tap;

    initial begin
        // Sweep every lowest and highest passing phase with its tap
        for (int low = 0; low < 8; low++) begin
            for (int high = low; high < 8; high++)
                for (int low_tap = 0; low_tap < 128; low_tap++)
                    for (int high_tap = 0; high_tap < 128; high_tap++) begin
                        if (low == high && high_tap > low_tap)
                            continue;
                        force channel.low_phase = 3'(low);
                        force channel.low_tap = 7'(low_tap);
                        force channel.high_phase = 3'(high);
                        force channel.high_tap = 7'(high_tap);
                        repeat (4) @(posedge clk);
                        #1;
                        expected_pick(low, low_tap, high, high_tap, window, phase, tap);
                        cases++;
                        if (channel.window != 11'(window) || channel.best_phase != 3'(phase) ||
                            channel.best_tap != 7'(tap)) begin
                            failed++;
                            if (failed <= 5)
                                $display("  FAIL: pick: phases %0d and %0d at taps %0d and %0d give window %0d, phase %0d, tap %0d, not %0d, %0d, %0d",
                                         low, high, low_tap, high_tap, channel.window, channel.best_phase,
                                         channel.best_tap, window, phase, tap);
                        end
                    end
            $display("pick: lowest phase %0d done, %0d cases, %0d failed", low, cases, failed);
        end
        if (failed == 0)
            $display("  pass: pick: %0d sweeps give the nearest reachable point and the window", cases);
        $display("%0d passed, %0d failed", failed == 0 ? 1 : 0, failed == 0 ? 0 : 1);
        $finish;
    end

endmodule
