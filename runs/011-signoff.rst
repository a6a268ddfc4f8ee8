Whole sign-off of run 010
=========================

``make signoff SIGNOFF_ARGS=--record`` found every stage's stamp current, so
it ran the whole sign-off on the layout of run 010 (8 cores, about 9 minutes),
then the four-state reset run and the project's own measurements. The run
wrote its main figures to ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      16 of 16 items passed
   SIGNOFF PASS nleq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS: four-state reset
   PASS: every target measured and met

================================== =================== =================
Figure                             Result              Limit
================================== =================== =================
Setup WNS, SS, func                +35.6 ps            0
Hold WNS, FF, func and shift       +9.0 ps             0
Port registers from the mean       6.5 ps              30 ps
Clock latency, SS                  203 ps
Clock pin slew, TT                 44.1 ps             60 ps
Static IR drop                     1.36% (9.5 mV)      2%
Router and deck violations         0 and 0             0
Lines and branches covered         100% and 100%       90%
Mutants caught                     30/30 and 20/20     26/30 and 14/20
Utilization                        53.92%              54%
SLVT share                         0%                  28%
Flops behind clock gates           98.02%              92%
Adaptation loop                    12 cycles           14
Power, full load (TT, cells)       27.98 mW
Quarter load / full load           28.5%               40%
Idle / full load                   3.3%                15%
================================== =================== =================

What the run left out or estimated, as its notes say: the SRAMs have typical
timing views only, so paths through them, their power and the IR drop are
estimates; the rule deck ran on 38 of the die's 187 windows, drawn at random;
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins; the supplies were fed at the block's 29 M9 pin shapes, not at package
bumps; 127 of 15,101 compare points of the RTL comparison rest on 20,000
random cycles rather than a proof; the netlist was compared with ``scan_en``
held at 0, and scan shift is covered by the project's own scan run instead.
The power figures leave out glitches and the SRAMs (about 21.8 mW at TT).
