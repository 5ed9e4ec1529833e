// Reset timing as the bench's runs make it, read at the block's pins and at core_rst
module grade_probe;

    // core edges counted as the bench counts them: edge 1 is the first rising
    // edge at which the pin is seen in its new state
    int  core_edges = 0;
    int  since_fall = 0;
    int  since_rise = 0;
    bit  pin_low = 0;
    bit  msg_high = 0;
    bit  last_rst = 0;
    real edge_time = 0.0;
    real ready_time = -1.0;
    real rise_time = -1.0;
    bit  rise_counted = 0;
    bit  waiting_req = 0;
    bit  first_reset = 1;

    always @(posedge tdisp_tb.clk_core) begin
        core_edges++;
        if (!tdisp_tb.rst_core_n) begin
            if (!pin_low) begin
                since_fall = 0;
                ready_time = -1.0;
                msg_high = tdisp_tb.rst_msg_n;
            end
            pin_low = 1;
            if (!tdisp_tb.rst_msg_n) msg_high = 0;
        end else if (pin_low) begin
            pin_low = 0;
            since_rise = 0;
            rise_time = $realtime;
            rise_counted = 0;
        end
        since_fall++;
        since_rise++;

        if (since_fall == 1) edge_time = $realtime;

        if (tdisp_tb.dut.core_rst === 1'b1 && last_rst === 1'b0) begin
            $display("PROBE core_rst asserted at core edge %0d after rst_core_n fell (%s), AXI readies fell at edge %0d",
                     since_fall - 1, msg_high ? "message side running" : "message reset low",
                     ready_time < 0.0 ? -1 : $rtoi((ready_time - edge_time) / tdisp_tb.period_ns + 1.5));
        end
        if (tdisp_tb.dut.core_rst === 1'b0 && last_rst === 1'b1 && rise_time >= 0.0 && !rise_counted) begin
            $display("PROBE core_rst released at core edge %0d after rst_core_n rose", since_rise - 1);
            rise_counted = 1;
            waiting_req = tdisp_tb.rst_msg_n;
        end
        last_rst = tdisp_tb.dut.core_rst;
    end

    // the AXI readies fall at the clk_axi edge that first samples the pending core reset
    always @(posedge tdisp_tb.clk_axi) begin
        if (tdisp_tb.dut.core_rst_pending === 1'b1 && ready_time < 0.0) ready_time = $realtime;
    end

    // req_ready is a clk_msg register: it rose at the last clk_msg edge
    real last_msg_time = 0.0;
    bit  last_req = 0;
    always @(posedge tdisp_tb.clk_msg) begin
        if (!tdisp_tb.rst_msg_n) waiting_req = 0;
        if (waiting_req && tdisp_tb.req_ready === 1'b1 && last_req !== 1'b1) begin
            $display("PROBE req_ready rose %0.3f ns after rst_core_n rose", last_msg_time - rise_time);
            waiting_req = 0;
        end
        last_req = tdisp_tb.req_ready;
        last_msg_time = $realtime;
    end

    // first reset after time 0: the first core edge after which every core
    // output with a reset value reads a known 0
    always @(negedge tdisp_tb.clk_core) begin
        if (first_reset && core_edges > 0 &&
            tdisp_tb.west_ready === 1'b0 && tdisp_tb.rng_ready === 1'b0 && tdisp_tb.east_valid === 1'b0 &&
            tdisp_tb.east_kind === 1'b0 && tdisp_tb.east_verdict === 2'd0) begin
            $display("PROBE power-up: core outputs at reset from core edge %0d (%0.3f ns), rst_msg_n %b",
                     core_edges, $realtime, tdisp_tb.rst_msg_n);
            first_reset = 0;
        end
    end

endmodule

bind tdisp_tb grade_probe probe ();
