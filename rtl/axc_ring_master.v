module axc_ring_master (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire [16:0] west_in,
    output reg  [16:0] west_out,
    output reg  [16:0] east_out,
    input  wire [16:0] east_in
);

    // west port requests
    reg [16:0] west_q;
    reg        west_after_header;
    reg        pass_data;
    reg        outstanding;
    reg        overrun;
    reg [3:0]  hops;
    reg [7:0]  address;

    wire west_request = west_q[16] & ~west_after_header & ~west_q[15];
    wire accept = west_request & ~outstanding;
    wire drop = west_request & outstanding;

    // replies from the return ring
    reg  east_after_header;
    reg  reply_data;
    reg  returned;
    wire east_header = east_in[16] & ~east_after_header;
    wire reply = east_header & outstanding;
    wire [1:0] status = east_in[15] ? east_in[14:13] : 2'd2;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            west_q <= 17'd0;
            west_after_header <= 1'b0;
            pass_data <= 1'b0;
            east_out <= 17'd0;
            east_after_header <= 1'b0;
            reply_data <= 1'b0;
            west_out <= 17'd0;
            outstanding <= 1'b0;
            overrun <= 1'b0;
        end else begin
            west_q <= west_in;
            west_after_header <= west_q[16] & ~west_after_header;
            pass_data <= accept;
            if (accept)
                east_out <= west_q;
            else if (pass_data)
                east_out <= {1'b0, west_q[15:0]};
            else
                east_out <= 17'd0;

            east_after_header <= east_header;
            reply_data <= reply;
            if (reply)
                west_out <= {2'b11, status, overrun, hops, address};
            else if (reply_data)
                west_out <= {1'b0, returned ? 16'd0 : east_in[15:0]};
            else
                west_out <= 17'd0;

            if (accept)
                outstanding <= 1'b1;
            else if (reply)
                outstanding <= 1'b0;

            if (drop)
                overrun <= 1'b1;
            else if (reply)
                overrun <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (accept) begin
            hops <= west_q[14:11];
            address <= west_q[7:0];
        end
        if (reply)
            returned <= ~east_in[15];
    end

endmodule
