// Off-list cells (full adder, three-input AND-OR term, fractional drive) and an SLVT share over the cap
module bad_block (
    input  wire a,
    input  wire b,
    input  wire c,
    output wire sum,
    output wire carry,
    output wire mixed,
    output wire weak,
    output wire fast
);

    wire fast_n;

    FAx1_ASAP7_75t_R u_adder (
        .A(a),
        .B(b),
        .CI(c),
        .CON(carry),
        .SN(sum)
    );

    AO33x2_ASAP7_75t_R u_and_or (
        .A1(a),
        .A2(b),
        .A3(c),
        .B1(a),
        .B2(b),
        .B3(c),
        .Y(mixed)
    );

    NAND2xp5_ASAP7_75t_L u_nand (
        .A(a),
        .B(b),
        .Y(weak)
    );

    NAND2x1_ASAP7_75t_SL u_fast_nand (
        .A(a),
        .B(c),
        .Y(fast_n)
    );

    INVx2_ASAP7_75t_SL u_fast_invert (
        .A(fast_n),
        .Y(fast)
    );

endmodule
