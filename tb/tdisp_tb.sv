// Self-checking top-level testbench of tdisp_engine
`timescale 1ns/1ps

class tdisp_reply;
    octet_t bytes [$];
    bit     cut;
    int     first_beat_writes;
endclass

typedef enum int {
    STREAM_OFF,
    STREAM_MIXED,
    STREAM_TARGET,
    STREAM_SWEEP,
    STREAM_FULL,
    STREAM_OTHERS,
    STREAM_SPLIT,
    STREAM_MISSES
} stream_mode_t;

// Host write generator. It keeps its own copy of the live image so that it
// can rewrite locked values exactly or change chosen bytes.
class write_source;

    tdisp_ref     model;
    bit [63:0]    prng = 64'h9E37_79B9_7F4A_7C15;
    stream_mode_t mode = STREAM_OFF;
    int           target = 0;
    int           change_rate = 8;
    bit           target_flips = 1;
    int           avoid = -1;
    int           locked_first = 8;
    int           locked_count = 4;
    int           row = 0;
    int           slot = 0;
    bit [31:0]    image [64][16];

    function new(tdisp_ref reference_model);
        model = reference_model;
        clear_image();
    endfunction

    function void clear_image();
        for (int i = 0; i < 64; i++) begin
            for (int d = 0; d < 16; d++) image[i][d] = 0;
        end
    endfunction

    function bit [31:0] random32();
        prng = prng ^ (prng << 13);
        prng = prng ^ (prng >> 7);
        prng = prng ^ (prng << 17);
        return prng[31:0];
    endfunction

    function int below(int n);
        return int'(random32() % 32'(n));
    endfunction

    function bit [255:0] random256();
        bit [255:0] value;
        for (int k = 0; k < 8; k++) value[32 * k +: 32] = random32();
        return value;
    endfunction

    function bit [31:0] random_strobe();
        bit [31:0] strb;
        case (below(10))
            0, 1: strb = 32'hFFFF_FFFF;
            2, 3, 4, 5: begin
                strb = 0;
                for (int d = 0; d < 8; d++) if (below(2) == 1) strb[4 * d +: 4] = 4'hF;
            end
            6, 7, 8: strb = random32();
            default: strb = 32'hF << (4 * below(8));
        endcase
        if (strb == 0) strb = 32'h0000_00F0;
        return strb;
    endfunction

    function bit [63:0] function_address(int f, int blk);
        bit [63:0] addr;
        int n;
        if (blk == 0) begin
            addr = {random32(), 16'(model.rid_first + 16'(f)), 4'(below(16)), model.cfg_window[11:5], 5'(below(32))};
        end else begin
            n = model.bar_shift;
            addr = (model.bar_base >> (n + 6)) << (n + 6);
            addr = addr | (64'(f) << n);
            addr = addr | (64'(model.mmio_window) & ((64'd1 << n) - 1) & ~64'h1F);
            addr = addr | 64'(below(32));
        end
        return addr;
    endfunction

    // A write to one block of a function. change picks how the data
    // relates to the image: 0 rewrites it, 1 changes a masked-off byte,
    // 2 changes a locked bit, 3 is random.
    function host_write_t block_write(int f, int blk, bit [31:0] strb, int change);
        host_write_t w;
        int i;
        int b;
        int tries;
        bit [7:0] flip;
        bit [7:0] mask_byte;
        w.kind = 1'(blk);
        w.addr = function_address(f, blk);
        w.rid = 16'(random32());
        w.strb = strb;
        w.data = random256();
        i = model.func_map[f][5:0];
        if (change != 3) begin
            for (int k = 0; k < 32; k++) w.data[8 * k +: 8] = image[i][8 * blk + k / 4][8 * (k % 4) +: 8];
            if (change != 0) begin
                for (tries = 0; tries < 64; tries++) begin
                    b = below(32);
                    if (strb[b] && ((model.lock_mask[8 * blk + b / 4][8 * (b % 4) +: 8] != 0) == (change == 2))) break;
                end
                // a narrow strobe can miss every draw, so take the first byte that fits
                for (int k = 0; k < 32 && tries == 64; k++) begin
                    if (strb[k] && ((model.lock_mask[8 * blk + k / 4][8 * (k % 4) +: 8] != 0) == (change == 2))) begin
                        b = k;
                        tries = 0;
                    end
                end
                if (tries < 64) begin
                    flip = 8'(1 + below(255));
                    mask_byte = model.lock_mask[8 * blk + b / 4][8 * (b % 4) +: 8];
                    if (change == 2) flip = (flip & mask_byte) != 0 ? flip & mask_byte : mask_byte;
                    w.data[8 * b +: 8] = w.data[8 * b +: 8] ^ flip;
                end
            end
        end
        return w;
    endfunction

    function host_write_t stray_write();
        host_write_t w;
        w = block_write(locked_first, below(2), random_strobe(), 3);
        case (below(6))
            0: w.addr[31:16] = model.rid_first - 16'd1 - 16'(below(4));
            1: w.addr[11:5] = model.cfg_window[11:5] ^ 7'(1 + below(127));
            2: w.strb = 0;
            3: w = block_write(20, 1, random_strobe(), 3);
            4: begin
                w.kind = 1;
                w.addr[63:40] = w.addr[63:40] ^ 24'h800001;
            end
            default: begin
                w.kind = 1;
                w.addr = function_address(1, 1) ^ (64'd1 << 5);
            end
        endcase
        return w;
    endfunction

    function host_write_t other_write();
        int f;
        int pick;
        pick = below(20);
        if (pick < 8) begin
            f = locked_first + below(locked_count);
            if (f == avoid) f = locked_first;
            return block_write(f, below(2), random_strobe(), below(3) == 0 ? 1 : 0);
        end
        if (pick < 13) begin
            f = 12 + below(4);
            if (f == avoid) f = 13;
            return block_write(f, below(2), random_strobe(), 3);
        end
        return stray_write();
    endfunction

    function int target_change();
        int roll;
        roll = below(change_rate * 4);
        if (roll == 0) return target_flips ? 2 : 1;
        if (roll < 4) return 1;
        return 0;
    endfunction

    function host_write_t next_write();
        host_write_t w;
        slot++;
        case (mode)
            STREAM_MIXED: begin
                if (slot % 4 == 3) w = other_write();
                else begin
                    row ^= 1;
                    w = block_write(target, row, random_strobe(), target_change());
                end
            end
            STREAM_TARGET: begin
                row ^= 1;
                w = block_write(target, row, random_strobe(), target_change());
            end
            STREAM_SWEEP: w = block_write(target, 0, 32'hF << (4 * (slot % 8)), 3);
            STREAM_FULL: begin
                row ^= 1;
                w = block_write(target, row, 32'hFFFF_FFFF, 0);
            end
            STREAM_SPLIT: begin
                row ^= 1;
                w = block_write(target, 0, row ? 32'h0000_00FF : 32'hFFFF_FF00, 0);
            end
            STREAM_MISSES: begin
                if (slot % 2 == 0) begin
                    w = block_write(target, 0, random_strobe(), 3);
                    w.addr[11:5] = w.addr[11:5] ^ 7'(1 + below(127));
                end else begin
                    row ^= 1;
                    w = block_write(target, row, random_strobe(), target_change());
                end
            end
            default: w = other_write();
        endcase
        return w;
    endfunction

    function void follow_image(host_write_t w);
        if (!model.lockable(w)) return;
        for (int b = 0; b < 32; b++) begin
            if (w.strb[b]) image[model.iface][model.block * 8 + b / 4][8 * (b % 4) +: 8] = w.data[8 * b +: 8];
        end
    endfunction

endclass

module tdisp_tb;

    localparam int CORE_GRACE = 14;
    localparam int MSG_GRACE = 3;
    localparam int MSG_REOPEN = 8;
    localparam int AXI_GRACE = 3;
    localparam int AXI_REOPEN = 4;
    localparam int AXI_ANSWER_EDGES = 3;
    localparam int PHASE_SEARCH = 600;
    localparam int CORE_GRACE_MSG = 10;
    localparam int CORE_GRACE_AXI = 8;
    localparam int LIVE_INIT = 128;
    localparam int UNSEEN = 7;
    localparam int LOST = 6;
    localparam int NO_EVENT = 32'h7FFF_FFFF;

    // clocks and resets
    logic clk_core = 0;
    logic clk_axi = 0;
    logic clk_msg = 0;
    logic rst_core_n = 0;
    logic rst_axi_n = 0;
    logic rst_msg_n = 0;

    // west and east
    logic         west_valid = 0;
    logic         west_ready;
    logic         west_kind = 0;
    logic [63:0]  west_addr = 0;
    logic [15:0]  west_rid = 0;
    logic [255:0] west_data = 0;
    logic [31:0]  west_strb = 0;
    logic         east_valid;
    logic         east_kind;
    logic [63:0]  east_addr;
    logic [15:0]  east_rid;
    logic [255:0] east_data;
    logic [31:0]  east_strb;
    logic [1:0]   east_verdict;

    // messages
    logic         req_valid = 0;
    logic         req_ready;
    logic [127:0] req_data = 0;
    logic [15:0]  req_keep = 0;
    logic         req_last = 0;
    logic         rsp_valid;
    logic         rsp_ready = 0;
    logic [127:0] rsp_data;
    logic [15:0]  rsp_keep;
    logic         rsp_last;

    // AXI4-Lite
    logic        axi_awvalid = 0;
    logic        axi_awready;
    logic [11:0] axi_awaddr = 0;
    logic        axi_wvalid = 0;
    logic        axi_wready;
    logic [31:0] axi_wdata = 0;
    logic [3:0]  axi_wstrb = 0;
    logic        axi_bvalid;
    logic        axi_bready = 1;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid = 0;
    logic        axi_arready;
    logic [11:0] axi_araddr = 0;
    logic        axi_rvalid;
    logic        axi_rready = 1;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;

    // entropy and test
    logic        rng_valid = 0;
    logic        rng_ready;
    logic [63:0] rng_data = 0;
    logic        scan_en = 0;
    logic        test_mode = 0;
    logic [15:0] scan_in = 0;
    logic [15:0] scan_out;

    tdisp_engine dut (
        .clk_core(clk_core),
        .clk_axi(clk_axi),
        .clk_msg(clk_msg),
        .rst_core_n(rst_core_n),
        .rst_axi_n(rst_axi_n),
        .rst_msg_n(rst_msg_n),
        .west_valid(west_valid),
        .west_ready(west_ready),
        .west_kind(west_kind),
        .west_addr(west_addr),
        .west_rid(west_rid),
        .west_data(west_data),
        .west_strb(west_strb),
        .east_valid(east_valid),
        .east_kind(east_kind),
        .east_addr(east_addr),
        .east_rid(east_rid),
        .east_data(east_data),
        .east_strb(east_strb),
        .east_verdict(east_verdict),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_data(req_data),
        .req_keep(req_keep),
        .req_last(req_last),
        .rsp_valid(rsp_valid),
        .rsp_ready(rsp_ready),
        .rsp_data(rsp_data),
        .rsp_keep(rsp_keep),
        .rsp_last(rsp_last),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_awaddr(axi_awaddr),
        .axi_wvalid(axi_wvalid),
        .axi_wready(axi_wready),
        .axi_wdata(axi_wdata),
        .axi_wstrb(axi_wstrb),
        .axi_bvalid(axi_bvalid),
        .axi_bready(axi_bready),
        .axi_bresp(axi_bresp),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr(axi_araddr),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .rng_valid(rng_valid),
        .rng_ready(rng_ready),
        .rng_data(rng_data),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Run control

    string test_name = "workload";
    int    errors = 0;
    int    core_cycle = 0;
    int    cycle_limit = 150000;
    real   period_ns = 1.111;

    function automatic bit [31:0] random32();
        return source.random32();
    endfunction

    function automatic int below(int n);
        return source.below(n);
    endfunction

    function automatic bit [255:0] random256();
        return source.random256();
    endfunction

    task automatic report_figures();
        real percent;
        if (valid_cycles == 0 || east_seen == 0) return;
        percent = 100.0 * accepted_writes / valid_cycles;
        $display("FIGURE west_accept_pct %0.2f", percent);
        $display("FIGURE commits %0d", commits);
        $display("FIGURE commits_under_writes %0d", commits_under_writes);
        $display("FIGURE latency_min_cycles %0d", latency_min);
        $display("FIGURE latency_max_cycles %0d", latency_max);
    endtask

    int requests = 0;
    int verdict_count [3] = '{0, 0, 0};
    int commits_under_writes = 0;
    int silent_requests = 0;

    task automatic finish_run();
        for (int d = 0; d < 3; d++) begin
            if (power_judged[d] == 0) fail($sformatf("the %s outputs were never judged under their first reset", power_domains[d]));
        end
        $display("power-up: outputs judged at reset at %0d core, %0d message and %0d AXI edges",
                 power_judged[0], power_judged[1], power_judged[2]);
        if (test_name == "workload") report_figures();
        $display("%s: %0d core cycles, %0d writes, %0d requests, %0d core resets", test_name, core_cycle, write_log.size(), requests, core_falls);
        $display("verdicts 0/1/2: %0d/%0d/%0d, measured commits %0d, of which between back-to-back writes to the interface %0d",
                 verdict_count[0], verdict_count[1], verdict_count[2], commits, commits_under_writes);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $finish;
    endtask

    function automatic void fail(string text);
        errors++;
        $display("BENCH FAIL %s cycle %0d (%0.1f ns): %s", test_name, core_cycle, $realtime, text);
        if (errors >= 40) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    // Clocks

    // Delays round to the 1 ps precision, so two equal halves would run 1.111
    // ns as 1.112 and 0.999 as 1.000. The low half takes the odd picosecond.
    initial begin
        real high;
        real low;
        void'($value$plusargs("period_ns=%f", period_ns));
        high = $floor(period_ns * 500.0 + 0.001) / 1000.0;
        low = period_ns - high;
        forever begin
            #(low);
            clk_core = 1;
            clk_axi = ~clk_axi;
            #(high);
            clk_core = 0;
        end
    end

    initial begin
        #0.37;
        forever #1.0 clk_msg = ~clk_msg;
    end

    // Scoreboard state

    tdisp_ref     model = new();
    write_source  source = new(model);
    tdisp_ref     before_model = new();
    tdisp_ref     trial_model = new();
    tdisp_ref     start_model = new();
    host_write_t  write_log [$];
    int           write_cycle [$];
    int           verdict_log [$];
    int           east_pending [$];
    int           checked_upto = 0;
    int           event_from = NO_EVENT;
    bit [63:0]    rng_pool [$];
    tdisp_reply     replies [$];
    int           core_epoch = 0;
    int           core_falls = 0;

    // orphaned request: fully sent, answer lost to a message reset
    bit           orphan_valid = 0;
    octet_t       orphan_message [$];

    // figures
    int  valid_cycles = 0;
    int  accepted_writes = 0;
    bit  measuring = 0;
    int  latency_min = 1000;
    int  latency_max = -1;
    int  commits = 0;
    int  east_seen = 0;

    function automatic string write_text(int index);
        host_write_t w;
        w = write_log[index];
        return $sformatf("write %0d (accepted cycle %0d, kind %0d addr %h strb %h)",
                         index, write_cycle[index], w.kind, w.addr, w.strb);
    endfunction

    // Checks every write whose verdict is in and that no open request can move
    function automatic void advance_scoreboard();
        int expected;
        while (checked_upto < write_log.size() && verdict_log[checked_upto] != UNSEEN &&
               checked_upto < event_from) begin
            expected = model.write(write_log[checked_upto]);
            if (expected != verdict_log[checked_upto]) begin
                fail($sformatf("%s: verdict expected %0d, seen %0d (iface %0d, state now %0d)",
                               write_text(checked_upto), expected, verdict_log[checked_upto],
                               model.iface, model.state[model.iface]));
            end
            checked_upto++;
        end
    endfunction

    function automatic void core_reset_done();
        model.reset_core();
        east_pending.delete();
        checked_upto = write_log.size();
        event_from = NO_EVENT;
        orphan_valid = 0;
        rng_pool.delete();
        source.clear_image();
        core_epoch++;
    endfunction

    // Power-up
    // A domain's first reset, held from power-up or first taken low later,
    // must bring that domain's outputs to their reset values by the edge that
    // the specification gives, and keep them there while the pin stays low.
    // Edges are counted at the rising edge and the outputs are read at the
    // falling edge after it. A domain's ports are judged by the other rules
    // only from then on.

    localparam int  POWER_AXI_EDGE = 4;
    localparam int  POWER_MSG_EDGE = 4;
    localparam int  POWER_CORE_EDGE = 11;
    localparam real POWER_CORE_NS = 30.0;

    bit  core_defined = 0;
    bit  msg_defined = 0;
    bit  axi_defined = 0;
    int  power_judged [3] = '{0, 0, 0};
    string power_domains [3] = '{"core", "message", "AXI"};

    // core: edge 11 with rst_msg_n low from power-up too, else 30 ns
    int  core_first_edges = 0;
    bit  core_first_over = 0;
    real core_first_from = 0.0;
    bit  core_low_from_start = 1;
    bit  msg_low_from_start = 1;
    bit  core_fast = 0;

    always @(negedge rst_core_n) begin
        if (core_first_edges == 0 && !core_first_over) core_first_from = $realtime;
    end

    always @(posedge clk_core) begin
        if (rst_core_n) core_low_from_start = 0;
        if (rst_msg_n) msg_low_from_start = 0;
        if (!core_first_over) begin
            if (!rst_core_n) begin
                core_first_edges++;
                if (core_first_edges == POWER_CORE_EDGE) core_fast = core_low_from_start && msg_low_from_start;
            end else if (core_first_edges > 0) core_first_over = 1;
        end
    end

    always @(negedge clk_core) begin
        if (!core_first_over && !rst_core_n && core_first_edges > 0 &&
            (core_fast || $realtime - core_first_from >= POWER_CORE_NS)) begin
            core_defined = 1;
            power_judged[0]++;
            if (west_ready !== 1'b0 || rng_ready !== 1'b0 || east_valid !== 1'b0 || east_kind !== 1'b0 || east_verdict !== 2'd0) begin
                fail($sformatf("power-up: core outputs not at reset at edge %0d (%0.1f ns into reset): west_ready %b rng_ready %b east_valid %b east_kind %b east_verdict %b",
                               core_first_edges, $realtime - core_first_from, west_ready, rng_ready, east_valid, east_kind, east_verdict));
            end
        end
    end

    // message side
    int  msg_first_edges = 0;
    bit  msg_first_over = 0;

    always @(posedge clk_msg) begin
        if (!msg_first_over) begin
            if (!rst_msg_n) msg_first_edges++;
            else if (msg_first_edges > 0) msg_first_over = 1;
        end
    end

    always @(negedge clk_msg) begin
        if (!msg_first_over && !rst_msg_n && msg_first_edges >= POWER_MSG_EDGE) begin
            msg_defined = 1;
            power_judged[1]++;
            if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || rsp_keep !== 16'd0 || rsp_last !== 1'b0) begin
                fail($sformatf("power-up: message outputs not at reset at edge %0d: req_ready %b rsp_valid %b rsp_keep %h rsp_last %b",
                               msg_first_edges, req_ready, rsp_valid, rsp_keep, rsp_last));
            end
        end
    end

    // AXI side
    int  axi_first_edges = 0;
    bit  axi_first_over = 0;

    always @(posedge clk_axi) begin
        if (!axi_first_over) begin
            if (!rst_axi_n) axi_first_edges++;
            else if (axi_first_edges > 0) axi_first_over = 1;
        end
    end

    always @(negedge clk_axi) begin
        if (!axi_first_over && !rst_axi_n && axi_first_edges >= POWER_AXI_EDGE) begin
            axi_defined = 1;
            power_judged[2]++;
            if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'd0 ||
                axi_bresp !== 2'd0 || axi_rdata !== 32'd0 || axi_rresp !== 2'd0) begin
                fail($sformatf("power-up: AXI outputs not at reset at edge %0d: readies %b%b%b bvalid %b rvalid %b bresp %h rdata %h rresp %h",
                               axi_first_edges, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                               axi_bresp, axi_rdata, axi_rresp));
            end
        end
    end

    // Core domain: west driver, east checker, reset rules

    int  since_fall = 1000000;
    int  since_release = 1000000;
    bit  pin_low = 0;
    bit  resetting = 0;
    bit  reset_pending = 0;
    int  ready_fall = -1;
    bit  west_up = 0;
    host_write_t west_current;
    host_write_t west_queue [$];
    real last_core_time = 0.0;

    // Core reset alone, edge by edge as the Resets section counts it: the stop
    // request at core edge 4, req_ready falling at the third clk_msg edge after
    // that, and the core reset asserting at the third core edge after that.
    // Crossings are counted from the first edge strictly later than the event.
    int  alone_stage = 0;
    real alone_stop_time = 0.0;
    int  alone_msg_edges = 0;
    real alone_msg_time = 0.0;
    int  alone_core_edges = 0;
    int  core_assert_edge = -1;
    int  core_assert_count = 0;
    real core_assert_time = -1.0;
    bit  core_in_reset = 0;
    real core_rise_time = 0.0;

    // Message drop edge: the third core edge after the message reset asserts
    bit  drop_pending = 0;
    real drop_msg_time = 0.0;
    int  drop_core_edges = 0;
    int  drop_edge = -1;

    // a core edge at which no write is offered
    int  west_gap = -1;

    // a new fall starts the count again at the next core edge
    always @(negedge rst_core_n) alone_stage = 0;

    always @(posedge clk_core) begin
        host_write_t w;
        int index;
        int latency;

        core_cycle = core_cycle + 1;
        last_core_time = $realtime;
        if (core_cycle > cycle_limit) begin
            fail("watchdog: cycle limit reached");
            finish_run();
        end

        // reset rules, counted in edges after the pin changed
        if (!rst_core_n) begin
            if (!pin_low) begin
                alone_stage = !resetting && rst_msg_n && core_defined ? 1 : 0;
                core_assert_edge = -1;
                core_falls++;
                since_fall = 0;
                resetting = 1;
                reset_pending = 1;
                ready_fall = -1;
            end
            pin_low = 1;
            since_release = 0;
        end else if (pin_low) begin
            pin_low = 0;
            since_release = 0;
        end
        if (since_fall < 1000000) since_fall++;
        if (!pin_low && since_release < 1000000) since_release++;
        if (!pin_low && since_release > 4) core_in_reset = 0;

        if (alone_stage > 0 && alone_stage < 4 && !rst_msg_n) begin
            alone_stage = 0;
        end else if (alone_stage == 1 && since_fall == 4) begin
            alone_stop_time = $realtime;
            alone_msg_edges = 0;
            alone_stage = 2;
        end else if (alone_stage == 3 && $realtime > alone_msg_time) begin
            alone_core_edges++;
            if (alone_core_edges == 3) begin
                core_assert_edge = core_cycle;
                core_assert_count = since_fall;
                core_assert_time = $realtime;
                core_in_reset = 1;
                alone_stage = 4;
            end
        end
        if (drop_pending && $realtime > drop_msg_time) begin
            drop_core_edges++;
            if (drop_core_edges == 3) begin
                drop_edge = core_cycle;
                drop_pending = 0;
            end
        end

        // no write or word taken after the edge at which the core reset asserted
        if (resetting && (reset_pending || !west_ready) && core_assert_edge >= 0 && core_cycle > core_assert_edge) begin
            if (west_valid && west_ready) begin
                fail($sformatf("west took a write at core edge %0d after rst_core_n fell, the core reset asserted at edge %0d",
                               since_fall, core_assert_count));
            end
            if (rng_valid && rng_ready) begin
                fail($sformatf("rng took a word at core edge %0d after rst_core_n fell, the core reset asserted at edge %0d",
                               since_fall, core_assert_count));
            end
            if (core_cycle == core_assert_edge + 1 && (west_ready || rng_ready)) begin
                fail($sformatf("west_ready %b rng_ready %b after core edge %0d, at which the core reset asserted",
                               west_ready, rng_ready, core_assert_count));
            end
            if (core_cycle == core_assert_edge + 2 && east_valid) begin
                fail($sformatf("east_valid after core edge %0d, the edge after the core reset asserted", since_fall - 1));
            end
        end

        if (resetting && !reset_pending && west_ready) resetting = 0;
        if (resetting) begin
            if (since_fall > CORE_GRACE && core_defined) begin
                if (west_valid && west_ready) fail("west accepted a write during core reset");
                if (rng_valid && rng_ready) fail("rng accepted a word during core reset");
                if (east_valid) fail("east_valid during core reset");
            end
            if (core_defined && !west_ready && ready_fall < 0) begin
                ready_fall = core_cycle - 1;
                west_up = 0;
            end
            if (reset_pending && !pin_low && since_fall > CORE_GRACE) begin
                core_reset_done();
                reset_pending = 0;
            end
            if (ready_fall >= 0 && !pin_low && since_release <= LIVE_INIT && west_ready) begin
                fail($sformatf("west_ready high %0d cycles after core reset, before the image clear ends", since_release));
            end
        end
        if (core_defined) begin
            if (rng_ready && !west_up) fail("rng_ready high before west_ready after core reset");
            if (west_ready) west_up = 1;
            else if (west_up && !resetting) begin
                fail("west_ready fell outside a core reset");
                west_up = 0;
            end

            // west accept
            if (west_valid && measuring) valid_cycles++;
            if (west_valid && west_ready) begin
                index = write_log.size();
                write_log.push_back(west_current);
                write_cycle.push_back(core_cycle);
                verdict_log.push_back(UNSEEN);
                east_pending.push_back(index);
                if (measuring) accepted_writes++;
            end

            // east check
            if (east_valid) begin
                if (east_pending.size() == 0) begin
                    fail("east_valid with no write in flight");
                end else begin
                    index = east_pending.pop_front();
                    w = write_log[index];
                    latency = core_cycle - 1 - write_cycle[index];
                    east_seen++;
                    if (latency < latency_min) latency_min = latency;
                    if (latency > latency_max) latency_max = latency;
                    if (latency != 6) fail($sformatf("%s: latency %0d cycles", write_text(index), latency));
                    if (east_kind != w.kind || east_addr != w.addr || east_rid != w.rid ||
                        east_data != w.data || east_strb != w.strb) begin
                        fail($sformatf("%s: east payload differs (kind %0d addr %h rid %h strb %h)",
                                       write_text(index), east_kind, east_addr, east_rid, east_strb));
                    end
                    if (east_verdict == 3) fail($sformatf("%s: verdict 3", write_text(index)));
                    verdict_log[index] = east_verdict;
                    if (east_verdict != 3) verdict_count[east_verdict]++;
                    advance_scoreboard();
                end
            end
        end
        // only the writes taken at the edge west_ready fell and the five before it may be dropped
        if (east_pending.size() > 0 && core_cycle - write_cycle[east_pending[0]] > 7) begin
            index = east_pending.pop_front();
            if (resetting && ready_fall >= 0 && write_cycle[index] >= ready_fall - 5) begin
                verdict_log[index] = LOST;
            end else begin
                fail($sformatf("%s never left east", write_text(index)));
                verdict_log[index] = LOST;
                advance_scoreboard();
            end
        end

        // west drive
        if (!west_valid || west_ready) begin
            if (core_cycle + 1 == west_gap) begin
                west_valid <= 0;
            end else if (west_queue.size() > 0 || source.mode != STREAM_OFF) begin
                if (west_queue.size() > 0) w = west_queue.pop_front();
                else w = source.next_write();
                source.follow_image(w);
                west_current = w;
                west_valid <= 1;
                west_kind <= w.kind;
                west_addr <= w.addr;
                west_rid <= w.rid;
                west_data <= w.data;
                west_strb <= w.strb;
            end else begin
                west_valid <= 0;
                west_data <= random256();
            end
        end
    end

    // Entropy source

    bit rng_on = 1;

    always @(posedge clk_core) begin
        if (core_defined && rng_valid && rng_ready) rng_pool.push_back(rng_data);
        if (!rng_valid || rng_ready) begin
            rng_valid <= rng_on;
            rng_data <= {random32(), random32()};
        end
    end

    // No AR, AW or W from the core edge at which the core reset asserts, as
    // the Core reset alone table counts it, to edge 4 after rst_core_n rises,
    // nor after core edge 4 while rst_core_n stays low. Checked half a cycle
    // late so that both clock blocks have seen the edge.
    always @(negedge clk_core) begin
        if (axi_request_time == last_core_time && core_defined) begin
            if (core_in_reset && axi_request_time >= core_assert_time) begin
                fail($sformatf("AXI handshake on%s at core edge %0d after rst_core_n fell, the core reset asserted at edge %0d",
                               axi_request_channels, core_assert_count + core_cycle - core_assert_edge, core_assert_count));
            end else if (pin_low && since_fall > 4 && since_fall < 1000000) begin
                fail($sformatf("AXI handshake on%s at core edge %0d after rst_core_n fell, the readies fall at edge 3 or 4",
                               axi_request_channels, since_fall));
            end
        end
    end

    // Message domain: response collector and reset rules

    int       msg_low = 0;
    int       core_low_msg = 0;
    int       rsp_hold_after = -1;
    int       rsp_beats = 0;
    bit       rsp_stall = 0;
    bit       rsp_open = 0;
    bit       rsp_waiting = 0;
    int       rsp_falls = 0;
    tdisp_reply rsp_partial = new();

    int       msg_rise = 1000000;
    int       msg_pulse = 0;
    int       core_rise_msg = 1000000;
    int       core_pulse_msg = 0;

    always @(posedge clk_msg) begin
        if (!rst_msg_n) begin
            msg_low++;
            msg_rise = 0;
        end else begin
            if (msg_low > 0) msg_pulse = msg_low;
            msg_low = 0;
            if (msg_rise < 1000000) msg_rise++;
        end
        if (!rst_core_n) begin
            core_low_msg++;
            core_rise_msg = 0;
        end else begin
            if (core_low_msg > 0) core_pulse_msg = core_low_msg;
            core_low_msg = 0;
            if (core_rise_msg < 1000000) core_rise_msg++;
        end

        // the first reset is judged by the power-up edge
        if (msg_low > (msg_defined ? MSG_GRACE : POWER_MSG_EDGE)) begin
            if (req_valid && req_ready) fail($sformatf("req accepted %0d edges into message reset", msg_low));
            if (rsp_valid && rsp_ready) fail($sformatf("rsp beat taken %0d edges into message reset", msg_low));
            else if (rsp_valid) fail($sformatf("rsp_valid %0d edges into message reset", msg_low));
        end
        if (!rst_msg_n && msg_low == 3 && rst_core_n && msg_defined && core_defined) begin
            drop_pending = 1;
            drop_msg_time = $realtime;
            drop_core_edges = 0;
            drop_edge = -1;
        end

        // core reset alone: req_ready falls at the third edge after the stop
        // request, and no response starts after that while the core is in reset
        if (alone_stage == 2 && $realtime > alone_stop_time) begin
            alone_msg_edges++;
            if (alone_msg_edges == 3) begin
                alone_msg_time = $realtime;
                alone_core_edges = 0;
                alone_stage = 3;
            end
        end else if (alone_stage >= 3 && rst_msg_n && (!rst_core_n || $realtime < core_rise_time + 17.0)) begin
            if (req_valid && req_ready) begin
                fail($sformatf("req took a beat %0.1f ns after the clk_msg edge at which req_ready falls for the core reset",
                               $realtime - alone_msg_time));
            end
            if (rsp_valid && !rsp_open && $realtime > alone_msg_time + 3.0) begin
                fail($sformatf("a response started %0.1f ns after the clk_msg edge at which the message side stops for the core reset",
                               $realtime - alone_msg_time));
            end
        end
        if (rst_msg_n && msg_rise <= MSG_REOPEN && msg_pulse >= 8 && req_valid && req_ready) fail($sformatf("req accepted %0d edges after message reset", msg_rise));
        if (core_low_msg > CORE_GRACE_MSG && req_valid && req_ready) fail("req accepted during core reset");
        if (rst_core_n && core_rise_msg <= 8 && core_pulse_msg > CORE_GRACE_MSG && req_valid && req_ready) fail($sformatf("req accepted %0d edges after core reset", core_rise_msg));

        // Responses come from the core, so both sides must have been reset.
        if (!msg_defined || !core_defined) begin
            rsp_waiting = 0;
        end else if (!rst_msg_n) begin
            if (rsp_open && rsp_partial.bytes.size() > 0) begin
                rsp_partial.cut = 1;
                replies.push_back(rsp_partial);
            end
            rsp_partial = new();
            rsp_open = 0;
            rsp_waiting = 0;
            rsp_beats = 0;
        end else begin
            if (rsp_waiting && !rsp_valid && rsp_falls == core_falls) fail("rsp_valid withdrawn before its handshake");
            if (rsp_valid && !rsp_open) begin
                rsp_open = 1;
                rsp_falls = core_falls;
                rsp_partial.first_beat_writes = write_log.size();
            end
            if (rsp_valid && rsp_ready) begin
                rsp_beats++;
                if (rsp_last && rsp_keep == 0) begin
                    if (rsp_falls == core_falls && rst_core_n) fail("closing beat without a core reset");
                    if (rsp_data != 0) fail("closing beat with data");
                    rsp_partial.cut = 1;
                end else begin
                    if (!rsp_last && rsp_keep != 16'hFFFF) fail($sformatf("rsp beat with keep %h before the last", rsp_keep));
                    if (rsp_last && ((rsp_keep & (rsp_keep + 16'd1)) != 0 || rsp_keep == 0)) fail($sformatf("rsp last keep %h", rsp_keep));
                    for (int k = 0; k < 16; k++) if (rsp_keep[k]) rsp_partial.bytes.push_back(rsp_data[8 * k +: 8]);
                end
                if (rsp_last) begin
                    replies.push_back(rsp_partial);
                    rsp_partial = new();
                    rsp_open = 0;
                    rsp_beats = 0;
                end
            end
            rsp_waiting = rsp_valid && !rsp_ready;
        end

        if (rsp_hold_after >= 0 && rsp_beats >= rsp_hold_after) rsp_ready <= 0;
        else if (rsp_stall) rsp_ready <= below(4) != 0;
        else rsp_ready <= 1;
    end

    // Request driver. The test procedures queue beats and this block drives
    // them. The last beat's handshake opens the request's window.

    bit [144:0] request_beats [$];
    int         request_taken = 0;
    int         request_cuts = 0;
    int         sent_writes = 0;
    int         sent_pool = 0;

    bit request_reset = 0;

    // Flood: requests back to back, offered in every cycle and held through
    // message resets. Version requests, some of them long, and with
    // flood_report set reports of 100 bytes of function 2, whose nine-beat
    // answers keep the response stream busy. They change no state, so the
    // scoreboard does not wait for them, and their answers are discarded.
    bit request_flood = 0;
    bit flood_refill = 0;
    bit flood_report = 0;
    int flood_count = 0;

    function automatic void queue_flood_request();
        octet_t bytes [$];
        int length;
        bit report;
        bit [144:0] beat;
        report = flood_report && flood_count % 3 != 1;
        length = report ? 32 : flood_count % 3 == 1 ? 150 : 28;
        flood_count++;
        for (int b = 0; b < length; b++) bytes.push_back(8'h00);
        bytes[0] = 8'h12;
        bytes[1] = 8'hFE;
        bytes[4] = 8'h03;
        bytes[6] = 8'h02;
        bytes[7] = 8'h01;
        bytes[9] = 8'(length - 11);
        bytes[11] = 8'h01;
        bytes[12] = 8'h10;
        bytes[13] = report ? 8'h84 : 8'h81;
        bytes[16] = 8'(model.rid_first + 16'(report ? 2 : 0));
        bytes[17] = 8'((model.rid_first + 16'(report ? 2 : 0)) >> 8);
        if (report) bytes[30] = 8'd100;
        for (int index = 0; index < (length + 15) / 16; index++) begin
            beat = 0;
            beat[144] = index == (length + 15) / 16 - 1;
            for (int k = 0; k < 16; k++) begin
                if (16 * index + k < length) begin
                    beat[8 * k +: 8] = bytes[16 * index + k];
                    beat[128 + k] = 1'b1;
                end
            end
            request_beats.push_back(beat);
        end
    endfunction

    always @(posedge clk_msg) begin
        if (!rst_msg_n && !request_flood) begin
            if (!request_reset) begin
                request_cuts++;
                request_beats.delete();
            end
            request_reset = 1;
            req_valid <= 0;
        end else begin
            request_reset = 0;
            if (req_valid && req_ready) begin
                request_taken++;
                if (req_last) begin
                    sent_writes = write_log.size();
                    sent_pool = rng_pool.size();
                    if (event_from == NO_EVENT && !request_flood) event_from = sent_writes;
                end
            end
            if (!req_valid || req_ready) begin
                if (flood_refill && request_beats.size() == 0) queue_flood_request();
                if (request_beats.size() > 0) begin
                    {req_last, req_keep, req_data} <= request_beats.pop_front();
                    req_valid <= 1;
                end else begin
                    req_valid <= 0;
                end
            end
        end
    end

    always @(posedge rst_core_n) core_rise_time = $realtime;

    // a request queued during a message reset is offered as the reset ends
    always @(posedge rst_msg_n) begin
        if (!request_flood && request_beats.size() > 0) begin
            {req_last, req_keep, req_data} <= request_beats.pop_front();
            req_valid <= 1;
        end
    end

    // AXI domain reset rules
    // The outputs seen at edge k are those left by edge k-1, so a rule that the
    // specification sets at edge AXI_GRACE is checked from count AXI_GRACE + 1.

    int axi_low = 0;
    int axi_rise = 1000000;
    int core_low_axi = 0;

    // handshakes, and the accesses in flight that may still be answered
    int axi_reads_taken = 0;
    int axi_writes_taken = 0;
    int axi_reads_open = 0;
    int axi_writes_open = 0;
    bit axi_address_held = 0;
    bit axi_data_held = 0;
    real axi_request_time = -1.0;
    string axi_request_channels = "";

    always @(posedge clk_axi) begin
        string channels;
        if (!rst_axi_n) begin
            axi_low++;
            axi_rise = 0;
        end else begin
            axi_low = 0;
            if (axi_rise < 1000000) axi_rise++;
        end
        if (!rst_core_n) core_low_axi++;
        else core_low_axi = 0;

        if (axi_defined) begin
            channels = "";
            if (axi_arvalid && axi_arready) channels = {channels, " AR"};
            if (axi_awvalid && axi_awready) channels = {channels, " AW"};
            if (axi_wvalid && axi_wready) channels = {channels, " W"};
            if (axi_rvalid && axi_rready) channels = {channels, " R"};
            if (axi_bvalid && axi_bready) channels = {channels, " B"};
            if ((axi_arvalid && axi_arready) || (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)) begin
                axi_request_time = $realtime;
                axi_request_channels = channels;
            end
            if (channels != "" && !rst_axi_n && axi_low > AXI_GRACE) begin
                fail($sformatf("handshake on%s at clk_axi edge %0d after rst_axi_n fell, the AXI reset asserted at edge %0d",
                               channels, axi_low, AXI_GRACE));
            end
            if (channels != "" && rst_axi_n && axi_rise <= AXI_REOPEN) begin
                fail($sformatf("handshake on%s at clk_axi edge %0d after rst_axi_n rose, the first access is at edge %0d",
                               channels, axi_rise, AXI_REOPEN + 1));
            end

            if (axi_rvalid && axi_rready) begin
                if (axi_reads_open == 0) fail("read data taken with no read in flight");
                else axi_reads_open--;
            end
            if (axi_bvalid && axi_bready) begin
                if (axi_writes_open == 0) fail("write response taken with no write in flight");
                else axi_writes_open--;
            end
            if (axi_arvalid && axi_arready) begin
                axi_reads_taken++;
                axi_reads_open++;
            end
            if (axi_awvalid && axi_awready) axi_address_held = 1;
            if (axi_wvalid && axi_wready) axi_data_held = 1;
            if (axi_address_held && axi_data_held) begin
                axi_writes_taken++;
                axi_writes_open++;
                axi_address_held = 0;
                axi_data_held = 0;
            end
            // nothing taken up to the edge at which the AXI reset asserts is answered
            if (!rst_axi_n && axi_low >= AXI_GRACE) begin
                axi_reads_open = 0;
                axi_writes_open = 0;
                axi_address_held = 0;
                axi_data_held = 0;
            end
        end
        if (rst_axi_n && axi_rise <= AXI_REOPEN) begin
            if (axi_awready || axi_wready || axi_arready) fail($sformatf("AXI ready %0d edges after AXI reset", axi_rise - 1));
        end
        // nothing is in flight after an AXI reset, so only a core reset keeps the readies low
        if (rst_axi_n && axi_rise == AXI_REOPEN + 1 && rst_core_n && core_low_axi == 0 && !resetting && core_defined) begin
            if (!(axi_awready && axi_wready && axi_arready)) fail($sformatf("AXI readies %b%b%b after edge %0d of the AXI reset release", axi_awready, axi_wready, axi_arready, AXI_REOPEN));
        end
        if (axi_low > (axi_defined ? AXI_GRACE : POWER_AXI_EDGE)) begin
            if (axi_awready || axi_wready || axi_arready) fail($sformatf("AXI ready after edge %0d of AXI reset", axi_low - 1));
            if (axi_bvalid || axi_rvalid) fail($sformatf("AXI response valid after edge %0d of AXI reset", axi_low - 1));
        end
        if (core_low_axi > CORE_GRACE_AXI && rst_axi_n && axi_defined) begin
            if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)) fail("AXI accepted during core reset");
            if (axi_bvalid && axi_bresp != 2) fail($sformatf("write answered %0d during core reset", axi_bresp));
            if (axi_rvalid && axi_rresp != 2) fail($sformatf("read answered %0d during core reset", axi_rresp));
            if (axi_rvalid && axi_rdata != 0) fail($sformatf("refused read returned %h during core reset", axi_rdata));
        end
    end

    // AXI master and reset pins, driven from always blocks. Driven from class
    // methods, the request signals never reached the DUT's combinational
    // logic in the simulator, and in an initial block it turns every
    // non-blocking write into a blocking one. The test procedures post
    // commands here and poll for the result.

    bit        axi_write_busy = 0;
    bit        axi_read_busy = 0;
    bit [11:0] write_addr;
    bit [31:0] write_data;
    bit        write_data_release = 0;
    bit [3:0]  write_strb;
    int        write_order;
    bit [1:0]  write_resp;
    bit        write_done;
    real       write_taken_time = 0.0;
    real       write_answer_time = 0.0;
    int        write_posted = 0;
    int        write_served = 0;
    bit [11:0] read_addr;
    int        read_at_release = 0;
    bit [31:0] read_data;
    bit [1:0]  read_resp;
    bit        read_done;
    int        read_posted = 0;
    int        read_served = 0;

    task automatic axi_write_body(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb, input int order,
                             output bit [1:0] resp, output bit done);
        bit address_sent;
        bit data_sent;
        int waited;
        done = 0;
        resp = 0;
        address_sent = 0;
        data_sent = 0;
        axi_awaddr <= addr;
        axi_wdata <= data;
        axi_wstrb <= strb;
        if (order != 2) axi_awvalid <= 1;
        if (order == 0 || order == 2) axi_wvalid <= 1;
        waited = 0;
        while (!(address_sent && data_sent)) begin
            @(posedge clk_axi);
            if (!rst_axi_n) break;
            if (axi_awvalid && axi_awready) begin
                address_sent = 1;
                axi_awvalid <= 0;
                if (order == 1) axi_wvalid <= 1;
            end
            if (order == 3 && address_sent && !data_sent && write_data_release) axi_wvalid <= 1;
            if (axi_wvalid && axi_wready) begin
                data_sent = 1;
                axi_wvalid <= 0;
                if (order == 2) axi_awvalid <= 1;
            end
            waited++;
            if (waited > 4000) begin
                fail($sformatf("AXI write %h never accepted", addr));
                break;
            end
        end
        if (address_sent && data_sent) write_taken_time = $realtime;
        if (address_sent && data_sent) begin
            waited = 0;
            while (1) begin
                @(posedge clk_axi);
                if (!rst_axi_n) break;
                if (axi_bvalid && axi_bready) begin
                    resp = axi_bresp;
                    done = 1;
                    write_answer_time = $realtime;
                    break;
                end
                waited++;
                if (waited > 4000) begin
                    fail($sformatf("AXI write %h never answered", addr));
                    break;
                end
            end
        end
        if (!rst_axi_n) begin
            axi_awvalid <= 0;
            axi_wvalid <= 0;
        end
    endtask

    task automatic axi_read_body(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done);
        int waited;
        done = 0;
        data = 0;
        resp = 0;
        if (read_at_release == 1) @(posedge rst_core_n);
        if (read_at_release == 2) @(posedge rst_axi_n);
        axi_araddr <= addr;
        axi_arvalid <= 1;
        waited = 0;
        while (1) begin
            @(posedge clk_axi);
            if (!rst_axi_n) break;
            if (axi_arvalid && axi_arready) begin
                axi_arvalid <= 0;
                break;
            end
            waited++;
            if (waited > 4000) begin
                fail($sformatf("AXI read %h never accepted", addr));
                break;
            end
        end
        waited = 0;
        while (rst_axi_n && waited <= 4000) begin
            @(posedge clk_axi);
            if (!rst_axi_n) break;
            if (axi_rvalid && axi_rready) begin
                data = axi_rdata;
                resp = axi_rresp;
                done = 1;
                break;
            end
            waited++;
            if (waited > 4000) fail($sformatf("AXI read %h never answered", addr));
        end
        if (!rst_axi_n) axi_arvalid <= 0;
    endtask

    // Loops: reads of ID and writes of the last map entry offered in every
    // cycle, held through AXI resets
    bit        axi_read_loop = 0;
    bit        axi_write_loop = 0;
    bit [31:0] loop_write_data = 32'h0000_0015;

    always begin
        while (write_posted == write_served && !axi_write_loop) @(posedge clk_axi);
        if (axi_write_loop) begin
            axi_awaddr <= 12'h1FC;
            axi_wdata <= loop_write_data;
            axi_wstrb <= 4'hF;
            axi_awvalid <= 1;
            axi_wvalid <= 1;
            while (axi_write_loop) @(posedge clk_axi);
            axi_awvalid <= 0;
            axi_wvalid <= 0;
        end else begin
            axi_write_body(write_addr, write_data, write_strb, write_order, write_resp, write_done);
            write_served = write_posted;
        end
    end

    always begin
        while (read_posted == read_served && !axi_read_loop) @(posedge clk_axi);
        if (axi_read_loop) begin
            axi_araddr <= 12'h000;
            axi_arvalid <= 1;
            while (axi_read_loop) @(posedge clk_axi);
            axi_arvalid <= 0;
        end else begin
            axi_read_body(read_addr, read_data, read_resp, read_done);
            read_served = read_posted;
        end
    end

    // Reset pins: which (0 core, 1 message, 2 AXI, 3 all), how many edges of
    // its own clock, and a delay in ns so the pin moves between edges.
    int  pulse_which;
    int  pulse_edges;
    real pulse_delay;
    int  pulse_posted = 0;
    int  pulse_served = 0;

    initial begin
        if ($test$plusargs("test=powerup")) begin
            rst_axi_n = 1;
            rst_msg_n = 1;
        end
        forever begin
            while (pulse_posted == pulse_served) @(posedge clk_core);
            #(pulse_delay);
            case (pulse_which)
                0: begin
                    rst_core_n = 0;
                    repeat (pulse_edges) @(posedge clk_core);
                    #(pulse_delay);
                    rst_core_n = 1;
                end
                1: begin
                    rst_msg_n = 0;
                    repeat (pulse_edges) @(posedge clk_msg);
                    #(pulse_delay);
                    rst_msg_n = 1;
                end
                2: begin
                    rst_axi_n = 0;
                    repeat (pulse_edges) @(posedge clk_axi);
                    #(pulse_delay);
                    rst_axi_n = 1;
                end
                default: begin
                    rst_core_n = 0;
                    rst_msg_n = 0;
                    rst_axi_n = 0;
                    repeat (pulse_edges) @(posedge clk_core);
                    #(pulse_delay);
                    rst_msg_n = 1;
                    rst_axi_n = 1;
                    repeat (3) @(posedge clk_core);
                    #(pulse_delay);
                    rst_core_n = 1;
                end
            endcase
            pulse_served = pulse_posted;
        end
    end

    // Test procedures live in a class so that the simulator compiles each
    // once, instead of copying a module task into every caller.
    class procedures;

        // AXI master

        // done is 0 when an AXI reset cut the access
        task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb, input int order,
                                 output bit [1:0] resp, output bit done);
            while (axi_write_busy) @(posedge clk_axi);
            axi_write_busy = 1;
            write_addr = addr;
            write_data = data;
            write_strb = strb;
            write_order = order;
            write_posted++;
            while (write_served != write_posted) @(posedge clk_axi);
            resp = write_resp;
            done = write_done;
            axi_write_busy = 0;
        endtask

        task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done);
            while (axi_read_busy) @(posedge clk_axi);
            axi_read_busy = 1;
            read_addr = addr;
            read_posted++;
            while (read_served != read_posted) @(posedge clk_axi);
            data = read_data;
            resp = read_resp;
            done = read_done;
            axi_read_busy = 0;
        endtask

        task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF, input int order = 0);
            bit [1:0] resp;
            bit done;
            bit refused;
            axi_write(addr, data, strb, order, resp, done);
            refused = model.reg_write(addr, data, strb);
            if (!done) fail($sformatf("AXI write %h cut short", addr));
            else if (resp != (refused ? 2'd2 : 2'd0)) fail($sformatf("AXI write %h = %h (strb %h): response expected %0d, seen %0d", addr, data, strb, refused ? 2 : 0, resp));
        endtask

        task automatic reg_check(input bit [11:0] addr);
            bit [31:0] data;
            bit [31:0] expected;
            bit [1:0] resp;
            bit done;
            bit refused;
            axi_read(addr, data, resp, done);
            expected = model.read_value(addr, refused);
            if (!done) fail($sformatf("AXI read %h cut short", addr));
            else if (resp != (refused ? 2'd2 : 2'd0)) fail($sformatf("AXI read %h: response expected %0d, seen %0d", addr, refused ? 2 : 0, resp));
            else if (data != expected) fail($sformatf("AXI read %h: expected %h, seen %h", addr, expected, data));
        endtask

        // Messages

        octet_t message [$];

        function automatic void build(input octet_t code, input int routing_id, input int length);
            message.delete();
            for (int b = 0; b < length; b++) message.push_back(8'h00);
            message[0] = 8'h12;
            message[1] = 8'hFE;
            message[4] = 8'h03;
            message[6] = 8'h02;
            message[7] = 8'h01;
            message[9] = 8'((length - 11) & 255);
            message[10] = 8'((length - 11) >> 8);
            message[11] = 8'h01;
            message[12] = 8'h10;
            message[13] = code;
            message[16] = 8'(routing_id);
            message[17] = 8'(routing_id >> 8);
            for (int b = 20; b < 28; b++) message[b] = 8'(random32());
        endfunction

        function automatic void put_field(int at, bit [255:0] value, int bytes);
            for (int b = 0; b < bytes; b++) message[at + b] = value[8 * b +: 8];
        endfunction

        int  keep_fault_beat = -1;
        bit [15:0] keep_fault_value = 0;
        int  sent_beats = 0;
        int  sent_falls = 0;

        // Sends one message; sent is 0 if a message reset cut it
        task automatic send_message(input octet_t bytes [$], input int gap, output bit sent);
            int beats;
            int at;
            int waited;
            int cuts;
            int target;
            bit [144:0] beat;
            beats = (bytes.size() + 15) / 16;
            sent = 0;
            sent_beats = 0;
            sent_falls = core_falls;
            cuts = request_cuts;
            target = request_taken;
            for (int index = 0; index < beats; index++) begin
                beat[144] = index == beats - 1;
                for (int k = 0; k < 16; k++) begin
                    at = 16 * index + k;
                    beat[8 * k +: 8] = at < bytes.size() ? bytes[at] : 8'(random32());
                    beat[128 + k] = at < bytes.size();
                end
                if (index == keep_fault_beat) beat[143:128] = keep_fault_value;
                if (request_cuts != cuts) return;
                request_beats.push_back(beat);
                target++;
                if (gap > 0 || index == beats - 1) begin
                    waited = 0;
                    while (request_taken < target && request_cuts == cuts && waited <= 20000) begin
                        @(posedge clk_msg);
                        waited++;
                    end
                    if (request_cuts != cuts) return;
                    if (waited > 20000) begin
                        fail("request beat never taken");
                        return;
                    end
                    sent_beats = index + 1;
                    repeat (gap) @(posedge clk_msg);
                end
            end
            sent = 1;
        endtask

        // Waits for the next answer; null after the timeout
        task automatic next_reply(input int timeout, output tdisp_reply reply);
            int waited;
            reply = null;
            waited = 0;
            while (replies.size() == 0 && waited < timeout) begin
                @(posedge clk_msg);
                waited++;
            end
            if (replies.size() > 0) reply = replies.pop_front();
        endtask

        function automatic bit same_reply(octet_t expected [$], tdisp_reply reply, output string why);
            int length;
            why = "";
            length = reply.bytes.size();
            if (reply.cut) begin
                if (length > expected.size()) begin
                    why = $sformatf("cut answer of %0d bytes is longer than the expected %0d", length, expected.size());
                    return 0;
                end
            end else if (length != expected.size()) begin
                why = $sformatf("length %0d, expected %0d", length, expected.size());
                return 0;
            end
            for (int b = 0; b < length; b++) begin
                if (reply.bytes[b] != expected[b]) begin
                    why = $sformatf("byte %0d is %h, expected %h", b, reply.bytes[b], expected[b]);
                    return 0;
                end
            end
            return 1;
        endfunction

        function automatic string bytes_text(octet_t bytes [$], int from, int count);
            string text;
            text = "";
            for (int b = from; b < from + count && b < bytes.size(); b++) text = {text, $sformatf("%h", bytes[b])};
            return text;
        endfunction

        // Finds the one point of the write stream, between the request's last
        // beat and the answer's first beat, at which the request takes effect so
        // that the answer and every verdict around it agree with the model.
        task automatic resolve(input octet_t bytes [$], input tdisp_reply reply, input int from_write,
                               input bit pool_full, input bit busy, output bit found, input bit bad_keep = 0);
            int epoch;
            int until_write;
            int variants;
            int expected;
            int waited;
            int taken;
            int interface_id;
            string why;
            string first_why;
            bit ok;

            found = 0;
            epoch = core_epoch;
            until_write = reply.first_beat_writes;
            waited = 0;
            while (epoch == core_epoch) begin
                advance_scoreboard();
                ok = checked_upto == event_from;
                for (int j = checked_upto; j < until_write && ok; j++) if (verdict_log[j] == UNSEEN) ok = 0;
                if (ok) break;
                @(posedge clk_core);
                waited++;
                if (waited == 20000) fail($sformatf("scoreboard stuck at write %0d of %0d (request from write %0d)",
                                                   checked_upto, write_log.size(), event_from));
            end
            if (epoch != core_epoch) return;
            start_model.copy_from(model);

            first_why = "";
            variants = orphan_valid ? 2 : 1;
            for (int variant = 0; variant < variants && !found; variant++) begin
                before_model.copy_from(model);
                before_model.rng_words = rng_pool;
                // an orphan either took effect or left no trace, its nonce included
                if (orphan_valid && variant == 1) before_model.request(orphan_message, 1, 0);
                for (int k = checked_upto; k <= until_write; k++) begin
                    if (k >= from_write) begin
                        trial_model.copy_from(before_model);
                        trial_model.request(bytes, pool_full, busy, bad_keep);
                        ok = same_reply(trial_model.response, reply, why);
                        if (!ok) why = $sformatf("answer %s", why);
                        for (int j = k; j < until_write && ok; j++) begin
                            expected = trial_model.write(write_log[j]);
                            if (expected != verdict_log[j]) begin
                                ok = 0;
                                why = $sformatf("%s: verdict expected %0d, seen %0d", write_text(j), expected, verdict_log[j]);
                            end
                        end
                        if (ok) begin
                            found = 1;
                            // a measured commit whose point has a lockable write to its
                            // interface at each of the two edges around it
                            if (measuring && trial_model.response.size() > 13 && trial_model.response[13] == 8'h03 &&
                                k > 0 && k < until_write && write_cycle[k] == write_cycle[k - 1] + 1) begin
                                interface_id = trial_model.func_map[int'({bytes[17], bytes[16]}) - int'(trial_model.rid_first)][5:0];
                                if (trial_model.lockable(write_log[k - 1]) && trial_model.iface == interface_id &&
                                    trial_model.lockable(write_log[k]) && trial_model.iface == interface_id) commits_under_writes++;
                            end
                            taken = rng_pool.size() - trial_model.rng_words.size();
                            model.copy_from(trial_model);
                            break;
                        end
                        if (first_why == "") first_why = $sformatf("at write %0d: %s", k, why);
                    end
                    if (k == until_write) break;
                    expected = before_model.write(write_log[k]);
                    if (expected != verdict_log[k]) begin
                        if (first_why == "") first_why = $sformatf("%s: verdict expected %0d, seen %0d", write_text(k), expected, verdict_log[k]);
                        break;
                    end
                end
            end

            if (found) begin
                repeat (taken) void'(rng_pool.pop_front());
            end else begin
                fail($sformatf("request %h for function %h: no point in writes %0d..%0d fits (%s); answer %s%s",
                               bytes.size() > 13 ? bytes[13] : 8'h00, bytes.size() > 17 ? {bytes[17], bytes[16]} : 16'h0,
                               from_write, until_write, first_why, bytes_text(reply.bytes, 0, 40), reply.cut ? " (cut)" : ""));
                // carry on as if the request took effect after the last write
                model.copy_from(start_model);
                for (int j = checked_upto; j < until_write; j++) void'(model.write(write_log[j]));
                model.rng_words = rng_pool;
                model.request(bytes, pool_full, busy, bad_keep);
                repeat (rng_pool.size() - model.rng_words.size()) void'(rng_pool.pop_front());
            end
            checked_upto = until_write;
            event_from = NO_EVENT;
            orphan_valid = 0;
            advance_scoreboard();
        endtask

        int     last_code = 0;
        int     last_error = 0;
        tdisp_reply last_reply;

        // One request and its checked answer. last_code and last_error give the
        // answer's response code and TDISP error code.
        task automatic exchange(input octet_t bytes [$], input bit busy = 0, input int gap = 0);
            bit sent;
            bit found;
            int from_write;
            bit pool_full;
            tdisp_reply reply;
            send_message(bytes, gap, sent);
            if (!sent) begin
                fail("request cut by a message reset");
                return;
            end
            from_write = sent_writes;
            pool_full = sent_pool >= 4;
            next_reply(4000, reply);
            last_reply = reply;
            requests++;
            if (reply != null) silent_requests = 0;
            if (reply == null) begin
                fail($sformatf("no answer to request %h", bytes[13]));
                silent_requests++;
                if (silent_requests >= 3) begin
                    $display("BENCH FAIL: the message path gives no answers");
                    finish_run();
                end
                event_from = NO_EVENT;
                last_code = -1;
                return;
            end
            resolve(bytes, reply, from_write, pool_full, busy, found, keep_fault_beat >= 0);
            last_code = reply.bytes.size() > 13 ? int'(reply.bytes[13]) : -1;
            last_error = reply.bytes.size() > 31 && last_code == 'h7F ?
                         int'({reply.bytes[31], reply.bytes[30], reply.bytes[29], reply.bytes[28]}) : 0;
        endtask

        function automatic int rid(int f);
            return int'(model.rid_first) + f;
        endfunction

        task automatic tdisp_version(int f);
            build(8'h81, rid(f), 28);
            exchange(message);
        endtask

        task automatic tdisp_capabilities(int f);
            build(8'h82, rid(f), 32);
            put_field(28, random32(), 4);
            exchange(message);
        endtask

        task automatic tdisp_lock(int f, bit [63:0] offset = 0, bit flag = 0);
            build(8'h83, rid(f), 48);
            put_field(28, 256'(flag), 2);
            message[30] = 8'(random32());
            put_field(32, 256'(offset), 8);
            put_field(40, 256'({random32(), random32()}), 8);
            exchange(message);
            if (last_code == 'h03 && measuring) commits++;
        endtask

        task automatic tdisp_report(int f, int offset = 0, int length = 100, bit busy = 0);
            build(8'h84, rid(f), 32);
            put_field(28, 256'(offset), 2);
            put_field(30, 256'(length), 2);
            exchange(message, busy);
        endtask

        task automatic tdisp_state(int f);
            build(8'h85, rid(f), 28);
            exchange(message);
        endtask

        task automatic tdisp_start(int f, bit wrong = 0);
            build(8'h86, rid(f), 60);
            put_field(28, model.nonce[model.func_map[f][5:0]] ^ 256'(wrong), 32);
            exchange(message);
        endtask

        task automatic tdisp_stop(int f);
            build(8'h87, rid(f), 28);
            exchange(message);
        endtask

        // Stream and scoreboard helpers

        task automatic core_cycles(int n);
            repeat (n) @(posedge clk_core);
        endtask

        // Stops the generator and waits until every write has left east and been checked
        task automatic drain();
            int waited;
            source.mode = STREAM_OFF;
            waited = 0;
            while ((west_valid || west_queue.size() > 0 || east_pending.size() > 0 ||
                    checked_upto < write_log.size()) && waited < 2000) begin
                @(posedge clk_core);
                waited++;
            end
            if (waited >= 2000) fail($sformatf("stream did not drain: %0d in flight, checked %0d of %0d",
                                              east_pending.size(), checked_upto, write_log.size()));
            core_cycles(4);
        endtask

        task automatic send_write(host_write_t w);
            west_queue.push_back(w);
            while (west_queue.size() > 0) @(posedge clk_core);
        endtask

        task automatic pulse(int which, int edges, real delay);
            pulse_which = which;
            pulse_edges = edges;
            pulse_delay = delay;
            pulse_posted++;
            while (pulse_served != pulse_posted) @(posedge clk_core);
        endtask

        task automatic power_on();
            pulse(3, 20, 0.2);
            wait_west_up();
        endtask

        task automatic wait_west_up();
            int waited;
            waited = 0;
            while ((resetting || !west_ready) && waited < 2000) begin
                @(posedge clk_core);
                waited++;
            end
            if (!west_ready) fail("west_ready never rose after core reset");
            core_cycles(2);
        endtask

        localparam bit [63:0] BAR_BASE = 64'h0000_0080_0000_0000;

        task automatic configure();
            reg_write(12'h020, 32'h0000_0100);
            reg_write(12'h024, BAR_BASE[31:0]);
            reg_write(12'h028, BAR_BASE[63:32]);
            reg_write(12'h02C, 32'd16);
            reg_write(12'h030, 32'h0000_0040);
            reg_write(12'h034, 32'h0005_02A0);
            reg_write(12'h040 + 4 * 3, 32'h0000_FFFF);
            reg_write(12'h040 + 4 * 7, 32'h0000_0000);
            reg_write(12'h040 + 4 * 12, 32'hFF00_FF00);
            reg_write(12'h040 + 4 * 14, 32'h0F0F_0F0F);
            map_functions();
        endtask

        task automatic map_functions();
            for (int f = 0; f < 16; f++) reg_write(12'h100 + 12'(4 * f), 32'h8000_0000 | 32'(f));
            reg_write(12'h100 + 4 * 20, 32'h0000_0015);
            reg_write(12'h100 + 4 * 21, 32'h8000_0021);
        endtask

        // Lock and start the background interfaces that the mixed stream writes
        task automatic lock_background();
            for (int f = source.locked_first; f < source.locked_first + source.locked_count; f++) begin
                tdisp_lock(f, 64'(f) << 12, 1);
                tdisp_start(f);
            end
        endtask

        function automatic int iface_state(int f);
            return model.state[model.func_map[f][5:0]];
        endfunction

        // Puts function f's interface into the given state
        task automatic goto_state(int f, int target);
            host_write_t w;
            tdisp_stop(f);
            if (target == 0) return;
            tdisp_lock(f, 64'h0000_0000_0012_3000, 0);
            if (target == 1) return;
            if (target == 2) begin
                tdisp_start(f);
                return;
            end
            drain();
            w = source.block_write(f, 0, 32'h0000_000F, 2);
            send_write(w);
            drain();
            if (iface_state(f) != 3) fail($sformatf("function %0d did not reach ERROR", f));
        endtask

        task automatic check_states();
            for (int k = 0; k < 4; k++) reg_check(12'h080 + 12'(4 * k));
        endtask

        task automatic check_map();
            for (int f = 0; f < 64; f++) reg_check(12'h100 + 12'(4 * f));
        endtask

        task automatic check_errors();
            reg_check(12'h008);
            reg_check(12'h00C);
            reg_check(12'h010);
            reg_check(12'h014);
            reg_check(12'h018);
        endtask


        // Runs

        // Each LOCK is sent into a stream of writes to its own interface alone,
        // kept until the answer is in, so that every cycle of the window in which
        // the commit can fall carries a lockable write to that interface. The
        // other requests meet the mixed stream. +stream=others sends every write
        // elsewhere instead, which leaves no commit under writes.
        task automatic run_workload();
            int iteration;
            int f;
            string stream;
            stream_mode_t around_lock;
            stream_mode_t between_locks;
            around_lock = STREAM_TARGET;
            between_locks = STREAM_MIXED;
            if ($value$plusargs("stream=%s", stream)) begin
                if (stream == "others") begin
                    around_lock = STREAM_OTHERS;
                    between_locks = STREAM_OTHERS;
                end else fail({"unknown stream ", stream});
            end
            power_on();
            configure();
            lock_background();
            source.locked_first = 8;
            source.locked_count = 4;
            source.change_rate = 8;
            source.mode = between_locks;
            measuring = 1;
            iteration = 0;
            while (commits < 66 && iteration < 200) begin
                f = iteration % 8;
                source.target = f;
                tdisp_stop(f);
                source.mode = around_lock;
                tdisp_lock(f, {random32(), random32()} & 64'h0000_00FF_FFFF_F000, 1'(iteration % 3 == 0));
                source.mode = between_locks;
                if (iteration % 2 == 0) tdisp_report(f);
                else tdisp_report(f, below(100), below(120));
                if (iteration % 3 == 1) tdisp_start(f);
                if (iteration % 5 == 0) tdisp_state(f);
                iteration++;
            end
            measuring = 0;
            drain();
            check_states();
            check_errors();
        endtask

        task automatic run_codes();
            octet_t codes [$];
            octet_t held_request [$];
            int held_from;
            int held_pool;
            int f;
            bit sent;
            bit found;
            tdisp_reply reply;
            codes = '{8'h81, 8'h82, 8'h83, 8'h84, 8'h85, 8'h86, 8'h87, 8'h88, 8'h89, 8'h8A, 8'h8B, 8'h80, 8'h8C, 8'h01, 8'hFF};
            power_on();
            configure();
            f = 21;
            for (int target = 0; target < 4; target++) begin
                foreach (codes[c]) begin
                    goto_state(f, target);
                    build(codes[c], rid(f), model.expected_length(codes[c]) > 0 ? model.expected_length(codes[c]) : 28);
                    if (codes[c] == 8'h86) put_field(28, model.nonce[model.func_map[f][5:0]], 32);
                    if (codes[c] == 8'h84) put_field(30, 256'd100, 2);
                    exchange(message);
                    // wrong length for the code
                    goto_state(f, target);
                    build(codes[c], rid(f), (model.expected_length(codes[c]) > 0 ? model.expected_length(codes[c]) : 28) + 4);
                    exchange(message);
                end
                // every code for an unmapped, a disabled and an out-of-range function
                foreach (codes[c]) begin
                    build(codes[c], rid(30), model.expected_length(codes[c]) > 0 ? model.expected_length(codes[c]) : 28);
                    exchange(message);
                end
                build(8'h85, rid(20), 28);
                exchange(message);
                build(8'h85, int'(model.rid_first) - 1, 28);
                exchange(message);
                build(8'h85, rid(64), 28);
                exchange(message);
                tdisp_state(f);
            end

            // framing
            goto_state(f, 1);
            for (int fault = 0; fault < 12; fault++) begin
                build(8'h85, rid(f), 28);
                case (fault)
                    0: message[1] = 8'hFF;
                    1: message[4] = 8'h04;
                    2: message[5] = 8'h01;
                    3: message[6] = 8'h03;
                    4: message[7] = 8'h02;
                    5: message[8] = 8'h01;
                    6: message[9] = message[9] + 8'd1;
                    7: message[11] = 8'h02;
                    8: message[12] = 8'h11;
                    9: message[10] = 8'h01;
                    10: message[12] = 8'h20;
                    default: message[9] = message[9] - 8'd1;
                endcase
                exchange(message);
            end

            // truncated and long messages
            build(8'h83, rid(f), 48);
            message = message[0:39];
            exchange(message);
            build(8'h85, rid(f), 28);
            message = message[0:19];
            message[9] = 8'd9;
            exchange(message);
            build(8'h85, rid(f), 28);
            message = message[0:0];
            exchange(message);
            build(8'h85, rid(f), 28);
            message = message[0:15];
            exchange(message);
            build(8'h83, rid(f), 80);
            exchange(message);
            build(8'h89, rid(f), 70);
            exchange(message);
            build(8'h86, rid(f), 64);
            exchange(message);
            build(8'h83, rid(f), 80);
            message[9] = 8'd37;
            exchange(message);
            build(8'h85, rid(f), 28);
            message[18] = 8'h01;
            exchange(message);

            // beats that break the keep format
            for (int fault = 0; fault < 4; fault++) begin
                build(8'h83, rid(f), 48);
                keep_fault_beat = fault == 0 ? 1 : 2;
                case (fault)
                    0: keep_fault_value = 16'h0FFF;
                    1: keep_fault_value = 16'hF0F0;
                    2: keep_fault_value = 16'h0000;
                    default: keep_fault_value = 16'hFFFE;
                endcase
                exchange(message);
                keep_fault_beat = -1;
            end

            // a lone beat that keeps no byte is a message of length 0
            build(8'h85, rid(f), 28);
            message = message[0:0];
            keep_fault_beat = 0;
            keep_fault_value = 16'h0000;
            send_message(message, 0, sent);
            keep_fault_beat = -1;
            next_reply(4000, reply);
            if (reply == null) fail("no answer to a message of length 0");
            else begin
                message.delete();
                resolve(message, reply, sent_writes, sent_pool >= 4, 0, found, 1);
            end
            tdisp_state(f);

            // two requests back to back while the responses are held
            goto_state(f, 2);
            rsp_hold_after = 0;
            build(8'h84, rid(f), 32);
            put_field(30, 256'd100, 2);
            held_request = message;
            send_message(held_request, 0, sent);
            held_from = sent_writes;
            held_pool = sent_pool;
            build(8'h85, rid(f), 28);
            send_message(message, 0, sent);
            core_cycles(300);
            rsp_hold_after = -1;
            next_reply(4000, reply);
            if (reply == null) fail("no answer to the first of two held requests");
            else resolve(held_request, reply, held_from, held_pool >= 4, 0, found);
            event_from = sent_writes;
            next_reply(4000, reply);
            if (reply == null) fail("no answer to the second of two held requests");
            else resolve(message, reply, sent_writes, sent_pool >= 4, 0, found);

            // LOCK flags, report ranges, nonces
            goto_state(f, 0);
            build(8'h83, rid(f), 48);
            message[28] = 8'h02;
            exchange(message);
            build(8'h83, rid(f), 48);
            message[29] = 8'h80;
            exchange(message);
            goto_state(f, 1);
            tdisp_report(f, 0, 0);
            tdisp_report(f, 50, 20);
            tdisp_report(f, 99, 10);
            tdisp_report(f, 100, 4);
            tdisp_report(f, 12, 1000);
            tdisp_report(f, 65535, 1);
            tdisp_start(f, 1);
            tdisp_state(f);
            tdisp_start(f);
            tdisp_start(f);

            // LOCK without a full nonce in the pool
            goto_state(f, 0);
            rng_on = 0;
            core_cycles(8);
            tdisp_lock(f, 64'h5000, 1);
            tdisp_stop(f);
            tdisp_lock(f, 64'h5000, 1);
            if (last_error != 'h103) fail($sformatf("LOCK without entropy answered %h/%h", last_code, last_error));
            rng_on = 1;
            core_cycles(8);
            tdisp_lock(f, 64'h5000, 1);
            tdisp_start(f);
            drain();
            reg_check(12'h008);

            // responses disabled
            goto_state(f, 0);
            for (int g = source.locked_first; g < 16; g++) tdisp_stop(g);
            drain();
            reg_write(12'h004, 32'h0000_0001);
            foreach (codes[c]) begin
                build(codes[c], rid(f), 28);
                exchange(message);
            end
            build(8'h85, rid(f), 12);
            exchange(message);
            reg_write(12'h008, 32'h0000_0002);
            reg_check(12'h008);
            reg_write(12'h004, 32'h0000_0003);
            tdisp_version(f);
            tdisp_capabilities(f);
            reg_check(12'h008);
        endtask

        task automatic run_regs();
            bit [11:0] refused [$];
            bit [31:0] value;
            host_write_t w;
            power_on();

            // reset values
            for (int a = 0; a < 12'h200; a += 4) reg_check(12'(a));
            reg_check(12'hFFC);

            // every lock mask byte on its own strobe, a value and its complement
            for (int pass = 0; pass < 2; pass++) begin
                for (int d = 0; d < 16; d++) begin
                    value = random32();
                    for (int b = 0; b < 4; b++) begin
                        reg_write(12'h040 + 12'(4 * d), pass == 0 ? value : ~model.lock_mask[d], 4'(1 << b), b % 3);
                        if (pass == 0 && d % 4 == 0) reg_check(12'h040 + 12'(4 * d));
                    end
                end
                for (int d = 0; d < 16; d++) reg_check(12'h040 + 12'(4 * d));
            end
            for (int d = 0; d < 16; d++) reg_write(12'h040 + 12'(4 * d), 32'hFFFF_FFFF);

            // every map entry with both values of each bit, and the state registers refused
            for (int pass = 0; pass < 2; pass++) begin
                for (int f = 0; f < 64; f++) begin
                    value = random32();
                    value[31] = 1'(f + pass);
                    value[5:0] = 6'(f ^ 6'h2A);
                    if (pass == 1) value[5:0] = ~value[5:0];
                    reg_write(12'h100 + 12'(4 * f), value, 4'hF, f % 3);
                end
                for (int f = 0; f < 64; f++) reg_check(12'h100 + 12'(4 * f));
            end
            for (int f = 0; f < 64; f++) reg_write(12'h100 + 12'(4 * f), 32'h0000_0000);
            for (int k = 0; k < 4; k++) reg_write(12'h080 + 12'(4 * k), 32'hFFFF_FFFF);

            // read back with strobes and both channel orders
            reg_write(12'h020, 32'hABCD_1234, 4'b0001, 1);
            reg_check(12'h020);
            reg_write(12'h020, 32'hABCD_1234, 4'b1110, 2);
            reg_check(12'h020);
            reg_write(12'h024, 32'hFFFF_FFFF);
            reg_check(12'h024);
            reg_write(12'h030, 32'hFFFF_FFFF);
            reg_check(12'h030);
            reg_write(12'h034, 32'hFFFF_FFFF);
            reg_check(12'h034);
            reg_write(12'h02C, 32'd11);
            reg_write(12'h02C, 32'd21);
            reg_write(12'h02C, 32'd20);
            reg_check(12'h02C);
            reg_write(12'h02C, 32'd12);
            reg_check(12'h02C);
            reg_write(12'h040, 32'h1234_5678, 4'b0101);
            reg_check(12'h040);
            reg_write(12'h1FC, 32'hFFFF_FFFF);
            reg_check(12'h1FC);
            reg_write(12'h1FC, 32'h0000_0000);
            reg_write(12'h01C, 32'h1);
            reg_write(12'h038, 32'h1);
            reg_write(12'h200, 32'h1);
            reg_write(12'hFFC, 32'h1);
            reg_check(12'h002);
            reg_check(12'h107);
            reg_write(12'h1FB, 32'h8000_0005);
            reg_check(12'h1F8);
            reg_write(12'h1F9, 32'h0000_0000);
            reg_write(12'h00D, 32'h1);
            configure();
            for (int a = 0; a < 12'h200; a += 4) reg_check(12'(a));

            // refusals while locked
            tdisp_lock(2, 64'h7000, 1);
            refused = '{12'h004, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034};
            for (int d = 0; d < 16; d++) refused.push_back(12'h040 + 12'(4 * d));
            foreach (refused[r]) begin
                reg_write(refused[r], 32'h0000_0011 ^ random32(), 4'hF, r % 3);
                reg_check(refused[r]);
            end
            reg_write(12'h02C, 32'd14);
            reg_check(12'h02C);
            reg_write(12'h100 + 4 * 2, 32'h8000_0003);
            reg_write(12'h100 + 4 * 2, 32'h0000_0002);
            reg_write(12'h100 + 4 * 2, 32'h8000_0002);
            reg_write(12'h100 + 4 * 3, 32'h8000_0002);
            reg_write(12'h100 + 4 * 30, 32'h8000_0002);
            reg_write(12'h100 + 4 * 30, 32'h0000_0002);
            reg_write(12'h100 + 4 * 30, 32'h8000_0031);
            reg_write(12'h100 + 4 * 30, 32'h0000_0000);
            reg_write(12'h100 + 4 * 4, 32'h8000_0005);
            reg_write(12'h100 + 4 * 4, 32'h8000_0004);
            for (int f = 0; f < 32; f++) reg_check(12'h100 + 12'(4 * f));
            reg_check(12'h008);
            check_states();

            // flagged writes and error capture
            tdisp_start(2);
            w = source.block_write(2, 1, 32'h0000_0F00, 0);
            send_write(w);
            w = source.block_write(2, 0, 32'hFFFF_FFFF, 1);
            send_write(w);
            w = source.block_write(2, 1, 32'hFFFF_0000, 2);
            send_write(w);
            w = source.block_write(2, 0, 32'h0000_FFFF, 2);
            send_write(w);
            drain();
            check_states();
            check_errors();
            tdisp_state(2);
            reg_write(12'h004, 32'h0000_0003);
            reg_write(12'h02C, 32'd16);
            tdisp_lock(3, 64'h8000, 0);
            w = source.block_write(3, 0, 32'h0F00_0000, 2);
            send_write(w);
            drain();
            check_errors();
            reg_write(12'h008, 32'h0000_0001, 4'b0010);
            check_errors();
            reg_write(12'h008, 32'h0000_0001);
            check_errors();
            tdisp_stop(3);
            tdisp_lock(3, 64'h9000, 0);
            tdisp_start(3);
            w = source.block_write(3, 1, 32'h00F0_0000, 2);
            send_write(w);
            w = source.block_write(3, 1, 32'h00F0_0000, 2);
            send_write(w);
            drain();
            check_errors();
            check_states();
            reg_write(12'h008, 32'h0000_0003);
            check_errors();

            // nothing locked again
            tdisp_stop(2);
            tdisp_stop(3);
            reg_write(12'h004, 32'h0000_0002);
            reg_check(12'h004);
            w = source.block_write(5, 0, 32'hFFFF_FFFF, 3);
            send_write(w);
            drain();
            reg_write(12'h004, 32'h0000_0003);
            reg_check(12'h004);
        endtask

        // START and STOP meeting a flagged write at each relative cycle
        int race_span = 48;

        task automatic review_state_race();
            host_write_t w;
            int f;
            int started;
            int flagged_before;
            int flagged;
            f = 6;
            started = 0;
            flagged = 0;
            for (int offset = 0; offset < race_span; offset++) begin
                tdisp_stop(f);
                tdisp_lock(f, 64'h6000, 0);
                drain();
                w = source.block_write(f, 1, 32'h0000_00FF, 2);
                build(8'h86, rid(f), 60);
                put_field(28, model.nonce[model.func_map[f][5:0]], 32);
                fork
                    exchange(message);
                    begin
                        core_cycles(offset);
                        west_queue.push_back(w);
                    end
                join
                if (last_code == 'h06) started++;
                drain();
                tdisp_state(f);
                if (iface_state(f) != 3) fail($sformatf("START race at %0d left state %0d", offset, iface_state(f)));
            end
            $display("START against a flagged write: %0d of %0d STARTs took effect first", started, race_span);
            for (int offset = 0; offset < race_span; offset++) begin
                tdisp_stop(f);
                tdisp_lock(f, 64'h6000, 0);
                tdisp_start(f);
                drain();
                w = source.block_write(f, 0, 32'hFF00_0000, 2);
                build(8'h87, rid(f), 28);
                flagged_before = verdict_count[2];
                fork
                    exchange(message);
                    begin
                        core_cycles(offset);
                        west_queue.push_back(w);
                    end
                join
                drain();
                if (verdict_count[2] != flagged_before) flagged++;
                tdisp_state(f);
                if (iface_state(f) != 0) fail($sformatf("STOP race at %0d left state %0d", offset, iface_state(f)));
            end
            $display("STOP against a flagged write: %0d of %0d writes came first and were flagged", flagged, race_span);
        endtask

        task automatic run_review();
            host_write_t w;

            power_on();
            configure();
            lock_background();

            // snapshot window: both rows written every cycle around the commit
            source.target = 4;
            source.change_rate = 3;
            source.mode = STREAM_TARGET;
            for (int n = 0; n < 12; n++) begin
                tdisp_stop(4);
                tdisp_lock(4, 64'h4000, 0);
                tdisp_report(4);
            end
            drain();
            tdisp_report(4);

            // every other write misses the block window of the committing
            // interface, so it decodes to that interface but must stay out of
            // both images
            source.mode = STREAM_MISSES;
            for (int n = 0; n < 6; n++) begin
                tdisp_stop(4);
                tdisp_lock(4, 64'h4000, 0);
                tdisp_report(4);
            end
            drain();
            tdisp_report(4);

            // same-row stream over different dwords, then LOCK and report
            tdisp_stop(5);
            source.target = 5;
            source.mode = STREAM_SWEEP;
            core_cycles(40);
            tdisp_lock(5, 64'h5000, 0);
            core_cycles(20);
            drain();
            tdisp_report(5);
            tdisp_stop(5);
            source.mode = STREAM_SWEEP;
            core_cycles(17);
            drain();
            tdisp_lock(5, 64'h5000, 0);
            tdisp_report(5);

            // ERROR against START and STOP
            review_state_race();

            // reports while the stream runs, and BUSY under full-width writes
            source.target = 8;
            source.mode = STREAM_MIXED;
            tdisp_report(9);
            tdisp_report(10, 4, 40);
            drain();
            tdisp_stop(8);
            tdisp_lock(8, 64'h8000, 0);
            tdisp_start(8);
            if (iface_state(8) != 2 || iface_state(9) != 2) fail("report starvation needs interfaces 8 and 9 in RUN");
            source.mode = STREAM_FULL;
            core_cycles(10);
            tdisp_report(9, 0, 100, 1);
            if (last_error != 'h03) fail($sformatf("report under full-width writes answered %h/%h, expected BUSY", last_code, last_error));
            tdisp_report(8);
            drain();
            tdisp_report(9);

            // a flagged write stays in the live image
            tdisp_stop(7);
            tdisp_lock(7, 64'h7000, 0);
            tdisp_start(7);
            drain();
            w = source.block_write(7, 0, 32'h0000_F000, 2);
            send_write(w);
            drain();
            tdisp_stop(7);
            tdisp_lock(7, 64'h7000, 0);
            tdisp_report(7);
            send_write(w);
            drain();
            tdisp_state(7);

            // MMIO reporting offset kept per interface
            tdisp_stop(12);
            tdisp_stop(13);
            tdisp_lock(12, 64'h0000_0000_0123_4000, 1);
            tdisp_lock(13, 64'h0000_0001_0000_0000, 0);
            tdisp_report(12, 0, 28);
            tdisp_report(13, 0, 28);
            tdisp_lock(21, 64'h0000_0000_0000_F000, 1);
            tdisp_report(12, 16, 8);
            tdisp_report(21, 0, 100);

            // live image zero after core reset
            drain();
            pulse(0, 60, 0.3);
            wait_west_up();
            configure();
            w = source.block_write(3, 0, 32'h0000_00F0, 3);
            send_write(w);
            w = source.block_write(3, 1, 32'h0F00_0000, 3);
            send_write(w);
            drain();
            tdisp_lock(3, 64'h3000, 0);
            tdisp_report(3);
            tdisp_lock(14, 64'h0, 0);
            tdisp_report(14);
        endtask

        // Sweep over every interface

        function automatic int sweep_function(int i);
            return (5 * i + 17) % 64;
        endfunction

        // interface i is left in this state before the register reads
        function automatic int sweep_state(int i);
            return (i + i / 16) % 4;
        endfunction

        task automatic sweep_configure();
            reg_write(12'h020, 32'h0000_2300);
            reg_write(12'h024, BAR_BASE[31:0]);
            reg_write(12'h028, BAR_BASE[63:32]);
            reg_write(12'h02C, 32'd20);
            reg_write(12'h030, 32'h0000_0FE0);
            reg_write(12'h034, 32'h000A_BCC0);
            for (int i = 0; i < 64; i++) reg_write(12'h100 + 12'(4 * sweep_function(i)), 32'h8000_0000 | 32'(i));
        endtask

        // LOCK, then a STOP that meets a write flipping one locked bit. The write
        // is queued offset core cycles after the STOP's last beat is taken.
        task automatic stop_race(int f, int blk, int bit_index, int offset, output bit flagged);
            host_write_t w;
            int goal;
            int flagged_before;
            if (iface_state(f) != 0) tdisp_stop(f);
            tdisp_lock(f, {random32(), random32()}, 0);
            drain();
            w = source.block_write(f, blk, 32'hFFFF_FFFF, 0);
            w.data[bit_index] = ~w.data[bit_index];
            build(8'h87, rid(f), 28);
            flagged_before = verdict_count[2];
            goal = request_taken + 2;
            fork
                exchange(message);
                begin
                    while (request_taken < goal) @(posedge clk_core);
                    core_cycles(offset);
                    west_queue.push_back(w);
                end
            join
            drain();
            flagged = verdict_count[2] != flagged_before;
        endtask

        task automatic run_sweep();
            int f;
            int race;
            int reports;
            int missed;
            bit flagged;

            cycle_limit = core_cycle + 400000;
            power_on();
            sweep_configure();

            // both blocks of every interface, then LOCK, state and report
            for (int i = 0; i < 64; i++) begin
                west_queue.push_back(source.block_write(sweep_function(i), 0, 32'hFFFF_FFFF, 3));
                west_queue.push_back(source.block_write(sweep_function(i), 1, 32'hFFFF_FFFF, 3));
            end
            drain();
            for (int i = 0; i < 64; i++) begin
                f = sweep_function(i);
                tdisp_lock(f, {random32(), random32()}, 1'(i % 3 == 0));
                tdisp_state(f);
                tdisp_report(f);
                if (i % 16 == 15) check_states();
            end

            // START each, then ask the next interface while it is still CONFIG_LOCKED
            for (int i = 0; i < 64; i++) begin
                f = sweep_function(i);
                tdisp_start(f, 1);
                tdisp_start(f);
                tdisp_state(sweep_function((i + 1) % 64));
                tdisp_state(f);
                if (i % 16 == 15) check_states();
            end

            // a flagged write each, then every state in every STATE register
            for (int i = 0; i < 64; i++) begin
                f = sweep_function(i);
                send_write(source.block_write(f, i % 2, 32'hFFFF_FFFF, 2));
                tdisp_state(f);
                if (sweep_state(i) != 3) begin
                    tdisp_stop(f);
                    tdisp_state(f);
                end
                if (sweep_state(i) == 1 || sweep_state(i) == 2) tdisp_lock(f, {random32(), random32()}, 1'(i % 2));
                if (sweep_state(i) == 2) tdisp_start(f);
            end
            drain();
            check_states();
            check_errors();
            for (int a = 0; a < 12'h200; a += 4) reg_check(12'(a));

            // reports while the checker reads the slices of another row in turn
            source.target = sweep_function(2);
            source.mode = STREAM_SPLIT;
            reports = 0;
            for (int i = 5; i < 64 && reports < 4; i++) begin
                if (sweep_state(i) == 1 || sweep_state(i) == 2) begin
                    tdisp_report(sweep_function(i));
                    reports++;
                end
            end
            drain();

            // STOP against a flagged write: find the offset of the last write
            // that still sees the old state, then race every interface there
            race = -1;
            for (int offset = 0; offset < 24; offset++) begin
                stop_race(sweep_function(0), offset % 2, 37 * offset % 256, offset, flagged);
                if (flagged) race = offset;
            end
            if (race < 2 || race > 20) fail($sformatf("STOP race calibration found offset %0d", race));
            else begin
                // Every bit of both blocks is flipped once, a cycle ahead of the
                // calibrated offset so that the write is flagged whatever the
                // crossing adds. With the last round at the offset itself, each
                // interface gets a flagged write whose ERROR comes after the STOP.
                missed = 0;
                for (int round = 0; round < 9; round++) begin
                    for (int i = 0; i < 64; i++) begin
                        f = sweep_function(i);
                        if (round == 8) stop_race(f, i % 2, 3 * i, race, flagged);
                        else begin
                            stop_race(f, round / 4, 64 * (round % 4) + i, race - 1, flagged);
                            if (!flagged) begin
                                missed++;
                                stop_race(f, round / 4, 64 * (round % 4) + i, race - 2, flagged);
                            end
                        end
                    end
                end
                $display("STOP race offset %0d, %0d single-bit writes retried earlier", race, missed);
            end
            drain();
            check_states();
            check_errors();
        endtask

        // Power-up with each reset alone: the core reset from time 0 with the
        // other pins high, then the first message reset and the first AXI
        // reset, each while the other pins are high.
        // The AXI reset comes first, while rst_core_n is still low from
        // power-up, because the first core reset must not end before it.
        task automatic run_powerup();
            pulse(2, 10, 0.19);
            core_cycles(20);
            pulse(0, 40, 0.21);
            core_cycles(20);
            pulse(1, 12, 0.17);
            core_cycles(20);
            wait_west_up();
            reg_check(12'h000);
            tdisp_version(0);
        endtask

        // Reset runs

        bit background_axi = 0;
        bit background_scratch = 0;
        // values the scratch entry can hold: the last answered write and every cut one since
        bit [31:0] scratch_values [$] = '{0};

        // Register traffic that no reset outcome can make ambiguous
        task automatic axi_background();
            bit [1:0] resp;
            bit done;
            bit [11:0] addr;
            bit [31:0] data;
            int falls;
            while (1) begin
                while (!background_axi) @(posedge clk_axi);
                falls = resetting ? core_falls - 1 : core_falls;
                case (below(3))
                    0: begin
                        axi_write(12'h008, 32'h0, 4'hF, below(3), resp, done);
                        if (done && resp != 0 && !(resp == 2 && (falls != core_falls || resetting))) fail($sformatf("ERR_STATUS write answered %0d", resp));
                    end
                    1: begin
                        axi_write(12'h038, random32(), 4'hF, below(3), resp, done);
                        if (done && resp != 2) fail($sformatf("unmapped write answered %0d", resp));
                    end
                    default: begin
                        if (background_scratch) begin
                            data = {1'b0, 25'd0, 6'(random32())};
                            scratch_values.push_back(data);
                            axi_write(12'h1FC, data, 4'hF, below(3), resp, done);
                            if (done) begin
                                if (resp != 0) fail($sformatf("scratch write answered %0d", resp));
                                scratch_values = '{data};
                                void'(model.reg_write(12'h1FC, data, 4'hF));
                            end
                        end
                    end
                endcase
                repeat (below(4)) @(posedge clk_axi);
            end
        endtask

        task automatic axi_check_constant(input bit [11:0] addr, input bit [31:0] expected, input bit expect_error);
            bit [31:0] data;
            bit [1:0] resp;
            bit done;
            int falls;
            falls = resetting ? core_falls - 1 : core_falls;
            axi_read(addr, data, resp, done);
            if (!done) return;
            if (resp == 2 && (falls != core_falls || resetting)) begin
                if (data != 0) fail($sformatf("refused read %h returned %h", addr, data));
                return;
            end
            if (resp != (expect_error ? 2'd2 : 2'd0) || (!expect_error && data != expected)) begin
                fail($sformatf("read %h answered %0d/%h, expected %0d/%h", addr, resp, data, expect_error ? 2 : 0, expected));
            end
        endtask

        task automatic pulse_core_reset(int cycles);
            pulse(0, cycles, 0.21);
        endtask

        task automatic pulse_msg_reset(int cycles);
            pulse(1, cycles, 0.17);
        endtask

        task automatic pulse_axi_reset(int cycles);
            pulse(2, cycles, 0.19);
        endtask

        // Expects no answer for a while
        task automatic expect_silence(int cycles, string what);
            tdisp_reply reply;
            next_reply(cycles, reply);
            if (reply != null) fail($sformatf("answer of %0d bytes after %s: %s", reply.bytes.size(), what, bytes_text(reply.bytes, 0, 32)));
        endtask

        // Arms a read of ID that is presented as the reset pin rises
        task automatic first_cycle_read(int pin);
            bit [31:0] data;
            bit [1:0] resp;
            bit done;
            read_at_release = pin;
            axi_read(12'h000, data, resp, done);
            read_at_release = 0;
            if (!done || resp != 0 || data != 32'h5444_0100) begin
                fail($sformatf("read of ID in the first cycle after reset answered %0d/%h", resp, data));
            end
        endtask

        task automatic reset_core_phase();
            bit sent;
            bit [1:0] resp;
            bit done;
            tdisp_reply reply;
            host_write_t w;

            // mid-request: one beat of a LOCK in, then core reset
            source.target = 2;
            source.mode = STREAM_MIXED;
            background_axi = 1;
            tdisp_lock(2, 64'h2000, 0);
            tdisp_start(2);
            build(8'h83, rid(5), 48);
            fork
                send_message(message, 12, sent);
                begin
                    while (sent_beats < 1) @(posedge clk_msg);
                    fork
                        pulse_core_reset(80);
                        begin
                            while (rst_core_n) @(posedge clk_core);
                            first_cycle_read(1);
                        end
                    join
                end
            join
            if (!sent) fail("LOCK beats after core reset not taken");
            expect_silence(300, "a request cut by a core reset");
            event_from = NO_EVENT;
            wait_west_up();
            tdisp_state(5);
            if (last_error != 'h101) fail("state request after core reset not answered on its own");
            drain();
            check_map();
            map_functions();
            tdisp_state(5);

            // mid-response: two beats of a report out, then core reset
            // The stream must not flag interface 2 here. A report refused for
            // ERROR is three beats long, and its last beat may already be on
            // the port when the reset comes, so it ends whole and unclosed.
            tdisp_lock(2, 64'h2000, 0);
            if (last_code != 'h03) fail($sformatf("LOCK before the cut report answered %h/%h", last_code, last_error));
            source.target_flips = 0;
            source.mode = STREAM_MIXED;
            rsp_hold_after = 2;
            build(8'h84, rid(2), 32);
            put_field(30, 256'd100, 2);
            send_message(message, 0, sent);
            while (rsp_beats < 2) @(posedge clk_msg);
            core_cycles(20);
            fork
                pulse_core_reset(70);
                begin
                    while (rst_core_n) @(posedge clk_core);
                    first_cycle_read(1);
                end
            join_none
            while (rst_core_n) @(posedge clk_core);
            while (!rst_core_n) @(posedge clk_core);
            rsp_hold_after = -1;
            build(8'h81, rid(2), 28);
            send_message(message, 0, sent);
            next_reply(2000, reply);
            if (reply == null) fail("report cut by a core reset was not closed");
            else if (!reply.cut) fail($sformatf("report cut by a core reset ended with %0d bytes and no closing beat", reply.bytes.size()));
            next_reply(2000, reply);
            if (reply == null) fail("no answer to the version request after core reset");
            else begin
                resolve(message, reply, sent_writes, sent_pool >= 4, 0, sent);
                if (reply.bytes.size() < 32 || reply.bytes[13] != 8'h7F || reply.bytes[29] != 8'h01) fail("version request after core reset not answered on its own");
            end
            drain();
            source.target_flips = 1;
            map_functions();
            source.mode = STREAM_MIXED;
            tdisp_version(2);
            tdisp_state(2);

            // a pulse of two edges still runs the whole reset
            tdisp_lock(2, 64'h2000, 0);
            @(posedge clk_core);
            pulse(0, 2, 0.3);
            wait_west_up();
            tdisp_state(2);
            if (last_error != 'h101) fail("state request after a short core reset not answered on its own");
            drain();
            check_map();
            map_functions();
            tdisp_state(2);
            background_axi = 0;
            drain();

            // a write whose address is taken before a core reset and whose data after it
            write_data_release = 0;
            fork
                axi_write(12'h1F4, 32'h8000_0011, 4'hF, 3, resp, done);
                begin
                    @(posedge clk_axi);
                    while (!(axi_awvalid && axi_awready)) @(posedge clk_axi);
                    pulse_core_reset(30);
                    wait_west_up();
                    write_data_release = 1;
                end
            join
            write_data_release = 0;
            if (!done || resp != 2) fail($sformatf("write split by a core reset answered %0d (done %0d), expected SLVERR", resp, done));
            reg_check(12'h1F4);
            map_functions();
        endtask

        task automatic reset_msg_phase();
            bit sent;
            int goal;
            tdisp_reply reply;

            source.avoid = 6;
            source.target = 2;
            source.mode = STREAM_OTHERS;
            background_axi = 1;
            tdisp_lock(2, 64'h2000, 0);

            // mid-request
            build(8'h83, rid(6), 48);
            fork
                send_message(message, 10, sent);
                begin
                    while (sent_beats < 1) @(posedge clk_msg);
                    repeat (3) @(posedge clk_msg);
                    fork
                        pulse_msg_reset(20);
                        begin
                            // queued during the reset, offered as it ends
                            while (rst_msg_n) @(posedge clk_msg);
                            repeat (2) @(posedge clk_msg);
                            build(8'h85, rid(6), 28);
                            exchange(message);
                        end
                    join
                end
            join
            if (sent) fail("LOCK not cut by the message reset");
            if (last_code != 'h05 || last_reply.bytes.size() < 29 || last_reply.bytes[28] != 0) fail("partial LOCK was not dropped");

            // mid-response
            rsp_hold_after = 2;
            build(8'h84, rid(2), 32);
            put_field(30, 256'd100, 2);
            fork
                exchange(message);
                begin
                    while (rsp_beats < 2) @(posedge clk_msg);
                    repeat (5) @(posedge clk_msg);
                    pulse_msg_reset(16);
                    rsp_hold_after = -1;
                end
            join
            if (!last_reply.cut) fail("report cut by a message reset arrived whole");
            tdisp_version(2);

            // LOCK fully sent, message reset before its answer
            for (int delay = 0; delay < 12; delay += 3) begin
                tdisp_stop(6);
                build(8'h83, rid(6), 48);
                put_field(32, 256'(64'h6000 + delay), 8);
                send_message(message, 0, sent);
                repeat (delay) @(posedge clk_msg);
                pulse_msg_reset(12);
                next_reply(4, reply);
                if (reply != null && reply.bytes.size() > 0) begin
                    resolve(message, reply, sent_writes, sent_pool >= 4, 0, sent);
                end else begin
                    orphan_valid = 1;
                    orphan_message = message;
                end
                tdisp_state(6);
                if (iface_state(6) == 1) tdisp_report(6);
            end

            // message reset at each core cycle of a START and of a report
            for (int delay = 0; delay < 28; delay++) begin
                for (int code = 0; code < 2; code++) begin
                    if (iface_state(6) != 1) begin
                        tdisp_stop(6);
                        tdisp_lock(6, 64'h6000, 1);
                    end
                    if (code == 0) begin
                        build(8'h86, rid(6), 60);
                        put_field(28, model.nonce[model.func_map[6][5:0]], 32);
                    end else begin
                        build(8'h84, rid(6), 32);
                        put_field(30, 256'd100, 2);
                    end
                    send_message(message, 0, sent);
                    core_cycles(delay);
                    pulse_msg_reset(10);
                    next_reply(4, reply);
                    if (reply != null && reply.bytes.size() > 0) begin
                        resolve(message, reply, sent_writes, sent_pool >= 4, 0, sent);
                    end else begin
                        orphan_valid = 1;
                        orphan_message = message;
                    end
                    tdisp_state(6);
                end
            end

            // message reset around the last beat of requests that change no state
            for (int delay = 0; delay < 16; delay++) begin
                for (int code = 0; code < 3; code++) begin
                    case (code)
                        0: build(8'h85, rid(6), 28);
                        1: build(8'h87, rid(9), 28);
                        default: begin
                            build(8'h84, rid(6), 32);
                            put_field(30, 256'd100, 2);
                        end
                    endcase
                    goal = request_taken + 1;
                    fork
                        send_message(message, 0, sent);
                        begin
                            while (request_taken < goal) @(posedge clk_core);
                            core_cycles(delay);
                            pulse_msg_reset(10);
                        end
                    join
                    next_reply(4, reply);
                    if (reply != null && reply.bytes.size() > 0) begin
                        resolve(message, reply, sent_writes, sent_pool >= 4, 0, sent);
                    end else if (sent) begin
                        orphan_valid = 1;
                        orphan_message = message;
                    end
                    tdisp_state(6);
                end
            end
            source.avoid = -1;
            background_axi = 0;
            drain();
        endtask

        task automatic reset_axi_phase();
            bit [1:0] resp;
            bit done;
            bit [31:0] data;
            bit refused;

            source.target = 3;
            source.mode = STREAM_MIXED;
            background_axi = 1;
            background_scratch = 1;
            tdisp_lock(3, 64'h3000, 0);

            // a report in flight while the AXI side resets twice
            build(8'h84, rid(3), 32);
            put_field(30, 256'd100, 2);
            fork
                exchange(message, 0, 4);
                begin
                    repeat (7) @(posedge clk_axi);
                    fork
                        pulse_axi_reset(10);
                        begin
                            while (rst_axi_n) @(posedge clk_axi);
                            first_cycle_read(2);
                        end
                    join
                    repeat (23) @(posedge clk_axi);
                    pulse_axi_reset(6);
                    axi_check_constant(12'h02C, {27'd0, model.bar_shift}, 0);
                end
            join
            background_scratch = 0;
            repeat (20) @(posedge clk_axi);
            axi_read(12'h1FC, data, resp, done);
            if (resp != 0 || !(data inside {scratch_values})) begin
                fail($sformatf("scratch map entry reads %h after AXI reset, expected one of %p", data, scratch_values));
            end
            void'(model.reg_write(12'h1FC, data, 4'hF));
            scratch_values = '{data};

            // the write channel cut between address and data
            fork
                axi_write(12'h1F8, 32'h0000_0017, 4'hF, 1, resp, done);
                begin
                    @(posedge clk_axi);
                    while (!(axi_awvalid && axi_awready)) @(posedge clk_axi);
                    pulse_axi_reset(5);
                end
            join
            axi_read(12'h1F8, data, resp, done);
            if (data != 0 && data != 32'h17) fail($sformatf("map entry 62 reads %h after a cut write", data));
            void'(model.reg_write(12'h1F8, data, 4'hF));
            background_axi = 0;
            tdisp_report(3);
            drain();
            check_states();
            check_map();
        endtask

        task automatic run_resets();
            power_on();
            map_functions();
            fork
                axi_background();
            join_none
            reset_core_phase();
            reset_msg_phase();
            check_map();
            reset_axi_phase();
        endtask

        // Race runs

        tdisp_ref write_first = new();
        tdisp_ref lock_first = new();

        function automatic string locked_text(tdisp_ref outcome);
            string text;
            text = "";
            for (int i = 0; i < 64; i++) if (outcome.locked(i)) text = {text, $sformatf(" %0d", i)};
            return text == "" ? " none" : text;
        endfunction

        // A LOCK of function f meets a write of a register that its decode
        // reads. The write is posted delay core cycles after the LOCK's last beat
        // is taken. The answer, axi_bresp, the register and every state must
        // then agree with the write performed first or with the LOCK first.
        task automatic lock_race(int f, bit [11:0] addr, bit [31:0] data, int delay, inout int orders [2]);
            octet_t request [$];
            tdisp_reply reply;
            tdisp_ref seen;
            bit [1:0] resp;
            bit [1:0] read_resp;
            bit [31:0] read_back;
            bit [31:0] states [4];
            bit [31:0] original;
            bit [15:0] routing_id;
            bit refused [2];
            bit fits [2];
            bit done;
            bit read_done;
            bit sent;
            bit pool_full;
            bit slverr;
            string why;
            string name;
            int goal;
            int taken;

            name = addr == 12'h020 ? "RID_FIRST" : $sformatf("FUNC_MAP[%0d]", (addr - 12'h100) / 4);
            original = model.read_value(addr, slverr);
            routing_id = 16'(rid(f));
            build(8'h83, routing_id, 48);
            put_field(32, 256'(64'h0001_9000 + 64'(delay << 12)), 8);
            request = message;
            goal = request_taken + 3;
            reply = null;
            fork
                begin
                    send_message(request, 0, sent);
                    next_reply(4000, reply);
                end
                begin
                    // before the last beat: from the first beat, about 4 core cycles ahead of the last
                    if (delay < 0) begin
                        while (request_taken < goal - 2) @(posedge clk_core);
                        core_cycles(4 + delay);
                    end else begin
                        while (request_taken < goal) @(posedge clk_core);
                        core_cycles(delay);
                    end
                    axi_write(addr, data, 4'hF, 0, resp, done);
                end
            join
            requests++;
            pool_full = sent_pool >= 4;
            axi_read(addr, read_back, read_resp, read_done);
            for (int k = 0; k < 4; k++) axi_read(12'h080 + 12'(4 * k), states[k], read_resp, read_done);

            write_first.copy_from(model);
            write_first.rng_words = rng_pool;
            refused[0] = write_first.reg_write(addr, data, 4'hF);
            write_first.request(request, pool_full, 0);
            lock_first.copy_from(model);
            lock_first.rng_words = rng_pool;
            lock_first.request(request, pool_full, 0);
            refused[1] = lock_first.reg_write(addr, data, 4'hF);

            for (int order = 0; order < 2; order++) begin
                seen = order == 0 ? write_first : lock_first;
                fits[order] = reply != null && done && resp == (refused[order] ? 2'd2 : 2'd0) && same_reply(seen.response, reply, why) &&
                              read_back == seen.read_value(addr, slverr);
                for (int k = 0; k < 4; k++) if (states[k] != seen.read_value(12'h080 + 12'(4 * k), slverr)) fits[order] = 0;
            end
            event_from = NO_EVENT;
            checked_upto = write_log.size();

            if (fits[0] || fits[1]) begin
                seen = fits[0] ? write_first : lock_first;
                orders[fits[0] ? 0 : 1]++;
                taken = rng_pool.size() - seen.rng_words.size();
                repeat (taken) void'(rng_pool.pop_front());
                model.copy_from(seen);
                build(8'h87, routing_id, 28);
                exchange(message);
                reg_write(addr, original);
                return;
            end

            fail($sformatf("%s = %h posted %0d core cycles after the LOCK's last beat: answer %s, bresp %0d, %s reads %h, STATE %h %h %h %h; write first gives bresp %0d and locks%s, LOCK first gives bresp %0d and locks%s",
                           name, data, delay, reply == null ? "none" : bytes_text(reply.bytes, 13, 1), resp, name, read_back,
                           states[0], states[1], states[2], states[3], refused[0] ? 2 : 0, locked_text(write_first),
                           refused[1] ? 2 : 0, locked_text(lock_first)));
            // no serial order: start again from a core reset
            pulse(0, 4, 0.21);
            wait_west_up();
            configure();
        endtask

        task automatic lock_write_sweep();
            int orders [2];
            // FUNC_MAP[5] moved from interface 5 to 40
            orders = '{0, 0};
            for (int delay = -4; delay < 32; delay++) lock_race(5, 12'h100 + 4 * 5, 32'h8000_0028, delay, orders);
            $display("FUNC_MAP against LOCK: %0d writes first, %0d LOCKs first", orders[0], orders[1]);
            // RID_FIRST moved so that the LOCK's routing ID names function 21 (interface 33)
            orders = '{0, 0};
            for (int delay = -4; delay < 32; delay++) lock_race(5, 12'h020, 32'h0000_00F0, delay, orders);
            $display("RID_FIRST against LOCK: %0d writes first, %0d LOCKs first", orders[0], orders[1]);
        endtask

        // A LOCK of function f under writes to both rows of its interface in
        // every cycle. The LOCK is sent at a clk_msg edge whose distance to the
        // last core edge lies in window (0 to 4, a fifth of a core cycle each),
        // or within 6 ps of near when near is not negative, and the rows restart
        // from row 0 there. The crossing is the number of core edges from that
        // clk_msg edge to the last beat, so that the row pattern and the commit
        // point repeat from LOCK to LOCK of one window and crossing. A message
        // reset falls offset core cycles after the last beat, or none with
        // offset -1. With gap set, no write is offered at the edge of the first
        // checked write found without the gap. The commit point lies just ahead of the
        // first write with a verdict other than 0, the first one checked against
        // the locked image, and checked gives the core edge after the last beat
        // at which that write was accepted. Crossing is -1 when no clk_msg edge
        // of the window came.
        task automatic drop_race(int f, int other, int window, real near, int offset, bit gap,
                                 output int checked, output int drop, output int crossing, output real distance);
            octet_t request [$];
            tdisp_reply reply;
            bit sent;
            bit found;
            bit pool_full;
            int goal;
            int from_write;
            int first_checked;
            int pool_before;
            int last_beat;
            int expected;
            int waited;
            real width;
            string why;
            int sent_edge;

            checked = -1;
            drop = -1;
            crossing = -1;
            if (iface_state(f) != 0) tdisp_stop(f);
            while (rng_pool.size() < 4) @(posedge clk_core);
            source.target = f;
            source.mode = STREAM_TARGET;
            core_cycles(4);
            width = period_ns / 5.0;
            waited = 0;
            do begin
                @(posedge clk_msg);
                distance = $realtime - last_core_time;
                waited++;
            end while (!(near >= 0.0 ? distance > near - 0.006 && distance < near + 0.006 :
                                       distance > window * width + 0.01 && distance < (window + 1) * width - 0.01) && waited < PHASE_SEARCH);
            if (waited >= PHASE_SEARCH) begin
                source.mode = STREAM_OFF;
                return;
            end
            sent_edge = core_cycle;
            source.row = 1;
            build(8'h83, rid(f), 48);
            put_field(32, 256'(64'h0002_0000 + 64'(window << 12) + 64'(gap << 4)), 8);
            request = message;
            goal = request_taken + 3;
            pool_before = rng_pool.size();
            last_beat = 0;
            fork
                send_message(request, 0, sent);
                begin
                    while (request_taken < goal) @(posedge clk_core);
                    last_beat = core_cycle;
                    crossing = last_beat - sent_edge;
                    if (gap) west_gap = points.exists(point_key(window, crossing, 0)) ? last_beat + points[point_key(window, crossing, 0)] : -1;
                    if (offset >= 0) begin
                        core_cycles(offset);
                        pulse(1, 10, 0.17);
                    end
                end
            join
            core_cycles(30);
            source.mode = STREAM_OFF;
            west_gap = -1;
            while (west_valid || west_queue.size() > 0 || east_pending.size() > 0) @(posedge clk_core);
            core_cycles(8);
            requests++;
            from_write = sent_writes;
            pool_full = sent_pool >= 4;
            if (offset >= 0) drop = drop_edge - last_beat;

            // with no reset, or an answer sent ahead of the drop edge, the LOCK is judged as usual
            next_reply(offset >= 0 ? 2 : 4000, reply);
            if (reply != null && reply.bytes.size() > 0) begin
                resolve(request, reply, from_write, pool_full, 0, found);
                for (int j = from_write; j < write_log.size() && checked < 0; j++) if (verdict_log[j] != 0) checked = write_cycle[j] - last_beat;
                if (offset >= 0) fail($sformatf("LOCK answered although the message reset came %0d core cycles after its last beat", offset));
                return;
            end
            if (offset < 0) begin
                fail("no answer to a LOCK under writes");
                return;
            end

            advance_scoreboard();
            first_checked = -1;
            for (int j = from_write; j < write_log.size() && first_checked < 0; j++) if (verdict_log[j] != 0) first_checked = j;
            trial_model.copy_from(model);
            trial_model.rng_words = rng_pool;
            why = "";
            for (int j = checked_upto; j < write_log.size(); j++) begin
                if (j == first_checked) trial_model.request(request, pool_full, 0);
                expected = trial_model.write(write_log[j]);
                if (expected != verdict_log[j] && why == "") why = $sformatf("%s: verdict expected %0d, seen %0d", write_text(j), expected, verdict_log[j]);
            end
            if (why != "") fail($sformatf("LOCK under a message reset %0d core cycles after its last beat: %s", offset, why));
            if (first_checked >= 0) begin
                checked = write_cycle[first_checked] - last_beat;
                if (rng_pool.size() != pool_before + 4) fail($sformatf("completed LOCK: %0d entropy words taken after it, expected 4", rng_pool.size() - pool_before));
                repeat (rng_pool.size() - trial_model.rng_words.size()) void'(rng_pool.pop_front());
            end else if (rng_pool.size() != pool_before) begin
                fail($sformatf("abandoned LOCK took its nonce: %0d entropy words taken after it (drop edge %0d core edges after its last beat)",
                               rng_pool.size() - pool_before, drop));
            end
            model.copy_from(trial_model);
            checked_upto = write_log.size();
            event_from = NO_EVENT;

            // the state, then the nonce in the next LOCK's answer
            tdisp_state(f);
            tdisp_lock(other, 64'h0002_1000, 0);
            tdisp_stop(other);
        endtask

        // First checked write of a window and crossing without a reset, with
        // or without a write gap at it. A LOCK at the same phase gives the same
        // crossing, so we send LOCKs within 6 ps of the phase of the LOCK that
        // asked until one crosses as it did.
        int points [int];

        function automatic int point_key(int window, int crossing, int gap);
            return 1000 * gap + 100 * window + crossing;
        endfunction

        task automatic drop_point(int window, int crossing, int gap, real near, output int point);
            int key;
            int seen_crossing;
            int drop;
            real distance;
            key = point_key(window, crossing, gap);
            for (int trial = 0; trial < 3 && !points.exists(key); trial++) begin
                drop_race(4, 9, window, near, -1, gap, point, drop, seen_crossing, distance);
                if (seen_crossing >= 0 && point >= 0 && !points.exists(point_key(window, seen_crossing, gap)) &&
                    (gap == 0 || points.exists(point_key(window, seen_crossing, 0)))) begin
                    points[point_key(window, seen_crossing, gap)] = point;
                end
            end
            point = points.exists(key) ? points[key] : -1;
            if (point < 0) fail($sformatf("drop race window %0d: no LOCK without reset crossed in %0d core edges%s", window, crossing, gap > 0 ? " with the write gap" : ""));
        endtask

        // One LOCK under a message reset, judged against the first checked
        // write of its window and crossing. A LOCK must complete when that
        // write is accepted one edge before the drop edge or earlier, so that
        // the commit point lies between two writes accepted before it, and be
        // abandoned when the write is accepted at the drop edge or later. With
        // gap set, the LOCK is sent within 6 ps of near, and no write is offered
        // at the edge of the first checked write found without the gap.
        task automatic drop_trial(int window, real near, int offset, bit gap, inout int margins [int],
                                  output int margin, output real distance);
            int checked;
            int crossing;
            int point;
            int plain;
            int drop;
            margin = 99;
            plain = 0;
            if (gap) begin
                foreach (points[key]) if (key / 100 == window && !points.exists(key + 1000)) begin
                    drop_point(window, key % 100, 1, near, point);
                end
                plain = -1;
            end
            drop_race(4, 9, window, near, offset, gap, checked, drop, crossing, distance);
            if (crossing < 0) return;
            if (gap) begin
                if (!points.exists(point_key(window, crossing, 1))) return;
            end else begin
                drop_point(window, crossing, 0, distance, point);
            end
            point = points.exists(point_key(window, crossing, gap)) ? points[point_key(window, crossing, gap)] : -1;
            if (point < 0) return;
            $display("drop race window %0d crossing %0d offset %0d gap %0d: drop edge %0d, first checked write %0d (%0d without reset): %s",
                     window, crossing, offset, gap, drop, checked, point, checked >= 0 ? "completed" : "abandoned");
            if (checked >= 0 && checked != point) begin
                fail($sformatf("commit point moved under the message reset: first checked write %0d core edges after the last beat, %0d without it (window %0d, crossing %0d)",
                               checked, point, window, crossing));
            end
            if (checked >= 0 && checked >= drop) begin
                fail($sformatf("LOCK completed with its first checked write accepted at core edge %0d after the last beat, not before the drop edge (%0d)",
                               checked, drop));
            end
            if (checked < 0 && point < drop) begin
                fail($sformatf("LOCK abandoned with its first checked write accepted at core edge %0d after the last beat (as without reset), before the drop edge (%0d)",
                               point, drop));
            end
            margin = drop - point;
            if (margin >= -2 && margin <= 2) margins[margin] = 1;
        endtask

        // Each reachable window with the message reset at every offset. The
        // drop edge moves in steps of about two core edges, so a distance that
        // no LOCK reached is then sought with a write gap, which moves the first
        // checked write one edge later.
        task automatic drop_sweep();
            int margin;
            int margins [int];
            int found [int];
            real phases [int];
            int windows;
            int tries;
            real distance;
            source.target_flips = 0;
            points.delete();
            windows = 0;
            for (int window = 0; window < 5; window++) begin
                for (int offset = 0; offset < 10; offset++) begin
                    drop_trial(window, -1.0, offset, 0, margins, margin, distance);
                    if (margin == 99 && offset == 0) break;
                    found[10 * window + offset] = margin;
                    phases[10 * window + offset] = distance;
                end
                if (found.exists(10 * window)) windows++;
            end
            $display("drop race: %0d of 5 phase windows reached", windows);
            for (int wanted = -2; wanted <= 2; wanted++) begin
                tries = 0;
                foreach (found[key]) begin
                    if (!margins.exists(wanted) && tries < 3 && found[key] == wanted + 1) begin
                        drop_trial(key / 10, phases[key], key % 10, 1, margins, margin, distance);
                        tries++;
                    end
                end
            end
            source.target_flips = 1;

            // both sides of the commit point, the write at the drop edge included
            for (int wanted = -2; wanted <= 2; wanted++) begin
                if (!margins.exists(wanted)) fail($sformatf("no message reset put the drop edge %0d core edges from the first checked write (drop edge less write)", wanted));
            end
        endtask

        // Back-to-back reads, writes and both, each with rst_axi_n pulsed for six
        // clk_axi edges at every core cycle of the four-cycle access loop
        task automatic axi_reset_loops();
            int taken;
            for (int kind = 0; kind < 3; kind++) begin
                axi_read_loop = kind != 1;
                axi_write_loop = kind != 0;
                for (int phase = 0; phase < 8; phase++) begin
                    taken = axi_reads_taken + axi_writes_taken;
                    while (axi_reads_taken + axi_writes_taken == taken) @(posedge clk_core);
                    core_cycles(phase);
                    pulse(2, 6, 0.19);
                    repeat (12) @(posedge clk_axi);
                end
                axi_read_loop = 0;
                axi_write_loop = 0;
                repeat (12) @(posedge clk_axi);
            end
            void'(model.reg_write(12'h1FC, loop_write_data, 4'hF));
            reg_check(12'h1FC);
            reg_check(12'h000);
        endtask

        // AR, AW and W offered in every cycle, with rst_core_n falling at each
        // core edge of two turns of the access loop and at two points inside
        // the core cycle. The core reset must assert in every clk_axi cycle of
        // the loop, counted from the last read taken.
        task automatic core_reset_axi();
            int taken;
            int edge_seen [int];
            real last_read;
            axi_read_loop = 1;
            axi_write_loop = 1;
            repeat (2) @(posedge clk_axi);
            for (int phase = 0; phase < 16; phase++) begin
                for (int half = 0; half < 2; half++) begin
                    taken = axi_reads_taken;
                    while (axi_reads_taken == taken) @(posedge clk_core);
                    last_read = $realtime;
                    core_cycles(phase);
                    pulse(0, 3, half ? period_ns * 0.6 : 0.21);
                    while (core_assert_time < last_read && rst_core_n == 0) @(posedge clk_core);
                    while (core_assert_time < last_read && since_fall < 20) @(posedge clk_core);
                    if (core_assert_time >= last_read) edge_seen[core_edges(last_read, core_assert_time) % 8 / 2] = 1;
                    wait_west_up();
                end
            end
            axi_read_loop = 0;
            axi_write_loop = 0;
            repeat (12) @(posedge clk_axi);
            for (int at = 0; at < 4; at++) begin
                if (!edge_seen.exists(at)) fail($sformatf("no core reset asserted %0d or %0d core edges (modulo 8) after a read was taken", 2 * at, 2 * at + 1));
            end
            void'(model.reg_write(12'h1FC, loop_write_data, 4'hF));
            reg_check(12'h1FC);
            reg_check(12'h000);
            configure();
        endtask

        // Core and message resets alone, landed in traffic on every port: a
        // write and a request beat offered in every cycle, responses taken in
        // every cycle, and entropy offered from a chosen edge after the pin
        // falls, into a pool that the previous core reset emptied.
        task automatic reset_traffic(bit core, bit msg);
            request_flood = 1;
            flood_refill = 1;
            source.mode = STREAM_OTHERS;
            if (core) begin
                rng_on = 0;
                pulse_core_reset(3);
                wait_west_up();
            end
            for (int trial = 0; trial < (core ? 12 : 0); trial++) begin
                core_cycles(5 + trial % 3);
                fork
                    pulse(0, 3, 0.21 + 0.3 * (trial % 3));
                    begin
                        while (rst_core_n) @(posedge clk_core);
                        core_cycles(7 + trial % 6);
                        rng_on = 1;
                    end
                join
                wait_west_up();
                $display("core reset %0d: asserted at core edge %0d after rst_core_n fell, west_ready fell at edge %0d",
                         trial, core_assert_count, ready_fall - (core_assert_edge - core_assert_count));
                rng_on = 0;
            end
            rng_on = 1;
            if (msg) begin
                flood_refill = 0;
                while (req_valid || request_beats.size() > 0) @(posedge clk_msg);
                request_flood = 0;
                core_cycles(600);
                replies.delete();
                map_functions();
                tdisp_lock(2, 64'h0002_2000, 0);
                request_flood = 1;
                flood_refill = 1;
                flood_report = 1;
            end
            for (int trial = 0; trial < (msg ? 24 : 0); trial++) begin
                core_cycles(60 + 7 * (trial % 5));
                pulse(1, 10, 0.17 + 0.11 * (trial % 5));
            end
            flood_refill = 0;
            while (req_valid || request_beats.size() > 0) @(posedge clk_msg);
            request_flood = 0;
            flood_report = 0;
            core_cycles(600);
            replies.delete();
            drain();
            reg_write(12'h008, 32'h0000_0003);
            reg_check(12'h008);
            map_functions();
            tdisp_version(2);
            if (msg) tdisp_stop(2);
        endtask

        // Held write dropped by an AXI reset. W1 is posted delay core cycles
        // after the last beat of a LOCK of function 5, so that it waits behind
        // the LOCK, and rst_axi_n falls for edges clk_axi edges as W1 is
        // offered, so that W1 is taken at edge 1 or 2 of the reset. W2 is
        // offered extra clk_axi edges after the AXI port takes accesses again.
        // W1 must not be performed and gets no response, and W2 gets its own
        // answer on the state after the LOCK.
        tdisp_ref held_expected = new();
        string why_text;

        function automatic int core_edges(real from, real to);
            return $rtoi((to - from) / period_ns + 0.5);
        endfunction

        // Hold release, in core edges after the LOCK's last beat: a write that
        // waits behind the LOCK is answered at the same clk_axi edge as a write
        // taken at the release and not held, 3 clk_axi edges later.
        task automatic hold_release(output int release_edge);
            octet_t request [$];
            tdisp_reply reply;
            bit [11:0] addr;
            bit [31:0] value;
            bit [1:0] resp;
            bit done;
            bit sent;
            bit slverr;
            bit [15:0] routing_id;
            int goal;
            real last_beat_time;
            real answer_time;

            addr = 12'h100 + 4 * 4;
            value = model.read_value(addr, slverr);
            while (rng_pool.size() < 4) @(posedge clk_core);
            core_cycles(4);
            routing_id = 16'(rid(5));
            build(8'h83, routing_id, 48);
            put_field(32, 256'(64'h0003_F000), 8);
            request = message;
            goal = request_taken + 3;
            reply = null;
            last_beat_time = 0.0;
            answer_time = 0.0;
            fork
                begin
                    send_message(request, 0, sent);
                    next_reply(4000, reply);
                end
                begin
                    while (request_taken < goal) @(posedge clk_core);
                    last_beat_time = $realtime;
                    axi_write(addr, value, 4'hF, 0, resp, done);
                    answer_time = write_answer_time;
                end
            join
            requests++;
            release_edge = core_edges(last_beat_time, answer_time) - 2 * (AXI_ANSWER_EDGES);
            held_expected.copy_from(model);
            held_expected.rng_words = rng_pool;
            held_expected.request(request, sent_pool >= 4, 0);
            void'(held_expected.reg_write(addr, value, 4'hF));
            event_from = NO_EVENT;
            checked_upto = write_log.size();
            if (reply == null || !done || resp != 2'd0 || !same_reply(held_expected.response, reply, why_text)) begin
                fail($sformatf("hold release: LOCK of function 5 with FUNC_MAP[4] rewritten behind it: answer %s, bresp %0d",
                               reply == null ? "none" : bytes_text(reply.bytes, 13, 1), resp));
                release_edge = -1;
                pulse(0, 4, 0.21);
                wait_west_up();
                configure();
                return;
            end
            repeat (rng_pool.size() - held_expected.rng_words.size()) void'(rng_pool.pop_front());
            model.copy_from(held_expected);
            build(8'h87, routing_id, 28);
            exchange(message);
        endtask


        task automatic held_race(bit w1_refused, int delay, int edges, int extra, inout int distances [int]);
            octet_t request [$];
            tdisp_reply reply;
            bit [11:0] first_addr;
            bit [31:0] first_data;
            bit [11:0] second_addr;
            bit [31:0] second_data;
            bit [31:0] first_original;
            bit [31:0] second_original;
            bit [31:0] first_back;
            bit [31:0] second_back;
            bit [31:0] states [4];
            bit [1:0] first_resp;
            bit [1:0] second_resp;
            bit [1:0] read_resp;
            bit first_done;
            int first_edge;
            bit second_done;
            bit read_done;
            bit refused;
            bit sent;
            bit slverr;
            bit ok;
            bit [15:0] routing_id;
            string why;
            int goal;
            int release_edge;
            int second_taken;
            int distance;
            int writes_before;
            real last_beat_time;

            hold_release(release_edge);
            if (release_edge < 0) return;

            // FUNC_MAP[4] to interface 10 is accepted, FUNC_MAP[5] out of the locked interface 5 is refused
            first_addr = w1_refused ? 12'h100 + 4 * 5 : 12'h100 + 4 * 4;
            first_data = w1_refused ? 32'h8000_0028 : 32'h8000_000A;
            second_addr = w1_refused ? 12'h100 + 4 * 4 : 12'h100 + 4 * 5;
            second_data = w1_refused ? 32'h8000_000A : 32'h8000_0028;
            first_original = model.read_value(first_addr, slverr);
            second_original = model.read_value(second_addr, slverr);

            // a full entropy pool, so that the hold is as short as the LOCK allows
            while (rng_pool.size() < 4) @(posedge clk_core);
            core_cycles(4);

            routing_id = 16'(rid(5));
            build(8'h83, routing_id, 48);
            put_field(32, 256'(64'h0003_0000 + 64'(delay << 12) + 64'(edges << 8) + 64'(extra << 4)), 8);
            request = message;
            goal = request_taken + 3;
            reply = null;
            last_beat_time = 0.0;
            second_taken = -1000;
            first_edge = -1;
            fork
                begin
                    send_message(request, 0, sent);
                    next_reply(4000, reply);
                end
                begin
                    // before the last beat: from the first beat, about 4 core cycles ahead of the last
                    if (delay < 0) begin
                        while (request_taken < goal - 2) @(posedge clk_core);
                        core_cycles(4 + delay);
                    end else begin
                        while (request_taken < goal) @(posedge clk_core);
                        core_cycles(delay);
                    end
                    writes_before = axi_writes_taken;
                    fork
                        axi_write(first_addr, first_data, 4'hF, 0, first_resp, first_done);
                        begin
                            do begin
                                @(posedge clk_axi);
                                #0.01;
                            end while (!axi_awvalid);
                            pulse(2, edges, 0.19);
                        end
                        begin
                            do begin
                                @(posedge clk_axi);
                                #0.01;
                            end while (axi_writes_taken == writes_before && rst_axi_n);
                            while (axi_writes_taken == writes_before && axi_low < 4) begin
                                @(posedge clk_axi);
                                #0.01;
                            end
                            first_edge = axi_writes_taken > writes_before ? (rst_axi_n ? 0 : axi_low) : -1;
                        end
                    join
                    while (!rst_axi_n) @(posedge clk_axi);
                    repeat (extra) @(posedge clk_axi);
                    writes_before = axi_writes_taken;
                    axi_write(second_addr, second_data, 4'hF, 0, second_resp, second_done);
                    if (second_done) second_taken = core_edges(last_beat_time, write_taken_time);
                end
                begin
                    while (request_taken < goal) @(posedge clk_core);
                    last_beat_time = $realtime;
                end
            join
            requests++;
            distance = second_taken - release_edge;
            distances[distance] = 1;

            axi_read(first_addr, first_back, read_resp, read_done);
            axi_read(second_addr, second_back, read_resp, read_done);
            for (int k = 0; k < 4; k++) axi_read(12'h080 + 12'(4 * k), states[k], read_resp, read_done);

            // the LOCK, then W2 alone
            held_expected.copy_from(model);
            held_expected.rng_words = rng_pool;
            held_expected.request(request, sent_pool >= 4, 0);
            refused = held_expected.reg_write(second_addr, second_data, 4'hF);
            event_from = NO_EVENT;
            checked_upto = write_log.size();

            why = "";
            // taken at edge 3 or later, W1 is dropped whether held or not
            if (first_edge < 1 || first_edge > 2) why = $sformatf(" W1 taken at clk_axi edge %0d of the AXI reset, not 1 or 2", first_edge);
            if (first_done) why = $sformatf("%s W1 answered %0d", why, first_resp);
            if (reply == null || !same_reply(held_expected.response, reply, why_text)) why = {why, " LOCK answer differs"};
            if (!second_done) why = {why, " W2 not answered"};
            else if (second_resp != (refused ? 2'd2 : 2'd0)) why = $sformatf("%s W2 answered %0d, expected %0d", why, second_resp, refused ? 2 : 0);
            if (first_back != held_expected.read_value(first_addr, slverr)) begin
                why = $sformatf("%s W1 register reads %h, expected %h", why, first_back, held_expected.read_value(first_addr, slverr));
            end
            if (second_back != held_expected.read_value(second_addr, slverr)) begin
                why = $sformatf("%s W2 register reads %h, expected %h", why, second_back, held_expected.read_value(second_addr, slverr));
            end
            for (int k = 0; k < 4; k++) if (states[k] != held_expected.read_value(12'h080 + 12'(4 * k), slverr)) why = $sformatf("%s STATE%0d reads %h", why, k, states[k]);
            ok = why == "";
            $display("held write W1 %s, posted %0d core cycles after the LOCK's last beat, rst_axi_n low %0d clk_axi edges, W2 %0d edges later, taken at core edge %0d, hold release at %0d, LOCK answer %s: %s",
                     w1_refused ? "refused" : "accepted", delay, edges, extra, second_taken, release_edge,
                     reply == null ? "none" : bytes_text(reply.bytes, 13, 1), ok ? "as specified" : "differs");

            if (ok) begin
                repeat (rng_pool.size() - held_expected.rng_words.size()) void'(rng_pool.pop_front());
                model.copy_from(held_expected);
                build(8'h87, routing_id, 28);
                exchange(message);
                reg_write(first_addr, first_original);
                reg_write(second_addr, second_original);
                return;
            end

            fail($sformatf("W1 %s = %h held behind a LOCK of function 5, posted %0d core cycles after its last beat, rst_axi_n low %0d clk_axi edges, W2 %s = %h taken at core edge %0d after the last beat, %0d from the hold release:%s",
                           name_of(first_addr), first_data, delay, edges, name_of(second_addr), second_data, second_taken, distance, why));
            // no known state: start again from a core reset
            pulse(0, 4, 0.21);
            wait_west_up();
            configure();
        endtask

        function automatic string name_of(bit [11:0] addr);
            return $sformatf("FUNC_MAP[%0d]", (addr - 12'h100) / 4);
        endfunction

        // W2 must be taken at each clk_axi edge from one before the hold
        // release to three after it. The release is measured before every case,
        // and cases with W2 offered later are added until each edge is reached.
        task automatic held_sweep();
            int distances [int];
            bit reached;
            for (int variant = 0; variant < 2; variant++) begin
                // from 3 cycles ahead of the last beat, W1 can reach the register file ahead of the decode
                for (int delay = -2; delay < 2; delay++) begin
                    for (int edges = 3; edges <= 6; edges++) held_race(variant == 1, delay, edges, 0, distances);
                end
            end
            for (int pair = -1; pair <= 2; pair++) begin
                reached = distances.exists(2 * pair) || distances.exists(2 * pair + 1);
                for (int extra = 1; extra <= 4 && !reached; extra++) begin
                    for (int variant = 0; variant < 2; variant++) held_race(variant == 1, 0, 3, extra, distances);
                    reached = distances.exists(2 * pair) || distances.exists(2 * pair + 1);
                end
                if (!reached) fail($sformatf("no W2 taken %0d or %0d core edges from the hold release", 2 * pair, 2 * pair + 1));
            end
            foreach (distances[at]) $display("held write: W2 taken %0d core edges from the hold release", at);
        endtask

        // +part=NAME[,NAME...] runs those parts in the order given
        // A report meets a BAR_SHIFT write. A write that changes a locked bit
        // moves the reported interface to ERROR at the first edge after the
        // report's last beat, so that nothing is locked and BAR_SHIFT can be
        // written delay core cycles later, while the answer is being built.
        // FIRST_PAGE and NUMBER_OF_PAGES both come from the registers at the
        // report's decode.
        task automatic report_shift_race(int f, int delay, bit [31:0] shift);
            host_write_t w;
            bit [1:0] resp;
            bit done;
            bit refused;
            int goal;
            tdisp_lock(f, 64'h0, 0);
            drain();
            w = source.block_write(f, 0, 32'h0000_000F, 2);
            build(8'h84, rid(f), 32);
            put_field(28, 256'(0), 2);
            put_field(30, 256'(100), 2);
            goal = request_taken + 2;
            fork
                exchange(message);
                begin
                    while (request_taken < goal) @(posedge clk_core);
                    west_queue.push_back(w);
                    core_cycles(delay);
                    axi_write(12'h02C, shift, 4'hF, 0, resp, done);
                end
            join
            drain();
            if (iface_state(f) != 3) fail($sformatf("function %0d did not reach ERROR before the BAR_SHIFT write", f));
            // a write refused because the flag had not yet reached the register file changes nothing
            if (!done) fail("BAR_SHIFT write cut short");
            else if (resp == 2'd0) begin
                refused = model.reg_write(12'h02C, shift, 4'hF);
                if (refused) fail("BAR_SHIFT write taken while its interface was locked");
            end
            tdisp_stop(f);
            reg_write(12'h02C, 32'd16);
        endtask

        task automatic report_shift_sweep();
            // nothing locked from the parts before
            pulse(0, 4, 0.21);
            wait_west_up();
            configure();
            for (int delay = 0; delay < 80; delay += (delay < 56 ? 8 : 1))
                report_shift_race(9, delay, delay % 2 ? 32'd20 : 32'd12);
        endtask

        task automatic run_races();
            string parts;
            string part;
            int from;
            if (!$value$plusargs("part=%s", parts)) parts = "held,writes,drop,axi,coreaxi,core,msg,report";
            power_on();
            configure();
            from = 0;
            for (int at = 0; at <= parts.len(); at++) begin
                if (at < parts.len() && parts[at] != ",") continue;
                part = parts.substr(from, at - 1);
                from = at + 1;
                case (part)
                    "held": held_sweep();
                    "writes": lock_write_sweep();
                    "drop": drop_sweep();
                    "axi": axi_reset_loops();
                    "core": reset_traffic(1, 0);
                    "msg": reset_traffic(0, 1);
                    "coreaxi": core_reset_axi();
                    "report": report_shift_sweep();
                    default: fail({"unknown races part ", part});
                endcase
            end
            drain();
            check_states();
            check_map();
        endtask

    endclass

    procedures run = new();

    // +test=NAME[,NAME...] runs the tests one after another, each from its
    // own power-on. powerup must come first, since it starts from power-up.
    initial begin
        int seed;
        int from;
        string test;
        if ($value$plusargs("test=%s", test_name)) begin end
        if ($value$plusargs("seed=%d", seed)) source.prng = source.prng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
        from = 0;
        for (int at = 0; at <= test_name.len(); at++) begin
            if (at < test_name.len() && test_name[at] != ",") continue;
            test = test_name.substr(from, at - 1);
            from = at + 1;
            cycle_limit = core_cycle + 150000;
            case (test)
                "workload": run.run_workload();
                "codes": run.run_codes();
                "regs": run.run_regs();
                "review": run.run_review();
                "resets": run.run_resets();
                "sweep": run.run_sweep();
                "powerup": if (from == test.len() + 1) run.run_powerup(); else fail("powerup must be the first test of a run");
                "races": run.run_races();
                default: fail({"unknown test ", test});
            endcase
            run.drain();
        end
        finish_run();
    end

endmodule
