// Configuration pipeline and stage copies

module nleq_config_pipe (
  input  wire        clk,
  input  wire        rst_q,
  input  wire        scan_en,

  input  wire        config_valid_p,
  input  wire [3:0]  config_kind_p,
  input  wire        switch_accept_p,
  input  wire [34:0] config_payload_p,

  // words acting at W capture
  output wire        switch_b6,
  output wire [7:0]  switch_context_b6,
  output wire        load_b6,
  output wire [2:0]  load_index_b6,
  output wire [15:0] load_i_b6,
  output wire [15:0] load_q_b6,
  output wire        coef_readback_b6,
  output wire        status_readback_b6,
  output wire [2:0]  readback_index_b6,
  output reg         frozen,
  output reg         switch_dropped,
  output reg         bad_packet,

  // S2 copies
  output reg  [1:0]  modulation,
  output reg  [15:0] threshold1,
  output reg  [15:0] threshold2,

  // S3 copies
  output reg  [11:0] radius0,
  output reg  [11:0] radius1,
  output reg  [11:0] radius2,
  output reg  [11:0] pilot_i,
  output reg  [11:0] pilot_q,

  // G3 copy
  output reg  [3:0]  step
);

  localparam KIND_BAD = 4'd0;
  localparam KIND_SWITCH = 4'd1;
  localparam KIND_LOAD = 4'd2;
  localparam KIND_READBACK = 4'd3;
  localparam KIND_STATUS = 4'd4;
  localparam KIND_STEP = 4'd5;
  localparam KIND_FREEZE = 4'd9;

  // codes of the words that act after W
  localparam LATE_STEP = 2'd0;
  localparam LATE_MODULATION = 2'd1;
  localparam LATE_RING = 2'd2;
  localparam LATE_PILOT = 2'd3;

  // Carry the word from P to B6, one gated bank per stage
  localparam EARLY_WIDTH = 40;
  localparam EARLY_STAGES = 6;

  wire [EARLY_WIDTH-1:0] word_p = {switch_accept_p, config_kind_p, config_payload_p};
  reg  [EARLY_STAGES-1:0] early_valid;
  wire [EARLY_WIDTH-1:0] early_word [0:EARLY_STAGES-1];

  always @(posedge clk) begin
    if (!rst_q) begin
      early_valid <= {EARLY_STAGES{1'b0}};
    end
    else begin
      early_valid <= {early_valid[EARLY_STAGES-2:0], config_valid_p};
    end
  end

  genvar stage;
  generate
    for (stage = 0; stage < EARLY_STAGES; stage = stage + 1) begin : g_early
      wire stage_clk;
      wire stage_enable;
      wire [EARLY_WIDTH-1:0] stage_input;

      if (stage == 0) begin : g_first
        assign stage_enable = config_valid_p;
        assign stage_input = word_p;
      end
      else begin : g_next
        assign stage_enable = early_valid[stage-1];
        assign stage_input = early_word[stage-1];
      end

      nleq_clock_gate u_gate (
        .clk(clk),
        .enable(stage_enable),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      reg [EARLY_WIDTH-1:0] word;

      always @(posedge stage_clk) begin
        word <= stage_input;
      end

      assign early_word[stage] = word;
    end
  endgenerate

  // Decode the word entering W
  wire        valid_b6 = early_valid[EARLY_STAGES-1];
  wire [39:0] word_b6 = early_word[EARLY_STAGES-1];
  wire        accept_b6 = word_b6[39];
  wire [3:0]  kind_b6 = word_b6[38:35];
  wire [34:0] payload_b6 = word_b6[34:0];

  assign switch_b6 = valid_b6 & (kind_b6 == KIND_SWITCH) & accept_b6;
  assign switch_context_b6 = payload_b6[7:0];
  assign load_b6 = valid_b6 & (kind_b6 == KIND_LOAD);
  assign load_index_b6 = payload_b6[2:0];
  assign load_i_b6 = payload_b6[18:3];
  assign load_q_b6 = payload_b6[34:19];
  assign coef_readback_b6 = valid_b6 & (kind_b6 == KIND_READBACK);
  assign status_readback_b6 = valid_b6 & (kind_b6 == KIND_STATUS);
  assign readback_index_b6 = payload_b6[2:0];

  wire freeze_b6 = valid_b6 & (kind_b6 == KIND_FREEZE);
  wire dropped_b6 = valid_b6 & (kind_b6 == KIND_SWITCH) & ~accept_b6;
  wire bad_b6 = valid_b6 & (kind_b6 == KIND_BAD);
  wire late_b6 = valid_b6 & (kind_b6 >= KIND_STEP) & (kind_b6 < KIND_FREEZE);
  wire [1:0] late_code_b6 = kind_b6[1:0] - 2'd1;

  // Hold freeze and sticky status bits
  always @(posedge clk) begin
    if (!rst_q) begin
      frozen <= 1'b0;
      switch_dropped <= 1'b0;
      bad_packet <= 1'b0;
    end
    else begin
      if (freeze_b6) begin
        frozen <= payload_b6[0];
      end
      if (dropped_b6) begin
        switch_dropped <= 1'b1;
      end
      if (bad_b6) begin
        bad_packet <= 1'b1;
      end
    end
  end

  // Carry the late words from W to S1 (W, C1, C2, C3, S1)
  localparam LATE_STAGES = 5;
  localparam LATE_WIDTH = 32;

  reg  [LATE_STAGES-1:0] late_valid;
  wire [LATE_WIDTH-1:0] late_word [0:LATE_STAGES-1];

  always @(posedge clk) begin
    if (!rst_q) begin
      late_valid <= {LATE_STAGES{1'b0}};
    end
    else begin
      late_valid <= {late_valid[LATE_STAGES-2:0], late_b6};
    end
  end

  generate
    for (stage = 0; stage < LATE_STAGES; stage = stage + 1) begin : g_late
      wire stage_clk;
      wire stage_enable;
      wire [LATE_WIDTH-1:0] stage_input;

      if (stage == 0) begin : g_first
        assign stage_enable = late_b6;
        assign stage_input = {late_code_b6, payload_b6[29:0]};
      end
      else begin : g_next
        assign stage_enable = late_valid[stage-1];
        assign stage_input = late_word[stage-1];
      end

      nleq_clock_gate u_gate (
        .clk(clk),
        .enable(stage_enable),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      reg [LATE_WIDTH-1:0] word;

      always @(posedge stage_clk) begin
        word <= stage_input;
      end

      assign late_word[stage] = word;
    end
  endgenerate

  wire        valid_s1 = late_valid[LATE_STAGES-1];
  wire [1:0]  code_s1 = late_word[LATE_STAGES-1][31:30];
  wire [29:0] payload_s1 = late_word[LATE_STAGES-1][29:0];

  // Load the S2 copies
  wire modulation_write = valid_s1 & (code_s1 == LATE_MODULATION);
  wire threshold1_write = valid_s1 & (code_s1 == LATE_RING) & (payload_s1[1:0] == 2'd1);
  wire threshold2_write = valid_s1 & (code_s1 == LATE_RING) & (payload_s1[1:0] == 2'd2);
  wire modulation_clk;
  wire threshold1_clk;
  wire threshold2_clk;

  nleq_clock_gate u_modulation_gate (
    .clk(clk),
    .enable(modulation_write | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(modulation_clk)
  );

  always @(posedge modulation_clk) begin
    if (!rst_q) begin
      modulation <= 2'd0;
    end
    else begin
      modulation <= payload_s1[1:0];
    end
  end

  nleq_clock_gate u_threshold1_gate (
    .clk(clk),
    .enable(threshold1_write | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(threshold1_clk)
  );

  always @(posedge threshold1_clk) begin
    if (!rst_q) begin
      threshold1 <= 16'd576;
    end
    else begin
      threshold1 <= payload_s1[29:14];
    end
  end

  nleq_clock_gate u_threshold2_gate (
    .clk(clk),
    .enable(threshold2_write | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(threshold2_clk)
  );

  always @(posedge threshold2_clk) begin
    if (!rst_q) begin
      threshold2 <= 16'd1600;
    end
    else begin
      threshold2 <= payload_s1[29:14];
    end
  end

  // Carry ring, pilot and step words into S2
  wire        next_s2 = valid_s1 & (code_s1 != LATE_MODULATION);
  reg         valid_s2;
  reg  [1:0]  code_s2;
  reg  [23:0] payload_s2;
  wire        s2_clk;

  always @(posedge clk) begin
    if (!rst_q) begin
      valid_s2 <= 1'b0;
    end
    else begin
      valid_s2 <= next_s2;
    end
  end

  nleq_clock_gate u_s2_gate (
    .clk(clk),
    .enable(next_s2),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always @(posedge s2_clk) begin
    code_s2 <= code_s1;
    payload_s2 <= payload_s1[23:0];
  end

  // Load the S3 copies
  wire radius0_write = valid_s2 & (code_s2 == LATE_RING) & (payload_s2[1:0] == 2'd0);
  wire radius1_write = valid_s2 & (code_s2 == LATE_RING) & (payload_s2[1:0] == 2'd1);
  wire radius2_write = valid_s2 & (code_s2 == LATE_RING) & (payload_s2[1:0] == 2'd2);
  wire pilot_write = valid_s2 & (code_s2 == LATE_PILOT);
  wire radius0_clk;
  wire radius1_clk;
  wire radius2_clk;
  wire pilot_clk;

  nleq_clock_gate u_radius0_gate (
    .clk(clk),
    .enable(radius0_write | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(radius0_clk)
  );

  always @(posedge radius0_clk) begin
    if (!rst_q) begin
      radius0 <= 12'd256;
    end
    else begin
      radius0 <= payload_s2[13:2];
    end
  end

  nleq_clock_gate u_radius1_gate (
    .clk(clk),
    .enable(radius1_write | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(radius1_clk)
  );

  always @(posedge radius1_clk) begin
    if (!rst_q) begin
      radius1 <= 12'd512;
    end
    else begin
      radius1 <= payload_s2[13:2];
    end
  end

  nleq_clock_gate u_radius2_gate (
    .clk(clk),
    .enable(radius2_write | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(radius2_clk)
  );

  always @(posedge radius2_clk) begin
    if (!rst_q) begin
      radius2 <= 12'd768;
    end
    else begin
      radius2 <= payload_s2[13:2];
    end
  end

  nleq_clock_gate u_pilot_gate (
    .clk(clk),
    .enable(pilot_write | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(pilot_clk)
  );

  always @(posedge pilot_clk) begin
    if (!rst_q) begin
      pilot_i <= 12'd181;
      pilot_q <= 12'd181;
    end
    else begin
      pilot_i <= payload_s2[11:0];
      pilot_q <= payload_s2[23:12];
    end
  end

  // Carry step words from S3 to G2 (S3, E, G1, G2)
  localparam STEP_STAGES = 4;

  wire                   next_s3 = valid_s2 & (code_s2 == LATE_STEP);
  reg  [STEP_STAGES-1:0] step_valid;
  wire [3:0]             step_word [0:STEP_STAGES-1];

  always @(posedge clk) begin
    if (!rst_q) begin
      step_valid <= {STEP_STAGES{1'b0}};
    end
    else begin
      step_valid <= {step_valid[STEP_STAGES-2:0], next_s3};
    end
  end

  generate
    for (stage = 0; stage < STEP_STAGES; stage = stage + 1) begin : g_step
      wire stage_clk;
      wire stage_enable;
      wire [3:0] stage_input;

      if (stage == 0) begin : g_first
        assign stage_enable = next_s3;
        assign stage_input = payload_s2[3:0];
      end
      else begin : g_next
        assign stage_enable = step_valid[stage-1];
        assign stage_input = step_word[stage-1];
      end

      nleq_clock_gate u_gate (
        .clk(clk),
        .enable(stage_enable),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      reg [3:0] word;

      always @(posedge stage_clk) begin
        word <= stage_input;
      end

      assign step_word[stage] = word;
    end
  endgenerate

  // Load the G3 copy
  wire step_write = step_valid[STEP_STAGES-1];
  wire step_clk;

  nleq_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_write | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always @(posedge step_clk) begin
    if (!rst_q) begin
      step <= 4'd8;
    end
    else begin
      step <= step_word[STEP_STAGES-1];
    end
  end

endmodule
