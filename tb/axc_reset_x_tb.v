`timescale 1ns/1ps

module axc_reset_x_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg scan_en = 1'b0;
    reg [16:0] ring_in = 17'd0;
    reg [575:0] smp_data = 576'd0;
    reg [11:0] smp_valid = 12'd0;
    reg [11:0] trn_done = 12'd0;
    reg [11:0] trn_restart = 12'd0;
    reg [143:0] host_in = 144'd0;
    reg [8:0] scan_in = 9'd0;

    wire [16:0] ring_out;
    wire [191:0] dec_level;
    wire [479:0] dec_soft;
    wire [11:0] dec_valid;
    wire [143:0] host_out;
    wire [8:0] scan_out;

    integer errors = 0;

    axc_array dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .trn_done(trn_done),
        .trn_restart(trn_restart),
        .dec_level(dec_level),
        .dec_soft(dec_soft),
        .dec_valid(dec_valid),
        .host_in(host_in),
        .host_out(host_out),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #0.5 clk = ~clk;

    initial begin
        #1.37;
        forever #2.5 ring_clk = ~ring_clk;
    end

    // control outputs only: host_out is the host interface's data and has no reset
    task check_outputs;
        input [255:0] when;
        begin
            if (^dec_valid === 1'bx) begin
                $display("unknown dec_valid %b %0s", dec_valid, when);
                errors = errors + 1;
            end
            if (^dec_level === 1'bx) begin
                $display("unknown dec_level %0s", when);
                errors = errors + 1;
            end
            if (^dec_soft === 1'bx) begin
                $display("unknown dec_soft %0s", when);
                errors = errors + 1;
            end
            if (^ring_out === 1'bx) begin
                $display("unknown ring_out %b %0s", ring_out, when);
                errors = errors + 1;
            end
            if (^scan_out === 1'bx) begin
                $display("unknown scan_out %0s", when);
                errors = errors + 1;
            end
        end
    endtask

    // both resets held for the minimum the specification allows plus margin
    initial begin
        #30;
        check_outputs("in reset");
        rst_n = 1'b1;
        #2.2;
        ring_rst_n = 1'b1;
        repeat (60) @(posedge clk);
        check_outputs("after reset");
        @(negedge clk);
        trn_restart = 12'hfff;
        @(negedge clk);
        trn_restart = 12'h000;
        repeat (40) @(posedge clk);
        check_outputs("after training start");
        @(negedge clk);
        smp_data = {48{12'h030}};
        smp_valid = 12'hfff;
        repeat (20) @(negedge clk);
        smp_valid = 12'h000;
        repeat (10) @(posedge clk);
        check_outputs("after the first symbols");
        if (errors == 0)
            $display("RESET-X PASS");
        else
            $display("RESET-X FAIL %0d", errors);
        $finish;
    end

endmodule
