nleq_lp_spare: nleq_lp's recipe with landed spare groups
========================================================

nleq_lp's RTL, synthesis, outline, pins and recovery laid out again with
release 1.3's 40 spare groups (``make lp-spare-final``, ``flow/lp_spare/``,
``mk/lp_spare.mk``), then signed off with ``--record``
(``signoff run signoff/nleq_lp_spare.toml``) at commit ``5c8861b``. The
flow took about 8 minutes on 8 threads.

Spare groups and landings
-------------------------

The groups are 1.3's (``flow/spare/spare_cells.tcl``): 40 groups of 13
cells, 520 cells of 60.07 um², made after the first global placement with a
fixed placement status and stitched into the chains. After global routing and
the decap cells, and before the detailed router runs, the landing script
gives every spare pin its V1 cut and M2 landing and each tie its star of M3
pieces from M4 trunks (``flow/lp_spare/pre_route.tcl``). No signal net has
wires yet, so nothing is pushed aside, and every pin found a place::

   LANDING landings 1360, missing 0, M2 length 46 to 154 nm, rule checks 6600
   LANDING rule check violations 0

The detailed router then kept every landing and finished with no violation
(``landing_check: PASS`` on the routed DEF). In the first build, though, it
ran 95 other nets' M3 over free output sites, since nothing held them; each
output now keeps the V2 cut and short M3 piece that its landing was checked
with (``LANDING_KEEP_SITE``), and the site is its own. Recovery's incremental
routing then moved the tie of group 2 to make way for a resized neighbour, in
both builds. A last stage (``land``) checks the ECO's database and lands such
groups again, pushing signal nets aside, which the router wires again::

   land: groups to land again: 2
   LANDING pass 1: nets routed again 2
   LANDING pass 1: groups whose landings the router moved 0
   LANDING landings 34, missing 0, M2 length 46 to 136 nm, rule checks 240
   landing_check: M2 bars 80, V1 landings 1280, free outputs 400, tied 960
   landing_check: PASS (1360 spare pins)      (final DEF, make lp-spare-landings)
   landing_check: FAIL: ... (nleq_lp's final DEF, make lp-spare-landings-bad)

Recovery and the taps
---------------------

The nets that the change may tap are found on the routed netlist by their
function (``scripts/find_taps.py --form carry``: 40 nets). nleq_lp's
synthesis builds no net for sum bit 15 or the overflow, so the change takes
the overflow from the carry into bit 15, the two sign registers and their
kill term. Recovery kept the drivers of those nets and every cell on the
worst setup path through each at size::

   RECOVER kept at size 152 cells on the paths of 40 tapped nets
   RECOVER cells resized 1738        (nleq_lp: 1447)

The reserve that a tap needs is taken from release 1.3's change (run 033):
where the old path stayed the worst through a tapped driver, the tap cost 2.8
to 18.9 ps of setup at SS. The tapped nets' slack before and after the change
is in run 049.

Clock tree (design review F6)
-----------------------------

nleq_lp's tree was built with no cell list of its own, so it could use every
buffer that the part's ``DONT_USE_CELLS`` leaves free, the HB delay cells
among them, which 1.0's list bars. On nleq_lp's placement it took 44 HB
cells and 140 single-load buffers ahead of the clock gates, and reached the
combiners' first-stage gates through three buffers, 30 ps later than 1.1's
tree does. A tree built on a copy of nleq_lp's placement with 1.0's list
gave 281 buffers against 416 and a register mean of 201.0 against 239.3 ps
(placement estimate). The clock gates, the copy enable, the outline, the
leaf order and the tree's skew and slew limits were ruled out: the gates
drive the same flops, gate for gate, in 1.0 and nleq_lp, and three other
layouts of the same netlist and settings built shallow trees. nleq_lp_spare
therefore names 1.0's twelve buffers in ``CTS_ARGS`` (``-buf_list``), and the
HB cells stay free for hold repair.

================================== ============ ===============
Tree, sign-off at SS               nleq_lp      nleq_lp_spare
================================== ============ ===============
Buffers built by the tree          416          304
Tree cells (breakdown)             423          311
Mean register arrival              235.1 ps     203.2 ps
Register arrival spread            35.7 ps      48.7 ps
Port registers from the mean       6.7 ps       32.4 ps
Clock slew at TT                   44.1 ps      42.6 ps
Tree cells' power (breakdown)      0.816 mW     0.785 mW
Clock wires' power (breakdown)     0.613 mW     0.627 mW
Flops' clock pins (breakdown)      3.774 mW     3.870 mW
================================== ============ ===============

The tree is 32 ps shallower and has 112 fewer cells, whose power falls by
0.031 mW, but the port registers spread wider about its mean: 32.4 ps against
the budget's 44.4 ps. The 80 spare flops on the ungated tree add 0.096 mW at
their clock pins. The breakdown rows come from ``make lp-spare-breakdown``,
which ran 1.1's, nleq_lp's and nleq_lp_spare's routed layouts through the
same scripts in one run.

Power
-----

::

   standard cells                             40312   43675   28.111   23.189   -4.922
   PASS: standard cells at full load 23.133 mW, 82.3% of 28.111 mW, target at most 93%   (nleq_lp)
   PASS: standard cells at full load 23.189 mW, 82.5% of 28.111 mW, target at most 93%   (nleq_lp_spare)
   PASS: 96.43% of flip-flops behind clock gates, minimum 92%
   PASS: utilization 54.03%, target 54 +- 0.5%

The spares cost 0.056 mW at full load against nleq_lp in the same run. The
gated share falls from 98.0% to 96.4% because the 80 spare flops hang on the
ungated tree.

Sign-off
--------

::

   PASS  frozen       4 of 4 items passed, 146 s    (ports, pins, pin_order, outline against nleq_lp)
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   setup/func/SS    0.036955 ns, u_combiner0.c3_y_i[2]$_DFF_P_/QN to u_slicer0.s1_power[12]$_DFF_P_/D
   hold/func/FF     0.0087 ns, u_update.k_s3[2]$_DFF_P_/QN to u_update.g_record[2].stage_record[2]$_DFF_P_/SI
   port_skew/func/SS/clk  0.032386 ns (at most 0.0444); 0 of 116 port registers over
   drop/VDD         1.1523 % (at most 2), 8.07 mV at u_history.u_lane0.u_macro
   SIGNOFF PASS nleq_lp_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run without ``--record`` failed only its record item, since
``runs/signoff.csv`` had no row for the part yet.

Before and after
----------------

Sign-off's figures of both parts, from the same sign-off version on this
machine (nleq_lp's from its run on the release 1.5 build). The ``scan_en``
row is read from sign-off's timing report of the shift mode
(``timing/shift/SS/sta.tsv``), the worst path from that port.

======================================== ================= =================
Figure                                   nleq_lp (run 044) nleq_lp_spare
======================================== ================= =================
Setup at SS, func                        +40.0 ps          +37.0 ps
Hold at FF                               +9.4 ps           +8.7 ps
scan_en in shift, setup and hold at SS   +8.277 ns,        +8.496 ns,
                                         +39.6 ps          +24.7 ps
Placed cells                             43,382            43,675
Cell area                                5,242.8 um²       5,294.7 um²
Utilization (sign-off)                   53.68%            54.03%
Die                                      15,940.1 um²      15,940.1 um²
Wire, vias                               244,367 um,       245,483 um,
                                         381,212           384,198
Static IR drop, VDD and VSS              1.15%, 1.01%      1.15%, 1.01%
Sign-off's power at the workload         53.38 mW          53.44 mW
Router and deck violations               0 and 0           0 and 0
======================================== ================= =================

The spares add 293 placed cells and 0.35 points of utilization, which stays
within the band of 54 +- 0.5%, so nleq_lp's outline, pins and LEF outline are
kept and sign-off holds them to nleq_lp's final DEF.

Not done in this run
--------------------

- The project's other measurements (equivalence, SRAM report, four-state
  run, loads) ran in ``make lp-spare-signoff`` of the release run, run 050.
- The landing check is the project's own; sign-off does not read landings.
