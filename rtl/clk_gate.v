// ----------------------------------------------------------------------
// clk_gate.v  integrated clock gate wrapper
// ----------------------------------------------------------------------

module clk_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gclk),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
