Release 1.8 with the mended nleq_lp_spare and nleq_lp_metal
===========================================================

Only nleq_lp_spare and nleq_lp_metal changed since release run 060: between
commit ``82f9229`` and the release commit the other seven parts' RTL,
patches, constraints, flow files, sign-off configurations and views are
unchanged (``git diff --stat 82f9229 634c10d`` lists only the README and
documents, run records, ``tb/pending``, ``mk/checks.mk``, ``mk/lp_spare.mk``,
``mk/lp_metal.mk``, the two parts' sign-off configurations, their views,
pictures, the new reference tap report, ``scripts/slicer_swap.py`` and
``tools/``). Run 060 therefore stands for nleq, nleq-eco, nleq_fast,
nleq_spare, nleq_metal, nleq_c128 and nleq_lp, and this run signs off the
two parts that changed.

The run
-------

A clean clone of commit ``10849c4`` with its build folder a link to a new,
empty folder ran ``make lp-spare-signoff NUM_CORES=8`` from 18:44 UTC:
nleq_lp, release 1.1's nleq-eco (for the power breakdown) and nleq_lp_spare
were built from the committed files, and sign-off failed on its record
check alone, since ``runs/signoff.csv`` at that commit still held run 058's
wire length (228,880 against 245,600 um). The records of runs 061 and 062,
with the figures, went into commit ``634c10d``. A clean clone of that commit
beside the locked copies, with its build folder a link to the same folder,
then ran from 19:03 UTC::

   make lp-spare-signoff NUM_CORES=8
   make lp-metal-signoff NUM_CORES=8
   signoff run signoff/nleq_lp_metal.toml --release --out build/signoff/release-lp-metal -j 8
   signoff lock

Every stage kept its outputs from the first clone's build (the stage stamps
hash the inputs' content), so the layouts are those built from the empty
folder; the sign-offs and the project's checks ran again. CI ran beside it
on commits ``10849c4`` and ``08a9a88``.

Results
-------

::

   SIGNOFF PASS nleq_lp_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   landing_check: PASS (1360 spare pins)                        (nleq_lp_spare)
   landing_check: FAIL: 1360 faults (1360 spare pins)           (on nleq_lp's DEF, as it must)
   PASS: netlist equal to the RTL                               (nleq_lp_spare, mended RTL)
   PASS: standard cells at full load 23.201 mW, 82.5% of 28.111 mW, target at most 93%
   PASS: tap slack written; no tap lost more than the limit     (make lp-spare-tap-keep)
   SIGNOFF PASS nleq_lp_metal: 31 passed; not applicable: antenna, levels, faults
   PASS: netlist equal to the RTL                               (nleq_lp_metal, clip flags and mend)
   wire_compare: PASS
   landing_check: PASS (1360 spare pins)                        (nleq_lp_metal, 62 spare pins used)
   PASS: held masks unchanged (M1 V1 V7 M8 V8 M9); changed: M2 V2 M3 V3 M4 V4 M5 V5
   FAIL: held masks changed: M2                                 (holding M2, as it must)
   PASS: every target measured and met                          (each part)
   PASS: four-state reset                                       (each part)
   SIGNOFF PASS nleq_lp_metal: 31 passed; not applicable: antenna, levels, faults   (--release, nothing open)
   LOCK PASS

Both ``make`` targets ended with status 0, the ``--release`` run with
status 0 (20:20 UTC). The ``SIGNOFF PARTIAL nleq_lp_spare`` line in the log
is ``make lp-spare-gap``'s ``--only slack`` run for the tap reserve, which
``make lp-metal-signoff`` runs with this release's change (reserve 101.7 ps,
six tapped nets below it, the lowest 66.9 ps).

Comparisons
-----------

The final DEFs of the release build equal the working builds of runs 061
and 062 by MD5 (nleq_lp_spare ``6ba4d123a43c91083717fef16074d082``,
nleq_lp_metal ``707ff1d2502376b4ac12055b2751622d``), and the release
build's nleq_lp_metal views equal ``views/1.8/nleq_lp_metal`` byte for
byte.

nleq_metal's frozen layer/M1 tool row was tried again with sign-off 1.6d on
run 060's build (``--only frozen``): the same 28 VIA12 changes, so the row
stays.

CI (``.ci/run`` in a clean clone with an empty HOME): 23 passed, 0 failed on
commit ``10849c4`` (18:52 to 19:06 UTC) and again on ``08a9a88`` (19:33 to
19:54 UTC, beside the release run), which differs from the release commit in
documents alone.
