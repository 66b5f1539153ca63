// ----------------------------------------------------------------------
// dir_retain.v  one copy's port register and retained events
// ----------------------------------------------------------------------

module dir_retain #(
    parameter DATA_WIDTH  = 62,
    parameter CHECK_WIDTH = 7,
    parameter INDEX_WIDTH = 3,
    parameter [(INDEX_WIDTH+1)*CHECK_WIDTH-1:0] COLUMNS = {((INDEX_WIDTH+1)*CHECK_WIDTH){1'b0}}
) (
    input                   clk,
    input                   rst,
    input                   scan_en,

    input                   push,
    input  [DATA_WIDTH-1:0] push_data,
    input                   reload,
    input                   advance,
    input                   reload_skip,
    input                   pop,
    input                   rewind,
    input                   mark_head,

    output                  event_valid,
    output [DATA_WIDTH-1:0] event_data,
    output                  event_mark,
    output [INDEX_WIDTH:0]  backlog,
    output [INDEX_WIDTH:0]  count,
    output                  head_mark,
    output                  corrected,
    output                  uncorrectable
);

    localparam DEPTH      = 1 << INDEX_WIDTH;
    localparam CODE_WIDTH = DATA_WIDTH + CHECK_WIDTH + 1;

    reg  [INDEX_WIDTH:0]      head;
    reg  [INDEX_WIDTH:0]      issue;
    reg  [INDEX_WIDTH:0]      issue_b;
    reg  [INDEX_WIDTH:0]      tail;
    reg  [DEPTH-1:0]          marks;
    wire [DEPTH*CODE_WIDTH-1:0] stored;

    wire [INDEX_WIDTH:0]   one         = {{INDEX_WIDTH{1'b0}}, 1'b1};
    wire [INDEX_WIDTH:0]   next_issue  = issue + {{INDEX_WIDTH{1'b0}}, advance};
    wire [INDEX_WIDTH-1:0] reload_slot = issue[INDEX_WIDTH-1:0] + {{(INDEX_WIDTH-1){1'b0}}, reload_skip};
    wire [DATA_WIDTH:0]    held_word;
    wire [CODE_WIDTH-1:0]  held_code;
    reg                    write_q;
    reg  [INDEX_WIDTH-1:0] write_slot_q;
    wire [DATA_WIDTH-1:0] reload_data;
    wire                  reload_single;
    wire                  reload_double;
    wire [CHECK_WIDTH:0]  unused_syndrome;

    // ------------------------------------------------------------------
    // Pointers and marks
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            head    <= {(INDEX_WIDTH + 1){1'b0}};
            issue   <= {(INDEX_WIDTH + 1){1'b0}};
            issue_b <= {(INDEX_WIDTH + 1){1'b0}};
            tail    <= {(INDEX_WIDTH + 1){1'b0}};
            marks   <= {DEPTH{1'b0}};
        end else begin
            if (rewind) begin
                issue   <= head;
                issue_b <= head;
            end else begin
                issue   <= next_issue;
                issue_b <= issue_b + {{INDEX_WIDTH{1'b0}}, advance};
            end
            if (push) begin
                tail                          <= tail + one;
                marks[tail[INDEX_WIDTH-1:0]]  <= 1'b0;
            end
            if (pop)
                head <= head + one;
            if (mark_head)
                marks[head[INDEX_WIDTH-1:0]] <= 1'b1;
        end
    end

    // The word is coded from the port register one edge after the
    // handshake, which keeps the encoder off the input ports.
    always @(posedge clk) begin
        if (rst)
            write_q <= 1'b0;
        else
            write_q <= push;
    end

    always @(posedge clk) begin
        if (push)
            write_slot_q <= tail[INDEX_WIDTH-1:0];
    end

    // ------------------------------------------------------------------
    // Retained words, SEC-DED coded
    // ------------------------------------------------------------------

    // Each word is coded at the tail value that took it, lap bit
    // included. In the coding cycle tail has moved on by exactly one, and
    // the clock gates follow write_slot_q instead.
    wire [CHECK_WIDTH-1:0] write_term;

    dir_secded_addr #(
        .CHECK_WIDTH   (CHECK_WIDTH),
        .ADDRESS_WIDTH (INDEX_WIDTH + 1),
        .COLUMNS       (COLUMNS)
    ) u_write_address (
        .address (tail - one),
        .term    (write_term)
    );

    dir_secded_enc #(
        .DATA_WIDTH  (DATA_WIDTH),
        .CHECK_WIDTH (CHECK_WIDTH)
    ) u_enc (
        .data         (held_word[DATA_WIDTH-1:0]),
        .address_term (write_term),
        .codeword     (held_code)
    );

    genvar index;

    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_word
            wire                  word_clk;
            reg  [CODE_WIDTH-1:0] word_q;

            clk_gate u_gate (
                .clk         (clk),
                .enable      (write_q && (write_slot_q == index)),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                word_q <= held_code;
            end

            assign stored[index*CODE_WIDTH +: CODE_WIDTH] = word_q;
        end
    endgenerate

    // The reload selects with issue and is checked against issue_b, so a
    // wrong select moves only the word.
    wire [CHECK_WIDTH-1:0] reload_term;

    dir_secded_addr #(
        .CHECK_WIDTH   (CHECK_WIDTH),
        .ADDRESS_WIDTH (INDEX_WIDTH + 1),
        .COLUMNS       (COLUMNS)
    ) u_reload_address (
        .address (issue_b + {{INDEX_WIDTH{1'b0}}, reload_skip}),
        .term    (reload_term)
    );

    dir_secded_dec #(
        .DATA_WIDTH  (DATA_WIDTH),
        .CHECK_WIDTH (CHECK_WIDTH)
    ) u_dec (
        .codeword      (stored[reload_slot*CODE_WIDTH +: CODE_WIDTH]),
        .address_term  (reload_term),
        .data          (reload_data),
        .corrected     (reload_single),
        .uncorrectable (reload_double),
        .syndrome      (unused_syndrome)
    );

    // ------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------

    wire                  load_event = push || reload;
    wire [DATA_WIDTH:0]   load_word  = push ? {1'b0, push_data} : {marks[reload_slot], reload_data};

    dir_port_reg #(
        .WIDTH (DATA_WIDTH + 1)
    ) u_port (
        .clk   (clk),
        .rst   (rst),
        .load  (load_event),
        .clear (rewind || (advance && !load_event)),
        .d     (load_word),
        .valid (event_valid),
        .q     (held_word)
    );

    assign event_data    = held_word[DATA_WIDTH-1:0];
    assign event_mark    = held_word[DATA_WIDTH];
    assign backlog       = tail - issue;
    assign count         = tail - head;
    assign head_mark     = marks[head[INDEX_WIDTH-1:0]];
    assign corrected     = reload && !push && reload_single;
    assign uncorrectable = reload && !push && reload_double;

endmodule
