Scan chains in clock-leaf order
===============================

Second attempt, not kept. Placement repair ran only where swaps left a miss
(none did), and after the tree each scan chain kept its flops but grouped them
by clock leaf, the leaves in the order of their first flop along the old snake
(``flow/fast/scan_reorder.tcl``).

::

   Scan reorder: 190 buffers of the old order taken out
   Scan reorder: leaf changes along the chains 2286 before, 473 after
   [INFO RSZ-0032] Inserted 1390 hold buffers.          (after the tree)
   [INFO RSZ-0032] Inserted 42 hold buffers.            (shift mode)
   [INFO RSZ-0032] Inserted 338 hold buffers.           (global route)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 025
     - This run
   * - hold buffers
     - 2,520
     - 1,770
   * - utilization at global route
     - 54.74%
     - 54.09%
   * - setup, hold at global route
     - +22.3 ps, +10.0 ps
     - +15.9 ps, +10.1 ps
   * - global-route overflow
     - 27 edges
     - 3 edges (16 when the same scripts ran again after a fix below)
   * - setup, hold routed
     - +26.3 ps, +8.0 ps
     - +22.8 ps, +7.9 ps

The leaf order cut the SI paths between different leaves by four fifths and
the hold buffers by 750, which brought utilization back into the band. The
SI wire also got shorter (the chain links summed 21.3 mm against 28.7 mm).

The first sign-off of this layout failed its equivalence check: 50 registers
of ``u_slicer0``'s S3 stage differed from the synthesized netlist, and the
project's equivalence job found ``u_context_bank.g_ram[0]``'s ``wd_in[19]``
different after the tree but not after placement. Written out after each step
of the tree's script, the design was equal after the gates and different
after the reorder. The reorder had moved the whole path from the last flop to
``scan_out``, and on chain 6 that path began with a functional inverter of
``u_slicer0.s2_theta[2]`` that repair had buffered. Only the branch that feeds
the port alone now moves, and the script checks that it carries the last
flop's QN uninverted; after the fix the design after the reorder is proven
equal. That sign-off also showed that the pin placer had put the pins where
this placement wanted them, not where 1.0 has them (its frozen check and the
LEF comparison failed); every pin now comes from 1.0's abstract (run 027).

The remaining overflow sat over and beside the south context SRAM, which led
to run 027.
