// Input register and parser

module nleq_input_parser #(
  parameter WINDOW = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_q,
  input  wire        scan_en,

  input  wire        s_axis_tvalid,
  input  wire [39:0] s_axis_tdata,
  input  wire [3:0]  s_axis_tuser,

  output reg         data_valid_p,
  output wire [9:0]  lane0_i_p,
  output wire [9:0]  lane0_q_p,
  output wire [9:0]  lane1_i_p,
  output wire [9:0]  lane1_q_p,
  output reg         pilot0_p,
  output reg         pilot1_p,
  output reg         exclude_p,

  output reg         config_valid_p,
  output reg  [3:0]  config_kind_p,
  output reg         switch_accept_p,
  output wire [34:0] config_payload_p
);

  localparam COEFS = 3 * WINDOW;
  localparam KIND_SWITCH = 4'd1;
  localparam KIND_LOAD = 4'd2;
  localparam KIND_READBACK = 4'd3;
  localparam KIND_RING = 4'd7;
  localparam KIND_LAST = 4'd9;
  localparam SWITCH_SPACING = 3'd7;

  // Input register, gated straight from the port valid. The enable path starts late in
  // the cycle, so nothing else goes into these gates.
  reg        valid_in;
  reg [19:0] lane0_in;
  reg [19:0] lane1_in;
  reg [3:0]  user_in;
  wire       lane0_in_clk;
  wire       lane1_in_clk;

  always @(posedge clk) begin
    valid_in <= rst_n & s_axis_tvalid;
  end

  nleq_clock_gate u_lane0_in_gate (
    .clk(clk),
    .enable(s_axis_tvalid),
    .test_enable(scan_en),
    .gated_clk(lane0_in_clk)
  );

  nleq_clock_gate u_lane1_in_gate (
    .clk(clk),
    .enable(s_axis_tvalid),
    .test_enable(scan_en),
    .gated_clk(lane1_in_clk)
  );

  always @(posedge lane0_in_clk) begin
    lane0_in <= s_axis_tdata[19:0];
    user_in <= s_axis_tuser;
  end

  always @(posedge lane1_in_clk) begin
    lane1_in <= s_axis_tdata[39:20];
  end

  // Decode the configuration kind
  wire [3:0] kind_in = lane1_in[19:16];
  wire [2:0] index_in = lane0_in[2:0];
  wire [1:0] ring_in = lane0_in[1:0];
  wire       config_in = user_in[0];
  wire       kind_unknown = (kind_in == 4'd0) | (kind_in > KIND_LAST);
  wire       indexed_kind = (kind_in == KIND_LOAD) | (kind_in == KIND_READBACK);
  wire       index_bad = indexed_kind & (index_in >= COEFS);
  wire       ring_bad = (kind_in == KIND_RING) & (ring_in == 2'd3);
  wire       packet_bad = kind_unknown | index_bad | ring_bad;
  wire [3:0] kind_checked = packet_bad ? 4'd0 : kind_in;

  // Space context switches. The counter holds the cycles since the last accepted switch
  // word, so a switch closer than the spacing is dropped before it reads the SRAMs.
  reg  [2:0] switch_age;
  wire       switch_in = valid_in & config_in & (kind_in == KIND_SWITCH);
  wire       switch_accept = switch_in & (switch_age == SWITCH_SPACING);

  always @(posedge clk) begin
    if (!rst_q) begin
      switch_age <= SWITCH_SPACING;
    end
    else if (switch_accept) begin
      switch_age <= 3'd1;
    end
    else if (switch_age != SWITCH_SPACING) begin
      switch_age <= switch_age + 3'd1;
    end
  end

  // Set the parse valid bits
  always @(posedge clk) begin
    if (!rst_q) begin
      data_valid_p <= 1'b0;
      config_valid_p <= 1'b0;
    end
    else begin
      data_valid_p <= valid_in & ~config_in;
      config_valid_p <= valid_in & config_in;
    end
  end

  // Load the parse register, one gate per lane half
  reg  [19:0] lane0_p;
  reg  [19:0] lane1_p;
  wire        lane0_p_clk;
  wire        lane1_p_clk;

  nleq_clock_gate u_lane0_p_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(scan_en),
    .gated_clk(lane0_p_clk)
  );

  nleq_clock_gate u_lane1_p_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(scan_en),
    .gated_clk(lane1_p_clk)
  );

  always @(posedge lane0_p_clk) begin
    lane0_p <= lane0_in;
    pilot0_p <= user_in[1];
    pilot1_p <= user_in[2];
    exclude_p <= user_in[3];
  end

  always @(posedge lane1_p_clk) begin
    lane1_p <= lane1_in;
    config_kind_p <= kind_checked;
    switch_accept_p <= switch_accept;
  end

  // Split the lanes
  assign lane0_i_p = lane0_p[9:0];
  assign lane0_q_p = lane0_p[19:10];
  assign lane1_i_p = lane1_p[9:0];
  assign lane1_q_p = lane1_p[19:10];
  assign config_payload_p = {lane1_p[14:0], lane0_p};

endmodule
