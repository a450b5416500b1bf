// Read schedule, sample numbering and dwell settings.
// The period strobe is checked against a free-running period counter; the
// first strobe after configuration, after a misplaced strobe or after a
// release-delay change starts the schedule, which reads all lanes' address 0
// at edge E0 + RD + 1 and then one word every four cycles. Every unpacked
// sample gets its tags here, and the dwell settings are latched 256 samples
// ahead of each dwell start and recorded, by dwell parity, at the start.
module mc_schedule (
    input  wire        clk,
    input  wire        rst,
    input  wire        period_strobe,

    input  wire        config_valid,
    input  wire [5:0]  cfg_release_delay,
    input  wire        release_delay_changed,
    input  wire [2:0]  cfg_shift,
    input  wire [31:0] cfg_det_thr,
    input  wire [21:0] next_p,
    input  wire [31:0] next_f,
    input  wire        track_mode,
    input  wire [1:0]  track_epoch,

    // Buffer read and unpack control
    output reg         ebuf_ren,
    output reg  [5:0]  ebuf_rptr,
    output reg         read_load,
    output reg         unpack_go,
    output reg  [1:0]  unpack_select,
    input  wire [3:0]  lane_marker,

    // Per-sample control for the NCO and the code generator
    output reg         sample_restart,
    output reg         sample_first,
    output reg  [21:0] latched_p,
    output reg  [31:0] latched_f,
    output reg         latch_done,

    // Tags, aligned with the derotated samples
    output wire        tag_valid,
    output wire        tag_period_start,
    output wire [3:0]  tag_period,
    output wire        tag_parity,
    output wire        tag_first,
    output wire        tag_restart,
    output wire        tag_marker,

    // Dwell records
    output reg  [15:0] rec0_dwell,
    output reg         rec0_mode,
    output reg  [1:0]  rec0_epoch,
    output reg  [21:0] rec0_p,
    output reg  [31:0] rec0_f,
    output reg  [2:0]  rec0_shift,
    output reg  [31:0] rec0_det_thr,
    output reg  [15:0] rec1_dwell,
    output reg         rec1_mode,
    output reg  [1:0]  rec1_epoch,
    output reg  [21:0] rec1_p,
    output reg  [31:0] rec1_f,
    output reg  [2:0]  rec1_shift,
    output reg  [31:0] rec1_det_thr,

    // Status
    output reg         restart_pulse,
    output reg         strobe_accept,
    output reg         strobe_error,
    output reg         running,
    output reg  [15:0] dwell_num
);

    localparam [10:0] PERIOD_LAST   = 11'd2047;
    localparam [14:0] DWELL_LAST    = 15'd32767;
    localparam [14:0] LATCH_BEFORE  = 15'd32511;

    // Strobe check at the pin
    reg  [10:0] period_count;
    reg         expect_strobe;
    reg         delay_changed_pending;

    wire strobe_seen  = period_strobe && config_valid;
    wire may_start    = !running || delay_changed_pending;
    wire strobe_fits  = expect_strobe && !restart_pulse;

    always @(posedge clk) begin
        if (rst) begin
            restart_pulse         <= 1'b0;
            strobe_accept         <= 1'b0;
            strobe_error          <= 1'b0;
            running               <= 1'b0;
            delay_changed_pending <= 1'b0;
        end else begin
            restart_pulse <= strobe_seen && (may_start || !strobe_fits);
            strobe_accept <= strobe_seen;
            strobe_error  <= strobe_seen && !may_start && !strobe_fits;

            if (strobe_seen) begin
                running <= 1'b1;
            end

            if (release_delay_changed) begin
                delay_changed_pending <= 1'b1;
            end else if (strobe_seen) begin
                delay_changed_pending <= 1'b0;
            end
        end
    end

    // Period counter, free-running from the starting strobe
    always @(posedge clk) begin
        if (rst) begin
            period_count  <= 11'd0;
            expect_strobe <= 1'b0;
        end else begin
            if (restart_pulse) begin
                period_count <= 11'd1;
            end else begin
                period_count <= period_count + 11'd1;
            end
            expect_strobe <= !restart_pulse && (period_count == PERIOD_LAST - 11'd1);
        end
    end

    // Release delay. A delay below 6 acts as 6, because the code generator
    // holds a restart's first two words only from edge E0 + 8, and sample 0
    // loads them at E0 + RD + 3.
    localparam [5:0] DELAY_LEAST = 6'd6;

    reg  [5:0] delay_count;
    reg        delay_active;
    reg        reading;
    reg  [1:0] read_phase;
    reg        read_first;

    wire       short_delay = (cfg_release_delay < DELAY_LEAST);
    wire [5:0] delay_load  = short_delay ? DELAY_LEAST - 6'd2 : cfg_release_delay - 6'd2;
    wire       delay_over  = delay_active && (delay_count == 6'd0);
    wire       first_read  = delay_over && !restart_pulse;

    always @(posedge clk) begin
        if (rst) begin
            delay_count  <= 6'd0;
            delay_active <= 1'b0;
        end else if (restart_pulse) begin
            delay_count  <= delay_load;
            delay_active <= 1'b1;
        end else if (delay_over) begin
            delay_active <= 1'b0;
        end else if (delay_active) begin
            delay_count <= delay_count - 6'd1;
        end
    end

    // Buffer reads, one every four cycles
    always @(posedge clk) begin
        if (rst) begin
            reading    <= 1'b0;
            read_phase <= 2'd0;
            ebuf_ren   <= 1'b0;
            ebuf_rptr  <= 6'd0;
            read_first <= 1'b0;
        end else if (first_read) begin
            reading    <= 1'b1;
            read_phase <= 2'd0;
            ebuf_ren   <= 1'b1;
            ebuf_rptr  <= 6'd0;
            read_first <= 1'b1;
        end else begin
            if (restart_pulse) begin
                reading <= 1'b0;
            end
            read_phase <= read_phase + 2'd1;
            ebuf_ren   <= reading && !restart_pulse && (read_phase == 2'd3);
            read_first <= 1'b0;
            if (ebuf_ren) begin
                ebuf_rptr <= ebuf_rptr + 6'd1;
            end
        end
    end

    // Unpack control; a restart drops the words in flight
    reg read_load_first;

    always @(posedge clk) begin
        if (rst) begin
            read_load       <= 1'b0;
            read_load_first <= 1'b0;
            unpack_go       <= 1'b0;
            unpack_select   <= 2'd0;
        end else begin
            read_load       <= ebuf_ren && !restart_pulse;
            read_load_first <= read_first;
            if (restart_pulse) begin
                unpack_go <= 1'b0;
            end else if (read_load) begin
                unpack_go     <= 1'b1;
                unpack_select <= 2'd0;
            end else if (unpack_select == 2'd3) begin
                unpack_go <= 1'b0;
            end else begin
                unpack_select <= unpack_select + 2'd1;
            end
        end
    end

    // Sample number of the next unpacked sample and its flags
    reg [14:0] sample_count;
    reg        sample_period_start;
    reg        sample_latch;

    always @(posedge clk) begin
        if (rst) begin
            sample_count        <= 15'd0;
            sample_restart      <= 1'b0;
            sample_first        <= 1'b0;
            sample_period_start <= 1'b0;
            sample_latch        <= 1'b0;
        end else if (read_load && read_load_first) begin
            sample_count        <= 15'd0;
            sample_restart      <= 1'b1;
            sample_first        <= 1'b1;
            sample_period_start <= 1'b1;
            sample_latch        <= 1'b0;
        end else if (unpack_go) begin
            sample_count        <= sample_count + 15'd1;
            sample_restart      <= 1'b0;
            sample_first        <= (sample_count == DWELL_LAST);
            sample_period_start <= (sample_count[10:0] == PERIOD_LAST);
            sample_latch        <= (sample_count == LATCH_BEFORE);
        end
    end

    // Dwell number and parity
    reg         dwell_started;
    // The first dwell after a restart takes the number of the dwell it cut
    // short, so it never writes the half that the Doppler engine may still read.
    wire [15:0] new_dwell   = !dwell_started ? 16'd0 : sample_restart ? dwell_num : dwell_num + 16'd1;
    wire        dwell_start = unpack_go && sample_first;

    always @(posedge clk) begin
        if (rst) begin
            dwell_num     <= 16'd0;
            dwell_started <= 1'b0;
        end else if (dwell_start) begin
            dwell_num     <= new_dwell;
            dwell_started <= 1'b1;
        end
    end

    // Setting latch, 256 samples ahead of a dwell start and just after a restart
    reg        restart_delayed1;
    reg        restart_delayed2;
    reg        latched_mode;
    reg [1:0]  latched_epoch;

    wire latch_now = restart_delayed2 || (unpack_go && sample_latch);

    always @(posedge clk) begin
        if (rst) begin
            restart_delayed1 <= 1'b0;
            restart_delayed2 <= 1'b0;
            latch_done       <= 1'b0;
            latched_p        <= 22'd0;
            latched_f        <= 32'd0;
            latched_mode     <= 1'b0;
            latched_epoch    <= 2'd0;
        end else begin
            restart_delayed1 <= restart_pulse;
            restart_delayed2 <= restart_delayed1;
            latch_done       <= latch_now;
            if (latch_now) begin
                latched_p     <= next_p;
                latched_f     <= next_f;
                latched_mode  <= track_mode;
                latched_epoch <= track_epoch;
            end
        end
    end

    // Dwell records, written the cycle after the dwell's first sample is unpacked
    reg record_write;

    always @(posedge clk) begin
        if (rst) begin
            record_write <= 1'b0;
        end else begin
            record_write <= dwell_start;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rec0_dwell   <= 16'd0;
            rec0_mode    <= 1'b0;
            rec0_epoch   <= 2'd0;
            rec0_p       <= 22'd0;
            rec0_f       <= 32'd0;
            rec0_shift   <= 3'd0;
            rec0_det_thr <= 32'd0;
            rec1_dwell   <= 16'd0;
            rec1_mode    <= 1'b0;
            rec1_epoch   <= 2'd0;
            rec1_p       <= 22'd0;
            rec1_f       <= 32'd0;
            rec1_shift   <= 3'd0;
            rec1_det_thr <= 32'd0;
        end else if (record_write) begin
            if (dwell_num[0]) begin
                rec1_dwell   <= dwell_num;
                rec1_mode    <= latched_mode;
                rec1_epoch   <= latched_epoch;
                rec1_p       <= latched_p;
                rec1_f       <= latched_f;
                rec1_shift   <= cfg_shift;
                rec1_det_thr <= cfg_det_thr;
            end else begin
                rec0_dwell   <= dwell_num;
                rec0_mode    <= latched_mode;
                rec0_epoch   <= latched_epoch;
                rec0_p       <= latched_p;
                rec0_f       <= latched_f;
                rec0_shift   <= cfg_shift;
                rec0_det_thr <= cfg_det_thr;
            end
        end
    end

    // Tags of the unpacked sample
    reg        unpacked_valid;
    reg        unpacked_period_start;
    reg  [3:0] unpacked_period;
    reg        unpacked_parity;
    reg        unpacked_first;
    reg        unpacked_restart;

    always @(posedge clk) begin
        if (rst) begin
            unpacked_valid        <= 1'b0;
            unpacked_period_start <= 1'b0;
            unpacked_period       <= 4'd0;
            unpacked_parity       <= 1'b0;
            unpacked_first        <= 1'b0;
            unpacked_restart      <= 1'b0;
        end else begin
            unpacked_valid        <= unpack_go;
            unpacked_period_start <= unpack_go && sample_period_start;
            unpacked_period       <= unpack_go ? sample_count[14:11] : 4'd0;
            unpacked_parity       <= unpack_go && (sample_first ? new_dwell[0] : dwell_num[0]);
            unpacked_first        <= unpack_go && sample_first;
            unpacked_restart      <= unpack_go && sample_restart;
        end
    end

    // Tag delay matching the derotator's six stages
    localparam TAG_BITS = 10;

    wire [TAG_BITS-1:0] tag_stage1 = {
        unpacked_valid,
        unpacked_period_start,
        unpacked_period,
        unpacked_parity,
        unpacked_first,
        unpacked_restart,
        |lane_marker
    };

    reg [6*TAG_BITS-1:0] tag_delay;

    always @(posedge clk) begin
        if (rst) begin
            tag_delay <= {6*TAG_BITS{1'b0}};
        end else begin
            tag_delay <= {tag_delay[5*TAG_BITS-1:0], tag_stage1};
        end
    end

    wire [TAG_BITS-1:0] tag_out = tag_delay[6*TAG_BITS-1 -: TAG_BITS];

    assign tag_valid        = tag_out[9];
    assign tag_period_start = tag_out[8];
    assign tag_period       = tag_out[7:4];
    assign tag_parity       = tag_out[3];
    assign tag_first        = tag_out[2];
    assign tag_restart      = tag_out[1];
    assign tag_marker       = tag_out[0];

endmodule
