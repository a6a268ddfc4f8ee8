nleq_lp_metal with the slicer's mend: the metal change stopped, the part laid out afresh
========================================================================================

nleq_lp_metal needs the mend in its base layers, so its base, nleq_lp_spare,
was laid out again (run 058) and the clip flags were to be made on it by
release 1.7's change script, with the mend in the reference RTL. The
branches did not route on the new part. Five tries, each with a cause read
from the failing branch:

1. ``_26469_: nothing to join for spare_3_inv_0/A``. Cutting the old
   ``status18`` net from its flop took the net's only M2 wire, which ran
   from the driver's V1 cut straight to the flop's D bar, so only the V1 cut
   was left to join. The same change script also left the M2 of the freed
   landing of ``spare_3_inv_0/A``, and the stub's M3 run and V3 cut, on the
   tie net: the router had written that landing back as single elements,
   which the script does not take as a landing.
2. With both mended in a working copy: ``spare_6_oai22_0_Y: no branch
   found from [(79425, 50571)] (9 nodes)``, also when routed first. The V2
   site of ``spare_6_nand2_0/B`` is boxed in by its own output's kept V2 cut
   on the next M3 track and by ``net2348`` on M3 and M4. ``CHANGE_AVOID``
   then left that spare out.
3. ``spare_6_nand2_1/B`` the same way (14 nodes): its output's kept V2 cut
   stands on the same M3 track, 72 nm above. Both NAND2 of group 6 left out.
4. ``_27146_: no branch found from [(79965, 50607)] (12 nodes)``, first and
   then last in the order; a fifth try with ``CHANGE_GROUP_CAP`` 3 failed on the
   same pin. Alone,
   that pin routes only onto the landing of the net's other new pin
   (``spare_6_inv_0/A``); with all 44 branches, 16 attempts left other
   pins of groups 2, 3, 6 and 7 boxed in too (for example
   ``spare_6_nor2_0_Y``, 18 nodes, and ``spare_3_inv_0_Y``, 1.5 million).

Groups 6 and 7 lie beside the update engine's carry taps, and the new
placement routes more signal wires over them than release 1.7's did. The
change was stopped after the fifth try. The working-copy fixes of the
change script and the branch router were not kept, since no build runs them
now; the scripts stay as they were at commit ``6066092``, where ``make
lp-metal-signoff`` runs the metal change on release 1.7's nleq_lp_spare.

The part laid out afresh
------------------------

nleq_lp_metal is now nleq_lp's recipe, outline and pins with the clip
flags and the mend in its RTL (``mk/lp_metal.mk``), signed off against
nleq_lp's slot like nleq_lp_spare. Its abstract equals ``views/1.5/nleq.lef``
and ``views/1.7/nleq.lef``. Commit of the run: the working tree after
``ba99f25`` with ``mk/lp_metal.mk`` and ``signoff/nleq_lp_metal.toml`` as
committed next; ``make lp-metal-signoff NUM_CORES=8 SIGNOFF_ARGS=--record``.

Flow figures at the final stage: setup +35.4 ps, hold +9.1 ps, ``scan_en``
setup +8.463 ns and hold +10.0 ps, 53.79% utilization. The ECO stage passed
the functional mode through and repaired the shift mode's slew.

Sign-off and measurements::

   PASS  frozen       (ports, pins, pin_order, outline against nleq_lp's final DEF)
   PASS  rebuilt      (views/1.8/nleq_lp_metal)
   PASS  clocks       port_skew/func/SS 21.7 ps (at most 44.4), u_input_parser.lane0_in[1]
   setup 0.045901 ns, hold 0.005719 ns (FF, shift mode; functional 0.007886, SS 0.020855)
   SIGNOFF PASS nleq_lp_metal: 30 passed; not applicable: antenna, levels, faults, record

``--record`` wrote the part's figures to ``runs/signoff.csv``. The project's
checks in the same target all passed: the routed netlist is equivalent to
the patched RTL, four-state reset, scan shift through 8 chains of 605 and
606 flops, port registers within 20.9, 11.0 and 6.7 ps of the mean at SS, TT
and FF, ``scan_en`` hold in the shift mode 24.1 ps at SS and 7.2 ps at FF,
utilization 53.79%, 97.98% of flops gated, loop 12 cycles, idle 3.5% and
quarter load 28.7% of full load, which is 22.750 mW, 80.9% of release 1.1's
28.111 mW from run 058's breakdown (not one run), block 4.1% and 28.8%,
SRAM idle 0.644 mW, IR drop 1.16% on VDD and 1.02% on VSS (estimates).
