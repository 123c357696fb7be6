// Ethernet transmit MAC

`default_nettype none

module eth_tx_mac (
    input  wire        clk,
    input  wire        reset,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    input  wire        dgram_valid,
    output wire        dgram_ready,
    input  wire [31:0] dgram_data,
    input  wire        dgram_first,
    input  wire        dgram_last,

    input  wire        message_valid,
    output wire        message_ready,
    input  wire [79:0] message_data,

    input  wire        pause_valid,
    output wire        pause_ready,
    input  wire [15:0] pause_quanta,

    input  wire        config_valid,
    output wire        config_ready,
    output wire        config_answer,
    output wire [95:0] config_data,

    output wire        paused,

    output reg  [7:0]  tx_byte,
    output reg         tx_en,

    output wire        phy_mdc,
    output wire        phy_mdio_out,
    output wire        phy_mdio_oe,
    input  wire        phy_mdio_in,
    output wire        phy_reset_n
);

    // Datagram is a 12-byte header and 1,024 frame bytes
    localparam PAYLOAD_WORDS = 9'd259;
    localparam IP_TOTAL      = 16'd1064;
    localparam UDP_TOTAL     = 16'd1044;

    // Constant bytes of the two headers, zero where a field goes
    localparam [335:0] UDP_HEADER = {96'd0, 16'h0800, 8'h45, 8'h00, IP_TOTAL, 16'd0, 16'h4000,
                                     8'd64, 8'd17, 16'd0, 64'd0, 32'd0, UDP_TOTAL, 16'h0000};
    localparam [335:0] ARP_HEADER = {96'd0, 16'h0806, 16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                                     48'd0, 32'd0, 80'd0};

    // Address registers
    // These keep their contents through a reset of this domain, so playback
    // resumes to the same destination. They are zero after configuration.
    reg [47:0] local_mac   = 48'd0;
    reg [31:0] local_ip    = 32'd0;
    reg [47:0] dest_mac    = 48'd0;
    reg [31:0] dest_ip     = 32'd0;
    reg [31:0] ports       = 32'd0;
    reg        phy_hold    = 1'b0;

    reg [31:0] datagram_count;
    reg [31:0] arp_count;
    reg [31:0] abort_count;
    reg        mdio_start;
    reg        mdio_read;
    reg [4:0]  mdio_phy;
    reg [4:0]  mdio_register;
    reg [15:0] mdio_write_data;
    wire       mdio_busy;
    wire [15:0] mdio_read_data;

    assign phy_reset_n = !phy_hold;

    // Register access
    always @(posedge clk) begin
        if (!reset && reg_valid && reg_write) begin
            case (reg_addr[11:0])
                12'h000: local_mac[47:32] <= reg_wdata[15:0];
                12'h004: local_mac[31:0]  <= reg_wdata;
                12'h008: local_ip         <= reg_wdata;
                12'h00C: dest_mac[47:32]  <= reg_wdata[15:0];
                12'h010: dest_mac[31:0]   <= reg_wdata;
                12'h014: dest_ip          <= reg_wdata;
                12'h018: ports            <= reg_wdata;
                12'h01C: phy_hold         <= reg_wdata[0];
                default: ;
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            reg_ack    <= 1'b0;
            reg_rdata  <= 32'd0;
            mdio_start <= 1'b0;
        end else begin
            reg_ack    <= reg_valid;
            mdio_start <= 1'b0;
            if (reg_valid && reg_write && reg_addr[11:0] == 12'h020 && !mdio_busy) begin
                mdio_start      <= 1'b1;
                mdio_read       <= reg_wdata[26];
                mdio_phy        <= reg_wdata[25:21];
                mdio_register   <= reg_wdata[20:16];
                mdio_write_data <= reg_wdata[15:0];
            end
            // Decode the word offset alone, because every register sits in the first 64 bytes
            if (reg_addr[11:6] != 6'd0 || reg_addr[1:0] != 2'd0)
                reg_rdata <= 32'd0;
            else
                case (reg_addr[5:2])
                    4'h0:    reg_rdata <= {16'd0, local_mac[47:32]};
                    4'h1:    reg_rdata <= local_mac[31:0];
                    4'h2:    reg_rdata <= local_ip;
                    4'h3:    reg_rdata <= {16'd0, dest_mac[47:32]};
                    4'h4:    reg_rdata <= dest_mac[31:0];
                    4'h5:    reg_rdata <= dest_ip;
                    4'h6:    reg_rdata <= ports;
                    4'h7:    reg_rdata <= {31'd0, phy_hold};
                    4'h9:    reg_rdata <= {mdio_busy | mdio_start, 15'd0, mdio_read_data};
                    4'hA:    reg_rdata <= datagram_count;
                    4'hB:    reg_rdata <= arp_count;
                    4'hC:    reg_rdata <= abort_count;
                    4'hD:    reg_rdata <= {31'd0, paused};
                    default: reg_rdata <= 32'd0;
                endcase
        end
    end

    eth_mdio mdio (
        .clk(clk), .reset(reset),
        .start(mdio_start), .read(mdio_read), .phy_address(mdio_phy),
        .register_address(mdio_register), .write_data(mdio_write_data),
        .busy(mdio_busy), .read_data(mdio_read_data),
        .mdc(phy_mdc), .mdio_out(phy_mdio_out), .mdio_oe(phy_mdio_oe), .mdio_in(phy_mdio_in)
    );

    // Answer the receive side's configuration request at once
    assign config_ready  = 1'b1;
    assign config_answer = config_valid;
    assign config_data   = {local_mac, local_ip, ports[15:0]};

    // Frame sequencer
    localparam IDLE     = 3'd0;
    localparam LOAD     = 3'd1;
    localparam PREAMBLE = 3'd2;
    localparam HEADER   = 3'd3;
    localparam PAYLOAD  = 3'd4;
    localparam PAD      = 3'd5;
    localparam FCS      = 3'd6;
    localparam GAP      = 3'd7;

    reg [2:0]   state;
    reg [5:0]   count;
    reg         count_last;
    reg [8:0]   word_count;
    reg         at_first_word;
    reg         at_last_word;
    reg [1:0]   lane;
    reg         lane_last;
    reg         sending_arp;
    reg         arp_take;
    reg         aborted;
    reg [47:0]  copy_dest_mac;
    reg [31:0]  copy_dest_ip;
    reg [31:0]  copy_ports;
    reg [47:0]  mac_shift;
    reg [31:0]  ip_shift;
    reg [79:0]  request_shift;
    reg [41:0]  udp_at;
    reg [41:0]  arp_at;
    reg [15:0]  identification;
    reg [19:0]  checksum;
    reg [21:0]  pause_count;
    reg         pause_active;
    reg         count_datagram;
    reg         count_abort;

    wire start_arp        = state == IDLE && !pause_active && message_valid;
    wire start_datagram   = state == IDLE && !pause_active && !start_arp && dgram_valid && dgram_first;
    wire word_taken       = lane_last && dgram_valid && !aborted;
    wire word_missing     = state == PAYLOAD && lane == 2'd0 && !aborted &&
                            (!dgram_valid || (dgram_first && !at_first_word) || dgram_last != at_last_word);

    assign paused        = pause_active;
    assign message_ready = !reset && arp_take;
    assign pause_ready   = !reset;
    assign dgram_ready   = !reset && ((state == IDLE && dgram_valid && !dgram_first) || word_taken);

    // Pick the header byte at the current position
    // The addresses are copied when a frame is loaded, and each header byte
    // is picked from the copies by a one-hot position, one for each frame
    // type. The local MAC and IP addresses and the ARP request are rotated
    // past the output instead, because each of them goes out in more than
    // one place.
    wire mac_turn     = (|udp_at[11:6]) || (|arp_at[11:6]) || (|arp_at[27:22]);
    wire ip_turn      = (|udp_at[29:26]) || (|arp_at[31:28]);
    wire request_out  = (|arp_at[5:0]) || (|arp_at[41:32]);
    wire request_turn = request_out || (|arp_at[9:6]);
    reg  [7:0] header_byte;
    integer    k;

    always @(*) begin
        header_byte = ({8{mac_turn}} & mac_shift[47:40]) |
                      ({8{ip_turn}} & ip_shift[31:24]) |
                      ({8{request_out}} & request_shift[79:72]) |
                      ({8{udp_at[18]}} & identification[15:8]) |
                      ({8{udp_at[19]}} & identification[7:0]) |
                      ({8{udp_at[24]}} & ~checksum[15:8]) |
                      ({8{udp_at[25]}} & ~checksum[7:0]);
        for (k = 0; k < 42; k = k + 1)
            header_byte = header_byte | ({8{udp_at[k]}} & UDP_HEADER[335 - 8*k -: 8]) |
                                        ({8{arp_at[k]}} & ARP_HEADER[335 - 8*k -: 8]);
        for (k = 0; k < 6; k = k + 1)
            header_byte = header_byte | ({8{udp_at[k]}} & copy_dest_mac[47 - 8*k -: 8]);
        for (k = 0; k < 4; k = k + 1)
            header_byte = header_byte | ({8{udp_at[30 + k]}} & copy_dest_ip[31 - 8*k -: 8]) |
                                        ({8{udp_at[34 + k]}} & copy_ports[31 - 8*k -: 8]);
    end

    // Add up the IPv4 header words on one adder
    // The constant, the identification and the four address words go in
    // over five preamble cycles, and two more fold the carries back in. A
    // one-hot step started by LOAD picks the words, so no count decode lies
    // ahead of the adder.
    reg  [6:0]  checksum_at;
    wire        checksum_fold = checksum_at[5] || checksum_at[6];
    wire [15:0] checksum_word = ({16{checksum_at[0]}} & identification) |
                                ({16{checksum_at[1]}} & ip_shift[31:16]) |
                                ({16{checksum_at[2]}} & ip_shift[15:0]) |
                                ({16{checksum_at[3]}} & copy_dest_ip[31:16]) |
                                ({16{checksum_at[4]}} & copy_dest_ip[15:0]);
    wire [19:0] checksum_base = checksum_at[0] ? 20'h0C939 :
                                checksum_fold ? {4'd0, checksum[15:0]} : checksum;
    wire [19:0] checksum_sum  = checksum_base + (checksum_fold ? {16'd0, checksum[19:16]} : {4'd0, checksum_word});

    always @(posedge clk) begin
        // LOAD lasts one cycle and follows IDLE, so its step bit is never set in the cycle of LOAD. Its own
        // term keeps the bit apart from stage_start, which is taken from LOAD too, so that the synthesis does
        // not share one flip-flop between the adder and the output stage at the pins.
        checksum_at <= reset ? 7'd0 : {checksum_at[5:0], state == LOAD && !checksum_at[0]};
        if (checksum_at != 7'd0)
            checksum <= checksum_sum;
    end

    // Step the header positions
    // Both chains shift in every cycle, and the one of the frame type starts
    // with the second-last preamble byte, so bit k is set one cycle ahead of
    // the kth header cycle and the picked byte is registered in header_out.
    wire header_start = state == PREAMBLE && count == 6'd6;
    reg  [7:0] header_out;

    always @(posedge clk)
        header_out <= header_byte;

    always @(posedge clk) begin
        if (reset) begin
            udp_at <= 42'd0;
            arp_at <= 42'd0;
        end else begin
            udp_at <= {udp_at[40:0], header_start && !sending_arp};
            arp_at <= {arp_at[40:0], header_start && sending_arp};
        end
    end

    // Pick the next byte
    reg [7:0] next_byte;
    always @(*) begin
        case (state)
            PREAMBLE: next_byte = count_last ? 8'hD5 : 8'h55;
            HEADER:   next_byte = header_out;
            PAYLOAD:  next_byte = dgram_data[31 - 8 * lane -: 8];
            default:  next_byte = 8'h00;
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            state          <= IDLE;
            count          <= 6'd0;
            count_last     <= 1'b0;
            arp_take       <= 1'b0;
            lane_last      <= 1'b0;
            pause_count    <= 22'd0;
            pause_active   <= 1'b0;
            identification <= 16'd0;
            datagram_count <= 32'd0;
            arp_count      <= 32'd0;
            abort_count    <= 32'd0;
            count_datagram <= 1'b0;
            count_abort    <= 1'b0;
            aborted        <= 1'b0;
        end else begin
            // Count a sent or cut datagram a cycle after its decision
            // The decision reads the datagram FIFO's valid, which comes from the pointer sync.
            count_datagram <= 1'b0;
            count_abort    <= 1'b0;
            if (count_datagram)
                datagram_count <= datagram_count + 1'b1;
            if (count_abort)
                abort_count <= abort_count + 1'b1;

            // Run the pause timer in 512-bit-time quanta
            if (pause_valid) begin
                pause_count  <= {pause_quanta, 6'd0};
                pause_active <= pause_quanta != 16'd0;
            end else if (pause_count != 0) begin
                pause_count <= pause_count - 1'b1;
                if (pause_count == 22'd1)
                    pause_active <= 1'b0;
            end

            // Flag the last cycle of a counted state one cycle ahead
            count_last <= 1'b0;

            // Pop the ARP request and each payload word from flip-flops
            arp_take  <= start_arp;
            lane_last <= state == PAYLOAD && lane == 2'd2;

            case (state)
                IDLE: begin
                    if (start_arp || start_datagram) begin
                        sending_arp <= start_arp;
                        state       <= LOAD;
                    end
                end

                // Take a snapshot of the addresses for the header
                LOAD: begin
                    state         <= PREAMBLE;
                    count         <= 6'd0;
                    aborted       <= 1'b0;
                    copy_dest_mac <= dest_mac;
                    copy_dest_ip  <= dest_ip;
                    copy_ports    <= {ports[15:0], ports[31:16]};
                    mac_shift     <= local_mac;
                    ip_shift      <= local_ip;
                    request_shift <= message_data;
                    if (sending_arp)
                        arp_count <= arp_count + 1'b1;
                end

                // Send the preamble while the checksum adds up
                PREAMBLE: begin
                    count      <= count + 1'b1;
                    count_last <= count == 6'd6;
                    if (count_last) begin
                        state      <= HEADER;
                        count      <= 6'd0;
                        count_last <= 1'b0;
                    end
                end

                HEADER: begin
                    count      <= count + 1'b1;
                    count_last <= count == 6'd40;
                    if (count_last) begin
                        count_last    <= 1'b0;
                        count         <= 6'd0;
                        word_count    <= 9'd0;
                        at_first_word <= 1'b1;
                        at_last_word  <= 1'b0;
                        lane          <= 2'd0;
                        state      <= sending_arp ? PAD : PAYLOAD;
                    end
                end

                // Stream the datagram, cutting it short on an underrun
                PAYLOAD: begin
                    lane <= lane + 1'b1;
                    if (word_missing) begin
                        aborted     <= 1'b1;
                        count_abort <= 1'b1;
                        state       <= FCS;
                        count       <= 6'd0;
                    end else if (lane == 2'd3) begin
                        word_count    <= word_count + 1'b1;
                        at_first_word <= 1'b0;
                        at_last_word  <= word_count == PAYLOAD_WORDS - 2;
                        if (at_last_word) begin
                            state          <= FCS;
                            count          <= 6'd0;
                            count_datagram <= 1'b1;
                        end
                    end
                end

                PAD: begin
                    count      <= count + 1'b1;
                    count_last <= count == 6'd16;
                    if (count_last) begin
                        count      <= 6'd0;
                        count_last <= 1'b0;
                        state      <= FCS;
                    end
                end

                FCS: begin
                    count      <= count + 1'b1;
                    count_last <= count == 6'd2;
                    if (count_last) begin
                        count      <= 6'd0;
                        count_last <= 1'b0;
                        state      <= GAP;
                    end
                end

                default: begin
                    count      <= count + 1'b1;
                    count_last <= count == 6'd10;
                    if (count_last)
                        state <= IDLE;
                end
            endcase

            // Rotate the fields past the output and count the identification once it has gone out
            if (mac_turn)
                mac_shift <= {mac_shift[39:0], mac_shift[47:40]};
            if (ip_turn)
                ip_shift <= {ip_shift[23:0], ip_shift[31:24]};
            if (request_turn)
                request_shift <= {request_shift[71:0], request_shift[79:72]};
            if (udp_at[19])
                identification <= identification + 1'b1;
        end
    end

    // Output stage
    // The CRC runs one byte behind the sequencer, and the FCS is put in
    // place of the four placeholder bytes here, so the CRC loop stays short.
    reg  [7:0]  stage_byte;
    reg         stage_enable;
    reg         stage_counted;
    reg         stage_fcs;
    reg         stage_start;
    reg         stage_aborted;
    reg  [31:0] crc;
    wire [31:0] crc_next;

    eth_crc32 crc_step (.crc_in(crc), .data(stage_byte), .crc_out(crc_next));

    always @(posedge clk) begin
        if (reset) begin
            stage_byte    <= 8'd0;
            stage_enable  <= 1'b0;
            stage_counted <= 1'b0;
            stage_fcs     <= 1'b0;
            stage_start   <= 1'b0;
            stage_aborted <= 1'b0;
            crc           <= 32'hFFFFFFFF;
            tx_en         <= 1'b0;
            tx_byte       <= 8'd0;
        end else begin
            stage_byte    <= next_byte;
            stage_enable  <= state != IDLE && state != LOAD && state != GAP;
            stage_counted <= state == HEADER || state == PAYLOAD || state == PAD;
            stage_fcs     <= state == FCS;
            stage_start   <= state == LOAD;
            stage_aborted <= aborted;

            tx_en   <= stage_enable;
            tx_byte <= stage_fcs ? ~crc[7:0] ^ {8{stage_aborted}} : stage_byte;

            if (stage_start)
                crc <= 32'hFFFFFFFF;
            else if (stage_counted)
                crc <= crc_next;
            else if (stage_fcs)
                crc <= {8'h00, crc[31:8]};
        end
    end

endmodule

`default_nettype wire
