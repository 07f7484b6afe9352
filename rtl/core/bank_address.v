// Bank addresses of one access
module bank_address (
    input  wire [2:0]  column,
    input  wire [5:0]  base,
    input  wire [7:0]  check_word,
    input  wire        region,
    output wire [63:0] address
);

    wire [3:0] quarter;
    wire [3:0] quarter_next;
    wire [3:0] wraps;

    assign quarter = base[5:2];
    assign quarter_next = base[5:2] + 4'd1;

    // Banks below the base offset hold positions of the next quarter
    assign wraps = {1'b0, &base[1:0], base[1], |base[1:0]};

    genvar beta;
    generate
        for (beta = 0; beta < 4; beta = beta + 1) begin : g_bank
            wire [7:0] posterior_word;

            assign posterior_word = {region, region, column[2:1], wraps[beta] ? quarter_next : quarter};

            assign address[8 * beta +: 8] = column[0] ? check_word : posterior_word;
            assign address[8 * (beta + 4) +: 8] = column[0] ? posterior_word : check_word;
        end
    endgenerate

endmodule
