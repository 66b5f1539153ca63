// ----------------------------------------------------------------------
// dir_slice.v  lockstep-checked coherence directory slice
// ----------------------------------------------------------------------

module dir_slice #(
    parameter WAYS = 8
) (
    input           clk,
    input           rst_n,

    input           req_valid,
    input  [79:0]   req_data,
    output          req_ready,
    input           srsp_valid,
    input  [23:0]   srsp_data,
    output          srsp_ready,

    output          cmp_valid,
    output [31:0]   cmp_data,
    input           cmp_ready,
    output          snp_valid,
    output [63:0]   snp_data,
    input           snp_ready,
    output          l3_valid,
    output [63:0]   l3_data,
    input           l3_ready,

    input           fill_in_valid,
    input  [287:0]  fill_in_data,
    output          fill_out_valid,
    output [287:0]  fill_out_data,

    output          fault_fatal,
    output          fault_replay,
    output          fault_ecc,

    input           ring_clk,
    input           ring_rst_n,
    input           ring_in_valid,
    input  [47:0]   ring_in_data,
    output          ring_out_valid,
    output [47:0]   ring_out_data,
    input  [4:0]    ring_node_id,

    input           test_mode,
    input           scan_en,
    // Chains are stitched after placement.
    // verilator lint_off UNUSEDSIGNAL
    input  [15:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [15:0]   scan_out
);

    localparam CMP_DEPTH = 32;
    localparam SNP_DEPTH = 8;
    localparam L3_DEPTH  = 8;

    // ==================================================================
    // Resets
    // ==================================================================

    wire rst;
    wire rst_a;
    wire rst_b;
    wire ring_rst;
    wire ring_rst_a;
    wire ring_rst_b;

    // Each domain has two synchronizers, and its reset asserts only when
    // both do, so an upset in one synchronizer resets nothing. The reset
    // releases with the first of the two. The AND is a kit cell, so that
    // synthesis neither folds it into the logic that reads the reset nor
    // joins the two synchronizers.
    reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (rst_a)
    );

    reset_sync u_rst_sync_b (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (rst_b)
    );

    AND2x4_ASAP7_75t_R u_rst_and (
        .A (rst_a),
        .B (rst_b),
        .Y (rst)
    );

    reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst_a)
    );

    reset_sync u_ring_rst_sync_b (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst_b)
    );

    AND2x2_ASAP7_75t_R u_ring_rst_and (
        .A (ring_rst_a),
        .B (ring_rst_b),
        .Y (ring_rst)
    );

    // ==================================================================
    // Fill bus, two stages
    // ==================================================================

    wire         fill_mid_valid;
    wire [287:0] fill_mid_data;

    dir_fill_stage #(
        .WIDTH (288)
    ) u_fill_a (
        .clk         (clk),
        .test_enable (scan_en),
        .in_valid    (fill_in_valid),
        .in_data     (fill_in_data),
        .out_valid   (fill_mid_valid),
        .out_data    (fill_mid_data)
    );

    dir_fill_stage #(
        .WIDTH (288)
    ) u_fill_b (
        .clk         (clk),
        .test_enable (scan_en),
        .in_valid    (fill_mid_valid),
        .in_data     (fill_mid_data),
        .out_valid   (fill_out_valid),
        .out_data    (fill_out_data)
    );

    // ==================================================================
    // Nets
    // ==================================================================

    // Control and status
    wire         init_en;
    wire [7:0]   init_row;
    wire         init_done;
    wire         lead_init_en;
    wire         lead_init_done;
    wire         init_ready;
    wire         init_differs;
    wire         quiesce_differs;
    wire         write_cycle;
    wire         replay;
    wire         replay_done;
    wire         fatal;
    wire [8:0]   fatal_cause;
    wire [5:0]   outstanding;
    wire         cfg_quiesce;
    wire [11:0]  inject;
    wire [1:0]   ingress_inject_done;
    wire [1:0]   array_inject_done;
    wire         outq_inject_done;
    wire [7:0]   compare_inject_done;
    // verilator lint_off UNUSEDSIGNAL
    wire [7:0]   twin_inject_done;
    // verilator lint_on UNUSEDSIGNAL
    wire         seq_inject_done;

    // Request lane events
    wire         lead_rq_valid;
    wire         check_rq_valid;
    wire         rq_replay;
    wire [2:0]   lead_rq_op;
    wire [2:0]   lead_rq_core;
    wire [9:0]   lead_rq_txn;
    wire [45:0]  lead_rq_line;
    wire         lead_rq_mark;
    wire [2:0]   check_rq_op;
    wire [2:0]   check_rq_core;
    wire [9:0]   check_rq_txn;
    wire [45:0]  check_rq_line;
    wire         check_rq_mark;
    wire [4:0]   rq_slot;
    wire [63:0]  rq_old_word;
    wire [3:0]   rq_way;
    wire [7:0]   rq_targets;
    wire [7:0]   rq_received;
    wire         rq_done;
    wire         lead_rq_advanced;
    wire         check_rq_advanced;

    // Slot replay events
    wire         rp_valid;
    wire [2:0]   rp_op;
    wire [2:0]   rp_core;
    wire [9:0]   rp_txn;
    wire [45:0]  rp_line;
    wire         rp_mark;
    wire [4:0]   rp_slot;
    wire [63:0]  rp_old_word;
    wire [3:0]   rp_way;
    wire [7:0]   rp_targets;
    wire [7:0]   rp_received;
    wire         rp_done;

    // Response lane events
    wire         lead_rs_valid;
    wire [2:0]   lead_rs_core;
    wire [4:0]   lead_rs_slot;
    wire         check_rs_valid;
    wire [2:0]   check_rs_core;
    wire [4:0]   check_rs_slot;

    // Checker inputs after the stagger
    wire         lag_rq_valid;
    wire         lag_rq_replay;
    wire [2:0]   lag_rq_op;
    wire [2:0]   lag_rq_core;
    wire [9:0]   lag_rq_txn;
    wire [45:0]  lag_rq_line;
    wire         lag_rq_mark;
    wire [4:0]   lag_rq_slot;
    wire [63:0]  lag_rq_old_word;
    wire [3:0]   lag_rq_way;
    wire [7:0]   lag_rq_targets;
    wire [7:0]   lag_rq_received;
    wire         lag_rq_done;
    wire         lag_rq_advanced;
    wire         lag_rs_valid;
    wire [2:0]   lag_rs_core;
    wire [4:0]   lag_rs_slot;
    wire         lag_sent_cmp;
    wire [4:0]   lag_sent_slot;
    wire         lag_sent_snp;
    wire         lag_sent_l3;
    wire         lag_quiesce;

    // Read data
    wire [WAYS*64-1:0] r0_data;
    wire               r0_fresh;
    wire               read_fault;
    wire [WAYS*64-1:0] c0_data;

    // Results
    wire         lead_accept;
    wire         block_hazard;
    wire         block_full;
    wire         block_credit;
    wire         block_quiesce;
    wire         unused_check_accept;
    wire [3:0]   unused_check_block;
    wire [237:0] lead_req_result;
    wire [37:0]  lead_rsp_result;
    wire [237:0] check_req_result;
    wire [37:0]  check_rsp_result;
    wire [237:0] lead_req;
    wire [37:0]  lead_rsp;

    // Commit and flush
    wire         commit_req;
    wire         commit_rsp;
    wire         dir_uncorrectable;
    wire         flush;
    wire         flush_req;
    wire         flush_req_replay;
    wire [4:0]   flush_req_slot;
    wire         flush_rsp;
    wire         flush_rsp_busy;
    wire [4:0]   flush_rsp_slot;
    wire [1:0]   log_kind;
    wire [4:0]   log_slot;
    wire [7:0]   log_group;
    wire         ev_dropped;
    wire         ecc_strobe;
    wire [8:0]   ecc_set;
    wire [3:0]   ecc_way;
    wire [6:0]   ecc_syndrome;
    wire         req_head_mark;
    wire         rsp_head_mark;

    // Output channels
    wire         sent_cmp;
    wire [4:0]   sent_slot;
    wire         sent_snp;
    wire         sent_l3;
    wire [5:0]   cmp_level;
    wire [3:0]   snp_level;
    wire [3:0]   l3_level;
    wire         outq_corrected;
    wire         outq_fault;
    wire         ingress_corrected;
    wire         ingress_uncorrectable;
    wire         ingress_fault;
    wire         ev_ecc_corr;
    wire         ecc_pulse;
    wire         ev_ecc_uncorr;

    // Register ring
    wire         ring_req;
    wire [7:0]   ring_addr;
    wire         ring_write;
    wire [31:0]  ring_wdata;
    wire         ring_parity;
    wire         ring_ack;
    wire [31:0]  ring_rdata;
    wire         ring_rdata_parity;
    wire         ring_err;
    wire         regs_ready;

    // Per-copy state returns to reset on a flush.
    wire copy_rst = rst || flush;

    // ==================================================================
    // Committed fields of the leader's results
    // ==================================================================

    wire         lead_dir_write = lead_req[9];
    wire [3:0]   lead_way       = lead_req[13:10];
    wire [63:0]  lead_dir_word  = lead_req[77:14];
    wire         lead_lookup    = lead_req[78];
    wire [4:0]   lead_slot      = lead_req[7:3];
    wire         lead_mark      = lead_req[8];
    wire [2:0]   lead_op        = lead_req[81:79];
    wire [2:0]   lead_core      = lead_req[84:82];
    wire [9:0]   lead_txn       = lead_req[94:85];
    wire [45:0]  lead_line      = lead_req[140:95];
    wire [63:0]  lead_old_word  = lead_req[204:141];
    wire [7:0]   lead_targets   = lead_req[212:205];
    wire         lead_victim    = lead_req[213];
    wire         lead_l3        = lead_req[214];
    wire         lead_snp       = lead_req[215];
    wire [1:0]   lead_snp_op    = lead_req[217:216];
    wire         lead_cmp       = lead_req[218];
    wire [1:0]   lead_grant     = lead_req[220:219];
    wire [1:0]   lead_source    = lead_req[222:221];
    wire         lead_error     = lead_req[223];

    wire [4:0]   answer_slot     = lead_rsp[5:1];
    wire         answer_counted  = lead_rsp[10];
    wire         answer_last     = lead_rsp[11];
    wire [7:0]   answer_received = lead_rsp[19:12];
    wire         answer_mark     = lead_rsp[20];
    wire [2:0]   answer_core     = lead_rsp[23:21];
    wire [9:0]   answer_txn      = lead_rsp[33:24];
    wire [1:0]   answer_grant    = lead_rsp[35:34];
    wire [1:0]   answer_source   = lead_rsp[37:36];

    wire         commit_lookup = commit_req && lead_lookup;
    wire         commit_answer = commit_rsp && answer_counted;
    wire [139:0] lookup_record = {lead_l3, lead_victim, lead_targets, lead_way, lead_old_word,
                                  lead_line, lead_txn, lead_core, lead_op};

    // ==================================================================
    // Ingress
    // ==================================================================

    dir_ingress u_ingress (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .init_done        (init_done),
        .replay           (replay),
        .fatal            (fatal),
        .quiesce          (cfg_quiesce),
        .write_cycle      (write_cycle),
        .inject_accept    (inject[8]),
        .inject_advance   (inject[9]),
        .inject_done      (ingress_inject_done),
        .req_valid        (req_valid),
        .req_data         (req_data),
        .req_ready        (req_ready),
        .srsp_valid       (srsp_valid),
        .srsp_data        (srsp_data),
        .srsp_ready       (srsp_ready),
        .rp_valid         (rp_valid),
        .rp_op            (rp_op),
        .rp_core          (rp_core),
        .rp_txn           (rp_txn),
        .rp_line          (rp_line),
        .rp_mark          (rp_mark),
        .rp_slot          (rp_slot),
        .rp_old_word      (rp_old_word),
        .rp_way           (rp_way),
        .rp_targets       (rp_targets),
        .rp_received      (rp_received),
        .rp_done          (rp_done),
        .lead_accept      (lead_accept),
        .commit_lookup    (commit_lookup),
        .commit_answer    (commit_rsp),
        .flush            (flush),
        .flush_req        (flush_req),
        .flush_req_replay (flush_req_replay),
        .flush_rsp        (flush_rsp),
        .flush_rsp_busy   (flush_rsp_busy),
        .lead_rq_valid    (lead_rq_valid),
        .check_rq_valid   (check_rq_valid),
        .rq_replay        (rq_replay),
        .lead_rq_op       (lead_rq_op),
        .lead_rq_core     (lead_rq_core),
        .lead_rq_txn      (lead_rq_txn),
        .lead_rq_line     (lead_rq_line),
        .lead_rq_mark     (lead_rq_mark),
        .check_rq_op      (check_rq_op),
        .check_rq_core    (check_rq_core),
        .check_rq_txn     (check_rq_txn),
        .check_rq_line    (check_rq_line),
        .check_rq_mark    (check_rq_mark),
        .rq_slot          (rq_slot),
        .rq_old_word      (rq_old_word),
        .rq_way           (rq_way),
        .rq_targets       (rq_targets),
        .rq_received      (rq_received),
        .rq_done          (rq_done),
        .lead_rq_advanced (lead_rq_advanced),
        .check_rq_advanced (check_rq_advanced),
        .lead_rs_valid    (lead_rs_valid),
        .lead_rs_core     (lead_rs_core),
        .lead_rs_slot     (lead_rs_slot),
        .check_rs_valid   (check_rs_valid),
        .check_rs_core    (check_rs_core),
        .check_rs_slot    (check_rs_slot),
        .req_head_mark    (req_head_mark),
        .rsp_head_mark    (rsp_head_mark),
        .corrected        (ingress_corrected),
        .uncorrectable    (ingress_uncorrectable),
        .port_fault       (ingress_fault)
    );

    // ==================================================================
    // Pipeline copies
    // ==================================================================

    dir_pipe #(
        .WAYS      (WAYS),
        .CMP_DEPTH (CMP_DEPTH),
        .SNP_DEPTH (SNP_DEPTH),
        .L3_DEPTH  (L3_DEPTH)
    ) u_lead (
        .clk           (clk),
        .rst           (copy_rst),
        .scan_en       (scan_en),
        .cmp_level     (cmp_level),
        .snp_level     (snp_level),
        .l3_level      (l3_level),
        .rq_valid      (lead_rq_valid),
        .rq_replay     (rq_replay),
        .rq_op         (lead_rq_op),
        .rq_core       (lead_rq_core),
        .rq_txn        (lead_rq_txn),
        .rq_line       (lead_rq_line),
        .rq_mark       (lead_rq_mark),
        .rq_slot       (rq_slot),
        .rq_old_word   (rq_old_word),
        .rq_way        (rq_way),
        .rq_targets    (rq_targets),
        .rq_received   (rq_received),
        .rq_done       (rq_done),
        .rq_advanced   (lead_rq_advanced),
        .read_data     (r0_data),
        .rs_valid      (lead_rs_valid),
        .rs_core       (lead_rs_core),
        .rs_slot       (lead_rs_slot),
        .sent_cmp      (sent_cmp),
        .sent_slot     (sent_slot),
        .sent_snp      (sent_snp),
        .sent_l3       (sent_l3),
        .quiesce       (cfg_quiesce),
        .accept        (lead_accept),
        .block_hazard  (block_hazard),
        .block_full    (block_full),
        .block_credit  (block_credit),
        .block_quiesce (block_quiesce),
        .req_result    (lead_req_result),
        .rsp_result    (lead_rsp_result)
    );

    dir_pipe #(
        .WAYS      (WAYS),
        .CMP_DEPTH (CMP_DEPTH),
        .SNP_DEPTH (SNP_DEPTH),
        .L3_DEPTH  (L3_DEPTH)
    ) u_check (
        .clk           (clk),
        .rst           (copy_rst),
        .scan_en       (scan_en),
        .cmp_level     (cmp_level),
        .snp_level     (snp_level),
        .l3_level      (l3_level),
        .rq_valid      (lag_rq_valid),
        .rq_replay     (lag_rq_replay),
        .rq_op         (lag_rq_op),
        .rq_core       (lag_rq_core),
        .rq_txn        (lag_rq_txn),
        .rq_line       (lag_rq_line),
        .rq_mark       (lag_rq_mark),
        .rq_slot       (lag_rq_slot),
        .rq_old_word   (lag_rq_old_word),
        .rq_way        (lag_rq_way),
        .rq_targets    (lag_rq_targets),
        .rq_received   (lag_rq_received),
        .rq_done       (lag_rq_done),
        .rq_advanced   (lag_rq_advanced),
        .read_data     (c0_data),
        .rs_valid      (lag_rs_valid),
        .rs_core       (lag_rs_core),
        .rs_slot       (lag_rs_slot),
        .sent_cmp      (lag_sent_cmp),
        .sent_slot     (lag_sent_slot),
        .sent_snp      (lag_sent_snp),
        .sent_l3       (lag_sent_l3),
        .quiesce       (lag_quiesce),
        .accept        (unused_check_accept),
        .block_hazard  (unused_check_block[0]),
        .block_full    (unused_check_block[1]),
        .block_credit  (unused_check_block[2]),
        .block_quiesce (unused_check_block[3]),
        .req_result    (check_req_result),
        .rsp_result    (check_rsp_result)
    );

    // ==================================================================
    // Stagger
    // ==================================================================

    dir_lag #(
        .WAYS (WAYS)
    ) u_lag (
        .clk             (clk),
        .rst             (copy_rst),
        .scan_en         (scan_en),
        .r0_data         (r0_data),
        .r0_fresh        (r0_fresh),
        .c0_data         (c0_data),
        .rq_valid_in     (check_rq_valid),
        .rq_replay_in    (rq_replay),
        .rq_op_in        (check_rq_op),
        .rq_core_in      (check_rq_core),
        .rq_txn_in       (check_rq_txn),
        .rq_line_in      (check_rq_line),
        .rq_mark_in      (check_rq_mark),
        .rq_slot_in      (rq_slot),
        .rq_old_word_in  (rq_old_word),
        .rq_way_in       (rq_way),
        .rq_targets_in   (rq_targets),
        .rq_received_in  (rq_received),
        .rq_done_in      (rq_done),
        .rq_advanced_in  (check_rq_advanced),
        .rq_valid_out    (lag_rq_valid),
        .rq_replay_out   (lag_rq_replay),
        .rq_op_out       (lag_rq_op),
        .rq_core_out     (lag_rq_core),
        .rq_txn_out      (lag_rq_txn),
        .rq_line_out     (lag_rq_line),
        .rq_mark_out     (lag_rq_mark),
        .rq_slot_out     (lag_rq_slot),
        .rq_old_word_out (lag_rq_old_word),
        .rq_way_out      (lag_rq_way),
        .rq_targets_out  (lag_rq_targets),
        .rq_received_out (lag_rq_received),
        .rq_done_out     (lag_rq_done),
        .rq_advanced_out (lag_rq_advanced),
        .rs_valid_in     (check_rs_valid),
        .rs_core_in      (check_rs_core),
        .rs_slot_in      (check_rs_slot),
        .rs_valid_out    (lag_rs_valid),
        .rs_core_out     (lag_rs_core),
        .rs_slot_out     (lag_rs_slot),
        .sent_cmp_in     (sent_cmp),
        .sent_slot_in    (sent_slot),
        .sent_snp_in     (sent_snp),
        .sent_l3_in      (sent_l3),
        .quiesce_in      (cfg_quiesce),
        .sent_cmp_out    (lag_sent_cmp),
        .sent_slot_out   (lag_sent_slot),
        .sent_snp_out    (lag_sent_snp),
        .sent_l3_out     (lag_sent_l3),
        .quiesce_out     (lag_quiesce),
        .lead_req_in     (lead_req_result),
        .lead_rsp_in     (lead_rsp_result),
        .lead_req_out    (lead_req),
        .lead_rsp_out    (lead_rsp)
    );

    // ==================================================================
    // Compare
    // ==================================================================

    dir_compare u_compare (
        .clk               (clk),
        .rst               (rst),
        .fatal             (fatal),
        .inject_result     (inject[0]),
        .inject_persistent (inject[1]),
        .inject_hazard     (inject[4]),
        .inject_allocate   (inject[5]),
        .inject_response   (inject[7]),
        .inject_commit     (1'b0),
        .inject_done       (compare_inject_done),
        .lead_req          (lead_req),
        .check_req         (check_req_result),
        .lead_rsp          (lead_rsp),
        .check_rsp         (check_rsp_result),
        .commit_req        (commit_req),
        .commit_rsp        (commit_rsp),
        .dir_uncorrectable (dir_uncorrectable),
        .flush             (flush),
        .flush_req         (flush_req),
        .flush_req_replay  (flush_req_replay),
        .flush_req_slot    (flush_req_slot),
        .flush_rsp         (flush_rsp),
        .flush_rsp_busy    (flush_rsp_busy),
        .flush_rsp_slot    (flush_rsp_slot),
        .log_kind          (log_kind),
        .log_slot          (log_slot),
        .log_group         (log_group),
        .ev_dropped        (ev_dropped),
        .ecc_strobe        (ecc_strobe),
        .ecc_set           (ecc_set),
        .ecc_way           (ecc_way),
        .ecc_syndrome      (ecc_syndrome)
    );

    // ==================================================================
    // Twin comparator
    // ==================================================================

    // The second comparator takes the same results and injections. Its
    // strobes and flush are compared with the first's in every cycle, and
    // the flush fields while a flush of that kind is out.
    wire         twin_commit_req;
    wire         twin_commit_rsp;
    wire         twin_dir_uncorrectable;
    wire         twin_flush;
    wire         twin_flush_req;
    wire         twin_flush_req_replay;
    wire [4:0]   twin_flush_req_slot;
    wire         twin_flush_rsp;
    wire         twin_flush_rsp_busy;
    wire [4:0]   twin_flush_rsp_slot;

    // verilator lint_off PINCONNECTEMPTY
    (* keep_hierarchy *)
    dir_compare u_compare_twin (
        .clk               (clk),
        .rst               (rst),
        .fatal             (fatal),
        .inject_result     (inject[0]),
        .inject_persistent (inject[1]),
        .inject_hazard     (inject[4]),
        .inject_allocate   (inject[5]),
        .inject_response   (inject[7]),
        .inject_commit     (inject[10]),
        .inject_done       (twin_inject_done),
        .lead_req          (lead_req),
        .check_req         (check_req_result),
        .lead_rsp          (lead_rsp),
        .check_rsp         (check_rsp_result),
        .commit_req        (twin_commit_req),
        .commit_rsp        (twin_commit_rsp),
        .dir_uncorrectable (twin_dir_uncorrectable),
        .flush             (twin_flush),
        .flush_req         (twin_flush_req),
        .flush_req_replay  (twin_flush_req_replay),
        .flush_req_slot    (twin_flush_req_slot),
        .flush_rsp         (twin_flush_rsp),
        .flush_rsp_busy    (twin_flush_rsp_busy),
        .flush_rsp_slot    (twin_flush_rsp_slot),
        .log_kind          (),
        .log_slot          (),
        .log_group         (),
        .ev_dropped        (),
        .ecc_strobe        (),
        .ecc_set           (),
        .ecc_way           (),
        .ecc_syndrome      ()
    );
    // verilator lint_on PINCONNECTEMPTY

    wire flush_req_live = flush_req || twin_flush_req;
    wire flush_rsp_live = flush_rsp || twin_flush_rsp;

    wire compare_differs = (commit_req != twin_commit_req) ||
                           (commit_rsp != twin_commit_rsp) ||
                           (dir_uncorrectable != twin_dir_uncorrectable) ||
                           (flush != twin_flush) ||
                           (flush_req != twin_flush_req) ||
                           (flush_rsp != twin_flush_rsp) ||
                           (flush_req_live && (flush_req_replay != twin_flush_req_replay)) ||
                           (flush_req_live && (flush_req_slot != twin_flush_req_slot)) ||
                           (flush_rsp_live && (flush_rsp_busy != twin_flush_rsp_busy)) ||
                           (flush_rsp_live && (flush_rsp_slot != twin_flush_rsp_slot));

    // ==================================================================
    // Replay buffer, slot status and fatal state
    // ==================================================================

    dir_replay u_replay (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .write_cycle          (write_cycle),
        .init_en              (init_en),
        .init_row             (init_row[4:0]),
        .commit_lookup        (commit_lookup),
        .lookup_slot          (lead_slot),
        .lookup_record        (lookup_record),
        .lookup_done          (lead_cmp),
        .lookup_mark          (lead_mark),
        .commit_answer        (commit_answer),
        .answer_slot          (answer_slot),
        .answer_last          (answer_last),
        .answer_received      (answer_received),
        .answer_mark          (answer_mark),
        .sent_cmp             (sent_cmp),
        .sent_slot            (sent_slot),
        .flush                (flush),
        .flush_req            (flush_req),
        .flush_req_replay     (flush_req_replay),
        .flush_req_slot       (flush_req_slot),
        .flush_rsp            (flush_rsp),
        .flush_rsp_busy       (flush_rsp_busy),
        .flush_rsp_slot       (flush_rsp_slot),
        .twin_flush           (twin_flush),
        .twin_flush_req       (twin_flush_req),
        .twin_flush_req_replay (twin_flush_req_replay),
        .twin_flush_req_slot  (twin_flush_req_slot),
        .twin_flush_rsp_slot  (twin_flush_rsp_slot),
        .req_head_mark        (req_head_mark),
        .rsp_head_mark        (rsp_head_mark),
        .progress             (commit_lookup || commit_rsp),
        .dir_uncorrectable    (dir_uncorrectable),
        .port_fault           (outq_fault || ingress_fault || read_fault),
        .compare_differs      (compare_differs),
        .init_differs         (init_differs),
        .quiesce_differs      (quiesce_differs),
        .inject_event         (inject[11]),
        .inject_event_done    (seq_inject_done),
        .ecc_corrected_in     (ecc_strobe || outq_corrected || ingress_corrected),
        .ecc_uncorrectable_in (dir_uncorrectable || ingress_uncorrectable),
        .rp_valid             (rp_valid),
        .rp_op                (rp_op),
        .rp_core              (rp_core),
        .rp_txn               (rp_txn),
        .rp_line              (rp_line),
        .rp_mark              (rp_mark),
        .rp_slot              (rp_slot),
        .rp_old_word          (rp_old_word),
        .rp_way               (rp_way),
        .rp_targets           (rp_targets),
        .rp_received          (rp_received),
        .rp_done              (rp_done),
        .replay               (replay),
        .replay_done          (replay_done),
        .fatal                (fatal),
        .fatal_cause          (fatal_cause),
        .outstanding          (outstanding),
        .ev_ecc_corr          (ev_ecc_corr),
        .ev_ecc_uncorr        (ev_ecc_uncorr),
        .fault_ecc            (ecc_pulse)
    );

    // Fault outputs are low while the reset is asserted, before the
    // synchronous reset has reached their flops.
    assign fault_fatal  = fatal && !rst;
    assign fault_replay = replay && !rst;
    assign fault_ecc    = ecc_pulse && !rst;

    // ==================================================================
    // Directory
    // ==================================================================

    dir_init u_init (
        .clk       (clk),
        .rst       (rst),
        .init_en   (lead_init_en),
        .init_row  (init_row),
        .init_done (lead_init_done)
    );

    // The directory is written and the port opens only while both
    // controllers agree.
    (* keep_hierarchy *)
    dir_init_twin u_init_twin (
        .clk         (clk),
        .rst         (rst),
        .lead_row    (init_row),
        .lead_active (lead_init_en),
        .lead_done   (lead_init_done),
        .init_en     (init_en),
        .init_done   (init_done),
        .init_ready  (init_ready),
        .differs     (init_differs)
    );

    dir_array #(
        .WAYS (WAYS)
    ) u_array (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .write_cycle   (write_cycle),
        .read_en       (lead_rq_valid),
        .read_set      (lead_rq_line[11:3]),
        .write_en      (commit_req && lead_dir_write),
        .write_way     (lead_way),
        .write_set     (lead_line[11:3]),
        .write_word    (lead_dir_word),
        .init_en       (init_en),
        .init_row      (init_row),
        .inject_single (inject[2]),
        .inject_double (inject[3]),
        .inject_done   (array_inject_done),
        .r0_data       (r0_data),
        .r0_fresh      (r0_fresh),
        .read_fault    (read_fault)
    );

    // ==================================================================
    // Output queues
    // ==================================================================

    dir_outq u_outq (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .fatal         (fatal),
        .inject_snoop  (inject[6]),
        .inject_done   (outq_inject_done),
        .lookup_cmp    (commit_req && lead_cmp),
        .lookup_snp    (commit_req && lead_snp),
        .lookup_l3     (commit_req && lead_l3),
        .lookup_slot   (lead_slot),
        .lookup_core   (lead_core),
        .lookup_txn    (lead_txn),
        .lookup_line   (lead_line),
        .lookup_grant  (lead_grant),
        .lookup_source (lead_source),
        .lookup_error  (lead_error),
        .snoop_op      (lead_snp_op),
        .snoop_targets (lead_targets),
        .snoop_victim  (lead_victim),
        .victim_tag    (lead_old_word[33:0]),
        .answer_cmp    (commit_rsp && answer_last),
        .answer_slot   (answer_slot),
        .answer_core   (answer_core),
        .answer_txn    (answer_txn),
        .answer_grant  (answer_grant),
        .answer_source (answer_source),
        .cmp_valid     (cmp_valid),
        .cmp_data      (cmp_data),
        .cmp_ready     (cmp_ready),
        .snp_valid     (snp_valid),
        .snp_data      (snp_data),
        .snp_ready     (snp_ready),
        .l3_valid      (l3_valid),
        .l3_data       (l3_data),
        .l3_ready      (l3_ready),
        .sent_cmp      (sent_cmp),
        .sent_slot     (sent_slot),
        .sent_snp      (sent_snp),
        .sent_l3       (sent_l3),
        .cmp_level     (cmp_level),
        .snp_level     (snp_level),
        .l3_level      (l3_level),
        .corrected     (outq_corrected),
        .fault         (outq_fault)
    );

    // ==================================================================
    // Registers and ring node
    // ==================================================================

    dir_regs #(
        .WAYS (WAYS)
    ) u_regs (
        .clk              (clk),
        .rst              (rst),
        .ring_req         (ring_req),
        .ring_addr        (ring_addr),
        .ring_write       (ring_write),
        .ring_wdata       (ring_wdata),
        .ring_parity      (ring_parity),
        .ring_ack         (ring_ack),
        .ring_rdata       (ring_rdata),
        .ring_rdata_parity (ring_rdata_parity),
        .ring_err         (ring_err),
        .regs_ready       (regs_ready),
        .cfg_quiesce      (cfg_quiesce),
        .quiesce_differs  (quiesce_differs),
        .inject           (inject),
        .inject_done      ({seq_inject_done, twin_inject_done[1], ingress_inject_done,
                            compare_inject_done | {1'b0, outq_inject_done, 2'b00, array_inject_done, 2'b00}}),
        .st_init_done     (init_ready),
        .st_replay        (replay),
        .st_fatal         (fatal),
        .st_quiesced      (cfg_quiesce && (outstanding == 6'd0)),
        .st_outstanding   (outstanding),
        .ev_mismatch      (flush),
        .ev_replay_done   (replay_done),
        .ev_ecc_corr      (ev_ecc_corr),
        .ev_ecc_uncorr    (ev_ecc_uncorr),
        .ev_dropped       (ev_dropped),
        .ecc_log_strobe   (ecc_strobe),
        .ecc_log_set      (ecc_set),
        .ecc_log_way      (ecc_way),
        .ecc_log_syndrome (ecc_syndrome),
        .mm_log_slot      (log_slot),
        .mm_log_kind      (log_kind),
        .mm_log_group     (log_group),
        .fatal_cause      (fatal_cause)
    );

    dir_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_node_id   (ring_node_id),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_req       (ring_req),
        .ring_addr      (ring_addr),
        .ring_write     (ring_write),
        .ring_wdata     (ring_wdata),
        .ring_parity    (ring_parity),
        .ring_ack       (ring_ack),
        .ring_rdata     (ring_rdata),
        .ring_rdata_parity (ring_rdata_parity),
        .ring_err       (ring_err),
        .regs_ready     (regs_ready)
    );

    assign scan_out = 16'd0;

    // ==================================================================
    // Assertions
    // ==================================================================

    // A request is accepted one edge after its port register loads
    // unless one of the listed stalls holds it.
    assert property (@(posedge clk) disable iff (rst)
        (req_valid && req_ready) |=> (lead_accept || block_hazard || block_full || block_credit ||
                                       block_quiesce || replay || fatal || flush));

endmodule
