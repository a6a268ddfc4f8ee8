Global route in the resized outline
===================================

With ``FLOORPLAN_CELL_AREA`` at 5,776 um2 and a 3.6% allowance the core is
154.116 by 102.870 um (15,854 um2, width to height 1.498).

::

   Outline: core 154.116 x 102.870 um, die 158.436 x 107.190 um, planned use 54.0%
   FIGURE setup_wns_ps 16.4
   FIGURE func_hold_wns_ps 10.2
   FIGURE utilization_pct 54.21

===================== ============= =============
Figure                Run 004       Run 006
===================== ============= =============
Core                  15,749 um2    15,854 um2
Utilization           54.33%        54.21%
Setup WNS at SS       +19.5 ps      +16.4 ps
Hold WNS at FF        +10.0 ps      +10.2 ps
Overflow              0             0
Cells                 42,424        42,591
===================== ============= =============

This placement came out 35 um2 smaller than run 001's and its repairs added
4.9% instead of 3.6%, so the design lands at 54.2% rather than 54.0%. Two gcell
edges were over the adjusted capacity, with free tracks. Routing went ahead,
since timing held with margin and nothing overflowed.
