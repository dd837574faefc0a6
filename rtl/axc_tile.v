module axc_tile #(parameter PRED_LAGS = 2) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire [47:0]  smp_data,
    input  wire         smp_valid,
    output wire [15:0]  dec_level,
    output wire [39:0]  dec_soft,
    output wire         dec_valid,
    input  wire [143:0] host_in,
    output wire [143:0] host_out,
    input  wire [95:0]  ctl_in,
    output wire [95:0]  ctl_out,
    input  wire [16:0]  ring_in,
    output wire [16:0]  ring_out,
    input  wire [16:0]  ring_ret_in,
    output wire [16:0]  ring_ret_out,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [8:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [8:0]   scan_out
);

    // local resets
    wire core_rst_n;
    wire ring_reset_n;

    axc_reset_sync u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .rst_sync_n(core_rst_n)
    );

    axc_reset_sync u_ring_reset (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .rst_sync_n(ring_reset_n)
    );

    // control bus
    reg [95:0] ctl_q;

    always @(posedge clk) begin
        if (!core_rst_n)
            ctl_q <= 96'd0;
        else
            ctl_q <= ctl_in;
    end

    assign ctl_out = {ctl_q[7:0], ctl_q[95:8]};

    // host transmit bus
    reg [143:0] host_q;

    always @(posedge clk) begin
        host_q <= host_in;
    end

    assign host_out = host_q;

    // datapath
    wire [23:0] residual;
    wire        residual_valid;
    wire [7:0]  address;
    wire [15:0] coef_value;

    axc_datapath #(.PRED_LAGS(PRED_LAGS)) u_datapath (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .lms_shift_next(ctl_in[3:0]),
        .lms_adapt_next(ctl_in[4]),
        .dec_level(dec_level),
        .dec_soft(dec_soft),
        .dec_valid(dec_valid),
        .residual(residual),
        .residual_valid(residual_valid),
        .coef_select(address[6:0]),
        .coef_value(coef_value)
    );

    // error power
    wire [2:0]  window;
    wire        restart;
    wire [43:0] power;

    axc_err_power u_err_power (
        .clk(clk),
        .rst_n(core_rst_n),
        .residual(residual),
        .residual_valid(residual_valid),
        .window(window),
        .restart(restart),
        .power(power)
    );

    // ring crossing
    wire        request;
    wire        write;
    wire [15:0] write_data;
    wire        ack;
    wire        ready;
    wire [15:0] hold;

    axc_ring_core u_ring_core (
        .clk(clk),
        .rst_n(core_rst_n),
        .request(request),
        .write(write),
        .address(address),
        .write_data(write_data),
        .ack(ack),
        .ready(ready),
        .hold(hold),
        .power(power),
        .slot(ctl_q[7:0]),
        .coef_value(coef_value),
        .window(window),
        .restart(restart)
    );

    axc_ring_node u_ring_node (
        .ring_clk(ring_clk),
        .rst_n(ring_reset_n),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .ring_ret_in(ring_ret_in),
        .ring_ret_out(ring_ret_out),
        .request(request),
        .write(write),
        .address(address),
        .write_data(write_data),
        .ack(ack),
        .ready(ready),
        .hold(hold)
    );

    assign scan_out = 9'd0;

endmodule
