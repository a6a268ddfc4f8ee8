Sign-off of nleq_metal
======================

The whole sign-off of run 033's layout (``signoff run
signoff/nleq_metal.toml --record``, within ``make metal-signoff``), then the
project's own measurements, on the tree of commit ``87bc773`` with the
change's views copied into ``views/1.3`` and the open row in ``tb/pending``.

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  slack        36 of 36 items passed, 136 s
   OPEN  frozen       10 of 11 items passed, 166 s
           fail layer/M1: 28 changes: _05310_ (VIA12 new at 50.679 57.825), ... [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  bench        15 of 15 items passed, 350 s
   PASS  gatesim      24 of 24 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 594 s
   PASS  rtl          7 of 7 items passed, 611 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN nleq_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record
   PASS: placed netlist equal to the RTL
   PASS: held masks unchanged (M1 V7 M8 V8 M9); changed: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Every check passed but one item of ``frozen``, which stays open as a fault of
the tool (run 033). The goals hold cells_added, cells_removed, cells_moved and
cells_resized at 0, and the frozen table's other ten items (base_layers,
clock_tree, ports, pins, pin_order, outline and the layers V7, M8, V8 and M9)
passed. The bench ran all twelve runs of the patched testbench on the patched
RTL, the gate-level runs repeated them on the synthesized and the final
netlist from four starts each, and the 50 mutants of the patched RTL were all
caught (30 of 30, 20 of 20). One of them inverted the cancel term of
``update_write`` and was caught by ``clip_meet``; none fell inside the flag
logic itself. The case ``clip_meet`` was also seen to fail on two RTL copies
without the cancel term, and ``clip_switch`` on one that copies the flag at a
dropped switch, in a scratch folder outside the project's build.

The change alters two expected words of the testbench's existing cases, both
status readbacks of ``config``, where a step exponent of 0 saturates the
accumulate: bit 17 is set in the readbacks sampled at edges 876 and 1508
(``004000015400`` becomes ``004000035400``, ``004000010000`` becomes
``004000030000``). The patched testbench checks bits [35:19] of a status
readback for zero in place of [35:17]. No other expected word changes, and
the locked testbench and cases run unchanged on releases 1.0 to 1.2.

The project's own measurements first failed their scan check in this run:
the chain order that they read had been written again by a later placement
run of nleq_spare, whose clock tree stage was then kept, so the file held the
placement's order and not the tree's. The reorder after the tree now writes
its own file (``scan_chains_leaf.txt``), and the measurements of the grade,
nleq_spare and nleq_metal read that. The rerun is below.

::

   make metal-metrics
   PASS: scan shift through 8 chains, 4923 flip-flops, 615 to 616 long
   PASS: every target measured and met

The layouts themselves did not change: after the split, the grade, nleq_spare
and nleq_metal were built again through their final stages, and their final
DEFs equal, byte for byte, those measured here and in runs 029 and 032.

Against nleq_spare
------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - nleq_spare (run 032)
     - nleq_metal
   * - setup, func, SS; hold, func, FF (sign-off)
     - +29.0 ps, +7.7 ps
     - +29.0 ps, +7.5 ps
   * - shift mode: ``scan_en`` setup at SS (sign-off)
     - +8.791 ns
     - +8.791 ns
   * - new endpoint ``clipped`` at SS (flow's extraction)
     - none
     - +21.3 ps
   * - cells added, removed, moved, resized; nets rerouted
     - none
     - 0, 0, 0, 0; 31
   * - placed cells, utilization
     - 40,313, 54.44%
     - 40,313, 54.44%
   * - port registers from the mean, SS; clock slew at TT
     - 18.6 ps; 41.5 ps
     - 18.6 ps; 41.5 ps
   * - SRAM clock pins from the mean, SS; SRAM input hold at FF
     - -12.3 to +19.2 ps; +15.5 ps
     - -12.3 to +19.2 ps; +15.5 ps
   * - static IR drop, VDD and VSS
     - 1.49%, 1.22%
     - 1.49%, 1.22%
   * - power at TT, block at full, quarter, known idle
     - 46.707, 13.444, 1.956 mW
     - 46.709, 13.445, 1.957 mW
   * - cells at quarter load and idle; block at quarter load and known idle
     - 28.8%, 3.9%; 28.8%, 4.2%
     - 28.8%, 3.9%; 28.8%, 4.2%
   * - leakage at TT: cells, SRAMs
     - 81.3 uW, 644.5 uW
     - 81.3 uW, 644.5 uW
   * - gated flops, SLVT share
     - 96.47%, 9.52%
     - 96.47%, 9.52%
   * - coverage of the RTL's lines and branches
     - 100%, 100%
     - 100%, 100%
   * - sign-off's power at the workload
     - 66.08 mW
     - 66.08 mW

The change draws power only while the accumulate saturates or a status is
read, which the power runs hardly do, so every power figure moved by 2 uW
or less. The two flags' flops were clocked before the change as spares.

What was not checked: as for release 1.2, the rule deck runs on sampled
windows and the SRAM views are typical only. Sign-off's equivalence of the
final netlist with the synthesized one rests partly on random runs; the
project's job proved it equal to the patched RTL with ``scan_en`` low, with
the two flag flops read under their RTL names.
