// Readback pipeline and output register

module nleq_output #(
  parameter WINDOW = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    rst_q,
  input  wire                    scan_en,

  // data beat in C3
  input  wire                    y_valid,
  input  wire                    y1_valid,
  input  wire [11:0]             y0_i,
  input  wire [11:0]             y0_q,
  input  wire [11:0]             y1_i,
  input  wire [11:0]             y1_q,
  input  wire                    flags_valid,
  input  wire [2:0]              flags,

  // readback word entering W
  input  wire                    coef_readback_b6,
  input  wire                    status_readback_b6,
  input  wire [2:0]              readback_index_b6,
  input  wire [32*3*WINDOW-1:0]  coef,
  input  wire [7:0]              active,
  input  wire [2:0]              k,
  input  wire                    frozen,
  input  wire                    written_active,
  input  wire                    switch_dropped,
  input  wire                    bad_packet,

  output reg                     m_axis_tvalid,
  output reg  [47:0]             m_axis_tdata,
  output reg  [3:0]              m_axis_tuser
);

  localparam [1:0] WINDOW_FIELD = WINDOW;

  // Sample the readback value as the word enters W
  wire        readback_b6 = coef_readback_b6 | status_readback_b6;
  wire [255:0] coef_padded = {{(256-32*3*WINDOW){1'b0}}, coef};
  wire [31:0]  coef_value = coef_padded[32*readback_index_b6 +: 32];
  wire [31:0] status_value = {15'd0, WINDOW_FIELD, bad_packet, switch_dropped, written_active,
                              frozen, k, active};
  wire [43:0] sample = status_readback_b6 ?
                       {1'b1, 8'd0, 3'd0, status_value} :
                       {1'b0, active, readback_index_b6, coef_value};

  // Carry the readback word to the output slot (W, C1, C2, C3)
  localparam STAGES = 4;

  reg  [STAGES-1:0] readback_valid;
  wire [43:0]       readback_word [0:STAGES-1];

  always @(posedge clk) begin
    if (!rst_q) begin
      readback_valid <= {STAGES{1'b0}};
    end
    else begin
      readback_valid <= {readback_valid[STAGES-2:0], readback_b6};
    end
  end

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_readback
      wire stage_clk;
      wire stage_enable;
      wire [43:0] stage_input;

      if (stage == 0) begin : g_first
        assign stage_enable = readback_b6;
        assign stage_input = sample;
      end
      else begin : g_next
        assign stage_enable = readback_valid[stage-1];
        assign stage_input = readback_word[stage-1];
      end

      nleq_clock_gate u_gate (
        .clk(clk),
        .enable(stage_enable),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      reg [43:0] word;

      always @(posedge stage_clk) begin
        word <= stage_input;
      end

      assign readback_word[stage] = word;
    end
  endgenerate

  // Format the readback word
  wire        readback_c3 = readback_valid[STAGES-1];
  wire [43:0] word_c3 = readback_word[STAGES-1];
  wire        is_status = word_c3[43];
  wire [3:0]  readback_kind = is_status ? 4'd4 : 4'd3;
  wire [47:0] readback_data = {word_c3[42:35], readback_kind, 1'b0, word_c3[34:0]};

  always @(posedge clk) begin
    if (rst_n && rst_q) begin
      flag_alignment_check: assert (flags_valid == y_valid);
      lane_alignment_check: assert (y1_valid == y_valid);
      output_slot_check: assert (!(readback_c3 && y_valid));
    end
  end

  // Output register. Valid and user clear on the port reset as well as its registered
  // copy, so that no beat from before a one-cycle reset is offered after it.
  wire out_load = y_valid | readback_c3;
  wire out_reset = ~rst_n | ~rst_q;
  wire data_clk;
  wire user_clk;

  always @(posedge clk) begin
    if (out_reset) begin
      m_axis_tvalid <= 1'b0;
    end
    else begin
      m_axis_tvalid <= out_load;
    end
  end

  nleq_clock_gate u_data_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always @(posedge data_clk) begin
    if (readback_c3) begin
      m_axis_tdata <= readback_data;
    end
    else begin
      m_axis_tdata <= {y1_q, y1_i, y0_q, y0_i};
    end
  end

  nleq_clock_gate u_user_gate (
    .clk(clk),
    .enable(out_load | out_reset),
    .test_enable(scan_en),
    .gated_clk(user_clk)
  );

  always @(posedge user_clk) begin
    if (out_reset) begin
      m_axis_tuser <= 4'd0;
    end
    else if (readback_c3) begin
      m_axis_tuser <= 4'b0001;
    end
    else begin
      m_axis_tuser <= {flags, 1'b0};
    end
  end

endmodule
