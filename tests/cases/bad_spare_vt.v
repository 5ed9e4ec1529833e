// A spare flop that repair made RVT, beside a spare gate of the right flavour
module bad_spares (
    input  wire clk,
    input  wire scan_en,
    input  wire scan_in,
    output wire scan_out
);

    wire tie_low;
    wire tie_high;

    TIELOx1_ASAP7_75t_L spare_grid_0_tielox1 (
        .L(tie_low)
    );

    TIEHIx1_ASAP7_75t_L spare_grid_0_tiehix1 (
        .H(tie_high)
    );

    SDFHx1_ASAP7_75t_R spare_grid_0_sdfhx1_0 (
        .CLK(clk),
        .D(tie_low),
        .SE(scan_en),
        .SI(scan_in),
        .QN(scan_out)
    );

    NAND2x1_ASAP7_75t_L spare_grid_0_nand2x1_0 (
        .A(tie_high),
        .B(tie_high),
        .Y()
    );

endmodule
