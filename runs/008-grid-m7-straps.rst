Power grid with M7 straps
=========================

This run rebuilt the design from a new synthesis of the current RTL, with the
grid of run 007's fix: M7 strap pairs cross M6 and M8, and every via array
of V6 and V7 has its cuts 78 nm apart (46 nm of space).

::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 176 windows; --seed draws others
        note: 24868 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   figures: die_area_um2=16983 core_area_um2=15854 cell_area_um2=5914 ... setup_slack_ns=0.03593 hold_slack_ns=0.008015

================================ =========== ===========
Figure                           Run 007     Run 008
================================ =========== ===========
Rule deck                        fail        pass
Setup WNS at SS (sign-off)       +29.4 ps    +35.9 ps
Hold WNS at FF (sign-off)        +4.9 ps     +8.0 ps
Port registers from the mean     17.6 ps     10.8 ps
Clock pin slew at TT             43.6 ps     42.4 ps
Utilization                      54.21%      53.95%
Router violations                1           1
M7 signal wire                   5,033 um    11,980 um
================================ =========== ===========

Signal wire on M7 rose from 5.0 to 12.0 mm, beside the straps. The router
still left the M4 spacing fault between context SRAMs 0 and 1 of run 007. The netlist also changed with the RTL, so not all of that rise is
the grid's. The worst setup path is now the coefficient accumulate
(``u_update.k_e[2]`` to ``u_update.lane0_iq[20]``) and the worst hold path a
scan input in the basis stages.

Not run here: static IR drop and power, which need the testbench's workload
on the final netlist. The rule deck checks 36 of 176 windows at random.
