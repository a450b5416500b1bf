// Doppler engine: FFT, power and peak search over one dwell, and the stream.
// Period 15 of a dwell being written starts a pass over its period-buffer
// half in slots of 88 cycles, one per lag plus two to drain. Slot k reads the
// sixteen words of lag k and loads them into the FFT, which pushes lag k-1's
// bins into the power unit, transforms lag k, and searches lag k-2. The
// engine runs on a gated clock and stops when the dwell's summary is out.
module mc_doppler #(
    parameter LAGS = 56
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,
    input  wire        period_done,
    input  wire [3:0]  period_done_index,
    input  wire        period_done_parity,
    output reg         pb_rd_en,
    output reg         pb_rd_half,
    output reg  [1:0]  pb_rd_sram,
    output reg  [7:0]  pb_rd_addr,
    input  wire [63:0] pb_rd_data,
    input  wire [15:0] rec0_dwell,
    input  wire        rec0_mode,
    input  wire [21:0] rec0_p,
    input  wire [31:0] rec0_f,
    input  wire [31:0] rec0_det_thr,
    input  wire [15:0] rec1_dwell,
    input  wire        rec1_mode,
    input  wire [21:0] rec1_p,
    input  wire [31:0] rec1_f,
    input  wire [31:0] rec1_det_thr,
    output wire        res_valid,
    output reg         res_parity,
    output wire [5:0]  res_peak_lag,
    output wire [3:0]  res_peak_bin,
    output wire [31:0] res_peak_power,
    output wire [31:0] res_e,
    output wire [31:0] res_l,
    output wire [31:0] res_dm,
    output wire [31:0] res_dp,
    output wire        det_tvalid,
    output wire [63:0] det_tdata,
    output wire        det_tlast,
    input  wire        det_tready
);

    // Slot schedule, in cycles from the slot start
    localparam SLOT_CYCLES = 88;
    localparam FETCH_LAST = 15;
    localparam ADVANCE_CYCLE = 1;
    localparam FFT_START_CYCLE = 19;
    localparam SEARCH_START_CYCLE = 31;
    localparam FINISH_CYCLE = 56;
    localparam LAST_SLOT = LAGS + 1;
    localparam [7:0] WORDS_PER_PERIOD = LAGS / 4;

    // Start request and dwell parity (free-running clock)
    reg start_request;
    reg run;

    always @(posedge clk) begin
        if (rst) begin
            start_request <= 1'b0;
            res_parity <= 1'b0;
        end else if (start_request) begin
            start_request <= ~run;
        end else if (period_done && period_done_index == 4'd15 && !run) begin
            start_request <= 1'b1;
            res_parity <= period_done_parity;
        end
    end

    // Engine clock
    wire engine_clk;

    mc_clock_gate u_gate (
        .clk       (clk),
        .enable    (start_request | run | rst),
        .test_mode (test_mode),
        .gclk      (engine_clk)
    );

    // Slot counters
    reg [6:0] slot_cycle;
    reg [6:0] slot_lag;
    reg       finish;

    wire slot_end = (slot_cycle == SLOT_CYCLES - 1);

    always @(posedge engine_clk) begin
        if (rst) begin
            run <= 1'b0;
            slot_cycle <= 7'd0;
            slot_lag <= 7'd0;
        end else if (start_request && !run) begin
            run <= 1'b1;
            slot_cycle <= 7'd0;
            slot_lag <= 7'd0;
        end else if (run) begin
            run <= ~finish;
            slot_cycle <= slot_end ? 7'd0 : slot_cycle + 7'd1;
            if (slot_end) begin
                slot_lag <= slot_lag + 7'd1;
            end
        end
    end

    // Event pulses decoded from the counters
    wire fetch_now = run && slot_cycle <= FETCH_LAST && slot_lag <= LAGS;

    reg       search_clear;
    reg       advance;
    reg       advance_clear;
    reg       fft_start;
    reg       search_start;
    reg [5:0] search_lag;

    always @(posedge engine_clk) begin
        if (rst) begin
            search_clear <= 1'b0;
            advance <= 1'b0;
            advance_clear <= 1'b0;
            fft_start <= 1'b0;
            search_start <= 1'b0;
            search_lag <= 6'd0;
            finish <= 1'b0;
        end else begin
            search_clear <= start_request && !run;
            advance <= run && slot_cycle == ADVANCE_CYCLE - 1 && slot_lag >= 1;
            advance_clear <= (slot_lag == LAST_SLOT);
            fft_start <= run && slot_cycle == FFT_START_CYCLE - 1 && slot_lag < LAGS;
            search_start <= run && slot_cycle == SEARCH_START_CYCLE - 1 && slot_lag >= 2;
            search_lag <= slot_lag[5:0] - 6'd2;
            finish <= run && slot_cycle == FINISH_CYCLE - 1 && slot_lag == LAST_SLOT;
        end
    end

    // Period-buffer reads, SRAM k mod 4 at p * LAGS/4 + k div 4
    reg [3:0] fetch_period;
    reg       fetch_valid;

    always @(posedge engine_clk) begin
        if (rst) begin
            pb_rd_en <= 1'b0;
            pb_rd_half <= 1'b0;
            pb_rd_sram <= 2'd0;
            pb_rd_addr <= 8'd0;
            fetch_valid <= 1'b0;
            fetch_period <= 4'd0;
        end else begin
            pb_rd_en <= fetch_now && slot_lag < LAGS;
            fetch_valid <= fetch_now;
            if (fetch_now) begin
                pb_rd_half <= res_parity;
                pb_rd_sram <= slot_lag[1:0];
                pb_rd_addr <= (slot_cycle == 7'd0) ? {3'd0, slot_lag[6:2]} : pb_rd_addr + WORDS_PER_PERIOD;
                fetch_period <= slot_cycle[3:0];
            end
        end
    end

    // Read data arrives three cycles after the request
    reg [2:0]  load_delay;
    reg [11:0] period_delay;

    always @(posedge engine_clk) begin
        if (rst) begin
            load_delay <= 3'd0;
        end else begin
            load_delay <= {load_delay[1:0], fetch_valid};
        end
    end

    always @(posedge engine_clk) begin
        period_delay <= {period_delay[7:0], fetch_period};
    end

    wire       load = load_delay[2];
    wire [3:0] load_period = period_delay[11:8];

    // FFT
    wire [21:0] head_x_re;
    wire [21:0] head_x_im;
    wire [21:0] head_y_re;
    wire [21:0] head_y_im;

    mc_fft16 u_fft (
        .clk       (engine_clk),
        .rst       (rst),
        .load      (load),
        .load_odd  (load_period[0]),
        .load_word (pb_rd_data),
        .start     (fft_start),
        .head_x_re (head_x_re),
        .head_x_im (head_x_im),
        .head_y_re (head_y_re),
        .head_y_im (head_y_im)
    );

    // Power of the previous lag's bins, position p holds bin rev4(p)
    wire       power_valid;
    wire [3:0] power_bin;
    wire [31:0] power_value;

    mc_power u_power (
        .clk       (engine_clk),
        .rst       (rst),
        .in_valid  (load && slot_lag >= 1),
        .in_bin    ({load_period[0], load_period[1], load_period[2], load_period[3]}),
        .x_re      (head_x_re),
        .x_im      (head_x_im),
        .y_re      (head_y_re),
        .y_im      (head_y_im),
        .out_valid (power_valid),
        .out_bin   (power_bin),
        .out_power (power_value)
    );

    // Dwell record by parity
    wire [15:0] dwell = res_parity ? rec1_dwell : rec0_dwell;
    wire        mode = res_parity ? rec1_mode : rec0_mode;
    wire [21:0] code_phase = res_parity ? rec1_p : rec0_p;
    wire [31:0] nco_word = res_parity ? rec1_f : rec0_f;
    wire [31:0] det_threshold = res_parity ? rec1_det_thr : rec0_det_thr;

    // Peak search
    wire        det_valid;
    wire [5:0]  det_lag;
    wire [3:0]  det_bin;
    wire [31:0] det_power;

    mc_peak_search u_search (
        .clk           (engine_clk),
        .rst           (rst),
        .clear         (search_clear),
        .write_valid   (power_valid),
        .write_bin     (power_bin),
        .write_power   (power_value),
        .advance       (advance),
        .advance_clear (advance_clear),
        .search_start  (search_start),
        .search_lag    (search_lag),
        .threshold     (det_threshold),
        .det_valid     (det_valid),
        .det_lag       (det_lag),
        .det_bin       (det_bin),
        .det_power     (det_power),
        .peak_lag      (res_peak_lag),
        .peak_bin      (res_peak_bin),
        .peak_power    (res_peak_power),
        .peak_e        (res_e),
        .peak_l        (res_l),
        .peak_dm       (res_dm),
        .peak_dp       (res_dp)
    );

    assign res_valid = finish;

    // Detection stream on the free-running clock
    mc_det_stream u_stream (
        .clk                (clk),
        .rst                (rst),
        .det_valid          (det_valid),
        .det_dwell          (dwell),
        .det_lag            (det_lag),
        .det_bin            (det_bin),
        .det_power          (det_power),
        .summary_valid      (finish),
        .summary_dwell      (dwell),
        .summary_mode       (mode),
        .summary_p          (code_phase),
        .summary_f          (nco_word),
        .summary_peak_lag   (res_peak_lag),
        .summary_peak_bin   (res_peak_bin),
        .summary_peak_power (res_peak_power),
        .det_tvalid         (det_tvalid),
        .det_tdata          (det_tdata),
        .det_tlast          (det_tlast),
        .det_tready         (det_tready)
    );

endmodule
