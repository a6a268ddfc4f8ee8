The slicer's 15-degree point, and nleq_c128 laid out with the mend
==================================================================

The slicer formed the ideal point of the 12-point ring from COS[2] = 3959;
round(4096·cos 15°) is 3956. The reference model held the same table, so the
testbench agreed with the RTL. With 16APSK, R1 = 2000, T1 = 0, step 0 and
one beat x0 = x1 = (-131, 380) from the identity set, c0 reads back as
(32767, -3524) (``0030_F23C_7FFF``) where the table gives (32767, -3516)
(``0030_F244_7FFF``). The decisions are the same with either constant.

Mend and test
-------------

``eco/slicer_cosine.patch`` sets 3956 in the slicer's cosine (both lanes
read it), makes the model's COS table its definition (3956, 3250 and 535 at
2, 5 and 11; the slicer reads only 0, 2, 3, 6, 9, 10 and 12) and ends the
modulation case with three ideal points of the 12-point ring, each after a
reset, with c0 read back after one update at step 0:

============================= ========== ================= =================
Part                          theta      c0 with 3956      c0 with 3959
============================= ========== ================= =================
16APSK, R1 = 2000             10, 10     (32767, -3516)    (32767, -3524)
16APSK, R1 = 1000             2, 2       (22555, -1682)    (22575, -1689)
32APSK middle ring, R = 1200  2, 10      (27411, 936)      (27427, 941)
============================= ========== ================= =================

The case's checks hold each readback to the hand value, so the mended
generator stops on the unmended model (``AssertionError: 16APSK R1 = 2000:
c0 reads back as (32767, -3516)``). Run as a case of its own in the
simulator, the three parts gave BENCH PASS on the mended RTL and BENCH FAIL
on the unmended RTL with exactly three mismatches, one readback each
(``got ... tdata=0030f23c7fff``). A case of its own made nleq_c128's
thirteenth bench run, over sign-off's twelve (``fail bench/runs: 13 runs (at
most 12)``), so the parts end the modulation case. The mended modulation case
passes on the mended RTL and fails on the unmended one (first mismatch at
cycle 1319, in the 16APSK section, whose outer radius of 717 rounds to 692
with 3956 and 693 with 3959). Of the committed cases only modulation's
expected outputs change.

The patch applies without fuzz to the copies of nleq_lp_spare (after the
SRAM clock-gating and copy-enable patches), nleq_lp_metal (after the clip
patch) and nleq_c128 (after the 128-context patch), and each part's model
writes its cases again. nleq_c128's 256-context copy, which proves the
context patch, is taken before the mend.

nleq_c128
---------

``make c128-signoff`` at commit ``ba99f25``, with the ECO stage judging
hold over both corners (commit ``1254b1a``). The ECO stage passed the
routed database through: ``ECO func before hold_wns_ps 9.7``, the worse of
SS and FF on the flow's extraction. A changed design description later
rebuilt the synthesis, which came out the same, and every layout stage kept
its outputs.

========================== ================= =================
Figure                     1.4 (run 038)     1.8
========================== ================= =================
setup at SS                +38.0 ps          +38.0 ps
hold at FF / SS            +7.6 ps           +9.0 / +29.2 ps
port registers (sign-off)  11.3 ps           19.4 ps
own check SS / TT / FF                       19.2 / 12.9 / 9.4 ps
utilization                53.84%            53.76%
placed cells                                 39,739
IR drop                    1.15%, 1.27%      1.15%, 1.27%
idle / quarter, cells      3.6% / 28.6%      3.6% / 28.7%
idle / quarter, block      4.1% / 28.8%      4.1% / 28.8%
========================== ================= =================

Sign-off passed every check but rebuilt, which ran before the views were
copied to ``views/1.8/nleq_c128``; ``--only rebuilt`` then passed 6 of 6,
and a whole run with ``--record`` gave SIGNOFF PASS (30 checks) and wrote the
part's figures to ``runs/signoff.csv``.
The abstract equals release 1.4's. The project's own checks all passed:
equivalence of the routed netlist (EQUIVALENT) and of the 256-context copy,
four-state reset, scan shift through 8 chains of 599 and 600 flops, SLVT
0%, 96.41% of flops gated, loop 12 cycles, SRAM idle 0.644 mW, IR over each
file at most 0.49%.
