// ----------------------------------------------------------------------
// dir_secded_dec.v  systematic SEC-DED decoder and corrector
// ----------------------------------------------------------------------

module dir_secded_dec #(
    parameter DATA_WIDTH  = 57,
    parameter CHECK_WIDTH = 6
) (
    input  [DATA_WIDTH+CHECK_WIDTH:0] codeword,
    input  [CHECK_WIDTH-1:0]          address_term,
    output [DATA_WIDTH-1:0]           data,
    output                            corrected,
    output                            uncorrectable,
    output [CHECK_WIDTH:0]            syndrome
);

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

    localparam integer LAST_POSITION = data_position(DATA_WIDTH - 1);

    wire [DATA_WIDTH-1:0]  raw_data  = codeword[DATA_WIDTH-1:0];
    wire [CHECK_WIDTH-1:0] raw_check = codeword[DATA_WIDTH+CHECK_WIDTH-1:DATA_WIDTH];
    wire [CHECK_WIDTH-1:0] hamming;
    wire                   odd = ^codeword;

    genvar check_index;
    genvar bit_index;

    // Syndrome. The expected address term is not stored, so a word read
    // at another address gives even parity and a nonzero Hamming part.
    generate
        for (check_index = 0; check_index < CHECK_WIDTH; check_index = check_index + 1) begin : g_check
            wire [DATA_WIDTH-1:0] covered;
            for (bit_index = 0; bit_index < DATA_WIDTH; bit_index = bit_index + 1) begin : g_bit
                localparam integer POSITION = data_position(bit_index);
                if (((POSITION >> check_index) & 1) == 1) begin : g_on
                    assign covered[bit_index] = raw_data[bit_index];
                end else begin : g_off
                    assign covered[bit_index] = 1'b0;
                end
            end
            assign hamming[check_index] = raw_check[check_index] ^ (^covered) ^ address_term[check_index];
        end
    endgenerate

    // Correction
    generate
        for (bit_index = 0; bit_index < DATA_WIDTH; bit_index = bit_index + 1) begin : g_fix
            localparam integer POSITION = data_position(bit_index);
            assign data[bit_index] = raw_data[bit_index] ^ (odd && (hamming == POSITION[CHECK_WIDTH-1:0]));
        end
    endgenerate

    // A syndrome beyond the last used position cannot come from one
    // flipped bit, so it is reported as uncorrectable.
    wire out_of_range;

    generate
        if (LAST_POSITION < (1 << CHECK_WIDTH) - 1) begin : g_short
            wire check_position = (hamming & (hamming - 1'b1)) == {CHECK_WIDTH{1'b0}};
            assign out_of_range = (hamming > LAST_POSITION[CHECK_WIDTH-1:0]) && !check_position;
        end else begin : g_full
            assign out_of_range = 1'b0;
        end
    endgenerate

    assign corrected     = odd && !out_of_range;
    assign uncorrectable = (!odd && (hamming != {CHECK_WIDTH{1'b0}})) || (odd && out_of_range);
    assign syndrome      = {odd, hamming};

endmodule
