// Update engine and coefficient registers

module nleq_update #(
  parameter WINDOW = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    rst_q,
  input  wire                    scan_en,

  // beat entering W
  input  wire                    data_valid_b6,
  input  wire                    exclude_b6,
  input  wire                    frozen,
  input  wire [5:0]              write_pointer,
  input  wire [2:0]              beats_w_to_s1,

  // configuration word entering W
  input  wire                    switch_b6,
  input  wire                    restore,
  input  wire [32*3*WINDOW-1:0]  restore_set,
  input  wire                    load_b6,
  input  wire [2:0]              load_index_b6,
  input  wire [15:0]             load_i_b6,
  input  wire [15:0]             load_q_b6,

  // errors in E
  input  wire [1:0]              error_valid,
  input  wire [11:0]             error0_i,
  input  wire [11:0]             error0_q,
  input  wire [11:0]             error1_i,
  input  wire [11:0]             error1_q,

  // history
  output wire                    history_read,
  output wire [5:0]              history_address0,
  output wire [5:0]              history_address1,
  input  wire [59:0]             history_data0,
  input  wire [59:0]             history_data1,

  input  wire [3:0]              step,

  output reg  [2:0]              k,
  output wire [32*3*WINDOW-1:0]  coef
);

  localparam COEFS = 3 * WINDOW;
  localparam [2:0] LAST_INDEX = COEFS - 1;

  // Sideband stages W, C1, C2, C3, S1, S2, S3, E, G1, G2, G3
  localparam STAGE_S2 = 5;
  localparam STAGE_E = 7;
  localparam STAGE_G1 = 8;
  localparam STAGE_G2 = 9;
  localparam STAGE_G3 = 10;
  localparam STAGES = 11;

  // Assign the index as an adapting beat enters W
  wire adapt_b6 = data_valid_b6 & ~exclude_b6 & ~frozen;

  always @(posedge clk) begin
    if (!rst_q) begin
      k <= 3'd0;
    end
    else if (adapt_b6) begin
      if (k == LAST_INDEX) begin
        k <= 3'd0;
      end
      else begin
        k <= k + 3'd1;
      end
    end
  end

  // Cancel pending updates. A switch entering W cancels all of them and a load those of
  // its own index, including the one written at this edge.
  reg  [STAGES-1:0] adapt;
  wire [2:0]        stage_index [0:STAGES-1];
  wire [STAGES-1:0] cancel;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_cancel
      assign cancel[stage] = switch_b6 | (load_b6 & (load_index_b6 == stage_index[stage]));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_q) begin
      adapt <= {STAGES{1'b0}};
    end
    else begin
      adapt <= {adapt[STAGES-2:0] & ~cancel[STAGES-2:0], adapt_b6};
    end
  end

  // Carry index and history address from W to S2
  wire [8:0] record [0:STAGE_S2];

  generate
    for (stage = 0; stage <= STAGE_S2; stage = stage + 1) begin : g_record
      wire stage_clk;
      wire stage_enable;
      wire [8:0] stage_input;

      if (stage == 0) begin : g_first
        assign stage_enable = adapt_b6;
        assign stage_input = {write_pointer, k};
      end
      else begin : g_next
        assign stage_enable = adapt[stage-1];
        assign stage_input = record[stage-1];
      end

      nleq_clock_gate u_gate (
        .clk(clk),
        .enable(stage_enable),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      reg [8:0] stage_record;

      always @(posedge stage_clk) begin
        stage_record <= stage_input;
      end

      assign record[stage] = stage_record;

      assign stage_index[stage] = record[stage][2:0];
    end
  endgenerate

  // Read the history for the beat in S2, at its own W address. The older tap of lane 0
  // is lane 1 one entry below.
  wire [2:0] k_s2 = record[STAGE_S2][2:0];
  wire [5:0] address_s2 = record[STAGE_S2][8:3];
  wire       older_s2 = (WINDOW == 2) && (k_s2 >= 3'd3);

  assign history_read = adapt[STAGE_S2];
  assign history_address0 = address_s2;
  assign history_address1 = address_s2 - {5'd0, older_s2};

  // The beat in S2 was written just below the data beats that followed it into W, which
  // the flag pipeline counts on its own. Checks wait for both resets to be high, because
  // the reset copy can power up high while the pipeline holds random state.
  wire [5:0] written_address = write_pointer - 6'd1 - {3'd0, beats_w_to_s1};

  always @(posedge clk) begin
    if (rst_n && rst_q && history_read) begin
      history_address_check: assert (history_address0 == written_address);
    end
  end

  // Carry index through S3 and E
  reg  [2:0] k_s3;
  reg  [2:0] k_e;
  wire       s3_clk;
  wire       e_clk;

  nleq_clock_gate u_s3_gate (
    .clk(clk),
    .enable(adapt[STAGE_S2]),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always @(posedge s3_clk) begin
    k_s3 <= k_s2;
  end

  nleq_clock_gate u_e_gate (
    .clk(clk),
    .enable(adapt[STAGE_S2+1]),
    .test_enable(scan_en),
    .gated_clk(e_clk)
  );

  always @(posedge e_clk) begin
    k_e <= k_s3;
  end

  assign stage_index[STAGE_S2+1] = k_s3;
  assign stage_index[STAGE_E] = k_e;

  always @(posedge clk) begin
    if (rst_n && rst_q && adapt[STAGE_E]) begin
      error_alignment_check: assert (error_valid == 2'b11);
    end
  end

  // Select the regressors. Only the first data beat after reset has no previous beat,
  // and if it adapts it gets index 0, which takes no older tap. The older tap
  // therefore needs no previous-beat gate.
  wire       older_e = (WINDOW == 2) && (k_e >= 3'd3);
  wire [2:0] order_e = older_e ? (k_e - 3'd3) : k_e;

  reg  [19:0] history_term0;
  reg  [19:0] history_term1;

  always @(*) begin
    case (order_e)
      3'd1: history_term0 = history_data0[39:20];
      3'd2: history_term0 = history_data0[59:40];
      default: history_term0 = history_data0[19:0];
    endcase
  end

  always @(*) begin
    case (order_e)
      3'd1: history_term1 = history_data1[39:20];
      3'd2: history_term1 = history_data1[59:40];
      default: history_term1 = history_data1[19:0];
    endcase
  end

  wire [19:0] regressor0 = older_e ? history_term1 : history_term0;
  wire [19:0] regressor1 = older_e ? history_term0 : history_term1;

  wire signed [11:0] e0_i = error0_i;
  wire signed [11:0] e0_q = error0_q;
  wire signed [11:0] e1_i = error1_i;
  wire signed [11:0] e1_q = error1_q;
  wire signed [9:0]  r0_i = regressor0[9:0];
  wire signed [9:0]  r0_q = regressor0[19:10];
  wire signed [9:0]  r1_i = regressor1[9:0];
  wire signed [9:0]  r1_q = regressor1[19:10];

  // Multiply error by conjugate regressor (G1)
  reg signed [21:0] lane0_ii;
  reg signed [21:0] lane0_qq;
  reg signed [21:0] lane0_qi;
  reg signed [21:0] lane0_iq;
  reg signed [21:0] lane1_ii;
  reg signed [21:0] lane1_qq;
  reg signed [21:0] lane1_qi;
  reg signed [21:0] lane1_iq;
  reg        [2:0]  k_g1;
  wire              g1_clk;

  nleq_clock_gate u_g1_gate (
    .clk(clk),
    .enable(adapt[STAGE_E]),
    .test_enable(scan_en),
    .gated_clk(g1_clk)
  );

  always @(posedge g1_clk) begin
    lane0_ii <= e0_i * r0_i;
    lane0_qq <= e0_q * r0_q;
    lane0_qi <= e0_q * r0_i;
    lane0_iq <= e0_i * r0_q;
    lane1_ii <= e1_i * r1_i;
    lane1_qq <= e1_q * r1_q;
    lane1_qi <= e1_q * r1_i;
    lane1_iq <= e1_i * r1_q;
    k_g1 <= k_e;
  end

  assign stage_index[STAGE_G1] = k_g1;

  // Add both lanes (G2)
  reg signed [23:0] gradient_i;
  reg signed [23:0] gradient_q;
  reg        [2:0]  k_g2;
  wire              g2_clk;

  nleq_clock_gate u_g2_gate (
    .clk(clk),
    .enable(adapt[STAGE_G1]),
    .test_enable(scan_en),
    .gated_clk(g2_clk)
  );

  wire signed [23:0] wide0_ii = {{2{lane0_ii[21]}}, lane0_ii};
  wire signed [23:0] wide0_qq = {{2{lane0_qq[21]}}, lane0_qq};
  wire signed [23:0] wide0_qi = {{2{lane0_qi[21]}}, lane0_qi};
  wire signed [23:0] wide0_iq = {{2{lane0_iq[21]}}, lane0_iq};
  wire signed [23:0] wide1_ii = {{2{lane1_ii[21]}}, lane1_ii};
  wire signed [23:0] wide1_qq = {{2{lane1_qq[21]}}, lane1_qq};
  wire signed [23:0] wide1_qi = {{2{lane1_qi[21]}}, lane1_qi};
  wire signed [23:0] wide1_iq = {{2{lane1_iq[21]}}, lane1_iq};

  always @(posedge g2_clk) begin
    gradient_i <= wide0_ii + wide0_qq + wide1_ii + wide1_qq;
    gradient_q <= wide0_qi - wide0_iq + wide1_qi - wide1_iq;
    k_g2 <= k_g1;
  end

  assign stage_index[STAGE_G2] = k_g2;

  // Shift by the step, round and saturate (G3). Shifting by 4 + s and then rounding
  // the last bit equals rounding at 5 + s.
  wire [4:0]         half_shift = {1'b0, step} + 5'd4;
  wire signed [23:0] half_i = gradient_i >>> half_shift;
  wire signed [23:0] half_q = gradient_q >>> half_shift;
  wire signed [23:0] rounded_i = (half_i + 24'sd1) >>> 1;
  wire signed [23:0] rounded_q = (half_q + 24'sd1) >>> 1;

  reg  [15:0] delta_i_next;
  reg  [15:0] delta_q_next;

  always @(*) begin
    if (rounded_i > 24'sd32767) begin
      delta_i_next = 16'h7fff;
    end
    else if (rounded_i < -24'sd32768) begin
      delta_i_next = 16'h8000;
    end
    else begin
      delta_i_next = rounded_i[15:0];
    end
  end

  always @(*) begin
    if (rounded_q > 24'sd32767) begin
      delta_q_next = 16'h7fff;
    end
    else if (rounded_q < -24'sd32768) begin
      delta_q_next = 16'h8000;
    end
    else begin
      delta_q_next = rounded_q[15:0];
    end
  end

  // Read coefficient k a cycle before its write. Any load or restore in between cancels
  // the update, so the early value never needs forwarding.
  wire [255:0] coef_padded = {{(256-32*COEFS){1'b0}}, coef};
  wire [31:0]  coef_g2 = coef_padded[32*k_g2 +: 32];

  reg signed [15:0] delta_i;
  reg signed [15:0] delta_q;
  reg signed [15:0] early_i;
  reg signed [15:0] early_q;
  reg        [2:0]  k_g3;
  wire              g3_clk;

  nleq_clock_gate u_g3_gate (
    .clk(clk),
    .enable(adapt[STAGE_G2]),
    .test_enable(scan_en),
    .gated_clk(g3_clk)
  );

  always @(posedge g3_clk) begin
    delta_i <= delta_i_next;
    delta_q <= delta_q_next;
    early_i <= coef_g2[15:0];
    early_q <= coef_g2[31:16];
    k_g3 <= k_g2;
  end

  assign stage_index[STAGE_G3] = k_g3;

  // Accumulate with saturation (U)
  wire signed [16:0] sum_i = early_i + delta_i;
  wire signed [16:0] sum_q = early_q + delta_q;
  wire        [15:0] limit_i = {sum_i[16], {15{~sum_i[16]}}};
  wire        [15:0] limit_q = {sum_q[16], {15{~sum_q[16]}}};
  wire        [15:0] updated_i = (sum_i[16] != sum_i[15]) ? limit_i : sum_i[15:0];
  wire        [15:0] updated_q = (sum_q[16] != sum_q[15]) ? limit_q : sum_q[15:0];
  wire               update_write = adapt[STAGE_G3] & ~cancel[STAGE_G3];

  // Write the coefficient registers, one gate each
  genvar index;
  generate
    for (index = 0; index < COEFS; index = index + 1) begin : g_coef
      reg  [31:0] value;
      wire        coef_clk;
      wire        load_hit = load_b6 & (load_index_b6 == index);
      wire        update_hit = update_write & (k_g3 == index);
      wire [31:0] identity = (index == 0) ? 32'h0000_4000 : 32'h0000_0000;

      nleq_clock_gate u_gate (
        .clk(clk),
        .enable(~rst_q | restore | load_hit | update_hit),
        .test_enable(scan_en),
        .gated_clk(coef_clk)
      );

      always @(posedge coef_clk) begin
        if (!rst_q) begin
          value <= identity;
        end
        else if (restore) begin
          value <= restore_set[32*index+31:32*index];
        end
        else if (load_hit) begin
          value <= {load_q_b6, load_i_b6};
        end
        else begin
          value <= {updated_q, updated_i};
        end
      end

      assign coef[32*index+31:32*index] = value;
    end
  endgenerate

  // Every index must be handed out within any 3M adapting beats. Each age counts the
  // adapting beats since its index was last assigned, and an index other than k is
  // overdue once its age reaches 3M-1.
  reg  [3*COEFS-1:0] index_age;
  wire [COEFS-1:0]   index_overdue;
  integer            age_write;

  always @(posedge clk) begin
    if (!rst_q) begin
      index_age <= {3*COEFS{1'b0}};
    end
    else if (adapt_b6) begin
      for (age_write = 0; age_write < COEFS; age_write = age_write + 1) begin
        if (k == age_write[2:0]) begin
          index_age[3*age_write +: 3] <= 3'd0;
        end
        else begin
          index_age[3*age_write +: 3] <= index_age[3*age_write +: 3] + 3'd1;
        end
      end
    end
  end

  generate
    for (index = 0; index < COEFS; index = index + 1) begin : g_age
      assign index_overdue[index] = (k != index) & (index_age[3*index +: 3] >= LAST_INDEX);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n && rst_q && adapt_b6) begin
      index_coverage_check: assert (~|index_overdue);
    end
  end

endmodule
