SRAM clocks matched to the register arrival
===========================================

Run 002 clocked four of the five SRAMs 33 to 41 ps away from their
registers. Each SRAM now gets a BUFx8 of its own beside its clock pin, and the
buffer's input is tried on the twelve ungated, upright tree nets whose
drivers lie nearest. The net that brings the SRAM's arrival nearest to the
mean arrival at the registers is kept.

::

   CTS: u_history.u_lane1.u_macro clocked at 671.3 ps through sram_clock_buffer_0
   CTS: u_history.u_lane0.u_macro clocked at 675.5 ps through sram_clock_buffer_1
   CTS: u_context_bank.g_ram\[2\].u_ram.u_macro clocked at 666.3 ps through sram_clock_buffer_2

The script then timed the clock's falling edge, which arrives 444 ps after the
rising one. The registers' mean was 673.4 ps in the same terms. It now times
the rising edge.

======================== ============ ============
SRAM arrival at SS       Run 002      Run 003
======================== ============ ============
Earliest less mean       -41.3 ps     -4.7 ps
Latest less mean         +33.2 ps     +6.6 ps
Setup WNS at SS          +22.5 ps     +24.2 ps
Hold buffers             1,403        1,767
======================== ============ ============

The hold buffers grew because the history SRAMs are now clocked with their
registers rather than 38 ps before them, so hold into their inputs is no
longer free. Port registers lie within -4.6 and +7.7 ps of the mean at SS.
