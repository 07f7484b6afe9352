// Message lookup

module message_lookup #(
    parameter NM = 5
) (
    input  wire [4*NM-1:0] symbol,
    input  wire [6*NM-1:0] llr,
    input  wire [3:0]      key,
    output reg  [5:0]      value
);

    integer k;

    // take the first entry holding the key, else the last entry
    always @* begin
        value = llr[6*(NM-1) +: 6];
        for (k = NM - 1; k >= 0; k = k - 1) begin
            if (symbol[4*k +: 4] == key) begin
                value = llr[6*k +: 6];
            end
        end
    end

endmodule
