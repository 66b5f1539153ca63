// ----------------------------------------------------------------------
// dir_replay_seq.v  twin of the replay sequence state
// ----------------------------------------------------------------------

module dir_replay_seq (
    input          clk,
    input          rst,
    input          halt,
    input          fatal,
    input          flush,
    input          write_cycle,
    input          inject_event,
    output         inject_done,

    // Slot read by the replay buffer
    input          read_live,
    input  [137:0] read_record,
    input  [9:0]   read_status,

    // Completion taken at the port
    input          sent_cmp,
    input  [4:0]   sent_slot,

    // State, compared with the replay buffer's own
    output         replay,
    output         scanning,
    output [4:0]   scan_slot,
    output         pending,
    output [4:0]   pending_slot,
    output [3:0]   drain,
    output         event_valid,
    output [4:0]   event_slot,
    output [137:0] event_record,
    output [9:0]   event_status,
    output [31:0]  sent_seen,
    output         replay_done
);

    localparam [3:0] DRAIN_CYCLES = 4'd9;

    reg          replay_q;
    reg          scanning_q;
    reg  [4:0]   scan_slot_q;
    reg          pending_q;
    reg  [4:0]   pending_slot_q;
    reg  [3:0]   drain_q;
    reg          event_q;
    reg  [4:0]   event_slot_q;
    reg  [137:0] event_record_q;
    reg  [9:0]   event_status_q;
    reg  [31:0]  sent_seen_q;
    reg          replay_done_q;
    reg          done_q;

    wire scan_read = replay_q && scanning_q && !write_cycle && !fatal;

    // The injection drops the twin's next slot replay event, which the
    // twin check must then report.
    wire new_event = pending_q && read_live;
    wire act_event = inject_event && !done_q && new_event && !flush && !halt;

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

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
            event_q   <= new_event != act_event;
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
            event_record_q <= read_record;
            event_status_q <= read_status;
        end
    end

    always @(posedge clk) begin
        if (rst || flush)
            sent_seen_q <= 32'd0;
        else if (sent_cmp)
            sent_seen_q[sent_slot] <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst)
            replay_done_q <= 1'b0;
        else
            replay_done_q <= replay_q && (drain_q == 4'd1) && !flush && !halt;
    end

    always @(posedge clk) begin
        if (rst)
            done_q <= 1'b0;
        else
            done_q <= act_event;
    end

    assign replay       = replay_q;
    assign scanning     = scanning_q;
    assign scan_slot    = scan_slot_q;
    assign pending      = pending_q;
    assign pending_slot = pending_slot_q;
    assign drain        = drain_q;
    assign event_valid  = event_q;
    assign event_slot   = event_slot_q;
    assign event_record = event_record_q;
    assign event_status = event_status_q;
    assign sent_seen    = sent_seen_q;
    assign replay_done  = replay_done_q;
    assign inject_done  = done_q;

endmodule
