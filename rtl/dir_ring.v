// ----------------------------------------------------------------------
// dir_ring.v  register ring node of the slice
// ----------------------------------------------------------------------

module dir_ring (
    input         ring_clk,
    input         ring_rst,
    input         ring_in_valid,
    input  [47:0] ring_in_data,
    input  [4:0]  ring_node_id,
    output        ring_out_valid,
    output [47:0] ring_out_data,
    output        ring_req,
    output [7:0]  ring_addr,
    output        ring_write,
    output [31:0] ring_wdata,
    output        ring_parity,
    input         ring_ack,
    input  [31:0] ring_rdata,
    input         ring_rdata_parity,
    input         ring_err,
    input         regs_ready
);

    // ------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------

    // These synchronizers are not reset. After a ring reset the node
    // must see the clk side as it is, with the last acknowledge possibly
    // still high and the registers possibly ready.
    wire ack_sync;
    wire ready_sync;

    sync_2ff #(.WIDTH(2)) u_sync (
        .clk (ring_clk),
        .rst (1'b0),
        .d   ({ring_ack, regs_ready}),
        .q   ({ack_sync, ready_sync})
    );

    // ------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------

    reg  request;
    reg  response_pending;
    wire busy = request | response_pending;

    wire frame_own     = ring_in_valid & (ring_in_data[4:0] == ring_node_id) & ~ring_in_data[6];
    wire frame_pass    = ring_in_valid & ~frame_own;
    wire frame_start   = frame_own & ~busy & ready_sync & ~ack_sync;
    wire frame_refuse  = frame_own & ~frame_start;
    wire access_done   = request & ack_sync;
    wire access_lost   = request & ~ready_sync;
    wire response_send = response_pending & ~ack_sync & ~ring_in_valid;

    // ------------------------------------------------------------------
    // Four-phase handshake
    // ------------------------------------------------------------------

    // A request is abandoned with error when the registers stop being
    // ready, because a clk reset never acknowledges it.
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            request          <= 1'b0;
            response_pending <= 1'b0;
        end else begin
            if (frame_start)
                request <= 1'b1;
            else if (access_done | access_lost)
                request <= 1'b0;

            if (access_done | access_lost)
                response_pending <= 1'b1;
            else if (response_send)
                response_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Held frame
    // ------------------------------------------------------------------

    // These registers have no reset. The clk domain may be sampling
    // address, write flag, data and parity when a ring reset asserts,
    // and they must stay stable until it has finished.
    reg        frame_write;
    reg [7:0]  frame_addr;
    reg [31:0] frame_data;
    reg        frame_parity;
    reg        frame_rdata_parity;
    reg        frame_error;

    // The parity covers the fields that the registers act on. Write
    // data bits [31:12] reach no register.
    always @(posedge ring_clk) begin
        if (frame_start) begin
            frame_write  <= ring_in_data[5];
            frame_addr   <= ring_in_data[15:8];
            frame_data   <= ring_in_data[47:16];
            frame_parity <= ^{ring_in_data[5], ring_in_data[15:8], ring_in_data[27:16]};
        end

        // Read data replaces the write data field once the clk domain
        // has acknowledged, because nothing samples it after that.
        if (access_lost) begin
            frame_error <= 1'b1;
        end else if (access_done) begin
            frame_error        <= ring_err;
            frame_rdata_parity <= ring_rdata_parity;
            if (!frame_write)
                frame_data <= ring_rdata;
        end
    end

    // Read data is checked as it leaves, so that an upset of the held
    // word in either domain is answered with error.
    wire rdata_parity_error = !frame_write && (^{frame_data, frame_rdata_parity});

    // ------------------------------------------------------------------
    // Ring output
    // ------------------------------------------------------------------

    // The ring master keeps one frame on the ring at a time. A second
    // frame for this node while one is held, or while the acknowledge of
    // an access cut short by a ring reset is still high, is answered with
    // error at once. A response waits for a cycle with no incoming frame.
    reg        out_valid;
    reg [47:0] out_data;

    always @(posedge ring_clk) begin
        if (ring_rst)
            out_valid <= 1'b0;
        else
            out_valid <= frame_pass | frame_refuse | response_send;
    end

    always @(posedge ring_clk) begin
        if (frame_pass)
            out_data <= ring_in_data;
        else if (frame_refuse)
            out_data <= {ring_in_data[47:8], 2'b11, ring_in_data[5:0]};
        else if (response_send)
            out_data <= {frame_data, frame_addr, frame_error || rdata_parity_error, 1'b1, frame_write, ring_node_id};
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data  = out_data;
    assign ring_req       = request;
    assign ring_addr      = frame_addr;
    assign ring_write     = frame_write;
    assign ring_wdata     = frame_data;
    assign ring_parity    = frame_parity;

endmodule
