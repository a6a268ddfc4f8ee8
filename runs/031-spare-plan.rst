Spare plan of release 1.3
=========================

The spare groups of nleq_spare were sized from the change that release 1.3
makes on them and placed by ``flow/spare/spare_cells.tcl`` after the first
global placement (commit ``f363e8e``).

The change needs two flops for the flags and, in the cells that a group
holds, 12 gates: two XOR2 that form the overflow of each lane from bits 15
and 16 of its sum, an OAI22 for the set term, an AOI22 and a NAND2 for the
next state of ``clipped``, an AOI22, a NAND2 and an INVx2 for
``clipped_previous``, and an INVx2 and an OAI22 for each of status bits 17 and
18. Synthesis of the patched RTL builds the flags' own cone from four complex
cells (two AO32, an OR4 and an OA21) that no group holds, so the count is
taken in the group's cells. The routed netlist of the grade has no net for
the overflow select itself: synthesis forms the saturation from the sum bits,
so the XOR2 of each lane is the first level of the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Placed
   * - groups
     - about 40
     - 39 (23 on the 25 um grid, 16 beside the logic)
   * - cells of a group
     - 13
     - 13
   * - spare cells and area
     - about 520, about 60 um²
     - 507, 58.57 um²
   * - spare flops, gated flops
     - 80, about 96.4%
     - 78, 96.47% (run 032)
   * - cells that this change uses
     - 2 flops, about 8 gates
     - 2 flops, 12 gates (3.6% of the spare gates)
   * - utilization, spares counted
     - about 54.3%
     - 54.44% (run 032)

::

   Spares: 39 groups, 507 cells, 58.57 um2, 1 grid points without a slot
   Scan stitch: 8 chains of 615, 615, 616, 615, 615, 616, 615, 616 flops

The groups beside the logic are placed at the centre of the registers that
their patterns name: two each at the update engine's I and Q accumulate
(``early`` and ``delta``), at its write enable (``adapt`` and ``k_g3``), at
the coefficient registers and at the configuration pipeline's last stage,
two at the output registers, and one each at the status registers, the
readback's first stage and each slicer's decision registers. One grid point
lies inside a macro and its halo and gets no group.

The utilization came out 0.14 points over the plan: 0.37 points are the
spares, and the rest is the repair of a layout that differs from 1.2's in
every placement. It stays inside the band of 53.5 to 54.5%, with 0.06 points
of room. The change uses at most one AOI22, OAI22 and XOR2 of each group,
which sets how many later changes of this size the groups can take (about
twelve, by the three OAI22 that each needs).

The floorplan check (``make spare-check-floorplan``) passes with its new
spare rules, and failed as it should on a copy of the placed DEF with one
spare NAND2 moved 30 um from its group::

   FAIL each group's cells together 3
   Floorplan check: 1 failed

Not checked at this stage: whether the placed groups lie within 10 um of the
nets that the change taps, since those nets come from the routed netlist.
Run 033 measures it on the routed layout.
