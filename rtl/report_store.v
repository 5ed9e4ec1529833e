// Per-interface report fields written at lock
module report_store (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         write,
    input  wire [5:0]   write_index,
    input  wire [63:12] write_offset,
    input  wire         write_no_fw_update,
    input  wire [5:0]   read_index,
    output reg  [63:12] read_offset,
    output reg          read_no_fw_update
);

    wire [53 * 64 - 1:0] entries;

    // Only offset bits 63:12 are kept, because the page number is all the
    // report uses and the low 12 bits can never carry into it.
    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : entry
            wire       gated_clk;
            reg [52:0] value;

            clock_gate u_gate (
                .clk(clk),
                .enable(write && (write_index == index)),
                .test_enable(test_mode),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= {write_no_fw_update, write_offset};
            end

            assign entries[53 * index +: 53] = value;
        end
    endgenerate

    always @(posedge clk) begin
        {read_no_fw_update, read_offset} <= entries[53 * read_index +: 53];
    end

endmodule
