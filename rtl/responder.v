// TDISP responder.
// We collect a request from the request FIFO into a 64-byte buffer (a longer
// message is only counted to its last beat) and check its header over four
// registered steps, in the order of the error codes. The request then runs as
// a state change, a nonce compare, a commit in the checker or two shadow row
// reads, and its answer is built byte by byte into the response FIFO. A
// message reset drops both, except that a commit past its commit point
// completes without an answer.
module responder (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_next,
    input  wire         clk_msg,
    input  wire         msg_rst,
    input  wire         msg_rst_next,
    input  wire         core_rst_msg,
    input  wire         msg_rst_core,

    // Message streams (clk_msg)
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [127:0] req_data,
    input  wire [15:0]  req_keep,
    input  wire         req_last,
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [127:0] rsp_data,
    output wire [15:0]  rsp_keep,
    output wire         rsp_last,

    // Entropy
    input  wire         rng_valid,
    output wire         rng_ready,
    input  wire [63:0]  rng_data,

    input  wire         test_mode,

    // Configuration
    input  wire         resp_en,
    input  wire [15:0]  rid_first,
    input  wire [63:12] bar_base,
    input  wire [4:0]   bar_shift,
    input  wire [447:0] func_map,
    input  wire [127:0] state_vec,

    // State engine
    output reg          op_valid,
    output reg  [1:0]   op,
    output wire [5:0]   op_iface,
    input  wire         op_ok,

    // Commit engine
    output reg          lock_start,
    output wire [5:0]   lock_iface,
    output reg          lock_abort,
    output wire         lock_drop,
    input  wire         lock_busy,
    input  wire         lock_done,
    input  wire         lock_ok,
    output wire         map_hold,

    // Report reads of the shadow
    output reg          rpt_req,
    output reg  [6:0]   rpt_row,
    input  wire [3:0]   rpt_slice_valid,
    input  wire [255:0] rpt_data,

    // Nonce macro
    output reg          nonce_ce,
    output reg          nonce_we,
    output wire [5:0]   nonce_addr,
    output wire [255:0] nonce_wdata,
    input  wire [255:0] nonce_rdata,

    output reg          req_error
);

    localparam [4:0] STEP_COLLECT = 5'd0;
    localparam [4:0] STEP_DECODE1 = 5'd1;
    localparam [4:0] STEP_DECODE2 = 5'd2;
    localparam [4:0] STEP_DECODE3 = 5'd3;
    localparam [4:0] STEP_DECIDE = 5'd4;
    localparam [4:0] STEP_STOP_OP = 5'd5;
    localparam [4:0] STEP_START_READ = 5'd6;
    localparam [4:0] STEP_START_COMPARE = 5'd7;
    localparam [4:0] STEP_START_OP = 5'd8;
    localparam [4:0] STEP_LOCK_ISSUE = 5'd9;
    localparam [4:0] STEP_LOCK_WAIT = 5'd10;
    localparam [4:0] STEP_LOCK_WRITE = 5'd11;
    localparam [4:0] STEP_REPORT_STORE = 5'd12;
    localparam [4:0] STEP_REPORT_PAGE = 5'd13;
    localparam [4:0] STEP_REPORT_ROW = 5'd14;
    localparam [4:0] STEP_REPORT_GAP = 5'd15;
    localparam [4:0] STEP_RESPOND = 5'd16;
    localparam [4:0] STEP_REPORT_BASE = 5'd17;
    localparam [4:0] STEP_START_CHECK = 5'd18;
    localparam [4:0] STEP_START_SETTLE = 5'd19;

    localparam [2:0] KIND_ERROR = 3'd0;
    localparam [2:0] KIND_VERSION = 3'd1;
    localparam [2:0] KIND_CAPABILITIES = 3'd2;
    localparam [2:0] KIND_LOCK = 3'd3;
    localparam [2:0] KIND_REPORT = 3'd4;
    localparam [2:0] KIND_STATE = 3'd5;
    localparam [2:0] KIND_START = 3'd6;
    localparam [2:0] KIND_STOP = 3'd7;

    localparam [15:0] ERROR_INVALID_REQUEST = 16'h0001;
    localparam [15:0] ERROR_BUSY = 16'h0003;
    localparam [15:0] ERROR_INVALID_STATE = 16'h0004;
    localparam [15:0] ERROR_UNSPECIFIED = 16'h0005;
    localparam [15:0] ERROR_UNSUPPORTED = 16'h0007;
    localparam [15:0] ERROR_VERSION_MISMATCH = 16'h0041;
    localparam [15:0] ERROR_INVALID_INTERFACE = 16'h0101;
    localparam [15:0] ERROR_INVALID_NONCE = 16'h0102;
    localparam [15:0] ERROR_INSUFFICIENT_ENTROPY = 16'h0103;

    localparam [1:0] STATE_UNLOCKED = 2'd0;
    localparam [1:0] STATE_LOCKED = 2'd1;
    localparam [1:0] STATE_RUN = 2'd2;

    localparam [1:0] OP_START = 2'd2;
    localparam [1:0] OP_STOP = 2'd3;

    // FIFO wiring
    wire         request_write;
    wire [3:0]   request_count;
    wire         request_hold;
    wire         request_valid;
    wire [144:0] request_beat;
    wire         request_frozen;
    wire         request_read;

    wire         response_push;
    wire [144:0] response_word;
    wire [3:0]   response_count;
    wire         response_hold;
    wire         response_valid;
    wire [144:0] response_beat;
    wire         response_read;

    // Control
    reg  [4:0]   step;
    reg  [12:0]  full_beats;
    reg  [15:0]  last_keep;
    reg          keep_bad;
    wire         drop;

    // Decode results
    reg  [16:0]  length;
    reg          keep_ok;
    reg          header_ok;
    reg  [15:0]  request_length;
    reg          version_ok;
    reg  [7:0]   code;
    reg  [16:0]  function_diff;
    reg          function_high_zero;
    reg          framing_ok;
    reg          code_supported;
    reg          code_length_ok;
    reg          function_ok;
    reg  [5:0]   function_index;
    reg          map_enable;
    reg  [5:0]   iface;
    reg  [1:0]   iface_state;
    reg          flags_ok;
    reg          offset_ok;
    reg  [6:0]   report_offset;
    reg  [15:0]  report_length;
    reg  [6:0]   available;
    reg  [6:0]   portion;
    reg  [6:0]   remainder;
    reg  [7:0]   echo_version;
    reg  [95:0]  echo_interface;

    // Response
    reg  [2:0]   kind;
    reg  [15:0]  error_code;
    reg          builder_start;
    reg  [7:0]   response_length;
    wire         builder_done;

    // Request work
    reg          silent;
    reg          nonce_take;
    reg          store_write;
    reg  [1:0]   chunk;
    reg  [1:0]   settle;
    reg          mismatch;
    wire         chunk_differs;
    reg          row_half;
    reg  [3:0]   slices;
    reg  [7:0]   wait_count;
    reg          gap;
    reg  [51:0]  first_page;
    reg          no_fw_update;
    wire [4:0]   page_shift;
    reg  [3:0]   report_shift;
    wire [13:0]  page_step;
    reg  [13:0]  page_step_value;
    reg          add_offset;
    wire [51:0]  page_sum;
    wire [63:12] store_offset;
    wire         store_no_fw_update;
    wire         nonce_full;
    wire [255:0] pool_nonce;
    wire [511:0] buffer;

    reg  [2:0]   decision_kind;
    reg  [15:0]  decision_error;
    reg  [4:0]   decision_step;
    reg  [4:0]   keep_ones;
    reg  [16:0]  expected_length;
    integer      lane;

    assign op_iface = iface;
    assign lock_iface = iface;
    assign nonce_addr = iface;
    assign nonce_wdata = pool_nonce;

    // Message side
    message_port u_message_port (
        .clk(clk_msg),
        .msg_rst(msg_rst),
        .msg_rst_next(msg_rst_next),
        .core_rst_msg(core_rst_msg),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_last(req_last),
        .request_write(request_write),
        .request_count(request_count),
        .request_hold(request_hold),
        .rsp_valid(rsp_valid),
        .rsp_ready(rsp_ready),
        .rsp_data(rsp_data),
        .rsp_keep(rsp_keep),
        .rsp_last(rsp_last),
        .response_valid(response_valid),
        .response_beat(response_beat),
        .response_read(response_read)
    );

    async_fifo u_request_fifo (
        .test_mode(test_mode),
        .wr_clk(clk_msg),
        .wr_clear(msg_rst),
        .wr_en(request_write),
        .wr_data({req_last, req_keep, req_data}),
        .wr_count(request_count),
        .wr_hold(request_hold),
        .rd_clk(clk),
        .rd_clear(rst),
        .rd_en(request_read),
        .rd_valid(request_valid),
        .rd_data(request_beat),
        .rd_hold(request_frozen)
    );

    async_fifo u_response_fifo (
        .test_mode(test_mode),
        .wr_clk(clk),
        .wr_clear(rst),
        .wr_en(response_push),
        .wr_data(response_word),
        .wr_count(response_count),
        .wr_hold(response_hold),
        .rd_clk(clk_msg),
        .rd_clear(msg_rst),
        .rd_en(response_read),
        .rd_valid(response_valid),
        .rd_data(response_beat),
        .rd_hold()
    );

    // A message reset is seen here first as msg_rst_core and then as the
    // request FIFO freezing for its flush. Dropping on both keeps a stale beat
    // read between the two from starting a request. The drop is not registered
    // because a LOCK must be stopped before its commit point.
    assign drop = msg_rst_core | request_frozen;
    assign lock_drop = drop;

    // Register writes wait from the decode of a request until a LOCK or STOP
    // has taken effect, so that they fall after it. The decode reads
    // RID_FIRST and the function map, and a LOCK uses them up to its commit.
    assign map_hold = (step >= STEP_DECODE1) && (step <= STEP_LOCK_WRITE);

    // Request buffer, one clock gate per 64-bit segment
    assign request_read = (step == STEP_COLLECT) && !drop && request_valid;

    genvar segment;
    generate
        for (segment = 0; segment < 8; segment = segment + 1) begin : buffer_segment
            localparam [12:0] BEAT = segment / 2;
            localparam [0:0] HALF = (segment >= 4) ? 1'b1 : 1'b0;
            wire       from_request;
            wire       from_report;
            wire       gated_clk;
            reg [63:0] value;

            assign from_request = request_read && (full_beats == BEAT);
            assign from_report = (step == STEP_REPORT_ROW) && (row_half == HALF)
                && rpt_slice_valid[segment % 4];

            clock_gate u_gate (
                .clk(clk),
                .enable(from_request | from_report),
                .test_enable(test_mode),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                if (from_report) begin
                    value <= rpt_data[64 * (segment % 4) +: 64];
                end else begin
                    value <= request_beat[64 * (segment % 2) +: 64];
                end
            end

            assign buffer[64 * segment +: 64] = value;
        end
    endgenerate

    // Nonce pool and report store
    nonce_pool u_nonce_pool (
        .clk(clk),
        .rst(rst),
        .rst_next(rst_next),
        .test_mode(test_mode),
        .rng_valid(rng_valid),
        .rng_ready(rng_ready),
        .rng_data(rng_data),
        .take(nonce_take),
        .full(nonce_full),
        .nonce(pool_nonce)
    );

    report_store u_report_store (
        .clk(clk),
        .test_mode(test_mode),
        .write(store_write),
        .write_index(iface),
        .write_offset(buffer[8 * 32 + 12 +: 52]),
        .write_no_fw_update(buffer[8 * 28]),
        .read_index(iface),
        .read_offset(store_offset),
        .read_no_fw_update(store_no_fw_update)
    );

    // Header fields
    always @(*) begin
        keep_ones = 5'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            keep_ones = keep_ones + {4'd0, last_keep[lane]};
        end
    end

    always @(*) begin
        case (code)
            8'h81: expected_length = 17'd28;
            8'h82: expected_length = 17'd32;
            8'h83: expected_length = 17'd48;
            8'h84: expected_length = 17'd32;
            8'h85: expected_length = 17'd28;
            8'h86: expected_length = 17'd60;
            8'h87: expected_length = 17'd28;
            default: expected_length = 17'd0;
        endcase
    end

    assign page_shift = bar_shift - 5'd12;
    assign page_step = {8'd0, function_index} << page_shift;
    assign page_sum = first_page + (add_offset ? store_offset : {38'd0, page_step_value});
    assign chunk_differs = nonce_rdata[64 * chunk +: 64] != buffer[8 * 28 + 64 * chunk +: 64];

    // Check order
    always @(*) begin
        decision_kind = KIND_ERROR;
        decision_error = ERROR_INVALID_REQUEST;
        decision_step = STEP_RESPOND;
        if (!resp_en) begin
            decision_error = ERROR_UNSPECIFIED;
        end else if (!framing_ok) begin
            decision_error = ERROR_INVALID_REQUEST;
        end else if (!version_ok) begin
            decision_error = ERROR_VERSION_MISMATCH;
        end else if (!code_supported) begin
            decision_error = ERROR_UNSUPPORTED;
        end else if (!code_length_ok) begin
            decision_error = ERROR_INVALID_REQUEST;
        end else if (!function_ok || !map_enable) begin
            decision_error = ERROR_INVALID_INTERFACE;
        end else begin
            case (code)
                8'h81: begin
                    decision_kind = KIND_VERSION;
                end
                8'h82: begin
                    decision_kind = KIND_CAPABILITIES;
                end
                8'h83: begin
                    if (iface_state != STATE_UNLOCKED) begin
                        decision_error = ERROR_INVALID_STATE;
                    end else if (!flags_ok) begin
                        decision_error = ERROR_UNSUPPORTED;
                    end else if (!nonce_full) begin
                        decision_error = ERROR_INSUFFICIENT_ENTROPY;
                    end else begin
                        decision_step = STEP_LOCK_ISSUE;
                    end
                end
                8'h84: begin
                    if (iface_state != STATE_LOCKED && iface_state != STATE_RUN) begin
                        decision_error = ERROR_INVALID_STATE;
                    end else if (!offset_ok) begin
                        decision_error = ERROR_INVALID_REQUEST;
                    end else begin
                        decision_step = STEP_REPORT_STORE;
                    end
                end
                8'h85: begin
                    decision_kind = KIND_STATE;
                end
                8'h86: begin
                    if (iface_state != STATE_LOCKED) begin
                        decision_error = ERROR_INVALID_STATE;
                    end else begin
                        decision_step = STEP_START_READ;
                    end
                end
                default: begin
                    decision_step = STEP_STOP_OP;
                end
            endcase
        end
    end

    always @(*) begin
        case (kind)
            KIND_ERROR: response_length = 8'd36;
            KIND_VERSION: response_length = 8'd30;
            KIND_CAPABILITIES: response_length = 8'd56;
            KIND_LOCK: response_length = 8'd60;
            KIND_REPORT: response_length = 8'd32 + {1'b0, portion};
            KIND_STATE: response_length = 8'd29;
            default: response_length = 8'd28;
        endcase
    end

    // Request sequence
    always @(posedge clk) begin
        if (rst) begin
            step <= STEP_COLLECT;
            full_beats <= 13'd0;
            keep_bad <= 1'b0;
            builder_start <= 1'b0;
            op_valid <= 1'b0;
            lock_start <= 1'b0;
            lock_abort <= 1'b0;
            rpt_req <= 1'b0;
            nonce_ce <= 1'b0;
            nonce_we <= 1'b0;
            nonce_take <= 1'b0;
            store_write <= 1'b0;
            req_error <= 1'b0;
            silent <= 1'b0;
        end else begin
            builder_start <= 1'b0;
            op_valid <= 1'b0;
            lock_start <= 1'b0;
            nonce_ce <= 1'b0;
            nonce_we <= 1'b0;
            nonce_take <= 1'b0;
            store_write <= 1'b0;
            req_error <= 1'b0;

            case (step)
                STEP_COLLECT: begin
                    if (drop) begin
                        full_beats <= 13'd0;
                        keep_bad <= 1'b0;
                    end else if (request_read) begin
                        if (request_beat[144]) begin
                            last_keep <= request_beat[143:128];
                            step <= STEP_DECODE1;
                        end else begin
                            if (full_beats != 13'h1FFF) begin
                                full_beats <= full_beats + 13'd1;
                            end
                            if (request_beat[143:128] != 16'hFFFF) begin
                                keep_bad <= 1'b1;
                            end
                        end
                    end
                end

                STEP_DECODE1: begin
                    length <= {full_beats, 4'd0} + {12'd0, keep_ones};
                    keep_ok <= !keep_bad && last_keep[0] && ((last_keep & (last_keep + 16'd1)) == 16'd0);
                    header_ok <= (buffer[8 * 1 +: 8] == 8'hFE)
                        && (buffer[8 * 4 +: 16] == 16'h0003)
                        && (buffer[8 * 6 +: 8] == 8'h02)
                        && (buffer[8 * 7 +: 16] == 16'h0001)
                        && (buffer[8 * 11 +: 8] == 8'h01);
                    request_length <= buffer[8 * 9 +: 16];
                    version_ok <= buffer[8 * 12 +: 8] == 8'h10;
                    code <= buffer[8 * 13 +: 8];
                    function_diff <= {1'b0, buffer[8 * 16 +: 16]} - {1'b0, rid_first};
                    function_high_zero <= buffer[8 * 18 +: 16] == 16'd0;
                    flags_ok <= buffer[8 * 28 + 1 +: 15] == 15'd0;
                    offset_ok <= buffer[8 * 28 +: 16] < 16'd100;
                    report_offset <= buffer[8 * 28 +: 7];
                    report_length <= buffer[8 * 30 +: 16];
                    echo_version <= buffer[7:0];
                    echo_interface <= buffer[8 * 16 +: 96];
                    full_beats <= 13'd0;
                    keep_bad <= 1'b0;
                    step <= drop ? STEP_COLLECT : STEP_DECODE2;
                end

                STEP_DECODE2: begin
                    framing_ok <= header_ok && keep_ok && (length >= 17'd28)
                        && ({1'b0, request_length} + 17'd11 == length);
                    code_supported <= (code >= 8'h81) && (code <= 8'h87);
                    code_length_ok <= length == expected_length;
                    function_ok <= (function_diff[16:6] == 11'd0) && function_high_zero;
                    function_index <= function_diff[5:0];
                    {map_enable, iface} <= func_map[7 * function_diff[5:0] +: 7];
                    available <= 7'd100 - report_offset;
                    // Bytes past the end of a short request are echoed as zero.
                    if (length == 17'd0) begin
                        echo_version <= 8'd0;
                    end
                    for (lane = 0; lane < 12; lane = lane + 1) begin
                        if ({15'd0, length} <= 32'd16 + lane) begin
                            echo_interface[8 * lane +: 8] <= 8'd0;
                        end
                    end
                    step <= drop ? STEP_COLLECT : STEP_DECODE3;
                end

                STEP_DECODE3: begin
                    iface_state <= state_vec[2 * iface +: 2];
                    if (report_length < {9'd0, available}) begin
                        portion <= report_length[6:0];
                    end else begin
                        portion <= available;
                    end
                    step <= drop ? STEP_COLLECT : STEP_DECIDE;
                end

                STEP_DECIDE: begin
                    remainder <= available - portion;
                    kind <= decision_kind;
                    error_code <= decision_error;
                    if (drop) begin
                        step <= STEP_COLLECT;
                    end else begin
                        step <= decision_step;
                        builder_start <= decision_step == STEP_RESPOND;
                        nonce_ce <= decision_step == STEP_START_READ;
                        op_valid <= decision_step == STEP_STOP_OP;
                        op <= OP_STOP;
                    end
                end

                STEP_STOP_OP: begin
                    kind <= KIND_STOP;
                    builder_start <= !drop;
                    step <= drop ? STEP_COLLECT : STEP_RESPOND;
                end

                STEP_START_READ: begin
                    chunk <= 2'd0;
                    mismatch <= 1'b0;
                    step <= drop ? STEP_COLLECT : STEP_START_COMPARE;
                end

                STEP_START_COMPARE: begin
                    chunk <= chunk + 2'd1;
                    mismatch <= mismatch | chunk_differs;
                    if (drop) begin
                        step <= STEP_COLLECT;
                    end else if (chunk == 2'd3) begin
                        step <= STEP_START_CHECK;
                    end
                end

                STEP_START_CHECK: begin
                    if (drop) begin
                        step <= STEP_COLLECT;
                    end else if (mismatch) begin
                        kind <= KIND_ERROR;
                        error_code <= ERROR_INVALID_NONCE;
                        builder_start <= 1'b1;
                        step <= STEP_RESPOND;
                    end else begin
                        op_valid <= 1'b1;
                        op <= OP_START;
                        step <= STEP_START_OP;
                    end
                end

                // A write flagged ahead of the START in the stream writes its
                // ERROR up to two cycles after START's state write. We wait
                // for those two cycles and answer from the state then, so a
                // START never succeeds behind a flagged write.
                STEP_START_OP: begin
                    kind <= KIND_ERROR;
                    error_code <= ERROR_INVALID_STATE;
                    settle <= 2'd0;
                    if (drop) begin
                        step <= STEP_COLLECT;
                    end else if (op_ok) begin
                        step <= STEP_START_SETTLE;
                    end else begin
                        builder_start <= 1'b1;
                        step <= STEP_RESPOND;
                    end
                end

                STEP_START_SETTLE: begin
                    settle <= settle + 2'd1;
                    if (drop) begin
                        step <= STEP_COLLECT;
                    end else if (settle == 2'd2) begin
                        kind <= (state_vec[2 * iface +: 2] == 2'd3) ? KIND_ERROR : KIND_START;
                        builder_start <= 1'b1;
                        step <= STEP_RESPOND;
                    end
                end

                STEP_LOCK_ISSUE: begin
                    if (drop) begin
                        step <= STEP_COLLECT;
                    end else if (!lock_busy) begin
                        lock_start <= 1'b1;
                        step <= STEP_LOCK_WAIT;
                    end
                end

                // After a drop the commit is asked to stop. Before its commit
                // point it goes idle (with or without a lock_done), after it
                // the commit finishes and the silent flag keeps the answer
                // from being sent.
                STEP_LOCK_WAIT: begin
                    if (drop) begin
                        silent <= 1'b1;
                    end
                    if (lock_done) begin
                        lock_abort <= 1'b0;
                        if (lock_ok) begin
                            nonce_ce <= 1'b1;
                            nonce_we <= 1'b1;
                            store_write <= 1'b1;
                            step <= STEP_LOCK_WRITE;
                        end else if (silent || drop) begin
                            silent <= 1'b0;
                            step <= STEP_COLLECT;
                        end else begin
                            kind <= KIND_ERROR;
                            error_code <= ERROR_INVALID_STATE;
                            builder_start <= 1'b1;
                            step <= STEP_RESPOND;
                        end
                    end else if (lock_abort && !lock_busy) begin
                        lock_abort <= 1'b0;
                        silent <= 1'b0;
                        step <= STEP_COLLECT;
                    end else if (drop) begin
                        lock_abort <= 1'b1;
                    end
                end

                STEP_LOCK_WRITE: begin
                    if (silent || drop) begin
                        nonce_take <= 1'b1;
                        silent <= 1'b0;
                        step <= STEP_COLLECT;
                    end else begin
                        kind <= KIND_LOCK;
                        builder_start <= 1'b1;
                        step <= STEP_RESPOND;
                    end
                end

                // First page in three steps: BAR_BASE, plus the function's
                // BAR, plus the stored offset, all in units of 4 KiB pages.
                // The page shift is held here with BAR_BASE, so that the
                // whole report comes from the registers at its decode.
                STEP_REPORT_STORE: begin
                    first_page <= bar_base;
                    page_step_value <= page_step;
                    report_shift <= page_shift[3:0];
                    add_offset <= 1'b0;
                    step <= drop ? STEP_COLLECT : STEP_REPORT_BASE;
                end

                STEP_REPORT_BASE: begin
                    first_page <= page_sum;
                    add_offset <= 1'b1;
                    step <= drop ? STEP_COLLECT : STEP_REPORT_PAGE;
                end

                STEP_REPORT_PAGE: begin
                    first_page <= page_sum;
                    no_fw_update <= store_no_fw_update;
                    rpt_req <= !drop;
                    rpt_row <= {iface, 1'b0};
                    row_half <= 1'b0;
                    slices <= 4'd0;
                    wait_count <= 8'd0;
                    step <= drop ? STEP_COLLECT : STEP_REPORT_ROW;
                end

                // Each row must be complete within 256 cycles of rpt_req.
                STEP_REPORT_ROW: begin
                    slices <= slices | rpt_slice_valid;
                    wait_count <= wait_count + 8'd1;
                    if (drop) begin
                        rpt_req <= 1'b0;
                        step <= STEP_COLLECT;
                    end else if ((slices | rpt_slice_valid) == 4'hF) begin
                        rpt_req <= 1'b0;
                        if (!row_half) begin
                            gap <= 1'b0;
                            step <= STEP_REPORT_GAP;
                        end else begin
                            kind <= KIND_REPORT;
                            builder_start <= 1'b1;
                            step <= STEP_RESPOND;
                        end
                    end else if (wait_count == 8'd255) begin
                        rpt_req <= 1'b0;
                        kind <= KIND_ERROR;
                        error_code <= ERROR_BUSY;
                        builder_start <= 1'b1;
                        step <= STEP_RESPOND;
                    end
                end

                // Two idle cycles between the rows, so a late slice of the
                // first row can never be taken for the second.
                STEP_REPORT_GAP: begin
                    gap <= 1'b1;
                    if (drop) begin
                        step <= STEP_COLLECT;
                    end else if (gap) begin
                        rpt_req <= 1'b1;
                        rpt_row <= {iface, 1'b1};
                        row_half <= 1'b1;
                        slices <= 4'd0;
                        wait_count <= 8'd0;
                        step <= STEP_REPORT_ROW;
                    end
                end

                STEP_RESPOND: begin
                    if (drop || builder_done) begin
                        nonce_take <= kind == KIND_LOCK;
                        req_error <= builder_done && !drop && (kind == KIND_ERROR);
                        step <= STEP_COLLECT;
                    end
                end

                default: begin
                    step <= STEP_COLLECT;
                end
            endcase
        end
    end

    // Response generation
    response_builder u_response_builder (
        .clk(clk),
        .rst(rst),
        .abort(drop),
        .start(builder_start),
        .done(builder_done),
        .kind(kind),
        .length(response_length),
        .version(echo_version),
        .interface_id(echo_interface),
        .error_code(error_code),
        .interface_state(iface_state),
        .report_offset(report_offset),
        .portion(portion),
        .remainder(remainder),
        .no_fw_update(no_fw_update),
        .first_page(first_page),
        .page_shift(report_shift),
        .image(buffer),
        .nonce(pool_nonce),
        .push(response_push),
        .beat(response_word),
        .room(!response_hold && (response_count != 4'd8))
    );

endmodule
