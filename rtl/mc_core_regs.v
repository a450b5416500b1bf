// Core half of the register link, staged configuration and status.
// A request from the AHB side is seen through a synchronizer, its payload is
// captured, decoded and performed, and only then acknowledged. The request
// must stay up from capture to completion, otherwise it was withdrawn by the
// AHB side and is finished without an acknowledge. Code-memory accesses are
// passed to the code generator, and status counters saturate.
module mc_core_regs #(
    parameter LAGS = 56
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        link_req,
    input  wire [1:0]  link_op,
    input  wire [9:0]  link_addr,
    input  wire [31:0] link_wdata,
    output reg         link_ack,
    output reg  [31:0] link_rdata,
    output reg         core_in_reset,
    output reg         config_valid,
    output reg         release_delay_changed,
    output reg         restart_cmd,
    output reg  [2:0]  cfg_shift,
    output reg  [5:0]  cfg_release_delay,
    output reg  [13:0] cfg_code_step,
    output reg  [31:0] cfg_acq_thr,
    output reg  [31:0] cfg_track_thr,
    output reg  [31:0] cfg_det_thr,
    output reg  [3:0]  cfg_loss_dwells,
    output reg  [2:0]  cfg_code_gain,
    output reg  [2:0]  cfg_freq_gain,
    output reg  [13:0] cfg_code_phase_init,
    output reg  [31:0] cfg_nco_init,
    output reg         cfg_track_en,
    output reg         code_acc_req,
    output reg         code_acc_we,
    output reg  [7:0]  code_acc_addr,
    output reg  [31:0] code_acc_wdata,
    input  wire        code_acc_done,
    input  wire [31:0] code_acc_rdata,
    input  wire [3:0]  lane_usable,
    input  wire [3:0]  late_event,
    input  wire [3:0]  error_event,
    input  wire [3:0]  slip_event,
    input  wire [3:0]  overrun_event,
    input  wire        strobe_accept,
    input  wire        strobe_error,
    input  wire        lag0_marker,
    input  wire        running,
    input  wire        track_mode,
    input  wire [15:0] dwell_num,
    input  wire [21:0] next_p,
    input  wire [31:0] next_f
);

    localparam [1:0] OP_WRITE = 2'd0;
    localparam [1:0] OP_CODE_WRITE = 2'd1;
    localparam [1:0] OP_READ = 2'd2;
    localparam [1:0] OP_IMAGE_DONE = 2'd3;

    localparam S_IDLE    = 3'd0;
    localparam S_DECODE  = 3'd1;
    localparam S_EXECUTE = 3'd2;
    localparam S_CODE    = 3'd3;
    localparam S_FINISH  = 3'd4;
    localparam S_ACK     = 3'd5;

    // Configuration one-hot select, bit n for word address n + 4
    localparam C_SHIFT = 0;
    localparam C_RELEASE_DELAY = 1;
    localparam C_CODE_STEP = 2;

    // CODE_STEP resets to the window, so that a sweep at the reset value leaves no phase unsearched
    localparam [13:0] CODE_STEP_RESET = LAGS;
    localparam C_ACQ_THRESHOLD = 3;
    localparam C_TRACK_THRESHOLD = 4;
    localparam C_DET_THRESHOLD = 5;
    localparam C_LOSS_DWELLS = 6;
    localparam C_GAINS = 7;
    localparam C_CODE_PHASE_INIT = 8;
    localparam C_NCO_INIT = 9;
    localparam C_CONTROL = 10;

    reg [2:0]  state;

    // A request is taken only after the link has been seen low. If it falls
    // before the operation ends, the AHB side has withdrawn it, so we finish
    // without an acknowledge and a late acknowledge never meets a new request.
    reg        armed;

    // Captured payload
    reg [1:0]  op;
    reg [9:0]  addr;
    reg [31:0] wdata;

    // Decoded request
    reg [10:0] config_select;
    reg [8:0]  status_select;
    reg        code_access;

    // Status sources
    reg [3:0]  overrun_seen;
    reg [2:0]  error_step;
    reg [2:0]  late_step;
    reg [2:0]  slip_step;
    reg        strobe_error_step;
    reg [15:0] error_words;
    reg [15:0] late_words;
    reg [15:0] slips;
    reg [15:0] strobe_errors;
    reg [7:0]  latency_count;
    reg        latency_armed;
    reg [7:0]  lane_latency;

    wire req_sync;

    mc_sync_cell u_req_sync (
        .clk (clk),
        .d   (link_req),
        .q   (req_sync)
    );

    function [2:0] count_ones;
        input [3:0] bits;
        begin
            count_ones = {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
        end
    endfunction

    function [15:0] saturating_add;
        input [15:0] count;
        input [2:0]  step;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {14'b0, step};
            saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    // Status word by one-hot select
    wire [31:0] status_word =
        ({32{status_select[0]}} & {21'b0, running, config_valid, track_mode, overrun_seen, lane_usable}) |
        ({32{status_select[1]}} & {24'b0, lane_latency}) |
        ({32{status_select[2]}} & {16'b0, error_words}) |
        ({32{status_select[3]}} & {16'b0, late_words}) |
        ({32{status_select[4]}} & {16'b0, slips}) |
        ({32{status_select[5]}} & {16'b0, strobe_errors}) |
        ({32{status_select[6]}} & {16'b0, dwell_num}) |
        ({32{status_select[7]}} & {10'b0, next_p}) |
        ({32{status_select[8]}} & next_f);

    // Request events
    wire capture = state == S_IDLE && req_sync && armed;
    wire config_hit = op == OP_WRITE && addr[9:4] == 6'd0 && addr[3:0] >= 4'd4 && addr[3:0] <= 4'd14;
    wire status_hit = op == OP_READ && addr[9:4] == 6'h02 && addr[3:0] <= 4'd8;
    wire withdrawn = armed;

    // Link sequence
    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            armed <= 1'b0;
            link_ack <= 1'b0;
            core_in_reset <= 1'b1;
        end else begin
            core_in_reset <= 1'b0;

            if (!req_sync) begin
                armed <= 1'b1;
            end

            case (state)
                S_IDLE: begin
                    if (capture) begin
                        armed <= 1'b0;
                        state <= S_DECODE;
                    end
                end

                S_DECODE: begin
                    state <= S_EXECUTE;
                end

                S_EXECUTE: begin
                    if (code_access) begin
                        state <= S_CODE;
                    end else begin
                        state <= S_FINISH;
                    end
                end

                S_CODE: begin
                    if (code_acc_done) begin
                        state <= S_FINISH;
                    end
                end

                S_FINISH: begin
                    if (withdrawn || !req_sync) begin
                        state <= S_IDLE;
                    end else begin
                        link_ack <= 1'b1;
                        state <= S_ACK;
                    end
                end

                default: begin
                    if (!req_sync) begin
                        link_ack <= 1'b0;
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

    // Payload decode
    always @(posedge clk) begin
        if (capture) begin
            op <= link_op;
            addr <= link_addr;
            wdata <= link_wdata;
        end

        if (state == S_DECODE) begin
            config_select <= config_hit ? 11'd1 << (addr[3:0] - 4'd4) : 11'd0;
            status_select <= status_hit ? 9'd1 << addr[3:0] : 9'd0;
            code_access <= addr[9:8] == 2'b01 && (op == OP_CODE_WRITE || op == OP_READ);
        end
    end

    // Read data, kept through a core reset: an access acknowledged just
    // before the reset may still be completed with it on the AHB side.
    always @(posedge clk) begin
        if (state == S_EXECUTE && !code_access) begin
            link_rdata <= status_word;
        end else if (state == S_CODE && code_acc_done && !code_acc_we) begin
            link_rdata <= code_acc_rdata;
        end
    end

    // Code-memory access
    always @(posedge clk) begin
        if (rst) begin
            code_acc_req <= 1'b0;
            code_acc_we <= 1'b0;
            code_acc_addr <= 8'd0;
            code_acc_wdata <= 32'd0;
        end else if (state == S_EXECUTE && code_access) begin
            code_acc_req <= 1'b1;
            code_acc_we <= op == OP_CODE_WRITE;
            code_acc_addr <= addr[7:0];
            code_acc_wdata <= wdata;
        end else if (code_acc_done) begin
            code_acc_req <= 1'b0;
        end
    end

    // Staged configuration
    always @(posedge clk) begin
        if (rst) begin
            config_valid <= 1'b0;
            release_delay_changed <= 1'b0;
            restart_cmd <= 1'b0;
            cfg_shift <= 3'd0;
            cfg_release_delay <= 6'd18;
            cfg_code_step <= CODE_STEP_RESET;
            cfg_acq_thr <= 32'h0010_0000;
            cfg_track_thr <= 32'h0008_0000;
            cfg_det_thr <= 32'h0010_0000;
            cfg_loss_dwells <= 4'd4;
            cfg_code_gain <= 3'd1;
            cfg_freq_gain <= 3'd1;
            cfg_code_phase_init <= 14'd0;
            cfg_nco_init <= 32'd0;
            cfg_track_en <= 1'b1;
        end else begin
            release_delay_changed <= 1'b0;
            restart_cmd <= 1'b0;

            if (state == S_EXECUTE && op == OP_IMAGE_DONE) begin
                config_valid <= 1'b1;
            end

            if (state == S_EXECUTE) begin
                if (config_select[C_SHIFT]) begin
                    cfg_shift <= wdata[2:0];
                end
                if (config_select[C_RELEASE_DELAY]) begin
                    cfg_release_delay <= wdata[5:0];
                    release_delay_changed <= wdata[5:0] != cfg_release_delay;
                end
                if (config_select[C_CODE_STEP]) begin
                    cfg_code_step <= wdata[13:0];
                end
                if (config_select[C_ACQ_THRESHOLD]) begin
                    cfg_acq_thr <= wdata;
                end
                if (config_select[C_TRACK_THRESHOLD]) begin
                    cfg_track_thr <= wdata;
                end
                if (config_select[C_DET_THRESHOLD]) begin
                    cfg_det_thr <= wdata;
                end
                if (config_select[C_LOSS_DWELLS]) begin
                    cfg_loss_dwells <= wdata[3:0];
                end
                if (config_select[C_GAINS]) begin
                    cfg_code_gain <= wdata[2:0];
                    cfg_freq_gain <= wdata[6:4];
                end
                if (config_select[C_CODE_PHASE_INIT]) begin
                    cfg_code_phase_init <= wdata[13:0];
                end
                if (config_select[C_NCO_INIT]) begin
                    cfg_nco_init <= wdata;
                end
                if (config_select[C_CONTROL]) begin
                    cfg_track_en <= wdata[0];
                    restart_cmd <= wdata[1];
                end
            end
        end
    end

    // Event counters, one register stage for the lane sums
    always @(posedge clk) begin
        if (rst) begin
            overrun_seen <= 4'd0;
            error_step <= 3'd0;
            late_step <= 3'd0;
            slip_step <= 3'd0;
            strobe_error_step <= 1'b0;
            error_words <= 16'd0;
            late_words <= 16'd0;
            slips <= 16'd0;
            strobe_errors <= 16'd0;
        end else begin
            overrun_seen <= overrun_seen | overrun_event;
            error_step <= count_ones(error_event);
            late_step <= count_ones(late_event);
            slip_step <= count_ones(slip_event);
            strobe_error_step <= strobe_error;
            error_words <= saturating_add(error_words, error_step);
            late_words <= saturating_add(late_words, late_step);
            slips <= saturating_add(slips, slip_step);
            strobe_errors <= saturating_add(strobe_errors, {2'b0, strobe_error_step});
        end
    end

    // Strobe to lag-zero marker latency, counted from in-place strobes only.
    // A misplaced strobe can come while the in-place strobe's marked word is
    // still on its way to lag zero, so it must not restart the count.
    wire strobe_in_place = strobe_accept && !strobe_error;

    always @(posedge clk) begin
        if (rst) begin
            latency_count <= 8'd0;
            latency_armed <= 1'b0;
            lane_latency <= 8'd0;
        end else if (strobe_in_place) begin
            latency_count <= 8'd1;
            latency_armed <= 1'b1;
        end else begin
            if (latency_count != 8'hFF) begin
                latency_count <= latency_count + 8'd1;
            end

            if (latency_armed && lag0_marker) begin
                lane_latency <= latency_count;
                latency_armed <= 1'b0;
            end else if (latency_count == 8'hFF) begin
                latency_armed <= 1'b0;
            end
        end
    end

endmodule
