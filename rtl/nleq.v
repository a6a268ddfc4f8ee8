// Nonlinear channel equalizer

module nleq #(
  parameter WINDOW = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        s_axis_tvalid,
  input  wire [39:0] s_axis_tdata,
  input  wire [3:0]  s_axis_tuser,

  output wire        m_axis_tvalid,
  output wire [47:0] m_axis_tdata,
  output wire [3:0]  m_axis_tuser,

  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam COEF_BITS = 32 * 3 * WINDOW;

  // Tie scan out low until the chains are stitched
  assign scan_out = 8'd0;

  // Reset copies: input side, lane 0, lane 1, update and output
  wire [3:0] rst_q;

  nleq_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_q)
  );

  wire rst_input = rst_q[0];
  wire rst_lane0 = rst_q[1];
  wire rst_lane1 = rst_q[2];
  wire rst_centre = rst_q[3];

  // Input register and parser
  wire        data_valid_p;
  wire [9:0]  lane0_i_p;
  wire [9:0]  lane0_q_p;
  wire [9:0]  lane1_i_p;
  wire [9:0]  lane1_q_p;
  wire        pilot0_p;
  wire        pilot1_p;
  wire        exclude_p;
  wire        config_valid_p;
  wire [3:0]  config_kind_p;
  wire        switch_accept_p;
  wire [34:0] config_payload_p;

  nleq_input_parser #(
    .WINDOW(WINDOW)
  ) u_input_parser (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_input),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .data_valid_p(data_valid_p),
    .lane0_i_p(lane0_i_p),
    .lane0_q_p(lane0_q_p),
    .lane1_i_p(lane1_i_p),
    .lane1_q_p(lane1_q_p),
    .pilot0_p(pilot0_p),
    .pilot1_p(pilot1_p),
    .exclude_p(exclude_p),
    .config_valid_p(config_valid_p),
    .config_kind_p(config_kind_p),
    .switch_accept_p(switch_accept_p),
    .config_payload_p(config_payload_p)
  );

  // Configuration pipeline
  wire        switch_b6;
  wire [7:0]  switch_context_b6;
  wire        load_b6;
  wire [2:0]  load_index_b6;
  wire [15:0] load_i_b6;
  wire [15:0] load_q_b6;
  wire        coef_readback_b6;
  wire        status_readback_b6;
  wire [2:0]  readback_index_b6;
  wire        frozen;
  wire        switch_dropped;
  wire        bad_packet;
  wire [1:0]  modulation;
  wire [15:0] threshold1;
  wire [15:0] threshold2;
  wire [11:0] radius0;
  wire [11:0] radius1;
  wire [11:0] radius2;
  wire [11:0] pilot_i;
  wire [11:0] pilot_q;
  wire [3:0]  step;

  nleq_config_pipe u_config_pipe (
    .clk(clk),
    .rst_q(rst_input),
    .scan_en(scan_en),
    .config_valid_p(config_valid_p),
    .config_kind_p(config_kind_p),
    .switch_accept_p(switch_accept_p),
    .config_payload_p(config_payload_p),
    .switch_b6(switch_b6),
    .switch_context_b6(switch_context_b6),
    .load_b6(load_b6),
    .load_index_b6(load_index_b6),
    .load_i_b6(load_i_b6),
    .load_q_b6(load_q_b6),
    .coef_readback_b6(coef_readback_b6),
    .status_readback_b6(status_readback_b6),
    .readback_index_b6(readback_index_b6),
    .frozen(frozen),
    .switch_dropped(switch_dropped),
    .bad_packet(bad_packet),
    .modulation(modulation),
    .threshold1(threshold1),
    .threshold2(threshold2),
    .radius0(radius0),
    .radius1(radius1),
    .radius2(radius2),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .step(step)
  );

  // Beat flags
  wire       exclude_b6;
  wire       flags_valid_c3;
  wire [2:0] flags_c3;
  wire       pilot0_s2;
  wire       pilot1_s2;
  wire [2:0] beats_w_to_s1;

  nleq_flag_pipe u_flag_pipe (
    .clk(clk),
    .rst_q(rst_input),
    .scan_en(scan_en),
    .data_valid_p(data_valid_p),
    .pilot0_p(pilot0_p),
    .pilot1_p(pilot1_p),
    .exclude_p(exclude_p),
    .exclude_b6(exclude_b6),
    .data_valid_c3(flags_valid_c3),
    .flags_c3(flags_c3),
    .pilot0_s2(pilot0_s2),
    .pilot1_s2(pilot1_s2),
    .beats_w_to_s1(beats_w_to_s1)
  );

  // Basis generators
  wire       basis0_valid;
  wire       basis1_valid;
  wire [9:0] basis0_t1_i;
  wire [9:0] basis0_t1_q;
  wire [9:0] basis0_t3_i;
  wire [9:0] basis0_t3_q;
  wire [9:0] basis0_t5_i;
  wire [9:0] basis0_t5_q;
  wire [9:0] basis1_t1_i;
  wire [9:0] basis1_t1_q;
  wire [9:0] basis1_t3_i;
  wire [9:0] basis1_t3_q;
  wire [9:0] basis1_t5_i;
  wire [9:0] basis1_t5_q;

  nleq_basis u_basis0 (
    .clk(clk),
    .rst_q(rst_input),
    .scan_en(scan_en),
    .in_valid(data_valid_p),
    .in_i(lane0_i_p),
    .in_q(lane0_q_p),
    .out_valid(basis0_valid),
    .out_t1_i(basis0_t1_i),
    .out_t1_q(basis0_t1_q),
    .out_t3_i(basis0_t3_i),
    .out_t3_q(basis0_t3_q),
    .out_t5_i(basis0_t5_i),
    .out_t5_q(basis0_t5_q)
  );

  nleq_basis u_basis1 (
    .clk(clk),
    .rst_q(rst_input),
    .scan_en(scan_en),
    .in_valid(data_valid_p),
    .in_i(lane1_i_p),
    .in_q(lane1_q_p),
    .out_valid(basis1_valid),
    .out_t1_i(basis1_t1_i),
    .out_t1_q(basis1_t1_q),
    .out_t3_i(basis1_t3_i),
    .out_t3_q(basis1_t3_q),
    .out_t5_i(basis1_t5_i),
    .out_t5_q(basis1_t5_q)
  );

  // Window registers and history write
  wire        data_valid_w;
  wire [59:0] lane0_w;
  wire [59:0] lane1_w;
  wire [59:0] previous_w;
  wire [5:0]  write_pointer;
  wire        history_write;
  wire [59:0] history_write_data0;
  wire [59:0] history_write_data1;

  nleq_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_input),
    .scan_en(scan_en),
    .data_valid_b6(basis0_valid),
    .lane1_valid_b6(basis1_valid),
    .lane0_t1_i(basis0_t1_i),
    .lane0_t1_q(basis0_t1_q),
    .lane0_t3_i(basis0_t3_i),
    .lane0_t3_q(basis0_t3_q),
    .lane0_t5_i(basis0_t5_i),
    .lane0_t5_q(basis0_t5_q),
    .lane1_t1_i(basis1_t1_i),
    .lane1_t1_q(basis1_t1_q),
    .lane1_t3_i(basis1_t3_i),
    .lane1_t3_q(basis1_t3_q),
    .lane1_t5_i(basis1_t5_i),
    .lane1_t5_q(basis1_t5_q),
    .data_valid_w(data_valid_w),
    .lane0_w(lane0_w),
    .lane1_w(lane1_w),
    .previous_w(previous_w),
    .write_pointer(write_pointer),
    .history_write(history_write),
    .history_data0(history_write_data0),
    .history_data1(history_write_data1)
  );

  // Regressor history
  wire        history_read;
  wire [5:0]  history_read_address0;
  wire [5:0]  history_read_address1;
  wire [59:0] history_read_data0;
  wire [59:0] history_read_data1;

  nleq_history u_history (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(history_write),
    .write_address(write_pointer),
    .write_data0(history_write_data0),
    .write_data1(history_write_data1),
    .read_enable(history_read),
    .read_address0(history_read_address0),
    .read_address1(history_read_address1),
    .read_data0(history_read_data0),
    .read_data1(history_read_data1)
  );

  // Combiners. Lane 0 takes lane 1 of the previous beat as its older tap, lane 1 takes
  // lane 0 of the same beat.
  wire [COEF_BITS-1:0] coef;
  wire                 y0_valid;
  wire                 y1_valid;
  wire [11:0]          y0_i;
  wire [11:0]          y0_q;
  wire [11:0]          y1_i;
  wire [11:0]          y1_q;

  nleq_combiner #(
    .WINDOW(WINDOW)
  ) u_combiner0 (
    .clk(clk),
    .rst_q(rst_lane0),
    .scan_en(scan_en),
    .in_valid(data_valid_w),
    .copy_load(basis0_valid),
    .coef(coef),
    .tap0_t1_i(lane0_w[9:0]),
    .tap0_t1_q(lane0_w[19:10]),
    .tap0_t3_i(lane0_w[29:20]),
    .tap0_t3_q(lane0_w[39:30]),
    .tap0_t5_i(lane0_w[49:40]),
    .tap0_t5_q(lane0_w[59:50]),
    .tap1_t1_i(previous_w[9:0]),
    .tap1_t1_q(previous_w[19:10]),
    .tap1_t3_i(previous_w[29:20]),
    .tap1_t3_q(previous_w[39:30]),
    .tap1_t5_i(previous_w[49:40]),
    .tap1_t5_q(previous_w[59:50]),
    .out_valid(y0_valid),
    .y_i(y0_i),
    .y_q(y0_q)
  );

  nleq_combiner #(
    .WINDOW(WINDOW)
  ) u_combiner1 (
    .clk(clk),
    .rst_q(rst_lane1),
    .scan_en(scan_en),
    .in_valid(data_valid_w),
    .copy_load(basis1_valid),
    .coef(coef),
    .tap0_t1_i(lane1_w[9:0]),
    .tap0_t1_q(lane1_w[19:10]),
    .tap0_t3_i(lane1_w[29:20]),
    .tap0_t3_q(lane1_w[39:30]),
    .tap0_t5_i(lane1_w[49:40]),
    .tap0_t5_q(lane1_w[59:50]),
    .tap1_t1_i(lane0_w[9:0]),
    .tap1_t1_q(lane0_w[19:10]),
    .tap1_t3_i(lane0_w[29:20]),
    .tap1_t3_q(lane0_w[39:30]),
    .tap1_t5_i(lane0_w[49:40]),
    .tap1_t5_q(lane0_w[59:50]),
    .out_valid(y1_valid),
    .y_i(y1_i),
    .y_q(y1_q)
  );

  // Slicers and errors
  wire        error0_valid;
  wire        error1_valid;
  wire [11:0] error0_i;
  wire [11:0] error0_q;
  wire [11:0] error1_i;
  wire [11:0] error1_q;

  nleq_slicer u_slicer0 (
    .clk(clk),
    .rst_q(rst_lane0),
    .scan_en(scan_en),
    .in_valid(y0_valid),
    .y_i(y0_i),
    .y_q(y0_q),
    .pilot(pilot0_s2),
    .modulation(modulation),
    .threshold1(threshold1),
    .threshold2(threshold2),
    .radius0(radius0),
    .radius1(radius1),
    .radius2(radius2),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .out_valid(error0_valid),
    .error_i(error0_i),
    .error_q(error0_q)
  );

  nleq_slicer u_slicer1 (
    .clk(clk),
    .rst_q(rst_lane1),
    .scan_en(scan_en),
    .in_valid(y1_valid),
    .y_i(y1_i),
    .y_q(y1_q),
    .pilot(pilot1_s2),
    .modulation(modulation),
    .threshold1(threshold1),
    .threshold2(threshold2),
    .radius0(radius0),
    .radius1(radius1),
    .radius2(radius2),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .out_valid(error1_valid),
    .error_i(error1_i),
    .error_q(error1_q)
  );

  // Context bank
  wire [7:0]           active;
  wire                 written_active;
  wire                 restore;
  wire [COEF_BITS-1:0] restore_set;

  nleq_context_bank #(
    .WINDOW(WINDOW)
  ) u_context_bank (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_centre),
    .scan_en(scan_en),
    .read_request_p(config_valid_p & switch_accept_p),
    .read_context_p(config_payload_p[7:0]),
    .switch_b6(switch_b6),
    .switch_context_b6(switch_context_b6),
    .coef(coef),
    .active(active),
    .written_active(written_active),
    .restore(restore),
    .restore_set(restore_set)
  );

  // Update engine and coefficient registers
  wire [2:0] k;

  nleq_update #(
    .WINDOW(WINDOW)
  ) u_update (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_centre),
    .scan_en(scan_en),
    .data_valid_b6(basis0_valid),
    .exclude_b6(exclude_b6),
    .frozen(frozen),
    .write_pointer(write_pointer),
    .beats_w_to_s1(beats_w_to_s1),
    .switch_b6(switch_b6),
    .restore(restore),
    .restore_set(restore_set),
    .load_b6(load_b6),
    .load_index_b6(load_index_b6),
    .load_i_b6(load_i_b6),
    .load_q_b6(load_q_b6),
    .error_valid({error1_valid, error0_valid}),
    .error0_i(error0_i),
    .error0_q(error0_q),
    .error1_i(error1_i),
    .error1_q(error1_q),
    .history_read(history_read),
    .history_address0(history_read_address0),
    .history_address1(history_read_address1),
    .history_data0(history_read_data0),
    .history_data1(history_read_data1),
    .step(step),
    .k(k),
    .coef(coef)
  );

  // Readback and output register
  nleq_output #(
    .WINDOW(WINDOW)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_centre),
    .scan_en(scan_en),
    .y_valid(y0_valid),
    .y1_valid(y1_valid),
    .y0_i(y0_i),
    .y0_q(y0_q),
    .y1_i(y1_i),
    .y1_q(y1_q),
    .flags_valid(flags_valid_c3),
    .flags(flags_c3),
    .coef_readback_b6(coef_readback_b6),
    .status_readback_b6(status_readback_b6),
    .readback_index_b6(readback_index_b6),
    .coef(coef),
    .active(active),
    .k(k),
    .frozen(frozen),
    .written_active(written_active),
    .switch_dropped(switch_dropped),
    .bad_packet(bad_packet),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser)
  );

endmodule
