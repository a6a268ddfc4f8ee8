SUMATRA-NLEQ integration notes
==============================

SUMATRA-NLEQ is a flat hard block, one for each of the four demodulator
channels. Each instance takes its input stream from the channel's carrier
recovery on its west edge and drives the channel's soft demapper from its east
edge. The ports and their behaviour are given in the interface
description.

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
     - west, centre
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

Clock
-----

The block has one clock, ``clk``, at 888 ps in the func mode and 10 ns in the
shift mode, with one active edge. It enters at the centre of the west edge.
The block's own tree is built to keep the skew at its port registers within
30 ps of their mean arrival. The Liberty views time every port from the ``clk`` pin,
with the block's own clock insertion delay included.

Reset
-----

``rst_n`` is a synchronous active-low reset, and it must come from a source
synchronous to ``clk``. One edge with ``rst_n`` low resets the whole block.
Words sampled while ``rst_n`` is low are dropped, ``m_axis_tvalid`` is low from
the first reset edge until new words come through, and the first word sampled
with ``rst_n`` high is processed normally. You can reset one channel alone in
mid-traffic without a handshake with its neighbours, and no word from before
the reset reaches the demapper after it. The context SRAMs keep their contents
over a reset, but every saved context reads as unsaved until it is saved
again. ``clk`` must run while ``rst_n`` is low, and the outputs are unknown
after power-up until the first reset edge.

Scan
----

The block has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, shifted at 100 MHz with ``scan_en`` high. The chains
invert, because the scan flops have a QN output. The SRAMs are not in the
chains and are disabled while ``scan_en`` is high. In functional operation
you must hold ``scan_en`` at 0, which is how the func mode constrains it by
case analysis. Reset the block after a scan test before you use it.

Power
-----

The supply pins are on M9. M8 and M9 carry power only, and signals use M2 to
M7. The specification's limit on static IR drop inside the block is 2% per
rail at TT, taking each 256x64 SRAM at 4 mW and each 64x64 SRAM at 3 mW. The drop of the SoC grid
down to the block's M9 pins adds to it, so the SoC must budget its own share
of the limit.

Hand-off views
--------------

``make views`` builds these views from the repository's own checkout, into
``build/flow/views/`` (``nleq.gds``, ``nleq.lef``, ``nleq_ss.lib``,
``nleq_tt.lib``, ``nleq_ff.lib``, ``nleq.v``, ``nleq_ss.spef``,
``nleq_tt.spef``, ``nleq_ff.spef``, ``nleq_func.sdc`` and ``nleq_shift.sdc``).
Each Liberty view is written in a session with its corner alone.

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
     - timing model of the block for SoC timing
   * - netlist
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics of the block
   * - SDC per mode
     - constraints of the func and shift modes

The SRAM macros have a typical Liberty view only, which the block's timing
uses at SS and FF with a 10% derate. Every figure that rests on the SRAMs,
including the SRAM paths in the Liberty views and the IR drop, is therefore an
estimate. The measured power goes with the views. It is standard-cell power at TT with
extracted parasitics, from the testbench's runs simulated on the final netlist
(run 011 in ``runs/``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Power
     - Share of full load
   * - full load (a beat every cycle)
     - 27.98 mW
     - 100%
   * - quarter load (a beat in four)
     - 7.96 mW
     - 28.5%
   * - idle (clock running, no beat)
     - 0.93 mW
     - 3.3%

The SRAMs add about 21.8 mW at TT, from their typical Liberty view.
