// Derotator for one polarization: multiplies the sample by e^(-j theta).
// Six register stages: sign, quarter products, half products, pair sums,
// full sums, and round with symmetric saturation to +-2047. The quadrant
// signs are applied to the 10-bit sample rather than to the table value,
// and each product with the 14-bit table magnitude is built from four
// partial products over two stages.
module mc_derotator (
    input  wire        clk,
    input  wire        rst,

    // Unpacked sample
    input  wire [9:0]  sample_i,
    input  wire [9:0]  sample_q,

    // From the NCO, signs with the sample and magnitudes one cycle later
    input  wire        negate_cos,
    input  wire        negate_sin,
    input  wire [13:0] cos_magnitude,
    input  wire [13:0] sin_magnitude,

    output reg  [11:0] out_i,
    output reg  [11:0] out_q
);

    // Stage 1: signed operands
    wire signed [10:0] wide_i = {sample_i[9], sample_i};
    wire signed [10:0] wide_q = {sample_q[9], sample_q};

    reg signed [10:0] i_by_cos;
    reg signed [10:0] q_by_sin;
    reg signed [10:0] q_by_cos;
    reg signed [10:0] i_by_sin;

    always @(posedge clk) begin
        i_by_cos <= negate_cos ? -wide_i : wide_i;
        q_by_sin <= negate_sin ? -wide_q : wide_q;
        q_by_cos <= negate_cos ? -wide_q : wide_q;
        i_by_sin <= negate_sin ? wide_i : -wide_i;
    end

    // Stage 2: quarter products on 4- and 3-bit slices of the magnitudes
    reg signed [14:0] i_cos_quarter [0:3];
    reg signed [14:0] q_sin_quarter [0:3];
    reg signed [14:0] q_cos_quarter [0:3];
    reg signed [14:0] i_sin_quarter [0:3];

    wire signed [4:0] cos_slice [0:3];
    wire signed [4:0] sin_slice [0:3];

    assign cos_slice[0] = {1'b0, cos_magnitude[3:0]};
    assign cos_slice[1] = {2'b0, cos_magnitude[6:4]};
    assign cos_slice[2] = {1'b0, cos_magnitude[10:7]};
    assign cos_slice[3] = {2'b0, cos_magnitude[13:11]};
    assign sin_slice[0] = {1'b0, sin_magnitude[3:0]};
    assign sin_slice[1] = {2'b0, sin_magnitude[6:4]};
    assign sin_slice[2] = {1'b0, sin_magnitude[10:7]};
    assign sin_slice[3] = {2'b0, sin_magnitude[13:11]};

    integer slice;

    always @(posedge clk) begin
        for (slice = 0; slice < 4; slice = slice + 1) begin
            i_cos_quarter[slice] <= i_by_cos * cos_slice[slice];
            q_sin_quarter[slice] <= q_by_sin * sin_slice[slice];
            q_cos_quarter[slice] <= q_by_cos * cos_slice[slice];
            i_sin_quarter[slice] <= i_by_sin * sin_slice[slice];
        end
    end

    // Stage 3: products on the 7-bit halves of the magnitudes
    function [18:0] widen;
        input [14:0] value;
        begin
            widen = {{4{value[14]}}, value};
        end
    endfunction

    reg signed [18:0] i_cos_upper;
    reg signed [18:0] i_cos_lower;
    reg signed [18:0] q_sin_upper;
    reg signed [18:0] q_sin_lower;
    reg signed [18:0] q_cos_upper;
    reg signed [18:0] q_cos_lower;
    reg signed [18:0] i_sin_upper;
    reg signed [18:0] i_sin_lower;

    always @(posedge clk) begin
        i_cos_lower <= widen(i_cos_quarter[0]) + (widen(i_cos_quarter[1]) << 4);
        i_cos_upper <= widen(i_cos_quarter[2]) + (widen(i_cos_quarter[3]) << 4);
        q_sin_lower <= widen(q_sin_quarter[0]) + (widen(q_sin_quarter[1]) << 4);
        q_sin_upper <= widen(q_sin_quarter[2]) + (widen(q_sin_quarter[3]) << 4);
        q_cos_lower <= widen(q_cos_quarter[0]) + (widen(q_cos_quarter[1]) << 4);
        q_cos_upper <= widen(q_cos_quarter[2]) + (widen(q_cos_quarter[3]) << 4);
        i_sin_lower <= widen(i_sin_quarter[0]) + (widen(i_sin_quarter[1]) << 4);
        i_sin_upper <= widen(i_sin_quarter[2]) + (widen(i_sin_quarter[3]) << 4);
    end

    // Stage 4: pair sums, rounding constant in the lower sum
    localparam signed [19:0] ROUNDING = 20'sd2048;

    reg signed [19:0] upper_i;
    reg signed [19:0] lower_i;
    reg signed [19:0] upper_q;
    reg signed [19:0] lower_q;

    always @(posedge clk) begin
        upper_i <= i_cos_upper + q_sin_upper;
        lower_i <= i_cos_lower + q_sin_lower + ROUNDING;
        upper_q <= q_cos_upper + i_sin_upper;
        lower_q <= q_cos_lower + i_sin_lower + ROUNDING;
    end

    // Stage 5: full sums
    reg signed [26:0] sum_i;
    reg signed [26:0] sum_q;

    always @(posedge clk) begin
        sum_i <= {upper_i, 7'd0} + {{7{lower_i[19]}}, lower_i};
        sum_q <= {upper_q, 7'd0} + {{7{lower_q[19]}}, lower_q};
    end

    // Stage 6: shift and symmetric saturation
    localparam signed [14:0] LIMIT = 15'sd2047;

    wire signed [14:0] shifted_i = sum_i[26:12];
    wire signed [14:0] shifted_q = sum_q[26:12];

    always @(posedge clk) begin
        if (rst) begin
            out_i <= 12'd0;
            out_q <= 12'd0;
        end else begin
            if (shifted_i > LIMIT) begin
                out_i <= LIMIT[11:0];
            end else if (shifted_i < -LIMIT) begin
                out_i <= -LIMIT[11:0];
            end else begin
                out_i <= shifted_i[11:0];
            end

            if (shifted_q > LIMIT) begin
                out_q <= LIMIT[11:0];
            end else if (shifted_q < -LIMIT) begin
                out_q <= -LIMIT[11:0];
            end else begin
                out_q <= shifted_q[11:0];
            end
        end
    end

endmodule
