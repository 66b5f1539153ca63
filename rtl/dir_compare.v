// ----------------------------------------------------------------------
// dir_compare.v  lockstep comparator and commit gating
// ----------------------------------------------------------------------

module dir_compare (
    input          clk,
    input          rst,
    input          fatal,
    input          inject_result,
    input          inject_persistent,
    input          inject_hazard,
    input          inject_allocate,
    input          inject_response,
    input          inject_commit,
    output [7:0]   inject_done,

    input  [237:0] lead_req,
    input  [237:0] check_req,
    input  [37:0]  lead_rsp,
    input  [37:0]  check_rsp,

    // Commit strobes
    output         commit_req,
    output         commit_rsp,
    output         dir_uncorrectable,

    // Flush, one cycle after the mismatch
    output         flush,
    output         flush_req,
    output         flush_req_replay,
    output [4:0]   flush_req_slot,
    output         flush_rsp,
    output         flush_rsp_busy,
    output [4:0]   flush_rsp_slot,
    output [1:0]   log_kind,
    output [4:0]   log_slot,
    output [7:0]   log_group,

    // Committed events for the counters
    output         ev_dropped,
    output         ecc_strobe,
    output [8:0]   ecc_set,
    output [3:0]   ecc_way,
    output [6:0]   ecc_syndrome
);

    // ------------------------------------------------------------------
    // Fault injection into the checker's results
    // ------------------------------------------------------------------

    reg  [7:0] done_q;
    reg        flush_q;

    wire check_valid    = check_req[0];
    wire check_request  = check_valid && !check_req[1];
    wire check_accepted = check_request && check_req[2];
    wire check_answer   = check_rsp[0];
    wire open_compare   = !flush_q && !fatal;

    wire act_result   = inject_result && !done_q[0] && check_valid && open_compare;
    wire act_allocate = inject_allocate && !done_q[5] && check_accepted && open_compare;
    wire act_response = inject_response && !done_q[7] && check_answer && open_compare;
    wire act_commit   = inject_commit && !done_q[1] && lead_req[0] && open_compare;

    reg [237:0] checker_req;
    reg [37:0]  checker_rsp;

    always @(*) begin
        checker_req      = check_req;
        checker_req[85]  = check_req[85] ^ (act_result || (inject_persistent && check_valid));
        checker_req[2]   = check_req[2] ^ (inject_hazard && check_request);
        checker_req[3]   = check_req[3] ^ act_allocate;
        checker_rsp      = check_rsp;
        checker_rsp[6]   = check_rsp[6] ^ act_response;
    end

    always @(posedge clk) begin
        if (rst)
            done_q <= 8'd0;
        else
            done_q <= {act_response, 1'b0, act_allocate, 3'd0, act_commit, act_result};
    end

    assign inject_done = done_q;

    // ------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------

    wire [237:0] req_diff = lead_req ^ checker_req;
    wire [37:0]  rsp_diff = lead_rsp ^ checker_rsp;
    wire         lead_valid = lead_req[0];
    wire         lead_answer = lead_rsp[0];

    // Groups as listed in the microarchitecture document
    wire [7:0] group;

    // The checker's own acceptance decision must match the advance that
    // its ingress copy took on the leader's decision, or a request would
    // be skipped or repeated in both copies alike.
    wire advance_differs = check_request && (checker_req[2] != checker_req[237]);

    assign group[0] = (|req_diff[8:0]) || req_diff[237] || advance_differs;
    assign group[1] = |req_diff[77:9];
    assign group[2] = req_diff[78] || (|req_diff[204:141]);
    assign group[3] = |req_diff[140:79];
    assign group[4] = (|req_diff[213:205]) || (|req_diff[217:215]);
    assign group[5] = req_diff[214] || (|req_diff[223:218]);
    assign group[6] = |req_diff[236:224];
    assign group[7] = |rsp_diff;

    wire [6:0] request_groups = lead_valid ? group[6:0] : {6'd0, req_diff[0]};
    wire       mismatch_req   = |request_groups;
    wire       mismatch_rsp   = rsp_diff[0] || (lead_answer && group[7]);

    // An uncorrectable directory word stops the slice before its event
    // can write anything.
    wire uncorrectable = lead_valid && lead_req[225] && !mismatch_req;
    wire hold          = mismatch_req || mismatch_rsp || flush_q || fatal || uncorrectable;

    // The twin comparator alone takes the commit injection, which the
    // twin check must then report.
    assign commit_req        = (lead_valid && !hold) != act_commit;
    assign commit_rsp        = lead_answer && !hold;
    assign dir_uncorrectable = uncorrectable && !flush_q && !fatal;

    // ------------------------------------------------------------------
    // Flush and mismatch log
    // ------------------------------------------------------------------

    reg        req_q;
    reg        req_replay_q;
    reg [4:0]  req_slot_q;
    reg        rsp_q;
    reg        rsp_busy_q;
    reg [4:0]  rsp_slot_q;
    reg [7:0]  group_q;

    wire start = (mismatch_req || mismatch_rsp) && !flush_q && !fatal;

    always @(posedge clk) begin
        if (rst) begin
            flush_q <= 1'b0;
            req_q   <= 1'b0;
            rsp_q   <= 1'b0;
        end else begin
            flush_q <= start;
            req_q   <= start && mismatch_req;
            rsp_q   <= start && mismatch_rsp;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            req_replay_q <= lead_req[1];
            req_slot_q   <= lead_req[7:3];
            rsp_busy_q   <= lead_rsp[9];
            rsp_slot_q   <= lead_rsp[5:1];
            group_q      <= {mismatch_rsp, request_groups};
        end
    end

    assign flush            = flush_q;
    assign flush_req        = req_q;
    assign flush_req_replay = req_replay_q;
    assign flush_req_slot   = req_slot_q;
    assign flush_rsp        = rsp_q;
    assign flush_rsp_busy   = rsp_busy_q;
    assign flush_rsp_slot   = rsp_slot_q;
    assign log_kind         = req_q ? (req_replay_q ? 2'd2 : 2'd0) : 2'd1;
    assign log_slot         = req_q ? req_slot_q : rsp_slot_q;
    assign log_group        = group_q;

    // ------------------------------------------------------------------
    // Counter events, one cycle after the commit
    // ------------------------------------------------------------------

    reg        dropped_q;
    reg        strobe_q;
    reg [8:0]  set_q;
    reg [3:0]  way_q;
    reg [6:0]  syndrome_q;

    always @(posedge clk) begin
        if (rst) begin
            dropped_q <= 1'b0;
            strobe_q  <= 1'b0;
        end else begin
            dropped_q <= commit_rsp && !lead_rsp[10];
            strobe_q  <= commit_req && lead_req[224];
        end
    end

    always @(posedge clk) begin
        if (commit_req && lead_req[224]) begin
            set_q      <= lead_req[106:98];
            way_q      <= lead_req[229:226];
            syndrome_q <= lead_req[236:230];
        end
    end

    assign ev_dropped   = dropped_q;
    assign ecc_strobe   = strobe_q;
    assign ecc_set      = set_q;
    assign ecc_way      = way_q;
    assign ecc_syndrome = syndrome_q;

endmodule
