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

    // The twin is built from spare cells on the release 1.2 layout. A
    // spare flop has neither reset pin nor scan, so reset is on D.
    reg [7:0] row_q;
    reg       active_q;
    reg       done_q;
    reg       differs_q;

    wire step = active_q && !done_q;
    wire last = step && (row_q == 8'd255);

    // Next state of both controllers
    always @(posedge clk) begin
        row_q    <= rst ? 8'd0 : (step ? row_q + 8'd1 : row_q);
        active_q <= !rst && (done_q ? active_q : !last);
        done_q   <= !rst && (done_q || last);
    end

    // Compare with the first controller, every cycle
    always @(posedge clk) begin
        differs_q <= !rst && ((row_q != lead_row) || (active_q != lead_active) || (done_q != lead_done));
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
