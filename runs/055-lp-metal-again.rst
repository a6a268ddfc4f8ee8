nleq_lp_metal remade on the rebuilt nleq_lp_spare (N1, N2, M5)
==============================================================

Release 1.3's clip flags were mapped again onto the rebuilt nleq_lp_spare
(run 053) by release 1.6's script and method (``make lp-metal-final`` at
commit ``6066092``): the taps found by the strict search on the part's own
routed netlist (the same 34 nets by name), the same spare groups (6, 7, 25,
26, 8, 9, 10), branches written on free tracks and checked by the router's
rule check, no router run. No other choice of spares or taps was needed.

::

   change_route: routing the pins, try 1   branch_route: 44 branches, 397946 nm, 410 vias; rule check 2
   change_route: routing the pins, try 2   branch_route: 44 branches, 392903 nm, 405 vias; rule check 1
   change_route: routing the pins, try 3   branch_route: 44 branches, 393029 nm, 405 vias; rule check 0
   change_route: routing the cutpins, try 1   2 branches, 17343 nm, 13 vias; rule check 0

Sign-off
--------

``make lp-metal-signoff`` (``signoff run signoff/nleq_lp_metal.toml``)::

   PASS  rebuilt      7 of 7 items passed      (views/1.7)
   PASS  frozen       12 of 12 items passed    (base_layers, clock_tree, ports, pins, pin_order, outline,
                                                layer/M1, V1, V7, M8, V8, M9: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        6 of 6 items passed      (cells added, removed, moved, resized: 0)
   PASS  clocks       10 of 10 items passed    (port registers 11.2 ps at SS, 8.1 TT, 8.0 FF)
   setup 0.03797 ns, hold 0.005711 ns; nets_rerouted 42
   SIGNOFF PASS nleq_lp_metal: 31 passed; not applicable: antenna, levels, faults

The project's checks in the same target: own equivalence EQUIVALENT, the
landing check PASS (1,360 spare pins), the wire comparison, the mask
comparison (M1, V1, V7, M8, V8 and M9 unchanged; M2 to M5 and V2 to V5
changed; fails when M2 is held, as it must). ``scan_en`` in the shift mode
keeps setup +8.485 ns at SS (sign-off's ``setup.rpt``). The views in
``views/1.7`` are those that sign-off's rebuilt item compares; the abstract
equals release 1.5's and 1.6's line for line (header comment aside), so
nleq_lp_spare keeps no views of its own.

Taps and new endpoints
----------------------

Setup slack at SS on the flow's extraction, worst path through each tap's
drivers (``make lp-metal-tap-slack``), before and after the change:

===================== ========= ========= ========
Tap                   before    after     loss
===================== ========= ========= ========
carry15_q+            67.9      42.8      25.1
carry15_i+            66.9      46.7      20.2
sum16_i-              71.1      53.6      17.5
sum16_q-              85.7      55.9      29.8
switch_b6             157.3     139.0     18.3
status_readback_b6    168.3     108.8     59.5
old_status17+         189.8     132.6     57.2
old_status18+         204.8     107.5     97.3
update_write+         230.8     165.3     65.5
delta15_q-, kill15_q- 375.6     293.7     81.9
early15_q-            435.8     356.6     79.2
reset_q               292.0     291.7     0.3
===================== ========= ========= ========

New or rewired endpoints: ``clipped`` D (``spare_7_sdfh_1``) +157.8 ps,
``clipped_previous`` D (``spare_7_sdfh_0``) +294.7 ps, readback words 17
and 18 +132.6 and +107.5 ps. The worst tap is the Q lane's carry, +42.8 ps
(release 1.6: +27.1 ps).

The next change's reserve (N1, F8)
----------------------------------

``make lp-spare-tap-slack`` (in ``make lp-metal-signoff``) takes every
tapped net's loss in both changes. Per net, the worst is release 1.6's
``old_status18`` (net2699), 180.5 to 78.8 ps, a loss of 101.7 ps; run 049's
table showed it as a pair of figures and the plan read the worst loss as
79.0 ps. This release's worst is the same net, 97.3 ps. The flow-to-sign-off
gap measured again on the rebuilt part (``make lp-spare-gap``: sign-off's
worst thousand endpoints at SS, +38.4 to +114.4 ps, read by the flow's
timer) is -4.0 ps at its largest: the flow reads every one of them worse
than sign-off, by 9.9 ps on average. A gap below zero counts as zero, so
the reserve is 101.7 ps.

Six tapped nets keep less than that on nleq_lp_spare before any change:
the carries into bit 15 (``_28549_`` 66.9 ps, ``_28698_`` 67.9 ps) and the
sum sign bits 16 (``_28685_`` and ``net2923`` 71.1 ps, ``_28760_`` and
``net2899`` 85.7 ps). The report says for each what a change that taps it
must do: keep the tap's loss within its slack (less the gap), by taking the
signal through one spare buffer beside the driver or from another net of
the same function with more slack, and read its slack on the flow's
extraction before sign-off.

Not done
--------

- N2's comparison (``make lp-spare-tap-compare``) fails: six taps lose 20.3
  to 71.0 ps against release 1.6's part (run 053). It runs outside
  ``make signoff``.
- The change's mapping tries are not kept; only the final try's reports are
  in the build folder.
