// Message-side port logic on clk_msg.
// Request beats go straight from the port into the request FIFO, and response
// beats come out of the response FIFO into the port registers. While the core
// reset is pending or active, no request beat is taken and no response beat is
// read. A request cut by a core reset is drained to its last beat afterwards,
// and a response cut by it is closed with one empty last beat.
module message_port (
    input  wire         clk,
    input  wire         msg_rst,
    input  wire         msg_rst_next,
    input  wire         core_rst_msg,

    // Request port and FIFO write side
    input  wire         req_valid,
    output reg          req_ready,
    input  wire         req_last,
    output wire         request_write,
    input  wire [3:0]   request_count,
    input  wire         request_hold,

    // Response port and FIFO read side
    output reg          rsp_valid,
    input  wire         rsp_ready,
    output reg  [127:0] rsp_data,
    output reg  [15:0]  rsp_keep,
    output reg          rsp_last,
    input  wire         response_valid,
    input  wire [144:0] response_beat,
    output wire         response_read
);

    reg  request_open;
    reg  discard;
    reg  response_open;
    reg  cut;
    wire close_now;
    wire accept;
    wire open_after;
    wire room;
    wire output_free;

    // Request side
    assign accept = req_valid & req_ready;
    assign request_write = accept & !discard;
    assign open_after = accept ? !req_last : request_open;

    // One entry must stay free for a beat taken at the next edge.
    assign room = request_write ? (request_count < 4'd7) : (request_count < 4'd8);

    always @(posedge clk) begin
        if (msg_rst) begin
            req_ready <= 1'b0;
            request_open <= 1'b0;
            discard <= 1'b0;
        end else begin
            req_ready <= !core_rst_msg && !request_hold && room && !msg_rst_next;
            request_open <= open_after;
            if (core_rst_msg && open_after) begin
                discard <= 1'b1;
            end else if (accept && req_last) begin
                discard <= 1'b0;
            end
        end
    end

    // Response side
    // A response is open from the load of a beat without rsp_last until the
    // load of its last beat. A core reset seen while it is open cuts it, and
    // the cut stays pending until the closing beat is loaded, which is after
    // any beat already held in the port registers.
    assign output_free = !rsp_valid | rsp_ready;
    assign close_now = response_open & (cut | core_rst_msg);
    assign response_read = output_free & !close_now & !core_rst_msg & response_valid;

    always @(posedge clk) begin
        if (msg_rst) begin
            rsp_valid <= 1'b0;
            rsp_keep <= 16'd0;
            rsp_last <= 1'b0;
            response_open <= 1'b0;
            cut <= 1'b0;
        end else if (output_free) begin
            if (close_now) begin
                rsp_valid <= 1'b1;
                rsp_keep <= 16'd0;
                rsp_last <= 1'b1;
                response_open <= 1'b0;
                cut <= 1'b0;
            end else begin
                rsp_valid <= response_read;
                if (response_read) begin
                    rsp_keep <= response_beat[143:128];
                    rsp_last <= response_beat[144];
                    response_open <= !response_beat[144];
                end
            end
        end else if (close_now) begin
            cut <= 1'b1;
        end
        if (msg_rst_next) begin
            rsp_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (output_free) begin
            if (close_now) begin
                rsp_data <= 128'd0;
            end else if (response_read) begin
                rsp_data <= response_beat[127:0];
            end
        end
    end

endmodule
