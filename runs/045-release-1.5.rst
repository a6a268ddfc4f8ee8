Release 1.5
===========

A clean clone of commit ``e6094c8`` in a folder beside the locked copies, with
its build folder a link to a new, empty folder, ran ``make signoff`` (126
minutes on 8 threads, 16:48 to 18:55 UTC), then ``signoff run
signoff/nleq_lp.toml --release --out build/signoff/lp-release`` (9 minutes).
Every result came from the committed files.

::

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nleq-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN nleq_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_c128: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_lp: 31 passed; not applicable: antenna, levels, faults
   PASS: every target measured and met                       (each of the seven)
   PASS: standard cells at full load 23.133 mW, 82.3% of 28.111 mW, target at most 93%

Each configuration's own measurements passed: equivalence with its RTL, the
SRAM reports, the four-state run, the scan shift through every chain and every
measured target; for nleq_metal the mask comparison; for nleq_c128 the
floorplan check, the IR drop and the proof at 256 contexts; and for nleq_lp
the floorplan check, the proof of its RTL against 1.1's, the monitor of the
coefficient copies on its RTL and its failure on 1.1's RTL and on both
surviving mutants, and the breakdown against 1.1 in one run::

   COPY GATE PASS
   PASS: the monitor catches build/eco/design.json, as expected
   PASS: the monitor catches build/lp/mutant_sim/copy-changed-stuck1.json, as expected
   PASS: the monitor catches build/lp/mutant_sim/copy-enable-stuck1.json, as expected

The lock was judged in every run, since the clone sat beside it, and the
record checks found every recorded figure of all seven within 2% of
``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed      (nleq, nleq_fast, nleq_c128)
   PASS  lock         2 of 2 items passed      (nleq-eco, nleq_spare, nleq_metal, nleq_lp)
   PASS  record       15 of 15 items passed    (each, nleq-eco 16 of 16)

nleq_metal stays open on frozen layer/M1 alone, a fault of the tool, tried
again with sign-off 1.6d, which reports the same 28 VIA12 changes. The final
DEFs equal those of run 039 for 1.0 to 1.4 and of the working build that made
run 044 for nleq_lp, byte for byte:

::

   9da599575c8373cd7c42b65a7ef07439  base/6_final.def    (1.0)
   149980347eb14dc01cc9c12cff6f480d  eco/6_final.def     (1.1)
   0993a824eea6857f896514883b559f25  fast/6_final.def    (1.2)
   0c3ad878f1a64c27437df9c5a6144e78  spare/6_final.def   (1.3, nleq_spare)
   fa65448b17fa0ff549a48f7070083e86  metal/6_final.def   (1.3, nleq_metal)
   7da2559fe748e05391d929f9a8ea3961  c128/6_final.def    (1.4, nleq_c128)
   adf3809e0860f7e0c2de5dc0e6421d66  lp/6_final.def      (1.5, nleq_lp)

::

   signoff run signoff/nleq_lp.toml --release
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 530 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nleq_lp: 31 passed; not applicable: antenna, levels, faults

CI on the release commit, in a clean clone with an empty home folder, passed
20 steps of 20 in 13 minutes, among them nleq_lp's lock, design and bench on
its patched RTL, the monitor of its copies, and its flow through placement
with the floorplan and early sign-off checks.

Beside the release run, ``make lp-mutant-equiv`` ran on four CPUs of their
own at the same commit, and decided neither surviving mutant (run 044).

Not checked here beyond what the records list: the rule deck ran on sampled
windows in each run, and the SRAMs' and register files' paths, power and IR
drop rest on their typical view.
