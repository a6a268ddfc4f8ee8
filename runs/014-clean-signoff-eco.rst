Sign-off from a clean checkout with the ECO stage
=================================================

Run 013 put an ECO stage between routing and the final database. A fresh clone
of commit ``9b4ddc2`` with an empty build folder ran ``make signoff`` again, so
that the signed-off layout comes from the flow as it now stands.

::

   ECO result unchanged: no setup, hold, slew or capacitance violation
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nleq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS: four-state reset
   PASS: every target measured and met

The ECO stage found nothing to repair and passed the routed database on
unchanged, and every figure equals runs 011 and 012: setup +35.6 ps at SS, hold
+9.0 ps at FF, IR drop 1.36%, utilization 53.92%, quarter load 28.5% and idle
3.3% of full load. The lock check does not apply in a clone with no copy of
the locked limits beside it. The rule deck again sampled 38 of the 187
windows.
