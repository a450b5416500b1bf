// Lane receiver in its own lane clock domain.
// The pin register takes each 42-bit word together with its parity bits and
// the write decision, so the elastic buffer writes at the next lane edge and
// the Gray write pointer moves with that write. The first marker after reset
// or after a slip goes to address 0; a marker anywhere else is a slip.
// The reset state goes to the core one lane cycle ahead of the event toggles'
// return to 0, so the core never takes a lane reset for an event.
module mc_lane_rx (
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire [41:0] rx_data,
    input  wire [5:0]  rptr_gray,
    output reg         ram_wen,
    output reg  [4:0]  ram_waddr,
    output reg  [45:0] ram_wdata,
    output reg  [5:0]  wptr_gray,
    output reg         aligned,
    output reg         resetting,
    output reg         slip_toggle,
    output reg         overrun_toggle
);

    localparam OVERRUN_LEVEL = 6'd24;

    wire marker_in = rx_data[40];

    // Write decision at the pin register
    reg  [5:0] next_address;
    reg  [5:0] write_pointer;
    reg        next_address_zero;

    wire slip = aligned && marker_in && !next_address_zero;

    // Reset state towards the core
    always @(posedge rx_clk) begin
        resetting <= rx_rst;
    end

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            ram_wdata         <= 46'd0;
            ram_wen           <= 1'b0;
            ram_waddr         <= 5'd0;
            write_pointer     <= 6'd0;
            next_address      <= 6'd0;
            next_address_zero <= 1'b1;
            aligned           <= 1'b0;
            if (resetting) begin
                slip_toggle <= 1'b0;
            end
        end else begin
            ram_wdata[41:0] <= rx_data;
            ram_wdata[42]   <= ^rx_data[9:0];
            ram_wdata[43]   <= ^rx_data[19:10];
            ram_wdata[44]   <= ^rx_data[29:20];
            ram_wdata[45]   <= ^rx_data[39:30];

            if (slip) begin
                ram_wen     <= 1'b0;
                aligned     <= 1'b0;
                slip_toggle <= ~slip_toggle;
            end else if (aligned) begin
                ram_wen           <= 1'b1;
                ram_waddr         <= next_address[4:0];
                write_pointer     <= next_address;
                next_address      <= next_address + 6'd1;
                next_address_zero <= (next_address == 6'd63);
            end else if (marker_in) begin
                ram_wen           <= 1'b1;
                ram_waddr         <= 5'd0;
                write_pointer     <= 6'd0;
                next_address      <= 6'd1;
                next_address_zero <= 1'b0;
                aligned           <= 1'b1;
            end else begin
                ram_wen <= 1'b0;
            end
        end
    end

    // Write pointer, counted as the buffer takes the word
    wire [5:0] written = write_pointer + 6'd1;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            wptr_gray <= 6'd0;
        end else if (ram_wen) begin
            wptr_gray <= written ^ (written >> 1);
        end
    end

    // Read pointer from the core
    wire [5:0] rptr_synced;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_rptr_sync
            mc_sync_cell u_sync (
                .clk (rx_clk),
                .d   (rptr_gray[bit_index]),
                .q   (rptr_synced[bit_index])
            );
        end
    endgenerate

    reg [5:0] rptr_binary;
    reg [5:0] rptr_binary_previous;
    reg       stepped_previous;

    // A write is judged only against a pointer that was reached, like the one
    // before it, by a step of one or two words. A jump (core reset, restart)
    // is never judged. A jump that looks like such a step puts the pointer at
    // most two words ahead of the reader, which only lowers the occupancy.
    wire [5:0] rptr_step     = rptr_binary - rptr_binary_previous;
    wire       stepped       = (rptr_step == 6'd1) || (rptr_step == 6'd2);
    wire       reader_moving = stepped && stepped_previous;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            rptr_binary          <= 6'd0;
            rptr_binary_previous <= 6'd0;
            stepped_previous     <= 1'b0;
        end else begin
            rptr_binary[5]       <= rptr_synced[5];
            rptr_binary[4]       <= ^rptr_synced[5:4];
            rptr_binary[3]       <= ^rptr_synced[5:3];
            rptr_binary[2]       <= ^rptr_synced[5:2];
            rptr_binary[1]       <= ^rptr_synced[5:1];
            rptr_binary[0]       <= ^rptr_synced[5:0];
            rptr_binary_previous <= rptr_binary;
            stepped_previous     <= stepped;
        end
    end

    // Overrun check on each write
    wire [5:0] occupancy = written - rptr_binary;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            if (resetting) begin
                overrun_toggle <= 1'b0;
            end
        end else if (ram_wen && reader_moving && (occupancy > OVERRUN_LEVEL)) begin
            overrun_toggle <= ~overrun_toggle;
        end
    end

endmodule
