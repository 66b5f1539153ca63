// ----------------------------------------------------------------------
// dir_fatal_flag.v  one fatal flag with its own set logic
// ----------------------------------------------------------------------

module dir_fatal_flag (
    input        clk,
    input        rst,
    input        other,
    input  [8:0] new_cause,
    input  [8:0] cause,
    output       flag
);

    // Each flag is a kept instance and reduces the cause bits itself, so
    // no gate of its next state is shared with the other flag.
    reg flag_q;

    always @(posedge clk) begin
        if (rst)
            flag_q <= 1'b0;
        else
            flag_q <= flag_q || other || (|new_cause) || (|cause);
    end

    assign flag = flag_q;

endmodule
