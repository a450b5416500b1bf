// Core-side front end: read schedule, lane unpack, NCO, derotators and code generator.
// Samples leave derotated and tagged, with the chip of the same sample, after
// edge E0 + RD + 9 for sample 0 of a schedule. Lanes 0 and 1 carry the X
// polarization's I and Q, lanes 2 and 3 the Y polarization's.
module mc_front #(
    /* verilator lint_off UNUSEDPARAM */
    parameter LAGS = 56
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         period_strobe,

    // Lanes and elastic buffers
    input  wire [23:0]  lane_wptr_gray,
    input  wire [3:0]   lane_aligned,
    input  wire [3:0]   lane_resetting,
    input  wire [3:0]   lane_slip_toggle,
    input  wire [3:0]   lane_overrun_toggle,
    output wire [23:0]  lane_rptr_gray,
    output wire         ebuf_ren,
    output wire [5:0]   ebuf_rptr,
    input  wire [183:0] ebuf_rdata,

    // Configuration and track control
    input  wire         config_valid,
    input  wire [5:0]   cfg_release_delay,
    input  wire         release_delay_changed,
    input  wire [2:0]   cfg_shift,
    input  wire [31:0]  cfg_det_thr,
    input  wire [21:0]  next_p,
    input  wire [31:0]  next_f,
    input  wire         track_mode,
    input  wire [1:0]   track_epoch,

    // Code memory access from the registers
    input  wire         code_acc_req,
    input  wire         code_acc_we,
    input  wire [7:0]   code_acc_addr,
    input  wire [31:0]  code_acc_wdata,
    output wire         code_acc_done,
    output wire [31:0]  code_acc_rdata,

    // Samples, chip and tags
    output wire [11:0]  smp_xi,
    output wire [11:0]  smp_xq,
    output wire [11:0]  smp_yi,
    output wire [11:0]  smp_yq,
    output wire         chip,
    output wire         tag_valid,
    output wire         tag_period_start,
    output wire [3:0]   tag_period,
    output wire         tag_parity,
    output wire         tag_first,
    output wire         tag_restart,
    output wire         tag_marker,

    // Dwell records
    output wire [15:0]  rec0_dwell,
    output wire         rec0_mode,
    output wire [1:0]   rec0_epoch,
    output wire [21:0]  rec0_p,
    output wire [31:0]  rec0_f,
    output wire [2:0]   rec0_shift,
    output wire [31:0]  rec0_det_thr,
    output wire [15:0]  rec1_dwell,
    output wire         rec1_mode,
    output wire [1:0]   rec1_epoch,
    output wire [21:0]  rec1_p,
    output wire [31:0]  rec1_f,
    output wire [2:0]   rec1_shift,
    output wire [31:0]  rec1_det_thr,

    // Status
    output wire         restart_pulse,
    output wire         strobe_accept,
    output wire         strobe_error,
    output wire         running,
    output wire [15:0]  dwell_num,
    output wire [3:0]   lane_usable,
    output wire [3:0]   late_event,
    output wire [3:0]   error_event,
    output wire [3:0]   slip_event,
    output wire [3:0]   overrun_event
);

    wire        read_load;
    wire        unpack_go;
    wire [1:0]  unpack_select;
    wire [3:0]  lane_marker;
    wire        sample_restart;
    wire        sample_first;
    wire [21:0] latched_p;
    wire [31:0] latched_f;
    wire        latch_done;

    mc_schedule u_schedule (
        .clk                   (clk),
        .rst                   (rst),
        .period_strobe         (period_strobe),
        .config_valid          (config_valid),
        .cfg_release_delay     (cfg_release_delay),
        .release_delay_changed (release_delay_changed),
        .cfg_shift             (cfg_shift),
        .cfg_det_thr           (cfg_det_thr),
        .next_p                (next_p),
        .next_f                (next_f),
        .track_mode            (track_mode),
        .track_epoch           (track_epoch),
        .ebuf_ren              (ebuf_ren),
        .ebuf_rptr             (ebuf_rptr),
        .read_load             (read_load),
        .unpack_go             (unpack_go),
        .unpack_select         (unpack_select),
        .lane_marker           (lane_marker),
        .sample_restart        (sample_restart),
        .sample_first          (sample_first),
        .latched_p             (latched_p),
        .latched_f             (latched_f),
        .latch_done            (latch_done),
        .tag_valid             (tag_valid),
        .tag_period_start      (tag_period_start),
        .tag_period            (tag_period),
        .tag_parity            (tag_parity),
        .tag_first             (tag_first),
        .tag_restart           (tag_restart),
        .tag_marker            (tag_marker),
        .rec0_dwell            (rec0_dwell),
        .rec0_mode             (rec0_mode),
        .rec0_epoch            (rec0_epoch),
        .rec0_p                (rec0_p),
        .rec0_f                (rec0_f),
        .rec0_shift            (rec0_shift),
        .rec0_det_thr          (rec0_det_thr),
        .rec1_dwell            (rec1_dwell),
        .rec1_mode             (rec1_mode),
        .rec1_epoch            (rec1_epoch),
        .rec1_p                (rec1_p),
        .rec1_f                (rec1_f),
        .rec1_shift            (rec1_shift),
        .rec1_det_thr          (rec1_det_thr),
        .restart_pulse         (restart_pulse),
        .strobe_accept         (strobe_accept),
        .strobe_error          (strobe_error),
        .running               (running),
        .dwell_num             (dwell_num)
    );

    // Lane reads
    wire [39:0] lane_sample;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            mc_lane_read u_read (
                .clk              (clk),
                .rst              (rst),
                .wptr_gray        (lane_wptr_gray[6*lane +: 6]),
                .aligned          (lane_aligned[lane]),
                .resetting        (lane_resetting[lane]),
                .slip_toggle      (lane_slip_toggle[lane]),
                .overrun_toggle   (lane_overrun_toggle[lane]),
                .rptr_gray        (lane_rptr_gray[6*lane +: 6]),
                .read_now         (ebuf_ren),
                .read_pointer     (ebuf_rptr),
                .read_load        (read_load),
                .read_data        (ebuf_rdata[46*lane +: 46]),
                .schedule_running (running),
                .unpack_go        (unpack_go),
                .unpack_select    (unpack_select),
                .sample           (lane_sample[10*lane +: 10]),
                .marker           (lane_marker[lane]),
                .usable           (lane_usable[lane]),
                .late_event       (late_event[lane]),
                .error_event      (error_event[lane]),
                .slip_event       (slip_event[lane]),
                .overrun_event    (overrun_event[lane])
            );
        end
    endgenerate

    // NCO and derotators
    wire        negate_cos;
    wire        negate_sin;
    wire [13:0] cos_magnitude;
    wire [13:0] sin_magnitude;

    mc_nco u_nco (
        .clk             (clk),
        .rst             (rst),
        .step            (unpack_go),
        .restart         (sample_restart),
        .first           (sample_first),
        .dwell_frequency (latched_f),
        .negate_cos      (negate_cos),
        .negate_sin      (negate_sin),
        .cos_magnitude   (cos_magnitude),
        .sin_magnitude   (sin_magnitude)
    );

    mc_derotator u_derotate_x (
        .clk           (clk),
        .rst           (rst),
        .sample_i      (lane_sample[9:0]),
        .sample_q      (lane_sample[19:10]),
        .negate_cos    (negate_cos),
        .negate_sin    (negate_sin),
        .cos_magnitude (cos_magnitude),
        .sin_magnitude (sin_magnitude),
        .out_i         (smp_xi),
        .out_q         (smp_xq)
    );

    mc_derotator u_derotate_y (
        .clk           (clk),
        .rst           (rst),
        .sample_i      (lane_sample[29:20]),
        .sample_q      (lane_sample[39:30]),
        .negate_cos    (negate_cos),
        .negate_sin    (negate_sin),
        .cos_magnitude (cos_magnitude),
        .sin_magnitude (sin_magnitude),
        .out_i         (smp_yi),
        .out_q         (smp_yq)
    );

    // Code generator
    mc_code_gen u_code (
        .clk            (clk),
        .rst            (rst),
        .step           (unpack_go),
        .first          (sample_first),
        .latched_p      (latched_p),
        .latch_done     (latch_done),
        .code_acc_req   (code_acc_req),
        .code_acc_we    (code_acc_we),
        .code_acc_addr  (code_acc_addr),
        .code_acc_wdata (code_acc_wdata),
        .code_acc_done  (code_acc_done),
        .code_acc_rdata (code_acc_rdata),
        .chip           (chip)
    );

endmodule
