nleq_lp_metal: the clip flags as a metal-only change on nleq_lp_spare
=====================================================================

Release 1.3's change of function (status bits 17 ``clipped`` and 18
``clipped_previous``) made on nleq_lp_spare's landed spares by the method
that the trial proved (run 047): branches written on free tracks, the
router's rule check after each try, no router run (``make lp-metal-final``,
``mk/lp_metal.mk``), then signed off with ``--record``, all at commit
``8bd98a0``.

Mapping
-------

nleq_lp's synthesis builds no net for sum bit 15 or for the overflow, so the
overflow of each lane is made from the carry into bit 15, the two sign
registers (their QN nets) and the kill term (both signs clear), which the
netlist search finds by function (``scripts/find_taps.py --form carry``). The
carry selects between kill and generate in an AOI22 or OAI22, and two NAND2
give ``clip_n``. The rest is release 1.3's logic: 18 gates and two flops in
all, in groups 6, 7, 25, 26, 8, 9 and 10.

The first choices of spares did not close, and each change was a new choice
of spares, as design review M5 asks:

- Every gate near the update engine's taps put 15 gates into the stacked
  groups 6 and 7. Their pins share M3 columns under M4 tracks that other nets
  fill, and three or four branches blocked each other's way out in every
  order of 30 tried.
- At most three gates a group routed, but spread the clip path over groups 6,
  25 and 24: setup at SS missed by 64.3 ps at the ``clipped`` flop, through
  the carry of the Q lane and 55 um of branches.
- The clip path's seven gates first, beside the flops, and at most four gates
  a group: the rule check then kept one fault in every try (a tie trunk's line
  end beside another net, left by freeing ``spare_7_oai22_0``), which no
  branch caused. With that spare left out (``CHANGE_AVOID``), the change
  routed clean.

The branch router gained five fixes on the way: a V2 site that already holds
its output's own cut keeps no extra room; every pin's V2 pad is kept for its
net while others route; the shortest branches go first; a request that fails
keeps the M3 around its site in later attempts; macros' M4 to M6 shapes are
read; and a branch's last cut keeps the cut spacing to the branch's own cuts.

A false tap
-----------

The first sign-off of the change failed its gate-level runs of two clip cases
(status bit 18 set where the model has it clear) and its equivalence and rtl
checks, which found no partner for ``clipped_previous`` and a next state of
status bit 18 that differs::

   FAIL  gatesim      22 of 24 items passed
         fail final/cases=cases,test=clip_basic: ... MISMATCH cycle 274 ... tdata=004000011200 ... got ... tdata=004000051200
   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 4884 registers' next states differ from the synthesised netlist: u_output.g_readback[0].word[18]

A monitor in a copy of sign-off's gate-level model showed the two copies of
the switch strobe that the select gate read disagree every 32 cycles: the
tapped ``net2560`` is the strobe only when the switch goes to another context,
since its cone also compares the new context with the active one. The tap
search had matched it to the strobe because 2,048 states drawn at even odds
almost never make two 8-bit contexts equal. ``scripts/find_taps.py
--strict`` now also draws states with most bits 0 or most bits 1 and keeps only
nets whose cone reads no register that the reference leaves out; on
nleq_lp_spare it drops ``net2560`` and ``_07747_`` from the strobe's copies and
four copies of the reset's complement. The change was then mapped and routed
again with the strict taps. Release 1.3's change was proved equal to its RTL
by sign-off, so its taps, found without ``--strict``, were right; the trial
of run 047 was not simulated.

Change
------

::

   change_route: routing the pins, try 1
   branch_route: 44 branches, 381726 nm, 419 vias
   CHANGE rule check violations 7
   change_route: routing the pins, try 2
   branch_route: 44 branches, 381348 nm, 419 vias
   CHANGE rule check violations 0
   change_route: routing the cutpins, try 1
   branch_route: 2 branches, 17517 nm, 19 vias
   CHANGE rule check violations 0
   wire_compare: nets gained pins 33, lost pins 7, moved 2, same pins 48754
   wire_compare: V1 cuts kept on their nets 136419, kept in place on another net 42, new 0, gone 0
   wire_compare: PASS
   landing_check: M2 bars 80, V1 landings 1280, free outputs 382, tied 916, used 62
   landing_check: PASS (1360 spare pins)

The project's mask comparison (``make lp-metal-masks``), each mask merged
from both GDS files:

::

   V0 1423490 1423490 0.000000 0
   M1 370894 370894 0.000000 0
   V1 1476975 1476975 0.000000 0
   M2 175649 175656 0.131832 41
   M3 98072 98150 1.289448 175
   M4 43748 43942 5.616672 200
   M5 14927 15023 2.497080 96
   V5 12703 12704 0.000768 1
   V6 to M9: unchanged
   PASS: held masks unchanged (M1 V1 V7 M8 V8 M9); changed: M2 V2 M3 V3 M4 V4 M5 V5
   FAIL: held masks changed: M2      (make lp-metal-masks-bad, M2 held on purpose)

Slack
-----

Setup at SS on the flow's extraction, through each tapped driver and at each
new or rewired endpoint, before (nleq_lp_spare) and after the change
(``make lp-metal-tap-slack``); a tap's figure is the worst path through its
driver.

=============================================== ========== ==========
Tap or endpoint                                 Before     After
=============================================== ========== ==========
carry into bit 15, I and Q lanes                +73.3 ps,  +60.7 ps,
                                                +70.1 ps   +27.1 ps
sign bit 16 of the Q sum (loaded by the carry)  +82.7 ps   +40.5 ps
sign registers and kill terms                   +373.6 ps  +313.8 ps
                                                or more    or more
update write enable                             +251.1 ps  +172.1 ps
switch strobe copies                            +160.9 ps  +142.6 ps
                                                or more    or more
reset copy tapped                               +312.7 ps  +302.9 ps
status readback strobe                          +161.7 ps  +94.1 ps
old samples of bits 17 and 18                   +155.1,    +96.5,
                                                +180.5 ps  +78.8 ps
``clipped`` D (``spare_7_sdfh_1``), new         -          +130.3 ps
``clipped_previous`` D (``spare_7_sdfh_0``)     -          +314.4 ps
=============================================== ========== ==========

The carry of the Q lane loses 43 ps to its new load and branch, more than
the 2.8 to 18.9 ps that a tap cost in release 1.3, and keeps +27.1 ps.

Sign-off
--------

``signoff run signoff/nleq_lp_metal.toml --record``::

   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       12 of 12 items passed     (base_layers, clock_tree, ports, pins, pin_order,
                                                  outline, layer/M1, V1, V7, M8, V8, M9: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        6 of 6 items passed       (cells added, removed, moved, resized: 0)
   setup/func/SS    0.036313 ns, u_update.delta_q[0]$_DFF_P_/QN to u_update.g_coef[2].value[29]$_SDFF_PP0_/D
   hold/func/FF     0.0087 ns, u_update.k_s3[2]$_DFF_P_/QN to u_update.g_record[2].stage_record[2]$_DFF_P_/SI
   port_skew/func/SS/clk  0.032349 ns (at most 0.0444); 0 of 116 port registers over
   drop/VDD         1.1523 % (at most 2)
   nets_rerouted    42
   SIGNOFF PASS nleq_lp_metal: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks on the same build::

   equiv: Verdict: EQUIVALENT (exit 0) ... PASS: netlist equal to the RTL   (make lp-metal-equiv)
   PASS: every target measured and met                                     (make lp-metal-metrics)
   PASS: scan shift through 8 chains, 4925 flip-flops, 615 to 616 long
   PASS: four-state reset

The equivalence reference is the patched RTL synthesized as nleq_lp is
(``tools/synth_lp.tcl`` at the workload's activity); with the shared script
instead, its registers carried other names and the project's check could not
pair them. ``scan_en`` in the shift mode keeps setup +8.497 ns and hold +25.7
ps at SS (sign-off's timing report). Standard cells draw 23.195 mW at full
load (82.5% of release 1.1's 28.111 mW of run 048), 29.5% of that at quarter
load and 4.7% at idle from a known state.

Not done
--------

- The change's timing was judged by sign-off and on the flow's extraction;
  hold at FF is sign-off's.
- The mapping's four tries and the routing runs between them ran in the
  project's build folder and are not rebuilt by make; the settings that
  closed (``CHANGE_GROUP_CAP``, ``CHANGE_FIRST``, ``CHANGE_AVOID``) stand in
  ``mk/lp_metal.mk``.
