// Correlator bank of one polarization: LAGS lag cells and their dump chain
//
// Every cell adds the sample of its leaf, signed by its own code chain bit.
// At a period start the sums move into the dump registers, which then shift
// towards lag LAGS-1 on the gated dump clock, so lag LAGS-1 leaves first.
module mc_corr_bank #(
    parameter LAGS = 56
) (
    input  wire              clk,
    input  wire              dump_clk,
    input  wire [LAGS*3-1:0] leaf_i,
    input  wire [LAGS*3-1:0] leaf_q,
    input  wire [LAGS/4-1:0] leaf_start,
    input  wire [LAGS/4-1:0] leaf_dump,
    input  wire [LAGS-1:0]   code,
    output wire [22:0]       dump_i,
    output wire [22:0]       dump_q
);

    wire [23*LAGS-1:0] chain_i;
    wire [23*LAGS-1:0] chain_q;

    genvar lag;
    generate
        for (lag = 0; lag < LAGS; lag = lag + 1) begin : g_lag
            wire [22:0] shift_in_i;
            wire [22:0] shift_in_q;

            if (lag == 0) begin : g_first
                assign shift_in_i = 23'd0;
                assign shift_in_q = 23'd0;
            end else begin : g_next
                assign shift_in_i = chain_i[23*(lag-1) +: 23];
                assign shift_in_q = chain_q[23*(lag-1) +: 23];
            end

            mc_lag_cell u_cell (
                .clk          (clk),
                .dump_clk     (dump_clk),
                .sample_i     (leaf_i[12*(lag/4) +: 12]),
                .sample_q     (leaf_q[12*(lag/4) +: 12]),
                .code         (code[lag]),
                .period_start (leaf_start[lag/4]),
                .dump_load    (leaf_dump[lag/4]),
                .dump_in_i    (shift_in_i),
                .dump_in_q    (shift_in_q),
                .dump_i       (chain_i[23*lag +: 23]),
                .dump_q       (chain_q[23*lag +: 23])
            );
        end
    endgenerate

    assign dump_i = chain_i[23*(LAGS-1) +: 23];
    assign dump_q = chain_q[23*(LAGS-1) +: 23];

endmodule
