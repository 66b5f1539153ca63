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
    // controller owns every synchronous reset in the domain.
    assign rst = test_mode ? ~rst_n_in : stages[1];

endmodule
