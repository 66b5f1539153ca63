// ----------------------------------------------------------------------
// scan_shift_tb.sv  shift patterns through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    import scan_chains_pkg::*;

    localparam real PERIOD  = 10.0;
    localparam int  LEAD    = 8;
    localparam int  ZEROS   = 64;
    localparam int  TOGGLES = 64;
    localparam int  RANDOM  = 128;
    localparam int  PATTERN = LEAD + 1 + ZEROS + TOGGLES + RANDOM;

    // Pattern and chain sizes
    function automatic int longest();
        int result = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (LENGTH[chain] > result)
                result = LENGTH[chain];
        return result;
    endfunction

    localparam int SHIFTS = PATTERN + longest();

    // Each chain gets its own random section, so that two chains swapped
    // or joined give a mismatch.
    function automatic bit pattern_bit(int chain, int index);
        logic [15:0] lfsr;
        if (index < LEAD)
            return 1'b0;
        if (index == LEAD)
            return 1'b1;
        if (index < LEAD + 1 + ZEROS)
            return 1'b0;
        if (index < LEAD + 1 + ZEROS + TOGGLES)
            return index[0];
        if (index >= PATTERN)
            return 1'b0;
        lfsr = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain);
        for (int step = LEAD + 1 + ZEROS + TOGGLES; step < index; step++)
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return lfsr[15];
    endfunction

    // Design
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    wire          req_ready;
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
    wire          ring_out_valid;
    wire  [47:0]  ring_out_data;

    dir_slice dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .req_valid      (1'b0),
        .req_data       (80'd0),
        .req_ready      (req_ready),
        .srsp_valid     (1'b0),
        .srsp_data      (24'd0),
        .srsp_ready     (srsp_ready),
        .cmp_valid      (cmp_valid),
        .cmp_data       (cmp_data),
        .cmp_ready      (1'b1),
        .snp_valid      (snp_valid),
        .snp_data       (snp_data),
        .snp_ready      (1'b1),
        .l3_valid       (l3_valid),
        .l3_data        (l3_data),
        .l3_ready       (1'b1),
        .fill_in_valid  (1'b0),
        .fill_in_data   (288'd0),
        .fill_out_valid (fill_out_valid),
        .fill_out_data  (fill_out_data),
        .fault_fatal    (fault_fatal),
        .fault_replay   (fault_replay),
        .fault_ecc      (fault_ecc),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (5'd0),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Shift clocks
    // Both clocks run in phase at the shift rate. No chain crosses from
    // one clock to the other.
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ring_clk = ~ring_clk;

    // Shift and compare
    // Inputs change and outputs are sampled at the falling edge, away
    // from the rising edge that shifts. A bit driven at falling edge j
    // leaves a chain of length L at falling edge j + L.
    int compared   [CHAINS];
    int mismatches [CHAINS];
    int first      [CHAINS];
    bit failed = 1'b0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first[chain]      = -1;
        end

        for (int shift = 0; shift <= SHIFTS; shift++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (LENGTH[chain] > 0 && shift >= LENGTH[chain]) begin
                    logic expected;
                    expected = pattern_bit(chain, shift - LENGTH[chain]) ^ INVERT[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (first[chain] < 0)
                            first[chain] = shift;
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern_bit(chain, shift);
        end

        // Report
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %0d length %0d compared %0d mismatches %0d first %0d",
                chain, LENGTH[chain], compared[chain], mismatches[chain], first[chain]);
            if (mismatches[chain] != 0 || compared[chain] == 0)
                failed = 1'b1;
        end
        if (!failed) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
            $error("scan shift mismatches");
        end
        $finish;
    end

endmodule
