// ----------------------------------------------------------------------
// dir_secded_enc.v  systematic SEC-DED encoder
// ----------------------------------------------------------------------

module dir_secded_enc #(
    parameter DATA_WIDTH  = 57,
    parameter CHECK_WIDTH = 6
) (
    input  [DATA_WIDTH-1:0]             data,
    input  [CHECK_WIDTH-1:0]            address_term,
    output [DATA_WIDTH+CHECK_WIDTH:0]   codeword
);

    // Data bit i sits at the i-th Hamming position that is not a power
    // of two, counting from position 3.
    function integer data_position;
        input integer number;
        integer position;
        integer count;
        begin
            count = 0;
            data_position = 3;
            for (position = 3; position < 256; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    if (count == number)
                        data_position = position;
                    count = count + 1;
                end
            end
        end
    endfunction

    wire [CHECK_WIDTH-1:0] check;

    genvar check_index;
    genvar bit_index;

    generate
        for (check_index = 0; check_index < CHECK_WIDTH; check_index = check_index + 1) begin : g_check
            wire [DATA_WIDTH-1:0] covered;
            for (bit_index = 0; bit_index < DATA_WIDTH; bit_index = bit_index + 1) begin : g_bit
                localparam integer POSITION = data_position(bit_index);
                if (((POSITION >> check_index) & 1) == 1) begin : g_on
                    assign covered[bit_index] = data[bit_index];
                end else begin : g_off
                    assign covered[bit_index] = 1'b0;
                end
            end
            assign check[check_index] = (^covered) ^ address_term[check_index];
        end
    endgenerate

    assign codeword = {^{data, check}, check, data};

endmodule
