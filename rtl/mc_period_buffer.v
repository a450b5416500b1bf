// Period buffer: eight 256 x 64 SRAMs in two halves, one writer and one reader
//
// SRAM 4h + s of half h is addressed by the dump writer or by the Doppler
// engine's read request, which is registered here first. A read request
// sampled at edge t reaches the SRAM at t+1 and its word is held in the
// output register from t+2 until the next read. The writer wins a shared
// SRAM, since the reader must only use the half that is not being filled.
module mc_period_buffer #(
    parameter LAGS = 56
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        wr_en,
    input  wire        wr_half,
    input  wire [1:0]  wr_sram,
    input  wire [7:0]  wr_addr,
    input  wire [63:0] wr_data,

    input  wire        rd_en,
    input  wire        rd_half,
    input  wire [1:0]  rd_sram,
    input  wire [7:0]  rd_addr,
    output reg  [63:0] rd_data
);

    // Read request
    reg       request_en;
    reg       request_half;
    reg [1:0] request_sram;
    reg [7:0] request_addr;

    always @(posedge clk) begin
        if (rst) begin
            request_en <= 1'b0;
        end else begin
            request_en <= rd_en;
        end
    end

    always @(posedge clk) begin
        request_half <= rd_half;
        request_sram <= rd_sram;
        request_addr <= rd_addr;
    end

    // SRAMs
    wire [8*64-1:0] ram_data;

    genvar ram;
    generate
        for (ram = 0; ram < 8; ram = ram + 1) begin : g_ram
            localparam [2:0] INDEX = ram;

            wire write_hit = wr_en & ({wr_half, wr_sram} == INDEX);
            wire read_hit = request_en & ({request_half, request_sram} == INDEX);

            mc_period_ram u_ram (
                .clk          (clk),
                .enable       (write_hit | read_hit),
                .write_enable (write_hit),
                .address      (write_hit ? wr_addr : request_addr),
                .write_data   (wr_data),
                .read_data    (ram_data[64*ram +: 64])
            );
        end
    endgenerate

    // Output register
    reg       read_valid;
    reg [2:0] read_select;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= request_en;
        end
    end

    always @(posedge clk) begin
        read_select <= {request_half, request_sram};
    end

    always @(posedge clk) begin
        if (rst) begin
            rd_data <= 64'd0;
        end else if (read_valid) begin
            rd_data <= ram_data[64*read_select +: 64];
        end
    end

`ifndef SYNTHESIS
    // A half is being filled from its first write to the last word of period 15
    localparam integer LAST_ADDR = 15 * (LAGS / 4);

    reg fill_active;
    reg fill_half;

    always @(posedge clk) begin
        if (rst) begin
            fill_active <= 1'b0;
            fill_half <= 1'b0;
        end else if (wr_en) begin
            fill_active <= !(wr_sram == 2'd0 && wr_addr == LAST_ADDR[7:0]);
            fill_half <= wr_half;
        end
    end

    always @(posedge clk) begin
        if (!rst && rd_en) begin
            assert (!((fill_active || wr_en) && rd_half == (wr_en ? wr_half : fill_half)));
        end
    end
`endif

endmodule
