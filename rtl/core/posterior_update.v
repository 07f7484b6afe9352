// Posterior update

module posterior_update #(
    parameter NM = 5
) (
    input  wire            clk,
    input  wire [4*NM-1:0] symbol,
    input  wire [6*NM-1:6] llr,
    input  wire [3:0]      inverse,
    input  wire [3:0]      first,
    input  wire [4*NM-1:0] check_symbol,
    input  wire [6*NM-1:6] check_llr,
    input  wire [4*NM-5:0] held_check_symbol,
    output reg  [4*NM-1:0] result_symbol,
    output reg  [6*NM-1:6] result_llr,
    output wire            result_changed
);

    // Candidates 0 to NM-1 come from the extrinsic list and NM to 2NM-2 from the check
    // message. The last check entry is left out, because every extrinsic candidate is at or
    // below its LLR and wins the tie, so it never reaches the first NM places.
    localparam integer NC = 2*NM - 1;
    localparam integer NP = NM*(NM-1)/2;

    genvar i;
    genvar j;

    wire [NM*(NM-1)-1:0]   same;
    wire [NM-2:0]          fresh;
    wire [6*NC-1:0]        sum_llr;
    wire [4*NM-1:0]        plain_symbol;
    wire [NP-1:0]          lower;
    wire [NM*(NM-1)-1:0]   leads;

    reg  [6*NC-1:0]        held_llr;
    reg  [4*NM-1:0]        held_symbol;
    reg  [3:0]             held_first;
    reg  [NM-2:0]          held_fresh;
    reg  [NP-1:0]          held_lower;
    reg  [NM*(NM-1)-1:0]   held_leads;

    wire [4*NC-1:0]        candidate_symbol;
    reg  [4*NC-1:0]        rank;
    reg  [NM:0]            least;
    reg  [3:0]             ahead;
    reg  [5:0]             floor;
    reg  [3:0]             taken_symbol;
    reg  [5:0]             taken_llr;
    reg  [3:0]             first_symbol;

    integer n;
    integer m;
    integer k;

    // Stage 1: candidate LLRs and their order

    // The check node gives distinct symbols in LLR order. A check symbol that the extrinsic
    // list also holds therefore ties with that entry and drops out, and the check candidates
    // that stay are already in order among themselves.

    // compare every extrinsic symbol with the check symbols, in the coefficient's domain
    generate
        for (i = 0; i < NM; i = i + 1) begin : g_match
            for (j = 0; j < NM - 1; j = j + 1) begin : g_check
                assign same[(NM-1)*i+j] = symbol[4*i +: 4] == check_symbol[4*j +: 4];
            end
        end

        for (j = 0; j < NM - 1; j = j + 1) begin : g_fresh
            wire [NM-1:0] column;

            for (i = 0; i < NM; i = i + 1) begin : g_column
                assign column[i] = same[(NM-1)*i+j];
            end

            assign fresh[j] = ~|column;
        end
    endgenerate

    // add the check LLR to each extrinsic entry
    generate
        for (i = 0; i < NM; i = i + 1) begin : g_extrinsic
            wire [5:0] found;
            wire [6:0] sum;

            message_lookup #(
                .NM (NM)
            ) u_lookup (
                .symbol (check_symbol),
                .llr    ({check_llr, 6'd0}),
                .key    (symbol[4*i +: 4]),
                .value  (found)
            );

            if (i == 0) begin : g_first
                assign sum = {1'b0, found};
            end else begin : g_other
                assign sum = {1'b0, llr[6*i +: 6]} + {1'b0, found};
            end

            assign sum_llr[6*i +: 6] = sum[6] ? 6'd63 : sum[5:0];

            gf_multiply u_multiply (
                .a       (inverse),
                .b       (symbol[4*i +: 4]),
                .product (plain_symbol[4*i +: 4])
            );
        end

        // add the extrinsic list's last LLR to each check entry
        for (j = 0; j < NM - 1; j = j + 1) begin : g_check
            wire [6:0] sum;

            if (j == 0) begin : g_first
                assign sum = {1'b0, llr[6*(NM-1) +: 6]};
            end else begin : g_other
                assign sum = {1'b0, llr[6*(NM-1) +: 6]} + {1'b0, check_llr[6*j +: 6]};
            end

            assign sum_llr[6*(NM+j) +: 6] = sum[6] ? 6'd63 : sum[5:0];
        end
    endgenerate

    // order extrinsic pairs and extrinsic and check pairs, the lower number first on a tie
    generate
        for (i = 0; i < NM; i = i + 1) begin : g_order
            for (j = 0; j < i; j = j + 1) begin : g_pair
                assign lower[i*(i-1)/2+j] = sum_llr[6*j +: 6] <= sum_llr[6*i +: 6];
            end

            for (j = 0; j < NM - 1; j = j + 1) begin : g_cross
                assign leads[(NM-1)*i+j] = sum_llr[6*i +: 6] <= sum_llr[6*(NM+j) +: 6];
            end
        end
    endgenerate

    always @(posedge clk) begin
        held_llr <= sum_llr;
        held_symbol <= plain_symbol;
        held_first <= first;
        held_fresh <= fresh;
        held_lower <= lower;
        held_leads <= leads;
    end

    // Stage 2: places, floor and the first NM candidates

    // The lane holds the check symbols in their own domain for the new check message.
    assign candidate_symbol = {held_check_symbol, held_symbol};

    // count the candidates ahead of each candidate
    always @* begin
        for (n = 0; n < NM; n = n + 1) begin
            ahead = 4'd0;
            for (m = 0; m < NM; m = m + 1) begin
                if (m < n) begin
                    ahead = ahead + {3'b000, held_lower[n*(n-1)/2+m]};
                end else if (m > n) begin
                    ahead = ahead + {3'b000, ~held_lower[m*(m-1)/2+n]};
                end
            end
            for (m = 0; m < NM - 1; m = m + 1) begin
                ahead = ahead + {3'b000, held_fresh[m] & ~held_leads[(NM-1)*n+m]};
            end
            rank[4*n +: 4] = ahead;
        end
        for (n = 0; n < NM - 1; n = n + 1) begin
            ahead = 4'd0;
            for (m = 0; m < NM; m = m + 1) begin
                ahead = ahead + {3'b000, held_leads[(NM-1)*m+n]};
            end
            for (m = 0; m < n; m = m + 1) begin
                ahead = ahead + {3'b000, held_fresh[m]};
            end
            rank[4*(NM+n) +: 4] = ahead;
        end
    end

    // find the first candidate, which only an extrinsic one or the first check one can be
    always @* begin
        for (n = 0; n < NM; n = n + 1) begin
            least[n] = ~(held_fresh[0] & ~held_leads[(NM-1)*n]);
            for (m = 0; m < NM; m = m + 1) begin
                if (m < n) begin
                    least[n] = least[n] & ~held_lower[n*(n-1)/2+m];
                end else if (m > n) begin
                    least[n] = least[n] & held_lower[m*(m-1)/2+n];
                end
            end
        end
        least[NM] = held_fresh[0];
        for (m = 0; m < NM; m = m + 1) begin
            least[NM] = least[NM] & ~held_leads[(NM-1)*m];
        end

        floor = 6'd0;
        first_symbol = 4'd0;
        for (n = 0; n <= NM; n = n + 1) begin
            floor = floor | ({6{least[n]}} & held_llr[6*n +: 6]);
            first_symbol = first_symbol | ({4{least[n]}} & candidate_symbol[4*n +: 4]);
        end
    end

    // Check candidate j has at least j candidates ahead of it, so it is placed from place j on.
    always @* begin
        result_symbol = {4*NM{1'b0}};
        result_llr = {6*(NM-1){1'b0}};
        for (k = 0; k < NM; k = k + 1) begin
            taken_symbol = 4'd0;
            taken_llr = 6'd0;
            for (n = 0; n < NM; n = n + 1) begin
                if (rank[4*n +: 4] == k[3:0]) begin
                    taken_symbol = taken_symbol | candidate_symbol[4*n +: 4];
                    taken_llr = taken_llr | held_llr[6*n +: 6];
                end
            end
            for (n = NM; n < NC && n - NM <= k; n = n + 1) begin
                if (held_fresh[n-NM] && rank[4*n +: 4] == k[3:0]) begin
                    taken_symbol = taken_symbol | candidate_symbol[4*n +: 4];
                    taken_llr = taken_llr | held_llr[6*n +: 6];
                end
            end
            result_symbol[4*k +: 4] = taken_symbol;
            if (k > 0) begin
                result_llr[6*k +: 6] = taken_llr - floor;
            end
        end
    end

    assign result_changed = first_symbol != held_first;

endmodule
