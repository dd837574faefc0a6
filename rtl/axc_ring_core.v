module axc_ring_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request,
    input  wire        write,
    input  wire [7:0]  address,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0] write_data,
    // verilator lint_on UNUSEDSIGNAL
    output reg         ack,
    output reg         ready,
    output reg  [15:0] hold,
    input  wire [43:0] power,
    input  wire [7:0]  slot,
    input  wire [15:0] coef_value,
    output reg  [2:0]  window,
    output wire        restart
);

    localparam ADDR_ERR_CONFIG = 8'h04;

    wire request_sync;

    axc_sync u_request_sync (
        .clk(clk),
        .data_in(request),
        .data_out(request_sync)
    );

    // ready follows every core reset after 16 cycles
    reg [3:0] ready_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            ready_count <= 4'd0;
        end else if (!ready) begin
            ready_count <= ready_count + 4'd1;
            if (ready_count == 4'd15)
                ready <= 1'b1;
        end
    end

    // armed waits for ready as well, so that a request raised on a stale ready
    // just after a core reset is not served after the node has answered status 1
    reg  armed;
    wire serve = request_sync & ~ack & armed & ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
            armed <= 1'b0;
        end else if (serve) begin
            ack <= 1'b1;
            armed <= 1'b0;
        end else if (!request_sync && ready) begin
            ack <= 1'b0;
            armed <= 1'b1;
        end
    end

    // register read
    reg [15:0] read_data;

    always @* begin
        if (address[7]) begin
            read_data = coef_value;
        end else begin
            case (address[6:0])
                7'h00:   read_data = {5'd0, power[10:0]};
                7'h01:   read_data = {5'd0, power[21:11]};
                7'h02:   read_data = {5'd0, power[32:22]};
                7'h03:   read_data = {5'd0, power[43:33]};
                7'h04:   read_data = {13'd0, window};
                7'h05:   read_data = {8'd0, slot};
                default: read_data = 16'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (serve && !write)
            hold <= read_data;
    end

    // register write
    assign restart = serve & write & (address == ADDR_ERR_CONFIG);

    always @(posedge clk) begin
        if (!rst_n)
            window <= 3'd4;
        else if (restart)
            window <= write_data[2:0];
    end

endmodule
