// ONFI channel timing harness

`default_nettype none

module onfi_channel_ooc (
    input  wire       clk_flash,
    input  wire       rst_flash,
    input  wire       scan_in,
    output reg        scan_out,

    inout  wire [7:0] nand_dq,
    output wire       nand_cle,
    output wire       nand_ale,
    output wire       nand_we_n,
    output wire       nand_re_n,
    output wire       nand_wp_n,
    output wire [1:0] nand_ce_n,
    input  wire       nand_rb_n
);

    localparam INPUT_BITS = 322;
    localparam OUTPUT_BITS = 152;

    // Feed every core-side input from a shift chain so that none is constant
    reg  [INPUT_BITS-1:0]  chain;
    reg  [OUTPUT_BITS-1:0] captured;
    wire [OUTPUT_BITS-1:0] outputs;

    always @(posedge clk_flash) begin
        chain    <= {chain[INPUT_BITS-2:0], scan_in};
        captured <= outputs;
        scan_out <= ^captured;
    end

    onfi_channel #(.CHANNEL(0)) channel (
        .clk_flash(clk_flash),
        .rst_flash(rst_flash),
        .desc_valid(chain[0]),
        .desc_ready(outputs[0]),
        .desc_data(chain[64:1]),
        .evt_valid(outputs[1]),
        .evt_ready(chain[65]),
        .evt_data(outputs[33:2]),
        .preempt(chain[67:66]),
        .peer_reset(chain[68]),
        .slot_fill_flash(chain[180:69]),
        .ch_rd_turn(chain[181]),
        .ch_rd_en(outputs[34]),
        .ch_rd_slot(outputs[38:35]),
        .ch_rd_addr(outputs[51:39]),
        .ch_rd_data(chain[213:182]),
        .cw_valid(outputs[52]),
        .cw_ready(chain[214]),
        .cw_data(outputs[60:53]),
        .cw_first(outputs[61]),
        .cw_last(outputs[62]),
        .cw_info(outputs[86:63]),
        .write_protect(chain[215]),
        .cfg_poll_interval(chain[231:216]),
        .cfg_wait_adl(chain[239:232]),
        .cfg_wait_whr(chain[247:240]),
        .cfg_wait_ccs(chain[255:248]),
        .cfg_wait_wb(chain[263:256]),
        .cfg_wait_rhw(chain[271:264]),
        .cfg_train_min(chain[279:272]),
        .reg_valid(chain[280]),
        .reg_write(chain[281]),
        .reg_addr(chain[289:282]),
        .reg_wdata(chain[321:290]),
        .reg_ack(outputs[87]),
        .reg_rdata(outputs[119:88]),
        .status(outputs[151:120]),
        .nand_dq(nand_dq),
        .nand_cle(nand_cle),
        .nand_ale(nand_ale),
        .nand_we_n(nand_we_n),
        .nand_re_n(nand_re_n),
        .nand_wp_n(nand_wp_n),
        .nand_ce_n(nand_ce_n),
        .nand_rb_n(nand_rb_n)
    );

endmodule

`default_nettype wire
