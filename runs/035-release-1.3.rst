Release 1.3
===========

A clean clone of commit ``491d8eb`` in a folder beside the locked copies, with
an empty build folder, ran ``make signoff`` (93 minutes on 8 threads), then
``signoff run signoff/nleq_metal.toml --release``. The clone's build was a
link to a fresh folder, so every result came from the committed files.

::

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nleq-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN nleq_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, faults
   PASS: held masks unchanged (M1 V7 M8 V8 M9); changed: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   PASS: placed netlist equal to the RTL
   PASS: every target measured and met

Each configuration's own measurements passed: equivalence with its RTL, the
SRAM reports, the four-state run and every measured target, the scan shift
through every chain among them. The lock was judged in every run, since the
clone sat beside it::

   PASS  lock         3 of 3 items passed, 1 s      (nleq, nleq_fast)
   PASS  lock         2 of 2 items passed, 1 s      (nleq-eco, nleq_spare, nleq_metal)

The record checks found every recorded figure within 2% of
``runs/signoff.csv`` (15 or 16 items each). The final DEFs of all five
designs equal, byte for byte, those of the working build: 1.0's, 1.1's and
the grade's those of runs 020, 022 and 029, and nleq_spare's and nleq_metal's
those of runs 032 and 034. Every figure of those runs therefore holds for the
release.

::

   signoff run signoff/nleq_metal.toml --release
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  frozen       10 of 11 items passed, 141 s
           fail layer/M1: 28 changes: _05310_ (VIA12 new at 50.679 57.825), ...
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL nleq_metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults

nleq_metal is not signed off. Its one open item, frozen layer/M1, is a fault
of the tool (run 033): sign-off counts each VIA12 as a change of M1, every new
V1 cut of the change needs one, and the M1 mask itself is unchanged, as the
project's mask comparison shows in this run too. The release bars allow no
open item, so the release run of nleq_metal fails on that row alone.

CI on the release commit, in a clean clone with an empty home folder, passed
13 steps of 13 in 10 minutes, among them the testbench of 1.3's patched RTL
and nleq_spare's floorplan and early sign-off checks.

Not checked here beyond what the records list: the rule deck ran on sampled
windows in each run, and the SRAMs' paths, power and IR drop rest on their
typical view.
