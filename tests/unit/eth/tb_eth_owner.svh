    // Index, tag-engine owner port and framer stand-ins

    localparam int RECORDING   = 7;
    localparam int FIRST_UNIT  = 100;
    localparam int LAST_UNIT   = 120;
    localparam int GAP_UNIT    = 103;
    localparam int ABORT_UNIT  = 110;
    localparam int CUT_UNIT    = 112;
    localparam int CUT_WORD    = 40;
    localparam int MEDIA_END   = 200;

    bit abort_armed = 0;
    bit cut_armed = 0;
    int owner_errors = 0;
    int long_stalls = 1;
    int read_hold_cycles = 0;

    function automatic logic [31:0] pattern(int unit, int codeword, int word);
        return {unit[11:0], codeword[5:0], word[6:0], 7'h5A};
    endfunction

    function automatic bit uncorrectable(int unit, int codeword);
        return ((unit * 64 + codeword) % 29) == 3;
    endfunction

    // Recording lookup
    initial begin
        bit answered = 0;
        forever begin
            @(posedge clk_core);
            #1;
            rec_answer_valid = 0;
            if (!rec_query_valid)
                answered = 0;
            else if (!answered) begin
                answered = 1;
                repeat (3) @(posedge clk_core);
                #1;
                rec_answer_valid = 1;
                rec_found        = rec_query_number == RECORDING;
                rec_first_unit   = FIRST_UNIT;
                rec_last_unit    = LAST_UNIT;
            end
        end
    end

    // Unit map
    initial begin
        bit fire;
        int unit;
        forever begin
            @(negedge clk_core);
            fire = map_valid && map_ready;
            unit = map_unit;
            @(posedge clk_core);
            #1;
            map_ready = ($urandom % 3) != 0;
            if (fire) begin
                map_ready = 0;
                repeat ($urandom % 4) @(posedge clk_core);
                #1;
                map_done       = 1;
                map_die        = 4'(unit % 16);
                map_block_pair = 11'(4 + (unit / 16) / 512);
                map_page       = 9'((unit / 16) % 512);
                map_gap        = unit == GAP_UNIT;
                map_beyond     = unit >= MEDIA_END;
                @(posedge clk_core);
                #1;
                map_done = 0;
            end
        end
    end

    // Reads in flight
    typedef struct {
        int unit;
        int die;
        int tag;
        int order[$];
        bit aborted;
        bit cut;
    } read_record;

    read_record reads[$];
    int         completions[$];
    int         completion_status[$];
    int         reads_submitted = 0;
    int         most_in_flight = 0;
    bit         tag_used[int];

    initial begin
        bit fire;
        logic [63:0] data;
        forever begin
            @(negedge clk_core);
            fire = sub_valid && sub_ready;
            data = sub_data;
            @(posedge clk_core);
            #1;
            sub_ready = ($urandom % 4) != 0;
            if (fire) begin
                automatic read_record r;
                automatic int first = data[`SUB_CW_FIRST];
                automatic int count = data[`SUB_CW_COUNT];
                automatic int die = data[`SUB_DIE];
                automatic int pair = data[`SUB_BLOCK_PAIR];
                automatic int page = data[`SUB_PAGE];
                r.unit = ((pair - 4) * 512 + page) * 16 + die;
                r.die = die;
                r.tag = data[`SUB_TAG];
                r.aborted = 0;
                r.cut = 0;
                if (data[`SUB_OP] != 3'd3 || r.tag < 8 || r.tag > 15 || count == 0 || count % 4 != 0 ||
                    first % 4 != 0) begin
                    owner_errors++;
                    $display("  owner: bad submission %h", data);
                end
                foreach (reads[i])
                    if (reads[i].die == die) begin
                        owner_errors++;
                        $display("  owner: die %0d already reading", die);
                    end
                for (int f = first; f < first + count; f += 4) begin
                    automatic int group[4] = '{f, f + 1, f + 2, f + 3};
                    group.shuffle();
                    foreach (group[g])
                        r.order.push_back(group[g]);
                end
                if (r.unit == ABORT_UNIT && abort_armed) begin
                    abort_armed = 0;
                    r.aborted = 1;
                    while (r.order.size() > 8)
                        void'(r.order.pop_back());
                end
                // Deliver two frames, the last codeword cut by a flash reset
                if (r.unit == CUT_UNIT && cut_armed) begin
                    cut_armed = 0;
                    r.aborted = 1;
                    r.cut = 1;
                    while (r.order.size() > 8)
                        void'(r.order.pop_back());
                end
                reads.push_back(r);
                reads_submitted++;
                tag_used[r.tag] = 1;
                if (reads.size() > most_in_flight)
                    most_in_flight = reads.size();
            end
        end
    end

    // Check that a header held for a full slot shows as a die without room
    // A header waits one cycle for its check, and a wait decided on a slot
    // that is sent in that cycle lasts one cycle more, so the third cycle of
    // a hold is the first that must show in read_room.
    int room_errors = 0;
    int headers_held = 0;
    int held_cycles = 0;

    always @(negedge clk_core) begin
        if (rd_valid && rd_header && !rd_ready)
            held_cycles++;
        else
            held_cycles = 0;
        if (held_cycles >= 3) begin
            headers_held++;
            if (read_room[rd_data[29:26]]) begin
                if (room_errors < 3)
                    $display("  owner: header of die %0d held while read_room is high at %0t", rd_data[29:26], $time);
                room_errors++;
            end
        end
    end

    // Deliver codewords from the reads in a random interleaving, with stalls
    task automatic owner_word(logic [31:0] value, bit header, bit last);
        rd_valid  = 1;
        rd_data   = value;
        rd_header = header;
        rd_last   = last;
        forever begin
            @(negedge clk_core);
            if (rd_ready)
                break;
            @(posedge clk_core);
            #1;
        end
        @(posedge clk_core);
        #1;
        rd_valid = 0;
        if ($urandom % 4 == 0)
            repeat ($urandom % 3) @(posedge clk_core);
        #1;
    endtask

    initial begin
        forever begin
            @(posedge clk_core);
            #1;
            if (long_stalls != 0 && $urandom % 400 == 0) begin
                repeat (300) @(posedge clk_core);
                #1;
            end
            // Hold every read back once, as a die that is behind does
            if (read_hold_cycles != 0) begin
                repeat (read_hold_cycles) @(posedge clk_core);
                #1;
                read_hold_cycles = 0;
            end
            if (reads.size() != 0) begin
                automatic int pick = $urandom % reads.size();
                if (reads[pick].order.size() != 0) begin
                    automatic int cw = reads[pick].order.pop_front();
                    automatic int unit = reads[pick].unit;
                    automatic logic [31:0] header = 0;
                    header[31:30] = 2'd1;
                    header[29:26] = 4'(reads[pick].die);
                    header[25:21] = 5'(reads[pick].tag);
                    header[20:15] = 6'(cw);
                    header[14]    = uncorrectable(unit, cw);
                    header[12:8]  = 5'(cw % 7);
                    owner_word(header, 1, 0);
                    if (reads[pick].cut && reads[pick].order.size() == 0) begin
                        // Pad with zero words, the last marked with rd_header and rd_last, as the engine does
                        $display("  owner: unit %0d codeword %0d cut after %0d words", unit, cw, CUT_WORD);
                        for (int w = 0; w < 128; w++)
                            owner_word(w < CUT_WORD ? pattern(unit, cw, w) : 32'd0, w == 127, w == 127);
                    end else begin
                        for (int w = 0; w < 128; w++)
                            owner_word(pattern(unit, cw, w), 0, w == 127);
                    end
                end
                if (reads[pick].order.size() == 0) begin
                    completions.push_back(reads[pick].tag | (reads[pick].die << 8));
                    completion_status.push_back(reads[pick].aborted ? 2 : 0);
                    reads.delete(pick);
                end
            end
        end
    end

    initial begin
        forever begin
            @(posedge clk_core);
            #1;
            if (completions.size() != 0) begin
                automatic int entry = completions.pop_front();
                automatic int status = completion_status.pop_front();
                repeat ($urandom % 5) @(posedge clk_core);
                #1;
                cpl_valid = 1;
                cpl_data  = {4'(entry >> 8), 5'(entry & 31), 3'(status), 8'hE0, 12'd0};
                forever begin
                    @(negedge clk_core);
                    if (cpl_ready)
                        break;
                end
                @(posedge clk_core);
                #1;
                cpl_valid = 0;
            end
        end
    end

    // Live frames for the monitor
    task automatic framer_run(int frames, int ready_percent);
        // Start just after a clock edge, so the first word is not taken twice
        @(posedge clk_core);
        #1;
        for (int n = 0; n < frames; n++)
            for (int w = 0; w < 512; w++) begin
                frame_valid = 1;
                frame_data  = {16'(n), 9'(w), 7'h33};
                frame_first = w == 0;
                frame_last  = w == 511;
                forever begin
                    frame_ready = ($urandom % 100) < ready_percent;
                    @(negedge clk_core);
                    if (frame_ready)
                        break;
                    @(posedge clk_core);
                    #1;
                end
                @(posedge clk_core);
                #1;
            end
        frame_valid = 0;
        frame_ready = 0;
    endtask

    // Datagram checker
    int          expect_request = 0;
    int          arrivals[$];
    time         arrival_times[$];
    bit          frame_seen[int];
    int          header_errors = 0;
    int          payload_errors = 0;
    int          flag_errors = 0;
    int          duplicate_frames = 0;
    int          broken_pairs = 0;
    int          playback_datagrams = 0;
    bit          pending_valid = 0;
    int          pending_unit;
    int          pending_index;
    int          monitor_frames[$];
    int          monitor_errors = 0;
    int          monitor_pending = -1;
    int          split_pairs = 0;
    int          last_kind = 0;
    int          last_half = 1;

    // Count playback frames sent while a monitor frame waits
    int monitor_wait = 0;
    int longest_monitor_wait = 0;

    always @(posedge clk_core)
        if (!player.monitor_full)
            monitor_wait <= 0;
        else if (player.send_finish && player.send_source != 5'd16) begin
            monitor_wait <= monitor_wait + 1;
            if (monitor_wait + 1 > longest_monitor_wait)
                longest_monitor_wait <= monitor_wait + 1;
        end

    task automatic datagram_arrived(byte_queue payload);
        logic [7:0] kind = payload[2];
        logic [7:0] half = payload[3];
        int unit = get32(payload, 4);
        logic [15:0] request = get16(payload, 8);
        logic [7:0] flags = payload[10];
        if (payload.size() != 1036 || get16(payload, 0) != 16'h5250 || half > 1 || payload[11] != 0) begin
            header_errors++;
            $display("  check: bad datagram header %h %h %h", get32(payload, 0), get32(payload, 4), get32(payload, 8));
            return;
        end

        // Note a second half that does not follow its own first half
        if (half == 1 && !(last_kind == kind && last_half == 0))
            split_pairs++;
        last_kind = kind;
        last_half = half;

        if (kind == 1) begin
            int index = flags[7:4];
            bit bad_expected = 0;
            playback_datagrams++;
            if (request != 16'(expect_request) || flags[3:1] != 0 || unit < FIRST_UNIT || unit > LAST_UNIT)
                header_errors++;
            for (int j = 0; j < 256; j++)
                if (get32(payload, 12 + 4 * j) != pattern(unit, 4 * index + 2 * half + j / 128, j % 128)) begin
                    if (payload_errors < 3)
                        $display("  check: unit %0d frame %0d half %0d word %0d is %h, expected %h at %0t", unit, index, half, j,
                                 get32(payload, 12 + 4 * j), pattern(unit, 4 * index + 2 * half + j / 128, j % 128), $time);
                    payload_errors++;
                end
            for (int c = 0; c < 2; c++)
                bad_expected |= uncorrectable(unit, 4 * index + 2 * half + c);
            if (flags[0] != bad_expected)
                flag_errors++;
            if (half == 0) begin
                if (pending_valid)
                    broken_pairs++;
                pending_valid = 1;
                pending_unit  = unit;
                pending_index = index;
            end else if (pending_valid && pending_unit == unit && pending_index == index) begin
                int f = (unit - FIRST_UNIT) * 16 + index;
                pending_valid = 0;
                if (frame_seen.exists(f))
                    duplicate_frames++;
                frame_seen[f] = 1;
                arrivals.push_back(f);
                arrival_times.push_back($time);
            end else begin
                pending_valid = 0;
                broken_pairs++;
            end
        end else if (kind == 2) begin
            logic [31:0] first_word = get32(payload, 12);
            int n = first_word[31:16];
            if (unit != 0 || request != 0 || flags != 0)
                monitor_errors++;
            if (half == 0)
                monitor_pending = n;
            else if (monitor_pending != n)
                monitor_errors++;
            for (int j = 0; j < 256; j++)
                if (get32(payload, 12 + 4 * j) != {16'(n), 9'(256 * half + j), 7'h33})
                    monitor_errors++;
            if (half == 1) begin
                monitor_frames.push_back(n);
                monitor_pending = -1;
            end
        end else
            header_errors++;
    endtask

    task automatic playback_begin(int request);
        expect_request = request;
        arrivals.delete();
        arrival_times.delete();
        frame_seen.delete();
        header_errors = 0;
        payload_errors = 0;
        flag_errors = 0;
        duplicate_frames = 0;
        broken_pairs = 0;
        playback_datagrams = 0;
        pending_valid = 0;
    endtask

    // Largest lead of a frame over the earliest frame still missing, in stream positions
    function automatic int playback_disorder(int first, int count);
        int rank[int];
        int position = 0;
        int worst = 0;
        for (int f = first; f < first + count; f++)
            if (FIRST_UNIT + f / 16 != GAP_UNIT)
                rank[f] = position++;
        for (int i = 0; i < arrivals.size(); i++) begin
            int lowest = rank[arrivals[i]];
            for (int j = i + 1; j < arrivals.size(); j++)
                if (rank[arrivals[j]] < lowest)
                    lowest = rank[arrivals[j]];
            if (rank[arrivals[i]] - lowest > worst)
                worst = rank[arrivals[i]] - lowest;
        end
        return worst;
    endfunction
