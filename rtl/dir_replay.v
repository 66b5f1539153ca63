// ----------------------------------------------------------------------
// dir_replay.v  replay buffer, slot status and fatal state
// ----------------------------------------------------------------------

module dir_replay (
    input          clk,
    input          rst,
    input          scan_en,
    input          test_mode,
    input          write_cycle,

    // Initialization
    input          init_en,
    input  [4:0]   init_row,

    // Lookup commit
    input          commit_lookup,
    input  [4:0]   lookup_slot,
    input  [139:0] lookup_record,
    input          lookup_done,
    input          lookup_mark,

    // Response commit
    input          commit_answer,
    input  [4:0]   answer_slot,
    input          answer_last,
    input  [7:0]   answer_received,
    input          answer_mark,

    // Completion taken at the port
    input          sent_cmp,
    input  [4:0]   sent_slot,

    // Flush and marks
    input          flush,
    input          flush_req,
    input          flush_req_replay,
    input  [4:0]   flush_req_slot,
    input          flush_rsp,
    input          flush_rsp_busy,
    input  [4:0]   flush_rsp_slot,
    input          twin_flush,
    input          twin_flush_req,
    input          twin_flush_req_replay,
    input  [4:0]   twin_flush_req_slot,
    input  [4:0]   twin_flush_rsp_slot,
    input          req_head_mark,
    input          rsp_head_mark,
    input          progress,

    // Other fatal causes and error events
    input          dir_uncorrectable,
    input          port_fault,
    input          ecc_corrected_in,
    input          ecc_uncorrectable_in,

    // Twin checks
    input          compare_differs,
    input          init_differs,
    input          quiesce_differs,
    input          inject_event,
    output         inject_event_done,

    // Slot replay event
    output         rp_valid,
    output [2:0]   rp_op,
    output [2:0]   rp_core,
    output [9:0]   rp_txn,
    output [45:0]  rp_line,
    output         rp_mark,
    output [4:0]   rp_slot,
    output [63:0]  rp_old_word,
    output [3:0]   rp_way,
    output [7:0]   rp_targets,
    output [7:0]   rp_received,
    output         rp_done,

    output         replay,
    output         replay_done,
    output         fatal,
    output [8:0]   fatal_cause,
    output [5:0]   outstanding,
    output         ev_ecc_corr,
    output         ev_ecc_uncorr,
    output         fault_ecc
);

    // Slot status word: [7:0] responses received, [8] completion
    // committed, [9] mark, [10] outstanding.
    localparam STATUS_BITS = 11;
    localparam STATUS_CODE = 16;

    // Address columns of the record, the epoch, word bits 1 and 0 and
    // slot bits 4 to 0, and of the slot status, the epoch and slot bits
    // 4 to 0
    localparam [47:0] RECORD_COLUMNS = {
        6'b111000,
        6'b111011, 6'b100011,
        6'b110001, 6'b101100, 6'b100000, 6'b000100, 6'b000010
    };
    localparam [23:0] STATUS_COLUMNS = {
        4'b0001,
        4'b1110, 4'b1101, 4'b1000, 4'b0100, 4'b0010
    };
    localparam [3:0]  STATUS_EPOCH_COLUMN = STATUS_COLUMNS[23:20];

    wire        fatal_a_q;
    wire        fatal_b_q;
    reg  [8:0]  cause_q;
    reg         replay_q;
    reg         scanning_q;
    reg  [4:0]  scan_slot_q;
    reg         pending_q;
    reg  [4:0]  pending_slot_q;
    reg  [3:0]  drain_q;
    reg  [31:0] sent_seen_q;

    wire entering_fatal;
    wire fatal_state = fatal_a_q || fatal_b_q;
    wire halt        = fatal_state || entering_fatal;

    // Twin sequence state
    wire         twin_replay;
    wire         twin_scanning;
    wire [4:0]   twin_scan_slot;
    wire         twin_pending;
    wire [4:0]   twin_pending_slot;
    wire [3:0]   twin_drain;
    wire         twin_event;
    wire [4:0]   twin_event_slot;
    wire [137:0] twin_event_record;
    wire [9:0]   twin_event_status;
    wire [31:0]  twin_sent_seen;
    wire         twin_replay_done;

    // ==================================================================
    // Replay buffer macros
    // ==================================================================

    // Lookups write in write cycles and the scan reads in read cycles, so
    // the frame picks the address without waiting for the commit.
    // Initialization takes the port ahead of both, as at the directory.
    wire [155:0] record_data  = {16'd0, lookup_record};
    wire         scan_read    = replay_q && scanning_q && !write_cycle && !fatal_state;
    wire         record_write = commit_lookup;
    wire         record_store = record_write || init_en;
    wire [4:0]   record_row   = init_en ? init_row : (write_cycle ? lookup_slot : scan_slot_q);

    // Record epochs
    // A record is coded at its slot's epoch, which inverts at each record
    // write, so a write that is lost leaves a word of the previous epoch
    // and reads as an error. The strobe is decoded apart from the macros'
    // write. Like the status strobes it is gated by its valid rather than
    // shifted from it, because the slot fields have no reset and a shift
    // by an unknown slot spreads X into every epoch in simulation.
    reg  [31:0]  record_epoch;
    wire [31:0]  lookup_strobe = commit_lookup ? 32'd1 << lookup_slot : 32'd0;

    always @(posedge clk) begin
        if (rst)
            record_epoch <= 32'd0;
        else
            record_epoch <= record_epoch ^ lookup_strobe;
    end

    wire [155:0] record_read;
    wire [183:0] record_code_in;
    wire [183:0] record_code_out;
    wire [183:0] record_wdata;
    wire [3:0]   record_single;
    wire [3:0]   record_double;
    wire [27:0]  unused_record_syndrome;
    wire [17:0]  unused_record_flags = record_read[155:138];
    wire         record_enable = !test_mode && (record_store || scan_read);

    // A lookup codes its record at its own slot and the slot's new
    // epoch. The scan selects the row from scan_slot_q and decodes the
    // words at the twin's pending slot and that slot's epoch, so a wrong
    // row in the first sequence or a stale record reads as an error.
    wire [5:0]   record_write_term;
    wire [5:0]   record_read_term;
    wire         record_write_epoch = !record_epoch[lookup_slot];
    wire         record_read_epoch  = record_epoch[twin_pending_slot];

    dir_secded_addr #(
        .CHECK_WIDTH   (6),
        .ADDRESS_WIDTH (8),
        .COLUMNS       (RECORD_COLUMNS)
    ) u_record_write_address (
        .address ({record_write_epoch, 2'd0, lookup_slot}),
        .term    (record_write_term)
    );

    dir_secded_addr #(
        .CHECK_WIDTH   (6),
        .ADDRESS_WIDTH (8),
        .COLUMNS       (RECORD_COLUMNS)
    ) u_record_read_address (
        .address ({record_read_epoch, 2'd0, twin_pending_slot}),
        .term    (record_read_term)
    );

    // Initialization writes all-zero data at each row's own slot and
    // epoch 0. The record epochs restart at 0 with every reset, and
    // without it a row kept from before the reset could hold a clean
    // word of the epoch that a lost first write expects.
    wire [5:0]   record_init_term;

    dir_secded_addr #(
        .CHECK_WIDTH   (6),
        .ADDRESS_WIDTH (8),
        .COLUMNS       (RECORD_COLUMNS)
    ) u_record_init_address (
        .address ({1'b0, 2'd0, init_row}),
        .term    (record_init_term)
    );

    genvar word;

    generate
        for (word = 0; word < 4; word = word + 1) begin : g_rec
            localparam [1:0] WORD = word;

            wire [5:0]  word_term;
            wire [45:0] init_code;

            dir_secded_addr #(
                .CHECK_WIDTH   (6),
                .ADDRESS_WIDTH (8),
                .COLUMNS       (RECORD_COLUMNS)
            ) u_word_address (
                .address ({1'b0, WORD, 5'd0}),
                .term    (word_term)
            );

            dir_secded_enc #(
                .DATA_WIDTH  (39),
                .CHECK_WIDTH (6)
            ) u_enc (
                .data         (record_data[word*39 +: 39]),
                .address_term (record_write_term ^ word_term),
                .codeword     (record_code_in[word*46 +: 46])
            );

            dir_secded_enc #(
                .DATA_WIDTH  (39),
                .CHECK_WIDTH (6)
            ) u_init_enc (
                .data         (39'd0),
                .address_term (record_init_term ^ word_term),
                .codeword     (init_code)
            );

            assign record_wdata[word*46 +: 46] = init_en ? init_code : record_code_in[word*46 +: 46];

            dir_secded_dec #(
                .DATA_WIDTH  (39),
                .CHECK_WIDTH (6)
            ) u_dec (
                .codeword      (record_code_out[word*46 +: 46]),
                .address_term  (record_read_term ^ word_term),
                .data          (record_read[word*39 +: 39]),
                .corrected     (record_single[word]),
                .uncorrectable (record_double[word]),
                .syndrome      (unused_record_syndrome[word*7 +: 7])
            );
        end
    endgenerate

    sram_32x46 u_rec0 (
        .clk   (clk),
        .ce    (record_enable),
        .we    (record_store),
        .addr  (record_row),
        .wdata (record_wdata[45:0]),
        .rdata (record_code_out[45:0])
    );

    sram_32x46 u_rec1 (
        .clk   (clk),
        .ce    (record_enable),
        .we    (record_store),
        .addr  (record_row),
        .wdata (record_wdata[91:46]),
        .rdata (record_code_out[91:46])
    );

    sram_32x46 u_rec2 (
        .clk   (clk),
        .ce    (record_enable),
        .we    (record_store),
        .addr  (record_row),
        .wdata (record_wdata[137:92]),
        .rdata (record_code_out[137:92])
    );

    sram_32x46 u_rec3 (
        .clk   (clk),
        .ce    (record_enable),
        .we    (record_store),
        .addr  (record_row),
        .wdata (record_wdata[183:138]),
        .rdata (record_code_out[183:138])
    );

    // ==================================================================
    // Slot status array
    // ==================================================================

    wire [32*STATUS_CODE-1:0] status;
    wire [31:0]            status_live;
    reg  [31:0]            status_epoch;

    // One decoder serves the mark test in the flush cycle and the scan.
    wire        mark_request   = flush_req && flush_req_replay;
    wire        test_slot_mark = flush && (mark_request || (flush_rsp && flush_rsp_busy));
    wire [4:0]  mark_slot      = mark_request ? flush_req_slot : flush_rsp_slot;
    wire [4:0]  read_slot      = flush ? mark_slot : pending_slot_q;
    wire [STATUS_BITS-1:0] read_status;
    wire        status_single;
    wire        status_double;
    wire [4:0]  unused_status_syndrome;

    // The first sequence and comparator select the entry, and the twins
    // name the expected slot and its epoch, so a select that moves alone
    // reads as an error.
    wire        twin_mark_request = twin_flush_req && twin_flush_req_replay;
    wire [4:0]  twin_mark_slot    = twin_mark_request ? twin_flush_req_slot : twin_flush_rsp_slot;
    wire        mark_epoch        = status_epoch[twin_mark_slot];
    wire [3:0]  request_mark_term;
    wire [3:0]  response_mark_term;
    wire [3:0]  scan_status_term;

    dir_secded_addr #(
        .CHECK_WIDTH   (4),
        .ADDRESS_WIDTH (6),
        .COLUMNS       (STATUS_COLUMNS)
    ) u_request_mark_address (
        .address ({mark_epoch, twin_flush_req_slot}),
        .term    (request_mark_term)
    );

    dir_secded_addr #(
        .CHECK_WIDTH   (4),
        .ADDRESS_WIDTH (6),
        .COLUMNS       (STATUS_COLUMNS)
    ) u_response_mark_address (
        .address ({mark_epoch, twin_flush_rsp_slot}),
        .term    (response_mark_term)
    );

    dir_secded_addr #(
        .CHECK_WIDTH   (4),
        .ADDRESS_WIDTH (6),
        .COLUMNS       (STATUS_COLUMNS)
    ) u_scan_status_address (
        .address ({status_epoch[twin_pending_slot], twin_pending_slot}),
        .term    (scan_status_term)
    );

    wire [3:0]  mark_term        = twin_mark_request ? request_mark_term : response_mark_term;
    wire [3:0]  read_status_term = twin_flush ? mark_term : scan_status_term;

    dir_secded_dec #(
        .DATA_WIDTH  (STATUS_BITS),
        .CHECK_WIDTH (4)
    ) u_status_dec (
        .codeword      (status[read_slot*STATUS_CODE +: STATUS_CODE]),
        .address_term  (read_status_term),
        .data          (read_status),
        .corrected     (status_single),
        .uncorrectable (status_double),
        .syndrome      (unused_status_syndrome)
    );

    wire [STATUS_CODE-1:0] lookup_code;
    wire [STATUS_CODE-1:0] answer_code;
    wire [STATUS_CODE-1:0] marked_code;
    wire [3:0]             lookup_term;
    wire [3:0]             answer_term;

    // Every status write is coded at its slot's inverted epoch
    dir_secded_addr #(
        .CHECK_WIDTH   (4),
        .ADDRESS_WIDTH (6),
        .COLUMNS       (STATUS_COLUMNS)
    ) u_lookup_address (
        .address ({!status_epoch[lookup_slot], lookup_slot}),
        .term    (lookup_term)
    );

    dir_secded_addr #(
        .CHECK_WIDTH   (4),
        .ADDRESS_WIDTH (6),
        .COLUMNS       (STATUS_COLUMNS)
    ) u_answer_address (
        .address ({!status_epoch[answer_slot], answer_slot}),
        .term    (answer_term)
    );

    dir_secded_enc #(
        .DATA_WIDTH  (STATUS_BITS),
        .CHECK_WIDTH (4)
    ) u_lookup_enc (
        .data         ({1'b1, lookup_mark, lookup_done, 8'd0}),
        .address_term (lookup_term),
        .codeword     (lookup_code)
    );

    dir_secded_enc #(
        .DATA_WIDTH  (STATUS_BITS),
        .CHECK_WIDTH (4)
    ) u_answer_enc (
        .data         ({1'b1, answer_mark, answer_last, answer_received}),
        .address_term (answer_term),
        .codeword     (answer_code)
    );

    // The mark reuses the term of its read, moved to the inverted epoch by
    // the epoch column.
    dir_secded_enc #(
        .DATA_WIDTH  (STATUS_BITS),
        .CHECK_WIDTH (4)
    ) u_marked_enc (
        .data         ({read_status[10], 1'b1, read_status[8:0]}),
        .address_term (mark_term ^ STATUS_EPOCH_COLUMN),
        .codeword     (marked_code)
    );

    // A completion that leaves the port retires its slot. The clear is
    // coded at the sent slot, so a clear taken by another entry reads as
    // an error there. Reset codes each entry at its own index and epoch 0.
    wire set_mark = test_slot_mark && !status_double && !fatal_state;
    wire [3:0] sent_term;

    dir_secded_addr #(
        .CHECK_WIDTH   (4),
        .ADDRESS_WIDTH (6),
        .COLUMNS       (STATUS_COLUMNS)
    ) u_sent_address (
        .address ({!status_epoch[sent_slot], sent_slot}),
        .term    (sent_term)
    );

    // Status epochs
    // A slot's epoch inverts once in every cycle in which its entry is
    // written, also when two writes meet, so a lost write of any source
    // leaves a word of the previous epoch. The strobes are decoded here
    // apart from the entries' own enables.
    wire [31:0] answer_strobe = commit_answer ? 32'd1 << answer_slot : 32'd0;
    wire [31:0] clear_strobe  = sent_cmp ? 32'd1 << sent_slot : 32'd0;
    wire [31:0] mark_strobe   = set_mark ? 32'd1 << mark_slot : 32'd0;
    wire [31:0] status_strobe = lookup_strobe | answer_strobe | clear_strobe | mark_strobe;

    always @(posedge clk) begin
        if (rst)
            status_epoch <= 32'd0;
        else
            status_epoch <= status_epoch ^ status_strobe;
    end

    // A clear of the slot that a lookup takes in the same cycle needs a
    // fault, because a slot is freed only after its completion is sent.
    // The clear wins the entry and the lookup's status is lost, so the
    // pair is fatal at once instead of at the next read.
    wire clear_collision = commit_lookup && sent_cmp && (lookup_slot == sent_slot);

    genvar index;

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_status
            localparam [4:0] SLOT = index;

            wire take_lookup = commit_lookup && (lookup_slot == index);
            wire take_answer = commit_answer && (answer_slot == index);
            wire take_sent   = sent_cmp && (sent_slot == index);
            wire take_mark   = set_mark && (mark_slot == index);
            wire                   status_clk;
            wire [3:0]             free_term;
            reg  [STATUS_CODE-1:0] status_q;

            dir_secded_addr #(
                .CHECK_WIDTH   (4),
                .ADDRESS_WIDTH (6),
                .COLUMNS       (STATUS_COLUMNS)
            ) u_free_address (
                .address ({1'b0, SLOT}),
                .term    (free_term)
            );

            clk_gate u_gate (
                .clk         (clk),
                .enable      (rst || take_lookup || take_answer || take_sent || take_mark),
                .test_enable (scan_en),
                .gclk        (status_clk)
            );

            always @(posedge status_clk) begin
                if (rst)
                    status_q <= {^free_term, free_term, {STATUS_BITS{1'b0}}};
                else if (take_sent)
                    status_q <= {^sent_term, sent_term, {STATUS_BITS{1'b0}}};
                else if (take_lookup)
                    status_q <= lookup_code;
                else if (take_answer)
                    status_q <= answer_code;
                else
                    status_q <= marked_code;
            end

            assign status[index*STATUS_CODE +: STATUS_CODE] = status_q;
            assign status_live[index] = status_q[10];
        end
    endgenerate

    // ==================================================================
    // Replay sequence
    // ==================================================================

    // A slot is scanned in each frame: its record and status are read in
    // a read cycle, decoded in the write cycle and presented as an event
    // in the next read cycle. The last event commits seven edges after
    // its acceptance, which the drain count covers.
    localparam [3:0] DRAIN_CYCLES = 4'd9;

    reg         event_q;
    reg  [4:0]  event_slot_q;
    reg  [137:0] event_record_q;
    reg  [9:0]  event_status_q;

    always @(posedge clk) begin
        if (rst || halt) begin
            replay_q    <= 1'b0;
            scanning_q  <= 1'b0;
            scan_slot_q <= 5'd0;
            pending_q   <= 1'b0;
            drain_q     <= 4'd0;
            event_q     <= 1'b0;
        end else if (flush) begin
            replay_q    <= 1'b1;
            scanning_q  <= 1'b1;
            scan_slot_q <= 5'd0;
            pending_q   <= 1'b0;
            drain_q     <= 4'd0;
            event_q     <= 1'b0;
        end else begin
            if (scan_read) begin
                scan_slot_q <= scan_slot_q + 5'd1;
                if (scan_slot_q == 5'd31) begin
                    scanning_q <= 1'b0;
                    drain_q    <= DRAIN_CYCLES;
                end
            end
            pending_q <= scan_read;
            event_q   <= pending_q && read_status[10];
            if (drain_q != 4'd0) begin
                drain_q <= drain_q - 4'd1;
                if (drain_q == 4'd1)
                    replay_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (scan_read)
            pending_slot_q <= scan_slot_q;
        if (pending_q) begin
            event_slot_q   <= pending_slot_q;
            event_record_q <= record_read[137:0];
            event_status_q <= read_status[9:0];
        end
    end

    // A completion that leaves while its slot is being replayed cancels
    // the event, so the tracker does not block the set again.
    always @(posedge clk) begin
        if (rst || flush)
            sent_seen_q <= 32'd0;
        else if (sent_cmp)
            sent_seen_q[sent_slot] <= 1'b1;
    end

    wire cancel = sent_seen_q[event_slot_q] || (sent_cmp && (sent_slot == event_slot_q));

    assign rp_valid    = event_q && !cancel;
    assign rp_op       = event_record_q[2:0];
    assign rp_core     = event_record_q[5:3];
    assign rp_txn      = event_record_q[15:6];
    assign rp_line     = event_record_q[61:16];
    assign rp_old_word = event_record_q[125:62];
    assign rp_way      = event_record_q[129:126];
    assign rp_targets  = event_record_q[137:130];
    assign rp_slot     = event_slot_q;
    assign rp_received = event_status_q[7:0];
    assign rp_done     = event_status_q[8];
    assign rp_mark     = event_status_q[9];

    reg replay_done_q;

    always @(posedge clk) begin
        if (rst)
            replay_done_q <= 1'b0;
        else
            replay_done_q <= replay_q && (drain_q == 4'd1) && !flush && !halt;
    end

    assign replay      = replay_q;
    assign replay_done = replay_done_q;

    // ==================================================================
    // Twin checks
    // ==================================================================

    // The sequence runs twice. The twin reads the same slot and the same
    // inputs, and every state bit that is in use is compared with its
    // twin in every cycle. Registers without a reset are compared only
    // while they hold a live value.
    (* keep_hierarchy *)
    dir_replay_seq u_seq_twin (
        .clk          (clk),
        .rst          (rst),
        .halt         (halt),
        .fatal        (fatal_state),
        .flush        (flush),
        .write_cycle  (write_cycle),
        .inject_event (inject_event),
        .inject_done  (inject_event_done),
        .read_live    (read_status[10]),
        .read_record  (record_read[137:0]),
        .read_status  (read_status[9:0]),
        .sent_cmp     (sent_cmp),
        .sent_slot    (sent_slot),
        .replay       (twin_replay),
        .scanning     (twin_scanning),
        .scan_slot    (twin_scan_slot),
        .pending      (twin_pending),
        .pending_slot (twin_pending_slot),
        .drain        (twin_drain),
        .event_valid  (twin_event),
        .event_slot   (twin_event_slot),
        .event_record (twin_event_record),
        .event_status (twin_event_status),
        .sent_seen    (twin_sent_seen),
        .replay_done  (twin_replay_done)
    );

    wire seq_control_differs = (replay_q != twin_replay) ||
                               (scanning_q != twin_scanning) ||
                               (scan_slot_q != twin_scan_slot) ||
                               (pending_q != twin_pending) ||
                               (drain_q != twin_drain) ||
                               (event_q != twin_event) ||
                               (sent_seen_q != twin_sent_seen) ||
                               (replay_done_q != twin_replay_done);

    wire pending_live = pending_q || twin_pending;
    wire event_live   = event_q || twin_event;

    wire seq_data_differs = (pending_live && (pending_slot_q != twin_pending_slot)) ||
                            (event_live && (event_slot_q != twin_event_slot)) ||
                            (event_live && (event_record_q != twin_event_record)) ||
                            (event_live && (event_status_q != twin_event_status));

    // Each fatal flag must agree with the causes that set it.
    wire fatal_differs = (fatal_a_q != (|cause_q)) || (fatal_b_q != (|cause_q));

    // The compare is registered, so the fatal state follows at the second
    // edge after the difference.
    reg twin_q;

    always @(posedge clk) begin
        if (rst)
            twin_q <= 1'b0;
        else
            twin_q <= compare_differs || seq_control_differs || seq_data_differs || fatal_differs;
    end

    // ==================================================================
    // Fatal state
    // ==================================================================

    // A run of 33 flushes with no request or response committed between
    // them is fatal, because each flush that is not fatal sets one mark.
    reg [5:0] quiet_q;

    wire scan_check     = pending_q && !flush;
    wire second_mark    = (flush && flush_req && !flush_req_replay && req_head_mark) ||
                          (flush && flush_rsp && !flush_rsp_busy && rsp_head_mark) ||
                          (test_slot_mark && !status_double && read_status[9]);
    wire no_progress    = flush && (quiet_q == 6'd32);
    wire record_failed  = scan_check && read_status[10] && !status_double && (|record_double);
    wire status_failed  = (scan_check || test_slot_mark) && status_double;
    wire status_cause   = status_failed || clear_collision;

    always @(posedge clk) begin
        if (rst)
            quiet_q <= 6'd0;
        else if (progress)
            quiet_q <= 6'd0;
        else if (flush && (quiet_q != 6'd32))
            quiet_q <= quiet_q + 6'd1;
    end

    // A flag set without the other is recorded as the cause of its own
    // upset.
    wire flag_a_alone = fatal_a_q && !fatal_b_q;
    wire flag_b_alone = fatal_b_q && !fatal_a_q;

    // The compares of the initialization controllers and of the quiesce
    // flops are registered beside them and share the cause of the twin
    // checks.
    wire twin_cause = twin_q || init_differs || quiesce_differs;

    wire [8:0] new_cause = {flag_b_alone, flag_a_alone, twin_cause, port_fault, status_cause, record_failed,
                            dir_uncorrectable, no_progress, second_mark};

    assign entering_fatal = |new_cause;

    always @(posedge clk) begin
        if (rst)
            cause_q <= 9'd0;
        else
            cause_q <= cause_q | new_cause;
    end

    // Two flags, each set by a cause, by the recorded causes or by the
    // other flag, and cleared by reset alone. The slice is fatal while
    // either is set, so an upset of one flag never opens the fatal state.
    (* keep_hierarchy *)
    dir_fatal_flag u_fatal_a (
        .clk       (clk),
        .rst       (rst),
        .other     (fatal_b_q),
        .new_cause (new_cause),
        .cause     (cause_q),
        .flag      (fatal_a_q)
    );

    (* keep_hierarchy *)
    dir_fatal_flag u_fatal_b (
        .clk       (clk),
        .rst       (rst),
        .other     (fatal_a_q),
        .new_cause (new_cause),
        .cause     (cause_q),
        .flag      (fatal_b_q)
    );

    assign fatal       = fatal_state;
    assign fatal_cause = cause_q;

    // ==================================================================
    // Status and error events
    // ==================================================================

    reg [5:0] outstanding_q;
    reg [5:0] live_count;
    reg       corr_q;
    reg       uncorr_q;
    integer   slot;

    always @(*) begin
        live_count = 6'd0;
        for (slot = 0; slot < 32; slot = slot + 1)
            live_count = live_count + {5'd0, status_live[slot]};
    end

    wire local_corrected   = (scan_check && read_status[10] && (|record_single)) || ((scan_check || test_slot_mark) && status_single);
    wire local_uncorrected = record_failed || status_failed;

    always @(posedge clk) begin
        if (rst) begin
            outstanding_q <= 6'd0;
            corr_q        <= 1'b0;
            uncorr_q      <= 1'b0;
        end else begin
            outstanding_q <= live_count;
            corr_q        <= ecc_corrected_in || local_corrected;
            uncorr_q      <= ecc_uncorrectable_in || local_uncorrected;
        end
    end

    assign outstanding   = outstanding_q;
    assign ev_ecc_corr   = corr_q;
    assign ev_ecc_uncorr = uncorr_q;
    assign fault_ecc     = corr_q;

    // ==================================================================
    // Assertions
    // ==================================================================

    // The replay macros are single-ported: a record write and a replay
    // read never meet in one cycle.
    assert property (@(posedge clk) disable iff (rst)
        record_write |-> !scan_read);

    // Initialization ends before the request port opens.
    assert property (@(posedge clk) disable iff (rst)
        init_en |-> !record_write && !scan_read);

endmodule
