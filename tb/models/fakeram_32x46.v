// ----------------------------------------------------------------------
// fakeram_32x46.v  simulation model of the replay buffer macro
// ----------------------------------------------------------------------

module fakeram_32x46 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [45:0] rd_out;
    input      [4:0]  addr_in;
    input             we_in;
    input      [45:0] wd_in;
    input             clk;
    input             ce_in;

    reg [45:0] mem [0:31];

    // A write returns the old word. A cycle without ce_in leaves the
    // output unknown, so logic that uses a stale read shows X.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {46{1'bx}};
        end
    end

endmodule
