// Four-state reset check: minimum-length resets, then AHB reads and one dwell so that both ports have data phases
`timescale 1ps/1ps

module reset_tb;

    parameter LAGS = 40;
    parameter RUN_CORE_CYCLES = 60000;

    reg core_clk = 1'b0;
    reg hclk = 1'b0;
    reg [3:0] rx_clk = 4'b0;
    reg core_rst_n = 1'b0;
    reg hresetn = 1'b0;
    reg [3:0] rx_rst_n = 4'b0;
    reg period_strobe = 1'b0;
    reg hsel = 1'b0;
    reg [11:0] haddr = 12'b0;
    reg [1:0] htrans = 2'b0;
    reg hwrite = 1'b0;
    reg [31:0] hwdata = 32'b0;
    reg det_tready = 1'b0;

    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire        det_tvalid;
    wire [63:0] det_tdata;
    wire        det_tlast;
    wire [15:0] scan_out;

    // The only slave on the bus, so it drives hready
    marten_corr #(.LAGS(LAGS)) dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .period_strobe (period_strobe),
        .rx0_clk       (rx_clk[0]),
        .rx0_rst_n     (rx_rst_n[0]),
        .rx0_data      (42'b0),
        .rx1_clk       (rx_clk[1]),
        .rx1_rst_n     (rx_rst_n[1]),
        .rx1_data      (42'b0),
        .rx2_clk       (rx_clk[2]),
        .rx2_rst_n     (rx_rst_n[2]),
        .rx2_data      (42'b0),
        .rx3_clk       (rx_clk[3]),
        .rx3_rst_n     (rx_rst_n[3]),
        .rx3_data      (42'b0),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (3'd2),
        .hburst        (3'b0),
        .hwdata        (hwdata),
        .hready        (hreadyout),
        .hreadyout     (hreadyout),
        .hrdata        (hrdata),
        .hresp         (hresp),
        .det_tvalid    (det_tvalid),
        .det_tdata     (det_tdata),
        .det_tlast     (det_tlast),
        .det_tready    (det_tready),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'b0),
        .scan_out      (scan_out)
    );

    // Clocks: 833 ps core, 2500 ps AHB, 3333 ps lanes at unrelated phases
    always #416 core_clk = ~core_clk;
    always #1250 hclk = ~hclk;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_clock
            initial begin
                #(300 + 700 * lane);
                forever #1666 rx_clk[lane] = ~rx_clk[lane];
            end
        end
    endgenerate

    // Minimum reset lengths
    initial begin
        fork
            begin
                fork
                    repeat (12) @(posedge core_clk);
                    repeat (4) @(posedge hclk);
                join
                #50 core_rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge hclk);
                #50 hresetn = 1'b1;
            end
            begin
                repeat (4) @(posedge rx_clk[0]);
                #50 rx_rst_n[0] = 1'b1;
            end
            begin
                repeat (4) @(posedge rx_clk[1]);
                #50 rx_rst_n[1] = 1'b1;
            end
            begin
                repeat (4) @(posedge rx_clk[2]);
                #50 rx_rst_n[2] = 1'b1;
            end
            begin
                repeat (4) @(posedge rx_clk[3]);
                #50 rx_rst_n[3] = 1'b1;
            end
        join
    end

    // Period strobe, one core cycle in every 2048 once started
    reg strobe_on = 1'b0;
    integer strobe_count = 0;

    always @(posedge core_clk) begin
        #100;
        period_strobe = strobe_on && strobe_count == 0;
        if (strobe_on) begin
            strobe_count = (strobe_count + 1) % 2048;
        end
    end

    // Control outputs must never be unknown. Data buses are judged where they carry data: hrdata at the end
    // of every read that ends OKAY, det_tdata in every cycle with det_tvalid high.
    reg checking = 1'b0;
    integer bad_hreadyout = 0;
    integer bad_hresp = 0;
    integer bad_det_tvalid = 0;
    integer bad_det_tlast = 0;
    integer bad_det_tdata = 0;
    integer bad_hrdata = 0;
    integer samples = 0;
    integer beats = 0;
    integer reads = 0;
    integer groups = 0;

    always @(negedge hclk) begin
        if (checking) begin
            if (^hreadyout === 1'bx) bad_hreadyout = bad_hreadyout + 1;
            if (^hresp === 1'bx) bad_hresp = bad_hresp + 1;
        end
    end

    always @(negedge core_clk) begin
        if (checking) begin
            samples = samples + 1;
            if (^det_tvalid === 1'bx) bad_det_tvalid = bad_det_tvalid + 1;
            if (^det_tlast === 1'bx) bad_det_tlast = bad_det_tlast + 1;
            if (det_tvalid === 1'b1) begin
                beats = beats + 1;
                if (^det_tdata === 1'bx) bad_det_tdata = bad_det_tdata + 1;
                if (det_tlast === 1'b1) groups = groups + 1;
            end
        end
    end

    // One AHB transfer; the data phase ends at the edge after a half cycle that shows hreadyout high
    reg [31:0] read_data;
    reg read_error;

    task ahb_transfer(input write, input [11:0] address, input [31:0] data);
        begin
            @(posedge hclk);
            #100;
            hsel = 1'b1;
            haddr = address;
            htrans = 2'b10;
            hwrite = write;
            @(negedge hclk);
            while (hreadyout !== 1'b1) @(negedge hclk);
            @(posedge hclk);
            #100;
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hwdata = data;
            @(negedge hclk);
            while (hreadyout !== 1'b1) @(negedge hclk);
            read_data = hrdata;
            read_error = hresp;
            if (!write && hresp === 1'b0) begin
                reads = reads + 1;
                if (^hrdata === 1'bx) bad_hrdata = bad_hrdata + 1;
            end
        end
    endtask

    integer passed = 0;
    integer failed = 0;

    task judge(input [8*24-1:0] name, input integer bad, input [8*48-1:0] rule);
        begin
            if (bad == 0) begin
                passed = passed + 1;
                $display("PASS %0s: %0s", name, rule);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s: %0s, unknown in %0d samples", name, rule, bad);
            end
        end
    endtask

    task judge_data(input [8*24-1:0] name, input integer bad, input integer count, input [8*48-1:0] rule);
        begin
            if (count == 0) begin
                failed = failed + 1;
                $display("FAIL %0s: %0s, no data phase in the run", name, rule);
            end else begin
                judge(name, bad, rule);
            end
        end
    endtask

    integer word;
    integer polls;

    initial begin
        // Every reset released and through its two-flop synchronizer
        wait (core_rst_n && hresetn && (&rx_rst_n));
        fork
            repeat (3) @(posedge core_clk);
            repeat (3) @(posedge hclk);
            repeat (3) @(posedge rx_clk[0]);
            repeat (3) @(posedge rx_clk[1]);
            repeat (3) @(posedge rx_clk[2]);
            repeat (3) @(posedge rx_clk[3]);
        join
        $display("reset released, checking from %0t ps for at most %0d core cycles", $time, RUN_CORE_CYCLES);
        checking = 1'b1;

        fork
            begin
                // LINK until the register image is in, the code memory, one core-side read, then the strobes
                // and det_tready
                polls = 0;
                read_data = 32'b0;
                while (read_data[0] !== 1'b1 && polls < 400) begin
                    ahb_transfer(1'b0, 12'h004, 32'b0);
                    polls = polls + 1;
                end
                for (word = 0; word < 256; word = word + 1) begin
                    ahb_transfer(1'b1, 12'h400 + 4 * word, 32'h9E37_79B9 * (word + 1));
                end
                ahb_transfer(1'b0, 12'h084, 32'b0);
                $display("link up after %0d LINK reads, code memory written, LANE_LATENCY %h at %0t ps", polls, read_data, $time);
                @(negedge core_clk);
                strobe_on = 1'b1;
                det_tready = 1'b1;
                wait (groups > 0);
                repeat (8) @(posedge core_clk);
            end
            repeat (RUN_CORE_CYCLES) @(posedge core_clk);
        join_any
        @(negedge hclk);
        checking = 1'b0;
        $display("checked %0d core cycles up to %0t ps: %0d reads, %0d stream beats", samples, $time, reads, beats);

        judge("hreadyout", bad_hreadyout, "known from reset to the end of the run");
        judge("hresp", bad_hresp, "known from reset to the end of the run");
        judge("det_tvalid", bad_det_tvalid, "known from reset to the end of the run");
        judge("det_tlast", bad_det_tlast, "known from reset to the end of the run");
        judge_data("hrdata", bad_hrdata, reads, "known at the end of every read that ends OKAY");
        judge_data("det_tdata", bad_det_tdata, beats, "known whenever det_tvalid is high");
        $display("NOTE scan_out: not judged, since the RTL ties it to 0 and scan is stitched into the netlist");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
