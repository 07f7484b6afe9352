// Behavioural model of the 256 x 64 SRAM macro
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];
    reg        reported;
    integer    index;

    initial begin
        reported = 1'b0;
    end

    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {64{1'bx}};
        end else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            // Lose the whole array on an unknown enable, write or address
            for (index = 0; index < 256; index = index + 1) begin
                memory[index] <= {64{1'bx}};
            end
            rd_out <= {64{1'bx}};
            if (!reported) begin
                $display("%m: unknown control at time %0t (ce_in %b, we_in %b, addr_in %h)", $time, ce_in, we_in, addr_in);
                reported <= 1'b1;
            end
        end
    end

endmodule
