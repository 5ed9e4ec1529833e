// Register file of the control port, in the core clock domain.
// The AXI port flips write_req or read_req for each access and holds its address and data.
// Because clk_axi is clk_core divided by two with aligned edges, the first core edge after
// the flip registers the access, the second performs a write and the third a read, and the
// answer toggles come back in time for the clk_axi edge after next. While either reset is
// active every outstanding access is answered SLVERR by copying the request toggle.
module reg_file (
    input  wire         clk,
    input  wire         rst,
    input  wire         axi_rst,
    input  wire         test_mode,

    input  wire         write_req,
    input  wire [11:2]  write_addr,
    input  wire [31:0]  write_data,
    input  wire [3:0]   write_strb,
    output reg          write_ack,
    output reg          write_slverr,

    input  wire         read_req,
    input  wire [11:2]  read_addr,
    output reg          read_ack,
    output reg          read_slverr,
    output reg  [31:0]  read_data,

    output reg          check_en,
    output reg          resp_en,
    output reg  [15:0]  rid_first,
    output reg  [63:12] bar_base,
    output reg  [4:0]   bar_shift,
    output reg  [11:5]  cfg_window,
    output reg  [19:5]  mmio_window,
    output wire [511:0] lock_mask,
    output wire [447:0] func_map,

    input  wire [127:0] state_vec,
    input  wire         any_locked,
    input  wire         map_hold,
    input  wire         flag_valid,
    input  wire [5:0]   flag_iface,
    input  wire         flag_kind,
    input  wire [15:0]  flag_rid,
    input  wire [63:0]  flag_addr,
    input  wire         req_error
);

    localparam [31:0] ID_VALUE = 32'h5444_0100;
    localparam [9:0] WORD_ID = 10'h000;
    localparam [9:0] WORD_CTRL = 10'h001;
    localparam [9:0] WORD_ERR_STATUS = 10'h002;
    localparam [9:0] WORD_ERR_COUNT = 10'h003;
    localparam [9:0] WORD_ERR_INFO = 10'h004;
    localparam [9:0] WORD_ERR_ADDR_LO = 10'h005;
    localparam [9:0] WORD_ERR_ADDR_HI = 10'h006;
    localparam [9:0] WORD_RID_FIRST = 10'h008;
    localparam [9:0] WORD_BAR_BASE_LO = 10'h009;
    localparam [9:0] WORD_BAR_BASE_HI = 10'h00A;
    localparam [9:0] WORD_BAR_SHIFT = 10'h00B;
    localparam [9:0] WORD_CFG_WINDOW = 10'h00C;
    localparam [9:0] WORD_MMIO_WINDOW = 10'h00D;

    // Handshake with the AXI port
    reg axi_rst_delayed;
    reg write_seen;
    reg read_seen;
    reg write_taken;
    reg read_taken;
    reg read_due;

    // An AXI reset clears write_req one clk_axi edge after the core first sees it, so the
    // block is stretched by a core cycle to keep that change from looking like a request.
    wire block = rst | axi_rst | axi_rst_delayed;
    wire write_new = (write_req != write_seen) & ~block;
    wire read_new = (read_req != read_seen) & ~block;

    always @(posedge clk) begin
        axi_rst_delayed <= axi_rst;
        write_seen <= write_req;
        read_seen <= read_req;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_taken <= 1'b0;
            read_taken <= 1'b0;
            read_due <= 1'b0;
        end else begin
            // A write held behind a request is dropped by an AXI reset, since
            // the AXI port forgets it and may take the next one during the hold.
            write_taken <= write_new | (write_taken & map_hold & ~block);
            read_taken <= read_new;
            read_due <= read_taken;
        end
    end

    // Access registers
    wire write_capture_clock;
    wire read_capture_clock;
    reg [9:0] write_word;
    reg [31:0] write_data_held;
    reg [3:0] write_strb_held;
    reg [9:0] read_word;

    clock_gate u_write_capture_gate (
        .clk(clk),
        .enable(write_new),
        .test_enable(test_mode),
        .gated_clk(write_capture_clock)
    );

    clock_gate u_read_capture_gate (
        .clk(clk),
        .enable(read_new),
        .test_enable(test_mode),
        .gated_clk(read_capture_clock)
    );

    always @(posedge write_capture_clock) begin
        write_word <= write_addr[11:2];
        write_data_held <= write_data;
        write_strb_held <= write_strb;
    end

    always @(posedge read_capture_clock) begin
        read_word <= read_addr[11:2];
    end

    // Write decode
    wire hit_id = write_word == WORD_ID;
    wire hit_ctrl = write_word == WORD_CTRL;
    wire hit_err_status = write_word == WORD_ERR_STATUS;
    wire hit_err_count = write_word == WORD_ERR_COUNT;
    wire hit_err_info = write_word == WORD_ERR_INFO;
    wire hit_err_addr_lo = write_word == WORD_ERR_ADDR_LO;
    wire hit_err_addr_hi = write_word == WORD_ERR_ADDR_HI;
    wire hit_rid_first = write_word == WORD_RID_FIRST;
    wire hit_bar_base_lo = write_word == WORD_BAR_BASE_LO;
    wire hit_bar_base_hi = write_word == WORD_BAR_BASE_HI;
    wire hit_bar_shift = write_word == WORD_BAR_SHIFT;
    wire hit_cfg_window = write_word == WORD_CFG_WINDOW;
    wire hit_mmio_window = write_word == WORD_MMIO_WINDOW;
    wire hit_lock_mask = write_word[9:4] == 6'h01;
    wire hit_state = write_word[9:2] == 8'h08;
    wire hit_func_map = write_word[9:6] == 4'h1;
    wire [3:0] mask_index = write_word[3:0];
    wire [5:0] map_index = write_word[5:0];

    wire hit_read_only = hit_id | hit_err_count | hit_err_info | hit_err_addr_lo | hit_err_addr_hi | hit_state;
    wire hit_settings = hit_ctrl | hit_rid_first | hit_bar_base_lo | hit_bar_base_hi | hit_bar_shift | hit_cfg_window | hit_mmio_window;
    wire hit_locked_class = hit_settings | hit_lock_mask;
    wire hit_any = hit_read_only | hit_locked_class | hit_err_status | hit_func_map;

    // BAR_SHIFT range, judged on the whole word the write leaves
    wire [7:0] shift_byte0 = write_strb_held[0] ? write_data_held[7:0] : {3'b000, bar_shift};
    wire [7:0] shift_byte1 = write_strb_held[1] ? write_data_held[15:8] : 8'h00;
    wire [7:0] shift_byte2 = write_strb_held[2] ? write_data_held[23:16] : 8'h00;
    wire [7:0] shift_byte3 = write_strb_held[3] ? write_data_held[31:24] : 8'h00;
    wire shift_upper_zero = (shift_byte1 == 8'h00) & (shift_byte2 == 8'h00) & (shift_byte3 == 8'h00);
    wire shift_in_range = shift_upper_zero & (shift_byte0 >= 8'd12) & (shift_byte0 <= 8'd20);

    // FUNC_MAP change against the locked interfaces
    // CONFIG_LOCKED (1) and RUN (2) are the two state codes whose bits differ.
    wire [63:0] iface_locked;
    genvar iface;
    generate
        for (iface = 0; iface < 64; iface = iface + 1) begin : locked_view
            assign iface_locked[iface] = state_vec[2 * iface + 1] ^ state_vec[2 * iface];
        end
    endgenerate

    wire [6:0] map_old = func_map[7 * map_index +: 7];
    wire [5:0] map_new_iface = write_strb_held[0] ? write_data_held[5:0] : map_old[5:0];
    wire map_new_enable = write_strb_held[3] ? write_data_held[31] : map_old[6];
    wire [6:0] map_new = {map_new_enable, map_new_iface};
    wire map_old_locked = map_old[6] & iface_locked[map_old[5:0]];
    wire map_new_locked = map_new_enable & iface_locked[map_new_iface];
    wire map_refused = (map_new != map_old) & (map_old_locked | map_new_locked);

    wire write_refused = ~hit_any | hit_read_only | (hit_locked_class & any_locked) | (hit_bar_shift & ~shift_in_range) | (hit_func_map & map_refused);
    wire write_go = write_taken & ~map_hold;
    wire write_accept = write_go & ~write_refused;

    // Write answer
    always @(posedge clk) begin
        if (block) begin
            write_ack <= write_req;
            write_slverr <= 1'b1;
        end else if (write_go) begin
            write_ack <= ~write_ack;
            write_slverr <= write_refused;
        end
    end

    // Settings
    wire settings_write = write_accept & hit_settings;
    wire settings_clock;

    clock_gate u_settings_gate (
        .clk(clk),
        .enable(rst | settings_write),
        .test_enable(test_mode),
        .gated_clk(settings_clock)
    );

    always @(posedge settings_clock) begin
        if (rst) begin
            check_en <= 1'b1;
            resp_en <= 1'b1;
            rid_first <= 16'h0000;
            bar_base <= 52'h0;
            bar_shift <= 5'd12;
            cfg_window <= 7'h00;
            mmio_window <= 15'h0000;
        end else begin
            if (hit_ctrl & write_strb_held[0]) begin
                check_en <= write_data_held[0];
                resp_en <= write_data_held[1];
            end
            if (hit_rid_first & write_strb_held[0]) begin
                rid_first[7:0] <= write_data_held[7:0];
            end
            if (hit_rid_first & write_strb_held[1]) begin
                rid_first[15:8] <= write_data_held[15:8];
            end
            if (hit_bar_base_lo & write_strb_held[1]) begin
                bar_base[15:12] <= write_data_held[15:12];
            end
            if (hit_bar_base_lo & write_strb_held[2]) begin
                bar_base[23:16] <= write_data_held[23:16];
            end
            if (hit_bar_base_lo & write_strb_held[3]) begin
                bar_base[31:24] <= write_data_held[31:24];
            end
            if (hit_bar_base_hi & write_strb_held[0]) begin
                bar_base[39:32] <= write_data_held[7:0];
            end
            if (hit_bar_base_hi & write_strb_held[1]) begin
                bar_base[47:40] <= write_data_held[15:8];
            end
            if (hit_bar_base_hi & write_strb_held[2]) begin
                bar_base[55:48] <= write_data_held[23:16];
            end
            if (hit_bar_base_hi & write_strb_held[3]) begin
                bar_base[63:56] <= write_data_held[31:24];
            end
            if (hit_bar_shift) begin
                bar_shift <= shift_byte0[4:0];
            end
            if (hit_cfg_window & write_strb_held[0]) begin
                cfg_window[7:5] <= write_data_held[7:5];
            end
            if (hit_cfg_window & write_strb_held[1]) begin
                cfg_window[11:8] <= write_data_held[11:8];
            end
            if (hit_mmio_window & write_strb_held[0]) begin
                mmio_window[7:5] <= write_data_held[7:5];
            end
            if (hit_mmio_window & write_strb_held[1]) begin
                mmio_window[15:8] <= write_data_held[15:8];
            end
            if (hit_mmio_window & write_strb_held[2]) begin
                mmio_window[19:16] <= write_data_held[19:16];
            end
        end
    end

    // Lock masks, one gated byte each
    genvar mask_byte;
    generate
        for (mask_byte = 0; mask_byte < 64; mask_byte = mask_byte + 1) begin : mask_lane
            localparam [5:0] LANE = mask_byte;
            wire lane_write = write_accept & hit_lock_mask & (mask_index == LANE[5:2]) & write_strb_held[LANE[1:0]];
            wire lane_clock;
            reg [7:0] value;

            clock_gate u_gate (
                .clk(clk),
                .enable(rst | lane_write),
                .test_enable(test_mode),
                .gated_clk(lane_clock)
            );

            always @(posedge lane_clock) begin
                if (rst) begin
                    value <= 8'hFF;
                end else begin
                    value <= write_data_held[8 * LANE[1:0] +: 8];
                end
            end

            assign lock_mask[8 * mask_byte +: 8] = value;
        end
    endgenerate

    // Function map, one gated entry each
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : map_entry
            localparam [5:0] ENTRY_INDEX = entry;
            wire entry_write = write_accept & hit_func_map & (map_index == ENTRY_INDEX);
            wire entry_clock;
            reg [6:0] value;

            clock_gate u_gate (
                .clk(clk),
                .enable(rst | entry_write),
                .test_enable(test_mode),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                if (rst) begin
                    value <= 7'h00;
                end else begin
                    value <= map_new;
                end
            end

            assign func_map[7 * entry +: 7] = value;
        end
    endgenerate

    // Error status and count
    reg flagged;
    reg request_error;
    reg [15:0] error_count;

    wire status_write = write_accept & hit_err_status & write_strb_held[0];
    wire flagged_clear = status_write & write_data_held[0];
    wire request_error_clear = status_write & write_data_held[1];
    wire capture = flag_valid & (~flagged | flagged_clear);

    always @(posedge clk) begin
        if (rst) begin
            flagged <= 1'b0;
            request_error <= 1'b0;
            error_count <= 16'h0000;
        end else begin
            flagged <= (flagged & ~flagged_clear) | flag_valid;
            request_error <= (request_error & ~request_error_clear) | req_error;
            if (flagged_clear) begin
                error_count <= {15'h0000, flag_valid};
            end else if (flag_valid & (error_count != 16'hFFFF)) begin
                error_count <= error_count + 16'h0001;
            end
        end
    end

    // Error capture
    reg [5:0] error_iface;
    reg error_kind;
    reg [15:0] error_rid;
    reg [63:0] error_addr;
    wire capture_clock;

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(rst | capture),
        .test_enable(test_mode),
        .gated_clk(capture_clock)
    );

    always @(posedge capture_clock) begin
        if (rst) begin
            error_iface <= 6'h00;
            error_kind <= 1'b0;
            error_rid <= 16'h0000;
            error_addr <= 64'h0;
        end else begin
            error_iface <= flag_iface;
            error_kind <= flag_kind;
            error_rid <= flag_rid;
            error_addr <= flag_addr;
        end
    end

    // Read select
    // The select is decoded at the write slot, a cycle ahead of the read, so the
    // read cycle itself is only an AND-OR of the registers. The values are still
    // taken in the read cycle, after a write that reached the file with the read.
    reg [12:0] select_single;
    reg [15:0] select_mask;
    reg [3:0] select_state;
    reg [63:0] select_map;
    reg read_mapped;
    wire read_select_clock;
    wire read_word_mapped = (read_word <= WORD_ERR_ADDR_HI) | ((read_word >= WORD_RID_FIRST) & (read_word <= WORD_MMIO_WINDOW)) | (read_word[9:4] == 6'h01) | (read_word[9:2] == 8'h08) | (read_word[9:6] == 4'h1);

    clock_gate u_read_select_gate (
        .clk(clk),
        .enable(read_taken),
        .test_enable(test_mode),
        .gated_clk(read_select_clock)
    );

    always @(posedge read_select_clock) begin
        select_single <= {
            read_word == WORD_MMIO_WINDOW,
            read_word == WORD_CFG_WINDOW,
            read_word == WORD_BAR_SHIFT,
            read_word == WORD_BAR_BASE_HI,
            read_word == WORD_BAR_BASE_LO,
            read_word == WORD_RID_FIRST,
            read_word == WORD_ERR_ADDR_HI,
            read_word == WORD_ERR_ADDR_LO,
            read_word == WORD_ERR_INFO,
            read_word == WORD_ERR_COUNT,
            read_word == WORD_ERR_STATUS,
            read_word == WORD_CTRL,
            read_word == WORD_ID
        };
        select_mask <= (read_word[9:4] == 6'h01) ? (16'h0001 << read_word[3:0]) : 16'h0000;
        select_state <= (read_word[9:2] == 8'h08) ? (4'h1 << read_word[1:0]) : 4'h0;
        select_map <= (read_word[9:6] == 4'h1) ? (64'h1 << read_word[5:0]) : 64'h0;
        read_mapped <= read_word_mapped;
    end

    // Read mux
    wire [31:0] single_value [0:12];
    reg [31:0] read_value;
    integer index;

    assign single_value[0] = ID_VALUE;
    assign single_value[1] = {30'h0, resp_en, check_en};
    assign single_value[2] = {30'h0, request_error, flagged};
    assign single_value[3] = {16'h0000, error_count};
    assign single_value[4] = {error_rid, 7'h00, error_kind, 2'b00, error_iface};
    assign single_value[5] = error_addr[31:0];
    assign single_value[6] = error_addr[63:32];
    assign single_value[7] = {16'h0000, rid_first};
    assign single_value[8] = {bar_base[31:12], 12'h000};
    assign single_value[9] = bar_base[63:32];
    assign single_value[10] = {27'h0, bar_shift};
    assign single_value[11] = {20'h00000, cfg_window, 5'h00};
    assign single_value[12] = {12'h000, mmio_window, 5'h00};

    always @(*) begin
        read_value = 32'h0000_0000;
        for (index = 0; index < 13; index = index + 1) begin
            read_value = read_value | ({32{select_single[index]}} & single_value[index]);
        end
        for (index = 0; index < 16; index = index + 1) begin
            read_value = read_value | ({32{select_mask[index]}} & lock_mask[32 * index +: 32]);
        end
        for (index = 0; index < 4; index = index + 1) begin
            read_value = read_value | ({32{select_state[index]}} & state_vec[32 * index +: 32]);
        end
        for (index = 0; index < 64; index = index + 1) begin
            read_value = read_value | ({32{select_map[index]}} & {func_map[7 * index + 6], 25'h0, func_map[7 * index +: 6]});
        end
    end

    // Read answer
    wire read_answer_clock;

    clock_gate u_read_answer_gate (
        .clk(clk),
        .enable(block | read_due),
        .test_enable(test_mode),
        .gated_clk(read_answer_clock)
    );

    always @(posedge read_answer_clock) begin
        if (block) begin
            read_ack <= read_req;
            read_slverr <= 1'b1;
            read_data <= 32'h0000_0000;
        end else begin
            read_ack <= ~read_ack;
            read_slverr <= ~read_mapped;
            read_data <= read_value;
        end
    end

endmodule
