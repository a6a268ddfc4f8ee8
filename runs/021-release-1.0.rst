Release 1.0
===========

A fresh clone of commit ``b082202`` with an empty build folder and an empty
``HOME`` ran ``make signoff`` and then
``signoff run signoff/nleq.toml --release`` (with its own ``--out``).

::

   DECAP total 18685 cells, 3359.4 um2, 61.8 pF estimated
   ECO func result unchanged: no setup, hold, slew or capacitance violation
   ECO shift result unchanged: no setup, hold, slew or capacitance violation
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nleq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS: four-state reset
   PASS: every target measured and met

   signoff run signoff/nleq.toml --release
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nleq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The release run's report gives ``release: true`` and no check left out. The
layout, the views and every figure equal run 020's: setup +33.0 ps at SS, hold
+9.1 ps at FF, IR drop 1.36%, utilization 54.02%, die 17,260.6 um² against the
goal of 17,261, power 28.15 / 8.02 / 0.93 mW at full, quarter and idle load
(28.5% and 3.3%), and ``runs/signoff.csv`` was left unchanged. The lock check
is not applicable in a clone with no copy of the locked limits beside it; in
the working checkout ``signoff lock`` passes. The rule deck sampled 38 of the
187 windows again. The equivalence check notes that 174 of 15,101 compare
points rest on 20,000 random cycles.

CI on a fresh clone of the same commit (``.ci/run`` with an empty ``HOME``
and no other environment) printed ``7 passed, 0 failed`` after 192 s.

The checks that the new scripts make were each seen to fail once on a bad
input: the views' script, with the SEQ libraries left out, stopped with
``views: cells without a Liberty view at tt: ICGx1_ASAP7_75t_L 116
SDFHx1_ASAP7_75t_L 4512 ...``; the decap script stopped with ``decap: no load
cell matches DECAP_LOADS`` and ``decap: no master DECAPx99_ASAP7_75t_L`` on
bad settings; ``scripts/view_header.py`` refused a view that no longer started
with the writer's header, and ``scripts/lef_pin_table.py`` a LEF without a
size.
