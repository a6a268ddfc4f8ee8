Clock rule on every net that drives the tree
============================================

First of three attempts at a non-default rule on the clock tree's upper
levels. Before it, the tree builder had given its own rule, ``CTS_NDR_0``
(default width, double spacing on every layer), to 43 clock nets; the other
350 used the default rule. This run gave a new rule, ``CLOCK_TRUNK``, double
width on M4 to M7 and double spacing on every layer, to all 176 clock nets
that drive a buffer, an inverter or a clock gate, before global routing
(``flow/scripts/clock_ndr.tcl``, first version). It restarted from the clock
tree of run 016, with the decap cells of run 016.

::

   CLOCK NDR CLOCK_TRUNK on 176 trunk nets, which had: CTS_NDR_0 43 default 133
   M4              381879         98559           25.81%             1 /  0 /  1
   Total          2202558        434631           19.73%             1 /  0 /  1
   [INFO DRT-0199]   Number of violations = 0.

Global routing left one overflowed gcell edge on M4, which the detailed router
then cleared. Clock figures from ``make clock-report`` and slack from the
final stage report, against run 016:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 016
     - This run
   * - mean insertion delay, SS / TT / FF
     - 200.0 / 145.4 / 114.9 ps
     - 201.1 / 146.2 / 115.5 ps
   * - register skew, SS / TT / FF
     - 26.3 / 18.7 / 15.0 ps
     - 25.3 / 18.1 / 15.3 ps
   * - clock pin slew, SS / TT / FF
     - 62.1 / 45.8 / 37.6 ps
     - 62.1 / 45.5 / 37.9 ps
   * - setup at SS, hold at FF
     - +25.0 ps, +9.1 ps
     - +29.2 ps, +8.8 ps
   * - global-route overflow
     - 0
     - 1 edge on M4

Not kept: the rule was to go only where global routing keeps no overflow.
133 of the 176 nets are the short nets behind clock gates, from a gate to the
first buffer of its subtree, where the rule buys nothing against coupling.
