// Ethernet receive MAC

`default_nettype none

module eth_rx_mac (
    input  wire         clk,
    input  wire         reset,

    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    input  wire [7:0]   rx_byte,
    input  wire         rx_dv,
    input  wire         rx_er,

    output wire         config_request,
    input  wire         config_answer,
    input  wire [95:0]  config_data,

    output reg          message_valid,
    input  wire         message_ready,
    output reg  [79:0]  message_data,

    output reg          pause_valid,
    input  wire         pause_ready,
    output reg  [15:0]  pause_quanta,

    output reg          control_valid,
    input  wire         control_ready,
    output reg  [103:0] control_data
);

    localparam CRC_RESIDUE = 32'hDEBB20E3;
    localparam COMMAND_MAGIC = 16'h5243;

    // Configuration from the transmit side
    reg        configured;
    reg [47:0] local_mac;
    reg [31:0] local_ip;
    reg [15:0] control_port;

    assign config_request = !reset;

    always @(posedge clk) begin
        if (reset) begin
            configured   <= 1'b0;
            local_mac    <= 48'd0;
            local_ip     <= 32'd0;
            control_port <= 16'd0;
        end else if (config_answer) begin
            configured   <= 1'b1;
            local_mac    <= config_data[95:48];
            local_ip     <= config_data[47:16];
            control_port <= config_data[15:0];
        end
    end

    // Register the received byte and its start-of-frame test
    // The start of frame clears the frame counters across the whole MAC, so the
    // byte compare sits ahead of this register.
    reg [7:0] byte_in;
    reg       dv_in;
    reg       er_in;
    reg       sfd_in;
    reg       preamble_in;

    always @(posedge clk) begin
        byte_in     <= rx_byte;
        dv_in       <= rx_dv;
        er_in       <= rx_er;
        sfd_in      <= rx_byte == 8'hD5;
        preamble_in <= rx_byte == 8'h55;
    end

    // Frame states
    localparam WAIT_IDLE = 2'd0;
    localparam IDLE      = 2'd1;
    localparam PREAMBLE  = 2'd2;
    localparam FRAME     = 2'd3;

    reg [1:0]  state;
    reg [10:0] index;
    reg [39:0] history;
    reg [31:0] crc;
    wire [31:0] crc_next;
    reg        errored;
    reg [19:0] ip_sum;
    reg        frame_end;

    reg [47:0] dest;
    reg [15:0] ether_type;
    reg [15:0] word14;
    reg [15:0] word16;
    reg [15:0] word18;
    reg [15:0] word20;
    reg [15:0] word22;
    reg [47:0] sender_mac;
    reg [31:0] sender_ip;
    reg [31:0] ip_dest;
    reg [15:0] udp_port;
    reg [31:0] target_ip;
    reg [31:0] command_word;
    reg [31:0] command_numbers;
    reg [31:0] command_first;
    reg [31:0] command_count;

    reg [15:0] at_field;

    wire [47:0] recent = {history, byte_in};
    wire        taking = state == FRAME && dv_in;

    eth_crc32 crc_step (.crc_in(crc), .data(byte_in), .crc_out(crc_next));

    // Collect the frame
    always @(posedge clk) begin
        if (reset) begin
            state     <= WAIT_IDLE;
            frame_end <= 1'b0;
            index     <= 11'd0;
            at_field  <= 16'd0;
            crc       <= 32'hFFFFFFFF;
            errored   <= 1'b0;
            ip_sum    <= 20'd0;
        end else begin
            frame_end <= 1'b0;
            case (state)
                WAIT_IDLE:
                    if (!dv_in)
                        state <= IDLE;
                IDLE:
                    if (dv_in)
                        state <= sfd_in ? FRAME : PREAMBLE;
                PREAMBLE:
                    if (!dv_in)
                        state <= IDLE;
                    else if (sfd_in)
                        state <= FRAME;
                    else if (!preamble_in)
                        state <= WAIT_IDLE;
                default:
                    if (!dv_in) begin
                        state     <= IDLE;
                        frame_end <= 1'b1;
                    end
            endcase

            // Keep the totals of the last frame until the next one starts
            if (state != FRAME && dv_in && sfd_in) begin
                index   <= 11'd0;
                at_field <= 16'd0;
                crc     <= 32'hFFFFFFFF;
                errored <= 1'b0;
                ip_sum  <= 20'd0;
            end else if (taking) begin
                crc     <= crc_next;
                errored <= errored | er_in;
                if (index != 11'h7FF)
                    index <= index + 1'b1;

                // Decode the next field position a byte ahead
                at_field[0]  <= index == 11'd4;
                at_field[1]  <= index == 11'd12;
                at_field[2]  <= index == 11'd14;
                at_field[3]  <= index == 11'd16;
                at_field[4]  <= index == 11'd18;
                at_field[5]  <= index == 11'd20;
                at_field[6]  <= index == 11'd22;
                at_field[7]  <= index == 11'd26;
                at_field[8]  <= index == 11'd30;
                at_field[9]  <= index == 11'd32;
                at_field[10] <= index == 11'd36;
                at_field[11] <= index == 11'd40;
                at_field[12] <= index == 11'd44;
                at_field[13] <= index == 11'd48;
                at_field[14] <= index == 11'd52;
                at_field[15] <= index == 11'd56;

                // Add up the IPv4 header words
                if (index >= 11'd15 && index <= 11'd33 && index[0])
                    ip_sum <= ip_sum + {4'd0, recent[15:0]};
            end
        end
    end

    // Capture the header fields by byte position
    always @(posedge clk) begin
        if (taking) begin
            history <= recent[39:0];
            if (at_field[0])  dest            <= recent;
            if (at_field[1])  ether_type      <= recent[15:0];
            if (at_field[2])  word14          <= recent[15:0];
            if (at_field[3])  word16          <= recent[15:0];
            if (at_field[4])  word18          <= recent[15:0];
            if (at_field[5])  word20          <= recent[15:0];
            if (at_field[6])  word22          <= recent[15:0];
            if (at_field[7])  sender_mac      <= recent;
            if (at_field[8])  sender_ip       <= recent[31:0];
            if (at_field[9])  ip_dest         <= recent[31:0];
            if (at_field[10]) udp_port        <= recent[15:0];
            if (at_field[11]) target_ip       <= recent[31:0];
            if (at_field[12]) command_word    <= recent[31:0];
            if (at_field[13]) command_numbers <= recent[31:0];
            if (at_field[14]) command_first   <= recent[31:0];
            if (at_field[15]) command_count   <= recent[31:0];
        end
    end

    // Classify the finished frame in stages
    // The totals and fields stay still from the end of a frame until the
    // next start of frame delimiter, which a compliant gap and preamble put
    // at least eight cycles later, and the decision falls six cycles after.
    reg [16:0] ip_partial;
    reg        ip_good;
    reg        crc_good;
    reg        long_enough;
    reg        control_length;
    reg        for_us_high;
    reg        for_us_low;
    reg        broadcast;
    reg        pause_address;
    reg        arp_fields;
    reg        arp_target;
    reg        ipv4_fields;
    reg        ip_target;
    reg        port_target;
    reg        command_fields;
    reg        frame_good;
    reg        is_pause;
    reg        is_arp;
    reg        is_control;
    reg        take_pause;
    reg        take_arp;
    reg        take_control;
    reg [4:0]  frame_end_delay;

    always @(posedge clk) begin
        ip_partial     <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
        ip_good        <= ip_partial[15:0] + {15'd0, ip_partial[16]} == 16'hFFFF;
        crc_good       <= crc == CRC_RESIDUE && !errored;
        long_enough    <= index >= 11'd64;
        control_length <= index >= 11'd62;
        for_us_high    <= configured && dest[47:24] == local_mac[47:24];
        for_us_low     <= dest[23:0] == local_mac[23:0];
        broadcast      <= dest == 48'hFFFFFFFFFFFF;
        pause_address  <= dest == 48'h0180C2000001 && ether_type == 16'h8808 && word14 == 16'h0001;
        arp_fields     <= ether_type == 16'h0806 && word14 == 16'h0001 && word16 == 16'h0800 &&
                          word18 == 16'h0604 && word20 == 16'h0001;
        arp_target     <= configured && target_ip == local_ip;
        ipv4_fields    <= ether_type == 16'h0800 && word14[15:8] == 8'h45 && word16 >= 16'd44 &&
                          (word20 & 16'h3FFF) == 16'h0000 && word22[7:0] == 8'd17;
        ip_target      <= ip_dest == local_ip;
        port_target    <= udp_port == control_port;
        command_fields <= command_word[31:16] == COMMAND_MAGIC &&
                          (command_word[15:8] == 8'd1 || command_word[15:8] == 8'd2);

        // Join the split address compares in the second stage
        frame_good <= crc_good && long_enough;
        is_pause   <= pause_address || (for_us_high && for_us_low && ether_type == 16'h8808 && word14 == 16'h0001);
        is_arp     <= ((for_us_high && for_us_low) || broadcast) && arp_fields && arp_target;
        is_control <= for_us_high && for_us_low && ipv4_fields && ip_good && ip_target && port_target &&
                      control_length && command_fields;

        take_pause   <= is_pause;
        take_arp     <= !is_pause && is_arp;
        take_control <= !is_pause && !is_arp && is_control;

        frame_end_delay <= reset ? 5'd0 : {frame_end_delay[3:0], frame_end};
    end

    wire frame_decide = frame_end_delay[4];

    reg        count_good, count_fcs_error, count_control, count_arp, count_pause, count_drop;

    always @(posedge clk) begin
        if (reset) begin
            message_valid   <= 1'b0;
            pause_valid     <= 1'b0;
            control_valid   <= 1'b0;
            count_good      <= 1'b0;
            count_fcs_error <= 1'b0;
            count_control   <= 1'b0;
            count_arp       <= 1'b0;
            count_pause     <= 1'b0;
            count_drop      <= 1'b0;
        end else begin
            if (message_ready)
                message_valid <= 1'b0;
            if (pause_ready)
                pause_valid <= 1'b0;
            if (control_ready)
                control_valid <= 1'b0;

            // Pass on what the frame asks for, or drop it
            count_good      <= frame_decide && frame_good;
            count_fcs_error <= frame_decide && !frame_good;
            count_pause     <= 1'b0;
            count_arp       <= 1'b0;
            count_control   <= 1'b0;
            count_drop      <= 1'b0;
            if (frame_decide && frame_good) begin
                if (take_pause && !pause_valid) begin
                    pause_valid <= 1'b1;
                    count_pause <= 1'b1;
                end else if (take_arp && !message_valid) begin
                    message_valid <= 1'b1;
                    count_arp     <= 1'b1;
                end else if (take_control && !control_valid) begin
                    control_valid <= 1'b1;
                    count_control <= 1'b1;
                end else
                    count_drop <= 1'b1;
            end
        end
    end

    // Count the decisions in LUT RAM
    // The six counters share one adder. A decision marks its counter as
    // pending, and the lowest pending counter is read in a cycle without a
    // register read and written back incremented in the next, so a count
    // can be read four or five cycles after its decision. A reset marks
    // every counter as zero instead of clearing the memory. Register reads
    // take a second copy of the memory, so the pick of the pending counter
    // stays off the read data.
    reg  [31:0] counter_memory [0:7];
    reg  [31:0] counter_copy [0:7];
    reg  [5:0]  counter_pending;
    reg  [7:0]  counter_zero;
    reg  [2:0]  counter_next;
    reg         counter_write;
    reg  [2:0]  counter_slot;
    reg  [31:0] counter_read;
    integer     n;

    wire [5:0]  counted = {count_drop, count_pause, count_arp, count_control, count_fcs_error, count_good};
    wire        counter_step  = !reg_valid && counter_pending != 6'd0;
    wire [31:0] counter_value = counter_zero[counter_next] ? 32'd0 : counter_memory[counter_next];
    wire [31:0] counter_shown = counter_zero[reg_addr[4:2]] ? 32'd0 : counter_copy[reg_addr[4:2]];
    wire [31:0] counter_sum   = counter_read + 1'b1;

    // Take the lowest pending counter
    always @(*) begin
        counter_next = 3'd0;
        for (n = 5; n >= 0; n = n - 1)
            if (counter_pending[n])
                counter_next = n[2:0];
    end

    always @(posedge clk) begin
        if (counter_write) begin
            counter_memory[counter_slot] <= counter_sum;
            counter_copy[counter_slot]   <= counter_sum;
        end
        counter_slot <= counter_next;
        counter_read <= counter_value;

        if (reset) begin
            counter_pending <= 6'd0;
            counter_zero    <= 8'hFF;
            counter_write   <= 1'b0;
        end else begin
            counter_pending <= (counter_pending & ~({5'd0, counter_step} << counter_next)) | counted;
            counter_write   <= counter_step;
            if (counter_write)
                counter_zero[counter_slot] <= 1'b0;
        end
    end

    // Follow the fields while each queue is empty
    // The data is loaded in every cycle without a request waiting, so the
    // frame decision reaches only the valid flags and not the clock enables
    // of the wide data registers.
    always @(posedge clk) begin
        if (!pause_valid)
            pause_quanta <= word16;
        if (!message_valid)
            message_data <= {sender_mac, sender_ip};
        if (!control_valid)
            control_data <= {command_word[15:8], command_numbers[31:16],
                             command_first, command_count, command_numbers[15:0]};
    end

    // Counter registers
    always @(posedge clk) begin
        if (reset) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= reg_valid;
            if (reg_valid) begin
                if (reg_addr[11:5] != 7'd0 || reg_addr[1:0] != 2'd0 || reg_addr[4:2] == 3'd7)
                    reg_rdata <= 32'd0;
                else if (reg_addr[4:2] == 3'd6)
                    reg_rdata <= {31'd0, configured};
                else
                    reg_rdata <= counter_shown;
            end
        end
    end

endmodule

`default_nettype wire
