Scan swap and first placement
=============================

This run put scan into the layout flow and measured the placed area that
sizes the outline. Before it, the floorplan took the area of the placement
without scan and added the swap's area by hand (5,754 um2).

After the floorplan every DFFHQN flop is made again as the SDFH flop of the
same drive, with SE on ``scan_en``. After the placement without pins the
flops are cut into eight bands of equal count from south to north, and each
band is stitched as a snake of columns from the west edge to the east edge.
The buffers that held ``scan_out`` at zero now take the last flop of each
chain. The order is written to ``scan_chains.txt`` in the flow's results.
Setup is then repaired at the slow corner with ideal clocks.

::

   Scan swap: 4845 flops to SDFH, 353.2 um2 more cell area
   Scan stitch: 8 chains of 605, 606, 605, 606, 606, 605, 606, 606 flops
   FIGURE setup_wns_ps 36.6
   FIGURE cell_area_um2 5775.6
   FIGURE utilization_pct 53.02

========================== ============== ==============
Figure                     Before (hand)  This run
========================== ============== ==============
Placed cells and taps      5,754 um2      5,776 um2
Setup WNS at SS, ideal     +48.6 ps       +36.6 ps
Cells                      39,573         39,713
========================== ============== ==============

The swap costs about 12 ps of setup at the slow corner. ``FLOORPLAN_CELL_AREA``
is now 5,776 um2. Hold was not repaired here, so its -9.1 ps is not a
result. A second placement of the same netlist in the resized core gave
5,741 um2, so the figure varies by about 0.6% from one placement to the next.
