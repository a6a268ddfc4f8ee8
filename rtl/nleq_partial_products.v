// Radix-4 Booth partial products

module nleq_partial_products #(
    parameter MULTIPLICAND_WIDTH = 12,
    parameter MULTIPLIER_WIDTH = 10,
    parameter WIDTH = 23
) (
    input  [MULTIPLICAND_WIDTH-1:0]            multiplicand,
    input  [MULTIPLIER_WIDTH-1:0]              multiplier,
    input                                      negate,
    output [(MULTIPLIER_WIDTH/2)*WIDTH-1:0]    rows,
    output                                     last_negative
);

    localparam DIGITS = MULTIPLIER_WIDTH / 2;
    localparam ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

    wire [MULTIPLIER_WIDTH:0]  multiplier_bits = {multiplier, 1'b0};
    wire [ROW_WIDTH-1:0]       times_one = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
    wire [ROW_WIDTH-1:0]       times_two = {multiplicand, 1'b0};
    wire [DIGITS-1:0]          negative;

    genvar digit;
    genvar position;

    // Invert the sign bit of each row, which adds 2^(MULTIPLICAND_WIDTH +
    // 2*digit) and leaves no negative row. The instantiating module removes
    // the sum of these biases with one constant row. A negated row also
    // needs a one at its lowest bit, which goes into the free bit
    // 2*digit-2 of the next row, or out on last_negative for the last row.
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : digits
            wire [2:0]           code = multiplier_bits[2*digit +: 3];
            wire                 select_one = code[1] ^ code[0];
            wire                 select_two = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
            wire [ROW_WIDTH-1:0] magnitude = ({ROW_WIDTH{select_one}} & times_one) | ({ROW_WIDTH{select_two}} & times_two);
            wire [ROW_WIDTH-1:0] signed_row = magnitude ^ {ROW_WIDTH{negative[digit]}};
            wire [ROW_WIDTH-1:0] biased_row = {~signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]};

            assign negative[digit] = code[2] ^ negate;

            for (position = 0; position < WIDTH; position = position + 1) begin : bits
                if (position >= 2 * digit && position < 2 * digit + ROW_WIDTH) begin : row_bit
                    assign rows[digit*WIDTH+position] = biased_row[position-2*digit];
                end else if (digit > 0 && position == 2 * digit - 2) begin : negative_bit
                    assign rows[digit*WIDTH+position] = negative[digit-1];
                end else begin : zero_bit
                    assign rows[digit*WIDTH+position] = 1'b0;
                end
            end
        end
    endgenerate

    assign last_negative = negative[DIGITS-1];

endmodule
