// ===========================================================================
// fgs_clock_mux.v - static clock multiplexer wrapper
// ===========================================================================

module fgs_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    // select is static in every mode, so a plain AND-OR needs no glitch guard
    INVx1_ASAP7_75t_R u_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
