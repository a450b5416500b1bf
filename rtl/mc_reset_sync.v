// Reset synchronizer: asynchronous active-low reset in, synchronous active-high reset out
module mc_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output reg  rst
);

    wire rst_n_synced;

    mc_sync_cell u_sync (
        .clk (clk),
        .d   (rst_n_in),
        .q   (rst_n_synced)
    );

    // Reset register drives the domain's reset tree
    always @(posedge clk) begin
        rst <= ~rst_n_synced;
    end

endmodule
