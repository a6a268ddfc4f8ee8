Die widened to 3:2
==================

Run 009 had a 3:2 core (1.498) inside equal margins of 2.16 um, which left the
die, the block's outline, at 158.436 by 107.190 um (1.478). The specification
asks for a 3:2 outline, so the floorplan script now keeps the north and south
margins at 2.16 um, which put the SRAM pins on the M4 tracks, and widens the
east and west margins until the die is 3:2, snapped to the 0.432 um grid of
tracks and sites (3.456 um).

::

   Outline: core 154.116 x 102.870 um, die 161.028 x 107.190 um, planned use 54.0%
   PASS die 161.028 x 107.190 um, width to height 1.502 within 1.50 +- 0.03
   PASS  slack        36 of 36 items passed
   figures: die_area_um2=17261 core_area_um2=15854 cell_area_um2=5908.6 ... setup_slack_ns=0.035635 hold_slack_ns=0.008952

================================ =========== ===========
Figure                           Run 009     Run 010
================================ =========== ===========
Die                              158.436 x   161.028 x
                                 107.190 um  107.190 um
Die width to height              1.478       1.502
Setup WNS at SS (sign-off)       +35.4 ps    +35.6 ps
Hold WNS at FF (sign-off)        +8.7 ps     +9.0 ps
Utilization                      53.93%      53.92%
Cells                            42,299      42,150
Router violations                0           0
================================ =========== ===========

The core and the macro places did not change, so the pins moved 1.3 um
further from the rows on the east and west edges, which timing absorbed. The
floorplan check now also checks the die's shape and traces the eight scan
chains. A layout with one scan input cut and a stretched die failed five of
its items.
