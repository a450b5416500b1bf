// Core side of one lane: pointer and status synchronizers, read checks and unpack.
// Each word read is judged late from the synchronized write pointer, and the
// lane becomes usable at a read of address 0 while it is aligned and on time.
// The buffer output is registered once more and unpacked one sample per cycle,
// zeroing words that are late, unusable, flagged or of bad parity.
module mc_lane_read (
    input  wire        clk,
    input  wire        rst,

    // From the lane clock domain
    input  wire [5:0]  wptr_gray,
    input  wire        aligned,
    input  wire        resetting,
    input  wire        slip_toggle,
    input  wire        overrun_toggle,
    output reg  [5:0]  rptr_gray,

    // Buffer read
    input  wire        read_now,
    input  wire [5:0]  read_pointer,
    input  wire        read_load,
    input  wire [45:0] read_data,
    input  wire        schedule_running,

    // Unpack
    input  wire        unpack_go,
    input  wire [1:0]  unpack_select,
    output reg  [9:0]  sample,
    output reg         marker,

    // Status
    output reg         usable,
    output reg         late_event,
    output reg         error_event,
    output reg         slip_event,
    output reg         overrun_event
);

    // Synchronizers
    wire [5:0] wptr_synced;
    wire       aligned_synced;
    wire       resetting_synced;
    wire       slip_synced;
    wire       overrun_synced;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_wptr_sync
            mc_sync_cell u_sync (
                .clk (clk),
                .d   (wptr_gray[bit_index]),
                .q   (wptr_synced[bit_index])
            );
        end
    endgenerate

    mc_sync_cell u_aligned_sync   (.clk(clk), .d(aligned),        .q(aligned_synced));
    mc_sync_cell u_resetting_sync (.clk(clk), .d(resetting),      .q(resetting_synced));
    mc_sync_cell u_slip_sync      (.clk(clk), .d(slip_toggle),    .q(slip_synced));
    mc_sync_cell u_overrun_sync   (.clk(clk), .d(overrun_toggle), .q(overrun_synced));

    // Read pointer towards the lane, one bit change per read. Each lane keeps
    // its own copy, so that every Gray bus starts beside its own lane.
    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            rptr_gray <= 6'd0;
        end else begin
            rptr_gray <= read_pointer ^ (read_pointer >> 1);
        end
    end

    // Write pointer in binary
    reg [5:0] wptr_binary;

    always @(posedge clk) begin
        if (rst) begin
            wptr_binary <= 6'd0;
        end else begin
            wptr_binary[5] <= wptr_synced[5];
            wptr_binary[4] <= ^wptr_synced[5:4];
            wptr_binary[3] <= ^wptr_synced[5:3];
            wptr_binary[2] <= ^wptr_synced[5:2];
            wptr_binary[1] <= ^wptr_synced[5:1];
            wptr_binary[0] <= ^wptr_synced[5:0];
        end
    end

    // Toggle events, ignored during either side's reset and for three cycles
    // after a core reset, so that no reset and no toggle still in the
    // synchronizer at the end of a core reset reads as an event. Overruns
    // count only while the schedule runs: after a core reset it starts long
    // after the lane has seen the read pointer return to 0.
    // A count rather than a delay line: the delay line's first stage equals
    // the core's reset state towards hclk, and synthesis merged the two.
    reg [1:0] quiet_cycles;
    reg       slip_previous;
    reg       overrun_previous;

    wire quiet = rst || (quiet_cycles != 2'd0) || resetting_synced;

    always @(posedge clk) begin
        if (rst)
            quiet_cycles <= 2'd3;
        else if (quiet_cycles != 2'd0)
            quiet_cycles <= quiet_cycles - 2'd1;
    end

    always @(posedge clk) begin
        slip_previous    <= slip_synced;
        overrun_previous <= overrun_synced;
    end

    always @(posedge clk) begin
        // An unknown reset state, as in four-state simulation before a lane's
        // first reset, takes the quiet branch
        if (!quiet) begin
            slip_event    <= slip_synced ^ slip_previous;
            overrun_event <= schedule_running && (overrun_synced ^ overrun_previous);
        end else begin
            slip_event    <= 1'b0;
            overrun_event <= 1'b0;
        end
    end

    // Late and usable, judged as the buffer takes the address
    wire [5:0] occupancy     = wptr_binary - read_pointer;
    wire       late_now      = (occupancy == 6'd0) || (occupancy > 6'd32);
    wire       address_zero  = (read_pointer[4:0] == 5'd0);
    wire       usable_next   = aligned_synced && (usable || (read_now && address_zero && !late_now));
    reg        word_released;

    always @(posedge clk) begin
        if (rst) begin
            usable        <= 1'b0;
            late_event    <= 1'b0;
            word_released <= 1'b0;
        end else begin
            usable     <= usable_next;
            late_event <= read_now && late_now;
            if (read_now) begin
                word_released <= usable_next && !late_now;
            end
        end
    end

    // Output register
    reg [45:0] word;
    reg        word_ok;

    always @(posedge clk) begin
        if (rst) begin
            word_ok <= 1'b0;
        end else if (read_load) begin
            word_ok <= word_released;
        end
    end

    always @(posedge clk) begin
        if (read_load) begin
            word <= read_data;
        end
    end

    // Parity and error flag
    wire [3:0] parity_error;

    assign parity_error[0] = ^word[9:0]   ^ word[42];
    assign parity_error[1] = ^word[19:10] ^ word[43];
    assign parity_error[2] = ^word[29:20] ^ word[44];
    assign parity_error[3] = ^word[39:30] ^ word[45];

    wire word_bad  = word[41] || (|parity_error);
    wire word_good = word_ok && !word_bad;

    // Unpack, oldest sample first
    reg [9:0] selected;

    always @(*) begin
        case (unpack_select)
            2'd0:    selected = word[9:0];
            2'd1:    selected = word[19:10];
            2'd2:    selected = word[29:20];
            default: selected = word[39:30];
        endcase
    end

    wire word_start = unpack_go && (unpack_select == 2'd0);

    always @(posedge clk) begin
        if (rst) begin
            sample      <= 10'd0;
            marker      <= 1'b0;
            error_event <= 1'b0;
        end else begin
            sample      <= (unpack_go && word_good) ? selected : 10'd0;
            marker      <= word_start && word_ok && word[40];
            error_event <= word_start && word_ok && word_bad;
        end
    end

endmodule
