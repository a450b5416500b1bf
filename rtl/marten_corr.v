// Marten-CORR top level: lane receivers, elastic buffers and the core units
module marten_corr #(
    parameter LAGS = 40
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        period_strobe,

    input  wire        rx0_clk,
    input  wire        rx0_rst_n,
    input  wire [41:0] rx0_data,
    input  wire        rx1_clk,
    input  wire        rx1_rst_n,
    input  wire [41:0] rx1_data,
    input  wire        rx2_clk,
    input  wire        rx2_rst_n,
    input  wire [41:0] rx2_data,
    input  wire        rx3_clk,
    input  wire        rx3_rst_n,
    input  wire [41:0] rx3_data,

    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [2:0]  hburst,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,

    output wire        det_tvalid,
    output wire [63:0] det_tdata,
    output wire        det_tlast,
    input  wire        det_tready,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // LAGS must be 40 to 64 in steps of 4
    generate
        if (LAGS < 40 || LAGS > 64 || (LAGS % 4) != 0) begin : g_bad_lags
            lags_must_be_40_to_64_in_steps_of_4 u_stop ();
        end
    endgenerate

    // Scan chains are stitched in the layout
    assign scan_out = 16'b0;

    // Resets
    wire core_rst;
    wire [3:0] rx_rst;

    mc_reset_sync u_core_rst (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .rst      (core_rst)
    );

    mc_reset_sync u_rx0_rst (.clk(rx0_clk), .rst_n_in(rx0_rst_n), .rst(rx_rst[0]));
    mc_reset_sync u_rx1_rst (.clk(rx1_clk), .rst_n_in(rx1_rst_n), .rst(rx_rst[1]));
    mc_reset_sync u_rx2_rst (.clk(rx2_clk), .rst_n_in(rx2_rst_n), .rst(rx_rst[2]));
    mc_reset_sync u_rx3_rst (.clk(rx3_clk), .rst_n_in(rx3_rst_n), .rst(rx_rst[3]));

    // Lanes and elastic buffers
    wire [3:0]   rx_clk = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
    wire [167:0] rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};

    wire [3:0]   ebuf_wen;
    wire [19:0]  ebuf_waddr;
    wire [183:0] ebuf_wdata;
    wire [183:0] ebuf_rdata;
    wire         ebuf_ren;
    wire [5:0]   ebuf_rptr;

    wire [23:0]  lane_wptr_gray;
    wire [23:0]  lane_rptr_gray;
    wire [3:0]   lane_aligned;
    wire [3:0]   lane_resetting;
    wire [3:0]   lane_slip_toggle;
    wire [3:0]   lane_overrun_toggle;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            mc_lane_rx u_rx (
                .rx_clk         (rx_clk[lane]),
                .rx_rst         (rx_rst[lane]),
                .rx_data        (rx_data[42*lane +: 42]),
                .rptr_gray      (lane_rptr_gray[6*lane +: 6]),
                .ram_wen        (ebuf_wen[lane]),
                .ram_waddr      (ebuf_waddr[5*lane +: 5]),
                .ram_wdata      (ebuf_wdata[46*lane +: 46]),
                .wptr_gray      (lane_wptr_gray[6*lane +: 6]),
                .aligned        (lane_aligned[lane]),
                .resetting      (lane_resetting[lane]),
                .slip_toggle    (lane_slip_toggle[lane]),
                .overrun_toggle (lane_overrun_toggle[lane])
            );

            mc_elastic_ram u_ebuf (
                .wclk  (rx_clk[lane]),
                .wen   (ebuf_wen[lane]),
                .waddr (ebuf_waddr[5*lane +: 5]),
                .wdata (ebuf_wdata[46*lane +: 46]),
                .rclk  (core_clk),
                .ren   (ebuf_ren),
                .raddr (ebuf_rptr[4:0]),
                .rdata (ebuf_rdata[46*lane +: 46])
            );
        end
    endgenerate

    // Configuration and status (core side)
    wire        config_valid;
    wire        release_delay_changed;
    wire        restart_cmd;
    wire [2:0]  cfg_shift;
    wire [5:0]  cfg_release_delay;
    wire [13:0] cfg_code_step;
    wire [31:0] cfg_acq_thr;
    wire [31:0] cfg_track_thr;
    wire [31:0] cfg_det_thr;
    wire [3:0]  cfg_loss_dwells;
    wire [2:0]  cfg_code_gain;
    wire [2:0]  cfg_freq_gain;
    wire [13:0] cfg_code_phase_init;
    wire [31:0] cfg_nco_init;
    wire        cfg_track_en;

    wire        code_acc_req;
    wire        code_acc_we;
    wire [7:0]  code_acc_addr;
    wire [31:0] code_acc_wdata;
    wire        code_acc_done;
    wire [31:0] code_acc_rdata;

    // Track control
    wire [21:0] next_p;
    wire [31:0] next_f;
    wire        track_mode;
    wire [1:0]  track_epoch;

    // Front end to correlator
    wire [11:0] smp_xi;
    wire [11:0] smp_xq;
    wire [11:0] smp_yi;
    wire [11:0] smp_yq;
    wire        chip;
    wire        tag_valid;
    wire        tag_period_start;
    wire [3:0]  tag_period;
    wire        tag_parity;
    wire        tag_first;
    wire        tag_restart;
    wire        tag_marker;

    // Dwell records, by dwell parity
    wire [15:0] rec0_dwell;
    wire        rec0_mode;
    wire [1:0]  rec0_epoch;
    wire [21:0] rec0_p;
    wire [31:0] rec0_f;
    wire [2:0]  rec0_shift;
    wire [31:0] rec0_det_thr;
    wire [15:0] rec1_dwell;
    wire        rec1_mode;
    wire [1:0]  rec1_epoch;
    wire [21:0] rec1_p;
    wire [31:0] rec1_f;
    wire [2:0]  rec1_shift;
    wire [31:0] rec1_det_thr;

    // Front-end status
    wire        restart_pulse;
    wire        strobe_accept;
    wire        strobe_error;
    wire        running;
    wire [15:0] dwell_num;
    wire [3:0]  lane_usable;
    wire [3:0]  late_event;
    wire [3:0]  error_event;
    wire [3:0]  slip_event;
    wire [3:0]  overrun_event;

    mc_front #(.LAGS(LAGS)) u_front (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .period_strobe         (period_strobe),
        .lane_wptr_gray        (lane_wptr_gray),
        .lane_aligned          (lane_aligned),
        .lane_resetting        (lane_resetting),
        .lane_slip_toggle      (lane_slip_toggle),
        .lane_overrun_toggle   (lane_overrun_toggle),
        .lane_rptr_gray        (lane_rptr_gray),
        .ebuf_ren              (ebuf_ren),
        .ebuf_rptr             (ebuf_rptr),
        .ebuf_rdata            (ebuf_rdata),
        .config_valid          (config_valid),
        .cfg_release_delay     (cfg_release_delay),
        .release_delay_changed (release_delay_changed),
        .cfg_shift             (cfg_shift),
        .cfg_det_thr           (cfg_det_thr),
        .next_p                (next_p),
        .next_f                (next_f),
        .track_mode            (track_mode),
        .track_epoch           (track_epoch),
        .code_acc_req          (code_acc_req),
        .code_acc_we           (code_acc_we),
        .code_acc_addr         (code_acc_addr),
        .code_acc_wdata        (code_acc_wdata),
        .code_acc_done         (code_acc_done),
        .code_acc_rdata        (code_acc_rdata),
        .smp_xi                (smp_xi),
        .smp_xq                (smp_xq),
        .smp_yi                (smp_yi),
        .smp_yq                (smp_yq),
        .chip                  (chip),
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
        .dwell_num             (dwell_num),
        .lane_usable           (lane_usable),
        .late_event            (late_event),
        .error_event           (error_event),
        .slip_event            (slip_event),
        .overrun_event         (overrun_event)
    );

    // Correlator bank, narrowing and period buffer
    wire        pb_rd_en;
    wire        pb_rd_half;
    wire [1:0]  pb_rd_sram;
    wire [7:0]  pb_rd_addr;
    wire [63:0] pb_rd_data;
    wire        lag0_marker;
    wire        period_done;
    wire [3:0]  period_done_index;
    wire        period_done_parity;

    mc_correlator #(.LAGS(LAGS)) u_corr (
        .clk                (core_clk),
        .rst                (core_rst),
        .test_mode          (test_mode),
        .smp_xi             (smp_xi),
        .smp_xq             (smp_xq),
        .smp_yi             (smp_yi),
        .smp_yq             (smp_yq),
        .chip               (chip),
        .tag_valid          (tag_valid),
        .tag_period_start   (tag_period_start),
        .tag_period         (tag_period),
        .tag_parity         (tag_parity),
        .tag_first          (tag_first),
        .tag_restart        (tag_restart),
        .tag_marker         (tag_marker),
        .rec0_shift         (rec0_shift),
        .rec1_shift         (rec1_shift),
        .pb_rd_en           (pb_rd_en),
        .pb_rd_half         (pb_rd_half),
        .pb_rd_sram         (pb_rd_sram),
        .pb_rd_addr         (pb_rd_addr),
        .pb_rd_data         (pb_rd_data),
        .lag0_marker        (lag0_marker),
        .period_done        (period_done),
        .period_done_index  (period_done_index),
        .period_done_parity (period_done_parity)
    );

    // Doppler engine, peak search and detection stream
    wire        res_valid;
    wire        res_parity;
    wire [5:0]  res_peak_lag;
    wire [3:0]  res_peak_bin;
    wire [31:0] res_peak_power;
    wire [31:0] res_e;
    wire [31:0] res_l;
    wire [31:0] res_dm;
    wire [31:0] res_dp;

    mc_doppler #(.LAGS(LAGS)) u_doppler (
        .clk                (core_clk),
        .rst                (core_rst),
        .test_mode          (test_mode),
        .period_done        (period_done),
        .period_done_index  (period_done_index),
        .period_done_parity (period_done_parity),
        .pb_rd_en           (pb_rd_en),
        .pb_rd_half         (pb_rd_half),
        .pb_rd_sram         (pb_rd_sram),
        .pb_rd_addr         (pb_rd_addr),
        .pb_rd_data         (pb_rd_data),
        .rec0_dwell         (rec0_dwell),
        .rec0_mode          (rec0_mode),
        .rec0_p             (rec0_p),
        .rec0_f             (rec0_f),
        .rec0_det_thr       (rec0_det_thr),
        .rec1_dwell         (rec1_dwell),
        .rec1_mode          (rec1_mode),
        .rec1_p             (rec1_p),
        .rec1_f             (rec1_f),
        .rec1_det_thr       (rec1_det_thr),
        .res_valid          (res_valid),
        .res_parity         (res_parity),
        .res_peak_lag       (res_peak_lag),
        .res_peak_bin       (res_peak_bin),
        .res_peak_power     (res_peak_power),
        .res_e              (res_e),
        .res_l              (res_l),
        .res_dm             (res_dm),
        .res_dp             (res_dp),
        .det_tvalid         (det_tvalid),
        .det_tdata          (det_tdata),
        .det_tlast          (det_tlast),
        .det_tready         (det_tready)
    );

    mc_track #(.LAGS(LAGS)) u_track (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .res_valid           (res_valid),
        .res_parity          (res_parity),
        .res_peak_lag        (res_peak_lag),
        .res_peak_bin        (res_peak_bin),
        .res_peak_power      (res_peak_power),
        .res_e               (res_e),
        .res_l               (res_l),
        .res_dm              (res_dm),
        .res_dp              (res_dp),
        .rec0_mode           (rec0_mode),
        .rec0_epoch          (rec0_epoch),
        .rec0_p              (rec0_p),
        .rec0_f              (rec0_f),
        .rec1_mode           (rec1_mode),
        .rec1_epoch          (rec1_epoch),
        .rec1_p              (rec1_p),
        .rec1_f              (rec1_f),
        .cfg_code_step       (cfg_code_step),
        .cfg_acq_thr         (cfg_acq_thr),
        .cfg_track_thr       (cfg_track_thr),
        .cfg_loss_dwells     (cfg_loss_dwells),
        .cfg_code_gain       (cfg_code_gain),
        .cfg_freq_gain       (cfg_freq_gain),
        .cfg_code_phase_init (cfg_code_phase_init),
        .cfg_nco_init        (cfg_nco_init),
        .cfg_track_en        (cfg_track_en),
        .restart_pulse       (restart_pulse),
        .restart_cmd         (restart_cmd),
        .next_p              (next_p),
        .next_f              (next_f),
        .track_mode          (track_mode),
        .track_epoch         (track_epoch)
    );

    // Register access: AHB slave in hclk, its core half in core_clk
    wire        link_req;
    wire [1:0]  link_op;
    wire [9:0]  link_addr;
    wire [31:0] link_wdata;
    wire        link_ack;
    wire [31:0] link_rdata;
    wire        core_in_reset;

    mc_ahb_slave #(.LAGS(LAGS)) u_ahb (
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
        .link_req      (link_req),
        .link_op       (link_op),
        .link_addr     (link_addr),
        .link_wdata    (link_wdata),
        .link_ack      (link_ack),
        .link_rdata    (link_rdata),
        .core_in_reset (core_in_reset)
    );

    mc_core_regs #(.LAGS(LAGS)) u_regs (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .link_req              (link_req),
        .link_op               (link_op),
        .link_addr             (link_addr),
        .link_wdata            (link_wdata),
        .link_ack              (link_ack),
        .link_rdata            (link_rdata),
        .core_in_reset         (core_in_reset),
        .config_valid          (config_valid),
        .release_delay_changed (release_delay_changed),
        .restart_cmd           (restart_cmd),
        .cfg_shift             (cfg_shift),
        .cfg_release_delay     (cfg_release_delay),
        .cfg_code_step         (cfg_code_step),
        .cfg_acq_thr           (cfg_acq_thr),
        .cfg_track_thr         (cfg_track_thr),
        .cfg_det_thr           (cfg_det_thr),
        .cfg_loss_dwells       (cfg_loss_dwells),
        .cfg_code_gain         (cfg_code_gain),
        .cfg_freq_gain         (cfg_freq_gain),
        .cfg_code_phase_init   (cfg_code_phase_init),
        .cfg_nco_init          (cfg_nco_init),
        .cfg_track_en          (cfg_track_en),
        .code_acc_req          (code_acc_req),
        .code_acc_we           (code_acc_we),
        .code_acc_addr         (code_acc_addr),
        .code_acc_wdata        (code_acc_wdata),
        .code_acc_done         (code_acc_done),
        .code_acc_rdata        (code_acc_rdata),
        .lane_usable           (lane_usable),
        .late_event            (late_event),
        .error_event           (error_event),
        .slip_event            (slip_event),
        .overrun_event         (overrun_event),
        .strobe_accept         (strobe_accept),
        .strobe_error          (strobe_error),
        .lag0_marker           (lag0_marker),
        .running               (running),
        .track_mode            (track_mode),
        .dwell_num             (dwell_num),
        .next_p                (next_p),
        .next_f                (next_f)
    );

endmodule
