// Start nonce pool: four rng words make one 256-bit nonce
module nonce_pool (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_next,
    input  wire         test_mode,
    input  wire         rng_valid,
    output reg          rng_ready,
    input  wire [63:0]  rng_data,
    input  wire         take,
    output wire         full,
    output wire [255:0] nonce
);

    reg  [2:0] words;
    reg  [7:0] init_count;
    wire       accept;
    wire [2:0] words_next;

    assign accept = rng_valid & rng_ready;
    assign full = words[2];
    assign words_next = take ? 3'd0 : words + {2'd0, accept};

    // We keep rng_ready low for the 128 cycles of the image clear after a core
    // reset. The count is local, so it must match the checker's clear length.
    always @(posedge clk) begin
        if (rst) begin
            words <= 3'd0;
            init_count <= 8'd0;
            rng_ready <= 1'b0;
        end else begin
            words <= words_next;
            if (!init_count[7]) begin
                init_count <= init_count + 8'd1;
            end
            rng_ready <= init_count[7] && !words_next[2] && !rst_next;
        end
    end

    // Word registers
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : word
            wire       gated_clk;
            reg [63:0] value;

            clock_gate u_gate (
                .clk(clk),
                .enable(accept && (words[1:0] == index)),
                .test_enable(test_mode),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= rng_data;
            end

            assign nonce[64 * index +: 64] = value;
        end
    endgenerate

endmodule
