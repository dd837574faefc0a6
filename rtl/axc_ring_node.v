module axc_ring_node (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire [16:0] ring_in,
    output reg  [16:0] ring_out,
    input  wire [16:0] ring_ret_in,
    output reg  [16:0] ring_ret_out,
    output reg         request,
    output reg         write,
    output reg  [7:0]  address,
    output reg  [15:0] write_data,
    input  wire        ack,
    input  wire        ready,
    input  wire [15:0] hold
);

    localparam IDLE         = 3'd0;
    localparam DATA         = 3'd1;
    localparam REQUEST      = 3'd2;
    localparam WAIT_FALL    = 3'd3;
    localparam REPLY_HEADER = 3'd4;
    localparam REPLY_DATA   = 3'd5;

    wire ack_sync;
    wire ready_sync;

    axc_sync u_ack_sync (
        .clk(ring_clk),
        .data_in(ack),
        .data_out(ack_sync)
    );

    axc_sync u_ready_sync (
        .clk(ring_clk),
        .data_in(ready),
        .data_out(ready_sync)
    );

    // outbound ring
    reg  after_header;
    reg  drop_data;
    wire header = ring_in[16] & ~after_header;
    wire is_request = header & ~ring_in[15];
    wire take = is_request & (ring_in[14:11] == 4'd0);

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            ring_out <= 17'd0;
            after_header <= 1'b0;
            drop_data <= 1'b0;
        end else begin
            after_header <= header;
            drop_data <= take;
            if (take || drop_data)
                ring_out <= 17'd0;
            else if (is_request)
                ring_out <= {ring_in[16:15], ring_in[14:11] - 4'd1, ring_in[10:0]};
            else
                ring_out <= ring_in;
        end
    end

    // request handshake
    reg [2:0]  state;
    reg        busy;
    reg [15:0] reply_data;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            busy <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        busy <= ack_sync;
                        state <= DATA;
                    end
                end
                DATA: begin
                    if (busy || ack_sync || !ready_sync) begin
                        busy <= 1'b1;
                        state <= REPLY_HEADER;
                    end else begin
                        request <= 1'b1;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (ack_sync) begin
                        request <= 1'b0;
                        state <= WAIT_FALL;
                    end else if (!ready_sync) begin
                        request <= 1'b0;
                        busy <= 1'b1;
                        state <= REPLY_HEADER;
                    end
                end
                WAIT_FALL: begin
                    if (!ack_sync)
                        state <= REPLY_HEADER;
                end
                REPLY_HEADER: begin
                    state <= REPLY_DATA;
                end
                REPLY_DATA: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // address and write data move only while request and ack_sync are both low
    always @(posedge ring_clk) begin
        if (state == IDLE && take && !ack_sync) begin
            write <= ring_in[10];
            address <= ring_in[7:0];
        end
        if (state == DATA && !busy && !ack_sync)
            write_data <= ring_in[15:0];
        if (state == REQUEST && ack_sync)
            reply_data <= write ? write_data : hold;
    end

    // return ring with reply insertion
    always @(posedge ring_clk) begin
        if (!rst_n)
            ring_ret_out <= 17'd0;
        else if (state == REPLY_HEADER)
            ring_ret_out <= {2'b11, 1'b0, busy, 13'd0};
        else if (state == REPLY_DATA)
            ring_ret_out <= {1'b0, busy ? 16'd0 : reply_data};
        else
            ring_ret_out <= ring_ret_in;
    end

endmodule
