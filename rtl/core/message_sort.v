// Message sort by rank

module message_sort #(
    parameter NM    = 5,
    parameter WIDTH = 10
) (
    input  wire [NM*NM-1:0]    ahead,
    input  wire [NM*WIDTH-1:0] entry,
    output reg  [NM*WIDTH-1:0] sorted
);

    integer i;
    integer j;
    integer k;
    reg [2:0] rank;

    // bit NM*i+j of ahead is set when entry j goes before entry i
    always @* begin
        sorted = {NM*WIDTH{1'b0}};
        for (i = 0; i < NM; i = i + 1) begin
            rank = 3'd0;
            for (j = 0; j < NM; j = j + 1) begin
                rank = rank + {2'b00, ahead[NM*i+j]};
            end
            for (k = 0; k < NM; k = k + 1) begin
                if (rank == k[2:0]) begin
                    sorted[WIDTH*k +: WIDTH] = sorted[WIDTH*k +: WIDTH] | entry[WIDTH*i +: WIDTH];
                end
            end
        end
    end

endmodule
