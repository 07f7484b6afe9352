// Write shifter, lanes to banks
module write_shifter (
    input  wire         clk,
    input  wire         reset,

    // Lane outputs
    input  wire         lane_valid,
    input  wire [1:0]   lane_slot,
    input  wire [255:0] lane_posterior,
    input  wire [255:0] lane_check,
    input  wire [3:0]   lane_changed,
    input  wire [3:0]   lane_syndrome_ok,

    // Oldest write tag
    input  wire [2:0]   tag_column,
    input  wire [5:0]   tag_base,
    input  wire [7:0]   tag_check_word,
    input  wire         tag_region,
    input  wire         tag_last,

    // Drop the write of this cycle's lane output (early stop)
    input  wire         drop,

    // Write at the bank arbitration, and the lane output that it comes from, kept or dropped
    output reg          write_valid,
    output reg          write_passed,
    output reg  [63:0]  write_address,
    output reg  [511:0] write_data,
    output reg  [2:0]   write_column,
    output reg          write_last,
    output reg          write_changed,
    output reg          write_syndrome_ok
);

    wire [63:0] address;

    bank_address u_address (
        .column     (tag_column),
        .base       (tag_base),
        .check_word (tag_check_word),
        .region     (tag_region),
        .address    (address)
    );

    // Rotate the posteriors back into bank order
    reg [255:0] posterior_banks;
    integer beta;

    always @(*) begin
        for (beta = 0; beta < 4; beta = beta + 1) begin
            case ((beta[1:0] - tag_base[1:0]) & 2'd3)
                2'd0: posterior_banks[64 * beta +: 64] = lane_posterior[63:0];
                2'd1: posterior_banks[64 * beta +: 64] = lane_posterior[127:64];
                2'd2: posterior_banks[64 * beta +: 64] = lane_posterior[191:128];
                default: posterior_banks[64 * beta +: 64] = lane_posterior[255:192];
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_passed <= 1'b0;
        end else begin
            write_valid <= lane_valid & ~drop;
            write_passed <= lane_valid;
        end
    end

    always @(posedge clk) begin
        write_address <= address;
        write_data <= tag_column[0] ? {posterior_banks, lane_check} : {lane_check, posterior_banks};
        write_column <= tag_column;
        write_last <= tag_last;
        write_changed <= |lane_changed;
        write_syndrome_ok <= (lane_slot != 2'd3) | (&lane_syndrome_ok);
    end

endmodule
