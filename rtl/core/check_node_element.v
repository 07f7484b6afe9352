// Elementary check node

module check_node_element #(
    parameter NM = 5
) (
    input  wire            clk,
    input  wire [4*NM-1:0] a_symbol,
    input  wire [6*NM-1:6] a_llr,
    input  wire [4*NM-1:0] b_symbol,
    input  wire [6*NM-1:6] b_llr,
    output reg  [4*NM-1:0] result_symbol,
    output reg  [6*NM-1:6] result_llr
);

    // The result leaves in the second cycle, before any register.

    // Candidate (i, j) exists when (i + 1)(j + 1) <= NM and is numbered by i, then j.
    function integer candidate_count;
        input integer nm;
        integer i;
        integer j;
        begin
            candidate_count = 0;
            for (i = 0; i < nm; i = i + 1) begin
                for (j = 0; j < nm; j = j + 1) begin
                    if ((i + 1) * (j + 1) <= nm) begin
                        candidate_count = candidate_count + 1;
                    end
                end
            end
        end
    endfunction

    function integer candidate_row;
        input integer nm;
        input integer number;
        integer i;
        integer j;
        integer count;
        begin
            candidate_row = 0;
            count = 0;
            for (i = 0; i < nm; i = i + 1) begin
                for (j = 0; j < nm; j = j + 1) begin
                    if ((i + 1) * (j + 1) <= nm) begin
                        if (count == number) begin
                            candidate_row = i;
                        end
                        count = count + 1;
                    end
                end
            end
        end
    endfunction

    function integer candidate_column;
        input integer nm;
        input integer number;
        integer i;
        integer j;
        integer count;
        begin
            candidate_column = 0;
            count = 0;
            for (i = 0; i < nm; i = i + 1) begin
                for (j = 0; j < nm; j = j + 1) begin
                    if ((i + 1) * (j + 1) <= nm) begin
                        if (count == number) begin
                            candidate_column = j;
                        end
                        count = count + 1;
                    end
                end
            end
        end
    endfunction

    // A kept candidate has at least this many kept candidates ahead of it, one for each
    // symbol of its row and its column in front of it. This holds because both operands are
    // sorted and hold distinct symbols. The output mux leaves out the places below it.
    function integer earliest_place;
        input integer nm;
        input integer number;
        integer i;
        integer j;
        begin
            i = candidate_row(nm, number);
            j = candidate_column(nm, number);
            if (i == 0) begin
                earliest_place = j;
            end else if (j == 0) begin
                earliest_place = i;
            end else if (i > j) begin
                earliest_place = i + 1;
            end else begin
                earliest_place = j + 1;
            end
        end
    endfunction

    localparam integer NC = candidate_count(NM);

    // Bit NM*c+k is set when candidate c can land at place k. The mask is a constant, so that
    // simulators do not call the place functions on every evaluation of the output mux.
    function [NM*NC-1:0] reach_mask;
        input integer nm;
        integer c;
        integer k;
        begin
            reach_mask = {NM*NC{1'b0}};
            for (c = 0; c < NC; c = c + 1) begin
                for (k = 0; k < nm; k = k + 1) begin
                    if (earliest_place(nm, c) <= k) begin
                        reach_mask[NM*c+k] = 1'b1;
                    end
                end
            end
        end
    endfunction

    localparam [NM*NC-1:0] REACH = reach_mask(NM);

    genvar c;
    genvar d;

    reg  [4*NM-1:0]  held_a_symbol;
    reg  [4*NM-1:0]  held_b_symbol;
    wire [6*NC-1:0]  held_llr;
    wire [4*NC-1:0]  symbol;
    wire [NC*NC-1:0] ahead;
    wire [NC*NC-1:0] same;
    wire [NC-1:0]    kept;
    reg  [4*NC-1:0]  place;
    reg  [3:0]       count;

    integer n;
    integer m;
    integer k;

    // Stage 1: candidate LLRs

    always @(posedge clk) begin
        held_a_symbol <= a_symbol;
        held_b_symbol <= b_symbol;
    end

    generate
        for (c = 0; c < NC; c = c + 1) begin : g_candidate
            localparam integer I = candidate_row(NM, c);
            localparam integer J = candidate_column(NM, c);

            // Both operands start at LLR 0, so only candidates off the first row and column add.
            if (I == 0 && J == 0) begin : g_origin
                assign held_llr[6*c +: 6] = 6'd0;
            end else begin : g_sum
                wire [6:0] sum;
                reg  [5:0] held;

                if (I == 0) begin : g_row
                    assign sum = {1'b0, b_llr[6*J +: 6]};
                end else if (J == 0) begin : g_column
                    assign sum = {1'b0, a_llr[6*I +: 6]};
                end else begin : g_add
                    assign sum = {1'b0, a_llr[6*I +: 6]} + {1'b0, b_llr[6*J +: 6]};
                end

                always @(posedge clk) begin
                    held <= sum[6] ? 6'd63 : sum[5:0];
                end

                assign held_llr[6*c +: 6] = held;
            end
        end
    endgenerate

    // Stage 2: order, repeated symbols and places

    generate
        for (c = 0; c < NC; c = c + 1) begin : g_order
            localparam integer I = candidate_row(NM, c);
            localparam integer J = candidate_column(NM, c);

            assign symbol[4*c +: 4] = held_a_symbol[4*I +: 4] ^ held_b_symbol[4*J +: 4];

            for (d = 0; d < NC; d = d + 1) begin : g_other
                localparam integer K = candidate_row(NM, d);
                localparam integer L = candidate_column(NM, d);

                // Bit NC*c+d is set when candidate d goes before candidate c. A candidate above
                // and to the left of another always goes first, so only the other pairs compare.
                if (d == c) begin : g_self
                    assign ahead[NC*c+d] = 1'b0;
                end else if (K <= I && L <= J) begin : g_before
                    assign ahead[NC*c+d] = 1'b1;
                end else if (I <= K && J <= L) begin : g_after
                    assign ahead[NC*c+d] = 1'b0;
                end else if (d < c) begin : g_compare
                    wire lower;

                    assign lower = held_llr[6*d +: 6] <= held_llr[6*c +: 6];
                    assign ahead[NC*c+d] = lower;
                    assign ahead[NC*d+c] = ~lower;
                end

                // candidates of one row or one column never share a symbol
                if (d != c && K != I && L != J) begin : g_same
                    assign same[NC*c+d] = symbol[4*c +: 4] == symbol[4*d +: 4];
                end else begin : g_distinct
                    assign same[NC*c+d] = 1'b0;
                end
            end

            // drop a candidate whose symbol comes earlier
            assign kept[c] = ~|(same[NC*c +: NC] & ahead[NC*c +: NC]);
        end
    endgenerate

    // count the kept candidates ahead of each candidate
    always @* begin
        for (n = 0; n < NC; n = n + 1) begin
            count = 4'd0;
            for (m = 0; m < NC; m = m + 1) begin
                count = count + {3'b000, kept[m] & ahead[NC*n+m]};
            end
            place[4*n +: 4] = count;
        end
    end

    // place the first NM kept candidates
    always @* begin
        result_symbol = {4*NM{1'b0}};
        result_llr = {6*(NM-1){1'b0}};
        result_symbol[3:0] = symbol[3:0];
        for (k = 1; k < NM; k = k + 1) begin
            for (n = 1; n < NC; n = n + 1) begin
                if (REACH[NM*n+k] && kept[n] && place[4*n +: 4] == k[3:0]) begin
                    result_symbol[4*k +: 4] = result_symbol[4*k +: 4] | symbol[4*n +: 4];
                    result_llr[6*k +: 6] = result_llr[6*k +: 6] | held_llr[6*n +: 6];
                end
            end
        end
    end

endmodule
