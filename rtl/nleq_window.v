// Window registers and history write

module nleq_window (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_q,
  input  wire        scan_en,

  // basis of both lanes in B6
  input  wire        data_valid_b6,
  input  wire        lane1_valid_b6,
  input  wire [9:0]  lane0_t1_i,
  input  wire [9:0]  lane0_t1_q,
  input  wire [9:0]  lane0_t3_i,
  input  wire [9:0]  lane0_t3_q,
  input  wire [9:0]  lane0_t5_i,
  input  wire [9:0]  lane0_t5_q,
  input  wire [9:0]  lane1_t1_i,
  input  wire [9:0]  lane1_t1_q,
  input  wire [9:0]  lane1_t3_i,
  input  wire [9:0]  lane1_t3_q,
  input  wire [9:0]  lane1_t5_i,
  input  wire [9:0]  lane1_t5_q,

  // W registers
  output reg         data_valid_w,
  output reg  [59:0] lane0_w,
  output reg  [59:0] lane1_w,
  output reg  [59:0] previous_w,

  // beat record at W capture
  output reg  [5:0]  write_pointer,

  // history write
  output wire        history_write,
  output wire [59:0] history_data0,
  output wire [59:0] history_data1
);

  // Pack the basis as the history word
  assign history_data0 = {lane0_t5_q, lane0_t5_i, lane0_t3_q, lane0_t3_i, lane0_t1_q, lane0_t1_i};
  assign history_data1 = {lane1_t5_q, lane1_t5_i, lane1_t3_q, lane1_t3_i, lane1_t1_q, lane1_t1_i};
  assign history_write = data_valid_b6;

  // Advance valid bit, previous-beat flag and write pointer
  reg present;

  always @(posedge clk) begin
    if (!rst_q) begin
      data_valid_w <= 1'b0;
      present <= 1'b0;
      write_pointer <= 6'd0;
    end
    else begin
      data_valid_w <= data_valid_b6;
      if (data_valid_b6) begin
        present <= 1'b1;
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && rst_q) begin
      lane_alignment_check: assert (lane1_valid_b6 == data_valid_b6);
    end
  end

  // Capture both lanes
  wire lane0_clk;
  wire lane1_clk;

  nleq_clock_gate u_lane0_gate (
    .clk(clk),
    .enable(data_valid_b6),
    .test_enable(scan_en),
    .gated_clk(lane0_clk)
  );

  always @(posedge lane0_clk) begin
    lane0_w <= history_data0;
  end

  nleq_clock_gate u_lane1_gate (
    .clk(clk),
    .enable(data_valid_b6),
    .test_enable(scan_en),
    .gated_clk(lane1_clk)
  );

  always @(posedge lane1_clk) begin
    lane1_w <= history_data1;
  end

  // Keep lane 1 of the previous data beat. Before the first beat after reset there is no
  // previous beat, and its tap must read zero, so the stale lane 1 register is not taken.
  wire previous_clk;

  nleq_clock_gate u_previous_gate (
    .clk(clk),
    .enable(data_valid_b6 | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always @(posedge previous_clk) begin
    if (!rst_q || !present) begin
      previous_w <= 60'd0;
    end
    else begin
      previous_w <= lane1_w;
    end
  end

endmodule
