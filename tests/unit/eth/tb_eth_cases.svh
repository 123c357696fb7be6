    // Test sequence

    localparam logic [15:0] PLAYBACK_RECORDING   = 16'h0500;
    localparam logic [15:0] PLAYBACK_FIRST_FRAME = 16'h0504;
    localparam logic [15:0] PLAYBACK_FRAME_COUNT = 16'h0508;
    localparam logic [15:0] PLAYBACK_CONTROL     = 16'h050C;
    localparam logic [15:0] PLAYBACK_STATUS      = 16'h0510;
    localparam logic [15:0] MONITOR_DIVIDER      = 16'h0514;
    localparam logic [15:0] PLAYBACK_REQUEST     = 16'h0518;
    localparam logic [15:0] LINK_RATE            = 16'h051C;
    localparam logic [15:0] UNCORRECTABLE        = 16'h0520;
    localparam logic [15:0] LOST_FRAMES          = 16'h0524;
    localparam logic [15:0] SKIPPED_FRAMES       = 16'h0528;
    localparam logic [15:0] MONITOR_STATUS       = 16'h052C;

    // Wait for playback to go idle
    task automatic wait_idle(int limit_us, output bit idle);
        logic [31:0] status;
        idle = 0;
        for (int t = 0; t < limit_us / 20; t++) begin
            #20us;
            core_access(0, PLAYBACK_STATUS, 0, status);
            if (!status[0]) begin
                idle = 1;
                return;
            end
        end
    endtask

    // Count expected frames that never arrived
    function automatic int missing_frames(int first, int count, bit allow_abort);
        int missing = 0;
        for (int f = first; f < first + count; f++) begin
            automatic int unit = FIRST_UNIT + f / 16;
            if (unit == GAP_UNIT || (allow_abort && unit == ABORT_UNIT && f % 16 >= 2))
                continue;
            if (!frame_seen.exists(f))
                missing++;
        end
        return missing;
    endfunction

    // PHY management stand-in
    logic [15:0] mdio_seen_data;
    logic [4:0]  mdio_seen_phy, mdio_seen_register;
    logic [1:0]  mdio_seen_op;
    time         mdio_rise_last = 0;
    time         mdio_shortest_period = 1s;

    initial begin
        logic [63:0] bits;
        int count = 0;
        forever begin
            @(posedge phy_mdc);
            if (mdio_rise_last != 0 && $time - mdio_rise_last < mdio_shortest_period)
                mdio_shortest_period = $time - mdio_rise_last;
            mdio_rise_last = $time;
            bits = {bits[62:0], phy_mdio_oe ? phy_mdio_out : phy_mdio_in};
            if (count < 64 && !(count < 32 && !bits[0]))
                count++;
            else if (count < 32)
                count = 0;
            if (count == 46 && bits[11:10] == 2'b10) begin
                mdio_seen_op = bits[11:10];
                mdio_seen_phy = bits[9:5];
                mdio_seen_register = bits[4:0];
                for (int i = 0; i < 17; i++) begin
                    @(posedge phy_mdc);
                    #100ns;
                    phy_mdio_in = i == 0 ? 1'b0 : ((16'hBEEF >> (16 - i)) & 1);
                end
                @(posedge phy_mdc);
                #100ns;
                phy_mdio_in = 1;
                count = 0;
            end else if (count == 64) begin
                mdio_seen_op = bits[29:28];
                mdio_seen_phy = bits[27:23];
                mdio_seen_register = bits[22:18];
                mdio_seen_data = bits[15:0];
                count = 0;
            end
        end
    end

    initial begin
        #60ms;
        $display("eth: timed out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        logic [31:0] r;
        bit idle;
        int earlier;
        int at_reset;
        int disorder;
        time pause_end;
        bit held;
        bit resumed;
        int stop_delays[] = '{0, 1, 2, 3, 4, 5, 6, 7, 200, 1000};

        $display("eth: reset all domains");
        repeat (8) @(posedge clk_core);
        @(posedge clk_core); #1 rst_core = 0;
        @(posedge clk_eth_rx); #1 rst_eth_rx = 0;
        @(posedge clk_eth_tx); #1 rst_eth_tx = 0;

        $display("eth: configure addresses");
        tx_access(1, 16'h2000, {16'd0, LOCAL_MAC[47:32]}, r);
        tx_access(1, 16'h2004, LOCAL_MAC[31:0], r);
        tx_access(1, 16'h2008, LOCAL_IP, r);
        tx_access(1, 16'h200C, {16'd0, GROUND_MAC[47:32]}, r);
        tx_access(1, 16'h2010, GROUND_MAC[31:0], r);
        tx_access(1, 16'h2014, GROUND_IP, r);
        tx_access(1, 16'h2018, {DEST_PORT, CTRL_PORT}, r);
        tx_access(0, 16'h2008, 0, r);
        check(r == LOCAL_IP, "LOCAL_IP reads back");
        #2us;
        rx_access(0, 16'h3018, 0, r);
        check(r[0] == 1, "receive side has its configuration");
        check(phy_reset_n == 1, "PHY out of reset after configuration");

        $display("eth: ARP");
        peer_send(arp_request(48'hFFFF_FFFF_FFFF, LOCAL_IP));
        #3us;
        check(peer_arp_replies == 1, "ARP request for our address is answered");
        check(peer_arp_dest == GROUND_MAC && peer_arp_oper == 2 && peer_arp_sender_mac == LOCAL_MAC &&
              peer_arp_sender_ip == LOCAL_IP && peer_arp_target_mac == GROUND_MAC &&
              peer_arp_target_ip == GROUND_IP, "ARP reply fields");
        peer_send(arp_request(48'hFFFF_FFFF_FFFF, 32'h0A000077));
        #3us;
        check(peer_arp_replies == 1, "ARP request for another address is ignored");

        $display("eth: MDIO");
        tx_access(1, 16'h2020, {5'd0, 1'b0, 5'd3, 5'd9, 16'hA55A}, r);
        #140us;
        check(mdio_seen_op == 2'b01 && mdio_seen_phy == 3 && mdio_seen_register == 9 &&
              mdio_seen_data == 16'hA55A, "MDIO write frame");
        check(mdio_shortest_period >= 400ns, $sformatf("MDC period %0t at least 400 ns", mdio_shortest_period));
        tx_access(1, 16'h2020, {5'd0, 1'b1, 5'd3, 5'd2, 16'h0000}, r);
        #140us;
        tx_access(0, 16'h2024, 0, r);
        check(r == 32'h0000BEEF && mdio_seen_op == 2'b10, "MDIO read returns PHY data");

        $display("eth: drops and counters");
        peer_send(udp_frame(48'h02_00_00_00_00_55, LOCAL_IP, CTRL_PORT, control_payload(1, RECORDING, 1, 0, 1)));
        peer_send(udp_frame(LOCAL_MAC, LOCAL_IP, CTRL_PORT, control_payload(1, RECORDING, 1, 0, 1)), 1);
        peer_send(udp_frame(LOCAL_MAC, LOCAL_IP, 16'd7777, control_payload(1, RECORDING, 1, 0, 1)));
        peer_send(udp_frame(LOCAL_MAC, LOCAL_IP, CTRL_PORT, control_payload(9, RECORDING, 1, 0, 1)));
        begin
            byte_queue other;
            put48(other, LOCAL_MAC);
            put48(other, GROUND_MAC);
            put16(other, 16'h86DD);
            peer_send(other);
        end
        #2us;
        rx_access(0, 16'h3000, 0, r);
        check(r == 6, $sformatf("RX_FRAMES counts good frames (%0d)", r));
        rx_access(0, 16'h3004, 0, r);
        check(r == 1, "RX_FCS_ERRORS counts the corrupted frame");
        rx_access(0, 16'h3008, 0, r);
        check(r == 0, "no control datagram accepted yet");
        rx_access(0, 16'h300C, 0, r);
        check(r == 1, "RX_ARP_REQUESTS counts the answered request");
        rx_access(0, 16'h3014, 0, r);
        check(r == 5, $sformatf("RX_DROPPED counts every other frame (%0d)", r));
        core_access(0, PLAYBACK_STATUS, 0, r);
        check(r[0] == 0, "no playback started by dropped frames");

        $display("eth: control datagram starts playback, PAUSE mid-stream");
        abort_armed = 1;
        playback_begin(16'h1234);
        earlier = peer_frame_starts.size();
        peer_send(udp_frame(LOCAL_MAC, LOCAL_IP, CTRL_PORT, control_payload(1, RECORDING, 16'h1234, 5, 300)));
        wait (playback_datagrams >= 40);
        peer_send(pause_frame(16'd200));
        pause_end = peer_last_sent_end;
        #20us;
        core_access(0, PLAYBACK_STATUS, 0, r);
        check(r[3] == 1, "PLAYBACK_STATUS shows the link paused");
        begin
            automatic logic [15:0] reading = 0;
            foreach (reads[i])
                reading[reads[i].die] = 1;
            check(reading != 0 && (read_room & reading) == 0 && read_room != 0,
                  $sformatf("read_room low for every die with a read in flight while paused, high for others (%h, reading %h)",
                            read_room, reading));
        end
        wait_idle(20000, idle);
        check(idle, "playback finished");
        held = 1;
        resumed = 0;
        foreach (peer_frame_starts[i]) begin
            if (peer_frame_starts[i] > pause_end + 500ns && peer_frame_starts[i] < pause_end + 200 * 512ns)
                held = 0;
            if (peer_frame_starts[i] >= pause_end + 200 * 512ns && peer_frame_starts[i] < pause_end + 200 * 512ns + 20us)
                resumed = 1;
        end
        check(held, "no frame starts while paused (200 quanta)");
        check(resumed, "transmission resumes when the pause ends");
        check(header_errors == 0 && payload_errors == 0, $sformatf("every datagram header and payload (%0d datagrams, %0d/%0d errors)", playback_datagrams, header_errors, payload_errors));
        check(flag_errors == 0, "uncorrectable flag in byte 10 where expected");
        check(broken_pairs == 0 && duplicate_frames == 0, "halves sent back to back, no frame twice");
        check(missing_frames(5, 300, 1) == 0, $sformatf("every frame delivered (%0d missing)", missing_frames(5, 300, 1)));
        check(!frame_seen.exists((GAP_UNIT - FIRST_UNIT) * 16), "gap unit skipped");
        disorder = playback_disorder(5, 300);
        check(disorder <= 255, $sformatf("disorder %0d frames within the bound of 255", disorder));
        check(most_in_flight > 8 && most_in_flight <= 16,
              $sformatf("more than eight reads in flight at the peak, never more than sixteen (%0d)", most_in_flight));
        check(tag_used.size() == 8, $sformatf("every tag from 8 to 15 used (%0d tags)", tag_used.size()));
        check(read_room == 16'hFFFF, $sformatf("read_room high for every die once idle (%h)", read_room));
        check(headers_held > 0 && room_errors == 0,
              $sformatf("read_room low for the die of every header held three cycles (%0d cycles, %0d errors)", headers_held, room_errors));
        check(owner_errors == 0, "submissions well formed, one read per die");
        core_access(0, PLAYBACK_STATUS, 0, r);
        check(r[31:8] == arrivals.size(), $sformatf("PLAYBACK_STATUS frames sent (%0d)", r[31:8]));
        core_access(0, SKIPPED_FRAMES, 0, r);
        check(r == 16, "SKIPPED_FRAMES counts the gap unit");
        core_access(0, LOST_FRAMES, 0, r);
        check(r == 14, $sformatf("LOST_FRAMES counts the aborted read (%0d)", r));
        begin
            automatic int expected_bad = 0;
            for (int f = 5; f < 305; f++) begin
                automatic int unit = FIRST_UNIT + f / 16;
                if (unit == GAP_UNIT || (unit == ABORT_UNIT && f % 16 >= 2))
                    continue;
                for (int c = 0; c < 4; c++)
                    expected_bad += uncorrectable(unit, 4 * (f % 16) + c);
            end
            core_access(0, UNCORRECTABLE, 0, r);
            check(r == expected_bad, $sformatf("UNCORRECTABLE counts %0d codewords", expected_bad));
        end
        rx_access(0, 16'h3008, 0, r);
        check(r == 1, "RX_CONTROL_DATAGRAMS counts the start");
        rx_access(0, 16'h3010, 0, r);
        check(r == 1, "RX_PAUSE_FRAMES counts the pause");

        $display("eth: rate limiter at 40 MB/s");
        long_stalls = 0;
        playback_begin(16'h0042);
        core_access(1, LINK_RATE, 31347, r);
        core_access(1, PLAYBACK_REQUEST, 16'h0042, r);
        core_access(1, PLAYBACK_RECORDING, RECORDING, r);
        core_access(1, PLAYBACK_FIRST_FRAME, 0, r);
        core_access(1, PLAYBACK_FRAME_COUNT, 40, r);
        core_access(1, PLAYBACK_CONTROL, 1, r);
        wait_idle(5000, idle);
        check(idle && missing_frames(0, 40, 0) == 0 && header_errors == 0 && payload_errors == 0,
              "register start plays 40 frames");
        begin
            automatic real rate = 30.0 * 2048.0 / ((arrival_times[39] - arrival_times[9]) / 1.0e12) / 1.0e6;
            check(rate > 38.0 && rate < 42.0, $sformatf("paced at %0.1f MB/s of frames", rate));
        end

        $display("eth: rate limiter makes up a late unit");
        long_stalls = 0;
        playback_begin(16'h0046);
        core_access(1, LINK_RATE, 31347, r);
        core_access(1, PLAYBACK_REQUEST, 16'h0046, r);
        core_access(1, PLAYBACK_RECORDING, RECORDING, r);
        core_access(1, PLAYBACK_FIRST_FRAME, 0, r);
        core_access(1, PLAYBACK_FRAME_COUNT, 160, r);
        core_access(1, PLAYBACK_CONTROL, 1, r);
        wait (arrivals.size() >= 40);
        read_hold_cycles = 180000;
        wait_idle(20000, idle);
        check(idle && missing_frames(0, 160, 0) == 0 && header_errors == 0 && payload_errors == 0,
              "160 frames with every read held back for 2 ms");
        begin
            // A frame may start while the credit is not negative, and the credit
            // holds at most thirty-two frames, so frames i to j fit in 33 plus their time at 40 MB/s
            automatic real pace = 2048.0 / 40.0015e6 * 1.0e12;
            automatic int worst_excess = -1000;
            automatic int stall = 0;
            automatic int fast = 0;
            for (int i = 0; i < arrival_times.size(); i++)
                for (int j = i + 1; j < arrival_times.size(); j++) begin
                    automatic int excess = (j - i + 1) - $rtoi((arrival_times[j] - arrival_times[i]) / pace);
                    if (excess > worst_excess)
                        worst_excess = excess;
                end
            check(worst_excess <= 33, $sformatf("no run of frames beyond thirty-two frames of credit (%0d over the pace)", worst_excess));
            for (int i = 1; i < arrival_times.size(); i++)
                if (arrival_times[i] - arrival_times[i - 1] > arrival_times[stall + 1] - arrival_times[stall])
                    stall = i - 1;
            check((arrival_times[stall + 1] - arrival_times[stall]) > 500us,
                  $sformatf("the held reads stop the frames (longest gap %0t)", arrival_times[stall + 1] - arrival_times[stall]));
            for (int i = stall + 2; i < arrival_times.size() && arrival_times[i] - arrival_times[i - 1] < 0.75 * pace; i++)
                fast++;
            check(fast >= 8, $sformatf("the frames after the gap go out faster than the pace to make it up (%0d)", fast));
        end

        $display("eth: eth_tx reset alone in mid-frame");
        long_stalls = 1;
        playback_begin(16'h0043);
        core_access(1, LINK_RATE, 0, r);
        core_access(1, PLAYBACK_REQUEST, 16'h0043, r);
        core_access(1, PLAYBACK_FRAME_COUNT, 96, r);
        core_access(1, PLAYBACK_CONTROL, 1, r);
        wait (arrivals.size() >= 20);
        earlier = peer_bad_frames;
        at_reset = arrivals.size();
        wait (rgmii_tx_ctl == 1);
        #300ns;
        @(posedge clk_eth_tx); #1 rst_eth_tx = 1;
        repeat (20) @(posedge clk_eth_tx);
        #1 rst_eth_tx = 0;
        tx_access(0, 16'h2004, 0, r, 1);
        check(r == LOCAL_MAC[31:0], "eth_tx register read in the first cycle after reset");
        wait_idle(5000, idle);
        check(idle, "playback goes on after the eth_tx reset");
        #20us;
        check(peer_bad_frames == earlier + 1, "peer drops the truncated frame");
        check(header_errors == 0 && payload_errors == 0 && duplicate_frames == 0,
              "datagrams after the reset are intact");
        check(missing_frames(0, 96, 0) <= 2, $sformatf("at most two frames lost to the reset (%0d)", missing_frames(0, 96, 0)));
        check(arrivals.size() - at_reset >= 30, $sformatf("playback continues after the reset (%0d more frames)", arrivals.size() - at_reset));
        tx_access(0, 16'h2030, 0, r);
        check(r == 0, "TX_ABORTS cleared by the reset");
        peer_send(arp_request(48'hFFFF_FFFF_FFFF, LOCAL_IP));
        #3us;
        check(peer_arp_replies == 2, "ARP answered after the eth_tx reset");

        $display("eth: monitor tap");
        monitor_enable = 1;
        core_access(1, MONITOR_DIVIDER, 2, r);
        framer_run(30, 100);
        #60us;
        core_access(0, MONITOR_STATUS, 0, r);
        check(r[15:0] + r[31:16] == 15, $sformatf("monitor sent %0d and dropped %0d of 15 due frames", r[15:0], r[31:16]));
        check(r[31:16] > 0, "monitor drops frames when busy instead of stalling");
        check(monitor_frames.size() == r[15:0] && monitor_errors == 0, "monitor datagrams carry the tapped frames");
        begin
            automatic bit ordered = 1;
            foreach (monitor_frames[i])
                if (monitor_frames[i] % 2 != 0 || (i > 0 && monitor_frames[i] <= monitor_frames[i - 1]))
                    ordered = 0;
            check(ordered, "monitor sends every second frame in order");
        end
        monitor_enable = 0;

        $display("eth: monitor alongside sixteen reads in flight");
        begin
            automatic int sent_before;
            automatic int dropped_before;
            automatic bit ordered = 1;
            core_access(0, MONITOR_STATUS, 0, r);
            sent_before = r[15:0];
            dropped_before = r[31:16];
            monitor_frames.delete();
            monitor_errors = 0;
            split_pairs = 0;
            most_in_flight = 0;
            longest_monitor_wait = 0;
            playback_begin(16'h0045);
            monitor_enable = 1;
            core_access(1, MONITOR_DIVIDER, 4, r);
            core_access(1, PLAYBACK_REQUEST, 16'h0045, r);
            core_access(1, PLAYBACK_FIRST_FRAME, 64, r);
            core_access(1, PLAYBACK_FRAME_COUNT, 272, r);
            core_access(1, PLAYBACK_CONTROL, 1, r);
            wait (arrivals.size() >= 4);
            framer_run(40, 100);
            wait_idle(10000, idle);
            #60us;
            check(idle && missing_frames(64, 272, 0) == 0 && header_errors == 0 && payload_errors == 0 &&
                  duplicate_frames == 0, $sformatf("playback frames intact beside the monitor (idle %0d, %0d missing, %0d/%0d/%0d errors)",
                  idle, missing_frames(64, 272, 0), header_errors, payload_errors, duplicate_frames));
            check(most_in_flight == 16, $sformatf("sixteen reads in flight beside the monitor (%0d)", most_in_flight));
            core_access(0, MONITOR_STATUS, 0, r);
            check(r[15:0] - sent_before + r[31:16] - dropped_before == 10,
                  $sformatf("monitor sent %0d and dropped %0d of 10 due frames", r[15:0] - sent_before, r[31:16] - dropped_before));
            check(r[15:0] - sent_before >= 3 && monitor_frames.size() == r[15:0] - sent_before && monitor_errors == 0,
                  $sformatf("monitor takes its turn among the slots (%0d frames)", monitor_frames.size()));
            foreach (monitor_frames[i])
                if (monitor_frames[i] % 4 != 0 || (i > 0 && monitor_frames[i] <= monitor_frames[i - 1]))
                    ordered = 0;
            check(ordered, $sformatf("monitor sends every fourth frame in order (%p)", monitor_frames));
            check(longest_monitor_wait >= 1 && longest_monitor_wait <= 17,
                  $sformatf("a waiting monitor frame lets at most seventeen playback frames go first (%0d)", longest_monitor_wait));
            check(split_pairs == 0, "no datagram comes between the two halves of a frame");
            monitor_enable = 0;
        end

        $display("eth: stop by control datagram");
        playback_begin(16'h0044);
        core_access(1, LINK_RATE, 31347, r);
        peer_send(udp_frame(LOCAL_MAC, LOCAL_IP, CTRL_PORT, control_payload(1, RECORDING, 16'h0044, 0, 0)));
        wait (arrivals.size() >= 10);
        peer_send(udp_frame(LOCAL_MAC, LOCAL_IP, CTRL_PORT, control_payload(1, RECORDING, 16'h0099, 0, 0)));
        wait (arrivals.size() >= 12);
        peer_send(udp_frame(LOCAL_MAC, LOCAL_IP, CTRL_PORT, control_payload(2, 0, 0, 0, 0)));
        wait_idle(2000, idle);
        earlier = playback_datagrams;
        #200us;
        check(idle && playback_datagrams == earlier && arrivals.size() < 100, $sformatf("stop ends playback after %0d frames", arrivals.size()));
        check(header_errors == 0 && payload_errors == 0, "datagrams ahead of the stop intact, a start while busy ignored");

        $display("eth: stop that meets a frame in the sender");
        long_stalls = 0;
        core_access(1, LINK_RATE, 0, r);
        foreach (stop_delays[i]) begin
            automatic int request = 16'h0060 + i;
            playback_begin(request);
            core_access(1, PLAYBACK_REQUEST, request, r);
            core_access(1, PLAYBACK_RECORDING, RECORDING, r);
            core_access(1, PLAYBACK_FIRST_FRAME, 0, r);
            core_access(1, PLAYBACK_FRAME_COUNT, 0, r);
            core_access(1, PLAYBACK_CONTROL, 1, r);
            wait (arrivals.size() >= 2);

            // Time the stop from the end of a frame in the sender
            @(posedge clk_core iff player.send_finish);
            repeat (stop_delays[i]) @(posedge clk_core);
            core_access(1, PLAYBACK_CONTROL, 2, r);
            wait_idle(2000, idle);
            #60us;
            core_access(0, PLAYBACK_STATUS, 0, r);
            check(idle && header_errors == 0 && payload_errors == 0 && broken_pairs == 0 && !pending_valid &&
                  duplicate_frames == 0 && r[31:8] == arrivals.size(),
                  $sformatf("stop %0d cycles after a frame: %0d frames whole with their own index (%0d/%0d errors, %0d broken, %0d sent)",
                            stop_delays[i], arrivals.size(), header_errors, payload_errors,
                            broken_pairs + pending_valid, r[31:8]));
        end
        long_stalls = 1;

        $display("eth: codeword cut by a flash reset");
        begin
            automatic int base = (CUT_UNIT - FIRST_UNIT) * 16;
            playback_begin(16'h0070);
            cut_armed = 1;
            core_access(1, PLAYBACK_REQUEST, 16'h0070, r);
            core_access(1, PLAYBACK_RECORDING, RECORDING, r);
            core_access(1, PLAYBACK_FIRST_FRAME, base, r);
            core_access(1, PLAYBACK_FRAME_COUNT, 16, r);
            core_access(1, PLAYBACK_CONTROL, 1, r);
            wait_idle(2000, idle);
            check(idle && !cut_armed, "playback of the cut read ends");
            check(frame_seen.exists(base) && !frame_seen.exists(base + 1) && arrivals.size() == 1,
                  $sformatf("only the frame ahead of the cut codeword sent (%0d frames, frame 1 %0s)",
                            arrivals.size(), frame_seen.exists(base + 1) ? "sent" : "not sent"));
            check(header_errors == 0 && payload_errors == 0,
                  $sformatf("no padding word sent (%0d/%0d errors)", header_errors, payload_errors));
            core_access(0, LOST_FRAMES, 0, r);
            check(r == 15, $sformatf("LOST_FRAMES counts the cut frame and the 14 after it (%0d)", r));
            core_access(0, 16'h0530, 0, r);
            check(r == 1, $sformatf("READ_FAILURES counts the aborted read (%0d)", r));
        end

        $display("eth: unknown recording");
        core_access(1, PLAYBACK_RECORDING, 9, r);
        core_access(1, PLAYBACK_CONTROL, 1, r);
        #2us;
        core_access(0, PLAYBACK_STATUS, 0, r);
        check(r[1:0] == 2'b10, "PLAYBACK_STATUS reports an unknown recording");

        $display("eth: read data and a completion for tag 15 while idle");
        begin
            automatic logic [31:0] header = 0;
            automatic logic [31:0] uncorrectable_before;
            automatic logic [31:0] failures_before;
            earlier = playback_datagrams;
            core_access(0, UNCORRECTABLE, 0, uncorrectable_before);
            core_access(0, 16'h0530, 0, failures_before);
            header[31:30] = 2'd1;
            header[29:26] = 4'd7;
            header[25:21] = 5'd15;
            header[14]    = 1'b1;
            owner_word(header, 1, 0);
            for (int w = 0; w < 128; w++)
                owner_word(pattern(FIRST_UNIT, 0, w), 0, w == 127);
            completions.push_back(15 | (7 << 8));
            completion_status.push_back(2);
            #20us;
            check(completions.size() == 0 && playback_datagrams == earlier, "stray codeword and completion taken and dropped");
            core_access(0, UNCORRECTABLE, 0, r);
            check(r == uncorrectable_before, "stray uncorrectable codeword not counted");
            core_access(0, 16'h0530, 0, r);
            check(r == failures_before, "stray failed completion not counted");
        end

        $display("eth: eth_rx reset alone in mid-frame");
        earlier = peer_arp_replies;
        fork
            peer_send(arp_request(48'hFFFF_FFFF_FFFF, LOCAL_IP));
            begin
                repeat (30) @(posedge clk_eth_rx);
                #1 rst_eth_rx = 1;
                repeat (10) @(posedge clk_eth_rx);
                #1 rst_eth_rx = 0;
                rx_access(0, 16'h3000, 0, r, 1);
                check(r == 0, "eth_rx counter read in the first cycle after reset returns zero");
            end
        join
        #3us;
        check(peer_arp_replies == earlier, "frame cut by the eth_rx reset is dropped");
        rx_access(0, 16'h3014, 0, r);
        check(r == 0, "RX_DROPPED cleared by the reset");
        rx_access(0, 16'h3008, 0, r);
        check(r == 0, "RX_CONTROL_DATAGRAMS cleared by the reset");
        peer_send(arp_request(48'hFFFF_FFFF_FFFF, LOCAL_IP));
        #3us;
        check(peer_arp_replies == earlier + 1, "ARP answered after the eth_rx reset");
        rx_access(0, 16'h3000, 0, r);
        check(r == 1, "RX_FRAMES counts from zero after the reset");

        $display("eth: PAUSE holds ARP replies and a zero pause time ends the hold");
        earlier = peer_arp_replies;
        peer_send(pause_frame(16'hFFFF));
        peer_send(arp_request(48'hFFFF_FFFF_FFFF, LOCAL_IP));
        #10us;
        check(peer_arp_replies == earlier, "ARP reply held while paused");
        peer_send(pause_frame(16'h0000));
        #3us;
        check(peer_arp_replies == earlier + 1, "zero pause time releases the held reply");
        check(peer_udp_errors == 0, "every IPv4/UDP header well formed");
        check(checksum_step_cycles > 0 && checksum_step_errors == 0,
              $sformatf("the checksum's first step equals stage_start in every transmit cycle (%0d starts, %0d differ)",
                        checksum_step_cycles, checksum_step_errors));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
