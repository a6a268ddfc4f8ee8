SRAM clocks on copies of the nearest leaf buffer
================================================

The SRAM clock pins are taken off the clock before the tree is built, so that
the tree builder does not give them a tree of their own. In this first run
each SRAM was put behind a copy of the leaf buffer nearest its clock pin,
driven from the same net as that buffer.

The nearest leaf buffers often drove clock gates, which are clocked about
120 ps before the registers behind them, and the history SRAMs carry 50 fF on
two clock pins. The SRAMs therefore landed far from the registers' arrival.

::

   slow: registers 4845 mean 212.5 min 201.4 max 226.2
      u_context_bank.g_ram[1].u_ram.u_macro/clk 171.2
      u_context_bank.g_ram[2].u_ram.u_macro/clk 171.4
      u_history.u_lane0.u_macro/wclk 174.9
      u_history.u_lane1.u_macro/wclk 245.7

======================== =========================
SRAM                     Arrival at SS less mean
======================== =========================
context 0                -1.5 ps
context 1                -41.3 ps
context 2                -41.1 ps
history 0                -37.6 ps
history 1                +33.2 ps
======================== =========================

Setup WNS after repair was +22.5 ps and hold +10.0 ps on estimated wires, with
1,403 hold buffers. The fix follows in run 003.
