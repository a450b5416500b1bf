// Sixteen-point Doppler FFT of one lag for both polarizations.
// We run the radix-2 decimation-in-time transform in constant-geometry order:
// every stage reads positions i and i + 8 and writes positions 2i and 2i + 1,
// so each polarization keeps its sixteen values in two eight-entry shift
// queues (even and odd positions) with fixed taps. Periods load in natural
// order, which is the bit-reversed input order, and bin b leaves from position
// rev4(b) while the next lag loads. One butterfly issues per cycle, X and Y
// alternating every eight, and the eight-stage butterfly pipeline writes a
// stage back just before the same polarization reads it again.
module mc_fft16 (
    input  wire        clk,
    input  wire        rst,
    input  wire        load,
    input  wire        load_odd,
    input  wire [63:0] load_word,
    input  wire        start,
    output wire [21:0] head_x_re,
    output wire [21:0] head_x_im,
    output wire [21:0] head_y_re,
    output wire [21:0] head_y_im
);

    localparam KIND_SINGLE   = 2'd0;
    localparam KIND_PAIR     = 2'd1;
    localparam KIND_DIAGONAL = 2'd2;

    // Queues of {im, re}, entry 0 at the head
    reg [351:0] even_x;
    reg [351:0] odd_x;
    reg [351:0] even_y;
    reg [351:0] odd_y;

    // Issue counter: stage, polarization, butterfly
    reg       issue_active;
    reg [5:0] issue_count;

    wire [1:0] issue_stage = issue_count[5:4];
    wire       issue_pol = issue_count[3];
    wire [2:0] issue_index = issue_count[2:0];
    wire       issue_odd = issue_index[0];

    always @(posedge clk) begin
        if (rst) begin
            issue_active <= 1'b0;
            issue_count <= 6'd0;
        end else if (start) begin
            issue_active <= 1'b1;
            issue_count <= 6'd0;
        end else if (issue_active) begin
            issue_active <= (issue_count != 6'd63);
            issue_count <= issue_count + 6'd1;
        end
    end

    // Twiddle index: low stage bits of the logical index, reversed
    reg [2:0] issue_twiddle;

    always @(*) begin
        case (issue_stage)
            2'd0: issue_twiddle = 3'd0;
            2'd1: issue_twiddle = {issue_index[0], 2'b00};
            2'd2: issue_twiddle = {issue_index[0], issue_index[1], 1'b0};
            default: issue_twiddle = {issue_index[0], issue_index[1], issue_index[2]};
        endcase
    end

    // Operand taps at positions i and i + 8
    reg [43:0] read_a;
    reg [43:0] read_b;

    always @(*) begin
        case ({issue_pol, issue_odd})
            2'b00: begin
                read_a = even_x[43:0];
                read_b = even_x[219:176];
            end
            2'b01: begin
                read_a = odd_x[43:0];
                read_b = odd_x[219:176];
            end
            2'b10: begin
                read_a = even_y[43:0];
                read_b = even_y[219:176];
            end
            default: begin
                read_a = odd_y[43:0];
                read_b = odd_y[219:176];
            end
        endcase
    end

    // Stage 1: operands
    reg        r1_valid;
    reg        r1_pol;
    reg [2:0]  r1_twiddle;
    reg [43:0] r1_a;
    reg [43:0] r1_b;

    // Stage 2: sums, differences and negations of b
    reg        r2_valid;
    reg        r2_pol;
    reg [2:0]  r2_twiddle;
    reg [43:0] r2_a;
    reg [23:0] r2_re;
    reg [23:0] r2_im;
    reg [23:0] r2_neg_re;
    reg [23:0] r2_neg_im;
    reg [23:0] r2_sum;
    reg [23:0] r2_diff;
    reg [23:0] r2_neg_diff;

    // Stage 3: multiplier operands per output component
    reg        r3_valid;
    reg        r3_pol;
    reg [1:0]  r3_kind;
    reg [43:0] r3_a;
    reg [47:0] r3_x1;
    reg [47:0] r3_neg_x1;
    reg [47:0] r3_x2;
    reg [47:0] r3_neg_x2;

    // Stages 4 to 7: products, then a +- u in stage 8
    reg        r4_valid;
    reg        r4_pol;
    reg [43:0] r4_a;
    reg        r5_valid;
    reg        r5_pol;
    reg [43:0] r5_a;
    reg        r6_valid;
    reg        r6_pol;
    reg [43:0] r6_a;
    reg        r7_valid;
    reg        r7_pol;
    reg [43:0] r7_a;
    reg        result_valid;
    reg        result_pol;
    reg [43:0] result_even;
    reg [43:0] result_odd;

    wire [47:0] product;

    always @(posedge clk) begin
        if (rst) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
            r3_valid <= 1'b0;
            r4_valid <= 1'b0;
            r5_valid <= 1'b0;
            r6_valid <= 1'b0;
            r7_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            r1_valid <= issue_active;
            r2_valid <= r1_valid;
            r3_valid <= r2_valid;
            r4_valid <= r3_valid;
            r5_valid <= r4_valid;
            r6_valid <= r5_valid;
            r7_valid <= r6_valid;
            result_valid <= r7_valid;
        end
    end

    wire [23:0] b_re = {{2{r1_b[21]}}, r1_b[21:0]};
    wire [23:0] b_im = {{2{r1_b[43]}}, r1_b[43:22]};

    always @(posedge clk) begin
        r1_pol <= issue_pol;
        r1_twiddle <= issue_twiddle;
        r1_a <= read_a;
        r1_b <= read_b;

        r2_pol <= r1_pol;
        r2_twiddle <= r1_twiddle;
        r2_a <= r1_a;
        r2_re <= b_re;
        r2_im <= b_im;
        r2_neg_re <= 24'd0 - b_re;
        r2_neg_im <= 24'd0 - b_im;
        r2_sum <= b_re + b_im;
        r2_diff <= b_im - b_re;
        r2_neg_diff <= b_re - b_im;

        r3_pol <= r2_pol;
        r3_a <= r2_a;
        r4_pol <= r3_pol;
        r4_a <= r3_a;
        r5_pol <= r4_pol;
        r5_a <= r4_a;
        r6_pol <= r5_pol;
        r6_a <= r5_a;
        r7_pol <= r6_pol;
        r7_a <= r6_a;
    end

    // Operand selection: u = (K1 x1 + K2 x2 + 8192) >>> 14
    wire [23:0] r2_neg_sum = 24'd0 - r2_sum;

    always @(posedge clk) begin
        r3_x2 <= 48'd0;
        r3_neg_x2 <= 48'd0;
        case (r2_twiddle)
            3'd0: begin
                r3_kind <= KIND_SINGLE;
                r3_x1 <= {r2_im, r2_re};
                r3_neg_x1 <= {r2_neg_im, r2_neg_re};
            end
            3'd4: begin
                r3_kind <= KIND_SINGLE;
                r3_x1 <= {r2_neg_re, r2_im};
                r3_neg_x1 <= {r2_re, r2_neg_im};
            end
            3'd2: begin
                r3_kind <= KIND_DIAGONAL;
                r3_x1 <= {r2_diff, r2_sum};
                r3_neg_x1 <= {r2_neg_diff, r2_neg_sum};
            end
            3'd6: begin
                r3_kind <= KIND_DIAGONAL;
                r3_x1 <= {r2_neg_sum, r2_diff};
                r3_neg_x1 <= {r2_sum, r2_neg_diff};
            end
            3'd1: begin
                r3_kind <= KIND_PAIR;
                r3_x1 <= {r2_im, r2_re};
                r3_neg_x1 <= {r2_neg_im, r2_neg_re};
                r3_x2 <= {r2_neg_re, r2_im};
                r3_neg_x2 <= {r2_re, r2_neg_im};
            end
            3'd3: begin
                r3_kind <= KIND_PAIR;
                r3_x1 <= {r2_neg_re, r2_im};
                r3_neg_x1 <= {r2_re, r2_neg_im};
                r3_x2 <= {r2_im, r2_re};
                r3_neg_x2 <= {r2_neg_im, r2_neg_re};
            end
            3'd5: begin
                r3_kind <= KIND_PAIR;
                r3_x1 <= {r2_neg_re, r2_im};
                r3_neg_x1 <= {r2_re, r2_neg_im};
                r3_x2 <= {r2_neg_im, r2_neg_re};
                r3_neg_x2 <= {r2_im, r2_re};
            end
            default: begin
                r3_kind <= KIND_PAIR;
                r3_x1 <= {r2_neg_im, r2_neg_re};
                r3_neg_x1 <= {r2_im, r2_re};
                r3_x2 <= {r2_neg_re, r2_im};
                r3_neg_x2 <= {r2_re, r2_neg_im};
            end
        endcase
    end

    // Carry-save twiddle products, one per output component
    function [39:0] csa_sum;
        input [39:0] first;
        input [39:0] second;
        input [39:0] third;
        csa_sum = first ^ second ^ third;
    endfunction

    function [39:0] csa_carry;
        input [39:0] first;
        input [39:0] second;
        input [39:0] third;
        csa_carry = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : g_part
            wire [23:0] x1_narrow = r3_x1[24*part +: 24];
            wire [23:0] neg_x1_narrow = r3_neg_x1[24*part +: 24];
            wire [23:0] x2_narrow = r3_x2[24*part +: 24];
            wire [23:0] neg_x2_narrow = r3_neg_x2[24*part +: 24];
            wire [39:0] x1 = {{16{x1_narrow[23]}}, x1_narrow};
            wire [39:0] neg_x1 = {{16{neg_x1_narrow[23]}}, neg_x1_narrow};
            wire [39:0] x2 = {{16{x2_narrow[23]}}, x2_narrow};
            wire [39:0] neg_x2 = {{16{neg_x2_narrow[23]}}, neg_x2_narrow};

            // Shifted terms: 15137 x1 + 6270 x2, or 11585 x1, or 16384 x1
            reg [39:0] term0;
            reg [39:0] term1;
            reg [39:0] term2;
            reg [39:0] term3;
            reg [39:0] term4;
            reg [39:0] term5;
            reg [39:0] term6;
            reg [39:0] term7;
            reg [39:0] term8;

            always @(*) begin
                term0 = x1 << 14;
                case (r3_kind)
                    KIND_PAIR: begin
                        term1 = neg_x1 << 10;
                        term2 = neg_x1 << 8;
                        term3 = x1 << 5;
                        term4 = x1;
                        term5 = x2 << 13;
                        term6 = neg_x2 << 11;
                        term7 = x2 << 7;
                        term8 = neg_x2 << 1;
                    end
                    KIND_DIAGONAL: begin
                        term1 = neg_x1 << 12;
                        term2 = neg_x1 << 10;
                        term3 = x1 << 8;
                        term4 = x1 << 6;
                        term5 = x1;
                        term6 = 40'd0;
                        term7 = 40'd0;
                        term8 = 40'd0;
                    end
                    default: begin
                        term1 = 40'd0;
                        term2 = 40'd0;
                        term3 = 40'd0;
                        term4 = 40'd0;
                        term5 = 40'd0;
                        term6 = 40'd0;
                        term7 = 40'd0;
                        term8 = 40'd0;
                    end
                endcase
            end

            // Nine terms to three in stage 4
            wire [39:0] level1_sum0 = csa_sum(term0, term1, term2);
            wire [39:0] level1_carry0 = csa_carry(term0, term1, term2);
            wire [39:0] level1_sum1 = csa_sum(term3, term4, term5);
            wire [39:0] level1_carry1 = csa_carry(term3, term4, term5);
            wire [39:0] level1_sum2 = csa_sum(term6, term7, term8);
            wire [39:0] level1_carry2 = csa_carry(term6, term7, term8);
            wire [39:0] level2_sum0 = csa_sum(level1_sum0, level1_carry0, level1_sum1);
            wire [39:0] level2_carry0 = csa_carry(level1_sum0, level1_carry0, level1_sum1);
            wire [39:0] level2_sum1 = csa_sum(level1_carry1, level1_sum2, level1_carry2);
            wire [39:0] level2_carry1 = csa_carry(level1_carry1, level1_sum2, level1_carry2);
            wire [39:0] level3_sum = csa_sum(level2_sum0, level2_carry0, level2_sum1);
            wire [39:0] level3_carry = csa_carry(level2_sum0, level2_carry0, level2_sum1);

            reg [39:0] r4_sum;
            reg [39:0] r4_carry;
            reg [39:0] r4_rest;

            always @(posedge clk) begin
                r4_sum <= level3_sum;
                r4_carry <= level3_carry;
                r4_rest <= level2_carry1;
            end

            // Three terms and the rounding constant to two in stage 5
            wire [39:0] level4_sum = csa_sum(r4_sum, r4_carry, r4_rest);
            wire [39:0] level4_carry = csa_carry(r4_sum, r4_carry, r4_rest);
            wire [39:0] level5_sum = csa_sum(level4_sum, level4_carry, 40'd8192);
            wire [39:0] level5_carry = csa_carry(level4_sum, level4_carry, 40'd8192);

            reg [39:0] r5_sum;
            reg [39:0] r5_carry;

            always @(posedge clk) begin
                r5_sum <= level5_sum;
                r5_carry <= level5_carry;
            end

            // Final add split at bit 20 over stages 6 and 7
            wire [20:0] low_total = {1'b0, r5_sum[19:0]} + {1'b0, r5_carry[19:0]};

            reg [6:0]  r6_low;
            reg [17:0] r6_sum_high;
            reg [17:0] r6_carry_high;

            always @(posedge clk) begin
                r6_low <= low_total[20:14];
                r6_sum_high <= r5_sum[37:20];
                r6_carry_high <= r5_carry[37:20];
            end

            wire [17:0] high_total = r6_sum_high + r6_carry_high + {17'd0, r6_low[6]};

            reg [23:0] r7_product;

            always @(posedge clk) begin
                r7_product <= {high_total, r6_low[5:0]};
            end

            assign product[24*part +: 24] = r7_product;
        end
    endgenerate

    // Stage 8: butterfly outputs for positions 2i and 2i + 1
    wire [21:0] a_re = r7_a[21:0];
    wire [21:0] a_im = r7_a[43:22];
    wire [21:0] u_re = product[21:0];
    wire [21:0] u_im = product[45:24];

    always @(posedge clk) begin
        result_pol <= r7_pol;
        result_even <= {a_im + u_im, a_re + u_re};
        result_odd <= {a_im - u_im, a_re - u_re};
    end

    // Queue shifts: load, operand read, result write
    wire [43:0] load_x = {{6{load_word[31]}}, load_word[31:16], {6{load_word[15]}}, load_word[15:0]};
    wire [43:0] load_y = {{6{load_word[63]}}, load_word[63:48], {6{load_word[47]}}, load_word[47:32]};

    wire write_x = result_valid & ~result_pol;
    wire write_y = result_valid & result_pol;

    wire shift_even_x = (load & ~load_odd) | (issue_active & ~issue_pol & ~issue_odd) | write_x;
    wire shift_odd_x = (load & load_odd) | (issue_active & ~issue_pol & issue_odd) | write_x;
    wire shift_even_y = (load & ~load_odd) | (issue_active & issue_pol & ~issue_odd) | write_y;
    wire shift_odd_y = (load & load_odd) | (issue_active & issue_pol & issue_odd) | write_y;

    always @(posedge clk) begin
        if (shift_even_x) begin
            even_x <= {(load ? load_x : result_even), even_x[351:44]};
        end
        if (shift_odd_x) begin
            odd_x <= {(load ? load_x : result_odd), odd_x[351:44]};
        end
        if (shift_even_y) begin
            even_y <= {(load ? load_y : result_even), even_y[351:44]};
        end
        if (shift_odd_y) begin
            odd_y <= {(load ? load_y : result_odd), odd_y[351:44]};
        end
    end

    // Outputs: the entry that the current load pushes out
    assign head_x_re = load_odd ? odd_x[21:0] : even_x[21:0];
    assign head_x_im = load_odd ? odd_x[43:22] : even_x[43:22];
    assign head_y_re = load_odd ? odd_y[21:0] : even_y[21:0];
    assign head_y_im = load_odd ? odd_y[43:22] : even_y[43:22];

endmodule
