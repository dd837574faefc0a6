module axc_booth_encoder (
    input  wire [5:0] noise,
    output wire [2:0] plus_one,
    output wire [2:0] plus_two,
    output wire [2:0] minus_one,
    output wire [2:0] minus_two
);

    // the digits are negated so that every product enters the sum as -c*n
    wire [6:0] window = {noise, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 3; digit = digit + 1) begin : g_digit
            wire low = window[2*digit];
            wire mid = window[2*digit+1];
            wire high = window[2*digit+2];

            assign plus_one[digit] = high & (mid ^ low);
            assign plus_two[digit] = high & ~mid & ~low;
            assign minus_one[digit] = ~high & (mid ^ low);
            assign minus_two[digit] = ~high & mid & low;
        end
    endgenerate

endmodule
