module axc_sequencer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       done,
    input  wire       restart,
    output wire [7:0] slot
);

    localparam IDLE     = 2'd0;
    localparam TRAINING = 2'd1;
    localparam TRACKING = 2'd2;

    reg [1:0] state;
    reg [3:0] step;
    reg [9:0] timer;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 4'd6;
            timer <= 10'd0;
        end else if (restart) begin
            state <= TRAINING;
            step <= 4'd6;
            timer <= 10'd0;
        end else if (done && state != IDLE) begin
            state <= TRACKING;
            timer <= 10'd0;
        end else if (state == TRACKING && step < 4'd12) begin
            if (timer == 10'd1023) begin
                step <= step + 4'd1;
                timer <= 10'd0;
            end else begin
                timer <= timer + 10'd1;
            end
        end
    end

    assign slot = {3'b000, state != IDLE, step};

endmodule
