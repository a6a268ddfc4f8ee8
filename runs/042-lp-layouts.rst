nleq_lp trial layouts, recipe and outline
=========================================

1.1's RTL was laid out afresh at 888 ps in 1.0's outline with one lever at a
time, each layout followed by the breakdown of run 041, to budget the levers
that change the netlist (design review K2). The recipe was then fixed, the
part's outline sized from the recipe's trial (K3), and the part laid out in
it. Every layout ran on 8 threads, from synthesis to the final database in
about five minutes.

Trials in 1.0's outline
-----------------------

===== ================================================== ======== ======= ========
Run   What changed                                       Cells mW Area    Setup
                                                                  um²     ps
===== ================================================== ======== ======= ========
1.1   the ECO of run 022, rebuilt                        28.111   5,991.3 +24.0
T0    fresh layout, chains by leaf, first enable,        28.003   5,923.3 +22.4
      no recovery
T1    the enable on a change of the rounded value,       27.458   5,921.9 +23.2
      recovery after routing
T2    T1 with synthesis for power                        27.172   6,017.7 +24.4
T3    T2 with the xp and x1p cells free                  23.123   5,384.0 +17.9
===== ================================================== ======== ======= ========

Cells mW is the standard cells' power at full load; area is the routed
standard cells and taps; setup is the flow's worst at SS on its own
extraction. The first enable set a flag on any coefficient write and loaded
the copy while the flag was set, but the update engine writes a coefficient
in nearly every cycle, so the copies still loaded with every beat (T0's
breakdown: 5,879 clocked cycles, 5.4 changes). The enable of the patch opens
the copy's gate only where the rounded coefficients differ from it.

The change of each group against 1.1, in mW:

========================================= ======= ======= ======= =======
Group                                     T0      T1      T2      T3
========================================= ======= ======= ======= =======
Flops, clock-pin internal                 +0.000  -0.333  -0.333  -0.340
Flops, own                                +0.024  -0.153  -0.004  -0.177
Clock sink pins, wires, tree, gates       -0.028  -0.184  -0.269  -0.253
Logic, combiners                          +0.007  +0.095  -0.108  -1.776
Logic, update, slicers, basis, window     -0.053  +0.022  -0.236  -1.833
Logic, other units                        +0.067  +0.056  +0.015  -0.069
Repair buffers                            -0.042  -0.007  +0.003  -0.256
Hold buffers, data paths                  +0.049  -0.011  +0.128  -0.140
Hold buffers, scan paths                  -0.133  -0.137  -0.134  -0.144
Standard cells                            -0.109  -0.653  -0.939  -4.988
========================================= ======= ======= ======= =======

The levers in mW are therefore about -0.13 for the leaf order (scan-path hold
buffers in every trial), -0.52 for the enable (T1 against T0, less the
recovery's -0.02 of run 041), -0.29 for synthesis for power (T2 against T1,
for 96 um² more cells) and -4.05 for the small cells (T3 against T2). The
trials differ by a tenth of a mW in groups that no lever touches (the data
paths' hold buffers, +0.128 in T2), which bounds how finely they can split the
levers. T1 and T2 ran in a working copy that took the flow and settings of
this commit with only the lever changed; T0 ran before the recovery stage
existed.

The small cells routed without a router violation in T3, at 50.20%
utilization, under the band. The recipe was fixed with every lever (the
specification, Power and area recovery of the base part), and T3 is its trial.

Outline
-------

T3 grew from 5,286.8 um² at placement to 5,384.0 um² routed, 1.8%.
``FLOORPLAN_CELL_AREA`` is the routed area less the floorplan script's
allowance of 3.6%, 5,197 um²::

   Outline: macros 2574.9 um2, cells 5384.1 um2 with allowance
   Outline: core 148.770 x 99.090 um, die 154.818 x 103.410 um, planned use 54.0%

``flow/lp/slot_1.0.def`` is written by ``make lp-slot`` from 1.0's final DEF.
The floorplan check passed every rule on the part's placement::

   PASS die area 16009.7 um2 at most 17260.6 um2
   PASS 5 macros as in flow/lp/slot_1.0.def (5 there)
   PASS u_context_bank.g_ram[0].u_ram.u_macro R0 as in the slot, -8.461 um from the core's centre reference (slot -8.434 um)
   PASS u_context_bank.g_ram[1].u_ram.u_macro MY as in the slot, 8.333 um from the core's centre reference (slot 8.360 um)
   PASS u_context_bank.g_ram[2].u_ram.u_macro R0 as in the slot, -8.461 um from the core's centre reference (slot -8.434 um)
   PASS u_history.u_lane0.u_macro MY as in the slot, 0.000 um from the core's west reference (slot 0.000 um)
   PASS u_history.u_lane1.u_macro MY as in the slot, 0.000 um from the core's west reference (slot 0.000 um)
   PASS projected utilization 53.84% with the part's allowance of 1.8% within 54.0 +- 0.5%
   PASS 56 ports on the west edge in the order of views/nleq.lef
   PASS 61 ports on the east edge in the order of views/nleq.lef

The new rules were seen to fail on bad inputs in a scratch copy: a die limit
of 15,000 um², a band of 0.1 points, and a placement with the south context
SRAM turned to MY and the north history SRAM moved 2 um east::

   FAIL die area 16009.7 um2 at most 15000 um2
   FAIL projected utilization 53.84% with the part's allowance of 1.8% within 54.0 +- 0.1%
   FAIL u_context_bank.g_ram[2].u_ram.u_macro MY as in the slot, -8.461 um from the core's centre reference (slot -8.434 um)
   FAIL u_history.u_lane0.u_macro MY as in the slot, 2.000 um from the core's west reference (slot 0.000 um)

The comparison table also fails where the target is missed, as on T1::

   FAIL: standard cells at full load 27.458 mW, 97.7% of 28.111 mW, target at most 93%

Attempt 1
---------

The part in its own outline, with the recipe unchanged::

   RECOVER round 1 step 80 ps cells taken down 742, given back 67 before and 0 after routing, worst slack 29.1 ps
   RECOVER round 5 step 5 ps cells taken down 626, given back 492 before and 1 after routing, worst slack 26.8 ps
   ECO func result unchanged: no setup, hold, slew or capacitance violation
   ECO shift result repaired

========================= ========== ==========
Figure                    1.1        Attempt 1
========================= ========== ==========
Setup at SS (flow)        +24.0 ps   +26.7 ps
Hold at FF (flow)         +6.5 ps    +9.2 ps
Cells and taps            5,991.3    5,370.6 um²
Utilization               54.03%     53.90%
Standard cells at TT      28.111 mW  23.139 mW
========================= ========== ==========

``make lp-breakdown`` ran both in one run::

   PASS: standard cells at full load 23.139 mW, 82.3% of 28.111 mW, target at most 93%

The attempt went on to sign-off, which passed, but the project's scan shift
run on its final netlist failed on chain 0, behind a clock gate that
synthesis had added with its test enable tied low. Run 043 records the cause,
the changed recipe, the outline sized again and attempts 2 to 4.

Not run
-------

No trial of the clock tree's settings was made; the tree keeps 1.0's. No trial
freed the small cells without synthesis for power, so the power goal's worth
with the small cells was not measured apart.
