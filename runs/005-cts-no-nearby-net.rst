Clock tree stop in the new outline
==================================

The first run in the resized core stopped in the clock tree step. The search
for the SRAM clock source looked only at tree nets within 40 um of the clock
pin, and the north-west history SRAM had none.

::

   CTS: u_history.u_lane1.u_macro clocked at 663.6 ps through sram_clock_buffer_0 from clknet_leaf_19_clk
   Error: cts: no clock tree net within 40 um of u_history.u_lane0.u_macro

The search now tries the twelve nearest tree nets at any distance. The next
run found one for that SRAM at 670.1 ps against a mean of 663.7 ps.
