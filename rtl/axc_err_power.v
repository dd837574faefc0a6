module axc_err_power (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [23:0] residual,
    input  wire        residual_valid,
    input  wire [2:0]  window,
    input  wire        restart,
    output reg  [43:0] power
);

    function [10:0] square;
        input [5:0] value;
        reg [5:0] magnitude;
        begin
            magnitude = value[5] ? 6'd0 - value : value;
            square = {5'd0, magnitude} * {5'd0, magnitude};
        end
    endfunction

    function [10:0] mean;
        input [17:0] value;
        input [2:0]  amount;
        begin
            case (amount)
                3'd0:    mean = value[10:0];
                3'd1:    mean = value[11:1];
                3'd2:    mean = value[12:2];
                3'd3:    mean = value[13:3];
                3'd4:    mean = value[14:4];
                3'd5:    mean = value[15:5];
                3'd6:    mean = value[16:6];
                default: mean = value[17:7];
            endcase
        end
    endfunction

    integer pair;

    // squares of the symbol leaving s3
    reg [43:0] square_q;
    reg        square_valid;

    always @(posedge clk) begin
        for (pair = 0; pair < 4; pair = pair + 1)
            square_q[11*pair +: 11] <= square(residual[6*pair +: 6]);
    end

    // a symbol presented in the cycle of an ERR_CONFIG write belongs to neither window
    always @(posedge clk) begin
        if (!rst_n)
            square_valid <= 1'b0;
        else
            square_valid <= residual_valid & ~restart;
    end

    // window sums
    reg  [95:0] sum;
    reg  [12:0] count;
    reg  [95:0] sum_next;
    wire [12:0] last_count = {window == 3'd7, window >= 3'd6, window >= 3'd5, window >= 3'd4,
                              window >= 3'd3, window >= 3'd2, window >= 3'd1, 6'b111111};
    wire        window_end = square_valid & (count == last_count);

    always @* begin
        for (pair = 0; pair < 4; pair = pair + 1)
            sum_next[24*pair +: 24] = sum[24*pair +: 24] + {13'd0, square_q[11*pair +: 11]};
    end

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            sum <= 96'd0;
            count <= 13'd0;
        end else if (window_end) begin
            sum <= 96'd0;
            count <= 13'd0;
        end else if (square_valid) begin
            sum <= sum_next;
            count <= count + 13'd1;
        end
    end

    // a window that ends as ERR_CONFIG is written is still stored, with its own length
    reg [71:0] total;
    reg [2:0]  total_window;
    reg        total_valid;

    always @(posedge clk) begin
        for (pair = 0; pair < 4; pair = pair + 1)
            total[18*pair +: 18] <= sum_next[24*pair + 6 +: 18];
        total_window <= window;
    end

    always @(posedge clk) begin
        if (!rst_n)
            total_valid <= 1'b0;
        else
            total_valid <= window_end;
    end

    // mean over the window
    always @(posedge clk) begin
        if (!rst_n) begin
            power <= 44'd0;
        end else if (total_valid) begin
            for (pair = 0; pair < 4; pair = pair + 1)
                power[11*pair +: 11] <= mean(total[18*pair +: 18], total_window);
        end
    end

endmodule
