// ----------------------------------------------------------------------
// upset_tb.sv  single upsets forced into the slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Releases before 1.3 have one initialization controller and one
// quiesce flop
`ifdef RELEASE_1_1
`define NO_INIT_TWIN
`define NO_QUIESCE_TWIN
`elsif RELEASE_1_2
`define NO_INIT_TWIN
`define NO_QUIESCE_TWIN
`endif

// Releases before 1.4 have one sent register pair at each port
`ifdef RELEASE_1_1
`define NO_SENT_TWIN
`elsif RELEASE_1_2
`define NO_SENT_TWIN
`elsif RELEASE_1_3
`define NO_SENT_TWIN
`endif

module upset_tb;

    localparam real CLK_PERIOD  = 1.176;
    localparam real RING_PERIOD = 10.0;
    localparam real SKEW        = 0.1;
    localparam int  NODE        = 3;
    localparam int  RESET_LOW   = 8;
    localparam int  INIT_LIMIT  = 600;
    localparam int  SETUP_LIMIT = 400;
    localparam int  DRAIN_LIMIT = 2000;
    localparam int  SETTLE      = 200;
    localparam int  REQUESTS    = 12;
    localparam int  RING_LIMIT  = 50;

    localparam bit [7:0] REG_STATUS      = 8'h01;
    localparam bit [7:0] REG_CONTROL     = 8'h02;
    localparam bit [7:0] REG_INJECT      = 8'h03;
    localparam bit [7:0] REG_MISMATCHES  = 8'h04;
    localparam bit [7:0] REG_REPLAYS     = 8'h05;
    localparam bit [7:0] REG_FATAL_CAUSE = 8'h0B;

    localparam int OP_READ_SHARED = 0;
    localparam int OP_READ_UNIQUE = 1;
    localparam int OP_WRITE_BACK  = 3;

    localparam int GRANT_INVALID = 0;
    localparam int GRANT_SHARED  = 1;
    localparam int GRANT_UNIQUE  = 2;
    localparam int SOURCE_NONE   = 0;
    localparam int SOURCE_L3     = 1;
    localparam int SOURCE_CORE   = 2;

    localparam int SET_FIRST = 0;
    localparam int SET_HELD  = 40;
    localparam int SET_OTHER = 48;
    localparam int SET_UPPER = 256;
    localparam int SLOT_FREE = 5;

    localparam int CMP_CODE_WIDTH = 29;
    localparam int SNP_CODE_WIDTH = 72;
    localparam int L3_CODE_WIDTH  = 67;
    localparam int REQUEST_CODE_WIDTH = 70;

    localparam int STATE_SHARED = 1;

    localparam int SNOOP_INV            = 1;
    localparam int SNOOP_SHARED_FORWARD = 2;
    localparam int SNOOP_INV_FORWARD    = 3;

    localparam bit [31:0] INJECT_REQUEST  = 32'h001;
    localparam bit [31:0] INJECT_SINGLE   = 32'h004;
    localparam bit [31:0] INJECT_DOUBLE   = 32'h008;
    localparam bit [31:0] INJECT_RESPONSE = 32'h080;

    localparam bit [31:0] CAUSE_DIRECTORY = 32'h004;
    localparam bit [31:0] CAUSE_RECORD    = 32'h008;
    localparam bit [31:0] CAUSE_STATUS    = 32'h010;
    localparam bit [31:0] CAUSE_PORT      = 32'h020;
    localparam bit [31:0] CAUSE_TWIN      = 32'h040;
    localparam bit [31:0] CAUSE_FLAG_A    = 32'h080;
    localparam bit [31:0] CAUSE_FLAG_B    = 32'h100;

    // ==================================================================
    // Design
    // ==================================================================

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         completion_ready = 1'b1;
    logic         snoop_ready = 1'b1;
    logic         l3_ready = 1'b1;

    logic         req_valid = 1'b0;
    logic [79:0]  req_data = '0;
    wire          req_ready;
    logic         srsp_valid = 1'b0;
    logic [23:0]  srsp_data = '0;
    wire          srsp_ready;
    wire          cmp_valid;
    wire  [31:0]  cmp_data;
    wire          snp_valid;
    wire  [63:0]  snp_data;
    wire          l3_valid;
    wire  [63:0]  l3_data;
    wire          fill_out_valid;
    wire  [287:0] fill_out_data;
    wire          fault_fatal;
    wire          fault_replay;
    wire          fault_ecc;
    logic         ring_in_valid = 1'b0;
    logic [47:0]  ring_in_data = '0;
    wire          ring_out_valid;
    wire  [47:0]  ring_out_data;
    wire  [15:0]  scan_out;

    dir_slice dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .req_valid      (req_valid),
        .req_data       (req_data),
        .req_ready      (req_ready),
        .srsp_valid     (srsp_valid),
        .srsp_data      (srsp_data),
        .srsp_ready     (srsp_ready),
        .cmp_valid      (cmp_valid),
        .cmp_data       (cmp_data),
        .cmp_ready      (completion_ready),
        .snp_valid      (snp_valid),
        .snp_data       (snp_data),
        .snp_ready      (snoop_ready),
        .l3_valid       (l3_valid),
        .l3_data        (l3_data),
        .l3_ready       (l3_ready),
        .fill_in_valid  (1'b0),
        .fill_in_data   (288'd0),
        .fill_out_valid (fill_out_valid),
        .fill_out_data  (fill_out_data),
        .fault_fatal    (fault_fatal),
        .fault_replay   (fault_replay),
        .fault_ecc      (fault_ecc),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (5'(NODE)),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // Clocks
    // The ring clock starts a third of its period late, because the two
    // clocks are asynchronous.
    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(RING_PERIOD / 3);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // ==================================================================
    // Bench state
    // ==================================================================

    // Requests of the running case
    int        request_count = 0;
    int        request_core [REQUESTS];
    int        request_txn [REQUESTS];
    int        request_grant [REQUESTS];
    int        request_source [REQUESTS];
    bit [79:0] request_word [REQUESTS];
    bit        request_taken [REQUESTS];
    int        request_done [REQUESTS];
    int        request_snoop_op [REQUESTS];
    bit [7:0]  request_snoop_targets [REQUESTS];
    int        request_snoops [REQUESTS];
    int        request_l3 [REQUESTS];
    int        offers [$];
    int        offer_current = -1;
    int        next_txn = 1;
    int        offer_late = -1;

    // Snoop responses, held per core until released
    bit [4:0]  response_slot [$];
    bit [1:0]  response_kind [$];
    bit [2:0]  response_core [$];
    bit [7:0]  held_cores = 8'h00;
    bit        response_offered = 1'b0;
    int        snoops = 0;

    // Outcome seen at the ports
    longint    cycle = 0;
    int        write_parity = -1;
    bit        fatal_seen = 1'b0;
    int        replay_rises = 0;
    bit        replay_previous = 1'b0;
    int        stray_completions = 0;
    int        wrong_completions = 0;
    string     completion_note = "";
    int        fatal_cycles = 0;
    int        fatal_outputs = 0;
    int        fatal_takes = 0;
    int        second_mismatches = 0;
    longint    upset_cycle = -1;
    longint    fatal_cycle = -1;
    int        fatal_falls = 0;
    int        core_resets = 0;

    // Outputs checked against the expected decision of each request,
    // and directory writes, in the cases of the coded stores
    bit        outputs_checked = 1'b0;
    int        wrong_snoops = 0;
    int        wrong_l3 = 0;
    string     output_note = "";
    int        upset_writes = 0;
    bit [31:0] expected_cause = 0;

    // Initialization seen at the macros, and the directory entries that
    // were valid at the upset
    bit [255:0] init_rows = '0;
    bit         init_previous = 1'b0;
    bit         init_ended = 1'b0;
    int         late_init_writes = 0;
    int         ready_in_init = 0;
    int         ready_unwritten = 0;
    int         fatal_writes = 0;
    bit         entries_checked = 1'b0;
    bit [63:0]  entries_at_upset [16][256];

    // Requests taken and completed after software has set quiesce
    bit         quiesce_held = 1'b0;
    bit         request_in_quiesce [REQUESTS];
    int         quiesce_takes = 0;
    int         quiesce_completions = 0;

    // FATAL_CAUSE read over the ring right after the upset
    longint     ring_cycle = 0;
    bit         ring_check = 1'b0;
    bit         ring_answered = 1'b0;
    int         ring_answer_cycles = 0;
    int         ring_errors = 0;
    bit [31:0]  ring_cause = 0;

    // Answer and effect of a ring access with an upset held field
    bit         access_checked = 1'b0;
    bit         access_refused = 1'b0;
    int         access_wrong = 0;
    string      access_note = "";

    // Values held by a force, which may not come from an automatic
    // variable
    bit [137:0] upset_word;

    function automatic void clear_case();
        request_count = 0;
        offers.delete();
        offer_current = -1;
        offer_late = -1;
        response_slot.delete();
        response_kind.delete();
        response_core.delete();
        held_cores = 8'h00;
        response_offered = 1'b0;
        snoops = 0;
        write_parity = -1;
        fatal_seen = 1'b0;
        replay_rises = 0;
        replay_previous = 1'b0;
        stray_completions = 0;
        wrong_completions = 0;
        completion_note = "";
        fatal_cycles = 0;
        fatal_outputs = 0;
        fatal_takes = 0;
        second_mismatches = 0;
        upset_cycle = -1;
        fatal_cycle = -1;
        fatal_falls = 0;
        core_resets = 0;
        outputs_checked = 1'b0;
        wrong_snoops = 0;
        wrong_l3 = 0;
        output_note = "";
        upset_writes = 0;
        expected_cause = 0;
        late_init_writes = 0;
        ready_in_init = 0;
        ready_unwritten = 0;
        fatal_writes = 0;
        entries_checked = 1'b0;
        quiesce_held = 1'b0;
        quiesce_takes = 0;
        quiesce_completions = 0;
        ring_check = 1'b0;
        ring_answered = 1'b0;
        ring_answer_cycles = 0;
        ring_errors = 0;
        ring_cause = 0;
        access_checked = 1'b0;
        access_refused = 1'b0;
        access_wrong = 0;
        access_note = "";
    endfunction

    function automatic bit [45:0] make_line(int set, int tag);
        return {34'(tag) ^ 34'h2_4C00_0000, 9'(set), 3'd5};
    endfunction

    function automatic int add_request(int core, int op, bit [45:0] line, int grant, int source);
        int index = request_count++;
        request_core[index]   = core;
        request_txn[index]    = next_txn;
        request_grant[index]  = grant;
        request_source[index] = source;
        request_word[index]   = {18'd0, line, 10'(next_txn), 3'(core), 3'(op)};
        request_taken[index]  = 1'b0;
        request_done[index]   = 0;
        request_snoop_op[index]      = 0;
        request_snoop_targets[index] = 8'h00;
        request_snoops[index]        = 0;
        request_l3[index]            = 0;
        request_in_quiesce[index]    = 1'b0;
        next_txn = next_txn % 1000 + 1;
        return index;
    endfunction

    // A request of a checked case expects the snoop given here, or none
    function automatic void expect_snoop(int index, int op, bit [7:0] targets);
        request_snoop_op[index]      = op;
        request_snoop_targets[index] = targets;
    endfunction

    // The core reuses the transaction identifier of an earlier request
    // that has completed
    function automatic void reuse_txn(int index, int earlier);
        request_txn[index]        = request_txn[earlier];
        request_word[index][15:6] = 10'(request_txn[earlier]);
    endfunction

    function automatic void offer(int index);
        offers.push_back(index);
    endfunction

    // ==================================================================
    // Port monitors
    // ==================================================================

    // Handshakes are read at the rising edge, before any flop of the
    // slice updates, and inputs change at the falling edge.
    always @(posedge clk) begin
        cycle++;
        if (rst_n) begin
            if (req_valid && req_ready === 1'b1) begin
                request_taken[offer_current] = 1'b1;
                if (quiesce_held) begin
                    request_in_quiesce[offer_current] = 1'b1;
                    quiesce_takes++;
                end
                offer_current = -1;
            end
            if (srsp_valid && srsp_ready === 1'b1)
                response_offered = 1'b0;
            if (snp_valid === 1'b1 && snoop_ready) begin
                snoops++;
                for (int core = 0; core < 8; core++)
                    if (snp_data[2 + core]) begin
                        response_slot.push_back(snp_data[14:10]);
                        response_kind.push_back(answer_kind(snp_data[1:0]));
                        response_core.push_back(3'(core));
                    end
                if (outputs_checked)
                    snoop_sent(snp_data);
            end
            if (l3_valid === 1'b1 && l3_ready && outputs_checked)
                l3_sent(l3_data);
            if (cmp_valid === 1'b1 && completion_ready)
                completion(cmp_data);
            // An output presented when the fatal state begins still
            // leaves, and the ports take nothing from then on. Every
            // output is taken in the cycle that presents it.
            if (fault_fatal === 1'b1) begin
                if (!fatal_seen)
                    fatal_cycle = cycle;
                fatal_seen = 1'b1;
                if (fatal_cycles > 0 &&
                    ((cmp_valid === 1'b1 && completion_ready) || (snp_valid === 1'b1 && snoop_ready) ||
                     (l3_valid === 1'b1 && l3_ready)))
                    fatal_outputs++;
                if ((req_valid && req_ready === 1'b1) || (srsp_valid && srsp_ready === 1'b1))
                    fatal_takes++;
                fatal_cycles++;
            end else if (fatal_seen) begin
                fatal_falls++;
            end
            if (fault_replay === 1'b1 && !replay_previous)
                replay_rises++;
            replay_previous = fault_replay === 1'b1;
            if (write_parity < 0 && req_ready === 1'b1)
                write_parity = int'(cycle % 2);
            if (upset_cycle >= 0 && dut.rst === 1'b1)
                core_resets++;
        end
    end

    // SnpShared keeps a shared copy, SnpInv invalidates, and the
    // forwarding forms forward as well
    function automatic bit [1:0] answer_kind(bit [1:0] snoop);
        case (snoop)
            2'd0:    return 2'd1;
            2'd1:    return 2'd0;
            2'd2:    return 2'd3;
            default: return 2'd2;
        endcase
    endfunction

    // A core may reuse the transaction identifier of a request that has
    // completed, so the latest request taken with it is the one answered
    function automatic void completion(bit [31:0] data);
        int index = -1;
        for (int request = 0; request < request_count; request++)
            if (request_taken[request] && request_core[request] == int'(data[2:0]) &&
                request_txn[request] == int'(data[12:3]))
                index = request;
        if (index < 0) begin
            stray_completions++;
            completion_note = $sformatf("completion %h for no request taken", data);
            return;
        end
        request_done[index]++;
        if (request_in_quiesce[index])
            quiesce_completions++;
        if (int'(data[14:13]) != request_grant[index] || int'(data[16:15]) != request_source[index] ||
            data[17] || data[31:18] != 0) begin
            wrong_completions++;
            completion_note = $sformatf("request %0d completed as %h", index, data);
        end
    endfunction

    // The latest request taken with the snoop's line and requester
    function automatic void snoop_sent(bit [63:0] data);
        int index = -1;
        for (int request = 0; request < request_count; request++)
            if (request_taken[request] && request_word[request][61:16] == data[63:18] &&
                request_core[request] == int'(data[17:15]))
                index = request;
        if (index < 0) begin
            wrong_snoops++;
            output_note = $sformatf("snoop %h for no request taken", data);
            return;
        end
        request_snoops[index]++;
        if (request_snoops[index] > 1 || int'(data[1:0]) != request_snoop_op[index] ||
            data[9:2] != request_snoop_targets[index] || request_snoop_targets[index] == 0) begin
            wrong_snoops++;
            output_note = $sformatf("request %0d snooped as %h", index, data);
        end
    endfunction

    function automatic void l3_sent(bit [63:0] data);
        int index = -1;
        for (int request = 0; request < request_count; request++)
            if (request_taken[request] && request_core[request] == int'(data[50:48]) &&
                request_txn[request] == int'(data[60:51]))
                index = request;
        if (index < 0) begin
            wrong_l3++;
            output_note = $sformatf("L3 request %h for no request taken", data);
            return;
        end
        request_l3[index]++;
        if (request_l3[index] > 1 || request_source[index] != SOURCE_L3 ||
            request_word[index][61:16] != data[47:2] || data[1:0] != 0) begin
            wrong_l3++;
            output_note = $sformatf("request %0d sent L3 request %h", index, data);
        end
    endfunction

    // Directory writes at the wrappers of both halves. The upset is
    // forced just after an edge, so every edge counted here follows it.
    for (genvar way = 0; way < 8; way++) begin : g_writes
        always @(posedge clk) begin
            if (rst_n && upset_cycle >= 0) begin
                if (dut.u_array.g_way[way].u_half0.ce === 1'b1 && dut.u_array.g_way[way].u_half0.we === 1'b1)
                    upset_writes++;
                if (dut.u_array.g_way[way].u_half1.ce === 1'b1 && dut.u_array.g_way[way].u_half1.we === 1'b1)
                    upset_writes++;
            end
            if (rst_n && fault_fatal === 1'b1) begin
                if (dut.u_array.g_way[way].u_half0.ce === 1'b1 && dut.u_array.g_way[way].u_half0.we === 1'b1)
                    fatal_writes++;
                if (dut.u_array.g_way[way].u_half1.ce === 1'b1 && dut.u_array.g_way[way].u_half1.we === 1'b1)
                    fatal_writes++;
            end
        end
    end

    // Rows written by initialization since the last core reset. After
    // an upset, a request port that is ready while initialization writes
    // or before every row has been written is counted, and so is any
    // initialization write after the enable has fallen once.
    always @(posedge clk) begin
        if (!rst_n || dut.rst === 1'b1) begin
            init_rows     = '0;
            init_previous = 1'b0;
            init_ended    = 1'b0;
        end else begin
            if (dut.u_array.init_en === 1'b1) begin
                init_rows[dut.u_array.init_row] = 1'b1;
                if (init_ended)
                    late_init_writes++;
            end else if (init_previous) begin
                init_ended = 1'b1;
            end
            init_previous = dut.u_array.init_en === 1'b1;
            if (upset_cycle >= 0 && req_ready === 1'b1) begin
                if (dut.u_array.init_en === 1'b1)
                    ready_in_init++;
                else if (!(&init_rows))
                    ready_unwritten++;
            end
        end
    end

    // Model contents of the directory macros, way by way
    for (genvar way = 0; way < 8; way++) begin : g_macros
        function automatic bit [63:0] word(bit half, int row);
            if (half)
                return dut.u_array.g_way[way].u_half1.u_ram.mem[row];
            return dut.u_array.g_way[way].u_half0.u_ram.mem[row];
        endfunction

        task automatic preload(bit half, int row, bit [63:0] value);
            if (half)
                dut.u_array.g_way[way].u_half1.u_ram.mem[row] = value;
            else
                dut.u_array.g_way[way].u_half0.u_ram.mem[row] = value;
        endtask

        task automatic force_read(bit half);
            if (half)
                force dut.u_array.g_way[way].u_half1.rdata = upset_word[63:0];
            else
                force dut.u_array.g_way[way].u_half0.rdata = upset_word[63:0];
        endtask

        task automatic release_read(bit half);
            if (half)
                release dut.u_array.g_way[way].u_half1.rdata;
            else
                release dut.u_array.g_way[way].u_half0.rdata;
        endtask
    end

    function automatic bit [63:0] macro_word(int way, bit half, int row);
        case (way)
            0:       return g_macros[0].word(half, row);
            1:       return g_macros[1].word(half, row);
            2:       return g_macros[2].word(half, row);
            3:       return g_macros[3].word(half, row);
            4:       return g_macros[4].word(half, row);
            5:       return g_macros[5].word(half, row);
            6:       return g_macros[6].word(half, row);
            default: return g_macros[7].word(half, row);
        endcase
    endfunction

    task automatic preload_macro(int way, bit half, int row, bit [63:0] value);
        case (way)
            0:       g_macros[0].preload(half, row, value);
            1:       g_macros[1].preload(half, row, value);
            2:       g_macros[2].preload(half, row, value);
            3:       g_macros[3].preload(half, row, value);
            4:       g_macros[4].preload(half, row, value);
            5:       g_macros[5].preload(half, row, value);
            6:       g_macros[6].preload(half, row, value);
            default: g_macros[7].preload(half, row, value);
        endcase
    endtask

    // Read data of one macro forced to upset_word, or released
    task automatic force_macro_read(int way, bit half, bit hold);
        case (way)
            0:       if (hold) g_macros[0].force_read(half); else g_macros[0].release_read(half);
            1:       if (hold) g_macros[1].force_read(half); else g_macros[1].release_read(half);
            2:       if (hold) g_macros[2].force_read(half); else g_macros[2].release_read(half);
            3:       if (hold) g_macros[3].force_read(half); else g_macros[3].release_read(half);
            4:       if (hold) g_macros[4].force_read(half); else g_macros[4].release_read(half);
            5:       if (hold) g_macros[5].force_read(half); else g_macros[5].release_read(half);
            6:       if (hold) g_macros[6].force_read(half); else g_macros[6].release_read(half);
            default: if (hold) g_macros[7].force_read(half); else g_macros[7].release_read(half);
        endcase
    endtask

    // A directory word coded at its set and way, data bit i at the i-th
    // Hamming position that is not a power of two
    function automatic bit [63:0] directory_word(bit [56:0] data, int set, int way);
        bit [77:0] columns = {6'b100110, 6'b011001, 6'b010101, 6'b001011,
                              6'b111101, 6'b111000, 6'b110010, 6'b110001, 6'b101010,
                              6'b100101, 6'b100011, 6'b011111, 6'b011010};
        bit [12:0] address = {4'(way), 9'(set)};
        bit [5:0]  check = '0;
        int        position = 3;
        for (int index = 0; index < 57; index++) begin
            while ((position & (position - 1)) == 0)
                position++;
            if (data[index])
                check ^= 6'(position);
            position++;
        end
        for (int index = 0; index < 13; index++)
            if (address[index])
                check ^= columns[index * 6 +: 6];
        return {^{data, check}, check, data};
    endfunction

    function automatic bit entry_valid(bit [63:0] word);
        return (word[36:34] === 3'd1 || word[36:34] === 3'd2) && word[44:37] !== 8'd0;
    endfunction

    function automatic void read_entries();
        for (int macro = 0; macro < 16; macro++)
            for (int row = 0; row < 256; row++)
                entries_at_upset[macro][row] = macro_word(macro / 2, macro % 2, row);
        entries_checked = 1'b1;
    endfunction

    // Drivers
    always @(negedge clk) begin
        if (!rst_n) begin
            req_valid  = 1'b0;
            srsp_valid = 1'b0;
        end else begin
            if (offer_current < 0 && offers.size() != 0)
                offer_current = offers.pop_front();
            req_valid = offer_current >= 0;
            if (offer_current >= 0)
                req_data = request_word[offer_current];

            if (!response_offered) begin
                int chosen;
                chosen = -1;
                foreach (response_core[index])
                    if (chosen < 0 && !held_cores[response_core[index]])
                        chosen = index;
                if (chosen >= 0) begin
                    srsp_data = {14'd0, response_kind[chosen], response_slot[chosen], response_core[chosen]};
                    response_slot.delete(chosen);
                    response_kind.delete(chosen);
                    response_core.delete(chosen);
                    response_offered = 1'b1;
                end
            end
            srsp_valid = response_offered;
        end
    end

    // ==================================================================
    // Register ring
    // ==================================================================

    always @(posedge ring_clk)
        ring_cycle++;

    // The node is alone on the ring, so the first response frame that
    // comes back answers the access.
    task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] write_data,
                               output bit [31:0] read_data, output bit error);
        bit answered = 1'b0;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {write_data, address, 1'b0, 1'b0, write, 5'(NODE)};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        error = 1'b1;
        read_data = '0;
        for (int wait_cycle = 0; wait_cycle < 40 && !answered; wait_cycle++) begin
            @(posedge ring_clk);
            if (ring_out_valid === 1'b1 && ring_out_data[6]) begin
                answered  = 1'b1;
                error     = ring_out_data[7];
                read_data = ring_out_data[47:16];
            end
        end
    endtask

    task automatic reg_read(input bit [7:0] address, output bit [31:0] data, output bit error);
        for (int attempt = 0; attempt < 8; attempt++) begin
            ring_access(1'b0, address, 32'd0, data, error);
            if (!error)
                return;
        end
    endtask

    task automatic reg_write(input bit [7:0] address, input bit [31:0] data, output bit error);
        bit [31:0] unused_data;
        for (int attempt = 0; attempt < 8; attempt++) begin
            ring_access(1'b1, address, data, unused_data, error);
            if (!error)
                return;
        end
    endtask

    // ==================================================================
    // Sequence helpers
    // ==================================================================

    // Leaves rst_n low for the caller to release
    task automatic hold_reset();
        @(negedge clk);
        rst_n = 1'b0;
        clear_case();
        repeat (RESET_LOW) @(negedge clk);
    endtask

    task automatic reset_slice();
        hold_reset();
        rst_n = 1'b1;
        for (int count = 0; count < INIT_LIMIT && write_parity < 0; count++)
            @(posedge clk);
    endtask

    // Returns just after the edge that starts a write cycle
    task automatic next_write_cycle();
        do begin
            @(posedge clk);
            #(SKEW);
        end while (int'((cycle + 1) % 2) != write_parity);
    endtask

    task automatic next_read_cycle();
        do begin
            @(posedge clk);
            #(SKEW);
        end while (int'((cycle + 1) % 2) == write_parity);
    endtask

    task automatic wait_taken(int index, output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            ok = request_taken[index];
        end
        #(SKEW);
    endtask

    task automatic wait_completed(int index, output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            ok = request_done[index] != 0;
        end
        #(SKEW);
    endtask

    task automatic wait_snoops(int count, output bit ok);
        ok = 1'b0;
        for (int wait_cycle = 0; wait_cycle < SETUP_LIMIT && !ok; wait_cycle++) begin
            @(posedge clk);
            ok = snoops >= count;
        end
        #(SKEW);
    endtask

    // Returns just after a falling edge at which the port shows a
    // handshake for the next rising edge
    task automatic wait_request_handshake(output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(negedge clk);
            #(SKEW);
            ok = req_valid && req_ready === 1'b1;
        end
    endtask

    task automatic wait_response_handshake(output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(negedge clk);
            #(SKEW);
            ok = srsp_valid && srsp_ready === 1'b1;
        end
    endtask

    // Request A owns a line of the held set, B reads it, which snoops
    // core 0, whose response is held. C to the same set then waits in
    // the request register, and D to another set is offered behind it.
    task automatic hold_request(input bit offer_behind, output bit ok);
        int request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        int request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        int request_c = add_request(2, OP_READ_SHARED, make_line(SET_HELD, 1), GRANT_UNIQUE, SOURCE_L3);
        int request_d = add_request(3, OP_READ_SHARED, make_line(SET_HELD + 1, 0), GRANT_UNIQUE, SOURCE_L3);
        held_cores = 8'h01;
        offer(request_a);
        wait_completed(request_a, ok);
        if (!ok)
            return;
        offer(request_b);
        wait_snoops(1, ok);
        if (!ok)
            return;
        offer(request_c);
        wait_taken(request_c, ok);
        if (!ok)
            return;
        if (offer_behind)
            offer(request_d);
        repeat (8) @(posedge clk);
        #(SKEW);
        ok = req_ready === 1'b0 && req_valid == offer_behind && !request_taken[request_d];

        // D is otherwise offered once the replay has ended
        if (!offer_behind)
            offer_late = request_d;
    endtask

    // ==================================================================
    // Judgement
    // ==================================================================

    int passed = 0;
    int failed = 0;

    function automatic bit traffic_done();
        if (offer_current >= 0 || offers.size() != 0 || response_offered || response_core.size() != 0)
            return 1'b0;
        for (int index = 0; index < request_count; index++)
            if (request_done[index] == 0)
                return 1'b0;
        return fault_replay !== 1'b1;
    endfunction

    // The case ends in the fatal state or when every request has
    // completed. Completions and faults still arriving after that are
    // counted, and FATAL_CAUSE is read last for that reason.
    // Expected outcome: 0 one replay, 1 fatal with cause bit 5, 2 no fault
    // and every request completed once, 3 fatal with cause bit 6 alone,
    // 4 fatal with cause bits 2 and 6 that falls for one cycle, 5 fatal
    // with the expected cause before the upset reaches a commit, 6 fatal
    // with the expected cause that never falls, 7 fatal with the expected
    // cause at the first edge after the upset, 8 fatal with cause bit 6
    // alone and no initialization write after initialization ended, 9
    // fatal with the expected cause at the second edge after the upset,
    // 10 as 9 with no directory write after the upset, 11 as 8 with bit
    // 6 of FATAL_CAUSE read over the ring within RING_LIMIT ring cycles
    // and no access answered with error, 12 fatal with the expected
    // cause alone, 13 no fault and the ring access answered with error
    // and not performed, 14 fatal with the expected cause alone at the
    // first or second edge after the upset.
    localparam int EXPECT_REPLAY  = 0;
    localparam int EXPECT_PORT    = 1;
    localparam int EXPECT_NONE    = 2;
    localparam int EXPECT_TWIN    = 3;
    localparam int EXPECT_HELD    = 4;
    localparam int EXPECT_STORE   = 5;
    localparam int EXPECT_FLAG    = 6;
    localparam int EXPECT_SELECT  = 7;
    localparam int EXPECT_INIT    = 8;
    localparam int EXPECT_WORD    = 9;
    localparam int EXPECT_CLOSED  = 10;
    localparam int EXPECT_RING    = 11;
    localparam int EXPECT_CAUSE   = 12;
    localparam int EXPECT_REFUSED = 13;
    localparam int EXPECT_PROMPT  = 14;

    task automatic judge(int number, string forced, int expected, bit setup_ok);
        bit [31:0] cause;
        bit [31:0] replays;
        bit [31:0] mismatches;
        bit        error;
        bit        registers_read;
        int        lost = 0;
        int        doubled = 0;
        int        waiting = 0;
        int        unsent_snoops = 0;
        int        valid_entries = 0;
        int        lost_entries = 0;
        string     outcome;
        string     expected_text;
        bit        pass;

        held_cores = 8'h00;
        if (offer_late >= 0) begin
            for (int count = 0; count < SETUP_LIMIT && !fatal_seen && (replay_rises == 0 || fault_replay === 1'b1);
                 count++)
                @(posedge clk);
            offer(offer_late);
        end
        for (int count = 0; count < DRAIN_LIMIT && !fatal_seen && !traffic_done(); count++)
            @(posedge clk);
        repeat (SETTLE) @(posedge clk);

        reg_read(REG_REPLAYS, replays, error);
        registers_read = !error;
        reg_read(REG_MISMATCHES, mismatches, error);
        registers_read = registers_read && !error;
        reg_read(REG_FATAL_CAUSE, cause, error);
        registers_read = registers_read && !error;

        for (int index = 0; index < request_count; index++) begin
            if (request_done[index] > 1)
                doubled++;
            else if (request_taken[index] && request_done[index] == 0)
                lost++;
            else if (!request_taken[index])
                waiting++;
            if (outputs_checked && request_done[index] != 0 && request_snoop_targets[index] != 0 &&
                request_snoops[index] == 0)
                unsent_snoops++;
        end
        if (entries_checked)
            for (int macro = 0; macro < 16; macro++)
                for (int row = 0; row < 256; row++)
                    if (entry_valid(entries_at_upset[macro][row])) begin
                        valid_entries++;
                        if (macro_word(macro / 2, macro % 2, row) != entries_at_upset[macro][row])
                            lost_entries++;
                    end

        if (fatal_seen && upset_cycle >= 0 && fatal_cycle > upset_cycle)
            outcome = $sformatf("fault_fatal at edge %0d after the upset, FATAL_CAUSE 0x%0h, REPLAYS %0d",
                                fatal_cycle - upset_cycle - 1, cause, replays);
        else if (fatal_seen && upset_cycle >= 0)
            outcome = $sformatf("fault_fatal before the upset, FATAL_CAUSE 0x%0h, REPLAYS %0d", cause, replays);
        else if (fatal_seen)
            outcome = $sformatf("fault_fatal, FATAL_CAUSE 0x%0h, REPLAYS %0d", cause, replays);
        else if (replay_rises != 0)
            outcome = $sformatf("%0d replay, MISMATCHES %0d", replay_rises, mismatches);
        else
            outcome = "no fault";
        begin
            int once = 0;
            for (int index = 0; index < request_count; index++)
                once += request_taken[index] && request_done[index] == 1;
            outcome = {outcome, $sformatf(", %0d of %0d requests completed once", once, request_count)};
        end
        if (!fatal_seen) begin
            if (lost)
                outcome = {outcome, $sformatf(", %0d taken and never completed", lost)};
            if (waiting)
                outcome = {outcome, $sformatf(", %0d never taken", waiting)};
            if (fault_replay === 1'b1)
                outcome = {outcome, ", fault_replay still high"};
            else if (replays != replay_rises)
                outcome = {outcome, $sformatf(", REPLAYS %0d for %0d replays seen", replays, replay_rises)};
            if (second_mismatches != 0 && mismatches >= second_mismatches)
                outcome = {outcome, ", a second mismatch on one slot without fault_fatal"};
        end
        if (doubled)
            outcome = {outcome, $sformatf(", %0d completed twice", doubled)};
        if (stray_completions || wrong_completions)
            outcome = {outcome, ", ", completion_note};
        if (fatal_outputs)
            outcome = {outcome, $sformatf(", %0d outputs in the fatal state", fatal_outputs)};
        if (fatal_takes)
            outcome = {outcome, $sformatf(", %0d transfers taken in the fatal state", fatal_takes)};
        if (fatal_falls)
            outcome = {outcome, $sformatf(", fault_fatal low for %0d cycles without rst_n", fatal_falls)};
        if (wrong_snoops || wrong_l3)
            outcome = {outcome, $sformatf(", %0d wrong snoops and %0d wrong L3 requests, last ", wrong_snoops,
                                          wrong_l3), output_note};
        if (outputs_checked && upset_writes)
            outcome = {outcome, $sformatf(", %0d directory writes after the upset", upset_writes)};
        if (core_resets)
            outcome = {outcome, $sformatf(", core reset for %0d cycles without rst_n", core_resets)};
        if (unsent_snoops)
            outcome = {outcome, $sformatf(", %0d completed without their snoops", unsent_snoops)};
        if (late_init_writes)
            outcome = {outcome, $sformatf(", %0d initialization writes after initialization ended",
                                          late_init_writes)};
        if (ready_in_init)
            outcome = {outcome, $sformatf(", req_ready high in %0d cycles of initialization writes",
                                          ready_in_init)};
        if (ready_unwritten)
            outcome = {outcome, $sformatf(", req_ready high for %0d cycles with %0d rows never written",
                                          ready_unwritten, 256 - $countones(init_rows))};
        if (lost_entries)
            outcome = {outcome, $sformatf(", %0d of %0d valid directory entries overwritten", lost_entries,
                                          valid_entries)};
        if (fatal_writes)
            outcome = {outcome, $sformatf(", %0d directory writes in the fatal state", fatal_writes)};
        if (quiesce_takes || quiesce_completions)
            outcome = {outcome, $sformatf(", %0d taken and %0d completed with quiesce written", quiesce_takes,
                                          quiesce_completions)};
        if (ring_check && ring_answered)
            outcome = {outcome, $sformatf(", FATAL_CAUSE 0x%0h over the ring %0d ring cycles after the upset",
                                          ring_cause, ring_answer_cycles)};
        else if (ring_check)
            outcome = {outcome, $sformatf(", FATAL_CAUSE not read in %0d ring cycles", RING_LIMIT)};
        if (ring_check && ring_errors)
            outcome = {outcome, $sformatf(", %0d ring accesses answered with error", ring_errors)};
        if (access_checked)
            outcome = {outcome, access_refused ? ", access answered with error" : ", access answered without error"};
        if (access_note != "")
            outcome = {outcome, access_note};

        case (expected)
            EXPECT_PORT:   pass = fatal_seen && cause[5];
            EXPECT_NONE:   pass = !fatal_seen && replay_rises == 0 && !lost && !waiting;
            EXPECT_TWIN:   pass = fatal_seen && cause == 32'h40 && fatal_cycle == upset_cycle + 3;
            EXPECT_HELD:   pass = fatal_seen && cause == 32'h44;
            EXPECT_STORE:  pass = fatal_seen && cause == expected_cause && upset_writes == 0;
            EXPECT_FLAG:   pass = fatal_seen && cause == expected_cause && upset_writes == 0;
            EXPECT_SELECT: pass = fatal_seen && cause == expected_cause && fatal_cycle == upset_cycle + 2;
            EXPECT_INIT:   pass = fatal_seen && cause == CAUSE_TWIN && fatal_cycle == upset_cycle + 3;
            EXPECT_WORD:   pass = fatal_seen && cause == expected_cause && fatal_cycle == upset_cycle + 3;
            EXPECT_CLOSED: pass = fatal_seen && cause == expected_cause && fatal_cycle == upset_cycle + 3 &&
                                  upset_writes == 0;
            EXPECT_RING:   pass = fatal_seen && cause == CAUSE_TWIN && fatal_cycle == upset_cycle + 3 &&
                                  ring_answered && ring_errors == 0 && ring_cause[6];
            EXPECT_CAUSE:  pass = fatal_seen && cause == expected_cause;
            EXPECT_REFUSED: pass = !fatal_seen && replay_rises == 0 && !lost && !waiting && access_checked &&
                                   access_refused;
            EXPECT_PROMPT: pass = fatal_seen && cause == expected_cause && fatal_cycle > upset_cycle &&
                                  fatal_cycle <= upset_cycle + 3;
            default:       pass = !fatal_seen && replay_rises != 0 && !lost && !waiting;
        endcase
        pass = pass && setup_ok && registers_read && !doubled && !stray_completions && !wrong_completions &&
               !wrong_snoops && !wrong_l3 && !fatal_outputs && !fatal_takes && !core_resets &&
               (fatal_falls == 0 || (expected == EXPECT_HELD && fatal_falls == 1)) &&
               !unsent_snoops && !late_init_writes && !ready_in_init && !ready_unwritten && !lost_entries &&
               !quiesce_completions && !access_wrong;
        if (!fatal_seen && fault_replay !== 1'b1 && replays != replay_rises)
            pass = 1'b0;
        if (!setup_ok)
            outcome = {"setup not reached, ", outcome};
        if (!registers_read)
            outcome = {outcome, ", registers not read"};

        case (expected)
            EXPECT_PORT:   expected_text = "fatal, cause 5";
            EXPECT_NONE:   expected_text = "no fault";
            EXPECT_TWIN:   expected_text = "fatal, cause 6";
            EXPECT_HELD:   expected_text = "fatal back after one cycle, causes 2 and 6";
            EXPECT_STORE:  expected_text = $sformatf("fatal, FATAL_CAUSE 0x%0h, no commit", expected_cause);
            EXPECT_FLAG:   expected_text = $sformatf("fatal held, FATAL_CAUSE 0x%0h", expected_cause);
            EXPECT_SELECT: expected_text = $sformatf("fatal at edge 1, FATAL_CAUSE 0x%0h", expected_cause);
            EXPECT_INIT:   expected_text = "fatal at edge 2, cause 6";
            EXPECT_WORD:   expected_text = $sformatf("fatal at edge 2, FATAL_CAUSE 0x%0h", expected_cause);
            EXPECT_CLOSED: expected_text = $sformatf("fatal at edge 2, FATAL_CAUSE 0x%0h, no commit", expected_cause);
            EXPECT_RING:   expected_text = "fatal at edge 2, cause 6 read over the ring";
            EXPECT_CAUSE:  expected_text = $sformatf("fatal, FATAL_CAUSE 0x%0h", expected_cause);
            EXPECT_REFUSED: expected_text = "error answer, not performed";
            EXPECT_PROMPT: expected_text = $sformatf("fatal by edge 2, FATAL_CAUSE 0x%0h", expected_cause);
            default:       expected_text = "replay";
        endcase
        $display("UPSET case %0d %s | %s | %s | %s", number, pass ? "PASS" : "FAIL", forced, expected_text,
                 outcome);
        if (pass)
            passed++;
        else
            failed++;
    endtask

    // ==================================================================
    // Cases
    // ==================================================================

    // A forced flop keeps its value after the release until its next
    // clock edge, so flops are released just before the edge that
    // samples them and nets just after it.

    // Port ready forced high for one write cycle while C waits, with D
    // offered, so the port takes D while neither copy has room
    task automatic case_port_ready();
        bit ok;
        reset_slice();
        hold_request(1'b1, ok);
        if (ok) begin
            next_write_cycle();
            force dut.u_ingress.req_ready = 1'b1;
            @(posedge clk);
            #(SKEW);
            release dut.u_ingress.req_ready;
        end
        judge(1, "req_ready high for one write cycle, C waiting, D offered", EXPECT_PORT, ok);
    endtask

    // One copy's take of A suppressed at its handshake
    task automatic case_request_take(int number, bit leader);
        bit ok;
        int request_a;
        reset_slice();
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        offer(request_a);
        offer(add_request(4, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3));
        offer(add_request(5, OP_READ_SHARED, make_line(SET_HELD + 3, 0), GRANT_UNIQUE, SOURCE_L3));
        wait_request_handshake(ok);
        if (ok) begin
            if (leader)
                force dut.u_ingress.lead_take = 1'b0;
            else
                force dut.u_ingress.check_take = 1'b0;
            @(posedge clk);
            #(SKEW);
            if (leader)
                release dut.u_ingress.lead_take;
            else
                release dut.u_ingress.check_take;
        end
        judge(number, leader ? "lead_take low at the handshake of A" : "check_take low at the handshake of A",
              EXPECT_PORT, ok);
    endtask

    // The leader copy's take of the snoop response to B suppressed
    task automatic case_response_take();
        bit ok;
        int request_a;
        int request_b;
        reset_slice();
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        held_cores = 8'h01;
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            offer(request_b);
            wait_snoops(1, ok);
        end
        if (ok) begin
            offer(add_request(3, OP_READ_SHARED, make_line(SET_HELD + 1, 0), GRANT_UNIQUE, SOURCE_L3));
            held_cores = 8'h00;
            wait_response_handshake(ok);
        end
        if (ok) begin
            force dut.u_ingress.lead_rsp_take = 1'b0;
            @(posedge clk);
            #(SKEW);
            release dut.u_ingress.lead_rsp_take;
        end
        judge(3, "lead_rsp_take low at the handshake of B's response", EXPECT_PORT, ok);
    endtask

    // The frame flop inverted for the write cycle in which A is taken,
    // so the ready flops open the port again in the read cycle after it
    // with B offered
    task automatic case_frame();
        bit ok;
        reset_slice();
        ok = write_parity >= 0;
        if (ok) begin
            next_write_cycle();
            ok = req_ready === 1'b1;
        end
        if (ok) begin
            offer(add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3));
            offer(add_request(4, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3));
            if (dut.u_ingress.frame_q)
                force dut.u_ingress.frame_q = 1'b0;
            else
                force dut.u_ingress.frame_q = 1'b1;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_ingress.frame_q;
        end
        judge(4, "frame_q inverted for one write cycle, A and B offered", EXPECT_PORT, ok);
    endtask

    // One copy's ready flop forced high for one write cycle while C
    // waits, with D offered. The port stays not ready, so neither copy
    // takes D until both are ready.
    task automatic case_ready_flop(int number, bit leader);
        bit ok;
        reset_slice();
        hold_request(1'b1, ok);
        if (ok) begin
            next_write_cycle();
            if (leader)
                force dut.u_ingress.lead_ready_q = 1'b1;
            else
                force dut.u_ingress.check_ready_q = 1'b1;
            #(CLK_PERIOD - 2 * SKEW);
            if (leader)
                release dut.u_ingress.lead_ready_q;
            else
                release dut.u_ingress.check_ready_q;
        end
        judge(number, leader ? "lead_ready_q high for one write cycle, C waiting, D offered"
                             : "check_ready_q high for one write cycle, C waiting, D offered", EXPECT_NONE, ok);
    endtask

    // The leader copy advances past C while C is blocked, which the
    // comparator must find and replay, once with D offered behind C
    task automatic case_advance(int number, bit offer_behind);
        bit ok;
        reset_slice();
        hold_request(offer_behind, ok);
        if (ok) begin
            next_read_cycle();
            force dut.u_ingress.lead_advance = 1'b1;
            @(posedge clk);
            #(SKEW);
            release dut.u_ingress.lead_advance;
        end
        judge(number, offer_behind ? "lead_advance high for one read cycle, C waiting, D offered"
                                   : "lead_advance high for one read cycle, C waiting", EXPECT_REPLAY, ok);
    endtask

    // ==================================================================
    // Twin comparator cases
    // ==================================================================

    // Upsets go into the first comparator and the first sequence, whose
    // names release 1.0 shares, so the same cases show what a slice
    // without the twins does with them.

    task automatic set_inject(bit [31:0] value, output bit ok);
        bit error;
        reg_write(REG_INJECT, value, error);
        ok = !error;
    endtask

    // Returns just after the first edge that starts a cycle with the
    // comparator's flush flag set
    task automatic wait_flush(output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_compare.flush === 1'b1;
        end
    endtask

    // A owns a line of the held set and B reads it, which snoops core 0,
    // whose response is held. B then waits in the slot that is returned.
    task automatic held_snoop(output int request_b, output int slot, output bit ok);
        int request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        slot = -1;
        held_cores = 8'h01;
        offer(request_a);
        wait_completed(request_a, ok);
        if (!ok)
            return;
        offer(request_b);
        wait_snoops(1, ok);
        if (ok)
            slot = int'(response_slot[0]);
        ok = ok && slot >= 0 && slot < 16;
    endtask

    // Request commit strobe high in the flush cycle of a response
    // mismatch, while the lookup of C is in compare. The flush then
    // rewinds the ingress to C, which its own commit has popped, and the
    // credit counts restart without C's outputs. E is offered after the
    // replay.
    task automatic case_spurious_commit();
        bit ok;
        int request_b;
        int slot;
        int request_c;
        reset_slice();
        held_snoop(request_b, slot, ok);
        if (ok)
            set_inject(INJECT_RESPONSE, ok);
        if (ok) begin
            next_read_cycle();
            request_c = add_request(3, OP_READ_UNIQUE, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3);
            offer(request_c);
            held_cores = 8'h00;
            wait_flush(ok);
            ok = ok && dut.u_compare.lead_req[0] === 1'b1 && dut.u_compare.lead_req[78] === 1'b1;
        end
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_compare.commit_req = 1'b1;
            @(posedge clk);
            #(SKEW);
            release dut.u_compare.commit_req;
            offer_late = add_request(4, OP_READ_SHARED, make_line(SET_HELD + 3, 0), GRANT_UNIQUE, SOURCE_L3);
        end
        judge(10, "u_compare.commit_req high in the flush cycle, C's lookup in compare", EXPECT_TWIN, ok);
    endtask

    // Request commit strobe low at the commit of A's lookup
    task automatic case_dropped_commit();
        bit ok;
        int request_a;
        reset_slice();
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        offer(request_a);
        offer(add_request(4, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3));
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_compare.commit_req === 1'b1 && dut.u_compare.lead_req[78] === 1'b1;
        end
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_compare.commit_req = 1'b0;
            @(posedge clk);
            #(SKEW);
            release dut.u_compare.commit_req;
        end
        judge(11, "u_compare.commit_req low at the commit of A's lookup", EXPECT_TWIN, ok);
    endtask

    // Response commit strobe low at the commit of B's only response
    task automatic case_dropped_response();
        bit ok;
        int request_b;
        int slot;
        reset_slice();
        held_snoop(request_b, slot, ok);
        if (ok) begin
            held_cores = 8'h00;
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_compare.commit_rsp === 1'b1;
            end
        end
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_compare.commit_rsp = 1'b0;
            @(posedge clk);
            #(SKEW);
            release dut.u_compare.commit_rsp;
        end
        judge(12, "u_compare.commit_rsp low at the commit of B's response", EXPECT_TWIN, ok);
    endtask

    // Uncorrectable-entry strobe low when B reads the entry that A wrote
    // with two flipped bits. Without the strobe B is held and never fatal.
    task automatic case_uncorrectable();
        bit ok;
        int request_a;
        reset_slice();
        set_inject(INJECT_DOUBLE, ok);
        if (ok) begin
            request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
            offer(request_a);
            wait_completed(request_a, ok);
        end
        if (ok) begin
            offer(add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE));
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_compare.dir_uncorrectable === 1'b1;
            end
        end
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_compare.dir_uncorrectable = 1'b0;
            @(posedge clk);
            #(SKEW);
            release dut.u_compare.dir_uncorrectable;
        end
        judge(13, "u_compare.dir_uncorrectable low at B's read of a double-bit entry", EXPECT_TWIN, ok);
    endtask

    // Flush flag low in the flush cycle of a mismatch on A's lookup
    task automatic case_flush();
        bit ok;
        reset_slice();
        set_inject(INJECT_REQUEST, ok);
        if (ok) begin
            offer(add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3));
            offer(add_request(4, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3));
            wait_flush(ok);
        end
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_compare.flush_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_compare.flush_q;
        end
        judge(14, "u_compare.flush_q low in the flush cycle of A's mismatch", EXPECT_TWIN, ok);
    endtask

    // Flush fields change only the marks, so each case needs a second
    // mismatch on B's slot, which must then be fatal. In the request
    // flush cases a stray response mismatches first and starts a
    // replay, the replay of B's slot mismatches next and must mark it,
    // and a mismatch on B's response then follows.
    task automatic case_request_flush(int number, int field);
        bit    ok;
        int    request_b;
        int    slot;
        string forced;
        reset_slice();
        held_snoop(request_b, slot, ok);
        if (ok)
            set_inject(INJECT_REQUEST | INJECT_RESPONSE, ok);
        if (ok) begin
            response_slot.push_back(5'(slot + 9));
            response_kind.push_back(2'd1);
            response_core.push_back(3'd5);
            ok = 1'b0;
            for (int flushes = 0; flushes < 2 && !ok; flushes++) begin
                bit found;
                wait_flush(found);
                if (!found)
                    break;
                ok = dut.u_compare.flush_req === 1'b1 && dut.u_compare.flush_req_replay === 1'b1;
            end
            ok = ok && dut.u_compare.flush_req_slot === 5'(slot);
        end
        if (ok) begin
            upset_cycle = cycle;
            case (field)
                0: force dut.u_compare.req_q = 1'b0;
                1: force dut.u_compare.req_replay_q = 1'b0;
                default: begin
                    upset_word = 138'(5'(slot) ^ 5'd1);
                    force dut.u_compare.req_slot_q = upset_word[4:0];
                end
            endcase
            #(CLK_PERIOD - 2 * SKEW);
            case (field)
                0: release dut.u_compare.req_q;
                1: release dut.u_compare.req_replay_q;
                default: release dut.u_compare.req_slot_q;
            endcase
            for (int count = 0; count < SETUP_LIMIT && !fatal_seen && fault_replay !== 1'b0; count++)
                @(posedge clk);
            if (!fatal_seen) begin
                set_inject(INJECT_RESPONSE, ok);
                second_mismatches = 3;
            end
        end
        case (field)
            0: forced = "u_compare.req_q low in the flush of B's slot replay mismatch";
            1: forced = "u_compare.req_replay_q low in the flush of B's slot replay mismatch";
            default: forced = "u_compare.req_slot_q bit 0 inverted in the flush of B's slot replay mismatch";
        endcase
        expected_cause = CAUSE_STATUS | CAUSE_TWIN;
        judge(number, forced, field == 2 ? EXPECT_SELECT : EXPECT_TWIN, ok);
    endtask

    // In the response flush cases B's response mismatches first and must
    // mark B's slot, and the replay of the slot then mismatches.
    task automatic case_response_flush(int number, int field);
        bit    ok;
        int    request_b;
        int    slot;
        string forced;
        reset_slice();
        held_snoop(request_b, slot, ok);
        if (ok)
            set_inject(INJECT_REQUEST | INJECT_RESPONSE, ok);
        if (ok) begin
            held_cores = 8'h00;
            wait_flush(ok);
            ok = ok && dut.u_compare.flush_rsp === 1'b1 && dut.u_compare.flush_rsp_busy === 1'b1 &&
                 dut.u_compare.flush_rsp_slot === 5'(slot);
        end
        if (ok) begin
            upset_cycle = cycle;
            case (field)
                0: force dut.u_compare.rsp_q = 1'b0;
                1: force dut.u_compare.rsp_busy_q = 1'b0;
                default: begin
                    upset_word = 138'(5'(slot) ^ 5'd1);
                    force dut.u_compare.rsp_slot_q = upset_word[4:0];
                end
            endcase
            #(CLK_PERIOD - 2 * SKEW);
            case (field)
                0: release dut.u_compare.rsp_q;
                1: release dut.u_compare.rsp_busy_q;
                default: release dut.u_compare.rsp_slot_q;
            endcase
            second_mismatches = 2;
        end
        case (field)
            0: forced = "u_compare.rsp_q low in the flush of B's response mismatch";
            1: forced = "u_compare.rsp_busy_q low in the flush of B's response mismatch";
            default: forced = "u_compare.rsp_slot_q bit 0 inverted in the flush of B's response mismatch";
        endcase
        expected_cause = CAUSE_STATUS | CAUSE_TWIN;
        judge(number, forced, field == 2 ? EXPECT_SELECT : EXPECT_TWIN, ok);
    endtask

    // ==================================================================
    // Twin replay sequence cases
    // ==================================================================

    // B waits in its slot while D mismatches at its lookup, so the
    // replay must restore B's slot before B's response is let through.
    task automatic replay_with_slot(output int slot, output bit ok);
        int request_b;
        held_snoop(request_b, slot, ok);
        if (ok)
            set_inject(INJECT_REQUEST, ok);
        if (ok) begin
            offer(add_request(3, OP_READ_SHARED, make_line(SET_HELD + 1, 0), GRANT_UNIQUE, SOURCE_L3));
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_replay.replay_q === 1'b1;
            end
        end
    endtask

    // Returns just after the edge that starts the cycle in which the
    // sequence decodes the status of the given slot
    task automatic wait_slot_read(int slot, output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_replay.pending_q === 1'b1 && dut.u_replay.pending_slot_q === 5'(slot);
        end
    endtask

    task automatic wait_slot_event(int slot, output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_replay.event_q === 1'b1 && dut.u_replay.event_slot_q === 5'(slot);
        end
    endtask

    // Replay flag low in the first cycle of the replay
    task automatic case_replay_flag();
        bit ok;
        int slot;
        reset_slice();
        replay_with_slot(slot, ok);
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_replay.replay_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.replay_q;
        end
        judge(21, "u_replay.replay_q low in the first cycle of the replay", EXPECT_TWIN, ok);
    endtask

    // Scanning flag low in the first cycle of the replay
    task automatic case_scanning();
        bit ok;
        int slot;
        reset_slice();
        replay_with_slot(slot, ok);
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_replay.scanning_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.scanning_q;
        end
        judge(22, "u_replay.scanning_q low in the first cycle of the replay", EXPECT_TWIN, ok);
    endtask

    // Scan slot bit 4 inverted before B's slot is read, so the scan
    // passes over it
    task automatic case_scan_slot();
        bit ok;
        int slot;
        reset_slice();
        replay_with_slot(slot, ok);
        ok = ok && dut.u_replay.scan_slot_q === 5'(slot);
        if (ok) begin
            upset_word = 138'(5'(slot) ^ 5'd16);
            upset_cycle = cycle;
            force dut.u_replay.scan_slot_q = upset_word[4:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.scan_slot_q;
        end
        judge(23, "u_replay.scan_slot_q bit 4 inverted before B's slot is read", EXPECT_TWIN, ok);
    endtask

    // Read flag low while B's slot status is decoded
    task automatic case_read_flag();
        bit ok;
        int slot;
        reset_slice();
        replay_with_slot(slot, ok);
        if (ok)
            wait_slot_read(slot, ok);
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_replay.pending_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.pending_q;
        end
        judge(24, "u_replay.pending_q low while B's slot is read", EXPECT_TWIN, ok);
    endtask

    // Read slot bit inverted while B's slot status is decoded, so the
    // status of a free slot is read with B's record. The status is
    // expected at the twin's slot, so the read is uncorrectable at once.
    task automatic case_read_slot(int number, int bit_index);
        bit ok;
        int slot;
        reset_slice();
        expected_cause = CAUSE_STATUS | CAUSE_TWIN;
        replay_with_slot(slot, ok);
        if (ok)
            wait_slot_read(slot, ok);
        ok = ok && dut.u_replay.status_live[slot ^ (1 << bit_index)] === 1'b0;
        if (ok) begin
            upset_word = 138'(5'(slot) ^ 5'(1 << bit_index));
            upset_cycle = cycle;
            force dut.u_replay.pending_slot_q = upset_word[4:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.pending_slot_q;
        end
        judge(number, $sformatf("u_replay.pending_slot_q bit %0d inverted while B's slot is read, slot %0d free",
                                bit_index, slot ^ (1 << bit_index)), EXPECT_SELECT, ok);
    endtask

    // Drain count bit 3 inverted at 8, so the count stops at zero
    task automatic case_drain();
        bit ok;
        int slot;
        reset_slice();
        replay_with_slot(slot, ok);
        if (ok) begin
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_replay.drain_q === 4'd8;
            end
        end
        if (ok) begin
            upset_word = 138'(dut.u_replay.drain_q ^ 4'd8);
            upset_cycle = cycle;
            force dut.u_replay.drain_q = upset_word[3:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.drain_q;
        end
        judge(26, "u_replay.drain_q bit 3 inverted at a count of 8", EXPECT_TWIN, ok);
    endtask

    // Event flag low in the cycle of B's slot replay event: the event
    // is lost
    task automatic case_event_flag();
        bit ok;
        int slot;
        reset_slice();
        replay_with_slot(slot, ok);
        if (ok)
            wait_slot_event(slot, ok);
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_replay.event_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.event_q;
        end
        judge(27, "u_replay.event_q low in B's slot replay event", EXPECT_TWIN, ok);
    endtask

    // Event slot bit 0 inverted in B's slot replay event
    task automatic case_event_slot();
        bit ok;
        int slot;
        reset_slice();
        replay_with_slot(slot, ok);
        if (ok)
            wait_slot_event(slot, ok);
        if (ok) begin
            upset_word = 138'(5'(slot) ^ 5'd1);
            upset_cycle = cycle;
            force dut.u_replay.event_slot_q = upset_word[4:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.event_slot_q;
        end
        judge(28, "u_replay.event_slot_q bit 0 inverted in B's slot replay event", EXPECT_TWIN, ok);
    endtask

    // Event record bit 6, the lowest bit of B's transaction identifier,
    // inverted in B's slot replay event: the event is altered
    task automatic case_event_record();
        bit         ok;
        int         slot;
        reset_slice();
        replay_with_slot(slot, ok);
        if (ok)
            wait_slot_event(slot, ok);
        if (ok) begin
            upset_word = dut.u_replay.event_record_q ^ (138'd1 << 6);
            upset_cycle = cycle;
            force dut.u_replay.event_record_q = upset_word;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.event_record_q;
        end
        judge(29, "u_replay.event_record_q bit 6 (txn) inverted in B's slot replay event", EXPECT_TWIN, ok);
    endtask

    // Event status bit 8, completion committed, set in B's slot replay
    // event: the event is altered
    task automatic case_event_status();
        bit ok;
        int slot;
        reset_slice();
        replay_with_slot(slot, ok);
        if (ok)
            wait_slot_event(slot, ok);
        if (ok) begin
            upset_word = 138'(dut.u_replay.event_status_q ^ 10'h100);
            upset_cycle = cycle;
            force dut.u_replay.event_status_q = upset_word[9:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.event_status_q;
        end
        judge(30, "u_replay.event_status_q bit 8 (done) inverted in B's slot replay event", EXPECT_TWIN, ok);
    endtask

    // Sent-completion flag of B's slot set while its status is decoded,
    // so the event that follows is cancelled
    task automatic case_sent_flag();
        bit        ok;
        int        slot;
        reset_slice();
        replay_with_slot(slot, ok);
        if (ok)
            wait_slot_read(slot, ok);
        if (ok) begin
            upset_word = 138'(dut.u_replay.sent_seen_q | (32'd1 << slot));
            upset_cycle = cycle;
            force dut.u_replay.sent_seen_q = upset_word[31:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.sent_seen_q;
        end
        judge(31, "u_replay.sent_seen_q bit of B's slot set while the slot is read", EXPECT_TWIN, ok);
    endtask

    // End-of-replay flag high for one cycle with no replay running
    task automatic case_replay_done();
        bit ok;
        int request_a;
        reset_slice();
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_replay.replay_done_q = 1'b1;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.replay_done_q;
        end
        judge(32, "u_replay.replay_done_q high for one cycle with no replay", EXPECT_TWIN, ok);
    endtask

    // Every fatal flag low for one cycle in the fatal state that B's read
    // of a double-bit entry has raised. E is offered after the upset.
    // Release 1.1 has one flag, so this is a single upset there and a
    // double upset from release 1.2 on.
    task automatic case_fatal_flag();
        bit ok;
        int request_a;
        reset_slice();
        set_inject(INJECT_DOUBLE, ok);
        if (ok) begin
            request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
            offer(request_a);
            wait_completed(request_a, ok);
        end
        if (ok) begin
            offer(add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE));
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                ok = fatal_seen;
            end
            repeat (8) @(posedge clk);
            #(SKEW);
        end
        if (ok) begin
`ifdef RELEASE_1_1
            force dut.u_replay.fatal_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.fatal_q;
`else
            force dut.u_replay.u_fatal_a.flag_q = 1'b0;
            force dut.u_replay.u_fatal_b.flag_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.u_fatal_a.flag_q;
            release dut.u_replay.u_fatal_b.flag_q;
`endif
            offer(add_request(4, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3));
        end
        judge(33, "every fatal flag low for one cycle in the fatal state of a double-bit read",
              EXPECT_HELD, ok);
    endtask

    // ==================================================================
    // Address-checked store cases
    // ==================================================================

    // Each wrong row below holds a clean word of another set or slot, so
    // a code without the address decodes it as B's own. A row address is
    // one net shared by the macros of its store, so the force at one
    // wrapper's port reaches all of them, as a fault of the row address
    // or the half select would. Every request expects the snoops, L3
    // requests and completion of its decision.

    // Returns just after the edge that starts the cycle in which the
    // macros of the set's half are read at the set's row
    task automatic wait_directory_read(int set, bit in_replay, output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            if (set < SET_UPPER)
                ok = dut.u_array.g_way[0].u_half0.ce === 1'b1 && dut.u_array.g_way[0].u_half0.we === 1'b0 &&
                     dut.u_array.g_way[0].u_half0.addr === 8'(set);
            else
                ok = dut.u_array.g_way[0].u_half1.ce === 1'b1 && dut.u_array.g_way[0].u_half1.we === 1'b0 &&
                     dut.u_array.g_way[0].u_half1.addr === 8'(set);
            ok = ok && (fault_replay === 1'b1) == in_replay;
        end
    endtask

    // The address port is a net, so it is released just after the edge
    // that samples it
    task automatic force_directory_row(int set, int other);
        upset_word = 138'(other);
        upset_cycle = cycle;
        if (set < SET_UPPER)
            force dut.u_array.g_way[0].u_half0.addr = upset_word[7:0];
        else
            force dut.u_array.g_way[0].u_half1.addr = upset_word[7:0];
        @(posedge clk);
        #(SKEW);
        if (set < SET_UPPER)
            release dut.u_array.g_way[0].u_half0.addr;
        else
            release dut.u_array.g_way[0].u_half1.addr;
    endtask

    task automatic wait_record_read(int slot, output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = fault_replay === 1'b1 && dut.u_replay.u_rec0.ce === 1'b1 && dut.u_replay.u_rec0.we === 1'b0 &&
                 dut.u_replay.u_rec0.addr === 5'(slot);
        end
    endtask

    task automatic force_record_row(int other);
        upset_word = 138'(other);
        upset_cycle = cycle;
        force dut.u_replay.u_rec0.addr = upset_word[4:0];
        @(posedge clk);
        #(SKEW);
        release dut.u_replay.u_rec0.addr;
    endtask

    // The select is a net that steers one decoder for one cycle
    task automatic force_status_select(int other);
        upset_word = 138'(other);
        upset_cycle = cycle;
        force dut.u_replay.read_slot = upset_word[4:0];
        @(posedge clk);
        #(SKEW);
        release dut.u_replay.read_slot;
    endtask

    task automatic start_replay(int core, output bit ok);
        set_inject(INJECT_REQUEST, ok);
        if (!ok)
            return;
        offer(add_request(core, OP_READ_SHARED, make_line(SET_HELD + 1, 0), GRANT_UNIQUE, SOURCE_L3));
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = fault_replay === 1'b1;
        end
    endtask

    // A owns a line of a set of the half, and B reads the line of the same
    // tag in another set of the half, which holds nothing. The row is
    // forced at B's read to A's row, where the code without the address
    // gives B a hit on A's entry.
    task automatic case_directory_lookup(int number, int half);
        bit ok;
        int set = SET_HELD + half * SET_UPPER;
        int other = SET_OTHER + half * SET_UPPER;
        int request_a;
        int request_b;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_DIRECTORY;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(other, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(set, 0), GRANT_UNIQUE, SOURCE_L3);
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            offer(request_b);
            wait_directory_read(set, 1'b0, ok);
        end
        if (ok)
            force_directory_row(set, other);
        judge(number, $sformatf("u_half%0d.addr to A's row (set %0d) at B's lookup read of set %0d", half, other, set),
              EXPECT_STORE, ok);
    endtask

    // B's line sits in way 1 of its set behind another line in way 0, and
    // another set holds B's tag in way 0. The row is forced to that set's
    // row at the directory read of B's slot replay, which restores way 1
    // from the record but takes the other ways from the read. F then
    // reads the line of way 0.
    task automatic case_directory_replay();
        bit ok;
        int request_first;
        int request_a;
        int request_c;
        int request_b;
        int request_f;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_DIRECTORY;
        request_first = add_request(5, OP_READ_UNIQUE, make_line(SET_HELD, 1), GRANT_UNIQUE, SOURCE_L3);
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_c = add_request(3, OP_READ_UNIQUE, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        request_f = add_request(6, OP_READ_UNIQUE, make_line(SET_HELD, 1), GRANT_UNIQUE, SOURCE_CORE);
        expect_snoop(request_f, SNOOP_INV_FORWARD, 8'h20);
        offer(request_first);
        wait_completed(request_first, ok);
        if (ok) begin
            offer(request_a);
            wait_completed(request_a, ok);
        end
        if (ok) begin
            offer(request_c);
            wait_completed(request_c, ok);
        end
        if (ok) begin
            held_cores = 8'h01;
            offer(request_b);
            wait_snoops(1, ok);
        end
        if (ok)
            start_replay(2, ok);
        if (ok)
            wait_directory_read(SET_HELD, 1'b1, ok);
        if (ok) begin
            force_directory_row(SET_HELD, SET_OTHER);
            offer_late = request_f;
        end
        judge(36, $sformatf("u_half0.addr to C's row (set %0d) at the read of B's slot replay, F after", SET_OTHER),
              EXPECT_STORE, ok);
    endtask

    // B and C wait for held snoop responses in slots 0 and 1, and the
    // record row is forced to C's slot when the replay reads B's
    task automatic case_record_slot();
        bit ok;
        int request_a;
        int request_owner;
        int request_b;
        int request_c;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_RECORD;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_owner = add_request(3, OP_READ_UNIQUE, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        request_c = add_request(2, OP_READ_SHARED, make_line(SET_OTHER, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_c, SNOOP_SHARED_FORWARD, 8'h08);
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            offer(request_owner);
            wait_completed(request_owner, ok);
        end
        if (ok) begin
            held_cores = 8'h09;
            offer(request_b);
            offer(request_c);
            wait_snoops(2, ok);
            ok = ok && response_slot[0] == 0 && response_slot[1] == 1;
        end
        if (ok)
            start_replay(4, ok);
        if (ok)
            wait_record_read(0, ok);
        if (ok)
            force_record_row(1);
        judge(37, "u_rec0.addr to C's slot 1 at the replay read of B's slot 0 record", EXPECT_STORE, ok);
    endtask

    // P, B's earlier request with the same core, transaction and line,
    // left its record in slot 1 while H held slot 0. B then waits in
    // slot 0 with a record that differs from P's only in the saved
    // codeword, way use, targets and L3 flag, so the forced row restores
    // the codeword that P saved instead of B's.
    task automatic case_record_restore();
        bit ok;
        int request_owner;
        int request_h;
        int request_p;
        int request_back;
        int request_a;
        int request_b;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_RECORD;
        request_owner = add_request(3, OP_READ_UNIQUE, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        request_h = add_request(4, OP_READ_SHARED, make_line(SET_OTHER, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_h, SNOOP_SHARED_FORWARD, 8'h08);
        request_p = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_back = add_request(1, OP_WRITE_BACK, make_line(SET_HELD, 0), GRANT_INVALID, SOURCE_NONE);
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        reuse_txn(request_b, request_p);
        offer(request_owner);
        wait_completed(request_owner, ok);
        if (ok) begin
            held_cores = 8'h08;
            offer(request_h);
            wait_snoops(1, ok);
            ok = ok && response_slot[0] == 0;
        end
        if (ok) begin
            offer(request_p);
            wait_completed(request_p, ok);
        end
        if (ok) begin
            held_cores = 8'h00;
            wait_completed(request_h, ok);
        end
        if (ok) begin
            offer(request_back);
            wait_completed(request_back, ok);
        end
        if (ok) begin
            offer(request_a);
            wait_completed(request_a, ok);
        end
        if (ok) begin
            held_cores = 8'h01;
            offer(request_b);
            wait_snoops(2, ok);
            ok = ok && response_slot[0] == 0;
        end
        if (ok)
            start_replay(2, ok);
        if (ok)
            wait_record_read(0, ok);
        if (ok)
            force_record_row(1);
        judge(38, "u_rec0.addr to slot 1, P's record of B's request, at the replay read of B's slot 0",
              EXPECT_STORE, ok);
    endtask

    // B's response mismatches, and the mark test of the flush reads the
    // status of a free slot instead of B's
    task automatic case_status_mark();
        bit ok;
        int request_b;
        int slot;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_STATUS;
        held_snoop(request_b, slot, ok);
        if (ok)
            set_inject(INJECT_RESPONSE, ok);
        if (ok) begin
            held_cores = 8'h00;
            wait_flush(ok);
            ok = ok && dut.u_compare.flush_rsp === 1'b1 && dut.u_compare.flush_rsp_busy === 1'b1 &&
                 dut.u_compare.flush_rsp_slot === 5'(slot);
        end
        if (ok)
            force_status_select(SLOT_FREE);
        judge(39, $sformatf("u_replay.read_slot to free slot %0d at the mark test of B's response mismatch",
                            SLOT_FREE), EXPECT_STORE, ok);
    endtask

    // A stray response starts a replay, and the replay of B's slot then
    // mismatches, so the mark test of that flush reads the status of a
    // free slot instead of B's
    task automatic case_status_replay_mark();
        bit ok;
        int request_b;
        int slot;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_STATUS;
        held_snoop(request_b, slot, ok);
        if (ok)
            set_inject(INJECT_REQUEST | INJECT_RESPONSE, ok);
        if (ok) begin
            response_slot.push_back(5'(slot + 9));
            response_kind.push_back(2'd1);
            response_core.push_back(3'd5);
            ok = 1'b0;
            for (int flushes = 0; flushes < 2 && !ok; flushes++) begin
                bit found;
                wait_flush(found);
                if (!found)
                    break;
                ok = dut.u_compare.flush_req === 1'b1 && dut.u_compare.flush_req_replay === 1'b1;
            end
            ok = ok && dut.u_compare.flush_req_slot === 5'(slot);
        end
        if (ok)
            force_status_select(SLOT_FREE);
        judge(40, $sformatf("u_replay.read_slot to free slot %0d at the mark test of B's slot replay mismatch",
                            SLOT_FREE), EXPECT_STORE, ok);
    endtask

    // The replay decodes the status of a free slot for B's
    task automatic case_status_scan();
        bit ok;
        int slot;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_STATUS;
        replay_with_slot(slot, ok);
        if (ok)
            wait_slot_read(slot, ok);
        if (ok)
            force_status_select(SLOT_FREE);
        judge(41, $sformatf("u_replay.read_slot to free slot %0d while the replay decodes B's slot", SLOT_FREE),
              EXPECT_STORE, ok);
    endtask

    // C waits in slot 1 for one of two responses, and the replay takes
    // C's status, with one response received, for B's slot 0
    task automatic case_status_restore();
        bit ok;
        int request_a;
        int request_first;
        int request_second;
        int request_b;
        int request_c;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_STATUS;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_first = add_request(5, OP_READ_SHARED, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        request_second = add_request(6, OP_READ_SHARED, make_line(SET_OTHER, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_second, SNOOP_SHARED_FORWARD, 8'h20);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        request_c = add_request(2, OP_READ_UNIQUE, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        expect_snoop(request_c, SNOOP_INV, 8'h60);
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            offer(request_first);
            wait_completed(request_first, ok);
        end
        if (ok) begin
            offer(request_second);
            wait_completed(request_second, ok);
        end
        if (ok) begin
            held_cores = 8'h41;
            offer(request_b);
            offer(request_c);
            wait_snoops(3, ok);
            ok = ok && response_slot.size() == 2 && response_slot[0] == 0 && response_slot[1] == 1;
        end
        if (ok) begin
            repeat (SETTLE) @(posedge clk);
            start_replay(3, ok);
        end
        if (ok)
            wait_slot_read(0, ok);
        if (ok)
            force_status_select(1);
        judge(42, "u_replay.read_slot to C's slot 1 while the replay decodes B's slot 0", EXPECT_STORE, ok);
    endtask

    // B's read of a double-bit entry is fatal while E's lookup follows one
    // frame behind. One fatal flag is cleared in the cycle in which E is
    // in compare, which commits E if the flag alone holds the slice.
    task automatic case_fatal_commit(int number, int flag);
        bit ok;
        int request_a;
        int request_e;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_DIRECTORY | CAUSE_TWIN | (flag == 0 ? CAUSE_FLAG_B : CAUSE_FLAG_A);
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_e = add_request(4, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3);
        set_inject(INJECT_DOUBLE, ok);
        if (ok) begin
            offer(request_a);
            wait_completed(request_a, ok);
        end
        if (ok) begin
            offer(add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE));
            offer(request_e);
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = fault_fatal === 1'b1 && dut.u_compare.lead_req[0] === 1'b1 &&
                     dut.u_compare.lead_req[78] === 1'b1 && dut.u_compare.lead_req[84:82] === 3'd4;
            end
        end
        if (ok) begin
            upset_cycle = cycle;
`ifdef RELEASE_1_1
            force dut.u_replay.fatal_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.fatal_q;
`else
            if (flag == 0)
                force dut.u_replay.u_fatal_a.flag_q = 1'b0;
            else
                force dut.u_replay.u_fatal_b.flag_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            if (flag == 0)
                release dut.u_replay.u_fatal_a.flag_q;
            else
                release dut.u_replay.u_fatal_b.flag_q;
`endif
        end
        judge(number, $sformatf("fatal flag %s low for one cycle with E's lookup in compare, fatal by B's read",
                                flag == 0 ? "A" : "B"), EXPECT_FLAG, ok);
    endtask

    // R0 and C0 take a read only when read_q was set by it. Cleared after
    // B's read, it leaves in both A's read of the same set from before
    // A's commit, a clean word at B's address, so the twin of read_q must
    // stop the slice before B commits.
    task automatic case_stale_capture();
        bit ok;
        int request_a;
        int request_b;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_PORT;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            repeat (20) @(posedge clk);
            offer(request_b);
            wait_directory_read(SET_HELD, 1'b0, ok);
        end
        if (ok) begin
            @(posedge clk);
            #(SKEW);
            upset_cycle = cycle;
            force dut.u_array.read_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_array.read_q;
        end
        judge(45, "u_array.read_q low after B's lookup read, R0 keeps A's read of B's set", EXPECT_STORE, ok);
    endtask

    // ==================================================================
    // Cases of the review of release 1.2
    // ==================================================================

    // A, C and E complete from L3 while the completion port is held not
    // ready, so A waits in the port register and C and E in the queue.
    // When the port takes A, the read select moves to E's entry for the
    // cycle in which C's word is loaded. Release 1.1 has no select net,
    // so the decoder input is forced to E's word there instead.
    task automatic case_queue_select();
        bit ok;
        int request_a;
        int request_c;
        int request_e;
        int head;
        reset_slice();
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_c = add_request(3, OP_READ_UNIQUE, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3);
        request_e = add_request(5, OP_READ_UNIQUE, make_line(SET_HELD + 3, 0), GRANT_UNIQUE, SOURCE_L3);
        completion_ready = 1'b0;
        offer(request_a);
        offer(request_c);
        offer(request_e);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_outq.u_cmp.level === 6'd3 && dut.u_outq.u_cmp.valid_a === 1'b1;
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        if (ok) begin
            head = int'(dut.u_outq.u_cmp.head_a[4:0]);
            completion_ready = 1'b1;
            upset_cycle = cycle;
`ifdef RELEASE_1_1
            upset_word = 138'(dut.u_outq.u_cmp.entry[((head + 1) % 32) * CMP_CODE_WIDTH +: CMP_CODE_WIDTH]);
            force dut.u_outq.u_cmp.u_dec.codeword = upset_word[CMP_CODE_WIDTH-1:0];
`else
            upset_word = 138'((head + 1) % 32);
            force dut.u_outq.u_cmp.read_index = upset_word[4:0];
`endif
            @(posedge clk);
            #(SKEW);
`ifdef RELEASE_1_1
            release dut.u_outq.u_cmp.u_dec.codeword;
`else
            release dut.u_outq.u_cmp.read_index;
`endif
        end
        completion_ready = 1'b1;
        judge(46, "completion queue read select to head+1 as the port takes A, C and E queued", EXPECT_PORT, ok);
    endtask

    // Cores 0, 2 and 5 own a line each, and B, C and E read them while the
    // snoop port is held not ready, so B's snoop waits in the port
    // register and C's and E's in the queue. When the port takes B's, the
    // read select moves to E's entry for the cycle in which C's is loaded.
    task automatic case_snoop_select();
        bit ok;
        int owner;
        int reader [3];
        int head;
        int owner_core [3] = '{0, 2, 5};
        int reader_core [3] = '{1, 3, 4};
        int set [3] = '{SET_HELD, SET_HELD + 2, SET_HELD + 3};
        reset_slice();
        outputs_checked = 1'b1;
        ok = 1'b1;
        for (int line = 0; line < 3 && ok; line++) begin
            owner = add_request(owner_core[line], OP_READ_UNIQUE, make_line(set[line], 0), GRANT_UNIQUE,
                                SOURCE_L3);
            offer(owner);
            wait_completed(owner, ok);
        end
        if (ok) begin
            snoop_ready = 1'b0;
            for (int line = 0; line < 3; line++) begin
                reader[line] = add_request(reader_core[line], OP_READ_SHARED, make_line(set[line], 0),
                                           GRANT_SHARED, SOURCE_CORE);
                expect_snoop(reader[line], SNOOP_SHARED_FORWARD, 8'(1 << owner_core[line]));
                offer(reader[line]);
            end
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_outq.u_snp.level === 4'd3 && dut.u_outq.u_snp.valid_a === 1'b1;
            end
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        if (ok) begin
            head = int'(dut.u_outq.u_snp.head_a[2:0]);
            snoop_ready = 1'b1;
            upset_cycle = cycle;
`ifdef RELEASE_1_1
            upset_word = 138'(dut.u_outq.u_snp.entry[((head + 1) % 8) * SNP_CODE_WIDTH +: SNP_CODE_WIDTH]);
            force dut.u_outq.u_snp.u_dec.codeword = upset_word[SNP_CODE_WIDTH-1:0];
`else
            upset_word = 138'((head + 1) % 8);
            force dut.u_outq.u_snp.read_index = upset_word[2:0];
`endif
            @(posedge clk);
            #(SKEW);
`ifdef RELEASE_1_1
            release dut.u_outq.u_snp.u_dec.codeword;
`else
            release dut.u_outq.u_snp.read_index;
`endif
        end
        snoop_ready = 1'b1;
        judge(52, "snoop queue read select to head+1 as the port takes B's, C's and E's queued", EXPECT_PORT, ok);
    endtask

    // B waits in slot 0 for a held snoop response, and C takes slot 1 and
    // completes. The clear of C's completion also lands in slot 0, and a
    // replay then scans slot 0.
    task automatic case_status_clear();
        bit ok;
        int request_b;
        int slot;
        int request_c;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_STATUS;
        held_snoop(request_b, slot, ok);
        ok = ok && slot == 0;
        if (ok) begin
            request_c = add_request(3, OP_READ_UNIQUE, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3);
            offer(request_c);
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_replay.sent_cmp === 1'b1 && dut.u_replay.sent_slot === 5'd1;
            end
        end
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_replay.g_status[0].take_sent = 1'b1;
            @(posedge clk);
            #(SKEW);
            release dut.u_replay.g_status[0].take_sent;
            start_replay(4, ok);
        end
        judge(47, "g_status[0].take_sent high as slot 1's completion leaves, B in slot 0, replay", EXPECT_STORE,
              ok);
    endtask

    // Returns just after the edge that starts a cycle in the fatal state
    // that B's read of a double-bit entry has raised
    task automatic fatal_by_double(output bit ok);
        int request_a;
        set_inject(INJECT_DOUBLE, ok);
        if (ok) begin
            request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
            offer(request_a);
            wait_completed(request_a, ok);
        end
        if (ok) begin
            offer(add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE));
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                ok = fatal_seen;
            end
            repeat (8) @(posedge clk);
            #(SKEW);
        end
    endtask

    // The synchronizer's output flop is a register, so it is released
    // before the edge that samples the reset
    task automatic force_core_reset(bit second);
        upset_cycle = cycle;
`ifdef RELEASE_1_1
        force dut.u_rst_sync.stages = 2'b10;
        #(CLK_PERIOD - 2 * SKEW);
        release dut.u_rst_sync.stages;
`else
        if (second)
            force dut.u_rst_sync_b.stages = 2'b10;
        else
            force dut.u_rst_sync.stages = 2'b10;
        #(CLK_PERIOD - 2 * SKEW);
        if (second)
            release dut.u_rst_sync_b.stages;
        else
            release dut.u_rst_sync.stages;
`endif
    endtask

    // E is offered after the upset and must not be taken
    task automatic case_reset_fatal();
        bit ok;
        reset_slice();
        expected_cause = CAUSE_DIRECTORY;
        fatal_by_double(ok);
        if (ok) begin
            force_core_reset(1'b0);
            offer(add_request(4, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3));
        end
        judge(48, "clk reset synchronizer in reset for one cycle, fatal by a double-bit read", EXPECT_FLAG, ok);
    endtask

    // B reads A's line, so B must still snoop core 0 after the upset
    task automatic case_reset_traffic();
        bit ok;
        int request_a;
        int request_b;
        reset_slice();
        outputs_checked = 1'b1;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            offer(request_b);
            wait_directory_read(SET_HELD, 1'b0, ok);
        end
        if (ok)
            force_core_reset(1'b1);
        judge(49, "clk reset synchronizer in reset for one cycle at B's lookup read of A's line", EXPECT_NONE, ok);
    endtask

    // Flag B's register alone cleared in the fatal state, E offered after
    task automatic case_flag_register();
        bit ok;
        reset_slice();
        expected_cause = CAUSE_DIRECTORY | CAUSE_TWIN | CAUSE_FLAG_A;
        fatal_by_double(ok);
        if (ok) begin
            upset_cycle = cycle;
`ifdef RELEASE_1_1
            force dut.u_replay.fatal_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.fatal_q;
`else
            force dut.u_replay.u_fatal_b.flag_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_replay.u_fatal_b.flag_q;
`endif
            offer(add_request(4, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3));
        end
        judge(51, "fatal flag B's register low for one cycle, fatal by a double-bit read, E after", EXPECT_FLAG, ok);
    endtask

    // ==================================================================
    // Initialization controller cases
    // ==================================================================

    // Once initialization is done, each controller's flags hold their
    // value, so a forced flag keeps it after the release as an upset
    // would. The releases before 1.3 have no twin controller, and its
    // cases do not reach their setup there.
    task automatic force_init_flag(bit twin, bit active, output bit ok);
        ok = 1'b1;
        upset_cycle = cycle;
        if (!twin) begin
            if (active)
                force dut.u_init.active_q = 1'b1;
            else
                force dut.u_init.done_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            if (active)
                release dut.u_init.active_q;
            else
                release dut.u_init.done_q;
        end else begin
`ifdef NO_INIT_TWIN
            ok = 1'b0;
            upset_cycle = -1;
`else
            if (active)
                force dut.u_init_twin.active_q = 1'b1;
            else
                force dut.u_init_twin.done_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            if (active)
                release dut.u_init_twin.active_q;
            else
                release dut.u_init_twin.done_q;
`endif
        end
    endtask

    task automatic force_init_row(bit twin, int flipped, output bit ok);
        ok = 1'b1;
        upset_cycle = cycle;
        if (!twin) begin
            upset_word = 138'(dut.u_init.row_q ^ 8'(1 << flipped));
            force dut.u_init.row_q = upset_word[7:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_init.row_q;
        end else begin
`ifdef NO_INIT_TWIN
            ok = 1'b0;
            upset_cycle = -1;
`else
            upset_word = 138'(dut.u_init_twin.row_q ^ 8'(1 << flipped));
            force dut.u_init_twin.row_q = upset_word[7:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_init_twin.row_q;
`endif
        end
    endtask

    // Returns just after the edge that starts the cycle in which
    // initialization writes the given row
    task automatic wait_init_row(int row, output bit ok);
        ok = 1'b0;
        for (int count = 0; count < INIT_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_array.init_en === 1'b1 && dut.u_array.init_row === 8'(row);
        end
    endtask

    // A owns a line of set 0 and the slice then stands idle. The macros
    // are read at the upset and again at the end, after a second
    // initialization would have run.
    task automatic case_init_idle(int number, bit twin, int change);
        bit    ok;
        int    request_a;
        string name;
        string forced;
        reset_slice();
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_FIRST, 0), GRANT_UNIQUE, SOURCE_L3);
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            repeat (20) @(posedge clk);
            #(SKEW);
            read_entries();
            case (change)
                0:       force_init_flag(twin, 1'b0, ok);
                1:       force_init_flag(twin, 1'b1, ok);
                default: force_init_row(twin, 3, ok);
            endcase
            for (int count = 0; count < INIT_LIMIT && !fatal_seen; count++)
                @(posedge clk);
        end
        name = twin ? "u_init_twin" : "u_init";
        case (change)
            0:       forced = $sformatf("%s.done_q low in operation, idle, A's line owned", name);
            1:       forced = $sformatf("%s.active_q high in operation, idle, A's line owned", name);
            default: forced = $sformatf("%s.row_q bit 3 inverted in operation, idle, A's line owned", name);
        endcase
        judge(number, forced, EXPECT_INIT, ok);
    endtask

    // Core 0 owns X and cores 5 and 6 share Y. B waits for core 3's held
    // response to its snoop, and D's lookup is past its directory read.
    // After the upset P reads X, and Q reads Y for ownership, so each
    // must snoop.
    task automatic case_init_traffic();
        bit ok;
        int request_x;
        int request_first;
        int request_second;
        int request_owner;
        int request_b;
        int request_d;
        int request_p;
        int request_q;
        reset_slice();
        outputs_checked = 1'b1;
        request_x = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_first = add_request(5, OP_READ_SHARED, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        request_second = add_request(6, OP_READ_SHARED, make_line(SET_OTHER, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_second, SNOOP_SHARED_FORWARD, 8'h20);
        request_owner = add_request(3, OP_READ_UNIQUE, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(4, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h08);
        request_d = add_request(7, OP_READ_UNIQUE, make_line(SET_HELD + 3, 0), GRANT_UNIQUE, SOURCE_L3);
        request_p = add_request(2, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_p, SNOOP_SHARED_FORWARD, 8'h01);
        request_q = add_request(1, OP_READ_UNIQUE, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        expect_snoop(request_q, SNOOP_INV, 8'h60);
        offer(request_x);
        wait_completed(request_x, ok);
        if (ok) begin
            offer(request_first);
            wait_completed(request_first, ok);
        end
        if (ok) begin
            offer(request_second);
            wait_completed(request_second, ok);
        end
        if (ok) begin
            offer(request_owner);
            wait_completed(request_owner, ok);
        end
        if (ok) begin
            held_cores = 8'h08;
            offer(request_b);
            wait_snoops(2, ok);
        end
        if (ok) begin
            offer(request_d);
            wait_directory_read(SET_HELD + 3, 1'b0, ok);
        end
        if (ok) begin
            @(posedge clk);
            #(SKEW);
            force_init_flag(1'b0, 1'b0, ok);
            held_cores = 8'h00;
            offer(request_p);
            offer(request_q);
        end
        judge(54, "u_init.done_q low in operation, B held in a slot, D after its read, P, Q after",
              EXPECT_INIT, ok);
    endtask

    // A owns a line of set 0, whose row the first controller's count
    // names once initialization is done. B reads the line after the upset.
    task automatic case_init_enable();
        bit ok;
        int request_a;
        int request_b;
        reset_slice();
        outputs_checked = 1'b1;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_FIRST, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_FIRST, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            repeat (20) @(posedge clk);
            #(SKEW);
            force_init_flag(1'b0, 1'b1, ok);
            repeat (20) @(posedge clk);
            offer(request_b);
        end
        judge(55, "u_init.active_q high in operation, A's line owned, B reads it after", EXPECT_INIT, ok);
    endtask

    // Row 40 of every directory macro holds a clean word of its own set
    // and way from power-up, in way 0 of half 0 a Shared entry of cores 2
    // and 5 for a line that no core holds. Bit 0 of one controller's count
    // is inverted where it names row 40. The first controller's count
    // then writes row 41 in its place. B reads that line for ownership.
    task automatic case_init_count(int number, bit twin);
        bit        ok;
        int        request_b;
        bit [45:0] line = make_line(SET_HELD, 7);
        hold_reset();
        outputs_checked = 1'b1;
        for (int way = 0; way < 8; way++) begin
            preload_macro(way, 1'b0, SET_HELD,
                          directory_word(way == 0 ? {12'd0, 8'h24, 3'(STATE_SHARED), line[45:12]} : 57'd0,
                                         SET_HELD, way));
            preload_macro(way, 1'b1, SET_HELD, directory_word(57'd0, SET_UPPER + SET_HELD, way));
        end
        rst_n = 1'b1;
        wait_init_row(SET_HELD, ok);
        if (ok)
            force_init_row(twin, 0, ok);
        for (int count = 0; count < INIT_LIMIT && write_parity < 0 && !fatal_seen; count++)
            @(posedge clk);
        request_b = add_request(1, OP_READ_UNIQUE, line, GRANT_UNIQUE, SOURCE_L3);
        offer(request_b);
        judge(number, $sformatf("%s.row_q bit 0 inverted at row 40 in initialization, row 40 preloaded",
                                twin ? "u_init_twin" : "u_init"), EXPECT_INIT, ok);
    endtask

    // B misses in set 0 and is in flight at the upset, past its directory
    // read or at its commit. C then reads B's line and must snoop core 1.
    task automatic case_init_in_flight(int number, bit active, bit at_commit);
        bit ok;
        int request_b;
        int request_c;
        reset_slice();
        outputs_checked = 1'b1;
        request_b = add_request(1, OP_READ_UNIQUE, make_line(SET_FIRST, 0), GRANT_UNIQUE, SOURCE_L3);
        request_c = add_request(2, OP_READ_SHARED, make_line(SET_FIRST, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_c, SNOOP_SHARED_FORWARD, 8'h02);
        offer(request_b);
        if (at_commit) begin
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_compare.commit_req === 1'b1 && dut.u_compare.lead_req[78] === 1'b1 &&
                     dut.u_compare.lead_req[84:82] === 3'd1;
            end
        end else begin
            wait_directory_read(SET_FIRST, 1'b0, ok);
            if (ok) begin
                @(posedge clk);
                #(SKEW);
            end
        end
        if (ok) begin
            force_init_flag(1'b0, active, ok);
            offer(request_c);
        end
        judge(number, $sformatf("u_init.%s %s of B's miss in set 0, C reads it after",
                                active ? "active_q high" : "done_q low", at_commit ? "at the commit" : "after the read"),
              EXPECT_INIT, ok);
    endtask

    // ==================================================================
    // Unchecked words at the L3 queue and the ingress reload
    // ==================================================================

    // A, C and E miss while the L3 port is held not ready, so A's L3
    // request waits in the port register and C's and E's in the queue.
    // When the port takes A's, the read select moves to E's entry for the
    // cycle in which C's is loaded.
    task automatic case_l3_select();
        bit ok;
        int head;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_PORT;
        l3_ready = 1'b0;
        offer(add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3));
        offer(add_request(3, OP_READ_UNIQUE, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3));
        offer(add_request(5, OP_READ_UNIQUE, make_line(SET_HELD + 3, 0), GRANT_UNIQUE, SOURCE_L3));
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_outq.u_l3.level === 4'd3 && dut.u_outq.u_l3.valid_a === 1'b1;
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        if (ok) begin
            head = int'(dut.u_outq.u_l3.head_a[2:0]);
            l3_ready = 1'b1;
            upset_cycle = cycle;
`ifdef RELEASE_1_1
            upset_word = 138'(dut.u_outq.u_l3.entry[((head + 1) % 8) * L3_CODE_WIDTH +: L3_CODE_WIDTH]);
            force dut.u_outq.u_l3.u_dec.codeword = upset_word[L3_CODE_WIDTH-1:0];
`else
            upset_word = 138'((head + 1) % 8);
            force dut.u_outq.u_l3.read_index = upset_word[2:0];
`endif
            @(posedge clk);
            #(SKEW);
`ifdef RELEASE_1_1
            release dut.u_outq.u_l3.u_dec.codeword;
`else
            release dut.u_outq.u_l3.read_index;
`endif
        end
        l3_ready = 1'b1;
        judge(65, "L3 queue read select to head+1 as the port takes A's, C's and E's queued", EXPECT_WORD, ok);
    endtask

    // A mismatch on A's lookup rewinds both ingress copies to A, which
    // each reloads from its retained word once the replay has ended. Two
    // bits of the leader's word, A's transaction bits 0 and 1, are
    // inverted in the cycle of that reload.
    task automatic case_retained_reload();
        bit ok;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_PORT;
        set_inject(INJECT_REQUEST, ok);
        if (ok) begin
            offer(add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3));
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = replay_rises != 0 && dut.u_ingress.lead_reload === 1'b1;
            end
            ok = ok && dut.u_ingress.u_req_lead.issue[2:0] === 3'd0;
        end
        if (ok) begin
            upset_word = 138'(dut.u_ingress.u_req_lead.g_word[0].word_q ^ (70'd3 << 6));
            upset_cycle = cycle;
            force dut.u_ingress.u_req_lead.g_word[0].word_q = upset_word[REQUEST_CODE_WIDTH-1:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_ingress.u_req_lead.g_word[0].word_q;
        end
        judge(66, "leader's retained word of A, two bits inverted at its reload after a replay", EXPECT_WORD,
              ok);
    endtask

    // ==================================================================
    // Quiesce flop, its twin and the ring's ready
    // ==================================================================

    // The quiesce flop keeps a forced value after the release, as it
    // would after an upset, and its twin loads the flop's value again at
    // the next edge. Releases before 1.3 have no twin, and its cases do
    // not reach their setup there.
    task automatic force_quiesce(bit twin, bit value, output bit ok);
        ok = 1'b1;
        upset_cycle = cycle;
        upset_word = 138'(value);
        if (!twin) begin
            force dut.u_regs.quiesce = upset_word[0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_regs.quiesce;
        end else begin
`ifdef NO_QUIESCE_TWIN
            ok = 1'b0;
            upset_cycle = -1;
`else
            force dut.u_regs.quiesce_twin = upset_word[0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_regs.quiesce_twin;
`endif
        end
    endtask

    // A to F miss in sets of their own and are offered back to back. The
    // upset comes just after the edge that takes C, with B still in
    // flight and D to F offered behind C.
    task automatic case_quiesce_traffic(int number, bit twin);
        bit ok;
        int request [6];
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_TWIN;
        for (int index = 0; index < 6; index++) begin
            request[index] = add_request(index, OP_READ_UNIQUE, make_line(SET_HELD + index, 0), GRANT_UNIQUE,
                                         SOURCE_L3);
            offer(request[index]);
        end
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(negedge clk);
            #(SKEW);
            ok = offer_current == request[2] && req_valid && req_ready === 1'b1;
        end
        if (ok) begin
            @(posedge clk);
            #(SKEW);
            ok = request_taken[request[2]] && request_taken[request[1]] && request_done[request[1]] == 0;
        end
        if (ok)
            force_quiesce(twin, 1'b1, ok);
        judge(number, $sformatf("u_regs.%s high in operation, B in flight, C just taken, D to F offered",
                                twin ? "quiesce_twin" : "quiesce"), EXPECT_WORD, ok);
    endtask

    // Software writes CONTROL while B waits for a held snoop response,
    // offers C once the write is answered, lets B's response through and
    // reads STATUS until it shows quiesced. The upset comes just after a
    // read edge with C still waiting, so that a port it opened would be
    // ready from the next read edge, where the fatal state must begin.
    task automatic case_quiesce_held(int number, bit twin);
        bit        ok;
        bit        error;
        bit [31:0] status;
        int        request_b;
        int        slot;
        int        request_c;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_TWIN;
        held_snoop(request_b, slot, ok);
        if (ok) begin
            reg_write(REG_CONTROL, 32'd1, error);
            ok = !error;
            quiesce_held = ok;
        end
        if (ok) begin
            request_c = add_request(2, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3);
            offer(request_c);
            held_cores = 8'h00;
            status = '0;
            for (int attempt = 0; attempt < 20 && !status[3]; attempt++) begin
                reg_read(REG_STATUS, status, error);
                if (error)
                    status = '0;
            end
            ok = status[3] && status[9:4] == 0 && request_done[request_b] == 1;
        end
        if (ok) begin
            repeat (20) @(posedge clk);
            next_write_cycle();
            ok = req_valid && offer_current == request_c && req_ready === 1'b0 && !request_taken[request_c];
        end
        if (ok)
            force_quiesce(twin, 1'b0, ok);
        judge(number, $sformatf("u_regs.%s low with quiesce written and STATUS.quiesced read, C waiting",
                                twin ? "quiesce_twin" : "quiesce"), EXPECT_CLOSED, ok);
    endtask

    // A owns a line and the slice stands idle. FATAL_CAUSE is read over
    // the ring from the first ring cycle after the upset. An access
    // answered with error fails the case, but is repeated until RING_LIMIT
    // ring cycles have passed, to show how long the ring refuses.
    task automatic case_init_ring();
        bit        ok;
        bit        error;
        bit [31:0] data;
        longint    start;
        int        request_a;
        reset_slice();
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_FIRST, 0), GRANT_UNIQUE, SOURCE_L3);
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            repeat (20) @(posedge clk);
            #(SKEW);
            ring_check = 1'b1;
            start = ring_cycle;
            force_init_flag(1'b0, 1'b0, ok);
            while (!ring_answered && ring_cycle - start < RING_LIMIT) begin
                ring_access(1'b0, REG_FATAL_CAUSE, 32'd0, data, error);
                if (error) begin
                    ring_errors++;
                end else if (ring_cycle - start <= RING_LIMIT) begin
                    ring_answered      = 1'b1;
                    ring_cause         = data;
                    ring_answer_cycles = int'(ring_cycle - start);
                end
            end
        end
        judge(71, "u_init.done_q low in operation, idle, FATAL_CAUSE read over the ring at once", EXPECT_RING, ok);
    endtask

    // ==================================================================
    // Lost and misdirected writes of the replay record and slot status
    // ==================================================================

    // Returns just after the edge that starts the commit cycle of the
    // core's lookup in the given slot
    task automatic wait_lookup_commit(int core, int slot, output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_compare.commit_req === 1'b1 && dut.u_compare.lead_req[78] === 1'b1 &&
                 dut.u_compare.lead_req[84:82] === 3'(core);
        end
        ok = ok && dut.u_compare.lead_req[7:3] === 5'(slot) && dut.u_replay.write_cycle === 1'b1;
    endtask

    // The four macro models keep their row through the write edge that
    // follows
    task automatic keep_record_row(int row);
        bit [45:0] saved [4];
        saved[0] = dut.u_replay.u_rec0.u_ram.mem[row];
        saved[1] = dut.u_replay.u_rec1.u_ram.mem[row];
        saved[2] = dut.u_replay.u_rec2.u_ram.mem[row];
        saved[3] = dut.u_replay.u_rec3.u_ram.mem[row];
        @(posedge clk);
        #(SKEW);
        dut.u_replay.u_rec0.u_ram.mem[row] = saved[0];
        dut.u_replay.u_rec1.u_ram.mem[row] = saved[1];
        dut.u_replay.u_rec2.u_ram.mem[row] = saved[2];
        dut.u_replay.u_rec3.u_ram.mem[row] = saved[3];
    endtask

    // A owns X and retires from slot 0, whose rows keep A's record. B
    // reads X and waits in slot 0 for core 0's held response, and D then
    // mismatches. The lost write is undone in the four macro models,
    // because a force of the write enable would also stop the slot's
    // epoch from inverting, which a fault in the macros does not. The
    // misdirected write takes row 1, which is free.
    task automatic case_record_write(int number, bit misdirected);
        bit        ok;
        int        request_a;
        int        request_b;
        string     forced;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_RECORD;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        held_cores = 8'h01;
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            offer(request_b);
            wait_lookup_commit(1, 0, ok);
        end
        if (ok) begin
            upset_cycle = cycle;
            if (misdirected) begin
                upset_word = 138'(1);
                force dut.u_replay.u_rec0.addr = upset_word[4:0];
                @(posedge clk);
                #(SKEW);
                release dut.u_replay.u_rec0.addr;
            end else
                keep_record_row(0);
            wait_snoops(1, ok);
        end
        if (ok)
            start_replay(2, ok);
        if (ok)
            read_entries();
        if (misdirected)
            forced = "u_rec0.addr to row 1 at B's lookup commit in slot 0, A's record in row 0, replay";
        else
            forced = "u_rec0 to u_rec3 keep A's record in row 0 at B's lookup commit in slot 0, replay";
        judge(number, forced, EXPECT_CAUSE, ok);
    endtask

    // B waits in slot 0 for a held response, and C takes slot 1 and
    // completes. Slot 1's status flop keeps its word through the clear,
    // so C stays outstanding with its completion committed. D then
    // mismatches before slot 1 is used again, and F reads C's line once
    // the replay has ended.
    task automatic case_status_lost();
        bit ok;
        int request_b;
        int slot;
        int request_c;
        int request_f;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_STATUS;
        held_snoop(request_b, slot, ok);
        ok = ok && slot == 0;
        if (ok) begin
            request_c = add_request(3, OP_READ_UNIQUE, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3);
            offer(request_c);
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_replay.sent_cmp === 1'b1 && dut.u_replay.sent_slot === 5'd1;
            end
        end
        if (ok) begin
            upset_cycle = cycle;
            upset_word = 138'(dut.u_replay.g_status[1].status_q);
            force dut.u_replay.g_status[1].status_q = upset_word[$bits(dut.u_replay.g_status[1].status_q)-1:0];
            @(posedge clk);
            #(SKEW);
            release dut.u_replay.g_status[1].status_q;
            start_replay(4, ok);
        end
        if (ok) begin
            request_f = add_request(5, OP_READ_SHARED, make_line(SET_HELD + 2, 0), GRANT_SHARED, SOURCE_CORE);
            expect_snoop(request_f, SNOOP_SHARED_FORWARD, 8'h08);
            offer_late = request_f;
        end
        judge(74, "g_status[1].status_q held at the clear of C's slot 1, B in slot 0, replay, F after",
              EXPECT_CAUSE, ok);
    endtask

    // ==================================================================
    // Wrong-row read of a directory entry with a single-bit error
    // ==================================================================

    // A owns a line of set 44, and its directory write takes the error
    // of INJECT bit 2 in tag bit 0. B reads the line of set 40 whose tag
    // differs from A's in that bit alone. At B's read the macro of A's
    // way returns its row 44, as its own row decoder would with bit 2
    // inverted, while the other macros read row 40. A fault of the shared
    // row would move every way, and the clean words of the other ways
    // are then uncorrectable at set 40 in release 1.3 already. With
    // traffic, C, D and E miss in sets 41 to 43 around B.
    task automatic case_directory_error(int number, bit traffic);
        bit        ok;
        int        near = SET_HELD ^ 4;
        int        way = -1;
        bit [63:0] stored;
        int        request_a;
        int        request_b;
        string     forced;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_DIRECTORY;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(near, 1), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        set_inject(INJECT_SINGLE, ok);
        if (ok) begin
            offer(request_a);
            wait_completed(request_a, ok);
        end
        if (ok) begin
            for (int index = 0; index < 8; index++)
                if (entry_valid(macro_word(index, 1'b0, near)))
                    way = index;
            stored = way >= 0 ? macro_word(way, 1'b0, near) : '0;
            ok = way >= 0 && stored[0] != request_word[request_a][28];
        end
        if (ok) begin
            if (traffic)
                offer(add_request(2, OP_READ_UNIQUE, make_line(SET_HELD + 1, 0), GRANT_UNIQUE, SOURCE_L3));
            offer(request_b);
            if (traffic) begin
                offer(add_request(3, OP_READ_UNIQUE, make_line(SET_HELD + 2, 0), GRANT_UNIQUE, SOURCE_L3));
                offer(add_request(4, OP_READ_UNIQUE, make_line(SET_HELD + 3, 0), GRANT_UNIQUE, SOURCE_L3));
            end
            wait_directory_read(SET_HELD, 1'b0, ok);
        end
        if (ok) begin
            upset_word = 138'(macro_word(way, 1'b0, near));
            @(posedge clk);
            #(SKEW);
            upset_cycle = cycle;
            force_macro_read(way, 1'b0, 1'b1);
            @(posedge clk);
            #(SKEW);
            force_macro_read(way, 1'b0, 1'b0);
        end
        forced = $sformatf("u_half0 of A's way reads row %0d at B's lookup of set %0d, A's entry with INJECT bit 2",
                           near, SET_HELD);
        judge(number, traffic ? {forced, ", C to E around"} : forced, EXPECT_CAUSE, ok);
    endtask

    // ==================================================================
    // Held fields of a ring access
    // ==================================================================

    // Where the upset lands: the ring node's held frame before the clk
    // domain takes it, the clk domain's copy before the access acts, the
    // read data of the clk domain before the ring node takes it, or the
    // ring node's read data after the acknowledge
    localparam int HELD_FRAME  = 0;
    localparam int HELD_COPY   = 1;
    localparam int HELD_RDATA  = 2;
    localparam int HELD_ANSWER = 3;

    // Access and the field that is upset
    localparam int ACCESS_READ_ADDRESS  = 0;
    localparam int ACCESS_WRITE_ADDRESS = 1;
    localparam int ACCESS_READ_FLAG     = 2;
    localparam int ACCESS_WRITE_FLAG    = 3;
    localparam int ACCESS_WRITE_DATA    = 4;
    localparam int ACCESS_READ_DATA     = 5;

    localparam int FIELD_ADDRESS = 0;
    localparam int FIELD_WRITE   = 1;
    localparam int FIELD_DATA    = 2;

    function automatic string register_name(bit [7:0] address);
        case (address)
            REG_STATUS:  return "STATUS";
            REG_CONTROL: return "CONTROL";
            REG_INJECT:  return "INJECT";
            default:     return $sformatf("register 0x%0h", address);
        endcase
    endfunction

    // One access whose field is inverted at the given place. The fields
    // are flops that keep a forced value after the release, and none of
    // them loads again before the response.
    task automatic upset_ring_access(input bit write, input bit [7:0] address, input bit [31:0] write_data,
                                     input int site, input int field, input int bit_index,
                                     output bit [31:0] read_data, output bit error, output bit [15:0] echo,
                                     output bit answered, output bit ok);
        answered  = 1'b0;
        error     = 1'b1;
        read_data = '0;
        echo      = '0;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {write_data, address, 1'b0, 1'b0, write, 5'(NODE)};
        @(posedge ring_clk);
        #(SKEW);
        ring_in_valid = 1'b0;
        ok = dut.u_ring.request === 1'b1;

        // The clk domain takes the fields at the edge that sets pending,
        // and its read data at the next edge
        if (ok && (site == HELD_COPY || site == HELD_RDATA)) begin
            ok = 1'b0;
            for (int count = 0; count < RING_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_regs.pending === 1'b1;
            end
            if (ok && site == HELD_RDATA) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_regs.ack === 1'b1;
            end
        end else if (ok && site == HELD_ANSWER) begin
            ok = 1'b0;
            for (int count = 0; count < RING_LIMIT && !ok; count++) begin
                @(posedge ring_clk);
                #(SKEW);
                ok = dut.u_ring.response_pending === 1'b1;
            end
        end

        if (ok) begin
            upset_cycle = cycle;
            case (site)
                HELD_FRAME: begin
                    case (field)
                        FIELD_ADDRESS: begin
                            upset_word = 138'(dut.u_ring.frame_addr ^ 8'(1 << bit_index));
                            force dut.u_ring.frame_addr = upset_word[7:0];
                            #(SKEW);
                            release dut.u_ring.frame_addr;
                        end
                        FIELD_WRITE: begin
                            upset_word = 138'(!dut.u_ring.frame_write);
                            force dut.u_ring.frame_write = upset_word[0];
                            #(SKEW);
                            release dut.u_ring.frame_write;
                        end
                        default: begin
                            upset_word = 138'(dut.u_ring.frame_data ^ 32'(1 << bit_index));
                            force dut.u_ring.frame_data = upset_word[31:0];
                            #(SKEW);
                            release dut.u_ring.frame_data;
                        end
                    endcase
                end
                HELD_COPY: begin
                    case (field)
                        FIELD_ADDRESS: begin
                            upset_word = 138'(dut.u_regs.hold_addr ^ 8'(1 << bit_index));
                            force dut.u_regs.hold_addr = upset_word[7:0];
                            #(SKEW);
                            release dut.u_regs.hold_addr;
                        end
                        FIELD_WRITE: begin
                            upset_word = 138'(!dut.u_regs.hold_write);
                            force dut.u_regs.hold_write = upset_word[0];
                            #(SKEW);
                            release dut.u_regs.hold_write;
                        end
                        default: begin
                            upset_word = 138'(dut.u_regs.hold_wdata ^ 12'(1 << bit_index));
                            force dut.u_regs.hold_wdata = upset_word[11:0];
                            #(SKEW);
                            release dut.u_regs.hold_wdata;
                        end
                    endcase
                end
                HELD_RDATA: begin
                    upset_word = 138'(dut.u_regs.rdata ^ 32'(1 << bit_index));
                    force dut.u_regs.rdata = upset_word[31:0];
                    #(SKEW);
                    release dut.u_regs.rdata;
                end
                default: begin
                    upset_word = 138'(dut.u_ring.frame_data ^ 32'(1 << bit_index));
                    force dut.u_ring.frame_data = upset_word[31:0];
                    #(SKEW);
                    release dut.u_ring.frame_data;
                end
            endcase
        end

        for (int wait_cycle = 0; wait_cycle < 40 && !answered; wait_cycle++) begin
            @(posedge ring_clk);
            if (ring_out_valid === 1'b1 && ring_out_data[6]) begin
                answered  = 1'b1;
                error     = ring_out_data[7];
                read_data = ring_out_data[47:16];
                echo      = ring_out_data[15:0];
            end
        end
    endtask

    // Software reads STATUS, writes INJECT or reads and writes CONTROL on
    // an idle slice, with quiesce set before the read of CONTROL. The
    // access must end as meant, or be answered with error and change no
    // register. CONTROL and INJECT are read before and after it.
    task automatic case_ring_field(int number, int site, int access);
        bit        ok;
        bit        error;
        bit        answered;
        bit        refused;
        bit        write;
        bit [7:0]  address;
        bit [31:0] data;
        int        field;
        int        bit_index;
        bit [31:0] status_before;
        bit [31:0] control_before;
        bit [31:0] inject_before;
        bit [31:0] control_after;
        bit [31:0] inject_after;
        bit [31:0] control_meant;
        bit [31:0] inject_meant;
        bit [31:0] read_data;
        bit [31:0] read_meant;
        bit [15:0] echo;
        string     access_text;
        string     forced;
        reset_slice();

        case (access)
            ACCESS_READ_ADDRESS: begin
                write = 1'b0; address = REG_STATUS; data = 32'd0; field = FIELD_ADDRESS; bit_index = 1;
            end
            ACCESS_WRITE_ADDRESS: begin
                write = 1'b1; address = REG_INJECT; data = INJECT_REQUEST; field = FIELD_ADDRESS; bit_index = 0;
            end
            ACCESS_READ_FLAG: begin
                write = 1'b0; address = REG_CONTROL; data = 32'd0; field = FIELD_WRITE; bit_index = 0;
            end
            ACCESS_WRITE_FLAG: begin
                write = 1'b1; address = REG_CONTROL; data = 32'd1; field = FIELD_WRITE; bit_index = 0;
            end
            ACCESS_WRITE_DATA: begin
                write = 1'b1; address = REG_INJECT; data = INJECT_RESPONSE; field = FIELD_DATA; bit_index = 3;
            end
            default: begin
                write = 1'b0; address = REG_STATUS; data = 32'd0; field = FIELD_DATA; bit_index = 2;
            end
        endcase

        // State before the access
        ok = 1'b1;
        if (access == ACCESS_READ_FLAG) begin
            reg_write(REG_CONTROL, 32'd1, error);
            ok = !error;
        end
        if (ok) begin
            reg_read(REG_STATUS, status_before, error);
            ok = !error;
        end
        if (ok) begin
            reg_read(REG_CONTROL, control_before, error);
            ok = !error;
        end
        if (ok) begin
            reg_read(REG_INJECT, inject_before, error);
            ok = !error;
        end

        if (ok)
            upset_ring_access(write, address, data, site, field, bit_index, read_data, refused, echo, answered, ok);
        if (ok) begin
            reg_read(REG_CONTROL, control_after, error);
            ok = !error;
        end
        if (ok) begin
            reg_read(REG_INJECT, inject_after, error);
            ok = !error;
        end

        // Effect against the access meant
        if (ok) begin
            control_meant = control_before;
            inject_meant  = inject_before;
            if (write && address == REG_CONTROL)
                control_meant = {31'd0, data[0]};
            if (write && address == REG_INJECT)
                inject_meant = {20'd0, data[11:0]};
            read_meant = address == REG_STATUS ? status_before : control_before;
            access_checked = answered;
            access_refused = refused;
            if (!answered) begin
                access_wrong++;
                access_note = ", access not answered";
            end else if (refused) begin
                if (control_after != control_before || inject_after != inject_before) begin
                    access_wrong++;
                    access_note = $sformatf(", CONTROL 0x%0h and INJECT 0x%0h after 0x%0h and 0x%0h before",
                                            control_after, inject_after, control_before, inject_before);
                end
            end else begin
                if (control_after != control_meant || inject_after != inject_meant) begin
                    access_wrong++;
                    access_note = $sformatf(", CONTROL 0x%0h and INJECT 0x%0h for 0x%0h and 0x%0h meant",
                                            control_after, inject_after, control_meant, inject_meant);
                end
                if (!write && read_data != read_meant) begin
                    access_wrong++;
                    access_note = {access_note, $sformatf(", %s read as 0x%0h for 0x%0h", register_name(address),
                                                          read_data, read_meant)};
                end
            end
            if (answered && (echo[15:8] != address || echo[5] != write))
                access_note = {access_note, $sformatf(", echo of %s %s", echo[5] ? "a write of" : "a read of",
                                                      register_name(echo[15:8]))};
        end

        access_text = write ? $sformatf("a write of 0x%0h to %s", data, register_name(address))
                            : $sformatf("a read of %s", register_name(address));
        case (site)
            HELD_FRAME: begin
                case (field)
                    FIELD_ADDRESS: forced = $sformatf("u_ring.frame_addr bit %0d", bit_index);
                    FIELD_WRITE:   forced = "u_ring.frame_write";
                    default:       forced = $sformatf("u_ring.frame_data bit %0d", bit_index);
                endcase
                forced = {forced, " inverted as the node takes ", access_text};
            end
            HELD_COPY: begin
                case (field)
                    FIELD_ADDRESS: forced = $sformatf("u_regs.hold_addr bit %0d", bit_index);
                    FIELD_WRITE:   forced = "u_regs.hold_write";
                    default:       forced = $sformatf("u_regs.hold_wdata bit %0d", bit_index);
                endcase
                forced = {forced, " inverted before ", access_text, " acts"};
            end
            HELD_RDATA:
                forced = $sformatf("u_regs.rdata bit %0d inverted before the node takes %s", bit_index, access_text);
            default:
                forced = $sformatf("u_ring.frame_data bit %0d inverted after the acknowledge of %s", bit_index,
                                   access_text);
        endcase
        if (access == ACCESS_READ_FLAG)
            forced = {forced, ", quiesce set"};
        judge(number, forced, EXPECT_REFUSED, ok);
    endtask

    // ==================================================================
    // Record rows kept through a reset, lost status writes of responses
    // ==================================================================

    // P's lookup leaves its record in row 1 at epoch 1, while the first
    // request holds slot 0 behind the completion port, held not ready. P
    // reads another line of X's set, so a replay of its record rewrites
    // X's way. A reset of the clk domain alone then sets the epochs back
    // to 0 and keeps the rows of the macros. After it A owns X, Q holds
    // slot 0 in the same way, and B, which reads X and waits for core 0's
    // held response, takes slot 1 with the first lookup of that slot
    // since the reset. B's record write is lost, and D then mismatches.
    task automatic case_record_reset();
        bit ok;
        int request_first;
        int request_p;
        int request_a;
        int request_q;
        int request_b;
        reset_slice();
        request_first = add_request(2, OP_READ_UNIQUE, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        request_p = add_request(3, OP_READ_UNIQUE, make_line(SET_HELD, 1), GRANT_UNIQUE, SOURCE_L3);
        completion_ready = 1'b0;
        offer(request_first);
        offer(request_p);
        wait_lookup_commit(3, 1, ok);
        completion_ready = 1'b1;
        if (ok)
            wait_completed(request_p, ok);

        // Reset of the clk domain
        if (ok) begin
            reset_slice();
            outputs_checked = 1'b1;
            expected_cause = CAUSE_RECORD;
            request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
            request_q = add_request(2, OP_READ_UNIQUE, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
            request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
            expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
            held_cores = 8'h01;
            offer(request_a);
            wait_completed(request_a, ok);
        end
        if (ok) begin
            completion_ready = 1'b0;
            offer(request_q);
            wait_lookup_commit(2, 0, ok);
        end
        if (ok) begin
            offer(request_b);
            wait_lookup_commit(1, 1, ok);
        end
        if (ok) begin
            upset_cycle = cycle;
            keep_record_row(1);
        end
        completion_ready = 1'b1;
        if (ok)
            wait_snoops(1, ok);
        if (ok)
            start_replay(4, ok);
        if (ok)
            read_entries();
        judge(89, "u_rec0 to u_rec3 keep P's row 1 at B's first commit in slot 1 after a clk reset, replay",
              EXPECT_CAUSE, ok);
    endtask

    // Returns just after the edge that starts the commit cycle of a
    // response to the given slot
    task automatic wait_answer_commit(int slot, output bit ok);
        ok = 1'b0;
        for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_replay.commit_answer === 1'b1 && dut.u_replay.answer_slot === 5'(slot);
        end
    endtask

    // Cores 5 and 6 share Y, and C's ReadUnique of Y waits in slot 0 for
    // both responses, with core 6's held. Slot 0's status flop keeps C's
    // lookup word through the commit of core 5's response, and D then
    // mismatches. F reads Y once the replay has ended.
    task automatic case_status_answer();
        bit ok;
        int request_first;
        int request_second;
        int request_c;
        int request_f;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_STATUS;
        request_first = add_request(5, OP_READ_SHARED, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        request_second = add_request(6, OP_READ_SHARED, make_line(SET_OTHER, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_second, SNOOP_SHARED_FORWARD, 8'h20);
        request_c = add_request(2, OP_READ_UNIQUE, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        expect_snoop(request_c, SNOOP_INV, 8'h60);
        offer(request_first);
        wait_completed(request_first, ok);
        if (ok) begin
            offer(request_second);
            wait_completed(request_second, ok);
        end
        if (ok) begin
            held_cores = 8'h40;
            offer(request_c);
            wait_answer_commit(0, ok);
            ok = ok && request_taken[request_c] && request_done[request_c] == 0;
        end
        if (ok) begin
            upset_cycle = cycle;
            upset_word = 138'(dut.u_replay.g_status[0].status_q);
            force dut.u_replay.g_status[0].status_q = upset_word[$bits(dut.u_replay.g_status[0].status_q)-1:0];
            @(posedge clk);
            #(SKEW);
            release dut.u_replay.g_status[0].status_q;
            start_replay(4, ok);
        end
        if (ok) begin
            request_f = add_request(3, OP_READ_SHARED, make_line(SET_OTHER, 0), GRANT_SHARED, SOURCE_CORE);
            expect_snoop(request_f, SNOOP_SHARED_FORWARD, 8'h04);
            offer_late = request_f;
        end
        judge(90, "g_status[0].status_q held at core 5's response to C's slot 0, core 6's held, replay, F after",
              EXPECT_CAUSE, ok);
    endtask

    // A owns X, and R's completion of slot 0 waits at the port, held not
    // ready, while B, which reads X and waits for core 0's held response,
    // goes down the pipe to slot 1. The port takes R's completion one
    // cycle before B's commit, so its clear comes in the commit cycle, and
    // the sent slot register names slot 1 for that cycle. D then
    // mismatches. The register keeps the forced word after the release
    // until the port's next transfer, which is harmless because it acts
    // only with sent_q.
    task automatic case_status_coincide();
        bit ok;
        int request_a;
        int request_r;
        int request_b;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_STATUS;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_r = add_request(2, OP_READ_UNIQUE, make_line(SET_OTHER, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 0), GRANT_SHARED, SOURCE_CORE);
        expect_snoop(request_b, SNOOP_SHARED_FORWARD, 8'h01);
        held_cores = 8'h01;
        offer(request_a);
        wait_completed(request_a, ok);
        if (ok) begin
            completion_ready = 1'b0;
            offer(request_r);
            wait_lookup_commit(2, 0, ok);
        end

        // B's result one stage before the comparator
        if (ok) begin
            offer(request_b);
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                #(SKEW);
                ok = dut.u_lag.lead_req_valid_q[0] === 1'b1 && dut.u_lag.lead_req_1[78] === 1'b1 &&
                     dut.u_lag.lead_req_1[84:82] === 3'd1;
            end
            completion_ready = 1'b1;
        end
        if (ok) begin
            @(posedge clk);
            #(SKEW);
            ok = dut.u_compare.commit_req === 1'b1 && dut.u_compare.lead_req[78] === 1'b1 &&
                 dut.u_compare.lead_req[7:3] === 5'd1 && dut.u_replay.sent_cmp === 1'b1 &&
                 dut.u_replay.sent_slot === 5'd0;
        end
        if (ok) begin
            upset_cycle = cycle;
            upset_word = 138'(dut.u_outq.u_cmp.sent_data_q);
            upset_word[22:18] = 5'd1;
            force dut.u_outq.u_cmp.sent_data_q = upset_word[22:0];
            // Both sent copies take the slot, so that only the
            // coincidence of the clear and the lookup commit is left
`ifndef NO_SENT_TWIN
            force dut.u_outq.u_cmp.g_sent_data.sent_data_b_q = 5'd1;
`endif
            @(posedge clk);
            #(SKEW);
            release dut.u_outq.u_cmp.sent_data_q;
`ifndef NO_SENT_TWIN
            release dut.u_outq.u_cmp.g_sent_data.sent_data_b_q;
`endif
        end
        completion_ready = 1'b1;

        // A design that stops at the coincidence itself needs no replay
        if (ok) begin
            ok = 1'b0;
            for (int count = 0; count < SETUP_LIMIT && !ok; count++) begin
                @(posedge clk);
                ok = snoops != 0 || fatal_seen;
            end
            #(SKEW);
        end
        if (ok && !fatal_seen) begin
            start_replay(4, ok);
            ok = ok || fatal_seen;
        end
        judge(91, "both sent slot copies 0 to 1 as R's completion leaves in B's commit cycle in slot 1, replay",
              EXPECT_CAUSE, ok);
    endtask

    // ==================================================================
    // Sent registers of the completion port
    // ==================================================================

    // A owns a line of the held set, and its completion in slot 0 waits
    // at the port, held not ready. B reads another line of that set, so
    // the port takes B and the hazard holds it until slot 0 is released.
    // The port then takes A's completion, and the task returns just after
    // the edge that loads the sent registers.
    task automatic sent_completion(output bit ok);
        int request_a;
        int request_b;
        request_a = add_request(0, OP_READ_UNIQUE, make_line(SET_HELD, 0), GRANT_UNIQUE, SOURCE_L3);
        request_b = add_request(1, OP_READ_SHARED, make_line(SET_HELD, 1), GRANT_UNIQUE, SOURCE_L3);
        completion_ready = 1'b0;
        offer(request_a);
        wait_lookup_commit(0, 0, ok);
        if (ok) begin
            offer(request_b);
            wait_taken(request_b, ok);
        end
        if (ok) begin
            repeat (8) @(posedge clk);
            #(SKEW);
            ok = dut.block_hazard === 1'b1 && cmp_valid === 1'b1 && request_done[request_a] == 0;
        end
        if (ok) begin
            @(negedge clk);
            completion_ready = 1'b1;
            @(posedge clk);
            #(SKEW);
            ok = request_done[request_a] == 1 && dut.u_outq.u_cmp.sent_q === 1'b1 &&
                 dut.u_outq.u_cmp.sent_data_q[22:18] === 5'd0;
        end
        completion_ready = 1'b1;
    endtask

    // Slot field bit 0 inverted as A's completion leaves, so slot 1, which
    // is free, is released and cleared in place of slot 0. The register
    // keeps the forced word until the port's next transfer, as a real
    // upset would.
    task automatic case_sent_slot();
        bit ok;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_PORT;
        sent_completion(ok);
        if (ok) begin
            upset_cycle = cycle;
            upset_word = 138'(dut.u_outq.u_cmp.sent_data_q);
            upset_word[18] = !upset_word[18];
            force dut.u_outq.u_cmp.sent_data_q = upset_word[22:0];
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_outq.u_cmp.sent_data_q;
        end
        judge(92, "u_cmp.sent_data_q slot 0 to 1 as A's completion leaves, B to A's set held behind slot 0",
              EXPECT_PROMPT, ok);
    endtask

    // sent_q cleared in the cycle after A's completion leaves, so slot 0
    // is neither released nor cleared
    task automatic case_sent_lost();
        bit ok;
        reset_slice();
        outputs_checked = 1'b1;
        expected_cause = CAUSE_PORT;
        sent_completion(ok);
        if (ok) begin
            upset_cycle = cycle;
            force dut.u_outq.u_cmp.sent_q = 1'b0;
            #(CLK_PERIOD - 2 * SKEW);
            release dut.u_outq.u_cmp.sent_q;
        end
        judge(93, "u_cmp.sent_q low after A's completion of slot 0 leaves, B to A's set held behind slot 0",
              EXPECT_PROMPT, ok);
    endtask

    // ==================================================================
    // Run
    // ==================================================================

    // The RTL's assertions hold only without upsets, and the forced
    // cases break them on purpose, so they are turned off here.
    initial begin
        $assertoff(0, dut);
        repeat (4) @(posedge ring_clk);
        ring_rst_n = 1'b1;

        case_port_ready();
        case_request_take(2, 1'b0);
        case_response_take();
        case_frame();
        case_ready_flop(5, 1'b1);
        case_ready_flop(6, 1'b0);
        case_request_take(7, 1'b1);
        case_advance(8, 1'b0);
        case_advance(9, 1'b1);

        case_spurious_commit();
        case_dropped_commit();
        case_dropped_response();
        case_uncorrectable();
        case_flush();
        case_request_flush(15, 0);
        case_request_flush(16, 1);
        case_request_flush(17, 2);
        case_response_flush(18, 0);
        case_response_flush(19, 1);
        case_response_flush(20, 2);
        case_replay_flag();
        case_scanning();
        case_scan_slot();
        case_read_flag();
        case_read_slot(25, 4);
        case_drain();
        case_event_flag();
        case_event_slot();
        case_event_record();
        case_event_status();
        case_sent_flag();
        case_replay_done();
        case_fatal_flag();
        case_directory_lookup(34, 0);
        case_directory_lookup(35, 1);
        case_directory_replay();
        case_record_slot();
        case_record_restore();
        case_status_mark();
        case_status_replay_mark();
        case_status_scan();
        case_status_restore();
        case_fatal_commit(43, 0);
        case_fatal_commit(44, 1);
        case_stale_capture();
        case_queue_select();
        case_status_clear();
        case_reset_fatal();
        case_reset_traffic();
        case_read_slot(50, 0);
        case_flag_register();
        case_snoop_select();
        case_init_idle(53, 1'b0, 0);
        case_init_traffic();
        case_init_enable();
        case_init_count(56, 1'b0);
        case_init_in_flight(57, 1'b0, 1'b0);
        case_init_in_flight(58, 1'b0, 1'b1);
        case_init_in_flight(59, 1'b1, 1'b0);
        case_init_in_flight(60, 1'b1, 1'b1);
        case_init_idle(61, 1'b1, 0);
        case_init_idle(62, 1'b1, 1);
        case_init_count(63, 1'b1);
        case_init_idle(64, 1'b1, 2);
        case_l3_select();
        case_retained_reload();
        case_quiesce_traffic(67, 1'b0);
        case_quiesce_held(68, 1'b0);
        case_quiesce_traffic(69, 1'b1);
        case_quiesce_held(70, 1'b1);
        case_init_ring();
        case_record_write(72, 1'b0);
        case_record_write(73, 1'b1);
        case_status_lost();
        case_directory_error(75, 1'b0);
        case_directory_error(76, 1'b1);
        case_ring_field(77, HELD_FRAME, ACCESS_READ_ADDRESS);
        case_ring_field(78, HELD_FRAME, ACCESS_WRITE_ADDRESS);
        case_ring_field(79, HELD_FRAME, ACCESS_READ_FLAG);
        case_ring_field(80, HELD_FRAME, ACCESS_WRITE_FLAG);
        case_ring_field(81, HELD_FRAME, ACCESS_WRITE_DATA);
        case_ring_field(82, HELD_ANSWER, ACCESS_READ_DATA);
        case_ring_field(83, HELD_COPY, ACCESS_READ_ADDRESS);
        case_ring_field(84, HELD_COPY, ACCESS_WRITE_ADDRESS);
        case_ring_field(85, HELD_COPY, ACCESS_READ_FLAG);
        case_ring_field(86, HELD_COPY, ACCESS_WRITE_FLAG);
        case_ring_field(87, HELD_COPY, ACCESS_WRITE_DATA);
        case_ring_field(88, HELD_RDATA, ACCESS_READ_DATA);
        case_record_reset();
        case_status_answer();
        case_status_coincide();
        case_sent_slot();
        case_sent_lost();

        $display("UPSET cases %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("UPSET PASS");
        end else begin
            $display("UPSET FAIL");
            $error("upset cases failed");
        end
        $finish;
    end

endmodule
