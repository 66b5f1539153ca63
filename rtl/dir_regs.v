// ----------------------------------------------------------------------
// dir_regs.v  ring-accessible registers of the slice
// ----------------------------------------------------------------------

module dir_regs #(
    parameter WAYS = 8
) (
    input         clk,
    input         rst,
    input         ring_req,
    input  [7:0]  ring_addr,
    input         ring_write,
    // Only CONTROL and INJECT keep written bits, and the counters clear
    // on any value.
    // verilator lint_off UNUSEDSIGNAL
    input  [31:0] ring_wdata,
    // verilator lint_on UNUSEDSIGNAL
    input         ring_parity,
    output        ring_ack,
    output [31:0] ring_rdata,
    output        ring_rdata_parity,
    output        ring_err,
    output        regs_ready,
    output        cfg_quiesce,
    output        quiesce_differs,
    output [11:0] inject,
    input  [11:0] inject_done,
    input         st_init_done,
    input         st_replay,
    input         st_fatal,
    input         st_quiesced,
    input  [5:0]  st_outstanding,
    input         ev_mismatch,
    input         ev_replay_done,
    input         ev_ecc_corr,
    input         ev_ecc_uncorr,
    input         ev_dropped,
    input         ecc_log_strobe,
    input  [8:0]  ecc_log_set,
    input  [3:0]  ecc_log_way,
    input  [6:0]  ecc_log_syndrome,
    input  [4:0]  mm_log_slot,
    input  [1:0]  mm_log_kind,
    input  [7:0]  mm_log_group,
    input  [8:0]  fatal_cause
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam [7:0] ADDR_ID           = 8'h00;
    localparam [7:0] ADDR_STATUS       = 8'h01;
    localparam [7:0] ADDR_CONTROL      = 8'h02;
    localparam [7:0] ADDR_INJECT       = 8'h03;
    localparam [7:0] ADDR_MISMATCHES   = 8'h04;
    localparam [7:0] ADDR_REPLAYS      = 8'h05;
    localparam [7:0] ADDR_ECC_CORR     = 8'h06;
    localparam [7:0] ADDR_ECC_UNCORR   = 8'h07;
    localparam [7:0] ADDR_DROPPED      = 8'h08;
    localparam [7:0] ADDR_ECC_LOG      = 8'h09;
    localparam [7:0] ADDR_MISMATCH_LOG = 8'h0A;
    localparam [7:0] ADDR_FATAL_CAUSE  = 8'h0B;

    localparam [3:0] WAY_COUNT     = WAYS[3:0];
    localparam [11:0] INJECT_ONCE  = 12'b1111_1110_1101;
    localparam       COUNTERS      = 5;

    // ------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------

    wire req_sync;

    sync_2ff #(.WIDTH(1)) u_sync (
        .clk (clk),
        .rst (rst),
        .d   (ring_req),
        .q   (req_sync)
    );

    // ------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------

    // A request that rises while the registers are not ready is marked
    // as seen and never performed, because the ring node has already
    // answered it with error.
    reg ready;
    reg req_seen;
    reg pending;
    reg ack;

    wire req_start = req_sync & ~req_seen & ready;

    always @(posedge clk) begin
        if (rst) begin
            ready    <= 1'b0;
            req_seen <= 1'b0;
            pending  <= 1'b0;
            ack      <= 1'b0;
        end else begin
            ready    <= st_init_done;
            req_seen <= req_sync;
            pending  <= req_start;
            ack      <= (ack | pending) & req_sync;
        end
    end

    // Address, write flag, data and parity are captured once the request
    // has passed the synchronizer, so nothing decodes the ring's own wires.
    reg        hold_write;
    reg [7:0]  hold_addr;
    reg [11:0] hold_wdata;
    reg        hold_parity;

    always @(posedge clk) begin
        if (req_start) begin
            hold_write  <= ring_write;
            hold_addr   <= ring_addr;
            hold_wdata  <= ring_wdata[11:0];
            hold_parity <= ring_parity;
        end
    end

    // An access whose held fields fail their parity writes nothing and
    // is answered with error, as for an unlisted address.
    wire hold_parity_error = ^{hold_write, hold_addr, hold_wdata, hold_parity};
    wire access_write      = pending & hold_write & ~hold_parity_error;

    // ------------------------------------------------------------------
    // Control and injection
    // ------------------------------------------------------------------

    reg       quiesce;
    reg [11:0] inject_arm;

    wire control_write = access_write && hold_addr == ADDR_CONTROL;

    always @(posedge clk) begin
        if (rst) begin
            quiesce    <= 1'b0;
            inject_arm <= 12'h000;
        end else begin
            if (control_write)
                quiesce <= hold_wdata[0];

            if (access_write && hold_addr == ADDR_INJECT)
                inject_arm <= hold_wdata;
            else
                inject_arm <= inject_arm & ~(inject_done & INJECT_ONCE);
        end
    end

    // Quiesce twin. It loads the next state of quiesce, so an upset of
    // either flop differs for one cycle, which is registered and fatal.
    // Either flop holds the ports.
    reg quiesce_twin;
    reg quiesce_differs_q;

    always @(posedge clk) begin
        if (rst) begin
            quiesce_twin      <= 1'b0;
            quiesce_differs_q <= 1'b0;
        end else begin
            quiesce_twin      <= control_write ? hold_wdata[0] : quiesce;
            quiesce_differs_q <= quiesce != quiesce_twin;
        end
    end

    // ------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------

    wire [COUNTERS-1:0] events = {ev_dropped, ev_ecc_uncorr, ev_ecc_corr, ev_replay_done, ev_mismatch};
    reg  [31:0]         count [0:COUNTERS-1];

    // A clear and an event in the same cycle leave zero.
    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : g_count
            always @(posedge clk) begin
                if (rst)
                    count[i] <= 32'd0;
                else if (access_write && hold_addr == ADDR_MISMATCHES + i)
                    count[i] <= 32'd0;
                else if (events[i] && count[i] != 32'hFFFF_FFFF)
                    count[i] <= count[i] + 32'd1;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Logs
    // ------------------------------------------------------------------

    reg       ecc_valid;
    reg [8:0] ecc_set;
    reg [3:0] ecc_way;
    reg [6:0] ecc_syndrome;
    reg       mm_valid;
    reg [4:0] mm_slot;
    reg [1:0] mm_kind;
    reg [7:0] mm_group;

    always @(posedge clk) begin
        if (rst) begin
            ecc_valid    <= 1'b0;
            ecc_set      <= 9'd0;
            ecc_way      <= 4'd0;
            ecc_syndrome <= 7'd0;
        end else if (ecc_log_strobe) begin
            ecc_valid    <= 1'b1;
            ecc_set      <= ecc_log_set;
            ecc_way      <= ecc_log_way;
            ecc_syndrome <= ecc_log_syndrome;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            mm_valid <= 1'b0;
            mm_slot  <= 5'd0;
            mm_kind  <= 2'd0;
            mm_group <= 8'd0;
        end else if (ev_mismatch) begin
            mm_valid <= 1'b1;
            mm_slot  <= mm_log_slot;
            mm_kind  <= mm_log_kind;
            mm_group <= mm_log_group;
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    reg [31:0] read_word;
    reg        read_error;

    always @(*) begin
        read_error = 1'b0;
        if (hold_parity_error) begin
            read_word  = 32'd0;
            read_error = 1'b1;
        end else case (hold_addr)
            ADDR_ID:           read_word = {12'd0, WAY_COUNT, 16'h4D44};
            ADDR_STATUS:       read_word = {22'd0, st_outstanding, st_quiesced, st_fatal, st_replay, st_init_done};
            ADDR_CONTROL:      read_word = {31'd0, quiesce || quiesce_twin};
            ADDR_INJECT:       read_word = {20'd0, inject_arm};
            ADDR_MISMATCHES:   read_word = count[0];
            ADDR_REPLAYS:      read_word = count[1];
            ADDR_ECC_CORR:     read_word = count[2];
            ADDR_ECC_UNCORR:   read_word = count[3];
            ADDR_DROPPED:      read_word = count[4];
            ADDR_ECC_LOG:      read_word = {ecc_valid, 11'd0, ecc_syndrome, ecc_way, ecc_set};
            ADDR_MISMATCH_LOG: read_word = {mm_valid, 15'd0, mm_group, 1'b0, mm_kind, mm_slot};
            ADDR_FATAL_CAUSE:  read_word = {23'd0, fatal_cause};
            default: begin
                read_word  = 32'd0;
                read_error = 1'b1;
            end
        endcase
    end

    // Read data, its parity and error have no reset. The ring domain
    // may be sampling them when rst asserts, and they must hold until
    // then.
    reg [31:0] rdata;
    reg        rdata_parity;
    reg        err;

    always @(posedge clk) begin
        if (pending) begin
            rdata        <= read_word;
            rdata_parity <= ^read_word;
            err          <= read_error;
        end
    end

    assign ring_ack    = ack;
    assign ring_rdata  = rdata;
    assign ring_rdata_parity = rdata_parity;
    assign ring_err    = err;
    assign regs_ready  = ready;
    assign cfg_quiesce = quiesce || quiesce_twin;
    assign quiesce_differs = quiesce_differs_q;
    assign inject      = inject_arm;

endmodule
