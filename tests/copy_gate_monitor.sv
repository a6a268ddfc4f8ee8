// Coefficient copy clocking of nleq_lp
// The copy of each combiner is to be clocked, outside reset, only in cycles in
// which its value changes, and to take the rounded coefficients at every beat
// at which they differ from it (the specification, Coefficient copy enable).
// The monitor samples each copy's reset, load, rounded value, held value and
// clock gate enable at every rising clock edge, as an assertion samples, and
// judges the copy's value at the next edge.
`timescale 1ns/1ps

module copy_gate_lane #(
  parameter string NAME = "combiner"
) (
  input logic        clk,
  input logic        rst_q,
  input logic        load,
  input logic        enable,
  input logic [143:0] rounded,
  input logic [143:0] copy_q
);

  logic         have_sample = 1'b0;
  logic         rst_s, load_s, enable_s;
  logic [143:0] rounded_s, copy_s;
  int           edges = 0, unknown = 0, clocked = 0, changes = 0, wasted = 0, beats = 0, missed = 0;

  always @(posedge clk) begin
    if (have_sample) begin
      edges++;
      if ($isunknown({rst_s, load_s, enable_s}) || $isunknown(copy_s) || $isunknown(copy_q)
          || (load_s && $isunknown(rounded_s))) begin
        unknown++;
      end
      else if (rst_s) begin
        if (enable_s) begin
          clocked++;
          if (copy_q == copy_s) wasted++;
          else changes++;
        end
        if (load_s && rounded_s != copy_s) begin
          beats++;
          if (copy_q != rounded_s) missed++;
        end
      end
    end
    rst_s = rst_q;
    load_s = load;
    enable_s = enable;
    rounded_s = rounded;
    copy_s = copy_q;
    have_sample = 1'b1;
  end

  function automatic bit report();
    $display("COPY GATE %s: %0d edges, %0d with unknown samples, clocked outside reset %0d, with a change %0d, without %0d; beats with new coefficients %0d, missed %0d",
             NAME, edges, unknown, clocked, changes, wasted, beats, missed);
    return wasted == 0 && missed == 0 && changes > 0 && unknown < edges / 100;
  endfunction

endmodule

module copy_gate_monitor;

  copy_gate_lane #(.NAME("u_combiner0")) u_lane0 (
    .clk(nleq_tb.dut.clk),
    .rst_q(nleq_tb.dut.u_combiner0.u_coef_copy.rst_q),
    .load(nleq_tb.dut.u_combiner0.u_coef_copy.load),
    .enable(nleq_tb.dut.u_combiner0.u_coef_copy.u_gate_copy.enable),
    .rounded(nleq_tb.dut.u_combiner0.u_coef_copy.rounded),
    .copy_q(nleq_tb.dut.u_combiner0.u_coef_copy.copy_q)
  );

  copy_gate_lane #(.NAME("u_combiner1")) u_lane1 (
    .clk(nleq_tb.dut.clk),
    .rst_q(nleq_tb.dut.u_combiner1.u_coef_copy.rst_q),
    .load(nleq_tb.dut.u_combiner1.u_coef_copy.load),
    .enable(nleq_tb.dut.u_combiner1.u_coef_copy.u_gate_copy.enable),
    .rounded(nleq_tb.dut.u_combiner1.u_coef_copy.rounded),
    .copy_q(nleq_tb.dut.u_combiner1.u_coef_copy.copy_q)
  );

  // Judge both copies at the end of the run
  final begin
    bit pass0, pass1;
    pass0 = u_lane0.report();
    pass1 = u_lane1.report();
    if (pass0 && pass1) $display("COPY GATE PASS");
    else $display("COPY GATE FAIL");
  end

endmodule
