module axc_csa_tree #(
    parameter ROWS_IN = 6,
    parameter ROWS_OUT = 2,
    parameter WIDTH = 20
) (
    input  wire [ROWS_IN*WIDTH-1:0]  rows_in,
    output wire [ROWS_OUT*WIDTH-1:0] rows_out
);

    function integer rows_at_level;
        input integer rows;
        input integer level;
        integer step;
        begin
            rows_at_level = rows;
            for (step = 0; step < level; step = step + 1)
                rows_at_level = rows_at_level - rows_at_level / 3;
        end
    endfunction

    function integer level_count;
        input integer rows;
        input integer target;
        integer step;
        integer remaining;
        begin
            level_count = 0;
            remaining = rows;
            for (step = 0; step < 32; step = step + 1) begin
                if (remaining > target) begin
                    remaining = remaining - remaining / 3;
                    level_count = level_count + 1;
                end
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS_IN, ROWS_OUT);
    localparam ROWS_LAST = rows_at_level(ROWS_IN, LEVELS);
    localparam SPAN = ROWS_IN * WIDTH;

    wire [(LEVELS+1)*SPAN-1:0] stage;

    assign stage[SPAN-1:0] = rows_in;

    genvar level;
    genvar group;
    genvar row;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam COUNT = rows_at_level(ROWS_IN, level);
            localparam GROUPS = COUNT / 3;
            localparam NEXT = COUNT - GROUPS;

            // full adders on each group of three rows
            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a = stage[level*SPAN + (3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = stage[level*SPAN + (3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = stage[level*SPAN + (3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] sum = a ^ b ^ c;
                wire [WIDTH-1:0] carry = (a & b) | (a & c) | (b & c);

                assign stage[(level+1)*SPAN + (2*group)*WIDTH +: WIDTH] = sum;
                assign stage[(level+1)*SPAN + (2*group+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
            end

            // leftover rows pass to the next level
            for (row = 3*GROUPS; row < COUNT; row = row + 1) begin : g_pass
                assign stage[(level+1)*SPAN + (row-GROUPS)*WIDTH +: WIDTH] = stage[level*SPAN + row*WIDTH +: WIDTH];
            end

            for (row = NEXT; row < ROWS_IN; row = row + 1) begin : g_unused
                assign stage[(level+1)*SPAN + row*WIDTH +: WIDTH] = {WIDTH{1'b0}};
            end
        end

        for (row = 0; row < ROWS_OUT; row = row + 1) begin : g_out
            if (row < ROWS_LAST) begin : g_row
                assign rows_out[row*WIDTH +: WIDTH] = stage[LEVELS*SPAN + row*WIDTH +: WIDTH];
            end else begin : g_zero
                assign rows_out[row*WIDTH +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

endmodule
