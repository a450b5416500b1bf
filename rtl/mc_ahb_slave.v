// AHB-Lite slave and register file in hclk.
// ID, LINK and the configuration copies are read here with no wait state.
// Configuration writes, status reads and code-memory accesses cross to
// core_clk over a four-phase request-acknowledge link and hold hreadyout low
// until the core answers. After hresetn and after every core reset we send
// the whole configuration image and an image-done operation, and core-side
// accesses get ERROR until that has been acknowledged.
module mc_ahb_slave #(
    parameter LAGS = 56
) (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [2:0]  hburst,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg  [31:0] hrdata,
    output reg         hresp,
    output reg         link_req,
    output reg  [1:0]  link_op,
    output reg  [9:0]  link_addr,
    output reg  [31:0] link_wdata,
    input  wire        link_ack,
    input  wire [31:0] link_rdata,
    input  wire        core_in_reset
);

    localparam [31:0] ID_VALUE = 32'h4D43_0100;

    localparam [1:0] OP_WRITE = 2'd0;
    localparam [1:0] OP_CODE_WRITE = 2'd1;
    localparam [1:0] OP_READ = 2'd2;
    localparam [1:0] OP_IMAGE_DONE = 2'd3;

    // Configuration word addresses
    localparam [3:0] W_SHIFT = 4'd4;
    localparam [3:0] W_RELEASE_DELAY = 4'd5;
    localparam [3:0] W_CODE_STEP = 4'd6;
    localparam [3:0] W_ACQ_THRESHOLD = 4'd7;
    localparam [3:0] W_TRACK_THRESHOLD = 4'd8;
    localparam [3:0] W_DET_THRESHOLD = 4'd9;
    localparam [3:0] W_LOSS_DWELLS = 4'd10;
    localparam [3:0] W_GAINS = 4'd11;
    localparam [3:0] W_CODE_PHASE_INIT = 4'd12;
    localparam [3:0] W_NCO_INIT = 4'd13;
    localparam [3:0] W_CONTROL = 4'd14;
    localparam [3:0] W_IMAGE_DONE = 4'd15;

    // Configuration copies
    reg [2:0]  shift;
    reg [5:0]  release_delay;
    reg [13:0] code_step;

    // CODE_STEP resets to the window, as in the core's copy
    localparam [13:0] CODE_STEP_RESET = LAGS;
    reg [31:0] acq_threshold;
    reg [31:0] track_threshold;
    reg [31:0] det_threshold;
    reg [3:0]  loss_dwells;
    reg [2:0]  code_gain;
    reg [2:0]  freq_gain;
    reg [13:0] code_phase_init;
    reg [31:0] nco_init;
    reg        track_enable;

    // Link state
    reg        link_up;
    reg        core_reset_seen;
    reg [3:0]  image_word;

    // Data phase
    reg        error_second;
    reg        access_wait;
    reg        access_sent;
    reg        access_config;
    reg [1:0]  access_op;
    reg [9:0]  access_addr;

    // Core-side views
    wire ack_sync;
    wire core_in_reset_sync;

    mc_sync_cell u_ack_sync (
        .clk (hclk),
        .d   (link_ack),
        .q   (ack_sync)
    );

    mc_sync_cell u_core_reset_sync (
        .clk (hclk),
        .d   (core_in_reset),
        .q   (core_in_reset_sync)
    );

    // Configuration words by word address
    wire [511:0] config_table = {
        32'b0,
        {31'b0, track_enable},
        nco_init,
        {18'b0, code_phase_init},
        {25'b0, freq_gain, 1'b0, code_gain},
        {28'b0, loss_dwells},
        det_threshold,
        track_threshold,
        acq_threshold,
        {18'b0, code_step},
        {26'b0, release_delay},
        {29'b0, shift},
        128'b0
    };

    // Address phase decode
    wire       transfer = hsel && htrans[1] && hready;
    wire [5:0] reg_word = haddr[7:2];
    wire       in_registers = haddr[11:8] == 4'h0;
    wire       in_code = haddr[11:10] == 2'b01;
    wire       is_id = in_registers && reg_word == 6'd0;
    wire       is_link = in_registers && reg_word == 6'd1;
    wire       is_config = in_registers && reg_word >= 6'd4 && reg_word <= 6'd14;
    wire       is_status = in_registers && reg_word >= 6'd32 && reg_word <= 6'd40;
    wire       mapped = is_id || is_link || is_config || is_status || in_code;
    wire       read_only = is_id || is_link || is_status;
    wire       core_side = in_code || is_status || (hwrite && is_config);
    wire       format_error = hsize != 3'b010 || haddr[1:0] != 2'b00;
    wire       bad_transfer = format_error || !mapped || (hwrite && read_only) || (core_side && !link_up);

    reg [31:0] local_rdata;

    always @(*) begin
        if (is_id) begin
            local_rdata = ID_VALUE;
        end else if (is_link) begin
            local_rdata = {30'b0, core_reset_seen, link_up};
        end else begin
            local_rdata = config_table[{haddr[5:2], 5'b0} +: 32];
        end
    end

    // Link events
    wire link_idle = !link_req && !ack_sync;
    wire link_done = link_req && ack_sync;
    wire access_abort = access_wait && core_reset_seen;
    wire access_start = access_wait && !access_sent && !core_reset_seen && link_idle;
    wire access_done = access_wait && access_sent && !core_reset_seen && link_done;
    wire image_start = !link_up && !access_wait && !core_reset_seen && link_idle;
    wire image_step = !link_up && !access_wait && !core_reset_seen && link_done;

    // Bus response
    always @(posedge hclk) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'b0;
            error_second <= 1'b0;
            access_wait <= 1'b0;
            access_config <= 1'b0;
            access_op <= OP_WRITE;
            access_addr <= 10'd0;
        end else if (access_abort) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
            error_second <= 1'b1;
            access_wait <= 1'b0;
        end else if (access_done) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            access_wait <= 1'b0;
            if (access_op == OP_READ) begin
                hrdata <= link_rdata;
            end
        end else if (error_second) begin
            hreadyout <= 1'b1;
            hresp <= 1'b1;
            error_second <= 1'b0;
        end else if (transfer) begin
            if (bad_transfer) begin
                hreadyout <= 1'b0;
                hresp <= 1'b1;
                error_second <= 1'b1;
            end else if (core_side) begin
                hreadyout <= 1'b0;
                hresp <= 1'b0;
                access_wait <= 1'b1;
                access_config <= hwrite && is_config;
                access_addr <= haddr[11:2];
                if (!hwrite) begin
                    access_op <= OP_READ;
                end else if (in_code) begin
                    access_op <= OP_CODE_WRITE;
                end else begin
                    access_op <= OP_WRITE;
                end
            end else begin
                hreadyout <= 1'b1;
                hresp <= 1'b0;
                hrdata <= local_rdata;
            end
        end else if (!access_wait) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end
    end

    // Request and image sequence
    always @(posedge hclk) begin
        if (!hresetn) begin
            link_req <= 1'b0;
            access_sent <= 1'b0;
            link_up <= 1'b0;
            image_word <= W_SHIFT;
            core_reset_seen <= 1'b1;
        end else begin
            core_reset_seen <= core_in_reset_sync;

            if (core_reset_seen) begin
                link_req <= 1'b0;
                access_sent <= 1'b0;
                link_up <= 1'b0;
                image_word <= W_SHIFT;
            end else if (access_start) begin
                link_req <= 1'b1;
                access_sent <= 1'b1;
            end else if (access_done) begin
                link_req <= 1'b0;
                access_sent <= 1'b0;
            end else if (image_start) begin
                link_req <= 1'b1;
            end else if (image_step) begin
                link_req <= 1'b0;
                if (image_word == W_IMAGE_DONE) begin
                    link_up <= 1'b1;
                end else begin
                    image_word <= image_word + 4'd1;
                end
            end

            // Link down in the same edge that shows the core in reset, so LINK never reads both
            if (core_in_reset_sync) begin
                link_up <= 1'b0;
            end
        end
    end

    // Payload, held while a request or its acknowledge is up, never reset.
    // The core may still capture a request that hresetn dropped, for at most
    // three core cycles, and the minimum hresetn length covers that.
    always @(posedge hclk) begin
        if (hresetn && access_start) begin
            link_op <= access_op;
            link_addr <= access_addr;
            link_wdata <= hwdata;
        end else if (hresetn && image_start) begin
            link_op <= image_word == W_IMAGE_DONE ? OP_IMAGE_DONE : OP_WRITE;
            link_addr <= {6'b0, image_word};
            link_wdata <= config_table[{image_word, 5'b0} +: 32];
        end
    end

    // Configuration copies, written once the core has staged the value
    always @(posedge hclk) begin
        if (!hresetn) begin
            shift <= 3'd0;
            release_delay <= 6'd18;
            code_step <= CODE_STEP_RESET;
            acq_threshold <= 32'h0010_0000;
            track_threshold <= 32'h0008_0000;
            det_threshold <= 32'h0010_0000;
            loss_dwells <= 4'd4;
            code_gain <= 3'd1;
            freq_gain <= 3'd1;
            code_phase_init <= 14'd0;
            nco_init <= 32'd0;
            track_enable <= 1'b1;
        end else if (access_done && access_config) begin
            case (access_addr[3:0])
                W_SHIFT:           shift <= link_wdata[2:0];
                W_RELEASE_DELAY:   release_delay <= link_wdata[5:0];
                W_CODE_STEP:       code_step <= link_wdata[13:0];
                W_ACQ_THRESHOLD:   acq_threshold <= link_wdata;
                W_TRACK_THRESHOLD: track_threshold <= link_wdata;
                W_DET_THRESHOLD:   det_threshold <= link_wdata;
                W_LOSS_DWELLS:     loss_dwells <= link_wdata[3:0];
                W_GAINS: begin
                    code_gain <= link_wdata[2:0];
                    freq_gain <= link_wdata[6:4];
                end
                W_CODE_PHASE_INIT: code_phase_init <= link_wdata[13:0];
                W_NCO_INIT:        nco_init <= link_wdata;
                W_CONTROL:         track_enable <= link_wdata[0];
                default: begin
                end
            endcase
        end
    end

endmodule
