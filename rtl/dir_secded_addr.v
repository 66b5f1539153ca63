// ----------------------------------------------------------------------
// dir_secded_addr.v  address term of an address-checked SEC-DED code
// ----------------------------------------------------------------------

module dir_secded_addr #(
    parameter CHECK_WIDTH   = 6,
    parameter ADDRESS_WIDTH = 5,
    parameter [ADDRESS_WIDTH*CHECK_WIDTH-1:0] COLUMNS = {(ADDRESS_WIDTH*CHECK_WIDTH){1'b0}}
) (
    input  [ADDRESS_WIDTH-1:0] address,
    output [CHECK_WIDTH-1:0]   term
);

    // Each address bit has its own odd-weight column in the Hamming rows
    // and none in the overall parity, so a wrong address reads as an
    // uncorrectable word.
    reg     [CHECK_WIDTH-1:0] sum;
    integer                   index;

    always @(*) begin
        sum = {CHECK_WIDTH{1'b0}};
        for (index = 0; index < ADDRESS_WIDTH; index = index + 1) begin
            if (address[index])
                sum = sum ^ COLUMNS[index*CHECK_WIDTH +: CHECK_WIDTH];
        end
    end

    assign term = sum;

endmodule
