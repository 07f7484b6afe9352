// Sample pipe

module sample_pipe (
    input  wire         clk,
    input  wire         reset,
    input  wire [255:0] data_in,
    output wire [255:0] data_out
);

    reg [255:0] stage_one;
    reg [255:0] stage_two;

    // Delay by two edges
    always @(posedge clk) begin
        if (reset) begin
            stage_one <= 256'd0;
            stage_two <= 256'd0;
        end else begin
            stage_one <= data_in;
            stage_two <= stage_one;
        end
    end

    assign data_out = stage_two;

endmodule
