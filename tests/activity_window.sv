// End of the power measurement window
`timescale 1ns/1ps

module activity_window;

  real end_ns;

  // Stop the run at the window's end, so that the activity stops there
  initial begin
    if (!$value$plusargs("window_end_ns=%f", end_ns)) begin
      $display("ERROR: no +window_end_ns");
      $finish;
    end
    #(end_ns);
    $display("ACTIVITY WINDOW END %0.3f ns", $realtime);
    $finish;
  end

endmodule
