// Lane elastic buffer: 32 x 46 two-clock register file, written by the lane, read by the core
module mc_elastic_ram (
    input  wire        wclk,
    input  wire        wen,
    input  wire [4:0]  waddr,
    input  wire [45:0] wdata,
    input  wire        rclk,
    input  wire        ren,
    input  wire [4:0]  raddr,
    output wire [45:0] rdata
);

    fakeregfile_32x46 u_ram (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .wdata_in  (wdata),
        .waddr_in  (waddr),
        .wen_in    (wen),
        .wmask_in  ({46{1'b1}}),
        .rclk      (rclk),
        .wclk      (wclk)
    );

endmodule
