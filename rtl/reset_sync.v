// ----------------------------------------------------------------------
// reset_sync.v  reset synchronizer with scan bypass
// ----------------------------------------------------------------------

module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst
);

    reg [1:0] stages;

    // Asynchronous assertion
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};
    end

    // In test mode the pin drives the reset directly, so the scan
    // controller owns every synchronous reset in the domain. The bypass is
    // built from kit cells, because synthesis otherwise merges it into the
    // logic that reads the reset and the raw pin then reaches every flop.
    wire rst_pin;
    wire mode_n;

    INVx1_ASAP7_75t_R u_pin_inv (
        .A (rst_n_in),
        .Y (rst_pin)
    );

    INVx1_ASAP7_75t_R u_mode_inv (
        .A (test_mode),
        .Y (mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_pin),
        .B1 (mode_n),
        .B2 (stages[1]),
        .Y  (rst)
    );

endmodule
