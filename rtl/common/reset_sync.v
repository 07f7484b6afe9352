// Reset synchronizer
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire reset
);

    reg first;
    reg second;

    always @(posedge clk) begin
        first <= ~rst_in_n;
        second <= first;
    end

    // Hold the reset off while scan shifts
    assign reset = second & ~test_mode;

endmodule
