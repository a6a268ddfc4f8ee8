Releases
========

SUMATRA-NLEQ is released as nine layouts of one design. Release 1.0 is the
base layout at 888 ps, and release 1.1 gates its SRAM clocks by an ECO on that
layout. Release 1.2 is the 1.25 GHz grade at 800 ps in the same outline and
pins. Release 1.3 lays the grade out again with spare cells (nleq_spare) and
adds two status bits in metal alone on those spares (nleq_metal). Release 1.4
adds nleq_c128, a part with 128 dwell contexts in an outline of its own.
Release 1.5 adds nleq_lp, release 1.1's function laid out afresh for power and
area. Release 1.6 adds nleq_lp_spare, nleq_lp with landed spare cells, and
nleq_lp_metal, release 1.3's status bits made on them in metal that holds M1
and V1. Release 1.7 rebuilds nleq_lp_spare's tree, with its port registers
back within the specification's 30 ps, and makes nleq_lp_metal again on it.
Release 1.8 mends the slicer's 15° ideal point in nleq_lp_spare,
nleq_lp_metal and nleq_c128: nleq_c128 is laid out again, nleq_lp_spare takes
the mend on release 1.7's routed layout in its slicers alone, and
nleq_lp_metal is made in metal on it again. Each release keeps the earlier
ones buildable, and ``make signoff`` builds and checks all nine from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 9 33 10 11 15 22

   * - Release
     - Part and configuration
     - Period
     - Commit
     - Release run
     - Sign-off
   * - 1.8
     - nleq_lp_spare, nleq_lp_metal and nleq_c128 with the slicer's mend
       (``signoff/nleq_lp_spare.toml``, ``signoff/nleq_lp_metal.toml``,
       ``signoff/nleq_c128.toml``)
     - 888 ps
     - ``634c10d``
     - 063
     - signed off
   * - 1.7
     - nleq_lp_spare and nleq_lp_metal, rebuilt (at commit ``6066092``)
     - 888 ps
     - ``6066092``
     - 056
     - signed off
   * - 1.6
     - nleq_lp_spare and nleq_lp_metal (``signoff/nleq_lp_spare.toml``,
       ``signoff/nleq_lp_metal.toml``)
     - 888 ps
     - ``8bd98a0``
     - 050
     - signed off
   * - 1.5
     - nleq_lp (``signoff/nleq_lp.toml``)
     - 888 ps
     - ``e6094c8``
     - 045
     - signed off
   * - 1.4
     - nleq_c128 (``signoff/nleq_c128.toml``)
     - 888 ps
     - ``555ba2d``
     - 039
     - signed off
   * - 1.3
     - nleq_spare and nleq_metal (``signoff/nleq_spare.toml``,
       ``signoff/nleq_metal.toml``)
     - 800 ps
     - ``491d8eb``
     - 035
     - nleq_spare signed off, nleq_metal open
   * - 1.2
     - the 1.25 GHz grade (``signoff/nleq_fast.toml``)
     - 800 ps
     - ``94bff26``
     - 030
     - signed off
   * - 1.1
     - the ECO of 1.0 (``signoff/nleq_eco.toml``)
     - 888 ps
     - ``e01d857``
     - 023
     - signed off
   * - 1.0
     - the base part (``signoff/nleq.toml``)
     - 888 ps
     - ``b082202``
     - 021
     - signed off

A part is signed off when the installed ``signoff`` command, which is the
project's sign-off, gives ``SIGNOFF PASS`` for it and the project's own
measurements pass. nleq_metal's one open item,
sign-off's frozen item layer/M1, is a fault of the tool and is listed in
``tb/pending``, so nleq_metal is not signed off.

Targets and results
-------------------

Each figure below comes from the sign-off command's report or from the
project's own measurements on the routed design (``make eco-metrics``,
``make fast-metrics``, ``make metal-metrics``, ``make c128-metrics``,
``make lp-metrics``, ``make lp-metal-metrics``). Release
1.1's figures come from run 022 (``runs/022-sram-clock-gating-eco.rst``),
1.2's from run 029 (``runs/029-fast-signoff.rst``), 1.3's from run 034
(``runs/034-metal-signoff.rst``), 1.4's from run 038
(``runs/038-c128-signoff.rst``), 1.5's from run 044
(``runs/044-lp-signoff.rst``), 1.6's, of nleq_lp_metal, from run 049
(``runs/049-lp-metal.rst``), 1.7's, of nleq_lp_metal, from run 055
(``runs/055-lp-metal-again.rst``) and 1.8's, of nleq_lp_metal, from run 062
(``runs/062-lp-metal-on-mended-spare.rst``). Run 034 measured nleq_metal, whose figures
equal nleq_spare's in run 032 except where the change shows. Where release
1.0's figure differs from 1.1's, run 020's figure is given in parentheses.
Figures that rest on the SRAMs' typical-only views are estimates. The grade's
period and port budgets are its own (800 ps, with 520, 360 and 400 ps), and
every other target is the same.

.. list-table::
   :header-rows: 1
   :widths: 11 11 9 9 9 9 9 9 9 9 6

   * - Target
     - Specification
     - 1.1, run 022 (1.0, run 020)
     - 1.2, run 029
     - 1.3, run 034
     - 1.4, run 038
     - 1.5, run 044
     - 1.6, run 049
     - 1.7, run 055
     - 1.8, run 062
     - Measured by
   * - Clock at SS (0.63 V, 100 C), setup
     - 888 ps (1.2 and 1.3: 800 ps), 25 ps uncertainty
     - +33.0 ps
     - +22.0 ps
     - +29.0 ps
     - +38.0 ps
     - +40.0 ps
     - +36.3 ps
     - +38.0 ps
     - +38.0 ps
     - sign-off
   * - Hold at FF and SS, both modes
     - 8 ps uncertainty
     - +6.1 ps, at an SRAM input (+9.1)
     - +7.5 ps, at an input register
     - +7.5 ps, on a scan path
     - +7.6 ps, at an input register
     - +9.4 ps, on a scan path
     - +8.7 ps, on a scan path
     - +5.7 ps at FF
     - +5.7 ps at FF, in the shift mode; +19.8 ps at SS
     - sign-off
   * - Port budgets
     - in 578 ps, out 400 ps, reset and scan 445 ps (1.2 and 1.3: 520, 360,
       400 ps)
     - met
     - met
     - met
     - met
     - met
     - met
     - met
     - met
     - sign-off
   * - ``scan_en`` in the shift mode, timed as data
     - 445 ps budget at 10 ns
     - setup +8.764 ns, hold +20.2 ps (+8.765 ns, +20.0 ps)
     - setup +8.796 ns, hold +11.4 ps (the flow's report of the final
       database)
     - setup +8.791 ns, hold +7.5 ps
     - setup +8.693 ns, hold +18.0 ps (the flow's report of the final
       database)
     - setup +8.277 ns, hold +39.6 ps
     - setup +8.497 ns, hold +25.7 ps
     - setup +8.485 ns (sign-off), hold +29.2 ps at SS (own script)
     - setup +8.485 ns (sign-off), hold +29.2 ps at SS (own script)
     - sign-off
   * - Port registers from the mean clock arrival
     - 30 ps
     - 11.1 ps (13.6)
     - 14.7 ps
     - 18.6 ps
     - 11.3 ps
     - 6.7 ps
     - 32.3 ps, a miss (over 30 ps, within sign-off's 44.4 ps)
     - 11.2 ps (own script 11.8 ps)
     - 11.2 ps (own script 11.8 ps)
     - sign-off, own script from 1.7
   * - Throughput at full load
     - 2 symbols per cycle
     - 2.0
     - 2.0 (2.5 symbols per ns)
     - 2.0 (2.5 symbols per ns)
     - 2.0
     - 2.0
     - 2.0
     - 2.0
     - 2.0
     - testbench
   * - Outline
     - 3:2 at 54% utilization
     - 161.028 x 107.190 um (17,260.6 um², goal at most 17,261), 54.03%
       (54.02%)
     - the same outline, pins and LEF as 1.0, 53.87%
     - the same outline and pins as 1.0, 54.44% with 58.6 um² of spare cells
     - 148.122 x 98.820 um (14,637.4 um², goal at most 15,100), 53.84%
       with 55.6 um² of spare cells
     - 154.548 x 103.140 um (15,940.1 um², goal at most 17,261), 53.68%
     - nleq_lp's, 54.03%
     - 154.548 x 103.140 um, 53.94%
     - 154.548 x 103.140 um, 53.96%
     - sign-off, own script
   * - Routing layers
     - signals M1 to M7, power on M8 and M9
     - met
     - met
     - met
     - met
     - met
     - met
     - met
     - met
     - sign-off
   * - Static IR drop per rail
     - 2%
     - 1.35% (estimate)
     - 1.49%, macros at 4.44 and 3.33 mW (estimate)
     - 1.49%, macros at 4.44 and 3.33 mW (estimate)
     - 1.15% and 1.27%, files at 4 and 3 mW (estimate), at most 0.52%
       over a file
     - 1.15% and 1.01% (estimate)
     - 1.15% and 1.01% (estimate)
     - 1.15% and 1.01% (estimate)
     - 1.15% and 1.01% (estimate)
     - sign-off
   * - SLVT share of cells
     - 28%
     - 0%
     - 9.76% (at most 19.3% in a unit)
     - 9.52% (at most 19.9% in a unit)
     - 0%
     - 0%
     - 0%
     - 0%
     - 0%
     - own script
   * - Adaptation loop
     - 14 cycles
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - own script
   * - Flops behind clock gates
     - 92%
     - 98.0%
     - 98.0%
     - 96.5%, with 78 ungated spare flops
     - 96.4%, with 74 ungated spare flops
     - 98.0%
     - 96.4%
     - 96.4%
     - 96.4%
     - own script
   * - Idle power, standard cells
     - 15% of full load
     - 3.0% (0.83 of 28.11 mW; 3.3%)
     - 2.8% (0.90 of 32.20 mW)
     - 3.9% (1.26 of 32.61 mW)
     - 3.6% (1.02 of 28.25 mW)
     - 4.0% (0.92 of 23.13 mW)
     - 4.6% (1.08 of 23.20 mW)
     - 4.8%
     - 4.8% (1.11 of 23.21 mW)
     - own script
   * - Quarter-load power, standard cells
     - 40% of full load
     - 28.2% (7.93 of 28.11 mW; 28.5%)
     - 28.0% (9.03 of 32.20 mW)
     - 28.8% (9.41 of 32.61 mW)
     - 28.6% (8.09 of 28.25 mW)
     - 29.1% (6.72 of 23.13 mW)
     - 29.5% (6.84 of 23.20 mW)
     - 29.6%
     - 29.6% (6.87 of 23.21 mW)
     - own script
   * - Idle power of the block, SRAMs included, from a known state
     - 15% of full load
     - 3.7% (1.50 of 40.87 mW; 45.6%, estimate)
     - 3.4% (1.60 of 46.30 mW, estimate)
     - 4.2% (1.96 of 46.71 mW, estimate)
     - 4.1% (1.68 of 41.01 mW, estimate)
     - 4.4% (1.58 of 35.89 mW, estimate)
     - 4.8% (1.74 of 35.96 mW, estimate)
     - 4.9% (estimate)
     - 4.9% (1.77 of 35.97 mW, estimate)
     - own script
   * - Quarter-load power of the block, SRAMs included
     - 40% of full load
     - 28.5% (11.63 of 40.87 mW; 59.8%, estimate)
     - 28.2% (13.07 of 46.30 mW, estimate)
     - 28.8% (13.45 of 46.71 mW, estimate)
     - 28.8% (11.80 of 41.01 mW, estimate)
     - 29.0% (10.42 of 35.89 mW, estimate)
     - 29.3% (10.55 of 35.96 mW, estimate)
     - 29.4% (estimate)
     - 29.4% (10.57 of 35.97 mW, estimate)
     - own script
   * - SRAM power at idle
     - below 1 mW
     - 0.64 mW (21.85, estimate)
     - 0.64 mW (estimate)
     - 0.64 mW (estimate)
     - 0.64 mW (estimate)
     - 0.64 mW (estimate)
     - 0.64 mW (estimate)
     - 0.64 mW (estimate)
     - 0.64 mW (estimate)
     - own script
   * - Unknown pin time in the known-state idle window
     - below 1%
     - 0.000% (0.000%)
     - 0.000%
     - 0.000%
     - 0.000%
     - 0.000%
     - 0.000%
     - 0.000%
     - 0.000%
     - own script
   * - Scan
     - full scan, shift at 100 MHz
     - 8 chains of 605 to 606 flops shift
     - 8 chains of 605 to 606 flops shift
     - 8 chains of 615 to 616 flops shift
     - 8 chains of 599 to 600 flops shift
     - 8 chains of 605 to 606 flops shift
     - 8 chains of 615 to 616 flops shift
     - 8 chains of 615 to 616 flops
     - 8 chains of 615 to 616 flops
     - sign-off, own script
   * - DRC, LVS, routing
     - no error beyond a stock block's
     - 0 router and 0 deck violations
     - 0 router and 0 deck violations, no global-route overflow
     - 0 router and 0 deck violations, no global-route overflow
     - 0 router and 0 deck violations, no global-route overflow
     - 0 router and 0 deck violations; global route 24 edges over the
       adjusted capacity, none short of tracks
     - 0 router and 0 deck violations
     - 0 router and 0 deck violations
     - 0 router and 0 deck violations
     - sign-off
   * - Change of function in metal alone (1.3)
     - no cell added, removed, moved or resized, and M1, V7, M8, V8 and M9
       held
     -
     -
     - 0, 0, 0, 0 cells, masks V1 to V6 and M2 to M7 changed and the held
       ones not (own comparison), sign-off's item layer/M1 open as a fault
       of the tool
     -
     -
     - 0, 0, 0, 0 cells; M2 to M5 and V2 to V5 changed, M1, V1 and V7 to M9 held (sign-off and own comparison)
     - 0, 0, 0, 0 cells; M2 to M5 and V2 to V5 changed, M1, V1 and V7 to M9 held (sign-off and own comparison)
     - 0, 0, 0, 0 cells; M2 to M5 and V2 to V5 changed, M1, V1 and V7 to M9 held (sign-off and own comparison)
     - sign-off, own script
   * - Standard-cell power at full load (1.5)
     - at most 93% of 1.1's (aim 90%), both in one run
     - 28.111 mW
     -
     -
     -
     - 82.3% (23.133 of 28.111 mW)
     - 82.5% (23.195 of 28.111 mW)
     - 82.6% (23.211 of 28.111 mW, run 053)
     - 82.6% (23.207 of 28.111 mW, 1.1's from run 061)
     - own script

How the figures were measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is measured at TT with extracted parasitics. The testbench's workload,
quarter-load and idle runs are simulated on the final netlist, without
glitches. The standard cells' ratios are the ones that the specification
sets, and from release 1.1 on the block's ratios are given too, with the SRAMs
taken from their Liberty. The block's idle is the idle stretch of a run that
first writes the datapath and the memories (``test=traffic_idle``), so no
pin's state is unknown there. The idle run after reset leaves about 60% of pin
time unknown and gives 3.0% for the cells and 3.6% for the block in release
1.1.

Release 1.0's block holds 18,685 decap cells (3,359.4 um², about 62 pF
estimated) and the grade's holds 20,787 (3,847.0 um²). The utilization leaves
them out, as it does fill. They cover a few percent of the step from idle to
full load within one cycle and a 5% droop (the specification, section
Decoupling capacitance), and less in 1.1 and 1.2, where the history macros'
clocks start with the first beat (the integration notes).

Static IR drop is fed at the block's M9 pins, not at the SoC's bumps. The rule
deck ran on 38 of the die's 187 windows, drawn at random. ASAP7 has no LVS
deck, so sign-off traced the GDS's metal to the cells' pins. The block is
flat, so there is no hierarchy to time flat.

Release 1.8: the slicer's 15° point
-----------------------------------

Every earlier release forms the ideal point of the 12-point ring of 16APSK
and 32APSK from COS[2] = 3959, where the specification's table gives
round(4096·cos 15°) = 3956. At a radius whose products with the two
constants round apart (below about 2120), that point is one or two codes off
in one part, and adaptation pulls the ring's symbols towards it; the
decisions are the same. At the default radii the two round alike.

- ``eco/slicer_cosine.patch`` sets 3956 in the slicer and the model's table,
  and ends the modulation case with three ideal points of the 12-point ring
  whose c0 readbacks tell 3956 from 3959. The case fails on the unmended RTL
  (run 057). The locked testbench and cases stay as they are.
- nleq_lp_spare, nleq_lp_metal and nleq_c128 carry the mend. nleq, nleq-eco,
  nleq_fast, nleq_spare, nleq_metal and nleq_lp keep 3959, and their figures
  and views are those of their releases.
- nleq_c128 is laid out again with the mend: setup +38.0 ps, hold +9.0 ps,
  port registers 19.4 ps at SS by sign-off; its abstract equals release 1.4's
  (run 057). Its views are in ``views/1.8/nleq_c128``.
- nleq_lp_spare keeps release 1.7's layout up to its landed spares (the
  landed database equals release 1.7's), and a mend stage then swaps each
  slicer's S3 stage (ring radius, cosine table, point multipliers and
  trees) for that of the mended RTL's synthesis, placing and wiring only
  that logic (``scripts/slicer_swap.py``, run 061). Its tree, taps and
  spares are release 1.7's: every tap keeps release 1.7's slack (``make
  lp-spare-tap-keep``), setup +38.4 ps, hold +6.1 ps, port registers
  11.8 ps at SS (own check), 82.5% of release 1.1's standard-cell power.
- nleq_lp_metal is again the clip flags in metal alone on nleq_lp_spare,
  signed off with release 1.7's frozen table and no cell added, removed,
  moved or resized (run 062). Its views are in ``views/1.8/nleq_lp_metal``.
- A landing whose place its neighbours took is landed again first.
- The ECO stage and nleq_lp's recovery take the worst hold over SS and FF
  for their pass-through, their hold repair and their report.
- The interface states that ``m_axis_tdata`` may change after the first two
  edges of a reset while ``m_axis_tvalid`` is low.

Release 1.8 is commit ``634c10d``, released in run 063
(``runs/063-release-1.8-mended-parts.rst``).

.. figure:: images/nleq_lp_spare_1.8_layout.png
   :width: 480px
   :alt: Routed layout of release 1.8's nleq_lp_spare with its spare groups marked

   Release 1.8's nleq_lp_spare, routed, with its spare groups marked, drawn
   by ``make lp-spare-layout-image`` from the final GDS of run 061
   (generated file).

.. figure:: images/nleq_lp_metal_1.8_layout.png
   :width: 480px
   :alt: Routed layout of release 1.8's nleq_lp_metal

   Release 1.8's nleq_lp_metal, routed, drawn by ``make
   lp-metal-layout-image`` from the final DEF of run 062 (generated file).

Not done or still open in release 1.8:

- N2: against release 1.6's part, the carries into bit 15 lose 6.4 and
  2.2 ps and five other taps 20.3 to 71.0 ps, as in release 1.7; ``make lp-spare-tap-compare`` fails on its 10 ps bar and runs
  outside ``make signoff`` (run 061).
- Six tapped nets keep less than the next change's reserve of 101.7 ps, the
  lowest the I-lane carry into bit 15 at 66.9 ps (run 061).
- The ECO stage's hold repair on a miss at SS alone was not seen to act,
  since no part built has one.

Release 1.7: nleq_lp_spare's port registers back within 30 ps
-------------------------------------------------------------

Release 1.6's nleq_lp_spare kept its port registers within 32.4 ps of the
mean register arrival at SS, inside sign-off's bar of 44.4 ps but over the
specification's 30 ps, and nothing of the project measured the 30 ps
(design review F7).

- The trace (run 052, ``make lp-spare-clock-trace``): the furthest port
  registers were four scan-chain ends behind ``u_update.u_g1_gate``,
  +33.7 ps late at SS, because the repair after the tree hung four SRAM
  clock gates on the BUFx3 that fed that gate, and two on the one that fed
  ``u_basis0.u_gate_b1``.
- nleq_lp_spare is rebuilt from its tree stage on, with 1.6's floorplan,
  placement and fixed spares (the build log keeps them). Its repair after the
  tree (``flow/lp_spare/tree/cts_repair.tcl``) feeds each SRAM clock gate
  from a copy of the chosen leaf buffer. A first attempt, register leaves
  alone, clocked the macros about 80 ps late and was stopped (run 053).
- Port registers within 11.1 ps at SS, 8.1 at TT and 8.0 at FF (sign-off);
  spread over all registers 32.8 ps (48.7); 318 tree cells at 0.803 mW
  (311 and 0.785 mW); mean 201.0 ps; setup +38.4 ps, hold +6.1 ps
  (run 053).
- nleq_lp_metal is made again by the same script on the same spares: frozen
  12 of 12 with M1 and V1 held, no cell change, worst tap +42.8 ps, setup
  +38.0 ps and hold +5.7 ps; its views are in ``views/1.7`` (run 055).
- Every part's metrics measure each port register against the mean over
  every register of the clock and fail above 30 ps in the functional mode
  at SS, TT and FF, and need ``scan_en``'s hold positive in the shift mode
  (``scripts/port_skew.py``). The check fails on release 1.6's nleq_lp_spare
  at 33.7 ps (run 054).
- ``make lp-spare-tap-slack`` states the next change's reserve, 101.7 ps,
  and names the six tapped nets that keep less (run 055).

Release 1.7 is commit ``6066092``, released in run 056
(``runs/056-release-1.7.rst``): from a clean clone, every part gave SIGNOFF
PASS but nleq_metal, open on its frozen layer/M1 tool row as before;
nleq_lp_metal's ``--release`` run and the lock passed, every own measurement
was met, the port-register check in all nine parts (furthest 18.2 ps, in
nleq_spare and nleq_metal), and the final DEFs of 1.0 to 1.5 are run 050's.

.. figure:: images/nleq_lp_spare_1.7_layout.png
   :width: 480px
   :alt: Routed layout of release 1.7's nleq_lp_spare with its spare groups marked

   Release 1.7's nleq_lp_spare, routed, with its 40 spare groups marked in
   red, drawn by ``make lp-spare-layout-image`` from the final GDS and DEF of
   the release run 056 (generated file).

Not done or still open in release 1.7:

- N2: six taps lose 20.3 to 71.0 ps against release 1.6's part, in their
  data paths (the route stage's repair and recovery), with their clocks
  within 2.3 ps; ``make lp-spare-tap-compare`` fails and runs outside
  ``make signoff``.
- Hold at FF is +6.1 ps on nleq_lp_spare and +5.7 ps on nleq_lp_metal
  (release 1.6: +8.7 ps).
- The check's extraction reads 0.4 to 1.3 ps above sign-off's report.
- The release run's DEFs of nleq_lp_spare and nleq_lp_metal were not
  compared with those of the working builds of runs 053 and 055, which are
  gone; nleq_lp_metal's views from the release run equal ``views/1.7``
  (run 056).

Release 1.6: an ECO-ready nleq_lp and a metal change that holds M1 and V1
--------------------------------------------------------------------------

Release 1.6 adds two parts. nleq_lp_spare is nleq_lp laid out again with
release 1.3's 40 spare groups, fixed in place, whose every pin has its V1 cut
and M2 landing in the base layers (``flow/lp_spare/``,
``mk/lp_spare.mk``). nleq_lp_metal is release 1.3's change of function (status
bits 17 and 18) made on those spares in metal alone, leaving every V1 cut and
M1 shape in place (``mk/lp_metal.mk``), so that sign-off's frozen item holds
M1 and V1 as well as V7 to M9.

- The method was tried first on release 1.3's layout (runs 046 and 047):
  landings on every spare pin, then the change's branches written on free
  tracks by script and checked by the router's rule check, with no router
  run. A scratch sign-off passed frozen with M1 and V1 held, routing and the
  rule deck. The router's incremental mode was dropped, because it moved
  access vias.
- nleq_lp_spare lands every spare pin after global routing and before the
  detailed router runs, each output keeping its own V2 cut and M3 piece, and
  a last stage lands again any group that a later router run moved. Recovery
  keeps the drivers of the nets that the change taps, and the cells on their
  worst paths, at size. Its tree takes 1.0's buffers by name (design review
  F6). It keeps nleq_lp's outline, pins and LEF, and its standard cells draw
  82.5% of release 1.1's at full load (run 048).
- nleq_lp_metal takes the overflow from the carry into bit 15, since
  nleq_lp's synthesis builds no sum bit 15, on 18 spare gates and two spare
  flops; 46 branches, no V1 cut new or gone, no cell added, removed, moved or
  resized, and setup and hold closed in both modes (run 049).
- The landing check (``scripts/landing_check.py``) holds both final DEFs to
  the landings, in ``make signoff``, and fails on nleq_lp's DEF.
- The README's 1.5 figure for ``scan_en`` in shift mode now comes from
  sign-off's timing report (design review F5).

.. figure:: images/nleq_lp_spare_layout.png
   :width: 350px
   :alt: Routed layout of nleq_lp_spare with its 40 spare groups marked

   nleq_lp_spare at 888 ps, spare groups marked

Release 1.6 is commit ``8bd98a0``, released in run 050
(``runs/050-release-1.6.rst``). A clean clone of that commit beside the
locked copies, with an empty build folder, gave ``SIGNOFF PASS`` from ``make
signoff`` for release 1.0, the ECO of 1.1, the 1.25 GHz grade, nleq_spare,
nleq_c128, nleq_lp, nleq_lp_spare and nleq_lp_metal, and ``SIGNOFF OPEN`` for
nleq_metal, whose one open item is still frozen layer/M1, tried again with
sign-off 1.6d. The project's own measurements passed for all nine.
``signoff run signoff/nleq_lp_metal.toml --release`` passed with nothing
open, and the final DEFs of releases 1.0 to 1.5 equal those of run 045 byte
for byte. The release holds the views of nleq_lp_metal in ``views/1.6``;
nleq_lp_spare's abstract equals release 1.5's, so it keeps no views of its
own. Later commits add documents and records only.

Not done or still open in release 1.6:

- nleq_metal keeps its open row in ``tb/pending``: release 1.3's change added
  V1 cuts, which the frozen item counts.
- nleq_lp_spare's tree, built from release 1.0's buffers, leaves the port
  registers within 32.4 ps of their mean against 6.7 ps in nleq_lp, inside
  the budget of 44.4 ps. No other tree setting was tried.
- The change found its taps with the strict search only after a first
  sign-off caught a false one (run 049); release 1.3's taps were found
  without it, and sign-off proved that change equal to its RTL.
- The landings before detailed routing do not survive the incremental
  routing of recovery and the timing ECO in every group; a last stage lands
  such groups again (one group in run 048).
- The trial of run 047 was not simulated or proved, and the later changes to
  the change script were not run on it.

Release 1.5, power and area recovery of the base part
-----------------------------------------------------

Release 1.5 adds nleq_lp, release 1.1's function, clock, modes and ports at
888 ps, laid out afresh with its standard-cell power at full load recovered
to 82.3% of release 1.1's (23.133 against 28.111 mW, both measured in one
run; the target is at most 93%, the aim 90%). It is release 1.1's RTL with
one more patch, ``eco/coef_copy_enable.patch``, which clocks each
combiner's coefficient copy only where its rounded value changes, proved
equal to release 1.1's RTL. Synthesis takes power as its goal at the
workload's activity with the small xp and x1p cells free; the layout orders
the scan chains by clock-tree leaf and takes cells down a size after routing
where a path keeps 57 ps, the flow-to-sign-off gap plus one hold buffer
(``flow/lp/``, ``mk/lp.mk``; the specification, Power and area recovery of
the base part). Its outline keeps 1.0's arrangement at 15,940.1 um² against
17,260.6 um². nleq_lp passes the whole sign-off and every one of the
project's own measurements in run 044 (``runs/044-lp-signoff.rst``).

.. figure:: images/nleq_lp_layout.png
   :width: 350px
   :alt: Routed layout of nleq_lp, the low-power base part of release 1.5

   nleq_lp at 888 ps

Release 1.5 is commit ``e6094c8``, released in run 045
(``runs/045-release-1.5.rst``). A clean clone of that commit beside the
locked copies, with an empty build folder, gave ``SIGNOFF PASS`` from ``make
signoff`` for release 1.0, the ECO of 1.1, the 1.25 GHz grade, nleq_spare,
nleq_c128 and nleq_lp. It gave ``SIGNOFF OPEN`` for nleq_metal, whose one
open item is still frozen layer/M1, a fault of the tool. The project's own
measurements passed for all seven, and sign-off judged the lock in each run.
``signoff run signoff/nleq_lp.toml --release`` passed with nothing open, and
the final DEFs of all seven equal those of the earlier runs byte for byte.
The release holds nleq_lp as signed off in run 044, its views in
``views/1.5``, checked by sign-off against the rebuilt ones, and the
integration notes' section on release 1.5. Later commits add documents and
records only.

Closed for this release:

- The power breakdown of release 1.1 by group, the slack gap between the
  flow's timer and sign-off (largest 11.9 ps), and the stop margin of 57 ps
  (design review K1, run 041).
- Each lever budgeted in mW before the first layout: the leaf order
  -0.13, the copy enable -0.52, recovery -0.02, synthesis for power -0.29 and
  the small cells -4.05 (K2 and K4, runs 041 and 042).
- The outline sized from the recipe's trial, and sized again when the recipe
  changed (K3, runs 042 and 043).
- A short README, with each release's notes here (F3).
- The project's equivalence job on the surviving basis mutant of release 1.4
  (F4, run 040): not proved, and the survivor stays listed.

Open or not checked, as the reports say, beside those of 1.0 to 1.4 below:

- Sign-off's draw of mutants on the patched RTL leaves two control mutants
  alive, ``u_combiner0.u_coef_copy.changed`` and its ``load & changed`` each
  stuck at 1. They make combiner 0's copy load at every beat, as in release
  1.1, or in every cycle, which the ports do not show in the bench. The
  project's monitor of the copies' clocking (``make lp-copy-gate``) catches
  both and fails on release 1.1's RTL (``make lp-copy-gate-bad``). The project's
  equivalence job decided neither within its 2,400 s (run 044), so that
  they are equal at the ports rests on the proof of the patched RTL against
  release 1.1's, which covers both copies at once, and on reading the RTL.
- Synthesis with power as its goal also made clock gates of its own with
  their test enable tied low, which broke chain 0 in attempt 1; sign-off
  passed that database, and only the project's scan shift run caught it. The
  recipe now keeps synthesis from making them (run 043).
- The three attempts in the recipe's outlines routed between 53.52% and
  54.53% for 76 um² of outline, so the band of half a point holds this
  layout, not every draw of the netlist. The final global route leaves 24
  edges over their adjusted capacity, none short of tracks (1.1: none), and
  the router finished without a violation.
- The clock tree keeps release 1.0's settings; sink clustering, buffer sizes
  and gate placement were not tried, and the small cells were not tried
  without synthesis for power, so those two levers were not measured apart.
  Trials T1 to T3 of run 042 ran in a working copy and are not rebuilt by
  make; attempts 2 and 3 are rebuilt by ``make lp-area-attempt``.
- The power figures leave out glitches, as in every release.

Make targets of release 1.5 (``mk/lp.mk``, with ``power-breakdown`` and
``mutant-equiv`` in ``mk/metrics.mk`` and ``mk/checks.mk``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make power-breakdown``, ``make lp-gap``, ``make lp-trial``,
       ``make lp-leaf-trial``
     - 1.1's power by group, the flow-to-sign-off slack gap on its worst
       thousand endpoints, the recovery trial on its routed database and the
       leaf-order trial on its tree (run 041)
   * - ``make lp-outline-trial``, ``make lp-area-attempt LP_AREA=N``,
       ``make lp-slot``
     - the recipe laid out in 1.0's outline with the cell area that sizes
       the part's outline, the recipe laid out at another cell area with the
       breakdown beside 1.1's, and 1.0's outline, rows and macros kept in
       ``flow/lp/slot_1.0.def`` for the floorplan check
   * - ``make lp-rtl``, ``make lp-activity``, ``make lp-final``,
       ``make lp-views``, ``make lp-views-update``
     - the patched copy of the RTL, the workload's port activity that
       synthesis prices, the part's synthesis and layout with its recovery
       stage to the final database and GDS, its views, and their copy into
       ``views/1.5`` with the pin table ``doc/pins_1.5.rst``
   * - ``make lp-check-floorplan``, ``make lp-early``
     - the part's floorplan check (die area, macro places and orientation
       against 1.0's, band, pins, chains, layers) and the early sign-off check
       of the placed design
   * - ``make lp-equiv-rtl``, ``make lp-equiv``, ``make lp-copy-gate``,
       ``make lp-copy-gate-bad``, ``make lp-mutant-equiv``
     - the patched RTL, through its synthesized netlist, proved equal to
       1.1's patched RTL; the routed netlist proved equal to the part's RTL;
       the copies' clocking on the part's RTL, and the same monitor failing
       on 1.1's RTL and both surviving mutants; the proofs of those mutants
   * - ``make lp-sram-report``, ``make lp-classes``, ``make lp-congestion``,
       ``make lp-four-state``, ``make lp-metrics``, ``make lp-breakdown``
     - SRAM clock pins, read paths and input hold; the worst path per class;
       a fresh global route of 1.1's and the part's placements; the
       four-state reset run; the part's own measurements with the block's
       power targets; and the breakdown of 1.1 and the part in one run,
       which fails above 93%
   * - ``make lp-layout-image``, ``make lp-signoff``
     - the picture of the part's layout, and its whole sign-off with every
       measurement above

Release 1.4, the 128-context part
---------------------------------

Release 1.4 adds nleq_c128, a part with 128 dwell contexts for gateways that
hop between at most 128 beams. It keeps release 1.3's function and ports at
888 ps. A switch to a context from 128 to 255 is taken as a bad packet, and
status bit 19 is set in this part. Its three context memories are 128x64
register files, laid out afresh in an outline of its own at 54% utilization
with 37 spare groups (``eco/contexts_128.patch``, ``flow/c128/``,
``mk/c128.mk``). The patch makes the context count a parameter of the top,
and at 256 contexts the patched RTL is proved equal to release 1.3's.
nleq_c128 passes the whole sign-off and every one of the project's own
measurements in run 038 (``runs/038-c128-signoff.rst``).

.. figure:: images/nleq_c128_layout.png
   :width: 350px
   :alt: Routed layout of nleq_c128, the 128-context part of release 1.4

   nleq_c128 at 888 ps, drawn at the same scale as the other pictures here

Release 1.4 is commit ``555ba2d``, released in run 039
(``runs/039-release-1.4.rst``). A clean clone of that commit beside the
locked copies, with an empty build folder, gave ``SIGNOFF PASS`` from
``make signoff`` for release 1.0, the ECO of 1.1, the 1.25 GHz grade,
nleq_spare and nleq_c128. It gave ``SIGNOFF OPEN`` for nleq_metal, whose one
open item is still frozen layer/M1, a fault of the tool. The project's own
measurements passed for all six, and sign-off judged the lock in each run.
``signoff run signoff/nleq_c128.toml --release`` passed with nothing open.
The release holds nleq_c128 as signed off in run 038, its views in
``views/1.4``, checked by sign-off against the rebuilt ones, and the
integration notes' section on release 1.4. Later commits add documents and
records only.

Closed for this release:

- Each context register file has M5 straps set from its power per um of
  width, with at least as much M5 per mW on each rail as the history files
  have in 1.1, lined up with the strap grid. The static IR drop was run on
  the first placement before routing (design review J1, runs 036 and 038).
- The part holds 37 spare groups (55.56 um²), and its outline follows its
  first placement (J2, runs 036 and 038).

Open or not checked, as the reports say, beside those of 1.0 to 1.3 below:

- A review draw of mutants (``--seed 2``) left one control mutant alive,
  ``u_basis1.b5_valid`` stuck at 1 (``nleq_basis.v``). It keeps lane 1's last
  basis stage and combiner 1's coefficient copy loading every cycle. The
  stage reloads the values that it already holds, and the copy is read only
  at the edge after a beat enters the window register, when it holds the
  same value as without the mutant. By this reasoning no test at the ports
  can see it, and sign-off's proof did not decide it within its minute. The
  window's lane-alignment assertion compares the two lanes' valid bits,
  which differ under the mutant whenever lane 0 is idle, but the mutant runs
  leave assertions out. A case with random gaps between beats (900 beats,
  gaps of 0 to 9 cycles) passed on it in a scratch run, and no case was
  added. Sign-off's own draw caught 30 of 30 and 20 of 20. A later proof
  from reset with the project's equivalence job (run 040) did not prove the
  mutant equal to the RTL: after a reset in mid-traffic, B5 holds a dropped
  beat, the mutant loads it into B6, and lane 1's history write data then
  differs in idle cycles in which the memory is not written. That the ports
  stay equal rests on reading the RTL, and the survivor stays listed.
- The register files' views are typical only, with the 256x64 SRAM's
  figures, so their paths at SS and FF, their power and the IR drop are
  estimates, and their layout is not in the GDS. The bench runs their model
  in Verilator, where an unwritten word reads as a value, not as unknown, so
  a read of an unwritten context would not show as X. The written flags keep
  such reads from reaching an output, and the four-state reset run covers
  the RTL only.
- The write masks are held all ones, which no case can tell from a masked
  write. The bank's masking of N to 7 bits cannot be seen, because the
  parser stops every switch with N[7] set (run 038).
- A testbench run of two cases stops after five mismatches, so a new case
  behind a failing older one does not run. The new cases were also run alone
  on the faulty RTL copies of run 038.
- Global route needed a fifth of M6 kept back instead of a quarter. Detailed
  routing leaves end-of-line faults at register-file pins 24 nm from their
  supply stripes, which a post-route hook reroutes (one round in run 037).
  The hook's rounds are bounded at three.
- The first trials of the outline and the channels (run 037, runs 1 to 4)
  were made in a working build that is no longer kept. Their figures are
  those read from their logs then.
- The part's ports and their order are held to 1.0's final DEF read without
  its three SRAMs (``make c128-ports``), since sign-off reads the start with
  the part's views.
- The hold buffers fell from 2,369 in 1.1 to 1,742, and the routed IR drop
  (1.15% and 1.27%) is lower than the first placement's (1.69% and 1.63%).
  Neither cause was analysed.

Make targets of release 1.4 (``mk/c128.mk``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make c128-rtl``, ``make c128-final``, ``make c128-views``,
       ``make c128-views-update``
     - the patched copy of the RTL, model, cases and testbench with
       ``eco/contexts_128.patch`` (cases regenerated for 128 contexts), the
       part's synthesis and layout to its final database and GDS, its views,
       and their copy into ``views/1.4`` with the pin table
       ``doc/pins_1.4.rst``
   * - ``make c128-check-floorplan``, ``make c128-ir-place``,
       ``make c128-early``
     - the part's floorplan check (outline, pins, file places, straps over
       the files, spares, chains, layers), static IR drop on its first
       placement, and the early sign-off check of the placed design
   * - ``make c128-equiv256``
     - the patched RTL at 256 contexts, through its synthesized netlist,
       proved equal to release 1.3's patched RTL
   * - ``make c128-equiv``, ``make c128-sram-report``,
       ``make c128-classes``, ``make c128-four-state``, ``make c128-metrics``
     - the part's routed netlist proved equal to its RTL, its register-file
       clock pins, read paths and input hold, its worst path per class, the
       four-state reset run, and its own measurements with the block's power
       targets
   * - ``make c128-layout-image``, ``make c128-signoff``
     - the picture of the part's layout, and its whole sign-off with every
       measurement above

Release 1.3, spare cells and the clip flags
-------------------------------------------

Release 1.3 lays the grade out once more with 39 groups of spare cells
(nleq_spare, ``flow/spare/``, ``mk/spare.mk``). It then adds two bits to the
status readback as a change made in metal alone on those spares (nleq_metal,
``eco/coefficient_clip_flag.patch``, ``flow/metal/``, ``mk/metal.mk``). The
bits flag a saturated coefficient update in the current dwell and in the one
that the last context switch ended.

nleq_spare passes the whole sign-off (run 032). nleq_metal adds, removes,
moves and resizes no cell and leaves the masks M1, V7, M8, V8 and M9 as they
are, and every check but one item passes (run 034). Sign-off's frozen table
counts each new V1 cut as a change of M1, because the via that holds it
touches the cell's M1 pin. That item is therefore open as a fault of the tool
(``tb/pending``), and the project's own mask comparison
(``make metal-masks``) stands in for it.

.. figure:: images/nleq_metal_layout.png
   :width: 380px
   :alt: Layout of release 1.3 with its 39 spare groups marked in red

   nleq_metal at 800 ps, with the spare groups in red over the M2 to M7
   wiring

Release 1.3 is commit ``491d8eb``, released in run 035
(``runs/035-release-1.3.rst``). A clean clone of that commit beside the
locked copies, with an empty build folder, gave ``SIGNOFF PASS`` from
``make signoff`` for release 1.0, the ECO of 1.1, the 1.25 GHz grade and
nleq_spare. It gave ``SIGNOFF OPEN`` for nleq_metal, whose one open item is
frozen layer/M1, a fault of the tool. The project's own measurements passed
for all five, and sign-off judged the lock in each run.
``signoff run signoff/nleq_metal.toml --release`` fails on that item alone,
since the release bars allow nothing open, so nleq_metal is not signed off.
The release holds nleq_spare as signed off in run 032 and nleq_metal as built
in run 033, the views of ``views/1.3``, checked by sign-off against the
rebuilt ones, and the integration notes' section on release 1.3.

Closed for this release:

- The clip flags cover the current dwell and the one that the last accepted
  switch ended, and a switch copies and clears them (design review, H1).
- Directed cases put a clip at a load of the same coefficient and of another
  one, and a set term without the cancel fails them (H2).

Open or not checked, as the reports say, beside those of 1.0 to 1.2 below:

- Sign-off's frozen item layer/M1 of nleq_metal is open as a fault of the
  tool (``tb/pending``). It counts each VIA12 as a change of M1, and every
  new V1 cut of the change needs one, though its M1 enclosure lies inside the
  cell pin. ``make metal-masks`` compares the merged masks instead and finds
  M1, V7, M8, V8 and M9 unchanged.
- The set path of ``clipped`` has three gate levels after the sum bits,
  since synthesis left no overflow select to tap, and keeps +21.3 ps at SS
  (flow's extraction), about the design's worst path.
- Some taps lie further than the planned 10 um from their spare. The switch
  strobe is 10.9 to 11.9 um away, the old sample of status bit 18 12.6 um and
  the reset copy 14.3 um (Manhattan).
- The project's equivalence job needs the ECO's register map to pair the two
  flag flops with their RTL registers. Without it the search runs out of its
  budget.
- The SRAM clock pins spread from -12.3 to +19.2 ps around the register mean
  at SS, wider than in 1.2.

Make targets of release 1.3 (``mk/spare.mk``, ``mk/metal.mk``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make spare-final``, ``make spare-views``,
       ``make spare-check-floorplan``
     - the grade laid out afresh with the spare groups, its views, and the
       floorplan check with the spare rules
   * - ``make metal-final``, ``make metal-views``, ``make metal-views-update``
     - the clip flags on the spares, built from the patched RTL copy
       (``make metal-rtl``) and the taps found in nleq_spare's routed netlist
       (``make metal-taps``), to the change's final database and GDS, its
       views, and their copy into ``views/1.3``
   * - ``make metal-masks``, ``make metal-tap-slack``, ``make metal-classes``
     - the masks that the change altered, the slack of its taps and new
       endpoints before and after, and the worst path of each class
   * - ``make metal-equiv``, ``make metal-metrics``, ``make spare-metrics``
     - equivalence of the changed netlist with the patched RTL, and the
       project's own measurements of both layouts of 1.3
   * - ``make metal-layout-image``
     - the picture of the changed layout with the spare groups marked

Release 1.2, the 1.25 GHz grade
-------------------------------

Release 1.2 is 1.1's RTL laid out afresh at 800 ps in 1.0's outline and pins,
so that either grade fits the same slot. SLVT cells are swapped in on late
paths within a share planned per unit (``flow/fast/``, ``mk/fast.mk``). Its
RTL is 1.0's frozen RTL with ``eco/sram_clock_gating.patch`` applied. The
grade passes the whole sign-off (``SIGNOFF PASS``) and every target that the
project measures itself in run 029 (``runs/029-fast-signoff.rst``).

.. figure:: images/nleq_fast_layout.png
   :width: 380px
   :alt: Routed layout of nleq, the 1.25 GHz grade of release 1.2

   The 1.25 GHz grade at 800 ps

Release 1.2 is commit ``94bff26``, released in run 030
(``runs/030-release-1.2.rst``). A clean clone of that commit with an empty
build folder gave ``SIGNOFF PASS`` from ``make signoff`` for release 1.0, for
the ECO of 1.1 and for the grade (``signoff/nleq_fast.toml``), each with all
of the project's own measurements met, and
``signoff run signoff/nleq_fast.toml --release`` passed with nothing open.
The release holds the grade as signed off in run 029, its views in
``views/1.2`` with the abstract ``views/nleq.lef``, checked by sign-off
against the rebuilt ones, and the integration notes' section on release 1.2.
That abstract is 1.0's file. It leaves the SLVT implant layers
out of its obstructions, so it does not show that the grade holds SLVT cells
(the integration notes). Release 1.3's abstract lists them.

Closed for this release:

- The SLVT share is planned from a count of the cells in negative-slack
  cones of 1.1's layout at 800 ps (design review, G1).
- The first-stage gate enables have a budget of their own and keep 55.3 ps
  at SS (G2).
- Throughput and period together give 2.5 symbols per ns (G3).
- Ports, pins, their order, the outline and the LEF equal 1.0's, with
  utilization in the band (G4).

Open or not checked, as the reports say, beside those of 1.0 and 1.1 below:

- The SRAM clock pins arrive 7.7 to 16.2 ps after the registers' mean at SS,
  each through the leaf net nearest to the mean of the twelve nearest. The
  SRAM inputs' hold at FF is +11.6 ps.
- Leakage doubles in the standard cells (0.082 mW at TT at full load), and
  power, as in 1.0 and 1.1, leaves out glitches.
- Combiner 1 reached its SLVT cap in the swaps after the clock tree, and the
  flow's LVT repair closed the rest of its paths. The caps rest on 1.1's
  layout, not on the grade's.
- The gate-enable slack at SS (+55.3 ps) comes from the flow's extraction
  (``make fast-classes``), since sign-off reports the worst path of each
  corner alone. At TT and FF that path is sign-off's worst (+107.5 and
  +139.1 ps).
- The grade's decap capacitance, about 71 pF, is scaled from 1.0's estimate
  by area.

Make targets of release 1.2 (``mk/fast.mk``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make fast-cones``
     - 1.1's routed layout timed at 800 ps, with the cells in negative-slack
       cones counted per unit, from which the SLVT caps come
   * - ``make fast-final``, ``make fast-views``, ``make fast-views-update``
     - the grade from its synthesis at 800 ps to its final database and GDS,
       its hand-off views, and the copy of those that differ from 1.0's into
       ``views/1.2``
   * - ``make fast-classes``, ``make fast-sram-report``,
       ``make fast-clock-report``
     - the grade's worst path of each class, its SRAM clock pins, read paths
       and input hold, and its clock tree at each corner
   * - ``make fast-equiv``, ``make fast-metrics``
     - equivalence of the grade's netlist with the patched RTL, and the
       project's own measurements of the grade at 800 ps with the block's
       power targets and the SLVT share per unit
   * - ``make fast-layout-image``
     - the picture of the grade's routed layout in ``doc/images``

Release 1.1, SRAM clock gating
------------------------------

Release 1.1 gates each SRAM clock pin by its own port's accesses, so the
memories draw power only when they are used. It is made as an ECO on the
routed database of release 1.0. Seven clock gates, each ahead of a pin buffer
of its own, are placed beside their macros and routed incrementally, and no
1.0 cell moves (``eco/``, ``mk/eco.mk``). Its RTL is 1.0's frozen RTL with
``eco/sram_clock_gating.patch`` applied. The ECO passes the whole sign-off
(``SIGNOFF PASS``) and every target that the project measures itself in run
022 (``runs/022-sram-clock-gating-eco.rst``). Its layout picture shows no
difference from 1.0's at the README's size (run 022), so the README shows
1.0's picture for both.

Release 1.1 is commit ``e01d857``, released in run 023
(``runs/023-release-1.1.rst``). A clean clone of that commit with an empty
build folder gave ``SIGNOFF PASS`` from ``make signoff`` for release 1.0 and
for the ECO of 1.1 (``signoff/nleq_eco.toml``), with all of the project's own
measurements met, the block's power targets and the known-state idle among
them, and ``signoff run signoff/nleq_eco.toml --release`` passed with nothing
open. The release holds the ECO as built in run 022, the views of
``views/1.1`` with the abstract ``views/nleq.lef``, checked by sign-off
against the rebuilt ones, and the integration notes' section on release 1.1.

Closed for this release:

- Each SRAM clock pin is gated by its port's own accesses, behind a pin
  buffer of its own (design review, E1).
- Idle power is measured from a known state, with no pin time unknown.

Open or not checked, as the reports say, beside those of 1.0 below (except
the idle run's unknown share, which the known-state idle replaces):

- Two context clock pins arrive 11.3 and 16.1 ps after the registers' mean
  at SS, against 8.2 ps at worst in 1.0, because no leaf net near them
  arrives early enough to cover the gate. The worst SRAM input hold at FF
  fell from 16.0 to 6.5 ps, with no hold buffer added.
- The incremental global route of the ECO gives no overflow figure. A fresh
  global route of the final placement, made after the release
  (``make eco-congestion``), found no overflowed edge.
- A gate wired straight onto a macro pin, the failing case of E1, was not
  built, and its figures are the review's.

Make targets of release 1.1 (``mk/eco.mk``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make eco-final``
     - the patched RTL copy (``make eco-rtl``), its synthesis, and the ECO on
       1.0's final database, with its repair in both modes, to the ECO's
       final database and GDS
   * - ``make eco-views``, ``make eco-views-update``
     - the hand-off views of 1.1, and the copy of those that differ from
       1.0's into ``views/1.1``
   * - ``make eco-sram-report``
     - each macro clock pin's transition and arrival, the SRAM read paths,
       input hold and hold-buffer count of 1.0 and 1.1 at SS and FF
   * - ``make eco-congestion``
     - a fresh global route of 1.0's and the ECO's final placement, for
       their overflow
   * - ``make eco-equiv``, ``make eco-metrics``
     - equivalence of the ECO's netlist with the patched RTL, and the
       project's own measurements of 1.1 with the block's power targets

Release 1.0, the base part
--------------------------

Release 1.0 is the base layout at 888 ps. Its RTL is frozen at commit
``0db7e21``. It passes the whole sign-off (``SIGNOFF PASS``) and every target
that the project measures itself in run 020.

Release 1.0 is commit ``b082202``, released in run 021
(``runs/021-release-1.0.rst``). A clean clone of that commit with an empty
build folder gave ``SIGNOFF PASS`` from ``make signoff`` with all of the
project's own measurements met, and ``signoff run signoff/nleq.toml
--release`` passed with nothing open. The release holds the block as signed
off in run 020, the hand-off views in ``views/`` (LEF, Liberty at SS, TT and
FF, SDC of each mode), checked by sign-off against the rebuilt ones, and the
integration notes (``doc/integration.rst``).

Closed for this release:

- ``scan_en`` is timed as data in the shift mode, and the flow and sign-off
  read the same constraint files (design review, L1).
- The block holds decap cells beside its switching loads (L2).
- The clock tree's upper levels route at double width and spacing (L3).
- The outline is held to the specification's 17,261 um² by sign-off's goal.

Open or not checked, as the reports say:

- The rule deck ran on sampled windows, 38 of the die's 187 in each of three
  random draws (the run's own and ``--seed`` 2 and 3 on the build of run
  020), all clean.
- The SRAMs have typical-only Liberty views, so their paths at SS and FF,
  their power and the IR drop are estimates. Their layout is not in the
  block's GDS. It is merged from the memory's own views at chip assembly.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- Power leaves out glitches (zero-delay activity) and the decap cells'
  leakage, and the idle run leaves about 60% of pin time unknown.
- The decap capacitance is an estimate (the kit gives none), and no dynamic
  drop analysis was run. The decap covers about 6% of one cycle's step
  within a 5% droop.
- One set of RC rules serves every corner.
- Sign-off holds the clock nets with a rule to the LEF's spacing, not to the
  rule's, and no crosstalk analysis was run.
- Equivalence of the netlist with the RTL rests on random cycles for 174 of
  15,101 compare points.
- IR drop is fed at the block's M9 pins, not at the SoC's bumps.

Make targets of release 1.0 (``Makefile``, ``mk/checks.mk``,
``mk/metrics.mk``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make final``
     - the layout flow to the final database and GDS, each stage redone only
       when the content of its inputs changes, with a scripted ECO stage on
       the routed database that repairs any late setup, hold, slew or load
       miss and otherwise passes the database on unchanged
   * - ``make views``
     - the hand-off views: GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and
       SDC per mode
   * - ``make views-update``
     - copies the LEF, Liberty and SDC views into ``views/``, where sign-off
       checks them against the rebuilt ones, and writes the pin table of the
       integration notes
   * - ``make clock-report``
     - the clock tree's insertion delay, skew and pin slew at each corner
   * - ``make metrics``
     - the project's own measurements (utilization, SLVT share, gated flops,
       power ratios, loop length, scan shift)
