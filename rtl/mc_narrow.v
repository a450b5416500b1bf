// Narrowing of one sum component: sat16(sum >>> shift)
module mc_narrow (
    input  wire [22:0] sum,
    input  wire [2:0]  shift,
    output wire [15:0] narrow
);

    wire signed [22:0] scaled = $signed(sum) >>> shift;

    // Clamp limits
    wire above = ~scaled[22] & (|scaled[21:15]);
    wire below = scaled[22] & ~(&scaled[21:15]);

    assign narrow = above ? 16'h7fff : (below ? 16'h8000 : scaled[15:0]);

endmodule
