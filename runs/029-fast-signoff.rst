Sign-off of the 1.25 GHz grade
==============================

The whole sign-off of run 028's layout (``signoff run signoff/nleq_fast.toml
--record``), then the project's own measurements (``make fast-metrics``,
``make fast-sram-report``, ``make fast-classes``, ``make fast-equiv``), on the
tree of commit ``3317179`` with the grade's views copied into ``views/1.2``.

::

   PASS  frozen       4 of 4 items passed, 151 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  clocks       10 of 10 items passed, 227 s
   PASS  ir           2 of 2 items passed, 506 s
   SIGNOFF PASS nleq_fast: 30 passed; not applicable: antenna, levels, faults, record
   PASS: SLVT share 9.76% of 39796 cells, limit 28%
   Verdict: EQUIVALENT (exit 0)

An earlier whole run on the same layout failed only its rebuilt check, since
``views/1.2`` did not exist yet, and its record, which had no row; every other
group passed. Its own measurements first failed the scan check: the chain
order was taken from the placement's copy, from before the flops were grouped
by leaf. The grade's measurements now read the order that the tree stage
writes, and the eight chains shift.

Against release 1.1
-------------------

Release 1.1 figures come from run 022 (sign-off and own measurements at
888 ps), and the path classes at 800 ps from run 024.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - Release 1.2
   * - period
     - 888 ps
     - 800 ps
   * - setup, func, SS (sign-off)
     - +33.0 ps
     - +22.0 ps, ``u_update.lane0_iq[21]``
   * - hold, func, FF (sign-off)
     - +6.1 ps, an SRAM input
     - +7.5 ps, ``s_axis_tuser[1]`` to its input register
   * - hold, func, SS (sign-off)
     - +25.0 ps
     - +21.8 ps
   * - shift mode: ``scan_en`` setup at SS, worst hold (sign-off)
     - +8.764 ns, +6.1 ps
     - +8.796 ns, +7.5 ps
   * - worst path at 800 ps, SS: input stream to a first-stage gate enable
     - +70.2 ps
     - +55.3 ps
   * - combiner C1, C2, C3
     - -45.7, -7.1, +42.8 ps
     - +31.2, +61.6, +34.1 ps
   * - basis trees, gradient tree
     - -32.3, -34.8 ps
     - +31.2, +70.5 ps
   * - update (coefficients), update lanes
     - -39.4, -48.4 ps
     - +29.2, +26.4 ps
   * - slicer, output port
     - -64.0, +99.0 ps
     - +24.9, +173.6 ps
   * - SLVT cells (share)
     - 0
     - 3,884 (9.76%)
   * - placed cells (taps, decap and fill aside), synthesized cells
     - 40,312, 35,460
     - 39,796, 36,094
   * - hold buffers
     - 2,369
     - 1,748
   * - utilization
     - 54.03%
     - 53.87%
   * - global-route overflow, router and deck violations
     - 0, 0, 0
     - 0, 0, 0
   * - SRAM clock pins from the register mean, SS
     - +1.5 to +16.1 ps
     - +7.7 to +16.2 ps
   * - SRAM clock pins from the register mean, FF
     - -0.7 to +8.6 ps
     - +2.4 to +11.9 ps
   * - SRAM clock pin transition, SS
     - 36.0 to 36.4 ps
     - 36.0 to 36.4 ps
   * - worst SRAM input hold at FF, read path setup at SS
     - +6.5 ps, +552.8 ps
     - +11.6 ps, +467.1 ps
   * - port registers from the mean arrival, SS (limit 30 ps)
     - 11.1 ps
     - 14.7 ps
   * - register clock slew at TT (limit 60 ps)
     - 43.8 ps
     - 42.9 ps
   * - static IR drop, VDD and VSS
     - 1.35%, 1.11%
     - 1.49%, 1.22%
   * - power at TT, full load: cells, SRAMs, block
     - 28.111, 12.762, 40.873 mW
     - 32.201, 14.095, 46.295 mW
   * - quarter load: cells, SRAMs, block
     - 7.930, 3.703, 11.633 mW
     - 9.029, 4.039, 13.069 mW
   * - idle from a known state: cells, SRAMs, block
     - 0.850, 0.644, 1.495 mW
     - 0.951, 0.644, 1.595 mW
   * - block at quarter load and at known-state idle
     - 28.5%, 3.7%
     - 28.2%, 3.4%
   * - cells at quarter load and at idle after reset
     - 28.2%, 3.0%
     - 28.0%, 2.8%
   * - leakage at TT, full load: cells, SRAMs
     - 43.3 uW, 644.5 uW
     - 81.8 uW, 644.5 uW
   * - sign-off's power at the workload (SRAMs)
     - 58.33 mW (30.72)
     - 65.67 mW (34.04)
   * - signal wire length
     - 240.9 mm
     - 256.1 mm

SLVT cells by unit, of the routed netlist (``build/fast/metrics/slvt_units.csv``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - Cells
     - SLVT
     - Share
   * - ``u_slicer0``, ``u_slicer1``
     - 3,184, 3,168
     - 614, 479
     - 19.3%, 15.1%
   * - ``u_combiner0``, ``u_combiner1``
     - 8,745, 8,042
     - 743, 1,155
     - 8.5%, 14.4%
   * - ``u_update``
     - 5,673
     - 743
     - 13.1%
   * - ``u_window``
     - 633
     - 76
     - 12.0%
   * - ``u_basis0``, ``u_basis1``
     - 2,356, 2,413
     - 50, 13
     - 2.1%, 0.5%
   * - ``u_input_parser``, ``u_config_pipe``, ``u_output``
     - 331, 1,384, 873
     - 6, 3, 2
     - 1.8%, 0.2%, 0.2%
   * - ``u_context_bank``, ``u_history``, ``u_flag_pipe``, ``u_reset``
     - 1,682, 774, 125, 9
     - 0
     - 0%
   * - top level (tree, port buffers)
     - 404
     - 0
     - 0%
   * - total
     - 39,796
     - 3,884
     - 9.76%

Combiner 1 reached its cap of 1,280 in the swaps after the tree, and the
flow's LVT repair closed the rest of its paths; 1,155 of its cells are SLVT in
the routed netlist.

The worst path of each class comes from the flow's extraction at SS
(``make fast-classes``); sign-off reports the worst path of each corner and
mode. Its worst input-stream path to a first-stage gate enable is the worst
setup path at TT (+107.5 ps) and FF (+139.1 ps).

What was not checked: as for release 1.1, the rule deck runs on sampled
windows, the SRAM views are typical only, power leaves out glitches, and the
sign-off's equivalence rests on random cycles for some compare points; the
project's equivalence job proved the grade's netlist equal to the patched RTL
with ``scan_en`` low.
