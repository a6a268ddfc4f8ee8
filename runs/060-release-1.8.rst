Release 1.8
===========

A clean clone of commit ``82f9229`` in a folder beside the locked copies, with
its build folder a link to a new, empty folder, ran ``make signoff
NUM_CORES=8`` (150 minutes on 8 threads, 09:04 to 11:34 UTC, with CI running
beside it for its first 15 minutes), then ``signoff lock`` and ``signoff run
signoff/nleq_lp_metal.toml --release --out build/signoff/lp-metal-release``.
Every result came from the committed files. Each configuration's own
measurements passed: equivalence with its RTL, the SRAM reports, the
four-state run, the scan shift through every chain and every measured target,
the port-register check among them; for nleq_metal the mask comparison; for
nleq_lp the monitor of its coefficient copies and its failures on 1.1's RTL
and both surviving mutants; for nleq_lp_spare the landing check and its
failure on nleq_lp's DEF, and the tap report.

::

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nleq-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN nleq_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, faults
           fail layer/M1: 28 changes: _05310_ (VIA12 new at 50.679 57.825), ... [open: tool
   SIGNOFF PASS nleq_c128: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_lp_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nleq_lp_metal: 31 passed; not applicable: antenna, levels, faults
   PASS: standard cells at full load 22.707 mW, 80.8% of 28.111 mW, target at most 93%   (nleq_lp_spare)
   landing_check: PASS (1360 spare pins)                                                 (nleq_lp_spare)
   landing_check: FAIL: 1360 faults (1360 spare pins)                                    (on nleq_lp's DEF, as expected)
   PASS: every target measured and met              (each of the nine)
   LOCK PASS
   SIGNOFF PASS nleq_lp_metal: 31 passed; not applicable: antenna, levels, faults   (--release, nothing open)

The ``SIGNOFF PARTIAL nleq_lp_spare`` line near the end of the log is ``make
lp-spare-gap``'s ``--only slack`` run for the tap reserve. nleq_lp_spare's
landing stage found no group to land again. nleq_metal's frozen layer/M1
stays open as a fault of the tool, tried again with sign-off 1.6d: the same
28 VIA12 changes as in runs 051 and 056.

Every part's ECO stage, which now judges hold over SS and FF, read hold at
or above zero before any repair (4.5 to 9.7 ps, the fast corner's figure in
each), so none took the new hold repair, and the functional mode passed
through unchanged in every part.

Comparisons
-----------

The final DEFs of nleq (1.0), nleq-eco (1.1), nleq_c128, nleq_lp,
nleq_lp_spare and nleq_lp_metal equal those of this session's working builds
(runs 057 to 059) by MD5. nleq_fast, nleq_spare and nleq_metal had no working
build here, and release 1.7's builds are gone, so their DEFs were compared
with nothing. ``views/1.8/nleq_lp_metal`` and ``views/1.8/nleq_c128`` equal the
release run's views byte for byte, as sign-off's rebuilt items also found.

CI on the release commit (``.ci/run`` in a clean clone with an empty HOME):
25 passed, 0 failed in 15 minutes.
