Outline and first placement of nleq_c128
========================================

The 128-context part's patched RTL (``make c128-rtl``) synthesized at 888 ps
and placed through the scan swap, the spare groups, the stitch and setup
repair, with static IR drop on the placed design (``make c128-ir-place``),
at commit ``7342f8d``. The outline was sized from this placement as the
specification's section on release 1.4 derives it.

Synthesis and the trial placement
---------------------------------

Synthesis gave 34,886 cells and 6,317.7 um², of which 1,310.8 um² are the five
register files (about 5,007 um² of cells), and a worst slack of -122 ps at SS
before placement; the placement's setup repair closed it (+33.9 ps below).

A first trial took 1.0's 5,776 um² as the cell area. Its placement held
5,658.8 um² of standard cells and taps with 40 spare groups, release 1.3's 16
places beside the logic among them, 4 more than the plan's count of about
36. The places beside the logic were then cut to 13 (two at the I and Q
accumulate and the coefficient registers, one at each other place), which
gives 37 groups on the final outline. Taking the 3 groups out gives 5,653 um², the area that the
outline was first sized from. That outline reached 54.52% (run 037, third
global route), 0.02 points over the band, so the cell area was raised to
5,732 um², as the specification derives. Both trial layouts were made in a
working build that is no longer kept; the figures above are from their logs
as read then.

First placement on the final outline
------------------------------------

::

   Spares: 37 groups, 481 cells, 55.56 um2, 0 grid points without a slot
   Scan stitch: 8 chains of 599, 599, 599, 599, 599, 599, 599, 600 flops
   wns 33.9 ps
   cells 39185
   area 5675.2 um2 of standard cells and taps

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - First placement
   * - core, die
     - 142.074 x 94.500 um, 148.122 x 98.820 um (14,637.4 um²)
   * - cells and taps (spares counted), area
     - 39,185, 5,675.2 um²
   * - utilization before the tree and hold repair
     - 52.03%
   * - setup at SS, func (flow's estimate)
     - +33.9 ps
   * - hold at SS before the tree (ideal clocks)
     - -5.2 ps, repaired after the tree
   * - spare groups
     - 37 (24 on the grid, 13 beside the logic), 481 cells, 55.56 um²
   * - scan flops, chains
     - 4,793 (74 spare), 8 chains of 599 or 600

Supply straps over the files
----------------------------

``scripts/check_floorplan.tcl`` (``make c128-check-floorplan``) reads the
straps over each file back from the database and holds each file's west edge
to the 1.08 um strap lattice:

::

   PASS u_context_bank.g_ram\[0\].g_rf.u_ram.u_macro west edge 61.000 strap pitches from the core edge
   PASS u_context_bank.g_ram\[0\].g_rf.u_ram.u_macro VDD straps 0.378 um of M5 per mW, 0.28 planned at least
   PASS u_context_bank.g_ram\[0\].g_rf.u_ram.u_macro VSS straps 0.432 um of M5 per mW, 0.28 planned at least
   PASS u_context_bank.g_ram\[1\].g_rf.u_ram.u_macro VDD straps 0.378 um of M5 per mW, 0.28 planned at least
   PASS u_context_bank.g_ram\[1\].g_rf.u_ram.u_macro VSS straps 0.378 um of M5 per mW, 0.28 planned at least
   PASS u_history.u_lane0.u_macro VDD straps 0.280 um of M5 per mW, 0.28 planned at least
   PASS u_history.u_lane0.u_macro VSS straps 0.320 um of M5 per mW, 0.28 planned at least

The check was seen to fail on bad inputs of the new rules in a scratch copy:
a file off the lattice, ports out of order, a die over 15,100 um², fewer M5
straps per mW than planned, and the south context file turned (MY).

Static IR drop on the first placement
-------------------------------------

The placed netlist ran the full-load workload case in the simulator for its
cells' activity (38.07 mW of cells), and each context file drew 4 mW and each
history file 3 mW, as the limits give; the supplies are the block's M9 pins.

::

   IR VDD worst 11.80 mV, 1.686% of 0.70 V
   IR VDD over u_context_bank.g_ram\[0\].g_rf.u_ram.u_macro (fakeregfile_128x64) 3.62 mV, 0.517%
   IR VDD over u_context_bank.g_ram\[1\].g_rf.u_ram.u_macro (fakeregfile_128x64) 3.51 mV, 0.502%
   IR VDD over u_context_bank.g_ram\[2\].g_rf.u_ram.u_macro (fakeregfile_128x64) 2.28 mV, 0.326%
   IR VDD over u_history.u_lane0.u_macro (fakeregfile_64x64) 3.18 mV, 0.454%
   IR VDD over u_history.u_lane1.u_macro (fakeregfile_64x64) 2.72 mV, 0.388%
   IR VSS worst 11.37 mV, 1.625% of 0.70 V
   IR VSS over u_context_bank.g_ram\[0\].g_rf.u_ram.u_macro (fakeregfile_128x64) 2.80 mV, 0.400%
   IR VSS over u_context_bank.g_ram\[1\].g_rf.u_ram.u_macro (fakeregfile_128x64) 2.68 mV, 0.383%
   IR VSS over u_context_bank.g_ram\[2\].g_rf.u_ram.u_macro (fakeregfile_128x64) 2.01 mV, 0.288%
   IR VSS over u_history.u_lane0.u_macro (fakeregfile_64x64) 3.35 mV, 0.479%
   IR VSS over u_history.u_lane1.u_macro (fakeregfile_64x64) 2.14 mV, 0.305%

Both rails stay under 2% with 0.3 points to spare, close to the review's
estimate of about 1.6% (design review J1), and the files themselves add
little: the worst drop lies in the standard-cell area, and the worst over a
file is 0.52%. The routed figures are sign-off's (run 038).

What was not checked: the drop is static, fed at the block's M9 pins, with
the files' power from the limits rather than their Liberty, and without the
clock tree and hold buffers that routing adds.
