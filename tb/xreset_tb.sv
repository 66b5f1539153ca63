// ----------------------------------------------------------------------
// xreset_tb.sv  control outputs known after reset from X
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xreset_tb;

    localparam real CLK_PERIOD  = 1.176;
    localparam real RING_PERIOD = 10.0;
    localparam int  IDLE_CYCLES  = 4;
    localparam int  RESET_CYCLES = 64;
    localparam int  SETTLE       = 4;
    localparam int  RUN_CYCLES   = 400;
    localparam int  OUTPUTS      = 10 + 16;

    // Design
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;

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
    wire  [15:0]  scan_out;

    dir_slice dut (
        .clk            (clk),
        .rst_n          (rst_n),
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
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (5'd3),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // Clocks
    // The ring clock starts a third of a period late, because the two
    // clocks are asynchronous.
    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(RING_PERIOD / 3);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Output names and samples
    string names [OUTPUTS];
    int    samples [OUTPUTS];
    int    unknown [OUTPUTS];
    real   first [OUTPUTS];
    bit    checking_clk = 1'b0;
    bit    checking_ring = 1'b0;
    int    ready_cycle = -1;
    int    cycle = 0;

    initial begin
        names[0] = "req_ready";
        names[1] = "srsp_ready";
        names[2] = "cmp_valid";
        names[3] = "snp_valid";
        names[4] = "l3_valid";
        names[5] = "fill_out_valid";
        names[6] = "fault_fatal";
        names[7] = "fault_replay";
        names[8] = "fault_ecc";
        names[9] = "ring_out_valid";
        for (int bit_index = 0; bit_index < 16; bit_index++)
            names[10 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
        for (int index = 0; index < OUTPUTS; index++) begin
            samples[index] = 0;
            unknown[index] = 0;
            first[index]   = -1.0;
        end
    end

    function automatic void sample(int index, logic value);
        samples[index]++;
        if ($isunknown(value)) begin
            unknown[index]++;
            if (first[index] < 0.0)
                first[index] = $realtime;
        end
    endfunction

    // Sampling
    // Outputs are sampled at the falling edge of their own clock.
    // Before the reset the outputs show X, which proves the start from X
    int unknown_before = 0;

    always @(negedge clk) begin
        if (rst_n && !checking_clk && $isunknown({req_ready, srsp_ready, cmp_valid, snp_valid, l3_valid,
                                                  fault_fatal, fault_replay, fault_ecc}))
            unknown_before++;
        if (checking_clk) begin
            sample(0, req_ready);
            sample(1, srsp_ready);
            sample(2, cmp_valid);
            sample(3, snp_valid);
            sample(4, l3_valid);
            sample(5, fill_out_valid);
            sample(6, fault_fatal);
            sample(7, fault_replay);
            sample(8, fault_ecc);
            for (int bit_index = 0; bit_index < 16; bit_index++)
                sample(10 + bit_index, scan_out[bit_index]);
        end
        if (rst_n && ready_cycle < 0 && req_ready === 1'b1)
            ready_cycle = cycle;
    end

    always @(negedge ring_clk) begin
        if (checking_ring)
            sample(9, ring_out_valid);
    end

    // Reset and run
    // Both resets are asserted together a few cycles after the start, so
    // that every register has seen clock edges from X first. Sampling
    // starts a few cycles of each clock after the assertion.
    initial begin
        repeat (IDLE_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;

        fork
            begin
                repeat (SETTLE) @(posedge clk);
                checking_clk = 1'b1;
            end
            begin
                repeat (SETTLE) @(posedge ring_clk);
                checking_ring = 1'b1;
            end
        join_none
        repeat (RESET_CYCLES) @(posedge clk);

        #(CLK_PERIOD / 4);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        for (cycle = 0; cycle < RUN_CYCLES; cycle++)
            @(posedge clk);

        // Report
        begin
            bit failed = 1'b0;
            for (int index = 0; index < OUTPUTS; index++) begin
                $display("XRESET output %s samples %0d unknown %0d first %0.3f",
                    names[index], samples[index], unknown[index], first[index]);
                if (unknown[index] != 0 || samples[index] == 0)
                    failed = 1'b1;
            end
            $display("XRESET unknown before reset %0d cycles", unknown_before);
            $display("XRESET ready after release %0d cycles", ready_cycle);
            if (!failed) begin
                $display("XRESET PASS");
            end else begin
                $display("XRESET FAIL");
                $error("control outputs unknown after reset");
            end
        end
        $finish;
    end

endmodule
