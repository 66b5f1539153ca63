// ----------------------------------------------------------------------
// dir_outq.v  completion, snoop and L3 request queues
// ----------------------------------------------------------------------

module dir_outq (
    input          clk,
    input          rst,
    input          scan_en,
    input          fatal,
    input          inject_snoop,
    output         inject_done,

    // Lookup commit
    input          lookup_cmp,
    input          lookup_snp,
    input          lookup_l3,
    input  [4:0]   lookup_slot,
    input  [2:0]   lookup_core,
    input  [9:0]   lookup_txn,
    input  [45:0]  lookup_line,
    input  [1:0]   lookup_grant,
    input  [1:0]   lookup_source,
    input          lookup_error,
    input  [1:0]   snoop_op,
    input  [7:0]   snoop_targets,
    input          snoop_victim,
    input  [33:0]  victim_tag,

    // Response commit
    input          answer_cmp,
    input  [4:0]   answer_slot,
    input  [2:0]   answer_core,
    input  [9:0]   answer_txn,
    input  [1:0]   answer_grant,
    input  [1:0]   answer_source,

    // Ports
    output         cmp_valid,
    output [31:0]  cmp_data,
    input          cmp_ready,
    output         snp_valid,
    output [63:0]  snp_data,
    input          snp_ready,
    output         l3_valid,
    output [63:0]  l3_data,
    input          l3_ready,

    // Credit feedback
    output         sent_cmp,
    output [4:0]   sent_slot,
    output         sent_snp,
    output         sent_l3,
    output [5:0]   cmp_level,
    output [3:0]   snp_level,
    output [3:0]   l3_level,

    output         corrected,
    output         fault
);

    // ------------------------------------------------------------------
    // Messages
    // ------------------------------------------------------------------

    // A back-invalidate carries the victim's line, which shares the set
    // and the slice select bits with the request.
    wire [45:0] snoop_line  = snoop_victim ? {victim_tag, lookup_line[11:0]} : lookup_line;
    wire [22:0] lookup_word = {lookup_slot, lookup_error, lookup_source, lookup_grant, lookup_txn, lookup_core};
    wire [22:0] answer_word = {answer_slot, 1'b0, answer_source, answer_grant, answer_txn, answer_core};
    wire [63:0] snoop_word  = {snoop_line, lookup_core, lookup_slot, snoop_targets, snoop_op};
    wire [58:0] l3_word     = {lookup_txn, lookup_core, lookup_line};

    // The request lane's completion goes first when both commit at once.
    wire        cmp_first       = lookup_cmp || answer_cmp;
    wire [22:0] cmp_first_word  = lookup_cmp ? lookup_word : answer_word;
    wire        cmp_second      = lookup_cmp && answer_cmp;

    wire [22:0] cmp_port;
    wire [22:0] cmp_sent_word;
    wire [58:0] l3_port;
    wire [63:0] unused_snp_sent;
    wire [58:0] unused_l3_sent;
    wire        cmp_single;
    wire        snp_single;
    wire        l3_single;
    wire        cmp_fault;
    wire        snp_fault;
    wire        l3_fault;
    wire        unused_cmp_flip;
    wire        unused_l3_flip;

    // ------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------

    // Address columns of the entry codes, the lap bit then the index
    // bits from the top
    localparam [29:0] CMP_COLUMNS = {
        5'b11111,
        5'b10000, 5'b01000, 5'b00100, 5'b00010, 5'b00001
    };
    localparam [27:0] QUEUE_COLUMNS = {
        7'b0001000,
        7'b0000100, 7'b0000010, 7'b0000001
    };

    // The slot field of each sent completion frees the tracker entries
    // and clears the slot status, so it is held twice after the port.
    dir_channel #(
        .DATA_WIDTH  (23),
        .CHECK_WIDTH (5),
        .INDEX_WIDTH (5),
        .COLUMNS     (CMP_COLUMNS),
        .SENT_LOW    (18),
        .SENT_WIDTH  (5)
    ) u_cmp (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .fatal       (fatal),
        .flip        (1'b0),
        .flip_done   (unused_cmp_flip),
        .push_first  (cmp_first),
        .first_data  (cmp_first_word),
        .push_second (cmp_second),
        .second_data (answer_word),
        .ready       (cmp_ready),
        .valid       (cmp_valid),
        .data        (cmp_port),
        .sent        (sent_cmp),
        .sent_data   (cmp_sent_word),
        .level       (cmp_level),
        .corrected   (cmp_single),
        .fault       (cmp_fault)
    );

    dir_channel #(
        .DATA_WIDTH  (64),
        .CHECK_WIDTH (7),
        .INDEX_WIDTH (3),
        .COLUMNS     (QUEUE_COLUMNS)
    ) u_snp (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .fatal       (fatal),
        .flip        (inject_snoop),
        .flip_done   (inject_done),
        .push_first  (lookup_snp),
        .first_data  (snoop_word),
        .push_second (1'b0),
        .second_data (64'd0),
        .ready       (snp_ready),
        .valid       (snp_valid),
        .data        (snp_data),
        .sent        (sent_snp),
        .sent_data   (unused_snp_sent),
        .level       (snp_level),
        .corrected   (snp_single),
        .fault       (snp_fault)
    );

    dir_channel #(
        .DATA_WIDTH  (59),
        .CHECK_WIDTH (7),
        .INDEX_WIDTH (3),
        .COLUMNS     (QUEUE_COLUMNS)
    ) u_l3 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .fatal       (fatal),
        .flip        (1'b0),
        .flip_done   (unused_l3_flip),
        .push_first  (lookup_l3),
        .first_data  (l3_word),
        .push_second (1'b0),
        .second_data (59'd0),
        .ready       (l3_ready),
        .valid       (l3_valid),
        .data        (l3_port),
        .sent        (sent_l3),
        .sent_data   (unused_l3_sent),
        .level       (l3_level),
        .corrected   (l3_single),
        .fault       (l3_fault)
    );

    // The slot travels with the completion but is not sent.
    wire [4:0]  unused_port_slot = cmp_port[22:18];
    wire [17:0] unused_sent_body = cmp_sent_word[17:0];

    assign cmp_data  = {14'd0, cmp_port[17:0]};
    assign sent_slot = cmp_sent_word[22:18];
    assign l3_data   = {3'd0, l3_port, 2'd0};
    assign corrected = cmp_single || snp_single || l3_single;
    assign fault     = cmp_fault || snp_fault || l3_fault;

endmodule
