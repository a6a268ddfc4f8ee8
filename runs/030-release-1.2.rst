Release 1.2
===========

A fresh clone of commit ``94bff26`` with an empty build folder ran
``make signoff``, which builds and signs off release 1.0, then the SRAM
clock-gating ECO of release 1.1, then the 1.25 GHz grade, each with the
project's own measurements, and then ``signoff run signoff/nleq_fast.toml
--release``. ``HOME`` was a folder of its own that held only what the CI run
of the same commit had left there (KLayout's settings folders). The whole
``make signoff`` took 52 minutes on 8 threads.

::

   SIGNOFF PASS nleq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS: every target measured and met
   SIGNOFF PASS nleq-eco: 30 passed; not applicable: lock, antenna, levels, faults
   Verdict: EQUIVALENT (exit 0)
   PASS: every target measured and met
   Region: 7780 cells of u_combiner1 (1203.7 um2) in x 82.44 to 129.25 um, y 2.16 to 53.59 um
   Region: combiner1_east taken out
   PASS  frozen       4 of 4 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS nleq_fast: 30 passed; not applicable: lock, antenna, levels, faults
   utilization_pct                  53.87 %              54 +- 0.5      pass
   slvt_share_pct                   9.76 %               <= 28          pass
   power_block_quarter_ratio_pct    28.2 %               <= 40%         pass
   power_block_idle_known_ratio_pct 3.4 %                <= 15%         pass
   PASS: every target measured and met

   signoff run signoff/nleq_fast.toml --release
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 136 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nleq_fast: 30 passed; not applicable: lock, antenna, levels, faults

The final DEFs of all three designs equal, byte for byte, those of the
working build: 1.0's and 1.1's those of runs 020 and 022, and the grade's
that of run 029. Every figure of runs 020, 022 and 029 therefore holds for
the release, and the record checks found the sign-off figures within 2% of
``runs/signoff.csv``.

The clone has no lock folder beside it, so sign-off judged the lock as not
applicable there; ``signoff lock`` in the working checkout passed
(``LOCK PASS``). CI on the same commit passed 10 steps of 10 in about six
minutes, among them the grade's floorplan and early sign-off checks.

Not checked here beyond what the release's records list: the rule deck ran
on 38 of the die's 187 windows in each run, and the SRAMs' paths, power and
IR drop rest on their typical view.
