// TDISP interface-security engine, top level
module tdisp_engine #(
    parameter WB_DEPTH = 8
) (
    input  wire         clk_core,
    input  wire         clk_axi,
    input  wire         clk_msg,
    input  wire         rst_core_n,
    input  wire         rst_axi_n,
    input  wire         rst_msg_n,

    input  wire         west_valid,
    output wire         west_ready,
    input  wire         west_kind,
    input  wire [63:0]  west_addr,
    input  wire [15:0]  west_rid,
    input  wire [255:0] west_data,
    input  wire [31:0]  west_strb,

    output wire         east_valid,
    output wire         east_kind,
    output wire [63:0]  east_addr,
    output wire [15:0]  east_rid,
    output wire [255:0] east_data,
    output wire [31:0]  east_strb,
    output wire [1:0]   east_verdict,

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

    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [11:0]  axi_awaddr,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    input  wire [11:0]  axi_araddr,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,

    input  wire         rng_valid,
    output wire         rng_ready,
    input  wire [63:0]  rng_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // The chains are stitched after placement, which rewires scan_out.
    assign scan_out = 16'h0000;

    // Resets
    wire core_rst;
    wire core_rst_next;
    wire core_rst_pending;
    wire axi_rst;
    wire axi_rst_next;
    wire msg_rst;
    wire msg_rst_next;
    wire core_rst_msg;
    wire msg_rst_core;

    reset_ctrl u_reset_ctrl (
        .clk_core(clk_core),
        .clk_axi(clk_axi),
        .clk_msg(clk_msg),
        .rst_core_n(rst_core_n),
        .rst_axi_n(rst_axi_n),
        .rst_msg_n(rst_msg_n),
        .core_rst(core_rst),
        .core_rst_next(core_rst_next),
        .core_rst_pending(core_rst_pending),
        .axi_rst(axi_rst),
        .axi_rst_next(axi_rst_next),
        .msg_rst(msg_rst),
        .msg_rst_next(msg_rst_next),
        .core_rst_msg(core_rst_msg),
        .msg_rst_core(msg_rst_core)
    );

    // Settings from the register file
    wire         check_en;
    wire         resp_en;
    wire [15:0]  rid_first;
    wire [63:12] bar_base;
    wire [4:0]   bar_shift;
    wire [11:5]  cfg_window;
    wire [19:5]  mmio_window;
    wire [511:0] lock_mask;
    wire [447:0] func_map;

    // Interface state
    wire [127:0] state_vec;
    wire         any_locked;
    wire         chk_err_valid;
    wire [5:0]   chk_err_iface;
    wire         op_valid;
    wire [1:0]   op;
    wire [5:0]   op_iface;
    wire         op_ok;

    // Commit
    wire         lock_start;
    wire [5:0]   lock_iface;
    wire         lock_abort;
    wire         lock_drop;
    wire         map_hold;
    wire         lock_busy;
    wire         lock_done;
    wire         lock_ok;
    wire         lock_state_valid;
    wire [5:0]   lock_state_iface;
    wire         lock_state_ok;

    // Report reads and error events
    wire         rpt_req;
    wire [6:0]   rpt_row;
    wire [3:0]   rpt_slice_valid;
    wire [255:0] rpt_data;
    wire         flag_valid;
    wire [5:0]   flag_iface;
    wire         flag_kind;
    wire [15:0]  flag_rid;
    wire [63:0]  flag_addr;
    wire         req_error;

    // Image macro ports
    wire         live_ren;
    wire [6:0]   live_raddr;
    wire [255:0] live_rdata;
    wire         live_wen;
    wire [6:0]   live_waddr;
    wire [255:0] live_wdata;
    wire [255:0] live_wmask;
    wire [3:0]   shadow_ren;
    wire [27:0]  shadow_raddr;
    wire [255:0] shadow_rdata;
    wire         shadow_wen;
    wire [6:0]   shadow_waddr;
    wire [255:0] shadow_wdata;

    // Nonce macro ports
    wire         nonce_ce;
    wire         nonce_we;
    wire [5:0]   nonce_addr;
    wire [255:0] nonce_wdata;
    wire [255:0] nonce_rdata;

    // Write checker
    write_checker #(
        .WB_DEPTH(WB_DEPTH)
    ) u_checker (
        .clk(clk_core),
        .rst(core_rst),
        .rst_next(core_rst_next),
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
        .test_mode(test_mode),
        .check_en(check_en),
        .rid_first(rid_first),
        .bar_base(bar_base),
        .bar_shift(bar_shift),
        .cfg_window(cfg_window),
        .mmio_window(mmio_window),
        .lock_mask(lock_mask),
        .func_map(func_map),
        .state_vec(state_vec),
        .chk_err_valid(chk_err_valid),
        .chk_err_iface(chk_err_iface),
        .flag_valid(flag_valid),
        .flag_iface(flag_iface),
        .flag_kind(flag_kind),
        .flag_rid(flag_rid),
        .flag_addr(flag_addr),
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
        .rpt_req(rpt_req),
        .rpt_row(rpt_row),
        .rpt_slice_valid(rpt_slice_valid),
        .rpt_data(rpt_data),
        .live_ren(live_ren),
        .live_raddr(live_raddr),
        .live_rdata(live_rdata),
        .live_wen(live_wen),
        .live_waddr(live_waddr),
        .live_wdata(live_wdata),
        .live_wmask(live_wmask),
        .shadow_ren(shadow_ren),
        .shadow_raddr(shadow_raddr),
        .shadow_rdata(shadow_rdata),
        .shadow_wen(shadow_wen),
        .shadow_waddr(shadow_waddr),
        .shadow_wdata(shadow_wdata)
    );

    // Interface states
    state_engine u_state_engine (
        .clk(clk_core),
        .rst(core_rst),
        .chk_err_valid(chk_err_valid),
        .chk_err_iface(chk_err_iface),
        .lock_valid(lock_state_valid),
        .lock_iface(lock_state_iface),
        .lock_ok(lock_state_ok),
        .op_valid(op_valid),
        .op(op),
        .op_iface(op_iface),
        .op_ok(op_ok),
        .state_vec(state_vec),
        .any_locked(any_locked)
    );

    // Responder
    responder u_responder (
        .clk(clk_core),
        .rst(core_rst),
        .rst_next(core_rst_next),
        .clk_msg(clk_msg),
        .msg_rst(msg_rst),
        .msg_rst_next(msg_rst_next),
        .core_rst_msg(core_rst_msg),
        .msg_rst_core(msg_rst_core),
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
        .rng_valid(rng_valid),
        .rng_ready(rng_ready),
        .rng_data(rng_data),
        .test_mode(test_mode),
        .resp_en(resp_en),
        .rid_first(rid_first),
        .bar_base(bar_base),
        .bar_shift(bar_shift),
        .func_map(func_map),
        .state_vec(state_vec),
        .op_valid(op_valid),
        .op(op),
        .op_iface(op_iface),
        .op_ok(op_ok),
        .lock_start(lock_start),
        .lock_iface(lock_iface),
        .lock_abort(lock_abort),
        .lock_drop(lock_drop),
        .lock_busy(lock_busy),
        .lock_done(lock_done),
        .lock_ok(lock_ok),
        .map_hold(map_hold),
        .rpt_req(rpt_req),
        .rpt_row(rpt_row),
        .rpt_slice_valid(rpt_slice_valid),
        .rpt_data(rpt_data),
        .nonce_ce(nonce_ce),
        .nonce_we(nonce_we),
        .nonce_addr(nonce_addr),
        .nonce_wdata(nonce_wdata),
        .nonce_rdata(nonce_rdata),
        .req_error(req_error)
    );

    // Control port
    wire         write_req;
    wire [11:2]  write_addr;
    wire [31:0]  write_data;
    wire [3:0]   write_strb;
    wire         write_ack;
    wire         write_slverr;
    wire         read_req;
    wire [11:2]  read_addr;
    wire         read_ack;
    wire         read_slverr;
    wire [31:0]  read_data;

    reg_file u_reg_file (
        .clk(clk_core),
        .rst(core_rst),
        .axi_rst(axi_rst),
        .test_mode(test_mode),
        .write_req(write_req),
        .write_addr(write_addr),
        .write_data(write_data),
        .write_strb(write_strb),
        .write_ack(write_ack),
        .write_slverr(write_slverr),
        .read_req(read_req),
        .read_addr(read_addr),
        .read_ack(read_ack),
        .read_slverr(read_slverr),
        .read_data(read_data),
        .check_en(check_en),
        .resp_en(resp_en),
        .rid_first(rid_first),
        .bar_base(bar_base),
        .bar_shift(bar_shift),
        .cfg_window(cfg_window),
        .mmio_window(mmio_window),
        .lock_mask(lock_mask),
        .func_map(func_map),
        .state_vec(state_vec),
        .any_locked(any_locked),
        .map_hold(map_hold),
        .flag_valid(flag_valid),
        .flag_iface(flag_iface),
        .flag_kind(flag_kind),
        .flag_rid(flag_rid),
        .flag_addr(flag_addr),
        .req_error(req_error)
    );

    axi_port u_axi_port (
        .clk(clk_axi),
        .rst(axi_rst),
        .rst_next(axi_rst_next),
        .core_rst(core_rst),
        .core_rst_pending(core_rst_pending),
        .test_mode(test_mode),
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
        .write_req(write_req),
        .write_addr(write_addr),
        .write_data(write_data),
        .write_strb(write_strb),
        .write_ack(write_ack),
        .write_slverr(write_slverr),
        .read_req(read_req),
        .read_addr(read_addr),
        .read_ack(read_ack),
        .read_slverr(read_slverr),
        .read_data(read_data)
    );

    // Live image, slice k holds bits 64k+63:64k of a row
    ram_image u_live_0 (
        .clk(clk_core),
        .ren(live_ren),
        .raddr(live_raddr),
        .rdata(live_rdata[63:0]),
        .wen(live_wen),
        .waddr(live_waddr),
        .wdata(live_wdata[63:0]),
        .wmask(live_wmask[63:0])
    );

    ram_image u_live_1 (
        .clk(clk_core),
        .ren(live_ren),
        .raddr(live_raddr),
        .rdata(live_rdata[127:64]),
        .wen(live_wen),
        .waddr(live_waddr),
        .wdata(live_wdata[127:64]),
        .wmask(live_wmask[127:64])
    );

    ram_image u_live_2 (
        .clk(clk_core),
        .ren(live_ren),
        .raddr(live_raddr),
        .rdata(live_rdata[191:128]),
        .wen(live_wen),
        .waddr(live_waddr),
        .wdata(live_wdata[191:128]),
        .wmask(live_wmask[191:128])
    );

    ram_image u_live_3 (
        .clk(clk_core),
        .ren(live_ren),
        .raddr(live_raddr),
        .rdata(live_rdata[255:192]),
        .wen(live_wen),
        .waddr(live_waddr),
        .wdata(live_wdata[255:192]),
        .wmask(live_wmask[255:192])
    );

    // Shadow image, written a whole row at a time
    ram_image u_shadow_0 (
        .clk(clk_core),
        .ren(shadow_ren[0]),
        .raddr(shadow_raddr[6:0]),
        .rdata(shadow_rdata[63:0]),
        .wen(shadow_wen),
        .waddr(shadow_waddr),
        .wdata(shadow_wdata[63:0]),
        .wmask({64{1'b1}})
    );

    ram_image u_shadow_1 (
        .clk(clk_core),
        .ren(shadow_ren[1]),
        .raddr(shadow_raddr[13:7]),
        .rdata(shadow_rdata[127:64]),
        .wen(shadow_wen),
        .waddr(shadow_waddr),
        .wdata(shadow_wdata[127:64]),
        .wmask({64{1'b1}})
    );

    ram_image u_shadow_2 (
        .clk(clk_core),
        .ren(shadow_ren[2]),
        .raddr(shadow_raddr[20:14]),
        .rdata(shadow_rdata[191:128]),
        .wen(shadow_wen),
        .waddr(shadow_waddr),
        .wdata(shadow_wdata[191:128]),
        .wmask({64{1'b1}})
    );

    ram_image u_shadow_3 (
        .clk(clk_core),
        .ren(shadow_ren[3]),
        .raddr(shadow_raddr[27:21]),
        .rdata(shadow_rdata[255:192]),
        .wen(shadow_wen),
        .waddr(shadow_waddr),
        .wdata(shadow_wdata[255:192]),
        .wmask({64{1'b1}})
    );

    // Start nonces, one row per interface
    ram_nonce u_nonce (
        .clk(clk_core),
        .ce(nonce_ce),
        .we(nonce_we),
        .addr(nonce_addr),
        .wdata(nonce_wdata),
        .rdata(nonce_rdata)
    );

endmodule
