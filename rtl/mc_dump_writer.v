// Dump writer: narrows the drained sums and writes them into the period buffer
//
// At each period start that is not a restart, the tags of the period that
// just ended start a drain of LAGS cycles, lag LAGS-1 first. Each cycle the
// four components of one lag are narrowed with the SHIFT of that period's
// dwell record and written as one word, to the half given by the dwell
// parity. The period before a restart is never drained, so it is discarded.
module mc_dump_writer #(
    parameter LAGS = 56
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,

    input  wire        ctrl_start,
    input  wire        ctrl_dump,
    input  wire [3:0]  ctrl_period,
    input  wire        ctrl_parity,
    input  wire [2:0]  rec0_shift,
    input  wire [2:0]  rec1_shift,

    input  wire [22:0] x_dump_i,
    input  wire [22:0] x_dump_q,
    input  wire [22:0] y_dump_i,
    input  wire [22:0] y_dump_q,
    output wire        dump_enable,

    output reg         wr_en,
    output reg         wr_half,
    output reg  [1:0]  wr_sram,
    output reg  [7:0]  wr_addr,
    output reg  [63:0] wr_data,

    output reg         period_done,
    output reg  [3:0]  period_done_index,
    output reg         period_done_parity
);

    localparam integer WORDS = LAGS / 4;
    localparam integer LAST_LAG = LAGS - 1;

    // Tags of the period in the accumulators
    reg       current_valid;
    reg [3:0] current_period;
    reg       current_parity;
    reg [7:0] current_base;

    always @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
            current_period <= 4'd0;
            current_parity <= 1'b0;
            current_base <= 8'd0;
        end else if (ctrl_start) begin
            current_valid <= 1'b1;
            current_period <= ctrl_period;
            current_parity <= ctrl_parity;
            current_base <= {4'd0, ctrl_period} * WORDS[7:0];
        end
    end

    // Drain of the period that just ended
    wire dump_start = ctrl_dump & current_valid;

    reg       drain_active;
    reg [5:0] drain_lag;
    reg [3:0] drain_period;
    reg       drain_parity;
    reg [7:0] drain_base;
    reg [2:0] drain_shift;

    always @(posedge clk) begin
        if (rst) begin
            drain_active <= 1'b0;
            drain_lag <= 6'd0;
        end else if (dump_start) begin
            drain_active <= 1'b1;
            drain_lag <= LAST_LAG[5:0];
        end else if (drain_active) begin
            drain_active <= (drain_lag != 6'd0);
            drain_lag <= drain_lag - 6'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drain_period <= 4'd0;
            drain_parity <= 1'b0;
            drain_base <= 8'd0;
            drain_shift <= 3'd0;
        end else if (dump_start) begin
            drain_period <= current_period;
            drain_parity <= current_parity;
            drain_base <= current_base;
            drain_shift <= current_parity ? rec1_shift : rec0_shift;
        end
    end

    // Dump chains run at the boundary and while draining
    assign dump_enable = dump_start | drain_active;

    // Narrowing, with the cells' offset of 2^22 removed. The offset is exact
    // because every drained period holds 2048 samples, a partial period
    // before a restart being never drained.
    wire [22:0] x_sum_i = {~x_dump_i[22], x_dump_i[21:0]};
    wire [22:0] x_sum_q = {~x_dump_q[22], x_dump_q[21:0]};
    wire [22:0] y_sum_i = {~y_dump_i[22], y_dump_i[21:0]};
    wire [22:0] y_sum_q = {~y_dump_q[22], y_dump_q[21:0]};

    wire [15:0] x_narrow_i;
    wire [15:0] x_narrow_q;
    wire [15:0] y_narrow_i;
    wire [15:0] y_narrow_q;

    mc_narrow u_x_narrow_i (.sum(x_sum_i), .shift(drain_shift), .narrow(x_narrow_i));
    mc_narrow u_x_narrow_q (.sum(x_sum_q), .shift(drain_shift), .narrow(x_narrow_q));
    mc_narrow u_y_narrow_i (.sum(y_sum_i), .shift(drain_shift), .narrow(y_narrow_i));
    mc_narrow u_y_narrow_q (.sum(y_sum_q), .shift(drain_shift), .narrow(y_narrow_q));

    // Write word and address, clocked only while draining
    wire writer_clk;

    mc_clock_gate u_writer_gate (
        .clk       (clk),
        .enable    (drain_active),
        .test_mode (test_mode),
        .gclk      (writer_clk)
    );

    always @(posedge writer_clk) begin
        wr_data <= {y_narrow_q, y_narrow_i, x_narrow_q, x_narrow_i};
        wr_half <= drain_parity;
        wr_sram <= drain_lag[1:0];
        wr_addr <= drain_base + {4'd0, drain_lag[5:2]};
    end

    // Write strobe and completion
    reg wr_last;

    always @(posedge clk) begin
        if (rst) begin
            wr_en <= 1'b0;
            wr_last <= 1'b0;
        end else begin
            wr_en <= drain_active;
            wr_last <= drain_active & (drain_lag == 6'd0);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            period_done <= 1'b0;
            period_done_index <= 4'd0;
            period_done_parity <= 1'b0;
        end else begin
            period_done <= wr_last;
            if (wr_last) begin
                period_done_index <= drain_period;
                period_done_parity <= drain_parity;
            end
        end
    end

endmodule
