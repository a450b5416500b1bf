// Sample repeater tree: three register stages from the front end to every lag cell
//
// Stage 1 is one root register set. Stage 2 has one node per sixteen lags of
// each polarization, and stage 3 one leaf per four lags, so every cell sees
// its sample, period start and dump load three cycles after the front end.
// A separate control branch of the same depth carries the tags to the dump
// writer, and the chip leaves after stage 2 into the code chain.
module mc_sample_tree #(
    parameter LAGS = 56
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [11:0]            smp_xi,
    input  wire [11:0]            smp_xq,
    input  wire [11:0]            smp_yi,
    input  wire [11:0]            smp_yq,
    input  wire                   chip,
    input  wire                   tag_period_start,
    input  wire                   tag_restart,
    input  wire [3:0]             tag_period,
    input  wire                   tag_parity,
    input  wire                   tag_marker,

    output reg  [LAGS*3-1:0]      x_leaf_i,
    output reg  [LAGS*3-1:0]      x_leaf_q,
    output reg  [LAGS/4-1:0]      x_leaf_start,
    output reg  [LAGS/4-1:0]      x_leaf_dump,
    output reg  [LAGS*3-1:0]      y_leaf_i,
    output reg  [LAGS*3-1:0]      y_leaf_q,
    output reg  [LAGS/4-1:0]      y_leaf_start,
    output reg  [LAGS/4-1:0]      y_leaf_dump,

    output reg                    chip_node,

    output reg                    ctrl_start,
    output reg                    ctrl_dump,
    output reg  [3:0]             ctrl_period,
    output reg                    ctrl_parity,
    output reg                    ctrl_marker
);

    localparam LEAVES = LAGS / 4;
    localparam NODES = (LEAVES + 3) / 4;

    // Stage 1: root
    reg [11:0] root_xi;
    reg [11:0] root_xq;
    reg [11:0] root_yi;
    reg [11:0] root_yq;
    reg        root_chip;
    reg        root_start;
    reg        root_dump;
    reg [3:0]  root_period;
    reg        root_parity;
    reg        root_marker;

    always @(posedge clk) begin
        root_xi <= smp_xi;
        root_xq <= smp_xq;
        root_yi <= smp_yi;
        root_yq <= smp_yq;
    end

    // The period before a restart is not dumped
    always @(posedge clk) begin
        if (rst) begin
            root_chip <= 1'b0;
            root_start <= 1'b0;
            root_dump <= 1'b0;
            root_period <= 4'd0;
            root_parity <= 1'b0;
            root_marker <= 1'b0;
        end else begin
            root_chip <= chip;
            root_start <= tag_period_start;
            root_dump <= tag_period_start & ~tag_restart;
            root_period <= tag_period;
            root_parity <= tag_parity;
            root_marker <= tag_marker;
        end
    end

    // Stage 2: nodes. The copies carry keep attributes, since synthesis
    // would otherwise merge registers with equal inputs into one.
    reg [NODES*12-1:0] x_node_i;
    reg [NODES*12-1:0] x_node_q;
    reg [NODES-1:0]    x_node_start;
    reg [NODES-1:0]    x_node_dump;
    reg [NODES*12-1:0] y_node_i;
    reg [NODES*12-1:0] y_node_q;
    reg [NODES-1:0]    y_node_start;
    reg [NODES-1:0]    y_node_dump;

    reg                node_start;
    reg                node_dump;
    reg [3:0]          node_period;
    reg                node_parity;
    reg                node_marker;

    genvar node;
    generate
        for (node = 0; node < NODES; node = node + 1) begin : g_node
            (* keep *)
            always @(posedge clk) begin
                x_node_i[12*node +: 12] <= root_xi;
                x_node_q[12*node +: 12] <= root_xq;
                y_node_i[12*node +: 12] <= root_yi;
                y_node_q[12*node +: 12] <= root_yq;
            end

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    x_node_start[node] <= 1'b0;
                    x_node_dump[node] <= 1'b0;
                    y_node_start[node] <= 1'b0;
                    y_node_dump[node] <= 1'b0;
                end else begin
                    x_node_start[node] <= root_start;
                    x_node_dump[node] <= root_dump;
                    y_node_start[node] <= root_start;
                    y_node_dump[node] <= root_dump;
                end
            end
        end
    endgenerate

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            chip_node <= 1'b0;
            node_start <= 1'b0;
            node_dump <= 1'b0;
            node_period <= 4'd0;
            node_parity <= 1'b0;
            node_marker <= 1'b0;
        end else begin
            chip_node <= root_chip;
            node_start <= root_start;
            node_dump <= root_dump;
            node_period <= root_period;
            node_parity <= root_parity;
            node_marker <= root_marker;
        end
    end

    // Stage 3: leaves, four lags each
    genvar leaf;
    generate
        for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : g_leaf
            (* keep *)
            always @(posedge clk) begin
                x_leaf_i[12*leaf +: 12] <= x_node_i[12*(leaf/4) +: 12];
                x_leaf_q[12*leaf +: 12] <= x_node_q[12*(leaf/4) +: 12];
                y_leaf_i[12*leaf +: 12] <= y_node_i[12*(leaf/4) +: 12];
                y_leaf_q[12*leaf +: 12] <= y_node_q[12*(leaf/4) +: 12];
            end

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    x_leaf_start[leaf] <= 1'b0;
                    x_leaf_dump[leaf] <= 1'b0;
                    y_leaf_start[leaf] <= 1'b0;
                    y_leaf_dump[leaf] <= 1'b0;
                end else begin
                    x_leaf_start[leaf] <= x_node_start[leaf/4];
                    x_leaf_dump[leaf] <= x_node_dump[leaf/4];
                    y_leaf_start[leaf] <= y_node_start[leaf/4];
                    y_leaf_dump[leaf] <= y_node_dump[leaf/4];
                end
            end
        end
    endgenerate

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            ctrl_start <= 1'b0;
            ctrl_dump <= 1'b0;
            ctrl_period <= 4'd0;
            ctrl_parity <= 1'b0;
            ctrl_marker <= 1'b0;
        end else begin
            ctrl_start <= node_start;
            ctrl_dump <= node_dump;
            ctrl_period <= node_period;
            ctrl_parity <= node_parity;
            ctrl_marker <= node_marker;
        end
    end

endmodule
