Channels at the SRAM pin sides
==============================

Fourth attempt, kept. The 6 overflowed edges of run 027 lay along the pin side
of the north-east context SRAM (x 95 to 97 um, y 59 to 80 um), where about 140
macro pins meet the cells packed beside them. Soft blockages 3 um deep along
each context SRAM's pin side and around its corners now keep logic back there
during global placement (``flow/fast/pin_channels.tcl``). With the region
still in place through the tree, the channels gave no overflow, but the clock
slew at TT failed again (76.2 ps at ``u_combiner1.c1_i_sum[13]``, 76 pins
over 60 ps): a leaf buffer pushed to the region's edge drove 60 flops over
46 um. The region now comes out before the tree, so that the tree and hold
buffers are placed freely.

::

   Channels: u_context_bank.g_ram\[1\].u_ram.u_macro pins east, soft blockage x 97.23 to 100.23 um, y 60.02 to 108.02 um
   Region: combiner1_east taken out
   Total          2202941        452982           20.56%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 027
     - This run
   * - global-route overflow
     - 6 edges
     - 0
   * - setup, hold routed (stage report)
     - +19.1 ps, +8.0 ps
     - +17.3 ps, +4.5 ps
   * - utilization
     - 53.89%
     - 53.87%
   * - clock slew at TT (sign-off)
     - 67.0 ps, 89 pins over 60 ps
     - within 60 ps
   * - router violations
     - 0
     - 0

Taking the region out after global placement instead, one step earlier, left
one edge over (at the channel between the north-west and south context
SRAMs), because the placement repair then moved its buffers freely; taking it
out before the tree kept the placement that routed with no overflow. This
layout went on to sign-off (run 029).
