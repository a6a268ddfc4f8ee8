Layout runs of nleq_c128
========================

The layout runs that set the part's pin channels, combiner region, outline,
router repair and M6 reserve, each judged at global route before detailed
routing, except the last two, which were routed to find the faults that
global route does not show. Runs 1 to 5 were made at the commits before
``7342f8d`` in a working build that is no longer kept; their figures are
from their logs as read then. Run 5 was made again from ``7342f8d`` on a new
machine and gave the same figures to the last digit. Runs 6 and 7 are from
``7342f8d`` with the change named; run 7 is committed as ``f4206b5``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Run
     - Change
     - Result
     - Decision
   * - 1
     - outline from 5,653 um², soft pin channel of 2.16 um beside each file
     - 3 overflow markers at global route
     - widen the channel
   * - 2
     - pin channel 3.0 um
     - overflow at global route remained
     - hold combiner 1 in a region beside the south context file during
       placement, as release 1.2 does
   * - 3
     - region for combiner 1 east of the south context file during
       placement (gap 2.0 um, density 0.5), out before the tree
     - no overflow; utilization 54.52% at global route, over the band's
       54.5%
     - outline from 5,732 um² (specification)
   * - 4
     - outline from 5,732 um²: core 142.074 x 94.500 um
     - utilization 53.83%, setup +24 ps at global route; 3 M6 edges one
       track over at the north pair's west pin edge
     - route it, since no other layer and no cell area was crowded
   * - 5
     - detailed route of run 4
     - 3 M4 faults (end-of-line and spacing) at a pin of context file 2,
       24 nm from the file's own VDD stripe
     - a hook after detailed routing takes out the wires of every net within
       1 um of a fault and routes them again (``drc_repair.tcl``): 0 faults
       after 3 rounds; setup +29.6 ps, hold +8.8 ps, 41,695 cells, 53.83%
   * - 6
     - M6 reserve 0.20 instead of 0.25, set with the layers at the
       floorplan
     - no overflow; placement changed (53.54%), 3 router faults at a pin of
       context file 0 left after 3 repair rounds, hold +2.4 ps, setup
       +31.0 ps
     - set the reserve after the tree instead, so that placement keeps 1.0's
       layer estimate
   * - 7
     - M6 reserve 0.20 set before global route (``global_route.tcl``)
     - placement and tree as in run 5; no overflow; router faults cleared in
       one repair round; setup +29.5 ps, hold +9.5 ps, 41,735 cells, 53.84%
     - kept; signed off in run 038

Global route of runs 5 and 7, the flow's final congestion table:

::

   run 5   M6   228524   63773   27.91%   1 / 0 / 3
           Total 1922581 415897  21.63%   1 / 0 / 3
   run 7   M6   261342   63982   24.48%   0 / 0 / 0
           Total 1955399 415772  21.26%   0 / 0 / 0

The M6 reserve was judged before run 6 in a scratch copy of run 5's tree
database: global route alone, with a reserve of 0.20 and of 0.15 on M6, left
no overflowed edge, and a region adjustment of 0.10 over the three context
files alone left 128 edges over, so no region setting was used. The smaller
change, 0.20, was taken.

Run 6 shows why the reserve is set after the tree: the layer adjustments that
the floorplan sets are stored in the database, placement's routability
estimate reads them, and a different placement routed to faults at a context
file pin that three repair rounds did not clear. Run 7 gives the same
figures as run 5 after the tree (41,278 cells, 5,881.8 um², the same slack in
both modes), so its placement and tree are run 5's, and only routing
differs.

::

   run 7, 5_2_route.log
   DRC repair: round 1, 3 faults
   DRC repair: round 2, 0 faults
   DRC repair: 0 faults left
   FIGURE setup_wns_ps 29.5
   FIGURE func_hold_wns_ps 9.5
   FIGURE utilization_pct 53.84
