// Asynchronous FIFO, 8 entries of 145 bits.
// Storage is written in the write domain and read through a mux in the read
// domain, and Gray pointers cross in both directions. A clear on either side
// starts a flush, which the write side runs as a request and acknowledge. The
// read side freezes and zeroes its pointer first, then the write side zeroes
// its own, so no pointer jumps while the other side compares against it.
module async_fifo (
    input  wire         test_mode,

    input  wire         wr_clk,
    input  wire         wr_clear,
    input  wire         wr_en,
    input  wire [144:0] wr_data,
    output wire [3:0]   wr_count,
    output wire         wr_hold,

    input  wire         rd_clk,
    input  wire         rd_clear,
    input  wire         rd_en,
    output wire         rd_valid,
    output wire [144:0] rd_data,
    output wire         rd_hold
);

    reg  [3:0] wr_bin;
    reg  [3:0] wr_gray;
    reg  [3:0] rd_bin_wr;
    reg        flush_req;
    reg        flush_drain;
    wire [3:0] rd_gray_wr;
    wire       rd_request_wr;
    wire       flush_ack_wr;

    reg  [3:0] rd_bin;
    reg  [3:0] rd_gray;
    reg        rd_request;
    reg        flush_ack;
    wire [3:0] wr_gray_rd;
    wire       flush_req_rd;

    wire [145 * 8 - 1:0] storage;
    wire [3:0] wr_next;
    wire [3:0] rd_next;
    wire       write;

    // Crossings
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : pointer_sync
            sync_cell u_rd_gray (
                .clk(wr_clk),
                .d(rd_gray[bit_index]),
                .q(rd_gray_wr[bit_index])
            );
            sync_cell u_wr_gray (
                .clk(rd_clk),
                .d(wr_gray[bit_index]),
                .q(wr_gray_rd[bit_index])
            );
        end
    endgenerate

    sync_cell u_rd_request (
        .clk(wr_clk),
        .d(rd_request),
        .q(rd_request_wr)
    );

    sync_cell u_flush_ack (
        .clk(wr_clk),
        .d(flush_ack),
        .q(flush_ack_wr)
    );

    sync_cell u_flush_req (
        .clk(rd_clk),
        .d(flush_req),
        .q(flush_req_rd)
    );

    // Write side
    assign wr_hold = wr_clear | rd_request_wr | flush_req | flush_drain;
    assign wr_count = wr_bin - rd_bin_wr;
    assign write = wr_en && !wr_hold && (wr_count != 4'd8);
    assign wr_next = wr_bin + 4'd1;

    always @(posedge wr_clk) begin
        rd_bin_wr[3] <= rd_gray_wr[3];
        rd_bin_wr[2] <= rd_gray_wr[3] ^ rd_gray_wr[2];
        rd_bin_wr[1] <= rd_gray_wr[3] ^ rd_gray_wr[2] ^ rd_gray_wr[1];
        rd_bin_wr[0] <= rd_gray_wr[3] ^ rd_gray_wr[2] ^ rd_gray_wr[1] ^ rd_gray_wr[0];
    end

    // A clear always restarts the flush, so the sequence starts from known
    // values whatever the registers held at power-up.
    always @(posedge wr_clk) begin
        if (wr_clear) begin
            flush_req <= 1'b1;
            flush_drain <= 1'b0;
            if (flush_ack_wr) begin
                wr_bin <= 4'd0;
                wr_gray <= 4'd0;
            end
        end else if (flush_req) begin
            if (flush_ack_wr) begin
                wr_bin <= 4'd0;
                wr_gray <= 4'd0;
                if (!rd_request_wr) begin
                    flush_req <= 1'b0;
                    flush_drain <= 1'b1;
                end
            end
        end else if (flush_drain) begin
            if (!flush_ack_wr) begin
                flush_drain <= 1'b0;
            end
        end else if (rd_request_wr) begin
            flush_req <= 1'b1;
            flush_drain <= 1'b0;
        end else if (write) begin
            wr_bin <= wr_next;
            wr_gray <= wr_next ^ {1'b0, wr_next[3:1]};
        end
    end

    // Storage, one clock gate per entry
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : slot
            wire       gated_clk;
            reg [144:0] word;

            clock_gate u_gate (
                .clk(wr_clk),
                .enable(write && (wr_bin[2:0] == entry)),
                .test_enable(test_mode),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= wr_data;
            end

            assign storage[145 * entry +: 145] = word;
        end
    endgenerate

    // Read side
    assign rd_hold = rd_request | flush_req_rd | flush_ack;
    assign rd_valid = !rd_hold && (rd_gray != wr_gray_rd);
    assign rd_data = storage[145 * rd_bin[2:0] +: 145];
    assign rd_next = rd_bin + 4'd1;

    always @(posedge rd_clk) begin
        rd_request <= rd_clear | (rd_request & !flush_req_rd);
        flush_ack <= flush_req_rd;
        if (flush_req_rd) begin
            rd_bin <= 4'd0;
            rd_gray <= 4'd0;
        end else if (rd_en && rd_valid) begin
            rd_bin <= rd_next;
            rd_gray <= rd_next ^ {1'b0, rd_next[3:1]};
        end
    end

endmodule
