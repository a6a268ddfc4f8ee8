nleq_lp_spare's tree rebuilt (F7, N5)
=====================================

Two attempts at the fix chosen in run 052, on nleq_lp_spare from its tree
stage on. Both keep 1.6's floorplan, placement and fixed spare groups: the
build log of each reads ``floorplan: inputs unchanged, outputs kept`` and
``place: inputs unchanged, outputs kept``, and ``cts: running``. The tree
builder's settings stay 1.6's (1.0's twelve buffers, ``-max_skew 30
-max_slew 60``); the builder reports the same tree in both (304 buffers,
latency 201.3 to 226.0 ps, CTS-0901), since only the repair after it
changed. Figures are the project's clock report
(``flow/scripts/clock_report.tcl``): at the tree stage on placement
estimates (``WIRES=placement``), on the final database on extracted wires.

Attempt 1: SRAM clock gates on register leaves alone
-----------------------------------------------------

Each SRAM clock gate fed only from a leaf net whose loads are all
registers, one gate a net (commit ``5d942ce``).

At the tree stage, SS: port registers within 11.8 ps of the mean (1.6:
35.8 ps), spread over all registers 34.5 ps (53.6), mean 207.4 ps (209.1).
The ``u_g1_gate`` and ``u_gate_b1`` branches came back among the others.
But the macros' clock pins came 301.1 to 322.2 ps against the registers'
224.6 ps (the repair's own estimate; 1.6: 210.3 to 248.2 ps): a register
leaf is the tree's last level, and gate and pin buffer add about 80 ps
after it. SRAM clock pins that late cost hold buffers on every SRAM input at
FF (architecture, release 1.1), so the run was stopped at global routing
and not routed.

Attempt 2: a copy of the leaf buffer for each SRAM clock gate
--------------------------------------------------------------

Each gate is fed by its own copy of the buffer that drives the chosen leaf
net, on that buffer's input net and beside it; the search over the twelve
nearest leaf nets is 1.6's, with the copy in place
(``flow/lp_spare/tree/cts_repair.tcl``). No leaf of the tree takes a load
from a gate, and the macros are clocked as from that leaf. Seven buffers
are added (``sram_clock_feed_buffer_0`` to ``_6``, copies of BUFx3, BUFx12f
and others).

The macros' clock pins come at 202.3 to 242.4 ps against 224.6 ps.

============================================= ============= ============= =============
Tree stage, placement estimates               1.6           attempt 1     attempt 2
============================================= ============= ============= =============
Port registers from the mean, SS              35.8 ps       11.8 ps       11.8 ps
Port registers from the mean, FF              13.9 ps       7.8 ps        8.0 ps
Spread over all registers, SS                 53.6 ps       34.5 ps       26.4 ps
Mean register arrival, SS                     209.1 ps      207.4 ps      208.1 ps
Port setup at SS: stream_in, reset            39.2, 114.3   38.3, 93.2    42.2, 98.5
Port setup at SS: stream_out, scan_out        207.0, 180.9  207.8, 177.3  200.7, 168.5
Port hold at FF: stream_in, reset             17.2, 23.7    19.0, 32.8    19.2, 31.8
Port hold at FF: stream_out, scan_out         47.4, 7.6     48.1, 16.7    47.8, 16.5
============================================= ============= ============= =============

Attempt 2 was routed. Its final database (final DEF MD5 ``f8a4305…``) gives,
on extracted wires:

==================== ======== ======== ======== ======================================
Corner               1.6      rebuilt  limit    furthest port register (rebuilt)
==================== ======== ======== ======== ======================================
SS                   33.7 ps  11.8 ps  30 ps    ``u_history.u_lane0.read_data[44]`` -11.8
TT                   20.7 ps  8.5 ps   30 ps    ``u_config_pipe.threshold1[14]`` +8.5
FF                   13.6 ps  8.2 ps   30 ps    ``u_config_pipe.threshold1[14]`` +8.2
==================== ======== ======== ======== ======================================

Port registers by group at SS, offset from the mean (ps), rebuilt part::

   group       regs   mean    min     max     levels
   stream_in     45   -5.5   -11.4    +1.3    5-6
   stream_out    53   -6.0    -8.9    +7.6    5-6
   reset          4   -0.2    -7.9    +9.2    6
   scan          14   -1.4   -11.8    +8.8    5-6
   body        4809   +0.1   -15.6   +17.6    5-6

At FF the groups lie within -6.2 and +8.2 ps, at TT within -8.2 and
+8.5 ps (``make lp-spare-clock-trace``, ``build/lp_spare/trace/trace.txt``).

Port paths, final database, worst slack (ps):

============ ================= ================= =================
Port group   setup SS 1.6/new  hold FF 1.6/new   hold SS 1.6/new
============ ================= ================= =================
stream_in    53.5 / 52.6       14.6 / 5.8        27.4 / 21.7
stream_out   221.4 / 224.5     41.6 / 39.4       74.9 / 76.7
reset        74.6 / 75.6       48.4 / 40.9       93.3 / 84.2
scan_out     178.2 / 183.2     14.1 / 17.4       46.3 / 44.3
============ ================= ================= =================

The input stream's hold at FF falls from 14.6 to 5.8 ps. Its worst path
(``s_axis_tdata[0]`` to ``u_input_parser.lane0_in[0]``) has the same
capture clock within 1 ps of 1.6's; the route stage's repair left one
BUFx2 where 1.6 had more delay. It stays positive at every corner, and
sign-off's hold at FF is +6.1 ps (1.6: +8.7 ps).

Tree, against 1.6 (as in run 048)
---------------------------------

================================== ============= ===============
Tree, sign-off at SS               1.6 (run 048) rebuilt
================================== ============= ===============
Buffers built by the tree          304           304, and 7 copies
Tree cells (breakdown)             311           318
Mean register arrival              203.2 ps      201.0 ps
Register arrival spread            48.7 ps       32.8 ps
Port registers from the mean       32.4 ps       11.1 ps
Clock slew at TT                   42.6 ps       42.5 ps
Tree cells' power (breakdown)      0.785 mW      0.803 mW
Clock wires' power (breakdown)     0.627 mW      0.637 mW
Flops' clock pins (breakdown)      3.870 mW      3.865 mW
HB cells on any register's tree    0             0
================================== ============= ===============

Sign-off's port registers: func 11.1 ps at SS, 8.1 at TT, 8.0 at FF; in
the shift mode, where every scan flop counts, 17.3 ps at SS (bar 500 ps).
The tree-cell power rises by 0.018 mW, within the 0.1 mW that N5 allows,
and the mean stays below nleq_lp's 235.1 ps. The breakdown rows come from
``make lp-spare-breakdown``: standard cells at full load 23.204 mW, 82.5%
of 1.1's 28.111 mW in the same run (target at most 93%).

Sign-off of the rebuilt part
----------------------------

``signoff run signoff/nleq_lp_spare.toml --out build/signoff/a2-lp-spare``::

   PASS  frozen       4 of 4 items passed   (ports, pins, pin_order, outline against nleq_lp)
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   setup/func/SS  +38.4 ps; hold/func/FF +6.1 ps
   SIGNOFF PASS nleq_lp_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================== ============= =============
Figure                         1.6 (run 048) rebuilt
============================== ============= =============
Setup at SS, func              +37.0 ps      +38.4 ps
Hold at FF                     +8.7 ps       +6.1 ps
Placed cells                   43,675        43,554
Cell area                      5,294.7 um²   5,280.9 um²
Utilization (sign-off)         54.03%        53.94%
Wire, vias                     245,483 um,   245,349 um,
                               384,198       382,819
Static IR drop, VDD            1.15%         1.15%
Hold buffers (breakdown)       -             733 (544 data, 189 scan)
============================== ============= =============

Tapped nets against 1.6 (N2)
----------------------------

Before the change was mapped, the taps were found again on the rebuilt
part (``make lp-metal-taps``, the same 34 nets by name) and their
worst-path setup slack at SS read by ``flow/metal/tap_slack.tcl``, against
1.6's (``flow/metal/reference/tap_slack_1.6_lp_spare.txt``):

==================== ======== ======== ========
Tap                  1.6      rebuilt  change
==================== ======== ======== ========
carry15_i+           73.3     66.9     -6.4
carry15_q+           70.1     67.9     -2.2
sum16_i-             142.1    71.1     -71.0
delta15_q-, kill15_q- 402.8   375.6    -27.2
early15_q-           462.1    435.8    -26.3
update_write+        251.1    230.8    -20.3
reset_q+             312.7    303.2    -9.5
others               -        -        -3.6 to +34.7
==================== ======== ======== ========

The two carries into bit 15, the overflow's only source, lose 6.4 and
2.2 ps. Six taps lose more than 10 ps, which N2 calls a fault of the tree.
On the worst path through ``sum16_i``, the launch clock
(``u_update.delta_i[1]``, 233.8 ps) and the capture clock
(``u_update.g_coef[1].value[15]``, 1075.6 ps) are within 2.3 ps of 1.6's
(231.5 and 1076.1 ps). The loss is in the data path: the route stage's
repair left ``rebuffer2923`` an HB1xp67 (1.6: BUFx2) and ``_65444_`` an
AO21x1 (AO21x2), and added a hold buffer ``hold5331`` on the capture pin;
recovery then took ``delta_i[1]`` from SDFHx2 to SDFHx1, since it was not on
the tap's worst path when recovery found them. The other five are paths
with more than 230 ps. None of the six is the tree's, so no tree change
answers them; they are not fixed in this release and stay listed
(N2 open).

SRAM clock pins
---------------

``make lp-spare-sram-report`` on the rebuilt part, and the same script on
release 1.6's database (ps, against the mean register arrival):

=================================== ================ ================
Figure                              1.6              rebuilt
=================================== ================ ================
Macro clock pins at SS              +0.5 to +18.7    -18.1 to +13.4
Macro clock pins at FF              -5.8 to +13.1    -12.4 to +10.2
SRAM read setup, SS                 559.4            567.2
SRAM input hold, FF                 26.3             22.3
Hold buffers                        883              733
=================================== ================ ================

The copies clock the macros a little earlier than 1.6's overloaded leaves
did; the SRAM inputs keep 22.3 ps of hold at FF. The part's other checks of
``make lp-spare-signoff`` ran on the rebuilt part: the landing check passes
(1,360 spare pins) and fails on nleq_lp's DEF (1,360 faults), the floorplan
check passes, and the routed netlist is proved equal to the part's RTL.
