// Code generator: the code SRAM reader and the chip stream.
// The code index m counts samples modulo the 16,384-sample sequence from
// -P_int at each dwell start, and the chip of sample n is bit m[5:1] of word
// m[13:6]. Words come into a double buffer one per 64 samples; the first two
// words of the next dwell are fetched after the setting latch. Register-side
// accesses take any cycle the reader does not need.
module mc_code_gen (
    input  wire        clk,
    input  wire        rst,

    // Sample control, for the sample unpacked at the next edge
    input  wire        step,
    input  wire        first,
    input  wire [21:0] latched_p,
    input  wire        latch_done,

    // Register-side access
    input  wire        code_acc_req,
    input  wire        code_acc_we,
    input  wire [7:0]  code_acc_addr,
    input  wire [31:0] code_acc_wdata,
    output reg         code_acc_done,
    output reg  [31:0] code_acc_rdata,

    // Chip of the derotated sample
    output reg         chip
);

    localparam [2:0] TARGET_NONE   = 3'd0;
    localparam [2:0] TARGET_NEXT   = 3'd1;
    localparam [2:0] TARGET_FIRST  = 3'd2;
    localparam [2:0] TARGET_SECOND = 3'd3;
    localparam [2:0] TARGET_ACCESS = 3'd4;

    localparam [1:0] FETCH_IDLE   = 2'd0;
    localparam [1:0] FETCH_FIRST  = 2'd1;
    localparam [1:0] FETCH_SECOND = 2'd2;

    // Code index of the sample in the unpack stage
    reg  [13:0] code_index;
    reg  [13:0] start_index;
    reg  [31:0] current_word;
    reg  [31:0] next_word;
    reg  [7:0]  next_address;
    reg  [31:0] first_word;
    reg  [31:0] second_word;
    reg         refill_pending;
    reg  [1:0]  fetch_state;
    reg         access_busy;
    reg         access_waiting;

    wire crossing    = step && !first && (code_index[5:0] == 6'd63);
    wire dwell_start = step && first;

    // Arbitration: refill, then the dwell prefetch, then register access
    wire issue_refill = refill_pending && !dwell_start;
    wire issue_first  = !issue_refill && !latch_done && (fetch_state == FETCH_FIRST);
    wire issue_second = !issue_refill && !latch_done && (fetch_state == FETCH_SECOND);
    wire issue_access = !issue_refill && !issue_first && !issue_second
                        && code_acc_req && !access_busy;

    // SRAM request registers
    reg        ram_enable;
    reg        ram_write;
    reg [7:0]  ram_address;
    reg [31:0] ram_write_data;
    reg [2:0]  target_issued;
    reg [2:0]  target_reading;

    wire [31:0] ram_read_data;

    always @(posedge clk) begin
        if (rst) begin
            ram_enable    <= 1'b0;
            ram_write     <= 1'b0;
            target_issued <= TARGET_NONE;
        end else begin
            ram_enable    <= issue_refill || issue_first || issue_second || issue_access;
            ram_write     <= issue_access && code_acc_we;
            if (issue_refill) begin
                target_issued <= TARGET_NEXT;
            end else if (issue_first) begin
                target_issued <= TARGET_FIRST;
            end else if (issue_second) begin
                target_issued <= TARGET_SECOND;
            end else if (issue_access) begin
                target_issued <= TARGET_ACCESS;
            end else begin
                target_issued <= TARGET_NONE;
            end
        end
    end

    always @(posedge clk) begin
        if (issue_refill) begin
            ram_address <= next_address;
        end else if (issue_first) begin
            ram_address <= start_index[13:6];
        end else if (issue_second) begin
            ram_address <= start_index[13:6] + 8'd1;
        end else begin
            ram_address <= code_acc_addr;
        end
        ram_write_data <= code_acc_wdata;
    end

    mc_code_ram u_ram (
        .clk          (clk),
        .enable       (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data),
        .read_data    (ram_read_data)
    );

    // Reads in flight; a dwell start drops refills and a new latch drops prefetches
    wire drop_next     = dwell_start;
    wire drop_prefetch = latch_done;

    always @(posedge clk) begin
        if (rst) begin
            target_reading <= TARGET_NONE;
        end else if (drop_next && (target_issued == TARGET_NEXT)) begin
            target_reading <= TARGET_NONE;
        end else if (drop_prefetch && ((target_issued == TARGET_FIRST) || (target_issued == TARGET_SECOND))) begin
            target_reading <= TARGET_NONE;
        end else begin
            target_reading <= target_issued;
        end
    end

    // Prefetch of the next dwell's first two words. After a restart latch at
    // E0 + 3 they land at E0 + 7 and E0 + 8, which the schedule's smallest
    // release delay keeps ahead of the dwell start.
    always @(posedge clk) begin
        if (rst) begin
            fetch_state <= FETCH_IDLE;
            start_index <= 14'd0;
        end else if (latch_done) begin
            start_index <= 14'd0 - latched_p[21:8];
            fetch_state <= FETCH_FIRST;
        end else begin
            case (fetch_state)
                FETCH_FIRST: begin
                    if (issue_first) begin
                        fetch_state <= FETCH_SECOND;
                    end
                end
                FETCH_SECOND: begin
                    if (issue_second) begin
                        fetch_state <= FETCH_IDLE;
                    end
                end
                default: begin
                    fetch_state <= FETCH_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!drop_prefetch && (target_reading == TARGET_FIRST)) begin
            first_word <= ram_read_data;
        end
        if (!drop_prefetch && (target_reading == TARGET_SECOND)) begin
            second_word <= ram_read_data;
        end
    end

    // Double buffer and code index
    always @(posedge clk) begin
        if (rst) begin
            code_index     <= 14'd0;
            next_address   <= 8'd0;
            refill_pending <= 1'b0;
        end else begin
            if (dwell_start) begin
                code_index     <= start_index;
                next_address   <= start_index[13:6] + 8'd1;
                refill_pending <= 1'b0;
            end else begin
                if (step) begin
                    code_index <= code_index + 14'd1;
                end
                if (crossing) begin
                    next_address   <= next_address + 8'd1;
                    refill_pending <= 1'b1;
                end else if (issue_refill) begin
                    refill_pending <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            current_word <= 32'd0;
            next_word    <= 32'd0;
        end else if (dwell_start) begin
            current_word <= first_word;
            next_word    <= second_word;
        end else begin
            if (crossing) begin
                current_word <= next_word;
            end
            if (!drop_next && (target_reading == TARGET_NEXT)) begin
                next_word <= ram_read_data;
            end
        end
    end

    // Register-side access: one at a time, the next after the request falls
    always @(posedge clk) begin
        if (rst) begin
            access_busy    <= 1'b0;
            access_waiting <= 1'b0;
            code_acc_done  <= 1'b0;
        end else begin
            code_acc_done <= (target_reading == TARGET_ACCESS);
            if (issue_access) begin
                access_busy <= 1'b1;
            end else if (target_reading == TARGET_ACCESS) begin
                access_waiting <= 1'b1;
            end else if (access_waiting && !code_acc_req) begin
                access_busy    <= 1'b0;
                access_waiting <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            code_acc_rdata <= 32'd0;
        end else if (target_reading == TARGET_ACCESS) begin
            code_acc_rdata <= ram_read_data;
        end
    end

    // Chip select and delay to the derotator output
    reg       unpacked_valid;
    reg [4:0] chip_delay;

    always @(posedge clk) begin
        if (rst) begin
            unpacked_valid <= 1'b0;
            chip_delay     <= 5'd0;
            chip           <= 1'b0;
        end else begin
            unpacked_valid <= step;
            chip_delay     <= {chip_delay[3:0], unpacked_valid && current_word[code_index[5:1]]};
            chip           <= chip_delay[4];
        end
    end

endmodule
