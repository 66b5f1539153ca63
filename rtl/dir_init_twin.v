// ----------------------------------------------------------------------
// dir_init_twin.v  compared twin of the initialization controller
// ----------------------------------------------------------------------

module dir_init_twin (
    input        clk,
    input        rst,
    input  [7:0] lead_row,
    input        lead_active,
    input        lead_done,
    output       init_en,
    output       init_done,
    output       init_ready,
    output       differs
);

    reg [7:0] row_q;
    reg       active_q;
    reg       done_q;
    reg       differs_q;

    wire step = active_q && !done_q;
    wire last = step && (row_q == 8'd255);

    // Next state of both controllers
    always @(posedge clk) begin
        if (rst) begin
            row_q    <= 8'd0;
            active_q <= 1'b0;
            done_q   <= 1'b0;
        end else begin
            if (step)
                row_q <= row_q + 8'd1;
            if (!done_q)
                active_q <= !last;
            if (last)
                done_q <= 1'b1;
        end
    end

    // Compare with the first controller, every cycle
    always @(posedge clk) begin
        if (rst)
            differs_q <= 1'b0;
        else
            differs_q <= (row_q != lead_row) || (active_q != lead_active) || (done_q != lead_done);
    end

    // A flag that one controller raises alone writes no row and opens no
    // port. The difference is fatal one cycle later.
    assign init_en   = lead_active && active_q;
    assign init_done = lead_done && done_q;
    assign differs   = differs_q;

    // The register ring answers once either controller is done, so that
    // FATAL_CAUSE stays readable after an upset of one done flag.
    assign init_ready = lead_done || done_q;

endmodule
