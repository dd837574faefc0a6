module axc_array (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire [16:0]  ring_in,
    output wire [16:0]  ring_out,
    input  wire [575:0] smp_data,
    input  wire [11:0]  smp_valid,
    input  wire [11:0]  trn_done,
    input  wire [11:0]  trn_restart,
    output wire [191:0] dec_level,
    output wire [479:0] dec_soft,
    output wire [11:0]  dec_valid,
    input  wire [143:0] host_in,
    output wire [143:0] host_out,
    input  wire [8:0]   scan_in,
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

    // training events
    reg [11:0] done_q;
    reg [11:0] restart_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            done_q <= 12'd0;
            restart_q <= 12'd0;
        end else begin
            done_q <= trn_done;
            restart_q <= trn_restart;
        end
    end

    // sequencers
    wire [95:0] slots;

    axc_sequencer u_seq_0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[0]),
        .restart(restart_q[0]),
        .slot(slots[7:0])
    );

    axc_sequencer u_seq_1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[1]),
        .restart(restart_q[1]),
        .slot(slots[15:8])
    );

    axc_sequencer u_seq_2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[2]),
        .restart(restart_q[2]),
        .slot(slots[23:16])
    );

    axc_sequencer u_seq_3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[3]),
        .restart(restart_q[3]),
        .slot(slots[31:24])
    );

    axc_sequencer u_seq_4 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[4]),
        .restart(restart_q[4]),
        .slot(slots[39:32])
    );

    axc_sequencer u_seq_5 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[5]),
        .restart(restart_q[5]),
        .slot(slots[47:40])
    );

    axc_sequencer u_seq_6 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[6]),
        .restart(restart_q[6]),
        .slot(slots[55:48])
    );

    axc_sequencer u_seq_7 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[7]),
        .restart(restart_q[7]),
        .slot(slots[63:56])
    );

    axc_sequencer u_seq_8 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[8]),
        .restart(restart_q[8]),
        .slot(slots[71:64])
    );

    axc_sequencer u_seq_9 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[9]),
        .restart(restart_q[9]),
        .slot(slots[79:72])
    );

    axc_sequencer u_seq_10 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[10]),
        .restart(restart_q[10]),
        .slot(slots[87:80])
    );

    axc_sequencer u_seq_11 (
        .clk(clk),
        .rst_n(core_rst_n),
        .done(done_q[11]),
        .restart(restart_q[11]),
        .slot(slots[95:88])
    );

    // control bus source
    //
    // A sequencer sits by its port's pins, up to 830 um from the source beside tile 0, which
    // is more than one cycle of wire at the slow corner (the array's global-route run). Each
    // slot therefore passes a register stage of its own, which the placer puts between the
    // two, ahead of the source register.
    reg [95:0] slot_stage;
    reg [95:0] ctl_source;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            slot_stage <= 96'd0;
            ctl_source <= 96'd0;
        end else begin
            slot_stage <= slots;
            ctl_source <= slot_stage;
        end
    end

    // ring master
    wire [16:0] ring_east;
    wire [16:0] ring_return;

    axc_ring_master u_ring_master (
        .ring_clk(ring_clk),
        .rst_n(ring_reset_n),
        .west_in(ring_in),
        .west_out(ring_out),
        .east_out(ring_east),
        .east_in(ring_return)
    );

    // tiles
    wire [143:0] host_0, host_1, host_2, host_3, host_4, host_5, host_6, host_7, host_8, host_9, host_10;
    wire [95:0]  ctl_0, ctl_1, ctl_2, ctl_3, ctl_4, ctl_5, ctl_6, ctl_7, ctl_8, ctl_9, ctl_10;
    wire [16:0]  ring_0, ring_1, ring_2, ring_3, ring_4, ring_5, ring_6, ring_7, ring_8, ring_9, ring_10, ring_11;
    wire [16:0]  ring_ret_1, ring_ret_2, ring_ret_3, ring_ret_4, ring_ret_5, ring_ret_6, ring_ret_7, ring_ret_8,
                 ring_ret_9, ring_ret_10, ring_ret_11;
    wire [8:0]   scan_0, scan_1, scan_2, scan_3, scan_4, scan_5, scan_6, scan_7, scan_8, scan_9, scan_10;

    axc_tile u_tile_0 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[47:0]),
        .smp_valid(smp_valid[0]),
        .dec_level(dec_level[15:0]),
        .dec_soft(dec_soft[39:0]),
        .dec_valid(dec_valid[0]),
        .host_in(host_in),
        .host_out(host_0),
        .ctl_in(ctl_source),
        .ctl_out(ctl_0),
        .ring_in(ring_east),
        .ring_out(ring_0),
        .ring_ret_in(ring_ret_1),
        .ring_ret_out(ring_return),
        .scan_in(scan_in),
        .scan_out(scan_0)
    );

    axc_tile u_tile_1 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[95:48]),
        .smp_valid(smp_valid[1]),
        .dec_level(dec_level[31:16]),
        .dec_soft(dec_soft[79:40]),
        .dec_valid(dec_valid[1]),
        .host_in(host_0),
        .host_out(host_1),
        .ctl_in(ctl_0),
        .ctl_out(ctl_1),
        .ring_in(ring_0),
        .ring_out(ring_1),
        .ring_ret_in(ring_ret_2),
        .ring_ret_out(ring_ret_1),
        .scan_in(scan_0),
        .scan_out(scan_1)
    );

    axc_tile u_tile_2 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[143:96]),
        .smp_valid(smp_valid[2]),
        .dec_level(dec_level[47:32]),
        .dec_soft(dec_soft[119:80]),
        .dec_valid(dec_valid[2]),
        .host_in(host_1),
        .host_out(host_2),
        .ctl_in(ctl_1),
        .ctl_out(ctl_2),
        .ring_in(ring_1),
        .ring_out(ring_2),
        .ring_ret_in(ring_ret_3),
        .ring_ret_out(ring_ret_2),
        .scan_in(scan_1),
        .scan_out(scan_2)
    );

    axc_tile u_tile_3 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[191:144]),
        .smp_valid(smp_valid[3]),
        .dec_level(dec_level[63:48]),
        .dec_soft(dec_soft[159:120]),
        .dec_valid(dec_valid[3]),
        .host_in(host_2),
        .host_out(host_3),
        .ctl_in(ctl_2),
        .ctl_out(ctl_3),
        .ring_in(ring_2),
        .ring_out(ring_3),
        .ring_ret_in(ring_ret_4),
        .ring_ret_out(ring_ret_3),
        .scan_in(scan_2),
        .scan_out(scan_3)
    );

    axc_tile u_tile_4 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[239:192]),
        .smp_valid(smp_valid[4]),
        .dec_level(dec_level[79:64]),
        .dec_soft(dec_soft[199:160]),
        .dec_valid(dec_valid[4]),
        .host_in(host_3),
        .host_out(host_4),
        .ctl_in(ctl_3),
        .ctl_out(ctl_4),
        .ring_in(ring_3),
        .ring_out(ring_4),
        .ring_ret_in(ring_ret_5),
        .ring_ret_out(ring_ret_4),
        .scan_in(scan_3),
        .scan_out(scan_4)
    );

    axc_tile u_tile_5 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[287:240]),
        .smp_valid(smp_valid[5]),
        .dec_level(dec_level[95:80]),
        .dec_soft(dec_soft[239:200]),
        .dec_valid(dec_valid[5]),
        .host_in(host_4),
        .host_out(host_5),
        .ctl_in(ctl_4),
        .ctl_out(ctl_5),
        .ring_in(ring_4),
        .ring_out(ring_5),
        .ring_ret_in(ring_ret_6),
        .ring_ret_out(ring_ret_5),
        .scan_in(scan_4),
        .scan_out(scan_5)
    );

    axc_tile u_tile_6 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[335:288]),
        .smp_valid(smp_valid[6]),
        .dec_level(dec_level[111:96]),
        .dec_soft(dec_soft[279:240]),
        .dec_valid(dec_valid[6]),
        .host_in(host_5),
        .host_out(host_6),
        .ctl_in(ctl_5),
        .ctl_out(ctl_6),
        .ring_in(ring_5),
        .ring_out(ring_6),
        .ring_ret_in(ring_ret_7),
        .ring_ret_out(ring_ret_6),
        .scan_in(scan_5),
        .scan_out(scan_6)
    );

    axc_tile u_tile_7 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[383:336]),
        .smp_valid(smp_valid[7]),
        .dec_level(dec_level[127:112]),
        .dec_soft(dec_soft[319:280]),
        .dec_valid(dec_valid[7]),
        .host_in(host_6),
        .host_out(host_7),
        .ctl_in(ctl_6),
        .ctl_out(ctl_7),
        .ring_in(ring_6),
        .ring_out(ring_7),
        .ring_ret_in(ring_ret_8),
        .ring_ret_out(ring_ret_7),
        .scan_in(scan_6),
        .scan_out(scan_7)
    );

    axc_tile u_tile_8 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[431:384]),
        .smp_valid(smp_valid[8]),
        .dec_level(dec_level[143:128]),
        .dec_soft(dec_soft[359:320]),
        .dec_valid(dec_valid[8]),
        .host_in(host_7),
        .host_out(host_8),
        .ctl_in(ctl_7),
        .ctl_out(ctl_8),
        .ring_in(ring_7),
        .ring_out(ring_8),
        .ring_ret_in(ring_ret_9),
        .ring_ret_out(ring_ret_8),
        .scan_in(scan_7),
        .scan_out(scan_8)
    );

    axc_tile u_tile_9 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[479:432]),
        .smp_valid(smp_valid[9]),
        .dec_level(dec_level[159:144]),
        .dec_soft(dec_soft[399:360]),
        .dec_valid(dec_valid[9]),
        .host_in(host_8),
        .host_out(host_9),
        .ctl_in(ctl_8),
        .ctl_out(ctl_9),
        .ring_in(ring_8),
        .ring_out(ring_9),
        .ring_ret_in(ring_ret_10),
        .ring_ret_out(ring_ret_9),
        .scan_in(scan_8),
        .scan_out(scan_9)
    );

    axc_tile u_tile_10 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[527:480]),
        .smp_valid(smp_valid[10]),
        .dec_level(dec_level[175:160]),
        .dec_soft(dec_soft[439:400]),
        .dec_valid(dec_valid[10]),
        .host_in(host_9),
        .host_out(host_10),
        .ctl_in(ctl_9),
        .ctl_out(ctl_10),
        .ring_in(ring_9),
        .ring_out(ring_10),
        .ring_ret_in(ring_ret_11),
        .ring_ret_out(ring_ret_10),
        .scan_in(scan_9),
        .scan_out(scan_10)
    );

    axc_tile u_tile_11 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .smp_data(smp_data[575:528]),
        .smp_valid(smp_valid[11]),
        .dec_level(dec_level[191:176]),
        .dec_soft(dec_soft[479:440]),
        .dec_valid(dec_valid[11]),
        .host_in(host_10),
        .host_out(host_out),
        .ctl_in(ctl_10),
        // verilator lint_off PINCONNECTEMPTY
        .ctl_out(),
        // verilator lint_on PINCONNECTEMPTY
        .ring_in(ring_10),
        .ring_out(ring_11),
        .ring_ret_in(ring_11),
        .ring_ret_out(ring_ret_11),
        .scan_in(scan_10),
        .scan_out(scan_out)
    );

endmodule
