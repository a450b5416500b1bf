// Search and track control.
// Each dwell result is checked against the current mode epoch and, if it is
// current, turned into the next code phase and NCO word. An acquisition step
// starts from the newest setting, the one in the next-setting register (the
// setting of the dwell in flight): the dwell's own-setting register is loaded
// from it again in the state before the add. Centring on a peak, the track
// updates and the step that a loss of lock makes start from the setting that
// the dwell itself ran with. A short sequencer compares the
// peak with the thresholds, runs the shared divider for the code and the
// frequency fractions, and then forms and adds the correction. A restart
// overrides everything and aborts a computation in progress.
module mc_track #(
    parameter LAGS = 56
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        res_valid,
    input  wire        res_parity,
    input  wire [5:0]  res_peak_lag,
    input  wire [3:0]  res_peak_bin,
    input  wire [31:0] res_peak_power,
    input  wire [31:0] res_e,
    input  wire [31:0] res_l,
    input  wire [31:0] res_dm,
    input  wire [31:0] res_dp,
    input  wire        rec0_mode,
    input  wire [1:0]  rec0_epoch,
    input  wire [21:0] rec0_p,
    input  wire [31:0] rec0_f,
    input  wire        rec1_mode,
    input  wire [1:0]  rec1_epoch,
    input  wire [21:0] rec1_p,
    input  wire [31:0] rec1_f,
    input  wire [13:0] cfg_code_step,
    input  wire [31:0] cfg_acq_thr,
    input  wire [31:0] cfg_track_thr,
    input  wire [3:0]  cfg_loss_dwells,
    input  wire [2:0]  cfg_code_gain,
    input  wire [2:0]  cfg_freq_gain,
    input  wire [13:0] cfg_code_phase_init,
    input  wire [31:0] cfg_nco_init,
    input  wire        cfg_track_en,
    input  wire        restart_pulse,
    input  wire        restart_cmd,
    output reg  [21:0] next_p,
    output reg  [31:0] next_f,
    output reg         track_mode,
    output reg  [1:0]  track_epoch
);

    localparam [6:0] CENTRE = LAGS / 2;

    localparam S_IDLE      = 3'd0;
    localparam S_COMPARE   = 3'd1;
    localparam S_DIV_CODE  = 3'd2;
    localparam S_DIV_FREQ  = 3'd3;
    localparam S_DELTA     = 3'd4;
    localparam S_ADD_LOW   = 3'd5;
    localparam S_ADD_HIGH  = 3'd6;

    localparam OUT_STEP = 2'd0;
    localparam OUT_LOCK = 2'd1;
    localparam OUT_HOLD = 2'd2;
    localparam OUT_WEAK = 2'd3;

    reg [2:0]  state;
    reg [3:0]  loss_count;
    reg [1:0]  outcome;
    reg        to_acquisition;
    reg        divide_doppler;

    // Captured result and dwell setting, valid while the sequencer runs
    reg [5:0]  peak_lag;
    reg [3:0]  peak_bin;
    reg [31:0] peak_power;
    reg [31:0] early;
    reg [31:0] late;
    reg [31:0] doppler_minus;
    reg [31:0] doppler_plus;
    reg [21:0] dwell_p;
    reg [31:0] dwell_f;

    // Intermediate results
    reg        above_acq;
    reg        below_track;
    reg [6:0]  lag_offset;
    reg [16:0] error_code;
    reg [12:0] error_freq;
    reg [21:0] delta_p;
    reg [31:0] delta_f;
    reg [21:0] sum_p;
    reg [16:0] sum_f_low;

    wire restart = restart_pulse || restart_cmd;

    // Record of the reporting dwell
    wire        rec_mode = res_parity ? rec1_mode : rec0_mode;
    wire [1:0]  rec_epoch = res_parity ? rec1_epoch : rec0_epoch;
    wire [21:0] rec_p = res_parity ? rec1_p : rec0_p;
    wire [31:0] rec_f = res_parity ? rec1_f : rec0_f;
    wire        result_current = rec_epoch == track_epoch && rec_mode == track_mode;

    wire [4:0]  bin_signed = {peak_bin[3], peak_bin};

    // Shared divider
    wire        divider_done;
    wire [8:0]  divider_quotient;
    wire        divider_negative;
    wire        divider_start = state == S_COMPARE || (state == S_DIV_CODE && divider_done);
    wire [31:0] divider_a = divide_doppler ? doppler_plus : late;
    wire [31:0] divider_b = divide_doppler ? doppler_minus : early;

    // Error terms, the fraction negated by inversion and carry in
    wire [9:0]  fraction = {1'b0, divider_quotient} ^ {10{divider_negative}};
    wire [16:0] error_code_next = {{2{lag_offset[6]}}, lag_offset, 8'b0} + {{7{fraction[9]}}, fraction} + {16'b0, divider_negative};
    wire [12:0] error_freq_next = {bin_signed, 8'b0} + {{3{fraction[9]}}, fraction} + {12'b0, divider_negative};

    mc_divider u_divider (
        .clk       (clk),
        .rst       (rst || restart),
        .start     (divider_start),
        .operand_a (divider_a),
        .operand_b (divider_b),
        .done      (divider_done),
        .quotient  (divider_quotient),
        .negative  (divider_negative)
    );

    // Gains and loss limit, 0 reads as 1
    wire [2:0] code_gain = cfg_code_gain == 3'd0 ? 3'd1 : cfg_code_gain;
    wire [2:0] freq_gain = cfg_freq_gain == 3'd0 ? 3'd1 : cfg_freq_gain;
    wire [3:0] loss_limit = cfg_loss_dwells == 4'd0 ? 4'd1 : cfg_loss_dwells;
    wire [4:0] loss_next = {1'b0, loss_count} + 5'd1;

    // Corrections
    wire [21:0] step_delta = {cfg_code_step, 8'b0};
    wire [21:0] centre_delta = {{7{lag_offset[6]}}, lag_offset, 8'b0};
    wire [31:0] bin_delta = {{10{bin_signed[4]}}, bin_signed, 17'b0};
    wire [21:0] code_adjust = $signed({{5{error_code[16]}}, error_code}) >>> code_gain;
    wire [31:0] freq_adjust = $signed({{10{error_freq[12]}}, error_freq, 9'b0}) >>> freq_gain;

    // Case of the table
    wire acq_lock = !track_mode && above_acq && cfg_track_en;
    wire track_lost = track_mode && below_track && loss_next >= {1'b0, loss_limit};

    // An acquisition step (no peak over the threshold, or a peak with TRACK_EN clear) starts from the newest
    // setting: acquisition mode and not a lock. The loss-of-lock step is taken in track mode and keeps the
    // dwell's own setting.
    wire step_from_next = !track_mode && !acq_lock;

    // Sequencer
    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
        end else if (restart) begin
            state <= S_IDLE;
        end else begin
            case (state)
                S_IDLE: begin
                    if (res_valid && result_current) begin
                        state <= S_COMPARE;
                    end
                end

                S_COMPARE: begin
                    state <= S_DIV_CODE;
                end

                S_DIV_CODE: begin
                    if (divider_done) begin
                        state <= S_DIV_FREQ;
                    end
                end

                S_DIV_FREQ: begin
                    if (divider_done) begin
                        state <= S_DELTA;
                    end
                end

                S_ADD_HIGH: begin
                    state <= S_IDLE;
                end

                default: begin
                    state <= state + 3'd1;
                end
            endcase
        end
    end

    // Capture of the result and its dwell setting
    always @(posedge clk) begin
        if (state == S_IDLE && res_valid) begin
            peak_lag <= res_peak_lag;
            peak_bin <= res_peak_bin;
            peak_power <= res_peak_power;
            early <= res_e;
            late <= res_l;
            doppler_minus <= res_dm;
            doppler_plus <= res_dp;
            dwell_p <= rec_p;
            dwell_f <= rec_f;
        end

        // In the state before the add, an acquisition step loads the dwell's own setting again from the
        // next-setting register, so that the add below starts from the setting of the dwell in flight. The
        // multiplexer on the adder's input that this stands in for had no room at the slow corner.
        if (state == S_DELTA && step_from_next) begin
            dwell_p <= next_p;
        end
    end

    // Threshold compares and error terms
    always @(posedge clk) begin
        if (state == S_COMPARE) begin
            divide_doppler <= 1'b0;
            above_acq <= peak_power > cfg_acq_thr;
            below_track <= peak_power < cfg_track_thr;
            lag_offset <= {1'b0, peak_lag} - CENTRE;
        end

        if (state == S_DIV_CODE && divider_done) begin
            divide_doppler <= 1'b1;
            error_code <= error_code_next;
        end

        if (state == S_DIV_FREQ && divider_done) begin
            error_freq <= error_freq_next;
        end
    end

    // Outcome and correction
    always @(posedge clk) begin
        if (state == S_DELTA) begin
            if (acq_lock) begin
                outcome <= OUT_LOCK;
                delta_p <= centre_delta;
                delta_f <= bin_delta;
            end else if (!track_mode || track_lost) begin
                outcome <= OUT_STEP;
                delta_p <= step_delta;
                delta_f <= 32'd0;
            end else if (!below_track) begin
                outcome <= OUT_HOLD;
                delta_p <= code_adjust;
                delta_f <= freq_adjust;
            end else begin
                outcome <= OUT_WEAK;
                delta_p <= 22'd0;
                delta_f <= 32'd0;
            end
            to_acquisition <= track_lost;
        end

        if (state == S_ADD_LOW) begin
            sum_p <= dwell_p + delta_p;
            sum_f_low <= {1'b0, dwell_f[15:0]} + {1'b0, delta_f[15:0]};
        end
    end

    // Next setting, mode and epoch
    always @(posedge clk) begin
        if (rst) begin
            next_p <= 22'd0;
            next_f <= 32'd0;
            track_mode <= 1'b0;
            track_epoch <= 2'd0;
            loss_count <= 4'd0;
        end else if (restart) begin
            next_p <= {cfg_code_phase_init, 8'b0};
            next_f <= cfg_nco_init;
            track_mode <= 1'b0;
            track_epoch <= track_epoch + 2'd1;
            loss_count <= 4'd0;
        end else if (state == S_ADD_HIGH) begin
            if (outcome == OUT_WEAK) begin
                loss_count <= loss_next[3:0];
            end else begin
                next_p <= sum_p;
                next_f <= {dwell_f[31:16] + delta_f[31:16] + {15'b0, sum_f_low[16]}, sum_f_low[15:0]};
                loss_count <= 4'd0;
            end

            if (outcome == OUT_LOCK) begin
                track_mode <= 1'b1;
                track_epoch <= track_epoch + 2'd1;
            end

            if (to_acquisition) begin
                track_mode <= 1'b0;
                track_epoch <= track_epoch + 2'd1;
            end
        end
    end

endmodule
