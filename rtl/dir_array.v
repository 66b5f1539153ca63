// ----------------------------------------------------------------------
// dir_array.v  directory macros, read capture and write port
// ----------------------------------------------------------------------

module dir_array #(
    parameter WAYS = 8
) (
    input                 clk,
    input                 rst,
    input                 scan_en,
    input                 test_mode,
    input                 write_cycle,

    // Read, launched in read cycles
    input                 read_en,
    input  [8:0]          read_set,

    // Write at commit, in write cycles
    input                 write_en,
    input  [3:0]          write_way,
    input  [8:0]          write_set,
    input  [63:0]         write_word,

    // Initialization
    input                 init_en,
    input  [7:0]          init_row,

    // Injection of single and double errors into the next write
    input                 inject_single,
    input                 inject_double,
    output [1:0]          inject_done,

    output [WAYS*64-1:0]  r0_data,
    output                r0_fresh,
    output                read_fault
);

    // ------------------------------------------------------------------
    // Shared controls
    // ------------------------------------------------------------------

    reg        read_q;
    reg        read_twin_q;
    reg        read_differs_q;
    reg        half_q;
    reg        fresh_q;
    reg [1:0]  done_q;

    always @(posedge clk) begin
        if (rst) begin
            read_q         <= 1'b0;
            read_twin_q    <= 1'b0;
            read_differs_q <= 1'b0;
            fresh_q        <= 1'b0;
            done_q         <= 2'b00;
        end else begin
            read_q         <= read_en;
            read_twin_q    <= read_en;
            read_differs_q <= read_q != read_twin_q;
            fresh_q        <= read_q;
            done_q  <= {write_en && inject_double && !done_q[1], write_en && inject_single && !done_q[0]};
        end
    end

    always @(posedge clk) begin
        if (read_en)
            half_q <= read_set[8];
    end

    // Both copies agree on the word, so the injected error reaches the
    // macro as a real upset would.
    wire [1:0]  flip         = {inject_double && !done_q[1], (inject_single && !done_q[0]) || (inject_double && !done_q[1])};
    wire [56:0] stored_data  = init_en ? 57'd0 : {write_word[56:2], write_word[1:0] ^ flip};
    wire [6:0]  stored_check = write_word[63:57];
    wire [7:0]  row          = init_en ? init_row : (write_cycle ? write_set[7:0] : read_set[7:0]);
    wire        write_any    = write_en || init_en;

    // Initialization writes an Invalid entry with the check field of each
    // macro's own set and way, coded there. The row's part of the word is
    // coded once and each macro adds the constant word of its half and
    // way, which the linear code allows. The macros share the write bus
    // except for the check field, check bits and parity.
    wire [5:0]  init_row_term;
    wire [11:0] init_row_field;
    wire [63:0] init_row_word;

    dir_entry_address u_init_address (
        .set   ({1'b0, init_row}),
        .way   (4'd0),
        .term  (init_row_term),
        .field (init_row_field)
    );

    dir_secded_enc #(
        .DATA_WIDTH  (57),
        .CHECK_WIDTH (6)
    ) u_init_enc (
        .data         ({init_row_field, 45'd0}),
        .address_term (init_row_term),
        .codeword     (init_row_word)
    );

    wire unused_init_data = |init_row_word[44:0];

    // The R0 capture enable has a twin, because a lost load leaves the
    // previous read in R0, a clean word that the address check accepts
    // when it came from the same set.
    assign read_fault  = read_differs_q;
    assign inject_done = done_q;
    assign r0_fresh    = fresh_q;

    // ------------------------------------------------------------------
    // Ways
    // ------------------------------------------------------------------

    genvar way;

    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_way
            localparam [3:0] WAY = way;

            wire        this_way = write_way == way;
            wire        enable0  = !test_mode && (init_en || (read_en && !read_set[8]) || (write_en && this_way && !write_set[8]));
            wire        enable1  = !test_mode && (init_en || (read_en && read_set[8]) || (write_en && this_way && write_set[8]));
            wire [63:0] rdata0;
            wire [63:0] rdata1;
            wire        r0_clk;
            reg  [63:0] r0_q;

            // Initial word of each half, the constant part
            wire [5:0]  half0_term;
            wire [5:0]  half1_term;
            wire [11:0] half0_field;
            wire [11:0] half1_field;
            wire [63:0] half0_word;
            wire [63:0] half1_word;

            dir_entry_address u_half0_address (
                .set   (9'h000),
                .way   (WAY),
                .term  (half0_term),
                .field (half0_field)
            );

            dir_entry_address u_half1_address (
                .set   (9'h100),
                .way   (WAY),
                .term  (half1_term),
                .field (half1_field)
            );

            dir_secded_enc #(
                .DATA_WIDTH  (57),
                .CHECK_WIDTH (6)
            ) u_half0_enc (
                .data         ({half0_field, 45'd0}),
                .address_term (half0_term),
                .codeword     (half0_word)
            );

            dir_secded_enc #(
                .DATA_WIDTH  (57),
                .CHECK_WIDTH (6)
            ) u_half1_enc (
                .data         ({half1_field, 45'd0}),
                .address_term (half1_term),
                .codeword     (half1_word)
            );

            wire [18:0] init_top0 = init_row_word[63:45] ^ half0_word[63:45];
            wire [18:0] init_top1 = init_row_word[63:45] ^ half1_word[63:45];
            wire [18:0] top0      = init_en ? init_top0 : {stored_check, stored_data[56:45]};
            wire [18:0] top1      = init_en ? init_top1 : {stored_check, stored_data[56:45]};
            wire        unused_half_data = |{half0_word[44:0], half1_word[44:0]};

            sram_256x64 u_half0 (
                .clk   (clk),
                .ce    (enable0),
                .we    (write_any),
                .addr  (row),
                .wdata ({top0, stored_data[44:0]}),
                .rdata (rdata0)
            );

            sram_256x64 u_half1 (
                .clk   (clk),
                .ce    (enable1),
                .we    (write_any),
                .addr  (row),
                .wdata ({top1, stored_data[44:0]}),
                .rdata (rdata1)
            );

            // Read capture
            clk_gate u_r0_gate (
                .clk         (clk),
                .enable      (read_q),
                .test_enable (scan_en),
                .gclk        (r0_clk)
            );

            always @(posedge r0_clk) begin
                r0_q <= half_q ? rdata1 : rdata0;
            end

            assign r0_data[way*64 +: 64] = r0_q;
        end
    endgenerate

endmodule
