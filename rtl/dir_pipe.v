// ----------------------------------------------------------------------
// dir_pipe.v  one copy of the lookup and update pipeline
// ----------------------------------------------------------------------

module dir_pipe #(
    parameter WAYS      = 8,
    parameter CMP_DEPTH = 32,
    parameter SNP_DEPTH = 8,
    parameter L3_DEPTH  = 8
) (
    input                 clk,
    input                 rst,
    input                 scan_en,

    // Credit start values, taken at reset and flush
    input  [5:0]          cmp_level,
    input  [3:0]          snp_level,
    input  [3:0]          l3_level,

    // Request lane event
    input                 rq_valid,
    input                 rq_replay,
    input  [2:0]          rq_op,
    input  [2:0]          rq_core,
    input  [9:0]          rq_txn,
    input  [45:0]         rq_line,
    input                 rq_mark,
    input  [4:0]          rq_slot,
    input  [63:0]         rq_old_word,
    input  [3:0]          rq_way,
    input  [7:0]          rq_targets,
    input  [7:0]          rq_received,
    input                 rq_done,
    input                 rq_advanced,
    input  [WAYS*64-1:0]  read_data,

    // Response lane event
    input                 rs_valid,
    input  [2:0]          rs_core,
    input  [4:0]          rs_slot,

    // Output channel feedback and configuration
    input                 sent_cmp,
    input  [4:0]          sent_slot,
    input                 sent_snp,
    input                 sent_l3,
    input                 quiesce,

    output                accept,
    output                block_hazard,
    output                block_full,
    output                block_credit,
    output                block_quiesce,
    output [237:0]        req_result,
    output [37:0]         rsp_result
);

    localparam [5:0] CMP_CREDITS = CMP_DEPTH + 1;
    localparam [3:0] SNP_CREDITS = SNP_DEPTH + 1;
    localparam [3:0] L3_CREDITS  = L3_DEPTH + 1;

    localparam [2:0] OP_READ_SHARED  = 3'd0;
    localparam [2:0] OP_READ_UNIQUE  = 3'd1;
    localparam [2:0] OP_CLEAN_UNIQUE = 3'd2;
    localparam [2:0] OP_WRITE_BACK   = 3'd3;
    localparam [2:0] OP_EVICT        = 3'd4;

    localparam [2:0] STATE_SHARED = 3'd1;
    localparam [2:0] STATE_OWNED  = 3'd2;

    localparam [1:0] SNP_SHARED_FWD = 2'd2;
    localparam [1:0] SNP_INV        = 2'd1;
    localparam [1:0] SNP_INV_FWD    = 2'd3;

    integer way;

    // ==================================================================
    // Hazard check and acceptance
    // ==================================================================

    wire       hazard;
    wire       tracker_full;
    wire [4:0] free_slot;
    reg  [5:0] used_cmp;
    reg  [3:0] used_snp;
    reg  [3:0] used_l3;

    wire credit_ok = (used_cmp < CMP_CREDITS) && (used_snp < SNP_CREDITS) && (used_l3 < L3_CREDITS);

    wire accept_request = rq_valid && !rq_replay && !hazard && !tracker_full && credit_ok && !quiesce;
    wire accept_replay  = rq_valid && rq_replay;
    wire accept_now     = accept_request || accept_replay;
    wire [4:0] alloc_slot = rq_replay ? rq_slot : free_slot;

    assign accept        = accept_now;
    assign block_hazard  = hazard;
    assign block_full    = tracker_full;
    assign block_credit  = !credit_ok;
    assign block_quiesce = quiesce;

    // ==================================================================
    // Request lane registers
    // ==================================================================

    // RD: accepted at A
    reg         a_valid;
    reg         a_replay;
    reg         a_accepted;
    reg         a_advanced;
    reg  [4:0]  a_slot;
    reg  [2:0]  a_op;
    reg  [2:0]  a_core;
    reg  [9:0]  a_txn;
    reg  [45:0] a_line;
    reg         a_mark;
    reg  [63:0] a_old_word;
    reg  [3:0]  a_way;
    reg  [7:0]  a_targets;
    reg  [7:0]  a_received;
    reg         a_done;

    // R0: read data arrives beside the macros
    reg         b_valid;
    reg         b_replay;
    reg         b_accepted;
    reg         b_advanced;
    reg  [4:0]  b_slot;
    reg  [2:0]  b_op;
    reg  [2:0]  b_core;
    reg  [9:0]  b_txn;
    reg  [45:0] b_line;
    reg         b_mark;
    reg  [63:0] b_old_word;
    reg  [WAYS-1:0] b_restore;
    reg  [3:0]  b_way;
    reg  [5:0]  b_set_term;
    reg  [7:0]  b_targets;
    reg  [7:0]  b_received;
    reg         b_done;

    // The set term is formed from RD and registered beside R0 to keep it
    // off the EC path.
    wire [5:0]  read_set_term;
    wire [11:0] unused_read_field;

    dir_entry_address u_read_address (
        .set   (a_line[11:3]),
        .way   (4'd0),
        .term  (read_set_term),
        .field (unused_read_field)
    );

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            a_valid <= rq_valid;
            b_valid <= a_valid;
        end
    end

    always @(posedge clk) begin
        a_replay   <= rq_replay;
        a_accepted <= accept_now;
        a_advanced <= rq_advanced;
        a_slot     <= alloc_slot;
        a_op       <= rq_op;
        a_core     <= rq_core;
        a_txn      <= rq_txn;
        a_line     <= rq_line;
        a_mark     <= rq_mark;
        a_old_word <= rq_old_word;
        a_way      <= rq_way;
        a_targets  <= rq_targets;
        a_received <= rq_received;
        a_done     <= rq_done;

        b_replay   <= a_replay;
        b_accepted <= a_accepted;
        b_advanced <= a_advanced;
        b_slot     <= a_slot;
        b_op       <= a_op;
        b_core     <= a_core;
        b_txn      <= a_txn;
        b_line     <= a_line;
        b_mark     <= a_mark;
        b_old_word <= a_old_word;
        b_way      <= a_way;
        b_set_term <= read_set_term;
        for (way = 0; way < WAYS; way = way + 1)
            b_restore[way] <= a_replay && (a_way == way[3:0]);
        b_targets  <= a_targets;
        b_received <= a_received;
        b_done     <= a_done;
    end

    // ==================================================================
    // EC: syndrome and correction of every way
    // ==================================================================

    wire [WAYS*57-1:0] fixed_data;
    wire [WAYS-1:0]    fixed_single;
    wire [WAYS-1:0]    fixed_double;
    wire [WAYS*7-1:0]  fixed_syndrome;

    genvar lane;

    // A slot replay puts its saved codeword in place of its recorded
    // way before the decoder, so the restore is corrected like a read.
    // The way is decoded a stage early to keep the select off this path.
    // The saved codeword was coded at the same set and way and decodes
    // clean in its lane.
    generate
        for (lane = 0; lane < WAYS; lane = lane + 1) begin : g_way
            localparam [3:0] LANE = lane;

            wire [63:0] word = b_restore[lane] ? b_old_word : read_data[lane*64 +: 64];
            wire [5:0]  way_term;
            wire [11:0] unused_way_field;

            dir_entry_address u_way_address (
                .set   (9'd0),
                .way   (LANE),
                .term  (way_term),
                .field (unused_way_field)
            );

            dir_secded_dec #(
                .DATA_WIDTH  (57),
                .CHECK_WIDTH (6)
            ) u_dec (
                .codeword      (word),
                .address_term  (b_set_term ^ way_term),
                .data          (fixed_data[lane*57 +: 57]),
                .corrected     (fixed_single[lane]),
                .uncorrectable (fixed_double[lane]),
                .syndrome      (fixed_syndrome[lane*7 +: 7])
            );
        end
    endgenerate

    reg [3:0] error_way;
    reg [6:0] error_syndrome;

    always @(*) begin
        error_way      = 4'd0;
        error_syndrome = 7'd0;
        for (way = WAYS - 1; way >= 0; way = way - 1) begin
            if (fixed_single[way] || fixed_double[way]) begin
                error_way      = way[3:0];
                error_syndrome = fixed_syndrome[way*7 +: 7];
            end
        end
    end

    reg                c_valid;
    reg                c_replay;
    reg                c_accepted;
    reg                c_advanced;
    reg  [4:0]         c_slot;
    reg  [2:0]         c_op;
    reg  [2:0]         c_core;
    reg  [9:0]         c_txn;
    reg  [45:0]        c_line;
    reg                c_mark;
    reg  [3:0]         c_way;
    reg  [7:0]         c_targets;
    reg  [7:0]         c_received;
    reg                c_done;
    reg  [WAYS*57-1:0] c_data;
    reg                c_single;
    reg                c_double;
    reg  [3:0]         c_error_way;
    reg  [6:0]         c_error_syndrome;

    always @(posedge clk) begin
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= b_valid;
    end

    always @(posedge clk) begin
        c_replay         <= b_replay;
        c_accepted       <= b_accepted;
        c_advanced       <= b_advanced;
        c_slot           <= b_slot;
        c_op             <= b_op;
        c_core           <= b_core;
        c_txn            <= b_txn;
        c_line           <= b_line;
        c_mark           <= b_mark;
        c_way            <= b_way;
        c_targets        <= b_targets;
        c_received       <= b_received;
        c_done           <= b_done;
        c_data           <= fixed_data;
        c_single         <= |fixed_single;
        c_double         <= |fixed_double;
        c_error_way      <= error_way;
        c_error_syndrome <= error_syndrome;
    end

    // ==================================================================
    // TC: tag compare, hit way and victim way
    // ==================================================================

    // State codes other than Shared and Owned read as Invalid. The way
    // selects are one-hot, so the entry mux is a single AND-OR level.
    reg  [WAYS-1:0] way_live;
    reg  [WAYS-1:0] way_hit;
    reg  [WAYS-1:0] hit_select;
    reg  [WAYS-1:0] free_select;
    reg  [WAYS-1:0] replay_select;
    reg  [WAYS-1:0] pointer_select;
    reg  [WAYS-1:0] seen_hit;
    reg  [WAYS-1:0] seen_free;
    reg  [3:0]      round_robin;

    always @(*) begin
        for (way = 0; way < WAYS; way = way + 1) begin
            way_live[way]       = (c_data[way*57+34 +: 3] == STATE_SHARED) || (c_data[way*57+34 +: 3] == STATE_OWNED);
            way_hit[way]        = way_live[way] && (c_data[way*57 +: 34] == c_line[45:12]);
            replay_select[way]  = c_way == way[3:0];
            pointer_select[way] = round_robin == way[3:0];
        end
        seen_hit[0]    = 1'b0;
        seen_free[0]   = 1'b0;
        hit_select[0]  = way_hit[0];
        free_select[0] = !way_live[0];
        for (way = 1; way < WAYS; way = way + 1) begin
            seen_hit[way]    = seen_hit[way-1] || way_hit[way-1];
            seen_free[way]   = seen_free[way-1] || !way_live[way-1];
            hit_select[way]  = way_hit[way] && !seen_hit[way];
            free_select[way] = !way_live[way] && !seen_free[way];
        end
    end

    wire hit      = |way_hit;
    wire has_free = !(&way_live);

    // A slot replay takes the way that its slot recorded, so a victim
    // chosen by the round-robin pointer is chosen again.
    wire [WAYS-1:0] victim_select = c_replay ? replay_select : (has_free ? free_select : pointer_select);
    wire [WAYS-1:0] chosen_select = hit ? hit_select : victim_select;
    wire            chosen_live   = |(way_live & chosen_select);

    reg  [44:0] chosen_old;
    reg  [3:0]  chosen_way;

    always @(*) begin
        chosen_old = 45'd0;
        chosen_way = 4'd0;
        for (way = 0; way < WAYS; way = way + 1) begin
            chosen_old = chosen_old | (c_data[way*57 +: 45] & {45{chosen_select[way]}});
            chosen_way = chosen_way | (way[3:0] & {4{chosen_select[way]}});
        end
    end

    // Address check field of every way, after correction. A lane whose
    // field is not that of the expected set and the lane's way is
    // reported as an uncorrectable word. It is checked here and not in
    // EC, so the EC stage keeps its depth.
    wire [11:0]     expected_set_field;
    wire [5:0]      unused_expected_term;
    wire [WAYS-1:0] field_differs;

    dir_entry_address u_expected_address (
        .set   (c_line[11:3]),
        .way   (4'd0),
        .term  (unused_expected_term),
        .field (expected_set_field)
    );

    generate
        for (lane = 0; lane < WAYS; lane = lane + 1) begin : g_field
            localparam [3:0] LANE = lane;

            wire [11:0] way_field;
            wire [5:0]  unused_way_term;

            dir_entry_address u_lane_address (
                .set   (9'd0),
                .way   (LANE),
                .term  (unused_way_term),
                .field (way_field)
            );

            assign field_differs[lane] = c_data[lane*57+45 +: 12] != (expected_set_field ^ way_field);
        end
    endgenerate

    wire c_read_op = (c_op == OP_READ_SHARED) || (c_op == OP_READ_UNIQUE) || (c_op == OP_CLEAN_UNIQUE);
    wire evicts    = c_valid && c_accepted && !hit && c_read_op && !has_free;

    always @(posedge clk) begin
        if (rst)
            round_robin <= 4'd0;
        else if (evicts)
            round_robin <= (round_robin == WAYS - 1) ? 4'd0 : round_robin + 4'd1;
    end

    reg         d_valid;
    reg         d_replay;
    reg         d_accepted;
    reg         d_advanced;
    reg  [4:0]  d_slot;
    reg  [2:0]  d_op;
    reg  [2:0]  d_core;
    reg  [9:0]  d_txn;
    reg  [45:0] d_line;
    reg         d_mark;
    reg  [7:0]  d_targets;
    reg  [7:0]  d_received;
    reg         d_done;
    reg         d_hit;
    reg  [3:0]  d_way;
    reg  [44:0] d_old;
    reg         d_old_live;
    reg         d_single;
    reg         d_double;
    reg  [3:0]  d_error_way;
    reg  [6:0]  d_error_syndrome;

    always @(posedge clk) begin
        if (rst)
            d_valid <= 1'b0;
        else
            d_valid <= c_valid;
    end

    always @(posedge clk) begin
        d_replay         <= c_replay;
        d_accepted       <= c_accepted;
        d_advanced       <= c_advanced;
        d_slot           <= c_slot;
        d_op             <= c_op;
        d_core           <= c_core;
        d_txn            <= c_txn;
        d_line           <= c_line;
        d_mark           <= c_mark;
        d_targets        <= c_targets;
        d_received       <= c_received;
        d_done           <= c_done;
        d_hit            <= hit;
        d_way            <= chosen_way;
        d_old            <= chosen_old;
        d_old_live       <= chosen_live;
        d_single         <= c_single;
        d_double         <= c_double || (|field_differs);
        d_error_way      <= c_error_way;
        d_error_syndrome <= c_error_syndrome;
    end

    // ==================================================================
    // OB: protocol decision, new entry and messages
    // ==================================================================

    wire [2:0]  old_state   = d_old[36:34];
    wire [7:0]  old_sharers = d_old[44:37];
    wire [7:0]  request_bit = 8'd1 << d_core;
    wire        in_sharers  = |(old_sharers & request_bit);
    wire [7:0]  others      = old_sharers & ~request_bit;

    wire is_shared   = d_hit && (old_state == STATE_SHARED);
    wire is_owned    = d_hit && (old_state == STATE_OWNED);
    wire owned_self  = is_owned && in_sharers;
    wire shared_self = is_shared && in_sharers;

    wire op_read_shared = d_op == OP_READ_SHARED;
    wire op_unique      = (d_op == OP_READ_UNIQUE) || ((d_op == OP_CLEAN_UNIQUE) && !shared_self);
    wire op_upgrade     = (d_op == OP_CLEAN_UNIQUE) && shared_self;
    wire op_write_back  = d_op == OP_WRITE_BACK;
    wire op_evict       = d_op == OP_EVICT;
    wire op_reserved    = d_op > OP_EVICT;
    wire op_read        = op_read_shared || op_unique || op_upgrade;

    // Protocol table
    reg        keep_entry;
    reg        clear_entry;
    reg [2:0]  new_state;
    reg [7:0]  new_sharers;
    reg [1:0]  snoop_op;
    reg [7:0]  snoop_targets;
    reg        send_l3;
    reg [1:0]  grant;
    reg [1:0]  source;
    reg        error;

    always @(*) begin
        keep_entry    = 1'b0;
        clear_entry   = 1'b0;
        new_state     = STATE_OWNED;
        new_sharers   = request_bit;
        snoop_op      = SNP_INV;
        snoop_targets = 8'd0;
        send_l3       = 1'b0;
        grant         = 2'd0;
        source        = 2'd0;
        error         = 1'b0;

        if (op_reserved) begin
            keep_entry = 1'b1;
            error      = 1'b1;
        end else if (op_read && owned_self) begin
            keep_entry = 1'b1;
            grant      = 2'd2;
            error      = !(d_op == OP_CLEAN_UNIQUE);
        end else if (op_read_shared) begin
            grant = 2'd1;
            if (!d_hit) begin
                grant   = 2'd2;
                source  = 2'd1;
                send_l3 = 1'b1;
            end else if (is_shared) begin
                new_state   = STATE_SHARED;
                new_sharers = old_sharers | request_bit;
                source      = 2'd1;
                send_l3     = 1'b1;
            end else begin
                new_state     = STATE_SHARED;
                new_sharers   = old_sharers | request_bit;
                snoop_op      = SNP_SHARED_FWD;
                snoop_targets = old_sharers;
                source        = 2'd2;
            end
        end else if (op_upgrade) begin
            snoop_targets = others;
            grant         = 2'd2;
        end else if (op_unique) begin
            grant = 2'd2;
            if (!d_hit) begin
                source  = 2'd1;
                send_l3 = 1'b1;
            end else if (is_shared) begin
                snoop_targets = others;
                source        = 2'd1;
                send_l3       = 1'b1;
            end else begin
                snoop_op      = SNP_INV_FWD;
                snoop_targets = old_sharers;
                source        = 2'd2;
            end
        end else if (op_write_back) begin
            keep_entry  = !owned_self;
            clear_entry = owned_self;
        end else if (op_evict) begin
            if (shared_self) begin
                new_state   = STATE_SHARED;
                new_sharers = others;
                clear_entry = others == 8'd0;
            end else begin
                keep_entry  = !owned_self;
                clear_entry = owned_self;
            end
        end
    end

    // A read that misses takes the chosen way and back-invalidates the
    // victim's holders.
    wire        allocate   = !d_hit && op_read;
    wire        victim     = allocate && d_old_live && (old_sharers != 8'd0);
    wire [1:0]  final_op   = victim ? SNP_INV : snoop_op;
    wire [7:0]  final_mask = victim ? old_sharers : snoop_targets;
    wire        do_snoop   = final_mask != 8'd0;
    wire        effective  = d_valid && d_accepted;
    wire        fresh      = effective && !d_replay;

    // Both words are coded at the set and the chosen way, where the new
    // word is written and the old word was read, and both carry the check
    // field of that set and way.
    wire [63:0] new_word;
    wire [63:0] old_word;
    wire [5:0]  write_term;
    wire [11:0] write_field;

    dir_entry_address u_write_address (
        .set   (d_line[11:3]),
        .way   (d_way),
        .term  (write_term),
        .field (write_field)
    );

    wire [44:0] new_fields = clear_entry ? 45'd0 :
                             keep_entry  ? d_old :
                                           {new_sharers, new_state, d_line[45:12]};
    wire [56:0] new_entry  = {write_field, new_fields};

    dir_secded_enc #(
        .DATA_WIDTH  (57),
        .CHECK_WIDTH (6)
    ) u_new_enc (
        .data         (new_entry),
        .address_term (write_term),
        .codeword     (new_word)
    );

    dir_secded_enc #(
        .DATA_WIDTH  (57),
        .CHECK_WIDTH (6)
    ) u_old_enc (
        .data         ({write_field, d_old}),
        .address_term (write_term),
        .codeword     (old_word)
    );

    // Result word, layout given in the microarchitecture document
    reg [237:0] e_result;

    always @(posedge clk) begin
        if (rst)
            e_result[0] <= 1'b0;
        else
            e_result[0] <= d_valid;
    end

    always @(posedge clk) begin
        e_result[1]       <= d_replay;
        e_result[2]       <= d_accepted;
        e_result[7:3]     <= d_slot;
        e_result[8]       <= d_mark;
        e_result[9]       <= effective && (d_hit || allocate);
        e_result[13:10]   <= d_way;
        e_result[77:14]   <= new_word;
        e_result[78]      <= fresh;
        e_result[81:79]   <= d_op;
        e_result[84:82]   <= d_core;
        e_result[94:85]   <= d_txn;
        e_result[140:95]  <= d_line;
        e_result[204:141] <= old_word;
        e_result[212:205] <= final_mask;
        e_result[213]     <= victim;
        e_result[214]     <= fresh && send_l3;
        e_result[215]     <= fresh && do_snoop;
        e_result[217:216] <= final_op;
        e_result[218]     <= fresh && !do_snoop;
        e_result[220:219] <= grant;
        e_result[222:221] <= source;
        e_result[223]     <= error;
        e_result[224]     <= effective && d_single;
        e_result[225]     <= effective && d_double;
        e_result[229:226] <= d_error_way;
        e_result[236:230] <= d_error_syndrome;
        e_result[237]     <= d_advanced;
    end

    assign req_result = e_result;

    // ------------------------------------------------------------------
    // Tracker settle at the lookup's own commit edge, A+7
    // ------------------------------------------------------------------

    reg        f_settle;
    reg        g_settle;
    reg [4:0]  f_slot;
    reg [4:0]  g_slot;
    reg        f_waiting;
    reg        g_waiting;
    reg [7:0]  f_targets;
    reg [7:0]  g_targets;
    reg [7:0]  f_received;
    reg [7:0]  g_received;
    reg [1:0]  f_grant;
    reg [1:0]  g_grant;
    reg [1:0]  f_source;
    reg [1:0]  g_source;
    reg        e_settle;
    reg        e_waiting;
    reg [7:0]  e_targets;
    reg [7:0]  e_received;

    always @(posedge clk) begin
        if (rst) begin
            e_settle <= 1'b0;
            f_settle <= 1'b0;
            g_settle <= 1'b0;
        end else begin
            e_settle <= effective;
            f_settle <= e_settle;
            g_settle <= f_settle;
        end
    end

    // A slot replay waits for the responses and the completion that its
    // slot status does not show as done.
    always @(posedge clk) begin
        e_waiting  <= d_replay ? !d_done : do_snoop;
        e_targets  <= d_replay ? d_targets : final_mask;
        e_received <= d_replay ? d_received : 8'd0;
        f_slot     <= e_result[7:3];
        f_waiting  <= e_waiting;
        f_targets  <= e_targets;
        f_received <= e_received;
        f_grant    <= e_result[220:219];
        f_source   <= e_result[222:221];
        g_slot     <= f_slot;
        g_waiting  <= f_waiting;
        g_targets  <= f_targets;
        g_received <= f_received;
        g_grant    <= f_grant;
        g_source   <= f_source;
    end

    // ==================================================================
    // Response lane
    // ==================================================================

    wire       entry_busy;
    wire       entry_waiting;
    wire [7:0] entry_targets;
    wire [7:0] entry_received;
    wire [2:0] entry_core;
    wire [9:0] entry_txn;
    wire [1:0] entry_grant;
    wire [1:0] entry_source;
    wire       entry_mark;

    wire [7:0] responder    = 8'd1 << rs_core;
    wire       counted      = rs_valid && entry_busy && entry_waiting && |(entry_targets & responder) && !(|(entry_received & responder));
    wire [7:0] received_new = entry_received | responder;
    wire       last         = counted && (received_new == entry_targets);

    // Fields of the entry are masked when the response is dropped, so an
    // unused entry never reaches the comparator.
    reg [37:0] p1_result;
    reg [37:0] p2_result;
    reg [37:0] p3_result;
    reg [37:0] p4_result;
    reg [37:0] p5_result;

    always @(posedge clk) begin
        if (rst) begin
            p1_result[0] <= 1'b0;
            p2_result[0] <= 1'b0;
            p3_result[0] <= 1'b0;
            p4_result[0] <= 1'b0;
            p5_result[0] <= 1'b0;
        end else begin
            p1_result[0] <= rs_valid;
            p2_result[0] <= p1_result[0];
            p3_result[0] <= p2_result[0];
            p4_result[0] <= p3_result[0];
            p5_result[0] <= p4_result[0];
        end
    end

    always @(posedge clk) begin
        p1_result[5:1]   <= rs_slot;
        p1_result[8:6]   <= rs_core;
        p1_result[9]     <= rs_valid && entry_busy;
        p1_result[10]    <= counted;
        p1_result[11]    <= last;
        p1_result[19:12] <= counted ? received_new : 8'd0;
        p1_result[20]    <= counted && entry_mark;
        p1_result[23:21] <= counted ? entry_core : 3'd0;
        p1_result[33:24] <= counted ? entry_txn : 10'd0;
        p1_result[35:34] <= counted ? entry_grant : 2'd0;
        p1_result[37:36] <= counted ? entry_source : 2'd0;
        p2_result[37:1]  <= p1_result[37:1];
        p3_result[37:1]  <= p2_result[37:1];
        p4_result[37:1]  <= p3_result[37:1];
        p5_result[37:1]  <= p4_result[37:1];
    end

    assign rsp_result = p5_result;

    // ==================================================================
    // Tracker
    // ==================================================================

    dir_tracker u_tracker (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .query_set       (rq_line[11:3]),
        .conflict        (hazard),
        .full            (tracker_full),
        .free_slot       (free_slot),
        .alloc           (accept_now),
        .alloc_slot      (alloc_slot),
        .alloc_set       (rq_line[11:3]),
        .alloc_core      (rq_core),
        .alloc_txn       (rq_txn),
        .alloc_mark      (rq_mark),
        .settle          (g_settle),
        .settle_slot     (g_slot),
        .settle_waiting  (g_waiting),
        .settle_targets  (g_targets),
        .settle_received (g_received),
        .settle_grant    (g_grant),
        .settle_source   (g_source),
        .read_slot       (rs_slot),
        .read_busy       (entry_busy),
        .read_waiting    (entry_waiting),
        .read_targets    (entry_targets),
        .read_received   (entry_received),
        .read_core       (entry_core),
        .read_txn        (entry_txn),
        .read_grant      (entry_grant),
        .read_source     (entry_source),
        .read_mark       (entry_mark),
        .update          (counted),
        .update_slot     (rs_slot),
        .update_received (received_new),
        .update_last     (last),
        .release_valid   (sent_cmp),
        .release_slot    (sent_slot)
    );

    // ==================================================================
    // Output credits
    // ==================================================================

    // A request takes one credit of each channel at acceptance and gives
    // back what its decision does not use. A slot replay takes only the
    // completion credit, and only while its completion is still due.
    wire release_snp = fresh && !do_snoop;
    wire release_l3  = fresh && !send_l3;
    wire take_cmp    = accept_request || (accept_replay && !rq_done);

    always @(posedge clk) begin
        if (rst) begin
            used_cmp <= cmp_level;
            used_snp <= snp_level;
            used_l3  <= l3_level;
        end else begin
            used_cmp <= used_cmp + {5'd0, take_cmp} - {5'd0, sent_cmp};
            used_snp <= used_snp + {3'd0, accept_request} - {3'd0, sent_snp} - {3'd0, release_snp};
            used_l3  <= used_l3 + {3'd0, accept_request} - {3'd0, sent_l3} - {3'd0, release_l3};
        end
    end

endmodule
