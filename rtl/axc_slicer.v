module axc_slicer (
    input  wire [79:0] rows,
    input  wire [11:0] sample,
    output wire [9:0]  wrapped,
    output wire        positive,
    output wire [5:0]  noise
);

    wire [39:0] pair;

    axc_csa_tree #(
        .ROWS_IN(4),
        .ROWS_OUT(2),
        .WIDTH(20)
    ) u_tree (
        .rows_in(rows),
        .rows_out(pair)
    );

    wire [19:0] sum_row = pair[19:0];
    wire [19:0] carry_row = pair[39:20];

    // y = x - p (units of 2^-5) sits at bits 19:6 and only bits 15:6 are added out
    wire [15:0] total = sum_row[15:0] + carry_row[15:0];
    wire        low_carry = total[12] ^ sum_row[12] ^ carry_row[12];

    assign wrapped = total[15:6];
    assign positive = total[11];

    // high bits of x - 32, ready before the rows
    wire [7:0] sample_high = {{2{sample[11]}}, sample[11:6]};
    wire [7:0] base = sample_high - {7'd0, ~sample[5]};
    wire [7:0] base_negated = ~base + 8'd1;

    // The saturation compares the high bits of y (bits 19:12 of the rows) with
    // those of x - 32 straight from the two rows, in parallel with the carry
    // out of the low twelve bits, and picks the outcome with that carry last.
    wire [7:0] high_sum = sum_row[19:12];
    wire [7:0] high_carry = carry_row[19:12];
    wire [7:0] gap_sum = high_sum ^ high_carry ^ base_negated;
    wire [7:0] gap_carry = (high_sum & high_carry) | (high_sum & base_negated) | (high_carry & base_negated);
    wire [7:0] gap = gap_sum + {gap_carry[6:0], 1'b0};

    wire gap_negative = gap[7];
    wire gap_zero = gap == 8'd0;
    wire gap_one = gap == 8'd1;
    wire gap_minus_one = gap == 8'hff;

    wire above = low_carry ? (gap_negative & ~gap_minus_one) : gap_negative;
    wire in_upper = low_carry ? gap_minus_one : gap_zero;
    wire in_lower = low_carry ? gap_zero : gap_one;

    // bits 5:0 of the estimate come from the sample alone
    wire [5:0] narrow = {in_lower, ~sample[5], sample[4:1]};
    wire [5:0] clamped = above ? 6'b011111 : 6'b100000;

    assign noise = (in_upper | in_lower) ? narrow : clamped;

endmodule
