SUMATRA-NLEQ integration notes
==============================

SUMATRA-NLEQ is a flat hard block, one for each of the four demodulator
channels. Each instance takes its input stream from the channel's carrier
recovery on its west edge and drives the channel's soft demapper from its east
edge. The ports and their behaviour are given in the interface description;
these notes say how to place, connect, time and power the block in the SoC.
Every figure below names the run in ``runs/`` that made it.

Ports and budgets
-----------------

The budgets below hold in the func and shift modes. The remainder inside the
block is what is left of the 888 ps period after the external delay and the
25 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 18 38

   * - Port
     - Dir
     - Edge
     - External delay
     - Inside the block
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``
     - in
     - west
     - 578 ps
     - 285 ps for the port buffer, wire and setup
   * - ``rst_n``
     - in
     - west
     - 445 ps
     - 418 ps
   * - ``scan_en``, ``scan_in``
     - in
     - west
     - 445 ps
     - 418 ps
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``
     - out
     - east
     - 400 ps
     - 463 ps from clock to port
   * - ``scan_out``
     - out
     - east
     - 445 ps
     - 418 ps from clock to port
   * - ``clk``
     - in
     - west
     -
     -

Carrier recovery drives ``s_axis_*`` straight from its derotator, so the input
side has only 285 ps. The block registers ``s_axis_*`` at the west edge and
drives ``m_axis_*`` straight from registers at the east edge. Place the block
so that its west edge faces carrier recovery and its east edge the soft
demapper, and keep the wires to both short.

The constraints take every input as driven by a BUFx4 cell of the port flops'
threshold voltage (``BUFx4_ASAP7_75t_L`` for the LVT flops) and every output
as driving 5 fF. Your drivers and loads must be no weaker and no heavier than
these.

Pins
----

Every signal pin is on M4, inputs on the west edge and outputs on the east
edge, each placed by the flow beside the register it serves. The table is
generated from the LEF abstract in ``views/nleq.lef``.

.. include:: pins.rst

The supply pins ``VDD`` and ``VSS`` are the M9 straps above. The block's grid
runs on M1 and M2 (the rails of the standard-cell rows), M5 and M6 (straps,
with M5 crossing the SRAMs' M4 supply stripes), M7 (strap pairs under the M8
straps) and M8 and M9. Signals use M2 to M7, and M8 and M9 carry power only,
so SoC signals may cross the block on M8 and M9 between its straps only where
the SoC's own grid leaves room. Connect the SoC grid to every M9 strap: the
block's IR figure is taken with each strap fed along its length.

Clock
-----

The block has one clock, ``clk``, at 888 ps in the func mode and 10 ns in the
shift mode, with one active edge. It enters on the west edge. The block's own
tree keeps the registers within 30 ps of each other and the port registers
within 30 ps of their mean arrival, which is what the port budgets count
from. The SRAM clock pins hang on the register tree. The upper levels of the
ungated tree (the 54 nets that drive buffers and clock gates) are routed at
double width on M4 to M7 and at double spacing, against coupling from the
SoC's and the block's own signals; the nets behind the clock gates keep the
tree builder's double spacing where it gave it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock tree at the registers (run 020)
     - SS
     - TT
     - FF
   * - mean insertion delay from ``clk``
     - 201.1 ps
     - 146.1 ps
     - 115.4 ps
   * - spread of arrivals (skew)
     - 24.2 ps
     - 17.2 ps
     - 15.3 ps
   * - slowest transition at a clock pin
     - 62.2 ps
     - 45.6 ps
     - 37.4 ps

The table comes from ``make clock-report`` on the final database, with the
slowest rising transition at any register clock pin. Sign-off's clocks check,
on the same layout, gave port registers within 13.6 ps of their mean arrival
at SS (limit 30 ps), 24.4 ps of skew and a clock pin transition of 43.8 ps at
TT (limit 60 ps); the two transition figures differ by 1.8 ps, and the cause
was not traced. The Liberty views time every port from the ``clk`` pin with this
insertion delay included, so the SoC balances its tree to the block's ``clk``
pin and not to the registers inside.

Reset and modes
---------------

``rst_n`` is a synchronous active-low reset, and it must come from a source
synchronous to ``clk``. One edge with ``rst_n`` low resets the whole block.
Words sampled while ``rst_n`` is low are dropped, ``m_axis_tvalid`` is low from
the first reset edge until new words come through, and the first word sampled
with ``rst_n`` high is processed normally. You can reset one channel alone in
mid-traffic without a handshake with its neighbours, and no word from before
the reset reaches the demapper after it: ``m_axis_tvalid`` and
``m_axis_tuser`` clear while ``rst_n`` or its registered copy is low. The
context SRAMs keep their contents over a reset, but every saved context reads
as unsaved until it is saved again. ``clk`` must run while ``rst_n`` is low,
and the outputs are unknown after power-up until the first reset edge.

The block has two modes, each with its own constraint file:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clock
     - Rules
   * - func
     - 888 ps
     - ``scan_en`` held at 0 for as long as the mode lasts; ``scan_in`` may
       toggle, it is ignored
   * - shift
     - 10 ns (100 MHz)
     - ``scan_en`` high to shift, low for a capture edge; the SRAMs are
       neither read nor written while ``scan_en`` is high

Reset the block after a scan test before you use it.

Scan
----

The block has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, of 605 or 606 flops each (4,845 in all, run 020). The
flops are the kit's SDFH scan flops, which have a QN output only, so every
flop inverts: a bit shifted in at ``scan_in[c]`` leaves ``scan_out[c]``
complemented once for each flop in the chain, that is unchanged after an even
chain and complemented after an odd one. The chains are stitched by location
after the first global placement and balanced by length; the order of each
chain is written by the flow to ``build/flow/scan_chains.txt`` (chain,
position, instance; position 0 is next to ``scan_in``). The SRAMs are not in
the chains. Every clock gate's test enable is ``scan_en``, so all gates are
open during shift. One clock and one edge need no lockup latch. A shift
simulation of the final netlist checks every chain's length and order
(``make metrics``).

``scan_en`` is timed as data in the shift mode: no case analysis holds it, so
sign-off times it against its 445 ps budget to the SE pin of every scan flop,
the test enable of every clock gate and the SRAM enables, for setup at 10 ns
and for hold, together with both values of every scan mux. The func mode
holds it at 0. In run 020 the worst ``scan_en`` paths were:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Slack
     - Path
   * - setup at SS
     - +8.765 ns
     - ``scan_en`` to the test enable of clock gate
       ``u_combiner1.u_gate_c1.u_cell`` (sign-off)
   * - hold at SS
     - +20.0 ps
     - ``scan_en`` to the SE pin of ``u_slicer1.s3_point_q_sum[5]`` (sign-off)
   * - hold at FF
     - +18.1 ps
     - ``scan_en`` to the SE pin of ``u_window.write_pointer[4]`` beside the
       port (the flow's stage report of the final database; sign-off's worst
       shift hold at FF, +9.1 ps, is a scan path from flop to flop)

The SoC must deliver ``scan_en`` and ``scan_in`` within 445 ps of the clock at
the block's port registers, and no earlier than the same clock edge (0 ps
hold budget), and take ``scan_out`` with a 445 ps budget, in both modes.

Power
-----

The supply pins and grid are described under Pins. The specification's limit
on static IR drop inside the block is 2% per rail at TT, taking each 256x64
SRAM at 4 mW and each 64x64 SRAM at 3 mW; run 020 gave 1.36% on VDD (9.5 mV) and 1.11% on VSS, fed at the
block's M9 pins. The drop of the SoC grid down to those pins adds to it, so
the SoC must budget its own share of the limit.

Power at TT, from the testbench's runs simulated on the final netlist with the
extracted parasitics (run 020):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Load
     - Standard cells
     - SRAMs (Liberty)
     - Standard cells, share of full load
   * - full load (a beat every cycle)
     - 28.15 mW
     - 21.85 mW
     - 100%
   * - quarter load (a beat in four)
     - 8.02 mW
     - 21.88 mW
     - 28.5%
   * - idle (clock running, no beat)
     - 0.93 mW
     - 21.85 mW
     - 3.3%

What the figures leave out, and what that means for the SoC's budget:

- Glitches. The activity comes from a zero-delay simulation, so the
  combinational glitches of the multiplier arrays are not counted. Their real
  power is higher than the standard-cell figures by an amount that no run
  here measures; budget a margin on top of them.
- The SRAMs' own behaviour. The SRAM figures come from the macros' typical
  Liberty view, which charges 1.345 pJ on every clock edge whatever the chip
  enables, so it barely moves with load and does not show that idle SRAMs
  draw little. Budget the SRAMs from the memory's own datasheet at each
  corner; the specification's 4 mW (256x64) and 3 mW (64x64) are the figures
  for the IR check only.
- Unknown activity. In the idle run many registers are never written after
  reset and hold unknown values for much of the run (the report gives the
  share of pin time), which the analysis counts at a default activity.
- Corners. Every figure is at TT. Leakage at SS is about seven times that at
  TT.
- The decap cells' gate leakage, since the kit gives them no Liberty view.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The first beat after idle opens the clock gates, and within a few cycles the
block's draw steps from the idle to the full-load figure above, a step that
the grid's resistance and the SoC's decap do not answer inside an 888 ps
cycle. The block therefore holds decap cells in the free sites beside the
clock gates and the registers of the combiner arrays and the update engine:
18,685 cells, 3,359.4 um² (21.2%) of the core, about 62 pF estimated at TT
(run 020). The specification (Decoupling capacitance) derives this amount and
the share of the step it covers: within a 5% droop it supplies about
6% of one full-load cycle's charge, so the rest of the step must come
through the SoC grid and its decap, and the SoC should keep its own decap close
to the block's M9 pins. The decap cells are left out of the utilization
figure, like fill.

Hand-off views
--------------

``make views`` builds these views from the repository's own checkout, into
``build/flow/views/``: ``nleq.gds``, ``nleq.lef``, ``nleq_ss.lib``,
``nleq_tt.lib``, ``nleq_ff.lib``, ``nleq.v``, ``nleq_ss.spef``,
``nleq_tt.spef``, ``nleq_ff.spef``, ``nleq_func.sdc`` and ``nleq_shift.sdc``.
The LEF, the Liberty views and the two SDC files are also kept in ``views/``,
and sign-off checks that they equal the ones just built. The GDS, the netlist
and the SPEF are built, not kept.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Use
   * - GDS
     - layout for the chip merge
   * - LEF
     - abstract for SoC placement and routing
   * - Liberty at SS, TT and FF
     - timing model of the block for SoC timing, func mode
   * - netlist
     - Verilog netlist with the scan chains stitched
   * - SPEF at SS, TT and FF
     - extracted parasitics of the block's routes
   * - SDC per mode
     - the block's own constraints of the func and shift modes

GDS and SRAMs
~~~~~~~~~~~~~

The SRAM macros (``fakeram_256x64`` and ``fakeregfile_64x64``) have no layout
in the block's GDS: the kit gives abstracts (LEF) only, and the GDS merge
leaves their cells empty. At chip assembly, merge each memory's layout from
the memory's own views into the five instances, at the places and
orientations that the DEF and the GDS give. Until then the GDS is not a
manufacturable layout of the block, and no rule deck has seen the inside of
the macros.

SPEF
~~~~

The three SPEF files come from one extraction of the routed design with the
kit's single set of RC rules (``rcx_patterns.rules``), which serves every
corner: the kit gives no corner-specific RC model. The files differ only in
their names; the corner enters through the Liberty views that are read with
them. Resistance and capacitance are therefore typical at every corner, and
the SS and FF timing that rests on them is as good as those rules.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written in a session with its corner alone, so that one
corner's delays cannot enter another's view. The views read the standard
cells of every threshold voltage. They model the func mode: ``scan_en`` is
held at 0, so the views give it a pin capacitance and no timing arc, and
``scan_in`` carries hold and setup arcs only from the SI pins of the first
flops. The SRAMs have a typical view only, which every corner reads with a
10% derate, so every arc through an SRAM path is an estimate at SS and FF.
The views count the block's clock insertion delay into every arc from
``clk``.

For the shift mode the SoC has no Liberty view: time it at the top with the
block's netlist, the SPEF and ``nleq_shift.sdc`` (the block's own shift
constraints), or hold ``scan_en`` and ``scan_in`` to the 445 ps budget above
at 10 ns, which is what the block was signed off against.

Release 1.1
-----------

Release 1.1 is release 1.0 with a clock gate on each of the seven SRAM clock
pins, each followed by a BUFx8 of its own, made as an ECO on the routed 1.0
layout (specification, SRAM clock gating). Each macro is then clocked only
when it is accessed. What the block does at its ports is unchanged cycle by
cycle (interface description, SRAM clocks in release 1.1), so you place,
connect and time it as release 1.0. ``make eco-views`` builds its views into
``build/eco/views/``. Every figure of release 1.1 in this section comes from
run 022.

These stay as in release 1.0:

- the pins, their order and layers, the outline and the supply pins, so the
  LEF abstract is the same file, which sign-off checks
- the port budgets, the modes, the constraint files of both modes and the
  drivers and loads that they assume
- the scan chains, their order and length (the new cells are not scan cells,
  and each gate's test enable is ``scan_en``, as on every other gate)
- every placed cell of release 1.0, which the ECO neither moves, resizes nor
  removes
- the clock tree at the registers, whose mean arrival moves by 0.2 ps at SS
  and 0.1 ps at FF, with the port registers within 11.1 ps of their mean at
  SS (13.6 ps in release 1.0, run 020)
- the static IR drop (1.35%, against 1.36% in release 1.0, run 020), because
  the check takes each macro at its fixed figure

These change:

- The netlist holds nine more cells: the seven gates
  (``ICGx1_ASAP7_75t_L``, named as in the specification's gate table) and two
  pin buffers (``BUFx8_ASAP7_75t_L``, ``sram_clock_buffer_gated_4`` and
  ``sram_clock_buffer_gated_6``). The GDS and the SPEF change with them, with
  33 nets routed again.
- The Liberty views at SS, TT and FF are built from the ECO layout, and their
  arcs differ slightly from 1.0's. Use the views of release 1.1, kept in
  ``views/1.1/``.
- The SDC views, also kept in ``views/1.1/``, hold the same delays as 1.0's.
  Only the register that the port delays refer to has changed, because the
  gates moved the tree's mean arrival.
- The power of the SRAMs, and with it the block's, now follows the load.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

Power at TT, from the testbench's runs simulated on the final netlist of each
release with its extracted parasitics, all in mW. Idle is measured over the
968-cycle idle stretch of test=traffic_idle, after traffic has written the
datapath, where no pin is unknown (specification, Idle from a known state).
Run 022 measured release 1.0 by the same method, and its standard-cell figures
agree with run 020's above to their last digit. The SRAM figures come from
the macros' typical Liberty view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Load
     - Cells 1.0
     - SRAMs 1.0
     - Block 1.0
     - Cells 1.1
     - SRAMs 1.1
     - Block 1.1
   * - full load
     - 28.147
     - 21.849
     - 49.997
     - 28.111
     - 12.762
     - 40.873
   * - quarter load
     - 8.016
     - 21.879
     - 29.894
     - 7.930
     - 3.703
     - 11.633
   * - idle from a known state
     - 0.955
     - 21.849
     - 22.804
     - 0.850
     - 0.644
     - 1.495
   * - idle after reset
     - 0.934
     - 21.849
     - 22.784
     - 0.830
     - 0.644
     - 1.474

The block of release 1.1 draws 28.5% of its full-load power at quarter load
and 3.7% at idle (release 1.0: 59.8% and 45.6%), and its SRAMs draw only
their leakage at idle. What the figures of release 1.0 leave out (glitches,
corners, the decap cells' leakage) is left out here too. The SRAM figure now
moves with load, but it still rests on the typical view alone, so budget the
SRAMs from the memory's own datasheet at each corner, as for release 1.0.

The step from idle to full load that the grid must carry grows from about
27.2 mW in release 1.0 to about 39.4 mW, because the history macros' clocks now
start with the first beat. The block's decap covers a correspondingly smaller
share of it, so keep the SoC's own decap close to the block's M9 pins.

Release 1.2: the 1.25 GHz grade
--------------------------------

Release 1.2 is a speed grade of release 1.1 for 1.25 GHz (800 ps): the same
function and RTL, laid out afresh in 1.0's outline with 1.0's pins
(specification, 1.25 GHz grade). It fits the same slot as 1.0 and 1.1, so you
can place either grade without changing the floorplan. ``make fast-views``
builds its views into ``build/fast/views/``. Every figure of release 1.2 in
this section comes from run 029.

These stay as in releases 1.0 and 1.1:

- the pins, their order and layers, the outline, the supply pins and the
  grid, so the LEF abstract is the same file, ``views/nleq.lef``, which
  sign-off checks
- the modes, the shift mode's constraints and budgets at 10 ns, and the
  drivers and loads that the constraints assume (an LVT BUFx4 on every input
  and 5 fF on every output)
- the behaviour at the ports, cycle by cycle, and the SRAM clock gating of
  release 1.1
- the scan architecture: eight chains of 605 or 606 flops on the same ports,
  with every clock gate's test enable on ``scan_en``

These change:

- The func mode runs at 800 ps, and the port budgets keep their share of the
  period:

  .. list-table::
     :header-rows: 1
     :widths: 44 18 38

     * - Port
       - External delay
       - Inside the block
     * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``
       - 520 ps
       - 255 ps to a register, about 126 ps to a first-stage gate enable
     * - ``rst_n``, ``scan_en``, ``scan_in``
       - 400 ps
       - 375 ps
     * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``
       - 360 ps
       - 415 ps from clock to port
     * - ``scan_out``
       - 400 ps
       - 375 ps from clock to port

- 3,884 of the 39,796 placed cells (9.76%) are SLVT cells, the rest LVT. The
  abstract of release 1.2 is 1.0's file and leaves the SLVT implant layers
  (SLVTN and SLVTP) out of its obstructions, so it does not tell you that
  SLVT implants lie under the block. Take them as present anywhere inside the
  outline when you check the implant rules at the block's edge. Release
  1.3's abstract lists them.
- The scan chains are stitched on the grade's own placement and then
  grouped by clock leaf, so each chain holds other flops, in another order,
  than in 1.0 and 1.1. The flow writes the order to
  ``build/flow/results/asap7/nleq/fast/scan_chains_leaf.txt``.
- The clock tree is built afresh. Its figures at the registers, from
  ``make fast-clock-report``:

  .. list-table::
     :header-rows: 1
     :widths: 40 20 20 20

     * - Clock tree at the registers
       - SS
       - TT
       - FF
     * - mean insertion delay from ``clk``
       - 200.8 ps
       - 147.0 ps
       - 116.8 ps
     * - spread of arrivals (skew)
       - 28.5 ps
       - 21.1 ps
       - 16.9 ps
     * - slowest transition at a clock pin
       - 59.3 ps
       - 43.9 ps
       - 37.3 ps

  Sign-off gave port registers within 14.7 ps of their mean arrival at SS
  (limit 30 ps) and a clock pin transition of 42.9 ps at TT (limit 60 ps).
- The Liberty views at SS, TT and FF and the SDC views of both modes are the
  grade's own, kept in ``views/1.2/``. Use them with the grade's netlist and
  the abstract ``views/nleq.lef``.
- The static IR drop is 1.49% on VDD and 1.22% on VSS (limit 2%), with each
  256x64 SRAM taken at 4.44 mW and each 64x64 SRAM at 3.33 mW, the figures of
  1.0 scaled to 1.25 GHz.
- The block holds 20,787 decap cells (3,847.0 um²), about 71 pF if scaled
  from 1.0's estimate by area.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

Power at TT, measured as for release 1.1 at 800 ps, all in mW. The SRAM
figures come from the macros' typical Liberty view and are estimates, and the
leakage figures are those of the full-load run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Load
     - Standard cells
     - SRAMs
     - Block
     - Block, share of full load
   * - full load
     - 32.201
     - 14.095
     - 46.295
     - 100%
   * - quarter load
     - 9.029
     - 4.039
     - 13.069
     - 28.2%
   * - idle from a known state
     - 0.951
     - 0.644
     - 1.595
     - 3.4%
   * - leakage at full load
     - 0.082
     - 0.645
     - 0.726
     -

The SLVT cells nearly double the standard cells' leakage at TT (0.082 mW
against 1.1's 0.043 mW) but leave it a small part of every load. At SS,
budget about seven times the TT leakage. Dynamic power grows with the clock,
by about 13% at full load, and the step from idle to full load that the grid
must carry is about 44.7 mW, against 39.4 mW in release 1.1, so keep the SoC's
decap close to the block's M9 pins, as for release 1.1.

Release 1.3: clip flags on spare cells
--------------------------------------

Release 1.3 is the 1.25 GHz grade laid out once more with spare cells, and
then changed in metal alone on those spares. It adds two bits to the status
readback (interface, Readback words and Requests that meet): bit 17,
``clipped``, flags a coefficient update of the current dwell that the
accumulate saturated, and bit 18, ``clipped_previous``, the same for the dwell
that the last accepted context switch ended. Read bit 18 after each switch to
find a context whose adaptation diverges without resetting the block. Every
other output is as in release 1.2, cycle by cycle. ``make metal-views`` builds
the views into ``build/metal/views/``, and ``views/1.3/`` keeps the abstract,
the Liberty views at SS, TT and FF and the SDC views of both modes. Every
figure of release 1.3 in this section comes from run 034.

These stay as in release 1.2:

- the pins, their order and layers, the outline, the supply pins and the
  grid, which sign-off holds to 1.0's final DEF, so 1.3 fits the same slot
- the modes, the constraints and port budgets at 800 ps, and the drivers and
  loads that they assume
- the scan ports and the eight chains on them

These change:

- The block holds 39 spare groups, 507 cells of 58.57 um² that serve no
  function of the release. Each group holds two SDFHx1 flops, two NAND2xp5,
  two NOR2xp33, two INVx2, an AOI22xp5, an OAI22xp5, an XOR2xp5, a BUFx2 and
  the TIELOx1 that holds their inputs low, in two rows. 23 groups stand on a
  25 um grid over the standard-cell area and 16 beside the update engine's
  accumulate and write enable, the coefficient registers, the configuration
  pipeline, the status and readback registers, the output registers and the
  slicers. The utilization counts them (54.44%), and
  ``build/flow/results/asap7/nleq/spare/spare_groups.txt`` lists each group's
  place.
- The clip flags use two flops and 12 gates of four groups (10, 1, 9 and 8);
  the other 35 groups and the rest of those four are free for later changes.
  Their gates are dont_touch in the database. The 78 spare flops are on the
  scan chains, which are now 615 or 616 flops long, and on the ungated clock.
  Order the chains as the flow writes them in
  ``build/flow/results/asap7/nleq/spare/scan_chains_leaf.txt``; the change
  rewired no chain.
- The change altered the masks V1 to V6 and M2 to M7 only. The base layers,
  M1, V7, M8, V8 and M9 are those of nleq_spare.
- The abstract is written whole and lists the SLVT implant layers (SLVTN and
  SLVTP) among its obstructions, over the whole outline. Its pins and size
  equal 1.0's.
- 3,837 of the 40,313 placed cells (9.52%) are SLVT cells.
- The spare flops add about 0.36 mW of clock power at every load, against
  release 1.2. At TT, in mW:

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - Load
       - Standard cells
       - SRAMs
       - Block
       - Block, share of full load
     * - full load
       - 32.614
       - 14.095
       - 46.709
       - 100%
     * - quarter load
       - 9.406
       - 4.039
       - 13.445
       - 28.8%
     * - idle from a known state
       - 1.312
       - 0.644
       - 1.957
       - 4.2%
     * - leakage at full load
       - 0.081
       - 0.645
       - 0.726
       -

- The static IR drop is 1.49% on VDD and 1.22% on VSS with the macros at
  4.44 and 3.33 mW. The clock tree is built afresh: sign-off gave port
  registers within 18.6 ps of their mean arrival at SS and a clock pin
  transition of 41.5 ps at TT.

The SRAM clock pins arrive from 12.3 ps before to 19.2 ps after the register
mean at SS, wider than in release 1.2, and the SRAM input hold at FF keeps
15.5 ps, so leave the block's hold margin as it is when you time it flat.

Release 1.4: the 128-context part
---------------------------------

Release 1.4 adds nleq_c128, a smaller part for gateways that hop between at
most 128 beams per channel. It has release 1.3's ports, function and
latencies at 888 ps, with the context bank held in three 128x64 register
files, laid out in an outline of its own (specification, 128-context part on
register files). ``make c128-views`` builds its views into
``build/c128/views/``, and ``views/1.4/`` keeps the abstract, written whole,
the Liberty views at SS, TT and FF and the SDC views of both modes. Every
figure of release 1.4 in this section comes from run 038.

Contexts and the status word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A context switch takes N from 0 to 127. A switch with N of 128 to 255 is a
  bad packet: it sets the sticky ``bad_packet`` bit and nothing else. It is
  neither accepted nor dropped, leaves ``switch_dropped`` as it is, saves and
  restores nothing, and does not restart the count of cycles since the last
  accepted switch, so a good switch 7 cycles after the last accepted one acts
  even with a bad one between them (interface, The 128-context part of
  release 1.4).
- The active context reads back in its 8-bit field with bit 7 at 0, and there
  are 128 written flags.
- Status bit 19, ``contexts_128``, is 1 in nleq_c128 and 0 in every other
  release, so that one firmware can tell the parts apart. Bits 35 to 20 stay
  0. Read it once after reset and keep the context numbers below 128.

Everything else, the clip flags of release 1.3 and the SRAM clock gating of
release 1.1 among it, is release 1.3's, cycle for cycle, at 888 ps.

Outline and pins
~~~~~~~~~~~~~~~~

The part does not fit release 1.0's slot: its die is 148.122 x 98.820 um
(14,637.4 um², 3:2), against 161.028 x 107.190 um. The core is 142.074 x
94.500 um, 3.024 um inside the die on the east and west and 2.16 um on the
north and south. The pins keep release 1.0's ports, layers, sides and order
along each edge (sign-off holds them to 1.0's final DEF), at positions of the
part's own: inputs and reset on the west edge, outputs on the east, on M4,
and the supplies on M9 over the whole block.

.. include:: pins_1.4.rst

Register files
~~~~~~~~~~~~~~

The three context memories are fakeregfile_128x64 register files (8.36 by
33.6 um), two at the north centre and one at the south centre, and the two
history memories are release 1.0's fakeregfile_64x64 at the west end of the
north and south edges. Each file has a read and a write clock pin, so the
block has ten gated macro clock pins, each behind a clock gate enabled by its
port's own accesses and a BUFx8 of its own. At SS the pins arrive 6.5 to
18.3 ps after the registers' mean with a transition of 36.0 to 37.0 ps; the
file inputs keep 20.5 ps of hold at FF and the read paths 556.9 ps of setup
at SS. The files have typical Liberty only, with the 256x64 SRAM's access
time, setup, energy and leakage, so their paths at SS and FF and their power
are estimates. No file layout is in the block's GDS; merge the memory's own
views at chip assembly, as for the SRAMs of release 1.0. The files' M4 supply
stripes are crossed by M5 straps of 0.216 um (context) and 0.12 um (history)
on a 1.08 um pitch, which the SoC grid reaches only through the block's M9.

Power of release 1.4
~~~~~~~~~~~~~~~~~~~~

Power at TT, measured as for release 1.1 at 888 ps, in mW, against release
1.3 (run 034, at 800 ps) and release 1.1 (run 022, at 888 ps). The SRAM
figures come from the files' typical Liberty view and are estimates, and the
leakage figures are those of the full-load run.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 13 13

   * - Load
     - Cells 1.4
     - SRAMs 1.4
     - Block 1.4
     - Block 1.4, share
     - Block 1.3
     - Block 1.1
   * - full load
     - 28.252
     - 12.762
     - 41.013
     - 100%
     - 46.709
     - 40.873
   * - quarter load
     - 8.094
     - 3.703
     - 11.797
     - 28.8%
     - 13.445
     - 11.633
   * - idle from a known state
     - 1.038
     - 0.644
     - 1.682
     - 4.1%
     - 1.957
     - 1.495
   * - leakage at full load
     - 0.042
     - 0.645
     - 0.686
     -
     - 0.726
     - 0.688

The part draws release 1.1's power within 0.2 mW at every load: its files
have the SRAMs' energy per access, and its 74 spare flops on the ungated tree
add 0.14 to 0.19 mW of clock power. Against release 1.3 it draws 12% less at
full load, because it runs at 888 ps rather than 800 ps, and its standard
cells leak half as much, since it holds no SLVT cell (1.3: 0.081 mW). At SS,
budget about seven times the TT leakage. The static IR drop in sign-off is
1.15% on VDD and 1.27% on VSS with the context files at 4 mW and the history
files at 3 mW; the worst drop over a file is 0.52% (VDD, context 0). The
block holds 19,844 decap cells (3,530.0 um², about 65 pF if scaled from
release 1.0's estimate by area), which the utilization leaves out, as in
earlier releases; the step from idle to full load that the grid must carry is
about 39.3 mW, about release 1.1's, so keep the SoC's decap close to the
block's M9 pins as for release 1.1.

Release 1.5: the base part at lower power
-----------------------------------------

Release 1.5 adds nleq_lp, release 1.1's function laid out afresh for power and
area (specification, Power and area recovery of the base part). It has
release 1.1's ports, modes, latencies and constraint files at 888 ps, and the
same behaviour at its ports cycle by cycle; only the coefficient copies of the
two combiners are clocked less often, when their value changes. ``make
lp-views`` builds its views into ``build/lp/views/``, and ``views/1.5/`` keeps
the abstract, written whole, the Liberty views at SS, TT and FF and the SDC
views of both modes. Every figure of release 1.5 in this section comes from
run 044.

Outline and pins
~~~~~~~~~~~~~~~~

The part fits release 1.0's slot: its die is 154.548 x 103.140 um (15,940.1
um², 3:2) against 161.028 x 107.190 um (17,260.6 um²), 7.7% smaller. The core
is 148.500 x 98.820 um, 3.024 um inside the die on the east and west and
2.16 um on the north and south. The macros keep release 1.0's arrangement and
orientation, and the pins keep release 1.0's ports, layers, sides and order
along each edge (sign-off holds them to 1.0's final DEF), at positions of the
part's own: inputs and reset on the west edge, outputs on the east, on M4,
and the supplies on M9 over the whole block. Where the SoC places the block in
release 1.0's slot, the pins do not stand where 1.0's do; route to the
positions of this table.

.. include:: pins_1.5.rst

Power of release 1.5
~~~~~~~~~~~~~~~~~~~~

Power at TT, measured as for release 1.1 at 888 ps with the testbench's runs
on the final netlist and its extracted parasitics, in mW, against release 1.1
(run 022, and the same netlist again in run 044's breakdown). The SRAM
figures come from the macros' typical Liberty view and are estimates, and the
leakage figures are those of the full-load run. Energy per symbol is the
full-load power over the full load's 2.25 G symbols per second (2 symbols in
each 888 ps cycle).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Load
     - Cells 1.5
     - SRAMs 1.5
     - Block 1.5
     - Block 1.5, share
     - Cells 1.1
     - Block 1.1
   * - full load
     - 23.133
     - 12.762
     - 35.894
     - 100%
     - 28.111
     - 40.873
   * - quarter load
     - 6.720
     - 3.703
     - 10.423
     - 29.0%
     - 7.930
     - 11.633
   * - idle from a known state
     - 0.938
     - 0.644
     - 1.582
     - 4.4%
     - 0.850
     - 1.495
   * - leakage at full load
     - 0.029
     - 0.645
     - 0.673
     -
     - 0.043
     - 0.688
   * - energy per symbol at full load, pJ
     - 10.28
     - 5.67
     - 15.95
     -
     - 12.49
     - 18.17

The standard cells draw 82.3% of release 1.1's at full load and the block
87.8%. Where the power went, by group, in mW at full load:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - 1.1
     - 1.5
     - Change
   * - logic of the combiners
     - 7.077
     - 5.274
     - -1.803
   * - logic of the update engine, slicers, basis and window
     - 6.462
     - 4.563
     - -1.899
   * - flops' clock pins (internal)
     - 4.096
     - 3.774
     - -0.322
   * - flops' own power
     - 4.685
     - 4.505
     - -0.181
   * - clock tree cells, gates, wires and sink pins
     - 2.905
     - 2.788
     - -0.117
   * - repair buffers
     - 2.259
     - 1.972
     - -0.287
   * - hold buffers, data and scan paths
     - 0.514
     - 0.193
     - -0.321
   * - other logic
     - 0.117
     - 0.064
     - -0.053
   * - standard cells
     - 28.111
     - 23.133
     - -4.978

The logic draws less because it is built of the smaller xp and x1p cells,
which load their inputs about half as much, and the copies' clock pins because
each copy is now clocked 320 times in the workload rather than at every beat
(``make lp-copy-gate``, on the RTL). At idle from a known state the cells draw
0.09 mW more than release 1.1's, which run 044 did not trace to a group; the
block stays at 4.4% of its full load. The static IR drop in sign-off is 1.15% on VDD and 1.01% on VSS with
release 1.1's macro figures. The step from idle to full load that the grid
must carry falls from about 39.4 mW to about 34.3 mW, so keep the SoC's decap
close to the block's M9 pins as for release 1.1.

Everything else in the notes on release 1.1 holds for nleq_lp, with these
differences: the netlist, the GDS, the SPEF and the Liberty views are the
part's own (use ``views/1.5/``); the scan chains keep 8 chains of 605 and 606
flops but are ordered by clock-tree leaf, so their order differs from 1.1's;
and the port registers arrive within 6.7 ps of their mean at SS (11.1 ps in
release 1.1).

Release 1.6: the base part ready for metal changes
--------------------------------------------------

Release 1.6 adds nleq_lp_spare, nleq_lp with 40 spare groups whose every pin
is landed in the base layers, and nleq_lp_metal, release 1.3's clip flags
(status bits 17 and 18, see Release 1.3) made on those spares in metal alone.
Both keep nleq_lp's ports, pins, outline, modes and constraint files at 888
ps, and nleq_lp's abstract: the LEFs that ``make lp-spare-views`` and ``make
lp-metal-views`` write equal ``views/1.5/nleq.lef``. ``views/1.6/`` keeps nleq_lp_metal's Liberty views at
SS, TT and FF, its SDC views of both modes, its abstract and its routed
netlist. Figures of nleq_lp_spare come from run 048 and of nleq_lp_metal
from run 049.

This section is a guide to the next metal change on nleq_lp_spare.

Spare groups
~~~~~~~~~~~~

Each group holds two SDFHx1 scan flops, two NAND2xp5, two NOR2xp33, two
INVx2, an AOI22xp5, an OAI22xp5, an XOR2xp5, a BUFx2 and the TIELOx1 that holds
their inputs low, in two rows (520 cells, 60.07 um²).
``build/flow/results/asap7/nleq/lp_spare/spare_groups.txt`` lists each
group's place. 24 groups stand on a 25 um grid over the standard-cell area
and 16 beside the logic that changes most often:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Beside
     - Groups
     - At (um, lower left)
   * - the update engine's I and Q accumulates
     - 0 and 1, 2 and 3
     - (54.0, 48.1), (61.6, 50.8)
   * - the update write enable
     - 4 and 5
     - (45.9, 59.1)
   * - the coefficient registers
     - 6 and 7
     - (83.4, 48.1)
   * - the configuration pipeline
     - 8 and 9
     - (113.6, 44.6)
   * - the status and readback registers
     - 10, 11
     - (116.6, 47.8), (123.9, 52.1)
   * - the output registers
     - 12 and 13
     - (143.9, 57.0)
   * - the slicers
     - 14, 15
     - (113.5, 70.7), (128.0, 73.7)

The spare flops are on the scan chains and on the ungated clock; order the
chains as ``scan_chains_leaf.txt`` of the part's results gives them. Every
spare cell is placed fixed.

Landings
~~~~~~~~

Every spare pin has one V1 cut and an M2 landing of its own, 46 to 154 nm of
M2, with a V2 site on an M3 track (a scan flop's D pin uses its own M2 bar).
Each tie is a star: a V2 cut and an M3 piece from each tied pin's landing to
one of up to three M4 trunks over the group. Each unused output sits on a
one-pin net named after its cell and pin, and keeps a V2 cut and a short M3
piece on its site. ``spare_landings_final.txt`` of the part's results lists
every landing (group, net, instance, pin, V1 place, V2 site, trunk), and
``make lp-spare-landings`` holds a DEF to it.

Making a change
~~~~~~~~~~~~~~~

1. Write the change as a patch of the RTL and its tests, and synthesize the
   patched RTL with nleq_lp's recipe as the equivalence reference.
2. Find the nets that carry the change's inputs in the routed netlist by their
   function (``scripts/find_taps.py``). A signal that synthesis did not build
   as a net has to be made from others, as the clip flags' overflow is made
   from the carry into bit 15.
3. Map the gates onto free spares (``flow/trial/change.tcl``): each gate near
   what it reads and feeds, the late path's gates first, at most four gates
   of a group (``CHANGE_GROUP_CAP``), and each tap the copy of its net nearest
   the spare. Freeing an input takes away its V2 cut and M3 piece to the
   trunk; its landing joins the tapped net. A D pin that takes a new net
   loses the V2 cut by which its old net reached it.
4. Route the branches on free tracks (``scripts/change_route.sh``): each
   branch runs from the pin's V2 site to the net's own wire on M2 to M5. The
   router's rule check runs after each try, and a fault's area is kept out of
   in the next. A fault that no branch caused takes another choice of spares
   (``CHANGE_AVOID``).
5. Check the result: no V1 cut new or gone, every tapped net keeps its wires
   and no other net changed (``scripts/wire_compare.py``), the landings
   (``scripts/landing_check.py``), the held masks (``scripts/mask_diff.py``)
   and the taps' slack (``flow/metal/tap_slack.tcl``), then sign-off with a
   frozen table that holds the base layers, M1, V1 and V7 to M9. At commit
   ``6066092``, ``make lp-metal-signoff`` runs these steps for the clip flags
   on release 1.7's nleq_lp_spare.

A change made so may alter M2 to M7 and V2 to V6 only. The base layers, M1,
V1, V7, M8, V8 and M9 stay those of nleq_lp_spare, and no cell is added,
removed, moved or resized. The clip flags of releases 1.7 and 1.8 change M2
to M5 and V2 to V5 (runs 061 and 062).

Timing of the taps
~~~~~~~~~~~~~~~~~~

Recovery left the drivers of 40 nets that the clip flags may tap, and the 152
cells on their worst paths, at their synthesized and repaired size. A tap
costs its driver's paths slack: 2.8 to 18.9 ps in release 1.3, and up to
101.7 ps on a tapped net's worst path in release 1.6's change
(``old_status18``, run 055; the carry of the Q lane lost 43 ps). Release
1.7's change, mapped again on the rebuilt part, loses up to 97.3 ps on the
same net, and its worst tap, the Q lane's carry, keeps +42.8 ps at SS on
the flow's timer (run 055).

The next change's reserve is the worst loss on any tapped net's worst path
plus the flow-to-sign-off gap: 101.7 ps plus 0 ps, since on release 1.8's
part the flow reads every one of sign-off's worst thousand endpoints worse
than sign-off (largest gap -4.0 ps, ``make lp-spare-gap``, run 061), so
101.7 ps.
``make lp-spare-tap-slack`` writes ``build/lp_spare/tap_reserve.txt``: each
tapped net's slack before any change and the nets below the reserve. In
release 1.8, as in release 1.7, these are the carries into bit 15, 66.9 ps
in the I lane and 67.9 ps in the Q lane, and the nets of the sum sign bits,
71.1 ps in the I lane and 85.7 ps in the Q lane (run 061). A change that
taps one of them must
keep its loss within the net's slack less the gap: take the signal through
one spare buffer beside the driver, so that the net carries one added pin,
or from another net of the same function with more slack (its complement,
or the register's output), and read the slack on the flow's extraction
before sign-off. A metal change can resize nothing, so a tap that misses
cannot be repaired afterwards.

Power of release 1.6
~~~~~~~~~~~~~~~~~~~~

Standard cells at TT at full load, in mW, with release 1.1's and nleq_lp's
layouts in the same run (``make lp-spare-breakdown``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Standard cells
     - Share of 1.1's
     - Block at full load
   * - release 1.1
     - 28.111
     - 100%
     - 40.873
   * - nleq_lp
     - 23.133
     - 82.3%
     - 35.894
   * - nleq_lp_spare
     - 23.189
     - 82.5%
     - 35.950

The spares add 0.056 mW at full load, most of it at the 80 spare flops'
clock pins. nleq_lp_spare's standard cells draw 29.5% of full load at quarter
load and 4.7% at idle from a known state; 96.4% of its flops are behind clock
gates, since the spare flops are not. Its static IR drop is 1.15% on VDD and
1.01% on VSS. In release 1.6 its port registers arrived within 32.4 ps of
the mean at SS, over the specification's 30 ps: the repair after the tree
hung four SRAM clock gates on the buffer that fed the gate of 179 update
registers, four of them scan-chain ends (run 052). Release 1.7 feeds each
SRAM clock gate from a copy of its leaf buffer, and its port registers
arrive within 11.1 ps of the mean at SS, 8.1 at TT and 8.0 at FF by
sign-off's report (run 053), with 318 tree cells drawing 0.803 mW (1.6:
311 and 0.785 mW) and the mean arrival at 201.0 ps.

Release 1.8: the slicer's mend
------------------------------

Release 1.8 forms the slicer's 15° ideal point from COS[2] = 3956 in
nleq_lp_spare, nleq_lp_metal and nleq_c128 (``eco/slicer_cosine.patch``).
The ports, pins, modes, constraint files and abstracts of the three parts
are those of their earlier releases: nleq_lp_spare's and nleq_lp_metal's
LEFs equal ``views/1.5/nleq.lef``, and nleq_c128's equals
``views/1.4/nleq.lef``. Use the Liberty, SDC and netlist views in
``views/1.8/nleq_lp_metal`` and ``views/1.8/nleq_c128``; those in
``views/1.4`` and ``views/1.7`` are the earlier releases'.

nleq_lp_spare of release 1.8 is release 1.7's layout with each slicer's S3
stage (ring radius, cosine table, point multipliers and trees) replaced by
the mended logic, placed and wired in that stage's room; its tree, spares,
landings and tapped nets are release 1.7's, and each tap keeps release
1.7's slack (run 061). nleq_lp_metal is the clip-flag change in metal on
it, as in release 1.7, and a later metal change starts from nleq_lp_spare
as described in the section on release 1.6. Hold at FF is +5.7 ps in
nleq_lp_metal and +6.1 ps in nleq_lp_spare, at an input register of the
stream, and the port registers arrive within 11.8 ps of the mean at SS
(runs 061 and 062).
