// Detection stream: sixteen-word FIFO, pending summary and AXI4-Stream output.
// A detection enters only with four words free and no summary pending, so a
// dwell that delivered a detection always has room for its three summary
// words. Every summary enters the pending register, and a summary that finds
// it still waiting is merged into it. Once three words are free, the transfer
// takes the summary from the register and writes its words into the FIFO,
// one per cycle, while the freed register can take the next summary.
module mc_det_stream (
    input  wire        clk,
    input  wire        rst,
    input  wire        det_valid,
    input  wire [15:0] det_dwell,
    input  wire [5:0]  det_lag,
    input  wire [3:0]  det_bin,
    input  wire [31:0] det_power,
    input  wire        summary_valid,
    input  wire [15:0] summary_dwell,
    input  wire        summary_mode,
    input  wire [21:0] summary_p,
    input  wire [31:0] summary_f,
    input  wire [5:0]  summary_peak_lag,
    input  wire [3:0]  summary_peak_bin,
    input  wire [31:0] summary_peak_power,
    output reg         det_tvalid,
    output reg  [63:0] det_tdata,
    output reg         det_tlast,
    input  wire        det_tready
);

    // FIFO state
    reg [1023:0] fifo_data;
    reg [3:0]    write_pointer;
    reg [3:0]    read_pointer;
    reg [4:0]    fifo_count;

    // Counts of the dwell in progress
    reg [9:0]  dwell_delivered;
    reg [11:0] dwell_dropped;

    // Pending summary
    reg        pending_valid;
    reg [15:0] pending_dwell;
    reg        pending_mode;
    reg [21:0] pending_p;
    reg [31:0] pending_f;
    reg [5:0]  pending_peak_lag;
    reg [3:0]  pending_peak_bin;
    reg [31:0] pending_peak_power;
    reg [9:0]  pending_delivered;
    reg [11:0] pending_dropped;
    reg [7:0]  pending_dropped_dwells;

    // Summary in transfer, words 1 and 2
    reg        transferring;
    reg [1:0]  transfer_word;
    reg [15:0] transfer_dwell;
    reg [5:0]  transfer_peak_lag;
    reg [3:0]  transfer_peak_bin;
    reg [31:0] transfer_f;
    reg [11:0] transfer_dropped;
    reg [31:0] transfer_peak_power;

    // Decisions
    wire room_detection = (fifo_count <= 5'd12);
    wire room_summary = (fifo_count <= 5'd13);
    wire det_accept = det_valid & ~pending_valid & ~transferring & room_detection;
    wire transfer_start = pending_valid & ~transferring & room_summary & ~summary_valid;
    wire transfer_last = transferring & (transfer_word == 2'd2);
    wire summary_load = summary_valid & ~pending_valid;
    wire summary_merge = summary_valid & pending_valid;
    wire push = det_accept | transfer_start | transferring;
    wire output_load = ~det_tvalid | det_tready;
    wire pop = output_load & (fifo_count != 5'd0);

    // Saturating merge counts
    wire [12:0] merged_dropped_sum = {1'b0, pending_dropped} + {1'b0, dwell_dropped};
    wire [11:0] merged_dropped = merged_dropped_sum[12] ? 12'hfff : merged_dropped_sum[11:0];
    wire [7:0]  merged_dwells = (pending_dropped_dwells == 8'hff) ? 8'hff : pending_dropped_dwells + 8'd1;

    // Word to write
    reg [63:0] push_word;

    always @(*) begin
        if (det_accept) begin
            push_word = {4'h1, det_dwell, det_lag, 2'b00, det_bin, det_power};
        end else if (!transferring) begin
            push_word = {4'h2, pending_dwell, pending_mode, pending_p[21:19], pending_p, pending_dropped_dwells, pending_delivered};
        end else if (transfer_word == 2'd1) begin
            push_word = {4'h3, transfer_dwell, transfer_peak_lag, transfer_peak_bin, 2'b00, transfer_f};
        end else begin
            push_word = {4'h4, transfer_dwell, transfer_dropped, transfer_peak_power};
        end
    end

    // FIFO writes
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            always @(posedge clk) begin
                if (push && write_pointer == slot) begin
                    fifo_data[64*slot +: 64] <= push_word;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            fifo_count <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {3'd0, push};
            read_pointer <= read_pointer + {3'd0, pop};
            fifo_count <= fifo_count + {4'd0, push} - {4'd0, pop};
        end
    end

    // Dwell counts, restarted by each summary
    always @(posedge clk) begin
        if (rst || summary_valid) begin
            dwell_delivered <= 10'd0;
            dwell_dropped <= 12'd0;
        end else if (det_valid) begin
            if (det_accept) begin
                if (dwell_delivered != 10'h3ff) begin
                    dwell_delivered <= dwell_delivered + 10'd1;
                end
            end else if (dwell_dropped != 12'hfff) begin
                dwell_dropped <= dwell_dropped + 12'd1;
            end
        end
    end

    // Pending register and transfer. A summary in the cycle the transfer
    // would start holds the start off and is merged first.
    always @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
            transferring <= 1'b0;
            transfer_word <= 2'd0;
        end else begin
            if (summary_load) begin
                pending_valid <= 1'b1;
            end else if (transfer_start) begin
                pending_valid <= 1'b0;
            end
            if (transfer_start) begin
                transferring <= 1'b1;
                transfer_word <= 2'd1;
            end else if (transfer_last) begin
                transferring <= 1'b0;
                transfer_word <= 2'd0;
            end else if (transferring) begin
                transfer_word <= transfer_word + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (summary_valid) begin
            pending_dwell <= summary_dwell;
            pending_mode <= summary_mode;
            pending_p <= summary_p;
            pending_f <= summary_f;
            pending_peak_lag <= summary_peak_lag;
            pending_peak_bin <= summary_peak_bin;
            pending_peak_power <= summary_peak_power;
            pending_delivered <= dwell_delivered;
        end
        if (summary_load) begin
            pending_dropped <= dwell_dropped;
            pending_dropped_dwells <= 8'd0;
        end
        if (summary_merge) begin
            pending_dropped <= merged_dropped;
            pending_dropped_dwells <= merged_dwells;
        end
    end

    // Words 1 and 2 are copied at the transfer start, because the transfer
    // starts whenever room appears and the next summary can arrive during it.
    always @(posedge clk) begin
        if (transfer_start) begin
            transfer_dwell <= pending_dwell;
            transfer_peak_lag <= pending_peak_lag;
            transfer_peak_bin <= pending_peak_bin;
            transfer_f <= pending_f;
            transfer_dropped <= pending_dropped;
            transfer_peak_power <= pending_peak_power;
        end
    end

    // Output register
    wire [63:0] head_word = fifo_data[64*read_pointer +: 64];

    always @(posedge clk) begin
        if (rst) begin
            det_tvalid <= 1'b0;
            det_tdata <= 64'd0;
            det_tlast <= 1'b0;
        end else if (output_load) begin
            det_tvalid <= (fifo_count != 5'd0);
            if (fifo_count != 5'd0) begin
                det_tdata <= head_word;
                det_tlast <= (head_word[63:60] == 4'h4);
            end
        end
    end

endmodule
