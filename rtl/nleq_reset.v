// Reset register copies

module nleq_reset (
  input  wire       clk,
  input  wire       rst_n,
  output wire [3:0] rst_q
);

  // Each copy samples the port on its own, so that one copy can be placed per region.
  // They are equal by construction and must not be merged.
  genvar region;
  generate
    for (region = 0; region < 4; region = region + 1) begin : g_copy
      (* keep *) reg reset_q;

      always @(posedge clk) begin
        reset_q <= rst_n;
      end

      assign rst_q[region] = reset_q;
    end
  endgenerate

endmodule
