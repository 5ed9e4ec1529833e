// Response generator: one byte per cycle into 128-bit beats.
// A position counter walks the response. The first stage picks the bytes that
// come from wide sources (report image, nonce, interface ID, page number), the
// second forms the byte and writes it into its lane of the beat register. A
// full or final beat is pushed into the response FIFO, and everything stalls
// while the FIFO has no room.
module response_builder (
    input  wire         clk,
    input  wire         rst,
    input  wire         abort,
    input  wire         start,
    output wire         done,

    // Response fields, held until done
    input  wire [2:0]   kind,
    input  wire [7:0]   length,
    input  wire [7:0]   version,
    input  wire [95:0]  interface_id,
    input  wire [15:0]  error_code,
    input  wire [1:0]   interface_state,
    input  wire [6:0]   report_offset,
    input  wire [6:0]   portion,
    input  wire [6:0]   remainder,
    input  wire         no_fw_update,
    input  wire [51:0]  first_page,
    input  wire [3:0]   page_shift,
    input  wire [511:0] image,
    input  wire [255:0] nonce,

    // Response FIFO
    output wire         push,
    output wire [144:0] beat,
    input  wire         room
);

    localparam [2:0] KIND_ERROR = 3'd0;
    localparam [2:0] KIND_VERSION = 3'd1;
    localparam [2:0] KIND_CAPABILITIES = 3'd2;
    localparam [2:0] KIND_LOCK = 3'd3;
    localparam [2:0] KIND_REPORT = 3'd4;
    localparam [2:0] KIND_STATE = 3'd5;

    reg  [7:0]   position;
    reg  [6:0]   report_index;
    reg          generating;

    reg          fetched;
    reg  [7:0]   fetched_position;
    reg  [6:0]   fetched_index;
    reg  [7:0]   image_byte;
    reg  [7:0]   nonce_byte;
    reg  [7:0]   interface_byte;
    reg  [7:0]   page_byte;

    reg  [127:0] lanes;
    reg  [15:0]  beat_keep;
    reg          beat_last;
    reg          complete;

    reg  [7:0]   value;
    reg  [7:0]   report_value;
    wire [7:0]   code;
    wire [7:0]   final_position;
    wire [5:0]   image_index;
    wire [4:0]   nonce_index;
    wire [127:0] interface_padded;
    wire [63:0]  page_padded;
    wire [3:0]   lane;
    wire [127:0] keep_mask;
    wire [127:0] next_lanes;
    wire         advance;

    assign code = (kind == KIND_ERROR) ? 8'h7F : {5'd0, kind};
    assign final_position = length - 8'd1;
    assign advance = !complete | room;
    assign push = complete & room & !abort;
    assign done = push & beat_last;

    // Report byte q > 35 is image byte q - 36, and message byte p > 27 of a
    // LOCK response is nonce byte p - 28. Both offsets are added modulo the
    // index width to avoid a subtractor.
    assign image_index = report_index[5:0] + 6'd28;
    assign nonce_index = position[4:0] + 5'd4;
    assign interface_padded = {32'd0, interface_id};
    assign page_padded = {12'd0, first_page};

    // Position counters
    always @(posedge clk) begin
        if (rst || abort) begin
            generating <= 1'b0;
        end else if (start) begin
            generating <= 1'b1;
            position <= 8'd0;
            report_index <= report_offset;
        end else begin
            if (advance && generating) begin
                position <= position + 8'd1;
                if (position >= 8'd32) begin
                    report_index <= report_index + 7'd1;
                end
                if (position == final_position) begin
                    generating <= 1'b0;
                end
            end
        end
    end

    // Fetch stage
    always @(posedge clk) begin
        if (rst || abort) begin
            fetched <= 1'b0;
        end else if (advance) begin
            fetched <= generating;
            fetched_position <= position;
            fetched_index <= report_index;
            image_byte <= image[8 * image_index +: 8];
            nonce_byte <= nonce[8 * nonce_index +: 8];
            interface_byte <= interface_padded[8 * position[3:0] +: 8];
            page_byte <= page_padded[8 * report_index[2:0] +: 8];
        end
    end

    // Report bytes
    always @(*) begin
        report_value = 8'h00;
        if (fetched_index >= 7'd36) begin
            report_value = image_byte;
        end else begin
            case (fetched_index[5:0])
                6'd0: report_value = {6'd0, 1'b1, no_fw_update};
                6'd12: report_value = 8'h01;
                6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22: report_value = page_byte;
                6'd24: report_value = (page_shift[3]) ? 8'h00 : (8'h01 << page_shift[2:0]);
                6'd25: report_value = {7'd0, page_shift[3]};
                6'd32: report_value = 8'h40;
                default: report_value = 8'h00;
            endcase
        end
    end

    // Message bytes
    always @(*) begin
        value = 8'h00;
        if (fetched_position < 8'd28) begin
            case (fetched_position[4:0])
                5'd0: value = version;
                5'd1: value = 8'h7E;
                5'd4: value = 8'h03;
                5'd6: value = 8'h02;
                5'd7: value = 8'h01;
                5'd9: value = length - 8'd11;
                5'd11: value = 8'h01;
                5'd12: value = 8'h10;
                5'd13: value = code;
                5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21,
                5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27: value = interface_byte;
                default: value = 8'h00;
            endcase
        end else begin
            case (kind)
                KIND_VERSION: begin
                    value = (fetched_position == 8'd28) ? 8'h01 : 8'h10;
                end
                KIND_CAPABILITIES: begin
                    case (fetched_position)
                        8'd32: value = 8'hFE;
                        8'd48: value = 8'h01;
                        8'd53: value = 8'd52;
                        8'd54: value = 8'h01;
                        8'd55: value = 8'h01;
                        default: value = 8'h00;
                    endcase
                end
                KIND_LOCK: begin
                    value = nonce_byte;
                end
                KIND_REPORT: begin
                    case (fetched_position)
                        8'd28: value = {1'b0, portion};
                        8'd29: value = 8'h00;
                        8'd30: value = {1'b0, remainder};
                        8'd31: value = 8'h00;
                        default: value = report_value;
                    endcase
                end
                KIND_STATE: begin
                    value = {6'd0, interface_state};
                end
                KIND_ERROR: begin
                    case (fetched_position)
                        8'd28: value = error_code[7:0];
                        8'd29: value = error_code[15:8];
                        default: value = 8'h00;
                    endcase
                end
                default: begin
                    value = 8'h00;
                end
            endcase
        end
    end

    // Beat assembly
    assign lane = fetched_position[3:0];

    // Each lane is written by its own compare, because a shifted write into
    // a variable lane is not read alike by every tool.
    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin : lane_write
            assign next_lanes[8 * lane_index +: 8] = (lane == lane_index) ? value : lanes[8 * lane_index +: 8];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst || abort) begin
            complete <= 1'b0;
            beat_last <= 1'b0;
            beat_keep <= 16'd0;
        end else begin
            if (advance && fetched) begin
                lanes <= next_lanes;
                if (fetched_position == final_position) begin
                    complete <= 1'b1;
                    beat_last <= 1'b1;
                    beat_keep <= 16'hFFFF >> (4'd15 - lane);
                end else if (lane == 4'd15) begin
                    complete <= 1'b1;
                    beat_last <= 1'b0;
                    beat_keep <= 16'hFFFF;
                end else if (push) begin
                    complete <= 1'b0;
                end
            end else if (push) begin
                complete <= 1'b0;
            end
        end
    end

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : keep_bytes
            assign keep_mask[8 * byte_index +: 8] = {8{beat_keep[byte_index]}};
        end
    endgenerate

    assign beat = {beat_last, beat_keep, lanes & keep_mask};

endmodule
