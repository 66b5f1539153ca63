// ----------------------------------------------------------------------
// quiesce_patch.v  spare-cell twin of the quiesce flop
// ----------------------------------------------------------------------

// The twin loads the D net of the quiesce flop, which holds the write
// strobe, the write data, the hold term and the reset. Its compare is
// exported to the initialization patch, which adds it to cause bit 6.
module quiesce_patch (
    input  clk,
    input  quiesce_next,
    input  quiesce_n,
    output quiesce_n_held,
    output quiesce,
    output differs_n
);

    reg twin_q;
    reg differs_q;

    always @(posedge clk) begin
        twin_q    <= quiesce_next;
        differs_q <= !quiesce_n != twin_q;
    end

    // Loads outside the register see quiesce while either flop holds it
    assign quiesce_n_held = quiesce_n && !twin_q;

    // Loads inside the register that sat behind an inverter
    assign quiesce = !quiesce_n;

    assign differs_n = !differs_q;

endmodule
