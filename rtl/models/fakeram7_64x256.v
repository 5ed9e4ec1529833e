// Simulation model of the 64x256 single-port SRAM macro
module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:63];
    integer row;
    integer word;

    // Start contents are non-zero so that a row read before it was written
    // shows up in simulation.
    initial begin
        for (row = 0; row < 64; row = row + 1) begin
            for (word = 0; word < 8; word = word + 1) begin
                memory[row][32 * word +: 32] = 32'hA5C3_0000 | (row << 8) | word;
            end
        end
        rd_out = {8{32'hDEAD_BEEF}};
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
