// ----------------------------------------------------------------------
// dir_init.v  directory initialization after reset
// ----------------------------------------------------------------------

module dir_init (
    input        clk,
    input        rst,
    output       init_en,
    output [7:0] init_row,
    output       init_done
);

    reg [7:0] row_q;
    reg       active_q;
    reg       done_q;

    // The macros are written only after reset is released.
    always @(posedge clk) begin
        if (rst) begin
            row_q    <= 8'd0;
            active_q <= 1'b0;
            done_q   <= 1'b0;
        end else if (!done_q) begin
            active_q <= 1'b1;
            if (active_q) begin
                row_q <= row_q + 8'd1;
                if (row_q == 8'd255) begin
                    active_q <= 1'b0;
                    done_q   <= 1'b1;
                end
            end
        end
    end

    assign init_en   = active_q;
    assign init_row  = row_q;
    assign init_done = done_q;

endmodule
