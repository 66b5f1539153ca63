// ----------------------------------------------------------------------
// dir_lag.v  two-cycle stagger between leader and checker
// ----------------------------------------------------------------------

module dir_lag #(
    parameter WAYS = 8
) (
    input                 clk,
    input                 rst,
    input                 scan_en,

    // Read capture, C0
    input  [WAYS*64-1:0]  r0_data,
    input                 r0_fresh,
    output [WAYS*64-1:0]  c0_data,

    // Request event for the checker
    input                 rq_valid_in,
    input                 rq_replay_in,
    input  [2:0]          rq_op_in,
    input  [2:0]          rq_core_in,
    input  [9:0]          rq_txn_in,
    input  [45:0]         rq_line_in,
    input                 rq_mark_in,
    input  [4:0]          rq_slot_in,
    input  [63:0]         rq_old_word_in,
    input  [3:0]          rq_way_in,
    input  [7:0]          rq_targets_in,
    input  [7:0]          rq_received_in,
    input                 rq_done_in,
    input                 rq_advanced_in,
    output                rq_valid_out,
    output                rq_replay_out,
    output [2:0]          rq_op_out,
    output [2:0]          rq_core_out,
    output [9:0]          rq_txn_out,
    output [45:0]         rq_line_out,
    output                rq_mark_out,
    output [4:0]          rq_slot_out,
    output [63:0]         rq_old_word_out,
    output [3:0]          rq_way_out,
    output [7:0]          rq_targets_out,
    output [7:0]          rq_received_out,
    output                rq_done_out,
    output                rq_advanced_out,

    // Response event for the checker
    input                 rs_valid_in,
    input  [2:0]          rs_core_in,
    input  [4:0]          rs_slot_in,
    output                rs_valid_out,
    output [2:0]          rs_core_out,
    output [4:0]          rs_slot_out,

    // Channel feedback and configuration for the checker
    input                 sent_cmp_in,
    input  [4:0]          sent_slot_in,
    input                 sent_snp_in,
    input                 sent_l3_in,
    input                 quiesce_in,
    output                sent_cmp_out,
    output [4:0]          sent_slot_out,
    output                sent_snp_out,
    output                sent_l3_out,
    output                quiesce_out,

    // Leader results for the comparator
    input  [237:0]        lead_req_in,
    input  [37:0]         lead_rsp_in,
    output [237:0]        lead_req_out,
    output [37:0]         lead_rsp_out
);

    // ------------------------------------------------------------------
    // C0 copy of the read capture
    // ------------------------------------------------------------------

    // R0 holds each read for two cycles, so C0 samples it at A+3, one
    // edge after the checker would have needed it had it read itself.
    reg                fresh_q;
    reg  [WAYS*64-1:0] c0_q;
    wire               c0_clk;

    always @(posedge clk) begin
        if (rst)
            fresh_q <= 1'b0;
        else
            fresh_q <= r0_fresh;
    end

    clk_gate u_c0_gate (
        .clk         (clk),
        .enable      (fresh_q),
        .test_enable (scan_en),
        .gclk        (c0_clk)
    );

    always @(posedge c0_clk) begin
        c0_q <= r0_data;
    end

    assign c0_data = c0_q;

    // ------------------------------------------------------------------
    // Event and result delay
    // ------------------------------------------------------------------

    wire [154:0] event_in = {rq_advanced_in, rq_replay_in, rq_op_in, rq_core_in, rq_txn_in, rq_line_in,
                             rq_mark_in, rq_slot_in, rq_old_word_in, rq_way_in, rq_targets_in,
                             rq_received_in, rq_done_in};
    wire [7:0]   answer_in = {rs_core_in, rs_slot_in};
    wire [5:0]   feedback_in = {sent_slot_in, quiesce_in};

    reg  [154:0] event_1;
    reg  [154:0] event_2;
    reg  [7:0]   answer_1;
    reg  [7:0]   answer_2;
    reg  [5:0]   feedback_1;
    reg  [5:0]   feedback_2;
    reg  [237:1] lead_req_1;
    reg  [237:1] lead_req_2;
    reg  [37:1]  lead_rsp_1;
    reg  [37:1]  lead_rsp_2;

    // Valid bits clear on a flush, including feedback that the flush
    // level already accounts for.
    reg  [1:0]   rq_valid_q;
    reg  [1:0]   rs_valid_q;
    reg  [2:0]   sent_1;
    reg  [2:0]   sent_2;
    reg  [1:0]   lead_req_valid_q;
    reg  [1:0]   lead_rsp_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            rq_valid_q       <= 2'b00;
            rs_valid_q       <= 2'b00;
            sent_1           <= 3'b000;
            sent_2           <= 3'b000;
            lead_req_valid_q <= 2'b00;
            lead_rsp_valid_q <= 2'b00;
        end else begin
            rq_valid_q       <= {rq_valid_q[0], rq_valid_in};
            rs_valid_q       <= {rs_valid_q[0], rs_valid_in};
            sent_1           <= {sent_cmp_in, sent_snp_in, sent_l3_in};
            sent_2           <= sent_1;
            lead_req_valid_q <= {lead_req_valid_q[0], lead_req_in[0]};
            lead_rsp_valid_q <= {lead_rsp_valid_q[0], lead_rsp_in[0]};
        end
    end

    always @(posedge clk) begin
        event_1    <= event_in;
        event_2    <= event_1;
        answer_1   <= answer_in;
        answer_2   <= answer_1;
        feedback_1 <= feedback_in;
        feedback_2 <= feedback_1;
        lead_req_1 <= lead_req_in[237:1];
        lead_req_2 <= lead_req_1;
        lead_rsp_1 <= lead_rsp_in[37:1];
        lead_rsp_2 <= lead_rsp_1;
    end

    assign rq_valid_out    = rq_valid_q[1];
    assign rq_advanced_out = event_2[154];
    assign rq_replay_out   = event_2[153];
    assign rq_op_out       = event_2[152:150];
    assign rq_core_out     = event_2[149:147];
    assign rq_txn_out      = event_2[146:137];
    assign rq_line_out     = event_2[136:91];
    assign rq_mark_out     = event_2[90];
    assign rq_slot_out     = event_2[89:85];
    assign rq_old_word_out = event_2[84:21];
    assign rq_way_out      = event_2[20:17];
    assign rq_targets_out  = event_2[16:9];
    assign rq_received_out = event_2[8:1];
    assign rq_done_out     = event_2[0];

    assign rs_valid_out    = rs_valid_q[1];
    assign rs_core_out     = answer_2[7:5];
    assign rs_slot_out     = answer_2[4:0];

    assign sent_cmp_out    = sent_2[2];
    assign sent_snp_out    = sent_2[1];
    assign sent_l3_out     = sent_2[0];
    assign sent_slot_out   = feedback_2[5:1];
    assign quiesce_out     = feedback_2[0];

    assign lead_req_out    = {lead_req_2, lead_req_valid_q[1]};
    assign lead_rsp_out    = {lead_rsp_2, lead_rsp_valid_q[1]};

endmodule
