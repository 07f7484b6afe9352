// Read shifter, banks to lanes
module read_shifter (
    input  wire         clk,
    input  wire         reset,

    // Read command side fields, in the SRAM cycle
    input  wire         read_valid,
    input  wire         read_half,
    input  wire [1:0]   read_rotate,
    input  wire [1:0]   read_slot,
    input  wire [3:0]   read_coefficient,
    input  wire         read_first,

    // Read data register, two cycles later
    input  wire [511:0] read_data,

    // Lane inputs
    output reg          lane_valid,
    output reg  [1:0]   lane_slot,
    output reg          lane_first,
    output reg  [3:0]   lane_coefficient,
    output wire [255:0] lane_posterior,
    output wire [255:0] lane_check
);

    // Delay the side fields to meet the data
    reg       valid_1;
    reg       valid_2;
    reg [9:0] side_1;
    reg [6:0] side_2;

    always @(posedge clk) begin
        if (reset) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
        end else begin
            valid_1 <= read_valid;
            valid_2 <= valid_1;
        end
    end

    always @(posedge clk) begin
        side_1 <= {read_half, read_rotate, read_slot, read_coefficient, read_first};
        side_2 <= side_1[6:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= valid_2;
        end
    end

    always @(posedge clk) begin
        lane_slot <= side_2[6:5];
        lane_coefficient <= side_2[4:1];
        lane_first <= side_2[0];
    end

    // Rotate the posteriors into lane order. Each lane has its own copy of the select to cut its fan-out.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            localparam [1:0] OFFSET = lane;

            reg          half;
            reg  [1:0]   rotate;
            reg  [63:0]  posterior;
            reg  [63:0]  check;
            wire [255:0] posterior_half;
            wire [1:0]   bank;

            always @(posedge clk) begin
                half <= side_1[9];
                rotate <= side_1[8:7];
            end

            assign posterior_half = half ? read_data[511:256] : read_data[255:0];
            assign bank = rotate + OFFSET;

            always @(posedge clk) begin
                posterior <= posterior_half[64 * bank +: 64];
                check <= half ? read_data[64 * lane +: 64] : read_data[64 * (lane + 4) +: 64];
            end

            assign lane_posterior[64 * lane +: 64] = posterior;
            assign lane_check[64 * lane +: 64] = check;
        end
    endgenerate

endmodule
