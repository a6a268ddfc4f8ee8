Global route in the first outline
=================================

This run took the design with scan and the matched SRAM clocks through global
route in the outline of the hand estimate (5,754 um2 of cells with a 3%
allowance), to measure what the clock tree and the hold buffers add.

::

   FIGURE cell_area_um2 5980.6
   FIGURE setup_wns_ps 19.5
   FIGURE func_hold_wns_ps 10.0
   FIGURE utilization_pct 54.33

========================= ========= ========== =========
Cells by kind             Placed    Tree built Global route
========================= ========= ========== =========
Logic and flops           5,709 um2 5,673 um2  5,673 um2
Taps                      64 um2    64 um2     64 um2
Clock tree                0         41 um2     41 um2
Hold buffers              2 um2     146 um2    203 um2
========================= ========= ========== =========

The design grew by 3.6% of its placed area: 290 tree buffers (0.7%), about
2,450 hold buffers (3.5%), and 0.6% given back by repair after the tree. Of the
hold buffers' loads, 977 are scan inputs, 372 data inputs and the rest mostly
SRAM inputs. The floorplan's allowance was raised from 3% to 3.6%, and
``FLOORPLAN_CELL_AREA`` set to the 5,776 um2 of run 001.

The global route had no overflow. Six gcell edges were over the adjusted
capacity, all with free tracks.
