// Correlator lag cell: I and Q accumulators with their dump registers
module mc_lag_cell (
    input  wire        clk,
    input  wire        dump_clk,
    input  wire [11:0] sample_i,
    input  wire [11:0] sample_q,
    input  wire        code,
    input  wire        period_start,
    input  wire        dump_load,
    input  wire [22:0] dump_in_i,
    input  wire [22:0] dump_in_q,
    output reg  [22:0] dump_i,
    output reg  [22:0] dump_q
);

    reg [22:0] acc_i;
    reg [22:0] acc_q;

    // Code-signed sample as inverted bits plus a carry. We add it offset by
    // 2048, so the addend needs no sign extension. A whole period then adds
    // 2048 x 2048 = 2^22, which the dump writer removes by inverting bit 22.
    wire [11:0] flip_i = {~sample_i[11], sample_i[10:0]} ^ {12{code}};
    wire [11:0] flip_q = {~sample_q[11], sample_q[10:0]} ^ {12{code}};

    // Restart with the period-start sample
    wire [22:0] base_i = period_start ? 23'd0 : acc_i;
    wire [22:0] base_q = period_start ? 23'd0 : acc_q;

    // The carry enters as bit 0 of a 24-bit add, so one adder closes the loop
    wire [23:0] sum_i = {base_i, 1'b1} + {11'd0, flip_i, code};
    wire [23:0] sum_q = {base_q, 1'b1} + {11'd0, flip_q, code};

    always @(posedge clk) begin
        acc_i <= sum_i[23:1];
        acc_q <= sum_q[23:1];
    end

    // Dump register: load at the period start, shift otherwise
    always @(posedge dump_clk) begin
        if (dump_load) begin
            dump_i <= acc_i;
            dump_q <= acc_q;
        end else begin
            dump_i <= dump_in_i;
            dump_q <= dump_in_q;
        end
    end

endmodule
