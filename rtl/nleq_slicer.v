// Slicer and error lane

module nleq_slicer (
    input         clk,
    input         rst_q,
    input         scan_en,
    input         in_valid,
    input  [11:0] y_i,
    input  [11:0] y_q,
    input         pilot,
    input  [1:0]  modulation,
    input  [15:0] threshold1,
    input  [15:0] threshold2,
    input  [11:0] radius0,
    input  [11:0] radius1,
    input  [11:0] radius2,
    input  [11:0] pilot_i,
    input  [11:0] pilot_q,
    output        out_valid,
    output [11:0] error_i,
    output [11:0] error_q
);

    // Remove the Booth row biases of the two squares (4096 times 1365
    // each) and add 128 to round half up at bit 8
    localparam [23:0] POWER_OFFSET = 24'd128 - 24'd11182080;

    // Remove the Booth row bias of R*COS (8192 times 5461, which is
    // 11182080 modulo 2^24) and add 2048 to round half up at bit 12. The
    // product is below 2^24, so its tree works modulo 2^24.
    localparam [23:0] POINT_OFFSET = 24'd2048 - 24'd11182080;

    // Sector boundaries as 4096*tan(theta) for 11.25, 22.5, 30 and 33.75 degrees
    localparam [47:0] TANGENTS = {12'd2737, 12'd2365, 12'd1697, 12'd815};

    localparam [1:0] MODULATION_8PSK = 2'd1;
    localparam [1:0] MODULATION_32APSK = 2'd3;

    reg         s1_valid;
    reg         s2_valid;
    reg         s3_valid;
    reg         e_valid;

    wire        s1_clock;
    wire        s2_clock;
    wire        s3_clock;
    wire        e_clock;

    reg  [15:0] s1_power;
    reg  [11:0] s1_major;
    reg  [11:0] s1_minor;
    reg         s1_swap;
    reg  [11:0] s1_y_i;
    reg  [11:0] s1_y_q;

    reg  [2:0]  s2_ring;
    reg  [3:0]  s2_theta;
    reg  [11:0] s2_y_i;
    reg  [11:0] s2_y_q;

    reg  [11:0] s3_point_i_sum;
    reg  [11:0] s3_point_i_carry;
    reg         s3_point_i_round;
    reg  [11:0] s3_point_q_sum;
    reg  [11:0] s3_point_q_carry;
    reg         s3_point_q_round;
    reg         s3_pilot;
    reg  [11:0] s3_y_i;
    reg  [11:0] s3_y_q;

    reg  [11:0] e_error_i;
    reg  [11:0] e_error_q;

    // Count the set bits of a constant
    function integer ones;
        input [11:0] value;
        integer position;
        begin
            ones = 0;
            for (position = 0; position < 12; position = position + 1) begin
                if (value[position]) begin
                    ones = ones + 1;
                end
            end
        end
    endfunction

    // Find the position of a set bit of a constant by its rank
    function integer set_bit;
        input [11:0] value;
        input integer rank;
        integer position;
        integer seen;
        begin
            set_bit = 0;
            seen = 0;
            for (position = 0; position < 12; position = position + 1) begin
                if (value[position]) begin
                    if (seen == rank) begin
                        set_bit = position;
                    end
                    seen = seen + 1;
                end
            end
        end
    endfunction

    // Look up round(4096*cos(7.5 degrees * index)). The sectors give only the
    // indices 0, 2, 3, 6, 9, 10 and 12, so the other entries are left out and
    // index 12 takes the default.
    function [12:0] cosine;
        input [3:0] index;
        begin
            case (index)
                4'd0: cosine = 13'd4096;
                4'd2: cosine = 13'd3959;
                4'd3: cosine = 13'd3784;
                4'd6: cosine = 13'd2896;
                4'd9: cosine = 13'd1567;
                4'd10: cosine = 13'd1060;
                default: cosine = 13'd0;
            endcase
        end
    endfunction

    // Advance the valid bits
    always @(posedge clk) begin
        s1_valid <= rst_q & in_valid;
        s2_valid <= rst_q & s1_valid;
        s3_valid <= rst_q & s2_valid;
        e_valid <= rst_q & s3_valid;
    end

    // Gate each stage on the valid bit of the beat entering it
    nleq_clock_gate u_gate_s1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(s1_clock));
    nleq_clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid), .test_enable(scan_en), .gated_clk(s2_clock));
    nleq_clock_gate u_gate_s3 (.clk(clk), .enable(s2_valid), .test_enable(scan_en), .gated_clk(s3_clock));
    nleq_clock_gate u_gate_e (.clk(clk), .enable(s3_valid), .test_enable(scan_en), .gated_clk(e_clock));

    // Square and add y (S1)
    wire [143:0] square_i_rows;
    wire [143:0] square_q_rows;
    wire         square_i_negative;
    wire         square_q_negative;
    wire [23:0]  power_sum;
    wire [23:1]  power_carry;

    nleq_partial_products #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(12), .WIDTH(24)) u_square_i (
        .multiplicand(y_i),
        .multiplier(y_i),
        .negate(1'b0),
        .rows(square_i_rows),
        .last_negative(square_i_negative)
    );

    nleq_partial_products #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(12), .WIDTH(24)) u_square_q (
        .multiplicand(y_q),
        .multiplier(y_q),
        .negate(1'b0),
        .rows(square_q_rows),
        .last_negative(square_q_negative)
    );

    wire [23:0] square_negatives = {12'd0, square_i_negative & square_q_negative, square_i_negative ^ square_q_negative, 10'd0};

    nleq_carry_save_tree #(.ROWS(13), .WIDTH(24)) u_power_tree (
        .rows({square_negatives, square_q_rows, square_i_rows}),
        .sum(power_sum),
        .carry(power_carry)
    );

    // Fold y into the first octant
    wire [11:0] magnitude_i = y_i[11] ? (~y_i + 12'd1) : y_i;
    wire [11:0] magnitude_q = y_q[11] ? (~y_q + 12'd1) : y_q;
    wire        swap = magnitude_q > magnitude_i;
    wire [11:0] major = swap ? magnitude_q : magnitude_i;
    wire [11:0] minor = swap ? magnitude_i : magnitude_q;

    // Round the power at bit 8. The result is at most 32768, so the
    // saturation to 16 bits never acts.
    wire [23:0] power_total = power_sum + {power_carry, 1'b0} + POWER_OFFSET;

    always @(posedge s1_clock) begin
        s1_power <= power_total[23:8];
        s1_major <= major;
        s1_minor <= minor;
        s1_swap <= swap;
        s1_y_i <= y_i;
        s1_y_q <= y_q;
    end

    // Compare the power with each threshold (S2)
    wire above_threshold1 = s1_power >= threshold1;
    wire above_threshold2 = s1_power >= threshold2;

    // Compare 4096*minor with each tangent times major
    wire [3:0] above_tangent;

    genvar boundary;
    genvar rank;

    generate
        for (boundary = 0; boundary < 4; boundary = boundary + 1) begin : tangents
            localparam [11:0] FACTOR = TANGENTS[12*boundary +: 12];
            localparam TERMS = ones(FACTOR);
            localparam [24:0] OFFSET = 25'd0 - 25'd4095 * FACTOR;

            wire [25*(TERMS+2)-1:0] rows;
            wire [24:0]             sum;
            wire [24:1]             carry;
            wire [24:0]             total;

            // Subtract each shifted major as its complement plus one
            for (rank = 0; rank < TERMS; rank = rank + 1) begin : terms
                assign rows[25*rank +: 25] = {13'd0, ~s1_major} << set_bit(FACTOR, rank);
            end

            assign rows[25*TERMS +: 25] = {1'b0, s1_minor, 12'd0};
            assign rows[25*TERMS+25 +: 25] = OFFSET;

            nleq_carry_save_tree #(.ROWS(TERMS+2), .WIDTH(25)) u_tree (
                .rows(rows),
                .sum(sum),
                .carry(carry)
            );

            assign total = sum + {carry, 1'b0};
            assign above_tangent[boundary] = ~total[24];
        end
    endgenerate

    // Pick the ring and the folded angle index
    wire       outer_ring = (modulation == MODULATION_32APSK) & above_threshold2;
    wire       middle_ring = modulation[1] & above_threshold1 & ~outer_ring;
    wire       inner_ring = ~outer_ring & ~middle_ring;

    wire [3:0] alpha_inner = ((modulation != MODULATION_8PSK) | above_tangent[1]) ? 4'd6 : 4'd0;
    wire [3:0] alpha_middle = above_tangent[2] ? 4'd6 : 4'd2;
    wire [3:0] alpha_outer = above_tangent[3] ? 4'd6 : (above_tangent[0] ? 4'd3 : 4'd0);
    wire [3:0] alpha = outer_ring ? alpha_outer : (middle_ring ? alpha_middle : alpha_inner);
    wire [3:0] theta = s1_swap ? (4'd12 - alpha) : alpha;

    always @(posedge s2_clock) begin
        s2_ring <= {outer_ring, middle_ring, inner_ring};
        s2_theta <= theta;
        s2_y_i <= s1_y_i;
        s2_y_q <= s1_y_q;
    end

    // Multiply the ring radius by the cosines of the point's angle (S3)
    wire [12:0]  cosine_i = cosine(s2_theta);
    wire [12:0]  cosine_q = cosine(4'd12 - s2_theta);
    wire [11:0]  radius = ({12{s2_ring[2]}} & radius2) | ({12{s2_ring[1]}} & radius1) | ({12{s2_ring[0]}} & radius0);
    wire [167:0] point_i_rows;
    wire [167:0] point_q_rows;
    wire         point_i_negative;
    wire         point_q_negative;
    wire [23:0]  point_i_sum;
    wire [23:1]  point_i_carry;
    wire [23:0]  point_q_sum;
    wire [23:1]  point_q_carry;

    nleq_partial_products #(.MULTIPLICAND_WIDTH(13), .MULTIPLIER_WIDTH(14), .WIDTH(24)) u_point_i (
        .multiplicand({1'b0, radius}),
        .multiplier({1'b0, cosine_i}),
        .negate(1'b0),
        .rows(point_i_rows),
        .last_negative(point_i_negative)
    );

    nleq_partial_products #(.MULTIPLICAND_WIDTH(13), .MULTIPLIER_WIDTH(14), .WIDTH(24)) u_point_q (
        .multiplicand({1'b0, radius}),
        .multiplier({1'b0, cosine_q}),
        .negate(1'b0),
        .rows(point_q_rows),
        .last_negative(point_q_negative)
    );

    nleq_carry_save_tree #(.ROWS(9), .WIDTH(24)) u_point_i_tree (
        .rows({POINT_OFFSET, 11'd0, point_i_negative, 12'd0, point_i_rows}),
        .sum(point_i_sum),
        .carry(point_i_carry)
    );

    nleq_carry_save_tree #(.ROWS(9), .WIDTH(24)) u_point_q_tree (
        .rows({POINT_OFFSET, 11'd0, point_q_negative, 12'd0, point_q_rows}),
        .sum(point_q_sum),
        .carry(point_q_carry)
    );

    // Keep bits 23:12 and the carry out of bits 11:0
    wire [12:0] point_i_low = {1'b0, point_i_sum[11:0]} + {1'b0, point_i_carry[11:1], 1'b0};
    wire [12:0] point_q_low = {1'b0, point_q_sum[11:0]} + {1'b0, point_q_carry[11:1], 1'b0};

    // Substitute the pilot point, leaving the add, limit and sign to E
    always @(posedge s3_clock) begin
        s3_point_i_sum <= pilot ? pilot_i : point_i_sum[23:12];
        s3_point_i_carry <= pilot ? 12'd0 : point_i_carry[23:12];
        s3_point_i_round <= ~pilot & point_i_low[12];
        s3_point_q_sum <= pilot ? pilot_q : point_q_sum[23:12];
        s3_point_q_carry <= pilot ? 12'd0 : point_q_carry[23:12];
        s3_point_q_round <= ~pilot & point_q_low[12];
        s3_pilot <= pilot;
        s3_y_i <= s2_y_i;
        s3_y_q <= s2_y_q;
    end

    // Add the point vectors, then limit the point to 2047 and give it the
    // sign of y (E). A negative point is taken as its complement, and the
    // subtraction below supplies the one.
    wire [11:0] level_i = s3_point_i_sum + s3_point_i_carry + {11'd0, s3_point_i_round};
    wire [11:0] level_q = s3_point_q_sum + s3_point_q_carry + {11'd0, s3_point_q_round};
    wire [10:0] magnitude_point_i = level_i[11] ? 11'h7ff : level_i[10:0];
    wire [10:0] magnitude_point_q = level_q[11] ? 11'h7ff : level_q[10:0];
    wire        increment_i = ~s3_pilot & s3_y_i[11];
    wire        increment_q = ~s3_pilot & s3_y_q[11];
    wire [11:0] point_i = s3_pilot ? level_i : ({12{s3_y_i[11]}} ^ {1'b0, magnitude_point_i});
    wire [11:0] point_q = s3_pilot ? level_q : ({12{s3_y_q[11]}} ^ {1'b0, magnitude_point_q});

    // Subtract y and saturate to 12 bits
    wire [12:0] difference_i = {point_i[11], point_i} + ~{s3_y_i[11], s3_y_i} + {11'd0, increment_i, ~increment_i};
    wire [12:0] difference_q = {point_q[11], point_q} + ~{s3_y_q[11], s3_y_q} + {11'd0, increment_q, ~increment_q};
    wire [11:0] error_next_i = (difference_i[12] ^ difference_i[11]) ? {difference_i[12], {11{~difference_i[12]}}} : difference_i[11:0];
    wire [11:0] error_next_q = (difference_q[12] ^ difference_q[11]) ? {difference_q[12], {11{~difference_q[12]}}} : difference_q[11:0];

    always @(posedge e_clock) begin
        e_error_i <= error_next_i;
        e_error_q <= error_next_q;
    end

    assign out_valid = e_valid;
    assign error_i = e_error_i;
    assign error_q = e_error_q;

endmodule
