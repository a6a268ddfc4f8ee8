Decap cells before detailed routing
===================================

Commit ``d8d0fcb`` puts decap cells into the free sites beside the clock gates
and the registers of the combiner arrays and the update engine after global
routing and before detailed routing (``flow/scripts/decap.tcl``, from the
detailed-route step's first hook), so that the router works around them. The
run restarted from the global route of run 015.

::

   DECAP load cells 2129 in 630 bins of 2.70 um, 1245 bins eligible
   DECAP total 18703 cells, 3359.5 um2, 61.8 pF estimated
   [INFO DRT-0199]   Number of violations = 0.
   ECO func result unchanged: no setup, hold, slew or capacitance violation
   ECO shift result unchanged: no setup, hold, slew or capacitance violation

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (stage report of the routed design)
     - Before (run 015)
     - After
   * - decap cells
     - 0
     - 18,703 (3,359.5 um², about 61.8 pF)
   * - utilization, decap and fill left out
     - 54.02%
     - 54.02%
   * - global-route overflow
     - 0
     - 0 (the same global route)
   * - setup at SS
     - +25.1 ps
     - +25.0 ps
   * - hold at FF, func and shift
     - +9.1 ps
     - +9.1 ps
   * - router violations
     - 0
     - 0

Bins of 5.4 um and 4.05 um, tried on the same database before the run, made
427 and 667 bins eligible and would have put 82.4 pF and 74.1
pF in; the 2.7 um bins keep the cells within about two bins of a load. The
rule deck did not run on this build alone; it ran on the closure build with
the decap cells (run 020).
