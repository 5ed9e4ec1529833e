// West-to-east write checker, seven stages with a constant latency of six
// cycles. S1 decodes the function and block and reads the function map, S2
// reads the interface state and starts the shadow read, S3 compares the shadow
// row (or the commit snapshot) with the data under the care mask, S4 reports a
// flagged write and writes the live image, and S6 loads the east registers
// from the write buffer.
// Report reads of the shadow use the slices that S2 leaves idle, or share an
// S2 read of the same row, so they never cost a write slot.
module write_checker #(
    parameter WB_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_next,
    input  wire         test_mode,

    // west
    input  wire         west_valid,
    output reg          west_ready,
    input  wire         west_kind,
    input  wire [63:0]  west_addr,
    input  wire [15:0]  west_rid,
    input  wire [255:0] west_data,
    input  wire [31:0]  west_strb,

    // east
    output reg          east_valid,
    output reg          east_kind,
    output reg  [63:0]  east_addr,
    output reg  [15:0]  east_rid,
    output reg  [255:0] east_data,
    output reg  [31:0]  east_strb,
    output reg  [1:0]   east_verdict,

    // configuration
    input  wire         check_en,
    input  wire [15:0]  rid_first,
    input  wire [63:12] bar_base,
    input  wire [4:0]   bar_shift,
    input  wire [11:5]  cfg_window,
    input  wire [19:5]  mmio_window,
    input  wire [511:0] lock_mask,
    input  wire [447:0] func_map,

    // state engine
    input  wire [127:0] state_vec,
    output wire         chk_err_valid,
    output wire [5:0]   chk_err_iface,

    // error capture
    output wire         flag_valid,
    output wire [5:0]   flag_iface,
    output wire         flag_kind,
    output wire [15:0]  flag_rid,
    output wire [63:0]  flag_addr,

    // commit
    input  wire         lock_start,
    input  wire [5:0]   lock_iface,
    input  wire         lock_abort,
    input  wire         lock_drop,
    output wire         lock_busy,
    output wire         lock_done,
    output wire         lock_ok,
    output wire         lock_state_valid,
    output wire [5:0]   lock_state_iface,
    input  wire         lock_state_ok,

    // report reads
    input  wire         rpt_req,
    input  wire [6:0]   rpt_row,
    output reg  [3:0]   rpt_slice_valid,
    output wire [255:0] rpt_data,

    // live macros
    output wire         live_ren,
    output wire [6:0]   live_raddr,
    input  wire [255:0] live_rdata,
    output wire         live_wen,
    output wire [6:0]   live_waddr,
    output wire [255:0] live_wdata,
    output wire [255:0] live_wmask,

    // shadow macros
    output reg  [3:0]   shadow_ren,
    output reg  [27:0]  shadow_raddr,
    input  wire [255:0] shadow_rdata,
    output wire         shadow_wen,
    output wire [6:0]   shadow_waddr,
    output wire [255:0] shadow_wdata
);

    localparam [1:0] CONFIG_UNLOCKED = 2'd0;
    localparam [1:0] CONFIG_LOCKED   = 2'd1;
    localparam [1:0] RUN             = 2'd2;

    integer i;

    // Live initialisation
    // Every row of the live and shadow macros is cleared after reset, and
    // west_ready rises with the last row.
    reg       init_active;
    reg [6:0] init_row;

    always @(posedge clk) begin
        if (rst) begin
            init_active <= 1'b1;
            init_row <= 7'd0;
            west_ready <= 1'b0;
        end else if (init_active) begin
            init_row <= init_row + 7'd1;
            if (init_row == 7'd127) begin
                init_active <= 1'b0;
                west_ready <= 1'b1;
            end
        end
        if (rst_next) begin
            west_ready <= 1'b0;
        end
    end

    // S0 west registers
    wire accept = west_valid && west_ready;

    reg s0_valid;

    always @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= accept;
        end
    end

    wire        s0_clk;
    reg         s0_kind;
    reg [63:0]  s0_addr;
    reg [15:0]  s0_rid;
    reg [255:0] s0_data;
    reg [31:0]  s0_strb;

    clock_gate u_s0_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(test_mode),
        .gated_clk(s0_clk)
    );

    always @(posedge s0_clk) begin
        s0_kind <= west_kind;
        s0_addr <= west_addr;
        s0_rid <= west_rid;
        s0_data <= west_data;
        s0_strb <= west_strb;
    end

    // S1 config decode
    wire [16:0] rid_offset = {1'b0, s0_addr[31:16]} - {1'b0, rid_first};
    wire        config_function_ok = (rid_offset[16:6] == 11'd0);
    wire        config_block_match = (s0_addr[11:5] == cfg_window);

    // S1 MMIO decode
    reg [5:0] mmio_function;
    reg       mmio_shift_ok;
    reg       mmio_base_match;
    reg       mmio_block_match;

    always @(*) begin
        mmio_function = 6'd0;
        mmio_shift_ok = 1'b0;
        for (i = 12; i <= 20; i = i + 1) begin
            if (bar_shift == i[4:0]) begin
                mmio_function = s0_addr[i +: 6];
                mmio_shift_ok = 1'b1;
            end
        end
        mmio_base_match = 1'b1;
        for (i = 18; i < 64; i = i + 1) begin
            if ((i[6:0] >= {2'b00, bar_shift} + 7'd6) && (s0_addr[i] != bar_base[i])) begin
                mmio_base_match = 1'b0;
            end
        end
        mmio_block_match = 1'b1;
        for (i = 5; i < 20; i = i + 1) begin
            if ((i[4:0] < bar_shift) && (s0_addr[i] != mmio_window[i])) begin
                mmio_block_match = 1'b0;
            end
        end
    end

    wire config_hit = config_function_ok && config_block_match;
    wire mmio_hit = mmio_shift_ok && mmio_base_match && mmio_block_match;
    wire decode_hit = check_en && (s0_strb != 32'd0) && (s0_kind ? mmio_hit : config_hit);
    wire [5:0] function_index = s0_kind ? mmio_function : rid_offset[5:0];

    // S1 map lookup
    // The function map is read here rather than in S2, so that S2 holds only
    // the state lookup ahead of the shadow read address.
    wire [6:0] map_entry = func_map[7*function_index +: 7];

    // S1 registers
    wire [4:0] tail;

    reg        s1_valid;
    reg        s1_lockable;
    reg        s1_block;
    reg [5:0]  s1_iface;
    reg [4:0]  s1_index;
    reg [31:0] s1_strb;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
        end
        s1_lockable <= s0_valid && decode_hit && map_entry[6];
        s1_block <= s0_kind;
        s1_iface <= map_entry[5:0];
        s1_index <= tail;
    end

    wire s1_clk;

    clock_gate u_s1_gate (
        .clk(clk),
        .enable(s0_valid),
        .test_enable(test_mode),
        .gated_clk(s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_strb <= s0_strb;
    end

    // S2 state lookup
    wire [5:0]   commit_iface;
    wire         bypass_window;
    wire [511:0] snapshot;
    wire         copy_wen;
    wire [6:0]   copy_row;
    wire [255:0] copy_data;

    wire [5:0] iface = s1_iface;
    wire       lockable = s1_valid && s1_lockable;
    wire [1:0] state_seen = state_vec[2*iface +: 2];
    wire       locked = (state_seen == CONFIG_LOCKED) || (state_seen == RUN);
    wire       checked = lockable && locked;
    wire [6:0] row = {iface, s1_block};
    wire       in_window = bypass_window && (iface == commit_iface);

    // S2 care mask
    reg [255:0] strobe_bits;
    reg [3:0]   slice_care;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            strobe_bits[8*i +: 8] = {8{s1_strb[i]}};
        end
    end

    wire [255:0] block_mask = s1_block ? lock_mask[511:256] : lock_mask[255:0];
    wire [255:0] care_if_locked = strobe_bits & block_mask;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            slice_care[i] = (care_if_locked[64*i +: 64] != 64'd0);
        end
    end

    // S2 shadow reads
    // A slice is read for the write only when its care bits are not all zero.
    // Report reads take the other slices, or share the write's read when it
    // names the same row, and never a row that the copy writes this cycle.
    wire [3:0] write_read = {4{checked && !in_window}} & slice_care;
    wire       report_open = rpt_req && !init_active && !(copy_wen && (copy_row == rpt_row));
    reg  [3:0] report_take;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            report_take[i] = report_open && (!write_read[i] || (row == rpt_row));
            shadow_ren[i] = write_read[i] || report_take[i];
            shadow_raddr[7*i +: 7] = write_read[i] ? row : rpt_row;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rpt_slice_valid <= 4'd0;
        end else begin
            rpt_slice_valid <= report_take;
        end
    end

    assign rpt_data = shadow_rdata;

    // S2 registers
    reg        s2_valid;
    reg        s2_lockable;
    reg        s2_checked;
    reg        s2_use_snapshot;
    reg        s2_block;
    reg [5:0]  s2_iface;
    reg [6:0]  s2_row;
    reg [1:0]  s2_state;
    reg        s2_kill;
    reg        s2_ahead_same;
    reg [4:0]  s2_index;

    reg        s3_valid;
    reg        s3_lockable;
    reg        s3_flagged;
    reg        s3_checked;
    reg [5:0]  s3_iface;
    reg [6:0]  s3_row;
    reg [4:0]  s3_index;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
        s2_lockable <= lockable;
        s2_checked <= checked;
        s2_use_snapshot <= checked && in_window;
        s2_block <= s1_block;
        s2_iface <= iface;
        s2_row <= row;
        s2_state <= state_seen;
        s2_kill <= s3_valid && s3_flagged && (s3_iface == iface);
        s2_ahead_same <= s2_valid && s2_lockable && (s2_iface == iface);
        s2_index <= s1_index;
    end

    wire [255:0] compare_data;
    wire         s2_clk;
    reg  [255:0] s2_data;
    reg  [255:0] s2_care;
    reg  [31:0]  s2_strb;

    clock_gate u_s2_gate (
        .clk(clk),
        .enable(s1_valid),
        .test_enable(test_mode),
        .gated_clk(s2_clk)
    );

    always @(posedge s2_clk) begin
        s2_data <= compare_data;
        s2_care <= care_if_locked & {256{checked}};
        s2_strb <= s1_strb;
    end

    // S3 compare
    // This is the critical path: shadow output, one mux, XOR, AND and the
    // 256-bit OR into the verdict flop. Everything else comes from S2 registers.
    wire [255:0] snapshot_row = s2_block ? snapshot[511:256] : snapshot[255:0];
    wire [255:0] image = s2_use_snapshot ? snapshot_row : shadow_rdata;
    wire         mismatch = (((image ^ s2_data) & s2_care) != 256'd0);

    // ERROR bypass from S4 and S5
    wire kill = s2_kill || (s2_ahead_same && s3_valid && s3_flagged);
    wire s3_checked_next = s2_checked && !kill;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
        s3_lockable <= s2_lockable;
        s3_flagged <= s3_checked_next && mismatch;
        s3_checked <= s3_checked_next;
        s3_iface <= s2_iface;
        s3_row <= s2_row;
        s3_index <= s2_index;
    end

    // S4 error report
    wire        live_kind;
    wire [63:0] live_addr;
    wire [15:0] live_rid;

    assign chk_err_valid = s3_valid && s3_flagged;
    assign chk_err_iface = s3_iface;
    assign flag_valid = s3_valid && s3_flagged;
    assign flag_iface = s3_iface;
    assign flag_kind = live_kind;
    assign flag_rid = live_rid;
    assign flag_addr = live_addr;

    // S4 and S5 carry
    reg       s4_valid;
    reg [1:0] s4_verdict;
    reg [4:0] s4_index;
    reg       s5_valid;
    reg [1:0] s5_verdict;
    reg [4:0] s5_index;

    always @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
        s4_verdict <= {s3_flagged, s3_checked && !s3_flagged};
        s4_index <= s3_index;
        s5_verdict <= s4_verdict;
        s5_index <= s4_index;
    end

    // Commit engine
    wire live_hold;
    wire live_merge;

    commit_engine u_commit (
        .clk(clk),
        .rst(rst),
        .test_mode(test_mode),
        .ready(!init_active),
        .lock_start(lock_start),
        .lock_iface(lock_iface),
        .lock_abort(lock_abort),
        .lock_drop(lock_drop),
        .lock_busy(lock_busy),
        .lock_done(lock_done),
        .lock_ok(lock_ok),
        .lock_state_valid(lock_state_valid),
        .lock_state_iface(lock_state_iface),
        .lock_state_ok(lock_state_ok),
        .snoop_valid(s2_valid && s2_lockable && (s2_state == CONFIG_UNLOCKED)),
        .snoop_iface(s2_iface),
        .snoop_block(s2_block),
        .snoop_data(s2_data),
        .snoop_strb(s2_strb),
        .s3_row_valid(s2_valid && s2_lockable),
        .s3_row(s2_row),
        .s4_row_valid(s3_valid && s3_lockable),
        .s4_row(s3_row),
        .live_hold(live_hold),
        .live_merge(live_merge),
        .live_ren(live_ren),
        .live_raddr(live_raddr),
        .live_rdata(live_rdata),
        .commit_iface(commit_iface),
        .bypass_window(bypass_window),
        .snapshot(snapshot),
        .copy_wen(copy_wen),
        .copy_row(copy_row),
        .copy_data(copy_data)
    );

    // Write buffer
    wire         east_kind_next;
    wire [63:0]  east_addr_next;
    wire [15:0]  east_rid_next;
    wire [255:0] east_data_next;
    wire [31:0]  east_strb_next;

    wbuf #(
        .WB_DEPTH(WB_DEPTH)
    ) u_wbuf (
        .clk(clk),
        .rst(rst),
        .test_mode(test_mode),
        .load(s0_valid),
        .load_kind(s0_kind),
        .load_addr(s0_addr),
        .load_rid(s0_rid),
        .load_data(s0_data),
        .load_strb(s0_strb),
        .tail(tail),
        .compare_index(s1_index),
        .compare_data(compare_data),
        .live_index(s3_index),
        .live_kind(live_kind),
        .live_addr(live_addr),
        .live_rid(live_rid),
        .east_index(s5_index),
        .east_kind(east_kind_next),
        .east_addr(east_addr_next),
        .east_rid(east_rid_next),
        .east_data(east_data_next),
        .east_strb(east_strb_next),
        .write_single(s3_valid && s3_lockable && !live_hold && !live_merge),
        .write_hold(live_hold),
        .write_merged(live_merge),
        .write_row(s3_row),
        .init_write(init_active),
        .init_row(init_row),
        .live_wen(live_wen),
        .live_waddr(live_waddr),
        .live_wdata(live_wdata),
        .live_wmask(live_wmask)
    );

    // Shadow write port
    assign shadow_wen = init_active || copy_wen;
    assign shadow_waddr = init_active ? init_row : copy_row;
    assign shadow_wdata = init_active ? 256'd0 : copy_data;

    // S6 east registers
    always @(posedge clk) begin
        if (rst) begin
            east_valid <= 1'b0;
            east_kind <= 1'b0;
            east_verdict <= 2'd0;
        end else begin
            east_valid <= s5_valid;
            if (s5_valid) begin
                east_kind <= east_kind_next;
                east_verdict <= s5_verdict;
            end
        end
    end

    wire east_clk;

    clock_gate u_east_gate (
        .clk(clk),
        .enable(s5_valid),
        .test_enable(test_mode),
        .gated_clk(east_clk)
    );

    always @(posedge east_clk) begin
        east_addr <= east_addr_next;
        east_rid <= east_rid_next;
        east_data <= east_data_next;
        east_strb <= east_strb_next;
    end

endmodule
