// Message subtraction

module message_subtract #(
    parameter NM = 5
) (
    input  wire            clk,
    input  wire            reset,
    input  wire            scan_en,
    input  wire            in_valid,
    input  wire [1:0]      in_slot,
    input  wire            in_first,
    input  wire [3:0]      in_coefficient,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]     in_posterior,
    input  wire [63:0]     in_check,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg             result_valid,
    output reg  [1:0]      result_slot,
    output wire [4*NM-1:0] result_symbol,
    output wire [6*NM-1:6] result_llr,
    output reg  [3:0]      result_inverse,
    output reg  [3:0]      result_first,
    output reg  [3:0]      result_product
);

    genvar i;
    genvar j;

    wire [4*NM-1:0]        posterior_symbol;
    wire [6*NM-1:0]        posterior_llr;
    wire [4*NM-1:0]        check_symbol;
    wire [6*NM-1:0]        check_llr;
    wire [7*NM-1:0]        difference;

    wire                   a_clock;
    reg                    a_valid;
    reg  [1:0]             a_slot;
    reg  [7*NM-1:0]        a_difference;
    reg  [4*NM-1:0]        a_symbol;
    reg  [3:0]             a_coefficient;

    wire [NM*(NM-1)/2-1:0] lower;
    wire [NM*NM-1:0]       ahead;
    reg  [NM-1:0]          least;
    reg  [6:0]             minimum;
    wire [6*NM-1:0]        saturated;
    wire [NM-1:1]          big;
    wire [4*NM-1:0]        product;
    wire [3:0]             inverse;

    wire                   b_clock;
    reg  [6*NM-1:0]        b_llr;
    reg  [NM-1:1]          b_big;
    reg  [4*NM-1:0]        b_symbol;
    reg  [NM*(NM-1)/2-1:0] b_lower;
    wire [NM*NM-1:0]       b_ahead;
    wire [10*NM-1:0]       b_entry;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10*NM-1:0]       b_sorted;
    /* verilator lint_on UNUSEDSIGNAL */

    integer n;

    // Stage A: old LLR and difference

    generate
        for (i = 0; i < NM; i = i + 1) begin : g_lookup
            wire [5:0] old_llr;
            wire [5:0] taken_llr;

            // unpack both messages
            assign posterior_symbol[4*i +: 4] = in_posterior[10*i +: 4];
            assign posterior_llr[6*i +: 6] = in_posterior[10*i+4 +: 6];
            assign check_symbol[4*i +: 4] = in_check[10*i +: 4];
            assign check_llr[6*i +: 6] = in_check[10*i+4 +: 6];

            // look up the old check message
            message_lookup #(
                .NM (NM)
            ) u_lookup (
                .symbol (check_symbol),
                .llr    (check_llr),
                .key    (posterior_symbol[4*i +: 4]),
                .value  (old_llr)
            );

            // The difference carries an offset of 63, so that it is never negative.
            assign taken_llr = in_first ? 6'd0 : old_llr;
            assign difference[7*i +: 7] = {1'b0, posterior_llr[6*i +: 6]} + {1'b0, ~taken_llr};
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        a_slot <= in_slot;
    end

    // load the stage only with an input
    clock_gate u_a_gate (
        .clk         (clk),
        .enable      (in_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (a_clock)
    );

    always @(posedge a_clock) begin
        a_difference <= difference;
        a_symbol <= posterior_symbol;
        a_coefficient <= in_coefficient;
    end

    // Stage B: minimum, saturation and coefficient

    generate
        for (i = 0; i < NM; i = i + 1) begin : g_entry
            wire [6:0] offset;

            // compare each pair once, the lower-numbered entry winning a tie
            for (j = 0; j < i; j = j + 1) begin : g_pair
                assign lower[i*(i-1)/2+j] = a_difference[7*j +: 7] <= a_difference[7*i +: 7];
                assign ahead[NM*i+j] = lower[i*(i-1)/2+j];
                assign ahead[NM*j+i] = ~lower[i*(i-1)/2+j];
            end

            assign ahead[NM*i+i] = 1'b0;

            // saturate the distance from the minimum
            assign offset = a_difference[7*i +: 7] - minimum;
            assign saturated[6*i +: 6] = offset[6] ? 6'd63 : offset[5:0];

            if (i > 0) begin : g_big
                assign big[i] = offset[6] | (&offset[5:0]);
            end

            // move the symbol into the coefficient's domain
            gf_multiply u_multiply (
                .a       (a_coefficient),
                .b       (a_symbol[4*i +: 4]),
                .product (product[4*i +: 4])
            );
        end
    endgenerate

    // select the minimum
    always @* begin
        minimum = 7'd0;
        for (n = 0; n < NM; n = n + 1) begin
            least[n] = ~|ahead[NM*n +: NM];
            minimum = minimum | ({7{least[n]}} & a_difference[7*n +: 7]);
        end
    end

    gf_inverse u_inverse (
        .value   (a_coefficient),
        .inverse (inverse)
    );

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= a_valid;
        end
    end

    always @(posedge clk) begin
        result_slot <= a_slot;
    end

    // load the stage only while stage A holds an input
    clock_gate u_b_gate (
        .clk         (clk),
        .enable      (a_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (b_clock)
    );

    always @(posedge b_clock) begin
        b_llr <= saturated;
        b_big <= big;
        b_lower <= lower;
        b_symbol <= product;
        result_inverse <= inverse;
        result_first <= a_symbol[3:0];
        result_product <= product[3:0];
    end

    // Stage C: stable sort on the saturated LLR

    generate
        for (i = 0; i < NM; i = i + 1) begin : g_order
            // Saturated entries tie at 63 whatever their difference, so the earlier one goes first.
            for (j = 0; j < i; j = j + 1) begin : g_pair
                assign b_ahead[NM*i+j] = b_big[i] | b_lower[i*(i-1)/2+j];
                assign b_ahead[NM*j+i] = ~b_big[i] & ~b_lower[i*(i-1)/2+j];
            end

            assign b_ahead[NM*i+i] = 1'b0;
            assign b_entry[10*i +: 10] = {b_llr[6*i +: 6], b_symbol[4*i +: 4]};
        end
    endgenerate

    message_sort #(
        .NM    (NM),
        .WIDTH (10)
    ) u_sort (
        .ahead  (b_ahead),
        .entry  (b_entry),
        .sorted (b_sorted)
    );

    // drop the first LLR, which is 0
    generate
        for (i = 0; i < NM; i = i + 1) begin : g_result
            assign result_symbol[4*i +: 4] = b_sorted[10*i +: 4];
            if (i > 0) begin : g_llr
                assign result_llr[6*i +: 6] = b_sorted[10*i+4 +: 6];
            end
        end
    endgenerate

endmodule
