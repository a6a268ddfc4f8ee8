Clock rule on the upper levels of the ungated tree
==================================================

Third attempt, kept (commit ``19b6b81``). The rule goes only to the nets of
the ungated tree, from ``clk`` through buffers and inverters, that drive a
buffer, an inverter or a clock gate: the tree's upper levels. The nets behind
the clock gates keep the tree builder's rule. Double width on M4 to M7 and
double spacing on every layer, as in run 017.

::

   CLOCK NDR CLOCK_TRUNK on 54 upper-level nets, which had: CTS_NDR_0 28 default 26
   M4              381879         97345           25.49%             0 /  0 /  0
   Total          2202558        427698           19.42%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 016
     - This run
   * - nets with a rule
     - 43 (``CTS_NDR_0``)
     - 54 (``CLOCK_TRUNK``) and 15 (``CTS_NDR_0``)
   * - mean insertion delay, SS / TT / FF
     - 200.0 / 145.4 / 114.9 ps
     - 201.1 / 146.1 / 115.4 ps
   * - register skew, SS / TT / FF
     - 26.3 / 18.7 / 15.0 ps
     - 24.2 / 17.2 / 15.3 ps
   * - clock pin slew, SS / TT / FF
     - 62.1 / 45.8 / 37.6 ps
     - 62.2 / 45.6 / 37.8 ps
   * - setup at SS, hold at FF (stage report)
     - +25.0 ps, +9.1 ps
     - +23.9 ps, +9.1 ps
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0

The trunk wires here are short, so the wider wire changes insertion delay by
about 1 ps; the rule is kept for the spacing against coupling, which none of
these figures measures (no tool here analyses crosstalk). Sign-off's routing
check holds the nets with a rule to the LEF's spacing, not to the rule's
(its own note), so the rule's spacing rests on the router.
