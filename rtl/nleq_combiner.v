// Combiner lane

module nleq_combiner #(
    parameter WINDOW = 2
) (
    input                       clk,
    input                       rst_q,
    input                       scan_en,
    input                       in_valid,
    input                       copy_load,
    input  [32*3*WINDOW-1:0]    coef,
    input  [9:0]                tap0_t1_i,
    input  [9:0]                tap0_t1_q,
    input  [9:0]                tap0_t3_i,
    input  [9:0]                tap0_t3_q,
    input  [9:0]                tap0_t5_i,
    input  [9:0]                tap0_t5_q,
    input  [9:0]                tap1_t1_i,
    input  [9:0]                tap1_t1_q,
    input  [9:0]                tap1_t3_i,
    input  [9:0]                tap1_t3_q,
    input  [9:0]                tap1_t5_i,
    input  [9:0]                tap1_t5_q,
    output                      out_valid,
    output [11:0]               y_i,
    output [11:0]               y_q
);

    localparam COEFFICIENTS = 3 * WINDOW;

    // Remove the Booth row biases (4096 times 341, two products per part)
    // and add 256 to round half up at bit 9
    localparam [24:0] ACCUMULATOR_OFFSET = 25'd256 - COEFFICIENTS * 25'd2793472;

    reg                             c1_valid;
    reg                             c2_valid;
    reg                             c3_valid;

    wire                            c1_clock;
    wire                            c2_clock;
    wire                            c3_clock;

    wire [24*COEFFICIENTS-1:0]      copy;
    wire [20*COEFFICIENTS-1:0]      basis;

    wire [22*COEFFICIENTS-1:0]      part_i_sum;
    wire [19*COEFFICIENTS-1:0]      part_i_carry;
    wire [22*COEFFICIENTS-1:0]      part_q_sum;
    wire [19*COEFFICIENTS-1:0]      part_q_carry;

    reg  [22*COEFFICIENTS-1:0]      c1_i_sum;
    reg  [19*COEFFICIENTS-1:0]      c1_i_carry;
    reg  [22*COEFFICIENTS-1:0]      c1_q_sum;
    reg  [19*COEFFICIENTS-1:0]      c1_q_carry;

    reg  [24:9]                     c2_i_sum;
    reg  [24:9]                     c2_i_carry;
    reg                             c2_i_round;
    reg  [24:9]                     c2_q_sum;
    reg  [24:9]                     c2_q_carry;
    reg                             c2_q_round;

    reg  [11:0]                     c3_y_i;
    reg  [11:0]                     c3_y_q;

    // Advance the valid bits
    always @(posedge clk) begin
        c1_valid <= rst_q & in_valid;
        c2_valid <= rst_q & c1_valid;
        c3_valid <= rst_q & c2_valid;
    end

    // Gate each stage on the valid bit of the beat entering it
    nleq_clock_gate u_gate_c1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(c1_clock));
    nleq_clock_gate u_gate_c2 (.clk(clk), .enable(c1_valid), .test_enable(scan_en), .gated_clk(c2_clock));
    nleq_clock_gate u_gate_c3 (.clk(clk), .enable(c2_valid), .test_enable(scan_en), .gated_clk(c3_clock));

    // Hold the 12-bit coefficients beside the multipliers
    nleq_coef_copy #(.WINDOW(WINDOW)) u_coef_copy (
        .clk(clk),
        .rst_q(rst_q),
        .scan_en(scan_en),
        .load(copy_load),
        .coef(coef),
        .copy(copy)
    );

    // Order the basis terms by coefficient index, 3*tap + order
    generate
        if (WINDOW == 1) begin : one_tap
            assign basis = {tap0_t5_q, tap0_t5_i, tap0_t3_q, tap0_t3_i, tap0_t1_q, tap0_t1_i};
        end else begin : two_taps
            assign basis = {tap1_t5_q, tap1_t5_i, tap1_t3_q, tap1_t3_i, tap1_t1_q, tap1_t1_i,
                            tap0_t5_q, tap0_t5_i, tap0_t3_q, tap0_t3_i, tap0_t1_q, tap0_t1_i};
        end
    endgenerate

    // Form each complex product as two carry-save parts (C1),
    // cI*bI - cQ*bQ and cI*bQ + cQ*bI
    genvar index;

    generate
        for (index = 0; index < COEFFICIENTS; index = index + 1) begin : products
            wire [11:0]  coef_i = copy[24*index +: 12];
            wire [11:0]  coef_q = copy[24*index+12 +: 12];
            wire [9:0]   basis_i = basis[20*index +: 10];
            wire [9:0]   basis_q = basis[20*index+10 +: 10];

            wire [109:0] ii_rows;
            wire [109:0] qq_rows;
            wire [109:0] iq_rows;
            wire [109:0] qi_rows;
            wire         ii_negative;
            wire         qq_negative;
            wire         iq_negative;
            wire         qi_negative;

            nleq_partial_products #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(10), .WIDTH(22)) u_ii (
                .multiplicand(coef_i),
                .multiplier(basis_i),
                .negate(1'b0),
                .rows(ii_rows),
                .last_negative(ii_negative)
            );

            nleq_partial_products #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(10), .WIDTH(22)) u_qq (
                .multiplicand(coef_q),
                .multiplier(basis_q),
                .negate(1'b1),
                .rows(qq_rows),
                .last_negative(qq_negative)
            );

            nleq_partial_products #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(10), .WIDTH(22)) u_iq (
                .multiplicand(coef_i),
                .multiplier(basis_q),
                .negate(1'b0),
                .rows(iq_rows),
                .last_negative(iq_negative)
            );

            nleq_partial_products #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(10), .WIDTH(22)) u_qi (
                .multiplicand(coef_q),
                .multiplier(basis_i),
                .negate(1'b0),
                .rows(qi_rows),
                .last_negative(qi_negative)
            );

            wire [21:0] i_negatives = {12'd0, ii_negative & qq_negative, ii_negative ^ qq_negative, 8'd0};
            wire [21:0] q_negatives = {12'd0, iq_negative & qi_negative, iq_negative ^ qi_negative, 8'd0};
            wire [21:1] i_carry;
            wire [21:1] q_carry;

            // Each part is below 2^23, but this tree never sets bit 22 of
            // either vector, nor bits 1 and 2 of the carry. Those bits are
            // left out of the tree and the C1 register.
            nleq_carry_save_tree #(.ROWS(11), .WIDTH(22)) u_i_tree (
                .rows({i_negatives, qq_rows, ii_rows}),
                .sum(part_i_sum[22*index +: 22]),
                .carry(i_carry)
            );

            nleq_carry_save_tree #(.ROWS(11), .WIDTH(22)) u_q_tree (
                .rows({q_negatives, qi_rows, iq_rows}),
                .sum(part_q_sum[22*index +: 22]),
                .carry(q_carry)
            );

            assign part_i_carry[19*index +: 19] = i_carry[21:3];
            assign part_q_carry[19*index +: 19] = q_carry[21:3];
        end
    endgenerate

    always @(posedge c1_clock) begin
        c1_i_sum <= part_i_sum;
        c1_i_carry <= part_i_carry;
        c1_q_sum <= part_q_sum;
        c1_q_carry <= part_q_carry;
    end

    // Reduce all parts and the offset to two vectors (C2)
    wire [25*(2*COEFFICIENTS+1)-1:0] accumulator_i_rows;
    wire [25*(2*COEFFICIENTS+1)-1:0] accumulator_q_rows;
    wire [24:0]                      accumulator_i_sum;
    wire [24:1]                      accumulator_i_carry;
    wire [24:0]                      accumulator_q_sum;
    wire [24:1]                      accumulator_q_carry;

    generate
        for (index = 0; index < COEFFICIENTS; index = index + 1) begin : parts
            assign accumulator_i_rows[50*index +: 25] = {3'b000, c1_i_sum[22*index +: 22]};
            assign accumulator_i_rows[50*index+25 +: 25] = {3'b000, c1_i_carry[19*index +: 19], 3'b000};
            assign accumulator_q_rows[50*index +: 25] = {3'b000, c1_q_sum[22*index +: 22]};
            assign accumulator_q_rows[50*index+25 +: 25] = {3'b000, c1_q_carry[19*index +: 19], 3'b000};
        end
    endgenerate

    assign accumulator_i_rows[50*COEFFICIENTS +: 25] = ACCUMULATOR_OFFSET;
    assign accumulator_q_rows[50*COEFFICIENTS +: 25] = ACCUMULATOR_OFFSET;

    nleq_carry_save_tree #(.ROWS(2*COEFFICIENTS+1), .WIDTH(25)) u_accumulator_i_tree (
        .rows(accumulator_i_rows),
        .sum(accumulator_i_sum),
        .carry(accumulator_i_carry)
    );

    nleq_carry_save_tree #(.ROWS(2*COEFFICIENTS+1), .WIDTH(25)) u_accumulator_q_tree (
        .rows(accumulator_q_rows),
        .sum(accumulator_q_sum),
        .carry(accumulator_q_carry)
    );

    // Keep bits 24:9 and the carry out of bits 8:0
    wire [9:0] accumulator_i_low = {1'b0, accumulator_i_sum[8:0]} + {1'b0, accumulator_i_carry[8:1], 1'b0};
    wire [9:0] accumulator_q_low = {1'b0, accumulator_q_sum[8:0]} + {1'b0, accumulator_q_carry[8:1], 1'b0};

    always @(posedge c2_clock) begin
        c2_i_sum <= accumulator_i_sum[24:9];
        c2_i_carry <= accumulator_i_carry[24:9];
        c2_i_round <= accumulator_i_low[9];
        c2_q_sum <= accumulator_q_sum[24:9];
        c2_q_carry <= accumulator_q_carry[24:9];
        c2_q_round <= accumulator_q_low[9];
    end

    // Add and saturate to 12 bits (C3)
    wire [15:0] total_i = c2_i_sum + c2_i_carry + {15'd0, c2_i_round};
    wire [15:0] total_q = c2_q_sum + c2_q_carry + {15'd0, c2_q_round};
    wire        overflow_i = (total_i[15:11] != 5'b00000) & (total_i[15:11] != 5'b11111);
    wire        overflow_q = (total_q[15:11] != 5'b00000) & (total_q[15:11] != 5'b11111);
    wire [11:0] y_next_i = overflow_i ? {total_i[15], {11{~total_i[15]}}} : total_i[11:0];
    wire [11:0] y_next_q = overflow_q ? {total_q[15], {11{~total_q[15]}}} : total_q[11:0];

    always @(posedge c3_clock) begin
        c3_y_i <= y_next_i;
        c3_y_q <= y_next_q;
    end

    assign out_valid = c3_valid;
    assign y_i = c3_y_i;
    assign y_q = c3_y_q;

endmodule
