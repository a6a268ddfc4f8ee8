// Carry-save adder tree

module nleq_carry_save_tree #(
    parameter ROWS = 3,
    parameter WIDTH = 8
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [WIDTH-1:0]      sum,
    output [WIDTH-1:1]      carry
);

    // Count the rows left after a number of 3:2 levels
    function integer rows_after;
        input integer rows_in;
        input integer depth;
        integer level;
        integer count;
        begin
            count = rows_in;
            for (level = 0; level < depth; level = level + 1) begin
                count = 2 * (count / 3) + count % 3;
            end
            rows_after = count;
        end
    endfunction

    // Count the 3:2 levels down to two rows
    function integer level_count;
        input integer rows_in;
        integer count;
        begin
            level_count = 0;
            count = rows_in;
            while (count > 2) begin
                count = 2 * (count / 3) + count % 3;
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    genvar level;
    genvar group;
    genvar row;

    generate
        // Compress each group of three rows, and pass the rest on to the next level
        for (level = 0; level < LEVELS; level = level + 1) begin : levels
            localparam COUNT = rows_after(ROWS, level);
            localparam GROUPS = COUNT / 3;
            localparam NEXT = rows_after(ROWS, level + 1);

            wire [COUNT*WIDTH-1:0] current;
            wire [NEXT*WIDTH-1:0]  next;

            if (level == 0) begin : first
                assign current = rows;
            end else begin : later
                assign current = levels[level-1].next;
            end

            for (group = 0; group < GROUPS; group = group + 1) begin : compressors
                wire [WIDTH-1:0] a = current[(3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = current[(3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = current[(3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                assign next[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
                assign next[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
            end

            for (row = 3 * GROUPS; row < COUNT; row = row + 1) begin : passes
                assign next[(row-GROUPS)*WIDTH +: WIDTH] = current[row*WIDTH +: WIDTH];
            end
        end
    endgenerate

    // The last level is always one compressor, so carry bit 0 is zero
    wire [2*WIDTH-1:0] last = levels[LEVELS-1].next;

    assign sum = last[WIDTH-1:0];
    assign carry = last[2*WIDTH-1:WIDTH+1];

endmodule
