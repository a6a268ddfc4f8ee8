Sign-off of nleq_lp against release 1.1
=======================================

Attempt 4 of run 043, its views, and then its whole sign-off with
``--record`` (``signoff run signoff/nleq_lp.toml``) and the project's own
measurements (``make lp-signoff SIGNOFF_ARGS=--record``), at commit
``7529cf9``. Release 1.1's figures beside it come from a whole sign-off of
``signoff/nleq_eco.toml`` into a folder of its own at ``2a070cc``, from the
same machine and sign-off version (a first try at it stopped with errors on
its size and rebuilt items, since 1.1's synthesized netlist and views had not
been built in this build folder; ``make eco-synth eco-views`` built them and
the second try passed), and from ``make lp-breakdown``,
``make lp-congestion``, ``make lp-classes`` and ``make c128-classes-1.1``,
which time or measure both databases with the same scripts. The monitor of the
coefficient copies and the proofs of the surviving mutants ran at
``5f7e6c0``.

Sign-off
--------

::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 146 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  clocks       10 of 10 items passed, 267 s
   PASS  power        3 of 3 items passed, 473 s
   PASS  rtl          7 of 7 items passed, 530 s
   PASS  ir           2 of 2 items passed, 562 s
   PASS  drc          3 of 3 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 625 s
   setup/func/SS    0.039964 ns, u_combiner0.c3_y_q[1]$_DFF_P_/QN to u_slicer0.s1_power[15]$_DFF_P_/D
   hold/func/FF     0.009438 ns, u_output.readback_valid[3]$_SDFF_PP0_/QN to u_output.g_readback[1].word[10]$_DFF_P_/SI
   port_skew/func/SS/clk  0.0067326 ns (at most 0.0444); 0 of 115 port registers over
   drop/VDD         1.1514 % (at most 2), 8.06 mV at u_history.u_lane0.u_macro (7.204, 86.88)
   drop/VSS         1.0099 % (at most 2), 7.07 mV at u_history.u_lane1.u_macro (7.204, 16.08)
   goals die_area_um2  15940 (at most 17261)
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nleq_lp: 30 passed; not applicable: antenna, levels, faults, record
   PASS: netlist equal to the RTL          (make lp-equiv-rtl, 117 s: the part's RTL against 1.1's)
   PASS: netlist equal to the RTL          (make lp-equiv, 11 s: the routed netlist against the part's RTL)
   PASS: four-state reset
   PASS: utilization 53.68%, target 54 +- 0.5%
   SCAN SHIFT PASS
   PASS: every target measured and met
   PASS: standard cells at full load 23.133 mW, 82.3% of 28.111 mW, target at most 93%

The record run wrote the figures of ``runs/signoff.csv``. The rebuilt item
compared the six views in ``views/1.5`` with the ones just built, and frozen
held the part's ports and their order to 1.0's final DEF. Sign-off's bench
passed every run, coverage was 100% of lines and branches, and its rtl check
proved 4,725 of 4,852 registers' next states and every output, clock, reset
and macro input equal to the RTL, with the rest left to random runs, as in
every earlier release. 1.1's sign-off in the same session gave ``SIGNOFF PASS
nleq-eco: 31 passed``.

Before and after
----------------

======================================== ================= =================
Figure                                   1.1               nleq_lp
======================================== ================= =================
Setup at SS, func                        +33.0 ps          +40.0 ps
Hold at SS, func                         +25.0 ps          +22.3 ps
Hold at FF, func and shift               +6.1 ps, at an    +9.4 ps, on a
                                         SRAM input        scan path
``scan_en`` setup at SS, shift           +8.764 ns         +8.277 ns
Port registers from the mean, SS         8.8 ps            6.7 ps
Clock skew, mean arrival at SS           20.3, 201.1 ps    35.7, 235.1 ps
Synthesized cells (sign-off's count)     35,460            40,202
Placed cells                             40,312            43,382
Hold buffers, data and scan paths        1,289 and 1,080   797 and 240
Cell area (sign-off)                     5,926.9 um²       5,242.8 um²
Utilization                              54.03%            53.68%
Die                                      17,260.6 um²      15,940.1 um²
Wire length, vias                        240,861 um,       244,367 um,
                                         360,537           381,212
Fresh global route                       no edge over      24 edges over the
                                         capacity          adjusted capacity
                                                           by 25 tracks, none
                                                           short of tracks
Router and deck violations               0 and 0           0 and 0
Static IR drop, VDD and VSS              1.35%, 1.11%      1.15%, 1.01%
Sign-off's power at the workload         58.33 mW          53.38 mW
======================================== ================= =================

Sign-off's power prices the SRAMs by their Liberty and ``power.macro_mw``
(30.7 mW in both); the project's own method below prices them by their
accesses. The part's hold at FF is better and its setup at SS is 7 ps better,
although its die is 7.7% smaller. The clock tree is 34 ps deeper at SS, with
423 cells against 278, under 1.0's settings; the cause was not analysed.

The worst path of each class at SS, on the flow's timer and extraction:

================ ============================== ============================
Class            1.1                            nleq_lp
================ ============================== ============================
input_stream     +100.2 ps                      +50.0 ps
gate_enable      +100.2 ps                      +65.5 ps
combiner_c1      +42.3 ps                       +36.2 ps
combiner_c2      +80.9 ps                       +61.1 ps
combiner_c3      +130.8 ps                      +52.2 ps
basis            +55.7 ps                       +52.6 ps
gradient         +53.2 ps                       +88.6 ps
update           +48.6 ps                       +62.2 ps
update_lanes     +39.6 ps                       +36.3 ps
slicer           +24.0 ps                       +30.8 ps
output_port      +147.0 ps                      +214.5 ps
================ ============================== ============================

The recovery took cells down until their paths came near the stop margin, so
the classes with room in 1.1 (the combiner's third stage, the input stream)
lost most of it.

Power
-----

``make lp-breakdown`` measured both routed databases in one run, at TT, with
extracted parasitics and the workload's activity on each final netlist::

   group                                      cells   cells       mW       mW   change
                                             before   after   before    after       mW
   flops, own (data, output, leakage)          4845    4845    4.685    4.505   -0.181
   flops, clock pin internal                   4845    4845    4.096    3.774   -0.322
   logic, u_combiner0                          7610    8948    3.623    2.666   -0.957
   logic, u_combiner1                          7081    8315    3.454    2.608   -0.846
   repair buffers                              1947    2153    2.259    1.972   -0.287
   logic, u_update                             4712    4828    1.891    1.300   -0.591
   clock sink pins                                0       0    1.316    1.255   -0.061
   logic, u_slicer1                            2713    3121    1.242    0.909   -0.332
   logic, u_slicer0                            2757    3083    1.229    0.930   -0.299
   logic, u_basis0                             1858    2152    0.948    0.623   -0.325
   logic, u_basis1                             1841    2213    0.932    0.630   -0.302
   clock tree cells                             278     423    0.807    0.816   +0.010
   clock wires                                    0       0    0.675    0.613   -0.062
   hold buffers, data paths                    1289     797    0.357    0.174   -0.183
   logic, u_window                              202     183    0.220    0.171   -0.049
   hold buffers, scan paths                    1080     240    0.157    0.019   -0.137
   clock gates                                  123     123    0.107    0.104   -0.003
   standard cells                             40312   43382   28.111   23.133   -4.978
   block                                                      40.873   35.895   -4.978
   PASS: standard cells at full load 23.133 mW, 82.3% of 28.111 mW, target at most 93%

(Seven small groups of other logic, 0.117 against 0.064 mW, are left out of
the excerpt.) Against the budget of run 042, the logic and repair buffers
gave 4.04 mW (small cells and synthesis for power, budgeted at 4.34), the
flops' clock pins 0.32 and their own power 0.18 (the copy enable, budgeted at
0.52 with the tree), the hold buffers 0.32 (the leaf order, 0.13, and fewer
data-path hold buffers) and the clock tree, gates, wires and sink pins
0.12.

``make lp-metrics`` gave the part's power at three loads; 1.1's are run 022's,
whose full-load figures the breakdown repeats to the last digit:

======================= ========== ========== ========== ==========
Load, mW                Cells 1.1  Cells lp   Block 1.1  Block lp
======================= ========== ========== ========== ==========
full load               28.111     23.133     40.873     35.894
quarter load            7.930      6.720      11.633     10.423
idle, known state       0.850      0.938      1.495      1.582
idle after reset        0.830      0.920      1.474      1.565
leakage at full load    0.043      0.029      0.688      0.673
energy per symbol, pJ   12.49      10.28      18.17      15.95
======================= ========== ========== ========== ==========

The ratios: cells 29.1% at quarter load and 4.0% at idle after reset, block
29.0% and 4.4% from a known state, SRAMs 0.644 mW at idle, 0.000% of pin time
unknown in the known-state idle window. The energy per symbol is the full-load
power over 2.25 G symbols per second. At idle the part's cells draw about
0.09 mW more than 1.1's; no group breakdown of the idle run was made.

``make lp-sram-report``: the seven SRAM clock pins arrive 5.1 ps before to
15.6 ps after the registers' mean at SS with 36.0 to 36.3 ps of transition;
SRAM read paths keep 564.1 ps of setup at SS and SRAM inputs 25.9 ps of hold
at FF.

Surviving mutants
-----------------

Sign-off's draw on the patched RTL caught 30 of 30 and 18 of 20 control
mutants; both survivors are in the new enable of ``nleq_coef_copy``::

   note: survivor 101 (control): nleq_coef_copy.v:42: 'load & changed' stuck at 1, in the logic of u_combiner0.u_coef_copy.u_gate_copy.enable
   note: survivor 107 (control): nleq_coef_copy.v:41: u_combiner0.u_coef_copy.changed stuck at 1

With the first, combiner 0's copy loads in every cycle; with the second, at
every beat, as in 1.1. The locked bench compares ports and saw no
difference in either. The project's monitor of the copies'
clocking (``tests/copy_gate_monitor.sv``, ``make lp-copy-gate`` and ``make
lp-copy-gate-bad``) checks what the enable is for. On the workload:

::

   COPY GATE u_combiner0: 5939 edges, 2 with unknown samples, clocked outside reset 320, with a change 320, without 0; beats with new coefficients 320, missed 0
   COPY GATE PASS                                       (the part's RTL)
   COPY GATE u_combiner0: ... clocked outside reset 5900, with a change 320, without 5580; ...
   COPY GATE FAIL                                       (1.1's patched RTL)
   COPY GATE u_combiner0: ... clocked outside reset 5900, with a change 320, without 5580; ...
   COPY GATE FAIL                                       (changed stuck at 1)
   COPY GATE u_combiner0: ... clocked outside reset 5936, with a change 320, without 5616; ...
   COPY GATE FAIL                                       (load & changed stuck at 1)

The bench passed in each of these runs, so each failure is the monitor's.
The mutants' copies of the RTL are written by ``tools/mutant_equiv.sh
--write-design``, which holds the net at the constant in ``u_combiner0``
alone. The project's equivalence job then tried to prove each mutant equal to
the part's RTL from reset (``make lp-mutant-equiv``, 4 threads, budget
2,400 s), and did not decide either::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2132 s; no-proof no relation between the registers was found
   FAIL: mutant with u_combiner0.u_coef_copy.changed stuck at 1, no answer
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1645 s; no-proof no relation between the registers was found; the reset leaves registers unset, so it may hold ...
   FAIL: mutant with u_combiner0.u_coef_copy (load & changed) stuck at 1, no answer

Both diagnoses point at combiner 0's copy gate, whose input differs, and
leave the copy's registers without a partner. For the second the checker
adds that the reset leaves registers unset, so the relation might hold if it
chose their values after the reset; the project's job does not set that. A
first run of each at ``5f7e6c0``, beside the sign-off, ended the same way
(2,138 s and 1,642 s); the runs above are ``make lp-mutant-equiv`` at
``e6094c8``, beside the release run.

A sanity mutant, ``changed`` stuck at 0, which never loads the copy after
reset, was refuted at ``m_axis_tdata[10]`` in about 80 s. That the survivors
are equal at the ports therefore rests on the proof of the part's RTL against
1.1's, which covers both copies at once, and on reading the RTL; they stay
listed, and the monitor is the test that catches them.

Not run
-------

The idle runs were not broken down by group. The clock tree's settings were
not varied. The proofs of the mutants ran beside the sign-off, on four CPUs
of their own.
