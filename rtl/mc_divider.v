// Serial restoring divider for the track discriminators.
// It returns floor(|A - B| * 256 / (A + B)) and the sign of A - B, or 0 when
// A + B is 0. We compare the operands first and subtract the smaller from the
// larger. Every 33-bit add and subtract is split into two 17-bit halves over
// two cycles, so one quotient bit takes two cycles and a division about 23.
// The operands must be held from start until done.
module mc_divider (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    output reg         done,
    output reg  [8:0]  quotient,
    output reg         negative
);

    localparam S_IDLE     = 3'd0;
    localparam S_COMPARE  = 3'd1;
    localparam S_SUM_LOW  = 3'd2;
    localparam S_SUM_HIGH = 3'd3;
    localparam S_PREPARE  = 3'd4;
    localparam S_SUB_LOW  = 3'd5;
    localparam S_SUB_HIGH = 3'd6;

    reg [2:0]  state;
    reg [3:0]  bits_left;

    // Datapath registers, don't care until loaded
    reg [16:0] sum_low;
    reg [16:0] diff_low;
    reg [32:0] divisor;
    reg [32:0] remainder;
    reg        shift_bit;
    reg [16:0] trial_low;
    reg        trial_borrow;

    // Larger and smaller operand
    wire [31:0] larger = negative ? operand_b : operand_a;
    wire [31:0] smaller = negative ? operand_a : operand_b;

    // Low halves of A + B and |A - B|
    wire [16:0] sum_low_next = {1'b0, operand_a[15:0]} + {1'b0, operand_b[15:0]};
    wire [16:0] diff_low_next = {1'b0, larger[15:0]} - {1'b0, smaller[15:0]};

    // High halves with carry and borrow
    wire [16:0] sum_high = {1'b0, operand_a[31:16]} + {1'b0, operand_b[31:16]} + {16'b0, sum_low[16]};
    wire [15:0] diff_high = larger[31:16] - smaller[31:16] - {15'b0, diff_low[16]};
    wire [31:0] magnitude = {diff_high, diff_low[15:0]};

    // One quotient bit: trial = remainder * 2 + next dividend bit
    wire [33:0] trial = {remainder, shift_bit};
    wire [17:0] trial_low_next = {1'b0, trial[16:0]} - {1'b0, divisor[16:0]};
    wire [17:0] trial_high = {1'b0, trial[33:17]} - {2'b0, divisor[32:17]} - {17'b0, trial_borrow};
    wire        trial_fits = !trial_high[17];

    // Sequencer
    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            bits_left <= 4'd0;
            done <= 1'b0;
            quotient <= 9'd0;
            negative <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (start) begin
                        state <= S_COMPARE;
                    end
                end

                S_COMPARE: begin
                    negative <= operand_a < operand_b;
                    state <= S_SUM_LOW;
                end

                S_SUM_LOW: begin
                    state <= S_SUM_HIGH;
                end

                S_SUM_HIGH: begin
                    state <= S_PREPARE;
                end

                S_PREPARE: begin
                    quotient <= 9'd0;
                    bits_left <= 4'd9;
                    if (divisor == 33'd0) begin
                        negative <= 1'b0;
                        done <= 1'b1;
                        state <= S_IDLE;
                    end else begin
                        state <= S_SUB_LOW;
                    end
                end

                S_SUB_LOW: begin
                    state <= S_SUB_HIGH;
                end

                default: begin
                    quotient <= {quotient[7:0], trial_fits};
                    bits_left <= bits_left - 4'd1;
                    if (bits_left == 4'd1) begin
                        done <= 1'b1;
                        state <= S_IDLE;
                    end else begin
                        state <= S_SUB_LOW;
                    end
                end
            endcase
        end
    end

    // Operand sum and difference
    always @(posedge clk) begin
        if (state == S_SUM_LOW) begin
            sum_low <= sum_low_next;
            diff_low <= diff_low_next;
        end

        if (state == S_SUM_HIGH) begin
            divisor <= {sum_high, sum_low[15:0]};
        end
    end

    // Remainder steps
    always @(posedge clk) begin
        if (state == S_SUM_HIGH) begin
            remainder <= {2'b0, magnitude[31:1]};
            shift_bit <= magnitude[0];
        end

        if (state == S_SUB_LOW) begin
            trial_low <= trial_low_next[16:0];
            trial_borrow <= trial_low_next[17];
        end

        if (state == S_SUB_HIGH) begin
            if (trial_fits) begin
                remainder <= {trial_high[15:0], trial_low};
            end else begin
                remainder <= trial[32:0];
            end
            shift_bit <= 1'b0;
        end
    end

endmodule
