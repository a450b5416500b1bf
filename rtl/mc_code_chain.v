// Code chain: the chip stream delayed by one sample per lag
module mc_code_chain #(
    parameter LAGS = 56
) (
    input  wire            clk,
    input  wire            rst,
    input  wire            chip,
    output reg  [LAGS-1:0] code
);

    // Stage 0 is also the third repeater stage of the chip
    always @(posedge clk) begin
        if (rst) begin
            code <= {LAGS{1'b0}};
        end else begin
            code <= {code[LAGS-2:0], chip};
        end
    end

endmodule
