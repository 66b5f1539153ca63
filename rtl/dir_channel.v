// ----------------------------------------------------------------------
// dir_channel.v  one output queue with duplicated port register
// ----------------------------------------------------------------------

module dir_channel #(
    parameter DATA_WIDTH  = 64,
    parameter CHECK_WIDTH = 7,
    parameter INDEX_WIDTH = 3,
    parameter [(INDEX_WIDTH+1)*CHECK_WIDTH-1:0] COLUMNS = {((INDEX_WIDTH+1)*CHECK_WIDTH){1'b0}},
    parameter SENT_LOW    = 0,
    parameter SENT_WIDTH  = 0
) (
    input                    clk,
    input                    rst,
    input                    scan_en,
    input                    fatal,
    input                    flip,
    output                   flip_done,

    input                    push_first,
    input  [DATA_WIDTH-1:0]  first_data,
    input                    push_second,
    input  [DATA_WIDTH-1:0]  second_data,

    input                    ready,
    output                   valid,
    output [DATA_WIDTH-1:0]  data,
    output                   sent,
    output [DATA_WIDTH-1:0]  sent_data,
    output [INDEX_WIDTH:0]   level,
    output                   corrected,
    output                   fault
);

    localparam DEPTH      = 1 << INDEX_WIDTH;
    localparam CODE_WIDTH = DATA_WIDTH + CHECK_WIDTH + 1;

    // ------------------------------------------------------------------
    // Pointers, held twice
    // ------------------------------------------------------------------

    reg  [INDEX_WIDTH:0]  head_a;
    reg  [INDEX_WIDTH:0]  tail_a;
    reg  [INDEX_WIDTH:0]  head_b;
    reg  [INDEX_WIDTH:0]  tail_b;

    wire                  valid_a;
    wire                  valid_b;
    wire [DATA_WIDTH-1:0] port_a;
    wire [DATA_WIDTH-1:0] port_b;

    wire taken      = valid_a && ready;
    wire port_free  = !valid_a || taken;
    wire empty      = head_a == tail_a;
    wire from_queue = port_free && !empty && !fatal;
    wire bypass     = port_free && empty && push_first && !fatal;
    wire store_one  = push_first && !bypass;

    wire [INDEX_WIDTH-1:0] first_slot  = tail_a[INDEX_WIDTH-1:0];
    wire [INDEX_WIDTH-1:0] second_slot = tail_a[INDEX_WIDTH-1:0] + {{(INDEX_WIDTH-1){1'b0}}, store_one};
    wire [INDEX_WIDTH:0] tail_step   = {{INDEX_WIDTH{1'b0}}, store_one} + {{INDEX_WIDTH{1'b0}}, push_second};

    always @(posedge clk) begin
        if (rst) begin
            head_a <= {(INDEX_WIDTH + 1){1'b0}};
            tail_a <= {(INDEX_WIDTH + 1){1'b0}};
            head_b <= {(INDEX_WIDTH + 1){1'b0}};
            tail_b <= {(INDEX_WIDTH + 1){1'b0}};
        end else begin
            head_a <= head_a + {{INDEX_WIDTH{1'b0}}, from_queue};
            tail_a <= tail_a + tail_step;
            head_b <= head_b + {{INDEX_WIDTH{1'b0}}, from_queue};
            tail_b <= tail_b + tail_step;
        end
    end

    // ------------------------------------------------------------------
    // Queue entries, SEC-DED coded
    // ------------------------------------------------------------------

    wire [CODE_WIDTH-1:0] first_code;
    wire [CODE_WIDTH-1:0] second_code;
    wire [DEPTH*CODE_WIDTH-1:0] entry;

    // Each word is coded at its pointer value, lap bit included, so a
    // word left from the previous lap is also uncorrectable. The write
    // enables follow tail_a and the code follows tail_b.
    wire [CHECK_WIDTH-1:0] tail_term;
    wire [CHECK_WIDTH-1:0] next_term;

    dir_secded_addr #(
        .CHECK_WIDTH   (CHECK_WIDTH),
        .ADDRESS_WIDTH (INDEX_WIDTH + 1),
        .COLUMNS       (COLUMNS)
    ) u_tail_address (
        .address (tail_b),
        .term    (tail_term)
    );

    dir_secded_addr #(
        .CHECK_WIDTH   (CHECK_WIDTH),
        .ADDRESS_WIDTH (INDEX_WIDTH + 1),
        .COLUMNS       (COLUMNS)
    ) u_next_address (
        .address (tail_b + {{INDEX_WIDTH{1'b0}}, 1'b1}),
        .term    (next_term)
    );

    dir_secded_enc #(
        .DATA_WIDTH  (DATA_WIDTH),
        .CHECK_WIDTH (CHECK_WIDTH)
    ) u_first_enc (
        .data         (first_data),
        .address_term (tail_term),
        .codeword     (first_code)
    );

    dir_secded_enc #(
        .DATA_WIDTH  (DATA_WIDTH),
        .CHECK_WIDTH (CHECK_WIDTH)
    ) u_second_enc (
        .data         (second_data),
        .address_term (store_one ? next_term : tail_term),
        .codeword     (second_code)
    );

    genvar index;

    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire take_first  = store_one && (first_slot == index);
            wire take_second = push_second && (second_slot == index);
            wire                  entry_clk;
            reg  [CODE_WIDTH-1:0] entry_q;

            clk_gate u_gate (
                .clk         (clk),
                .enable      (take_first || take_second),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= take_second ? second_code : first_code;
            end

            assign entry[index*CODE_WIDTH +: CODE_WIDTH] = entry_q;
        end
    endgenerate

    // The read select comes from head_a and the expected position from
    // head_b, so a wrong select moves only the word.
    wire [INDEX_WIDTH-1:0] read_index = head_a[INDEX_WIDTH-1:0];
    wire [CHECK_WIDTH-1:0] head_term;
    wire [DATA_WIDTH-1:0]  head_data;
    wire                   head_single;
    wire                   head_double;
    wire [CHECK_WIDTH:0]   unused_syndrome;

    dir_secded_addr #(
        .CHECK_WIDTH   (CHECK_WIDTH),
        .ADDRESS_WIDTH (INDEX_WIDTH + 1),
        .COLUMNS       (COLUMNS)
    ) u_head_address (
        .address (head_b),
        .term    (head_term)
    );

    dir_secded_dec #(
        .DATA_WIDTH  (DATA_WIDTH),
        .CHECK_WIDTH (CHECK_WIDTH)
    ) u_dec (
        .codeword      (entry[read_index*CODE_WIDTH +: CODE_WIDTH]),
        .address_term  (head_term),
        .data          (head_data),
        .corrected     (head_single),
        .uncorrectable (head_double),
        .syndrome      (unused_syndrome)
    );

    // ------------------------------------------------------------------
    // Port register, two kept copies
    // ------------------------------------------------------------------

    // An uncorrectable word is loaded but never made valid, so it cannot
    // reach the port. The head pointers still pass it, and the fatal
    // state of cause 5 follows at the next edge.
    reg                   flip_q;
    wire                  head_failed = from_queue && head_double;
    wire                  load        = from_queue || bypass;
    wire [DATA_WIDTH-1:0] load_data   = from_queue ? head_data : first_data;
    wire                  flip_now    = flip && load && !flip_q;

    always @(posedge clk) begin
        if (rst)
            flip_q <= 1'b0;
        else
            flip_q <= flip_now;
    end

    dir_port_reg #(
        .WIDTH (DATA_WIDTH)
    ) u_port_a (
        .clk   (clk),
        .rst   (rst),
        .load  (load),
        .clear ((taken && !load) || head_failed),
        .d     (load_data),
        .valid (valid_a),
        .q     (port_a)
    );

    dir_port_reg #(
        .WIDTH (DATA_WIDTH)
    ) u_port_b (
        .clk   (clk),
        .rst   (rst),
        .load  (load),
        .clear ((taken && !load) || head_failed),
        .d     ({load_data[DATA_WIDTH-1:1], load_data[0] ^ flip_now}),
        .valid (valid_b),
        .q     (port_b)
    );

    // ------------------------------------------------------------------
    // Transfer, level and checks
    // ------------------------------------------------------------------

    reg                  sent_q;
    reg                  sent_b_q;
    reg [DATA_WIDTH-1:0] sent_data_q;
    reg                  fault_q;
    reg                  corrected_q;

    wire taken_b = valid_b && ready;
    wire sent_differs;

    wire copies_differ   = (valid_a != valid_b) || (valid_a && (port_a != port_b));
    wire pointers_differ = (head_a != head_b) || (tail_a != tail_b);

    always @(posedge clk) begin
        if (rst) begin
            sent_q      <= 1'b0;
            sent_b_q    <= 1'b0;
            fault_q     <= 1'b0;
            corrected_q <= 1'b0;
        end else begin
            sent_q      <= taken;
            sent_b_q    <= taken_b;
            fault_q     <= copies_differ || pointers_differ || head_failed || sent_differs;
            corrected_q <= from_queue && head_single;
        end
    end

    always @(posedge clk) begin
        if (taken)
            sent_data_q <= port_a;
    end

    // Only the sent_data field that is read downstream (SENT_LOW and
    // SENT_WIDTH) gets a copy from port copy B. The other bits are
    // unread, so synthesis removes them.
    generate
        if (SENT_WIDTH > 0) begin : g_sent_data
            reg [SENT_WIDTH-1:0] sent_data_b_q;

            always @(posedge clk) begin
                if (taken_b)
                    sent_data_b_q <= port_b[SENT_LOW +: SENT_WIDTH];
            end

            assign sent_differs = (sent_q != sent_b_q) ||
                                  (sent_q && (sent_data_q[SENT_LOW +: SENT_WIDTH] != sent_data_b_q));
        end else begin : g_sent_flag
            assign sent_differs = sent_q != sent_b_q;
        end
    endgenerate

    assign valid     = valid_a && !rst;
    assign data      = port_a;
    assign sent      = sent_q;
    assign sent_data = sent_data_q;
    assign level     = (tail_a - head_a) + {{INDEX_WIDTH{1'b0}}, valid_a};
    assign corrected = corrected_q;
    assign fault     = fault_q;
    assign flip_done = flip_q;

endmodule
