Port registers' clock arrivals traced (F7)
=========================================

Release 1.6's nleq_lp_spare keeps its port registers within 32.4 ps of the
mean register arrival at SS by sign-off's clocks item (run 048), against the
30 ps of the specification's clocking section. This run traces where that
comes from, on this machine's builds of 1.1 (``eco``), nleq_lp (``lp``) and
nleq_lp_spare (``lp_spare``) at commit ``b47fa93``, whose final DEFs equal
run 050's (MD5 ``1499803…``, ``adf3809…``, ``af5c6e5…``).

Method
------

``flow/scripts/clock_report.tcl`` was extended for this release. In a session
a corner, on the routed database with extracted wires, it takes every
register's clock arrival midway between early and late, and the mean over
every register of the clock (spare flops included; SRAMs and clock gates
left out). The port registers are found by query: the registers that end a
timed path from an input port, or start one to an output port, under the
functional mode's constraints (``constraints/nleq_func.sdc``, where
``scan_en`` is held low). Each register's row names its port groups and the
tree cells from ``clk`` to it. ``scripts/clock_trace.py`` groups them: input
stream (``s_axis_*``), output stream (``m_axis_*``), reset (``rst_n``), scan
(``scan_out``), and the body. The commands are those of
``make lp-spare-clock-trace``, run by hand on the release 1.6 build, since
the target would rebuild the part's tree first.

The report's figure for 1.6 is 33.7 ps at SS, 1.3 ps above sign-off's
32.4 ps: its mean is 205.1 ps against sign-off's 203.2 ps, from its own
extraction. Both find 116 port registers.

Groups at SS (offset from the mean, ps)
---------------------------------------

::

   group       regs   mean    min     max     x um         levels  furthest register, its tree (root first)
   1.1 (eco): mean 201.3 ps, 114 port registers
   stream_in     45   -1.9   -8.7    +3.5    15.0-29.6    5-6     lane1_in[9] -8.7: BUFx12 > BUFx12f > BUFx12f > BUFx6f > ICGx1 > BUFx6f
   stream_out    53   -0.0   -1.5    +1.3    55.3-144.9   5       m_axis_tdata[20] -1.5
   reset          4   +3.2   +0.3    +5.2    45.4-83.9    5       g_copy[3].reset_q +5.2
   scan          12   +0.1   -5.5    +8.5    6.5-152.7    5-6     u_history.u_lane0.read_data[59] +8.5
   body        4731   +0.0  -11.0    +9.3                 5-7
   nleq_lp: mean 236.4 ps, 115 port registers
   stream_in     45   -4.7   -6.8    -0.2    96.6-120.0   6-7     lane1_in[0] -6.8: BUFx12f > BUFx16f > BUFx16f > BUFx2 > BUFx2 > ICGx1 > BUFx4f
   stream_out    53   -2.2   -5.3    +1.4    125.1-144.8  6-7     m_axis_tvalid -5.3: ... BUFx6f > HB3xp67 > BUFx2
   reset          4   -1.9   -4.5    -0.5    78.4-111.0   6       g_copy[0].reset_q -4.5
   scan          13   +0.2   -4.8    +4.5    5.9-137.6    7       g_written[14].flags[13] -4.8
   body        4730   +0.1  -11.7   +26.4                 6-7
   nleq_lp_spare (1.6): mean 205.1 ps, 116 port registers
   stream_in     45   -6.3  -12.8    +0.6    96.3-125.0   5-6     lane0_in[7] -12.8: BUFx12f > BUFx12f > BUFx16f > ICGx1 > BUFx10
   stream_out    53   -6.7   -9.5    +6.1    119.7-145.9  5-6     m_axis_tdata[40] -9.5: BUFx12f > BUFx12f > BUFx24 > ICGx1 > BUFx16f
   reset          4   -1.7   -8.8    +5.7    78.4-112.2   6       g_copy[0].reset_q -8.8
   scan          14   +7.2  -13.4   +33.7    7.1-145.9    5-6     u_update.lane1_ii[16] +33.7: BUFx12f > BUFx24 > BUFx3 > ICGx1 > BUFx5 > BUFx6f
   body        4809   +0.1  -16.2   +34.6                 5-6     u_basis0.b1_sum[12] +34.6: BUFx12f > BUFx12f > BUFx3 > ICGx1 > BUFx5 > BUFx3

At FF the same registers are furthest, at 6.9 ps (1.1), 5.0 ps (nleq_lp) and
13.6 ps (nleq_lp_spare, ``lane1_ii[16]``, +13.6); at TT at 7.5, 5.5 and
20.7 ps. SS is the worst corner in every part. The input stream registers sit
near the middle of the die in nleq_lp and nleq_lp_spare (x 96 to 125 um),
since their outline and pins are release 1.4's; only 1.1's sit at the west
edge.

Cause
-----

The port registers furthest from the mean are not early: they are four
scan-chain ends at ``scan_out`` (``u_update.lane0_qi[12]``, ``lane1_ii[16]``,
``lane1_iq[14]``, ``lane1_qi[12]``), +32.1 to +33.7 ps late at SS. All four
sit behind ``u_update.u_g1_gate``, whose 179 registers are +30.1 to +33.7 ps
late; the 43 registers behind ``u_basis0.u_gate_b1`` are +29.3 to +34.6 ps
late (body only). Every other branch lies within +12.7 and -16.2 ps. The
early side (input stream registers to -12.8 ps, ``u_history.u_lane0`` read
data to -13.4 ps) is within the target.

Both late gates are fed by a BUFx3 leaf of the ungated tree whose only load,
when the tree was built, was that gate. After the tree, the repair
(``flow/fast/cts_repair.tcl``) hangs the seven SRAM clock gates on leaf nets:
of the twelve nearest, each takes the one that clocks its macro nearest to
the registers' mean, with no regard to what else the net drives. On
nleq_lp_spare's tree it hung four gates (``u_history`` lanes 0 and 1, read
and write) on ``clknet_leaf_2_clk``, beside ``u_g1_gate``, and two
(``g_ram[0]``, ``g_ram[2]``) on ``clknet_leaf_4_clk``, beside
``u_gate_b1``. A BUFx3 that drove one gate pin then drove five or three, with
their wires, and every register behind its first gate came late. On the
CTS stage's database (placement estimates) the two branches are already
+34.6 and +37.0 ps late on average, so routing did not make them so. nleq_lp,
with the same repair on a deeper tree, spread its seven gates over seven leaf
nets.

The tree builder's own settings are not the cause: the builder reports a
tree skew of 24.7 ps with 22.0 ps for routing (CTS-0912) on the tree before
the gates are hung, and laypnr's builder always clusters sinks and balances
gated branches (``-sink_clustering_enable`` and ``-balance_levels`` are
always on). A scripted step that delays early port registers would not help,
since the furthest are late, and a whole-tree rebalance would spend tree
power that N5 caps.

Port paths of release 1.6 (worst slack, ps)
-------------------------------------------

From the same report, functional mode, extracted wires:

============ ========== ========= =========
Port group   setup SS   hold FF   hold SS
============ ========== ========= =========
stream_in    53.5       14.6      27.4
stream_out   221.4      41.6      74.9
reset        74.6       48.4      93.3
scan_out     178.2      14.1      46.3
============ ========== ========= =========

In the shift mode, ``scan_en`` holds by 12.9 ps at FF and 23.4 ps at SS.

Fix chosen for the first attempt
--------------------------------

nleq_lp_spare gets its own repair after the tree
(``flow/lp_spare/tree/cts_repair.tcl``, given by ``TREE_FILES`` and
``POST_CTS_TCL`` in ``mk/lp_spare.mk``): the same repair, except that an SRAM
clock gate is fed only from a leaf net whose loads are all registers, and
each such net feeds one gate at most. A gate's pin then moves no branch
behind another gate, and no leaf gets more than one added load. The script
is read from the tree stage on, so the floorplan, placement and fixed spares
of 1.6 stand. The tree's buffer list, skew and slew limits stay 1.6's, so
the tree keeps 1.0's twelve buffers and no HB cell.

Expected: the ``u_g1_gate`` and ``u_gate_b1`` branches come back within the
other branches' spread (+13 to -16 ps), which puts the scan-chain ends near
+5 ps and leaves the input stream registers (about -13 ps) furthest. The
mean should move less than a picosecond, and the tree keeps its cell count.
