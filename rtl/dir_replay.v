// ----------------------------------------------------------------------
// dir_replay.v  replay buffer, slot status and fatal state
// ----------------------------------------------------------------------

module dir_replay (
    input          clk,
    input          rst,
    input          scan_en,
    input          test_mode,
    input          write_cycle,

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
    output [6:0]   fatal_cause,
    output [5:0]   outstanding,
    output         ev_ecc_corr,
    output         ev_ecc_uncorr,
    output         fault_ecc
);

    // Slot status word: [7:0] responses received, [8] completion
    // committed, [9] mark, [10] outstanding.
    localparam STATUS_BITS = 11;
    localparam STATUS_CODE = 16;

    reg         fatal_q;
    reg  [6:0]  cause_q;
    reg         replay_q;
    reg         scanning_q;
    reg  [4:0]  scan_slot_q;
    reg         pending_q;
    reg  [4:0]  pending_slot_q;
    reg  [3:0]  drain_q;
    reg  [31:0] sent_seen_q;

    wire entering_fatal;
    wire halt = fatal_q || entering_fatal;

    // ==================================================================
    // Replay buffer macros
    // ==================================================================

    // Lookups write in write cycles and the scan reads in read cycles, so
    // the frame picks the address without waiting for the commit.
    wire [155:0] record_data = {16'd0, lookup_record};
    wire         scan_read   = replay_q && scanning_q && !write_cycle && !fatal_q;
    wire         record_write = commit_lookup;
    wire [4:0]   record_row  = write_cycle ? lookup_slot : scan_slot_q;

    wire [155:0] record_read;
    wire [183:0] record_code_in;
    wire [183:0] record_code_out;
    wire [3:0]   record_single;
    wire [3:0]   record_double;
    wire [27:0]  unused_record_syndrome;
    wire [17:0]  unused_record_flags = record_read[155:138];
    wire         record_enable = !test_mode && (record_write || scan_read);

    genvar word;

    generate
        for (word = 0; word < 4; word = word + 1) begin : g_rec
            dir_secded_enc #(
                .DATA_WIDTH  (39),
                .CHECK_WIDTH (6)
            ) u_enc (
                .data     (record_data[word*39 +: 39]),
                .codeword (record_code_in[word*46 +: 46])
            );

            dir_secded_dec #(
                .DATA_WIDTH  (39),
                .CHECK_WIDTH (6)
            ) u_dec (
                .codeword      (record_code_out[word*46 +: 46]),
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
        .we    (record_write),
        .addr  (record_row),
        .wdata (record_code_in[45:0]),
        .rdata (record_code_out[45:0])
    );

    sram_32x46 u_rec1 (
        .clk   (clk),
        .ce    (record_enable),
        .we    (record_write),
        .addr  (record_row),
        .wdata (record_code_in[91:46]),
        .rdata (record_code_out[91:46])
    );

    sram_32x46 u_rec2 (
        .clk   (clk),
        .ce    (record_enable),
        .we    (record_write),
        .addr  (record_row),
        .wdata (record_code_in[137:92]),
        .rdata (record_code_out[137:92])
    );

    sram_32x46 u_rec3 (
        .clk   (clk),
        .ce    (record_enable),
        .we    (record_write),
        .addr  (record_row),
        .wdata (record_code_in[183:138]),
        .rdata (record_code_out[183:138])
    );

    // ==================================================================
    // Slot status array
    // ==================================================================

    wire [32*STATUS_CODE-1:0] status;
    wire [31:0]            status_live;

    // One decoder serves the mark test in the flush cycle and the scan.
    wire        test_slot_mark = flush && ((flush_req && flush_req_replay) || (flush_rsp && flush_rsp_busy));
    wire [4:0]  mark_slot      = (flush_req && flush_req_replay) ? flush_req_slot : flush_rsp_slot;
    wire [4:0]  read_slot      = flush ? mark_slot : pending_slot_q;
    wire [STATUS_BITS-1:0] read_status;
    wire        status_single;
    wire        status_double;
    wire [4:0]  unused_status_syndrome;

    dir_secded_dec #(
        .DATA_WIDTH  (STATUS_BITS),
        .CHECK_WIDTH (4)
    ) u_status_dec (
        .codeword      (status[read_slot*STATUS_CODE +: STATUS_CODE]),
        .data          (read_status),
        .corrected     (status_single),
        .uncorrectable (status_double),
        .syndrome      (unused_status_syndrome)
    );

    wire [STATUS_CODE-1:0] lookup_code;
    wire [STATUS_CODE-1:0] answer_code;
    wire [STATUS_CODE-1:0] marked_code;

    dir_secded_enc #(
        .DATA_WIDTH  (STATUS_BITS),
        .CHECK_WIDTH (4)
    ) u_lookup_enc (
        .data     ({1'b1, lookup_mark, lookup_done, 8'd0}),
        .codeword (lookup_code)
    );

    dir_secded_enc #(
        .DATA_WIDTH  (STATUS_BITS),
        .CHECK_WIDTH (4)
    ) u_answer_enc (
        .data     ({1'b1, answer_mark, answer_last, answer_received}),
        .codeword (answer_code)
    );

    dir_secded_enc #(
        .DATA_WIDTH  (STATUS_BITS),
        .CHECK_WIDTH (4)
    ) u_marked_enc (
        .data     ({read_status[10], 1'b1, read_status[8:0]}),
        .codeword (marked_code)
    );

    // A completion that leaves the port retires its slot. The all-zero
    // word is a valid code for a free slot.
    wire set_mark = test_slot_mark && !status_double && !fatal_q;

    genvar index;

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_status
            wire take_lookup = commit_lookup && (lookup_slot == index);
            wire take_answer = commit_answer && (answer_slot == index);
            wire take_sent   = sent_cmp && (sent_slot == index);
            wire take_mark   = set_mark && (mark_slot == index);
            wire                   status_clk;
            reg  [STATUS_CODE-1:0] status_q;

            clk_gate u_gate (
                .clk         (clk),
                .enable      (rst || take_lookup || take_answer || take_sent || take_mark),
                .test_enable (scan_en),
                .gclk        (status_clk)
            );

            always @(posedge status_clk) begin
                if (rst || take_sent)
                    status_q <= {STATUS_CODE{1'b0}};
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

    (* keep_hierarchy *)
    dir_replay_seq u_seq_twin (
        .clk          (clk),
        .rst          (rst),
        .halt         (halt),
        .fatal        (fatal_q),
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

    // The fatal flag must agree with the causes that set it.
    wire fatal_differs = fatal_q != (|cause_q);

    // The compare is registered, so the fatal state follows at the second
    // edge after the difference. The fatal net keeps its release 1.0
    // function, which keeps the change to its wide fan-out out of the ECO.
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

    always @(posedge clk) begin
        if (rst)
            quiet_q <= 6'd0;
        else if (progress)
            quiet_q <= 6'd0;
        else if (flush && (quiet_q != 6'd32))
            quiet_q <= quiet_q + 6'd1;
    end

    wire [6:0] new_cause = {twin_q, port_fault, status_failed, record_failed, dir_uncorrectable, no_progress, second_mark};

    assign entering_fatal = |new_cause;

    always @(posedge clk) begin
        if (rst) begin
            cause_q <= 7'd0;
            fatal_q <= 1'b0;
        end else begin
            cause_q <= cause_q | new_cause;
            fatal_q <= fatal_q || entering_fatal || (|cause_q);
        end
    end

    // An upset that clears the fatal flag is undone at the next edge by
    // the recorded causes.
    assign fatal       = fatal_q;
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

endmodule
