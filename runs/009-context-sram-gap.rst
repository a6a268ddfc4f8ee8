Gap between the backs of context SRAMs 0 and 1
==============================================

Runs 007 and 008 ended detailed routing with one violation left, which the
router's own report placed between the two northern context SRAMs::

   violation type: Metal Spacing
     srcs: inst:u_context_bank.g_ram\[0\].u_ram.u_macro inst:u_context_bank.g_ram\[1\].u_ram.u_macro
     bbox = (79.1980, 63.0240) - (79.2180, 105.0240) on Layer M4

The two macros stand back to back, and each one's M4 obstruction fills it to
its edge. The macro width (16.72 um) is no whole number of sites, so snapping
context 0 down to the site grid left 20 nm between the backs, where wide M4
needs 72 nm. Sign-off's routing check did not count it.

The floorplan now keeps the backs at least 72 nm apart before snapping.
Contexts 0 and 2 moved one site (54 nm) west, which put the backs 74 nm apart.
Nothing else in the floorplan moved.

::

   Macro u_context_bank.g_ram\[1\].u_ram.u_macro MY at 79.218 63.024 to 95.938 105.024
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   figures: die_area_um2=16983 core_area_um2=15854 cell_area_um2=5911.4 ... setup_slack_ns=0.035431 hold_slack_ns=0.008678

================================ =========== ===========
Figure                           Run 008     Run 009
================================ =========== ===========
Router violations                1           0
Overflow at global route         0           0
Setup WNS at SS (sign-off)       +35.9 ps    +35.4 ps
Hold WNS at FF (sign-off)        +8.0 ps     +8.7 ps
Port registers from the mean     10.8 ps     10.5 ps
Clock pin slew at TT             42.4 ps     43.5 ps
Utilization (sign-off)           53.95%      53.93%
Placed cells (sign-off)          40,015      40,092
================================ =========== ===========

Every group of ``--only slack,electrical,clocks,placement,macros,grid,routing``
passed, and so did the rule deck (36 of 176 windows, drawn at random) and LVS,
with the SRAMs as black boxes. The worst setup path is the coefficient
accumulate (``u_update.early_i[0]`` to ``u_update.g_coef[0].value[13]``), and
the worst hold path a scan input in the basis stages. Static IR drop and
power were not run.
