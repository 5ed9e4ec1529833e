// Reset control for the three clock domains.
// The AXI and message resets are the synchronised port resets. The core reset is
// sequenced: the request is passed to clk_msg, the message side stops taking
// request beats, its acknowledge returns, and only then does core_rst assert.
// Once started, a core reset always completes and lasts at least 16 cycles.
// core_rst_pending is high from the synchronised request until the reset ends,
// at least four core cycles ahead of core_rst, so the AXI port can stop first.
module reset_ctrl (
    input  wire clk_core,
    input  wire clk_axi,
    input  wire clk_msg,
    input  wire rst_core_n,
    input  wire rst_axi_n,
    input  wire rst_msg_n,
    output reg  core_rst,
    output wire core_rst_next,
    output wire core_rst_pending,
    output wire axi_rst,
    output wire axi_rst_next,
    output wire msg_rst,
    output wire msg_rst_next,
    output wire core_rst_msg,
    output wire msg_rst_core
);

    wire core_request;
    wire core_request_next;
    wire stop_ack_core;
    reg  stop_request;
    reg  stop_ack;
    reg  [3:0] hold_count;

    // Port synchronisers
    reset_sync u_core_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .rst(core_request),
        .rst_next(core_request_next)
    );

    reset_sync u_axi_sync (
        .clk(clk_axi),
        .rst_n(rst_axi_n),
        .rst(axi_rst),
        .rst_next(axi_rst_next)
    );

    reset_sync u_msg_sync (
        .clk(clk_msg),
        .rst_n(rst_msg_n),
        .rst(msg_rst),
        .rst_next(msg_rst_next)
    );

    sync_cell u_msg_rst_core (
        .clk(clk_core),
        .d(msg_rst),
        .q(msg_rst_core)
    );

    // Request and acknowledge
    sync_cell u_stop_msg (
        .clk(clk_msg),
        .d(stop_request),
        .q(core_rst_msg)
    );

    // The message port registers req_ready from core_rst_msg, so req_ready is
    // already low at the edge where this acknowledge rises.
    always @(posedge clk_msg) begin
        stop_ack <= core_rst_msg;
    end

    sync_cell u_ack_core (
        .clk(clk_core),
        .d(stop_ack),
        .q(stop_ack_core)
    );

    // Request history
    reg [1:0] core_request_held;

    always @(posedge clk_core) begin
        core_request_held <= {core_request_held[0], core_request};
    end

    // The short path waits until core_request has been high for three edges.
    // Its synchroniser output was then high one edge earlier still, so
    // core_rst_pending leads core_rst by four core edges on this path too.
    wire short_path = core_request && msg_rst_core && (core_request_held == 2'b11);

    // The ports drop their readies and valids at the edge where their
    // domain's reset asserts, so no transfer is taken in its first cycle.
    assign core_rst_next = short_path
        || (stop_request && (core_rst ? !((hold_count == 4'd15) && !core_request) : stop_ack_core));

    // Sampled by clk_axi flops. Every term is a core flop output (the
    // synchroniser's, inverted), so it only changes at core edges and settles
    // within the one core cycle that the timer gives a path into clk_axi.
    assign core_rst_pending = core_request_next || core_request || stop_request;

    // Core sequence: run, stopping, reset
    // While the message side is itself in reset its req_ready is already low,
    // so a core reset request needs no handshake and applies once the short
    // path allows. That also sets the sequence to known values at power-up,
    // when every reset pin is asserted.
    // In run, a new request waits for the previous acknowledge to fall.
    always @(posedge clk_core) begin
        if (short_path) begin
            stop_request <= 1'b1;
            core_rst <= 1'b1;
            hold_count <= 4'd0;
        end else case ({stop_request, core_rst})
            2'b00: begin
                if (core_request && !stop_ack_core) begin
                    stop_request <= 1'b1;
                end
            end
            2'b10: begin
                if (stop_ack_core) begin
                    core_rst <= 1'b1;
                    hold_count <= 4'd0;
                end
            end
            2'b11: begin
                if (hold_count != 4'd15) begin
                    hold_count <= hold_count + 4'd1;
                end else if (!core_request) begin
                    stop_request <= 1'b0;
                    core_rst <= 1'b0;
                end
            end
            default: begin
                stop_request <= core_request;
                core_rst <= 1'b0;
            end
        endcase
    end

endmodule
