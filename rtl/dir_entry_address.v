// ----------------------------------------------------------------------
// dir_entry_address.v  address term and check field of a directory entry
// ----------------------------------------------------------------------

module dir_entry_address (
    input  [8:0]  set,
    input  [3:0]  way,
    output [5:0]  term,
    output [11:0] field
);

    // Way bits 3 to 0, then set bits 8 to 0
    localparam [77:0] COLUMNS = {
        6'b100110, 6'b011001, 6'b010101, 6'b001011,
        6'b111101, 6'b111000, 6'b110010, 6'b110001, 6'b101010,
        6'b100101, 6'b100011, 6'b011111, 6'b011010
    };

    // Columns of the address check in entry bits [56:45], same order
    localparam [155:0] FIELD_COLUMNS = {
        12'b000001111100, 12'b101011100101, 12'b110111110101, 12'b011011001101,
        12'b101011011111, 12'b100011110011, 12'b011001011000, 12'b001001000010, 12'b110101100110,
        12'b111010110011, 12'b110001000011, 12'b101100011010, 12'b001110101100
    };

    dir_secded_addr #(
        .CHECK_WIDTH   (6),
        .ADDRESS_WIDTH (13),
        .COLUMNS       (COLUMNS)
    ) u_term (
        .address ({way, set}),
        .term    (term)
    );

    dir_secded_addr #(
        .CHECK_WIDTH   (12),
        .ADDRESS_WIDTH (13),
        .COLUMNS       (FIELD_COLUMNS)
    ) u_field (
        .address ({way, set}),
        .term    (field)
    );

endmodule
