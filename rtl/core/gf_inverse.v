// GF(16) inverse

module gf_inverse (
    input  wire [3:0] value,
    output reg  [3:0] inverse
);

    // look up the inverse for x^4 + x + 1, giving 0 for 0
    always @* begin
        case (value)
            4'd1:    inverse = 4'd1;
            4'd2:    inverse = 4'd9;
            4'd3:    inverse = 4'd14;
            4'd4:    inverse = 4'd13;
            4'd5:    inverse = 4'd11;
            4'd6:    inverse = 4'd7;
            4'd7:    inverse = 4'd6;
            4'd8:    inverse = 4'd15;
            4'd9:    inverse = 4'd2;
            4'd10:   inverse = 4'd12;
            4'd11:   inverse = 4'd5;
            4'd12:   inverse = 4'd10;
            4'd13:   inverse = 4'd4;
            4'd14:   inverse = 4'd3;
            4'd15:   inverse = 4'd8;
            default: inverse = 4'd0;
        endcase
    end

endmodule
