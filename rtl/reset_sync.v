// Reset synchroniser with a registered, active-high output
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output reg  rst
);

    wire released;

    sync_cell u_sync (
        .clk(clk),
        .d(rst_n),
        .q(released)
    );

    always @(posedge clk) begin
        rst <= !released;
    end

endmodule
