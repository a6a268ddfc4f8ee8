// Pilot and exclude flags of data beats

module nleq_flag_pipe (
  input  wire       clk,
  input  wire       rst_q,
  input  wire       scan_en,

  input  wire       data_valid_p,
  input  wire       pilot0_p,
  input  wire       pilot1_p,
  input  wire       exclude_p,

  output wire       exclude_b6,
  output wire       data_valid_c3,
  output wire [2:0] flags_c3,
  output wire       pilot0_s2,
  output wire       pilot1_s2,
  output wire [2:0] beats_w_to_s1
);

  // Carry all three flags from B1 to C3
  localparam FULL_STAGES = 10;

  reg  [FULL_STAGES-1:0] valid;
  wire [2:0]             flags [0:FULL_STAGES-1];

  always @(posedge clk) begin
    if (!rst_q) begin
      valid <= {FULL_STAGES{1'b0}};
    end
    else begin
      valid <= {valid[FULL_STAGES-2:0], data_valid_p};
    end
  end

  genvar stage;
  generate
    for (stage = 0; stage < FULL_STAGES; stage = stage + 1) begin : g_stage
      wire stage_clk;
      wire stage_enable;
      wire [2:0] stage_input;

      if (stage == 0) begin : g_first
        assign stage_enable = data_valid_p;
        assign stage_input = {exclude_p, pilot1_p, pilot0_p};
      end
      else begin : g_next
        assign stage_enable = valid[stage-1];
        assign stage_input = flags[stage-1];
      end

      nleq_clock_gate u_gate (
        .clk(clk),
        .enable(stage_enable),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      reg [2:0] stage_flags;

      always @(posedge stage_clk) begin
        stage_flags <= stage_input;
      end

      assign flags[stage] = stage_flags;
    end
  endgenerate

  assign exclude_b6 = flags[5][2];
  assign data_valid_c3 = valid[FULL_STAGES-1];
  assign flags_c3 = flags[FULL_STAGES-1];

  // Carry the pilots on to S1 and S2
  reg        valid_s1;
  reg  [1:0] pilots_s1;
  reg  [1:0] pilots_s2;
  wire       s1_clk;
  wire       s2_clk;

  always @(posedge clk) begin
    if (!rst_q) begin
      valid_s1 <= 1'b0;
    end
    else begin
      valid_s1 <= data_valid_c3;
    end
  end

  nleq_clock_gate u_s1_gate (
    .clk(clk),
    .enable(data_valid_c3),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always @(posedge s1_clk) begin
    pilots_s1 <= flags_c3[1:0];
  end

  nleq_clock_gate u_s2_gate (
    .clk(clk),
    .enable(valid_s1),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always @(posedge s2_clk) begin
    pilots_s2 <= pilots_s1;
  end

  // Count the data beats from W to S1 for the history address check
  wire [2:0] beats_w_to_c1 = {2'd0, valid[6]} + {2'd0, valid[7]};
  wire [2:0] beats_c2_to_s1 = {2'd0, valid[8]} + {2'd0, valid[9]} + {2'd0, valid_s1};

  assign beats_w_to_s1 = beats_w_to_c1 + beats_c2_to_s1;

  assign pilot0_s2 = pilots_s2[0];
  assign pilot1_s2 = pilots_s2[1];

endmodule
