Sign-off from a clean checkout
==============================

A fresh clone of commit ``da7aba3`` with an empty build folder ran
``make signoff``. Every stage ran from synthesis to the GDS and the views (about
4 minutes on 8 cores), then the whole sign-off, the four-state reset run and
the project's own measurements. The lock check does not apply in a clone that
has no copy of the locked limits beside it.

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nleq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS: four-state reset
   PASS: scan shift through 8 chains, 4845 flip-flops, 605 to 606 long
   PASS: every target measured and met

Every figure equals run 011's to the last digit (setup +35.6 ps, hold +9.0 ps,
IR drop 1.36%, utilization 53.92%, 39,943 placed cells, quarter load 28.5% and
idle 3.3% of full load), so the flow repeats exactly at 8 threads, and the
record check holds the run to ``runs/signoff.csv``.

The rule deck samples 38 of the die's 187 windows per run. Two further draws
on the same layout (``signoff run --only drc --seed 2`` and ``--seed 3``)
passed too:

::

   PASS  drc          3 of 3 items passed, 550 s
   PASS  drc          3 of 3 items passed, 611 s
        note: the deck ran on 38 of the die's 187 windows; --seed draws others

Windows may repeat between draws, so at most 114 of the 187 windows have been
through the deck. The rest of the die has been checked only by the router's
own rule check, which found no violation.
