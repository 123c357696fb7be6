// ONFI NAND die model

`timescale 1ns / 1ps

module nand_die #(
    parameter int  DIE = 0,
    parameter real TIME_SCALE = 1.0,
    parameter int  TIMING_CORNER = 0,
    parameter real T_READ_NS = 75000.0,
    parameter real T_PROG_NS = 1300000.0,
    parameter real T_PROG_MAX_NS = 2600000.0,
    parameter real T_ERASE_NS = 3800000.0,
    parameter real T_ERASE_MAX_NS = 10000000.0,
    parameter real T_DBSY_NS = 500.0,
    parameter real T_CBSY_NS = 3000.0,
    parameter real T_RESET_NS = 5000.0,
    parameter real T_RESET_PROGRAM_NS = 10000.0,
    parameter real T_RESET_ERASE_NS = 500000.0,
    parameter real T_WB_NS = 100.0,
    parameter real T_REA_NS = 20.0,
    parameter real T_RHOH_NS = 15.0,
    parameter real T_BOARD_NS = 0.0,
    parameter int  BAD_BLOCK_COUNT = 0,
    parameter bit [16*16-1:0] BAD_BLOCKS = '0,
    parameter bit  CHECK_TIMING = 1
) (
    inout  wire [7:0] dq,
    input  wire       cle,
    input  wire       ale,
    input  wire       ce_n,
    input  wire       we_n,
    input  wire       re_n,
    input  wire       wp_n,
    output wire       rb_n
);

    // Geometry
    localparam int PAGE_BYTES = 18592;
    localparam int PAGES_PER_BLOCK = 512;
    localparam int BLOCKS = 4096;
    localparam int CODEWORD_BYTES = 551;
    localparam int CODEWORDS_PER_PAGE = 32;
    localparam int MARKER_COLUMN = 16384;
    localparam int MARKER_SWAP_COLUMN = 17632;

    // Timing mode 4 minimums
    localparam real T_WC = 25.0;
    localparam real T_WP = 12.0;
    localparam real T_WH = 10.0;
    localparam real T_RC = 25.0;
    localparam real T_RP = 12.0;
    localparam real T_REH = 10.0;
    localparam real T_CLS = 10.0;
    localparam real T_CLH = 5.0;
    localparam real T_ALS = 10.0;
    localparam real T_ALH = 5.0;
    localparam real T_CS = 20.0;
    localparam real T_DS = 10.0;
    localparam real T_DH = 5.0;
    localparam real T_WHR = 80.0;
    localparam real T_ADL = 70.0;
    localparam real T_RR = 20.0;
    localparam real T_RHW = 100.0;
    localparam real T_CLR = 10.0;
    localparam real T_AR = 10.0;
    localparam real T_WW = 100.0;
    localparam real T_RLOH = 5.0;
    localparam real T_COH = 15.0;

    typedef bit [7:0] page_t [0:PAGE_BYTES-1];

    // Array and registers
    page_t store [int];
    page_t cache_reg [0:1];
    bit    cache_loaded [0:1];
    page_t read_reg [0:1];
    bit    read_valid [0:1];
    bit    factory_bad [int];

    // Injection hooks
    int    read_errors_per_codeword = 0;
    real   read_ber = 0.0;
    int    read_seed = 1;
    bit    fail_program_rows [int];
    bit    fail_erase_blocks [int];
    bit    stuck_busy = 0;

    // Statistics
    int    protocol_errors = 0;
    int    programs = 0;
    int    reads = 0;
    int    erases = 0;
    int    resets = 0;
    int    bits_flipped = 0;

    // Status
    bit    rdy = 1;
    bit    ardy = 1;
    bit    fail = 0;
    bit    failc = 0;
    int    array_generation = 0;
    int    array_kind = 0;
    int    rb_generation = 0;

    // Command state
    typedef enum int {IDLE, ADDR, DATA_IN, OUT_STATUS, OUT_DATA, OUT_SIGNATURE, OUT_ID} state_t;
    state_t state = IDLE;
    bit [7:0] command = 8'h00;
    int    address_count = 0;
    int    address_need = 0;
    bit [7:0] address_bytes [5];
    int    column = 0;
    int    write_plane = 0;
    int    read_plane = 0;
    int    output_index = 0;
    int    queued_planes = 0;
    int    queued_rows [2];
    int    erase_blocks [2];
    int    erase_count = 0;
    bit    data_started = 0;

    // Edge times
    realtime t_we_fall = -1.0e9, t_we_rise = -1.0e9;
    realtime t_re_fall = -1.0e9, t_re_rise = -1.0e9;
    realtime t_cle_change = -1.0e9, t_ale_change = -1.0e9;
    realtime t_ce_fall = -1.0e9, t_dq_change = -1.0e9;
    realtime t_wp_change = -1.0e9, t_rb_rise = -1.0e9;
    realtime t_last_command = -1.0e9, t_last_address = -1.0e9;
    realtime t_confirm = -1.0e9, t_cle_fall = -1.0e9, t_ale_fall = -1.0e9;

    // Output driver
    bit [7:0] dq_out = 8'hff;
    bit    dq_drive = 0;
    int    output_generation = 0;
    bit    byte_valid = 0;
    int    shown_generation = 0;
    realtime hold_until = -1.0e9;

    assign rb_n = (rdy && !stuck_busy) ? 1'bz : 1'b0;
`ifdef VERILATOR
    assign dq = dq_drive ? dq_out : 8'bz;
`else
    reg [7:0] dq_shown;
    always @* dq_shown = byte_valid ? dq_out : 8'bx;
    assign dq = dq_drive ? dq_shown : 8'bz;
`endif

    function automatic bit [7:0] status_byte();
        status_byte = {wp_n, rdy && !stuck_busy, ardy && !stuck_busy, 3'b000, failc, fail};
    endfunction

    // Array timing, overridable per run
    real time_scale = TIME_SCALE;
    int  timing_corner = TIMING_CORNER;
    initial begin
        void'($value$plusargs("die_time_scale=%f", time_scale));
        void'($value$plusargs("die_timing_corner=%d", timing_corner));
    end

    // Output timing, overridable per run for every die at once
    real t_rea_ns = T_REA_NS;
    real t_board_ns = T_BOARD_NS;
    initial begin
        void'($value$plusargs("die_trea_ns=%f", t_rea_ns));
        void'($value$plusargs("die_board_ns=%f", t_board_ns));
    end

    function automatic real scaled(real nanoseconds);
        scaled = nanoseconds * time_scale;
    endfunction

    function automatic real pick(real typical, real maximum);
        case (timing_corner)
            1: pick = maximum;
            2: pick = typical + (maximum - typical) * ($urandom % 1001) / 1000.0;
            default: pick = typical;
        endcase
    endfunction

    task automatic flag(string message);
        protocol_errors++;
        $error("nand_die %0d: %s at %0t", DIE, message, $realtime);
    endtask

    // Erased page and factory markers
    page_t blank;
    initial for (int i = 0; i < PAGE_BYTES; i++) blank[i] = 8'hff;

    task automatic mark_factory_bad(int block);
        page_t page;
        page = blank;
        page[MARKER_COLUMN] = 8'h00;
        store[block * PAGES_PER_BLOCK] = page;
        factory_bad[block] = 1;
    endtask

    initial begin
        for (int i = 0; i < BAD_BLOCK_COUNT && i < 16; i++)
            mark_factory_bad(int'(BAD_BLOCKS[16*i +: 16]));
    end

    // Injection tasks
    task automatic set_read_errors(int per_codeword);
        read_errors_per_codeword = per_codeword;
    endtask

    task automatic set_read_ber(real ber, int seed);
        read_ber = ber;
        read_seed = seed;
    endtask

    task automatic fail_program(int block, int page);
        fail_program_rows[block * PAGES_PER_BLOCK + page] = 1;
    endtask

    task automatic fail_erase(int block);
        fail_erase_blocks[block] = 1;
    endtask

    task automatic set_stuck_busy(bit value);
        stuck_busy = value;
    endtask

    // Page access for the testbench
    function automatic bit page_programmed(int block, int page);
        page_programmed = store.exists(block * PAGES_PER_BLOCK + page) && !factory_bad.exists(block);
    endfunction

    function automatic bit [7:0] peek(int block, int page, int column_index);
        int row = block * PAGES_PER_BLOCK + page;
        peek = store.exists(row) ? store[row][column_index] : 8'hff;
    endfunction

    // Put a page image from a hex file, one byte a line, into the array as if it were programmed
    page_t loaded;

    task automatic load_page(string path, int block, int page);
        loaded = blank;
        $readmemh(path, loaded);
        store[block * PAGES_PER_BLOCK + page] = loaded;
    endtask

    task automatic dump_pages(string path);
        int file = $fopen(path, "w");
        if (file == 0) begin
            $error("nand_die %0d: cannot write %s", DIE, path);
            return;
        end
        foreach (store[row]) begin
            if (factory_bad.exists(row / PAGES_PER_BLOCK)) continue;
            $fwrite(file, "page %0d %0d\n", row / PAGES_PER_BLOCK, row % PAGES_PER_BLOCK);
            for (int i = 0; i < PAGE_BYTES; i++) begin
                $fwrite(file, "%02x", store[row][i]);
                if (i % 64 == 63 || i == PAGE_BYTES - 1) $fwrite(file, "\n");
            end
        end
        $fclose(file);
    endtask

    // Bit errors on a loaded page
    function automatic int codeword_column(int codeword, int offset);
        int col = codeword * CODEWORD_BYTES + offset;
        codeword_column = (col == MARKER_COLUMN) ? MARKER_SWAP_COLUMN : col;
    endfunction

    task automatic inject_errors(int plane);
        if (read_errors_per_codeword > 0) begin
            for (int cw = 0; cw < CODEWORDS_PER_PAGE; cw++) begin
                int chosen [$];
                while (chosen.size() < read_errors_per_codeword && chosen.size() < CODEWORD_BYTES * 8) begin
                    int bit_index = $urandom % (CODEWORD_BYTES * 8);
                    bit seen = 0;
                    foreach (chosen[i]) if (chosen[i] == bit_index) seen = 1;
                    if (!seen) chosen.push_back(bit_index);
                end
                foreach (chosen[i]) begin
                    int col = codeword_column(cw, chosen[i] / 8);
                    read_reg[plane][col] ^= 8'h80 >> (chosen[i] % 8);
                    bits_flipped++;
                end
            end
        end
        if (read_ber > 0.0) begin
            // Draw once per byte with eight times the bit rate, then pick the bit.
            real byte_rate = read_ber * 8.0 > 1.0 ? 1.0 : read_ber * 8.0;
            for (int col = 0; col <= MARKER_SWAP_COLUMN; col++) begin
                if (col == MARKER_COLUMN) continue;
                read_seed = read_seed * 1103515245 + 12345;
                if (real'((read_seed >> 8) & 24'hffffff) / 16777216.0 < byte_rate) begin
                    read_seed = read_seed * 1103515245 + 12345;
                    read_reg[plane][col] ^= 8'h01 << ((read_seed >> 16) & 7);
                    bits_flipped++;
                end
            end
        end
    endtask

    // Array operations
    task automatic start_read(int row);
        int generation;
        int plane = (row / PAGES_PER_BLOCK) % 2;
        reads++;
        array_generation++;
        generation = array_generation;
        array_kind = 1;
        rdy = 0;
        ardy = 0;
        read_valid[plane] = 0;
        fork
            begin
                #(scaled(timing_corner == 2 ? pick(T_READ_NS / 2.0, T_READ_NS) : T_READ_NS));
                if (generation == array_generation) begin
                    if (store.exists(row)) begin
                        read_reg[plane] = store[row];
                        if (!factory_bad.exists(row / PAGES_PER_BLOCK)) inject_errors(plane);
                    end else begin
                        read_reg[plane] = blank;
                    end
                    read_valid[plane] = 1;
                    read_plane = plane;
                    array_kind = 0;
                    ardy = 1;
                    rdy = 1;
                    t_rb_rise = $realtime;
                end
            end
        join_none
    endtask

    task automatic commit_program(int planes, int rows [2], page_t pages [2]);
        bit failed = 0;
        for (int i = 0; i < planes; i++) begin
            int row = rows[i];
            page_t merged;
            if (fail_program_rows.exists(row)) failed = 1;
            if (store.exists(row) && !factory_bad.exists(row / PAGES_PER_BLOCK))
                flag($sformatf("program of block %0d page %0d, which is not erased", row / PAGES_PER_BLOCK, row % PAGES_PER_BLOCK));
            if (store.exists(row)) merged = store[row];
            else merged = blank;
            for (int col = 0; col < PAGE_BYTES; col++) merged[col] &= pages[i][col];
            store[row] = merged;
        end
        if (failed) fail = 1;
    endtask

    task automatic start_program(bit cache);
        int planes = queued_planes;
        int rows [2];
        page_t pages [2];
        bit protect = !wp_n;
        int reset_mark = resets;
        rows = queued_rows;
        for (int i = 0; i < planes; i++) pages[i] = cache_reg[(rows[i] / PAGES_PER_BLOCK) % 2];
        queued_planes = 0;
        cache_loaded[0] = 0;
        cache_loaded[1] = 0;
        rdy = 0;

        // Run the program in its own process because a cache program overlaps the next one.
        fork
            begin
                int generation;
                wait (ardy);
                if (reset_mark == resets && protect) begin
                    failc = fail;
                    fail = 1;
                    #(T_WB_NS);
                    rdy = 1;
                    t_rb_rise = $realtime;
                end else if (reset_mark == resets) begin
                    array_generation++;
                    generation = array_generation;
                    array_kind = 2;
                    programs++;
                    failc = fail;
                    fail = 0;
                    ardy = 0;
                    if (cache) release_cache(generation);
                    #(scaled(pick(T_PROG_NS, T_PROG_MAX_NS)));
                    if (generation == array_generation) begin
                        commit_program(planes, rows, pages);
                        array_kind = 0;
                        ardy = 1;
                        if (!cache) begin
                            rdy = 1;
                            t_rb_rise = $realtime;
                        end
                    end
                end
            end
        join_none
    endtask

    task automatic release_cache(int generation);
        fork
            begin
                #(scaled(T_CBSY_NS));
                if (generation == array_generation) begin
                    rdy = 1;
                    t_rb_rise = $realtime;
                end
            end
        join_none
    endtask

    task automatic start_erase();
        int generation;
        int count = erase_count;
        int blocks [2];
        bit protect = !wp_n;
        blocks = erase_blocks;
        erase_count = 0;
        erases++;
        array_generation++;
        generation = array_generation;
        array_kind = 3;
        rdy = 0;
        ardy = 0;
        failc = fail;
        fail = 0;
        fork
            begin
                if (protect) begin
                    fail = 1;
                    #(T_WB_NS);
                end else begin
                    #(scaled(pick(T_ERASE_NS, T_ERASE_MAX_NS)));
                end
                if (generation == array_generation && !protect) begin
                    for (int i = 0; i < count; i++) begin
                        if (fail_erase_blocks.exists(blocks[i])) begin
                            fail = 1;
                            continue;
                        end
                        if (factory_bad.exists(blocks[i])) begin
                            $warning("nand_die %0d: erase of factory bad block %0d ignored", DIE, blocks[i]);
                            continue;
                        end
                        for (int page = 0; page < PAGES_PER_BLOCK; page++)
                            store.delete(blocks[i] * PAGES_PER_BLOCK + page);
                    end
                end
                if (generation == array_generation) begin
                    array_kind = 0;
                    ardy = 1;
                    rdy = 1;
                    t_rb_rise = $realtime;
                end
            end
        join_none
    endtask

    task automatic start_reset();
        real duration = T_RESET_NS;
        if (array_kind == 2) duration = T_RESET_PROGRAM_NS;
        if (array_kind == 3) duration = T_RESET_ERASE_NS;
        resets++;
        array_generation++;
        array_kind = 4;
        queued_planes = 0;
        erase_count = 0;
        read_valid[0] = 0;
        read_valid[1] = 0;
        rdy = 0;
        ardy = 0;
        fork
            begin
                int generation = array_generation;
                #(scaled(duration));
                if (generation == array_generation) begin
                    array_kind = 0;
                    fail = 0;
                    failc = 0;
                    ardy = 1;
                    rdy = 1;
                    t_rb_rise = $realtime;
                end
            end
        join_none
    endtask

    // Row from the last three address bytes
    function automatic int row_of(int first);
        row_of = {address_bytes[first + 2], address_bytes[first + 1], address_bytes[first]} & 24'h1fffff;
    endfunction

    // Command decode
    task automatic take_command(bit [7:0] value);
        bit busy = !rdy || stuck_busy;
        if (busy && value != 8'h70 && value != 8'h78 && value != 8'hff)
            flag($sformatf("command %02xh while busy", value));
        if ((value == 8'h70 || value == 8'h78) && $realtime - t_confirm < T_WB_NS)
            flag("status command inside tWB");
        t_last_command = $realtime;
        dq_drive = 0;
        case (value)
            8'h00: begin
                command = value;
                state = ADDR;
                address_count = 0;
                address_need = 5;
            end
            8'h30: begin
                if (command != 8'h00 || address_count != 5) flag("30h without 00h and five address cycles");
                else if (!ardy) flag("read while the array is busy");
                else begin
                    column = {address_bytes[1], address_bytes[0]};
                    t_confirm = $realtime;
                    start_read(row_of(2));
                    output_index = 0;
                    state = OUT_DATA;
                end
                command = value;
            end
            8'h05: begin
                command = value;
                state = ADDR;
                address_count = 0;
                address_need = 2;
            end
            8'he0: begin
                if (command != 8'h05 || address_count != 2) flag("E0h without 05h and two column cycles");
                else if (!read_valid[read_plane]) flag("change read column with no page loaded");
                column = {address_bytes[1], address_bytes[0]};
                state = OUT_DATA;
                command = value;
            end
            8'h80, 8'h81: begin
                if (value == 8'h81 && queued_planes == 0) flag("81h without a queued plane");
                if (value == 8'h80 && queued_planes != 0) flag("80h with a plane already queued");
                command = value;
                state = ADDR;
                address_count = 0;
                address_need = 5;
                data_started = 0;
            end
            8'h11, 8'h10, 8'h15: begin
                if ((command != 8'h80 && command != 8'h81) || state != DATA_IN) flag($sformatf("%02xh outside program data input", value));
                else begin
                    int row = row_of(2);
                    int plane = (row / PAGES_PER_BLOCK) % 2;
                    if (queued_planes == 1 && ((queued_rows[0] / PAGES_PER_BLOCK) % 2) == plane) flag("two-plane program on one plane");
                    if (queued_planes == 1 && (queued_rows[0] % PAGES_PER_BLOCK) != (row % PAGES_PER_BLOCK)) flag("two-plane program on different pages");
                    if (queued_planes < 2) queued_rows[queued_planes] = row;
                    queued_planes++;
                    t_confirm = $realtime;
                    if (value == 8'h11) begin
                        rdy = 0;
                        fork
                            begin
                                #(scaled(T_DBSY_NS));
                                rdy = 1;
                                t_rb_rise = $realtime;
                            end
                        join_none
                    end else begin
                        start_program(value == 8'h15);
                    end
                end
                command = value;
                state = IDLE;
            end
            8'h60: begin
                if (!ardy) flag("erase while the array is busy");
                command = value;
                state = ADDR;
                address_count = 0;
                address_need = 3;
            end
            8'hd1, 8'hd0: begin
                if (command != 8'h60 || address_count != 3) flag($sformatf("%02xh without 60h and three row cycles", value));
                else if (!ardy) flag("erase while the array is busy");
                else begin
                    int row = row_of(0);
                    if (erase_count < 2) erase_blocks[erase_count] = row / PAGES_PER_BLOCK;
                    erase_count++;
                    if (erase_count == 2 && (erase_blocks[0] % 2) == (erase_blocks[1] % 2)) flag("two-plane erase on one plane");
                    t_confirm = $realtime;
                    if (value == 8'hd1) begin
                        rdy = 0;
                        fork
                            begin
                                #(scaled(T_DBSY_NS));
                                rdy = 1;
                                t_rb_rise = $realtime;
                            end
                        join_none
                    end else begin
                        start_erase();
                    end
                end
                command = value;
                state = IDLE;
            end
            8'h70: begin
                command = value;
                state = OUT_STATUS;
            end
            8'h78: begin
                command = value;
                state = ADDR;
                address_count = 0;
                address_need = 3;
            end
            8'h90: begin
                command = value;
                state = ADDR;
                address_count = 0;
                address_need = 1;
            end
            8'hff: begin
                command = value;
                state = IDLE;
                t_confirm = $realtime;
                start_reset();
            end
            default: begin
                flag($sformatf("unsupported command %02xh", value));
                command = value;
                state = IDLE;
            end
        endcase
    endtask

    task automatic take_address(bit [7:0] value);
        t_last_address = $realtime;
        dq_drive = 0;
        if (state != ADDR || address_count >= address_need) begin
            flag($sformatf("address cycle %02xh outside an address phase", value));
            return;
        end
        address_bytes[address_count] = value;
        address_count++;
        if (address_count < address_need) return;
        case (command)
            8'h80, 8'h81: begin
                int row = row_of(2);
                write_plane = (row / PAGES_PER_BLOCK) % 2;
                if (!cache_loaded[write_plane]) cache_reg[write_plane] = blank;
                cache_loaded[write_plane] = 1;
                column = {address_bytes[1], address_bytes[0]};
                state = DATA_IN;
            end
            8'h78: state = OUT_STATUS;
            8'h90: begin
                output_index = 0;
                state = (value == 8'h20) ? OUT_SIGNATURE : OUT_ID;
            end
            default: ;
        endcase
    endtask

    task automatic take_data(bit [7:0] value);
        if (state != DATA_IN) begin
            flag($sformatf("data cycle %02xh outside program data input", value));
            return;
        end
        if (!data_started && $realtime - t_last_address < T_ADL) flag("tADL violated");
        data_started = 1;
        if (column >= PAGE_BYTES) flag("program data past the end of the page");
        else cache_reg[write_plane][column] = value;
        column++;
    endtask

    // Next output byte
    function automatic bit [7:0] next_byte();
        case (state)
            OUT_STATUS: next_byte = status_byte();
            OUT_DATA: begin
                if (column < PAGE_BYTES) next_byte = read_reg[read_plane][column];
                else next_byte = 8'hff;
                column++;
            end
            OUT_SIGNATURE: begin
                case (output_index % 4)
                    0: next_byte = 8'h4f;
                    1: next_byte = 8'h4e;
                    2: next_byte = 8'h46;
                    default: next_byte = 8'h49;
                endcase
                output_index++;
            end
            OUT_ID: begin
                case (output_index % 5)
                    0: next_byte = 8'h2c;
                    1: next_byte = 8'ha4;
                    2: next_byte = 8'h08;
                    3: next_byte = 8'h32;
                    default: next_byte = 8'ha1;
                endcase
                output_index++;
            end
            default: next_byte = 8'hff;
        endcase
    endfunction

    // Signal change times
    always @(cle) begin
        if (!ce_n) begin
            t_cle_change = $realtime;
            if (!cle) t_cle_fall = $realtime;
            if (CHECK_TIMING && we_n && $realtime - t_we_rise < T_CLH) flag("tCLH violated");
        end
    end

    always @(ale) begin
        if (!ce_n) begin
            t_ale_change = $realtime;
            if (!ale) t_ale_fall = $realtime;
            if (CHECK_TIMING && we_n && $realtime - t_we_rise < T_ALH) flag("tALH violated");
        end
    end

    always @(negedge ce_n) begin
        t_ce_fall = $realtime;
        t_cle_change = $realtime;
        t_ale_change = $realtime;
    end

    always @(wp_n) t_wp_change = $realtime;

    always @(dq) begin
        if (!dq_drive) begin
            if (CHECK_TIMING && !ce_n && we_n && $realtime - t_we_rise < T_DH && (cle || ale || state == DATA_IN))
                flag("tDH violated");
            t_dq_change = $realtime;
        end
    end

    // Write cycles
    always @(negedge we_n) begin
        if (!ce_n) begin
            if (CHECK_TIMING) begin
                if ($realtime - t_we_fall < T_WC) flag("tWC violated");
                if ($realtime - t_we_rise < T_WH) flag("tWH violated");
                if (t_re_rise > t_we_rise && $realtime - t_re_rise < T_RHW) flag("tRHW violated");
                if ($realtime - t_wp_change < T_WW) flag("tWW violated");
                if (!re_n) flag("WE_N and RE_N low together");
            end
            dq_drive = 0;
            byte_valid = 0;
            output_generation++;
            t_we_fall = $realtime;
        end
    end

    always @(posedge we_n) begin
        if (!ce_n && t_we_fall >= t_ce_fall) begin
            if (CHECK_TIMING) begin
                if ($realtime - t_we_fall < T_WP) flag("tWP violated");
                if ($realtime - t_dq_change < T_DS) flag($sformatf("tDS violated (data changed %0t)", t_dq_change));
                if (cle && $realtime - t_cle_change < T_CLS) flag("tCLS violated");
                if (ale && $realtime - t_ale_change < T_ALS) flag("tALS violated");
                if ((cle || ale) && $realtime - t_ce_fall < T_CS) flag("tCS violated");
            end
            t_we_rise = $realtime;
            if (cle && ale) flag("CLE and ALE high together");
            else if (cle) take_command(dq);
            else if (ale) take_address(dq);
            else take_data(dq);
        end
    end

    // Output byte window
    task automatic drive_byte(bit [7:0] value);
        int generation;
        realtime invalid_at = $realtime + T_RLOH + t_board_ns;
        if (hold_until > invalid_at) invalid_at = hold_until;
        output_generation++;
        generation = output_generation;
        dq_drive = 1;
        fork
            begin
                #(invalid_at - $realtime);
                if (generation == output_generation && shown_generation != generation) begin
                    byte_valid = 0;
                    dq_out = ~dq_out;
                end
            end
            // Decide at the die and carry the byte over the board afterwards, because a total delay above tRC
            // shows the byte after the next RE_N fall, which must not cancel it
            begin
                #(t_rea_ns);
                if (generation == output_generation) begin
                    // Skip a zero delay, which Verilator resumes only at a later time step
                    if (t_board_ns > 0.0) #(t_board_ns);
                    if (shown_generation < generation) begin
                        dq_out = value;
                        byte_valid = 1;
                        shown_generation = generation;
                    end
                end
            end
        join_none
    endtask

    task automatic end_hold();
        int generation = output_generation;
        hold_until = $realtime + T_RHOH_NS + t_board_ns;
        fork
            begin
                #(T_RHOH_NS + t_board_ns);
                if (generation == output_generation && shown_generation == generation) begin
                    byte_valid = 0;
                    dq_out = ~dq_out;
                end
            end
        join_none
    endtask

    // Read cycles
    always @(negedge re_n) begin
        if (!ce_n) begin
            if (CHECK_TIMING) begin
                if ($realtime - t_re_fall < T_RC) flag("tRC violated");
                if ($realtime - t_re_rise < T_REH) flag("tREH violated");
                if ($realtime - t_we_rise < T_WHR) flag("tWHR violated");
                if (state == OUT_DATA && $realtime - t_rb_rise < T_RR) flag($sformatf("tRR violated (ready at %0t)", t_rb_rise));
                if ($realtime - t_cle_fall < T_CLR) flag("tCLR violated");
                if ($realtime - t_ale_fall < T_AR) flag("tAR violated");
                if (!we_n) flag("RE_N and WE_N low together");
            end
            if (state == ADDR && command == 8'h00 && address_count == 0) state = OUT_DATA;
            if (state == ADDR || state == DATA_IN || state == IDLE) flag("read cycle with no output selected");
            else if (state == OUT_DATA && (!rdy || stuck_busy)) flag("data read while busy");
            drive_byte(next_byte());
            t_re_fall = $realtime;
        end
    end

    always @(posedge re_n) begin
        if (!ce_n) begin
            if (CHECK_TIMING && $realtime - t_re_fall < T_RP) flag("tRP violated");
            t_re_rise = $realtime;
            end_hold();
        end
    end

    // Release the bus after CE_N rises
    task automatic release_bus();
        int generation = output_generation;
        fork
            begin
                #(T_COH + t_board_ns);
                if (ce_n && generation == output_generation) dq_drive = 0;
            end
        join_none
    endtask

    always @(posedge ce_n) release_bus();

endmodule
