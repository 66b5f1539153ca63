// ----------------------------------------------------------------------
// dir_tracker.v  32-entry address tracker of one copy
// ----------------------------------------------------------------------

module dir_tracker (
    input         clk,
    input         rst,
    input         scan_en,

    // Hazard query
    input  [8:0]  query_set,
    output        conflict,
    output        full,
    output [4:0]  free_slot,

    // Allocation at acceptance
    input         alloc,
    input  [4:0]  alloc_slot,
    input  [8:0]  alloc_set,
    input  [2:0]  alloc_core,
    input  [9:0]  alloc_txn,
    input         alloc_mark,

    // Settle at the lookup's own commit edge
    input         settle,
    input  [4:0]  settle_slot,
    input         settle_waiting,
    input  [7:0]  settle_targets,
    input  [7:0]  settle_received,
    input  [1:0]  settle_grant,
    input  [1:0]  settle_source,

    // Response lane
    input  [4:0]  read_slot,
    output        read_busy,
    output        read_waiting,
    output [7:0]  read_targets,
    output [7:0]  read_received,
    output [2:0]  read_core,
    output [9:0]  read_txn,
    output [1:0]  read_grant,
    output [1:0]  read_source,
    output        read_mark,
    input         update,
    input  [4:0]  update_slot,
    input  [7:0]  update_received,
    input         update_last,

    // Completion sent at the port
    input         release_valid,
    input  [4:0]  release_slot
);

    reg  [31:0] busy;
    reg  [31:0] waiting;
    wire [31:0] set_match;

    wire [32*3-1:0]  core_list;
    wire [32*10-1:0] txn_list;
    wire [31:0]      mark_list;
    wire [32*8-1:0]  targets_list;
    wire [32*8-1:0]  received_list;
    wire [32*2-1:0]  grant_list;
    wire [32*2-1:0]  source_list;

    genvar index;

    // ------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------

    // A release that meets a settle of the same entry wins, which covers
    // a slot replay whose completion left while the event was in flight.
    always @(posedge clk) begin
        if (rst) begin
            busy    <= 32'b0;
            waiting <= 32'b0;
        end else begin
            if (alloc)
                busy[alloc_slot] <= 1'b1;
            if (settle && busy[settle_slot])
                waiting[settle_slot] <= settle_waiting;
            if (update && update_last)
                waiting[update_slot] <= 1'b0;
            if (release_valid) begin
                busy[release_slot]    <= 1'b0;
                waiting[release_slot] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Entry fields, one gated clock per entry
    // ------------------------------------------------------------------

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_entry
            wire take_alloc  = alloc && (alloc_slot == index);
            wire take_settle = settle && (settle_slot == index);
            wire take_update = update && (update_slot == index);
            wire       entry_clk;
            reg  [8:0] entry_set;
            reg  [2:0] entry_core;
            reg  [9:0] entry_txn;
            reg        entry_mark;
            reg  [7:0] entry_targets;
            reg  [7:0] entry_received;
            reg  [1:0] entry_grant;
            reg  [1:0] entry_source;

            clk_gate u_gate (
                .clk         (clk),
                .enable      (take_alloc | take_settle | take_update),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (take_alloc) begin
                    entry_set  <= alloc_set;
                    entry_core <= alloc_core;
                    entry_txn  <= alloc_txn;
                    entry_mark <= alloc_mark;
                end
                if (take_settle) begin
                    entry_targets <= settle_targets;
                    entry_grant   <= settle_grant;
                    entry_source  <= settle_source;
                end
                if (take_settle)
                    entry_received <= settle_received;
                else if (take_update)
                    entry_received <= update_received;
            end

            assign set_match[index]                = busy[index] && (entry_set == query_set);
            assign core_list[index*3 +: 3]         = entry_core;
            assign txn_list[index*10 +: 10]        = entry_txn;
            assign mark_list[index]                = entry_mark;
            assign targets_list[index*8 +: 8]      = entry_targets;
            assign received_list[index*8 +: 8]     = entry_received;
            assign grant_list[index*2 +: 2]        = entry_grant;
            assign source_list[index*2 +: 2]       = entry_source;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Hazard query
    // ------------------------------------------------------------------

    reg [4:0] lowest_free;
    integer   scan;

    always @(*) begin
        lowest_free = 5'd0;
        for (scan = 31; scan >= 0; scan = scan - 1) begin
            if (!busy[scan])
                lowest_free = scan[4:0];
        end
    end

    assign conflict  = |set_match;
    assign full      = &busy;
    assign free_slot = lowest_free;

    // ------------------------------------------------------------------
    // Response lane read
    // ------------------------------------------------------------------

    assign read_busy     = busy[read_slot];
    assign read_waiting  = waiting[read_slot];
    assign read_targets  = targets_list[read_slot*8 +: 8];
    assign read_received = received_list[read_slot*8 +: 8];
    assign read_core     = core_list[read_slot*3 +: 3];
    assign read_txn      = txn_list[read_slot*10 +: 10];
    assign read_grant    = grant_list[read_slot*2 +: 2];
    assign read_source   = source_list[read_slot*2 +: 2];
    assign read_mark     = mark_list[read_slot];

endmodule
