// Lag-Doppler peak search over three rows of sixteen bin powers.
// Powers of the newest lag are written by bin into the next row; an advance
// moves next to current and current to previous. A search rotates all three
// rows by one bin per cycle for sixteen cycles, so the bin under test and its
// four neighbours always sit at fixed taps. Detections leave in bin order and
// the dwell's peak keeps the first greatest power with its neighbours.
module mc_peak_search (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire        write_valid,
    input  wire [3:0]  write_bin,
    input  wire [31:0] write_power,
    input  wire        advance,
    input  wire        advance_clear,
    input  wire        search_start,
    input  wire [5:0]  search_lag,
    input  wire [31:0] threshold,
    output reg         det_valid,
    output reg  [5:0]  det_lag,
    output reg  [3:0]  det_bin,
    output reg  [31:0] det_power,
    output reg  [5:0]  peak_lag,
    output reg  [3:0]  peak_bin,
    output reg  [31:0] peak_power,
    output reg  [31:0] peak_e,
    output reg  [31:0] peak_l,
    output reg  [31:0] peak_dm,
    output reg  [31:0] peak_dp
);

    // Rows by bin, bin 0 in bits [31:0] when not searching
    reg [511:0] row_previous;
    reg [511:0] row_current;
    reg [511:0] row_next;

    // Search control
    reg       searching;
    reg [3:0] search_bin;
    reg [5:0] lag;

    always @(posedge clk) begin
        if (rst) begin
            searching <= 1'b0;
            search_bin <= 4'd0;
            lag <= 6'd0;
        end else if (search_start) begin
            searching <= 1'b1;
            search_bin <= 4'd0;
            lag <= search_lag;
        end else if (searching) begin
            searching <= (search_bin != 4'd15);
            search_bin <= search_bin + 4'd1;
        end
    end

    // Row updates
    integer entry;

    always @(posedge clk) begin
        if (clear) begin
            row_previous <= 512'd0;
            row_current <= 512'd0;
            row_next <= 512'd0;
        end else if (advance) begin
            row_previous <= row_current;
            row_current <= row_next;
            if (advance_clear) begin
                row_next <= 512'd0;
            end
        end else if (searching) begin
            row_previous <= {row_previous[31:0], row_previous[511:32]};
            row_current <= {row_current[31:0], row_current[511:32]};
            row_next <= {row_next[31:0], row_next[511:32]};
        end else if (write_valid) begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (write_bin == entry[3:0]) begin
                    row_next[32*entry +: 32] <= write_power;
                end
            end
        end
    end

    // Taps
    wire [31:0] tap_power = row_current[31:0];
    wire [31:0] tap_plus = row_current[63:32];
    wire [31:0] tap_minus = row_current[511:480];
    wire [31:0] tap_early = row_previous[31:0];
    wire [31:0] tap_late = row_next[31:0];

    // Comparisons
    reg        compare_valid;
    reg        above_threshold;
    reg        local_maximum;
    reg [3:0]  compare_bin;
    reg [5:0]  compare_lag;
    reg [31:0] compare_power;
    reg [31:0] compare_early;
    reg [31:0] compare_late;
    reg [31:0] compare_minus;
    reg [31:0] compare_plus;

    always @(posedge clk) begin
        if (rst) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= searching;
        end
    end

    always @(posedge clk) begin
        above_threshold <= tap_power > threshold;
        local_maximum <= (tap_power >= tap_early) & (tap_power >= tap_late) & (tap_power >= tap_minus) & (tap_power >= tap_plus);
        compare_bin <= search_bin;
        compare_lag <= lag;
        compare_power <= tap_power;
        compare_early <= tap_early;
        compare_late <= tap_late;
        compare_minus <= tap_minus;
        compare_plus <= tap_plus;
    end

    // Detection output
    always @(posedge clk) begin
        if (rst) begin
            det_valid <= 1'b0;
            det_lag <= 6'd0;
            det_bin <= 4'd0;
            det_power <= 32'd0;
        end else begin
            det_valid <= compare_valid & above_threshold & local_maximum;
            det_lag <= compare_lag;
            det_bin <= compare_bin;
            det_power <= compare_power;
        end
    end

    // Dwell peak, first greatest in lag-bin order
    reg peak_found;

    always @(posedge clk) begin
        if (rst || clear) begin
            peak_found <= 1'b0;
            peak_lag <= 6'd0;
            peak_bin <= 4'd0;
            peak_power <= 32'd0;
            peak_e <= 32'd0;
            peak_l <= 32'd0;
            peak_dm <= 32'd0;
            peak_dp <= 32'd0;
        end else if (compare_valid && (!peak_found || compare_power > peak_power)) begin
            peak_found <= 1'b1;
            peak_lag <= compare_lag;
            peak_bin <= compare_bin;
            peak_power <= compare_power;
            peak_e <= compare_early;
            peak_l <= compare_late;
            peak_dm <= compare_minus;
            peak_dp <= compare_plus;
        end
    end

endmodule
