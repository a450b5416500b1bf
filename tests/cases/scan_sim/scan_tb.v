// Scan shift through all sixteen chains of the placed netlist, every clock at 10 ns
`timescale 1ns/1ps

module scan_tb;

    parameter CHAINS = 16;
    parameter EXTRA = 20;

    reg clock = 1'b0;
    reg [15:0] scan_in = 16'b0;
    wire [15:0] scan_out;

    marten_corr dut (
        .core_clk      (clock),
        .core_rst_n    (1'b0),
        .period_strobe (1'b0),
        .rx0_clk       (clock),
        .rx0_rst_n     (1'b0),
        .rx0_data      (42'b0),
        .rx1_clk       (clock),
        .rx1_rst_n     (1'b0),
        .rx1_data      (42'b0),
        .rx2_clk       (clock),
        .rx2_rst_n     (1'b0),
        .rx2_data      (42'b0),
        .rx3_clk       (clock),
        .rx3_rst_n     (1'b0),
        .rx3_data      (42'b0),
        .hclk          (clock),
        .hresetn       (1'b0),
        .hsel          (1'b0),
        .haddr         (12'b0),
        .htrans        (2'b0),
        .hwrite        (1'b0),
        .hsize         (3'b0),
        .hburst        (3'b0),
        .hwdata        (32'b0),
        .hready        (1'b0),
        .hreadyout     (),
        .hrdata        (),
        .hresp         (),
        .det_tvalid    (),
        .det_tdata     (),
        .det_tlast     (),
        .det_tready    (1'b0),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Chain lengths from the chain list
    reg [31:0] length [0:CHAINS-1];
    reg [8*256-1:0] length_file;
    integer longest;
    integer chain;

    // Random pattern per chain, fixed by the seed
    reg pattern [0:CHAINS-1][0:4095];
    integer position;
    integer seed = 7;

    integer mismatches [0:CHAINS-1];
    integer first_bad [0:CHAINS-1];
    integer edges;
    integer passed;
    integer failed;
    reg expected;

    always #5 clock = ~clock;

    initial begin
        if (!$value$plusargs("lengths=%s", length_file)) begin
            $display("FAIL scan_tb: no +lengths=<file>");
            $display("0 passed, 1 failed");
            $finish;
        end
        $readmemh(length_file, length);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] + EXTRA > 4096 || length[chain] == 0) begin
                $display("FAIL scan_tb: chain %0d length %0d out of range", chain, length[chain]);
                $display("0 passed, 1 failed");
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
            mismatches[chain] = 0;
            first_bad[chain] = -1;
            for (position = 0; position < length[chain] + EXTRA; position = position + 1) begin
                pattern[chain][position] = $random(seed);
            end
        end

        // Bit k enters before edge k+1 and must leave after edge k+length, inverted once per flop
        for (edges = 0; edges < 2 * longest + EXTRA; edges = edges + 1) begin
            @(negedge clock);
            if (edges % 1000 == 0) $display("shift %0d of %0d", edges, 2 * longest + EXTRA);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                position = edges - length[chain];
                if (position >= 0 && position < length[chain] + EXTRA) begin
                    expected = pattern[chain][position] ^ length[chain][0];
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_bad[chain] < 0) first_bad[chain] = position;
                    end
                end
                scan_in[chain] = (edges < length[chain] + EXTRA) ? pattern[chain][edges] : 1'b0;
            end
        end

        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0) begin
                passed = passed + 1;
                $display("PASS chain %0d: %0d flops, %0d bits out after exactly %0d shifts", chain,
                    length[chain], length[chain] + EXTRA, length[chain]);
            end else begin
                failed = failed + 1;
                $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain,
                    length[chain], mismatches[chain], length[chain] + EXTRA, first_bad[chain]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
