Testbench changes of release 1.3, made with diff -ru from tb/ of release 1.2; apply with patch -p1 from the project root.

diff -ru a/tb/tdisp_tb.sv b/tb/tdisp_tb.sv
--- a/tb/tdisp_tb.sv	2026-12-23 15:27:42.012908124 +0000
+++ b/tb/tdisp_tb.sv	2026-12-23 15:39:46.822913997 +0000
@@ -222,9 +222,9 @@
 module tdisp_tb;
 
     localparam int CORE_GRACE = 14;
-    localparam int MSG_GRACE = 4;
+    localparam int MSG_GRACE = 3;
     localparam int MSG_REOPEN = 8;
-    localparam int AXI_GRACE = 4;
+    localparam int AXI_GRACE = 3;
     localparam int AXI_REOPEN = 4;
     localparam int CORE_GRACE_MSG = 10;
     localparam int CORE_GRACE_AXI = 8;
@@ -607,6 +607,29 @@
     bit  west_up = 0;
     host_write_t west_current;
     host_write_t west_queue [$];
+    real last_core_time = 0.0;
+
+    // Core reset alone, edge by edge as the Resets section counts it: the stop
+    // request at core edge 4, req_ready falling at the third clk_msg edge after
+    // that, and the core reset asserting at the third core edge after that.
+    // Crossings are counted from the first edge strictly later than the event.
+    int  alone_stage = 0;
+    real alone_stop_time = 0.0;
+    int  alone_msg_edges = 0;
+    real alone_msg_time = 0.0;
+    int  alone_core_edges = 0;
+    int  core_assert_edge = -1;
+    int  core_assert_count = 0;
+    real core_rise_time = 0.0;
+
+    // Message drop edge: the third core edge after the message reset asserts
+    bit  drop_pending = 0;
+    real drop_msg_time = 0.0;
+    int  drop_core_edges = 0;
+    int  drop_edge = -1;
+
+    // a new fall starts the count again at the next core edge
+    always @(negedge rst_core_n) alone_stage = 0;
 
     always @(posedge clk_core) begin
         host_write_t w;
@@ -614,6 +637,7 @@
         int latency;
 
         core_cycle = core_cycle + 1;
+        last_core_time = $realtime;
         if (core_cycle > cycle_limit) begin
             fail("watchdog: cycle limit reached");
             finish_run();
@@ -622,6 +646,8 @@
         // reset rules, counted in edges after the pin changed
         if (!rst_core_n) begin
             if (!pin_low) begin
+                alone_stage = !resetting && rst_msg_n && core_defined ? 1 : 0;
+                core_assert_edge = -1;
                 core_falls++;
                 since_fall = 0;
                 resetting = 1;
@@ -637,6 +663,47 @@
         if (since_fall < 1000000) since_fall++;
         if (!pin_low && since_release < 1000000) since_release++;
 
+        if (alone_stage > 0 && alone_stage < 4 && !rst_msg_n) begin
+            alone_stage = 0;
+        end else if (alone_stage == 1 && since_fall == 4) begin
+            alone_stop_time = $realtime;
+            alone_msg_edges = 0;
+            alone_stage = 2;
+        end else if (alone_stage == 3 && $realtime > alone_msg_time) begin
+            alone_core_edges++;
+            if (alone_core_edges == 3) begin
+                core_assert_edge = core_cycle;
+                core_assert_count = since_fall;
+                alone_stage = 4;
+            end
+        end
+        if (drop_pending && $realtime > drop_msg_time) begin
+            drop_core_edges++;
+            if (drop_core_edges == 3) begin
+                drop_edge = core_cycle;
+                drop_pending = 0;
+            end
+        end
+
+        // no write or word taken after the edge at which the core reset asserted
+        if (resetting && (reset_pending || !west_ready) && core_assert_edge >= 0 && core_cycle > core_assert_edge) begin
+            if (west_valid && west_ready) begin
+                fail($sformatf("west took a write at core edge %0d after rst_core_n fell, the core reset asserted at edge %0d",
+                               since_fall, core_assert_count));
+            end
+            if (rng_valid && rng_ready) begin
+                fail($sformatf("rng took a word at core edge %0d after rst_core_n fell, the core reset asserted at edge %0d",
+                               since_fall, core_assert_count));
+            end
+            if (core_cycle == core_assert_edge + 1 && (west_ready || rng_ready)) begin
+                fail($sformatf("west_ready %b rng_ready %b after core edge %0d, at which the core reset asserted",
+                               west_ready, rng_ready, core_assert_count));
+            end
+            if (core_cycle == core_assert_edge + 2 && east_valid) begin
+                fail($sformatf("east_valid after core edge %0d, the edge after the core reset asserted", since_fall - 1));
+            end
+        end
+
         if (resetting && !reset_pending && west_ready) resetting = 0;
         if (resetting) begin
             if (since_fall > CORE_GRACE && core_defined) begin
@@ -699,10 +766,10 @@
                 end
             end
         end
-        // only the writes taken at the edge west_ready fell and the six before it may be dropped
+        // only the writes taken at the edge west_ready fell and the five before it may be dropped
         if (east_pending.size() > 0 && core_cycle - write_cycle[east_pending[0]] > 7) begin
             index = east_pending.pop_front();
-            if (resetting && ready_fall >= 0 && write_cycle[index] >= ready_fall - 6) begin
+            if (resetting && ready_fall >= 0 && write_cycle[index] >= ready_fall - 5) begin
                 verdict_log[index] = LOST;
             end else begin
                 fail($sformatf("%s never left east", write_text(index)));
@@ -778,9 +845,37 @@
             if (core_rise_msg < 1000000) core_rise_msg++;
         end
 
-        if (msg_low > MSG_GRACE) begin
+        // the first reset is judged by the power-up edge
+        if (msg_low > (msg_defined ? MSG_GRACE : POWER_MSG_EDGE)) begin
             if (req_valid && req_ready) fail($sformatf("req accepted %0d edges into message reset", msg_low));
-            if (rsp_valid) fail($sformatf("rsp_valid %0d edges into message reset", msg_low));
+            if (rsp_valid && rsp_ready) fail($sformatf("rsp beat taken %0d edges into message reset", msg_low));
+            else if (rsp_valid) fail($sformatf("rsp_valid %0d edges into message reset", msg_low));
+        end
+        if (!rst_msg_n && msg_low == 3 && rst_core_n && msg_defined && core_defined) begin
+            drop_pending = 1;
+            drop_msg_time = $realtime;
+            drop_core_edges = 0;
+            drop_edge = -1;
+        end
+
+        // core reset alone: req_ready falls at the third edge after the stop
+        // request, and no response starts after that while the core is in reset
+        if (alone_stage == 2 && $realtime > alone_stop_time) begin
+            alone_msg_edges++;
+            if (alone_msg_edges == 3) begin
+                alone_msg_time = $realtime;
+                alone_core_edges = 0;
+                alone_stage = 3;
+            end
+        end else if (alone_stage >= 3 && rst_msg_n && (!rst_core_n || $realtime < core_rise_time + 17.0)) begin
+            if (req_valid && req_ready) begin
+                fail($sformatf("req took a beat %0.1f ns after the clk_msg edge at which req_ready falls for the core reset",
+                               $realtime - alone_msg_time));
+            end
+            if (rsp_valid && !rsp_open && $realtime > alone_msg_time + 3.0) begin
+                fail($sformatf("a response started %0.1f ns after the clk_msg edge at which the message side stops for the core reset",
+                               $realtime - alone_msg_time));
+            end
         end
         if (rst_msg_n && msg_rise <= MSG_REOPEN && msg_pulse >= 8 && req_valid && req_ready) fail($sformatf("req accepted %0d edges after message reset", msg_rise));
         if (core_low_msg > CORE_GRACE_MSG && req_valid && req_ready) fail("req accepted during core reset");
@@ -842,8 +937,52 @@
 
     bit request_reset = 0;
 
+    // Flood: requests back to back, offered in every cycle and held through
+    // message resets. Version requests, some of them long, and with
+    // flood_report set reports of 100 bytes of function 2, whose nine-beat
+    // answers keep the response stream busy. They change no state, so the
+    // scoreboard does not wait for them, and their answers are discarded.
+    bit request_flood = 0;
+    bit flood_refill = 0;
+    bit flood_report = 0;
+    int flood_count = 0;
+
+    function automatic void queue_flood_request();
+        octet_t bytes [$];
+        int length;
+        bit report;
+        bit [144:0] beat;
+        report = flood_report && flood_count % 3 != 1;
+        length = report ? 32 : flood_count % 3 == 1 ? 150 : 28;
+        flood_count++;
+        for (int b = 0; b < length; b++) bytes.push_back(8'h00);
+        bytes[0] = 8'h12;
+        bytes[1] = 8'hFE;
+        bytes[4] = 8'h03;
+        bytes[6] = 8'h02;
+        bytes[7] = 8'h01;
+        bytes[9] = 8'(length - 11);
+        bytes[11] = 8'h01;
+        bytes[12] = 8'h10;
+        bytes[13] = report ? 8'h84 : 8'h81;
+        bytes[16] = 8'(model.rid_first + 16'(report ? 2 : 0));
+        bytes[17] = 8'((model.rid_first + 16'(report ? 2 : 0)) >> 8);
+        if (report) bytes[30] = 8'd100;
+        for (int index = 0; index < (length + 15) / 16; index++) begin
+            beat = 0;
+            beat[144] = index == (length + 15) / 16 - 1;
+            for (int k = 0; k < 16; k++) begin
+                if (16 * index + k < length) begin
+                    beat[8 * k +: 8] = bytes[16 * index + k];
+                    beat[128 + k] = 1'b1;
+                end
+            end
+            request_beats.push_back(beat);
+        end
+    endfunction
+
     always @(posedge clk_msg) begin
-        if (!rst_msg_n) begin
+        if (!rst_msg_n && !request_flood) begin
             if (!request_reset) begin
                 request_cuts++;
                 request_beats.delete();
@@ -857,10 +996,11 @@
                 if (req_last) begin
                     sent_writes = write_log.size();
                     sent_pool = rng_pool.size();
-                    if (event_from == NO_EVENT) event_from = sent_writes;
+                    if (event_from == NO_EVENT && !request_flood) event_from = sent_writes;
                 end
             end
             if (!req_valid || req_ready) begin
+                if (flood_refill && request_beats.size() == 0) queue_flood_request();
                 if (request_beats.size() > 0) begin
                     {req_last, req_keep, req_data} <= request_beats.pop_front();
                     req_valid <= 1;
@@ -871,9 +1011,11 @@
         end
     end
 
+    always @(posedge rst_core_n) core_rise_time = $realtime;
+
     // a request queued during a message reset is offered as the reset ends
     always @(posedge rst_msg_n) begin
-        if (request_beats.size() > 0) begin
+        if (!request_flood && request_beats.size() > 0) begin
             {req_last, req_keep, req_data} <= request_beats.pop_front();
             req_valid <= 1;
         end
@@ -887,7 +1029,16 @@
     int axi_rise = 1000000;
     int core_low_axi = 0;
 
+    // handshakes, and the accesses in flight that may still be answered
+    int axi_reads_taken = 0;
+    int axi_writes_taken = 0;
+    int axi_reads_open = 0;
+    int axi_writes_open = 0;
+    bit axi_address_held = 0;
+    bit axi_data_held = 0;
+
     always @(posedge clk_axi) begin
+        string channels;
         if (!rst_axi_n) begin
             axi_low++;
             axi_rise = 0;
@@ -897,6 +1048,51 @@
         end
         if (!rst_core_n) core_low_axi++;
         else core_low_axi = 0;
+
+        if (axi_defined) begin
+            channels = "";
+            if (axi_arvalid && axi_arready) channels = {channels, " AR"};
+            if (axi_awvalid && axi_awready) channels = {channels, " AW"};
+            if (axi_wvalid && axi_wready) channels = {channels, " W"};
+            if (axi_rvalid && axi_rready) channels = {channels, " R"};
+            if (axi_bvalid && axi_bready) channels = {channels, " B"};
+            if (channels != "" && !rst_axi_n && axi_low > AXI_GRACE) begin
+                fail($sformatf("handshake on%s at clk_axi edge %0d after rst_axi_n fell, the AXI reset asserted at edge %0d",
+                               channels, axi_low, AXI_GRACE));
+            end
+            if (channels != "" && rst_axi_n && axi_rise <= AXI_REOPEN) begin
+                fail($sformatf("handshake on%s at clk_axi edge %0d after rst_axi_n rose, the first access is at edge %0d",
+                               channels, axi_rise, AXI_REOPEN + 1));
+            end
+
+            if (axi_rvalid && axi_rready) begin
+                if (axi_reads_open == 0) fail("read data taken with no read in flight");
+                else axi_reads_open--;
+            end
+            if (axi_bvalid && axi_bready) begin
+                if (axi_writes_open == 0) fail("write response taken with no write in flight");
+                else axi_writes_open--;
+            end
+            if (axi_arvalid && axi_arready) begin
+                axi_reads_taken++;
+                axi_reads_open++;
+            end
+            if (axi_awvalid && axi_awready) axi_address_held = 1;
+            if (axi_wvalid && axi_wready) axi_data_held = 1;
+            if (axi_address_held && axi_data_held) begin
+                axi_writes_taken++;
+                axi_writes_open++;
+                axi_address_held = 0;
+                axi_data_held = 0;
+            end
+            // nothing taken up to the edge at which the AXI reset asserts is answered
+            if (!rst_axi_n && axi_low >= AXI_GRACE) begin
+                axi_reads_open = 0;
+                axi_writes_open = 0;
+                axi_address_held = 0;
+                axi_data_held = 0;
+            end
+        end
         if (rst_axi_n && axi_rise <= AXI_REOPEN) begin
             if (axi_awready || axi_wready || axi_arready) fail($sformatf("AXI ready %0d edges after AXI reset", axi_rise - 1));
         end
@@ -904,7 +1100,7 @@
         if (rst_axi_n && axi_rise == AXI_REOPEN + 1 && rst_core_n && core_low_axi == 0 && !resetting && core_defined) begin
             if (!(axi_awready && axi_wready && axi_arready)) fail($sformatf("AXI readies %b%b%b after edge %0d of the AXI reset release", axi_awready, axi_wready, axi_arready, AXI_REOPEN));
         end
-        if (axi_low > AXI_GRACE) begin
+        if (axi_low > (axi_defined ? AXI_GRACE : POWER_AXI_EDGE)) begin
             if (axi_awready || axi_wready || axi_arready) fail($sformatf("AXI ready after edge %0d of AXI reset", axi_low - 1));
             if (axi_bvalid || axi_rvalid) fail($sformatf("AXI response valid after edge %0d of AXI reset", axi_low - 1));
         end
@@ -1038,16 +1234,40 @@
         if (!rst_axi_n) axi_arvalid <= 0;
     endtask
 
+    // Loops: reads of ID and writes of the last map entry offered in every
+    // cycle, held through AXI resets
+    bit        axi_read_loop = 0;
+    bit        axi_write_loop = 0;
+    bit [31:0] loop_write_data = 32'h0000_0015;
+
     always begin
-        while (write_posted == write_served) @(posedge clk_axi);
-        axi_write_body(write_addr, write_data, write_strb, write_order, write_resp, write_done);
-        write_served = write_posted;
+        while (write_posted == write_served && !axi_write_loop) @(posedge clk_axi);
+        if (axi_write_loop) begin
+            axi_awaddr <= 12'h1FC;
+            axi_wdata <= loop_write_data;
+            axi_wstrb <= 4'hF;
+            axi_awvalid <= 1;
+            axi_wvalid <= 1;
+            while (axi_write_loop) @(posedge clk_axi);
+            axi_awvalid <= 0;
+            axi_wvalid <= 0;
+        end else begin
+            axi_write_body(write_addr, write_data, write_strb, write_order, write_resp, write_done);
+            write_served = write_posted;
+        end
     end
 
     always begin
-        while (read_posted == read_served) @(posedge clk_axi);
-        axi_read_body(read_addr, read_data, read_resp, read_done);
-        read_served = read_posted;
+        while (read_posted == read_served && !axi_read_loop) @(posedge clk_axi);
+        if (axi_read_loop) begin
+            axi_araddr <= 12'h000;
+            axi_arvalid <= 1;
+            while (axi_read_loop) @(posedge clk_axi);
+            axi_arvalid <= 0;
+        end else begin
+            axi_read_body(read_addr, read_data, read_resp, read_done);
+            read_served = read_posted;
+        end
     end
 
     // Reset pins: which (0 core, 1 message, 2 AXI, 3 all), how many edges of
@@ -1312,12 +1532,8 @@
             for (int variant = 0; variant < variants && !found; variant++) begin
                 before_model.copy_from(model);
                 before_model.rng_words = rng_pool;
-                if (orphan_valid) begin
-                    if (variant == 1) before_model.request(orphan_message, 1, 0);
-                    else if (before_model.rng_words.size() >= 8 && orphan_message[13] == 8'h83) begin
-                        repeat (4) void'(before_model.rng_words.pop_front());
-                    end
-                end
+                // an orphan either took effect or left no trace, its nonce included
+                if (orphan_valid && variant == 1) before_model.request(orphan_message, 1, 0);
                 for (int k = checked_upto; k <= until_write; k++) begin
                     if (k >= from_write) begin
                         trial_model.copy_from(before_model);
@@ -2699,6 +2915,562 @@
             reset_axi_phase();
         endtask
 
+        // Race runs
+
+        tdisp_ref write_first = new();
+        tdisp_ref lock_first = new();
+
+        function automatic string locked_text(tdisp_ref outcome);
+            string text;
+            text = "";
+            for (int i = 0; i < 64; i++) if (outcome.locked(i)) text = {text, $sformatf(" %0d", i)};
+            return text == "" ? " none" : text;
+        endfunction
+
+        // A LOCK of function f meets a write of a register that its decode
+        // reads. The write is posted delay core cycles after the LOCK's last beat
+        // is taken. The answer, axi_bresp, the register and every state must
+        // then agree with the write performed first or with the LOCK first.
+        task automatic lock_race(int f, bit [11:0] addr, bit [31:0] data, int delay, inout int orders [2]);
+            octet_t request [$];
+            tdisp_reply reply;
+            tdisp_ref seen;
+            bit [1:0] resp;
+            bit [1:0] read_resp;
+            bit [31:0] read_back;
+            bit [31:0] states [4];
+            bit [31:0] original;
+            bit [15:0] routing_id;
+            bit refused [2];
+            bit fits [2];
+            bit done;
+            bit read_done;
+            bit sent;
+            bit pool_full;
+            bit slverr;
+            string why;
+            string name;
+            int goal;
+            int taken;
+
+            name = addr == 12'h020 ? "RID_FIRST" : $sformatf("FUNC_MAP[%0d]", (addr - 12'h100) / 4);
+            original = model.read_value(addr, slverr);
+            routing_id = 16'(rid(f));
+            build(8'h83, routing_id, 48);
+            put_field(32, 256'(64'h0001_9000 + 64'(delay << 12)), 8);
+            request = message;
+            goal = request_taken + 3;
+            reply = null;
+            fork
+                begin
+                    send_message(request, 0, sent);
+                    next_reply(4000, reply);
+                end
+                begin
+                    // before the last beat: from the first beat, about 4 core cycles ahead of the last
+                    if (delay < 0) begin
+                        while (request_taken < goal - 2) @(posedge clk_core);
+                        core_cycles(4 + delay);
+                    end else begin
+                        while (request_taken < goal) @(posedge clk_core);
+                        core_cycles(delay);
+                    end
+                    axi_write(addr, data, 4'hF, 0, resp, done);
+                end
+            join
+            requests++;
+            pool_full = sent_pool >= 4;
+            axi_read(addr, read_back, read_resp, read_done);
+            for (int k = 0; k < 4; k++) axi_read(12'h080 + 12'(4 * k), states[k], read_resp, read_done);
+
+            write_first.copy_from(model);
+            write_first.rng_words = rng_pool;
+            refused[0] = write_first.reg_write(addr, data, 4'hF);
+            write_first.request(request, pool_full, 0);
+            lock_first.copy_from(model);
+            lock_first.rng_words = rng_pool;
+            lock_first.request(request, pool_full, 0);
+            refused[1] = lock_first.reg_write(addr, data, 4'hF);
+
+            for (int order = 0; order < 2; order++) begin
+                seen = order == 0 ? write_first : lock_first;
+                fits[order] = reply != null && done && resp == (refused[order] ? 2'd2 : 2'd0) && same_reply(seen.response, reply, why) &&
+                              read_back == seen.read_value(addr, slverr);
+                for (int k = 0; k < 4; k++) if (states[k] != seen.read_value(12'h080 + 12'(4 * k), slverr)) fits[order] = 0;
+            end
+            event_from = NO_EVENT;
+            checked_upto = write_log.size();
+
+            if (fits[0] || fits[1]) begin
+                seen = fits[0] ? write_first : lock_first;
+                orders[fits[0] ? 0 : 1]++;
+                taken = rng_pool.size() - seen.rng_words.size();
+                repeat (taken) void'(rng_pool.pop_front());
+                model.copy_from(seen);
+                build(8'h87, routing_id, 28);
+                exchange(message);
+                reg_write(addr, original);
+                return;
+            end
+
+            fail($sformatf("%s = %h posted %0d core cycles after the LOCK's last beat: answer %s, bresp %0d, %s reads %h, STATE %h %h %h %h; write first gives bresp %0d and locks%s, LOCK first gives bresp %0d and locks%s",
+                           name, data, delay, reply == null ? "none" : bytes_text(reply.bytes, 13, 1), resp, name, read_back,
+                           states[0], states[1], states[2], states[3], refused[0] ? 2 : 0, locked_text(write_first),
+                           refused[1] ? 2 : 0, locked_text(lock_first)));
+            // no serial order: start again from a core reset
+            pulse(0, 4, 0.21);
+            wait_west_up();
+            configure();
+        endtask
+
+        task automatic lock_write_sweep();
+            int orders [2];
+            // FUNC_MAP[5] moved from interface 5 to 40
+            orders = '{0, 0};
+            for (int delay = -4; delay < 32; delay++) lock_race(5, 12'h100 + 4 * 5, 32'h8000_0028, delay, orders);
+            $display("FUNC_MAP against LOCK: %0d writes first, %0d LOCKs first", orders[0], orders[1]);
+            // RID_FIRST moved so that the LOCK's routing ID names function 21 (interface 33)
+            orders = '{0, 0};
+            for (int delay = -4; delay < 32; delay++) lock_race(5, 12'h020, 32'h0000_00F0, delay, orders);
+            $display("RID_FIRST against LOCK: %0d writes first, %0d LOCKs first", orders[0], orders[1]);
+        endtask
+
+        // A LOCK of function f under writes to both rows of its interface in
+        // every cycle. The LOCK is sent at a clk_msg edge whose distance to the
+        // last core edge lies in window (0 to 4, a fifth of a core cycle each),
+        // and the rows restart from row 0 there, so that the request crossing,
+        // the row pattern and so the commit point repeat from LOCK to LOCK in
+        // one window. A message reset falls offset core cycles after the last
+        // beat, or none with offset -1. The commit point lies just ahead of the
+        // first write with a verdict other than 0, the first one checked against
+        // the locked image, and checked gives the core edge after the last beat
+        // at which that write was accepted.
+        task automatic drop_race(int f, int other, int window, int offset, output int checked, output int drop);
+            octet_t request [$];
+            tdisp_reply reply;
+            bit sent;
+            bit found;
+            bit pool_full;
+            int goal;
+            int from_write;
+            int first_checked;
+            int pool_before;
+            int last_beat;
+            int expected;
+            int waited;
+            real distance;
+            real width;
+            string why;
+
+            checked = -1;
+            drop = -1;
+            if (iface_state(f) != 0) tdisp_stop(f);
+            while (rng_pool.size() < 4) @(posedge clk_core);
+            source.target = f;
+            source.mode = STREAM_TARGET;
+            core_cycles(4);
+            width = period_ns / 5.0;
+            waited = 0;
+            do begin
+                @(posedge clk_msg);
+                distance = $realtime - last_core_time;
+                waited++;
+            end while (!(distance > window * width + 0.01 && distance < (window + 1) * width - 0.01) && waited < 2000);
+            source.row = 1;
+            build(8'h83, rid(f), 48);
+            put_field(32, 256'(64'h0002_0000 + 64'(window << 12)), 8);
+            request = message;
+            goal = request_taken + 3;
+            pool_before = rng_pool.size();
+            last_beat = 0;
+            fork
+                send_message(request, 0, sent);
+                begin
+                    while (request_taken < goal) @(posedge clk_core);
+                    last_beat = core_cycle;
+                    if (offset >= 0) begin
+                        core_cycles(offset);
+                        pulse(1, 10, 0.17);
+                    end
+                end
+            join
+            core_cycles(30);
+            source.mode = STREAM_OFF;
+            while (west_valid || west_queue.size() > 0 || east_pending.size() > 0) @(posedge clk_core);
+            core_cycles(8);
+            requests++;
+            from_write = sent_writes;
+            pool_full = sent_pool >= 4;
+            if (offset >= 0) drop = drop_edge - last_beat;
+
+            // with no reset, or an answer sent ahead of the drop edge, the LOCK is judged as usual
+            next_reply(offset >= 0 ? 2 : 4000, reply);
+            if (reply != null && reply.bytes.size() > 0) begin
+                resolve(request, reply, from_write, pool_full, 0, found);
+                for (int j = from_write; j < write_log.size() && checked < 0; j++) if (verdict_log[j] != 0) checked = write_cycle[j] - last_beat;
+                if (offset >= 0) fail($sformatf("LOCK answered although the message reset came %0d core cycles after its last beat", offset));
+                return;
+            end
+            if (offset < 0) begin
+                fail("no answer to a LOCK under writes");
+                return;
+            end
+
+            advance_scoreboard();
+            first_checked = -1;
+            for (int j = from_write; j < write_log.size() && first_checked < 0; j++) if (verdict_log[j] != 0) first_checked = j;
+            trial_model.copy_from(model);
+            trial_model.rng_words = rng_pool;
+            why = "";
+            for (int j = checked_upto; j < write_log.size(); j++) begin
+                if (j == first_checked) trial_model.request(request, pool_full, 0);
+                expected = trial_model.write(write_log[j]);
+                if (expected != verdict_log[j] && why == "") why = $sformatf("%s: verdict expected %0d, seen %0d", write_text(j), expected, verdict_log[j]);
+            end
+            if (why != "") fail($sformatf("LOCK under a message reset %0d core cycles after its last beat: %s", offset, why));
+            if (first_checked >= 0) begin
+                checked = write_cycle[first_checked] - last_beat;
+                if (rng_pool.size() != pool_before + 4) fail($sformatf("completed LOCK: %0d entropy words taken after it, expected 4", rng_pool.size() - pool_before));
+                repeat (rng_pool.size() - trial_model.rng_words.size()) void'(rng_pool.pop_front());
+            end else if (rng_pool.size() != pool_before) begin
+                fail($sformatf("abandoned LOCK took its nonce: %0d entropy words taken after it (drop edge %0d core edges after its last beat)",
+                               rng_pool.size() - pool_before, drop));
+            end
+            model.copy_from(trial_model);
+            checked_upto = write_log.size();
+            event_from = NO_EVENT;
+
+            // the state, then the nonce in the next LOCK's answer
+            tdisp_state(f);
+            tdisp_lock(other, 64'h0002_1000, 0);
+            tdisp_stop(other);
+        endtask
+
+        // Each window is first run without a reset to find its first checked
+        // write, then with the message reset at each offset. A LOCK must
+        // complete when that write is accepted one edge before the drop edge or
+        // earlier, so that the commit point lies between two writes accepted
+        // before it, and be abandoned when the write is accepted at the drop
+        // edge or later.
+        task automatic drop_sweep();
+            int point;
+            int checked;
+            int drop;
+            int margins [int];
+            source.target_flips = 0;
+            for (int window = 0; window < 5; window++) begin
+                drop_race(4, 9, window, -1, point, drop);
+                for (int offset = 0; offset < 10; offset++) begin
+                    drop_race(4, 9, window, offset, checked, drop);
+                    $display("drop race window %0d offset %0d: drop edge %0d, first checked write %0d (%0d without reset): %s",
+                             window, offset, drop, checked, point, checked >= 0 ? "completed" : "abandoned");
+                    if (checked >= 0 && checked != point) begin
+                        fail($sformatf("commit point moved under the message reset: first checked write %0d core edges after the last beat, %0d without it (window %0d)",
+                                       checked, point, window));
+                    end
+                    if (checked >= 0 && checked >= drop) begin
+                        fail($sformatf("LOCK completed with its first checked write accepted at core edge %0d after the last beat, not before the drop edge (%0d)",
+                                       checked, drop));
+                    end
+                    if (checked < 0 && point >= 0 && point < drop) begin
+                        fail($sformatf("LOCK abandoned with its first checked write accepted at core edge %0d after the last beat (as without reset), before the drop edge (%0d)",
+                                       point, drop));
+                    end
+                    if (drop - point >= -2 && drop - point <= 2) margins[drop - point] = 1;
+                end
+            end
+            source.target_flips = 1;
+
+            // both sides of the commit point, the write at the drop edge included
+            for (int margin = -2; margin <= 2; margin++) begin
+                if (!margins.exists(margin)) fail($sformatf("no message reset put the drop edge %0d core edges from the first checked write (drop edge less write)", margin));
+            end
+        endtask
+
+        // Back-to-back reads, writes and both, each with rst_axi_n pulsed for six
+        // clk_axi edges at every core cycle of the four-cycle access loop
+        task automatic axi_reset_loops();
+            int taken;
+            for (int kind = 0; kind < 3; kind++) begin
+                axi_read_loop = kind != 1;
+                axi_write_loop = kind != 0;
+                for (int phase = 0; phase < 8; phase++) begin
+                    taken = axi_reads_taken + axi_writes_taken;
+                    while (axi_reads_taken + axi_writes_taken == taken) @(posedge clk_core);
+                    core_cycles(phase);
+                    pulse(2, 6, 0.19);
+                    repeat (12) @(posedge clk_axi);
+                end
+                axi_read_loop = 0;
+                axi_write_loop = 0;
+                repeat (12) @(posedge clk_axi);
+            end
+            void'(model.reg_write(12'h1FC, loop_write_data, 4'hF));
+            reg_check(12'h1FC);
+            reg_check(12'h000);
+        endtask
+
+        // Core and message resets alone, landed in traffic on every port: a
+        // write and a request beat offered in every cycle, responses taken in
+        // every cycle, and entropy offered from a chosen edge after the pin
+        // falls, into a pool that the previous core reset emptied.
+        task automatic reset_traffic(bit core, bit msg);
+            request_flood = 1;
+            flood_refill = 1;
+            source.mode = STREAM_OTHERS;
+            if (core) begin
+                rng_on = 0;
+                pulse_core_reset(3);
+                wait_west_up();
+            end
+            for (int trial = 0; trial < (core ? 12 : 0); trial++) begin
+                core_cycles(5 + trial % 3);
+                fork
+                    pulse(0, 3, 0.21 + 0.3 * (trial % 3));
+                    begin
+                        while (rst_core_n) @(posedge clk_core);
+                        core_cycles(7 + trial % 6);
+                        rng_on = 1;
+                    end
+                join
+                wait_west_up();
+                $display("core reset %0d: asserted at core edge %0d after rst_core_n fell, west_ready fell at edge %0d",
+                         trial, core_assert_count, ready_fall - (core_assert_edge - core_assert_count));
+                rng_on = 0;
+            end
+            rng_on = 1;
+            if (msg) begin
+                flood_refill = 0;
+                while (req_valid || request_beats.size() > 0) @(posedge clk_msg);
+                request_flood = 0;
+                core_cycles(600);
+                replies.delete();
+                map_functions();
+                tdisp_lock(2, 64'h0002_2000, 0);
+                request_flood = 1;
+                flood_refill = 1;
+                flood_report = 1;
+            end
+            for (int trial = 0; trial < (msg ? 24 : 0); trial++) begin
+                core_cycles(60 + 7 * (trial % 5));
+                pulse(1, 10, 0.17 + 0.11 * (trial % 5));
+            end
+            flood_refill = 0;
+            while (req_valid || request_beats.size() > 0) @(posedge clk_msg);
+            request_flood = 0;
+            flood_report = 0;
+            core_cycles(600);
+            replies.delete();
+            drain();
+            reg_write(12'h008, 32'h0000_0003);
+            reg_check(12'h008);
+            map_functions();
+            tdisp_version(2);
+            if (msg) tdisp_stop(2);
+        endtask
+
+        // Held write dropped by an AXI reset. W1 is posted delay core cycles
+        // after the last beat of a LOCK of function 5, so that it waits behind
+        // the LOCK, and rst_axi_n falls for edges clk_axi edges as W1 is
+        // offered, so that W1 is taken at edge 1 or 2 of the reset. W2 is offered as soon as rst_axi_n rises, so it
+        // is taken at the first edge at which the AXI port takes accesses again,
+        // before, at or after the end of the hold depending on delay and edges.
+        // W1 must not be performed and gets no response, and W2 gets its own
+        // answer on the state after the LOCK.
+        tdisp_ref held_expected = new();
+
+        task automatic held_race(bit w1_refused, int delay, int edges, inout int taken_at [int]);
+            octet_t request [$];
+            tdisp_reply reply;
+            bit [11:0] first_addr;
+            bit [31:0] first_data;
+            bit [11:0] second_addr;
+            bit [31:0] second_data;
+            bit [31:0] first_original;
+            bit [31:0] second_original;
+            bit [31:0] first_back;
+            bit [31:0] second_back;
+            bit [31:0] states [4];
+            bit [1:0] first_resp;
+            bit [1:0] second_resp;
+            bit [1:0] read_resp;
+            bit first_done;
+            int first_edge;
+            bit second_done;
+            bit read_done;
+            bit refused;
+            bit sent;
+            bit slverr;
+            bit ok;
+            bit [15:0] routing_id;
+            string why;
+            int goal;
+            int last_beat;
+            int second_taken;
+            int writes_before;
+
+            // FUNC_MAP[4] to interface 10 is accepted, FUNC_MAP[5] out of the locked interface 5 is refused
+            first_addr = w1_refused ? 12'h100 + 4 * 5 : 12'h100 + 4 * 4;
+            first_data = w1_refused ? 32'h8000_0028 : 32'h8000_000A;
+            second_addr = w1_refused ? 12'h100 + 4 * 4 : 12'h100 + 4 * 5;
+            second_data = w1_refused ? 32'h8000_000A : 32'h8000_0028;
+            first_original = model.read_value(first_addr, slverr);
+            second_original = model.read_value(second_addr, slverr);
+
+            // a full entropy pool, so that the hold is as short as the LOCK allows
+            while (rng_pool.size() < 4) @(posedge clk_core);
+            core_cycles(4);
+
+            routing_id = 16'(rid(5));
+            build(8'h83, routing_id, 48);
+            put_field(32, 256'(64'h0003_0000 + 64'(delay << 12) + 64'(edges << 8)), 8);
+            request = message;
+            goal = request_taken + 3;
+            reply = null;
+            last_beat = 0;
+            second_taken = -1;
+            fork
+                begin
+                    send_message(request, 0, sent);
+                    next_reply(4000, reply);
+                end
+                begin
+                    // before the last beat: from the first beat, about 4 core cycles ahead of the last
+                    if (delay < 0) begin
+                        while (request_taken < goal - 2) @(posedge clk_core);
+                        core_cycles(4 + delay);
+                    end else begin
+                        while (request_taken < goal) @(posedge clk_core);
+                        core_cycles(delay);
+                    end
+                    writes_before = axi_writes_taken;
+                    fork
+                        axi_write(first_addr, first_data, 4'hF, 0, first_resp, first_done);
+                        begin
+                            do begin
+                                @(posedge clk_axi);
+                                #0.01;
+                            end while (!axi_awvalid);
+                            pulse(2, edges, 0.19);
+                        end
+                        begin
+                            do begin
+                                @(posedge clk_axi);
+                                #0.01;
+                            end while (axi_writes_taken == writes_before && rst_axi_n);
+                            while (axi_writes_taken == writes_before && axi_low < 4) begin
+                                @(posedge clk_axi);
+                                #0.01;
+                            end
+                            first_edge = axi_writes_taken > writes_before ? (rst_axi_n ? 0 : axi_low) : -1;
+                        end
+                    join
+                    while (!rst_axi_n) @(posedge clk_axi);
+                    writes_before = axi_writes_taken;
+                    fork
+                        axi_write(second_addr, second_data, 4'hF, 0, second_resp, second_done);
+                        begin
+                            while (axi_writes_taken == writes_before) @(posedge clk_core);
+                            second_taken = core_cycle;
+                        end
+                    join
+                end
+                begin
+                    while (request_taken < goal) @(posedge clk_core);
+                    last_beat = core_cycle;
+                end
+            join
+            requests++;
+            if (second_taken >= 0) second_taken -= last_beat;
+            if (second_taken >= 0) taken_at[second_taken] = 1;
+
+            axi_read(first_addr, first_back, read_resp, read_done);
+            axi_read(second_addr, second_back, read_resp, read_done);
+            for (int k = 0; k < 4; k++) axi_read(12'h080 + 12'(4 * k), states[k], read_resp, read_done);
+
+            // the LOCK, then W2 alone
+            held_expected.copy_from(model);
+            held_expected.rng_words = rng_pool;
+            held_expected.request(request, sent_pool >= 4, 0);
+            refused = held_expected.reg_write(second_addr, second_data, 4'hF);
+            event_from = NO_EVENT;
+            checked_upto = write_log.size();
+
+            why = "";
+            // taken at edge 3 or later, W1 is dropped whether held or not
+            if (first_edge < 1 || first_edge > 2) why = $sformatf(" W1 taken at clk_axi edge %0d of the AXI reset, not 1 or 2", first_edge);
+            if (first_done) why = $sformatf("%s W1 answered %0d", why, first_resp);
+            if (reply == null || !same_reply(held_expected.response, reply, why)) why = {why, " LOCK answer differs"};
+            if (!second_done) why = {why, " W2 not answered"};
+            else if (second_resp != (refused ? 2'd2 : 2'd0)) why = $sformatf("%s W2 answered %0d, expected %0d", why, second_resp, refused ? 2 : 0);
+            if (first_back != held_expected.read_value(first_addr, slverr)) begin
+                why = $sformatf("%s W1 register reads %h, expected %h", why, first_back, held_expected.read_value(first_addr, slverr));
+            end
+            if (second_back != held_expected.read_value(second_addr, slverr)) begin
+                why = $sformatf("%s W2 register reads %h, expected %h", why, second_back, held_expected.read_value(second_addr, slverr));
+            end
+            for (int k = 0; k < 4; k++) if (states[k] != held_expected.read_value(12'h080 + 12'(4 * k), slverr)) why = $sformatf("%s STATE%0d reads %h", why, k, states[k]);
+            ok = why == "";
+            $display("held write W1 %s, posted %0d core cycles after the LOCK's last beat, rst_axi_n low %0d clk_axi edges, W2 taken at core edge %0d, LOCK answer %s: %s",
+                     w1_refused ? "refused" : "accepted", delay, edges, second_taken, reply == null ? "none" : bytes_text(reply.bytes, 13, 1),
+                     ok ? "as specified" : "differs");
+
+            if (ok) begin
+                repeat (rng_pool.size() - held_expected.rng_words.size()) void'(rng_pool.pop_front());
+                model.copy_from(held_expected);
+                build(8'h87, routing_id, 28);
+                exchange(message);
+                reg_write(first_addr, first_original);
+                reg_write(second_addr, second_original);
+                return;
+            end
+
+            fail($sformatf("W1 %s = %h held behind a LOCK of function 5, posted %0d core cycles after its last beat, rst_axi_n low %0d clk_axi edges, W2 %s = %h taken at core edge %0d after the last beat:%s",
+                           name_of(first_addr), first_data, delay, edges, name_of(second_addr), second_data, second_taken, why));
+            // no known state: start again from a core reset
+            pulse(0, 4, 0.21);
+            wait_west_up();
+            configure();
+        endtask
+
+        function automatic string name_of(bit [11:0] addr);
+            return $sformatf("FUNC_MAP[%0d]", (addr - 12'h100) / 4);
+        endfunction
+
+        // W2 must be taken ahead of the end of the hold (about 19 core cycles
+        // after the last beat), at it and after it
+        task automatic held_sweep();
+            int taken_at [int];
+            for (int variant = 0; variant < 2; variant++) begin
+                // from 3 cycles ahead of the last beat, W1 can reach the register file ahead of the decode
+                for (int delay = -2; delay < 2; delay++) begin
+                    for (int edges = 3; edges <= 6; edges++) held_race(variant == 1, delay, edges, taken_at);
+                end
+            end
+            foreach (taken_at[at]) $display("held write: W2 taken at core edge %0d after the last beat", at);
+            for (int at = 19; at <= 23; at++) begin
+                if (!taken_at.exists(at)) fail($sformatf("no W2 taken %0d core edges after the LOCK's last beat", at));
+            end
+        endtask
+
+        task automatic run_races();
+            string part;
+            if (!$value$plusargs("part=%s", part)) part = "all";
+            power_on();
+            configure();
+
+            // held first: run after the other parts, its cases passed on an earlier
+            // patch that fails them from a fresh configuration
+            if (part == "all" || part == "held") held_sweep();
+            if (part == "all" || part == "writes") lock_write_sweep();
+            if (part == "all" || part == "drop") drop_sweep();
+            if (part == "all" || part == "axi") axi_reset_loops();
+            if (part == "all" || part == "core" || part == "msg") reset_traffic(part != "msg", part != "core");
+            drain();
+            check_states();
+            check_map();
+        endtask
+
     endclass
 
     procedures run = new();
@@ -2715,6 +3487,7 @@
             "resets": run.run_resets();
             "sweep": run.run_sweep();
             "powerup": run.run_powerup();
+            "races": run.run_races();
             default: fail({"unknown test ", test_name});
         endcase
         run.drain();
