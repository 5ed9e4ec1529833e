diff -ru a/rtl/axi_port.v b/rtl/axi_port.v
--- a/rtl/axi_port.v
+++ b/rtl/axi_port.v
@@ -6,6 +6,7 @@
 module axi_port (
     input  wire        clk,
     input  wire        rst,
+    input  wire        rst_next,
     input  wire        core_rst,
     input  wire        test_mode,
 
@@ -95,9 +96,9 @@
             if (write_issue) begin
                 write_req <= ~write_req;
             end
-            axi_awready <= ~core_rst & ~aw_full_next & ~write_wait_next & ~bvalid_next;
-            axi_wready <= ~core_rst & ~w_full_next & ~write_wait_next & ~bvalid_next;
-            axi_bvalid <= bvalid_next;
+            axi_awready <= ~core_rst & ~rst_next & ~aw_full_next & ~write_wait_next & ~bvalid_next;
+            axi_wready <= ~core_rst & ~rst_next & ~w_full_next & ~write_wait_next & ~bvalid_next;
+            axi_bvalid <= bvalid_next & ~rst_next;
             if (write_answer) begin
                 axi_bresp <= write_slverr ? RESP_SLVERR : RESP_OKAY;
             end else if (write_refuse) begin
@@ -153,8 +154,8 @@
             if (ar_take) begin
                 read_req <= ~read_req;
             end
-            axi_arready <= ~core_rst & ~read_wait_next & ~rvalid_next;
-            axi_rvalid <= rvalid_next;
+            axi_arready <= ~core_rst & ~rst_next & ~read_wait_next & ~rvalid_next;
+            axi_rvalid <= rvalid_next & ~rst_next;
         end
     end
 
diff -ru a/rtl/commit_engine.v b/rtl/commit_engine.v
--- a/rtl/commit_engine.v
+++ b/rtl/commit_engine.v
@@ -15,6 +15,7 @@
     input  wire         lock_start,
     input  wire [5:0]   lock_iface,
     input  wire         lock_abort,
+    input  wire         lock_drop,
     output wire         lock_busy,
     output reg          lock_done,
     output reg          lock_ok,
@@ -140,7 +141,9 @@
                     phase <= IDLE;
                 end
             endcase
-            if (before_point && lock_abort) begin
+            // The drop itself stops a commit still in ARRIVE, which the
+            // registered abort would only reach at the commit point.
+            if (before_point && (lock_abort || lock_drop)) begin
                 phase <= IDLE;
             end
         end
diff -ru a/rtl/message_port.v b/rtl/message_port.v
--- a/rtl/message_port.v
+++ b/rtl/message_port.v
@@ -7,6 +7,7 @@
 module message_port (
     input  wire         clk,
     input  wire         msg_rst,
+    input  wire         msg_rst_next,
     input  wire         core_rst_msg,
 
     // Request port and FIFO write side
@@ -52,7 +53,7 @@
             request_open <= 1'b0;
             discard <= 1'b0;
         end else begin
-            req_ready <= !core_rst_msg && !request_hold && room;
+            req_ready <= !core_rst_msg && !request_hold && room && !msg_rst_next;
             request_open <= open_after;
             if (core_rst_msg && open_after) begin
                 discard <= 1'b1;
@@ -96,6 +97,9 @@
         end else if (close_now) begin
             cut <= 1'b1;
         end
+        if (msg_rst_next) begin
+            rsp_valid <= 1'b0;
+        end
     end
 
     always @(posedge clk) begin
diff -ru a/rtl/nonce_pool.v b/rtl/nonce_pool.v
--- a/rtl/nonce_pool.v
+++ b/rtl/nonce_pool.v
@@ -2,6 +2,7 @@
 module nonce_pool (
     input  wire         clk,
     input  wire         rst,
+    input  wire         rst_next,
     input  wire         test_mode,
     input  wire         rng_valid,
     output reg          rng_ready,
@@ -32,7 +33,7 @@
             if (!init_count[7]) begin
                 init_count <= init_count + 8'd1;
             end
-            rng_ready <= init_count[7] && !words_next[2];
+            rng_ready <= init_count[7] && !words_next[2] && !rst_next;
         end
     end
 
diff -ru a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -35,6 +35,7 @@
 
     input  wire [127:0] state_vec,
     input  wire         any_locked,
+    input  wire         map_hold,
     input  wire         flag_valid,
     input  wire [5:0]   flag_iface,
     input  wire         flag_kind,
@@ -84,7 +85,9 @@
             read_taken <= 1'b0;
             read_due <= 1'b0;
         end else begin
-            write_taken <= write_new;
+            // A write held behind a request is dropped by an AXI reset, since
+            // the AXI port forgets it and may take the next one during the hold.
+            write_taken <= write_new | (write_taken & map_hold & ~block);
             read_taken <= read_new;
             read_due <= read_taken;
         end
@@ -174,14 +177,15 @@
     wire map_refused = (map_new != map_old) & (map_old_locked | map_new_locked);
 
     wire write_refused = ~hit_any | hit_read_only | (hit_locked_class & any_locked) | (hit_bar_shift & ~shift_in_range) | (hit_func_map & map_refused);
-    wire write_accept = write_taken & ~write_refused;
+    wire write_go = write_taken & ~map_hold;
+    wire write_accept = write_go & ~write_refused;
 
     // Write answer
     always @(posedge clk) begin
         if (block) begin
             write_ack <= write_req;
             write_slverr <= 1'b1;
-        end else if (write_taken) begin
+        end else if (write_go) begin
             write_ack <= ~write_ack;
             write_slverr <= write_refused;
         end
diff -ru a/rtl/reset_ctrl.v b/rtl/reset_ctrl.v
--- a/rtl/reset_ctrl.v
+++ b/rtl/reset_ctrl.v
@@ -11,8 +11,11 @@
     input  wire rst_axi_n,
     input  wire rst_msg_n,
     output reg  core_rst,
+    output wire core_rst_next,
     output wire axi_rst,
+    output wire axi_rst_next,
     output wire msg_rst,
+    output wire msg_rst_next,
     output wire core_rst_msg,
     output wire msg_rst_core
 );
@@ -27,19 +30,22 @@
     reset_sync u_core_sync (
         .clk(clk_core),
         .rst_n(rst_core_n),
-        .rst(core_request)
+        .rst(core_request),
+        .rst_next()
     );
 
     reset_sync u_axi_sync (
         .clk(clk_axi),
         .rst_n(rst_axi_n),
-        .rst(axi_rst)
+        .rst(axi_rst),
+        .rst_next(axi_rst_next)
     );
 
     reset_sync u_msg_sync (
         .clk(clk_msg),
         .rst_n(rst_msg_n),
-        .rst(msg_rst)
+        .rst(msg_rst),
+        .rst_next(msg_rst_next)
     );
 
     sync_cell u_msg_rst_core (
@@ -67,6 +73,11 @@
         .q(stop_ack_core)
     );
 
+    // The ports drop their readies and valids at the edge where their
+    // domain's reset asserts, so no transfer is taken in its first cycle.
+    assign core_rst_next = (core_request && msg_rst_core)
+        || (stop_request && (core_rst ? !((hold_count == 4'd15) && !core_request) : stop_ack_core));
+
     // Core sequence: run, stopping, reset
     // While the message side is itself in reset its req_ready is already low,
     // so a core reset request applies at once. That also sets the sequence to
diff -ru a/rtl/reset_sync.v b/rtl/reset_sync.v
--- a/rtl/reset_sync.v
+++ b/rtl/reset_sync.v
@@ -2,7 +2,8 @@
 module reset_sync (
     input  wire clk,
     input  wire rst_n,
-    output reg  rst
+    output reg  rst,
+    output wire rst_next
 );
 
     wire released;
@@ -13,8 +14,10 @@
         .q(released)
     );
 
+    assign rst_next = !released;
+
     always @(posedge clk) begin
-        rst <= !released;
+        rst <= rst_next;
     end
 
 endmodule
diff -ru a/rtl/responder.v b/rtl/responder.v
--- a/rtl/responder.v
+++ b/rtl/responder.v
@@ -9,8 +9,10 @@
 module responder (
     input  wire         clk,
     input  wire         rst,
+    input  wire         rst_next,
     input  wire         clk_msg,
     input  wire         msg_rst,
+    input  wire         msg_rst_next,
     input  wire         core_rst_msg,
     input  wire         msg_rst_core,
 
@@ -51,9 +53,11 @@
     output reg          lock_start,
     output wire [5:0]   lock_iface,
     output reg          lock_abort,
+    output wire         lock_drop,
     input  wire         lock_busy,
     input  wire         lock_done,
     input  wire         lock_ok,
+    output wire         map_hold,
 
     // Report reads of the shadow
     output reg          rpt_req,
@@ -217,6 +221,7 @@
     message_port u_message_port (
         .clk(clk_msg),
         .msg_rst(msg_rst),
+        .msg_rst_next(msg_rst_next),
         .core_rst_msg(core_rst_msg),
         .req_valid(req_valid),
         .req_ready(req_ready),
@@ -271,6 +276,12 @@
     // read between the two from starting a request. The drop is not registered
     // because a LOCK must be stopped before its commit point.
     assign drop = msg_rst_core | request_frozen;
+    assign lock_drop = drop;
+
+    // Register writes wait from the decode of a request until a LOCK or STOP
+    // has taken effect, so that they fall after it. The decode reads
+    // RID_FIRST and the function map, and a LOCK uses them up to its commit.
+    assign map_hold = (step >= STEP_DECODE1) && (step <= STEP_LOCK_WRITE);
 
     // Request buffer, one clock gate per 64-bit segment
     assign request_read = (step == STEP_COLLECT) && !drop && request_valid;
@@ -312,6 +323,7 @@
     nonce_pool u_nonce_pool (
         .clk(clk),
         .rst(rst),
+        .rst_next(rst_next),
         .test_mode(test_mode),
         .rng_valid(rng_valid),
         .rng_ready(rng_ready),
diff -ru a/rtl/tdisp_engine.v b/rtl/tdisp_engine.v
--- a/rtl/tdisp_engine.v
+++ b/rtl/tdisp_engine.v
@@ -70,8 +70,11 @@
 
     // Resets
     wire core_rst;
+    wire core_rst_next;
     wire axi_rst;
+    wire axi_rst_next;
     wire msg_rst;
+    wire msg_rst_next;
     wire core_rst_msg;
     wire msg_rst_core;
 
@@ -83,8 +86,11 @@
         .rst_axi_n(rst_axi_n),
         .rst_msg_n(rst_msg_n),
         .core_rst(core_rst),
+        .core_rst_next(core_rst_next),
         .axi_rst(axi_rst),
+        .axi_rst_next(axi_rst_next),
         .msg_rst(msg_rst),
+        .msg_rst_next(msg_rst_next),
         .core_rst_msg(core_rst_msg),
         .msg_rst_core(msg_rst_core)
     );
@@ -114,6 +120,8 @@
     wire         lock_start;
     wire [5:0]   lock_iface;
     wire         lock_abort;
+    wire         lock_drop;
+    wire         map_hold;
     wire         lock_busy;
     wire         lock_done;
     wire         lock_ok;
@@ -161,6 +169,7 @@
     ) u_checker (
         .clk(clk_core),
         .rst(core_rst),
+        .rst_next(core_rst_next),
         .west_valid(west_valid),
         .west_ready(west_ready),
         .west_kind(west_kind),
@@ -195,6 +204,7 @@
         .lock_start(lock_start),
         .lock_iface(lock_iface),
         .lock_abort(lock_abort),
+        .lock_drop(lock_drop),
         .lock_busy(lock_busy),
         .lock_done(lock_done),
         .lock_ok(lock_ok),
@@ -241,8 +251,10 @@
     responder u_responder (
         .clk(clk_core),
         .rst(core_rst),
+        .rst_next(core_rst_next),
         .clk_msg(clk_msg),
         .msg_rst(msg_rst),
+        .msg_rst_next(msg_rst_next),
         .core_rst_msg(core_rst_msg),
         .msg_rst_core(msg_rst_core),
         .req_valid(req_valid),
@@ -272,9 +284,11 @@
         .lock_start(lock_start),
         .lock_iface(lock_iface),
         .lock_abort(lock_abort),
+        .lock_drop(lock_drop),
         .lock_busy(lock_busy),
         .lock_done(lock_done),
         .lock_ok(lock_ok),
+        .map_hold(map_hold),
         .rpt_req(rpt_req),
         .rpt_row(rpt_row),
         .rpt_slice_valid(rpt_slice_valid),
@@ -327,6 +341,7 @@
         .func_map(func_map),
         .state_vec(state_vec),
         .any_locked(any_locked),
+        .map_hold(map_hold),
         .flag_valid(flag_valid),
         .flag_iface(flag_iface),
         .flag_kind(flag_kind),
@@ -338,6 +353,7 @@
     axi_port u_axi_port (
         .clk(clk_axi),
         .rst(axi_rst),
+        .rst_next(axi_rst_next),
         .core_rst(core_rst),
         .test_mode(test_mode),
         .axi_awvalid(axi_awvalid),
diff -ru a/rtl/write_checker.v b/rtl/write_checker.v
--- a/rtl/write_checker.v
+++ b/rtl/write_checker.v
@@ -11,6 +11,7 @@
 ) (
     input  wire         clk,
     input  wire         rst,
+    input  wire         rst_next,
     input  wire         test_mode,
 
     // west
@@ -57,6 +58,7 @@
     input  wire         lock_start,
     input  wire [5:0]   lock_iface,
     input  wire         lock_abort,
+    input  wire         lock_drop,
     output wire         lock_busy,
     output wire         lock_done,
     output wire         lock_ok,
@@ -112,6 +114,9 @@
                 west_ready <= 1'b1;
             end
         end
+        if (rst_next) begin
+            west_ready <= 1'b0;
+        end
     end
 
     // S0 west registers
@@ -419,6 +424,7 @@
         .lock_start(lock_start),
         .lock_iface(lock_iface),
         .lock_abort(lock_abort),
+        .lock_drop(lock_drop),
         .lock_busy(lock_busy),
         .lock_done(lock_done),
         .lock_ok(lock_ok),
