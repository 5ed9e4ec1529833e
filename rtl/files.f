rtl/sync_cell.v
rtl/clock_gate.v
rtl/reset_sync.v
rtl/reset_ctrl.v
rtl/ram_image.v
rtl/ram_nonce.v
rtl/wbuf.v
rtl/commit_engine.v
rtl/write_checker.v
rtl/state_engine.v
rtl/async_fifo.v
rtl/message_port.v
rtl/nonce_pool.v
rtl/report_store.v
rtl/response_builder.v
rtl/responder.v
rtl/reg_file.v
rtl/axi_port.v
rtl/tdisp_engine.v
