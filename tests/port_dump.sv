// Port activity of the design
`timescale 1ns/1ps

module port_dump;

  string file;

  // Dump the top's ports and nets from the start of the run
  initial begin
    if (!$value$plusargs("port_vcd=%s", file)) begin
      $display("ERROR: no +port_vcd");
      $finish;
    end
    $dumpfile(file);
    $dumpvars(1, nleq_tb.dut);
  end

endmodule
