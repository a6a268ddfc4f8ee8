Combiner 1 held east of the south context SRAM
==============================================

Third attempt, not kept. Every overflowed edge of the first global route of
run 026 lay over or beside the south context SRAM (x 63.7 to 80.4 um, y 2.2
to 44.2 um). Counting the nets with pins on both sides of the macro within its
height showed the cause:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Nets across the south context SRAM
     - Release 1.0 (global route)
     - Run 026
   * - ``u_combiner1``
     - 3
     - 255
   * - all
     - about 170
     - about 450

Timed at 800 ps, the placer had split combiner 1 around the macro (311 of its
registers in the south half west of it and 283 east), where 1.0 had all of
them east. Over the macro the grid's straps leave 4 to 6 horizontal tracks a
gcell. Two changes of the placement were judged at global route first, on
the same netlist, and neither helped, since neither moves the combiner:

::

   target density 0.55 in place of 0.60   38 gcell edges over
   timing-driven placement off            47 gcell edges over

A region then held combiner 1's 7,780 cells east of the macro and its halo
while they were placed, sized from their area at a density of 0.5 over the
lower half of the core (``flow/fast/combiner_region.tcl``). The crossings fell
to about 170, as in 1.0, and the overflow to 5 edges. With every pin then
placed from 1.0's abstract (this run's second part), 6 edges were left, all
at the pin side of the north-east context SRAM, and routing closed with
setup +19.1 ps and hold +8.0 ps.

Its sign-off failed the clock slew limit at TT: 89 register clock pins over
60 ps, worst 67.0 ps at ``u_combiner1.c1_i_sum[32]``. The region was still in
place when the tree was built; tree buffers join no group, so the legalizer
kept them out of it, and leaf buffers at its edge drove long nets into it
(run 028).
