SRAM clock gating as an ECO on 1.0
==================================

Release 1.0 clocks its five SRAMs on every cycle, and their Liberty charges
1.345 pJ on each clock edge whatever the enables, so the SRAMs drew 21.85 mW at
full, quarter and idle load alike. This run gates each SRAM clock pin by its
own port's enable, as a functional ECO on 1.0's final database: seven
``ICGx1`` cells (one on each context macro's ``clk``, one on each history
macro's ``wclk`` and ``rclk``), each ahead of a ``BUFx8`` of the pin's own
(design review E1). The RTL change is ``eco/sram_clock_gating.patch``; the
1.0 RTL and flow are unchanged.

The working checkout held the ECO's scripts and configuration as committed
in ``bdcde85``. ``make eco-final`` built the ECO from the 1.0 database of run
020's flow, then ``make eco-views``,
``make eco-equiv``, ``make eco-sram-report``, ``make eco-metrics``,
``make metrics`` (1.0, with the new idle method) and
``signoff run signoff/nleq_eco.toml --record``. The views went into
``views/1.1`` and the record into ``runs/signoff.csv`` in ``a68b596``. The
block set of the power targets judged the cells' own ratios only from
``06104c9`` on; they are given below and pass.

::

   ECO gates inserted 7
   ECO decap cells removed 0
   ECO nets rerouted 31
   ECO router violations 0
   ECO gates result routed
   ECO func result unchanged: no setup, hold, slew or capacitance violation
   ECO shift result unchanged: no setup, hold, slew or capacitance violation
   PASS: placed netlist equal to the RTL
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS nleq-eco: 30 passed; not applicable: antenna, levels, faults, record

The gates went into the fill beside the 1.0 pin buffers, so no decap cell
had to make room, and the repair found nothing to mend in either mode, so no
cell of 1.0 was moved, resized or removed. The equivalence job proved the
ECO's netlist equal to the patched RTL, and the same job on 1.0's netlist
against the patched RTL failed as it should (``registers without partner
(clock gates)``, ``NOT-EQUIVALENT``). The locked testbench passed unchanged on
the patched RTL, on the synthesized netlist and on the ECO's netlist.

Finding the tree net for each gate
----------------------------------

The gate adds about 28 ps at SS, so a pin fed from 1.0's net arrives about
that much late. Six ways of choosing the gate's source net were tried, each a
whole ECO to the final database; only the last is kept in the script. Pins
are given against the registers' mean arrival from the extracted layout
(``make eco-sram-report``); hold is the flow's stage report at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 10 12 10

   * - Source nets tried
     - Pins at SS (ps)
     - Pins at FF (ps)
     - Worst hold (ps)
     - SRAM input hold at FF (ps)
     - Hold buffers
   * - 1.0 (no gate)
     - -3.6 to +8.2
     - -2.7 to +2.8
     - 9.1
     - 16.0
     - 2,369
   * - 12 nearest tree nets of any level
     - -10.0 to +14.0
     - -6.8 to +7.6
     - 6.8
     - 11.5
     - 2,369
   * - 32 nearest of any level
     - -2.3 to +14.7
     - -1.6 to +4.2
     - -1.2, repaired
     - 19.8
     - 3,095
   * - 32 nearest leaf nets
     - +1.5 to +11.6
     - -0.6 to +5.6
     - 2.6
     - 10.1
     - 2,369
   * - 32 nearest leaf nets, one gate a net
     - -8.2 to +14.0
     - -6.0 to +7.6
     - 4.5
     - 10.1
     - 2,369
   * - 12 nearest leaf nets, one gate a net
     - -5.5 to +13.9
     - -4.6 to +8.3
     - 4.4
     - 7.7
     - 2,369
   * - the same, passing over a net that lowers the worst hold by over 1 ps
       (kept)
     - +1.5 to +16.1
     - -0.7 to +8.6
     - 9.1
     - 6.5
     - 2,369

With 32 candidates of any level, two history gates hung on second-level
trunk nets. Their load delayed every register below those nets, the
registers' mean moved 2.3 ps later at SS, and a -1.2 ps hold miss made the
repair add 726 hold buffers and legalize 844 cells, which a frozen placement
cannot take. Leaf nets alone avoid that. Where two gates shared a leaf net,
or one gate took the leaf that clocks the configuration pipe's gated
branches, a scan-path hold (``u_basis0.b1_x_i[5]`` to
``u_config_pipe.g_early[0].word[12]/SI``) fell to 2.6 to 4.5 ps. The kept
script passes over any net that lowers the worst hold by more than 1 ps
against 1.0's net for that pin, so it keeps 1.0's hold of 9.1 ps. The price
is that two context pins stay on their 1.0 nets and arrive 11.3 and 16.1 ps
late at SS, against 8.2 ps at worst in 1.0, and the worst SRAM input hold at
FF falls from 16.0 to 6.5 ps. No choice brought every pin within 1.0's
spread, because no leaf near the top context macros arrives early enough to
cover the gate. None needed a hold buffer, which was the point of E1.

Before and after
----------------

Sign-off figures come from run 020 (1.0) and this run's sign-off (1.1).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.0 (run 020)
     - 1.1 (this run)
   * - Cells added, removed, moved, resized (frozen check)
     -
     - 9, 0, 0, 0
   * - Nets rerouted (frozen check; the script's count)
     -
     - 33 (31)
   * - Setup at SS, func
     - +33.0 ps
     - +33.0 ps
   * - Hold at FF, func and shift
     - +9.1 ps
     - +6.1 ps
   * - ``scan_en`` in shift: setup at SS, hold at SS
     - +8.765 ns, +20.0 ps
     - +8.764 ns, +20.2 ps
   * - Macro clock pin transition at SS, context and history
     - 36.1 to 36.6 ps, 66.8 to 67.1 ps
     - 36.0 to 36.3 ps, 36.2 to 36.4 ps
   * - Macro clock pins against the mean at SS
     - -3.6 to +8.2 ps
     - +1.5 to +16.1 ps
   * - Hold buffers
     - 2,369
     - 2,369
   * - Worst SRAM input hold at FF, read path at SS
     - +16.0 ps, +569.9 ps
     - +6.5 ps, +552.8 ps
   * - Port registers from the mean clock arrival
     - 13.6 ps
     - 11.1 ps
   * - Overflowed global-route edges (fresh global route, see below)
     - 1
     - 0
   * - Router and rule-deck violations
     - 0, 0
     - 0, 0
   * - Utilization (decap and fill out)
     - 54.02%
     - 54.03%
   * - IR drop
     - 1.36%
     - 1.35%
   * - Sign-off power at the workload, total and SRAMs
     - 67.5 mW, 39.9 mW
     - 58.3 mW, 30.7 mW

The sign-off's worst hold in 1.1 is the SRAM input hold with its 5% OCV, so
it reads 6.1 ps where the flow's stage report gives 9.1 ps for the registers.
The sign-off command charges the SRAMs more than the project's own power
measurement does, and both fall with the gates. The incremental global
router reports no overflow figure, so after the release ``make
eco-congestion`` routed each final placement globally afresh, with the flow's
layers and adjustments, in a session that writes nothing back. 1.0 gave one
horizontal edge one track over (capacity 19, usage 20, at 63.3, 62.1 um)
and 1.1 none, at 19.49% and 19.52% usage; the
flow's own global route of 1.0 in run 020 ended with none. The detailed
router left no violation and the rule deck found none in its 38 sampled
windows.

Power at TT from the testbench runs on the final netlists, with extracted
parasitics (``make metrics`` for 1.0 and ``make eco-metrics`` for 1.1). The
known-state idle is the 968-cycle idle stretch of ``test=traffic_idle``,
where no pin on a simulated net is unknown (the idle run after reset leaves
60.6% unknown); the idle run after reset is kept beside it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Load
     - Cells 1.0
     - SRAMs 1.0
     - Block 1.0
     - Cells 1.1
     - SRAMs 1.1
     - Block 1.1
   * - Full
     - 28.147
     - 21.849
     - 49.997
     - 28.111
     - 12.762
     - 40.873
   * - Quarter
     - 8.016
     - 21.879
     - 29.894
     - 7.930
     - 3.703
     - 11.633
   * - Idle after reset
     - 0.934
     - 21.849
     - 22.784
     - 0.830
     - 0.644
     - 1.474
   * - Idle from a known state
     - 0.955
     - 21.849
     - 22.804
     - 0.850
     - 0.644
     - 1.495

All figures in mW. The block's quarter load is 28.5% of full load (1.0:
59.8%) and its known-state idle 3.7% (1.0: 45.6%), against 40% and 15%; the
SRAMs draw 0.644 mW at idle, their leakage, against the 1 mW target. The
standard cells alone give 28.2% and 3.0% (1.0: 28.5% and 3.3%); the pin
buffers now switch only with their gates, which takes 0.1 mW off the cells
at idle. The SRAM figures rest on their typical-only Liberty and are
estimates.

The layout picture of the ECO was drawn at the README's size and shows no
difference from 1.0's: nine cells and 31 nets do not show at that scale, so
the README keeps 1.0's picture.

Not checked: a gate wired straight onto a
macro pin, the failing case of E1, was never built, so its 296 ps transition
is the review's figure, not a measured one; the rule deck sampled 38 of 187
windows; glitch power is left out.
