// ----------------------------------------------------------------------
// dir_fill_stage.v  one register stage of the fill bus
// ----------------------------------------------------------------------

module dir_fill_stage #(
    parameter WIDTH = 288
) (
    input              clk,
    input              test_enable,
    input              in_valid,
    input  [WIDTH-1:0] in_data,
    output             out_valid,
    output [WIDTH-1:0] out_data
);

    // The stage has no reset because the bus belongs to the neighbour.
    // A reset of this slice must not drop fills in flight.
    reg             valid_q;
    reg [WIDTH-1:0] data_q;
    wire            data_clk;

    always @(posedge clk) begin
        valid_q <= in_valid;
    end

    // Data clock gate
    clk_gate u_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gclk        (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= in_data;
    end

    assign out_valid = valid_q;
    assign out_data  = data_q;

endmodule
