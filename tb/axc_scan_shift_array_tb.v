`timescale 1ns/1ps

module axc_scan_shift_array_tb;

    `include "scan_chains.vh"
    `include "tile_chains.vh"

    localparam MAX_CYCLES = 8192;
    // bits a shift must match beyond the chain's length, so that a chance match is ruled out
    localparam MARGIN = 96;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg [8:0] scan_in = 9'd0;
    wire [8:0] scan_out;

    reg [8:0] pattern [0:MAX_CYCLES-1];
    reg [8:0] observed [0:MAX_CYCLES-1];
    integer cycles;

    axc_array dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(1'b1),
        .ring_in(17'd0),
        .ring_out(),
        .smp_data(576'd0),
        .smp_valid(12'd0),
        .trn_done(12'd0),
        .trn_restart(12'd0),
        .dec_level(),
        .dec_soft(),
        .dec_valid(),
        .host_in(144'd0),
        .host_out(),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // both clocks at 100 MHz, ring_clk at its own phase
    always #5 clk = ~clk;
    initial begin
        #3;
        forever #5 ring_clk = ~ring_clk;
    end

    initial begin
        #25 rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    // a new bit goes in and scan_out is sampled at each falling edge, so a chain of n flops
    // shows bit c at sample c + n
    task automatic shift(input integer first, input integer last);
        integer cycle;
        integer chain;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            if (first == 8) @(negedge ring_clk); else @(negedge clk);
            for (chain = first; chain <= last; chain = chain + 1) begin
                observed[cycle][chain] = scan_out[chain];
                scan_in[chain] = pattern[cycle][chain];
            end
        end
    endtask

    // the first delay and polarity at which scan_out repeats scan_in, or -1
    task automatic find_shift(input integer chain, output integer delay, output reg inverted);
        integer candidate;
        integer cycle;
        reg same;
        reg opposite;
        begin
            delay = -1;
            inverted = 1'b0;
            for (candidate = 0; candidate + MARGIN <= cycles && delay < 0; candidate = candidate + 1) begin
                same = 1'b1;
                opposite = 1'b1;
                for (cycle = candidate; cycle < cycles && (same || opposite); cycle = cycle + 1) begin
                    if (observed[cycle][chain] !== pattern[cycle - candidate][chain]) same = 1'b0;
                    if (observed[cycle][chain] !== ~pattern[cycle - candidate][chain]) opposite = 1'b0;
                end
                if (same || opposite) begin
                    delay = candidate;
                    inverted = opposite;
                end
            end
        end
    endtask

    function automatic integer field(input [9*16-1:0] packed_fields, input integer chain);
        field = {16'd0, packed_fields[16*chain +: 16]};
    endfunction

    integer chain;
    integer cycle;
    integer top;
    integer tiles;
    integer per_tile;
    integer length;
    integer delay;
    integer passed;
    integer seed = 1;
    reg [31:0] word;
    reg traced;
    reg expected;
    reg polarity;
    reg [8*8-1:0] clock_name;
    initial begin
        cycles = MARGIN;
        for (chain = 0; chain < 9; chain = chain + 1) begin
            length = field(CHAIN_LENGTHS, chain) + field(CHAIN_TILES, chain) * field(TILE_CHAIN_LENGTHS, chain);
            if (length + MARGIN > cycles) cycles = length + MARGIN;
        end
        if (cycles > MAX_CYCLES) begin
            $display("FAIL chains: %0d cycles to shift, the bench holds %0d", cycles, MAX_CYCLES);
            $display("SCAN FAIL");
            $finish;
        end
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            word = $random(seed);
            pattern[cycle] = word[8:0];
        end

        fork
            shift(0, 7);
            shift(8, 8);
        join

        passed = 0;
        for (chain = 0; chain < 9; chain = chain + 1) begin
            top = field(CHAIN_LENGTHS, chain);
            tiles = field(CHAIN_TILES, chain);
            per_tile = field(TILE_CHAIN_LENGTHS, chain);
            length = top + tiles * per_tile;
            traced = CHAIN_TRACED[chain] && TILE_CHAIN_TRACED[chain];
            expected = CHAIN_INVERTED[chain] ^ (TILE_CHAIN_INVERTED[chain] & tiles[0]);
            clock_name = chain == 8 ? "ring_clk" : "clk";
            find_shift(chain, delay, polarity);
            if (traced && delay == length && polarity == expected) begin
                passed = passed + 1;
                $display("PASS chain %0d on %0s: %0d flops (%0d in the top, %0d in each of %0d tiles), scan_out[%0d] gives scan_in[%0d] after %0d cycles, %0s",
                         chain, clock_name, length, top, per_tile, tiles, chain, chain, delay,
                         polarity ? "inverted" : "not inverted");
            end else if (delay < 0) begin
                $display("FAIL chain %0d on %0s: %0d flops %0s, scan_out[%0d] never gives scan_in[%0d] in %0d cycles",
                         chain, clock_name, length, traced ? "traced" : "with a trace fault", chain, chain, cycles);
            end else begin
                $display("FAIL chain %0d on %0s: %0d flops %0s, scan_out[%0d] gives scan_in[%0d] after %0d cycles, %0s",
                         chain, clock_name, length, traced ? "traced" : "with a trace fault", chain, chain, delay,
                         polarity ? "inverted" : "not inverted");
            end
        end
        if (!UNCHAINED_NONE) $display("FAIL unchained: flops on no chain in the top");
        if (!TILE_UNCHAINED_NONE) $display("FAIL unchained: flops on no chain in the tile");
        if (passed == 9 && UNCHAINED_NONE && TILE_UNCHAINED_NONE) $display("SCAN PASS");
        else $display("SCAN FAIL");
        $finish;
    end

endmodule

// stands in for the kit's flop primitive, with which Verilator lets a flop further down the
// clock tree capture its neighbour's new value
module altos_dff (
    output reg q,
    input v,
    input clk,
    input d,
    input xcr
);

    always @(posedge clk) q <= d;

endmodule
