// Carrier NCO shared by both derotators.
// The 32-bit phase accumulator is split into two 16-bit halves with the
// carry registered between them. The lower half runs one sample ahead, so
// the upper half holds theta(n) while sample n sits in the unpack register.
// The phase is 0 for sample 0 of a schedule and advances by the dwell's
// frequency word after every sample; the top ten phase bits address the
// quarter-wave table, and the quadrant gives the signs of sine and cosine.
module mc_nco (
    input  wire        clk,
    input  wire        rst,

    // Sample control, for the sample unpacked at the next edge
    input  wire        step,
    input  wire        restart,
    input  wire        first,
    input  wire [31:0] dwell_frequency,

    // Signs with the unpacked sample, magnitudes one cycle later
    output wire        negate_cos,
    output wire        negate_sin,
    output reg  [13:0] cos_magnitude,
    output reg  [13:0] sin_magnitude
);

    reg  [31:0] frequency;
    reg  [15:0] frequency_upper;
    reg  [15:0] phase_lower_ahead;
    reg         carry;
    reg  [15:0] phase_upper;

    // Frequency word of this sample; a dwell's first sample takes the new word
    wire [31:0] sample_frequency = first ? dwell_frequency : frequency;

    // Lower half of theta(n + 1)
    wire [15:0] lower_base = restart ? 16'd0 : phase_lower_ahead;
    wire [16:0] lower_sum  = {1'b0, lower_base} + {1'b0, sample_frequency[15:0]};

    always @(posedge clk) begin
        if (rst) begin
            frequency         <= 32'd0;
            frequency_upper   <= 16'd0;
            phase_lower_ahead <= 16'd0;
            carry             <= 1'b0;
            phase_upper       <= 16'd0;
        end else if (step) begin
            frequency         <= sample_frequency;
            frequency_upper   <= sample_frequency[31:16];
            phase_lower_ahead <= lower_sum[15:0];
            carry             <= lower_sum[16];

            // Upper half of theta(n)
            if (restart) begin
                phase_upper <= 16'd0;
            end else begin
                phase_upper <= phase_upper + frequency_upper + {15'd0, carry};
            end
        end
    end

    // Quadrant and table indices; odd quadrants read the table mirrored
    wire [1:0] quadrant     = phase_upper[15:14];
    wire [7:0] sin_index    = phase_upper[13:6] ^ {8{quadrant[0]}};
    wire [7:0] cos_index    = ~sin_index;

    assign negate_sin = quadrant[1];
    assign negate_cos = quadrant[1] ^ quadrant[0];

    wire [13:0] sin_value;
    wire [13:0] cos_value;

    mc_sine_table u_sin_table (
        .index (sin_index),
        .value (sin_value)
    );

    mc_sine_table u_cos_table (
        .index (cos_index),
        .value (cos_value)
    );

    always @(posedge clk) begin
        sin_magnitude <= sin_value;
        cos_magnitude <= cos_value;
    end

endmodule
