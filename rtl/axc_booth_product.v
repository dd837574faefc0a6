module axc_booth_product #(
    parameter WIDTH = 20
) (
    input  wire [8:0]         coef,
    input  wire [2:0]         plus_one,
    input  wire [2:0]         plus_two,
    input  wire [2:0]         minus_one,
    input  wire [2:0]         minus_two,
    output wire [3*WIDTH-1:0] rows
);

    // negative multiples are built as ~(c - 1) and ~(2c - 1), so no row needs
    // a separate +1 bit
    wire [9:0] coef_less = {coef[8], coef} - 10'd1;

    wire [10:0] times_plus_one = {{2{coef[8]}}, coef};
    wire [10:0] times_plus_two = {coef[8], coef, 1'b0};
    wire [10:0] times_minus_one = ~{coef_less[9], coef_less};
    wire [10:0] times_minus_two = {~coef_less, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 3; digit = digit + 1) begin : g_digit
            wire [10:0] partial = ({11{plus_one[digit]}} & times_plus_one)
                                | ({11{plus_two[digit]}} & times_plus_two)
                                | ({11{minus_one[digit]}} & times_minus_one)
                                | ({11{minus_two[digit]}} & times_minus_two);

            // sign bit inverted, which adds 2^10 to the row and is taken
            // back by the constant row
            wire [WIDTH-1:0] biased = {{(WIDTH-11){1'b0}}, ~partial[10], partial[9:0]};

            assign rows[digit*WIDTH +: WIDTH] = biased << (2 * digit);
        end
    endgenerate

endmodule
