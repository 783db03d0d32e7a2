// Test clock select at a clock root
module tte_clock_mux (
    input  logic func_clk,
    input  logic test_clk,
    input  logic test_mode,
    output logic clk_out
);

    logic func_mode;

    // test_mode is static in both modes, so the plain AO22 needs no glitch protection
    INVx1_ASAP7_75t_R u_select_inv (
        .A  (test_mode),
        .Y  (func_mode)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (func_clk),
        .A2 (func_mode),
        .B1 (test_clk),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
