module axc_lms_bank #(
    parameter LAGS = 3
) (
    input  wire               clk,
    input  wire               core_rst_n,
    input  wire               scan_en,
    input  wire               enable,
    input  wire [LAGS-1:0]    positive,
    input  wire [LAGS*16-1:0] delta,
    output wire [LAGS*16-1:0] acc
);

    wire gated_clk;

    axc_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
    );

    genvar lag;
    generate
        for (lag = 0; lag < LAGS; lag = lag + 1) begin : g_lag
            reg  [15:0] value;
            wire [16:0] step = {delta[lag*16+15], delta[lag*16 +: 16]};
            wire [16:0] addend = positive[lag] ? step : ~step;

            // the carry-in rides in bit 0 so the sum stays a single two-input adder
            wire [17:0] wide = {value[15], value, 1'b1} + {addend, ~positive[lag]};
            wire [16:0] sum = wide[17:1];

            wire        overflow = sum[16] ^ sum[15];
            wire [15:0] limited = overflow ? {sum[16], {15{~sum[16]}}} : sum[15:0];

            always @(posedge gated_clk) begin
                if (!core_rst_n)
                    value <= 16'd0;
                else
                    value <= limited;
            end

            assign acc[lag*16 +: 16] = value;
        end
    endgenerate

endmodule
