// GF(16) multiplier

module gf_multiply (
    input  wire [3:0] a,
    input  wire [3:0] b,
    output wire [3:0] product
);

    wire [6:0] partial;

    // form the carry-less product
    assign partial[0] = a[0] & b[0];
    assign partial[1] = (a[0] & b[1]) ^ (a[1] & b[0]);
    assign partial[2] = (a[0] & b[2]) ^ (a[1] & b[1]) ^ (a[2] & b[0]);
    assign partial[3] = (a[0] & b[3]) ^ (a[1] & b[2]) ^ (a[2] & b[1]) ^ (a[3] & b[0]);
    assign partial[4] = (a[1] & b[3]) ^ (a[2] & b[2]) ^ (a[3] & b[1]);
    assign partial[5] = (a[2] & b[3]) ^ (a[3] & b[2]);
    assign partial[6] = a[3] & b[3];

    // reduce by x^4 + x + 1
    assign product[0] = partial[0] ^ partial[4];
    assign product[1] = partial[1] ^ partial[4] ^ partial[5];
    assign product[2] = partial[2] ^ partial[5] ^ partial[6];
    assign product[3] = partial[3] ^ partial[6];

endmodule
