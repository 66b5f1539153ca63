// ----------------------------------------------------------------------
// dir_port_reg.v  one copy of a duplicated port register
// ----------------------------------------------------------------------

module dir_port_reg #(
    parameter WIDTH = 8
) (
    input              clk,
    input              rst,
    input              load,
    input              clear,
    input  [WIDTH-1:0] d,
    output             valid,
    output [WIDTH-1:0] q
);

    reg             valid_q;
    reg [WIDTH-1:0] data_q;

    always @(posedge clk) begin
        if (rst || clear)
            valid_q <= 1'b0;
        else if (load)
            valid_q <= 1'b1;
    end

    always @(posedge clk) begin
        if (load)
            data_q <= d;
    end

    assign valid = valid_q;
    assign q     = data_q;

endmodule
