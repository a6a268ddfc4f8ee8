// Basis generator lane

module nleq_basis (
    input        clk,
    input        rst_q,
    input        scan_en,
    input        in_valid,
    input  [9:0] in_i,
    input  [9:0] in_q,
    output       out_valid,
    output [9:0] out_t1_i,
    output [9:0] out_t1_q,
    output [9:0] out_t3_i,
    output [9:0] out_t3_q,
    output [9:0] out_t5_i,
    output [9:0] out_t5_q
);

    // Add 256 to round half up at bit 9, and remove the bias of the Booth
    // rows. The bias is 2^10*341*2 for the squares of x, 2^11*341 for x*e
    // and 2^11*1365 for e2*e2, all equal to 698368 modulo 2^20. Every sum
    // fits 20 bits, so the trees work modulo 2^20.
    localparam [19:0] TREE_OFFSET = 20'd256 - 20'd698368;

    reg        b1_valid;
    reg        b2_valid;
    reg        b3_valid;
    reg        b4_valid;
    reg        b5_valid;
    reg        b6_valid;

    wire       b1_clock;
    wire       b2_clock;
    wire       b3_clock;
    wire       b4_clock;
    wire       b5_clock;
    wire       b6_clock;

    reg [19:9] b1_sum;
    reg [19:9] b1_carry;
    reg        b1_round;
    reg [9:0]  b1_x_i;
    reg [9:0]  b1_x_q;

    reg [9:0]  b2_e2;
    reg [9:0]  b2_x_i;
    reg [9:0]  b2_x_q;

    reg [19:9] b3_t3_i_sum;
    reg [19:9] b3_t3_i_carry;
    reg        b3_t3_i_round;
    reg [19:9] b3_t3_q_sum;
    reg [19:9] b3_t3_q_carry;
    reg        b3_t3_q_round;
    reg [19:9] b3_e4_sum;
    reg [19:9] b3_e4_carry;
    reg        b3_e4_round;
    reg [9:0]  b3_x_i;
    reg [9:0]  b3_x_q;

    reg [9:0]  b4_e4;
    reg [9:0]  b4_t3_i;
    reg [9:0]  b4_t3_q;
    reg [9:0]  b4_x_i;
    reg [9:0]  b4_x_q;

    reg [19:9] b5_t5_i_sum;
    reg [19:9] b5_t5_i_carry;
    reg        b5_t5_i_round;
    reg [19:9] b5_t5_q_sum;
    reg [19:9] b5_t5_q_carry;
    reg        b5_t5_q_round;
    reg [9:0]  b5_t3_i;
    reg [9:0]  b5_t3_q;
    reg [9:0]  b5_x_i;
    reg [9:0]  b5_x_q;

    reg [9:0]  b6_t5_i;
    reg [9:0]  b6_t5_q;
    reg [9:0]  b6_t3_i;
    reg [9:0]  b6_t3_q;
    reg [9:0]  b6_x_i;
    reg [9:0]  b6_x_q;

    // Advance the valid bits
    always @(posedge clk) begin
        b1_valid <= rst_q & in_valid;
        b2_valid <= rst_q & b1_valid;
        b3_valid <= rst_q & b2_valid;
        b4_valid <= rst_q & b3_valid;
        b5_valid <= rst_q & b4_valid;
        b6_valid <= rst_q & b5_valid;
    end

    // Gate each stage on the valid bit of the beat entering it
    nleq_clock_gate u_gate_b1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(b1_clock));
    nleq_clock_gate u_gate_b2 (.clk(clk), .enable(b1_valid), .test_enable(scan_en), .gated_clk(b2_clock));
    nleq_clock_gate u_gate_b3 (.clk(clk), .enable(b2_valid), .test_enable(scan_en), .gated_clk(b3_clock));
    nleq_clock_gate u_gate_b4 (.clk(clk), .enable(b3_valid), .test_enable(scan_en), .gated_clk(b4_clock));
    nleq_clock_gate u_gate_b5 (.clk(clk), .enable(b4_valid), .test_enable(scan_en), .gated_clk(b5_clock));
    nleq_clock_gate u_gate_b6 (.clk(clk), .enable(b5_valid), .test_enable(scan_en), .gated_clk(b6_clock));

    // Add the squares of x in carry-save form (B1)
    wire [99:0]  square_i_rows;
    wire [99:0]  square_q_rows;
    wire         square_i_negative;
    wire         square_q_negative;
    wire [19:0]  envelope_sum;
    wire [19:1]  envelope_carry;

    nleq_partial_products #(.MULTIPLICAND_WIDTH(10), .MULTIPLIER_WIDTH(10), .WIDTH(20)) u_square_i (
        .multiplicand(in_i),
        .multiplier(in_i),
        .negate(1'b0),
        .rows(square_i_rows),
        .last_negative(square_i_negative)
    );

    nleq_partial_products #(.MULTIPLICAND_WIDTH(10), .MULTIPLIER_WIDTH(10), .WIDTH(20)) u_square_q (
        .multiplicand(in_q),
        .multiplier(in_q),
        .negate(1'b0),
        .rows(square_q_rows),
        .last_negative(square_q_negative)
    );

    wire [19:0] square_negatives = {10'd0, square_i_negative & square_q_negative, square_i_negative ^ square_q_negative, 8'd0};

    nleq_carry_save_tree #(.ROWS(12), .WIDTH(20)) u_envelope_tree (
        .rows({TREE_OFFSET, square_negatives, square_q_rows, square_i_rows}),
        .sum(envelope_sum),
        .carry(envelope_carry)
    );

    // Keep bits 19:9 and the carry out of bits 8:0
    wire [9:0] envelope_low = {1'b0, envelope_sum[8:0]} + {1'b0, envelope_carry[8:1], 1'b0};

    always @(posedge b1_clock) begin
        b1_sum <= envelope_sum[19:9];
        b1_carry <= envelope_carry[19:9];
        b1_round <= envelope_low[9];
        b1_x_i <= in_i;
        b1_x_q <= in_q;
    end

    // Add and saturate the squared envelope (B2)
    wire [10:0] envelope_total = b1_sum + b1_carry + {10'd0, b1_round};
    wire [9:0]  e2 = envelope_total[10] ? 10'h3ff : envelope_total[9:0];

    always @(posedge b2_clock) begin
        b2_e2 <= e2;
        b2_x_i <= b1_x_i;
        b2_x_q <= b1_x_q;
    end

    // Multiply x by e2 and square e2 in carry-save form (B3)
    wire [99:0]  t3_i_rows;
    wire [99:0]  t3_q_rows;
    wire [119:0] e4_rows;
    wire         t3_i_negative;
    wire         t3_q_negative;
    wire         e4_negative;
    wire [19:0]  t3_i_sum;
    wire [19:1]  t3_i_carry;
    wire [19:0]  t3_q_sum;
    wire [19:1]  t3_q_carry;
    wire [19:0]  e4_sum;
    wire [19:1]  e4_carry;

    nleq_partial_products #(.MULTIPLICAND_WIDTH(11), .MULTIPLIER_WIDTH(10), .WIDTH(20)) u_t3_i (
        .multiplicand({1'b0, b2_e2}),
        .multiplier(b2_x_i),
        .negate(1'b0),
        .rows(t3_i_rows),
        .last_negative(t3_i_negative)
    );

    nleq_partial_products #(.MULTIPLICAND_WIDTH(11), .MULTIPLIER_WIDTH(10), .WIDTH(20)) u_t3_q (
        .multiplicand({1'b0, b2_e2}),
        .multiplier(b2_x_q),
        .negate(1'b0),
        .rows(t3_q_rows),
        .last_negative(t3_q_negative)
    );

    nleq_partial_products #(.MULTIPLICAND_WIDTH(11), .MULTIPLIER_WIDTH(12), .WIDTH(20)) u_e4 (
        .multiplicand({1'b0, b2_e2}),
        .multiplier({2'b00, b2_e2}),
        .negate(1'b0),
        .rows(e4_rows),
        .last_negative(e4_negative)
    );

    nleq_carry_save_tree #(.ROWS(7), .WIDTH(20)) u_t3_i_tree (
        .rows({TREE_OFFSET, 11'd0, t3_i_negative, 8'd0, t3_i_rows}),
        .sum(t3_i_sum),
        .carry(t3_i_carry)
    );

    nleq_carry_save_tree #(.ROWS(7), .WIDTH(20)) u_t3_q_tree (
        .rows({TREE_OFFSET, 11'd0, t3_q_negative, 8'd0, t3_q_rows}),
        .sum(t3_q_sum),
        .carry(t3_q_carry)
    );

    nleq_carry_save_tree #(.ROWS(8), .WIDTH(20)) u_e4_tree (
        .rows({TREE_OFFSET, 9'd0, e4_negative, 10'd0, e4_rows}),
        .sum(e4_sum),
        .carry(e4_carry)
    );

    // Keep bits 19:9 and the carry out of bits 8:0
    wire [9:0] t3_i_low = {1'b0, t3_i_sum[8:0]} + {1'b0, t3_i_carry[8:1], 1'b0};
    wire [9:0] t3_q_low = {1'b0, t3_q_sum[8:0]} + {1'b0, t3_q_carry[8:1], 1'b0};
    wire [9:0] e4_low = {1'b0, e4_sum[8:0]} + {1'b0, e4_carry[8:1], 1'b0};

    always @(posedge b3_clock) begin
        b3_t3_i_sum <= t3_i_sum[19:9];
        b3_t3_i_carry <= t3_i_carry[19:9];
        b3_t3_i_round <= t3_i_low[9];
        b3_t3_q_sum <= t3_q_sum[19:9];
        b3_t3_q_carry <= t3_q_carry[19:9];
        b3_t3_q_round <= t3_q_low[9];
        b3_e4_sum <= e4_sum[19:9];
        b3_e4_carry <= e4_carry[19:9];
        b3_e4_round <= e4_low[9];
        b3_x_i <= b2_x_i;
        b3_x_q <= b2_x_q;
    end

    // Add and saturate t3 and e4 (B4)
    wire [10:0] t3_i_total = b3_t3_i_sum + b3_t3_i_carry + {10'd0, b3_t3_i_round};
    wire [10:0] t3_q_total = b3_t3_q_sum + b3_t3_q_carry + {10'd0, b3_t3_q_round};
    wire [10:0] e4_total = b3_e4_sum + b3_e4_carry + {10'd0, b3_e4_round};
    wire [9:0]  t3_i = (t3_i_total[10] ^ t3_i_total[9]) ? {t3_i_total[10], {9{~t3_i_total[10]}}} : t3_i_total[9:0];
    wire [9:0]  t3_q = (t3_q_total[10] ^ t3_q_total[9]) ? {t3_q_total[10], {9{~t3_q_total[10]}}} : t3_q_total[9:0];
    wire [9:0]  e4 = e4_total[10] ? 10'h3ff : e4_total[9:0];

    always @(posedge b4_clock) begin
        b4_e4 <= e4;
        b4_t3_i <= t3_i;
        b4_t3_q <= t3_q;
        b4_x_i <= b3_x_i;
        b4_x_q <= b3_x_q;
    end

    // Multiply x by e4 in carry-save form (B5)
    wire [99:0]  t5_i_rows;
    wire [99:0]  t5_q_rows;
    wire         t5_i_negative;
    wire         t5_q_negative;
    wire [19:0]  t5_i_sum;
    wire [19:1]  t5_i_carry;
    wire [19:0]  t5_q_sum;
    wire [19:1]  t5_q_carry;

    nleq_partial_products #(.MULTIPLICAND_WIDTH(11), .MULTIPLIER_WIDTH(10), .WIDTH(20)) u_t5_i (
        .multiplicand({1'b0, b4_e4}),
        .multiplier(b4_x_i),
        .negate(1'b0),
        .rows(t5_i_rows),
        .last_negative(t5_i_negative)
    );

    nleq_partial_products #(.MULTIPLICAND_WIDTH(11), .MULTIPLIER_WIDTH(10), .WIDTH(20)) u_t5_q (
        .multiplicand({1'b0, b4_e4}),
        .multiplier(b4_x_q),
        .negate(1'b0),
        .rows(t5_q_rows),
        .last_negative(t5_q_negative)
    );

    nleq_carry_save_tree #(.ROWS(7), .WIDTH(20)) u_t5_i_tree (
        .rows({TREE_OFFSET, 11'd0, t5_i_negative, 8'd0, t5_i_rows}),
        .sum(t5_i_sum),
        .carry(t5_i_carry)
    );

    nleq_carry_save_tree #(.ROWS(7), .WIDTH(20)) u_t5_q_tree (
        .rows({TREE_OFFSET, 11'd0, t5_q_negative, 8'd0, t5_q_rows}),
        .sum(t5_q_sum),
        .carry(t5_q_carry)
    );

    // Keep bits 19:9 and the carry out of bits 8:0
    wire [9:0] t5_i_low = {1'b0, t5_i_sum[8:0]} + {1'b0, t5_i_carry[8:1], 1'b0};
    wire [9:0] t5_q_low = {1'b0, t5_q_sum[8:0]} + {1'b0, t5_q_carry[8:1], 1'b0};

    always @(posedge b5_clock) begin
        b5_t5_i_sum <= t5_i_sum[19:9];
        b5_t5_i_carry <= t5_i_carry[19:9];
        b5_t5_i_round <= t5_i_low[9];
        b5_t5_q_sum <= t5_q_sum[19:9];
        b5_t5_q_carry <= t5_q_carry[19:9];
        b5_t5_q_round <= t5_q_low[9];
        b5_t3_i <= b4_t3_i;
        b5_t3_q <= b4_t3_q;
        b5_x_i <= b4_x_i;
        b5_x_q <= b4_x_q;
    end

    // Add and saturate t5 (B6)
    wire [10:0] t5_i_total = b5_t5_i_sum + b5_t5_i_carry + {10'd0, b5_t5_i_round};
    wire [10:0] t5_q_total = b5_t5_q_sum + b5_t5_q_carry + {10'd0, b5_t5_q_round};
    wire [9:0]  t5_i = (t5_i_total[10] ^ t5_i_total[9]) ? {t5_i_total[10], {9{~t5_i_total[10]}}} : t5_i_total[9:0];
    wire [9:0]  t5_q = (t5_q_total[10] ^ t5_q_total[9]) ? {t5_q_total[10], {9{~t5_q_total[10]}}} : t5_q_total[9:0];

    always @(posedge b6_clock) begin
        b6_t5_i <= t5_i;
        b6_t5_q <= t5_q;
        b6_t3_i <= b5_t3_i;
        b6_t3_q <= b5_t3_q;
        b6_x_i <= b5_x_i;
        b6_x_q <= b5_x_q;
    end

    assign out_valid = b6_valid;
    assign out_t1_i = b6_x_i;
    assign out_t1_q = b6_x_q;
    assign out_t3_i = b6_t3_i;
    assign out_t3_q = b6_t3_q;
    assign out_t5_i = b6_t5_i;
    assign out_t5_q = b6_t5_q;

endmodule
