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
    output                r0_fresh
);

    // ------------------------------------------------------------------
    // Shared controls
    // ------------------------------------------------------------------

    reg        read_q;
    reg        half_q;
    reg        fresh_q;
    reg [1:0]  done_q;

    always @(posedge clk) begin
        if (rst) begin
            read_q  <= 1'b0;
            fresh_q <= 1'b0;
            done_q  <= 2'b00;
        end else begin
            read_q  <= read_en;
            fresh_q <= read_q;
            done_q  <= {write_en && inject_double && !done_q[1], write_en && inject_single && !done_q[0]};
        end
    end

    always @(posedge clk) begin
        if (read_en)
            half_q <= read_set[8];
    end

    // Both copies agree on the word, so the injected error reaches the
    // macro as a real upset would.
    wire [1:0]  flip      = {inject_double && !done_q[1], (inject_single && !done_q[0]) || (inject_double && !done_q[1])};
    wire [63:0] stored    = init_en ? 64'd0 : {write_word[63:2], write_word[1:0] ^ flip};
    wire [7:0]  row       = init_en ? init_row : (write_cycle ? write_set[7:0] : read_set[7:0]);
    wire        write_any = write_en || init_en;

    assign inject_done = done_q;
    assign r0_fresh    = fresh_q;

    // ------------------------------------------------------------------
    // Ways
    // ------------------------------------------------------------------

    genvar way;

    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_way
            wire        this_way = write_way == way;
            wire        enable0  = !test_mode && (init_en || (read_en && !read_set[8]) || (write_en && this_way && !write_set[8]));
            wire        enable1  = !test_mode && (init_en || (read_en && read_set[8]) || (write_en && this_way && write_set[8]));
            wire [63:0] rdata0;
            wire [63:0] rdata1;
            wire        r0_clk;
            reg  [63:0] r0_q;

            sram_256x64 u_half0 (
                .clk   (clk),
                .ce    (enable0),
                .we    (write_any),
                .addr  (row),
                .wdata (stored),
                .rdata (rdata0)
            );

            sram_256x64 u_half1 (
                .clk   (clk),
                .ce    (enable1),
                .we    (write_any),
                .addr  (row),
                .wdata (stored),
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
