Power breakdown, slack gap and lever trials on release 1.1
==========================================================

Release 1.1 was rebuilt from its sources on a new machine (``make eco-final``).
Its final DEFs came out equal to run 039's byte for byte (1.0
``9da59957``, 1.1 ``14998034``). This run measured where 1.1's power goes, how
far the flow's timer is from sign-off, and what two of the release 1.5 levers
buy on 1.1's own databases, before nleq_lp was laid out (design review K1, K2
and K4).

Breakdown
---------

``make power-breakdown`` on 1.1's routed netlist and parasitics, at TT, with
the workload's activity from the simulator (5,879 cycles). The groups add to
the design report's total within 0.1 uW::

   breakdown: groups add to 40.8727 mW against 40.8727 mW in the design report

========================================= ====== ======== =======
Group                                     Cells  mW       Toggles
========================================= ====== ======== =======
Flops, clock-pin internal                 4,845  4.096
Flops, own (data, output, leakage)        4,845  4.685    0.274
Logic, u_combiner0 and u_combiner1        14,691 7.077    0.45, 0.47
Repair buffers                            1,947  2.259    0.306
Logic, u_update                           4,712  1.891    0.382
Clock sink pins                           -      1.316
Logic, u_slicer0 and u_slicer1            5,470  2.471    0.44, 0.45
Logic, u_basis0 and u_basis1              3,699  1.880    0.500
Clock tree cells                          278    0.807    1.504
Clock wires                               -      0.675
Hold buffers, data paths                  1,289  0.357    0.215
Logic, u_window                           202    0.220    0.465
Hold buffers, scan paths                  1,080  0.157    0.159
Clock gates                               123    0.107    1.089
Logic, other units                        1,400  0.117
Standard cells                            40,312 28.111
SRAM macros                               5      12.762
Block                                            40.873
========================================= ====== ======== =======

Toggles are output transitions per cycle, averaged over a group's cells.
Leakage is 0.043 mW in the standard cells and 0.645 mW in the SRAMs. The
registers that are clocked most in cycles without a change of data:

::

   u_combiner1.u_coef_copy.copy_q[]   144 flops  clocked 5879.0  changes    5.4  steady 99.9%  0.2052 mW
   u_combiner0.u_coef_copy.copy_q[]   144 flops  clocked 5879.0  changes    5.4  steady 99.9%  0.2043 mW
   u_combiner1.c1_q_carry[]           114 flops  clocked 5879.0  changes 1983.6  steady 66.3%  0.1078 mW
   u_combiner0.c1_q_carry[]           114 flops  clocked 5879.0  changes 1983.6  steady 66.3%  0.1076 mW
   u_combiner1.c1_i_sum[]             132 flops  clocked 5879.0  changes 2558.0  steady 56.5%  0.1064 mW

Over all 255 registers, 3.135 mW of clock power falls in cycles without a
change of data, most of it in datapath registers whose bits change in half
the cycles. The coefficient copies are the exception that an enable can
reach, since their source changes seldom in its top 12 bits.

Slack gap
---------

``make lp-gap``: sign-off's slack of 1.1 (``--only slack``) names the worst
thousand endpoints at SS in the functional mode, from +33.0 to +129.4 ps, and
the flow's timer reads them on its own extraction of the same database::

   worst slack max 24.00
   GAP hold buffers 4732 edges, delay median 29.5 ps, 95th percentile 45.3 ps, largest 63.5 ps
   gap: flow minus sign-off mean -8.8 ps, median -8.8, 99th percentile 10.7, largest 11.9, smallest -30.2
   gap: 39 endpoints read better in the flow, 39 by over 5 ps

The endpoints that the flow reads better are the input parser's first
registers, behind the input ports (+11.9 ps at ``u_input_parser.user_in[2]``).
The stop margin is 12 ps plus the 95th percentile of a hold buffer's delay,
45 ps, so 57 ps (``flow/lp/config.mk``).

Recovery trial
--------------

``make lp-trial`` copies 1.1's final database and runs the part's recovery
stage on it with 1.1's settings, then 1.0's timing ECO in both modes, and the
breakdown. A first version called the router's own recovery
(``repair_timing -recover_power 100``): it resized no cell at a margin of
57 ps or of 0, and its hold repair padded every end to the flow's 10 ps on
extracted wires, which added 657 hold buffers and 0.12 mW. The stage now takes
cells down itself and repairs hold only where it misses. A second version
took XOR2x2 to XOR2x1, which is wider and loads its inputs more, and was
stopped; a size is now taken only where it is also narrower. The third:

::

   RECOVER round 1 step 80 ps cells taken down 1024, given back 53 before and 0 after routing, worst slack 23.7 ps
   RECOVER round 2 step 40 ps cells taken down 664, given back 115 before and 0 after routing, worst slack 23.7 ps
   RECOVER round 3 step 20 ps cells taken down 601, given back 311 before and 1 after routing, worst slack 23.0 ps
   RECOVER round 4 step 10 ps cells taken down 580, given back 405 before and 0 after routing, worst slack 23.7 ps
   RECOVER round 5 step 5 ps cells taken down 596, given back 469 before and 4 after routing, worst slack 23.7 ps
   RECOVER cells resized 1490
   RECOVER cell_area_um2                5991.3     5958.4

====================== ======== ======== ========
Group                  1.1      Trial    Change
====================== ======== ======== ========
Flops, own             4.685    4.642    -0.043
Repair buffers         2.259    2.205    -0.054
Logic, combiners       7.077    7.137    +0.060
Other groups           14.090   14.105   +0.015
Standard cells         28.111   28.089   -0.022
====================== ======== ======== ========

Downsizing buys 0.02 mW on 1.1: its logic stands at the smallest sizes that
1.0's cell bar allows, taking a buffer down leaves the wire it drives, and the
combiners drew slightly more where smaller drivers slowed their edges.

Leaf-order trial
----------------

1.1's placement and tree are 1.0's, since the ECO moved no cell. ``make
lp-leaf-trial`` takes 1.0's database after the tree and its repair, orders the
chains by clock leaf (``flow/fast/scan_reorder.tcl``), takes out the buffers
of the old order and repairs hold again::

   LEAF before hold buffers 1710, on scan paths 730, on data paths 980, area 139.0 um2
   Scan reorder: 768 buffers of the old order taken out
   Scan reorder: leaf changes along the chains 2205 before, 414 after
   LEAF after hold buffers 1099, on scan paths 114, on data paths 985, area 92.0 um2

The leaf order removes 616 of 730 scan-path hold buffers at the tree, 47 um²,
and leaves the data paths' as they are. In routed 1.1, the 1,080 scan-path
hold buffers draw 0.157 mW, so the lever is worth about 0.13 mW, which the
fresh layouts of run 042 confirm (174 to 221 scan-path hold buffers,
0.017 to 0.024 mW).

Not run
-------

The leaf-order trial stops at the tree; it was not routed. The recovery
trial's counts of cells above the margin were added to the stage's report
after this run. The breakdown leaves out glitches, as the power check does.
