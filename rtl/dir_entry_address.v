// ----------------------------------------------------------------------
// dir_entry_address.v  address term of a directory entry
// ----------------------------------------------------------------------

module dir_entry_address (
    input  [8:0] set,
    input  [3:0] way,
    output [5:0] term
);

    // Way bits 3 to 0, then set bits 8 to 0
    localparam [77:0] COLUMNS = {
        6'b100110, 6'b011001, 6'b010101, 6'b001011,
        6'b111101, 6'b111000, 6'b110010, 6'b110001, 6'b101010,
        6'b100101, 6'b100011, 6'b011111, 6'b011010
    };

    dir_secded_addr #(
        .CHECK_WIDTH   (6),
        .ADDRESS_WIDTH (13),
        .COLUMNS       (COLUMNS)
    ) u_term (
        .address ({way, set}),
        .term    (term)
    );

endmodule
