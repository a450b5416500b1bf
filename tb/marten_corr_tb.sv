// Marten-CORR top-level testbench: model cases, resets, lanes, AHB-Lite and stream checks
`timescale 1ns/1ps

module marten_corr_tb;

    // Register map
    localparam logic [11:0] A_ID            = 12'h000;
    localparam logic [11:0] A_LINK          = 12'h004;
    localparam logic [11:0] A_SHIFT         = 12'h010;
    localparam logic [11:0] A_RELEASE_DELAY = 12'h014;
    localparam logic [11:0] A_CODE_STEP     = 12'h018;
    localparam logic [11:0] A_ACQ_THRESHOLD = 12'h01C;
    localparam logic [11:0] A_TRACK_THRESHOLD = 12'h020;
    localparam logic [11:0] A_DET_THRESHOLD = 12'h024;
    localparam logic [11:0] A_CODE_INIT     = 12'h030;
    localparam logic [11:0] A_NCO_INIT      = 12'h034;
    localparam logic [11:0] A_CONTROL       = 12'h038;
    localparam logic [11:0] A_STATUS        = 12'h080;
    localparam logic [11:0] A_LANE_LATENCY  = 12'h084;
    localparam logic [11:0] A_ERROR_WORDS   = 12'h088;
    localparam logic [11:0] A_LATE_WORDS    = 12'h08C;
    localparam logic [11:0] A_SLIPS         = 12'h090;
    localparam logic [11:0] A_STROBE_ERRORS = 12'h094;
    localparam logic [11:0] A_DWELL         = 12'h098;
    localparam logic [11:0] A_CODE_PHASE    = 12'h09C;
    localparam logic [11:0] A_NCO_WORD      = 12'h0A0;
    localparam logic [11:0] A_CODE          = 12'h400;
    localparam logic [31:0] ID_VALUE        = 32'h4D43_0100;

    // Schedule sizes in core cycles
    localparam int PERIOD = 2048;
    localparam int DWELL = 32768;
    localparam int GRID = 1024;
    localparam longint GRID_BASE = 1500;

    // Case memories
    localparam int LANE_MAX = 262144;
    localparam int EXPECT_MAX = 65536;
    localparam int GROUP_MAX = 1100;

    // Output checking modes
    localparam int OUT_FORMAT = 0;
    localparam int OUT_EXACT = 1;
    localparam int OUT_PRESSURE = 2;

    // Ready modes
    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_WINDOW = 2;

    // Ports
    logic        core_clk;
    logic        core_rst_n;
    logic        period_strobe;
    logic        rx_clk [4];
    logic        rx_rst_n [4];
    logic [41:0] rx_data [4];
    logic        hclk;
    logic        hresetn;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [2:0]  hburst;
    logic [31:0] hwdata;
    wire         hready;
    wire         hreadyout;
    wire  [31:0] hrdata;
    wire         hresp;
    wire         det_tvalid;
    wire  [63:0] det_tdata;
    wire         det_tlast;
    logic        det_tready;
    wire  [15:0] scan_out;

    marten_corr dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .period_strobe (period_strobe),
        .rx0_clk       (rx_clk[0]),
        .rx0_rst_n     (rx_rst_n[0]),
        .rx0_data      (rx_data[0]),
        .rx1_clk       (rx_clk[1]),
        .rx1_rst_n     (rx_rst_n[1]),
        .rx1_data      (rx_data[1]),
        .rx2_clk       (rx_clk[2]),
        .rx2_rst_n     (rx_rst_n[2]),
        .rx2_data      (rx_data[2]),
        .rx3_clk       (rx_clk[3]),
        .rx3_rst_n     (rx_rst_n[3]),
        .rx3_data      (rx_data[3]),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hburst        (hburst),
        .hwdata        (hwdata),
        .hready        (hready),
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

    // Run state
    string  test_name;
    longint watchdog_ns;
    logic [63:0] random_state;
    int     lags;
    int     noted_failures;

    // Time base
    int     core_period_ps;
    longint core_t0_ps;
    longint core_cycle;

    // Lane drive
    longint lane_phase_ps [4];
    int     lane_delay_ps [4];
    int     lane_skew [4];
    longint lane_pin0_ps [4];
    int     lane_skew_least;
    longint lane_e0;
    logic   lane_source_on;
    logic   tone_on;
    int     tone_bins;
    real    tone_x [2];
    real    tone_y [2];
    int     slip_lane;
    longint slip_word;

    // Period strobe
    logic   strobe_on;
    longint strobe_e0;
    longint extra_strobe;

    // Stream drive and checking
    int     ready_mode;
    longint ready_low_from;
    longint ready_low_to;
    longint ready_pulse_at [2];
    int     ready_pulses;
    int     out_mode;
    int     out_index;
    longint core_reset_seen;
    int     core_reset_low;
    logic   last_valid;
    logic   last_ready;
    logic [63:0] last_data;
    logic   last_last;

    // Summaries seen, by dwell number
    int     seen_dwell [64];
    longint seen_cycle [64];
    logic [63:0] seen_summary0 [64];
    logic [63:0] seen_summary1 [64];
    logic [63:0] seen_summary2 [64];

    // Search and track rules on the summaries of a case
    logic   rules_on;
    logic [21:0] rule_init_p;
    int     rule_step;
    int     rule_gain;
    int     rule_freq_gain;
    logic [31:0] rule_track_threshold;
    int     target_phase [2];
    int     target_dwell [2];

    // Target at every lag
    logic   uniform_on;
    int     uniform_checked;
    int     uniform_lags;

    // Current group on the stream
    logic [63:0] group_word [GROUP_MAX];
    int     group_len;
    int     group_summary;
    int     group_detections;
    int     last_group_dwell;

    // Figures from the stream
    longint case_e0;
    int     case_release;
    longint worst_report;
    int     verified_dwells;
    int     first_verified;
    int     last_verified;
    int     pressure_dropped;
    int     pressure_merged;
    int     pressure_tail;

    // Case data
    string  case_name;
    logic [31:0]  params [32];
    logic [31:0]  code_words [256];
    logic [171:0] lanes_mem [LANE_MAX];
    logic [67:0]  expect_mem [EXPECT_MAX];
    int     lane_words;
    int     expect_words;
    int     expect_dwells;
    int     expect_first_dwell;
    int     expect_group_start [2048];
    int     expect_group_count [2048];

    // AHB bus model
    logic        other_sel;
    int          other_wait;
    int          other_wait_next;
    int          bus_owner;
    logic        s_hready;
    logic        s_hreadyout;
    logic        s_hresp;
    logic [31:0] s_hrdata;
    logic        last_hreadyout;
    logic        last_hresp;
    logic        hreset_acted;
    int          last_waits;
    logic [31:0] reg_shadow [11];

    assign hready = (bus_owner == 1) ? hreadyout : ((bus_owner == 2) ? (other_wait == 0) : 1'b1);

    // Utility tasks
    task automatic fail(input string message);
        $display("BENCH FAIL %s (test %s, core cycle %0d, %0t)", message, test_name, core_cycle, $realtime);
        $finish;
    endtask

    // A failed check that lets the run go on, so that later checks still report; the run then ends failed
    task automatic note_failure(input string message);
        $display("BENCH FAIL %s (test %s, core cycle %0d, %0t)", message, test_name, core_cycle, $realtime);
        noted_failures = noted_failures + 1;
    endtask

    function automatic logic [31:0] rand32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[47:16];
    endfunction

    function automatic int rand_range(input int low, input int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    // Copied to a real first, because inside arithmetic the simulator takes $realtime in whole time units
    function automatic longint now_ps();
        real now;
        now = $realtime;
        return longint'($rtoi(now * 1000.0 + 0.5));
    endfunction

    function automatic longint floor_div(input longint a, input longint b);
        if (a >= 0)
            return a / b;
        return -((-a + b - 1) / b);
    endfunction

    function automatic longint edge_ps(input longint cycle);
        return core_t0_ps + (cycle - 1) * core_period_ps;
    endfunction

    function automatic longint next_grid(input longint earliest);
        return GRID_BASE + floor_div(earliest - GRID_BASE + GRID - 1, GRID) * GRID;
    endfunction

    task automatic wait_ps(input longint delay);
        if (delay > 0)
            #(delay / 1000.0);
    endtask

    task automatic wait_core(input longint cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_until_cycle(input longint cycle);
        while (core_cycle < cycle)
            @(posedge core_clk);
    endtask

    // Configuration registers 0x010 to 0x038
    function automatic logic [31:0] config_mask(input int index);
        case (index)
            0: return 32'h7;
            1: return 32'h3F;
            2: return 32'h3FFF;
            6: return 32'hF;
            7: return 32'h77;
            8: return 32'h3FFF;
            10: return 32'h1;
            default: return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic logic [31:0] config_reset(input int index);
        case (index)
            1: return 32'd18;
            2: return 32'(lags);
            3: return 32'h0010_0000;
            4: return 32'h0008_0000;
            5: return 32'h0010_0000;
            6: return 32'd4;
            7: return 32'h11;
            10: return 32'h1;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [11:0] config_address(input int index);
        return 12'h010 + 12'(4 * index);
    endfunction

    // Clocks
    initial begin : core_clock
        real period_ns;
        core_period_ps = 833;
        if ($value$plusargs("period_ns=%f", period_ns))
            core_period_ps = int'(period_ns * 1000.0);
        core_t0_ps = 2000;
        core_cycle = 0;
        core_clk = 1'b0;
        #2.0;
        forever begin
            core_cycle = core_cycle + 1;
            core_clk = 1'b1;
            #(((core_period_ps + 1) / 2) / 1000.0);
            core_clk = 1'b0;
            #((core_period_ps / 2) / 1000.0);
        end
    end

    initial begin : bus_clock
        hclk = 1'b0;
        #0.5;
        #(rand_range(1000, 3499) / 1000.0);
        forever begin
            hclk = 1'b1;
            #1.25;
            hclk = 1'b0;
            #1.25;
        end
    end

    // Lanes: word w of a lane with skew s reaches its pin in [E0 + 4(w - s), E0 + 4(w - s) + 4) cycles
    function automatic logic [41:0] lane_word(input int lane, input longint word_index);
        logic [41:0] word;
        word = '0;
        if (lane_source_on && word_index >= 0 && word_index < lane_words)
            word = lanes_mem[int'(word_index)][42 * lane +: 42];
        else if (tone_on && word_index >= 0)
            word = tone_word(lane, word_index);
        else
            word[40] = ((word_index & 255) == 0);
        if (slip_lane == lane && word_index == slip_word)
            word[40] = 1'b1;
        return word;
    endfunction

    // Complex tone of tone_bins Doppler bins, with X and Y amplitudes set per dwell
    function automatic logic [41:0] tone_word(input int lane, input longint word_index);
        logic [41:0] word;
        real amplitude;
        real angle;
        longint sample;
        int dwell;
        word = '0;
        word[40] = ((word_index & 255) == 0);
        dwell = (word_index < DWELL / 4) ? 0 : 1;
        amplitude = (lane < 2) ? tone_x[dwell] : tone_y[dwell];
        for (int slot = 0; slot < 4; slot++) begin
            sample = 4 * word_index + slot;
            angle = 2.0 * 3.14159265358979 * real'(tone_bins) * real'(sample % DWELL) / real'(DWELL);
            word[10 * slot +: 10] = 10'(int'(amplitude * ((lane % 2 == 0) ? $cos(angle) : $sin(angle))));
        end
        return word;
    endfunction

    function automatic longint word_base_ps(input int lane);
        return edge_ps(lane_e0) - 4 * longint'(lane_skew[lane]) * core_period_ps;
    endfunction

    function automatic longint lane_word_at(input int lane, input longint pin_ps);
        return floor_div(pin_ps - word_base_ps(lane), 4 * core_period_ps);
    endfunction

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        initial begin : drive
            longint now;
            longint period;
            longint base;
            longint rise;
            longint word_index;
            rx_clk[lane] = 1'b0;
            rx_data[lane] = '0;
            #1.5;
            forever begin
                period = 4 * core_period_ps;
                now = now_ps();
                base = core_t0_ps + lane_phase_ps[lane];
                rise = base + (floor_div(now - base, period) + 1) * period;
                if (rise - now < core_period_ps)
                    rise = rise + period;
                wait_ps(rise - now);
                rx_clk[lane] = 1'b1;
                wait_ps(lane_delay_ps[lane]);
                word_index = lane_word_at(lane, rise + lane_delay_ps[lane]);
                rx_data[lane] = lane_word(lane, word_index);
                if (word_index == 0)
                    lane_pin0_ps[lane] = rise + lane_delay_ps[lane];
                wait_ps(2 * core_period_ps - lane_delay_ps[lane]);
                rx_clk[lane] = 1'b0;
            end
        end
    end

    task automatic randomize_lanes();
        for (int lane = 0; lane < 4; lane++) begin
            lane_phase_ps[lane] = rand_range(0, 4 * core_period_ps - 1);
            lane_delay_ps[lane] = rand_range(400, 1300);
            lane_skew[lane] = rand_range(lane_skew_least, 8);
        end
        lane_skew[rand_range(0, 3)] = lane_skew_least;
    endtask

    // Period strobe, sampled at the edge after the one that drives it, and one extra strobe off the train
    function automatic logic strobe_due(input longint cycle);
        if (!strobe_on || cycle < strobe_e0)
            return 1'b0;
        return ((cycle - strobe_e0) % PERIOD) == 0 || cycle == extra_strobe;
    endfunction

    // Strobe and ready, driven 0.2 ns after the rising edge
    always @(posedge core_clk) begin
        #0.2;
        period_strobe = strobe_due(core_cycle + 1);
        case (ready_mode)
            READY_RANDOM: det_tready = (rand_range(0, 99) < 70);
            READY_WINDOW: det_tready = ready_window_high(core_cycle + 1);
            default: det_tready = 1'b1;
        endcase
    end

    // Ready window, high for three cycles from each pulse start inside it
    function automatic logic ready_window_high(input longint cycle);
        if (cycle < ready_low_from || cycle >= ready_low_to)
            return 1'b1;
        for (int pulse = 0; pulse < ready_pulses; pulse++)
            if (cycle >= ready_pulse_at[pulse] && cycle < ready_pulse_at[pulse] + 3)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic start_strobes(input longint e0);
        lane_e0 = e0;
        strobe_e0 = e0;
        strobe_on = 1'b1;
    endtask

    // Misplaced strobe, offset from the train; the train then follows it
    task automatic misplaced_strobe(input longint offset);
        longint at;
        at = strobe_e0 + offset;
        while (at < core_cycle + 40)
            at = at + PERIOD;
        strobe_e0 = at;
        wait_until_cycle(at + 2);
    endtask

    // Stream monitor: values seen at a falling edge are those the next rising edge takes
    always @(negedge core_clk) begin : stream_monitor
        longint edge_cycle;
        edge_cycle = core_cycle + 1;
        if (!core_rst_n) begin
            core_reset_seen = edge_cycle;
            core_reset_low = core_reset_low + 1;
            group_len = 0;
            group_summary = 0;
            group_detections = 0;
            last_group_dwell = -1;
        end else begin
            core_reset_low = 0;
        end
        if (core_reset_low >= 6 && det_tvalid)
            fail("det_tvalid high during core reset");
        if (last_valid && !last_ready && edge_cycle > core_reset_seen + 4) begin
            if (!det_tvalid)
                fail("det_tvalid withdrawn before the word was accepted");
            if (det_tdata !== last_data || det_tlast !== last_last)
                fail($sformatf("det_tdata or det_tlast changed while stalled: %h -> %h", last_data, det_tdata));
        end
        if (det_tvalid && det_tready && core_rst_n) begin
            if (ready_mode == READY_WINDOW && edge_cycle >= ready_low_from && int'(det_tdata[59:44]) == expect_first_dwell)
                pressure_tail = pressure_tail + 1;
            take_word(det_tdata, det_tlast, edge_cycle);
        end
        last_valid = det_tvalid && core_rst_n;
        last_ready = det_tready;
        last_data = det_tdata;
        last_last = det_tlast;
    end

    // Word order within a dwell's group: detections, then summaries 0, 1 and 2 with tlast
    task automatic take_word(input logic [63:0] data, input logic last, input longint cycle);
        int kind;
        int dwell;
        kind = int'(data[63:60]);
        dwell = int'(data[59:44]);
        if (out_mode == OUT_EXACT && out_index < expect_words) begin
            if (data !== expect_mem[out_index][63:0] || last !== expect_mem[out_index][64]) begin
                note_failure($sformatf("case %s word %0d: got %b_%h, expected %b_%h; stream checked for format from here",
                                       case_name, out_index, last, data, expect_mem[out_index][64], expect_mem[out_index][63:0]));
                out_mode = OUT_FORMAT;
            end
            out_index = out_index + 1;
        end
        if (group_len > 0 && dwell != int'(group_word[0][59:44]))
            fail($sformatf("word %h carries dwell %0d inside the group of dwell %0d", data, dwell, int'(group_word[0][59:44])));
        if (group_len >= GROUP_MAX)
            fail("group longer than any dwell can give");
        case (kind)
            1: begin
                if (group_summary != 0)
                    fail($sformatf("detection word %h after a summary word", data));
                if (data[37:36] != 0)
                    fail($sformatf("detection word %h has unlisted bits set", data));
                group_detections = group_detections + 1;
            end
            2, 3, 4: begin
                if (kind != group_summary + 2)
                    fail($sformatf("summary word %h out of order", data));
                if (kind == 3 && data[33:32] != 0)
                    fail($sformatf("summary 1 word %h has unlisted bits set", data));
                group_summary = group_summary + 1;
            end
            default: fail($sformatf("word %h has an unknown type", data));
        endcase
        if (last != (kind == 4))
            fail($sformatf("det_tlast is %b on word %h", last, data));
        group_word[group_len] = data;
        group_len = group_len + 1;
        if (kind == 4)
            close_group(cycle);
    endtask

    task automatic close_group(input longint cycle);
        int dwell;
        int delivered;
        logic [63:0] summary0;
        dwell = int'(group_word[0][59:44]);
        summary0 = group_word[group_len - 3];
        delivered = group_detections > 1023 ? 1023 : group_detections;
        if (int'(summary0[9:0]) != delivered)
            fail($sformatf("dwell %0d summary counts %0d delivered detections, stream had %0d", dwell, summary0[9:0], group_detections));
        if (last_group_dwell >= 0 && dwell <= last_group_dwell)
            fail($sformatf("dwell %0d reported after dwell %0d", dwell, last_group_dwell));
        if (out_mode == OUT_PRESSURE)
            check_pressure_group(dwell);
        if (uniform_on)
            check_uniform_group(dwell);
        seen_dwell[dwell % 64] = dwell;
        seen_cycle[dwell % 64] = cycle;
        seen_summary0[dwell % 64] = summary0;
        seen_summary1[dwell % 64] = group_word[group_len - 2];
        seen_summary2[dwell % 64] = group_word[group_len - 1];
        if (rules_on) begin
            check_phase_rules(dwell);
            check_targets(dwell);
        end
        if (out_mode == OUT_EXACT && out_index <= expect_words && dwell >= expect_first_dwell
            && dwell < expect_first_dwell + expect_dwells && out_index == expect_group_end(dwell - expect_first_dwell))
            count_verified(dwell, cycle);
        if (out_mode == OUT_PRESSURE && dwell >= expect_first_dwell && dwell < expect_first_dwell + expect_dwells)
            count_verified(dwell, cycle);
        last_group_dwell = dwell;
        group_len = 0;
        group_summary = 0;
        group_detections = 0;
    endtask

    function automatic int expect_group_end(input int group);
        return expect_group_start[group] + expect_group_count[group] + 3;
    endfunction

    // Report latency from the dwell's last sample entering lag zero
    task automatic count_verified(input int dwell, input longint cycle);
        longint last_sample;
        longint latency;
        last_sample = case_e0 + longint'(dwell + 1) * DWELL + case_release + 12;
        latency = cycle - last_sample;
        if (latency > worst_report)
            worst_report = latency;
        if (latency <= DWELL) begin
            if (verified_dwells == 0)
                first_verified = dwell;
            last_verified = dwell;
            verified_dwells = verified_dwells + 1;
        end
    endtask

    // Settings of a reported dwell
    function automatic logic dwell_seen(input int dwell);
        return dwell >= 0 && seen_dwell[dwell % 64] == dwell;
    endfunction

    function automatic logic [21:0] dwell_p(input int dwell);
        return seen_summary0[dwell % 64][39:18];
    endfunction

    function automatic logic [31:0] dwell_f(input int dwell);
        return seen_summary1[dwell % 64][31:0];
    endfunction

    function automatic logic dwell_mode(input int dwell);
        return seen_summary0[dwell % 64][43];
    endfunction

    function automatic int dwell_lag(input int dwell);
        return int'(seen_summary1[dwell % 64][43:38]);
    endfunction

    function automatic int dwell_bin(input int dwell);
        int bin_index;
        bin_index = int'(seen_summary1[dwell % 64][37:34]);
        return bin_index < 8 ? bin_index : bin_index - 16;
    endfunction

    // Signed distance between two code phases, modulo 2^22
    function automatic int phase_offset(input logic [21:0] actual, input logic [21:0] expected);
        logic [21:0] difference;
        difference = actual - expected;
        return int'($signed(difference));
    endfunction

    // Each dwell's setting from the two before it (results of dwell d set dwell d+2). An acquisition
    // step starts from the setting of the dwell in flight, d+1; centring, track and the step out of a
    // lost track start from dwell d's own. Track updates are checked to within the neighbour fraction.
    task automatic check_phase_rules(input int dwell);
        logic [21:0] p;
        logic [31:0] f;
        logic [21:0] p1;
        logic [31:0] f1;
        logic [21:0] p2;
        logic [31:0] f2;
        int centre;
        int code_error;
        int freq_error;
        p = dwell_p(dwell);
        f = dwell_f(dwell);
        if (dwell == 0) begin
            if (dwell_mode(dwell) || p !== rule_init_p)
                note_failure($sformatf("dwell 0, the first after a reset: mode %b P %h, expected acquisition at %h",
                                       dwell_mode(dwell), p, rule_init_p));
            return;
        end
        if (!dwell_seen(dwell - 1))
            return;
        p1 = dwell_p(dwell - 1);
        f1 = dwell_f(dwell - 1);
        if (dwell == 1) begin
            if (dwell_mode(dwell) || p !== p1 || f !== f1)
                note_failure($sformatf("dwell 1: mode %b P %h, expected the first phase %h searched again after a reset",
                                       dwell_mode(dwell), p, p1));
            return;
        end
        if (!dwell_seen(dwell - 2))
            return;
        p2 = dwell_p(dwell - 2);
        f2 = dwell_f(dwell - 2);
        centre = lags / 2;
        case ({dwell_mode(dwell - 2), dwell_mode(dwell - 1), dwell_mode(dwell)})
            3'b000: begin
                if (p !== p1 + 22'(rule_step << 8) || f !== f1)
                    note_failure($sformatf("acquisition dwells %0d and %0d at P %h and %h (F %h, %h), expected CODE_STEP %0d apart",
                                           dwell - 1, dwell, p1, p, f1, f, rule_step));
            end
            3'b001: begin
                if (p !== p2 + 22'((dwell_lag(dwell - 2) - centre) * 256) || f !== f2 + 32'(dwell_bin(dwell - 2) * 131072))
                    note_failure($sformatf("dwell %0d centred at P %h F %h, expected dwell %0d's own P %h F %h moved by lag %0d and bin %0d",
                                           dwell, p, f, dwell - 2, p2, f2, dwell_lag(dwell - 2), dwell_bin(dwell - 2)));
            end
            3'b011, 3'b100: begin
                if (p !== p1 || f !== f1)
                    note_failure($sformatf("dwell %0d at P %h F %h, expected dwell %0d's setting %h %h again after a change of mode",
                                           dwell, p, f, dwell - 1, p1, f1));
            end
            3'b110: begin
                if (p !== p2 + 22'(rule_step << 8) || f !== f2)
                    note_failure($sformatf("dwell %0d after a loss of lock at P %h F %h, expected dwell %0d's own P %h + CODE_STEP %0d, F %h",
                                           dwell, p, f, dwell - 2, p2, rule_step, f2));
            end
            3'b111: begin
                if (seen_summary2[(dwell - 2) % 64][31:0] >= rule_track_threshold) begin
                    code_error = phase_offset(p, p2 + 22'(((dwell_lag(dwell - 2) - centre) * 256) >>> rule_gain));
                    freq_error = int'($signed(f - f2 - 32'(((dwell_bin(dwell - 2) * 256) <<< 9) >>> rule_freq_gain)));
                    if (code_error > (256 >> rule_gain) || code_error < -(256 >> rule_gain)
                        || freq_error > ((256 << 9) >> rule_freq_gain) || freq_error < -((256 << 9) >> rule_freq_gain))
                        note_failure($sformatf("track dwell %0d at P %h F %h, not dwell %0d's own P %h F %h plus its correction (lag %0d bin %0d)",
                                               dwell, p, f, dwell - 2, p2, f2, dwell_lag(dwell - 2), dwell_bin(dwell - 2)));
                end else if (p !== p1 || f !== f1) begin
                    note_failure($sformatf("track dwell %0d at P %h F %h after a weak dwell %0d, expected the setting %h %h unchanged",
                                           dwell, p, f, dwell - 2, p1, f1));
                end
            end
            default: note_failure($sformatf("dwells %0d to %0d in modes %b %b %b", dwell - 2, dwell, dwell_mode(dwell - 2),
                                            dwell_mode(dwell - 1), dwell_mode(dwell)));
        endcase
    endtask

    // The first acquisition window that holds a target reports it at the right lag
    task automatic check_targets(input int dwell);
        int lag;
        logic found;
        if (dwell_mode(dwell))
            return;
        for (int target = 0; target < 2; target++) begin
            if (target_phase[target] < 0 || target_dwell[target] >= 0)
                continue;
            lag = (target_phase[target] - int'(dwell_p(dwell)[21:8]) + 16384) % 16384;
            if (lag >= lags)
                continue;
            target_dwell[target] = dwell;
            found = 1'b0;
            for (int word = 0; word < group_detections; word++)
                if (int'(group_word[word][43:38]) == lag)
                    found = 1'b1;
            if (!found)
                note_failure($sformatf("target at %0d lies at lag %0d of dwell %0d, which reports no detection there",
                                       target_phase[target], lag, dwell));
        end
    endtask

    task automatic check_targets_reached();
        for (int target = 0; target < 2; target++)
            if (target_phase[target] >= 0 && target_dwell[target] < 0)
                note_failure($sformatf("no acquisition window of the case's %0d dwells held the target at %0d",
                                       expect_dwells, target_phase[target]));
    endtask

    // Back-pressure: each group against the model's dwell, allowing for drops and merges
    task automatic check_pressure_group(input int dwell);
        int group;
        int missing;
        int dropped;
        int cursor;
        int expected_detections;
        logic [63:0] summary0;
        logic [63:0] summary1;
        logic [63:0] summary2;
        logic [63:0] model0;
        logic [63:0] model1;
        logic [63:0] model2;
        group = dwell - expect_first_dwell;
        if (group < 0)
            return;
        missing = dwell - (last_group_dwell >= expect_first_dwell ? last_group_dwell : expect_first_dwell - 1) - 1;
        summary0 = group_word[group_len - 3];
        if (int'(summary0[17:10]) != (missing > 255 ? 255 : missing))
            fail($sformatf("dwell %0d summary counts %0d dropped dwells, %0d dwells are missing", dwell, summary0[17:10], missing));

        // After the case's dwells only the count of missing dwells is known
        if (group >= expect_dwells) begin
            $display("dwell %0d after the case: %0d dwells merged", dwell, missing);
            return;
        end
        dropped = 0;
        for (int skipped = dwell - missing; skipped < dwell; skipped++)
            dropped = dropped + expect_group_count[skipped - expect_first_dwell]
                      + int'(expect_mem[expect_group_end(skipped - expect_first_dwell) - 1][43:32]);
        summary1 = group_word[group_len - 2];
        summary2 = group_word[group_len - 1];
        model0 = expect_mem[expect_group_end(group) - 3][63:0];
        model1 = expect_mem[expect_group_end(group) - 2][63:0];
        model2 = expect_mem[expect_group_end(group) - 1][63:0];
        expected_detections = expect_group_count[group];
        dropped = dropped + int'(model2[43:32]) + expected_detections - group_detections;
        if (dropped > 4095)
            dropped = 4095;

        // Delivered detections are the model's, in order
        cursor = 0;
        for (int word = 0; word < group_detections; word++) begin
            while (cursor < expected_detections && expect_mem[expect_group_start[group] + cursor][63:0] !== group_word[word])
                cursor = cursor + 1;
            if (cursor >= expected_detections)
                fail($sformatf("dwell %0d delivered detection %h that the model does not have in that order", dwell, group_word[word]));
            cursor = cursor + 1;
        end

        // One ready window: nothing leaves the full FIFO, so the delivered detections are the model's first ones
        if (ready_mode == READY_WINDOW && cursor != group_detections)
            fail($sformatf("dwell %0d delivered %0d detections that are not the model's first ones", dwell, group_detections));

        if (summary0[63:18] !== model0[63:18])
            fail($sformatf("dwell %0d summary 0 %h, model %h", dwell, summary0, model0));
        if (summary1 !== model1)
            fail($sformatf("dwell %0d summary 1 %h, model %h", dwell, summary1, model1));
        if (summary2[63:44] !== model2[63:44] || summary2[31:0] !== model2[31:0])
            fail($sformatf("dwell %0d summary 2 %h, model %h", dwell, summary2, model2));
        if (int'(summary2[43:32]) != dropped)
            fail($sformatf("dwell %0d summary counts %0d dropped detections, expected %0d", dwell, summary2[43:32], dropped));
        if (missing > 0)
            pressure_merged = pressure_merged + missing;
        pressure_dropped = pressure_dropped + expected_detections - group_detections;
        $display("dwell %0d: %0d of %0d detections delivered, %0d dwells merged, %0d detections counted as dropped",
                 dwell, group_detections, expected_detections, missing, dropped);
    endtask

    // Equal sums give every lag the same detections, with the dwell's peak in the tone's bin at lag 0
    task automatic check_uniform_group(input int dwell);
        int per_lag;
        logic found;
        logic [63:0] summary1;
        logic [63:0] summary2;
        per_lag = 0;
        while (per_lag < group_detections && int'(group_word[per_lag][43:38]) == 0)
            per_lag = per_lag + 1;
        $display("dwell %0d: %0d detections per lag at lag 0, first bin %0d power %h", dwell, per_lag,
                 group_word[0][35:32], group_word[0][31:0]);
        if (group_detections != per_lag * uniform_lags)
            fail($sformatf("dwell %0d of a uniform target: %0d detections, %0d at lag 0 and %0d lags", dwell,
                           group_detections, per_lag, uniform_lags));
        for (int word = 0; word < group_detections; word++) begin
            if (int'(group_word[word][43:38]) != word / per_lag
                || group_word[word][37:0] !== group_word[word % per_lag][37:0])
                fail($sformatf("dwell %0d of a uniform target: detection %h differs from lag 0's %h", dwell,
                               group_word[word], group_word[word % per_lag]));
        end
        summary1 = group_word[group_len - 2];
        summary2 = group_word[group_len - 1];
        if (summary1[43:38] != 0 || int'(summary1[37:34]) != (tone_bins & 15))
            fail($sformatf("dwell %0d of a uniform target: peak at lag %0d bin %0d, expected lag 0 bin %0d", dwell,
                           summary1[43:38], summary1[37:34], tone_bins & 15));
        found = 1'b0;
        for (int word = 0; word < per_lag; word++)
            if (int'(group_word[word][35:32]) == (tone_bins & 15))
                found = 1'b1;
        if (!found)
            fail($sformatf("dwell %0d of a uniform target: no detection in the tone's bin", dwell));
        for (int word = 0; word < per_lag; word++)
            if (int'(group_word[word][35:32]) == (tone_bins & 15) && group_word[word][31:0] !== summary2[31:0])
                fail($sformatf("dwell %0d of a uniform target: peak power %h, detection %h", dwell, summary2[31:0],
                               group_word[word]));
        uniform_checked = uniform_checked + 1;
    endtask

    // AHB-Lite bus: the data-phase owner selects hready
    always @(posedge hclk) begin
        if (!hresetn) begin
            bus_owner <= 0;
            other_wait <= 0;
        end else if (hready) begin
            if (htrans[1] && hsel) begin
                bus_owner <= 1;
            end else if (htrans[1] && other_sel) begin
                bus_owner <= 2;
                other_wait <= other_wait_next;
            end else begin
                bus_owner <= 0;
            end
        end else if (bus_owner == 2 && other_wait != 0) begin
            other_wait <= other_wait - 1;
        end
    end

    // AHB-Lite response rules; hresetn acts at the first rising edge that sees it
    always @(posedge hclk)
        hreset_acted <= !hresetn;

    always @(negedge hclk) begin
        if (!hresetn && hreset_acted) begin
            if (!hreadyout || hresp)
                fail("hreadyout low or hresp high during hresetn");
        end else if (hresetn) begin
            if (hresp && hreadyout && !(last_hresp && !last_hreadyout))
                fail("ERROR response without its first cycle");
            if (last_hresp && !last_hreadyout && !(hresp && hreadyout))
                fail("ERROR response not completed in its second cycle");
            if (bus_owner != 1 && (!hreadyout || hresp))
                fail("wait state or ERROR outside a data phase of this slave");
        end
        last_hreadyout = hreadyout;
        last_hresp = hresp;
    end

    task automatic hclk_step();
        @(negedge hclk);
        s_hready = hready;
        s_hreadyout = hreadyout;
        s_hresp = hresp;
        s_hrdata = hrdata;
        @(posedge hclk);
        #0.3;
    endtask

    task automatic ahb_align();
        @(posedge hclk);
        #0.3;
    endtask

    task automatic drive_idle();
        hsel = 1'b0;
        other_sel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        hburst = 3'd0;
    endtask

    task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                              output logic [31:0] read_data, output logic error);
        int waits;
        ahb_align();
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        hsize = size;
        hburst = 3'd0;
        waits = 0;
        do begin
            hclk_step();
            waits = waits + 1;
            if (waits > 1000)
                fail("hready never high for an address phase");
        end while (!s_hready);
        drive_idle();
        hwdata = write ? data : rand32();
        waits = 0;
        forever begin
            hclk_step();
            if (s_hready)
                break;
            waits = waits + 1;
            if (waits > 400)
                fail($sformatf("AHB %s of %03h not answered in 400 hclk cycles", write ? "write" : "read", address));
        end
        last_waits = waits;
        read_data = s_hrdata;
        error = s_hresp;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        logic error;
        ahb_access(1'b1, address, data, 3'd2, read_data, error);
        if (error)
            fail($sformatf("write of %h to %03h got ERROR", data, address));
        if (address >= 12'h010 && address <= 12'h038)
            reg_shadow[(address - 12'h010) / 4] = data & config_mask((address - 12'h010) / 4);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        ahb_access(1'b0, address, 32'h0, 3'd2, data, error);
        if (error)
            fail($sformatf("read of %03h got ERROR", address));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: %03h reads %h, expected %h (mask %h)", what, address, data, value & mask, mask));
    endtask

    task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
        logic [31:0] data;
        logic error;
        ahb_access(write, address, rand32(), size, data, error);
        if (!error)
            fail($sformatf("%s at %03h (hsize %0d) got OKAY, expected ERROR", what, address, size));
    endtask

    task automatic wait_link();
        logic [31:0] data;
        repeat (4) ahb_align();
        for (int poll = 0; poll < 1500; poll++) begin
            reg_read(A_LINK, data);
            if (data[0])
                return;
            repeat (4) ahb_align();
        end
        fail("link not up within 15,000 hclk cycles");
    endtask

    task automatic check_config(input string what);
        for (int index = 0; index < 11; index++)
            reg_expect(config_address(index), config_mask(index), reg_shadow[index], what);
    endtask

    task automatic shadow_reset();
        for (int index = 0; index < 11; index++)
            reg_shadow[index] = config_reset(index);
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint cycles, input string what);
        logic [31:0] data;
        longint deadline;
        deadline = core_cycle + cycles;
        forever begin
            reg_read(A_STATUS, data);
            if ((data & mask) == (value & mask))
                return;
            if (core_cycle > deadline)
                fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, data, value, mask));
            wait_core(64);
        end
    endtask

    // Resets
    task automatic full_reset();
        strobe_on = 1'b0;
        lane_source_on = 1'b0;
        tone_on = 1'b0;
        uniform_on = 1'b0;
        rules_on = 1'b0;
        for (int index = 0; index < 64; index++)
            seen_dwell[index] = -1;
        slip_lane = -1;
        out_mode = OUT_FORMAT;
        ready_mode = READY_HIGH;
        ahb_align();
        drive_idle();
        hresetn = 1'b0;
        core_rst_n = 1'b0;
        for (int lane = 0; lane < 4; lane++)
            rx_rst_n[lane] = 1'b0;
        #20.0;
        randomize_lanes();
        #30.0;
        for (int lane = 0; lane < 4; lane++) begin
            wait_ps(rand_range(0, 4000));
            rx_rst_n[lane] = 1'b1;
        end
        wait_ps(rand_range(0, 3000));
        core_rst_n = 1'b1;
        ahb_align();
        hresetn = 1'b1;
        shadow_reset();
    endtask

    task automatic core_reset_pulse(input longint length_ps);
        core_rst_n = 1'b0;
        wait_ps(length_ps);
        core_rst_n = 1'b1;
    endtask

    task automatic lane_reset_pulse(input int lane, input longint length_ps);
        rx_rst_n[lane] = 1'b0;
        wait_ps(length_ps);
        rx_rst_n[lane] = 1'b1;
    endtask

    // LAGS of the generated cases, which are made for the design's value
    task automatic read_lags();
        logic [31:0] words [32];
        foreach (words[index])
            words[index] = 32'hFFFF_FFFF;
        $readmemh("tests/cases/acquire/params.hex", words);
        lags = int'(words[3]);
        if (lags < 40 || lags > 64)
            fail("LAGS unknown: tests/cases/acquire/params.hex cannot be read");
    endtask

    // Model cases
    task automatic load_case(input string name);
        string directory;
        string path;
        int file;
        int group;
        int position;
        case_name = name;
        directory = {"tests/cases/", name, "/"};
        foreach (params[index])
            params[index] = 32'hFFFF_FFFF;
        for (int file_index = 0; file_index < 4; file_index++) begin
            case (file_index)
                0: path = {directory, "params.hex"};
                1: path = {directory, "code.hex"};
                2: path = {directory, "lanes.hex"};
                default: path = {directory, "expect.hex"};
            endcase
            file = $fopen(path, "r");
            if (file == 0)
                fail($sformatf("case %s is missing: %s cannot be read", name, path));
            $fclose(file);
        end
        for (int index = 0; index < LANE_MAX; index++)
            lanes_mem[index][171:168] = 4'hF;
        for (int index = 0; index < EXPECT_MAX; index++)
            expect_mem[index][67:65] = 3'h7;
        $readmemh({directory, "params.hex"}, params);
        $readmemh({directory, "code.hex"}, code_words);
        $readmemh({directory, "lanes.hex"}, lanes_mem);
        $readmemh({directory, "expect.hex"}, expect_mem);
        lane_words = 0;
        while (lane_words < LANE_MAX && lanes_mem[lane_words][171:168] == 4'h0)
            lane_words = lane_words + 1;
        expect_words = 0;
        while (expect_words < EXPECT_MAX && expect_mem[expect_words][67:65] == 3'h0)
            expect_words = expect_words + 1;
        if (lane_words != int'(params[0]))
            fail($sformatf("case %s: lanes.hex has %0d words, params.hex says %0d", name, lane_words, params[0]));
        if (expect_words != int'(params[1]))
            fail($sformatf("case %s: expect.hex has %0d words, params.hex says %0d", name, expect_words, params[1]));

        // Dwell groups of the expected stream
        expect_dwells = 0;
        position = 0;
        while (position < expect_words) begin
            group = expect_dwells;
            expect_group_start[group] = position;
            expect_group_count[group] = 0;
            while (position < expect_words && expect_mem[position][63:60] == 4'h1) begin
                expect_group_count[group] = expect_group_count[group] + 1;
                position = position + 1;
            end
            if (position + 3 > expect_words || !expect_mem[position + 2][64])
                fail($sformatf("case %s: expect.hex word %0d does not close a dwell", name, position));
            if (group == 0)
                expect_first_dwell = int'(expect_mem[position][59:44]);
            else if (int'(expect_mem[position][59:44]) != expect_first_dwell + group)
                fail($sformatf("case %s: expect.hex dwells are not consecutive at word %0d", name, position));
            position = position + 3;
            expect_dwells = expect_dwells + 1;
        end
        if (expect_dwells != int'(params[2]))
            fail($sformatf("case %s: expect.hex has %0d dwells, params.hex says %0d", name, expect_dwells, params[2]));
        if (int'(params[3]) != lags)
            fail($sformatf("case %s is generated for LAGS %0d, the cases for %0d", name, params[3], lags));
        $display("case %s: %0d lane words, %0d words in %0d dwells from dwell %0d, LAGS %0d",
                 name, lane_words, expect_words, expect_dwells, expect_first_dwell, params[3]);
    endtask

    task automatic configure_case();
        int address;
        for (int index = 0; index < 11; index++)
            if (index != 2 || !params[21][0])
                reg_write(config_address(index), params[4 + index]);
        for (int word = 0; word < 256; word++)
            reg_write(A_CODE + 12'(4 * word), code_words[word]);
        check_config("configuration read-back");
        for (int sample = 0; sample < 8; sample++) begin
            address = (sample == 0) ? 0 : ((sample == 1) ? 255 : rand_range(1, 254));
            reg_expect(A_CODE + 12'(4 * address), 32'hFFFF_FFFF, code_words[address], "code read-back");
        end
    endtask

    // Stream a loaded case from the next period grid point
    task automatic start_case(input int mode);
        case_e0 = next_grid(core_cycle + 64);
        case_release = int'(params[5] & 32'h3F);
        out_mode = mode;
        out_index = 0;
        worst_report = 0;
        verified_dwells = 0;
        pressure_dropped = 0;
        pressure_merged = 0;
        pressure_tail = 0;
        rules_on = 1'b1;
        rule_init_p = {params[12][13:0], 8'h0};
        rule_step = int'(params[6] & 32'h3FFF);
        rule_gain = (params[11][2:0] == 0) ? 1 : int'(params[11][2:0]);
        rule_freq_gain = (params[11][6:4] == 0) ? 1 : int'(params[11][6:4]);
        rule_track_threshold = params[8];
        for (int target = 0; target < 2; target++) begin
            target_phase[target] = (params[22 + target] == 32'hFFFF_FFFF) ? -1 : int'(params[22 + target] & 32'h3FFF);
            target_dwell[target] = -1;
        end
        lane_source_on = 1'b1;
        start_strobes(case_e0);
    endtask

    // Last dwell's results: wait for them, with the SHIFT change on the way
    task automatic finish_case();
        longint deadline;
        longint shift_at;
        deadline = case_e0 + longint'(expect_first_dwell + expect_dwells + 1) * DWELL + 12000;
        if (params[15] != 32'hFFFF_FFFF) begin
            shift_at = case_e0 + longint'(params[15] - 1) * DWELL + 8 * PERIOD;
            wait_until_cycle(shift_at);
            reg_write(A_SHIFT, params[16]);
            reg_expect(A_SHIFT, 32'h7, params[16], "SHIFT after its change");
            if (core_cycle >= case_e0 + longint'(params[15]) * DWELL)
                fail("SHIFT change not staged before its dwell");
        end
        while (!case_done()) begin
            wait_core(32);
            if (core_cycle > deadline)
                fail($sformatf("case %s: %0d of %0d words by the deadline (last dwell %0d)", case_name, out_index, expect_words, last_group_dwell));
        end
        wait_core(400);
    endtask

    function automatic logic case_done();
        if (out_mode == OUT_EXACT)
            return out_index >= expect_words;
        return last_group_dwell >= expect_first_dwell + expect_dwells - 1;
    endfunction

    function automatic int error_flags_before(input longint words);
        int count;
        count = 0;
        for (longint word = 0; word < words && word < lane_words; word++)
            for (int lane = 0; lane < 4; lane++)
                count = count + int'(lanes_mem[int'(word)][42 * lane + 41]);
        return count;
    endfunction

    function automatic longint words_read_by(input longint cycle);
        longint first_read;
        first_read = case_e0 + case_release + 1;
        if (cycle < first_read)
            return 0;
        return (cycle - first_read) / 4 + 1;
    endfunction

    function automatic longint dwell_at(input longint cycle);
        longint first_sample;
        first_sample = case_e0 + case_release + 3;
        if (cycle < first_sample)
            return 0;
        return (cycle - first_sample) / DWELL;
    endfunction

    // Registers after the last checked dwell
    task automatic check_case_end();
        logic [31:0] data;
        longint read_start;
        longint read_end;
        int flags_low;
        int flags_high;
        rules_on = 1'b0;
        check_targets_reached();
        reg_expect(A_CODE_PHASE, 32'h3F_FFFF, params[17], {"CODE_PHASE after case ", case_name});
        reg_expect(A_NCO_WORD, 32'hFFFF_FFFF, params[18], {"NCO_WORD after case ", case_name});
        reg_expect(A_STATUS, 32'h7FF, {21'b0, 1'b1, 1'b1, params[19][0], 4'h0, 4'hF}, {"STATUS after case ", case_name});
        reg_expect(A_LANE_LATENCY, 32'hFF, case_release + 13, "LANE_LATENCY");
        if (case_release >= 18)
            reg_expect(A_LATE_WORDS, 32'hFFFF, 0, "LATE_WORDS with every lane in the window");
        reg_expect(A_SLIPS, 32'hFFFF, 0, "SLIPS with markers in place");
        reg_expect(A_STROBE_ERRORS, 32'hFFFF, 0, "STROBE_ERRORS with strobes in place");
        read_start = core_cycle;
        reg_read(A_ERROR_WORDS, data);
        read_end = core_cycle;
        flags_low = error_flags_before(words_read_by(read_start - 40));
        flags_high = error_flags_before(words_read_by(read_end));
        if (words_read_by(read_start - 40) >= lane_words) begin
            if (flags_low != int'(params[20]))
                fail($sformatf("lanes.hex has %0d error flags, params.hex says %0d", flags_low, params[20]));
        end
        if (int'(data[15:0]) < flags_low || int'(data[15:0]) > flags_high)
            fail($sformatf("ERROR_WORDS %0d, lanes.hex flags %0d to %0d words by then", data[15:0], flags_low, flags_high));
        read_start = core_cycle;
        reg_read(A_DWELL, data);
        read_end = core_cycle;
        if (longint'(data[15:0]) < dwell_at(read_start - 40) || longint'(data[15:0]) > dwell_at(read_end))
            fail($sformatf("DWELL reads %0d, expected %0d to %0d", data[15:0], dwell_at(read_start - 40), dwell_at(read_end)));
        $display("case %s passed: %0d words, %0d dwells", case_name, out_index, expect_dwells);
    endtask

    task automatic wait_summary(input int dwell, input string what);
        longint deadline;
        deadline = core_cycle + 3 * DWELL;
        while (seen_dwell[dwell % 64] != dwell) begin
            wait_core(32);
            if (core_cycle > deadline)
                fail($sformatf("%s: no summary of dwell %0d", what, dwell));
        end
    endtask

    // Blank lanes after the case, held in track by a zero TRACK_THRESHOLD. An empty dwell's
    // neighbours have no power, so both fractions are 0 and only lag 0's whole-lag offset moves P.
    task automatic check_empty_dwell();
        int dwell;
        int gain;
        int offset;
        logic [63:0] summary0;
        logic [63:0] summary1;
        logic [63:0] summary2;
        reg_write(A_TRACK_THRESHOLD, 32'h0);
        dwell = (lane_words + DWELL / 4 - 1) / (DWELL / 4);
        wait_summary(dwell, "empty dwell in track");
        summary0 = seen_summary0[dwell % 64];
        summary1 = seen_summary1[dwell % 64];
        summary2 = seen_summary2[dwell % 64];
        if (!summary0[43])
            fail($sformatf("empty dwell %0d ran in acquisition, expected track", dwell));
        if (summary1[43:34] != 0 || summary2[31:0] != 0)
            fail($sformatf("empty dwell %0d: peak at lag %0d bin %0d power %h, expected lag 0 bin 0 power 0", dwell,
                           summary1[43:38], summary1[37:34], summary2[31:0]));
        gain = int'(params[11] & 32'h7);
        if (gain == 0)
            gain = 1;
        offset = (-(int'(params[3]) / 2) * 256) >>> gain;
        wait_until_cycle(seen_cycle[dwell % 64] + 250);
        reg_expect(A_CODE_PHASE, 32'h3F_FFFF, 32'(summary0[39:18]) + 32'(offset), $sformatf("CODE_PHASE after empty dwell %0d", dwell));
        reg_expect(A_NCO_WORD, 32'hFFFF_FFFF, summary1[31:0], $sformatf("NCO_WORD after empty dwell %0d", dwell));
    endtask

    // Blank lanes after the loss case. The first acquisition dwell a runs at the lost dwell's own
    // setting plus CODE_STEP, dwell a+1 searches that phase again (dwell a-1 was in flight in track),
    // and every later dwell searches a new phase.
    task automatic check_loss_stepping();
        int first;
        logic [21:0] step;
        first = -1;
        for (int dwell = 2; dwell < expect_dwells + 8 && first < 0; dwell++) begin
            wait_summary(dwell, "dwell after a loss of lock");
            if (!dwell_mode(dwell) && dwell_mode(dwell - 1))
                first = dwell;
        end
        if (first < 0)
            fail("track not lost after the loss case");
        wait_summary(first + 3, "fourth dwell after a loss of lock");
        step = 22'(params[6][13:0]) << 8;
        if (dwell_mode(first + 1) || dwell_mode(first + 2) || dwell_mode(first + 3))
            fail($sformatf("acquisition not held after the loss at dwell %0d", first - 2));
        if (dwell_p(first) !== dwell_p(first - 2) + step)
            note_failure($sformatf("dwell %0d, the first after a loss of lock, at P %h, expected the lost dwell %0d's %h + CODE_STEP",
                                   first, dwell_p(first), first - 2, dwell_p(first - 2)));
        if (dwell_p(first + 1) !== dwell_p(first))
            note_failure($sformatf("dwell %0d at P %h, expected the first phase after a loss of lock %h searched again",
                                   first + 1, dwell_p(first + 1), dwell_p(first)));
        for (int dwell = first + 2; dwell <= first + 3; dwell++)
            if (dwell_p(dwell) !== dwell_p(dwell - 1) + step)
                note_failure($sformatf("acquisition dwells %0d and %0d after a loss of lock at P %h and %h, expected CODE_STEP %0d apart",
                                       dwell - 1, dwell, dwell_p(dwell - 1), dwell_p(dwell), params[6][13:0]));
    endtask

    // CONTROL.RESTART written between a latch point and its dwell start. That dwell keeps the
    // setting latched before the write, read from CODE_PHASE and NCO_WORD before the latch, and
    // the restart values apply from the dwell after it. That first phase is searched by two
    // dwells, since the dwell in flight belongs to the old epoch, and each later dwell steps.
    task automatic check_late_restart();
        int dwell;
        longint latch_cycle;
        logic [31:0] nco_init;
        logic [13:0] phase_init;
        logic [31:0] latched_p;
        logic [31:0] latched_f;
        logic [31:0] status;
        logic [63:0] summary0;
        logic [63:0] summary1;
        dwell = int'(dwell_at(core_cycle + 2000));
        latch_cycle = case_e0 + case_release + 3 + longint'(dwell) * DWELL + (DWELL - 256);
        nco_init = params[18] ^ 32'h0246_8ACE;
        phase_init = 14'(params[17][21:8] + 1000);
        wait_until_cycle(latch_cycle - 1500);
        reg_read(A_CODE_PHASE, latched_p);
        reg_read(A_NCO_WORD, latched_f);
        reg_read(A_STATUS, status);
        reg_write(A_NCO_INIT, nco_init);
        reg_write(A_CODE_INIT, 32'(phase_init));
        if (core_cycle >= latch_cycle)
            fail("setting before a late restart not read ahead of the latch point");
        wait_until_cycle(latch_cycle + 24);
        reg_write(A_CONTROL, (params[14] & 32'h1) | 32'h2);
        if (core_cycle >= latch_cycle + 200)
            fail("CONTROL.RESTART write not inside the latch window");

        wait_summary(dwell + 1, "dwell after a late restart");
        summary0 = seen_summary0[(dwell + 1) % 64];
        summary1 = seen_summary1[(dwell + 1) % 64];
        if (summary0[43] != status[8] || summary0[39:18] !== latched_p[21:0] || summary1[31:0] !== latched_f)
            fail($sformatf("dwell %0d after a restart in its latch window: mode %b P %h F %h, expected the latched %b %h %h",
                           dwell + 1, summary0[43], summary0[39:18], summary1[31:0], status[8], latched_p[21:0], latched_f));

        wait_summary(dwell + 2, "second dwell after a late restart");
        summary0 = seen_summary0[(dwell + 2) % 64];
        summary1 = seen_summary1[(dwell + 2) % 64];
        if (summary0[43] || summary0[39:18] !== {phase_init, 8'h0} || summary1[31:0] !== nco_init)
            fail($sformatf("dwell %0d after a late restart: mode %b P %h F %h, expected acquisition %h %h",
                           dwell + 2, summary0[43], summary0[39:18], summary1[31:0], {phase_init, 8'h0}, nco_init));

        wait_summary(dwell + 5, "fifth dwell after a late restart");
        for (int later = dwell + 3; later <= dwell + 5; later++)
            if (dwell_mode(later))
                fail($sformatf("dwell %0d after a late restart on blank lanes in track", later));
        if (dwell_p(dwell + 3) !== {phase_init, 8'h0})
            note_failure($sformatf("dwell %0d at P %h, expected the first phase after a restart %h searched again",
                                   dwell + 3, dwell_p(dwell + 3), {phase_init, 8'h0}));
        for (int later = dwell + 4; later <= dwell + 5; later++)
            if (dwell_p(later) !== dwell_p(later - 1) + (22'(params[6][13:0]) << 8))
                note_failure($sformatf("acquisition dwells %0d and %0d after a restart at P %h and %h, expected CODE_STEP %0d apart",
                                       later - 1, later, dwell_p(later - 1), dwell_p(later), params[6][13:0]));
    endtask

    // Target at every lag, since with an all-zero code each lag sums the same samples. A tone
    // three bins below the carrier lands in bin 13, and TRACK_EN clear keeps acquisition stepping.
    task automatic test_uniform();
        logic [63:0] summary0;
        full_reset();
        wait_link();
        reg_write(A_SHIFT, 32'd7);
        reg_write(A_ACQ_THRESHOLD, 32'h0010_0000);
        reg_write(A_DET_THRESHOLD, 32'h0010_0000);
        reg_write(A_CONTROL, 32'h0);
        for (int word = 0; word < 256; word++)
            reg_write(A_CODE + 12'(4 * word), 32'h0);
        uniform_lags = int'(params[3]);
        tone_bins = -3;
        tone_x[0] = 100.0;
        tone_y[0] = 60.0;
        tone_x[1] = 37.0;
        tone_y[1] = 130.0;
        tone_on = 1'b1;
        uniform_on = 1'b1;
        uniform_checked = 0;
        case_e0 = next_grid(core_cycle + 64);
        case_release = 18;
        start_strobes(case_e0);

        wait_summary(0, "uniform target");
        wait_until_cycle(seen_cycle[0] + 250);
        reg_expect(A_CODE_PHASE, 32'h3F_FFFF, config_reset(2) << 8, "CODE_PHASE stepped with TRACK_EN clear");
        reg_expect(A_NCO_WORD, 32'hFFFF_FFFF, 32'h0, "NCO_WORD kept with TRACK_EN clear");
        wait_summary(1, "uniform target");
        for (int dwell = 0; dwell < 2; dwell++) begin
            summary0 = seen_summary0[dwell];
            if (summary0[43] || summary0[39:18] != 0)
                fail($sformatf("uniform dwell %0d: mode %b P %h, expected acquisition at P 0", dwell, summary0[43], summary0[39:18]));
        end
        if (uniform_checked != 2)
            fail($sformatf("%0d uniform dwells checked, expected 2", uniform_checked));
        uniform_on = 1'b0;
    endtask

    task automatic run_case(input string name, input int ready);
        load_case(name);
        full_reset();
        wait_link();
        configure_case();
        ready_mode = ready;
        start_case(OUT_EXACT);
        finish_case();
        check_case_end();
    endtask

    // Dwells from the reset until the window is centred on a target k windows from CODE_PHASE_INIT:
    // the specification gives k + 3, and the centred dwell has its peak at lag LAGS/2
    task automatic test_acquisition_search();
        int k;
        int centred;
        load_case("acquire");
        full_reset();
        wait_link();
        configure_case();
        ready_mode = READY_HIGH;
        start_case(OUT_EXACT);
        finish_case();
        k = ((target_phase[0] - int'(params[12][13:0]) + 16384) % 16384) / int'(params[6][13:0]);
        centred = -1;
        for (int dwell = 0; dwell <= 2 * k + 4 && centred < 0; dwell++) begin
            wait_summary(dwell, "acquisition search");
            if (dwell_mode(dwell))
                centred = dwell;
        end
        $display("FIGURE acquisition_dwells_to_centre %0d", centred);
        if (centred != k + 3)
            note_failure($sformatf("window centred at dwell %0d on a target %0d windows from CODE_PHASE_INIT, expected dwell %0d",
                                   centred, k, k + 3));
        else if (dwell_lag(centred) != lags / 2)
            note_failure($sformatf("dwell %0d centred with its peak at lag %0d, expected %0d", centred, dwell_lag(centred), lags / 2));
        check_case_end();
    endtask

    // Sweep with CODE_STEP at its reset value and TRACK_EN clear: targets between two windows of a
    // step of 56, and peaks over ACQ_THRESHOLD that must still step from the newest setting
    task automatic test_sweep();
        logic [31:0] data;
        load_case("sweep");
        full_reset();
        wait_link();
        reg_read(A_CODE_STEP, data);
        if (int'(data[13:0]) != lags) begin
            note_failure($sformatf("CODE_STEP reads %0d after reset, expected its reset value LAGS = %0d", data[13:0], lags));
            reg_shadow[2] = data & config_mask(2);
        end
        configure_case();
        ready_mode = READY_HIGH;
        start_case(OUT_EXACT);
        finish_case();
        check_case_end();
    endtask

    // Tests
    task automatic test_workload();
        real rate;
        longint span;
        run_case("dense", READY_RANDOM);
        if (verified_dwells != expect_dwells)
            fail($sformatf("%0d of %0d dwells reported within one dwell", verified_dwells, expect_dwells));
        span = longint'(last_verified - first_verified + 1) * DWELL;
        rate = real'(verified_dwells) * DWELL / real'(span);
        $display("FIGURE samples_per_cycle %0.3f", rate);
        $display("FIGURE report_latency_cycles %0d", worst_report);
        $display("FIGURE cycles %0d", core_cycle);
    endtask

    task automatic test_reacquire();
        longint reset_at;
        load_case("reacquire");
        full_reset();
        wait_link();
        configure_case();

        // Schedule running on blank lanes, then a core reset at a random point of the code sequence
        lane_source_on = 1'b0;
        start_strobes(next_grid(core_cycle + 64));
        reset_at = strobe_e0 + rand_range(PERIOD, 9 * PERIOD - 1);
        wait_until_cycle(reset_at);
        wait_ps(rand_range(0, core_period_ps - 1));
        strobe_on = 1'b0;
        core_reset_pulse(rand_range(12000, 40000));
        $display("core reset at cycle %0d of the code sequence", reset_at - strobe_e0);

        wait_link();
        check_config("configuration after core reset");
        ready_mode = READY_HIGH;
        start_case(OUT_EXACT);
        finish_case();
        check_case_end();
    endtask

    task automatic test_resets();
        logic [31:0] latency;
        longint latest_pin;
        real pin_cycles;
        real worst;
        int lowest;
        int highest;
        logic [31:0] shift;
        worst = -100.0;
        lowest = 1000;
        highest = -1;
        full_reset();
        wait_link();

        // A calibrated RELEASE_DELAY that differs from its reset value; the image
        // resent after each core reset must bring it back before any strobe counts
        reg_write(A_RELEASE_DELAY, 20);
        for (int reset = 0; reset < 20; reset++) begin
            // Core and lanes in reset while the lane clocks take new phases
            strobe_on = 1'b0;
            core_rst_n = 1'b0;
            for (int lane = 0; lane < 4; lane++)
                rx_rst_n[lane] = 1'b0;
            #15.0;
            randomize_lanes();
            #20.0;
            for (int lane = 0; lane < 4; lane++) begin
                wait_ps(rand_range(0, 5000));
                rx_rst_n[lane] = 1'b1;
            end
            wait_ps(rand_range(0, 5000));
            core_rst_n = 1'b1;

            // Strobes run from the end of the reset, ahead of the register image
            start_strobes(next_grid(core_cycle + 16));
            wait_link();
            reg_expect(A_STATUS, 32'h40F, 32'h0, "no lane usable before the schedule starts");

            shift = rand_range(0, 7);
            reg_write(A_SHIFT, shift);
            reg_expect(A_SHIFT, 32'h7, shift, "SHIFT after core reset");
            reg_expect(A_RELEASE_DELAY, 32'h3F, 20, "RELEASE_DELAY after core reset");
            wait_until_cycle(strobe_e0 + PERIOD + 20 + 13 + 40);
            reg_read(A_LANE_LATENCY, latency);
            reg_expect(A_STATUS, 32'h60F, 32'h60F, "lanes usable after core reset");
            reg_expect(A_LATE_WORDS, 32'hFFFF, 0, "LATE_WORDS after core reset");

            latest_pin = lane_pin0_ps[0];
            for (int lane = 1; lane < 4; lane++)
                if (lane_pin0_ps[lane] > latest_pin)
                    latest_pin = lane_pin0_ps[lane];
            pin_cycles = real'(latest_pin - edge_ps(strobe_e0)) / core_period_ps;
            if (pin_cycles < 0.0 || pin_cycles >= 4.0)
                fail($sformatf("latest lane's marked word at %0.2f cycles after E0, outside the window", pin_cycles));
            if (int'(latency[7:0]) != 33)
                fail($sformatf("LANE_LATENCY %0d after reset %0d, expected 33 (skews %0d %0d %0d %0d)",
                               latency[7:0], reset, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]));
            if (real'(latency[7:0]) - pin_cycles > worst)
                worst = real'(latency[7:0]) - pin_cycles;
            if (int'(latency[7:0]) < lowest)
                lowest = int'(latency[7:0]);
            if (int'(latency[7:0]) > highest)
                highest = int'(latency[7:0]);
            $display("LANE_LATENCY %0d,%0d,%0.2f,%0d,%0d,%0d,%0d", reset, latency[7:0],
                     real'(latency[7:0]) - pin_cycles, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);
        end
        $display("FIGURE lane_latency_cycles %0.2f", worst);
        $display("FIGURE lane_latency_spread_cycles %0d", highest - lowest);
    endtask

    task automatic test_lanes();
        int extra_offsets [4] = '{20, 24, 29, 10};
        int short_delays [2] = '{0, 5};
        logic [31:0] data;
        logic [31:0] late_before;
        logic [31:0] late_after;
        logic [31:0] slips_before;
        logic [31:0] slips_after;
        logic [31:0] errors_before;
        longint at;
        int latency;
        longint now;
        longint marker_pin;
        longint marker_launch;
        longint lane_base;
        longint word_index;
        run_case("errors", READY_HIGH);
        out_mode = OUT_FORMAT;

        // Each lane reset alone in mid-traffic, released just before a marker reaches the lane register
        for (int lane = 0; lane < 4; lane++) begin
            rx_rst_n[lane] = 1'b0;
            wait_core(40);
            reg_read(A_STATUS, data);
            if (data[lane])
                fail($sformatf("lane %0d still usable during its reset (STATUS %h)", lane, data));
            if ((data[3:0] | (4'b1 << lane)) != 4'hF)
                fail($sformatf("lane %0d reset took other lanes down (STATUS %h)", lane, data));
            now = now_ps();
            word_index = lane_word_at(lane, now + 20000);
            word_index = (floor_div(word_index, 256) + 1) * 256;
            marker_pin = word_base_ps(lane) + word_index * 4 * core_period_ps - lane_delay_ps[lane];
            lane_base = core_t0_ps + lane_phase_ps[lane];
            marker_launch = lane_base - floor_div(lane_base - marker_pin, 4 * core_period_ps) * 4 * core_period_ps;
            wait_ps(marker_launch + 4 * core_period_ps - 150 - now_ps());
            rx_rst_n[lane] = 1'b1;
            reg_read(A_STATUS, data);
            wait_status(32'h40F, 32'h40F, 3500, $sformatf("lane %0d usable again after its reset", lane));
        end
        reg_expect(A_SLIPS, 32'hFFFF, 0, "SLIPS after lane resets");

        // Slip: a marker out of place on lane 1
        now = now_ps();
        word_index = lane_word_at(1, now + 20000);
        slip_word = floor_div(word_index, 256) * 256 + 100;
        if (slip_word <= word_index)
            slip_word = slip_word + 256;
        slip_lane = 1;
        wait_status(32'h2, 32'h0, 3000, "lane 1 unusable after a slip");
        slip_lane = -1;
        reg_expect(A_SLIPS, 32'hFFFF, 1, "SLIPS after one misplaced marker");
        wait_status(32'hF, 32'hF, 3500, "lane 1 usable after realigning");

        // Late lane: lane 2 four words behind the window
        reg_read(A_LATE_WORDS, late_before);
        rx_rst_n[2] = 1'b0;
        wait_core(30);
        lane_skew[2] = -4;
        wait_core(10);
        rx_rst_n[2] = 1'b1;
        wait_core(2600);
        reg_read(A_LATE_WORDS, late_after);
        if (late_after[15:0] <= late_before[15:0])
            fail($sformatf("LATE_WORDS %0d after a late lane, %0d before", late_after[15:0], late_before[15:0]));
        reg_expect(A_STATUS, 32'h4, 32'h0, "late lane 2 not usable");
        rx_rst_n[2] = 1'b0;
        wait_core(30);
        lane_skew[2] = rand_range(0, 8);
        wait_core(10);
        rx_rst_n[2] = 1'b1;
        wait_status(32'hF, 32'hF, 3500, "lane 2 usable back in the window");
        reg_read(A_LATE_WORDS, late_before);
        wait_core(1500);
        reg_expect(A_LATE_WORDS, 32'hFFFF, late_before, "LATE_WORDS steady with lanes in the window");

        // Misplaced strobe restarts the schedule and acquisition
        misplaced_strobe(PERIOD / 2);
        reg_expect(A_STROBE_ERRORS, 32'hFFFF, 1, "STROBE_ERRORS after a misplaced strobe");
        reg_expect(A_STATUS, 32'h500, 32'h400, "schedule running in acquisition after a misplaced strobe");
        wait_status(32'hF, 32'hF, 3500, "lanes usable after the restart");
        wait_core(PERIOD * 2);
        reg_expect(A_STROBE_ERRORS, 32'hFFFF, 1, "STROBE_ERRORS with the train in place again");
        reg_expect(A_SLIPS, 32'hFFFF, 1, "SLIPS unchanged by the restart");

        // After lane 1's slip, a minimum core reset clears SLIPS
        core_reset_pulse(10000);
        wait_link();
        reg_read(A_SLIPS, slips_before);
        if (slips_before[15:0] != 0)
            note_failure($sformatf("SLIPS reads %0d after a core reset, expected 0", slips_before[15:0]));

        // A slip on lane 2, then a minimum reset of lane 2, which is no slip
        wait_status(32'h40F, 32'h40F, 6000, "schedule and lanes back after the core reset");
        now = now_ps();
        word_index = lane_word_at(2, now + 20000);
        slip_word = floor_div(word_index, 256) * 256 + 100;
        if (slip_word <= word_index)
            slip_word = slip_word + 256;
        slip_lane = 2;
        wait_status(32'h4, 32'h0, 3000, "lane 2 unusable after a slip");
        slip_lane = -1;
        reg_read(A_SLIPS, slips_after);
        if (slips_after[15:0] != slips_before[15:0] + 16'd1)
            note_failure($sformatf("SLIPS reads %0d after one slip, %0d before", slips_after[15:0], slips_before[15:0]));
        lane_reset_pulse(2, 4 * 4 * core_period_ps);
        wait_status(32'hF, 32'hF, 3500, "lane 2 usable after its reset");
        reg_read(A_SLIPS, data);
        if (data[15:0] != slips_after[15:0])
            note_failure($sformatf("SLIPS reads %0d after a reset of lane 2, %0d before", data[15:0], slips_after[15:0]));

        // An extra strobe after an in-place one. From RD + 2 cycles on (20 here), the in-place strobe's
        // marked word is unpacked and reaches lag zero at RD + 13. One 10 cycles after it drops that word,
        // and the new schedule reads it again RD + 13 after the extra strobe. The next train strobe is
        // misplaced too, and the one after it is in place again.
        reg_read(A_STROBE_ERRORS, errors_before);
        foreach (extra_offsets[index]) begin
            at = strobe_e0 + (floor_div(core_cycle + 64 - strobe_e0, PERIOD) + 1) * PERIOD;
            extra_strobe = at + extra_offsets[index];
            latency = (extra_offsets[index] < case_release + 2) ? extra_offsets[index] : 0;
            latency = latency + case_release + 13;
            wait_until_cycle(extra_strobe + 60);
            reg_expect(A_LANE_LATENCY, 32'hFF, latency,
                       $sformatf("LANE_LATENCY with a strobe %0d cycles after an in-place one", extra_offsets[index]));
            wait_until_cycle(at + 2 * PERIOD - 200);
        end
        extra_strobe = -1;
        reg_expect(A_STROBE_ERRORS, 32'hFFFF, errors_before[15:0] + 2 * $size(extra_offsets), "STROBE_ERRORS after the extra strobes");
        wait_status(32'hF, 32'hF, 3500, "lanes usable after the extra strobes");

        // RELEASE_DELAY 0 and 5, which act as 6, on the first schedule after a core reset. A schedule at
        // another code phase before the reset leaves other words in the code generator. Every lane is at
        // least three words early, so none is late, and dwell 0 must be the model's.
        lane_skew_least = 3;
        foreach (short_delays[index]) begin
            full_reset();
            wait_link();
            configure_case();
            reg_write(A_CODE_INIT, params[12] ^ 32'h2000);
            start_strobes(next_grid(core_cycle + 64));
            wait_until_cycle(strobe_e0 + 40);
            strobe_on = 1'b0;
            core_reset_pulse(15000);
            wait_link();
            reg_write(A_CODE_INIT, params[12]);
            reg_write(A_RELEASE_DELAY, short_delays[index]);
            start_case(OUT_EXACT);
            case_release = 6;
            wait_summary(expect_first_dwell, $sformatf("first dwell at RELEASE_DELAY %0d", short_delays[index]));
            if (out_mode != OUT_EXACT || out_index != expect_group_end(0))
                fail($sformatf("dwell %0d at RELEASE_DELAY %0d differs from the model's", expect_first_dwell, short_delays[index]));
            reg_expect(A_LANE_LATENCY, 32'hFF, 19, $sformatf("LANE_LATENCY at RELEASE_DELAY %0d", short_delays[index]));
            reg_expect(A_LATE_WORDS, 32'hFFFF, 0, "LATE_WORDS with every lane early");
        end
        lane_skew_least = 0;
    endtask

    // Pipelined transfers, some to another slave that inserts wait states
    int          sequence_length;
    int          sequence_target [64];
    logic        sequence_write [64];
    logic [11:0] sequence_address [64];
    logic [31:0] sequence_data [64];
    logic [31:0] sequence_expect [64];
    logic [31:0] sequence_mask [64];
    logic        sequence_error [64];
    int          sequence_waits [64];
    logic [31:0] code_shadow [256];

    task automatic sequence_add(input int target, input logic write, input logic [11:0] address, input logic [31:0] data,
                                input logic [31:0] expected, input logic [31:0] mask, input logic error);
        sequence_target[sequence_length] = target;
        sequence_write[sequence_length] = write;
        sequence_address[sequence_length] = address;
        sequence_data[sequence_length] = data;
        sequence_expect[sequence_length] = expected;
        sequence_mask[sequence_length] = mask;
        sequence_error[sequence_length] = error;
        sequence_waits[sequence_length] = rand_range(0, 3);
        sequence_length = sequence_length + 1;
    endtask

    task automatic build_sequence();
        int index;
        int word;
        logic [31:0] value;
        sequence_length = 0;
        while (sequence_length < 24) begin
            case (rand_range(0, 7))
                0: sequence_add(1, 1'b0, A_ID, 0, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
                1: sequence_add(1, 1'b0, A_LINK, 0, 32'h1, 32'h3, 1'b0);
                2: begin
                    index = rand_range(0, 9);
                    value = rand32() & config_mask(index);
                    if (index == 1)
                        value = 18;
                    sequence_add(1, 1'b1, config_address(index), value, 0, 0, 1'b0);
                    reg_shadow[index] = value;
                    sequence_add(1, 1'b0, config_address(index), 0, value, config_mask(index), 1'b0);
                end
                3: begin
                    index = rand_range(0, 9);
                    sequence_add(1, 1'b0, config_address(index), 0, reg_shadow[index], config_mask(index), 1'b0);
                end
                4: begin
                    word = rand_range(0, 255);
                    value = rand32();
                    code_shadow[word] = value;
                    sequence_add(1, 1'b1, A_CODE + 12'(4 * word), value, 0, 0, 1'b0);
                    sequence_add(1, 1'b0, A_CODE + 12'(4 * word), 0, value, 32'hFFFF_FFFF, 1'b0);
                end
                5: sequence_add(1, 1'b0, 12'h0A4 + 12'(4 * rand_range(0, 20)), 0, 0, 0, 1'b1);
                default: sequence_add(2, rand_range(0, 1) == 1, 12'(rand32()), rand32(), 0, 0, 1'b0);
            endcase
        end
    endtask

    task automatic sequence_address_phase(input int index);
        if (index < 0) begin
            drive_idle();
            return;
        end
        hsel = (sequence_target[index] == 1);
        other_sel = (sequence_target[index] == 2);
        other_wait_next = sequence_waits[index];
        haddr = sequence_address[index];
        htrans = 2'b10;
        hwrite = sequence_write[index];
        hsize = 3'd2;
        hburst = 3'd0;
    endtask

    task automatic run_sequence();
        int address_index;
        int data_index;
        int next;
        int waits;
        ahb_align();
        address_index = 0;
        data_index = -1;
        next = 1;
        waits = 0;
        sequence_address_phase(0);
        forever begin
            hclk_step();
            if (!s_hready) begin
                waits = waits + 1;
                if (waits > 400)
                    fail("pipelined transfer not answered in 400 hclk cycles");
                continue;
            end
            if (data_index >= 0 && sequence_target[data_index] == 1) begin
                if (s_hresp != sequence_error[data_index])
                    fail($sformatf("pipelined %s of %03h: hresp %b, expected %b", sequence_write[data_index] ? "write" : "read",
                                   sequence_address[data_index], s_hresp, sequence_error[data_index]));
                if (!sequence_write[data_index] && !sequence_error[data_index]
                    && (s_hrdata & sequence_mask[data_index]) !== (sequence_expect[data_index] & sequence_mask[data_index]))
                    fail($sformatf("pipelined read of %03h: %h, expected %h", sequence_address[data_index], s_hrdata,
                                   sequence_expect[data_index]));
                if ((sequence_address[data_index] == A_ID || sequence_address[data_index] == A_LINK) && waits != 0)
                    fail($sformatf("hclk register %03h answered with %0d wait states", sequence_address[data_index], waits));
            end
            waits = 0;
            data_index = address_index;
            if (data_index < 0)
                break;
            hwdata = sequence_write[data_index] ? sequence_data[data_index] : rand32();
            address_index = (next < sequence_length) ? next : -1;
            next = next + 1;
            sequence_address_phase(address_index);
        end
    endtask

    // Write all 256 code words, then read them all back; gaps move the accesses against the code reader
    task automatic code_memory_pass(input logic gaps);
        for (int word = 0; word < 256; word++) begin
            code_shadow[word] = {8'(word), 24'(rand32())};
            if (gaps)
                code_shadow[word] = {24'(rand32()), ~8'(word)};
            reg_write(A_CODE + 12'(4 * word), code_shadow[word]);
            if (gaps)
                repeat (rand_range(0, 9)) ahb_align();
        end
        for (int word = 0; word < 256; word++) begin
            reg_expect(A_CODE + 12'(4 * word), 32'hFFFF_FFFF, code_shadow[word], $sformatf("code word %0d read-back", word));
            if (gaps)
                repeat (rand_range(0, 9)) ahb_align();
        end
    endtask

    // Restart through a misplaced strobe shows the core's copy of the initial code phase and NCO word
    task automatic check_core_init(input string what);
        misplaced_strobe(PERIOD / 2);
        wait_core(30);
        reg_expect(A_CODE_PHASE, 32'h3F_FFFF, reg_shadow[8] << 8, {"CODE_PHASE from the core's CODE_PHASE_INIT ", what});
        reg_expect(A_NCO_WORD, 32'hFFFF_FFFF, reg_shadow[9], {"NCO_WORD from the core's NCO_INIT ", what});
    endtask

    task automatic test_ahb();
        logic [31:0] data;
        logic error;
        logic [31:0] value;
        full_reset();
        wait_link();

        // Core reset alone with every lane aligned: no lane is usable before a read of address 0
        wait_core(1500);
        core_reset_pulse(12000);
        wait_link();

        // Zero-wait hclk registers and reset values
        ahb_access(1'b0, A_ID, 0, 3'd2, data, error);
        if (error || data !== ID_VALUE || last_waits != 0)
            fail($sformatf("ID read %h, hresp %b, %0d wait states", data, error, last_waits));
        ahb_access(1'b0, A_LINK, 0, 3'd2, data, error);
        if (error || data !== 32'h1 || last_waits != 0)
            fail($sformatf("LINK read %h, hresp %b, %0d wait states", data, error, last_waits));
        reg_expect(A_CODE_STEP, 32'h3FFF, lags, "CODE_STEP reset value, LAGS");
        check_config("reset values");
        reg_expect(A_STATUS, 32'h70F, 32'h200, "STATUS before the first strobe");
        reg_expect(A_LANE_LATENCY, 32'hFF, 0, "LANE_LATENCY reset value");
        reg_expect(A_ERROR_WORDS, 32'hFFFF, 0, "ERROR_WORDS reset value");
        reg_expect(A_LATE_WORDS, 32'hFFFF, 0, "LATE_WORDS reset value");
        reg_expect(A_SLIPS, 32'hFFFF, 0, "SLIPS reset value");
        reg_expect(A_STROBE_ERRORS, 32'hFFFF, 0, "STROBE_ERRORS reset value");
        reg_expect(A_DWELL, 32'hFFFF, 0, "DWELL reset value");
        reg_expect(A_CODE_PHASE, 32'h3F_FFFF, 0, "CODE_PHASE reset value");
        reg_expect(A_NCO_WORD, 32'hFFFF_FFFF, 0, "NCO_WORD reset value");

        // ERROR responses
        expect_error(1'b0, A_ID, 3'd0, "byte read");
        expect_error(1'b0, A_ID, 3'd1, "halfword read");
        expect_error(1'b0, A_STATUS, 3'd3, "doubleword read");
        expect_error(1'b1, A_SHIFT, 3'd0, "byte write");
        expect_error(1'b1, A_SHIFT, 3'd1, "halfword write");
        expect_error(1'b1, A_CODE + 12'h10, 3'd0, "byte write to the code memory");
        expect_error(1'b0, 12'h012, 3'd2, "unaligned read");
        expect_error(1'b1, 12'h011, 3'd2, "unaligned write");
        expect_error(1'b0, 12'h402, 3'd2, "unaligned code read");
        expect_error(1'b0, 12'h008, 3'd2, "unmapped read");
        expect_error(1'b0, 12'h00C, 3'd2, "unmapped read");
        expect_error(1'b0, 12'h03C, 3'd2, "unmapped read");
        expect_error(1'b0, 12'h07C, 3'd2, "unmapped read");
        expect_error(1'b0, 12'h0A4, 3'd2, "unmapped read");
        expect_error(1'b0, 12'h0FC, 3'd2, "unmapped read");
        expect_error(1'b0, 12'h100, 3'd2, "unmapped read");
        expect_error(1'b0, 12'h3FC, 3'd2, "unmapped read");
        expect_error(1'b0, 12'h800, 3'd2, "unmapped read");
        expect_error(1'b0, 12'hFFC, 3'd2, "unmapped read");
        expect_error(1'b1, 12'h03C, 3'd2, "unmapped write");
        expect_error(1'b1, 12'h800, 3'd2, "unmapped write");
        expect_error(1'b1, A_ID, 3'd2, "write to ID");
        expect_error(1'b1, A_LINK, 3'd2, "write to LINK");
        for (int address = 'h080; address <= 'h0A0; address += 4)
            expect_error(1'b1, 12'(address), 3'd2, "write to a read-only register");
        check_config("values after refused writes");
        reg_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after refused writes");

        // IDLE and BUSY take nothing
        ahb_align();
        hsel = 1'b1;
        haddr = A_SHIFT;
        hwrite = 1'b1;
        hsize = 3'd2;
        htrans = 2'b00;
        hclk_step();
        hwdata = 32'h5;
        htrans = 2'b01;
        hclk_step();
        hwdata = 32'h6;
        drive_idle();
        hclk_step();
        if (!s_hreadyout || s_hresp)
            fail("IDLE or BUSY not given a zero-wait OKAY");
        reg_expect(A_SHIFT, 32'h7, 0, "SHIFT after IDLE and BUSY transfers");

        // Every bit of every configuration register, odd and even values
        for (int pattern = 0; pattern < 5; pattern++) begin
            for (int index = 0; index < 11; index++) begin
                case (pattern)
                    0: value = 32'hFFFF_FFFF;
                    1: value = 32'h5555_5555;
                    2: value = 32'hAAAA_AAAA;
                    3: value = 32'h0;
                    default: value = rand32();
                endcase
                if (index == 10)
                    value = value & 32'h1;
                reg_write(config_address(index), value);
                reg_expect(config_address(index), config_mask(index), value, $sformatf("pattern %0d read-back", pattern));
            end
            check_config($sformatf("configuration after pattern %0d", pattern));
        end
        reg_write(A_CONTROL, 32'h3);
        reg_expect(A_CONTROL, 32'h3, 32'h1, "CONTROL.RESTART reads 0");
        reg_write(A_RELEASE_DELAY, 19);
        reg_expect(A_RELEASE_DELAY, 32'h3F, 19, "odd RELEASE_DELAY");
        reg_write(A_RELEASE_DELAY, 18);
        check_config("configuration read-back");

        // Whole code memory with distinct words, before any schedule
        code_memory_pass(1'b0);

        // Back-to-back transfers, with another slave's wait states in between
        for (int round = 0; round < 4; round++) begin
            build_sequence();
            run_sequence();
        end
        check_config("configuration after pipelined transfers");

        // Stream blank lanes so that a misplaced strobe can restart the schedule
        ready_mode = READY_RANDOM;
        start_strobes(next_grid(core_cycle + 64));
        wait_until_cycle(strobe_e0 + 100);

        // Whole code memory again while the code reader runs
        code_memory_pass(1'b1);
        check_core_init("before any reset");

        // hresetn alone while a core write waits, then a read in the first cycle after it
        ahb_align();
        hsel = 1'b1;
        haddr = A_CODE_STEP;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        hclk_step();
        drive_idle();
        hwdata = 32'h123;
        hclk_step();
        hclk_step();
        if (s_hreadyout)
            fail("core write answered within two hclk cycles");
        hresetn = 1'b0;
        repeat (4 + rand_range(0, 3)) hclk_step();
        hresetn = 1'b1;
        hsel = 1'b1;
        haddr = A_ID;
        htrans = 2'b10;
        hwrite = 1'b0;
        hclk_step();
        if (!s_hready)
            fail("address phase not taken in the first cycle after hresetn");
        drive_idle();
        hclk_step();
        if (!s_hready || s_hresp || s_hrdata !== ID_VALUE)
            fail($sformatf("first access after hresetn: hready %b, hresp %b, data %h", s_hready, s_hresp, s_hrdata));
        ahb_access(1'b0, A_LINK, 0, 3'd2, data, error);
        if (error || data[0])
            fail($sformatf("LINK reads %h right after hresetn, expected the link down", data));
        expect_error(1'b0, A_STATUS, 3'd2, "core read with the link down");
        shadow_reset();
        wait_link();
        check_config("reset values after hresetn");
        check_core_init("after hresetn");

        // core_rst_n while a code write waits: ERROR, then the image again
        for (int index = 0; index < 11; index++) begin
            value = rand32();
            if (index == 1)
                value = 18;
            if (index == 10)
                value = 32'h1;
            reg_write(config_address(index), value);
        end
        check_core_init("with new initial values");
        ahb_align();
        fork
            begin
                wait_ps(3700);
                core_reset_pulse(20000);
            end
        join_none
        ahb_access(1'b1, A_CODE + 12'h40, 32'hA5A5_0F0F, 3'd2, data, error);
        if (!error)
            fail("code write outstanding at core_rst_n ended OKAY, expected ERROR");
        wait (core_rst_n);
        ahb_access(1'b0, A_LINK, 0, 3'd2, data, error);
        if (error || data[0])
            fail($sformatf("LINK reads %h right after core_rst_n, expected the link down", data));
        expect_error(1'b1, A_SHIFT, 3'd2, "configuration write with the link down");
        wait_link();
        check_config("configuration after core reset");
        wait_until_cycle(core_cycle + PERIOD + 200);
        reg_expect(A_STATUS, 32'h600, 32'h600, "schedule running again after core reset");
        reg_expect(A_CODE_PHASE, 32'h3F_FFFF, reg_shadow[8] << 8, "CODE_PHASE from the image after core reset");
        reg_expect(A_NCO_WORD, 32'hFFFF_FFFF, reg_shadow[9], "NCO_WORD from the image after core reset");
        reg_write(A_CODE + 12'h40, 32'h3C3C_5A5A);
        reg_expect(A_CODE + 12'h40, 32'hFFFF_FFFF, 32'h3C3C_5A5A, "code word after core reset");
    endtask

    // A write and read-back once the link is up again
    task automatic check_link_after(input string what);
        logic [31:0] value;
        wait_link();
        value = rand_range(0, 7);
        reg_write(A_SHIFT, value);
        reg_expect(A_SHIFT, 32'h7, value, what);
    endtask

    task automatic random_traffic();
        logic [31:0] data;
        repeat (rand_range(0, 4)) begin
            case (rand_range(0, 3))
                0: reg_read(A_STATUS, data);
                1: reg_read(A_ID, data);
                2: reg_write(A_CODE_STEP, rand_range(1, 200));
                default: reg_read(A_SHIFT, data);
            endcase
        end
        wait_ps(rand_range(0, 40000));
    endtask

    // Minimum core reset as the schedule reads the given word, RELEASE_DELAY 18, strobes held off until the
    // link is up again; then no lane may show an overrun
    task automatic core_reset_at_read(input int word, input string what);
        logic [31:0] data;
        longint at;
        at = strobe_e0 + 18 + 1 + 4 * word - 2 + rand_range(0, 3);
        at = at + floor_div(core_cycle + 64 - at + 255, 256) * 256;
        wait_until_cycle(at);
        wait_ps(rand_range(0, core_period_ps - 1));
        strobe_on = 1'b0;
        core_reset_pulse(10000);
        wait_link();
        reg_read(A_STATUS, data);
        if ((data & 32'h4F0) != 0)
            note_failure($sformatf("%s: STATUS %h after a core reset at read pointer %0d, expected no overrun and no schedule",
                                   what, data, word));
    endtask

    task automatic test_resets_min();
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] old_value;
        logic error;
        longint address_edge;
        logic pulse_done;
        int transfer_cycles;
        int refused;
        int completed;
        int rx_min_ps;
        string link_reads;
        logic link_in_reset;
        rx_min_ps = 4 * 4 * core_period_ps;
        full_reset();
        wait_link();
        ready_mode = READY_RANDOM;
        start_strobes(next_grid(core_cycle + 64));
        wait_status(32'h60F, 32'h60F, 6000, "schedule running with every lane");

        // All resets together, each at its minimum length
        random_traffic();
        ahb_align();
        hresetn = 1'b0;
        fork
            core_reset_pulse(10000);
            lane_reset_pulse(0, rx_min_ps);
            lane_reset_pulse(1, rx_min_ps);
            lane_reset_pulse(2, rx_min_ps);
            lane_reset_pulse(3, rx_min_ps);
            begin
                repeat (4) ahb_align();
                hresetn = 1'b1;
            end
        join
        shadow_reset();
        check_link_after("write and read after all resets");
        wait_status(32'h60F, 32'h60F, 6000, "schedule and lanes back after all resets");

        // Core alone, with LINK read in every hclk cycle as the core enters reset
        random_traffic();
        ahb_align();
        hsel = 1'b1;
        haddr = A_LINK;
        htrans = 2'b10;
        hwrite = 1'b0;
        hsize = 3'd2;
        fork
            core_reset_pulse(10000);
        join_none
        hclk_step();
        link_reads = "";
        link_in_reset = 1'b0;
        for (int cycle = 0; cycle < 16; cycle++) begin
            if (cycle == 15)
                drive_idle();
            hclk_step();
            if (!s_hready || s_hresp)
                fail($sformatf("LINK read in hclk cycle %0d of the core reset: hready %b, hresp %b", cycle, s_hready, s_hresp));
            link_reads = {link_reads, $sformatf(" %0h", s_hrdata)};
            if (s_hrdata[1])
                link_in_reset = 1'b1;
            if (s_hrdata[1:0] == 2'b11)
                fail($sformatf("LINK reads 3 (link up and core in reset) as the core enters reset:%s", link_reads));
        end
        if (!link_in_reset)
            fail($sformatf("LINK never showed the core in reset across core_rst_n:%s", link_reads));
        check_link_after("write and read after core reset");
        wait_status(32'h60F, 32'h60F, 6000, "schedule back after core reset");

        // hresetn alone
        random_traffic();
        ahb_align();
        hresetn = 1'b0;
        repeat (4) ahb_align();
        hresetn = 1'b1;
        shadow_reset();
        check_link_after("write and read after hresetn");

        // Each lane alone
        for (int lane = 0; lane < 4; lane++) begin
            random_traffic();
            lane_reset_pulse(lane, rx_min_ps);
            wait_status(32'hF, 32'hF, 4000, $sformatf("lane %0d back after its reset", lane));
        end

        // Core reset in each core cycle of a configuration write
        reg_read(A_CODE_STEP, old_value);
        ahb_access(1'b1, A_CODE_STEP, 32'd77, 3'd2, data, error);
        transfer_cycles = ((last_waits + 2) * 2500) / core_period_ps + 3;
        old_value = 32'd77;
        refused = 0;
        completed = 0;
        for (int offset = -3; offset <= transfer_cycles; offset++) begin
            value = rand_range(1, 16383);
            ahb_align();
            address_edge = now_ps() - 300 + 2500;
            pulse_done = 1'b0;
            fork
                begin
                    wait_ps(address_edge + longint'(offset) * core_period_ps + rand_range(20, core_period_ps - 20) - now_ps());
                    core_reset_pulse(10000);
                    pulse_done = 1'b1;
                end
            join_none
            hsel = 1'b1;
            haddr = A_CODE_STEP;
            htrans = 2'b10;
            hwrite = 1'b1;
            hsize = 3'd2;
            hclk_step();
            drive_idle();
            hwdata = value;
            for (int waits = 0; waits < 400; waits++) begin
                hclk_step();
                if (s_hready)
                    break;
            end
            if (!s_hready)
                fail($sformatf("write with core reset at cycle %0d of the transfer not answered", offset));
            error = s_hresp;
            wait (pulse_done);
            wait_link();
            if (!error)
                old_value = value;
            if (error)
                refused = refused + 1;
            else
                completed = completed + 1;
            reg_expect(A_CODE_STEP, 32'h3FFF, old_value, $sformatf("CODE_STEP after core reset at cycle %0d of its write (hresp %b)", offset, error));
        end
        $display("core reset across a %0d-cycle write: %0d ended with ERROR, %0d completed", transfer_cycles, refused, completed);
        if (refused == 0 || completed == 0)
            fail("core resets across the write gave only one outcome");
        check_link_after("write and read after the transfer resets");

        // Core reset in each half core cycle of a code read: ERROR, or OKAY with the word served
        reg_write(A_CODE + 12'h1CC, 32'hC888_DB5C);
        reg_expect(A_CODE + 12'h1CC, 32'hFFFF_FFFF, 32'hC888_DB5C, "code word 115 before the read resets");
        transfer_cycles = ((last_waits + 2) * 2500) / core_period_ps + 3;
        refused = 0;
        completed = 0;
        for (int step = 0; step <= 2 * transfer_cycles; step++) begin
            ahb_align();
            address_edge = now_ps() - 300 + 2500;
            pulse_done = 1'b0;
            fork
                begin
                    wait_ps(address_edge + longint'(step) * core_period_ps / 2 - now_ps());
                    core_reset_pulse(10000);
                    pulse_done = 1'b1;
                end
            join_none
            hsel = 1'b1;
            haddr = A_CODE + 12'h1CC;
            htrans = 2'b10;
            hwrite = 1'b0;
            hsize = 3'd2;
            hclk_step();
            drive_idle();
            hwdata = rand32();
            for (int waits = 0; waits < 400; waits++) begin
                hclk_step();
                if (s_hready)
                    break;
            end
            if (!s_hready)
                fail($sformatf("code read with core reset %0d ps after its address phase not answered", step * core_period_ps / 2));
            if (!s_hresp && s_hrdata !== 32'hC888_DB5C)
                fail($sformatf("code read with core reset %0d ps after its address phase ended OKAY with %h, expected ERROR or C888DB5C",
                               step * core_period_ps / 2, s_hrdata));
            if (s_hresp)
                refused = refused + 1;
            else
                completed = completed + 1;
            wait (pulse_done);
            wait_link();
        end
        $display("core reset across a %0d-cycle code read: %0d ended with ERROR, %0d completed", transfer_cycles, refused, completed);
        if (refused == 0 || completed == 0)
            fail("core resets across the code read gave only one outcome");
        reg_expect(A_CODE + 12'h1CC, 32'hFFFF_FFFF, 32'hC888_DB5C, "code word 115 after the read resets");

        // Core resets with the lanes in the window: the read pointer's return to 0 is no overrun
        reg_expect(A_RELEASE_DELAY, 32'h3F, 18, "RELEASE_DELAY at its reset value");
        for (int point = 0; point < 4; point++) begin
            wait_status(32'h60F, 32'h60F, 6000, "schedule and lanes before a core reset");
            core_reset_at_read((point == 0) ? 40 : ((point == 3) ? 4 : rand_range(8, 63)), "lanes in the window");
            strobe_on = 1'b1;
        end

        // Real overruns with the schedule 26 words behind the lanes, ended by a strobe back in place. The two
        // runs of overruns differ by one lane cycle, so with the reset before them every lane has one reset
        // after an odd count.
        for (int run = 0; run < 2; run++) begin
            wait_status(32'h60F, 32'h60F, 6000, "schedule and lanes before overruns");
            misplaced_strobe(104 + 4 * run);
            wait_status(32'hF0, 32'hF0, 1000, "overrun seen on every lane with the schedule behind");
            misplaced_strobe(PERIOD - 104 - 4 * run);
            wait_status(32'h60F, 32'h60F, 6000, "schedule and lanes back in the window");
            core_reset_at_read(4, "after overruns");
            strobe_on = 1'b1;

            // Then each lane's minimum reset, which is no overrun either
            wait_status(32'h60F, 32'h60F, 6000, "schedule and lanes back after the core reset");
            fork
                lane_reset_pulse(0, rx_min_ps);
                lane_reset_pulse(1, rx_min_ps);
                lane_reset_pulse(2, rx_min_ps);
                lane_reset_pulse(3, rx_min_ps);
            join
            wait_status(32'hF, 32'hF, 4000, "lanes back after their resets");
            reg_read(A_STATUS, data);
            if (data[7:4] != 0)
                note_failure($sformatf("STATUS %h after lane resets, expected no overrun", data));
        end

        // Core resets while the lanes report overruns
        for (int run = 0; run < 4; run++) begin
            wait_status(32'h60F, 32'h60F, 6000, "schedule and lanes before overruns");
            misplaced_strobe(104);
            wait_status(32'hF0, 32'hF0, 1000, "overrun seen on every lane with the schedule behind");
            core_reset_at_read(rand_range(0, 63), "amid overruns");
            strobe_e0 = strobe_e0 - 104;
            strobe_on = 1'b1;
        end
        wait_status(32'h6FF, 32'h60F, 6000, "schedule and lanes back, no overrun");
    endtask

    // Ready low from inside dwell 0's search: the FIFO fills, dwell 1's summary waits and dwell 2's merges
    // into it. Ready then opens for three cycles at a time, so that the waiting summary's transfer starts
    // one cycle before dwell 3's summary arrives and two cycles before dwell 4's. The window ends so that
    // the transfer would start in the cycle of dwell 5's summary.
    task automatic test_backpressure();
        longint summary_close;
        longint arrival [6];
        load_case("dense");

        // Last summary word of dwell 0 with ready high, from the case start
        full_reset();
        wait_link();
        configure_case();
        start_case(OUT_PRESSURE);
        wait_summary(0, "back-pressure timing");
        summary_close = seen_cycle[0] - case_e0;

        full_reset();
        wait_link();
        configure_case();
        start_case(OUT_PRESSURE);

        // With ready high, a summary arriving in cycle a has its last word taken in a + 5. Three words
        // leave the full FIFO from the pulse start p, so the waiting summary's transfer starts in p + 3.
        for (int dwell = 0; dwell < 6; dwell++)
            arrival[dwell] = case_e0 + summary_close + longint'(dwell) * DWELL - 5;
        ready_pulse_at[0] = arrival[3] - 4;
        ready_pulse_at[1] = arrival[4] - 5;
        ready_pulses = 2;
        ready_low_from = case_e0 + case_release + DWELL + 2048;
        ready_low_to = arrival[5] - 3;
        ready_mode = READY_WINDOW;

        // Dwell 2's results, while its summary waits in the stream
        wait_until_cycle(arrival[2] + 300);
        reg_expect(A_CODE_PHASE, 32'h3F_FFFF, params[17], "CODE_PHASE after back-pressure");
        reg_expect(A_NCO_WORD, 32'hFFFF_FFFF, params[18], "NCO_WORD after back-pressure");

        wait_until_cycle(ready_low_to + 400);
        finish_case();
        $display("back-pressure: %0d detections dropped, %0d dwells merged, %0d words of dwell %0d after the window",
                 pressure_dropped, pressure_merged, pressure_tail, expect_first_dwell);
        if (pressure_dropped == 0 || pressure_merged == 0)
            fail("back-pressure dropped no detection or merged no summary");

        // Sixteen FIFO words and the output register held dwell 0's last detections and its summary
        if (pressure_tail != 17)
            fail($sformatf("%0d words of dwell %0d left after the ready window, expected 17", pressure_tail, expect_first_dwell));

        // Every group counted the dwells missing before it, so none was lost if dwell 5 came last
        if (last_group_dwell != 5)
            fail($sformatf("dwell %0d was the last group after the window, expected dwell 5", last_group_dwell));
        ready_mode = READY_HIGH;
    endtask

    // Watchdog
    initial begin : watchdog
        #1.0;
        forever begin
            #1000.0;
            if ($realtime > watchdog_ns)
                fail("watchdog: the run did not finish");
        end
    end

    // Sequence
    initial begin : main
        int seed;
        random_state = 64'h9E37_79B9_7F4A_7C15;
        if ($value$plusargs("seed=%d", seed))
            random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        watchdog_ns = 1_000_000;
        noted_failures = 0;
        read_lags();
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        period_strobe = 1'b0;
        det_tready = 1'b1;
        hsel = 1'b0;
        other_sel = 1'b0;
        haddr = 12'h0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        hburst = 3'd0;
        hwdata = 32'h0;
        other_wait_next = 0;
        last_hreadyout = 1'b1;
        last_hresp = 1'b0;
        hreset_acted = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            rx_rst_n[lane] = 1'b0;
            lane_phase_ps[lane] = 0;
            lane_delay_ps[lane] = 800;
            lane_skew[lane] = 0;
            lane_pin0_ps[lane] = 0;
        end
        lane_skew_least = 0;
        lane_e0 = GRID_BASE;
        lane_source_on = 1'b0;
        tone_on = 1'b0;
        tone_bins = 0;
        uniform_on = 1'b0;
        uniform_checked = 0;
        uniform_lags = 0;
        rules_on = 1'b0;
        for (int target = 0; target < 2; target++) begin
            target_phase[target] = -1;
            target_dwell[target] = -1;
        end
        for (int index = 0; index < 64; index++) begin
            seen_dwell[index] = -1;
            seen_cycle[index] = 0;
        end
        for (int index = 0; index < 2; index++) begin
            tone_x[index] = 0.0;
            tone_y[index] = 0.0;
        end
        lane_words = 0;
        slip_lane = -1;
        slip_word = -1;
        strobe_on = 1'b0;
        strobe_e0 = GRID_BASE;
        extra_strobe = -1;
        ready_mode = READY_HIGH;
        ready_low_from = 0;
        ready_low_to = 0;
        ready_pulses = 0;
        out_mode = OUT_FORMAT;
        out_index = 0;
        core_reset_seen = 0;
        core_reset_low = 0;
        last_valid = 1'b0;
        last_ready = 1'b0;
        last_data = 64'h0;
        last_last = 1'b0;
        group_len = 0;
        group_summary = 0;
        group_detections = 0;
        last_group_dwell = -1;
        case_e0 = 0;
        case_release = 18;
        worst_report = 0;
        verified_dwells = 0;
        first_verified = 0;
        last_verified = 0;
        expect_words = 0;
        expect_dwells = 0;
        expect_first_dwell = 0;
        shadow_reset();
        #1.0;
        randomize_lanes();
        #100.0;

        case (test_name)
            "workload": test_workload();
            "track": begin
                run_case("track_strong", READY_HIGH);
                check_empty_dwell();
                run_case("track_weak", READY_HIGH);
            end
            "acquire": begin
                test_acquisition_search();
                test_uniform();
            end
            "shift_change": run_case("shift_change", READY_HIGH);
            "reacquire": test_reacquire();
            "loss": begin
                run_case("loss", READY_HIGH);
                check_loss_stepping();
                check_late_restart();
            end
            "resets": test_resets();
            "lanes": test_lanes();
            "ahb": test_ahb();
            "resets_min": test_resets_min();
            "backpressure": test_backpressure();
            "sweep": test_sweep();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        if (noted_failures > 0)
            fail($sformatf("%0d checks failed", noted_failures));
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
