// Correlator: repeater tree, code chain, two lag banks, dump writer and period buffer
//
// The derotated samples and their tags pass a three-stage repeater tree to
// the lag cells of both polarizations, and the chip enters the shared code
// chain at the same depth. At every tagged period start the sums move into
// the dump chains, and the dump writer drains, narrows and stores them in the
// period buffer, which the Doppler engine reads.
module mc_correlator #(
    parameter LAGS = 56
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,

    input  wire [11:0] smp_xi,
    input  wire [11:0] smp_xq,
    input  wire [11:0] smp_yi,
    input  wire [11:0] smp_yq,
    input  wire        chip,
    input  wire        tag_valid,
    input  wire        tag_period_start,
    input  wire [3:0]  tag_period,
    input  wire        tag_parity,
    input  wire        tag_first,
    input  wire        tag_restart,
    input  wire        tag_marker,
    input  wire [2:0]  rec0_shift,
    input  wire [2:0]  rec1_shift,

    input  wire        pb_rd_en,
    input  wire        pb_rd_half,
    input  wire [1:0]  pb_rd_sram,
    input  wire [7:0]  pb_rd_addr,
    output wire [63:0] pb_rd_data,

    output reg         lag0_marker,
    output wire        period_done,
    output wire [3:0]  period_done_index,
    output wire        period_done_parity
);

    // Repeater tree
    wire [LAGS*3-1:0] x_leaf_i;
    wire [LAGS*3-1:0] x_leaf_q;
    wire [LAGS/4-1:0] x_leaf_start;
    wire [LAGS/4-1:0] x_leaf_dump;
    wire [LAGS*3-1:0] y_leaf_i;
    wire [LAGS*3-1:0] y_leaf_q;
    wire [LAGS/4-1:0] y_leaf_start;
    wire [LAGS/4-1:0] y_leaf_dump;
    wire              chip_node;
    wire              ctrl_start;
    wire              ctrl_dump;
    wire [3:0]        ctrl_period;
    wire              ctrl_parity;
    wire              ctrl_marker;

    mc_sample_tree #(.LAGS(LAGS)) u_tree (
        .clk              (clk),
        .rst              (rst),
        .smp_xi           (smp_xi),
        .smp_xq           (smp_xq),
        .smp_yi           (smp_yi),
        .smp_yq           (smp_yq),
        .chip             (chip),
        .tag_period_start (tag_period_start),
        .tag_restart      (tag_restart),
        .tag_period       (tag_period),
        .tag_parity       (tag_parity),
        .tag_marker       (tag_marker),
        .x_leaf_i         (x_leaf_i),
        .x_leaf_q         (x_leaf_q),
        .x_leaf_start     (x_leaf_start),
        .x_leaf_dump      (x_leaf_dump),
        .y_leaf_i         (y_leaf_i),
        .y_leaf_q         (y_leaf_q),
        .y_leaf_start     (y_leaf_start),
        .y_leaf_dump      (y_leaf_dump),
        .chip_node        (chip_node),
        .ctrl_start       (ctrl_start),
        .ctrl_dump        (ctrl_dump),
        .ctrl_period      (ctrl_period),
        .ctrl_parity      (ctrl_parity),
        .ctrl_marker      (ctrl_marker)
    );

    // Marked sample enters the lag-zero accumulator
    always @(posedge clk) begin
        if (rst) begin
            lag0_marker <= 1'b0;
        end else begin
            lag0_marker <= ctrl_marker;
        end
    end

    // Code chain
    wire [LAGS-1:0] code;

    mc_code_chain #(.LAGS(LAGS)) u_chain (
        .clk  (clk),
        .rst  (rst),
        .chip (chip_node),
        .code (code)
    );

    // Dump clocks
    wire dump_enable;
    wire x_dump_clk;
    wire y_dump_clk;

    mc_clock_gate u_x_dump_gate (
        .clk       (clk),
        .enable    (dump_enable),
        .test_mode (test_mode),
        .gclk      (x_dump_clk)
    );

    mc_clock_gate u_y_dump_gate (
        .clk       (clk),
        .enable    (dump_enable),
        .test_mode (test_mode),
        .gclk      (y_dump_clk)
    );

    // Lag banks
    wire [22:0] x_dump_i;
    wire [22:0] x_dump_q;
    wire [22:0] y_dump_i;
    wire [22:0] y_dump_q;

    mc_corr_bank #(.LAGS(LAGS)) u_x_bank (
        .clk        (clk),
        .dump_clk   (x_dump_clk),
        .leaf_i     (x_leaf_i),
        .leaf_q     (x_leaf_q),
        .leaf_start (x_leaf_start),
        .leaf_dump  (x_leaf_dump),
        .code       (code),
        .dump_i     (x_dump_i),
        .dump_q     (x_dump_q)
    );

    mc_corr_bank #(.LAGS(LAGS)) u_y_bank (
        .clk        (clk),
        .dump_clk   (y_dump_clk),
        .leaf_i     (y_leaf_i),
        .leaf_q     (y_leaf_q),
        .leaf_start (y_leaf_start),
        .leaf_dump  (y_leaf_dump),
        .code       (code),
        .dump_i     (y_dump_i),
        .dump_q     (y_dump_q)
    );

    // Dump writer
    wire        wr_en;
    wire        wr_half;
    wire [1:0]  wr_sram;
    wire [7:0]  wr_addr;
    wire [63:0] wr_data;

    mc_dump_writer #(.LAGS(LAGS)) u_writer (
        .clk                (clk),
        .rst                (rst),
        .test_mode          (test_mode),
        .ctrl_start         (ctrl_start),
        .ctrl_dump          (ctrl_dump),
        .ctrl_period        (ctrl_period),
        .ctrl_parity        (ctrl_parity),
        .rec0_shift         (rec0_shift),
        .rec1_shift         (rec1_shift),
        .x_dump_i           (x_dump_i),
        .x_dump_q           (x_dump_q),
        .y_dump_i           (y_dump_i),
        .y_dump_q           (y_dump_q),
        .dump_enable        (dump_enable),
        .wr_en              (wr_en),
        .wr_half            (wr_half),
        .wr_sram            (wr_sram),
        .wr_addr            (wr_addr),
        .wr_data            (wr_data),
        .period_done        (period_done),
        .period_done_index  (period_done_index),
        .period_done_parity (period_done_parity)
    );

    // Period buffer
    mc_period_buffer #(.LAGS(LAGS)) u_buffer (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (wr_en),
        .wr_half (wr_half),
        .wr_sram (wr_sram),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (pb_rd_en),
        .rd_half (pb_rd_half),
        .rd_sram (pb_rd_sram),
        .rd_addr (pb_rd_addr),
        .rd_data (pb_rd_data)
    );

endmodule
