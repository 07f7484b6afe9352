// Output register slice

module output_slice (
    input  wire        clk,
    input  wire        reset,

    input  wire        in_valid,
    output reg         in_ready,
    input  wire [63:0] in_data,
    input  wire        in_last,
    input  wire        in_fail,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [63:0] out_data,
    output reg         out_last,
    output reg         out_fail
);

    reg  [63:0] skid_data;
    reg         skid_last;
    reg         skid_fail;

    wire        output_free;

    // Move the words.
    // in_ready is also the skid entry's empty flag, so the buffer's ready
    // comes straight from a register and out_ready stops at this slice.
    assign output_free = ~out_valid | out_ready;

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            in_ready <= 1'b1;
        end else begin
            out_valid <= ~output_free | ~in_ready | in_valid;
            in_ready <= output_free | (in_ready & ~in_valid);
        end
    end

    // Load the output register, from the skid entry while it is full
    always @(posedge clk) begin
        if (reset) begin
            out_last <= 1'b0;
            out_fail <= 1'b0;
        end else if (output_free) begin
            out_last <= in_ready ? in_last : skid_last;
            out_fail <= in_ready ? in_fail : skid_fail;
        end
    end

    always @(posedge clk) begin
        if (output_free) begin
            out_data <= in_ready ? in_data : skid_data;
        end
    end

    // Follow the input while the skid entry is empty
    always @(posedge clk) begin
        if (in_ready) begin
            skid_data <= in_data;
            skid_last <= in_last;
            skid_fail <= in_fail;
        end
    end

endmodule
