// Four-state run from an unknown start, in which no control output may stay unknown after reset
`timescale 1ns/100fs

module xprop_tb;

    // Clocks
    // clk_axi gets its own generator rather than a divider flop, so that its edges
    // land in the same step as those of clk_core and no crossing races the clock.
    reg clk_core = 1'b0;
    reg clk_axi = 1'b0;
    reg clk_msg = 1'b0;

    always #0.5555 clk_core = ~clk_core;
    always #1.111 clk_axi = ~clk_axi;

    initial begin
        #0.37;
        forever #1.0 clk_msg = ~clk_msg;
    end

    reg rst_core_n = 1'b0;
    reg rst_axi_n = 1'b0;
    reg rst_msg_n = 1'b0;

    // Port signals
    // Payload inputs are unknown whenever their valid is low.
    reg          west_valid = 1'b0;
    wire         west_ready;
    reg          west_kind = 1'bx;
    reg  [63:0]  west_addr = 64'bx;
    reg  [15:0]  west_rid = 16'bx;
    reg  [255:0] west_data = 256'bx;
    reg  [31:0]  west_strb = 32'bx;
    wire         east_valid;
    wire         east_kind;
    wire [63:0]  east_addr;
    wire [15:0]  east_rid;
    wire [255:0] east_data;
    wire [31:0]  east_strb;
    wire [1:0]   east_verdict;

    reg          req_valid = 1'b0;
    wire         req_ready;
    reg  [127:0] req_data = 128'bx;
    reg  [15:0]  req_keep = 16'bx;
    reg          req_last = 1'bx;
    wire         rsp_valid;
    reg          rsp_ready = 1'b1;
    wire [127:0] rsp_data;
    wire [15:0]  rsp_keep;
    wire         rsp_last;

    reg          axi_awvalid = 1'b0;
    wire         axi_awready;
    reg  [11:0]  axi_awaddr = 12'bx;
    reg          axi_wvalid = 1'b0;
    wire         axi_wready;
    reg  [31:0]  axi_wdata = 32'bx;
    reg  [3:0]   axi_wstrb = 4'bx;
    wire         axi_bvalid;
    reg          axi_bready = 1'b1;
    wire [1:0]   axi_bresp;
    reg          axi_arvalid = 1'b0;
    wire         axi_arready;
    reg  [11:0]  axi_araddr = 12'bx;
    wire         axi_rvalid;
    reg          axi_rready = 1'b1;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;

    reg          rng_valid = 1'b0;
    wire         rng_ready;
    reg  [63:0]  rng_data = 64'bx;

    wire [15:0]  scan_out;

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
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(16'h0000),
        .scan_out(scan_out)
    );

    // Checks
    // Outputs with a reset value are checked in every cycle. Those that the
    // interface leaves on hold are checked once their valid has been high,
    // since they keep the last value shown.
    bit checking = 1'b0;
    int phase = 0;
    int unknowns = 0;
    int reported = 0;
    bit bresp_shown = 1'b0;
    bit rresp_shown = 1'b0;
    bit response_shown = 1'b0;
    int east_seen [4];
    int write_answers [4];
    int read_answers [4];
    int response_ends [4];
    string phase_names [4] = '{"power-up", "core reset", "AXI reset", "message reset"};

    task automatic unknown(input string name, input string domain);
        unknowns++;
        if (reported < 20) begin
            reported++;
            $error("%s is unknown at %0.3f ns, %s edge, after the %s", name, $realtime, domain, phase_names[phase]);
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            if ($isunknown(west_ready)) unknown("west_ready", "clk_core");
            if ($isunknown(east_valid)) unknown("east_valid", "clk_core");
            if ($isunknown(east_verdict)) unknown("east_verdict", "clk_core");
            if ($isunknown(rng_ready)) unknown("rng_ready", "clk_core");
            if (east_valid === 1'b1) east_seen[phase]++;
        end
    end

    always @(negedge clk_axi) begin
        if (checking) begin
            if ($isunknown(axi_awready)) unknown("axi_awready", "clk_axi");
            if ($isunknown(axi_wready)) unknown("axi_wready", "clk_axi");
            if ($isunknown(axi_bvalid)) unknown("axi_bvalid", "clk_axi");
            if ($isunknown(axi_arready)) unknown("axi_arready", "clk_axi");
            if ($isunknown(axi_rvalid)) unknown("axi_rvalid", "clk_axi");
            if (axi_bvalid === 1'b1) begin
                bresp_shown = 1'b1;
                write_answers[phase]++;
            end
            if (axi_rvalid === 1'b1) begin
                rresp_shown = 1'b1;
                read_answers[phase]++;
            end
            if (bresp_shown && $isunknown(axi_bresp)) unknown("axi_bresp", "clk_axi");
            if (rresp_shown && $isunknown(axi_rresp)) unknown("axi_rresp", "clk_axi");
        end
    end

    always @(negedge clk_msg) begin
        if (checking) begin
            if ($isunknown(req_ready)) unknown("req_ready", "clk_msg");
            if ($isunknown(rsp_valid)) unknown("rsp_valid", "clk_msg");
            if (rsp_valid === 1'b1) begin
                response_shown = 1'b1;
                if (rsp_last === 1'b1) response_ends[phase]++;
            end
            if (response_shown && $isunknown(rsp_last)) unknown("rsp_last", "clk_msg");
            if (response_shown && $isunknown(rsp_keep)) unknown("rsp_keep", "clk_msg");
        end
    end

    // Traffic
    // Each port is kept busy throughout, so every reset lands mid-transfer.
    // Every wait is bounded, and a transfer cut by a reset is simply dropped.
    bit [63:0] prng = 64'h2545_F491_4F6C_DD1D;

    function automatic bit [63:0] random64();
        prng = prng ^ (prng << 13);
        prng = prng ^ (prng >> 7);
        prng = prng ^ (prng << 17);
        return prng;
    endfunction

    initial begin : west_traffic
        int wait_cycles;
        forever begin
            repeat (7) @(negedge clk_core);
            west_valid = 1'b1;
            west_kind = random64() & 1;
            west_addr = random64();
            west_rid = random64();
            west_data = {random64(), random64(), random64(), random64()};
            west_strb = random64();
            wait_cycles = 0;
            do begin
                @(posedge clk_core);
                wait_cycles++;
            end while (west_ready !== 1'b1 && wait_cycles < 200);
            @(negedge clk_core);
            west_valid = 1'b0;
            west_kind = 1'bx;
            west_addr = 64'bx;
            west_rid = 16'bx;
            west_data = 256'bx;
            west_strb = 32'bx;
        end
    end

    initial begin : entropy_traffic
        forever begin
            repeat (3) @(negedge clk_core);
            rng_valid = 1'b1;
            rng_data = random64();
            @(negedge clk_core);
            rng_valid = 1'b0;
            rng_data = 64'bx;
        end
    end

    task automatic axi_wait(input bit read_channel, input bit write_address, output bit taken);
        int wait_cycles = 0;
        taken = 1'b0;
        while (!taken && wait_cycles < 64) begin
            @(posedge clk_axi);
            wait_cycles++;
            if (read_channel) taken = axi_arready === 1'b1;
            else if (write_address) taken = axi_awready === 1'b1;
            else taken = axi_wready === 1'b1;
        end
    endtask

    task automatic axi_answer(input bit read_channel);
        int wait_cycles = 0;
        bit seen = 1'b0;
        while (!seen && wait_cycles < 64) begin
            @(posedge clk_axi);
            wait_cycles++;
            seen = read_channel ? axi_rvalid === 1'b1 : axi_bvalid === 1'b1;
        end
    endtask

    // Writes go to ERR_STATUS with no bit set, which changes nothing.
    initial begin : axi_traffic
        bit taken;
        forever begin
            repeat (3) @(negedge clk_axi);
            axi_awvalid = 1'b1;
            axi_awaddr = 12'h008;
            axi_wvalid = 1'b1;
            axi_wdata = 32'h0000_0000;
            axi_wstrb = 4'hF;
            fork
                begin
                    axi_wait(1'b0, 1'b1, taken);
                    @(negedge clk_axi);
                    axi_awvalid = 1'b0;
                    axi_awaddr = 12'bx;
                end
                begin
                    axi_wait(1'b0, 1'b0, taken);
                    @(negedge clk_axi);
                    axi_wvalid = 1'b0;
                    axi_wdata = 32'bx;
                    axi_wstrb = 4'bx;
                end
            join
            axi_answer(1'b0);

            @(negedge clk_axi);
            axi_arvalid = 1'b1;
            axi_araddr = 12'h000;
            axi_wait(1'b1, 1'b0, taken);
            @(negedge clk_axi);
            axi_arvalid = 1'b0;
            axi_araddr = 12'bx;
            axi_answer(1'b1);
        end
    end

    // GET_TDISP_VERSION for function 0, 28 bytes in two beats
    function automatic bit [255:0] version_request();
        bit [7:0] bytes [32];
        bit [255:0] beats;
        foreach (bytes[k]) bytes[k] = 8'h00;
        bytes[0] = 8'h12;
        bytes[1] = 8'hFE;
        bytes[4] = 8'h03;
        bytes[6] = 8'h02;
        bytes[7] = 8'h01;
        bytes[9] = 8'd17;
        bytes[11] = 8'h01;
        bytes[12] = 8'h10;
        bytes[13] = 8'h81;
        foreach (bytes[k]) beats[8 * k +: 8] = bytes[k];
        return beats;
    endfunction

    initial begin : message_traffic
        bit [255:0] beats;
        int wait_cycles;
        beats = version_request();
        forever begin
            repeat (5) @(negedge clk_msg);
            for (int beat = 0; beat < 2; beat++) begin
                req_valid = 1'b1;
                req_data = beats[128 * beat +: 128];
                req_keep = beat == 0 ? 16'hFFFF : 16'h0FFF;
                req_last = beat == 1;
                wait_cycles = 0;
                do begin
                    @(posedge clk_msg);
                    wait_cycles++;
                end while (req_ready !== 1'b1 && wait_cycles < 200);
                @(negedge clk_msg);
                req_valid = 1'b0;
                req_data = 128'bx;
                req_keep = 16'bx;
                req_last = 1'bx;
            end
            wait_cycles = 0;
            while (!(rsp_valid === 1'b1 && rsp_last === 1'b1) && wait_cycles < 80) begin
                @(posedge clk_msg);
                wait_cycles++;
            end
        end
    end

    // Sequence
    // Each reset is released off the clock edges, as a tester would.
    task automatic run_core_cycles(input int count);
        repeat (count) @(posedge clk_core);
        #0.13;
    endtask

    initial begin : scenario
        run_core_cycles(40);
        rst_core_n = 1'b1;
        rst_axi_n = 1'b1;
        rst_msg_n = 1'b1;
        checking = 1'b1;
        run_core_cycles(400);

        phase = 1;
        rst_core_n = 1'b0;
        run_core_cycles(20);
        rst_core_n = 1'b1;
        run_core_cycles(400);

        phase = 2;
        rst_axi_n = 1'b0;
        run_core_cycles(20);
        rst_axi_n = 1'b1;
        run_core_cycles(300);

        phase = 3;
        rst_msg_n = 1'b0;
        run_core_cycles(24);
        rst_msg_n = 1'b1;
        run_core_cycles(300);

        // Summary
        // A phase in which a port answered nothing leaves its hold outputs
        // unchecked, which fails the run as well.
        for (int index = 0; index < 4; index++) begin
            $display("after the %s: east_valid %0d cycles, AXI writes %0d, reads %0d, responses %0d",
                     phase_names[index], east_seen[index], write_answers[index], read_answers[index],
                     response_ends[index]);
            if (east_seen[index] == 0 || write_answers[index] == 0 || read_answers[index] == 0
                || response_ends[index] == 0) begin
                $error("after the %s a port answered nothing, so its outputs went unchecked",
                       phase_names[index]);
                unknowns++;
            end
        end
        if (unknowns == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL: %0d unknown control outputs or unchecked ports", unknowns);
        end
        $finish;
    end

endmodule
