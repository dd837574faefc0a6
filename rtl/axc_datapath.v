module axc_datapath #(
    parameter PRED_LAGS = 2
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire [47:0] smp_data,
    input  wire        smp_valid,
    input  wire [3:0]  lms_shift_next,
    input  wire        lms_adapt_next,
    output wire [15:0] dec_level,
    output wire [39:0] dec_soft,
    output wire        dec_valid,
    output wire [23:0] residual,
    output wire        residual_valid,
    input  wire [6:0]  coef_select,
    output wire [15:0] coef_value
);

    localparam WIDTH = 20;
    localparam HISTORY = PRED_LAGS + 4;
    localparam EARLY_LAGS = PRED_LAGS - 1;
    localparam EARLY_ROWS = 12 * EARLY_LAGS;
    localparam LATE_ROWS = 6 + 12 + 1;

    // Every product carries a bias of 2^10 + 2^12 + 2^14 from the inverted sign
    // bits of its rows. The 63 units (2^-5 - 2^-11) turn the dropped low bits
    // into a floor.
    localparam integer ROW_BIAS = 63 - 4 * PRED_LAGS * 21504;
    localparam [31:0] ROW_BIAS_BITS = ROW_BIAS;
    localparam [WIDTH-1:0] CONSTANT_ROW = ROW_BIAS_BITS[WIDTH-1:0];

    genvar out_pair;
    genvar in_pair;
    genvar lag;
    genvar bank;

    // s0 port registers
    reg [47:0] sample_s1;
    reg        valid_s1;

    always @(posedge clk) begin
        sample_s1 <= smp_data;
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            valid_s1 <= 1'b0;
        else
            valid_s1 <= smp_valid;
    end

    // Both noise copies and both s3 valid bits carry keep, or synthesis folds
    // each loop copy back into its twin.
    reg                      valid_s2;
    (* keep *) reg           valid_s3;
    reg                      valid_s4;
    (* keep *) reg [HISTORY*24-1:0] noise_history;
    reg  [11:0]              sign_history;
    (* keep *) reg [23:0]    loop_noise;
    (* keep *) reg [23:0]    loop_noise_prev;
    wire [16*PRED_LAGS*16-1:0] acc_all;
    wire [3:0]               positive_next;
    wire [23:0]              noise_next;

    // copies of the s3 valid bit that select the lag-two digits, one for each
    // output pair
    (* keep *) reg [3:0] loop_select;

    always @(posedge clk) begin
        if (!core_rst_n)
            loop_select <= 4'd0;
        else
            loop_select <= {4{valid_s2}};
    end

    // The operands of s1 and of the lms update are picked a cycle early and
    // registered, so that no valid-bit select sits in front of the products or
    // the accumulators. The pick counts the valid symbols in s1 to s3, which
    // are the v2 and v3 of the next cycle plus the shift of the history at the
    // end of this one. Only lag three with all three stages full needs the
    // noise written at the end of this cycle.
    wire [1:0] in_flight = {1'b0, valid_s1} + {1'b0, valid_s2} + {1'b0, valid_s3};

    // s1 operands of lags 3 and up
    wire [12*EARLY_LAGS-1:0] early_plus_one;
    wire [12*EARLY_LAGS-1:0] early_plus_two;
    wire [12*EARLY_LAGS-1:0] early_minus_one;
    wire [12*EARLY_LAGS-1:0] early_minus_two;

    generate
        for (in_pair = 0; in_pair < 4; in_pair = in_pair + 1) begin : g_early_noise
            for (lag = 1; lag < PRED_LAGS; lag = lag + 1) begin : g_lag
                localparam SLOT = 3 * (in_pair * EARLY_LAGS + lag - 1);

                wire [5:0] newest;
                wire [5:0] newer = noise_history[(lag-1)*24 + 6*in_pair +: 6];
                wire [5:0] middle = noise_history[lag*24 + 6*in_pair +: 6];
                wire [5:0] older = noise_history[(lag+1)*24 + 6*in_pair +: 6];
                reg  [5:0] operand;

                if (lag == 1) begin : g_written
                    assign newest = noise_next[6*in_pair +: 6];
                end else begin : g_held
                    assign newest = noise_history[(lag-2)*24 + 6*in_pair +: 6];
                end

                always @(posedge clk) begin
                    if (!core_rst_n)
                        operand <= 6'd0;
                    else if (in_flight == 2'd3)
                        operand <= newest;
                    else if (in_flight == 2'd2)
                        operand <= newer;
                    else if (in_flight == 2'd1)
                        operand <= middle;
                    else
                        operand <= older;
                end

                axc_booth_encoder u_encoder (
                    .noise(operand),
                    .plus_one(early_plus_one[SLOT +: 3]),
                    .plus_two(early_plus_two[SLOT +: 3]),
                    .minus_one(early_minus_one[SLOT +: 3]),
                    .minus_two(early_minus_two[SLOT +: 3])
                );
            end
        end
    endgenerate

    // s1 products and pre-sum
    reg [4*6*WIDTH-1:0] presum_s2;
    reg [16*9-1:0]      coef_lag2_s2;
    reg [47:0]          sample_s2;

    generate
        for (out_pair = 0; out_pair < 4; out_pair = out_pair + 1) begin : g_early_sum
            wire [EARLY_ROWS*WIDTH-1:0] rows;
            wire [6*WIDTH-1:0]          reduced;

            for (in_pair = 0; in_pair < 4; in_pair = in_pair + 1) begin : g_in
                for (lag = 1; lag < PRED_LAGS; lag = lag + 1) begin : g_lag
                    localparam SLOT = 3 * (in_pair * EARLY_LAGS + lag - 1);
                    localparam ACC = ((out_pair * 4 + in_pair) * PRED_LAGS + lag) * 16;

                    axc_booth_product #(
                        .WIDTH(WIDTH)
                    ) u_product (
                        .coef(acc_all[ACC + 7 +: 9]),
                        .plus_one(early_plus_one[SLOT +: 3]),
                        .plus_two(early_plus_two[SLOT +: 3]),
                        .minus_one(early_minus_one[SLOT +: 3]),
                        .minus_two(early_minus_two[SLOT +: 3]),
                        .rows(rows[SLOT*WIDTH +: 3*WIDTH])
                    );
                end
            end

            axc_csa_tree #(
                .ROWS_IN(EARLY_ROWS),
                .ROWS_OUT(6),
                .WIDTH(WIDTH)
            ) u_tree (
                .rows_in(rows),
                .rows_out(reduced)
            );

            always @(posedge clk) begin
                presum_s2[out_pair*6*WIDTH +: 6*WIDTH] <= reduced;
            end
        end

        for (out_pair = 0; out_pair < 4; out_pair = out_pair + 1) begin : g_capture
            for (in_pair = 0; in_pair < 4; in_pair = in_pair + 1) begin : g_in
                localparam ACC = (out_pair * 4 + in_pair) * PRED_LAGS * 16;

                always @(posedge clk) begin
                    coef_lag2_s2[(out_pair*4 + in_pair)*9 +: 9] <= acc_all[ACC + 7 +: 9];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        sample_s2 <= sample_s1;
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            valid_s2 <= 1'b0;
        else
            valid_s2 <= valid_s1;
    end

    // The lag-two operand is inside the decision loop. Both loop values are
    // encoded straight from their flops, and the 2:1 select by the s3 valid
    // bit is made on the digits, once for each output pair. That takes the
    // encoders out of the loop and keeps the load of a digit to one pair.
    wire [47:0] current_digits;
    wire [47:0] previous_digits;

    generate
        for (in_pair = 0; in_pair < 4; in_pair = in_pair + 1) begin : g_lag2_noise
            axc_booth_encoder u_current (
                .noise(loop_noise[6*in_pair +: 6]),
                .plus_one(current_digits[12*in_pair +: 3]),
                .plus_two(current_digits[12*in_pair + 3 +: 3]),
                .minus_one(current_digits[12*in_pair + 6 +: 3]),
                .minus_two(current_digits[12*in_pair + 9 +: 3])
            );

            axc_booth_encoder u_previous (
                .noise(loop_noise_prev[6*in_pair +: 6]),
                .plus_one(previous_digits[12*in_pair +: 3]),
                .plus_two(previous_digits[12*in_pair + 3 +: 3]),
                .minus_one(previous_digits[12*in_pair + 6 +: 3]),
                .minus_two(previous_digits[12*in_pair + 9 +: 3])
            );
        end
    endgenerate

    // s2 compression to four rows
    reg [4*4*WIDTH-1:0] rows_s3;
    reg [47:0]          sample_s3;

    generate
        for (out_pair = 0; out_pair < 4; out_pair = out_pair + 1) begin : g_late_sum
            wire [LATE_ROWS*WIDTH-1:0] rows;
            wire [4*WIDTH-1:0]         reduced;
            wire [11:0]                sample = sample_s2[12*out_pair +: 12];
            wire [47:0]                digits = loop_select[out_pair] ? current_digits : previous_digits;

            for (in_pair = 0; in_pair < 4; in_pair = in_pair + 1) begin : g_in
                axc_booth_product #(
                    .WIDTH(WIDTH)
                ) u_product (
                    .coef(coef_lag2_s2[(out_pair*4 + in_pair)*9 +: 9]),
                    .plus_one(digits[12*in_pair +: 3]),
                    .plus_two(digits[12*in_pair + 3 +: 3]),
                    .minus_one(digits[12*in_pair + 6 +: 3]),
                    .minus_two(digits[12*in_pair + 9 +: 3]),
                    .rows(rows[3*in_pair*WIDTH +: 3*WIDTH])
                );
            end

            assign rows[12*WIDTH +: 6*WIDTH] = presum_s2[out_pair*6*WIDTH +: 6*WIDTH];
            assign rows[18*WIDTH +: WIDTH] = {{(WIDTH-18){sample[11]}}, sample, 6'd0} + CONSTANT_ROW;

            axc_csa_tree #(
                .ROWS_IN(LATE_ROWS),
                .ROWS_OUT(4),
                .WIDTH(WIDTH)
            ) u_tree (
                .rows_in(rows),
                .rows_out(reduced)
            );

            always @(posedge clk) begin
                rows_s3[out_pair*4*WIDTH +: 4*WIDTH] <= reduced;
            end
        end
    endgenerate

    always @(posedge clk) begin
        sample_s3 <= sample_s2;
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            valid_s3 <= 1'b0;
        else
            valid_s3 <= valid_s2;
    end

    // s3 add, wrap, slice and noise estimate
    wire [39:0] soft_next;

    generate
        for (out_pair = 0; out_pair < 4; out_pair = out_pair + 1) begin : g_slice
            axc_slicer u_slicer (
                .rows(rows_s3[out_pair*4*WIDTH +: 4*WIDTH]),
                .sample(sample_s3[12*out_pair +: 12]),
                .wrapped(soft_next[10*out_pair +: 10]),
                .positive(positive_next[out_pair]),
                .noise(noise_next[6*out_pair +: 6])
            );
        end
    endgenerate

    reg [39:0] soft_s4;

    always @(posedge clk) begin
        soft_s4 <= soft_next;
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            valid_s4 <= 1'b0;
        else
            valid_s4 <= valid_s3;
    end

    // noise and sign histories
    always @(posedge clk) begin
        if (!core_rst_n) begin
            noise_history <= {HISTORY*24{1'b0}};
            sign_history <= 12'd0;
        end else if (valid_s3) begin
            noise_history <= {noise_history[(HISTORY-1)*24-1:0], noise_next};
            sign_history <= {sign_history[7:0], positive_next};
        end
    end

    // newest two noise values again, read only by the lag-two encoders
    always @(posedge clk) begin
        if (!core_rst_n) begin
            loop_noise <= 24'd0;
            loop_noise_prev <= 24'd0;
        end else if (valid_s3) begin
            loop_noise <= noise_next;
            loop_noise_prev <= loop_noise;
        end
    end

    // s4 port registers
    reg [15:0] level_q;
    reg [39:0] soft_q;
    reg        valid_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            level_q <= 16'd0;
            soft_q <= 40'd0;
        end else if (valid_s4) begin
            level_q <= {soft_s4[39:36], soft_s4[29:26], soft_s4[19:16], soft_s4[9:6]};
            soft_q <= soft_s4;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= valid_s4;
    end

    assign dec_level = level_q;
    assign dec_soft = soft_q;
    assign dec_valid = valid_q;

    generate
        for (out_pair = 0; out_pair < 4; out_pair = out_pair + 1) begin : g_residual
            assign residual[6*out_pair +: 6] = {~soft_s4[10*out_pair+5], soft_s4[10*out_pair +: 5]};
        end
    endgenerate

    assign residual_valid = valid_s4;

    // lms update from symbol k-3 while symbol k is in s1
    //
    // The step and adapt fields come from copies of the tile's control register: one step
    // copy beside each shifter and one adapt copy beside each bank, each loading the
    // control-bus input in the same cycle and under the same reset as the control register,
    // so each always equals its field there. One register driving all 512 accumulator
    // inputs took four buffer stages (the tile's clock-tree run). The keep attribute holds
    // the copies apart in synthesis.
    wire [4*PRED_LAGS*16-1:0] lms_delta;
    reg  [3:0] positive_pick;

    always @* begin
        if (in_flight == 2'd3)
            positive_pick = positive_next;
        else if (in_flight == 2'd2)
            positive_pick = sign_history[3:0];
        else if (in_flight == 2'd1)
            positive_pick = sign_history[7:4];
        else
            positive_pick = sign_history[11:8];
    end

    // one copy of the sign for every accumulator, because each drives a whole adder
    (* keep *) reg [16*PRED_LAGS-1:0] lms_positive;

    always @(posedge clk) begin
        if (!core_rst_n)
            lms_positive <= {16*PRED_LAGS{1'b0}};
        else
            lms_positive <= {{4*PRED_LAGS{positive_pick[3]}}, {4*PRED_LAGS{positive_pick[2]}}, {4*PRED_LAGS{positive_pick[1]}}, {4*PRED_LAGS{positive_pick[0]}}};
    end

    generate
        for (in_pair = 0; in_pair < 4; in_pair = in_pair + 1) begin : g_delta
            for (lag = 0; lag < PRED_LAGS; lag = lag + 1) begin : g_lag
                reg  [5:0] operand;
                (* keep *) reg [3:0] shift_copy;
                wire signed [15:0] scaled = {operand, 10'd0};

                always @(posedge clk) begin
                    if (!core_rst_n)
                        shift_copy <= 4'd0;
                    else
                        shift_copy <= lms_shift_next;
                end

                always @(posedge clk) begin
                    if (!core_rst_n)
                        operand <= 6'd0;
                    else if (in_flight == 2'd3)
                        operand <= noise_history[(lag+1)*24 + 6*in_pair +: 6];
                    else if (in_flight == 2'd2)
                        operand <= noise_history[(lag+2)*24 + 6*in_pair +: 6];
                    else if (in_flight == 2'd1)
                        operand <= noise_history[(lag+3)*24 + 6*in_pair +: 6];
                    else
                        operand <= noise_history[(lag+4)*24 + 6*in_pair +: 6];
                end

                assign lms_delta[(in_pair*PRED_LAGS + lag)*16 +: 16] = scaled >>> shift_copy;
            end
        end

        for (out_pair = 0; out_pair < 4; out_pair = out_pair + 1) begin : g_bank_row
            for (in_pair = 0; in_pair < 4; in_pair = in_pair + 1) begin : g_bank
                (* keep *) reg adapt_copy;

                always @(posedge clk) begin
                    if (!core_rst_n)
                        adapt_copy <= 1'b0;
                    else
                        adapt_copy <= lms_adapt_next;
                end

                wire lms_enable = (valid_s1 & adapt_copy) | ~core_rst_n;

                axc_lms_bank #(
                    .LAGS(PRED_LAGS)
                ) u_bank (
                    .clk(clk),
                    .core_rst_n(core_rst_n),
                    .scan_en(scan_en),
                    .enable(lms_enable),
                    .positive(lms_positive[(4*out_pair + in_pair)*PRED_LAGS +: PRED_LAGS]),
                    .delta(lms_delta[in_pair*PRED_LAGS*16 +: PRED_LAGS*16]),
                    .acc(acc_all[(out_pair*4 + in_pair)*PRED_LAGS*16 +: PRED_LAGS*16])
                );
            end
        end
    endgenerate

    // coefficient read-back, zero above the last lag
    wire [128*16-1:0] coef_table;

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_table
            for (lag = 0; lag < 8; lag = lag + 1) begin : g_lag
                if (lag < PRED_LAGS) begin : g_used
                    assign coef_table[(bank*8 + lag)*16 +: 16] = acc_all[(bank*PRED_LAGS + lag)*16 +: 16];
                end else begin : g_empty
                    assign coef_table[(bank*8 + lag)*16 +: 16] = 16'd0;
                end
            end
        end
    endgenerate

    assign coef_value = coef_table[coef_select*16 +: 16];

endmodule
