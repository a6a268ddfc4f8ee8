Release 1.4
===========

A clean clone of commit ``555ba2d`` in a folder beside the locked copies, with
its build folder a link to a new, empty folder, ran ``make signoff`` (112
minutes on 8 threads, 09:59 to 11:51 UTC), then ``signoff run
signoff/nleq_c128.toml --release``. Every result came from the committed
files.

::

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nleq-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN nleq_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_c128: 31 passed; not applicable: antenna, levels, faults
   PASS: every target measured and met                       (each of the six)

Each configuration's own measurements passed: equivalence with its RTL, the
SRAM reports, the four-state run, the scan shift through every chain and every
measured target; for nleq_metal the mask comparison, and for nleq_c128 the
floorplan check, the IR drop on the first placement and on the routed layout,
and the proof of the patched RTL at 256 contexts against release 1.3's. The
lock was judged in every run, since the clone sat beside it:

::

   PASS  lock         3 of 3 items passed, 0 s      (nleq, nleq_fast, nleq_c128)
   PASS  lock         2 of 2 items passed, 0 s      (nleq-eco, nleq_spare, nleq_metal)

The record checks found every recorded figure of all six within 2% of
``runs/signoff.csv``, and the utilization of 1.0 to 1.3 came out as in their
releases (54.02%, 54.03%, 53.87%, 54.44% and 54.44%). The final DEFs of 1.0,
1.1 and nleq_c128 equal, byte for byte, those of the working build that made
runs 038 and 037. Their checksums, for later releases:

::

   9da599575c8373cd7c42b65a7ef07439  base/6_final.def    (1.0)
   149980347eb14dc01cc9c12cff6f480d  eco/6_final.def     (1.1)
   0993a824eea6857f896514883b559f25  fast/6_final.def    (1.2)
   0c3ad878f1a64c27437df9c5a6144e78  spare/6_final.def   (1.3, nleq_spare)
   fa65448b17fa0ff549a48f7070083e86  metal/6_final.def   (1.3, nleq_metal)
   7da2559fe748e05391d929f9a8ea3961  c128/6_final.def    (1.4, nleq_c128)

The DEFs of releases 1.0 to 1.3 could not be compared with those of their own
release runs, whose build folders were on a machine that is no longer there.
Their inputs are those of release 1.3 (the changes since ``491d8eb`` touch the
1.0 to 1.3 flows only where a variable that they leave empty selects a
prelude), and their sign-off figures and utilization equal their records.

::

   signoff run signoff/nleq_c128.toml --release
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nleq_c128: 31 passed; not applicable: antenna, levels, faults

The release bars passed with nothing open, and the run's figures equal run
038's (setup +38.0 ps at SS, hold +7.6 ps at FF, 58.45 mW at the workload).

nleq_metal stays open on frozen layer/M1 alone, a fault of the tool, which
was run again with sign-off 1.6d and reports the same 28 VIA12 changes; the
project's mask comparison again finds M1, V7, M8, V8 and M9 unchanged.

CI on the release commit, in a clean clone with an empty home folder, passed
16 steps of 16 in 12 minutes, among them nleq_c128's lock, design and bench,
and its flow through placement with the floorplan and early sign-off checks.

Not checked here beyond what the records list: the rule deck ran on sampled
windows in each run, and the SRAMs' and register files' paths, power and IR
drop rest on their typical view.
