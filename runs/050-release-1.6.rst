Release 1.6
===========

A clean clone of commit ``8bd98a0`` in a folder beside the locked copies, with
its build folder a link to a new, empty folder, ran ``make signoff
NUM_CORES=8`` (159 minutes on 8 threads, 03:57 to 06:36 UTC), then ``signoff run
signoff/nleq_lp_metal.toml --release --out build/signoff/lp-metal-release``.
Every result came from the committed files. Each configuration's own
measurements passed as well: equivalence with its RTL, the SRAM reports, the
four-state run, the scan shift through every chain and every measured target;
for nleq_metal and nleq_lp_metal the mask comparison; for nleq_lp the monitor
of its coefficient copies and its failure on 1.1's RTL and both surviving
mutants; for nleq_lp_spare the landing check and its failure on nleq_lp's DEF
and the breakdown against 1.1 and nleq_lp in one run.

::

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nleq-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN nleq_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_c128: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_lp_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nleq_lp_metal: 31 passed; not applicable: antenna, levels, faults
   PASS: standard cells at full load 23.189 mW, 82.5% of 28.111 mW, target at most 93%   (nleq_lp_spare)
   landing_check: PASS (1360 spare pins)                                                 (nleq_lp_spare)
   landing_check: FAIL: 1360 faults (1360 spare pins)                                    (on nleq_lp's DEF, as expected)
   PASS: netlist equal to the RTL                  (each part, nleq_lp_metal's against its clip-flag RTL)
   wire_compare: PASS                               (nleq_lp_metal: V1 cuts new 0, gone 0)
   PASS: held masks unchanged (M1 V1 V7 M8 V8 M9); changed: M2 V2 M3 V3 M4 V4 M5 V5
   FAIL: held masks changed: M2                     (M2 held on purpose, as expected)
   PASS: every target measured and met              (each of the nine)

The lock was judged in every run, since the clone sat beside it, and the
record checks found every recorded figure within 2% of ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed      (nleq, nleq_fast, nleq_c128)
   PASS  lock         2 of 2 items passed      (the other six)
   PASS  record       15 of 15 items passed    (each, nleq-eco 16 of 16)

nleq_metal stays open on frozen layer/M1 alone, a fault of the tool, tried
again with sign-off 1.6d, which reports the same 28 VIA12 changes. The final
DEFs of releases 1.0 to 1.5 equal those of run 045, and nleq_lp_spare's and
nleq_lp_metal's equal those of the working builds that made runs 048 and 049,
byte for byte::

   9da599575c8373cd7c42b65a7ef07439  base/6_final.def      (1.0)
   149980347eb14dc01cc9c12cff6f480d  eco/6_final.def       (1.1)
   0993a824eea6857f896514883b559f25  fast/6_final.def      (1.2)
   0c3ad878f1a64c27437df9c5a6144e78  spare/6_final.def     (1.3, nleq_spare)
   fa65448b17fa0ff549a48f7070083e86  metal/6_final.def     (1.3, nleq_metal)
   7da2559fe748e05391d929f9a8ea3961  c128/6_final.def      (1.4, nleq_c128)
   adf3809e0860f7e0c2de5dc0e6421d66  lp/6_final.def        (1.5, nleq_lp)
   af5c6e51f437a6f35402e21876cc6b23  lp_spare/6_final.def  (1.6, nleq_lp_spare)
   c33702ea37c9697d72d23dcdeddcf0c9  lp_metal/6_final.def  (1.6, nleq_lp_metal)

::

   signoff run signoff/nleq_lp_metal.toml --release
   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS nleq_lp_metal: 31 passed; not applicable: antenna, levels, faults

CI on the release commit, in a clean clone with an empty home folder and
beside the release run, passed 23 steps of 23 in 14 minutes (861 s of
steps), among them nleq_lp_spare's flow through placement with its
floorplan and early sign-off checks and nleq_lp_metal's lock, design and
bench on its patched RTL.
