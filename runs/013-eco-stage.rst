ECO stage between route and final
=================================

The routed design of run 010 passes the whole sign-off (runs 011 and 012), but
the flow had no step that could repair a late setup, hold, slew or capacitance
miss on the routed database without running placement and routing again. A
stage ``eco`` now runs between ``route`` and ``final`` and keeps the same
content-hash stamp as the other stages.

The stage reads ``5_route.odb`` with both corners, reads the functional
constraints again with the clock tree built, extracts the routes with the
platform's rules and reads the result for the slow and the fast corner. It
checks setup at SS, hold at FF, and the slew and capacitance limits. Where
nothing misses, it copies ``5_route.odb`` to ``5_eco.odb`` as it is. Otherwise
it removes the fill cells and runs only the repairs that are needed
(``repair_design`` for slew and load, ``repair_timing`` for setup or hold,
with the flow's margins of 0 and 10 ps). It then legalizes the new, resized and
moved cells with every other cell locked, destroys the wires of each net whose
pins changed or moved, routes them again incrementally, fills the rows and
reports the figures before and after. The final stage now starts from
``5_eco.odb``.

The stage times the design with ``scan_en`` free, as the flow's repairs do, so
its setup figure also covers the shift paths at the functional clock. The
final stage's report still times each mode on its own.

Routed design of run 010
------------------------

``make final`` ran the new stage and the final stage again on the routed
database of run 010. Every earlier stage kept its outputs.

::

   eco: running
   ECO before setup_wns_ps 30.2
   ECO before hold_wns_ps 9.4
   ECO before slew_violations 0
   ECO before capacitance_violations 0
   ECO result unchanged: no setup, hold, slew or capacitance violation

======================== ============================ ==============
File                     Before and after the stage    Compared by
======================== ============================ ==============
``5_eco.odb``            same as ``5_route.odb``       SHA-256
``6_final.def``          identical (no date line)      SHA-256
``6_final.v``            identical                     SHA-256
``6_final.odb``          identical                     SHA-256
``6_final.gds``          identical but for its dates   SHA-256 of the
                                                       records without
                                                       the dates
======================== ============================ ==============

The final stage report gives run 010's figures to the last digit: setup WNS
+30.2 ps and TNS 0.0 ps at SS, hold WNS +9.4 ps in both modes at FF,
utilization 53.92% and 42,150 cells.

Damaged copies
--------------

Four copies of the routed database were damaged on purpose and repaired by the
stage (``make do-eco`` with the build folder set to the copy):

- Downsized: 40 cells on the worst setup paths swapped for the smallest
  cell of their kind, with their nets routed again so that the copy was clean.
- Hold margin: the routed database unchanged, timed with clock uncertainties
  of 45 ps for setup and 20 ps for hold in place of 25 and 8 ps.
- Both: the downsized copy with the uncertainties of the hold-margin copy.
- Slew: the drivers of the ten largest signal nets taken down to the smallest
  cell of their kind. The three inverters among them (x11 and x13) became
  INVx1, and the seven buffers stayed as they were.

::

   ECO cells added 3976
   ECO cells legalized 4190
   ECO nets rerouted 8248
   ECO router violations 0
   ECO setup_wns_ps                 -115.4        2.8
   ECO setup_tns_ps                -1760.5        0.0
   ECO hold_wns_ps                    -2.6       10.1
   ECO hold_tns_ps                   -58.3        0.0
   ECO result repaired

========================= ============ ============ ============ ============
Figure                    Downsized    Hold margin  Both         Slew
========================= ============ ============ ============ ============
Setup WNS before          -95.4 ps     +10.2 ps     -115.4 ps    -271.9 ps
Setup WNS after           +1.4 ps      +10.2 ps     +2.8 ps      +30.2 ps
Setup TNS before          -1,113.7 ps  0.0 ps       -1,760.5 ps  -44,502.3 ps
Setup TNS after           0.0 ps       0.0 ps       0.0 ps       0.0 ps
Hold WNS before           +9.4 ps      -2.6 ps      -2.6 ps      +9.4 ps
Hold WNS after            +9.4 ps      +10.1 ps     +10.1 ps     +9.4 ps
Hold TNS before           0.0 ps       -58.5 ps     -58.3 ps     0.0 ps
Slew misses before        0            0            0            194
Load misses before        0            0            0            3
Slew and load after       0            0            0            0
Cells added               0            3,978        3,976        0
Cells legalized           16           4,165        4,190        3
Nets routed again         48           8,179        8,248        6
Router violations after   0            0            0            0
========================= ============ ============ ============ ============

Each run of the stage took under 10 seconds. Hold is repaired up to the
flow's 10 ps margin, so under 20 ps of uncertainty 3,422 endpoints needed
buffers, nearly 4,000 of them, which took utilization from 53.92% to 55.9%.
The final stage then ran on each repaired copy with the design's own
constraints. Its report gave setup +1.4, +30.2, +22.8 and +30.2 ps and hold
+9.4, +22.1, +22.1 and +9.4 ps in the order of the table. The router's rule
check and the wiring check found no violation and no open in any of the four
final databases.

A build folder without a routed database stopped the stage with an error. A
copy of the script whose reroute was cut short after one second left 6,189
router violations, which it counted. The extraction then refused the broken
routes, and the stage failed.

Not checked
-----------

Sign-off was not run on the repaired copies, since its configuration reads the
flow's own final DEF. No rule deck, LVS, IR drop or power was run on them. The
GDS of the routed design differs from the last one only in its dates, but that
changes its hash, so the next ``make views`` writes the hand-off views again.
The final stage copies ``5_eco.odb`` in place of the flow's first finish step,
which does nothing more while metal fill (``USE_FILL``) is off, as it is here.
With metal fill on, that step would have to run on the ECO's database.
