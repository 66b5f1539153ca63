// ----------------------------------------------------------------------
// dir_ingress.v  request and response ports, frame and retention
// ----------------------------------------------------------------------

module dir_ingress (
    input          clk,
    input          rst,
    input          scan_en,

    input          init_done,
    input          replay,
    input          fatal,
    input          quiesce,
    output         write_cycle,

    // Injection into the acceptance and one copy's advance
    input          inject_accept,
    input          inject_advance,
    output [1:0]   inject_done,

    // Ports
    input          req_valid,
    // Reserved request and response bits are ignored on receipt.
    // verilator lint_off UNUSEDSIGNAL
    input  [79:0]  req_data,
    input  [23:0]  srsp_data,
    // verilator lint_on UNUSEDSIGNAL
    output         req_ready,
    input          srsp_valid,
    output         srsp_ready,

    // Slot replay event
    input          rp_valid,
    input  [2:0]   rp_op,
    input  [2:0]   rp_core,
    input  [9:0]   rp_txn,
    input  [45:0]  rp_line,
    input          rp_mark,
    input  [4:0]   rp_slot,
    input  [63:0]  rp_old_word,
    input  [3:0]   rp_way,
    input  [7:0]   rp_targets,
    input  [7:0]   rp_received,
    input          rp_done,

    // Leader decision, commits and flush
    input          lead_accept,
    input          commit_lookup,
    input          commit_answer,
    input          flush,
    input          flush_req,
    input          flush_req_replay,
    input          flush_rsp,
    input          flush_rsp_busy,

    // Request lane events of the two copies
    output         lead_rq_valid,
    output         check_rq_valid,
    output         rq_replay,
    output [2:0]   lead_rq_op,
    output [2:0]   lead_rq_core,
    output [9:0]   lead_rq_txn,
    output [45:0]  lead_rq_line,
    output         lead_rq_mark,
    output [2:0]   check_rq_op,
    output [2:0]   check_rq_core,
    output [9:0]   check_rq_txn,
    output [45:0]  check_rq_line,
    output         check_rq_mark,
    output [4:0]   rq_slot,
    output [63:0]  rq_old_word,
    output [3:0]   rq_way,
    output [7:0]   rq_targets,
    output [7:0]   rq_received,
    output         rq_done,
    output         lead_rq_advanced,
    output         check_rq_advanced,

    // Response lane events of the two copies
    output         lead_rs_valid,
    output [2:0]   lead_rs_core,
    output [4:0]   lead_rs_slot,
    output         check_rs_valid,
    output [2:0]   check_rs_core,
    output [4:0]   check_rs_slot,

    // Marks of the oldest events, and retained word checks
    output         req_head_mark,
    output         rsp_head_mark,
    output         corrected,
    output         uncorrectable,
    output         port_fault
);

    // Address columns of the retained word codes, the lap bit then the
    // slot bits from the top
    localparam [27:0] REQUEST_COLUMNS = {
        7'b0001000,
        7'b0000100, 7'b0000010, 7'b0000001
    };
    localparam [24:0] RESPONSE_COLUMNS = {
        5'b10000,
        5'b01000, 5'b00100, 5'b00010, 5'b00001
    };

    // A response commits eight cycles after its handshake, and the
    // registered ready sees the freed entry one cycle later, so nine
    // responses are retained at one per cycle. Sixteen entries keep the
    // lane at full rate with room to spare.
    localparam       RESPONSE_INDEX = 4;
    localparam [4:0] RESPONSE_LIMIT = 5'd15;

    // ==================================================================
    // Frame
    // ==================================================================

    // The frame flop is high in cycles that end on a write edge. A second
    // flop runs beside it and is compared in every cycle, because an
    // upset frame would take a word into both copies at once.
    reg frame_q;
    reg frame_check_q;

    always @(posedge clk) begin
        if (rst) begin
            frame_q       <= 1'b0;
            frame_check_q <= 1'b0;
        end else begin
            frame_q       <= !frame_q;
            frame_check_q <= !frame_check_q;
        end
    end

    assign write_cycle = frame_q;

    wire open_port = init_done && !replay && !fatal && !flush;

    // Both ports open together after initialization, at the first
    // read edge, which is where req_ready can first be loaded high.
    reg  started_q;
    wire start_edge = !frame_q && init_done;

    always @(posedge clk) begin
        if (rst)
            started_q <= 1'b0;
        else if (start_edge)
            started_q <= 1'b1;
    end

    // ==================================================================
    // Requests
    // ==================================================================

    reg  lead_ready_q;
    reg  check_ready_q;

    wire        lead_take;
    wire        check_take;
    wire        lead_req_has;
    wire        check_req_has;
    wire [61:0] lead_req_word;
    wire [61:0] check_req_word;
    wire        lead_req_mark;
    wire        check_req_mark;
    wire [3:0]  lead_backlog;
    wire [3:0]  lead_count;
    wire [3:0]  check_backlog;
    wire [3:0]  check_count;
    wire        unused_req_head_mark;
    wire        lead_req_single;
    wire        lead_req_double;
    wire        check_req_single;
    wire        check_req_double;

    // One-shot injections act on the next new request that is presented.
    reg  [1:0] inject_done_q;

    // They wait for an unmarked request, on which one mismatch replays.
    wire act_accept  = inject_accept && !inject_done_q[0] && !frame_q && !replay && !fatal && !flush &&
                       lead_req_has && !lead_req_mark;
    wire act_advance = inject_advance && !inject_done_q[1] && !frame_q && !replay && !fatal && !flush &&
                       check_req_has && !check_req_mark;

    always @(posedge clk) begin
        if (rst)
            inject_done_q <= 2'b00;
        else
            inject_done_q <= {act_advance, act_accept};
    end

    assign inject_done = inject_done_q;

    // Each copy advances on the leader's decision from its own port
    // register. The checker decides the same request two cycles later,
    // and the comparator holds that decision against this advance.
    wire accept_in     = lead_accept ^ act_accept;
    wire lead_advance  = !frame_q && !replay && lead_req_has && accept_in;
    wire check_advance = (!frame_q && !replay && check_req_has && accept_in) ^ act_advance;

    // A request is never taken in a write cycle, so a reload reads the
    // word at the issue pointer without waiting for the hazard check.
    wire reload_open  = frame_q && !replay && !fatal && !flush;
    wire lead_reload  = reload_open && !lead_req_has && (lead_backlog != 4'd0);
    wire check_reload = reload_open && !check_req_has && (check_backlog != 4'd0);
    wire req_mark     = flush && flush_req && !flush_req_replay;

    // Ready for the next write cycle, judged at the read edge before it.
    // Each copy judges its own room, and the port is ready only when both
    // copies are. Each copy forms its own take from both judgements, and
    // the handshake at the port is checked against each copy's take.
    wire ready_open = !frame_q && open_port && !quiesce;

    always @(posedge clk) begin
        if (rst) begin
            lead_ready_q  <= 1'b0;
            check_ready_q <= 1'b0;
        end else begin
            lead_ready_q  <= ready_open && (lead_backlog == {3'd0, lead_advance}) && (lead_count < 4'd7);
            check_ready_q <= ready_open && (check_backlog == {3'd0, check_advance}) && (check_count < 4'd7);
        end
    end

    // The registered ready also falls at once on reset, a flush, a
    // replay or the fatal state.
    wire hold_ports = rst || flush || replay || fatal;

    assign req_ready  = lead_ready_q && check_ready_q && !hold_ports;
    assign lead_take  = req_valid && lead_ready_q && check_ready_q && !hold_ports;
    assign check_take = req_valid && check_ready_q && lead_ready_q && !hold_ports;

    dir_retain #(
        .DATA_WIDTH  (62),
        .CHECK_WIDTH (7),
        .COLUMNS     (REQUEST_COLUMNS)
    ) u_req_lead (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .push          (lead_take),
        .push_data     (req_data[61:0]),
        .reload        (lead_reload),
        .advance       (lead_advance),
        .reload_skip   (1'b0),
        .pop           (commit_lookup),
        .rewind        (flush),
        .mark_head     (req_mark),
        .event_valid   (lead_req_has),
        .event_data    (lead_req_word),
        .event_mark    (lead_req_mark),
        .backlog       (lead_backlog),
        .count         (lead_count),
        .head_mark     (req_head_mark),
        .corrected     (lead_req_single),
        .uncorrectable (lead_req_double)
    );

    dir_retain #(
        .DATA_WIDTH  (62),
        .CHECK_WIDTH (7),
        .COLUMNS     (REQUEST_COLUMNS)
    ) u_req_check (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .push          (check_take),
        .push_data     (req_data[61:0]),
        .reload        (check_reload),
        .advance       (check_advance),
        .reload_skip   (1'b0),
        .pop           (commit_lookup),
        .rewind        (flush),
        .mark_head     (req_mark),
        .event_valid   (check_req_has),
        .event_data    (check_req_word),
        .event_mark    (check_req_mark),
        .backlog       (check_backlog),
        .count         (check_count),
        .head_mark     (unused_req_head_mark),
        .corrected     (check_req_single),
        .uncorrectable (check_req_double)
    );

    // Request lane events: the port register, or a slot replay
    wire present = !frame_q && !fatal;

    assign lead_rq_valid  = present && (replay ? rp_valid : lead_req_has);
    assign check_rq_valid = present && (replay ? rp_valid : check_req_has);
    assign rq_replay      = replay;
    assign lead_rq_op     = replay ? rp_op   : lead_req_word[2:0];
    assign lead_rq_core   = replay ? rp_core : lead_req_word[5:3];
    assign lead_rq_txn    = replay ? rp_txn  : lead_req_word[15:6];
    assign lead_rq_line   = replay ? rp_line : lead_req_word[61:16];
    assign lead_rq_mark   = replay ? rp_mark : lead_req_mark;
    assign check_rq_op    = replay ? rp_op   : check_req_word[2:0];
    assign check_rq_core  = replay ? rp_core : check_req_word[5:3];
    assign check_rq_txn   = replay ? rp_txn  : check_req_word[15:6];
    assign check_rq_line  = replay ? rp_line : check_req_word[61:16];
    assign check_rq_mark  = replay ? rp_mark : check_req_mark;
    assign rq_slot        = replay ? rp_slot : 5'd0;
    assign rq_old_word    = replay ? rp_old_word : 64'd0;
    assign rq_way         = replay ? rp_way : 4'd0;
    assign rq_targets     = replay ? rp_targets : 8'd0;
    assign rq_received    = replay ? rp_received : 8'd0;
    assign rq_done        = replay && rp_done;

    assign lead_rq_advanced  = lead_advance;
    assign check_rq_advanced = check_advance;

    // ==================================================================
    // Snoop responses
    // ==================================================================

    reg  lead_srsp_ready_q;
    reg  check_srsp_ready_q;

    wire       lead_rsp_take;
    wire       check_rsp_take;
    wire       lead_rsp_has;
    wire       check_rsp_has;
    wire [7:0] lead_rsp_word;
    wire [7:0] check_rsp_word;
    wire [4:0] lead_rsp_backlog;
    wire [4:0] lead_rsp_count;
    wire [4:0] check_rsp_backlog;
    wire [4:0] check_rsp_count;
    wire       unused_rsp_head_mark;
    wire       unused_lead_rsp_mark;
    wire       unused_check_rsp_mark;
    wire       lead_rsp_single;
    wire       lead_rsp_double;
    wire       check_rsp_single;
    wire       check_rsp_double;

    // The response lane takes its port register in every cycle. Each
    // copy reloads and judges its room from its own pointers.
    wire       rsp_open      = !replay && !fatal && !flush;
    wire       rsp_mark      = flush && flush_rsp && !flush_rsp_busy;
    wire [4:0] lead_waiting  = lead_rsp_backlog - {4'd0, lead_rsp_has};
    wire [4:0] check_waiting = check_rsp_backlog - {4'd0, check_rsp_has};
    wire       lead_rsp_reload  = !lead_rsp_take && (lead_waiting != 5'd0) && rsp_open;
    wire       check_rsp_reload = !check_rsp_take && (check_waiting != 5'd0) && rsp_open;
    wire [4:0] lead_after    = lead_waiting + {4'd0, lead_rsp_take} - {4'd0, lead_rsp_take || lead_rsp_reload};
    wire [4:0] check_after   = check_waiting + {4'd0, check_rsp_take} - {4'd0, check_rsp_take || check_rsp_reload};
    wire [4:0] lead_fill     = lead_rsp_count + {4'd0, lead_rsp_take} - {4'd0, commit_answer};
    wire [4:0] check_fill    = check_rsp_count + {4'd0, check_rsp_take} - {4'd0, commit_answer};
    wire       rsp_ready_open = open_port && (started_q || start_edge);

    always @(posedge clk) begin
        if (rst) begin
            lead_srsp_ready_q  <= 1'b0;
            check_srsp_ready_q <= 1'b0;
        end else begin
            lead_srsp_ready_q  <= rsp_ready_open && (lead_after == 5'd0) && (lead_fill < RESPONSE_LIMIT);
            check_srsp_ready_q <= rsp_ready_open && (check_after == 5'd0) && (check_fill < RESPONSE_LIMIT);
        end
    end

    assign srsp_ready     = lead_srsp_ready_q && check_srsp_ready_q && !hold_ports;
    assign lead_rsp_take  = srsp_valid && lead_srsp_ready_q && check_srsp_ready_q && !hold_ports;
    assign check_rsp_take = srsp_valid && check_srsp_ready_q && lead_srsp_ready_q && !hold_ports;

    dir_retain #(
        .DATA_WIDTH  (8),
        .CHECK_WIDTH (5),
        .INDEX_WIDTH (RESPONSE_INDEX),
        .COLUMNS     (RESPONSE_COLUMNS)
    ) u_rsp_lead (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .push          (lead_rsp_take),
        .push_data     (srsp_data[7:0]),
        .reload        (lead_rsp_reload),
        .advance       (lead_rsp_has),
        .reload_skip   (lead_rsp_has),
        .pop           (commit_answer),
        .rewind        (flush),
        .mark_head     (rsp_mark),
        .event_valid   (lead_rsp_has),
        .event_data    (lead_rsp_word),
        .event_mark    (unused_lead_rsp_mark),
        .backlog       (lead_rsp_backlog),
        .count         (lead_rsp_count),
        .head_mark     (rsp_head_mark),
        .corrected     (lead_rsp_single),
        .uncorrectable (lead_rsp_double)
    );

    dir_retain #(
        .DATA_WIDTH  (8),
        .CHECK_WIDTH (5),
        .INDEX_WIDTH (RESPONSE_INDEX),
        .COLUMNS     (RESPONSE_COLUMNS)
    ) u_rsp_check (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .push          (check_rsp_take),
        .push_data     (srsp_data[7:0]),
        .reload        (check_rsp_reload),
        .advance       (check_rsp_has),
        .reload_skip   (check_rsp_has),
        .pop           (commit_answer),
        .rewind        (flush),
        .mark_head     (rsp_mark),
        .event_valid   (check_rsp_has),
        .event_data    (check_rsp_word),
        .event_mark    (unused_check_rsp_mark),
        .backlog       (check_rsp_backlog),
        .count         (check_rsp_count),
        .head_mark     (unused_rsp_head_mark),
        .corrected     (check_rsp_single),
        .uncorrectable (check_rsp_double)
    );

    assign lead_rs_valid  = lead_rsp_has && !fatal;
    assign lead_rs_core   = lead_rsp_word[2:0];
    assign lead_rs_slot   = lead_rsp_word[7:3];
    assign check_rs_valid = check_rsp_has && !fatal;
    assign check_rs_core  = check_rsp_word[2:0];
    assign check_rs_slot  = check_rsp_word[7:3];

    // ==================================================================
    // Handshake and frame check
    // ==================================================================

    // Each port's handshake is registered beside each copy's take, and
    // a difference is fatal like one between duplicated port registers.
    // So is an uncorrectable reload, which includes a word read from the
    // wrong slot.
    reg [5:0] take_q;
    reg       frame_differs_q;
    reg       reload_failed_q;

    always @(posedge clk) begin
        if (rst) begin
            take_q          <= 6'd0;
            frame_differs_q <= 1'b0;
            reload_failed_q <= 1'b0;
        end else begin
            take_q          <= {req_valid && req_ready, lead_take, check_take,
                                srsp_valid && srsp_ready, lead_rsp_take, check_rsp_take};
            frame_differs_q <= frame_q != frame_check_q;
            reload_failed_q <= uncorrectable;
        end
    end

    wire req_take_differs = (take_q[5] != take_q[4]) || (take_q[5] != take_q[3]);
    wire rsp_take_differs = (take_q[2] != take_q[1]) || (take_q[2] != take_q[0]);

    assign port_fault = req_take_differs || rsp_take_differs || frame_differs_q || reload_failed_q;

    assign corrected     = lead_req_single || check_req_single || lead_rsp_single || check_rsp_single;
    assign uncorrectable = lead_req_double || check_req_double || lead_rsp_double || check_rsp_double;

endmodule
