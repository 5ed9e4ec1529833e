// Reset synchroniser with a registered, active-high output
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output reg  rst,
    output wire rst_next
);

    wire released;

    sync_cell u_sync (
        .clk(clk),
        .d(rst_n),
        .q(released)
    );

    assign rst_next = !released;

    always @(posedge clk) begin
        rst <= rst_next;
    end

endmodule
