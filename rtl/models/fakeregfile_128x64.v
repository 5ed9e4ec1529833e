// Simulation model of the fakeregfile_128x64 two-port register file
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    integer row;

    // Start from a non-zero pattern so that a missing initialisation shows up
    // as a wrong compare rather than passing by luck.
    initial begin
        for (row = 0; row < 128; row = row + 1) begin
            memory[row] = {8{row[6:0], 1'b1}} ^ 64'hA5C3_F00F_5A3C_0FF0;
        end
    end

    // Write port
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port
    // Both clocks come from one net in this design, so a write enabled at the
    // read edge to the same row is a common-row access (Robust Design of
    // Embedded SRAM on Deep-Submicron Low-Power SoC, Chapter 5, Section 5.2)
    // and the read data is unknown.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
