// QSPI host port
`default_nettype none

module host_port #(
    parameter TIMEOUT_CYCLES = 250
) (
    input  wire        clk_mgmt,
    input  wire        rst_mgmt,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output reg  [3:0]  qspi_io_out,
    output wire        qspi_io_oe,
    output reg         host_irq_n,

    input  wire [4:0]  domain_reset,

    output reg         mgmt_reg_valid,
    output reg         mgmt_reg_write,
    output reg  [11:0] mgmt_reg_addr,
    output reg  [31:0] mgmt_reg_wdata,
    input  wire [31:0] mgmt_reg_rdata,

    input  wire        clk_core,
    input  wire        rst_core,
    output wire        bus_valid,
    input  wire        bus_ready,
    output wire        bus_write,
    output wire [15:0] bus_addr,
    output wire [31:0] bus_wdata,
    input  wire        bus_rsp_valid,
    input  wire        bus_rsp_dropped,
    input  wire        bus_rsp_in_reset,
    input  wire [31:0] bus_rsp_rdata,
    input  wire        interrupt_pending,
    output wire        encryption_required
);

    localparam COMMAND_WRITE  = 8'h02;
    localparam COMMAND_READ   = 8'h0B;
    localparam COMMAND_STATUS = 8'h05;

    localparam [15:0] ADDRESS_ENCRYPTION_MODE = 16'h0644;

    localparam DOMAIN_CORE   = 1;
    localparam DOMAIN_FLASH  = 2;
    localparam DOMAIN_ETH_RX = 3;
    localparam DOMAIN_ETH_TX = 4;

    // Synchronize pads
    wire       sck_sync;
    wire       cs_n_sync;
    wire [3:0] io_sync;
    wire       irq_sync;

    sync_bit sck_sync_bit  (.clk(clk_mgmt), .d(qspi_sck),          .q(sck_sync));
    sync_bit cs_sync_bit   (.clk(clk_mgmt), .d(qspi_cs_n),         .q(cs_n_sync));
    sync_bit io0_sync_bit  (.clk(clk_mgmt), .d(qspi_io_in[0]),     .q(io_sync[0]));
    sync_bit io1_sync_bit  (.clk(clk_mgmt), .d(qspi_io_in[1]),     .q(io_sync[1]));
    sync_bit io2_sync_bit  (.clk(clk_mgmt), .d(qspi_io_in[2]),     .q(io_sync[2]));
    sync_bit io3_sync_bit  (.clk(clk_mgmt), .d(qspi_io_in[3]),     .q(io_sync[3]));
    sync_bit irq_sync_bit  (.clk(clk_mgmt), .d(interrupt_pending), .q(irq_sync));

    reg  sck_previous;
    wire sck_rise = sck_sync && !sck_previous && !cs_n_sync;

    // Nibble framing
    reg  [4:0]  nibble_count;
    reg  [7:0]  command;
    reg  [31:0] shift;
    wire [31:0] shift_next = {shift[27:0], io_sync};

    wire is_write  = (command == COMMAND_WRITE);
    wire is_read   = (command == COMMAND_READ);
    wire is_status = (command == COMMAND_STATUS);

    wire issue_write = sck_rise && is_write && nibble_count == 5'd13;
    wire issue_read  = sck_rise && is_read  && nibble_count == 5'd5;
    wire take_status = sck_rise && ((is_read && nibble_count == 5'd11) ||
                                    (is_status && nibble_count == 5'd7));

    // Access decode
    reg  [15:0] address;
    wire [15:0] issue_address = is_write ? address : shift_next[15:0];
    wire [3:0]  issue_target  = issue_address[15:12];

    reg target_in_reset;
    always @* begin
        case (issue_target)
            4'h0:    target_in_reset = domain_reset[DOMAIN_CORE];
            4'h1:    target_in_reset = domain_reset[DOMAIN_CORE] | domain_reset[DOMAIN_FLASH];
            4'h2:    target_in_reset = domain_reset[DOMAIN_CORE] | domain_reset[DOMAIN_ETH_TX];
            4'h3:    target_in_reset = domain_reset[DOMAIN_CORE] | domain_reset[DOMAIN_ETH_RX];
            default: target_in_reset = 1'b0;
        endcase
    end

    wire issue       = issue_write || issue_read;
    wire to_core     = issue_target <= 4'h3;
    wire to_mgmt     = issue_target == 4'h4;

    // Bridge into the core
    reg         bridge_valid;
    reg         bridge_write;
    reg  [15:0] bridge_address;
    reg  [31:0] bridge_wdata;
    wire        bridge_ready;
    wire        bridge_rsp_valid;
    wire [33:0] bridge_rsp_data;
    wire        bridge_dropped;
    reg  [2:0]  abort_stretch;
    reg         abort_reset;
    wire        bridge_reset = rst_mgmt || abort_reset;
    wire [48:0] bridge_core_data;

    handshake_bridge #(
        .REQ_WIDTH(49),
        .RSP_WIDTH(34)
    ) core_bridge (
        .src_clk       (clk_mgmt),
        .src_reset     (bridge_reset),
        .src_valid     (bridge_valid),
        .src_ready     (bridge_ready),
        .src_data      ({bridge_write, bridge_address, bridge_wdata}),
        .src_rsp_valid (bridge_rsp_valid),
        .src_rsp_data  (bridge_rsp_data),
        .src_dropped   (bridge_dropped),
        .dst_clk       (clk_core),
        .dst_reset     (rst_core),
        .dst_valid     (bus_valid),
        .dst_ready     (bus_ready),
        .dst_data      (bridge_core_data),
        .dst_rsp_valid (bus_rsp_valid),
        .dst_rsp_data  ({bus_rsp_in_reset, bus_rsp_dropped, bus_rsp_rdata})
    );

    // Pass ENCRYPTION_MODE bit 1 to the core
    // The bit is held here, in the mgmt domain, because a core reset must not
    // clear it, and it is set on the write the port issues, never on one it drops.
    reg required_mgmt;

    sync_bit required_sync (.clk(clk_core), .d(required_mgmt), .q(encryption_required));

    assign bus_write = bridge_core_data[48];
    assign bus_addr  = bridge_core_data[47:32];
    assign bus_wdata = bridge_core_data[31:0];

    // Access tracking
    reg         pending;
    reg         pending_read;
    reg         pending_latest;
    wire        answer_reported = pending_latest && !issue;
    reg  [7:0]  pending_timer;
    reg         mgmt_read_pending;
    reg         read_open;
    reg         read_ok;
    reg  [31:0] read_data;
    reg         last_dropped;
    reg         last_target_reset;
    reg         previous_dropped;
    reg  [7:0]  status_byte;
    reg  [31:0] out_shift;
    reg         sending;

    always @(posedge clk_mgmt) begin
        if (rst_mgmt) begin
            sck_previous      <= 1'b0;
            nibble_count      <= 5'd0;
            command           <= 8'h00;
            shift             <= 32'd0;
            address           <= 16'd0;
            bridge_valid      <= 1'b0;
            bridge_write      <= 1'b0;
            bridge_address    <= 16'd0;
            bridge_wdata      <= 32'd0;
            abort_stretch     <= 3'd0;
            abort_reset       <= 1'b0;
            pending           <= 1'b0;
            pending_read      <= 1'b0;
            pending_latest    <= 1'b0;
            pending_timer     <= 8'd0;
            mgmt_reg_valid    <= 1'b0;
            mgmt_reg_write    <= 1'b0;
            mgmt_reg_addr     <= 12'd0;
            mgmt_reg_wdata    <= 32'd0;
            mgmt_read_pending <= 1'b0;
            read_open         <= 1'b0;
            read_ok           <= 1'b0;
            read_data         <= 32'd0;
            last_dropped      <= 1'b0;
            last_target_reset <= 1'b0;
            previous_dropped  <= 1'b0;
            status_byte       <= 8'hA0;
            out_shift         <= 32'd0;
            required_mgmt     <= 1'b0;
            qspi_io_out       <= 4'd0;
            sending           <= 1'b0;
            host_irq_n        <= 1'b1;
        end else begin
            sck_previous   <= sck_sync;
            host_irq_n     <= !irq_sync;
            bridge_valid   <= 1'b0;
            mgmt_reg_valid <= 1'b0;
            abort_reset    <= abort_stretch != 3'd0;
            if (abort_stretch != 3'd0)
                abort_stretch <= abort_stretch - 3'd1;

            // Frame nibbles
            if (cs_n_sync) begin
                nibble_count <= 5'd0;
                command      <= 8'h00;
                sending      <= 1'b0;
            end else if (sck_rise) begin
                shift <= shift_next;
                if (nibble_count != 5'd31)
                    nibble_count <= nibble_count + 5'd1;
                if (nibble_count == 5'd1)
                    command <= shift_next[7:0];
                if (nibble_count == 5'd5)
                    address <= shift_next[15:0];
            end

            // Issue an access
            if (issue) begin
                previous_dropped  <= last_dropped;
                last_target_reset <= to_core && target_in_reset;
                read_ok           <= 1'b0;
                read_data         <= 32'd0;
                read_open         <= 1'b0;
                pending_latest    <= 1'b0;
                if (to_mgmt) begin
                    mgmt_reg_valid    <= 1'b1;
                    mgmt_reg_write    <= issue_write;
                    mgmt_reg_addr     <= issue_address[11:0];
                    mgmt_reg_wdata    <= shift_next;
                    mgmt_read_pending <= issue_read;
                    last_dropped      <= 1'b0;
                end else if (!to_core) begin
                    read_ok      <= issue_read;
                    last_dropped <= 1'b0;
                end else if (target_in_reset || pending || !bridge_ready) begin
                    last_dropped <= 1'b1;
                end else begin
                    bridge_valid   <= 1'b1;
                    bridge_write   <= issue_write;
                    bridge_address <= issue_address;
                    bridge_wdata   <= shift_next;
                    pending        <= 1'b1;
                    pending_read   <= issue_read;
                    pending_timer  <= 8'd0;
                    read_open      <= issue_read;
                    pending_latest <= 1'b1;
                    if (issue_write && issue_address == ADDRESS_ENCRYPTION_MODE && shift_next[1])
                        required_mgmt <= 1'b1;
                end
            end

            // Answer mgmt registers
            if (mgmt_read_pending && !mgmt_reg_valid) begin
                mgmt_read_pending <= 1'b0;
                read_ok           <= 1'b1;
                read_data         <= mgmt_reg_rdata;
            end

            // Collect the core response
            // Its status goes to the status byte only while no later access has been taken.
            if (pending) begin
                pending_timer <= pending_timer + 8'd1;
                if (bridge_rsp_valid) begin
                    pending           <= 1'b0;
                    if (answer_reported)
                        last_target_reset <= bridge_rsp_data[33];
                    if (!pending_read) begin
                        if (answer_reported)
                            last_dropped <= bridge_rsp_data[32];
                    end else if (read_open && !issue) begin
                        read_ok   <= !bridge_rsp_data[32];
                        read_data <= bridge_rsp_data[31:0];
                    end
                end else if (bridge_dropped) begin
                    pending <= 1'b0;
                    if (answer_reported)
                        last_target_reset <= 1'b1;
                    if (answer_reported && !pending_read)
                        last_dropped <= 1'b1;
                end else if (pending_timer == TIMEOUT_CYCLES - 1) begin
                    // Clear both ends of the bridge, so a late answer cannot reach the next access
                    pending       <= 1'b0;
                    abort_stretch <= 3'd4;
                    if (answer_reported && !pending_read)
                        last_dropped <= 1'b1;
                end
            end

            // Send status and read data
            if (take_status) begin
                sending <= 1'b1;
                if (is_read) begin
                    status_byte  <= {4'hA, irq_sync, last_target_reset, previous_dropped, read_ok};
                    qspi_io_out  <= 4'hA;
                    out_shift    <= read_ok ? read_data : 32'd0;
                    read_open    <= 1'b0;
                    last_dropped <= !read_ok;
                end else begin
                    status_byte <= {4'hA, irq_sync, last_target_reset, last_dropped, 1'b0};
                    qspi_io_out <= 4'hA;
                    out_shift   <= 32'd0;
                end
            end else if (sck_rise && sending) begin
                if (nibble_count == (is_read ? 5'd12 : 5'd8)) begin
                    qspi_io_out <= status_byte[3:0];
                end else begin
                    qspi_io_out <= out_shift[31:28];
                    out_shift   <= {out_shift[27:0], 4'd0};
                end
            end
        end
    end

    // Release the pad with CS_N
    // The enable is cleared by the CS_N pin itself, so that qspi_io is free as CS_N rises and not two or
    // three mgmt cycles later, when the next frame may already have begun. It is set only at a status
    // phase, so it is low when CS_N falls and the release of its clear cannot upset it. The pin also gates
    // the enable, to give the release one timed path from pad to pad.
    reg pad_drive;

    always @(posedge clk_mgmt or posedge qspi_cs_n) begin
        if (qspi_cs_n)
            pad_drive <= 1'b0;
        else if (rst_mgmt)
            pad_drive <= 1'b0;
        else if (take_status)
            pad_drive <= 1'b1;
    end

    assign qspi_io_oe = pad_drive && !qspi_cs_n;

endmodule

`default_nettype wire
