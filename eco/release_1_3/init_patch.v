// ----------------------------------------------------------------------
// init_patch.v  spare-cell patch of release 1.3 on release 1.2
// ----------------------------------------------------------------------

// The ports meet the release 1.2 netlist, whose flops drive QN only, so
// every state arrives inverted. The reset is taken from an inverted copy
// of the reset net beside the spare cells.
module init_patch (
    input        clk,
    input        rst_n,
    input  [7:0] row_n,
    input        active_n,
    input        done_n,
    input        twin_check_n,
    input        quiesce_differs_n,
    output       active_n_gated,
    output       done_n_gated,
    output       done_n_any,
    output       active,
    output       twin_cause_n
);

    wire init_en;
    wire init_done;
    wire init_ready;
    wire differs;

    dir_init_twin u_init_twin (
        .clk         (clk),
        .rst         (!rst_n),
        .lead_row    (~row_n),
        .lead_active (~active_n),
        .lead_done   (~done_n),
        .init_en     (init_en),
        .init_done   (init_done),
        .init_ready  (init_ready),
        .differs     (differs)
    );

    // Loads of the first controller's flags outside dir_init
    assign active_n_gated = ~init_en;
    assign done_n_gated   = ~init_done;
    assign done_n_any     = ~init_ready;

    // Loads inside dir_init that sat behind an inverter
    assign active = ~active_n;

    // Cause bit 6 takes the twin checks and both new compares
    assign twin_cause_n = twin_check_n && !differs && quiesce_differs_n;

endmodule
