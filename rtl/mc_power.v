// Bin power of both polarizations, seven pipeline stages.
// Each component is scaled by >>> 5 and squared from its 15-bit magnitude,
// split into three 5-bit digits: the digit squares sit side by side and the
// three cross products are added. The sixteen terms of the four squares are
// compressed in carry-save form and added in two 16-bit halves.
module mc_power (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [3:0]  in_bin,
    input  wire [21:0] x_re,
    input  wire [21:0] x_im,
    input  wire [21:0] y_re,
    input  wire [21:0] y_im,
    output reg         out_valid,
    output reg  [3:0]  out_bin,
    output reg  [31:0] out_power
);

    // Valid and bin alongside the data
    reg [5:0]  valid_delay;
    reg [23:0] bin_delay;

    always @(posedge clk) begin
        if (rst) begin
            valid_delay <= 6'd0;
            out_valid <= 1'b0;
        end else begin
            valid_delay <= {valid_delay[4:0], in_valid};
            out_valid <= valid_delay[5];
        end
    end

    always @(posedge clk) begin
        bin_delay <= {bin_delay[19:0], in_bin};
    end

    // Input register
    reg [87:0] component;

    always @(posedge clk) begin
        component <= {y_im, y_re, x_im, x_re};
    end

    // Square terms: digit squares side by side, then three cross products.
    // The magnitude of a scaled bin stays below 23,200, so 15 bits hold it.
    wire [511:0] terms;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_square
            wire [16:0] scaled = component[22*part + 5 +: 17];
            wire [16:0] negated = 17'd0 - scaled;

            reg [14:0] magnitude;
            reg [9:0]  high_high;
            reg [9:0]  middle_middle;
            reg [9:0]  low_low;
            reg [9:0]  high_middle;
            reg [9:0]  high_low;
            reg [9:0]  middle_low;

            always @(posedge clk) begin
                magnitude <= scaled[16] ? negated[14:0] : scaled[14:0];
            end

            wire [4:0] high = magnitude[14:10];
            wire [4:0] middle = magnitude[9:5];
            wire [4:0] low = magnitude[4:0];

            always @(posedge clk) begin
                high_high <= high * high;
                middle_middle <= middle * middle;
                low_low <= low * low;
                high_middle <= high * middle;
                high_low <= high * low;
                middle_low <= middle * low;
            end

            assign terms[128*part +: 32] = {2'd0, high_high, middle_middle, low_low};
            assign terms[128*part + 32 +: 32] = {6'd0, high_middle, 16'd0};
            assign terms[128*part + 64 +: 32] = {11'd0, high_low, 11'd0};
            assign terms[128*part + 96 +: 32] = {16'd0, middle_low, 6'd0};
        end
    endgenerate

    // Carry-save compression
    function [63:0] compress;
        input [31:0] first;
        input [31:0] second;
        input [31:0] third;
        compress = {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
    endfunction

    // Sixteen terms to six
    wire [63:0] level1_0 = compress(terms[31:0], terms[63:32], terms[95:64]);
    wire [63:0] level1_1 = compress(terms[127:96], terms[159:128], terms[191:160]);
    wire [63:0] level1_2 = compress(terms[223:192], terms[255:224], terms[287:256]);
    wire [63:0] level1_3 = compress(terms[319:288], terms[351:320], terms[383:352]);
    wire [63:0] level1_4 = compress(terms[415:384], terms[447:416], terms[479:448]);
    wire [63:0] level2_0 = compress(level1_0[31:0], level1_0[63:32], level1_1[31:0]);
    wire [63:0] level2_1 = compress(level1_1[63:32], level1_2[31:0], level1_2[63:32]);
    wire [63:0] level2_2 = compress(level1_3[31:0], level1_3[63:32], level1_4[31:0]);
    wire [63:0] level3_0 = compress(level2_0[31:0], level2_0[63:32], level2_1[31:0]);
    wire [63:0] level3_1 = compress(level2_1[63:32], level2_2[31:0], level2_2[63:32]);

    reg [191:0] partial;

    always @(posedge clk) begin
        partial <= {terms[511:480], level1_4[63:32], level3_1, level3_0};
    end

    // Six to two
    wire [63:0] level4_0 = compress(partial[31:0], partial[63:32], partial[95:64]);
    wire [63:0] level4_1 = compress(partial[127:96], partial[159:128], partial[191:160]);
    wire [63:0] level5_0 = compress(level4_0[31:0], level4_0[63:32], level4_1[31:0]);
    wire [63:0] level6_0 = compress(level5_0[31:0], level5_0[63:32], level4_1[63:32]);

    reg [31:0] total_sum;
    reg [31:0] total_carry;

    always @(posedge clk) begin
        total_sum <= level6_0[31:0];
        total_carry <= level6_0[63:32];
    end

    // Final add in two halves
    reg [16:0] low_half;
    reg [15:0] sum_high;
    reg [15:0] carry_high;

    always @(posedge clk) begin
        low_half <= {1'b0, total_sum[15:0]} + {1'b0, total_carry[15:0]};
        sum_high <= total_sum[31:16];
        carry_high <= total_carry[31:16];
    end

    always @(posedge clk) begin
        if (rst) begin
            out_bin <= 4'd0;
            out_power <= 32'd0;
        end else begin
            out_bin <= bin_delay[23:20];
            out_power <= {sum_high + carry_high + {15'd0, low_half[16]}, low_half[15:0]};
        end
    end

endmodule
