// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 0.888;
  localparam int REPORT_LIMIT = 10;

  // Ports, unknown until reset starts
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic s_axis_tvalid = 1'bx;
  logic [39:0] s_axis_tdata = 'x;
  logic [3:0] s_axis_tuser = 'x;
  logic scan_en = 1'bx;
  logic [7:0] scan_in = 'x;
  wire m_axis_tvalid;
  wire [47:0] m_axis_tdata;
  wire [3:0] m_axis_tuser;
  wire [7:0] scan_out;

  nleq dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int edge_count = -1;
  int first_reset_edge = -1;
  logic reset_now = 1'b0;
  logic reset_before = 1'b0;
  int failures = 0;
  int checked = 0;
  int output_words = 0;

  // Report a failed check
  task automatic fail_check(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("edge %0d: %s (tvalid=%b tuser=%b tdata=%h scan_out=%h)",
             edge_count, text, m_axis_tvalid, m_axis_tuser, m_axis_tdata, scan_out);
    end
  endtask

  // Check the outputs after an edge
  task automatic check_outputs();
    if (reset_now || reset_before) begin
      assert (m_axis_tvalid === 1'b0 && m_axis_tuser === 4'h0)
      else fail_check("tvalid and tuser must be 0 after an edge with rst_n low and the edge after it");
    end
    if (first_reset_edge >= 0 && edge_count >= first_reset_edge + 1) begin
      checked++;
      assert (!$isunknown({m_axis_tvalid, m_axis_tuser, scan_out}))
      else fail_check("control output unknown after reset");
      if (m_axis_tvalid === 1'b1) begin
        output_words++;
        assert (!$isunknown(m_axis_tdata))
        else fail_check("tdata unknown while tvalid is 1");
      end
    end
  endtask

  // Run one cycle with the given inputs
  task automatic cycle(input logic reset_level, input logic valid, input logic [3:0] user, input logic [39:0] data);
    rst_n = reset_level;
    s_axis_tvalid = valid;
    s_axis_tuser = user;
    s_axis_tdata = data;
    @(posedge clk);
    edge_count++;
    reset_before = reset_now;
    reset_now = (rst_n === 1'b0);
    if (reset_now && first_reset_edge < 0) begin
      first_reset_edge = edge_count;
    end
    @(negedge clk);
    check_outputs();
  endtask

  // Send one data beat of random symbols
  task automatic send_data();
    logic [39:0] data;
    logic [3:0] user;
    data = {$urandom, $urandom};
    user = {$urandom_range(0, 7), 1'b0};
    cycle(1'b1, 1'b1, user, data);
  endtask

  // Send one configuration word
  task automatic send_config(input logic [3:0] kind, input logic [35:0] payload);
    cycle(1'b1, 1'b1, 4'b0001, {kind, payload});
  endtask

  // Leave cycles without a beat, with unknown data
  task automatic send_idle(input int count);
    repeat (count) begin
      cycle(1'b1, 1'b0, 4'bxxxx, 40'bx);
    end
  endtask

  // Read back every coefficient and the status
  task automatic read_all();
    for (int index = 0; index < 6; index++) begin
      send_config(4'd3, 36'(index));
    end
    send_config(4'd4, 36'd0);
  endtask

  initial begin
    // Run with every input unknown
    $display("inputs unknown for 3 cycles");
    repeat (3) begin
      cycle(1'bx, 1'bx, 4'bxxxx, 40'bx);
    end

    // Reset with unknown stream inputs
    $display("reset for 2 cycles");
    scan_en = 1'b0;
    scan_in = 8'h00;
    repeat (2) begin
      cycle(1'b0, 1'bx, 4'bxxxx, 40'bx);
    end

    // Send a beat and readbacks right after reset
    $display("beat and readbacks in the first cycles after reset");
    send_data();
    read_all();

    // Configure 32APSK and adapt at full load
    $display("configuration and full load");
    send_config(4'd6, 36'd3);
    send_config(4'd7, {6'd0, 16'd576, 12'd600, 2'd1});
    send_config(4'd7, {6'd0, 16'd1600, 12'd1000, 2'd2});
    send_config(4'd8, {12'd0, 12'd181, 12'd181});
    send_config(4'd5, 36'd4);
    repeat (64) begin
      send_data();
    end

    // Load a coefficient amid updates
    $display("coefficient load amid updates");
    send_config(4'd2, {1'b0, 16'h0123, 16'h0456, 3'd1});
    repeat (8) begin
      send_data();
    end
    read_all();

    // Switch to a context never saved, then back
    $display("context switches");
    send_config(4'd1, 36'd200);
    send_idle(8);
    repeat (20) begin
      send_data();
    end
    read_all();
    send_config(4'd1, 36'd0);
    send_idle(8);
    read_all();
    send_config(4'd1, 36'd5);
    send_config(4'd1, 36'd6);
    send_idle(8);
    read_all();

    // Freeze and release adaptation
    $display("freeze and bad packets");
    send_config(4'd9, 36'd1);
    repeat (10) begin
      send_data();
    end
    send_config(4'd9, 36'd0);
    send_config(4'd0, 36'd0);
    send_config(4'd15, 36'd0);
    send_config(4'd3, 36'd7);
    send_config(4'd7, 36'd3);
    read_all();

    // Send a quarter load
    $display("quarter load");
    repeat (10) begin
      send_data();
      send_idle(3);
    end

    // Reset for one cycle in mid traffic
    $display("one-cycle reset in mid traffic");
    repeat (20) begin
      send_data();
    end
    cycle(1'b0, 1'bx, 4'bxxxx, 40'bx);
    send_data();
    repeat (20) begin
      send_data();
    end
    read_all();

    // Drain with unknown data
    $display("idle with unknown data");
    send_idle(40);

    $display("%0d edges, %0d checked after reset, %0d output words, %0d failures",
             edge_count + 1, checked, output_words, failures);
    if (failures == 0 && checked > 0 && output_words > 0) begin
      $display("FOUR-STATE RESET PASS");
    end
    else begin
      $error("FOUR-STATE RESET FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 2000);
    $error("time-out after 2000 cycles");
    $finish;
  end

endmodule
